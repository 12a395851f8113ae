--- a/model/receiver.py
+++ b/model/receiver.py
@@ -6,7 +6,7 @@
 WORD_BITS = 80
 LOCK_GOOD = 4
 LOCK_BAD = 4
-PAIR_WINDOW = 78
+PAIR_WINDOW = 86
 BEAT_BYTES = 32
 
 
--- a/tests/unit/model/test_model.py
+++ b/tests/unit/model/test_model.py
@@ -279,6 +279,23 @@
             self.assertEqual(receiver.splice.packets, sent(stream))
             self.assertEqual(receiver.aligner.marker_alarms, 0)
 
+    def test_pairing_window(self):
+        # 600 ns and 8 cycles of valid gaps that hold back the later lane, and the window's edge
+        rng = random.Random(43)
+        stream = random_stream(rng, packets=10)
+        cases = (((0, 77), ((), (100,) * 8), 85), ((77, 0), ((100,) * 8, ()), -85),
+                 ((0, 86), ((), ()), 86), ((86, 0), ((), ()), -86))
+        for lead, gaps, skew in cases:
+            receiver = Receiver(*lanes_of(rng, stream, lead=lead, gaps=gaps))
+            self.assertTrue(receiver.aligner.pairings, lead)
+            for time0, time1 in receiver.aligner.pairings:
+                self.assertEqual(time1 - time0, skew)
+            self.assertEqual(receiver.splice.packets, sent(stream))
+        for lead in ((0, 87), (87, 0)):
+            receiver = Receiver(*lanes_of(rng, stream, lead=lead))
+            self.assertEqual(receiver.aligner.pairings, [], lead)
+            self.assertEqual(receiver.splice.packets, [], lead)
+
     def test_marker_mismatch_raises_alarm(self):
         rng = random.Random(41)
         stream = random_stream(rng, packets=20)
