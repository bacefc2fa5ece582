// Reset synchronizer
module polc_reset_sync (
  input  clk,
  input  reset_in_n,
  output reset_out_n
);

  // Sample the raw reset like data, because the kit's flops have no asynchronous reset
  reg stage_1;
  reg stage_2;

  always @(posedge clk) begin
    stage_1 <= reset_in_n;
    stage_2 <= stage_1;
  end

  assign reset_out_n = stage_2;

endmodule
