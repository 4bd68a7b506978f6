module hydrus_egress_fifo (
    input  logic        clk_core_ro,
    input  logic        clk_core_g,
    input  logic        core_run,

    input  logic        write_valid,
    input  logic [79:0] write_pixels,
    input  logic        write_sof,
    input  logic        write_eol,
    input  logic [4:0]  write_tag,
    output logic        fifo_full_core,
    output logic [5:0]  fifo_pairs_core,
    output logic        frame_rise_core,
    output logic [4:0]  frame_tag_core,
    output logic        frame_left_core,

    input  logic        clk_pix_g,
    input  logic        rst_pix_n_s,
    input  logic        pix_run,
    input  logic        frame_count_run,
    input  logic        frame_count_clear,
    input  logic        pix_vblank,
    input  logic        pix_ready,
    output logic        pix_valid,
    output logic        pix_sof,
    output logic        pix_eol,
    output logic [79:0] pix_data
);

    // write side
    logic       write_fire;
    logic [5:0] write_pointer;
    logic [5:0] write_gray;
    logic [5:0] write_pointer_next;
    logic [91:0] write_entry;

    assign write_fire = write_valid && core_run;
    assign write_pointer_next = write_pointer + 6'd1;
    assign write_entry = {5'd0, write_tag, write_eol, write_sof, write_pixels};

    always_ff @(posedge clk_core_ro) begin
        if (!core_run) begin
            write_pointer <= 6'd0;
            write_gray <= 6'd0;
        end
        else if (write_fire) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // read pointer seen by the core
    logic [5:0] read_pointer;
    logic [5:0] read_gray;
    logic [5:0] read_gray_core;
    logic [5:0] read_pointer_core;

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_sync
        hydrus_sync #(.STAGES(2)) u_sync (
            .clk   (clk_core_g),
            .rst_n (core_run),
            .d     (read_gray[bit_index]),
            .q     (read_gray_core[bit_index])
        );
    end

    always_ff @(posedge clk_core_g) begin
        if (!core_run)
            read_pointer_core <= 6'd0;
        else
            for (int bit_index = 0; bit_index < 6; bit_index++)
                read_pointer_core[bit_index] <= ^(read_gray_core >> bit_index);
    end

    assign fifo_pairs_core = write_pointer - read_pointer_core;
    assign fifo_full_core = fifo_pairs_core[5];

    // frame count seen by the core
    // a change of the count is a frame start, except in the two cycles after a flush, when the synchronizer can
    // still show a count that the pixel side cleared at its own reset
    logic [4:0] frame_gray;
    logic [4:0] frame_gray_core;
    logic [1:0] settle;
    logic       frame_left;

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_frame_sync
        hydrus_sync #(.STAGES(2)) u_sync (
            .clk   (clk_core_g),
            .rst_n (1'b1),
            .d     (frame_gray[bit_index]),
            .q     (frame_gray_core[bit_index])
        );
    end

    hydrus_sync #(.STAGES(2)) u_left_sync (
        .clk   (clk_core_g),
        .rst_n (1'b1),
        .d     (frame_left),
        .q     (frame_left_core)
    );

    always_ff @(posedge clk_core_g) begin
        settle <= {settle[0], !core_run};
        frame_tag_core <= frame_gray_core;
    end

    assign frame_rise_core = core_run && settle == 2'b00 && frame_gray_core != frame_tag_core;

    // storage, pixels and flags split over two macros
    logic        read_issue;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [91:0] read_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    hydrus_rf_32x46 u_low (
        .write_clk     (clk_core_ro),
        .write         (write_fire),
        .write_address (write_pointer[4:0]),
        .write_data    (write_entry[45:0]),
        .read_clk      (clk_pix_g),
        .read          (read_issue),
        .read_address  (read_pointer[4:0]),
        .read_data     (read_entry[45:0])
    );

    hydrus_rf_32x46 u_high (
        .write_clk     (clk_core_ro),
        .write         (write_fire),
        .write_address (write_pointer[4:0]),
        .write_data    (write_entry[91:46]),
        .read_clk      (clk_pix_g),
        .read          (read_issue),
        .read_address  (read_pointer[4:0]),
        .read_data     (read_entry[91:46])
    );

    // write pointer seen by the pixel side
    // the core's reset request is set an edge before the write pointer clears and crosses in two stages against
    // these three, so this side is flushed before it can see the cleared pointer
    logic [5:0] write_gray_pix;

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_sync
        hydrus_sync #(.STAGES(3)) u_sync (
            .clk   (clk_pix_g),
            .rst_n (pix_run),
            .d     (write_gray[bit_index]),
            .q     (write_gray_pix[bit_index])
        );
    end

    // read side
    logic        read_pending;
    logic        skid_valid;
    logic [81:0] skid_entry;
    logic        out_valid;
    logic [81:0] out_entry;
    logic        take;
    logic        out_free;
    logic        accept;
    logic [1:0]  held;
    logic        vblank_last;
    logic        vblank_rise;
    logic        rise_seen;
    logic [4:0]  frame_number;
    logic [4:0]  frame_number_next;

    assign take = out_valid && pix_ready;
    assign out_free = !out_valid || take;
    assign accept = read_pending && !vblank_rise && !rise_seen && read_entry[86:82] == frame_gray;
    assign held = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, read_pending} - {1'b0, take};
    assign read_issue = pix_run && write_gray_pix != read_gray && held <= 2'd1;

    always_ff @(posedge clk_pix_g) begin
        if (!pix_run) begin
            read_pointer <= 6'd0;
            read_gray <= 6'd0;
            read_pending <= 1'b0;
        end
        else begin
            read_pending <= read_issue;
            if (read_issue) begin
                read_pointer <= read_pointer + 6'd1;
                read_gray <= (read_pointer + 6'd1) ^ ((read_pointer + 6'd1) >> 1);
            end
        end
    end

    always_ff @(posedge clk_pix_g) begin
        if (!pix_run || vblank_rise) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end
        else if (out_free) begin
            out_valid <= skid_valid || accept;
            skid_valid <= skid_valid && accept;
        end
        else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk_pix_g) begin
        if (out_free)
            out_entry <= skid_valid ? skid_entry : read_entry[81:0];
        if (accept && (skid_valid || !out_free))
            skid_entry <= read_entry[81:0];
    end

    // frame count
    // the count steps a cycle after the rise, so that the core sees the pairs left at the rise no later than the
    // new count
    assign vblank_rise = pix_vblank && !vblank_last && frame_count_run;
    assign frame_number_next = frame_number + 5'd1;

    always_ff @(posedge clk_pix_g) begin
        if (!rst_pix_n_s)
            vblank_last <= 1'b1;
        else
            vblank_last <= pix_vblank;
    end

    always_ff @(posedge clk_pix_g) begin
        if (frame_count_clear) begin
            rise_seen <= 1'b0;
            frame_left <= 1'b0;
            frame_number <= 5'd0;
            frame_gray <= 5'd0;
        end
        else begin
            rise_seen <= vblank_rise;
            if (vblank_rise)
                frame_left <= pix_run
                              && (out_valid && !take || skid_valid || read_pending || write_gray_pix != read_gray);
            if (rise_seen) begin
                frame_number <= frame_number_next;
                frame_gray <= frame_number_next ^ (frame_number_next >> 1);
            end
        end
    end

    assign pix_valid = out_valid;
    assign pix_data = out_entry[79:0];
    assign pix_sof = out_entry[80];
    assign pix_eol = out_entry[81];

endmodule
