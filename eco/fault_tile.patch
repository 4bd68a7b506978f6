diff -ruN a/rtl/hydrus_clk_ctrl.sv b/rtl/hydrus_clk_ctrl.sv
--- a/rtl/hydrus_clk_ctrl.sv
+++ b/rtl/hydrus_clk_ctrl.sv
@@ -17,6 +17,7 @@
     input  logic free_req,
     input  logic rp_pt_pending,
     input  logic fifo_full_core,
+    input  logic capture_wake,
 
     output logic clk_core_g,
     output logic clk_core_wt,
@@ -181,6 +182,7 @@
     logic plane_control;
     logic fetch_parked;
     logic readout_parked;
+    logic capture_seen;
 
     always_ff @(posedge clk_core_g) begin
         if (!rst_core_n_s)
@@ -189,6 +191,14 @@
             free_seen <= free_req;
     end
 
+    // a fault capture keeps ss open from its claim until clk_cfg has taken it, whatever else closes ss
+    always_ff @(posedge clk_core_g) begin
+        if (!rst_core_n_s)
+            capture_seen <= 1'b0;
+        else
+            capture_seen <= capture_wake;
+    end
+
     assign plane_active = !plane_stopped | start_pending;
     assign plane_control = plane_changing | start_pending | stop_request;
     assign fetch_parked = sb_full & fetch_idle;
@@ -204,7 +214,7 @@
         end
         else begin
             en_wt <= plane_active & (plane_control | rp_pt_pending | !fetch_parked);
-            en_ss <= plane_active & (plane_control | free_seen | !fetch_parked);
+            en_ss <= (plane_active & (plane_control | free_seen | !fetch_parked)) | capture_seen;
             en_rp <= plane_active;
             en_rb <= plane_active;
             en_ro <= !rst_pix_in_core_n_s | (plane_active & (plane_control | free_seen | !readout_parked));
diff -ruN a/rtl/hydrus_regs.sv b/rtl/hydrus_regs.sv
--- a/rtl/hydrus_regs.sv
+++ b/rtl/hydrus_regs.sv
@@ -41,6 +41,11 @@
     input  logic         enable_core,
     input  logic         plane_fetching,
     input  logic         plane_stopped,
+    input  logic         capture_offer,
+    input  logic         capture_read_error,
+    input  logic [9:0]   capture_x,
+    input  logic [9:0]   capture_y,
+    output logic         fault_held,
 
     output logic         cfg_enable,
     output logic [1:0]   act_format,
@@ -147,7 +152,7 @@
             write_ready <= s_axil_awvalid & s_axil_wvalid & !s_axil_bvalid & !write_ready & reset_clear;
     end
     assign write_index = s_axil_awaddr[11:2];
-    assign write_mapped = write_index <= 10'd14;
+    assign write_mapped = write_index <= 10'd15;
     assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
     assign write_bits = s_axil_wdata & write_mask;
     assign write_clear = ~write_mask;
@@ -194,6 +199,35 @@
         end
     end
 
+    // fault tile
+    // the scoreboard offers a capture only while the register is clear, and a release in the same cycle finds
+    // nothing to clear
+    logic       fault_valid;
+    logic       fault_read_error;
+    logic [9:0] fault_x;
+    logic [9:0] fault_y;
+    logic       fault_take;
+
+    assign fault_take = capture_offer & !fault_valid;
+    assign fault_held = fault_valid;
+
+    always_ff @(posedge clk_cfg) begin
+        if (!rst_cfg_n_s)
+            fault_valid <= 1'b0;
+        else if (fault_take)
+            fault_valid <= 1'b1;
+        else if (write_hits(10'd15) & write_bits[31])
+            fault_valid <= 1'b0;
+    end
+
+    always_ff @(posedge clk_cfg) begin
+        if (fault_take) begin
+            fault_read_error <= capture_read_error;
+            fault_x <= capture_x;
+            fault_y <= capture_y;
+        end
+    end
+
     // shadow set
     always_ff @(posedge clk_cfg) begin
         if (!rst_cfg_n_s) begin
@@ -274,7 +308,9 @@
             10'd11: read_value = {16'b0, deadline};
             10'd12: read_value = {16'b0, vblank_credit};
             10'd13: read_value = {16'b0, frame_count};
-            10'd14: read_value = 32'h5250_0100;
+            10'd14: read_value = 32'h5250_0110;
+            10'd15: read_value = {fault_valid, 1'b0, fault_valid & fault_read_error, fault_valid & !fault_read_error,
+                                  2'b0, fault_y & {10{fault_valid}}, 6'b0, fault_x & {10{fault_valid}}};
             default: read_mapped = 1'b0;
         endcase
     end
diff -ruN a/rtl/hydrus_rpf.sv b/rtl/hydrus_rpf.sv
--- a/rtl/hydrus_rpf.sv
+++ b/rtl/hydrus_rpf.sv
@@ -169,6 +169,12 @@
     logic         ev_frame_done;
     logic         ro_active;
     logic         fifo_full_core;
+    logic         capture_wake;
+    logic         capture_offer;
+    logic         capture_read_error;
+    logic [9:0]   capture_x;
+    logic [9:0]   capture_y;
+    logic         fault_held;
     logic [5:0]   fifo_pairs_core;
 
     hydrus_clk_ctrl u_clk_ctrl (
@@ -189,6 +195,7 @@
         .free_req            (free_req),
         .rp_pt_pending       (rp_pt_pending),
         .fifo_full_core      (fifo_full_core),
+        .capture_wake        (capture_wake),
         .clk_core_g          (clk_core_g),
         .clk_core_wt         (clk_core_wt),
         .clk_core_ss         (clk_core_ss),
@@ -251,6 +258,11 @@
         .enable_core       (enable_core),
         .plane_fetching    (plane_fetching),
         .plane_stopped     (plane_stopped),
+        .capture_offer     (capture_offer),
+        .capture_read_error(capture_read_error),
+        .capture_x         (capture_x),
+        .capture_y         (capture_y),
+        .fault_held        (fault_held),
         .cfg_enable        (cfg_enable),
         .act_format        (act_format),
         .act_rotation      (act_rotation),
@@ -425,6 +437,8 @@
         .clk               (clk_core_ss),
         .clk_core_g        (clk_core_g),
         .rst_n             (rst_core_n_s),
+        .rst_cfg_n         (rst_cfg_n_s),
+        .cfg_phase         (cfg_phase),
         .alloc_valid       (alloc_valid),
         .alloc_fault       (alloc_fault),
         .alloc_coord       (alloc_coord),
@@ -455,7 +469,13 @@
         .coord_valid       (coord_valid),
         .coord_result_slot (coord_result_slot),
         .coord_end_band    (coord_end_band),
-        .coord_end_frame   (coord_end_frame)
+        .coord_end_frame   (coord_end_frame),
+        .fault_held        (fault_held),
+        .capture_wake      (capture_wake),
+        .capture_offer     (capture_offer),
+        .capture_read_error(capture_read_error),
+        .capture_x         (capture_x),
+        .capture_y         (capture_y)
     );
 
     hydrus_rpath u_rpath (
diff -ruN a/rtl/hydrus_scoreboard.sv b/rtl/hydrus_scoreboard.sv
--- a/rtl/hydrus_scoreboard.sv
+++ b/rtl/hydrus_scoreboard.sv
@@ -4,6 +4,8 @@
     input  logic        clk,
     input  logic        clk_core_g,
     input  logic        rst_n,
+    input  logic        rst_cfg_n,
+    input  logic        cfg_phase,
 
     input  logic        alloc_valid,
     input  logic        alloc_fault,
@@ -38,7 +40,14 @@
     output logic        coord_valid,
     output logic [8:0]  coord_result_slot,
     output logic        coord_end_band,
-    output logic        coord_end_frame
+    output logic        coord_end_frame,
+
+    input  logic        fault_held,
+    output logic        capture_wake,
+    output logic        capture_offer,
+    output logic        capture_read_error,
+    output logic [9:0]  capture_x,
+    output logic [9:0]  capture_y
 );
 
     logic [8:0]  head;
@@ -93,6 +102,7 @@
     logic [31:0] hit_group;
     logic [15:0] hit_entry;
     logic [3:0]  hit_fault;
+    logic [8:0]  hit_slot;
 
     always_ff @(posedge clk) begin
         if (!rst_n)
@@ -118,6 +128,7 @@
             hit_fault <= beat_pixel && beat_error ? 4'd1 << beat_number : 4'd0;
         end
         hit_entry <= 16'd1 << beat_slot[3:0];
+        hit_slot <= beat_slot;
         land_beat <= beat_number;
     end
 
@@ -355,27 +366,94 @@
     assign coord_valid = result_valid;
     assign coord_result_slot = result_slot;
 
+    // fault capture
+    // the first fault that finds FAULT_TILE empty claims the capture in its own cycle, and no later fault can
+    // displace it; a read error's tile is read from its slot's coordinate macro below the two other requesters
+    // the result is offered to clk_cfg across exactly one clk_cfg edge and changes only where clk_cfg falls
+    logic        claim_read_error;
+    logic        claim_fault;
+    logic        capture_start;
+    logic        capture_busy;
+    logic        capture_fetch;
+    logic        capture_issue;
+    logic        capture_read;
+    logic [8:0]  capture_slot;
+    logic        even_busy;
+    logic        odd_busy;
+    logic [31:0] capture_data;
+
+    assign claim_read_error = |hit_fault;
+    assign claim_fault = write_valid && array_fault;
+    assign capture_start = !fault_held && !capture_busy && (claim_read_error || claim_fault);
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || !rst_cfg_n) begin
+            capture_busy <= 1'b0;
+            capture_fetch <= 1'b0;
+            capture_read <= 1'b0;
+            capture_offer <= 1'b0;
+        end
+        else begin
+            if (capture_start)
+                capture_busy <= 1'b1;
+            else if (capture_offer && !cfg_phase)
+                capture_busy <= 1'b0;
+            if (capture_start)
+                capture_fetch <= claim_read_error;
+            else if (capture_issue)
+                capture_fetch <= 1'b0;
+            capture_read <= capture_issue;
+            if (!cfg_phase)
+                capture_offer <= capture_busy && !capture_fetch && !capture_read && !capture_offer;
+        end
+    end
+
+    // a read error is kept over a translation fault of the same cycle, because its tile is earlier in the walk
+    assign capture_data = capture_slot[0] ? odd_data : even_data;
+
+    always_ff @(posedge clk) begin
+        if (capture_start) begin
+            capture_slot <= hit_slot;
+            capture_read_error <= claim_read_error;
+        end
+        if (capture_start && !claim_read_error) begin
+            capture_x <= write_coord[25:16];
+            capture_y <= write_coord[9:0];
+        end
+        else if (capture_read) begin
+            capture_x <= capture_data[25:16];
+            capture_y <= capture_data[9:0];
+        end
+    end
+
+    // a faulted write keeps ss open for the cycle that claims it
+    assign capture_wake = capture_busy || claim_fault;
+
     // coordinate macros, even and odd slots
+    // the capture reads a macro in a cycle that neither the allocation's write nor the readout's read takes
     logic        even_write;
     logic        odd_write;
 
     assign even_write = write_valid && !write_slot[0];
     assign odd_write = write_valid && write_slot[0];
+    assign even_busy = even_write || (coord_issue && !request_slot[0]);
+    assign odd_busy = odd_write || (coord_issue && request_slot[0]);
+    assign capture_issue = capture_fetch && (capture_slot[0] ? !odd_busy : !even_busy);
 
     hydrus_sram_256x32 u_coord_even (
         .clk        (clk),
-        .enable     (even_write || (coord_issue && !request_slot[0])),
+        .enable     (even_busy || (capture_fetch && !capture_slot[0])),
         .write      (even_write),
-        .address    (even_write ? write_slot[8:1] : request_slot[8:1]),
+        .address    (even_busy ? (even_write ? write_slot[8:1] : request_slot[8:1]) : capture_slot[8:1]),
         .write_data (write_coord),
         .read_data  (even_data)
     );
 
     hydrus_sram_256x32 u_coord_odd (
         .clk        (clk),
-        .enable     (odd_write || (coord_issue && request_slot[0])),
+        .enable     (odd_busy || (capture_fetch && capture_slot[0])),
         .write      (odd_write),
-        .address    (odd_write ? write_slot[8:1] : request_slot[8:1]),
+        .address    (odd_busy ? (odd_write ? write_slot[8:1] : request_slot[8:1]) : capture_slot[8:1]),
         .write_data (write_coord),
         .read_data  (odd_data)
     );
diff -ruN a/tb/fourstate_tb.sv b/tb/fourstate_tb.sv
--- a/tb/fourstate_tb.sv
+++ b/tb/fourstate_tb.sv
@@ -16,7 +16,8 @@
 
   localparam logic [11:0] A_STATUS = 12'h004;
   localparam logic [11:0] A_ID = 12'h038;
-  localparam logic [31:0] ID_VALUE = 32'h5250_0100;
+  localparam logic [11:0] A_FAULT_TILE = 12'h03C;
+  localparam logic [31:0] ID_VALUE = 32'h5250_0110;
 
   logic         clk_core = 1'b0;
   logic         clk_pix = 1'b0;
@@ -217,6 +218,12 @@
     end
     register_read(A_STATUS, data, response);
     $display("read STATUS 0x%08h response %b", data, response);
+    register_read(A_FAULT_TILE, data, response);
+    $display("read FAULT_TILE 0x%08h response %b", data, response);
+    if (data !== 32'h0 || response !== 2'b00) begin
+      failures++;
+      $display("FAIL: FAULT_TILE read 0x%08h response %b, expected 0 OKAY", data, response);
+    end
 
     wait (core_edges >= CHECK_EDGES);
     $display("checked %0d clk_core and %0d clk_pix edges", core_edges, pix_edges);
