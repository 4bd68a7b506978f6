module hydrus_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        if (!rst_n)
            stage <= '0;
        else
            stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
