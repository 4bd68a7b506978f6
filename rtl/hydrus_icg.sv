module hydrus_icg (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    ICGx2_ASAP7_75t_L u_gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
