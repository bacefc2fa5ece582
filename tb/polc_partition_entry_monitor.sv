// Partition entry monitor
// Bound into every partition by make bench. Sign-off's bench sees the top's ports only, so it leaves this out.
module polc_partition_entry_monitor (
  input clk_core,
  input rst_core_n,
  input down_valid,
  input bcast_valid,
  input ctl_rpass_start,
  input ctl_ppass_start,
  input ctl_drain
);

  // Stop on a transfer that the partition would drop once its reset has begun: at an edge after one that sampled
  // rst_core_n low, which takes in the first edge after it rises. A transfer at the edge where the reset begins is
  // cut by that reset like everything else in flight, so it passes.
  logic reset_sampled = 1'b0;

  always @(posedge clk_core) begin
    if (reset_sampled && ({down_valid, bcast_valid, ctl_rpass_start, ctl_ppass_start, ctl_drain} & 5'b11111) != 5'b00000) begin
      $fatal(1, "ERROR %m: transfer offered %s its reset (down, bcast, R pass start, prediction pass start, drain: %b)",
             rst_core_n === 1'b1 ? "at the first edge after" : "during",
             {down_valid, bcast_valid, ctl_rpass_start, ctl_ppass_start, ctl_drain});
    end
    reset_sampled <= rst_core_n !== 1'b1;
  end

endmodule

bind polc_partition polc_partition_entry_monitor u_entry_monitor (
  .clk_core        (clk_core),
  .rst_core_n      (rst_core_n),
  .down_valid      (down_valid),
  .bcast_valid     (bcast_valid),
  .ctl_rpass_start (ctl_rpass_start),
  .ctl_ppass_start (ctl_ppass_start),
  .ctl_drain       (ctl_drain)
);
