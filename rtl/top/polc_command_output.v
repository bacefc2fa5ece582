// Command and reply output
module polc_command_output (
  input              clk,
  input              reset,
  input              scan_en,

  // Frame header
  input              header_request,
  input      [15:0]  frame_tag,
  input      [31:0]  frame_count,

  // Command beats from the integrator
  output             group_credit,
  input              group_issue,
  input              beat_valid,
  input      [127:0] beat_data,
  input              beat_last,
  output reg         frame_sent,

  // STATUS reply
  input              status_pending,
  input      [223:0] status_fields,
  output             status_sent,

  // Covariance reply
  input              reply_valid,
  input      [1:0]   reply_type,
  input      [127:0] reply_data,
  input              reply_last,
  output             reply_ready,

  // Output link
  output reg         cmd_valid,
  output reg [1:0]   cmd_type,
  output reg [127:0] cmd_data,
  input              cmd_ready
);

  localparam TYPE_COMMAND = 2'd0;
  localparam TYPE_HEADER  = 2'd1;
  localparam TYPE_PAYLOAD = 2'd2;

  localparam OWNER_NONE   = 2'd0;
  localparam OWNER_COV    = 2'd1;
  localparam OWNER_STATUS = 2'd2;

  // Command queue, three beats
  wire [127:0] queue_data [0:2];
  reg  [2:0]   queue_last;
  reg [1:0]   queue_write;
  reg [1:0]   queue_read;
  reg [1:0]   queue_count;
  reg [1:0]   credits;
  reg         header_pending;

  wire queue_empty;

  assign queue_empty = queue_count == 2'd0;

  // Choose the beat for the output stage, commands first
  reg  [1:0] owner;
  reg  [1:0] status_step;
  wire       stage_ready;
  wire       header_go;
  wire       queue_go;
  wire       bypass_go;
  wire       command_go;
  wire       status_go;
  wire       reply_go;
  wire       stage_valid;

  assign header_go = header_pending && queue_empty;
  assign queue_go = !queue_empty;
  assign bypass_go = queue_empty && !header_pending && beat_valid;
  assign command_go = header_go || queue_go || bypass_go;
  assign status_go = !command_go && ((owner == OWNER_STATUS) || ((owner == OWNER_NONE) && status_pending));
  assign reply_go = !command_go && ((owner == OWNER_COV) || ((owner == OWNER_NONE) && !status_pending));
  assign reply_ready = stage_ready && reply_go;
  assign stage_valid = stage_ready && (command_go || status_go || (reply_go && reply_valid));

  // Hold the group back until its beat has a queue entry and the frame header has gone
  assign group_credit = (credits != 2'd0) && !header_pending;

  // Queue head, entry 2 for the unused pointer value
  reg [127:0] queue_head;
  reg         queue_head_last;

  always @(*) begin
    case (queue_read)
      2'd0: begin
        queue_head = queue_data[0];
        queue_head_last = queue_last[0];
      end
      2'd1: begin
        queue_head = queue_data[1];
        queue_head_last = queue_last[1];
      end
      default: begin
        queue_head = queue_data[2];
        queue_head_last = queue_last[2];
      end
    endcase
  end

  reg [223:0] snapshot;
  reg [1:0]   stage_type;
  reg [127:0] stage_data;
  reg         stage_last;

  always @(*) begin
    stage_last = 1'b0;
    if (header_go) begin
      stage_type = TYPE_HEADER;
      stage_data = {64'd0, frame_count, frame_tag, 16'h0001};
    end else if (queue_go) begin
      stage_type = TYPE_COMMAND;
      stage_data = queue_head;
      stage_last = queue_head_last;
    end else if (bypass_go) begin
      stage_type = TYPE_COMMAND;
      stage_data = beat_data;
      stage_last = beat_last;
    end else if (status_go) begin
      case (status_step)
        2'd0: begin
          stage_type = TYPE_HEADER;
          stage_data = {96'd0, 16'd2, 16'h0009};
        end
        2'd1: begin
          stage_type = TYPE_PAYLOAD;
          stage_data = snapshot[127:0];
        end
        default: begin
          stage_type = TYPE_PAYLOAD;
          stage_data = {32'd0, snapshot[223:128]};
        end
      endcase
    end else begin
      stage_type = reply_type;
      stage_data = reply_data;
    end
  end

  // Queue a beat that cannot go straight to the output stage
  wire queue_push;
  wire queue_pop;
  wire bypass_take;

  assign queue_push = beat_valid && !(stage_ready && bypass_go);
  assign queue_pop = stage_ready && queue_go;
  assign bypass_take = stage_ready && bypass_go;

  genvar entry;

  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : g_queue
      wire        entry_clk;
      reg [127:0] entry_data;

      polc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push && (queue_write == entry)),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= beat_data;
      end

      assign queue_data[entry] = entry_data;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      queue_last <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
      credits <= 2'd3;
      header_pending <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_last[queue_write] <= beat_last;
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      credits <= credits + {1'b0, queue_pop || bypass_take} - {1'b0, group_issue};

      if (header_request) begin
        header_pending <= 1'b1;
      end else if (stage_ready && header_go) begin
        header_pending <= 1'b0;
      end
    end
  end

  // Clear the pending STATUS as its last beat is staged, before the owner frees
  assign status_sent = stage_ready && status_go && (status_step == 2'd2);

  // Reply ownership keeps each reply whole
  always @(posedge clk) begin
    if (reset) begin
      owner <= OWNER_NONE;
      status_step <= 2'd0;
    end else begin
      if (stage_ready && status_go) begin
        if (status_step == 2'd2) begin
          owner <= OWNER_NONE;
          status_step <= 2'd0;
        end else begin
          owner <= OWNER_STATUS;
          status_step <= status_step + 2'd1;
        end
      end else if (reply_ready && reply_valid) begin
        owner <= reply_last ? OWNER_NONE : OWNER_COV;
      end
    end
  end

  // Sample the status fields as the header goes out
  wire snapshot_clk;

  polc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (stage_ready && status_go && (status_step == 2'd0)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot <= status_fields;
  end

  // Output register and skid, so that cmd_ready reaches no further
  reg         skid_valid;
  reg [1:0]   skid_type;
  reg [127:0] skid_data;
  reg         skid_last;
  reg         cmd_last;
  wire        output_open;

  assign stage_ready = !skid_valid;
  assign output_open = !cmd_valid || cmd_ready;

  always @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      cmd_type <= TYPE_COMMAND;
      cmd_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_type <= TYPE_COMMAND;
      skid_last <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= cmd_valid && cmd_ready && cmd_last;
      if (output_open) begin
        if (skid_valid) begin
          cmd_valid <= 1'b1;
          cmd_type <= skid_type;
          cmd_last <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          cmd_valid <= stage_valid;
          cmd_type <= stage_type;
          cmd_last <= stage_valid && stage_last;
        end
      end else if (stage_valid) begin
        skid_valid <= 1'b1;
        skid_type <= stage_type;
        skid_last <= stage_last;
      end
    end
  end

  wire output_clk;
  wire skid_clk;

  polc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open && (skid_valid || stage_valid)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  polc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!output_open && stage_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge output_clk) begin
    cmd_data <= skid_valid ? skid_data : stage_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= stage_data;
  end

endmodule
