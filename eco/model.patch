diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -62,8 +62,11 @@
 elements that you leave out. Keep the nonzero residuals, slopes and commands
 to a few columns and you write only a few hundred words.
 
-The model does not predict ``snapshots_skipped``, ``cov_commands_dropped`` or
-``status_dropped``, which depend on timing, and reports them as 0. The timing
+The model does not predict ``snapshots_skipped``, ``cov_commands_dropped``,
+``status_dropped`` or ``latency_max``, which depend on timing, and reports
+them as 0. The testbench checks ``latency_max`` against the latencies that it
+measures. ``commands_saturated`` is exact for every STATUS reply of a case,
+because a case sends STATUS only once every frame's commands have gone. The timing
 check rejects a case in which any of them could count, in which STATUS could
 see work in flight, or in which a beat follows a STATUS before its reply has
 been sampled. It uses the durations of the frame schedule rounded up, and it
diff -ruN a/model/polc_model.py b/model/polc_model.py
--- a/model/polc_model.py
+++ b/model/polc_model.py
@@ -46,8 +46,8 @@
     'gain_staged',
     'flags',
     'cov_frames',
-    'reserved_14',
-    'reserved_15',
+    'commands_saturated',
+    'latency_max',
 )
 
 
@@ -106,6 +106,10 @@
     return saturate((state + 128) >> 8, 16)
 
 
+def command_clipped(state):
+    return command(state) != (state + 128) >> 8
+
+
 class PolcModel:
 
     def __init__(self):
@@ -134,6 +138,7 @@
             'beats_stray': 0,
             'opcodes_unknown': 0,
             'subset_dropped': 0,
+            'commands_saturated': 0,
         }
 
         # decoder state
@@ -296,6 +301,7 @@
         # integrate and send
         self.states = [next_state(x, self.gain_active, u) for x, u in zip(self.states, sums)]
         self.commands = [command(x) for x in self.states]
+        self.counters['commands_saturated'] += sum(1 for x in self.states if command_clipped(x))
         self.slopes = slopes
         self.sums = sums
         self.frames += 1
@@ -355,7 +361,8 @@
         values['flags'] = self.bank | (int(self.running) << 1)
         values['cov_frames'] = self.cov_frames
 
-        # Ring, queue and STATUS overflows depend on timing, so they stay 0 and cases avoid them
+        # Ring, queue and STATUS overflows depend on timing, so they stay 0 and cases avoid them.
+        # The frame latency is a cycle count, so latency_max stays 0 too and the testbench checks it.
         return [values.get(name, 0) & 0xFFFF for name in STATUS_FIELDS]
 
     def _send_status(self):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,8 +11,8 @@
 from generate_vectors import write_vectors
 from polc_case import Case, d_words, load_case, r_words
 from polc_model import (
-    COMMAND, HEADER, MASK64, PAYLOAD, PolcModel, UnwrittenWord, command, next_state, pol_slope,
-    prediction, saturate,
+    COMMAND, HEADER, MASK64, PAYLOAD, PolcModel, UnwrittenWord, command, command_clipped, next_state,
+    pol_slope, prediction, saturate,
 )
 
 CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
@@ -94,6 +94,17 @@
         self.assertEqual(command((1 << 31) - 1), 32767)
         self.assertEqual(command(-(1 << 31)), -32768)
 
+    def test_clip_rule(self):
+        # (x + 128) >> 8 leaves the 16-bit range above 8,388,479 and below -8,388,736
+        self.assertFalse(command_clipped(8388479))
+        self.assertTrue(command_clipped(8388480))
+        self.assertFalse(command_clipped(-8388736))
+        self.assertTrue(command_clipped(-8388737))
+        self.assertFalse(command_clipped(0))
+        self.assertFalse(command_clipped(-129))
+        self.assertTrue(command_clipped((1 << 31) - 1))
+        self.assertTrue(command_clipped(-(1 << 31)))
+
 
 class FrameTest(unittest.TestCase):
 
@@ -164,10 +175,31 @@
         self.assertEqual(model.sums[:2], [1 << 38, -(1 << 38) + (1 << 23)])
         self.assertEqual(model.states[:2], [(1 << 31) - (1 << 15), -2147385345])
 
+        self.assertEqual(model.status_fields()[14], 2)
+
         case.frame(2, [-32768] * 256)
         model = run(case)
         self.assertEqual(model.states[0], (1 << 31) - 1)
         self.assertEqual(model.command_beats[18], (COMMAND, command_beat({0: 32767, 1: -32768})))
+        self.assertEqual(model.status_fields()[14], 4)
+
+    def test_commands_saturated_at_threshold(self):
+        # u = 32767 r_0 + 128 r_1 at gain 0xFFFF puts x_0 on either side of 8,388,479 and x_1 of -8,388,736
+        for fine, states, clipped in ((511, [8388479, -8388735], 0),
+                                      (512, [8388480, -8388736], 1),
+                                      (513, [8388480, -8388737], 2)):
+            case = Case('self')
+            case.write_r(r_words({(0, 0): 0x7FFF, (0, 1): 128, (1, 0): -0x8000, (1, 1): -128}))
+            case.write_d(d_words({(0, 0): 0, (0, 1): 0}))
+            case.gain(0xFFFF)
+            case.commit(swap=True, gain=True)
+            case.frame(1, residuals({0: 32767, 1: fine}))
+            case.status()
+            model = run(case)
+            self.assertEqual(model.states[:2], states)
+            self.assertEqual(model.commands[:2], [32767, -32768])
+            self.assertEqual(model.status_fields()[14:], [clipped, 0])
+            self.assertEqual(model.reply_beats[2][1] >> 96, clipped)
 
     def test_gain_and_bank_commits(self):
         case = Case('self')
