// Reconstruction partition
module polc_partition (
  input          clk_core,
  input          rst_core_n,
  input          down_valid,
  input  [1:0]   down_kind,
  input  [9:0]   down_addr,
  input  [127:0] down_data,
  input          bcast_valid,
  input  [15:0]  bcast_data,
  input          ctl_rpass_start,
  input          ctl_bank,
  input          ctl_ppass_start,
  input          ctl_drain,
  output         pol_valid,
  output [15:0]  pol_data,
  output         sum_valid,
  output [79:0]  sum_data,
  output         rpass_done,
  output         ppass_done,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  localparam LANES = 8;

  // Input registers at the partition edge
  reg         reset;
  reg         down_valid_q;
  reg [1:0]   down_kind_q;
  reg [9:0]   down_addr_q;
  reg [127:0] down_data_q;
  reg         bcast_valid_q;
  reg [15:0]  bcast_data_q;
  reg         rpass_start_q;
  reg         bank_q;
  reg         ppass_start_q;
  reg         drain_q;

  always @(posedge clk_core) begin
    reset <= !rst_core_n;
  end

  always @(posedge clk_core) begin
    if (reset) begin
      down_valid_q <= 1'b0;
      bcast_valid_q <= 1'b0;
      rpass_start_q <= 1'b0;
      bank_q <= 1'b0;
      ppass_start_q <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      down_valid_q <= down_valid;
      bcast_valid_q <= bcast_valid;
      rpass_start_q <= ctl_rpass_start;
      bank_q <= ctl_bank;
      ppass_start_q <= ctl_ppass_start;
      drain_q <= ctl_drain;
    end
  end

  // Hold the down-bus beat, because a residual beat may wait behind the previous one
  always @(posedge clk_core) begin
    if (down_valid) begin
      down_kind_q <= down_kind;
      down_addr_q <= down_addr;
      down_data_q <= down_data;
    end
  end

  always @(posedge clk_core) begin
    bcast_data_q <= bcast_data;
  end

  // Units
  wire                 read_start;
  wire [1:0]           read_source;
  wire                 word_pop;
  wire                 word_ready;
  wire [127:0]         word;
  wire [15:0]          lane_value;
  wire                 lane_enable;
  wire                 lane_clear;
  wire                 lane_op_valid;
  wire                 lane_op_r;
  wire                 lane_op_first;
  wire                 capture;
  wire [2:0]           capture_round;
  wire [LANES*160-1:0] r_sums;
  wire [LANES*28-1:0]  predictions;
  wire                 residual_valid;

  assign residual_valid = down_valid_q && (down_kind_q == 2'd0);

  polc_partition_control u_control (
    .clk               (clk_core),
    .reset             (reset),
    .rpass_start       (rpass_start_q),
    .bank              (bank_q),
    .ppass_start       (ppass_start_q),
    .drain             (drain_q),
    .bcast_valid       (bcast_valid_q),
    .bcast_data        (bcast_data_q),
    .word_ready        (word_ready),
    .r_sums            (r_sums),
    .read_start        (read_start),
    .read_source       (read_source),
    .word_pop          (word_pop),
    .lane_value        (lane_value),
    .lane_enable       (lane_enable),
    .lane_clear        (lane_clear),
    .lane_op_valid     (lane_op_valid),
    .lane_op_r         (lane_op_r),
    .lane_op_first     (lane_op_first),
    .capture           (capture),
    .capture_round     (capture_round),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .rpass_done        (rpass_done)
  );

  polc_coef_read u_coef_read (
    .clk         (clk_core),
    .reset       (reset),
    .start       (read_start),
    .source      (read_source),
    .pop         (word_pop),
    .write_valid (down_valid_q),
    .write_kind  (down_kind_q),
    .write_addr  (down_addr_q),
    .write_data  (down_data_q),
    .word_ready  (word_ready),
    .word        (word)
  );

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [39:0] p_sum;

      polc_lane u_lane (
        .clk          (clk_core),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (lane_enable),
        .coefficient  (word[16*lane +: 16]),
        .value        (lane_value),
        .clear        (lane_clear),
        .op_valid     (lane_op_valid),
        .op_r         (lane_op_r),
        .op_first     (lane_op_first),
        .r_sums       (r_sums[160*lane +: 160]),
        .p_sum        (p_sum)
      );

      // Keep the prediction, sum >> 12 in 28 bits
      assign predictions[28*lane +: 28] = p_sum[39:12];
    end
  endgenerate

  polc_prediction u_prediction (
    .clk           (clk_core),
    .reset         (reset),
    .beat_valid    (residual_valid),
    .beat_index    (down_addr_q[2:0]),
    .beat_data     (down_data_q),
    .rpass_start   (rpass_start_q),
    .capture       (capture),
    .capture_round (capture_round),
    .capture_sums  (predictions),
    .pol_valid     (pol_valid),
    .pol_data      (pol_data),
    .ppass_done    (ppass_done)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
