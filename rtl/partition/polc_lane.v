// Multiply-accumulate lane
module polc_lane (
  input          clk,
  input          reset,
  input          scan_en,
  input          enable,
  input  [15:0]  coefficient,
  input  [15:0]  value,
  input          clear,
  input          op_valid,
  input          op_r,
  input          op_first,
  output [159:0] r_sums,
  output [39:0]  p_sum
);

  wire gated_clk;

  polc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Operand and product stages
  reg signed [15:0] coefficient_q;
  reg signed [15:0] value_q;
  reg signed [31:0] product;

  always @(posedge gated_clk) begin
    coefficient_q <= coefficient;
    value_q <= value;
    product <= coefficient_q * value_q;
  end

  // Accumulate controls, registered in the lane to keep their fan-out local
  reg clear_q;
  reg r_accumulate;
  reg p_accumulate;
  reg p_first;

  always @(posedge gated_clk) begin
    if (reset) begin
      clear_q <= 1'b0;
      r_accumulate <= 1'b0;
      p_accumulate <= 1'b0;
      p_first <= 1'b0;
    end else begin
      clear_q <= clear;
      r_accumulate <= op_valid && op_r;
      p_accumulate <= op_valid && !op_r;
      p_first <= op_first;
    end
  end

  wire [39:0] product_wide;

  assign product_wide = {{8{product[31]}}, product};

  // Rotate the four R sums so that r_sum_0 always holds the group being added
  reg [39:0] r_sum_0;
  reg [39:0] r_sum_1;
  reg [39:0] r_sum_2;
  reg [39:0] r_sum_3;

  always @(posedge gated_clk) begin
    if (reset || clear_q) begin
      r_sum_0 <= 40'd0;
      r_sum_1 <= 40'd0;
      r_sum_2 <= 40'd0;
      r_sum_3 <= 40'd0;
    end else if (r_accumulate) begin
      r_sum_0 <= r_sum_1;
      r_sum_1 <= r_sum_2;
      r_sum_2 <= r_sum_3;
      r_sum_3 <= r_sum_0 + product_wide;
    end
  end

  // Prediction sum, restarted by the first command of a round
  reg [39:0] p_sum_q;

  always @(posedge gated_clk) begin
    if (p_accumulate) begin
      if (p_first) begin
        p_sum_q <= product_wide;
      end else begin
        p_sum_q <= p_sum_q + product_wide;
      end
    end
  end

  assign r_sums = {r_sum_3, r_sum_2, r_sum_1, r_sum_0};
  assign p_sum = p_sum_q;

endmodule
