module hydrus_scoreboard (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        alloc_valid,
    input  logic        alloc_fault,
    input  logic [31:0] alloc_coord,
    input  logic        ring_clear,
    output logic [8:0]  sb_head,
    output logic        sb_credit,
    output logic        sb_full,
    output logic [9:0]  sb_landed_ahead,

    input  logic [8:0]  cnt_rd_slot,
    output logic [2:0]  cnt_rd_value,
    input  logic        land_valid,
    input  logic [8:0]  land_slot,
    input  logic        land_error,
    input  logic [1:0]  land_beat,

    output logic [8:0]  sb_tail,
    input  logic [8:0]  release_end,
    input  logic [8:0]  tile_slot,
    input  logic [8:0]  next_tile_slot,
    output logic [2:0]  tile_count,
    output logic [3:0]  tile_fault,
    output logic [2:0]  next_tile_count,
    output logic [3:0]  next_tile_fault,

    input  logic        coord_req,
    input  logic [8:0]  coord_slot,
    output logic        coord_done,
    output logic        coord_busy,
    output logic        coord_end_band,
    output logic        coord_end_frame
);

    logic [8:0]  head;
    logic [8:0]  tail;
    logic [9:0]  allocated;
    logic [9:0]  allocated_next;
    logic        release_take;

    logic [2:0]  beat_count [512];
    logic [3:0]  fault_flag [512];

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

    // beat counts and fault flags
    // allocation and clear reach the 512 slots one cycle late, from registers, because the issue decision cannot
    // also drive their decode; no beat can land in that cycle, and the frontier skips a slot still being written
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
            if (!rst_n || array_clear) begin
                beat_count[slot] <= 3'd0;
                fault_flag[slot] <= 4'b0;
            end
            else if (array_alloc && array_slot == 9'(slot)) begin
                beat_count[slot] <= array_fault ? 3'd4 : 3'd0;
                fault_flag[slot] <= {4{array_fault}};
            end
            else if (land_valid && land_slot == 9'(slot)) begin
                beat_count[slot] <= beat_count[slot] + 3'd1;
                fault_flag[slot][land_beat] <= fault_flag[slot][land_beat] | land_error;
            end
        end
    end

    assign cnt_rd_value = beat_count[cnt_rd_slot];
    assign tile_count = beat_count[tile_slot];
    assign tile_fault = fault_flag[tile_slot];
    assign next_tile_count = beat_count[next_tile_slot];
    assign next_tile_fault = fault_flag[next_tile_slot];

    // landed frontier
    // a release that overtakes the frontier drags it along with the tail
    assign frontier_step = landed_ahead != allocated && beat_count[frontier] == 3'd4
                         && !(array_alloc && array_slot == frontier);

    always_ff @(posedge clk) begin
        if (!rst_n || ring_clear) begin
            frontier <= 9'd0;
            landed_ahead <= 10'd0;
        end
        else begin
            if (frontier_step || (release_take && landed_ahead == 10'd0))
                frontier <= frontier + 9'd1;
            if (frontier_step && !release_take)
                landed_ahead <= landed_ahead + 10'd1;
            else if (!frontier_step && release_take && landed_ahead != 10'd0)
                landed_ahead <= landed_ahead - 10'd1;
        end
    end

    assign sb_landed_ahead = landed_ahead;

    // coordinate write, one cycle after the allocation
    logic        write_valid;
    logic [8:0]  write_slot;
    logic [31:0] write_coord;

    always_ff @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= alloc_valid;
    end

    always_ff @(posedge clk) begin
        if (alloc_valid) begin
            write_slot <= head;
            write_coord <= alloc_coord;
        end
    end

    // coordinate read for the readout
    logic [8:0]  coord_offset;
    logic        coord_allocated;
    logic        coord_issue;
    logic        read_busy;
    logic [8:0]  read_slot;
    logic        result_valid;
    logic [8:0]  result_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] even_data;
    logic [31:0] odd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign coord_offset = coord_slot - tail;
    assign coord_allocated = {1'b0, coord_offset} < allocated;
    assign coord_done = result_valid && result_slot == coord_slot;
    assign coord_busy = coord_req && coord_allocated && !coord_done;

    // the allocation write goes first, the read waits a cycle
    assign coord_issue = coord_busy
                       && !(read_busy && read_slot == coord_slot)
                       && !(write_valid && write_slot[0] == coord_slot[0]);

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
            read_slot <= coord_slot;
        if (read_busy) begin
            result_slot <= read_slot;
            {coord_end_frame, coord_end_band} <= read_slot[0] ? odd_data[31:30] : even_data[31:30];
        end
    end

    // coordinate macros, even and odd slots
    logic        even_write;
    logic        odd_write;

    assign even_write = write_valid && !write_slot[0];
    assign odd_write = write_valid && write_slot[0];

    hydrus_sram_256x32 u_coord_even (
        .clk        (clk),
        .enable     (even_write || (coord_issue && !coord_slot[0])),
        .write      (even_write),
        .address    (even_write ? write_slot[8:1] : coord_slot[8:1]),
        .write_data (write_coord),
        .read_data  (even_data)
    );

    hydrus_sram_256x32 u_coord_odd (
        .clk        (clk),
        .enable     (odd_write || (coord_issue && coord_slot[0])),
        .write      (odd_write),
        .address    (odd_write ? write_slot[8:1] : coord_slot[8:1]),
        .write_data (write_coord),
        .read_data  (odd_data)
    );

endmodule
