module readout_banks_check (
    input logic        rst_n,
    input logic [15:0] capture_banks,
    input logic [15:0] read_banks
);

    // a bank whose output is captured is never read in the same cycle
    always @* if (rst_n) assert (!(|(capture_banks & read_banks)));

endmodule

bind hydrus_readout readout_banks_check u_banks_check (
    .rst_n(rst_n), .capture_banks(capture_banks), .read_banks(read_banks));
