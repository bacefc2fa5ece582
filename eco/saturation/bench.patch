diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -21,7 +21,8 @@
     test=vectors,case=config,ready=random:50 \
     test=vectors,case=covariance,ready=random:50 \
     test=vectors,case=rewrite,gaps=2 \
-    test=health
+    test=health \
+    test=saturation,crossings=2
 
 .PHONY: bench bench-xcheck bench-partition
 
diff -ruN a/tb/polc_tb.sv b/tb/polc_tb.sv
--- a/tb/polc_tb.sv
+++ b/tb/polc_tb.sv
@@ -62,6 +62,7 @@
   localparam int INPUT_PATH_MIN = 4;
   localparam int INPUT_PATH_MAX = 5;
   localparam int LATENCY_FIELD_MAX = 65535;
+  localparam int CLIPPED_FIELD_MAX = 65535;
 
   localparam int ERROR_LIMIT = 20;
 
@@ -382,6 +383,11 @@
     if (paced && low > latency_floor) latency_floor = low;
   endfunction
 
+  // Field 14 counts the clipped commands and holds 65,535 from the beat that would take it past
+  function automatic int clipped_field(longint clipped);
+    return clipped > CLIPPED_FIELD_MAX ? CLIPPED_FIELD_MAX : int'(clipped);
+  endfunction
+
   // Fields 14 and 15 against the beats and frames sent ahead of the reply's header
   function automatic void check_status_fields(logic [127:0] data);
     logic [15:0] clipped;
@@ -389,9 +395,9 @@
     if (!compare_values) return;
     clipped = data[16 * (FIELD_COMMANDS_SATURATED - 8) +: 16];
     latency = data[16 * (FIELD_LATENCY_MAX - 8) +: 16];
-    if (clipped !== 16'(status_clipped)) begin
+    if (clipped !== 16'(clipped_field(status_clipped))) begin
       fail($sformatf("STATUS commands_saturated %0d, expected %0d from the command beats ahead of the reply", clipped,
-                     16'(status_clipped)));
+                     clipped_field(status_clipped)));
     end
     if ($isunknown(latency) || latency < status_floor || latency > status_ceiling) begin
       fail($sformatf("STATUS latency_max %0d, expected %0d to %0d from the frames sent", latency, status_floor,
@@ -1457,7 +1463,7 @@
     endtask
 
     // Chosen states for STATUS fields 14 and 15
-    typedef enum int {STATES_INSIDE, STATES_SOME, STATES_EDGES, STATES_ALL} states_kind_t;
+    typedef enum int {STATES_INSIDE, STATES_SOME, STATES_EDGES, STATES_ALL, STATES_CHOSEN} states_kind_t;
 
     int state_target [128];
 
@@ -1534,7 +1540,7 @@
       longint start_ps;
       longint beat_ps;
       int clipped;
-      choose_states(kind);
+      if (kind != STATES_CHOSEN) choose_states(kind);
       clipped = 0;
       for (int a = 0; a < 128; a++) begin
         leak = ((65536 - longint'(sb.gain_active)) * longint'(sb.state[a])) >>> 16;
@@ -1643,7 +1649,7 @@
       end
       set_ready(READY_ALWAYS);
 
-      // Field 14 wraps after 512 such frames, which take longer than the run list allows
+      // Field 14 reaches 65,535 after 512 such frames, which +test=saturation sends
       if ($value$plusargs("clip_frames=%d", frames)) begin
         cycle_limit += frames * 2200;
         note($sformatf("%0d frames back to back with every command clipped", frames));
@@ -1666,6 +1672,152 @@
       reset_then_status();
     endtask
 
+    // Targets inside the command range but for the first clipped[b] actuators of each command beat b
+    function void choose_clipped(int clipped [16]);
+      foreach (state_target[n]) state_target[n] = int'($urandom_range(16000000)) - 8000000;
+      for (int b = 0; b < 16; b++) begin
+        for (int i = 0; i < clipped[b]; i++) state_target[8 * b + i] = clipped_state($urandom_range(1));
+      end
+    endfunction
+
+    // Stray beats: slope beats outside a frame and payload beats outside a packet, in turn
+    function void offer_strays(int count);
+      for (int k = 0; k < count; k++) offer(data_beat(k[0] ? TYPE_PAYLOAD : TYPE_DATA, junk()));
+    endfunction
+
+    // A frame back to back whose 128 commands all clip, then its stray beats
+    function void offer_clipped_frame(int strays);
+      offer(frame_header(new_tag()));
+      repeat (32) offer(data_beat(TYPE_DATA, {8{16'h7fff}}));
+      offer_strays(strays);
+    endfunction
+
+    // A frame at the sensor rate with clipped[b] clipped commands in command beat b, then its stray beats
+    // It starts once the prediction pass before it has ended, so that its last slope beat does not wait.
+    task send_chosen_frame(int clipped [16], int strays);
+      wait_quiet();
+      choose_clipped(clipped);
+      offer_state_frame(STATES_CHOSEN);
+      offer_strays(strays);
+      wait_link_idle();
+      foreach (state_target[a]) begin
+        if (sb.state[a] != state_target[a]) fail($sformatf("actuator %0d reached state %0d, not %0d", a, sb.state[a], state_target[a]));
+      end
+    endtask
+
+    // STATUS once every command beat has gone, with fields 14 and 4 held to the counts of the beats sent
+    task expect_counts(string when, longint clipped, longint strays);
+      int saturated;
+      int stray_field;
+      saturated = clipped > 65535 ? 65535 : int'(clipped);
+      stray_field = int'(strays % 65536);
+      check_status(when);
+      note($sformatf("%0d clipped commands and %0d stray beats sent: commands_saturated %0d (expected %0d), beats_stray %0d (expected %0d)",
+                     clipped, strays, seen_status[FIELD_COMMANDS_SATURATED], saturated, seen_status[FIELD_BEATS_STRAY], stray_field));
+      if (seen_status[FIELD_COMMANDS_SATURATED] != 16'(saturated)) begin
+        fail($sformatf("commands_saturated %0d %s, expected %0d", seen_status[FIELD_COMMANDS_SATURATED], when, saturated));
+      end
+      if (seen_status[FIELD_BEATS_STRAY] != 16'(stray_field)) begin
+        fail($sformatf("beats_stray %0d %s, expected %0d", seen_status[FIELD_BEATS_STRAY], when, stray_field));
+      end
+    endtask
+
+    // 511 frames back to back with every command clipped, 65,408 commands, each frame followed by its stray beats
+    function void offer_ramp(int strays);
+      note($sformatf("511 frames back to back with every command clipped, each followed by %0d stray beats", strays));
+      repeat (511) offer_clipped_frame(strays);
+    endfunction
+
+    // Field 14 across 65,535 by traffic: from 65,531 landing on it, then a beat from there that would pass it, and
+    // later beats, then a core reset. beats_stray gets as many stray beats as the clipped commands, and wraps at 2^16
+    // meanwhile. With +crossings=2, a second crossing after the reset passes 65,535 from below, in twice the time.
+    task test_saturation();
+      int clipped [16];
+      int crossings;
+      longint clipped_sent_here;
+      longint strays_sent;
+      if (!$value$plusargs("crossings=%d", crossings)) crossings = 1;
+      cycle_limit = 200000 + crossings * 520 * 2600;
+      reset_start();
+      load_state_matrices();
+      clipped_sent_here = 0;
+      strays_sent = 0;
+      offer_ramp(128);
+      clipped_sent_here += 511 * 128;
+      strays_sent += 511 * 128;
+      expect_counts("after the frames of clipped commands", clipped_sent_here, strays_sent);
+
+      // 120 clipped commands in beats 0 to 14 and 3 in beat 15, to 65,531
+      foreach (clipped[b]) clipped[b] = b < 15 ? 8 : 3;
+      send_chosen_frame(clipped, 123);
+      clipped_sent_here += 123;
+      strays_sent += 123;
+      expect_counts("just below 65,535", clipped_sent_here, strays_sent);
+
+      // Beat 15 alone clips 4 commands, landing on 65,535
+      foreach (clipped[b]) clipped[b] = b == 15 ? 4 : 0;
+      send_chosen_frame(clipped, 4);
+      clipped_sent_here += 4;
+      strays_sent += 4;
+      expect_counts("after the beat that lands on 65,535", clipped_sent_here, strays_sent);
+
+      // Beat 15 alone clips 3 commands, which would take the field from 65,535 to 65,538
+      foreach (clipped[b]) clipped[b] = b == 15 ? 3 : 0;
+      send_chosen_frame(clipped, 3);
+      clipped_sent_here += 3;
+      strays_sent += 3;
+      expect_counts("after the beat that would pass 65,535 from it", clipped_sent_here, strays_sent);
+
+      // Later beats with every command clipped, and with none
+      offer_clipped_frame(128);
+      clipped_sent_here += 128;
+      strays_sent += 128;
+      expect_counts("after a later frame of clipped commands", clipped_sent_here, strays_sent);
+      foreach (clipped[b]) clipped[b] = 0;
+      send_chosen_frame(clipped, 1);
+      strays_sent += 1;
+      expect_counts("after a later frame with no clipped command", clipped_sent_here, strays_sent);
+
+      // A core reset returns both fields to 0, and they count again from there
+      reset_then_status();
+      clipped_sent_here = 0;
+      strays_sent = 0;
+      if (seen_status[FIELD_COMMANDS_SATURATED] != 16'd0 || seen_status[FIELD_BEATS_STRAY] != 16'd0) begin
+        fail($sformatf("commands_saturated %0d and beats_stray %0d after the core reset, expected 0", seen_status[FIELD_COMMANDS_SATURATED],
+                       seen_status[FIELD_BEATS_STRAY]));
+      end
+      offer(gain_header(16'hffff));
+      offer(commit_header(1'b1, 1'b1));
+      wait_link_idle();
+      foreach (clipped[b]) clipped[b] = b == 0 ? 5 : b == 7 ? 8 : b == 15 ? 3 : 0;
+      send_chosen_frame(clipped, 7);
+      clipped_sent_here += 16;
+      strays_sent += 7;
+      expect_counts("after the core reset and a frame", clipped_sent_here, strays_sent);
+      if (crossings < 2) return;
+
+      // The second crossing, without stray beats: 65,424, then 104 clipped commands in beats 0 to 12, to 65,528
+      offer_ramp(0);
+      clipped_sent_here += 511 * 128;
+      expect_counts("after the second frames of clipped commands", clipped_sent_here, strays_sent);
+      foreach (clipped[b]) clipped[b] = b < 13 ? 8 : 0;
+      send_chosen_frame(clipped, 0);
+      clipped_sent_here += 104;
+      expect_counts("just below 65,535 again", clipped_sent_here, strays_sent);
+
+      // Beat 15 alone clips 8 commands, which would take the field from 65,528 to 65,536
+      foreach (clipped[b]) clipped[b] = b == 15 ? 8 : 0;
+      send_chosen_frame(clipped, 0);
+      clipped_sent_here += 8;
+      expect_counts("after the beat that would pass 65,535 from below", clipped_sent_here, strays_sent);
+
+      // A later beat that clips one command
+      foreach (clipped[b]) clipped[b] = b == 0 ? 1 : 0;
+      send_chosen_frame(clipped, 0);
+      clipped_sent_here += 1;
+      expect_counts("after a later frame of one clipped command", clipped_sent_here, strays_sent);
+    endtask
+
     // Four-state check that control outputs are known after reset
     task test_xcheck();
       longint frames_before;
@@ -1704,6 +1856,7 @@
       "replies": steps.test_replies();
       "xcheck": steps.test_xcheck();
       "health": steps.test_health();
+      "saturation": steps.test_saturation();
       default: fail($sformatf("unknown +test=%s", test_name));
     endcase
     steps.finish_checks();
diff -ruN a/tb/polc_tb_pkg.sv b/tb/polc_tb_pkg.sv
--- a/tb/polc_tb_pkg.sv
+++ b/tb/polc_tb_pkg.sv
@@ -400,7 +400,10 @@
         end
         frame_out.push_back(exact(data_beat(TYPE_DATA, data)));
         clipped_out.push_back(beat_clipped);
-        commands_saturated += 16'(beat_clipped);
+
+        // Field 14 holds 65,535 from the beat that would take it past
+        if (int'(commands_saturated) + beat_clipped > 65535) commands_saturated = 16'hffff;
+        else commands_saturated += 16'(beat_clipped);
       end
 
       if (cov_run) accumulate();
