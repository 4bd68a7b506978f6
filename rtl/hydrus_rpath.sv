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

    output logic [8:0]   cnt_rd_slot,
    input  logic [2:0]   cnt_rd_value,
    output logic         land_valid,
    output logic [8:0]   land_slot,
    output logic         land_error,
    output logic [1:0]   land_beat,

    output logic         beat_valid,
    output logic [8:0]   beat_slot,
    output logic [1:0]   beat_number,
    output logic [127:0] beat_data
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

    // beat number with the count bypass
    logic        land_pixel;
    logic [8:0]  land_id;
    logic        land_bad;
    logic [1:0]  land_number;
    logic        land_last;
    logic        bypass;

    assign cnt_rd_slot = port_id[8:0];
    assign bypass = land_pixel && land_id == port_id[8:0];

    assign beat_valid = port_valid && !port_id[9];
    assign beat_slot = port_id[8:0];
    assign beat_number = cnt_rd_value[1:0] + {1'b0, bypass};

    // a slot takes four beats, so its count is below 4 while one of them arrives
    logic unused_count;
    logic unused_exclusive;

    assign unused_count = cnt_rd_value[2];
    assign unused_exclusive = m_axi_rresp[0];
    assign beat_data = port_data;

    // landing stage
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
        land_number <= beat_number;
    end

    assign land_valid = land_pixel;
    assign land_slot = land_id;
    assign land_error = land_bad;
    assign land_beat = land_number;

    // rd_last leaves with the landing stage, so ss stays open through the count increment
    assign rd_last = land_last;
    assign ev_read_error = land_pixel && land_bad;

endmodule
