--- a/rtl/top/clear_control.sv
+++ b/rtl/top/clear_control.sv
@@ -5,6 +5,8 @@
   input  logic [4:0] partition_ready,
   input  logic       block_open,
   input  logic       llr_busy,
+  input  logic       llr_accept,
+  input  logic       launch_valid,
   input  logic [3:0] blocks,
   input  logic       beat_active,
 
@@ -27,8 +29,9 @@
   logic [4:0] ready_q;
 
   // quiet counts from the last beat on the partition pins, and the pulse leaves
-  // a cycle after the decision, so it comes 80 cycles after that beat
-  wire drained = !block_open && !llr_busy && blocks == 4'd0 && quiet >= 7'd79;
+  // a cycle after the decision, so it comes 80 cycles after that beat; an llr
+  // taken or a launch in the decision's own cycle is not yet in any of these
+  wire drained = !block_open && !llr_busy && !llr_accept && !launch_valid && blocks == 4'd0 && quiet >= 7'd79;
 
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/top/ellijay.sv
+++ b/rtl/top/ellijay.sv
@@ -232,6 +232,8 @@
     .partition_ready (partition_ready),
     .block_open      (block_open),
     .llr_busy        (llr_busy),
+    .llr_accept      (llr_valid && llr_ready),
+    .launch_valid    (launch_valid),
     .blocks          (blocks),
     .beat_active     (beat_active),
     .accept_enable   (accept_enable),
--- a/rtl/top/llr_input.sv
+++ b/rtl/top/llr_input.sv
@@ -208,7 +208,10 @@
   always_comb begin
     inflight   = 2'(held) + 2'(accept);
     room       = (8'(waiting) + 8'(inflight) < 8'd48) && (5'(blocks) + 5'(inflight) <= 5'd7);
-    open_after = aligned_next && sub_next != 4'd0 && !(accept && sub_next == 4'd11);
+    // an llr taken during a clear that may open a block keeps ready high, so
+    // the block is taken whole before the sweep
+    open_after = (aligned_next && sub_next != 4'd0 && !(accept && sub_next == 4'd11))
+                 || (accept && (llr_first || (aligned_next && sub_next == 4'd0)));
   end
 
   always_ff @(posedge clk) begin
