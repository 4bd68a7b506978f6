module readout_banks_top #(
    parameter int TW = 4,
    parameter int TH = 2
) (
    input logic          clk,
    input logic          rst_n,
    input logic          frame_start,
    input logic          ring_clear,
    input logic          plane_changing,
    input logic [1:0]    act_format,
    input logic [1:0]    act_rotation,
    input logic          act_mirror,
    input logic [9:0]    act_width_m1,
    input logic [9:0]    act_height_m1,
    input logic [8:0]    sb_tail,
    input logic [9:0]    sb_landed_ahead,
    input logic [4:0]    tile_group,
    input logic [4:0]    next_group,
    input logic [47:0]   tile_counts,
    input logic [47:0]   next_counts,
    input logic [63:0]   tile_faults,
    input logic [63:0]   next_faults,
    input logic          coord_valid,
    input logic [8:0]    coord_result_slot,
    input logic          coord_end_band,
    input logic          coord_end_frame,
    input logic [1023:0] read_data,
    input logic [5:0]    fifo_pairs_core,
    input logic [4:0]    frame_tag_core,
    input logic          land_valid,
    input logic [8:0]    land_slot,
    input logic          land_error,
    input logic [1:0]    land_beat
);

    // the gated readout clock is taken as the core clock, because parking holds every register of both
    hydrus_readout #(.TRANSPOSE_W(TW), .TRANSPOSE_H(TH)) u_readout (
        .clk(clk), .clk_core_g(clk), .rst_n(rst_n),
        .frame_start(frame_start), .ring_clear(ring_clear), .plane_changing(plane_changing),
        .act_format(act_format), .act_rotation(act_rotation), .act_mirror(act_mirror),
        .act_width_m1(act_width_m1), .act_height_m1(act_height_m1),
        .sb_tail(sb_tail), .sb_landed_ahead(sb_landed_ahead), .release_end(), .free_req(),
        .tile_slot(), .next_tile_slot(), .tile_select_n(), .next_tile_select_n(),
        .tile_group(tile_group), .tile_counts(tile_counts), .tile_faults(tile_faults),
        .next_group(next_group), .next_counts(next_counts), .next_faults(next_faults),
        .coord_req(), .coord_slot(), .coord_valid(coord_valid), .coord_result_slot(coord_result_slot),
        .coord_end_band(coord_end_band), .coord_end_frame(coord_end_frame),
        .read_banks(), .read_address_even(), .read_address_odd(), .read_data(read_data),
        .fifo_pairs_core(fifo_pairs_core), .frame_tag_core(frame_tag_core),
        .pair_valid(), .pair_pixels(), .pair_sof(), .pair_eol(), .pair_tag(),
        .ro_buffered_pixels(), .ev_frame_done(), .ro_active(),
        .land_valid(land_valid), .land_slot(land_slot), .land_error(land_error), .land_beat(land_beat));

    logic       started = 1'b0;
    logic [4:0] mode_seen;

    always @(posedge clk) begin
        started <= 1'b1;
        mode_seen <= {act_format, act_rotation, act_mirror};
    end

    // environment as the frame controller and register file give it
    always @* begin
        if (!started) assume (!rst_n);
        if (started && {act_format, act_rotation, act_mirror} != mode_seen) assume (plane_changing);
        if (frame_start) assume (plane_changing);
    end

endmodule
