module hydrus_rpath (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [9:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,

    output logic         pt_valid,
    output logic [1:0]   pt_tag,
    output logic [127:0] pt_data,
    output logic         pt_error,
    input  logic         pt_ready,

    output logic         rd_last,
    output logic         ev_read_error,
    output logic         rp_pt_pending,

    output logic         land_valid,
    output logic [8:0]   land_slot,
    output logic         land_error,
    output logic [127:0] land_data
);

    logic         ready;
    logic         take;
    logic         port_valid;
    logic [9:0]   port_id;
    logic [127:0] port_data;
    logic         port_error;
    logic         port_last;
    logic         pt_hold;
    logic         pt_hold_next;

    // port registers
    // a page-table beat waits here with rready low until the translation region takes it
    assign take = m_axi_rvalid && ready;
    assign pt_hold_next = (take && m_axi_rid[9]) || (pt_hold && !pt_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            port_valid <= 1'b0;
            pt_hold <= 1'b0;
        end
        else begin
            ready <= !pt_hold_next;
            port_valid <= take;
            pt_hold <= pt_hold_next;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            port_id <= m_axi_rid;
            port_data <= m_axi_rdata;
            port_error <= m_axi_rresp[1];
            port_last <= m_axi_rlast;
        end
    end

    assign m_axi_rready = ready;

    assign pt_valid = pt_hold;
    assign pt_tag = port_id[1:0];
    assign pt_data = port_data;
    assign pt_error = port_error;
    assign rp_pt_pending = pt_hold;

    logic unused_exclusive;

    assign unused_exclusive = m_axi_rresp[0];

    // landing stage
    // the scoreboard finds the beat number in this cycle, and the distribution registers take the beat from here
    logic       beat_valid;
    logic       land_pixel;
    logic       land_last;
    logic       land_bad;
    logic [8:0] land_id;

    assign beat_valid = port_valid && !port_id[9];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            land_pixel <= 1'b0;
            land_last <= 1'b0;
        end
        else begin
            land_pixel <= beat_valid;
            land_last <= port_valid && port_last;
        end
    end

    always_ff @(posedge clk) begin
        land_id <= port_id[8:0];
        land_bad <= port_error;
        if (beat_valid)
            land_data <= port_data;
    end

    assign land_valid = land_pixel;
    assign land_slot = land_id;
    assign land_error = land_bad;

    // rd_last leaves with the landing stage, so ss stays open through the count increment
    assign rd_last = land_last;
    assign ev_read_error = land_pixel && land_bad;

endmodule
