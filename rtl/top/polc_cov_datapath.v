// Covariance lanes and word registers
module polc_cov_datapath (
  input          clk,
  input          reset,
  input          test_enable,
  input  [255:0] snapshot_data,
  input  [1:0]   quad_select,
  input          pair_from_memory,
  input          row_load,
  input          row_from_quad,
  input          next_row_load,
  input  [1:0]   next_row_select,
  input  [255:0] memory_data_0,
  input  [255:0] memory_data_1,
  input  [255:0] memory_data_2,
  input  [255:0] memory_data_3,
  input  [1:0]   memory_select,
  input          old_load,
  input          old_half,
  input          new_low_load,
  input          new_high_load,
  input          new_from_sum,
  input          new_from_memory,
  input          payload_slot,
  input          payload_half,
  output [255:0] write_data,
  output [127:0] payload
);

  // Operand registers

  reg [31:0] pair;
  reg [31:0] quad_high;
  reg [15:0] row;
  reg [15:0] next_row;

  wire [63:0] quad;

  // Pick four slopes of the snapshot word
  assign quad = snapshot_data[64*quad_select +: 64];

  // Feed the low pair now and the high pair next cycle
  always @(posedge clk) begin
    quad_high <= quad[63:32];
    pair      <= pair_from_memory ? quad[31:0] : quad_high;
  end

  always @(posedge clk) begin
    if (next_row_load) begin
      next_row <= quad[16*next_row_select +: 16];
    end
  end

  always @(posedge clk) begin
    if (row_load) begin
      row <= row_from_quad ? quad[15:0] : next_row;
    end
  end

  // Multiply

  reg signed [31:0] product_0;
  reg signed [31:0] product_1;

  always @(posedge clk) begin
    product_0 <= $signed(row) * $signed(pair[15:0]);
    product_1 <= $signed(row) * $signed(pair[31:16]);
  end

  // Read word

  reg  [255:0] memory_word;
  reg  [255:0] old_word;
  wire         old_clk;

  always @(*) begin
    case (memory_select)
      2'd0:    memory_word = memory_data_0;
      2'd1:    memory_word = memory_data_1;
      2'd2:    memory_word = memory_data_2;
      default: memory_word = memory_data_3;
    endcase
  end

  polc_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (old_clk)
  );

  always @(posedge old_clk) begin
    old_word <= memory_word;
  end

  // Accumulate

  wire [127:0] old_pair;
  wire [63:0]  sum_0;
  wire [63:0]  sum_1;

  assign old_pair = old_half ? old_word[255:128] : old_word[127:0];

  assign sum_0 = old_pair[63:0]   + {{32{product_0[31]}}, product_0};
  assign sum_1 = old_pair[127:64] + {{32{product_1[31]}}, product_1};

  // Write word

  reg  [127:0] new_low_inverted;
  reg  [127:0] new_high_inverted;
  wire [127:0] new_low;
  wire [127:0] new_high;
  wire [127:0] low_next;
  wire [127:0] high_next;
  wire         new_low_clk;
  wire         new_high_clk;

  // Load zero when neither source is selected
  assign low_next  = ({128{new_from_sum}} & {sum_1, sum_0}) | ({128{new_from_memory}} & memory_word[127:0]);
  assign high_next = ({128{new_from_sum}} & {sum_1, sum_0}) | ({128{new_from_memory}} & memory_word[255:128]);

  polc_clock_gate u_new_low_gate (
    .clk         (clk),
    .enable      (new_low_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (new_low_clk)
  );

  polc_clock_gate u_new_high_gate (
    .clk         (clk),
    .enable      (new_high_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (new_high_clk)
  );

  // Hold the write word inverted, so that the inverting flip-flop output drives the memories directly
  always @(posedge new_low_clk) begin
    new_low_inverted <= ~low_next;
  end

  always @(posedge new_high_clk) begin
    new_high_inverted <= ~high_next;
  end

  assign new_low  = ~new_low_inverted;
  assign new_high = ~new_high_inverted;

  assign write_data = {new_high, new_low};

  // Select the reply beat
  assign payload = payload_slot ? (payload_half ? new_high : new_low)
                                : (payload_half ? old_word[255:128] : old_word[127:0]);

endmodule
