// State update datapath
module polc_update_datapath (
  input             clk,
  input             reset,
  input             scan_en,
  input             product_enable,
  input             update_enable,
  input             repeat_command,
  input             gain_load,
  input      [15:0] gain_active,
  input      [39:0] sum,
  input      [31:0] state,
  output reg [31:0] next_state,
  output reg [15:0] command
);

  // Keep a copy of the frame gain in each datapath to halve the fan-out into the multipliers
  reg [15:0] gain;

  always @(posedge clk) begin
    if (reset) begin
      gain <= 16'd0;
    end else if (gain_load) begin
      gain <= gain_active;
    end
  end

  // Split each product at bit 16 of its wide operand to fit one cycle
  wire signed [16:0] gain_signed;
  wire signed [15:0] sum_high;
  wire        [16:0] sum_low;
  wire signed [15:0] state_high;
  wire        [15:0] state_low;
  wire signed [32:0] drive_high_product;
  wire        [32:0] drive_low_product;
  wire signed [32:0] state_high_scaled;
  wire signed [32:0] leak_high_product;
  wire        [32:0] leak_low_product;

  assign gain_signed = {1'b0, gain};
  assign sum_high = sum[39:24];
  assign sum_low = sum[23:7];
  assign state_high = state[31:16];
  assign state_low = state[15:0];

  assign drive_high_product = gain_signed * sum_high;
  assign drive_low_product = gain * sum_low;

  // Form (65536 - g) x as 65536 x - g x, so that both multipliers take the 16-bit gain
  assign state_high_scaled = {state_high[15], state_high, 16'd0};
  assign leak_high_product = state_high_scaled - gain_signed * state_high;
  assign leak_low_product = {1'b0, state_low, 16'd0} - gain * state_low;

  // Product registers
  wire product_clk;

  reg [31:0] drive_high;
  reg [16:0] drive_low;
  reg [31:0] leak_high;
  reg [16:0] leak_low;

  polc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    drive_high <= drive_high_product[31:0];
    drive_low <= drive_low_product[32:16];
    leak_high <= leak_high_product[31:0];
    leak_low <= leak_low_product[32:16];
  end

  // Sum the floored terms, and the same plus the rounding constant for the command
  wire [34:0] total;
  wire [34:0] total_rounded;
  wire [32:0] state_rounded;

  assign total = {{2{drive_high[31]}}, drive_high, 1'b0}
               + {18'd0, drive_low}
               + {{3{leak_high[31]}}, leak_high}
               + {18'd0, leak_low};
  assign total_rounded = {{2{drive_high[31]}}, drive_high, 1'b0}
                       + {18'd0, drive_low}
                       + {{3{leak_high[31]}}, leak_high}
                       + {18'd0, leak_low}
                       + 35'd128;
  assign state_rounded = {state[31], state} + 33'd128;

  // Saturate the state to 32 bits and the command to 16
  wire [31:0] total_saturated;
  wire [26:0] command_wide;
  wire [15:0] command_saturated;

  assign total_saturated = (total[34:31] == 4'b0000) || (total[34:31] == 4'b1111) ? total[31:0]
                         : (total[34] ? 32'h8000_0000 : 32'h7fff_ffff);
  assign command_wide = repeat_command ? {{2{state_rounded[32]}}, state_rounded[32:8]} : total_rounded[34:8];
  assign command_saturated = (command_wide[26:15] == 12'h000) || (command_wide[26:15] == 12'hfff) ? command_wide[15:0]
                           : (command_wide[26] ? 16'h8000 : 16'h7fff);

  // Update registers
  wire update_clk;

  polc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always @(posedge update_clk) begin
    next_state <= total_saturated;
    command <= command_saturated;
  end

endmodule
