module hydrus_rpf #(
    parameter int TRANSPOSE_W = 4,
    parameter int TRANSPOSE_H = 2
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_pix,
    input  logic         rst_pix_n,
    input  logic         rst_cfg_n,

    output logic [9:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arlock,
    output logic [3:0]   m_axi_arcache,
    output logic [2:0]   m_axi_arprot,
    output logic [3:0]   m_axi_arqos,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [9:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,

    input  logic         pix_vblank,
    input  logic         pix_ready,
    output logic         pix_valid,
    output logic         pix_sof,
    output logic         pix_eol,
    output logic [79:0]  pix_data,

    input  logic [11:0]  s_axil_awaddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   s_axil_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   s_axil_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic         irq,

    output logic         cfg_phase,

    input  logic         test_mode,
    // scan chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         scan_clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    assign scan_out = 16'b0;

    // clocks and resets
    logic clk_core_g;
    logic clk_core_wt;
    logic clk_core_ss;
    logic clk_core_rp;
    logic clk_core_rb;
    logic clk_core_ro;
    logic clk_cfg;
    logic clk_pix_g;
    logic rst_core_n_s;
    logic rst_cfg_n_s;
    logic rst_pix_n_s;
    logic fifo_core_run;
    logic fifo_pix_run;
    logic frame_count_run;
    logic frame_count_clear;
    logic frame_rise_core;
    logic frame_left_core;
    logic vblank_core;
    logic enable_core;
    logic start_pending;
    logic stop_request;
    logic en_wt;
    logic en_ss;
    logic en_rp;
    logic en_ro;
    logic rst_cfg_in_core_n_s;

    // output masks
    logic axi_open;
    logic axil_open;
    logic axil_shown;
    logic [1:0] core_held_n;
    logic sched_arvalid;
    logic regs_bvalid;
    logic regs_rvalid;

    // frame control
    logic cfg_enable;
    logic plane_stopped;
    logic plane_changing;
    logic plane_fetching;
    logic sched_idle;
    logic xlat_idle;
    logic frame_copy;
    logic frame_start;
    logic ring_clear;
    logic ev_underrun;
    logic ev_fault;

    // active configuration
    logic [1:0]   act_format;
    logic [1:0]   act_rotation;
    logic         act_mirror;
    logic [9:0]   act_width_m1;
    logic [9:0]   act_height_m1;
    logic [39:12] act_surf_base;
    logic [39:3]  act_pt_base;
    logic [3:0]   act_qos_normal;
    logic [3:0]   act_qos_urgent;
    logic [15:0]  act_deadline;
    logic [15:0]  act_vblank_credit;

    // walk and translation
    logic         walk_valid;
    logic [9:0]   walk_x;
    logic [9:0]   walk_y;
    logic         walk_end_band;
    logic         walk_end_frame;
    logic [27:0]  walk_vpn;
    logic [5:0]   walk_offset;
    logic [6:0]   walk_set;
    logic         walk_take;
    logic         translated_valid;
    logic         translated_fault;
    logic [39:0]  translated_addr;
    logic [9:0]   translated_x;
    logic [9:0]   translated_y;
    logic         translated_end_band;
    logic         translated_end_frame;
    logic         translated_take;
    logic         pt_req_valid;
    logic [39:0]  pt_req_addr;
    logic [1:0]   pt_req_tag;
    logic         pt_req_take;
    logic         pt_tags_free;

    // reorder buffer boundary
    logic         alloc_valid;
    logic         alloc_fault;
    logic [31:0]  alloc_coord;
    logic [8:0]   sb_head;
    logic         sb_credit;
    logic         sb_full;
    logic         sb_settled;
    logic [9:0]   sb_landed_ahead;
    logic         pt_valid;
    logic [1:0]   pt_tag;
    logic [127:0] pt_data;
    logic         pt_error;
    logic         pt_ready;
    logic         rd_last;
    logic         ev_read_error;
    logic         rp_pt_pending;
    logic         free_req;
    logic [15:0]  ro_buffered_pixels;
    logic         ev_frame_done;
    logic         ro_active;
    logic         fifo_full_core;
    logic         capture_wake;
    logic         capture_offer;
    logic         capture_read_error;
    logic [9:0]   capture_x;
    logic [9:0]   capture_y;
    logic         fault_held;
    logic [5:0]   fifo_pairs_core;

    hydrus_clk_ctrl u_clk_ctrl (
        .clk_core            (clk_core),
        .clk_pix             (clk_pix),
        .scan_clk            (scan_clk),
        .test_mode           (test_mode),
        .rst_core_n          (rst_core_n),
        .rst_cfg_n           (rst_cfg_n),
        .rst_pix_n           (rst_pix_n),
        .pix_vblank          (pix_vblank),
        .cfg_enable          (cfg_enable),
        .plane_stopped       (plane_stopped),
        .plane_changing      (plane_changing),
        .frame_copy          (frame_copy),
        .fetch_idle          (sched_idle & xlat_idle),
        .sb_full             (sb_full),
        .sb_settled          (sb_settled),
        .free_req            (free_req),
        .rp_pt_pending       (rp_pt_pending),
        .fifo_full_core      (fifo_full_core),
        .capture_wake        (capture_wake),
        .frame_rise          (frame_rise_core),
        .clk_core_g          (clk_core_g),
        .clk_core_wt         (clk_core_wt),
        .clk_core_ss         (clk_core_ss),
        .clk_core_rp         (clk_core_rp),
        .clk_core_rb         (clk_core_rb),
        .clk_core_ro         (clk_core_ro),
        .clk_cfg             (clk_cfg),
        .clk_pix_g           (clk_pix_g),
        .cfg_phase           (cfg_phase),
        .rst_core_n_s        (rst_core_n_s),
        .rst_cfg_n_s         (rst_cfg_n_s),
        .rst_pix_n_s         (rst_pix_n_s),
        .fifo_core_run       (fifo_core_run),
        .fifo_pix_run        (fifo_pix_run),
        .frame_count_run     (frame_count_run),
        .frame_count_clear   (frame_count_clear),
        .vblank_core         (vblank_core),
        .enable_core         (enable_core),
        .start_pending       (start_pending),
        .stop_request        (stop_request),
        .en_wt               (en_wt),
        .en_ss               (en_ss),
        .en_rp               (en_rp),
        .en_ro               (en_ro)
    );

    // AXI outputs in reset
    // clk_cfg stops through a core reset, and clk_core_ss can be closed when it asserts, so the valids, the readies
    // and irq are masked by registers on clk_core_g, which runs through every reset
    hydrus_sync u_rst_cfg_in_core_sync (
        .clk   (clk_core_g),
        .rst_n (1'b1),
        .d     (rst_cfg_n),
        .q     (rst_cfg_in_core_n_s)
    );

    always_ff @(posedge clk_core_g) begin
        if (!rst_core_n_s)
            axi_open <= 1'b0;
        else
            axi_open <= 1'b1;
    end

    // axil_open changes only at clk_cfg edges or while the divider is held, so the AXI4-Lite outputs have a whole
    // clk_cfg cycle from it. core_held_n follows the divider hold, and axil_open falls on the clk_core edge that
    // stops clk_cfg in a core reset
    always_ff @(posedge clk_core_g) begin
        core_held_n <= {core_held_n[0], rst_core_n_s};
    end

    always_ff @(posedge clk_core_g) begin
        if (!core_held_n[1])
            axil_open <= 1'b0;
        else if (cfg_phase)
            axil_open <= rst_cfg_in_core_n_s;
    end

    // the mask as the port showed it in the core cycle before each edge. A clk_cfg register sees this copy's value
    // from before the edge in gates and in simulation alike, while in simulation it sees axil_open as the same edge
    // has just written it, so the register file completes its handshakes from the copy
    always_ff @(posedge clk_core_g) begin
        axil_shown <= axil_open;
    end

    // the SDC gives the AXI4-Lite outputs two clk_core periods from axil_open
    assert property (@(posedge clk_core_g) axil_open != $past(axil_open) |-> $past(cfg_phase) || !$past(core_held_n[1]));

    assign m_axi_arvalid = sched_arvalid & axi_open;
    assign s_axil_bvalid = regs_bvalid & axil_open;
    assign s_axil_rvalid = regs_rvalid & axil_open;

    hydrus_regs u_regs (
        .clk_cfg           (clk_cfg),
        .clk_core_g        (clk_core_g),
        .clk_core_ss       (clk_core_ss),
        .rst_cfg_n_s       (rst_cfg_n_s),
        .rst_core_n_s      (rst_core_n_s),
        .cfg_phase         (cfg_phase),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (regs_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (regs_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .axil_open         (axil_open),
        .axil_shown        (axil_shown),
        .en_ss             (en_ss),
        .en_rp             (en_rp),
        .en_ro             (en_ro),
        .frame_copy        (frame_copy),
        .frame_start       (frame_start),
        .ev_frame_done     (ev_frame_done),
        .ev_underrun       (ev_underrun),
        .ev_fault          (ev_fault),
        .ev_read_error     (ev_read_error),
        .enable_core       (enable_core),
        .plane_fetching    (plane_fetching),
        .plane_stopped     (plane_stopped),
        .capture_offer     (capture_offer),
        .capture_read_error(capture_read_error),
        .capture_x         (capture_x),
        .capture_y         (capture_y),
        .fault_held        (fault_held),
        .cfg_enable        (cfg_enable),
        .act_format        (act_format),
        .act_rotation      (act_rotation),
        .act_mirror        (act_mirror),
        .act_width_m1      (act_width_m1),
        .act_height_m1     (act_height_m1),
        .act_surf_base     (act_surf_base),
        .act_pt_base       (act_pt_base),
        .act_qos_normal    (act_qos_normal),
        .act_qos_urgent    (act_qos_urgent),
        .act_deadline      (act_deadline),
        .act_vblank_credit (act_vblank_credit)
    );

    hydrus_walk u_walk (
        .clk            (clk_core_wt),
        .rst_n          (rst_core_n_s),
        .frame_copy     (frame_copy),
        .frame_start    (frame_start),
        .act_rotation   (act_rotation),
        .act_mirror     (act_mirror),
        .act_width_m1   (act_width_m1),
        .act_height_m1  (act_height_m1),
        .act_surf_base  (act_surf_base),
        .walk_valid     (walk_valid),
        .walk_x         (walk_x),
        .walk_y         (walk_y),
        .walk_end_band  (walk_end_band),
        .walk_end_frame (walk_end_frame),
        .walk_vpn       (walk_vpn),
        .walk_offset    (walk_offset),
        .walk_set       (walk_set),
        .walk_take      (walk_take)
    );

    hydrus_xlat u_xlat (
        .clk            (clk_core_wt),
        .rst_n          (rst_core_n_s),
        .en_wt          (en_wt),
        .frame_copy     (frame_copy),
        .frame_start    (frame_start),
        .act_rotation   (act_rotation),
        .act_mirror     (act_mirror),
        .act_width_m1   (act_width_m1),
        .act_height_m1  (act_height_m1),
        .act_surf_base  (act_surf_base),
        .act_pt_base    (act_pt_base),
        .walk_valid     (walk_valid),
        .walk_x         (walk_x),
        .walk_y         (walk_y),
        .walk_end_band  (walk_end_band),
        .walk_end_frame (walk_end_frame),
        .walk_vpn       (walk_vpn),
        .walk_offset    (walk_offset),
        .walk_set       (walk_set),
        .walk_take      (walk_take),
        .tile_valid     (translated_valid),
        .tile_fault     (translated_fault),
        .tile_addr      (translated_addr),
        .tile_x         (translated_x),
        .tile_y         (translated_y),
        .tile_end_band  (translated_end_band),
        .tile_end_frame (translated_end_frame),
        .tile_take      (translated_take),
        .pt_req_valid   (pt_req_valid),
        .pt_req_addr    (pt_req_addr),
        .pt_req_tag     (pt_req_tag),
        .pt_req_take    (pt_req_take),
        .pt_valid       (pt_valid),
        .pt_tag         (pt_tag),
        .pt_data        (pt_data),
        .pt_error       (pt_error),
        .pt_ready       (pt_ready),
        .pt_tags_free   (pt_tags_free),
        .xlat_idle      (xlat_idle)
    );

    hydrus_sched u_sched (
        .clk                (clk_core_ss),
        .clk_core_g         (clk_core_g),
        .rst_n              (rst_core_n_s),
        .en_wt              (en_wt),
        .en_ss              (en_ss),
        .start_pending      (start_pending),
        .stop_request       (stop_request),
        .tile_valid         (translated_valid),
        .tile_fault         (translated_fault),
        .tile_addr          (translated_addr),
        .tile_x             (translated_x),
        .tile_y             (translated_y),
        .tile_end_band      (translated_end_band),
        .tile_end_frame     (translated_end_frame),
        .tile_take          (translated_take),
        .pt_req_valid       (pt_req_valid),
        .pt_req_addr        (pt_req_addr),
        .pt_req_tag         (pt_req_tag),
        .pt_tags_free       (pt_tags_free),
        .pt_req_take        (pt_req_take),
        .sb_credit          (sb_credit),
        .sb_head            (sb_head),
        .alloc_valid        (alloc_valid),
        .alloc_fault        (alloc_fault),
        .alloc_coord        (alloc_coord),
        .ring_clear         (ring_clear),
        .frame_copy         (frame_copy),
        .frame_start        (frame_start),
        .rd_last            (rd_last),
        .ro_buffered_pixels (ro_buffered_pixels),
        .vblank_core        (vblank_core),
        .ro_active          (ro_active),
        .fifo_pairs_core    (fifo_pairs_core),
        .frame_left_core    (frame_left_core),
        .act_qos_normal     (act_qos_normal),
        .act_qos_urgent     (act_qos_urgent),
        .act_deadline       (act_deadline),
        .act_vblank_credit  (act_vblank_credit),
        .m_axi_arid         (m_axi_arid),
        .m_axi_araddr       (m_axi_araddr),
        .m_axi_arlen        (m_axi_arlen),
        .m_axi_arsize       (m_axi_arsize),
        .m_axi_arburst      (m_axi_arburst),
        .m_axi_arlock       (m_axi_arlock),
        .m_axi_arcache      (m_axi_arcache),
        .m_axi_arprot       (m_axi_arprot),
        .m_axi_arqos        (m_axi_arqos),
        .m_axi_arvalid      (sched_arvalid),
        .m_axi_arready      (m_axi_arready),
        .plane_stopped      (plane_stopped),
        .plane_changing     (plane_changing),
        .plane_fetching     (plane_fetching),
        .fetch_idle         (sched_idle),
        .ev_underrun        (ev_underrun),
        .ev_fault           (ev_fault)
    );

    // reorder buffer nets
    logic          land_valid;
    logic [8:0]    land_slot;
    logic          land_error;
    logic [1:0]    land_beat;
    logic [127:0]  land_data;
    logic [8:0]    sb_tail;
    logic [8:0]    release_end;
    logic [8:0]    tile_slot;
    logic [8:0]    next_tile_slot;
    logic [31:0]   tile_select_n;
    logic [31:0]   next_tile_select_n;
    logic [4:0]    tile_group;
    logic [47:0]   tile_counts;
    logic [63:0]   tile_faults;
    logic [4:0]    next_group;
    logic [47:0]   next_counts;
    logic [63:0]   next_faults;
    logic          coord_req;
    logic [8:0]    coord_slot;
    logic          coord_valid;
    logic [8:0]    coord_result_slot;
    logic          coord_end_band;
    logic          coord_end_frame;
    logic [15:0]   read_banks;
    logic [7:0]    read_address_even;
    logic [7:0]    read_address_odd;
    logic [1023:0] read_data;
    logic [4:0]    frame_tag_core;
    logic          pair_valid;
    logic [79:0]   pair_pixels;
    logic          pair_sof;
    logic          pair_eol;
    logic [4:0]    pair_tag;

    hydrus_scoreboard #(
        .SIDES (TRANSPOSE_W / 4)
    ) u_scoreboard (
        .clk               (clk_core_ss),
        .clk_core_g        (clk_core_g),
        .rst_n             (rst_core_n_s),
        .rst_cfg_n         (rst_cfg_n_s),
        .cfg_phase         (cfg_phase),
        .alloc_valid       (alloc_valid),
        .alloc_fault       (alloc_fault),
        .alloc_coord       (alloc_coord),
        .ring_clear        (ring_clear),
        .sb_head           (sb_head),
        .sb_credit         (sb_credit),
        .sb_full           (sb_full),
        .sb_settled        (sb_settled),
        .sb_landed_ahead   (sb_landed_ahead),
        .r_valid           (m_axi_rvalid),
        .r_ready           (m_axi_rready),
        .r_id              (m_axi_rid),
        .r_error           (m_axi_rresp[1]),
        .land_beat         (land_beat),
        .sb_tail           (sb_tail),
        .release_end       (release_end),
        .tile_slot         (tile_slot),
        .next_tile_slot    (next_tile_slot),
        .tile_select_n     (tile_select_n),
        .next_tile_select_n(next_tile_select_n),
        .tile_group        (tile_group),
        .tile_counts       (tile_counts),
        .tile_faults       (tile_faults),
        .next_group        (next_group),
        .next_counts       (next_counts),
        .next_faults       (next_faults),
        .coord_req         (coord_req),
        .coord_slot        (coord_slot),
        .coord_valid       (coord_valid),
        .coord_result_slot (coord_result_slot),
        .coord_end_band    (coord_end_band),
        .coord_end_frame   (coord_end_frame),
        .fault_held        (fault_held),
        .capture_wake      (capture_wake),
        .capture_offer     (capture_offer),
        .capture_read_error(capture_read_error),
        .capture_x         (capture_x),
        .capture_y         (capture_y)
    );

    hydrus_rpath u_rpath (
        .clk           (clk_core_rp),
        .rst_n         (rst_core_n_s),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .pt_valid      (pt_valid),
        .pt_tag        (pt_tag),
        .pt_data       (pt_data),
        .pt_error      (pt_error),
        .pt_ready      (pt_ready),
        .rd_last       (rd_last),
        .ev_read_error (ev_read_error),
        .rp_pt_pending (rp_pt_pending),
        .land_valid    (land_valid),
        .land_slot     (land_slot),
        .land_error    (land_error),
        .land_data     (land_data)
    );

    hydrus_rob_banks u_rob_banks (
        .clk               (clk_core_rb),
        .rst_n             (rst_core_n_s),
        .land_valid        (land_valid),
        .land_slot         (land_slot),
        .land_beat         (land_beat),
        .land_data         (land_data),
        .read_banks        (read_banks),
        .read_address_even (read_address_even),
        .read_address_odd  (read_address_odd),
        .read_data         (read_data)
    );

    hydrus_readout #(
        .TRANSPOSE_W (TRANSPOSE_W),
        .TRANSPOSE_H (TRANSPOSE_H)
    ) u_readout (
        .clk                (clk_core_ro),
        .clk_core_g         (clk_core_g),
        .rst_n              (rst_core_n_s),
        .frame_start        (frame_start),
        .ring_clear         (ring_clear),
        .plane_changing     (plane_changing),
        .act_format         (act_format),
        .act_rotation       (act_rotation),
        .act_mirror         (act_mirror),
        .act_width_m1       (act_width_m1),
        .act_height_m1      (act_height_m1),
        .sb_tail            (sb_tail),
        .sb_landed_ahead    (sb_landed_ahead),
        .release_end        (release_end),
        .free_req           (free_req),
        .tile_slot          (tile_slot),
        .next_tile_slot     (next_tile_slot),
        .tile_select_n      (tile_select_n),
        .next_tile_select_n (next_tile_select_n),
        .tile_group         (tile_group),
        .tile_counts        (tile_counts),
        .tile_faults        (tile_faults),
        .next_group         (next_group),
        .next_counts        (next_counts),
        .next_faults        (next_faults),
        .coord_req          (coord_req),
        .coord_slot         (coord_slot),
        .coord_valid        (coord_valid),
        .coord_result_slot  (coord_result_slot),
        .coord_end_band     (coord_end_band),
        .coord_end_frame    (coord_end_frame),
        .read_banks         (read_banks),
        .read_address_even  (read_address_even),
        .read_address_odd   (read_address_odd),
        .read_data          (read_data),
        .fifo_pairs_core    (fifo_pairs_core),
        .frame_tag_core     (frame_tag_core),
        .pair_valid         (pair_valid),
        .pair_pixels        (pair_pixels),
        .pair_sof           (pair_sof),
        .pair_eol           (pair_eol),
        .pair_tag           (pair_tag),
        .ro_buffered_pixels (ro_buffered_pixels),
        .ev_frame_done      (ev_frame_done),
        .ro_active          (ro_active),
        .land_valid         (land_valid),
        .land_slot          (land_slot),
        .land_error         (land_error),
        .land_beat          (land_beat)
    );

    hydrus_egress_fifo u_egress_fifo (
        .clk_core_ro         (clk_core_ro),
        .clk_core_g          (clk_core_g),
        .core_run            (fifo_core_run),
        .write_valid         (pair_valid),
        .write_pixels        (pair_pixels),
        .write_sof           (pair_sof),
        .write_eol           (pair_eol),
        .write_tag           (pair_tag),
        .fifo_full_core      (fifo_full_core),
        .fifo_pairs_core     (fifo_pairs_core),
        .frame_rise_core     (frame_rise_core),
        .frame_tag_core      (frame_tag_core),
        .frame_left_core     (frame_left_core),
        .clk_pix_g           (clk_pix_g),
        .rst_pix_n_s         (rst_pix_n_s),
        .pix_run             (fifo_pix_run),
        .frame_count_run     (frame_count_run),
        .frame_count_clear   (frame_count_clear),
        .pix_vblank          (pix_vblank),
        .pix_ready           (pix_ready),
        .pix_valid           (pix_valid),
        .pix_sof             (pix_sof),
        .pix_eol             (pix_eol),
        .pix_data            (pix_data)
    );

endmodule
