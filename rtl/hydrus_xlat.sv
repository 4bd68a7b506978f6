module hydrus_xlat (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         en_wt,
    input  logic         frame_copy,
    input  logic         frame_start,

    input  logic [1:0]   act_rotation,
    input  logic         act_mirror,
    input  logic [9:0]   act_width_m1,
    input  logic [9:0]   act_height_m1,
    input  logic [39:12] act_surf_base,
    input  logic [39:3]  act_pt_base,

    input  logic         walk_valid,
    input  logic [9:0]   walk_x,
    input  logic [9:0]   walk_y,
    input  logic         walk_end_band,
    input  logic         walk_end_frame,
    input  logic [27:0]  walk_vpn,
    input  logic [5:0]   walk_offset,
    input  logic [6:0]   walk_set,
    output logic         walk_take,

    output logic         tile_valid,
    output logic         tile_fault,
    output logic [39:0]  tile_addr,
    output logic [9:0]   tile_x,
    output logic [9:0]   tile_y,
    output logic         tile_end_band,
    output logic         tile_end_frame,
    input  logic         tile_take,

    output logic         pt_req_valid,
    output logic [39:0]  pt_req_addr,
    output logic [1:0]   pt_req_tag,
    input  logic         pt_req_take,

    input  logic         pt_valid,
    input  logic [1:0]   pt_tag,
    // an entry uses its valid bit and page number only
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] pt_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         pt_error,
    output logic         pt_ready,

    output logic         pt_tags_free,
    output logic         xlat_idle
);

    logic restart;

    assign restart = !rst_n | frame_copy;

    // prefetch order
    logic       line_is_x;
    logic       line_up;
    logic       band_up;
    logic [6:0] page_max;
    logic [9:0] band_max;
    logic [6:0] page_first;
    logic [6:0] page_last;
    logic [9:0] band_first;
    logic [9:0] band_last;

    assign line_is_x = !act_rotation[0];
    assign line_up = act_rotation[1] ^ act_rotation[0] ^ !act_mirror;
    assign band_up = !act_rotation[1];
    assign page_max = line_is_x ? act_width_m1[9:3] : act_height_m1[9:3];
    assign band_max = line_is_x ? act_height_m1 : act_width_m1;
    assign page_first = line_up ? 7'd0 : page_max;
    assign page_last = line_up ? page_max : 7'd0;
    assign band_first = band_up ? 10'd0 : band_max;
    assign band_last = band_up ? band_max : 10'd0;

    logic        prefetch_active;
    logic [9:0]  prefetch_band;
    logic [9:0]  prefetch_band_pos;
    logic [6:0]  prefetch_page;
    logic [9:0]  walk_band;
    logic        prefetch_allowed;
    logic        prefetch_advance;
    logic        prefetch_valid;
    logic        prefetch_done;

    assign prefetch_allowed = {1'b0, prefetch_band} <= {1'b0, walk_band} + 11'd1;
    assign prefetch_advance = !prefetch_valid;

    always_ff @(posedge clk) begin
        if (restart)
            prefetch_active <= 1'b0;
        else if (frame_start)
            prefetch_active <= 1'b1;
        else if (prefetch_advance & prefetch_allowed & prefetch_page == page_last & prefetch_band_pos == band_last)
            prefetch_active <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (restart | frame_start) begin
            prefetch_band <= 10'd0;
            prefetch_band_pos <= band_first;
            prefetch_page <= page_first;
        end
        else if (prefetch_advance & prefetch_allowed & prefetch_active) begin
            if (prefetch_page == page_last) begin
                prefetch_page <= page_first;
                prefetch_band <= prefetch_band + 10'd1;
                prefetch_band_pos <= band_up ? prefetch_band_pos + 10'd1 : prefetch_band_pos - 10'd1;
            end
            else begin
                prefetch_page <= line_up ? prefetch_page + 7'd1 : prefetch_page - 7'd1;
            end
        end
    end

    // prefetch page row and column
    logic [7:0]  pages_per_row;
    logic        page_valid_1;
    logic [6:0]  page_row_1;
    logic [6:0]  page_col_1;
    logic [6:0]  page_set_1;

    assign pages_per_row = {1'b0, act_width_m1[9:3]} + 8'd1;

    always_ff @(posedge clk) begin
        if (restart)
            page_valid_1 <= 1'b0;
        else if (prefetch_advance)
            page_valid_1 <= prefetch_active & prefetch_allowed;
    end

    always_ff @(posedge clk) begin
        if (prefetch_advance) begin
            page_row_1 <= line_is_x ? prefetch_band_pos[9:3] : prefetch_page;
            page_col_1 <= line_is_x ? prefetch_page : prefetch_band_pos[9:3];
            page_set_1 <= prefetch_page;
        end
    end

    // prefetch row products
    logic        page_valid_2;
    logic [6:0]  page_col_2;
    logic [6:0]  page_set_2;
    logic [11:0] row_low_2;
    logic [10:0] row_high_2;

    always_ff @(posedge clk) begin
        if (restart)
            page_valid_2 <= 1'b0;
        else if (prefetch_advance)
            page_valid_2 <= page_valid_1;
    end

    always_ff @(posedge clk) begin
        if (prefetch_advance) begin
            page_col_2 <= page_col_1;
            page_set_2 <= page_set_1;
            row_low_2 <= page_row_1[3:0] * pages_per_row;
            row_high_2 <= page_row_1[6:4] * pages_per_row;
        end
    end

    // prefetch page number
    logic        page_valid_3;
    logic [6:0]  page_set_3;
    logic [14:0] page_3;

    always_ff @(posedge clk) begin
        if (restart)
            page_valid_3 <= 1'b0;
        else if (prefetch_advance)
            page_valid_3 <= page_valid_2;
    end

    always_ff @(posedge clk) begin
        if (prefetch_advance) begin
            page_set_3 <= page_set_2;
            page_3 <= {3'b0, row_low_2} + {row_high_2, 4'b0} + {8'b0, page_col_2};
        end
    end

    // prefetch virtual page number, held until looked up
    logic [27:0] prefetch_vpn;
    logic [6:0]  prefetch_set;

    always_ff @(posedge clk) begin
        if (restart)
            prefetch_valid <= 1'b0;
        else if (prefetch_advance)
            prefetch_valid <= page_valid_3;
        else if (prefetch_done)
            prefetch_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (prefetch_advance) begin
            prefetch_vpn <= act_surf_base + {13'b0, page_3};
            prefetch_set <= page_set_3;
        end
    end

    // cache state
    logic [127:0] valid_way0;
    logic [127:0] valid_way1;
    logic [127:0] walk_used_way1;
    logic [3:0]   tag_busy;
    logic [27:0]  tag_vpn [4];
    logic [6:0]   tag_set [4];
    logic [3:0]   tag_high_half;
    logic [27:0]  pt_req_vpn;

    // macro port goes to a fill first, then the walk, then the prefetcher
    typedef enum logic [1:0] {
        WALK_IDLE = 2'd0,
        WALK_READ = 2'd1,
        WALK_WAIT = 2'd2
    } walk_state_t;

    walk_state_t walk_state;
    logic        prefetch_reading;
    logic        walk_hit_last;
    logic        fill;
    logic        walk_lookup;
    logic        prefetch_lookup;
    logic        lookup_walk;
    logic        lookup_prefetch;

    logic        last_valid;
    logic [27:0] last_vpn;
    logic [27:0] last_ppn;
    logic        last_fault;

    assign walk_hit_last = last_valid & last_vpn == walk_vpn;
    assign fill = pt_valid & tag_busy[pt_tag];
    assign walk_lookup = walk_state == WALK_IDLE & walk_valid & !walk_hit_last & !fill;
    assign prefetch_lookup = !prefetch_reading & prefetch_valid & !fill & !walk_lookup;
    assign pt_ready = en_wt;

    // fill entry
    /* verilator lint_off UNUSEDSIGNAL */
    logic [39:0] pt_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]  fill_set;
    logic        fill_way;
    logic [63:0] fill_data;

    assign pt_entry = tag_high_half[pt_tag] ? pt_data[103:64] : pt_data[39:0];
    assign fill_set = tag_set[pt_tag];
    assign fill_way = !walk_used_way1[fill_set];
    assign fill_data = {5'b0, pt_error | !pt_entry[0], 2'b0, tag_vpn[pt_tag], pt_entry[39:12]};

    // cache ways
    logic [6:0]  port_set;
    // the spare entry bits read back as zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] way0_data;
    logic [63:0] way1_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign port_set = fill ? fill_set : (walk_lookup ? walk_set : prefetch_set);

    hydrus_sram_128x64 u_way0 (
        .clk        (clk),
        .enable     (walk_lookup | prefetch_lookup | (fill & !fill_way)),
        .write      (fill & !fill_way),
        .address    (port_set),
        .write_data (fill_data),
        .read_data  (way0_data)
    );

    hydrus_sram_128x64 u_way1 (
        .clk        (clk),
        .enable     (walk_lookup | prefetch_lookup | (fill & fill_way)),
        .write      (fill & fill_way),
        .address    (port_set),
        .write_data (fill_data),
        .read_data  (way1_data)
    );

    always_ff @(posedge clk) begin
        if (restart) begin
            lookup_walk <= 1'b0;
            lookup_prefetch <= 1'b0;
        end
        else begin
            lookup_walk <= walk_lookup;
            lookup_prefetch <= prefetch_lookup;
        end
    end

    // tag compare, one cycle after the read
    logic [27:0] lookup_vpn;
    logic [6:0]  lookup_set;
    logic        hit_way0;
    logic        hit_way1;
    logic        hit;
    logic [27:0] hit_ppn;
    logic        hit_fault;
    logic        in_flight;
    logic        need_read;
    logic        request;
    logic [39:3] request_addr;
    logic [1:0]  free_tag;

    assign lookup_vpn = lookup_walk ? walk_vpn : prefetch_vpn;
    assign lookup_set = lookup_walk ? walk_set : prefetch_set;
    assign hit_way0 = valid_way0[lookup_set] & way0_data[55:28] == lookup_vpn;
    assign hit_way1 = valid_way1[lookup_set] & way1_data[55:28] == lookup_vpn;
    assign hit = hit_way0 | hit_way1;
    assign hit_ppn = hit_way0 ? way0_data[27:0] : way1_data[27:0];
    assign hit_fault = hit_way0 ? way0_data[58] : way1_data[58];

    always_comb begin
        in_flight = pt_req_valid & pt_req_vpn == lookup_vpn;
        for (int tag = 0; tag < 4; tag++)
            in_flight = in_flight | (tag_busy[tag] & tag_vpn[tag] == lookup_vpn);
    end

    always_comb begin
        free_tag = 2'd0;
        for (int tag = 3; tag >= 0; tag--)
            if (!tag_busy[tag])
                free_tag = tag[1:0];
    end

    assign need_read = (lookup_walk | lookup_prefetch) & !hit & !in_flight;
    assign request = need_read & !pt_req_valid & !(&tag_busy);
    assign request_addr = act_pt_base + {9'b0, lookup_vpn};
    assign prefetch_done = lookup_prefetch & (hit | in_flight | request);

    always_ff @(posedge clk) begin
        if (restart)
            prefetch_reading <= 1'b0;
        else if (prefetch_lookup)
            prefetch_reading <= 1'b1;
        else if (lookup_prefetch)
            prefetch_reading <= 1'b0;
    end

    // page-table requests
    always_ff @(posedge clk) begin
        if (restart)
            pt_req_valid <= 1'b0;
        else if (request)
            pt_req_valid <= 1'b1;
        else if (pt_req_take)
            pt_req_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (request) begin
            pt_req_addr <= {request_addr, 3'b0};
            pt_req_tag <= free_tag;
            pt_req_vpn <= lookup_vpn;
            tag_vpn[free_tag] <= lookup_vpn;
            tag_set[free_tag] <= lookup_set;
            tag_high_half[free_tag] <= request_addr[3];
        end
    end

    always_ff @(posedge clk) begin
        if (restart)
            tag_busy <= 4'b0;
        else begin
            for (int tag = 0; tag < 4; tag++) begin
                if (pt_req_take & pt_req_tag == tag[1:0])
                    tag_busy[tag] <= 1'b1;
                else if (pt_valid & pt_tag == tag[1:0])
                    tag_busy[tag] <= 1'b0;
            end
        end
    end

    assign pt_tags_free = tag_busy == 4'b0;
    assign xlat_idle = pt_tags_free & !pt_req_valid;

    // valid bits and the way the walk used last
    always_ff @(posedge clk) begin
        if (restart) begin
            valid_way0 <= '0;
            valid_way1 <= '0;
            walk_used_way1 <= '0;
        end
        else begin
            if (fill & !fill_way)
                valid_way0[fill_set] <= 1'b1;
            if (fill & fill_way)
                valid_way1[fill_set] <= 1'b1;
            if (lookup_walk & hit)
                walk_used_way1[lookup_set] <= hit_way1 & !hit_way0;
        end
    end

    // walk lookup
    always_ff @(posedge clk) begin
        if (restart)
            walk_state <= WALK_IDLE;
        else begin
            case (walk_state)
                WALK_IDLE: begin
                    if (walk_lookup)
                        walk_state <= WALK_READ;
                end
                WALK_READ: begin
                    walk_state <= (hit | fill) ? WALK_IDLE : WALK_WAIT;
                end
                WALK_WAIT: begin
                    if (fill)
                        walk_state <= WALK_IDLE;
                end
                default: walk_state <= WALK_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (restart)
            last_valid <= 1'b0;
        else if (lookup_walk & hit)
            last_valid <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (lookup_walk & hit) begin
            last_vpn <= lookup_vpn;
            last_ppn <= hit_ppn;
            last_fault <= hit_fault;
        end
    end

    // translated tile
    assign walk_take = walk_state == WALK_IDLE & walk_valid & walk_hit_last & !tile_valid;

    always_ff @(posedge clk) begin
        if (restart)
            tile_valid <= 1'b0;
        else if (walk_take)
            tile_valid <= 1'b1;
        else if (tile_take)
            tile_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (walk_take) begin
            tile_fault <= last_fault;
            tile_addr <= {last_ppn, walk_offset, 6'b0};
            tile_x <= walk_x;
            tile_y <= walk_y;
            tile_end_band <= walk_end_band;
            tile_end_frame <= walk_end_frame;
        end
    end

    always_ff @(posedge clk) begin
        if (restart | frame_start)
            walk_band <= 10'd0;
        else if (walk_take & walk_end_band)
            walk_band <= walk_band + 10'd1;
    end

endmodule
