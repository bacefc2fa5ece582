diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -20,7 +20,8 @@
     test=vectors,case=saturation \
     test=vectors,case=config,ready=random:50 \
     test=vectors,case=covariance,ready=random:50 \
-    test=vectors,case=rewrite,gaps=2
+    test=vectors,case=rewrite,gaps=2 \
+    test=health
 
 .PHONY: bench bench-xcheck bench-partition
 
diff -ruN a/tb/polc_tb.sv b/tb/polc_tb.sv
--- a/tb/polc_tb.sv
+++ b/tb/polc_tb.sv
@@ -57,6 +57,12 @@
   localparam int FRAME_PERIOD_BOUND = 2400;
   localparam int LATENCY_BOUND = 128;
 
+  // latency_cycles less the frame latency that STATUS reports, for a last slope beat that does not wait in the
+  // input buffer; a beat that waits there widens it
+  localparam int INPUT_PATH_MIN = 4;
+  localparam int INPUT_PATH_MAX = 5;
+  localparam int LATENCY_FIELD_MAX = 65535;
+
   localparam int ERROR_LIMIT = 20;
 
   // Scoreboard and expected output
@@ -66,9 +72,22 @@
   bit        compare_values = 1'b1;
   bit        use_scoreboard = 1'b1;
   real       frame_marks [$];
+  bit        frame_paced [$];
   real       frame_done_times [$];
   int        frame_latency [$];
 
+  // STATUS fields 14 and 15 as the ports show them: commands clipped in the beats sent, and the bounds of the
+  // largest latency over the frames sent and over the paced frames sent before each STATUS packet
+  int        expect_clipped [$];
+  longint    clipped_sent = 0;
+  int        latency_ceiling = 0;
+  int        latency_floor = 0;
+  int        status_floors [$];
+  longint    status_clipped = 0;
+  int        status_ceiling = 0;
+  int        status_floor = 0;
+  int        status_inside_frames = 0;
+
   // Link driver
   link_item_t link_queue [$];
   bit     link_hold = 1'b1;
@@ -85,6 +104,7 @@
   ready_mode_t ready_mode = READY_ALWAYS;
   int     ready_percent = 100;
   int     ready_duty = 1;
+  longint ready_stall_from = -1;
   longint core_cycle = 0;
   longint cmd_handshakes = 0;
   longint last_progress = 0;
@@ -249,7 +269,12 @@
       if (item.beat.data[7:0] == OP_STATUS) sb.drop_status++;
       else sb.drop_cov_commands++;
     end
-    if (sb.push(item.beat)) frame_marks.push_back(when);
+    if (sb.push(item.beat)) begin
+      frame_marks.push_back(when);
+      frame_paced.push_back(item.not_before_ps != 0);
+    end
+    if (item.beat.kind == TYPE_HEADER && item.beat.data[7:0] == OP_STATUS && !item.dropped) status_floors.push_back(latency_floor);
+    while (sb.clipped_out.size() > 0) expect_clipped.push_back(sb.clipped_out.pop_front());
     if (use_scoreboard) begin
       while (sb.frame_out.size() > 0) expect_frame.push_back(sb.frame_out.pop_front());
       while (sb.reply_out.size() > 0) expect_reply.push_back(sb.reply_out.pop_front());
@@ -312,6 +337,7 @@
 
   // Command sink
   function automatic bit next_ready();
+    if (ready_stall_from >= 0 && frame_beats_seen >= ready_stall_from) return 1'b0;
     case (ready_mode)
       READY_ALWAYS: return 1'b1;
       READY_LOW: return 1'b0;
@@ -339,6 +365,40 @@
     end
   endfunction
 
+  // Add the clipped commands of a frame beat as it is sent
+  function automatic void count_clipped();
+    if (expect_clipped.size() > 0) clipped_sent += expect_clipped.pop_front();
+  endfunction
+
+  // A frame's latency reaches field 15 as latency_cycles less the input path, saturated like the field
+  function automatic void note_latency(int cycles, bit paced);
+    int high;
+    int low;
+    high = cycles - INPUT_PATH_MIN;
+    low = cycles - INPUT_PATH_MAX;
+    if (high > LATENCY_FIELD_MAX) high = LATENCY_FIELD_MAX;
+    if (low > LATENCY_FIELD_MAX) low = LATENCY_FIELD_MAX;
+    if (high > latency_ceiling) latency_ceiling = high;
+    if (paced && low > latency_floor) latency_floor = low;
+  endfunction
+
+  // Fields 14 and 15 against the beats and frames sent ahead of the reply's header
+  function automatic void check_status_fields(logic [127:0] data);
+    logic [15:0] clipped;
+    logic [15:0] latency;
+    if (!compare_values) return;
+    clipped = data[16 * (FIELD_COMMANDS_SATURATED - 8) +: 16];
+    latency = data[16 * (FIELD_LATENCY_MAX - 8) +: 16];
+    if (clipped !== 16'(status_clipped)) begin
+      fail($sformatf("STATUS commands_saturated %0d, expected %0d from the command beats ahead of the reply", clipped,
+                     16'(status_clipped)));
+    end
+    if ($isunknown(latency) || latency < status_floor || latency > status_ceiling) begin
+      fail($sformatf("STATUS latency_max %0d, expected %0d to %0d from the frames sent", latency, status_floor,
+                     status_ceiling));
+    end
+  endfunction
+
   // Output beats, checked for protocol and against the expected streams
   function automatic void take_output(logic [129:0] beat, real when);
     logic [1:0]   kind;
@@ -358,6 +418,7 @@
       if (frame_left != 0) fail($sformatf("frame header after %0d of 16 command beats", 16 - frame_left));
       frame_left = 16;
       compare("frame", frame_beats_seen, expect_frame, beat);
+      count_clipped();
       frame_beats_seen++;
     end else if (kind == TYPE_HEADER) begin
       if (reply_left != 0) fail($sformatf("reply header %s inside a reply with %0d beats left", show(beat), reply_left));
@@ -366,6 +427,12 @@
       reply_index = 0;
       reply_opcode = data[7:0];
       if (data[7:0] == OP_COV_READ) seen_cov_frames = data[63:32];
+      if (data[7:0] == OP_STATUS) begin
+        status_clipped = clipped_sent;
+        status_ceiling = latency_ceiling;
+        status_floor = status_floors.size() > 0 ? status_floors.pop_front() : 0;
+        if (frame_left != 0) status_inside_frames++;
+      end
       compare("reply", reply_beats_seen, expect_reply, beat);
       reply_beats_seen++;
       if (reply_left == 0) replies_seen++;
@@ -373,12 +440,14 @@
       if (frame_left == 0) fail($sformatf("command beat outside a frame: %s", show(beat)));
       else frame_left--;
       compare("frame", frame_beats_seen, expect_frame, beat);
+      count_clipped();
       frame_beats_seen++;
       if (frame_left == 0) begin
         frames_seen++;
         frame_done_times.push_back(when);
         if (frame_marks.size() > 0) begin
           frame_latency.push_back(int'($ceil((when - frame_marks.pop_front()) / core_period - 0.001)));
+          note_latency(frame_latency[frame_latency.size() - 1], frame_paced.size() > 0 ? frame_paced.pop_front() : 1'b0);
         end
       end
     end else begin
@@ -388,6 +457,7 @@
         if (reply_opcode == OP_STATUS && reply_index < 2) begin
           for (int f = 0; f < 8; f++) seen_status[8 * reply_index + f] = data[16 * f +: 16];
         end
+        if (reply_opcode == OP_STATUS && reply_index == 1) check_status_fields(data);
         reply_index++;
         reply_left--;
         if (reply_left == 0) replies_seen++;
@@ -441,6 +511,8 @@
   // Stimulus and test sequences; a class, so that its steps stay out of line
   class bench_steps;
 
+    string case_dir = "tests/cases";
+
     // Stimulus
     function bit [127:0] junk();
       return {$urandom, $urandom, $urandom, $urandom};
@@ -618,7 +690,13 @@
       expect_frame.delete();
       expect_reply.delete();
       frame_marks.delete();
+      frame_paced.delete();
       sb.flush_output();
+      expect_clipped.delete();
+      status_floors.delete();
+      clipped_sent = 0;
+      latency_ceiling = 0;
+      latency_floor = 0;
       frame_left = 0;
       reply_left = 0;
       hold_pending = 1'b0;
@@ -798,13 +876,14 @@
       int commands;
       int replies;
       longint gaps;
+      int status_beat;
       polc_scoreboard model_check;
       expected_t entry;
       logic [129:0] line;
       logic [3:0] top [$];
 
       // Read the three files
-      base = {"tests/cases/", name};
+      base = {case_dir, "/", name};
       foreach (beats_file[n]) beats_file[n] = {4'hf, 148'd0};
       foreach (cmd_file[n]) cmd_file[n] = {4'hf, 132'd0};
       foreach (reply_file[n]) reply_file[n] = {4'hf, 132'd0};
@@ -857,7 +936,16 @@
       cycle_limit = core_cycle + longint'(real'(gaps + beats) * link_period / core_period) * 2 + 200000;
       reset_start();
       for (int n = 1; n <= commands; n++) expect_frame.push_back(exact(data_beat(cmd_file[n][129:128], cmd_file[n][127:0])));
-      for (int n = 1; n <= replies; n++) expect_reply.push_back(exact(data_beat(reply_file[n][129:128], reply_file[n][127:0])));
+      status_beat = 0;
+      for (int n = 1; n <= replies; n++) begin
+        entry = exact(data_beat(reply_file[n][129:128], reply_file[n][127:0]));
+        if (reply_file[n][129:128] == TYPE_HEADER) status_beat = reply_file[n][7:0] == OP_STATUS ? 1 : 0;
+        else if (status_beat > 0) status_beat++;
+
+        // The model leaves field 15 at 0, and the bench checks it by its own rule
+        if (status_beat == 3) entry.mask[16 * (FIELD_LATENCY_MAX - 8) +: 16] = '0;
+        expect_reply.push_back(entry);
+      end
       for (int n = 1; n <= beats; n++) offer(data_beat(beats_file[n][129:128], beats_file[n][127:0]), int'(beats_file[n][147:132]));
       wait_output_idle(400000);
       wait_core(2000);
@@ -869,6 +957,9 @@
       string names [$];
       int start;
       use_scoreboard = 1'b0;
+
+      // Sign-off runs the bench from the project's root, so a patched copy names its own vectors
+      if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
       if (!$value$plusargs("cases=%s", list) && !$value$plusargs("case=%s", list)) begin
         list = "basic,saturation,config,covariance,rewrite";
       end
@@ -1365,6 +1456,216 @@
       reset_then_status();
     endtask
 
+    // Chosen states for STATUS fields 14 and 15
+    typedef enum int {STATES_INSIDE, STATES_SOME, STATES_EDGES, STATES_ALL} states_kind_t;
+
+    int state_target [128];
+
+    function longint floor_div(longint number, longint divisor);
+      longint quotient;
+      quotient = number / divisor;
+      if (number % divisor != 0 && number < 0) quotient--;
+      return quotient;
+    endfunction
+
+    function longint ceil_div(longint number, longint divisor);
+      return -floor_div(-number, divisor);
+    endfunction
+
+    // D at 0, and in R each actuator a alone in columns 2a and 2a + 1, at 32767 and 128, so that slopes 2a and
+    // 2a + 1 set u_a to any value to within 128
+    task load_state_matrices();
+      bit [127:0] word;
+      int column;
+      note("loading D at zero and R with two columns of its own for each actuator, gain 0xFFFF");
+      offer(write_header(OP_WRITE_D, 16'd4096, 12'd0));
+      repeat (4096) offer(data_beat(TYPE_PAYLOAD, '0));
+      offer(write_header(OP_WRITE_R, 16'd4096, 12'd0));
+      for (int address = 0; address < 4096; address++) begin
+        word = '0;
+        column = (address % 1024) / 4;
+        for (int i = 0; i < 8; i++) begin
+          if (32 * (address / 1024) + 8 * (address % 4) + i == column / 2) word[16 * i +: 16] = column[0] ? 16'd128 : 16'd32767;
+        end
+        offer(data_beat(TYPE_PAYLOAD, word));
+      end
+      offer(gain_header(16'hffff));
+      offer(commit_header(1'b1, 1'b1));
+      wait_link_idle();
+    endtask
+
+    function int clipped_state(bit high);
+      return high ? 8388480 + $urandom_range(26000) : -8388737 - $urandom_range(26000);
+    endfunction
+
+    // Targets inside the range, with some, four edge or every state outside it
+    function void choose_states(states_kind_t kind);
+      int edges [8];
+      int count;
+      int a;
+      edges = '{8388479, 8388480, -8388736, -8388737, 8388479, -8388736, 8388481, -8388738};
+      foreach (state_target[n]) state_target[n] = int'($urandom_range(16000000)) - 8000000;
+      case (kind)
+        STATES_SOME: begin
+          count = $urandom_range(1, 24);
+          repeat (count) state_target[$urandom_range(127)] = clipped_state($urandom_range(1));
+        end
+        STATES_EDGES: begin
+          foreach (edges[e]) begin
+            do a = $urandom_range(127); while (state_target[a] > 8000000 || state_target[a] < -8000000);
+            state_target[a] = edges[e];
+          end
+        end
+        STATES_ALL: begin
+          foreach (state_target[n]) state_target[n] = clipped_state($urandom_range(1));
+        end
+        default: ;
+      endcase
+    endfunction
+
+    // Offer a frame at the sensor rate whose slopes take every actuator to its target from the scoreboard's state
+    function void offer_state_frame(states_kind_t kind);
+      shortint slopes [256];
+      longint leak;
+      longint shifted;
+      longint total;
+      longint coarse;
+      bit [127:0] data;
+      longint start_ps;
+      longint beat_ps;
+      int clipped;
+      choose_states(kind);
+      clipped = 0;
+      for (int a = 0; a < 128; a++) begin
+        leak = ((65536 - longint'(sb.gain_active)) * longint'(sb.state[a])) >>> 16;
+        shifted = ceil_div((longint'(state_target[a]) - leak) * 65536, longint'(sb.gain_active));
+        total = shifted * 128;
+        coarse = floor_div(total, 32767);
+        if (coarse > 32767) coarse = 32767;
+        if (coarse < -32768) coarse = -32768;
+        slopes[2 * a] = shortint'(coarse);
+        slopes[2 * a + 1] = shortint'(ceil_div(total - coarse * 32767, 128));
+        if (state_target[a] > 8388479 || state_target[a] < -8388736) clipped++;
+      end
+
+      beat_ps = longint'(32.0 * core_period * 1000.0);
+      start_ps = now_ps() + 2000;
+      offer(frame_header(new_tag()), 0, start_ps);
+      for (int b = 0; b < 32; b++) begin
+        for (int i = 0; i < 8; i++) data[16 * i +: 16] = slopes[8 * b + i];
+        offer(data_beat(TYPE_DATA, data), 0, start_ps + (b + 1) * beat_ps);
+      end
+      note($sformatf("frame %0d with %0d of 128 states outside the command range", sb.frames_completed + 1, clipped));
+    endfunction
+
+    // Offer the frame and see that the scoreboard reaches every target
+    task send_state_frame(states_kind_t kind);
+      offer_state_frame(kind);
+      wait_link_idle();
+      foreach (state_target[a]) begin
+        if (sb.state[a] != state_target[a]) fail($sformatf("actuator %0d reached state %0d, not %0d", a, sb.state[a], state_target[a]));
+      end
+    endtask
+
+    function void note_fields();
+      note($sformatf("STATUS commands_saturated %0d, latency_max %0d", seen_status[FIELD_COMMANDS_SATURATED],
+                     seen_status[FIELD_LATENCY_MAX]));
+    endfunction
+
+    // Hold the frame's last command beat on cmd_ready, optionally while the next frame's last slope beat is taken
+    task hold_last_beat(int cycles, bit second_frame, int release_duty);
+      longint stall_at;
+      wait_quiet();
+      stall_at = frame_beats_seen + 16;
+      ready_stall_from = stall_at;
+      send_state_frame(STATES_SOME);
+      while (frame_beats_seen < stall_at) @(negedge clk_core);
+      wait_core(cycles);
+      if (second_frame) begin
+        send_state_frame(STATES_SOME);
+        wait_core(300);
+        if (frame_marks.size() != 2) fail($sformatf("%0d frames in flight during the stall, not 2", frame_marks.size()));
+      end
+      if (release_duty > 1) set_ready(READY_DUTY, release_duty);
+      ready_stall_from = -1;
+      wait_output_idle();
+      set_ready(READY_ALWAYS);
+      check_status("after the stall");
+      note_fields();
+    endtask
+
+    // STATUS fields 14 and 15 frame by frame, with and without backpressure on the command link
+    task test_health();
+      states_kind_t kinds [8];
+      int offsets [6];
+      int frames;
+      cycle_limit = 260000;
+      stall_limit = 80000;
+      reset_start();
+      load_state_matrices();
+
+      note("frames with and without clipped commands, STATUS after each");
+      kinds = '{STATES_INSIDE, STATES_SOME, STATES_EDGES, STATES_ALL, STATES_INSIDE, STATES_EDGES, STATES_SOME, STATES_ALL};
+      foreach (kinds[k]) begin
+        wait_quiet();
+        send_state_frame(kinds[k]);
+        check_status($sformatf("after frame %0d", sb.frames_completed));
+        note_fields();
+      end
+
+      // The scoreboard counts the whole frame at the STATUS packet, so the ports judge fields 0 and 14 here
+      note("STATUS replies between a frame's command beats");
+      offsets = '{38, 52, 65, 79, 90, 99};
+      foreach (offsets[k]) begin
+        wait_quiet();
+        offer_state_frame(k[0] ? STATES_ALL : STATES_SOME);
+        wait_link_idle();
+        wait_presented(OP_FRAME);
+        wait_core(offsets[k]);
+        sb.status_mask[FIELD_FRAMES_DONE] = 1'b0;
+        sb.status_mask[FIELD_COMMANDS_SATURATED] = 1'b0;
+        offer(header(OP_STATUS));
+        wait_output_idle();
+        sb.status_mask = '1;
+        note_fields();
+      end
+      note($sformatf("%0d of %0d STATUS replies went out inside a frame", status_inside_frames, $size(offsets)));
+      if (status_inside_frames == 0) fail("no STATUS reply went out between command beats");
+      check_status("after the replies inside frames");
+
+      note("random cmd_ready, low half the time");
+      set_ready(READY_RANDOM, 50);
+      for (int k = 0; k < 4; k++) begin
+        wait_quiet();
+        send_state_frame(k[0] ? STATES_EDGES : STATES_SOME);
+        check_status($sformatf("after frame %0d", sb.frames_completed));
+        note_fields();
+      end
+      set_ready(READY_ALWAYS);
+
+      // Field 14 wraps after 512 such frames, which take longer than the run list allows
+      if ($value$plusargs("clip_frames=%d", frames)) begin
+        cycle_limit += frames * 2200;
+        note($sformatf("%0d frames back to back with every command clipped", frames));
+        repeat (frames) begin
+          offer(frame_header(new_tag()));
+          repeat (32) offer(data_beat(TYPE_DATA, {8{16'h7fff}}));
+        end
+        check_status("after the frames of clipped commands");
+        note_fields();
+      end
+
+      // The first frame's latency is the larger at a full release, the second's at a slow one
+      note("two frames in flight, released at once");
+      hold_last_beat(1300, 1'b1, 1);
+      note("two frames in flight, released one beat in 256 cycles");
+      hold_last_beat(1300, 1'b1, 256);
+      note("a frame's last command beat held for 66,000 cycles");
+      hold_last_beat(66000, 1'b0, 1);
+      if (seen_status[FIELD_LATENCY_MAX] != 16'hffff) fail("latency_max did not saturate at 65,535");
+      reset_then_status();
+    endtask
+
     // Four-state check that control outputs are known after reset
     task test_xcheck();
       longint frames_before;
@@ -1402,6 +1703,7 @@
       "rules": steps.test_rules();
       "replies": steps.test_replies();
       "xcheck": steps.test_xcheck();
+      "health": steps.test_health();
       default: fail($sformatf("unknown +test=%s", test_name));
     endcase
     steps.finish_checks();
diff -ruN a/tb/polc_tb_pkg.sv b/tb/polc_tb_pkg.sv
--- a/tb/polc_tb_pkg.sv
+++ b/tb/polc_tb_pkg.sv
@@ -33,6 +33,8 @@
   localparam int FIELD_GAIN_STAGED       = 11;
   localparam int FIELD_FLAGS             = 12;
   localparam int FIELD_COV_FRAMES        = 13;
+  localparam int FIELD_COMMANDS_SATURATED = 14;
+  localparam int FIELD_LATENCY_MAX        = 15;
 
   localparam int COV_PAYLOAD_BEATS = 2048;
 
@@ -142,6 +144,7 @@
     bit        cov_exact;
 
     bit [15:0] counter [10];
+    bit [15:0] commands_saturated;
     bit [15:0] status_mask;
 
     bit [7:0]  opcode;
@@ -158,6 +161,9 @@
     expected_t frame_out [$];
     expected_t reply_out [$];
 
+    // Commands clipped in each beat of frame_out
+    int clipped_out [$];
+
     function new();
       foreach (d_matrix[i, j]) d_matrix[i][j] = 0;
       foreach (r_matrix[b, i, j]) r_matrix[b][i][j] = 0;
@@ -181,6 +187,7 @@
       cov_run = 0;
       cov_clear();
       foreach (counter[f]) counter[f] = 0;
+      commands_saturated = 0;
       status_mask = '1;
       opcode = 0;
       remaining = 0;
@@ -200,6 +207,7 @@
     function void flush_output();
       frame_out.delete();
       reply_out.delete();
+      clipped_out.delete();
     endfunction
 
     // Cut the frame or packet in progress
@@ -345,6 +353,9 @@
       longint sum;
       longint leak;
       longint drive;
+      longint rounded;
+      bit clipped [128];
+      int beat_clipped;
       bit [127:0] data;
       bit [127:0] fields;
       bit [15:0] gain;
@@ -362,7 +373,9 @@
         leak = ((65536 - longint'(gain)) * longint'(state[a])) >>> 16;
         drive = (longint'(gain) * (sum >>> 7)) >>> 16;
         state[a] = int'(saturate(leak + drive, 32));
-        command[a] = shortint'(saturate((longint'(state[a]) + 128) >>> 8, 16));
+        rounded = (longint'(state[a]) + 128) >>> 8;
+        command[a] = shortint'(saturate(rounded, 16));
+        clipped[a] = rounded != longint'(command[a]);
       end
 
       for (int i = 0; i < 256; i++) begin
@@ -378,11 +391,16 @@
       fields = '0;
       fields[63:32] = frames_completed;
       frame_out.push_back(exact(frame_header(tag, fields)));
+      clipped_out.push_back(0);
       for (int b = 0; b < 16; b++) begin
+        beat_clipped = 0;
         for (int i = 0; i < 8; i++) begin
           data[16 * i +: 16] = command[8 * b + i];
+          if (clipped[8 * b + i]) beat_clipped++;
         end
         frame_out.push_back(exact(data_beat(TYPE_DATA, data)));
+        clipped_out.push_back(beat_clipped);
+        commands_saturated += 16'(beat_clipped);
       end
 
       if (cov_run) accumulate();
@@ -423,7 +441,8 @@
         FIELD_GAIN_STAGED: return gain_staged;
         FIELD_FLAGS: return {14'd0, cov_run, bank_active};
         FIELD_COV_FRAMES: return cov_frames[15:0];
-        14, 15: return 16'd0;
+        FIELD_COMMANDS_SATURATED: return commands_saturated;
+        FIELD_LATENCY_MAX: return 16'd0;
         default: return counter[number];
       endcase
     endfunction
@@ -437,9 +456,10 @@
       for (int half = 0; half < 2; half++) begin
         entry.mask = '0;
         entry.mask[129:128] = 2'b11;
+        // Leave field 15 to the bench, which checks it against the latencies that it measures
         for (int f = 0; f < 8; f++) begin
           entry.beat.data[16 * f +: 16] = field(8 * half + f);
-          if (status_mask[8 * half + f]) entry.mask[16 * f +: 16] = '1;
+          if (status_mask[8 * half + f] && 8 * half + f != FIELD_LATENCY_MAX) entry.mask[16 * f +: 16] = '1;
         end
         entry.beat.kind = TYPE_PAYLOAD;
         reply_out.push_back(entry);
