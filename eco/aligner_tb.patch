--- a/tests/unit/readout/aligner_tb.sv
+++ b/tests/unit/readout/aligner_tb.sv
@@ -289,7 +289,8 @@
 
     case (test)
       "lock", "hold": begin
-        wait (cycle == end_cycle(1, 20) - 30);
+        // after the later lane's superframe 18 has started and before its superframe 19 is located
+        wait (cycle == end_cycle(skew < 0 ? 0 : 1, 19) + 40);
         @(negedge clk);
         if (test == "hold") begin
           hold <= 1'b1;
@@ -310,10 +311,18 @@
 
     $display("skew %0d: first paired pair %0d, pairs delivered %0d, cuts %0d, dropped pairs %0d, alarms %0d",
              skew, first_paired, delivered.size(), cuts, drops, alarms);
-    if (first_paired < 0 || first_paired > 4) begin
+    if (test != "apart" && (first_paired < 0 || first_paired > 4)) begin
       fail("pairing", $sformatf("lanes paired only from pair %0d", first_paired));
     end
     case (test)
+      "apart": begin
+        if (first_paired >= 0) begin
+          fail("apart", $sformatf("lanes %0d cycles apart paired from pair %0d", skew, first_paired));
+        end
+        if (cuts != 0 || alarms != 0) begin
+          fail("apart", "cut or alarm with the lanes apart");
+        end
+      end
       "pair": begin
         expect_all(first_paired, last, "pairing");
         if (cuts != 0 || alarms != 0) begin
@@ -352,7 +361,9 @@
       default: begin
       end
     endcase
-    if (queue[0].size() + queue[1].size() > 4) begin
+    // A lane whose marker waits reads nothing, so lanes that stay apart fill their queues, which the frame
+    // buffer bounds by dropping superframes.
+    if (test != "apart" && queue[0].size() + queue[1].size() > 4) begin
       fail("flush", "superframes left in the queues");
     end
     if (errors == 0) begin
--- a/tests/unit/readout/run.sh
+++ b/tests/unit/readout/run.sh
@@ -68,18 +68,28 @@
 
 run pass rx_lane_tb lane
 run pass rx_lane_tb lane_bist +bist
+run pass aligner_tb pair_early_86 +test=pair +skew=-86
 run pass aligner_tb pair_early_78 +test=pair +skew=-78
 run pass aligner_tb pair_early_60 +test=pair +skew=-60
 run pass aligner_tb pair_even +test=pair +skew=0
 run pass aligner_tb pair_late_60 +test=pair +skew=60
 run pass aligner_tb pair_late_78 +test=pair +skew=78
+run pass aligner_tb pair_late_86 +test=pair +skew=86
+run pass aligner_tb apart_early_87 +test=apart +skew=-87
+run pass aligner_tb apart_late_87 +test=apart +skew=87
 run pass aligner_tb alarm_early +test=alarm +skew=-78
 run pass aligner_tb alarm_late +test=alarm +skew=78
+run pass aligner_tb alarm_early_86 +test=alarm +skew=-86
+run pass aligner_tb alarm_late_86 +test=alarm +skew=86
 run pass aligner_tb missing_marker +test=missing +skew=-40
 run pass aligner_tb drop_early +test=drop +skew=-78
 run pass aligner_tb drop_late +test=drop +skew=78
+run pass aligner_tb drop_early_86 +test=drop +skew=-86
+run pass aligner_tb drop_late_86 +test=drop +skew=86
 run pass aligner_tb lock_early +test=lock +skew=-78
 run pass aligner_tb lock_late +test=lock +skew=78
+run pass aligner_tb lock_early_86 +test=lock +skew=-86
+run pass aligner_tb lock_late_86 +test=lock +skew=86
 run pass aligner_tb hold +test=hold +skew=30
 
 run fail readout_tb break_mask +test=edges +seed=3 +break=mask
