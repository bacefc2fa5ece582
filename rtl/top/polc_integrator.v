// Integrator
module polc_integrator (
  input              clk,
  input              reset,
  input              scan_en,
  output reg         clear_done,

  // Frame control
  input      [15:0]  gain_active,
  input              final_start,
  output reg         final_done,
  input              predict_start,

  // Partitions
  output reg [3:0]   ctl_drain,
  input      [3:0]   sum_valid,
  input      [319:0] sum_data,

  // Command output
  input              group_credit,
  output             group_issue,
  output             beat_valid,
  output     [127:0] beat_data,
  output             beat_last,

  // Broadcast of the commands in a prediction pass
  output             command_valid,
  output     [15:0]  command_data
);

  // Cycles from a ctl_drain register to sum_valid at the partition's output
  localparam DRAIN_LATENCY = 2;

  localparam MODE_IDLE    = 2'd0;
  localparam MODE_CLEAR   = 2'd1;
  localparam MODE_FINAL   = 2'd2;
  localparam MODE_PREDICT = 2'd3;

  localparam KIND_FINAL  = 2'd1;
  localparam KIND_FIRST  = 2'd2;
  localparam KIND_REPEAT = 2'd3;

  reg [1:0]  mode;
  reg [5:0]  pair;
  reg [2:0]  round;
  reg        slot;
  reg        half;
  reg [6:0]  clear_addr;

  // Issue one pair a cycle in the final step, one every other cycle in a prediction pass
  wire       final_issue;
  wire       predict_issue;
  wire       issue;
  wire [1:0] issue_kind;
  wire       issue_half;

  assign final_issue = ((mode == MODE_FINAL) || final_start) && ((pair[1:0] != 2'd0) || group_credit);
  assign predict_issue = (mode == MODE_PREDICT) && !slot;
  assign issue = final_issue || predict_issue;
  assign issue_kind = (mode == MODE_PREDICT) ? ((round == 3'd0) ? KIND_FIRST : KIND_REPEAT) : KIND_FINAL;
  assign issue_half = (issue_kind == KIND_REPEAT) ? !half : half;
  assign group_issue = final_issue && (pair[1:0] == 2'd0);

  always @(posedge clk) begin
    if (reset) begin
      mode <= MODE_CLEAR;
      pair <= 6'd0;
      round <= 3'd0;
      slot <= 1'b0;
      half <= 1'b0;
      clear_addr <= 7'd0;
      clear_done <= 1'b0;
    end else begin
      case (mode)
        MODE_CLEAR: begin
          clear_addr <= clear_addr + 7'd1;
          if (clear_addr == 7'd127) begin
            mode <= MODE_IDLE;
            clear_done <= 1'b1;
          end
        end
        MODE_IDLE: begin
          pair <= 6'd0;
          round <= 3'd0;
          slot <= 1'b0;
          if (final_start) begin
            mode <= MODE_FINAL;
            pair <= {5'd0, final_issue};
          end else if (predict_start) begin
            mode <= MODE_PREDICT;
          end
        end
        MODE_FINAL: begin
          if (final_issue) begin
            pair <= pair + 6'd1;
            if (pair == 6'd63) begin
              mode <= MODE_IDLE;
            end
          end
        end
        default: begin
          slot <= !slot;
          if (predict_issue) begin
            pair <= pair + 6'd1;
            if (pair == 6'd63) begin
              round <= round + 3'd1;
              if (round == 3'd7) begin
                mode <= MODE_IDLE;
                half <= !half;
              end
            end
          end
        end
      endcase
    end
  end

  // Drain the pair's sums from its partition
  always @(posedge clk) begin
    if (reset) begin
      ctl_drain <= 4'd0;
    end else begin
      ctl_drain <= 4'd0;
      if (issue && (issue_kind != KIND_REPEAT)) begin
        ctl_drain[pair[5:4]] <= 1'b1;
      end
    end
  end

  // Tag stage of each step, stage k being k + 1 cycles after the issue
  localparam READ    = DRAIN_LATENCY - 1;
  localparam FETCH   = DRAIN_LATENCY;
  localparam HOLD    = DRAIN_LATENCY + 1;
  localparam PRODUCT = DRAIN_LATENCY + 2;
  localparam UPDATE  = DRAIN_LATENCY + 3;
  localparam LATE    = DRAIN_LATENCY + 4;

  // Pair tags, from the issue to the read and on through the pipeline
  reg        tag_valid [0:LATE];
  reg [1:0]  tag_kind [0:LATE];
  reg        tag_half [0:LATE];
  reg [5:0]  tag_pair [0:LATE];
  integer    stage;

  always @(posedge clk) begin
    if (reset) begin
      for (stage = 0; stage <= LATE; stage = stage + 1) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      for (stage = 1; stage <= LATE; stage = stage + 1) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  always @(posedge clk) begin
    tag_kind[0] <= issue_kind;
    tag_half[0] <= issue_half;
    tag_pair[0] <= pair;
    for (stage = 1; stage <= LATE; stage = stage + 1) begin
      tag_kind[stage] <= tag_kind[stage - 1];
      tag_half[stage] <= tag_half[stage - 1];
      tag_pair[stage] <= tag_pair[stage - 1];
    end
  end

  // Step enables
  wire fetch_final;
  wire hold_product;
  wire update_final;
  wire update_broadcast;
  wire late_broadcast;
  wire late_write;

  assign fetch_final = tag_valid[FETCH] && (tag_kind[FETCH] != KIND_REPEAT);
  assign hold_product = tag_valid[HOLD] && (tag_kind[HOLD] != KIND_REPEAT);
  assign update_final = tag_valid[UPDATE] && (tag_kind[UPDATE] == KIND_FINAL);
  assign update_broadcast = tag_valid[UPDATE] && (tag_kind[UPDATE] != KIND_FINAL);
  assign late_broadcast = tag_valid[LATE] && (tag_kind[LATE] != KIND_FINAL);
  assign late_write = tag_valid[LATE] && (tag_kind[LATE] == KIND_FIRST);

  // State SRAM port: zeroing, reads of a pair and write-back in the first round
  wire        ram_read;
  wire        ram_enable;
  wire        ram_write;
  wire [6:0]  ram_addr;
  wire [63:0] ram_wdata;
  wire [63:0] ram_rdata;
  wire [63:0] next_states;

  assign ram_read = tag_valid[READ];
  assign ram_write = (mode == MODE_CLEAR) || late_write;
  assign ram_enable = ram_read || ram_write;
  assign ram_addr = (mode == MODE_CLEAR) ? clear_addr
                  : (late_write ? {!tag_half[LATE], tag_pair[LATE]} : {tag_half[READ], tag_pair[READ]});
  assign ram_wdata = (mode == MODE_CLEAR) ? 64'd0 : next_states;

  polc_sram_128x64 u_state_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // Capture the state pair and the sum pair as they arrive together
  wire        hold_clk;
  wire        sum_clk;
  reg  [63:0] state_pair;
  reg  [79:0] sum_pair;
  wire [79:0] sum_return;

  assign sum_return = ({80{sum_valid[0]}} & sum_data[79:0])
                    | ({80{sum_valid[1]}} & sum_data[159:80])
                    | ({80{sum_valid[2]}} & sum_data[239:160])
                    | ({80{sum_valid[3]}} & sum_data[319:240]);

  polc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (tag_valid[FETCH]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  polc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (fetch_final),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge hold_clk) begin
    state_pair <= ram_rdata;
  end

  always @(posedge sum_clk) begin
    sum_pair <= sum_return;
  end

  // Update datapaths for actuators 2n and 2n+1, each latching the frame gain as the final step begins
  wire [31:0] command_pair;

  polc_update_datapath u_datapath_low (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .product_enable (hold_product),
    .update_enable  (tag_valid[PRODUCT]),
    .repeat_command (tag_kind[PRODUCT] == KIND_REPEAT),
    .gain_load      (final_start),
    .gain_active    (gain_active),
    .sum            (sum_pair[39:0]),
    .state          (state_pair[31:0]),
    .next_state     (next_states[31:0]),
    .command        (command_pair[15:0])
  );

  polc_update_datapath u_datapath_high (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .product_enable (hold_product),
    .update_enable  (tag_valid[PRODUCT]),
    .repeat_command (tag_kind[PRODUCT] == KIND_REPEAT),
    .gain_load      (final_start),
    .gain_active    (gain_active),
    .sum            (sum_pair[79:40]),
    .state          (state_pair[63:32]),
    .next_state     (next_states[63:32]),
    .command        (command_pair[31:16])
  );

  // Assemble four command pairs into a beat
  wire [95:0] assembly;

  genvar slice;

  generate
    for (slice = 0; slice < 3; slice = slice + 1) begin : g_assembly
      wire       slice_clk;
      reg [31:0] slice_pair;

      polc_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (update_final && (tag_pair[UPDATE][1:0] == slice)),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always @(posedge slice_clk) begin
        slice_pair <= command_pair;
      end

      assign assembly[32*slice +: 32] = slice_pair;
    end
  endgenerate

  assign beat_valid = update_final && (tag_pair[UPDATE][1:0] == 2'd3);
  assign beat_data = {command_pair, assembly};
  assign beat_last = tag_pair[UPDATE] == 6'd63;

  always @(posedge clk) begin
    if (reset) begin
      final_done <= 1'b0;
    end else begin
      final_done <= beat_valid && beat_last;
    end
  end

  // Broadcast the low command of the pair, then the high one
  assign command_valid = update_broadcast || late_broadcast;
  assign command_data = update_broadcast ? command_pair[15:0] : command_pair[31:16];

endmodule
