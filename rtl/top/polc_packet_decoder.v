// Packet decoder
module polc_packet_decoder (
  input              clk,
  input              reset,
  input              link_reset,
  input              scan_en,

  // Input buffer head
  input              beat_valid,
  input      [1:0]   beat_type,
  input      [127:0] beat_data,
  output reg         beat_ready,

  // Sequencer
  input              packets_enabled,
  input              frame_ready,
  input              commit_ready,
  input              subset_ready,
  output reg         frame_begin,
  output reg         frame_complete,
  output reg         frame_abandon,

  // POL gather
  input              slope_credit,
  output reg         slope_sent,

  // Down bus
  output reg [3:0]   down_valid,
  output reg [1:0]   down_kind,
  output reg [9:0]   down_addr,
  output reg [127:0] down_data,

  // Configuration
  output reg         active_bank,
  output reg [15:0]  gain_active,
  output reg         run_flag,
  output reg [15:0]  frame_tag,
  output reg [31:0]  frame_count,

  // Covariance engine
  output reg         subset_write,
  output reg [1:0]   subset_beat,
  output reg         subset_commit,
  output reg         command_push,
  output reg         command_clear,
  output reg         command_read,
  input              command_full,
  input      [31:0]  frames_accumulated,
  input              snapshot_skipped,

  // Status
  output reg         status_pending,
  input              status_sent,
  input              frame_sent,
  output     [223:0] status_fields
);

  localparam TYPE_SLOPE   = 2'd0;
  localparam TYPE_HEADER  = 2'd1;
  localparam TYPE_PAYLOAD = 2'd2;
  localparam TYPE_DROPPED = 2'd3;

  localparam OPCODE_FRAME       = 8'h01;
  localparam OPCODE_WRITE_D     = 8'h02;
  localparam OPCODE_WRITE_R     = 8'h03;
  localparam OPCODE_GAIN        = 8'h04;
  localparam OPCODE_SUBSET      = 8'h05;
  localparam OPCODE_COMMIT      = 8'h06;
  localparam OPCODE_COV_CONTROL = 8'h07;
  localparam OPCODE_COV_READ    = 8'h08;
  localparam OPCODE_STATUS      = 8'h09;

  localparam STATE_IDLE        = 3'd0;
  localparam STATE_FRAME       = 3'd1;
  localparam STATE_WRITE       = 3'd2;
  localparam STATE_SUBSET      = 3'd3;
  localparam STATE_SUBSET_LOAD = 3'd4;

  reg [2:0]  state;
  reg [4:0]  slope_beat;
  reg [2:0]  slope_spacing;
  reg        write_d;
  reg [15:0] write_remaining;
  reg [11:0] write_addr;
  reg [1:0]  subset_index;
  reg        subset_drop;
  reg        cov_hold;
  reg [15:0] gain_staged;

  // Classify the head beat
  wire [7:0] opcode;
  wire       is_slope;
  wire       is_header;
  wire       is_payload;
  wire       is_dropped;
  wire       in_packet;
  wire       slope_go;

  assign opcode = beat_data[7:0];
  assign is_slope = beat_type == TYPE_SLOPE;
  assign is_header = beat_type == TYPE_HEADER;
  assign is_payload = beat_type == TYPE_PAYLOAD;
  assign is_dropped = beat_type == TYPE_DROPPED;
  assign in_packet = (state == STATE_FRAME) || (state == STATE_WRITE) || (state == STATE_SUBSET);
  assign slope_go = slope_credit && (slope_spacing == 3'd0);

  // Hold a header that must wait, and cut a packet before its header is taken
  always @(*) begin
    beat_ready = 1'b0;
    if (packets_enabled && !link_reset) begin
      case (state)
        STATE_IDLE: begin
          if (is_header) begin
            case (opcode)
              OPCODE_FRAME:       beat_ready = frame_ready;
              OPCODE_WRITE_D:     beat_ready = frame_ready;
              OPCODE_COMMIT:      beat_ready = commit_ready;
              OPCODE_COV_CONTROL: beat_ready = !cov_hold;
              OPCODE_COV_READ:    beat_ready = !cov_hold;
              default:            beat_ready = 1'b1;
            endcase
          end else begin
            beat_ready = 1'b1;
          end
        end
        STATE_FRAME: begin
          if (is_slope) begin
            beat_ready = slope_go;
          end else begin
            beat_ready = !is_header;
          end
        end
        STATE_WRITE: beat_ready = !is_header;
        STATE_SUBSET: beat_ready = !is_header;
        default: beat_ready = 1'b0;
      endcase
    end
  end

  // Decode the taken beat
  wire take;
  wire take_header;
  wire take_slope;
  wire take_word;
  wire take_subset;
  wire take_stray;
  wire take_dropped;
  wire cut;
  wire frame_done;
  wire cov_command;
  wire cov_accept;
  wire opcode_known;

  assign take = beat_valid && beat_ready;
  assign take_header = take && is_header;
  assign take_slope = take && is_slope && (state == STATE_FRAME);
  assign take_word = take && is_payload && (state == STATE_WRITE);
  assign take_subset = take && is_payload && (state == STATE_SUBSET);
  assign take_stray = take && ((is_slope && (state != STATE_FRAME))
                               || (is_payload && (state != STATE_WRITE) && (state != STATE_SUBSET)));
  assign take_dropped = take && is_dropped;
  assign cut = in_packet && (link_reset || (beat_valid && is_header));
  assign frame_done = take_slope && (slope_beat == 5'd31);
  assign cov_command = take_header && ((opcode == OPCODE_COV_CONTROL) || (opcode == OPCODE_COV_READ));
  assign cov_accept = cov_command && !command_full;
  assign opcode_known = (opcode >= OPCODE_FRAME) && (opcode <= OPCODE_STATUS);

  // Packet state
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else if (cut) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take_header) begin
            case (opcode)
              OPCODE_FRAME: state <= STATE_FRAME;
              OPCODE_WRITE_D: state <= (beat_data[31:16] == 16'd0) ? STATE_IDLE : STATE_WRITE;
              OPCODE_WRITE_R: state <= (beat_data[31:16] == 16'd0) ? STATE_IDLE : STATE_WRITE;
              OPCODE_SUBSET: state <= STATE_SUBSET;
              default: state <= STATE_IDLE;
            endcase
          end
        end
        STATE_FRAME: begin
          if (frame_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_WRITE: begin
          if (take_word && (write_remaining == 16'd1)) begin
            state <= STATE_IDLE;
          end
        end
        STATE_SUBSET: begin
          if (take_subset && (subset_index == 2'd3)) begin
            state <= subset_drop ? STATE_IDLE : STATE_SUBSET_LOAD;
          end
        end
        STATE_SUBSET_LOAD: begin
          if (subset_ready) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Count slope beats and space them for the POL return
  always @(posedge clk) begin
    if (reset) begin
      slope_beat <= 5'd0;
      slope_spacing <= 3'd0;
    end else begin
      if (take_header && (opcode == OPCODE_FRAME)) begin
        slope_beat <= 5'd0;
      end else if (take_slope) begin
        slope_beat <= slope_beat + 5'd1;
      end

      if (take_slope) begin
        slope_spacing <= 3'd7;
      end else if (slope_spacing != 3'd0) begin
        slope_spacing <= slope_spacing - 3'd1;
      end
    end
  end

  // Track the write packet
  always @(posedge clk) begin
    if (reset) begin
      write_d <= 1'b0;
      write_remaining <= 16'd0;
      write_addr <= 12'd0;
    end else if (take_header && ((opcode == OPCODE_WRITE_D) || (opcode == OPCODE_WRITE_R))) begin
      write_d <= opcode == OPCODE_WRITE_D;
      write_remaining <= beat_data[31:16];
      write_addr <= beat_data[43:32];
    end else if (take_word) begin
      write_remaining <= write_remaining - 16'd1;
      write_addr <= write_addr + 12'd1;
    end
  end

  // Track the subset packet
  always @(posedge clk) begin
    if (reset) begin
      subset_index <= 2'd0;
      subset_drop <= 1'b0;
    end else if (take_header && (opcode == OPCODE_SUBSET)) begin
      subset_index <= 2'd0;
      subset_drop <= run_flag;
    end else if (take_subset) begin
      subset_index <= subset_index + 2'd1;
    end
  end

  // Drive the down bus
  always @(posedge clk) begin
    if (reset) begin
      down_valid <= 4'd0;
      down_kind <= 2'd0;
      down_addr <= 10'd0;
      slope_sent <= 1'b0;
    end else begin
      slope_sent <= take_slope;
      if (take_slope) begin
        down_valid <= 4'd1 << slope_beat[4:3];
        down_kind <= 2'd0;
        down_addr <= {7'd0, slope_beat[2:0]};
      end else if (take_word) begin
        down_valid <= 4'd1 << write_addr[11:10];
        down_kind <= write_d ? 2'd1 : {1'b1, !active_bank};
        down_addr <= write_addr[9:0];
      end else begin
        down_valid <= 4'd0;
      end
    end
  end

  // Load the shared data register only for beats that use it
  wire down_clk;

  polc_clock_gate u_down_gate (
    .clk         (clk),
    .enable      (take_slope || take_word || take_subset),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (down_clk)
  );

  always @(posedge down_clk) begin
    down_data <= beat_data;
  end

  // Stage subset beats and load them once the R pass has ended
  always @(posedge clk) begin
    if (reset) begin
      subset_write <= 1'b0;
      subset_beat <= 2'd0;
      subset_commit <= 1'b0;
    end else begin
      subset_write <= take_subset && !subset_drop;
      subset_beat <= subset_index;
      subset_commit <= (state == STATE_SUBSET_LOAD) && subset_ready;
    end
  end

  // Frame boundaries
  always @(posedge clk) begin
    if (reset) begin
      frame_begin <= 1'b0;
      frame_complete <= 1'b0;
      frame_abandon <= 1'b0;
      frame_tag <= 16'd0;
      frame_count <= 32'd0;
    end else begin
      frame_begin <= take_header && (opcode == OPCODE_FRAME);
      frame_complete <= frame_done;
      frame_abandon <= cut && (state == STATE_FRAME);
      if (take_header && (opcode == OPCODE_FRAME)) begin
        frame_tag <= beat_data[31:16];
      end
      if (frame_complete) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // Gain, bank and commit
  always @(posedge clk) begin
    if (reset) begin
      gain_staged <= 16'd0;
      gain_active <= 16'd0;
      active_bank <= 1'b0;
    end else if (take_header) begin
      if (opcode == OPCODE_GAIN) begin
        gain_staged <= beat_data[47:32];
      end
      if ((opcode == OPCODE_COMMIT) && beat_data[32]) begin
        active_bank <= !active_bank;
      end
      if ((opcode == OPCODE_COMMIT) && beat_data[33]) begin
        gain_active <= gain_staged;
      end
    end
  end

  // Covariance commands and the run flag, in packet order
  always @(posedge clk) begin
    if (reset) begin
      command_push <= 1'b0;
      command_clear <= 1'b0;
      command_read <= 1'b0;
      cov_hold <= 1'b0;
      run_flag <= 1'b0;
    end else begin
      command_push <= cov_accept;
      command_clear <= (opcode == OPCODE_COV_CONTROL) && beat_data[32];
      command_read <= opcode == OPCODE_COV_READ;
      cov_hold <= cov_command;
      if (cov_accept && (opcode == OPCODE_COV_CONTROL)) begin
        if (beat_data[34]) begin
          run_flag <= 1'b0;
        end else if (beat_data[33]) begin
          run_flag <= 1'b1;
        end
      end
    end
  end

  // STATUS request
  wire status_request;

  assign status_request = take_header && (opcode == OPCODE_STATUS);

  always @(posedge clk) begin
    if (reset) begin
      status_pending <= 1'b0;
    end else if (status_request && !status_pending) begin
      status_pending <= 1'b1;
    end else if (status_sent) begin
      status_pending <= 1'b0;
    end
  end

  // Count events a cycle late, to keep the increments off the path from the input buffer
  reg count_abandoned;
  reg count_cut;
  reg count_type3;
  reg count_stray;
  reg count_unknown;
  reg count_subset_dropped;
  reg count_cov_dropped;
  reg count_status_dropped;

  always @(posedge clk) begin
    if (reset) begin
      count_abandoned <= 1'b0;
      count_cut <= 1'b0;
      count_type3 <= 1'b0;
      count_stray <= 1'b0;
      count_unknown <= 1'b0;
      count_subset_dropped <= 1'b0;
      count_cov_dropped <= 1'b0;
      count_status_dropped <= 1'b0;
    end else begin
      count_abandoned <= cut && (state == STATE_FRAME);
      count_cut <= cut && (state != STATE_FRAME);
      count_type3 <= take_dropped;
      count_stray <= take_stray;
      count_unknown <= take_header && !opcode_known;
      count_subset_dropped <= take_header && (opcode == OPCODE_SUBSET) && run_flag;
      count_cov_dropped <= cov_command && command_full;
      count_status_dropped <= status_request && status_pending;
    end
  end

  // Status counters
  wire [15:0] frames_done;
  wire [15:0] frames_abandoned;
  wire [15:0] packets_cut;
  wire [15:0] beats_type3;
  wire [15:0] beats_stray;
  wire [15:0] opcodes_unknown;
  wire [15:0] subset_dropped;
  wire [15:0] cov_commands_dropped;
  wire [15:0] snapshots_skipped;
  wire [15:0] status_dropped;

  polc_event_counter u_frames_done (
    .clk       (clk),
    .reset     (reset),
    .increment (frame_sent),
    .count     (frames_done)
  );

  polc_event_counter u_frames_abandoned (
    .clk       (clk),
    .reset     (reset),
    .increment (count_abandoned),
    .count     (frames_abandoned)
  );

  polc_event_counter u_packets_cut (
    .clk       (clk),
    .reset     (reset),
    .increment (count_cut),
    .count     (packets_cut)
  );

  polc_event_counter u_beats_type3 (
    .clk       (clk),
    .reset     (reset),
    .increment (count_type3),
    .count     (beats_type3)
  );

  polc_event_counter u_beats_stray (
    .clk       (clk),
    .reset     (reset),
    .increment (count_stray),
    .count     (beats_stray)
  );

  polc_event_counter u_opcodes_unknown (
    .clk       (clk),
    .reset     (reset),
    .increment (count_unknown),
    .count     (opcodes_unknown)
  );

  polc_event_counter u_subset_dropped (
    .clk       (clk),
    .reset     (reset),
    .increment (count_subset_dropped),
    .count     (subset_dropped)
  );

  polc_event_counter u_cov_commands_dropped (
    .clk       (clk),
    .reset     (reset),
    .increment (count_cov_dropped),
    .count     (cov_commands_dropped)
  );

  polc_event_counter u_snapshots_skipped (
    .clk       (clk),
    .reset     (reset),
    .increment (snapshot_skipped),
    .count     (snapshots_skipped)
  );

  polc_event_counter u_status_dropped (
    .clk       (clk),
    .reset     (reset),
    .increment (count_status_dropped),
    .count     (status_dropped)
  );

  // Fields 0 to 13 of the STATUS reply
  assign status_fields = {
    frames_accumulated[15:0],
    {14'd0, run_flag, active_bank},
    gain_staged,
    gain_active,
    status_dropped,
    snapshots_skipped,
    cov_commands_dropped,
    subset_dropped,
    opcodes_unknown,
    beats_stray,
    beats_type3,
    packets_cut,
    frames_abandoned,
    frames_done
  };

endmodule
