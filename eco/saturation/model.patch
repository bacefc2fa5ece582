diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -66,7 +66,9 @@
 ``status_dropped`` or ``latency_max``, which depend on timing, and reports
 them as 0. The testbench checks ``latency_max`` against the latencies that it
 measures. ``commands_saturated`` is exact for every STATUS reply of a case,
-because a case sends STATUS only once every frame's commands have gone. The timing
+because a case sends STATUS only once every frame's commands have gone. It
+holds 65,535 once its count would pass it, where the other counters wrap at
+2^16 (from release 1.3). The timing
 check rejects a case in which any of them could count, in which STATUS could
 see work in flight, or in which a beat follows a STATUS before its reply has
 been sampled. It uses the durations of the frame schedule rounded up, and it
diff -ruN a/model/polc_model.py b/model/polc_model.py
--- a/model/polc_model.py
+++ b/model/polc_model.py
@@ -26,6 +26,7 @@
 COMMAND_BEATS = 16
 COV_READ_BEATS = 2048
 STATUS_BEATS = 2
+FIELD_MAX = 0xFFFF
 
 MASK32 = (1 << 32) - 1
 MASK64 = (1 << 64) - 1
@@ -301,7 +302,10 @@
         # integrate and send
         self.states = [next_state(x, self.gain_active, u) for x, u in zip(self.states, sums)]
         self.commands = [command(x) for x in self.states]
-        self.counters['commands_saturated'] += sum(1 for x in self.states if command_clipped(x))
+        # commands_saturated holds 65,535 from the command beat that would take it past. No beat subtracts, so
+        # saturating the frame's sum gives what saturating beat by beat gives.
+        clipped = sum(1 for x in self.states if command_clipped(x))
+        self.counters['commands_saturated'] = min(self.counters['commands_saturated'] + clipped, FIELD_MAX)
         self.slopes = slopes
         self.sums = sums
         self.frames += 1
@@ -363,6 +367,7 @@
 
         # Ring, queue and STATUS overflows depend on timing, so they stay 0 and cases avoid them.
         # The frame latency is a cycle count, so latency_max stays 0 too and the testbench checks it.
+        # The counters wrap at 2^16 here, and commands_saturated never passes 65,535.
         return [values.get(name, 0) & 0xFFFF for name in STATUS_FIELDS]
 
     def _send_status(self):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -201,6 +201,26 @@
             self.assertEqual(model.status_fields()[14:], [clipped, 0])
             self.assertEqual(model.reply_beats[2][1] >> 96, clipped)
 
+    def test_commands_saturated_holds(self):
+        # two clipped commands a frame, from counts set beside 65,535; beats_stray still wraps
+        for before, after in ((65532, 65534), (65533, 65535), (65534, 65535), (65535, 65535)):
+            case = Case('self')
+            case.write_r(r_words({(0, 0): 0x7FFF, (0, 1): 128, (1, 0): -0x8000, (1, 1): -128}))
+            case.write_d(d_words({(0, 0): 0, (0, 1): 0}))
+            case.gain(0xFFFF)
+            case.commit(swap=True, gain=True)
+            case.frame(1, residuals({0: 32767, 1: 513}))
+            for _ in range(3):
+                case.payload(0)
+            case.status()
+            model = PolcModel()
+            model.counters['commands_saturated'] = before
+            model.counters['beats_stray'] = 65534
+            run(case, model)
+            self.assertEqual(model.status_fields()[14], after)
+            self.assertEqual(model.status_fields()[4], 1)
+            self.assertEqual(model.reply_beats[2][1] >> 96 & 0xFFFF, after)
+
     def test_gain_and_bank_commits(self):
         case = Case('self')
         case.write_r(r_words({(5, 10): 0x4000}))
