// Frame sequencer
module polc_sequencer (
  input            clk,
  input            reset,

  // Zeroing after reset
  input            clear_done,
  input            cov_init_done,

  // Packet decoder
  input            frame_begin,
  input            frame_complete,
  input            frame_abandon,
  input            run_flag,
  output reg       packets_enabled,
  output reg       frame_ready,
  output reg       commit_ready,
  output reg       subset_ready,

  // POL gather
  input            gather_empty,
  output reg       frame_start,
  output reg       frame_capture,
  output reg       frame_abort,

  // Integrator
  output           final_start,
  input            final_done,
  output reg       predict_start,

  // Partitions
  input      [3:0] rpass_done,
  input      [3:0] ppass_done,
  output reg       ctl_rpass_start,
  output reg       ctl_ppass_start
);

  localparam STATE_INIT  = 3'd0;
  localparam STATE_IDLE  = 3'd1;
  localparam STATE_RPASS = 3'd2;
  localparam STATE_ABORT = 3'd3;
  localparam STATE_FINAL = 3'd4;
  localparam STATE_PPASS = 3'd5;

  reg [2:0] state;
  reg [2:0] next_state;
  reg       frame_completed;
  reg [3:0] rpass_seen;
  reg [3:0] ppass_seen;
  reg [2:0] abort_wait;

  // Collect the pass pulses of all four partitions
  wire rpass_all;
  wire ppass_all;
  wire abort_done;

  assign rpass_all = &(rpass_seen | rpass_done);
  assign ppass_all = &(ppass_seen | ppass_done);

  // Start the drain in the cycle the last R pass ends, since it is on the latency path
  assign final_start = (state == STATE_RPASS) && frame_completed && rpass_all;

  // Let the partitions finish reading R for slopes already broadcast before a COMMIT can swap the banks
  assign abort_done = gather_empty && (abort_wait == 3'd7);

  always @(*) begin
    next_state = state;
    case (state)
      STATE_INIT: begin
        if (clear_done && cov_init_done) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (frame_begin) begin
          next_state = STATE_RPASS;
        end
      end
      STATE_RPASS: begin
        if (frame_abandon) begin
          next_state = STATE_ABORT;
        end else if (final_start) begin
          next_state = STATE_FINAL;
        end
      end
      STATE_ABORT: begin
        if (abort_done) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_FINAL: begin
        if (final_done) begin
          next_state = STATE_PPASS;
        end
      end
      STATE_PPASS: begin
        if (ppass_all) begin
          next_state = STATE_IDLE;
        end
      end
      default: next_state = STATE_INIT;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_INIT;
    end else begin
      state <= next_state;
    end
  end

  // Track the frame in its R pass
  always @(posedge clk) begin
    if (reset) begin
      frame_completed <= 1'b0;
      rpass_seen <= 4'd0;
      ppass_seen <= 4'd0;
      abort_wait <= 3'd0;
    end else begin
      if (state == STATE_IDLE) begin
        frame_completed <= 1'b0;
      end else if (frame_complete) begin
        frame_completed <= 1'b1;
      end

      if (state == STATE_IDLE) begin
        rpass_seen <= 4'd0;
      end else begin
        rpass_seen <= rpass_seen | rpass_done;
      end

      if (state == STATE_FINAL) begin
        ppass_seen <= 4'd0;
      end else begin
        ppass_seen <= ppass_seen | ppass_done;
      end

      if ((state != STATE_ABORT) || !gather_empty) begin
        abort_wait <= 3'd0;
      end else if (abort_wait != 3'd7) begin
        abort_wait <= abort_wait + 3'd1;
      end
    end
  end

  // Pulses to the partitions, the gather and the integrator
  always @(posedge clk) begin
    if (reset) begin
      ctl_rpass_start <= 1'b0;
      ctl_ppass_start <= 1'b0;
      predict_start <= 1'b0;
      frame_start <= 1'b0;
      frame_capture <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      ctl_rpass_start <= (state == STATE_IDLE) && frame_begin;
      ctl_ppass_start <= (state == STATE_FINAL) && final_done;
      predict_start <= (state == STATE_FINAL) && final_done;
      frame_start <= (state == STATE_IDLE) && frame_begin;
      frame_abort <= (state == STATE_ABORT) && abort_done;
      if ((state == STATE_IDLE) && frame_begin) begin
        frame_capture <= run_flag;
      end
    end
  end

  // Waits of the decoder
  always @(posedge clk) begin
    if (reset) begin
      packets_enabled <= 1'b0;
      frame_ready <= 1'b0;
      commit_ready <= 1'b0;
      subset_ready <= 1'b0;
    end else begin
      packets_enabled <= next_state != STATE_INIT;
      frame_ready <= next_state == STATE_IDLE;
      commit_ready <= (next_state == STATE_IDLE) || (next_state == STATE_PPASS);
      subset_ready <= (next_state == STATE_IDLE) || (next_state == STATE_FINAL) || (next_state == STATE_PPASS);
    end
  end

endmodule
