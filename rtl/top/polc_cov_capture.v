// Covariance subset capture
module polc_cov_capture (
  input          clk,
  input          reset,
  input          test_enable,
  input          frame_start,
  input          frame_capture,
  input          slope_valid,
  input  [7:0]   slope_index,
  input  [15:0]  slope_data,
  input          frame_end,
  input          frame_abort,
  input          subset_write,
  input  [1:0]   subset_beat,
  input  [127:0] subset_data,
  input          subset_commit,
  input  [1:0]   word_select,
  output         snapshot_end,
  output         snapshot_captured,
  output [255:0] word_data
);

  // Input register

  reg        start_q;
  reg        capture_q;
  reg        end_q;
  reg        abort_q;
  reg        slope_valid_q;
  reg [7:0]  slope_index_q;
  reg [15:0] slope_data_q;
  reg        capturing;

  always @(posedge clk) begin
    if (reset) begin
      start_q       <= 1'b0;
      end_q         <= 1'b0;
      abort_q       <= 1'b0;
      slope_valid_q <= 1'b0;
    end else begin
      start_q       <= frame_start;
      end_q         <= frame_end;
      abort_q       <= frame_abort;
      slope_valid_q <= slope_valid;
    end
  end

  always @(posedge clk) begin
    capture_q     <= frame_capture;
    slope_index_q <= slope_index;
    slope_data_q  <= slope_data;
  end

  // Track whether the frame in progress is captured
  always @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
    end else if (start_q) begin
      capturing <= capture_q;
    end else if (end_q | abort_q) begin
      capturing <= 1'b0;
    end
  end

  assign snapshot_end      = end_q;
  assign snapshot_captured = capturing;

  // Staged table

  // Hold the staged beats inverted, because the kit's flip-flop has only an inverting output and the copy into the active table then needs no inverter per bit
  wire [511:0] staged_inverted;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_staged
      reg [127:0] beat_inverted;
      wire        gated_clk;

      polc_clock_gate u_gate (
        .clk         (clk),
        .enable      (subset_write & (subset_beat == k)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        beat_inverted <= ~subset_data;
      end

      assign staged_inverted[128*k +: 128] = beat_inverted;
    end
  endgenerate

  // Active table

  // The table itself carries no reset. The identity flag stands for the reset contents (entry e = e) until the first commit.
  reg [511:0] active;
  reg         identity;
  wire        active_clk;

  polc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (subset_commit),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always @(posedge active_clk) begin
    active <= ~staged_inverted;
  end

  always @(posedge clk) begin
    if (reset) begin
      identity <= 1'b1;
    end else if (subset_commit) begin
      identity <= 1'b0;
    end
  end

  // Capture entries

  wire [1023:0] entries;

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      reg [15:0] value;
      wire       match;
      wire       gated_clk;

      // Compare the slope index with the entry
      assign match = identity ? (slope_index_q == e) : (active[8*e +: 8] == slope_index_q);

      polc_clock_gate u_gate (
        .clk         (clk),
        .enable      (slope_valid_q & capturing & match),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= slope_data_q;
      end

      assign entries[16*e +: 16] = value;
    end
  endgenerate

  // Select the snapshot word for the ring
  assign word_data = entries[256*word_select +: 256];

endmodule
