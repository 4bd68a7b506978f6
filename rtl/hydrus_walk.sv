module hydrus_walk (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_copy,
    input  logic        frame_start,

    input  logic [1:0]  act_rotation,
    input  logic        act_mirror,
    input  logic [9:0]  act_width_m1,
    input  logic [9:0]  act_height_m1,
    input  logic [39:12] act_surf_base,

    output logic        walk_valid,
    output logic [9:0]  walk_x,
    output logic [9:0]  walk_y,
    output logic        walk_end_band,
    output logic        walk_end_frame,
    output logic [27:0] walk_vpn,
    output logic [5:0]  walk_offset,
    output logic [6:0]  walk_set,
    input  logic        walk_take
);

    // walk direction
    logic       line_is_x;
    logic       line_up;
    logic       band_up;
    logic [9:0] line_max;
    logic [9:0] band_max;
    logic [9:0] line_first;
    logic [9:0] line_last;
    logic [9:0] band_first;
    logic [9:0] band_last;

    assign line_is_x = !act_rotation[0];
    assign line_up = act_rotation[1] ^ act_rotation[0] ^ !act_mirror;
    assign band_up = !act_rotation[1];
    assign line_max = line_is_x ? act_width_m1 : act_height_m1;
    assign band_max = line_is_x ? act_height_m1 : act_width_m1;
    assign line_first = line_up ? 10'd0 : line_max;
    assign line_last = line_up ? line_max : 10'd0;
    assign band_first = band_up ? 10'd0 : band_max;
    assign band_last = band_up ? band_max : 10'd0;

    logic advance;
    logic active;
    logic [9:0] line_pos;
    logic [9:0] band_pos;
    logic line_done;
    logic band_done;

    assign advance = !walk_valid | walk_take;
    assign line_done = line_pos == line_last;
    assign band_done = band_pos == band_last;

    // tile counters
    always_ff @(posedge clk) begin
        if (!rst_n | frame_copy)
            active <= 1'b0;
        else if (frame_start)
            active <= 1'b1;
        else if (advance & line_done & band_done)
            active <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            line_pos <= line_first;
            band_pos <= band_first;
        end
        else if (advance & active) begin
            if (line_done) begin
                line_pos <= line_first;
                band_pos <= band_up ? band_pos + 10'd1 : band_pos - 10'd1;
            end
            else begin
                line_pos <= line_up ? line_pos + 10'd1 : line_pos - 10'd1;
            end
        end
    end

    // tile coordinates
    logic       tile_valid_1;
    logic [9:0] tile_x_1;
    logic [9:0] tile_y_1;
    logic       end_band_1;
    logic       end_frame_1;

    always_ff @(posedge clk) begin
        if (!rst_n | frame_copy)
            tile_valid_1 <= 1'b0;
        else if (advance)
            tile_valid_1 <= active;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            tile_x_1 <= line_is_x ? line_pos : band_pos;
            tile_y_1 <= line_is_x ? band_pos : line_pos;
            end_band_1 <= line_done;
            end_frame_1 <= line_done & band_done;
        end
    end

    // page row times pages per row, in two halves
    logic [7:0]  pages_per_row;
    logic        tile_valid_2;
    logic [9:0]  tile_x_2;
    logic [9:0]  tile_y_2;
    logic        end_band_2;
    logic        end_frame_2;
    logic [11:0] row_low_2;
    logic [10:0] row_high_2;

    assign pages_per_row = {1'b0, act_width_m1[9:3]} + 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n | frame_copy)
            tile_valid_2 <= 1'b0;
        else if (advance)
            tile_valid_2 <= tile_valid_1;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            tile_x_2 <= tile_x_1;
            tile_y_2 <= tile_y_1;
            end_band_2 <= end_band_1;
            end_frame_2 <= end_frame_1;
            row_low_2 <= tile_y_1[6:3] * pages_per_row;
            row_high_2 <= tile_y_1[9:7] * pages_per_row;
        end
    end

    // page number within the surface
    logic        tile_valid_3;
    logic [9:0]  tile_x_3;
    logic [9:0]  tile_y_3;
    logic        end_band_3;
    logic        end_frame_3;
    logic [14:0] page_3;

    always_ff @(posedge clk) begin
        if (!rst_n | frame_copy)
            tile_valid_3 <= 1'b0;
        else if (advance)
            tile_valid_3 <= tile_valid_2;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            tile_x_3 <= tile_x_2;
            tile_y_3 <= tile_y_2;
            end_band_3 <= end_band_2;
            end_frame_3 <= end_frame_2;
            page_3 <= {3'b0, row_low_2} + {row_high_2, 4'b0} + {8'b0, tile_x_2[9:3]};
        end
    end

    // virtual page number
    always_ff @(posedge clk) begin
        if (!rst_n | frame_copy)
            walk_valid <= 1'b0;
        else if (advance)
            walk_valid <= tile_valid_3;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            walk_x <= tile_x_3;
            walk_y <= tile_y_3;
            walk_end_band <= end_band_3;
            walk_end_frame <= end_frame_3;
            walk_vpn <= act_surf_base + {13'b0, page_3};
            walk_offset <= {tile_y_3[2:0], tile_x_3[2:0]};
            walk_set <= line_is_x ? tile_x_3[9:3] : tile_y_3[9:3];
        end
    end

endmodule
