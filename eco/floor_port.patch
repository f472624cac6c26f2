Revision D: the variance floor's engage pulse leaves the gain on a port of its
own, floor_engage, so that the gain keeps its four spare boundary pins with
spare_out tied low, as every partition must; revision B carried the pulse on
spare_out[0] because a metal-only change can add no port. Applied after the
floor, sticky and clear patches, for revision D only.

diff -ru a/rtl/gain/gain.sv b/rtl/gain/gain.sv
--- a/rtl/gain/gain.sv
+++ b/rtl/gain/gain.sv
@@ -8,6 +8,7 @@
   output logic [4:0]   scan_out,
   input  logic [1:0]   spare_in,
   output logic [1:0]   spare_out,
+  output logic         floor_engage,
   input  logic         clear,
   output logic         ready,
   input  logic [23:0]  cfg_noise,
@@ -236,7 +237,6 @@
   logic         s_high_zero_upper;
   logic         s_high_zero_lower;
   logic         s_high_nonzero;
-  logic         floor_engage;
   logic         reciprocal_valid;
   logic         reciprocal_role;
   logic [18:0]  reciprocal_result;
@@ -258,7 +258,7 @@
 
   // boundary
   assign scan_out = '0;
-  assign spare_out = {1'b0, floor_engage};
+  assign spare_out = '0;
   assign unused_inputs = ^{scan_in, spare_in};
 
   // the reset is registered like every other input, so the gain leaves reset
diff -ru a/rtl/top/ellijay.sv b/rtl/top/ellijay.sv
--- a/rtl/top/ellijay.sv
+++ b/rtl/top/ellijay.sv
@@ -97,7 +97,7 @@
   logic        launch_empty;
   logic        launch_overrun;
   logic [15:0] launch_sequence;
-  logic [1:0]  gain_spare;
+  logic        gain_floor_engage;
 
   register_file u_registers (
     .clk             (clk),
@@ -112,7 +112,7 @@
     .aligned         (aligned),
     .overrun         (launch_valid && launch_overrun),
     .mismatch        (mismatch),
-    .floor_engage    (gain_spare[0]),
+    .floor_engage    (gain_floor_engage),
     .subcarrier_done (subcarrier_done),
     .counters_clear  (counters_clear),
     .clear_request   (clear_request),
@@ -287,6 +287,7 @@
   // gain engine
   logic         gain_out_valid;
   logic [159:0] gain_out_k;
+  logic [1:0]   gain_spare;
 
   gain u_gain (
     .clk            (clk),
@@ -296,6 +297,7 @@
     .scan_out       (scan_out[4:0]),
     .spare_in       (2'b00),
     .spare_out      (gain_spare),
+    .floor_engage   (gain_floor_engage),
     .clear          (partition_clear),
     .ready          (partition_ready[0]),
     .iss_valid      (iss_valid),
