--- a/tb/demmin_rx_tb.sv
+++ b/tb/demmin_rx_tb.sv
@@ -847,6 +847,137 @@
       fail("the stop past the reserve lost no packet");
     expect_count(DROPPED, dropped, score.skipped - skipped, "aligned packets past the reserve");
     drain();
+
+    // pairing with valid gaps on top of the lane delay
+    gap_phase("old gap placement", 101, '{3}, 120, '{2});
+    gap_phase("8 gap cycles", 64, '{3, 3, 2}, 17, '{3, 3, 2});
+    if (paired_skew >= 0)
+      $display("FIGURE paired_skew_cycles %0d", paired_skew);
+  endtask
+
+  // smallest skew of a phase's marker pairs, the widest over the phases that paired
+  int paired_skew = -1;
+
+  // Gaps in both lanes at about the same time, after the earlier lane's marker superframe has ended and
+  // before the later lane's ends, hold back only the later one, so the two ends move apart by the gaps'
+  // length. Gap k starts 5 + 20k cycles after the earlier lane's end, and the later lane's 0 to 12 cycles
+  // after the earlier lane's, where the bench placed them before they moved to the same point of the data.
+  task automatic widen_marker_skew(string phase, int pair, int lengths[$], output int skew);
+    int early;
+    int late;
+    int want;
+    longint ended;
+    early = earlier_lane();
+    late = 1 - early;
+    while (!tx.frame_end_edge[early].exists(pair))
+      @(negedge core_clk);
+    ended = tx.frame_end_edge[early][pair];
+    want = lane_delay[late] - lane_delay[early];
+    foreach (lengths[k]) begin
+      gap_from[early] = ended + 5 + 20 * k;
+      gap_until[early] = gap_from[early] + lengths[k];
+      gap_from[late] = gap_from[early] + random_range(0, 12);
+      gap_until[late] = gap_from[late] + lengths[k];
+      want += lengths[k];
+      while (edge_count < gap_until[late])
+        @(negedge core_clk);
+    end
+    while (!tx.frame_end_edge[late].exists(pair))
+      @(negedge core_clk);
+    skew = int'(tx.frame_end_edge[late][pair] - ended);
+    if (skew != want)
+      fail($sformatf("%s: marker superframes of pair %0d ended %0d cycles apart, expected %0d", phase, pair,
+                     skew, want));
+  endtask
+
+  // A marker pair at the lane delay pairs the lanes again if a phase before left them apart, and a marker
+  // alarm then parts them. The next two marker pairs are widened by gaps, and the lanes must pair on
+  // them and deliver the packets that follow.
+  task automatic gap_phase(string phase, int first_slot, int first_gaps[$], int second_slot,
+                           int second_gaps[$]);
+    int alarms;
+    int dropped;
+    int base;
+    int first_skew;
+    int second_skew;
+    int skew;
+    logic [7:0] value;
+    gaps_enabled = 0;
+    read_counter(MARKER_ALARMS, alarms);
+    read_counter(DROPPED, dropped);
+
+    base = tx.pairs_built;
+    tx.clear_plan();
+    tx.add_idle(11, 1'b0);
+    tx.add_packets(-1, 11, 1500, 0, 4);
+    tx.force_marker(base + 1, 40, 40);
+    tx.force_marker(base + 3, 3, 9);
+    tx.force_marker(base + 6, first_slot, first_slot);
+    tx.force_marker(base + 8, second_slot, second_slot);
+    widen_marker_skew(phase, base + 6, first_gaps, first_skew);
+    widen_marker_skew(phase, base + 8, second_gaps, second_skew);
+    skew = first_skew < second_skew ? first_skew : second_skew;
+    $display("%s: the marker superframes of pairs %0d and %0d ended %0d and %0d cycles apart", phase, base + 6,
+             base + 8, first_skew, second_skew);
+
+    wait_pairs(base + 11 - tx.current_pair(earlier_lane()));
+    read_register(STATUS, value);
+    if ((value & STATUS_LANES) !== 8'h0F)
+      fail($sformatf("%s: status reads %02h, expected 0f: no pairing on marker superframes %0d and %0d cycles apart",
+                     phase, value, first_skew, second_skew));
+    else if (skew > paired_skew)
+      paired_skew = skew;
+    gaps_enabled = 1;
+    wait_pairs(8);
+    drain();
+    expect_count(MARKER_ALARMS, alarms, 1, phase);
+    expect_count(DROPPED, dropped, 0, phase);
+    expect_register(STATUS, STATUS_LANES, 8'h0F, phase);
+  endtask
+
+  // One stop of m_axis_tready at the widest skew that pairs, 77 cycles of lane delay and 8 gap cycles in
+  // the later lane, starting a chosen number of cycles after a superframe of the later lane ends. The
+  // stop search runs it outside the sign-off's runs.
+  task automatic test_stop();
+    int late_lane;
+    int gap_cycles;
+    int stop_cycles;
+    int phase;
+    int early;
+    int pair;
+    int skew;
+    int dropped;
+    late_lane = 1;
+    gap_cycles = 8;
+    stop_cycles = 100;
+    phase = 0;
+    void'($value$plusargs("late_lane=%d", late_lane));
+    void'($value$plusargs("gap_cycles=%d", gap_cycles));
+    void'($value$plusargs("stop_cycles=%d", stop_cycles));
+    void'($value$plusargs("stop_phase=%d", phase));
+    tx.burst_every_codeword = 1;
+    tx.marker_slot = -1;
+    bring_up(late_lane == 1 ? 0 : 77, late_lane == 1 ? 77 : 0, 11, 1500, 0);
+    gap_from[late_lane] = lane_start_edge[late_lane] + 10;
+    gap_until[late_lane] = gap_from[late_lane] + gap_cycles;
+    wait_pairs(14);
+    expect_register(STATUS, STATUS_LANES, 8'h0F, "paired before the stop");
+    read_counter(DROPPED, dropped);
+
+    early = 1 - late_lane;
+    pair = tx.reported_frames[late_lane];
+    while (!tx.frame_end_edge[late_lane].exists(pair))
+      @(negedge core_clk);
+    skew = int'(tx.frame_end_edge[late_lane][pair] - tx.frame_end_edge[early][pair]);
+    if (skew != 77 + gap_cycles)
+      fail($sformatf("superframes of pair %0d ended %0d cycles apart, expected %0d", pair, skew, 77 + gap_cycles));
+    wait_cycles(phase);
+    stop_output(stop_cycles);
+    wait_pairs(6);
+    drain();
+    $display("stop of %0d cycles, %0d cycles after superframe %0d of lane %0d ended, at %0d cycles of skew",
+             stop_cycles, phase, pair, late_lane, skew);
+    expect_count(DROPPED, dropped, 0, "stop");
   endtask
 
   // bursts at the edges of codewords, rows, frames and the interleave
@@ -1498,6 +1629,7 @@
       "markers": test_markers();
       "cases": test_cases();
       "shift_peak": test_shift_peak();
+      "stop": test_stop();
       default: fail({"no test named ", name});
     endcase
   endtask
