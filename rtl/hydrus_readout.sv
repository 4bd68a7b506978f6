module hydrus_readout #(
    parameter int TRANSPOSE_W = 4,
    parameter int TRANSPOSE_H = 4
) (
    input  logic          clk,
    input  logic          clk_core_g,
    input  logic          rst_n,

    input  logic          frame_start,
    input  logic          ring_clear,
    input  logic          plane_changing,
    input  logic [1:0]    act_format,
    input  logic [1:0]    act_rotation,
    input  logic          act_mirror,
    input  logic [9:0]    act_width_m1,
    input  logic [9:0]    act_height_m1,

    input  logic [8:0]    sb_tail,
    input  logic [9:0]    sb_landed_ahead,
    output logic [8:0]    release_end,
    output logic          free_req,
    output logic [8:0]    tile_slot,
    output logic [8:0]    next_tile_slot,
    output logic [31:0]   tile_select_n,
    output logic [31:0]   next_tile_select_n,
    input  logic [4:0]    tile_group,
    input  logic [47:0]   tile_counts,
    input  logic [63:0]   tile_faults,
    input  logic [4:0]    next_group,
    input  logic [47:0]   next_counts,
    input  logic [63:0]   next_faults,
    output logic          coord_req,
    output logic [8:0]    coord_slot,
    input  logic          coord_valid,
    input  logic [8:0]    coord_result_slot,
    input  logic          coord_end_band,
    input  logic          coord_end_frame,

    output logic [15:0]   read_banks,
    output logic [7:0]    read_address_even,
    output logic [7:0]    read_address_odd,
    input  logic [1023:0] read_data,

    input  logic [5:0]    fifo_pairs_core,
    input  logic [4:0]    frame_tag_core,
    output logic          pair_valid,
    output logic [79:0]   pair_pixels,
    output logic          pair_sof,
    output logic          pair_eol,
    output logic [4:0]    pair_tag,

    output logic [15:0]   ro_buffered_pixels,
    output logic          ev_frame_done,
    output logic          ro_active,

    input  logic          land_valid,
    input  logic [8:0]    land_slot,
    input  logic          land_error,
    input  logic [1:0]    land_beat
);

    localparam int TILES = TRANSPOSE_W / 4;
    localparam int ROWS = TRANSPOSE_H;

    typedef struct packed {
        logic       two;
        logic [2:0] line;
        logic       half;
        logic       group;
        logic       parity;
        logic [7:0] fault;
        logic       sof;
        logic       eol;
        logic       eof;
        logic [3:0] pairs;
    } access_t;

    // mode, registered because the active set only changes ahead of a frame start
    logic       packed16;
    logic       sideways;
    logic       split;
    logic       wide_segment;
    logic [2:0] last_line;
    logic [3:0] tile_pairs;
    logic       high_first;

    always_ff @(posedge clk) begin
        packed16 <= act_format == 2'd2;
        sideways <= act_rotation[0];
        split <= act_rotation[0] && ROWS == 2;
        wide_segment <= act_format == 2'd2 && !act_rotation[0];
        last_line <= act_format == 2'd2 && act_rotation[0] ? 3'd7 : 3'd3;
        tile_pairs <= act_rotation[0] && ROWS == 2 ? 4'd1 : act_format == 2'd2 && !act_rotation[0] ? 4'd4 : 4'd2;
        high_first <= act_rotation == 2'd1 ? !act_mirror : act_rotation == 2'd3 && act_mirror;
    end

    // position
    logic       active;
    logic       pending;
    logic       first;
    logic [8:0] band_start;
    logic [2:0] line;
    logic       half;
    logic [8:0] tile;
    logic [8:0] tile_next;
    logic [8:0] slot;
    logic [8:0] slot_next;
    // the groups of the slot and of the next slot, kept one-hot beside them, so that the scoreboard's group lookup
    // selects from registers and not through a decode of the slot
    logic [31:0] slot_select;
    logic [31:0] slot_next_select;

    function automatic logic [31:0] group_select(input logic [8:0] value);
        group_select = 32'd1 << value[8:4];
    endfunction
    logic [9:0] scan_count;
    logic [8:0] scan_slot;
    logic       found;
    logic       last_band;
    logic       coord_done;
    logic [4:0] frame_tag;
    logic       pair_eof;

    // rows needed by this line
    logic [1:0] flat_row;
    logic       group;
    logic [1:0] need;
    logic [3:0] beat_mask;

    assign flat_row = act_rotation == 2'd2 ? 2'd3 - line[1:0] : line[1:0];
    assign group = high_first ^ half;
    assign need = !sideways ? flat_row : split ? {group, 1'b1} : 2'd3;
    assign beat_mask = !sideways ? 4'b0001 << flat_row : !split ? 4'b1111 : group ? 4'b1100 : 4'b0011;

    // slot state, second level of the lookup
    // the scoreboard registers the 16 slots of the slot's group, and this level picks the slot with the landing beat
    // added again; the state is fresh once the slot and the group both match, which costs one cycle after a move
    // inside a group and two after a move into another group
    logic [8:0] count_slot;
    logic       count_group;
    logic       count_group_next;
    logic       count_fresh;
    logic [2:0] count_this;
    logic [2:0] count_next;
    logic [3:0] fault_this;
    logic [3:0] fault_next;
    logic [3:0] land_fault;
    logic       land_this;
    logic       land_next;

    assign land_fault = land_error ? 4'b0001 << land_beat : 4'b0000;
    assign land_this = land_valid && land_slot == slot;

    always_ff @(posedge clk) begin
        count_slot <= slot;
        count_group <= tile_group == slot[8:4];
        count_this <= tile_counts[3 * slot[3:0] +: 3] + {2'b0, land_this};
        fault_this <= tile_faults[4 * slot[3:0] +: 4] | (land_this ? land_fault : 4'b0000);
    end

    // the next tile's state is needed only where an access can take two tiles
    if (TILES == 2) begin : g_next
        assign land_next = land_valid && land_slot == slot_next;

        always_ff @(posedge clk) begin
            count_group_next <= next_group == slot_next[8:4];
            count_next <= next_counts[3 * slot_next[3:0] +: 3] + {2'b0, land_next};
            fault_next <= next_faults[4 * slot_next[3:0] +: 4] | (land_next ? land_fault : 4'b0000);
        end
    end
    else begin : g_no_next
        assign land_next = 1'b0;
        assign count_group_next = 1'b0;
        assign count_next = 3'd0;
        assign fault_next = 4'd0;
    end

    assign count_fresh = count_slot == slot && count_group;

    // bank writes of this cycle, copied from the landing stage
    // the banks compute their own stall from the same registers; this copy saves a round trip across the banks
    // before the issue decision, and runs on the ungated clock so that it is current whenever ro opens
    logic [15:0] bank_writes;
    logic [15:0] writes_next;

    always_comb begin
        for (int bank = 0; bank < 16; bank++)
            writes_next[bank] = land_valid && {land_slot[0], land_beat} == 3'(bank >> 1);
    end

    always_ff @(posedge clk_core_g) begin
        if (!rst_n)
            bank_writes <= 16'd0;
        else
            bank_writes <= writes_next;
    end

    // issue decision
    logic       read_valid;
    logic       read_part;
    logic       read_last;
    logic       read_fire;
    logic [15:0] read_left;
    access_t    read_access;
    logic       capture;
    access_t    capture_access;
    logic [3:0] emit_left;
    logic [5:0] reserved;

    logic       tile_known;
    logic       pair_known;
    logic       last_one;
    logic       last_two;
    logic       landed_this;
    logic       landed_next;
    logic       block_free;
    logic       room_one;
    logic       room_two;
    logic       issue_ready;
    logic       decide;
    logic       wait_valid;
    logic       two;
    logic       end_of_line;
    logic       band_end;
    logic [8:0] step;
    logic [3:0] access_pairs;

    assign tile_known = {1'b0, tile} != scan_count;
    assign pair_known = {1'b0, tile_next} != scan_count;
    assign last_one = found && {1'b0, tile_next} == scan_count;
    assign last_two = found && {1'b0, tile_next} + 10'd1 == scan_count;
    assign landed_this = count_fresh && count_this > {1'b0, need};
    assign landed_next = count_fresh && count_group_next && count_next > {1'b0, need};

    // a read is issued only if its capture cannot overwrite pairs still to be emitted,
    // and emission never stalls because FIFO room is reserved at issue
    // an access is read in parts. Each cycle it takes the banks that no beat writes in that cycle and leaves the
    // rest for later, so a landing beat holds only its own two banks. The check against bank_writes matters only
    // in the first cycle after ro reopens
    assign read_part = read_valid && !(|(read_banks & bank_writes));
    assign read_fire = read_part && read_last;
    assign block_free = read_valid ? read_fire && read_access.pairs <= 4'd1
                      : capture ? capture_access.pairs <= 4'd2
                      : emit_left <= 4'd3;

    assign issue_ready = active && pending && tile_known && block_free && room_one;
    assign decide = issue_ready && landed_this;
    assign wait_valid = issue_ready && !landed_this;
    assign two = TILES == 2 && !split && pair_known && landed_next && room_two;

    assign end_of_line = (!split || half) && (two ? last_two : last_one);
    assign band_end = end_of_line && line == last_line;
    assign step = two ? 9'd2 : 9'd1;
    assign access_pairs = two ? {tile_pairs[2:0], 1'b0} : tile_pairs;

    assign tile_slot = slot;
    assign next_tile_slot = slot_next;
    // given active low: the lookup's and-or then takes the select and the array's flops in the polarity that the
    // flops give, where an active-high select had ABC put an inverter on each of the array's 3,584 flops
    assign tile_select_n = ~slot_select;
    assign next_tile_select_n = ~slot_next_select;
    assign coord_done = coord_valid && coord_result_slot == scan_slot;

    // the readout stops as soon as the frame controller leaves RUNNING, so a stopped frame writes no more pairs
    logic halt;

    assign halt = !rst_n || plane_changing;

    always_ff @(posedge clk) begin
        if (!rst_n || plane_changing && !frame_start) begin
            active <= 1'b0;
            pending <= 1'b0;
        end
        else if (frame_start) begin
            active <= 1'b1;
            pending <= 1'b1;
            first <= 1'b1;
            band_start <= 9'd0;
            line <= 3'd0;
            half <= 1'b0;
            tile <= 9'd0;
            tile_next <= 9'd1;
            slot <= 9'd0;
            slot_next <= 9'd1;
            slot_select <= group_select(9'd0);
            slot_next_select <= group_select(9'd1);
            scan_count <= 10'd0;
            scan_slot <= 9'd0;
            found <= 1'b0;
            last_band <= 1'b0;
            frame_tag <= frame_tag_core;
        end
        else begin
            if (pair_valid && pair_eof)
                active <= 1'b0;

            // band scan
            if (coord_req && coord_done) begin
                scan_count <= scan_count + 10'd1;
                scan_slot <= scan_slot + 9'd1;
                if (coord_end_band || coord_end_frame)
                    found <= 1'b1;
                if (coord_end_frame)
                    last_band <= 1'b1;
            end

            // next access
            if (decide) begin
                first <= 1'b0;
                if (split && !half) begin
                    half <= 1'b1;
                end
                else if (!end_of_line) begin
                    half <= 1'b0;
                    tile <= tile + step;
                    tile_next <= tile_next + step;
                    slot <= slot + step;
                    slot_next <= slot_next + step;
                    slot_select <= group_select(slot + step);
                    slot_next_select <= group_select(slot_next + step);
                end
                else if (!band_end) begin
                    half <= 1'b0;
                    line <= line + 3'd1;
                    tile <= 9'd0;
                    tile_next <= 9'd1;
                    slot <= band_start;
                    slot_next <= band_start + 9'd1;
                    slot_select <= group_select(band_start);
                    slot_next_select <= group_select(band_start + 9'd1);
                end
                else begin
                    half <= 1'b0;
                    line <= 3'd0;
                    tile <= 9'd0;
                    tile_next <= 9'd1;
                    band_start <= slot + step;
                    slot <= slot + step;
                    slot_next <= slot + step + 9'd1;
                    slot_select <= group_select(slot + step);
                    slot_next_select <= group_select(slot + step + 9'd1);
                    scan_count <= 10'd0;
                    scan_slot <= slot + step;
                    found <= 1'b0;
                    if (last_band)
                        pending <= 1'b0;
                end
            end
        end
    end

    assign coord_req = active && pending && !found;
    assign coord_slot = scan_slot;
    assign ro_active = active;

    // read request, registered at the banks
    logic [15:0] tile_banks;
    logic [15:0] next_tile_banks;
    logic        read_release;
    logic [8:0]  release_target;
    logic [8:0]  release_point;
    logic [8:0]  read_slot;
    logic [1:0]  read_need;

    always_comb begin
        tile_banks = 16'd0;
        next_tile_banks = 16'd0;
        for (int beat = 0; beat < 4; beat++) begin
            tile_banks[{slot[0], 2'(beat), 1'b0}] = beat_mask[beat];
            tile_banks[{slot[0], 2'(beat), 1'b1}] = beat_mask[beat];
            next_tile_banks[{!slot[0], 2'(beat), 1'b0}] = beat_mask[beat];
            next_tile_banks[{!slot[0], 2'(beat), 1'b1}] = beat_mask[beat];
        end
        if (&fault_this)
            tile_banks = 16'd0;
        if (!two || &fault_next)
            next_tile_banks = 16'd0;
    end

    logic [15:0] access_banks;
    logic [15:0] left_after;

    assign access_banks = tile_banks | next_tile_banks;
    assign left_after = read_part ? read_left & ~read_banks : read_left;

    always_ff @(posedge clk) begin
        if (halt) begin
            read_valid <= 1'b0;
            read_release <= 1'b0;
            read_left <= 16'd0;
            read_banks <= 16'd0;
            read_last <= 1'b0;
        end
        else if (decide) begin
            read_valid <= 1'b1;
            read_release <= band_end;
            read_left <= access_banks;
            read_banks <= access_banks & ~writes_next;
            read_last <= !(|(access_banks & writes_next));
        end
        else if (read_fire) begin
            read_valid <= 1'b0;
            read_release <= 1'b0;
            read_left <= 16'd0;
            read_banks <= 16'd0;
            read_last <= 1'b0;
        end
        else if (read_valid) begin
            read_left <= left_after;
            read_banks <= left_after & ~writes_next;
            read_last <= !(|(left_after & writes_next));
        end
    end

    always_ff @(posedge clk) begin
        if (decide) begin
            read_address_even <= slot[0] ? slot_next[8:1] : slot[8:1];
            read_address_odd <= slot[0] ? slot[8:1] : slot_next[8:1];
            release_target <= slot + step;
            read_slot <= slot;
            read_need <= need;
            read_access.two <= two;
            read_access.line <= line;
            read_access.half <= half;
            read_access.group <= !sideways ? flat_row[1] : group;
            read_access.parity <= slot[0];
            read_access.fault <= {fault_next, fault_this};
            read_access.sof <= first;
            read_access.eol <= end_of_line;
            read_access.eof <= band_end && last_band;
            read_access.pairs <= access_pairs;
        end
    end

    // slot release after the band's last read has left the banks
    always_ff @(posedge clk) begin
        if (!rst_n || ring_clear)
            release_point <= 9'd0;
        else if (read_fire && read_release)
            release_point <= release_target;
    end

    // ss is also woken for a coordinate read, because it parks while the ring is full
    assign release_end = release_point;
    assign free_req = sb_tail != release_point || (coord_req && !coord_done);

    // transpose block, packed like the scoreboard's arrays
    logic [TILES-1:0][ROWS-1:0][127:0] block;
    logic         emit_two;
    logic [2:0]   emit_line;
    logic         emit_half;
    logic [7:0]   emit_fault;
    logic         emit_sof;
    logic         emit_eol;
    logic         emit_eof;
    logic [2:0]   emit_index;

    logic [15:0] capture_banks;

    always_ff @(posedge clk) begin
        if (halt) begin
            capture <= 1'b0;
            capture_banks <= 16'd0;
        end
        else begin
            capture <= read_fire;
            capture_banks <= read_part ? read_banks : 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (read_part)
            capture_access <= read_access;
    end

    // each part of an access is taken as it is read
    always_ff @(posedge clk) begin
        for (int t = 0; t < TILES; t++) begin
            for (int row = 0; row < ROWS; row++) begin
                logic [1:0] beat;
                logic [3:0] bank;
                beat = ROWS == 4 ? 2'(row) : {capture_access.group, 1'(row)};
                bank = {capture_access.parity ^ 1'(t), beat, 1'b0};
                if (capture_banks[bank])
                    block[t][row] <= {read_data[64 * int'(bank) + 64 +: 64], read_data[64 * int'(bank) +: 64]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (halt)
            emit_left <= 4'd0;
        else if (capture)
            emit_left <= capture_access.pairs;
        else if (emit_left != 4'd0)
            emit_left <= emit_left - 4'd1;
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            emit_two <= capture_access.two;
            emit_line <= capture_access.line;
            emit_half <= capture_access.half;
            emit_fault <= capture_access.fault;
            emit_sof <= capture_access.sof;
            emit_eol <= capture_access.eol;
            emit_eof <= capture_access.eof;
            emit_index <= 3'd0;
        end
        else begin
            emit_index <= emit_index + 3'd1;
        end
    end

    // pixel pick and unpack
    logic       emit_tile;
    logic [1:0] emit_pair;
    logic [2:0] tile_width_m1;
    logic [39:0] pixel [2];

    assign emit_tile = emit_two && (tile_pairs == 4'd4 ? emit_index[2] : emit_index[1]);
    assign emit_pair = split ? {1'b0, emit_half} : tile_pairs == 4'd4 ? emit_index[1:0] : {1'b0, emit_index[0]};
    assign tile_width_m1 = packed16 ? 3'd7 : 3'd3;

    for (genvar side = 0; side < 2; side++) begin : g_pixel
        logic [2:0]  u;
        logic [2:0]  v;
        logic [2:0]  column;
        logic [1:0]  row;
        logic [$clog2(ROWS)-1:0] block_row;
        logic [1:0]  word_index;
        logic [31:0] word;
        logic [15:0] short_word;

        assign u = {emit_pair, 1'(side)};
        assign v = emit_line;

        always_comb begin
            case (act_rotation)
                2'd0: begin
                    column = act_mirror ? tile_width_m1 - u : u;
                    row = v[1:0];
                end
                2'd1: begin
                    column = v;
                    row = act_mirror ? u[1:0] : 2'd3 - u[1:0];
                end
                2'd2: begin
                    column = act_mirror ? u : tile_width_m1 - u;
                    row = 2'd3 - v[1:0];
                end
                default: begin
                    column = tile_width_m1 - v;
                    row = act_mirror ? 2'd3 - u[1:0] : u[1:0];
                end
            endcase
        end

        assign word_index = packed16 ? column[2:1] : column[1:0];
        assign block_row = row[$clog2(ROWS)-1:0];
        assign word = block[emit_tile][block_row][32 * int'(word_index) +: 32];
        assign short_word = column[0] ? word[31:16] : word[15:0];

        always_comb begin
            case (act_format)
                2'd1: pixel[side] = {{5{word[31:30]}}, word[29:0]};
                2'd2: pixel[side] = {10'h3ff, short_word[15:11], short_word[15:11], short_word[10:5], short_word[10:7],
                                     short_word[4:0], short_word[4:0]};
                default: pixel[side] = {word[31:24], word[31:30], word[23:16], word[23:22], word[15:8], word[15:14],
                                        word[7:0], word[7:6]};
            endcase
            if (emit_fault[{emit_tile, row}])
                pixel[side] = 40'd0;
        end
    end

    // pair register, written into the egress FIFO at the next edge
    // entries carry the frame count taken at frame start, and the pixel side drops those of other frames
    always_ff @(posedge clk) begin
        if (halt)
            pair_valid <= 1'b0;
        else
            pair_valid <= emit_left != 4'd0;
    end

    always_ff @(posedge clk) begin
        pair_pixels <= {pixel[1], pixel[0]};
        pair_sof <= emit_sof && emit_index == 3'd0;
        pair_eol <= emit_eol && emit_left == 4'd1;
        pair_eof <= emit_eof && emit_left == 4'd1;
        pair_tag <= frame_tag;
    end

    // FIFO room for the next cycle is registered, with every sum formed ahead of the
    // late issue decision, and a read-pointer move is seen a cycle late, which only
    // understates the room
    logic [5:0] reserved_kept;
    logic [5:0] reserved_one;
    logic [5:0] reserved_two;
    logic [6:0] committed;
    logic [6:0] committed_one;
    logic [6:0] committed_two;
    logic [6:0] pairs_one;
    logic [6:0] pairs_two;

    assign reserved_kept = reserved - {5'd0, pair_valid};
    assign reserved_one = reserved_kept + {2'd0, tile_pairs};
    assign reserved_two = reserved_kept + {1'd0, tile_pairs, 1'b0};

    assign pairs_one = {3'd0, tile_pairs};
    assign pairs_two = {2'd0, tile_pairs, 1'b0};
    assign committed = {1'b0, fifo_pairs_core} + {1'b0, reserved};
    assign committed_one = committed + pairs_one;
    assign committed_two = committed + pairs_two;

    always_ff @(posedge clk) begin
        if (halt) begin
            reserved <= 6'd0;
            room_one <= 1'b0;
            room_two <= 1'b0;
        end
        else if (!decide) begin
            reserved <= reserved_kept;
            room_one <= committed + pairs_one <= 7'd32;
            room_two <= committed + pairs_two <= 7'd32;
        end
        else if (!two) begin
            reserved <= reserved_one;
            room_one <= committed_one + pairs_one <= 7'd32;
            room_two <= committed_one + pairs_two <= 7'd32;
        end
        else begin
            reserved <= reserved_two;
            room_one <= committed_two + pairs_one <= 7'd32;
            room_two <= committed_two + pairs_two <= 7'd32;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            ev_frame_done <= 1'b0;
        else
            ev_frame_done <= pair_valid && pair_eof;
    end

    // landed frontier as whole bands and a part band, counted from the band start
    // it runs on the ungated clock to keep counting while ro is parked, follows the
    // scoreboard one tile per cycle (so it can only understate) and holds for the cycle
    // in which the band base moves
    logic [9:0]  band_tiles_m1;
    logic [9:0]  band_tiles;
    logic [2:0]  lines_m1;
    logic [8:0]  band_offset;
    logic [10:0] band_landed;
    logic [9:0]  frontier;
    logic [8:0]  band_seen;
    logic        band_moved;
    logic [9:0]  tracked;
    logic [9:0]  full_tiles;
    logic [9:0]  part_tiles;
    logic        frontier_step;

    assign band_tiles_m1 = sideways ? act_height_m1 : act_width_m1;
    assign band_offset = band_start - sb_tail;
    assign band_landed = {1'b0, sb_landed_ahead} - {2'd0, band_offset};
    assign band_moved = band_start != band_seen;
    assign frontier_step = !band_moved && tracked < frontier;

    always_ff @(posedge clk_core_g) begin
        frontier <= band_landed[10] ? 10'd0 : band_landed[9:0];
        band_seen <= band_start;
        band_tiles <= band_tiles_m1 + 10'd1;
        lines_m1 <= last_line;
    end

    always_ff @(posedge clk_core_g) begin
        if (!rst_n || !active || band_moved && full_tiles < band_tiles) begin
            tracked <= 10'd0;
            full_tiles <= 10'd0;
            part_tiles <= 10'd0;
        end
        else if (band_moved) begin
            tracked <= tracked - band_tiles;
            full_tiles <= full_tiles - band_tiles;
        end
        else if (frontier_step) begin
            tracked <= tracked + 10'd1;
            if (part_tiles == band_tiles_m1) begin
                full_tiles <= full_tiles + band_tiles;
                part_tiles <= 10'd0;
            end
            else begin
                part_tiles <= part_tiles + 10'd1;
            end
        end
    end

    // buffered pixels, in registered stages
    logic        band_landed_full;
    logic [2:0]  lines_left;
    logic [9:0]  line_rest;
    logic [12:0] later_bands;
    logic        later_full;
    logic [12:0] later_lines;
    logic [9:0]  later_rest;
    logic [12:0] later_bands_kept;
    logic [12:0] tiles_ahead;

    // the first stage holds while the band base moves, because position and frontier
    // change on different edges
    always_ff @(posedge clk_core_g) begin
        if (!band_moved) begin
            band_landed_full <= full_tiles != 10'd0;
            lines_left <= lines_m1 - line;
            line_rest <= full_tiles != 10'd0 ? band_tiles - {1'b0, tile}
                       : part_tiles > {1'b0, tile} ? part_tiles - {1'b0, tile}
                       : 10'd0;
            later_bands <= full_tiles == 10'd0 ? 13'd0
                         : (lines_m1[2] ? {full_tiles - band_tiles, 3'd0} : {1'b0, full_tiles - band_tiles, 2'd0})
                         + {3'd0, part_tiles};
        end
        later_full <= band_landed_full;
        later_lines <= 13'(lines_left) * 13'(band_tiles);
        later_rest <= line_rest;
        later_bands_kept <= later_bands;
        tiles_ahead <= {3'd0, later_rest} + (later_full ? later_lines : 13'd0) + later_bands_kept;
    end

    always_ff @(posedge clk_core_g) begin
        if (!rst_n || !active)
            ro_buffered_pixels <= {9'd0, fifo_pairs_core, 1'b0};
        else
            ro_buffered_pixels <= (wide_segment ? {tiles_ahead, 3'd0} : {1'b0, tiles_ahead, 2'd0})
                                + {9'd0, fifo_pairs_core, 1'b0};
    end

    // five edges from the R port to the read of a beat that the readout waits for, checked from the landing stage
    // for a readout that was already at the slot when the port took the beat
    logic       wait_hit;
    logic [1:0] hit_history;
    logic [8:0] slot_history [2];
    logic [1:0] need_history [2];

    assign wait_hit = wait_valid && count_slot == slot && land_valid && land_slot == slot && land_beat == need;

    always_ff @(posedge clk) begin
        if (halt)
            hit_history <= 2'd0;
        else
            hit_history <= {hit_history[0], wait_hit};
        slot_history <= '{slot, slot_history[0]};
        need_history <= '{need, need_history[0]};
    end

    // armed by the first reset, so a random start cannot fire it
    logic armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            armed <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (!armed || halt)
        !(hit_history[1] && !(read_valid && read_slot == slot_history[1] && read_need == need_history[1])));

    // the one-hot groups follow the slots from the first frame start on
    logic slots_set = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n && !ring_clear && frame_start)
            slots_set <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (!slots_set)
        slot_select == group_select(slot) && slot_next_select == group_select(slot_next));

endmodule
