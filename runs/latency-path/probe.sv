// Event probe of the latency-path study (runs/latency-path.rst). It is bound into a copy of the top-level bench and
// prints the core edge at which each event on the latency path is sampled; study.py reads the lines.
module latency_probe;
  longint edge_number = 0;

  always @(posedge polc_tb.clk_core) begin
    edge_number <= edge_number + 1;
    if (polc_tb.dut.u_packet_decoder.take_slope)
      $display("EV %0d %0.3f take_slope beat=%0d", edge_number, $realtime, polc_tb.dut.u_packet_decoder.slope_beat);
    if (polc_tb.dut.u_packet_decoder.take_header)
      $display("EV %0d %0.3f take_header op=%0d", edge_number, $realtime, polc_tb.dut.u_packet_decoder.opcode);
    if (polc_tb.dut.pol_valid != 4'd0)
      $display("EV %0d %0.3f pol_valid", edge_number, $realtime);
    if (polc_tb.dut.u_pol_gather.send_slope)
      $display("EV %0d %0.3f send_slope idx=%0d", edge_number, $realtime, polc_tb.dut.u_pol_gather.slope_index);
    if (polc_tb.dut.u_partition_3.u_control.issue && polc_tb.dut.u_partition_3.u_control.pass_r)
      if (polc_tb.dut.u_partition_3.u_control.issue_count >= 10'd992)
        $display("EV %0d %0.3f issue %0d", edge_number, $realtime, polc_tb.dut.u_partition_3.u_control.issue_count);
    if (polc_tb.dut.rpass_done != 4'd0)
      $display("EV %0d %0.3f rpass_done", edge_number, $realtime);
    if (polc_tb.dut.final_start)
      $display("EV %0d %0.3f final_start", edge_number, $realtime);
    if (polc_tb.dut.ctl_drain != 4'd0)
      $display("EV %0d %0.3f ctl_drain pair=%0d", edge_number, $realtime, polc_tb.dut.u_integrator.pair);
    if (polc_tb.dut.sum_valid != 4'd0)
      $display("EV %0d %0.3f sum_valid", edge_number, $realtime);
    if (polc_tb.dut.command_beat_valid)
      $display("EV %0d %0.3f command_beat last=%0d", edge_number, $realtime, polc_tb.dut.command_beat_last);
    if (polc_tb.dut.frame_abandon)
      $display("EV %0d %0.3f frame_abandon", edge_number, $realtime);
    if (polc_tb.cmd_valid && polc_tb.cmd_ready)
      $display("EV %0d %0.3f cmd_xfer type=%0d", edge_number, $realtime, polc_tb.cmd_type);
  end

  always @(posedge polc_tb.clk_link) begin
    if (polc_tb.dut.u_link_receiver.accept)
      $display("EL %0.3f link_accept type=%0d", $realtime, polc_tb.link_type);
  end
endmodule

bind polc_tb latency_probe u_latency_probe();
