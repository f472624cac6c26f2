--- a/rtl/gain/gain.sv
+++ b/rtl/gain/gain.sv
@@ -236,6 +236,7 @@
   logic         s_high_zero_upper;
   logic         s_high_zero_lower;
   logic         s_high_nonzero;
+  logic         floor_engage;
   logic         reciprocal_valid;
   logic         reciprocal_role;
   logic [18:0]  reciprocal_result;
@@ -257,7 +258,7 @@
 
   // boundary
   assign scan_out = '0;
-  assign spare_out = '0;
+  assign spare_out = {1'b0, floor_engage};
   assign unused_inputs = ^{scan_in, spare_in};
 
   // the reset is registered like every other input, so the gain leaves reset
@@ -719,13 +720,13 @@
     end
   end
 
-  // each low bit reaches the reciprocal through its own kept inverter, which a
-  // spare NOR2 can replace to force the bit
-  for (genvar index = 0; index < 18; index++) begin : gen_s_inverter
-    kept_inverter u_inverter (
-      .a (s_value[index]),
-      .y (s_inverted[index])
-    );
+  // variance floor
+  // a valid S below 2^18 reaches the reciprocal as 2^18 - 1, with its low bits
+  // forced to one where the kept inverters stood
+  assign floor_engage = s_valid && !s_high_nonzero;
+
+  for (genvar index = 0; index < 18; index++) begin : gen_s_floor
+    assign s_inverted[index] = !(s_value[index] || floor_engage);
   end
 
   // the zero test of S[27:18] ends in a kept gate, so that its output stays one
