// Covariance engine
module polc_covariance (
  input          clk,
  input          reset,
  input          test_enable,
  output         init_done,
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
  input          command_push,
  input          command_clear,
  input          command_read,
  input  [15:0]  command_frames,
  output         command_full,
  output         reply_valid,
  output [1:0]   reply_type,
  output [127:0] reply_data,
  output         reply_last,
  input          reply_ready,
  output [31:0]  frames_accumulated,
  output         snapshot_skipped
);

  localparam MODE_ZERO   = 2'd0;
  localparam MODE_IDLE   = 2'd1;
  localparam MODE_UPDATE = 2'd2;
  localparam MODE_REPLY  = 2'd3;

  reg  [1:0]   mode;
  reg          init_done_q;
  reg  [7:0]   zero_count;
  reg          clear_after;

  reg  [9:0]   update_word;
  reg          update_phase;

  reg          stage1_valid;
  reg          stage1_phase;
  reg  [9:0]   stage1_word;
  reg          stage2_valid;
  reg          stage2_phase;
  reg  [9:0]   stage2_word;
  reg          stage3_valid;
  reg          stage3_phase;
  reg  [9:0]   stage3_word;
  reg          stage4_valid;
  reg          stage4_phase;
  reg  [9:0]   stage4_word;

  reg  [4:0]   ring_write_pointer;
  reg  [4:0]   ring_read_pointer;
  reg          fill_pending;
  reg  [1:0]   fill_word;
  reg  [3:0]   fill_slot;

  reg          snapshot_enable;
  reg          snapshot_write;
  reg  [5:0]   snapshot_addr;

  reg          issue_valid;
  reg  [1:0]   issue_select;
  reg          data_valid;
  reg  [1:0]   data_select;

  reg  [15:0]  frame_count;
  reg  [31:0]  accumulated;
  reg          skipped;

  reg          header_pending;
  reg  [10:0]  reply_word;
  reg  [1:0]   outstanding;
  reg  [1:0]   slot_valid;
  reg          reply_fill;
  reg          reply_drain;
  reg          reply_half;
  reg  [10:0]  payload_count;

  wire         snapshot_end;
  wire         snapshot_captured;
  wire [255:0] capture_word;
  wire [255:0] snapshot_rdata;
  wire [255:0] memory_rdata_0;
  wire [255:0] memory_rdata_1;
  wire [255:0] memory_rdata_2;
  wire [255:0] memory_rdata_3;
  wire [255:0] memory_wdata;
  wire [127:0] payload;

  wire         head_valid;
  wire         head_clear;
  wire         head_read;
  wire         head_placed;
  wire [4:0]   head_marker;

  wire zero_mode;
  wire idle_mode;
  wire update_mode;
  wire reply_mode;

  assign zero_mode   = (mode == MODE_ZERO);
  assign idle_mode   = (mode == MODE_IDLE);
  assign update_mode = (mode == MODE_UPDATE);
  assign reply_mode  = (mode == MODE_REPLY);

  // Subset capture

  polc_cov_capture u_capture (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .frame_start       (frame_start),
    .frame_capture     (frame_capture),
    .slope_valid       (slope_valid),
    .slope_index       (slope_index),
    .slope_data        (slope_data),
    .frame_end         (frame_end),
    .frame_abort       (frame_abort),
    .subset_write      (subset_write),
    .subset_beat       (subset_beat),
    .subset_data       (subset_data),
    .subset_commit     (subset_commit),
    .word_select       (snapshot_addr[1:0]),
    .snapshot_end      (snapshot_end),
    .snapshot_captured (snapshot_captured),
    .word_data         (capture_word)
  );

  // Snapshot ring

  wire       ring_full;
  wire       reserve;
  wire       skip;
  wire [4:0] ring_write_pointer_next;

  assign ring_full = (ring_write_pointer[4] != ring_read_pointer[4]) & (ring_write_pointer[3:0] == ring_read_pointer[3:0]);
  assign reserve   = snapshot_end & snapshot_captured & ~ring_full;
  assign skip      = snapshot_end & snapshot_captured & ring_full;

  assign ring_write_pointer_next = ring_write_pointer + {4'd0, reserve};

  always @(posedge clk) begin
    if (reset) begin
      ring_write_pointer <= 5'd0;
      frame_count        <= 16'd0;
      skipped            <= 1'b0;
    end else begin
      ring_write_pointer <= ring_write_pointer_next;
      frame_count        <= frame_count + {15'd0, snapshot_end};
      skipped            <= skip;
    end
  end

  // Write the four words of a reserved slot in cycles that the lanes leave free
  always @(posedge clk) begin
    if (reset) begin
      fill_pending    <= 1'b0;
      fill_word       <= 2'd0;
      fill_slot       <= 4'd0;
      snapshot_enable <= 1'b0;
      snapshot_write  <= 1'b0;
      snapshot_addr   <= 6'd0;
    end else begin
      if (update_mode & ~update_phase) begin
        snapshot_enable <= 1'b1;
        snapshot_write  <= 1'b0;
        snapshot_addr   <= {ring_read_pointer[3:0], update_word[3:2]};
      end else if (fill_pending) begin
        snapshot_enable <= 1'b1;
        snapshot_write  <= 1'b1;
        snapshot_addr   <= {fill_slot, fill_word};
        fill_word       <= fill_word + 2'd1;
        if (fill_word == 2'd3) begin
          fill_pending <= 1'b0;
        end
      end else begin
        snapshot_enable <= 1'b0;
        snapshot_write  <= 1'b0;
      end

      if (reserve) begin
        fill_pending <= 1'b1;
        fill_word    <= 2'd0;
        fill_slot    <= ring_write_pointer[3:0];
      end
    end
  end

  polc_sram_64x256 u_snapshot_ram (
    .clk    (clk),
    .enable (snapshot_enable),
    .write  (snapshot_write),
    .addr   (snapshot_addr),
    .wdata  (capture_word),
    .rdata  (snapshot_rdata)
  );

  // Command queue

  wire execute;

  polc_cov_queue u_queue (
    .clk                (clk),
    .reset              (reset),
    .push               (command_push),
    .push_clear         (command_clear),
    .push_read          (command_read),
    .push_frames        (command_frames),
    .frame_count        (frame_count),
    .frame_end          (snapshot_end),
    .write_pointer      (ring_write_pointer),
    .write_pointer_next (ring_write_pointer_next),
    .pop                (execute),
    .full               (command_full),
    .head_valid         (head_valid),
    .head_clear         (head_clear),
    .head_read          (head_read),
    .head_placed        (head_placed),
    .head_marker        (head_marker)
  );

  // Sequence the engine

  wire       drained;
  wire       head_due;
  wire       slot_ready;
  wire       start;
  wire       last_step;
  wire [4:0] next_slot;
  wire       next_ready;
  wire       payload_done;

  assign drained    = ~(stage1_valid | stage2_valid | stage3_valid | stage4_valid);
  assign head_due   = head_valid & head_placed & (head_marker == ring_read_pointer);
  assign slot_ready = (ring_read_pointer != ring_write_pointer) & ~fill_pending;

  // Run a due command first, because every frame behind it in the ring completed after it
  assign execute = idle_mode & drained & head_due;
  assign start   = idle_mode & drained & ~head_due & slot_ready;

  assign last_step  = update_mode & update_phase & (update_word == 10'd1023);
  assign next_slot  = ring_read_pointer + 5'd1;
  assign next_ready = (next_slot != ring_write_pointer) & ~fill_pending
                    & ~(head_valid & head_placed & (head_marker == next_slot));

  always @(posedge clk) begin
    if (reset) begin
      mode              <= MODE_ZERO;
      init_done_q       <= 1'b0;
      zero_count        <= 8'd0;
      clear_after       <= 1'b0;
      update_word       <= 10'd0;
      update_phase      <= 1'b0;
      ring_read_pointer <= 5'd0;
      accumulated       <= 32'd0;
    end else begin
      case (mode)
        MODE_ZERO: begin
          zero_count <= zero_count + 8'd1;
          if (zero_count == 8'd255) begin
            mode        <= MODE_IDLE;
            init_done_q <= 1'b1;
          end
        end

        MODE_IDLE: begin
          if (execute) begin
            clear_after <= head_clear;
            if (head_read) begin
              mode <= MODE_REPLY;
            end else if (head_clear) begin
              mode        <= MODE_ZERO;
              accumulated <= 32'd0;
            end
          end else if (start) begin
            mode         <= MODE_UPDATE;
            update_word  <= 10'd0;
            update_phase <= 1'b0;
          end
        end

        MODE_UPDATE: begin
          update_phase <= ~update_phase;
          if (update_phase) begin
            update_word <= update_word + 10'd1;
          end
          if (last_step) begin
            ring_read_pointer <= next_slot;
            accumulated       <= accumulated + 32'd1;
            if (~next_ready) begin
              mode <= MODE_IDLE;
            end
          end
        end

        default: begin
          if (payload_done) begin
            if (clear_after) begin
              mode        <= MODE_ZERO;
              accumulated <= 32'd0;
            end else begin
              mode <= MODE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Lane pipeline tags
  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= update_mode;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always @(posedge clk) begin
    stage1_phase <= update_phase;
    stage1_word  <= update_word;
    stage2_phase <= stage1_phase;
    stage2_word  <= stage1_word;
    stage3_phase <= stage2_phase;
    stage3_word  <= stage2_word;
    stage4_phase <= stage3_phase;
    stage4_word  <= stage3_word;
  end

  // Reply

  wire [127:0] header;
  wire         take;
  wire         take_payload;
  wire         word_done;
  wire [1:0]   outstanding_after;
  wire         reply_issue;
  wire         reply_capture;

  assign header = {64'd0, accumulated, 16'd2048, 8'd0, 8'h08};

  assign reply_valid = reply_mode & (header_pending | slot_valid[reply_drain]);
  assign reply_type  = header_pending ? 2'd1 : 2'd2;
  assign reply_data  = header_pending ? header : payload;
  assign reply_last  = ~header_pending & (payload_count == 11'd2047);

  assign take         = reply_valid & reply_ready;
  assign take_payload = take & ~header_pending;
  assign word_done    = take_payload & reply_half;
  assign payload_done = take_payload & (payload_count == 11'd2047);

  // Keep at most two words read ahead, one in each word register
  assign outstanding_after = outstanding - {1'b0, word_done};
  assign reply_issue       = reply_mode & ~reply_word[10] & (outstanding_after != 2'd2);
  assign reply_capture     = reply_mode & data_valid;

  always @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
      reply_word     <= 11'd0;
      outstanding    <= 2'd0;
      slot_valid     <= 2'b00;
      reply_fill     <= 1'b0;
      reply_drain    <= 1'b0;
      reply_half     <= 1'b0;
      payload_count  <= 11'd0;
    end else if (execute) begin
      header_pending <= head_read;
      reply_word     <= 11'd0;
      outstanding    <= 2'd0;
      slot_valid     <= 2'b00;
      reply_fill     <= 1'b0;
      reply_drain    <= 1'b0;
      reply_half     <= 1'b0;
      payload_count  <= 11'd0;
    end else begin
      if (take & header_pending) begin
        header_pending <= 1'b0;
      end
      reply_word  <= reply_word + {10'd0, reply_issue};
      outstanding <= outstanding_after + {1'b0, reply_issue};
      if (take_payload) begin
        reply_half    <= ~reply_half;
        payload_count <= payload_count + 11'd1;
      end
      if (word_done) begin
        reply_drain <= ~reply_drain;
      end
      if (reply_capture) begin
        reply_fill <= ~reply_fill;
      end
      slot_valid[0] <= (reply_capture & ~reply_fill) | (slot_valid[0] & ~(word_done & ~reply_drain));
      slot_valid[1] <= (reply_capture & reply_fill)  | (slot_valid[1] & ~(word_done & reply_drain));
    end
  end

  // Covariance memories

  wire update_read;

  assign update_read = stage1_valid & ~stage1_phase;

  always @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      issue_valid <= update_read | reply_issue;
      data_valid  <= issue_valid;
    end
  end

  always @(posedge clk) begin
    issue_select <= update_read ? stage1_word[1:0] : reply_word[1:0];
    data_select  <= issue_select;
  end

  reg  [3:0]  memory_enable;
  reg  [3:0]  memory_write;
  reg  [31:0] memory_addr;
  wire [3:0]  read_select;
  wire [3:0]  write_select;
  wire [3:0]  reply_select;

  // Reads and write-backs of the lanes never meet on one memory, because word w+2 is read while word w is written
  assign read_select  = {3'd0, update_read} << stage1_word[1:0];
  assign write_select = {3'd0, stage4_valid & stage4_phase} << stage4_word[1:0];
  assign reply_select = {3'd0, reply_issue} << reply_word[1:0];

  always @(posedge clk) begin
    if (reset) begin
      memory_enable <= 4'd0;
      memory_write  <= 4'd0;
    end else begin
      memory_enable <= {4{zero_mode}} | read_select | write_select | reply_select;
      memory_write  <= {4{zero_mode}} | write_select;
    end
  end

  integer m;

  always @(posedge clk) begin
    for (m = 0; m < 4; m = m + 1) begin
      if (zero_mode) begin
        memory_addr[8*m +: 8] <= zero_count;
      end else if (write_select[m]) begin
        memory_addr[8*m +: 8] <= stage4_word[9:2];
      end else if (read_select[m]) begin
        memory_addr[8*m +: 8] <= stage1_word[9:2];
      end else begin
        memory_addr[8*m +: 8] <= reply_word[9:2];
      end
    end
  end

  polc_sram_256x256 u_cov_ram_0 (
    .clk    (clk),
    .enable (memory_enable[0]),
    .write  (memory_write[0]),
    .addr   (memory_addr[7:0]),
    .wdata  (memory_wdata),
    .rdata  (memory_rdata_0)
  );

  polc_sram_256x256 u_cov_ram_1 (
    .clk    (clk),
    .enable (memory_enable[1]),
    .write  (memory_write[1]),
    .addr   (memory_addr[15:8]),
    .wdata  (memory_wdata),
    .rdata  (memory_rdata_1)
  );

  polc_sram_256x256 u_cov_ram_2 (
    .clk    (clk),
    .enable (memory_enable[2]),
    .write  (memory_write[2]),
    .addr   (memory_addr[23:16]),
    .wdata  (memory_wdata),
    .rdata  (memory_rdata_2)
  );

  polc_sram_256x256 u_cov_ram_3 (
    .clk    (clk),
    .enable (memory_enable[3]),
    .write  (memory_write[3]),
    .addr   (memory_addr[31:24]),
    .wdata  (memory_wdata),
    .rdata  (memory_rdata_3)
  );

  // Lanes

  wire [5:0] next_row_index;

  assign next_row_index = stage2_word[9:4] + 6'd1;

  polc_cov_datapath u_datapath (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .snapshot_data    (snapshot_rdata),
    .quad_select      (stage2_word[1:0]),
    .pair_from_memory (~stage2_phase),
    .row_load         (stage2_valid & ~stage2_phase & (stage2_word[3:0] == 4'd0)),
    .row_from_quad    (stage2_word[9:4] == 6'd0),
    .next_row_load    (stage2_valid & ~stage2_phase & (stage2_word[3:0] == next_row_index[5:2])),
    .next_row_select  (next_row_index[1:0]),
    .memory_data_0    (memory_rdata_0),
    .memory_data_1    (memory_rdata_1),
    .memory_data_2    (memory_rdata_2),
    .memory_data_3    (memory_rdata_3),
    .memory_select    (data_select),
    .old_load         (data_valid & ~(reply_mode & reply_fill)),
    .old_half         (stage4_phase),
    .new_low_load     ((stage4_valid & ~stage4_phase) | (reply_capture & reply_fill) | zero_mode),
    .new_high_load    ((stage4_valid & stage4_phase) | (reply_capture & reply_fill) | zero_mode),
    .new_from_sum     (stage4_valid),
    .new_from_memory  (reply_capture & reply_fill),
    .payload_slot     (reply_drain),
    .payload_half     (reply_half),
    .write_data       (memory_wdata),
    .payload          (payload)
  );

  // Status
  assign init_done          = init_done_q;
  assign frames_accumulated = accumulated;
  assign snapshot_skipped   = skipped;

endmodule
