// Prediction unit
module polc_prediction (
  input          clk,
  input          reset,
  input          beat_valid,
  input  [2:0]   beat_index,
  input  [127:0] beat_data,
  input          rpass_start,
  input          capture,
  input  [2:0]   capture_round,
  input  [223:0] capture_sums,
  output reg        pol_valid,
  output reg [15:0] pol_data,
  output reg        ppass_done
);

  // Prediction buffer, entry e holding prediction 8*tag+e
  reg [27:0] buffer [0:7];
  reg [2:0]  buffer_tag [0:7];
  reg [7:0]  buffer_valid;

  // POL serializer
  reg         active;
  reg [2:0]   beat;
  reg [2:0]   step;
  reg [127:0] residuals;
  reg         pending;
  reg [2:0]   pending_beat;
  reg [2:0]   expected_beat;

  wire [2:0]  entry;
  wire [2:0]  entry_tag;
  wire        fire;
  wire [15:0] residual;
  wire [27:0] prediction;
  wire        last_step;
  wire        waiting;
  wire        take;
  wire [2:0]  take_beat;

  assign entry = active ? step : 3'd0;
  assign entry_tag = active ? beat : beat_index;
  assign fire = (active || beat_valid) && buffer_valid[entry] && (buffer_tag[entry] == entry_tag);
  assign residual = active ? residuals[15:0] : beat_data[15:0];
  assign prediction = buffer[entry];
  assign last_step = active && fire && (step == 3'd7);
  assign waiting = pending || (active && beat_valid);
  assign take = (!active && beat_valid) || (last_step && waiting);
  assign take_beat = pending ? pending_beat : beat_index;

  // Add and saturate
  wire [28:0] pol_sum;
  wire        positive_overflow;
  wire        negative_overflow;
  wire [15:0] pol_slope;

  assign pol_sum = {{13{residual[15]}}, residual} + {prediction[27], prediction};
  assign positive_overflow = !pol_sum[28] && (pol_sum[27:15] != 13'h0000);
  assign negative_overflow = pol_sum[28] && (pol_sum[27:15] != 13'h1fff);
  assign pol_slope = positive_overflow ? 16'h7fff : (negative_overflow ? 16'h8000 : pol_sum[15:0]);

  always @(posedge clk) begin
    if (reset) begin
      pol_valid <= 1'b0;
      pol_data <= 16'd0;
    end else begin
      pol_valid <= fire;
      if (fire) begin
        pol_data <= pol_slope;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      beat <= 3'd0;
      step <= 3'd0;
      pending <= 1'b0;
      pending_beat <= 3'd0;
      expected_beat <= 3'd0;
    end else begin
      if (take) begin
        active <= 1'b1;
        beat <= take_beat;
        expected_beat <= take_beat + 3'd1;
        step <= (!active && fire) ? 3'd1 : 3'd0;
      end else if (fire) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          active <= 1'b0;
        end
      end else if (rpass_start && !active) begin
        expected_beat <= 3'd0;
      end

      if (take) begin
        pending <= 1'b0;
      end else if (active && beat_valid) begin
        pending <= 1'b1;
        pending_beat <= beat_index;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      residuals <= (!active && fire) ? {16'd0, beat_data[127:16]} : beat_data;
    end else if (fire) begin
      residuals <= {16'd0, residuals[127:16]};
    end
  end

  // Prediction memory port: zeroing after reset, then pass writes, then buffer fills
  reg        zeroing;
  reg [5:0]  zero_addr;
  reg        writing;
  reg [2:0]  write_round;
  reg [2:0]  write_lane;
  reg [27:0] write_hold [0:7];

  wire       port_write;
  wire [5:0] write_addr;
  wire [27:0] write_value;

  assign port_write = zeroing || writing;
  assign write_addr = zeroing ? zero_addr : {write_round, write_lane};
  assign write_value = zeroing ? 28'd0 : write_hold[0];

  always @(posedge clk) begin
    if (reset) begin
      zeroing <= 1'b1;
      zero_addr <= 6'd0;
    end else if (zeroing) begin
      zero_addr <= zero_addr + 6'd1;
      if (zero_addr == 6'd63) begin
        zeroing <= 1'b0;
      end
    end
  end

  // Write the eight predictions of a round, lane 0 first
  integer lane;

  always @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      write_round <= 3'd0;
      write_lane <= 3'd0;
    end else if (capture) begin
      writing <= 1'b1;
      write_round <= capture_round;
      write_lane <= 3'd0;
    end else if (writing && !zeroing) begin
      write_lane <= write_lane + 3'd1;
      if (write_lane == 3'd7) begin
        writing <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      for (lane = 0; lane < 8; lane = lane + 1) begin
        write_hold[lane] <= capture_sums[28*lane +: 28];
      end
    end else if (writing && !zeroing) begin
      for (lane = 0; lane < 7; lane = lane + 1) begin
        write_hold[lane] <= write_hold[lane + 1];
      end
    end
  end

  // Choose the next buffer entry to fill, starting from the step being served
  reg [2:0] desired_tag [0:7];
  reg [7:0] miss;
  reg       fill_1_valid;
  reg [2:0] fill_1_entry;
  reg [2:0] fill_1_tag;
  reg       fill_2_valid;
  reg [2:0] fill_2_entry;
  reg [2:0] fill_2_tag;
  integer   index;

  always @(*) begin
    for (index = 0; index < 8; index = index + 1) begin
      if (active && (index >= step)) begin
        desired_tag[index] = beat;
      end else begin
        desired_tag[index] = expected_beat;
      end
      miss[index] = !(buffer_valid[index] && (buffer_tag[index] == desired_tag[index]))
                    && !(fill_1_valid && (fill_1_entry == index[2:0]))
                    && !(fill_2_valid && (fill_2_entry == index[2:0]));
    end
  end

  wire [2:0]  fill_first;
  wire [15:0] miss_twice;
  wire [7:0]  miss_rotated;
  reg  [2:0]  fill_offset;
  reg         fill_found;
  wire [2:0]  fill_entry;
  wire        fill;

  assign fill_first = active ? step : 3'd0;
  assign miss_twice = {miss, miss} >> fill_first;
  assign miss_rotated = miss_twice[7:0];

  always @(*) begin
    fill_found = 1'b0;
    fill_offset = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (miss_rotated[index]) begin
        fill_found = 1'b1;
        fill_offset = index[2:0];
      end
    end
  end

  assign fill_entry = fill_first + fill_offset;
  assign fill = fill_found && !port_write;

  // Port registers in front of the macro
  reg        port_enable_q;
  reg        port_write_q;
  reg [5:0]  port_addr_q;
  reg [27:0] port_wdata_q;
  reg        last_write_q;

  always @(posedge clk) begin
    if (reset) begin
      port_enable_q <= 1'b0;
      port_write_q <= 1'b0;
      last_write_q <= 1'b0;
      ppass_done <= 1'b0;
    end else begin
      port_enable_q <= port_write || fill;
      port_write_q <= port_write;
      last_write_q <= writing && !zeroing && (write_round == 3'd7) && (write_lane == 3'd7);
      ppass_done <= last_write_q;
    end
  end

  always @(posedge clk) begin
    port_addr_q <= port_write ? write_addr : {desired_tag[fill_entry], fill_entry};
    port_wdata_q <= write_value;
  end

  wire [27:0] ram_rdata;

  polc_sram_64x28 u_prediction_ram (
    .clk    (clk),
    .enable (port_enable_q),
    .write  (port_write_q),
    .addr   (port_addr_q),
    .wdata  (port_wdata_q),
    .rdata  (ram_rdata)
  );

  // A write cancels older fills of its entry, because they read the old word
  wire [2:0] write_entry;
  wire       cancel_1;
  wire       cancel_2;

  assign write_entry = write_addr[2:0];
  assign cancel_1 = port_write && (fill_1_entry == write_entry);
  assign cancel_2 = port_write && (fill_2_entry == write_entry);

  always @(posedge clk) begin
    if (reset) begin
      fill_1_valid <= 1'b0;
      fill_2_valid <= 1'b0;
    end else begin
      fill_1_valid <= fill;
      fill_2_valid <= fill_1_valid && !cancel_1;
    end
  end

  always @(posedge clk) begin
    fill_1_entry <= fill_entry;
    fill_1_tag <= desired_tag[fill_entry];
    fill_2_entry <= fill_1_entry;
    fill_2_tag <= fill_1_tag;
  end

  always @(posedge clk) begin
    for (index = 0; index < 8; index = index + 1) begin
      if (reset) begin
        buffer_valid[index] <= 1'b0;
      end else if (port_write && (write_entry == index[2:0])) begin
        if (buffer_tag[index] == write_addr[5:3]) begin
          buffer_valid[index] <= 1'b0;
        end
      end else if (fill_2_valid && (fill_2_entry == index[2:0])) begin
        buffer_valid[index] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (fill_2_valid && !cancel_2) begin
      buffer[fill_2_entry] <= ram_rdata;
      buffer_tag[fill_2_entry] <= fill_2_tag;
    end
  end

endmodule
