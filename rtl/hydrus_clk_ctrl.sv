module hydrus_clk_ctrl (
    input  logic clk_core,
    input  logic clk_pix,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic rst_core_n,
    input  logic rst_cfg_n,
    input  logic rst_pix_n,
    input  logic pix_vblank,

    input  logic cfg_enable,
    input  logic plane_stopped,
    input  logic plane_changing,
    input  logic frame_copy,
    input  logic fetch_idle,
    input  logic sb_full,
    input  logic sb_settled,
    input  logic free_req,
    input  logic rp_pt_pending,
    input  logic fifo_full_core,
    input  logic capture_wake,
    input  logic frame_rise,

    output logic clk_core_g,
    output logic clk_core_wt,
    output logic clk_core_ss,
    output logic clk_core_rp,
    output logic clk_core_rb,
    output logic clk_core_ro,
    output logic clk_cfg,
    output logic clk_pix_g,
    output logic cfg_phase,

    output logic rst_core_n_s,
    output logic rst_cfg_n_s,
    output logic rst_pix_n_s,
    output logic fifo_core_run,
    output logic fifo_pix_run,
    output logic frame_count_run,
    output logic frame_count_clear,

    output logic vblank_core,
    output logic enable_core,
    output logic start_pending,
    output logic stop_request,

    output logic en_wt,
    output logic en_ss,
    output logic en_rp,
    output logic en_ro
);

    // clock roots
    hydrus_clk_mux u_core_mux (
        .clk       (clk_core),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_core_g)
    );

    hydrus_clk_mux u_pix_mux (
        .clk       (clk_pix),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_pix_g)
    );

    // reset synchronizers
    hydrus_sync u_rst_core_sync (
        .clk   (clk_core_g),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (rst_core_n_s)
    );

    hydrus_sync u_rst_cfg_sync (
        .clk   (clk_cfg),
        .rst_n (1'b1),
        .d     (rst_cfg_n),
        .q     (rst_cfg_n_s)
    );

    hydrus_sync u_rst_pix_sync (
        .clk   (clk_pix_g),
        .rst_n (1'b1),
        .d     (rst_pix_n),
        .q     (rst_pix_n_s)
    );

    // reset requests across the egress FIFO
    // a reset raises a request that is held until the other side's copy of it comes back, and each side stays
    // flushed until that copy has dropped again, so a reset of any length in its own domain flushes both sides
    logic core_request;
    logic core_request_pix;
    logic core_request_back;
    logic pix_request;
    logic pix_request_core;
    logic pix_request_back;

    always_ff @(posedge clk_core_g) begin
        core_request <= !rst_core_n_s | (core_request & !core_request_back);
    end

    always_ff @(posedge clk_pix_g) begin
        pix_request <= !rst_pix_n_s | (pix_request & !pix_request_back);
    end

    hydrus_sync u_rst_pix_in_core_sync (
        .clk   (clk_core_g),
        .rst_n (1'b1),
        .d     (pix_request),
        .q     (pix_request_core)
    );

    hydrus_sync u_rst_pix_back_sync (
        .clk   (clk_pix_g),
        .rst_n (1'b1),
        .d     (pix_request_core),
        .q     (pix_request_back)
    );

    hydrus_sync u_rst_core_in_pix_sync (
        .clk   (clk_pix_g),
        .rst_n (1'b1),
        .d     (core_request),
        .q     (core_request_pix)
    );

    hydrus_sync u_rst_core_back_sync (
        .clk   (clk_core_g),
        .rst_n (1'b1),
        .d     (core_request_pix),
        .q     (core_request_back)
    );

    assign fifo_core_run = !(core_request | core_request_back | pix_request_core);
    assign fifo_pix_run = rst_pix_n_s & !(pix_request | pix_request_back | core_request_pix);

    // the pixel side counts frames outside its own reset, and clears the count only while the core is known to
    // hold its side flushed
    assign frame_count_run = rst_pix_n_s & !pix_request;
    assign frame_count_clear = pix_request & pix_request_back;

    // divider
    logic       divide;
    logic       clk_cfg_div;
    logic [1:0] divider_hold_n;

    // the divider stops two cycles after the core reset asserts, so clk_cfg has an edge on which the registers
    // see the reset and mask the AXI4-Lite ready outputs
    always_ff @(posedge clk_core_g) begin
        divider_hold_n <= {divider_hold_n[0], rst_core_n_s};
    end

    always_ff @(posedge clk_core_g) begin
        if (!divider_hold_n[1])
            divide <= 1'b0;
        else
            divide <= !divide;
    end

    // clk_cfg is defined on the output of this buffer
    BUFx4_ASAP7_75t_L u_cfg_buf (
        .A (divide),
        .Y (clk_cfg_div)
    );

    hydrus_clk_mux u_cfg_mux (
        .clk       (clk_cfg_div),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_cfg)
    );

    // cfg_phase is high in the core cycle before each clk_cfg edge. It is a gate on the divider's own register, so
    // that the two agree from any power-up state; a register of its own would start apart from the divider
    assign cfg_phase = divider_hold_n[1] & !divide;

    // vertical blanking, for the blanking credit and the readout's parking
    hydrus_sync u_vblank_sync (
        .clk   (clk_core_g),
        .rst_n (rst_core_n_s),
        .d     (pix_vblank),
        .q     (vblank_core)
    );

    // frame start and stop requests
    logic start_event;

    always_ff @(posedge clk_core_g) begin
        if (!rst_core_n_s)
            enable_core <= 1'b0;
        else
            enable_core <= cfg_enable;
    end

    assign stop_request = !enable_core | pix_request_core;
    assign start_event = frame_rise & enable_core & !pix_request_core;

    always_ff @(posedge clk_core_g) begin
        if (!rst_core_n_s)
            start_pending <= 1'b0;
        else
            start_pending <= (start_pending & !frame_copy & !stop_request) | start_event;
    end

    // regional enables
    // the readout's release and coordinate requests are registered on arrival, because they come from the far side
    // of the block; ss opens a cycle later for them, and the readout holds them until they are taken
    logic en_rb;
    logic free_seen;
    logic plane_active;
    logic plane_control;
    logic fetch_parked;
    logic readout_parked;
    logic capture_seen;

    always_ff @(posedge clk_core_g) begin
        if (!rst_core_n_s)
            free_seen <= 1'b0;
        else
            free_seen <= free_req;
    end

    // a fault capture keeps ss open from its claim until clk_cfg has taken it, whatever else closes ss
    always_ff @(posedge clk_core_g) begin
        if (!rst_core_n_s)
            capture_seen <= 1'b0;
        else
            capture_seen <= capture_wake;
    end

    assign plane_active = !plane_stopped | start_pending;
    assign plane_control = plane_changing | start_pending | stop_request;
    assign fetch_parked = sb_full & sb_settled & fetch_idle;
    assign readout_parked = vblank_core & fifo_full_core;

    always_ff @(posedge clk_core_g) begin
        if (!rst_core_n_s) begin
            en_wt <= 1'b1;
            en_ss <= 1'b1;
            en_rp <= 1'b1;
            en_rb <= 1'b1;
            en_ro <= 1'b1;
        end
        else begin
            en_wt <= plane_active & (plane_control | rp_pt_pending | !fetch_parked);
            en_ss <= (plane_active & (plane_control | free_seen | !fetch_parked)) | capture_seen;
            en_rp <= plane_active;
            en_rb <= plane_active;
            en_ro <= pix_request_core | (plane_active & (plane_control | free_seen | !readout_parked));
        end
    end

    // regional gates
    hydrus_icg u_gate_wt (
        .clk         (clk_core_g),
        .enable      (en_wt),
        .test_enable (test_mode),
        .gclk        (clk_core_wt)
    );

    hydrus_icg u_gate_ss (
        .clk         (clk_core_g),
        .enable      (en_ss),
        .test_enable (test_mode),
        .gclk        (clk_core_ss)
    );

    hydrus_icg u_gate_rp (
        .clk         (clk_core_g),
        .enable      (en_rp),
        .test_enable (test_mode),
        .gclk        (clk_core_rp)
    );

    hydrus_icg u_gate_rb (
        .clk         (clk_core_g),
        .enable      (en_rb),
        .test_enable (test_mode),
        .gclk        (clk_core_rb)
    );

    hydrus_icg u_gate_ro (
        .clk         (clk_core_g),
        .enable      (en_ro),
        .test_enable (test_mode),
        .gclk        (clk_core_ro)
    );

endmodule
