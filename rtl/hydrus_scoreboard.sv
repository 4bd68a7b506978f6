module hydrus_scoreboard #(
    parameter int SIDES = 1
) (
    input  logic        clk,
    input  logic        clk_core_g,
    input  logic        rst_n,
    input  logic        rst_cfg_n,
    input  logic        cfg_phase,

    input  logic        alloc_valid,
    input  logic        alloc_fault,
    input  logic [31:0] alloc_coord,
    input  logic        ring_clear,
    output logic [8:0]  sb_head,
    output logic        sb_credit,
    output logic        sb_full,
    output logic        sb_settled,
    output logic [9:0]  sb_landed_ahead,

    input  logic        r_valid,
    input  logic        r_ready,
    input  logic [9:0]  r_id,
    input  logic        r_error,
    output logic [1:0]  land_beat,

    output logic [8:0]  sb_tail,
    input  logic [8:0]  release_end,
    input  logic [8:0]  tile_slot,
    input  logic [8:0]  next_tile_slot,
    input  logic [31:0] tile_select_n,
    input  logic [31:0] next_tile_select_n,
    output logic [4:0]  tile_group,
    output logic [47:0] tile_counts,
    output logic [63:0] tile_faults,
    output logic [4:0]  next_group,
    output logic [47:0] next_counts,
    output logic [63:0] next_faults,

    input  logic        coord_req,
    input  logic [8:0]  coord_slot,
    output logic        coord_valid,
    output logic [8:0]  coord_result_slot,
    output logic        coord_end_band,
    output logic        coord_end_frame,

    input  logic        fault_held,
    output logic        capture_wake,
    output logic        capture_offer,
    output logic        capture_read_error,
    output logic [9:0]  capture_x,
    output logic [9:0]  capture_y
);

    logic [8:0]  head;
    logic [8:0]  tail;
    logic [9:0]  allocated;
    logic [9:0]  allocated_next;
    logic        release_take;

    // packed, so that a reader that maps unpacked arrays to memories keeps them as registers
    logic [511:0][2:0] beat_count;
    logic [511:0][3:0] fault_flag;

    logic [8:0]  frontier;
    logic [9:0]  landed_ahead;
    logic        frontier_step;

    // ring pointers
    assign release_take = tail != release_end;
    assign allocated_next = allocated + {9'd0, alloc_valid} - {9'd0, release_take};

    always_ff @(posedge clk) begin
        if (!rst_n || ring_clear) begin
            head <= 9'd0;
            tail <= 9'd0;
            allocated <= 10'd0;
            sb_full <= 1'b0;
            sb_credit <= 1'b1;
        end
        else begin
            if (alloc_valid)
                head <= head + 9'd1;
            if (release_take)
                tail <= tail + 9'd1;
            allocated <= allocated_next;
            sb_full <= allocated_next[9];
            sb_credit <= !allocated_next[9];
        end
    end

    assign sb_head = head;
    assign sb_tail = tail;

    // R beats, taken again beside the array
    // the port and landing registers of the return path are copied here, so that the beat number lookup and the
    // array's decode start from local registers; the landing slot is kept decoded as a group and an entry
    // the copies stay exact because ss is open while any read is outstanding
    logic        beat_pixel;
    logic [8:0]  beat_slot;
    logic        beat_error;
    logic        bypass;
    logic [1:0]  beat_number;
    logic [31:0] hit_group;
    logic [15:0] hit_entry;
    logic [3:0]  hit_fault;
    logic [8:0]  hit_slot;

    always_ff @(posedge clk) begin
        if (!rst_n)
            beat_pixel <= 1'b0;
        else
            beat_pixel <= r_valid && r_ready && !r_id[9];
        if (r_valid) begin
            beat_slot <= r_id[8:0];
            beat_error <= r_error;
        end
    end

    assign bypass = hit_group[beat_slot[8:4]] && hit_entry[beat_slot[3:0]];
    assign beat_number = beat_count[beat_slot][1:0] + {1'b0, bypass};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit_group <= 32'd0;
            hit_fault <= 4'd0;
        end
        else begin
            hit_group <= beat_pixel ? 32'd1 << beat_slot[8:4] : 32'd0;
            hit_fault <= beat_pixel && beat_error ? 4'd1 << beat_number : 4'd0;
        end
        hit_entry <= 16'd1 << beat_slot[3:0];
        hit_slot <= beat_slot;
        land_beat <= beat_number;
    end

    // beat counts and fault flags
    // allocation and clear reach the 512 slots one cycle late, from registers, because the issue decision cannot
    // also drive their decode; no beat can land in that cycle, and the frontier skips a slot still being written
    // the clear is set by the core reset, so the array needs no reset of its own
    logic       array_alloc;
    logic       array_fault;
    logic [8:0] array_slot;
    logic       array_clear;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            array_alloc <= 1'b0;
            array_clear <= 1'b1;
        end
        else begin
            array_alloc <= alloc_valid && !ring_clear;
            array_clear <= ring_clear;
        end
        array_fault <= alloc_fault;
        array_slot <= head;
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 512; slot++) begin
            if (array_clear) begin
                beat_count[slot] <= 3'd0;
                fault_flag[slot] <= 4'b0;
            end
            else if (array_alloc && array_slot == 9'(slot)) begin
                beat_count[slot] <= array_fault ? 3'd4 : 3'd0;
                fault_flag[slot] <= {4{array_fault}};
            end
            else if (hit_group[slot / 16] && hit_entry[slot % 16]) begin
                beat_count[slot] <= beat_count[slot] + 3'd1;
                fault_flag[slot] <= fault_flag[slot] | hit_fault;
            end
        end
    end

    // group lookup for the readout, first level
    // the 16 slots of the readout's group are registered with the landing beat added, and the group is kept as a tag;
    // it runs on the ungated clock because the readout moves while ss is parked
    // the readout keeps each slot's group one-hot in a register of its own, so the select needs no decode here
    // an allocation's write is not added, because the readout reaches a slot only after its coordinate read
    logic [8:0]  look_slot [2];
    logic [31:0] look_select [2];
    logic [4:0]  look_tag [2];
    logic [47:0] look_counts [2];
    logic [63:0] look_faults [2];

    assign look_slot[0] = tile_slot;
    assign look_select[0] = ~tile_select_n;

    for (genvar side = 0; side < SIDES; side++) begin : g_look
        logic group_landing;


        always_ff @(posedge clk_core_g) begin
            look_tag[side] <= look_slot[side][8:4];
        end

        assign group_landing = |(hit_group & look_select[side]);

        for (genvar entry = 0; entry < 16; entry++) begin : g_entry
            logic [2:0] picked_count;
            logic [3:0] picked_fault;
            logic       landing;

            always_comb begin
                picked_count = 3'd0;
                picked_fault = 4'd0;
                for (int group = 0; group < 32; group++) begin
                    picked_count = picked_count | (beat_count[16 * group + entry] & {3{look_select[side][group]}});
                    picked_fault = picked_fault | (fault_flag[16 * group + entry] & {4{look_select[side][group]}});
                end
            end

            assign landing = group_landing && hit_entry[entry];

            always_ff @(posedge clk_core_g) begin
                look_counts[side][3 * entry +: 3] <= picked_count + {2'b0, landing};
                look_faults[side][4 * entry +: 4] <= picked_fault | (landing ? hit_fault : 4'b0000);
            end
        end
    end

    assign tile_group = look_tag[0];
    assign tile_counts = look_counts[0];
    assign tile_faults = look_faults[0];
    // the next tile's group is looked up only where an access can take two tiles
    if (SIDES == 2) begin : g_next
        assign look_slot[1] = next_tile_slot;
        assign look_select[1] = ~next_tile_select_n;
        assign next_group = look_tag[1];
        assign next_counts = look_counts[1];
        assign next_faults = look_faults[1];
    end
    else begin : g_no_next
        assign next_group = 5'd0;
        assign next_counts = 48'd0;
        assign next_faults = 64'd0;
    end

    // landed frontier
    // a release that overtakes the frontier drags it along with the tail
    // the frontier's group and entry are kept one-hot beside it, so that its count lookup selects from registers
    // and not through a decode of the frontier
    logic [31:0]  frontier_group;
    logic [15:0]  frontier_entry;
    logic [511:0] slot_landed;
    logic [15:0]  entry_landed;
    logic         frontier_landed;

    for (genvar slot = 0; slot < 512; slot++) begin : g_landed
        assign slot_landed[slot] = beat_count[slot] == 3'd4;
    end

    always_comb begin
        entry_landed = 16'd0;
        for (int group = 0; group < 32; group++)
            entry_landed = entry_landed | (slot_landed[16 * group +: 16] & {16{frontier_group[group]}});
    end

    assign frontier_landed = |(entry_landed & frontier_entry);
    assign frontier_step = landed_ahead != allocated && frontier_landed && !(array_alloc && array_slot == frontier);

    always_ff @(posedge clk) begin
        if (!rst_n || ring_clear) begin
            frontier <= 9'd0;
            frontier_group <= 32'd1;
            frontier_entry <= 16'd1;
            landed_ahead <= 10'd0;
        end
        else begin
            if (frontier_step || (release_take && landed_ahead == 10'd0)) begin
                frontier <= frontier + 9'd1;
                frontier_entry <= {frontier_entry[14:0], frontier_entry[15]};
                if (frontier_entry[15])
                    frontier_group <= {frontier_group[30:0], frontier_group[31]};
            end
            if (frontier_step && !release_take)
                landed_ahead <= landed_ahead + 10'd1;
            else if (!frontier_step && release_take && landed_ahead != 10'd0)
                landed_ahead <= landed_ahead - 10'd1;
        end
    end

    assign sb_landed_ahead = landed_ahead;

    // the frontier steps only on ss edges, so ss may park on a full ring only once the frontier has reached the
    // head; registered to keep the compare off the enable path, which delays a park by one cycle
    always_ff @(posedge clk) begin
        if (!rst_n || ring_clear)
            sb_settled <= 1'b1;
        else
            sb_settled <= landed_ahead == allocated;
    end

    // the one-hot frontier follows the binary one from the first reset on
    logic frontier_set = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            frontier_set <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (!frontier_set)
        frontier_group == 32'd1 << frontier[8:4] && frontier_entry == 16'd1 << frontier[3:0]);

    // coordinate write, one cycle after the allocation
    // slot and entry are taken every cycle, so that the issue decision drives only the valid
    logic        write_valid;
    logic [8:0]  write_slot;
    logic [31:0] write_coord;

    always_ff @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= alloc_valid;
        write_slot <= head;
        write_coord <= alloc_coord;
    end

    // coordinate read for the readout, from a request registered on arrival
    logic        request_valid;
    logic [8:0]  request_slot;
    logic [8:0]  coord_offset;
    logic        coord_allocated;
    logic        coord_held;
    logic        coord_issue;
    logic        read_busy;
    logic [8:0]  read_slot;
    logic        result_valid;
    logic [8:0]  result_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] even_data;
    logic [31:0] odd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (!rst_n || ring_clear)
            request_valid <= 1'b0;
        else
            request_valid <= coord_req;
        request_slot <= coord_slot;
    end

    assign coord_offset = request_slot - tail;
    assign coord_allocated = {1'b0, coord_offset} < allocated;
    assign coord_held = result_valid && result_slot == request_slot;

    // the allocation write goes first, the read waits a cycle
    assign coord_issue = request_valid && coord_allocated && !coord_held
                       && !(read_busy && read_slot == request_slot)
                       && !(write_valid && write_slot[0] == request_slot[0]);

    always_ff @(posedge clk) begin
        if (!rst_n || ring_clear) begin
            read_busy <= 1'b0;
            result_valid <= 1'b0;
        end
        else begin
            read_busy <= coord_issue;
            if (read_busy)
                result_valid <= 1'b1;
            else if (coord_issue)
                result_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (coord_issue)
            read_slot <= request_slot;
        if (read_busy) begin
            result_slot <= read_slot;
            {coord_end_frame, coord_end_band} <= read_slot[0] ? odd_data[31:30] : even_data[31:30];
        end
    end

    assign coord_valid = result_valid;
    assign coord_result_slot = result_slot;

    // fault capture
    // the first fault that finds FAULT_TILE empty claims the capture in its own cycle, and no later fault can
    // displace it; a read error's tile is read from its slot's coordinate macro below the two other requesters
    // the result is offered to clk_cfg across exactly one clk_cfg edge and changes only where clk_cfg falls
    logic        claim_read_error;
    logic        claim_fault;
    logic        capture_start;
    logic        capture_busy;
    logic        capture_fetch;
    logic        capture_issue;
    logic        capture_read;
    logic [8:0]  capture_slot;
    logic        even_busy;
    logic        odd_busy;
    logic [31:0] capture_data;

    assign claim_read_error = |hit_fault;
    assign claim_fault = write_valid && array_fault;
    assign capture_start = !fault_held && !capture_busy && (claim_read_error || claim_fault);

    always_ff @(posedge clk) begin
        if (!rst_n || !rst_cfg_n) begin
            capture_busy <= 1'b0;
            capture_fetch <= 1'b0;
            capture_read <= 1'b0;
            capture_offer <= 1'b0;
        end
        else begin
            if (capture_start)
                capture_busy <= 1'b1;
            else if (capture_offer && !cfg_phase)
                capture_busy <= 1'b0;
            if (capture_start)
                capture_fetch <= claim_read_error;
            else if (capture_issue)
                capture_fetch <= 1'b0;
            capture_read <= capture_issue;
            if (!cfg_phase)
                capture_offer <= capture_busy && !capture_fetch && !capture_read && !capture_offer;
        end
    end

    // a read error is kept over a translation fault of the same cycle, because its tile is earlier in the walk
    assign capture_data = capture_slot[0] ? odd_data : even_data;

    always_ff @(posedge clk) begin
        if (capture_start) begin
            capture_slot <= hit_slot;
            capture_read_error <= claim_read_error;
        end
        if (capture_start && !claim_read_error) begin
            capture_x <= write_coord[25:16];
            capture_y <= write_coord[9:0];
        end
        else if (capture_read) begin
            capture_x <= capture_data[25:16];
            capture_y <= capture_data[9:0];
        end
    end

    // a faulted write keeps ss open for the cycle that claims it
    assign capture_wake = capture_busy || claim_fault;

    // coordinate macros, even and odd slots
    // the capture reads a macro in a cycle that neither the allocation's write nor the readout's read takes
    logic        even_write;
    logic        odd_write;

    assign even_write = write_valid && !write_slot[0];
    assign odd_write = write_valid && write_slot[0];
    assign even_busy = even_write || (coord_issue && !request_slot[0]);
    assign odd_busy = odd_write || (coord_issue && request_slot[0]);
    assign capture_issue = capture_fetch && (capture_slot[0] ? !odd_busy : !even_busy);

    hydrus_sram_256x32 u_coord_even (
        .clk        (clk),
        .enable     (even_busy || (capture_fetch && !capture_slot[0])),
        .write      (even_write),
        .address    (even_busy ? (even_write ? write_slot[8:1] : request_slot[8:1]) : capture_slot[8:1]),
        .write_data (write_coord),
        .read_data  (even_data)
    );

    hydrus_sram_256x32 u_coord_odd (
        .clk        (clk),
        .enable     (odd_busy || (capture_fetch && capture_slot[0])),
        .write      (odd_write),
        .address    (odd_busy ? (odd_write ? write_slot[8:1] : request_slot[8:1]) : capture_slot[8:1]),
        .write_data (write_coord),
        .read_data  (odd_data)
    );

endmodule
