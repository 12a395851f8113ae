--- a/rtl/lane_aligner.sv
+++ b/rtl/lane_aligner.sv
@@ -39,8 +39,9 @@
   output logic        ev_marker_alarm
 );
 
-  // largest end-time difference of two superframes sent together, 600 ns of skew
-  localparam logic signed [11:0] PAIR_WINDOW = 12'sd78;
+  // largest end-time difference of two superframes sent together: 600 ns of skew and 8 cycles of
+  // valid gaps that hold back the later lane
+  localparam logic signed [11:0] PAIR_WINDOW = 12'sd86;
 
   logic               lost;
   logic [1:0]         quiet;
