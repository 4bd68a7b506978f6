module hydrus_clk_mux (
    input  logic clk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic functional_mode;

    // kit cells by name so that synthesis keeps one defined mux point per root
    INVx1_ASAP7_75t_L u_select_inv (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (scan_clk),
        .A2 (test_mode),
        .B1 (clk),
        .B2 (functional_mode),
        .Y  (clk_out)
    );

endmodule
