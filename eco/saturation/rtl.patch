diff -ruN a/rtl/top/polc_integrator.v b/rtl/top/polc_integrator.v
--- a/rtl/top/polc_integrator.v
+++ b/rtl/top/polc_integrator.v
@@ -335,11 +335,16 @@
                             + {3'd0, beat_clipped[3]} + {3'd0, beat_clipped[4]} + {3'd0, beat_clipped[5]}
                             + {3'd0, beat_clipped[6]} + {3'd0, beat_clipped[7]};
 
+  // Add in 17 bits, and hold 65,535 from the beat that would take the count past it
+  wire [16:0] commands_saturated_sum;
+
+  assign commands_saturated_sum = {1'b0, commands_saturated} + {13'd0, beat_clipped_count};
+
   always @(posedge clk) begin
     if (reset) begin
       commands_saturated <= 16'd0;
     end else if (beat_valid) begin
-      commands_saturated <= commands_saturated + {12'd0, beat_clipped_count};
+      commands_saturated <= commands_saturated_sum[16] ? 16'hffff : commands_saturated_sum[15:0];
     end
   end
 
