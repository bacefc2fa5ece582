// Partition pass control
module polc_partition_control (
  input           clk,
  input           reset,
  input           rpass_start,
  input           bank,
  input           ppass_start,
  input           drain,
  input           bcast_valid,
  input  [15:0]   bcast_data,
  input           word_ready,
  input  [1279:0] r_sums,
  output          read_start,
  output [1:0]    read_source,
  output          word_pop,
  output [15:0]   lane_value,
  output          lane_enable,
  output          lane_clear,
  output          lane_op_valid,
  output          lane_op_r,
  output          lane_op_first,
  output reg      capture,
  output reg [2:0] capture_round,
  output reg      sum_valid,
  output reg [79:0] sum_data,
  output reg      rpass_done
);

  wire start;

  assign start = rpass_start || ppass_start;
  assign read_start = start;
  assign read_source = ppass_start ? 2'd0 : {bank, !bank};

  // Broadcast queue, ahead of the lanes
  reg [15:0] queue [0:7];
  reg [2:0]  queue_write;
  reg [2:0]  queue_read;
  reg [3:0]  queue_count;

  wire queue_empty;

  assign queue_empty = (queue_count == 4'd0);

  // Pass state
  reg        pass_r;
  reg        pass_p;
  reg [9:0]  issue_count;
  reg [15:0] slope_value;

  wire need_value;
  wire value_ready;
  wire issue;
  wire take_value;
  wire bypass;
  wire push;
  wire pull;
  wire [15:0] new_value;

  assign need_value = pass_p || (pass_r && (issue_count[1:0] == 2'd0));
  assign value_ready = !queue_empty || bcast_valid;
  assign issue = (pass_r || pass_p) && !start && word_ready && (!need_value || value_ready);
  assign take_value = issue && need_value;
  assign bypass = take_value && queue_empty;
  assign pull = take_value && !queue_empty;
  assign push = bcast_valid && !bypass;
  assign new_value = queue_empty ? bcast_data : queue[queue_read];

  assign word_pop = issue;
  assign lane_value = need_value ? new_value : slope_value;

  always @(posedge clk) begin
    if (push) begin
      queue[start ? 3'd0 : queue_write] <= bcast_data;
    end
  end

  // Flush the queue on a pass start, keeping a value that arrives with the start
  always @(posedge clk) begin
    if (reset) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else if (start) begin
      queue_write <= {2'd0, push};
      queue_read <= 3'd0;
      queue_count <= {3'd0, push};
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pull) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, push} - {3'd0, pull};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pass_r <= 1'b0;
      pass_p <= 1'b0;
      issue_count <= 10'd0;
    end else if (start) begin
      pass_r <= rpass_start;
      pass_p <= ppass_start && !rpass_start;
      issue_count <= 10'd0;
    end else if (issue) begin
      issue_count <= issue_count + 10'd1;
      if (issue_count == 10'd1023) begin
        pass_r <= 1'b0;
        pass_p <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (take_value) begin
      slope_value <= new_value;
    end
  end

  // Operation flags through the operand and product stages
  reg       op_valid_1;
  reg       op_valid_2;
  reg       op_r_1;
  reg       op_r_2;
  reg       op_first_1;
  reg       op_last_1;
  reg       op_last_2;
  reg [2:0] op_round_1;
  reg [2:0] op_round_2;

  always @(posedge clk) begin
    if (reset || start) begin
      op_valid_1 <= 1'b0;
      op_valid_2 <= 1'b0;
    end else begin
      op_valid_1 <= issue;
      op_valid_2 <= op_valid_1;
    end
  end

  always @(posedge clk) begin
    op_r_1 <= pass_r;
    op_r_2 <= op_r_1;
    op_first_1 <= (issue_count[6:0] == 7'd0);
    op_round_1 <= issue_count[9:7];
    op_round_2 <= op_round_1;
    op_last_1 <= pass_r ? (issue_count == 10'd1023) : (issue_count[6:0] == 7'd127);
    op_last_2 <= op_last_1;
  end

  // Clear the R sums two cycles after the start, in step with the operation flags
  reg clear_1;
  reg clear_2;

  always @(posedge clk) begin
    if (reset) begin
      clear_1 <= 1'b0;
      clear_2 <= 1'b0;
    end else begin
      clear_1 <= rpass_start;
      clear_2 <= clear_1;
    end
  end

  assign lane_clear = clear_1;
  assign lane_op_valid = op_valid_1;
  assign lane_op_r = op_r_1;
  assign lane_op_first = op_first_1;
  assign lane_enable = issue || op_valid_1 || op_valid_2 || clear_1 || clear_2;

  // Pass completion
  always @(posedge clk) begin
    if (reset) begin
      rpass_done <= 1'b0;
      capture <= 1'b0;
    end else begin
      rpass_done <= op_valid_2 && op_r_2 && op_last_2;
      capture <= op_valid_2 && !op_r_2 && op_last_2;
    end
  end

  always @(posedge clk) begin
    capture_round <= op_round_2;
  end

  // Drain pairs in actuator order, pair n from lanes 2(n mod 4) and 2(n mod 4)+1 of group n/4
  reg [3:0] drain_pair;

  wire [10:0] drain_low;
  wire [10:0] drain_high;

  assign drain_low = 11'd320 * drain_pair[1:0] + 11'd40 * drain_pair[3:2];
  assign drain_high = drain_low + 11'd160;

  always @(posedge clk) begin
    if (reset || rpass_start) begin
      drain_pair <= 4'd0;
    end else if (drain) begin
      drain_pair <= drain_pair + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_data <= 80'd0;
    end else begin
      sum_valid <= drain;
      if (drain) begin
        sum_data <= {r_sums[drain_high +: 40], r_sums[drain_low +: 40]};
      end
    end
  end

endmodule
