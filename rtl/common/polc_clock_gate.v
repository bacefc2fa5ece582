// Integrated clock gate
module polc_clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  test_enable,
  output gated_clk
);

  // Open the gate during reset so that the gated registers see it
  wire gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_macro (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
