diff -ruN a/rtl/top/polc_command_output.v b/rtl/top/polc_command_output.v
--- a/rtl/top/polc_command_output.v
+++ b/rtl/top/polc_command_output.v
@@ -19,7 +19,7 @@
 
   // STATUS reply
   input              status_pending,
-  input      [223:0] status_fields,
+  input      [255:0] status_fields,
   output             status_sent,
 
   // Covariance reply
@@ -102,7 +102,7 @@
     endcase
   end
 
-  reg [223:0] snapshot;
+  reg [255:0] snapshot;
   reg [1:0]   stage_type;
   reg [127:0] stage_data;
   reg         stage_last;
@@ -132,7 +132,7 @@
         end
         default: begin
           stage_type = TYPE_PAYLOAD;
-          stage_data = {32'd0, snapshot[223:128]};
+          stage_data = snapshot[255:128];
         end
       endcase
     end else begin
diff -ruN a/rtl/top/polc_integrator.v b/rtl/top/polc_integrator.v
--- a/rtl/top/polc_integrator.v
+++ b/rtl/top/polc_integrator.v
@@ -25,7 +25,10 @@
 
   // Broadcast of the commands in a prediction pass
   output             command_valid,
-  output     [15:0]  command_data
+  output     [15:0]  command_data,
+
+  // Commands clipped to 16 bits in the command beats
+  output reg [15:0]  commands_saturated
 );
 
   // Cycles from a ctl_drain register to sum_valid at the partition's output
@@ -275,8 +278,15 @@
     .command        (command_pair[31:16])
   );
 
+  // A command clips exactly when its state lies outside -2^23 - 128 to 2^23 - 129, so judge it from the state
+  wire [1:0] pair_clipped;
+
+  assign pair_clipped[0] = ($signed(next_states[31:0]) > 32'sd8388479) || ($signed(next_states[31:0]) < -32'sd8388736);
+  assign pair_clipped[1] = ($signed(next_states[63:32]) > 32'sd8388479) || ($signed(next_states[63:32]) < -32'sd8388736);
+
   // Assemble four command pairs into a beat
   wire [95:0] assembly;
+  wire [5:0]  assembly_clipped;
 
   genvar slice;
 
@@ -284,6 +294,7 @@
     for (slice = 0; slice < 3; slice = slice + 1) begin : g_assembly
       wire       slice_clk;
       reg [31:0] slice_pair;
+      reg [1:0]  slice_clipped;
 
       polc_clock_gate u_slice_gate (
         .clk         (clk),
@@ -295,9 +306,11 @@
 
       always @(posedge slice_clk) begin
         slice_pair <= command_pair;
+        slice_clipped <= pair_clipped;
       end
 
       assign assembly[32*slice +: 32] = slice_pair;
+      assign assembly_clipped[2*slice +: 2] = slice_clipped;
     end
   endgenerate
 
@@ -313,6 +326,23 @@
     end
   end
 
+  // Count the clipped commands of each beat as it leaves, so that a STATUS reply counts the beats ahead of it
+  wire [7:0] beat_clipped;
+  wire [3:0] beat_clipped_count;
+
+  assign beat_clipped = {pair_clipped, assembly_clipped};
+  assign beat_clipped_count = {3'd0, beat_clipped[0]} + {3'd0, beat_clipped[1]} + {3'd0, beat_clipped[2]}
+                            + {3'd0, beat_clipped[3]} + {3'd0, beat_clipped[4]} + {3'd0, beat_clipped[5]}
+                            + {3'd0, beat_clipped[6]} + {3'd0, beat_clipped[7]};
+
+  always @(posedge clk) begin
+    if (reset) begin
+      commands_saturated <= 16'd0;
+    end else if (beat_valid) begin
+      commands_saturated <= commands_saturated + {12'd0, beat_clipped_count};
+    end
+  end
+
   // Broadcast the low command of the pair, then the high one
   assign command_valid = update_broadcast || late_broadcast;
   assign command_data = update_broadcast ? command_pair[15:0] : command_pair[31:16];
diff -ruN a/rtl/top/polc_latency_monitor.v b/rtl/top/polc_latency_monitor.v
--- a/rtl/top/polc_latency_monitor.v
+++ b/rtl/top/polc_latency_monitor.v
@@ -0,0 +1,59 @@
+// Frame latency monitor
+module polc_latency_monitor (
+  input             clk,
+  input             reset,
+  input             frame_complete,
+  input             frame_sent,
+  output reg [15:0] latency_max
+);
+
+  // Ages of the frames between their last slope beat and their last command beat, oldest first.
+  // A second frame can complete while the first one's last command beat waits on cmd_ready, and a
+  // third cannot, since its final step needs the output queue that the first still holds.
+  reg [1:0]  in_flight;
+  reg [15:0] oldest_age;
+  reg [15:0] newest_age;
+
+  wire        leaving;
+  wire        entering;
+  wire [15:0] oldest_older;
+  wire [15:0] newest_older;
+
+  assign leaving = frame_sent && (in_flight != 2'd0);
+  assign entering = frame_complete && ((in_flight != 2'd2) || leaving);
+  assign oldest_older = (oldest_age == 16'hffff) ? oldest_age : oldest_age + 16'd1;
+  assign newest_older = (newest_age == 16'hffff) ? newest_age : newest_age + 16'd1;
+
+  // Age both slots, move the second frame up as the first leaves, and start a new frame at 1
+  always @(posedge clk) begin
+    if (reset) begin
+      in_flight <= 2'd0;
+      oldest_age <= 16'd0;
+      newest_age <= 16'd0;
+    end else begin
+      in_flight <= in_flight + {1'b0, entering} - {1'b0, leaving};
+      if (entering && (in_flight - {1'b0, leaving} == 2'd0)) begin
+        oldest_age <= 16'd1;
+      end else if (leaving) begin
+        oldest_age <= newest_older;
+      end else begin
+        oldest_age <= oldest_older;
+      end
+      if (entering && (in_flight - {1'b0, leaving} == 2'd1)) begin
+        newest_age <= 16'd1;
+      end else begin
+        newest_age <= newest_older;
+      end
+    end
+  end
+
+  // Keep the largest age of a frame as its last command beat is sent
+  always @(posedge clk) begin
+    if (reset) begin
+      latency_max <= 16'd0;
+    end else if (leaving && (oldest_age > latency_max)) begin
+      latency_max <= oldest_age;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/polc_packet_decoder.v b/rtl/top/polc_packet_decoder.v
--- a/rtl/top/polc_packet_decoder.v
+++ b/rtl/top/polc_packet_decoder.v
@@ -52,7 +52,9 @@
   output reg         status_pending,
   input              status_sent,
   input              frame_sent,
-  output     [223:0] status_fields
+  input      [15:0]  commands_saturated,
+  input      [15:0]  latency_max,
+  output     [255:0] status_fields
 );
 
   localparam TYPE_SLOPE   = 2'd0;
@@ -501,8 +503,10 @@
     .count     (status_dropped)
   );
 
-  // Fields 0 to 13 of the STATUS reply
+  // Fields of the STATUS reply
   assign status_fields = {
+    latency_max,
+    commands_saturated,
     frames_accumulated[15:0],
     {14'd0, run_flag, active_bank},
     gain_staged,
diff -ruN a/rtl/top/polc_top.v b/rtl/top/polc_top.v
--- a/rtl/top/polc_top.v
+++ b/rtl/top/polc_top.v
@@ -110,7 +110,9 @@
   wire         status_pending;
   wire         status_sent;
   wire         frame_sent;
-  wire [223:0] status_fields;
+  wire [255:0] status_fields;
+  wire [15:0]  commands_saturated;
+  wire [15:0]  latency_max;
 
   polc_packet_decoder u_packet_decoder (
     .clk                (clk_core),
@@ -151,9 +153,20 @@
     .status_pending     (status_pending),
     .status_sent        (status_sent),
     .frame_sent         (frame_sent),
+    .commands_saturated (commands_saturated),
+    .latency_max        (latency_max),
     .status_fields      (status_fields)
   );
 
+  // Frame latency for the STATUS reply
+  polc_latency_monitor u_latency_monitor (
+    .clk            (clk_core),
+    .reset          (core_reset),
+    .frame_complete (frame_complete),
+    .frame_sent     (frame_sent),
+    .latency_max    (latency_max)
+  );
+
   // Sequencer
   wire       clear_done;
   wire       cov_init_done;
@@ -262,7 +275,8 @@
     .beat_data     (command_beat_data),
     .beat_last     (command_beat_last),
     .command_valid (command_valid),
-    .command_data  (command_data)
+    .command_data  (command_data),
+    .commands_saturated (commands_saturated)
   );
 
   // Covariance engine
