module hydrus_sched (
    input  logic        clk,
    input  logic        clk_core_g,
    input  logic        rst_n,
    input  logic        en_wt,
    input  logic        en_ss,

    input  logic        start_pending,
    input  logic        stop_request,

    input  logic        tile_valid,
    input  logic        tile_fault,
    input  logic [39:0] tile_addr,
    input  logic [9:0]  tile_x,
    input  logic [9:0]  tile_y,
    input  logic        tile_end_band,
    input  logic        tile_end_frame,
    output logic        tile_take,

    input  logic        pt_req_valid,
    input  logic [39:0] pt_req_addr,
    input  logic [1:0]  pt_req_tag,
    input  logic        pt_tags_free,
    output logic        pt_req_take,

    input  logic        sb_credit,
    input  logic [8:0]  sb_head,
    output logic        alloc_valid,
    output logic        alloc_fault,
    output logic [31:0] alloc_coord,
    output logic        ring_clear,
    output logic        frame_copy,
    output logic        frame_start,

    input  logic        rd_last,
    input  logic [15:0] ro_buffered_pixels,
    input  logic        vblank_core,
    input  logic        ro_active,
    input  logic [5:0]  fifo_pairs_core,
    input  logic        frame_left_core,

    input  logic [3:0]  act_qos_normal,
    input  logic [3:0]  act_qos_urgent,
    input  logic [15:0] act_deadline,
    input  logic [15:0] act_vblank_credit,

    output logic [9:0]  m_axi_arid,
    output logic [39:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic [2:0]  m_axi_arsize,
    output logic [1:0]  m_axi_arburst,
    output logic        m_axi_arlock,
    output logic [3:0]  m_axi_arcache,
    output logic [2:0]  m_axi_arprot,
    output logic [3:0]  m_axi_arqos,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,

    output logic        plane_stopped,
    output logic        plane_changing,
    output logic        plane_fetching,
    output logic        fetch_idle,
    output logic        ev_underrun,
    output logic        ev_fault
);

    typedef enum logic [1:0] {
        STOPPED  = 2'd0,
        DRAINING = 2'd1,
        STARTING = 2'd2,
        RUNNING  = 2'd3
    } frame_state_t;

    frame_state_t state;
    logic         copied;
    logic         running;
    logic         drained;

    logic        ar_pending;
    logic        ar_page_table;
    logic        ar_accepted;
    logic [9:0]  outstanding;
    logic        outstanding_zero;
    logic [1:0]  burst_gap;
    logic        tile_ready;
    logic        issue_pixel;
    logic        issue_fault;

    logic [16:0] buffered_pixels;
    logic        urgent;

    // frame controller
    assign running = state == RUNNING;
    assign outstanding_zero = outstanding == 10'd0;
    assign drained = !ar_pending & outstanding_zero & pt_tags_free;
    assign frame_copy = state == STARTING & !copied;
    assign frame_start = state == STARTING & copied;
    assign ring_clear = state == DRAINING & drained;
    // pairs still in the macros or held on the pixel side at the rise are unsent
    assign ev_underrun = running & start_pending & (ro_active | fifo_pairs_core != 6'd0 | frame_left_core);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= STOPPED;
            copied <= 1'b0;
        end
        else begin
            case (state)
                STOPPED: begin
                    if (start_pending & !stop_request)
                        state <= STARTING;
                end
                RUNNING: begin
                    if (start_pending | stop_request)
                        state <= DRAINING;
                end
                DRAINING: begin
                    if (drained)
                        state <= (start_pending & !stop_request) ? STARTING : STOPPED;
                end
                STARTING: begin
                    copied <= !copied;
                    if (copied)
                        state <= RUNNING;
                end
                default: state <= STOPPED;
            endcase
        end
    end

    assign plane_stopped = state == STOPPED;
    assign plane_changing = state == DRAINING | state == STARTING;
    assign plane_fetching = state == STARTING | state == RUNNING;
    // a request taken in this cycle counts as busy, or ss could close on the edge that presents it
    assign fetch_idle = !ar_pending & outstanding_zero & !issue_pixel & !pt_req_take;

    // issue decision
    // en_ss is left out of what stays in ss, whose clock it already gates, and kept on what the walk sees
    assign tile_ready = running & en_wt & tile_valid & sb_credit;
    assign issue_pixel = tile_ready & !tile_fault & !ar_pending & burst_gap == 2'd0;
    assign issue_fault = tile_ready & tile_fault;
    assign tile_take = (issue_pixel | issue_fault) & en_ss;
    // a page-table read takes the AR register only where it cannot delay the next pixel burst
    assign pt_req_take = running & en_ss & en_wt & pt_req_valid & !ar_pending & (burst_gap == 2'd2 | (burst_gap == 2'd0 & !tile_ready));
    assign ev_fault = issue_fault;

    assign alloc_valid = issue_pixel | issue_fault;
    assign alloc_fault = tile_fault;
    assign alloc_coord = {tile_end_frame, tile_end_band, 4'b0, tile_x, 6'b0, tile_y};

    always_ff @(posedge clk) begin
        if (!rst_n)
            burst_gap <= 2'd0;
        else if (issue_pixel)
            burst_gap <= 2'd3;
        else if (burst_gap != 2'd0)
            burst_gap <= burst_gap - 2'd1;
    end

    // read request priority
    // the sum runs on the ungated clock, so that it is current when ss reopens after a park. The credit is held
    // for eight edges after the blanking falls, because a beat takes the R port and landing registers and a
    // frontier step six more to reach ro_buffered_pixels, and the credit must not drop ahead of the tiles that
    // landed by the fall
    logic [6:0] vblank_history;
    logic       credit_held;

    always_ff @(posedge clk_core_g) begin
        if (!rst_n) begin
            vblank_history <= 7'd0;
            credit_held <= 1'b0;
        end
        else begin
            vblank_history <= {vblank_history[5:0], vblank_core};
            credit_held <= vblank_core | (|vblank_history);
        end
    end

    always_ff @(posedge clk_core_g) begin
        buffered_pixels <= {1'b0, ro_buffered_pixels} + (credit_held ? {1'b0, act_vblank_credit} : 17'd0);
        urgent <= buffered_pixels < {1'b0, act_deadline};
    end

    // AR port registers
    assign ar_accepted = ar_pending & m_axi_arready;

    always_ff @(posedge clk) begin
        if (!rst_n)
            ar_pending <= 1'b0;
        else if (issue_pixel | pt_req_take)
            ar_pending <= 1'b1;
        else if (m_axi_arready)
            ar_pending <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (issue_pixel) begin
            ar_page_table <= 1'b0;
            m_axi_araddr <= tile_addr;
            m_axi_arid <= {1'b0, sb_head};
            m_axi_arqos <= urgent ? act_qos_urgent : act_qos_normal;
        end
        else if (pt_req_take) begin
            ar_page_table <= 1'b1;
            m_axi_araddr <= pt_req_addr;
            m_axi_arid <= {1'b1, 7'b0, pt_req_tag};
            m_axi_arqos <= urgent ? act_qos_urgent : act_qos_normal;
        end
    end

    assign m_axi_arvalid = ar_pending;
    assign m_axi_arlen = {6'b0, !ar_page_table, !ar_page_table};
    assign m_axi_arsize = {!ar_page_table, ar_page_table, ar_page_table};
    assign m_axi_arburst = 2'b01;
    assign m_axi_arlock = 1'b0;
    assign m_axi_arcache = 4'b0010;
    assign m_axi_arprot = 3'b010;

    // reads in flight
    always_ff @(posedge clk) begin
        if (!rst_n)
            outstanding <= 10'd0;
        else if (ar_accepted & !rd_last)
            outstanding <= outstanding + 10'd1;
        else if (rd_last & !ar_accepted)
            outstanding <= outstanding - 10'd1;
    end

endmodule
