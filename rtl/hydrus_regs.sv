module hydrus_regs (
    input  logic         clk_cfg,
    input  logic         clk_core_g,
    input  logic         clk_core_ss,
    input  logic         rst_cfg_n_s,
    input  logic         rst_core_n_s,
    input  logic         cfg_phase,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axil_awaddr,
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
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic         irq,
    input  logic         axil_open,
    input  logic         axil_shown,

    input  logic         en_ss,
    input  logic         en_rp,
    input  logic         en_ro,
    input  logic         frame_copy,
    input  logic         frame_start,
    input  logic         ev_frame_done,
    input  logic         ev_underrun,
    input  logic         ev_fault,
    input  logic         ev_read_error,
    input  logic         enable_core,
    input  logic         plane_fetching,
    input  logic         plane_stopped,
    input  logic         capture_offer,
    input  logic         capture_read_error,
    input  logic [9:0]   capture_x,
    input  logic [9:0]   capture_y,
    output logic         fault_held,

    output logic         cfg_enable,
    output logic [1:0]   act_format,
    output logic [1:0]   act_rotation,
    output logic         act_mirror,
    output logic [9:0]   act_width_m1,
    output logic [9:0]   act_height_m1,
    output logic [39:12] act_surf_base,
    output logic [39:3]  act_pt_base,
    output logic [3:0]   act_qos_normal,
    output logic [3:0]   act_qos_urgent,
    output logic [15:0]  act_deadline,
    output logic [15:0]  act_vblank_credit
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // register file
    logic        ctrl_enable;
    logic        ctrl_commit;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [39:12] surf_base;
    logic [39:3] pt_base;
    logic [9:0]  width_m1;
    logic [9:0]  height_m1;
    logic [1:0]  format;
    logic [1:0]  rotation;
    logic        mirror;
    logic [3:0]  qos_normal;
    logic [3:0]  qos_urgent;
    logic [15:0] deadline;
    logic [15:0] vblank_credit;
    logic [15:0] frame_count;

    // core events held until the next clk_cfg edge
    // held events and the status copy change only at clk_core edges where clk_cfg falls, so a
    // clk_cfg flop sees the same value in zero-delay simulation as in the timed netlist
    logic [5:0] core_event;
    logic [5:0] event_staged;
    logic [5:0] event_held;
    logic [2:0] core_status;
    logic       copy_seen;
    logic       start_seen;

    assign core_event = {
        frame_start & en_ss,
        frame_copy & ctrl_commit & en_ss,
        ev_read_error & en_rp,
        ev_fault & en_ss,
        ev_underrun & en_ss,
        ev_frame_done & en_ro
    };

    always_ff @(posedge clk_core_g) begin
        if (!rst_core_n_s) begin
            event_staged <= 6'b0;
            event_held <= 6'b0;
            core_status <= 3'b0;
        end
        else begin
            event_staged <= cfg_phase ? core_event : 6'b0;
            if (!cfg_phase) begin
                event_held <= event_staged | core_event;
                core_status <= {plane_stopped, plane_fetching, enable_core};
            end
        end
    end

    assign start_seen = event_held[5];
    assign copy_seen = event_held[4];

    assign cfg_enable = ctrl_enable;
    assign irq = |(irq_status & irq_enable) & axil_open;

    // write channel
    logic        reset_clear;
    logic        shown_clear;
    logic        core_running;
    logic        write_ready;
    logic        write_fire;
    logic [9:0]  write_index;
    logic        write_mapped;
    logic [31:0] write_mask;
    logic [31:0] write_bits;
    logic [31:0] write_clear;

    // core_running holds the readies low up to the first clk_cfg edge after a core reset ends. The readies at the
    // port are masked by axil_open, as the valids are, and every handshake and response clear is taken with
    // axil_shown, the mask as the port showed it before the edge, so that no transfer or response completes on one
    // side of the port alone
    always_ff @(posedge clk_cfg) begin
        core_running <= rst_core_n_s;
    end

    assign reset_clear = rst_cfg_n_s & core_running & axil_open;
    assign shown_clear = rst_cfg_n_s & core_running & axil_shown;
    assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid & shown_clear;
    assign s_axil_awready = write_ready & reset_clear;
    assign s_axil_wready = write_ready & reset_clear;

    // ready is registered so that no port-to-port path exists; it rises one cycle after both valids
    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n_s)
            write_ready <= 1'b0;
        else
            write_ready <= s_axil_awvalid & s_axil_wvalid & !s_axil_bvalid & !write_ready & shown_clear;
    end
    assign write_index = s_axil_awaddr[11:2];
    assign write_mapped = write_index <= 10'd15;
    assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
    assign write_bits = s_axil_wdata & write_mask;
    assign write_clear = ~write_mask;

    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n_s) begin
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= OKAY;
        end
        else if (write_fire) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= write_mapped ? OKAY : SLVERR;
        end
        else if (s_axil_bready & axil_shown) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    function automatic logic write_hits(input logic [9:0] index);
        write_hits = write_fire & write_index == index;
    endfunction

    // control and status
    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n_s) begin
            ctrl_enable <= 1'b0;
            ctrl_commit <= 1'b0;
            irq_status <= 4'b0;
            irq_enable <= 4'b0;
            frame_count <= 16'b0;
        end
        else begin
            if (write_hits(10'd0) & s_axil_wstrb[0])
                ctrl_enable <= s_axil_wdata[0];
            if (write_hits(10'd0) & write_bits[1])
                ctrl_commit <= 1'b1;
            else if (copy_seen)
                ctrl_commit <= 1'b0;
            irq_status <= (irq_status & ~(write_hits(10'd2) ? write_bits[3:0] : 4'b0)) | event_held[3:0];
            if (write_hits(10'd3))
                irq_enable <= (irq_enable & write_clear[3:0]) | write_bits[3:0];
            if (start_seen)
                frame_count <= frame_count + 16'd1;
        end
    end

    // fault tile
    // the scoreboard offers a capture only while the register is clear, and a release in the same cycle finds
    // nothing to clear
    logic       fault_valid;
    logic       fault_read_error;
    logic [9:0] fault_x;
    logic [9:0] fault_y;
    logic       fault_take;

    assign fault_take = capture_offer & !fault_valid;
    assign fault_held = fault_valid;

    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n_s)
            fault_valid <= 1'b0;
        else if (fault_take)
            fault_valid <= 1'b1;
        else if (write_hits(10'd15) & write_bits[31])
            fault_valid <= 1'b0;
    end

    always_ff @(posedge clk_cfg) begin
        if (fault_take) begin
            fault_read_error <= capture_read_error;
            fault_x <= capture_x;
            fault_y <= capture_y;
        end
    end

    // shadow set
    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n_s) begin
            surf_base <= '0;
            pt_base <= '0;
            width_m1 <= '0;
            height_m1 <= '0;
            format <= '0;
            rotation <= '0;
            mirror <= 1'b0;
            qos_normal <= '0;
            qos_urgent <= '0;
            deadline <= '0;
            vblank_credit <= '0;
        end
        else begin
            if (write_hits(10'd4))
                surf_base[31:12] <= (surf_base[31:12] & write_clear[31:12]) | write_bits[31:12];
            if (write_hits(10'd5))
                surf_base[39:32] <= (surf_base[39:32] & write_clear[7:0]) | write_bits[7:0];
            if (write_hits(10'd6))
                pt_base[31:3] <= (pt_base[31:3] & write_clear[31:3]) | write_bits[31:3];
            if (write_hits(10'd7))
                pt_base[39:32] <= (pt_base[39:32] & write_clear[7:0]) | write_bits[7:0];
            if (write_hits(10'd8)) begin
                width_m1 <= (width_m1 & write_clear[9:0]) | write_bits[9:0];
                height_m1 <= (height_m1 & write_clear[25:16]) | write_bits[25:16];
            end
            if (write_hits(10'd9)) begin
                format <= (format & write_clear[1:0]) | write_bits[1:0];
                rotation <= (rotation & write_clear[5:4]) | write_bits[5:4];
                mirror <= (mirror & write_clear[8]) | write_bits[8];
            end
            if (write_hits(10'd10)) begin
                qos_normal <= (qos_normal & write_clear[3:0]) | write_bits[3:0];
                qos_urgent <= (qos_urgent & write_clear[7:4]) | write_bits[7:4];
            end
            if (write_hits(10'd11))
                deadline <= (deadline & write_clear[15:0]) | write_bits[15:0];
            if (write_hits(10'd12))
                vblank_credit <= (vblank_credit & write_clear[15:0]) | write_bits[15:0];
        end
    end

    // read channel
    logic        read_ready;
    logic        read_fire;
    logic [9:0]  read_index;
    logic [31:0] read_value;
    logic        read_mapped;

    assign read_fire = read_ready & s_axil_arvalid & shown_clear;
    assign s_axil_arready = read_ready & reset_clear;

    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n_s)
            read_ready <= 1'b0;
        else
            read_ready <= s_axil_arvalid & !s_axil_rvalid & !read_ready & shown_clear;
    end
    assign read_index = s_axil_araddr[11:2];

    always_comb begin
        read_mapped = 1'b1;
        read_value = 32'b0;
        case (read_index)
            10'd0:  read_value = {30'b0, ctrl_commit, ctrl_enable};
            10'd1:  read_value = {28'b0, ctrl_commit, core_status};
            10'd2:  read_value = {28'b0, irq_status};
            10'd3:  read_value = {28'b0, irq_enable};
            10'd4:  read_value = {surf_base[31:12], 12'b0};
            10'd5:  read_value = {24'b0, surf_base[39:32]};
            10'd6:  read_value = {pt_base[31:3], 3'b0};
            10'd7:  read_value = {24'b0, pt_base[39:32]};
            10'd8:  read_value = {6'b0, height_m1, 6'b0, width_m1};
            10'd9:  read_value = {23'b0, mirror, 2'b0, rotation, 2'b0, format};
            10'd10: read_value = {24'b0, qos_urgent, qos_normal};
            10'd11: read_value = {16'b0, deadline};
            10'd12: read_value = {16'b0, vblank_credit};
            10'd13: read_value = {16'b0, frame_count};
            10'd14: read_value = 32'h5250_0110;
            10'd15: read_value = {fault_valid, 1'b0, fault_valid & fault_read_error, fault_valid & !fault_read_error,
                                  2'b0, fault_y & {10{fault_valid}}, 6'b0, fault_x & {10{fault_valid}}};
            default: read_mapped = 1'b0;
        endcase
    end

    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n_s) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= OKAY;
        end
        else if (read_fire) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= read_mapped ? OKAY : SLVERR;
        end
        else if (s_axil_rready & axil_shown) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (read_fire)
            s_axil_rdata <= read_value;
    end

    // active set, copied at frame start when commit is set
    // no reset here, so that a core reset leaves the configuration of the next frame as programmed
    always_ff @(posedge clk_core_ss) begin
        if (frame_copy & ctrl_commit) begin
            act_format <= format == 2'd3 ? 2'd0 : format;
            act_rotation <= rotation;
            act_mirror <= mirror;
            act_width_m1 <= width_m1;
            act_height_m1 <= height_m1;
            act_surf_base <= surf_base;
            act_pt_base <= pt_base;
            act_qos_normal <= qos_normal;
            act_qos_urgent <= qos_urgent;
            act_deadline <= deadline;
            act_vblank_credit <= vblank_credit;
        end
    end

endmodule
