module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [31:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [31:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule
