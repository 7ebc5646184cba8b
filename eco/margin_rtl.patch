--- a/rtl/config_cdc.sv
+++ b/rtl/config_cdc.sv
@@ -4,7 +4,7 @@
   input  logic        clk_core,
   input  logic        reset_core,
   input  logic        commit,
-  input  logic [55:0] committed_set,
+  input  logic [63:0] committed_set,
   input  logic [1:0]  clear_start,
   output logic        pending,
   output logic        framing_error,
@@ -12,11 +12,11 @@
   input  logic        set_framing_error,
   input  logic        set_camera_mismatch,
   output logic        config_loaded,
-  output logic [55:0] config_copy
+  output logic [63:0] config_copy
 );
 
   logic        request;
-  logic [55:0] transfer_set;
+  logic [63:0] transfer_set;
   logic [1:0]  clear_request;
   logic        need;
   logic        acknowledge;
--- a/rtl/config_cdc_core.sv
+++ b/rtl/config_cdc_core.sv
@@ -2,7 +2,7 @@
   input  logic        clk,
   input  logic        reset,
   input  logic        ring_request,
-  input  logic [55:0] ring_transfer_set,
+  input  logic [63:0] ring_transfer_set,
   input  logic [1:0]  ring_clear_request,
   input  logic        set_framing_error,
   input  logic        set_camera_mismatch,
@@ -12,10 +12,10 @@
   output logic        framing_error,
   output logic        camera_mismatch,
   output logic        config_loaded,
-  output logic [55:0] config_copy
+  output logic [63:0] config_copy
 );
 
-  localparam logic [55:0] CONFIG_RESET = {16'd256, 8'd8, 11'd256, 11'd1280, 10'd800};
+  localparam logic [63:0] CONFIG_RESET = {8'd0, 16'd256, 8'd8, 11'd256, 11'd1280, 10'd800};
 
   logic       request;
   logic [1:0] clear_request;
--- a/rtl/config_cdc_ring.sv
+++ b/rtl/config_cdc_ring.sv
@@ -2,13 +2,13 @@
   input  logic        clk,
   input  logic        reset,
   input  logic        commit,
-  input  logic [55:0] committed_set,
+  input  logic [63:0] committed_set,
   input  logic [1:0]  clear_start,
   output logic        pending,
   output logic        framing_error,
   output logic        camera_mismatch,
   output logic        request,
-  output logic [55:0] transfer_set,
+  output logic [63:0] transfer_set,
   output logic [1:0]  clear_request,
   input  logic        core_need,
   input  logic        core_acknowledge,
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -9,7 +9,7 @@
   input  logic        framing_error,
   input  logic        camera_mismatch,
   output logic        commit,
-  output logic [55:0] committed_set,
+  output logic [63:0] committed_set,
   output logic [1:0]  clear_start
 );
 
@@ -18,12 +18,14 @@
   localparam logic [10:0] BUDGET_RESET = 11'd256;
   localparam logic [10:0] WIDTH_RESET = 11'd1280;
   localparam logic [9:0]  HEIGHT_RESET = 10'd800;
+  localparam logic [7:0]  MARGIN_RESET = 8'd0;
 
   logic [15:0] threshold;
   logic [7:0]  distance;
   logic [10:0] budget;
   logic [10:0] width;
   logic [9:0]  height;
+  logic [7:0]  margin;
   logic        refused_size;
   logic        size_legal;
   logic        commit_write;
@@ -46,6 +48,7 @@
       budget <= BUDGET_RESET;
       width <= WIDTH_RESET;
       height <= HEIGHT_RESET;
+      margin <= MARGIN_RESET;
     end else if (reg_write) begin
       case (reg_number)
         4'd0: threshold[7:0] <= reg_write_data;
@@ -57,6 +60,7 @@
         4'd6: width[10:8] <= reg_write_data[2:0];
         4'd7: height[7:0] <= reg_write_data;
         4'd8: height[9:8] <= reg_write_data[1:0];
+        4'd11: margin <= reg_write_data;
         default: ;
       endcase
     end
@@ -65,9 +69,9 @@
   // committed set
   always_ff @(posedge clk) begin
     if (reset) begin
-      committed_set <= {THRESHOLD_RESET, DISTANCE_RESET, BUDGET_RESET, WIDTH_RESET, HEIGHT_RESET};
+      committed_set <= {MARGIN_RESET, THRESHOLD_RESET, DISTANCE_RESET, BUDGET_RESET, WIDTH_RESET, HEIGHT_RESET};
     end else if (commit) begin
-      committed_set <= {threshold, distance, budget, width, height};
+      committed_set <= {margin, threshold, distance, budget, width, height};
     end
   end
 
@@ -96,6 +100,7 @@
       4'd8: reg_read_data = {6'd0, height[9:8]};
       4'd9: reg_read_data = {7'd0, pending};
       4'd10: reg_read_data = {5'd0, refused_size, camera_mismatch, framing_error};
+      4'd11: reg_read_data = margin;
       default: reg_read_data = 8'd0;
     endcase
   end
--- a/rtl/gftt.sv
+++ b/rtl/gftt.sv
@@ -42,7 +42,7 @@
   logic        reset_ring;
 
   logic        config_loaded;
-  logic [55:0] config_copy;
+  logic [63:0] config_copy;
   logic        backend_ready;
   logic        set_framing_error;
   logic        set_camera_mismatch;
@@ -58,6 +58,7 @@
   logic [15:0] frame_threshold;
   logic [7:0]  frame_distance;
   logic [10:0] frame_budget;
+  logic [7:0]  frame_margin;
   logic [1:0]  frame_camera;
   logic [15:0] frame_number;
 
@@ -102,7 +103,7 @@
   logic [7:0]  reg_write_data;
   logic [7:0]  reg_read_data;
   logic        commit;
-  logic [55:0] committed_set;
+  logic [63:0] committed_set;
   logic [1:0]  clear_start;
   logic        pending;
   logic        framing_error;
@@ -146,6 +147,7 @@
     .frame_threshold   (frame_threshold),
     .frame_distance    (frame_distance),
     .frame_budget      (frame_budget),
+    .frame_margin      (frame_margin),
     .frame_camera      (frame_camera),
     .frame_number      (frame_number),
     .set_framing_error (set_framing_error)
@@ -217,6 +219,8 @@
     .clk             (clk_core),
     .reset           (reset_core),
     .frame_width     (frame_width),
+    .frame_height    (frame_height),
+    .frame_margin    (frame_margin),
     .frame_threshold (frame_threshold),
     .score_valid     (score_valid),
     .score_x         (score_x),
--- a/rtl/pixel_input.sv
+++ b/rtl/pixel_input.sv
@@ -9,7 +9,7 @@
   input  logic        pix_eof,
   input  logic [1:0]  pix_cam,
   input  logic        config_loaded,
-  input  logic [55:0] config_copy,
+  input  logic [63:0] config_copy,
   input  logic        backend_ready,
   output logic        px_valid,
   output logic [7:0]  px_data,
@@ -22,6 +22,7 @@
   output logic [15:0] frame_threshold,
   output logic [7:0]  frame_distance,
   output logic [10:0] frame_budget,
+  output logic [7:0]  frame_margin,
   output logic [1:0]  frame_camera,
   output logic [15:0] frame_number,
   output logic        set_framing_error
@@ -173,6 +174,7 @@
       frame_threshold <= 16'd0;
       frame_distance <= 8'd0;
       frame_budget <= 11'd0;
+      frame_margin <= 8'd0;
       frame_width <= 11'd0;
       frame_height <= 10'd0;
       frame_camera <= 2'd0;
@@ -180,7 +182,7 @@
       width_minus_2 <= 11'h7ff;
       height_minus_2 <= 10'h3ff;
     end else if (in_first) begin
-      {frame_threshold, frame_distance, frame_budget, frame_width, frame_height} <= config_copy;
+      {frame_margin, frame_threshold, frame_distance, frame_budget, frame_width, frame_height} <= config_copy;
       frame_camera <= in_cam;
       frame_number <= camera_count[in_cam];
       width_minus_2 <= config_copy[20:10] - 11'd2;
--- a/rtl/suppress_unit.sv
+++ b/rtl/suppress_unit.sv
@@ -9,6 +9,8 @@
   input  logic        score_last,
   input  logic [15:0] score,
   input  logic [10:0] frame_width,
+  input  logic [9:0]  frame_height,
+  input  logic [7:0]  frame_margin,
   input  logic [15:0] frame_threshold,
   output logic        sup_valid,
   output logic [10:0] sup_x,
@@ -56,6 +58,17 @@
     row_end_x <= width_less_one;
   end
 
+  // margin bounds on window coordinates, which lead positions by BORDER
+  logic [8:0]         margin_low;
+  logic signed [11:0] margin_x_end;
+  logic signed [10:0] margin_y_end;
+
+  always_ff @(posedge clk) begin
+    margin_low <= 9'(frame_margin) + 9'(BORDER);
+    margin_x_end <= 12'(frame_width) + 12'(BORDER) - 12'(frame_margin);
+    margin_y_end <= 11'(frame_height) + 11'(BORDER) - 11'(frame_margin);
+  end
+
   // score line schedule
   // each word holds four scores of one row, and the two stored rows sit in slots
   // chosen by row parity. The rows above a word are read while the previous word
@@ -252,9 +265,12 @@
   logic [8:0]  greater;
   logic [3:0]  lead;
   logic        decided;
+  logic        in_margin;
 
   assign centre = column_middle[1];
   assign decided = window_valid && window_x >= 11'(2 * BORDER) && window_y >= 10'(2 * BORDER);
+  assign in_margin = 11'(margin_low) <= window_x && $signed({1'b0, window_x}) < margin_x_end
+               && 10'(margin_low) <= window_y && $signed({1'b0, window_y}) < margin_y_end;
 
   always_comb begin
     greater[0] = centre > column_left[0];
@@ -284,6 +300,7 @@
   logic [8:0]  decision_greater;
   logic [15:0] decision_score;
   logic [3:0]  decision_lead;
+  logic        decision_in_margin;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -300,6 +317,7 @@
     decision_greater <= greater;
     decision_score <= centre;
     decision_lead <= lead;
+    decision_in_margin <= in_margin;
   end
 
   // code and output register
@@ -320,7 +338,7 @@
   always_ff @(posedge clk) begin
     sup_x <= decision_x;
     sup_y <= decision_y;
-    sup_candidate <= &decision_greater;
+    sup_candidate <= &decision_greater && decision_in_margin;
     sup_score <= decision_score;
     sup_code <= {decision_lead, mantissa};
     sup_last <= decision_last;
