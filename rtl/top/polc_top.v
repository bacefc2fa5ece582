// Rosestone-POLC top level
module polc_top (
  input          clk_core,
  input          rst_core_n,
  input          clk_link,
  input          rst_link_n,
  input  [127:0] link_data,
  input  [1:0]   link_type,
  input          link_valid,
  output         link_ready,
  output [127:0] cmd_data,
  output [1:0]   cmd_type,
  output         cmd_valid,
  input          cmd_ready,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Reset synchronizers, each reset in each clock
  wire core_reset_n;
  wire core_reset_link_n;
  wire link_reset_n;
  wire link_reset_core_n;

  polc_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  polc_reset_sync u_core_reset_link_sync (
    .clk         (clk_link),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_link_n)
  );

  polc_reset_sync u_link_reset_sync (
    .clk         (clk_link),
    .reset_in_n  (rst_link_n),
    .reset_out_n (link_reset_n)
  );

  polc_reset_sync u_link_reset_core_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_link_n),
    .reset_out_n (link_reset_core_n)
  );

  // Either reset empties the input buffer from both sides
  wire core_reset;
  wire buffer_link_reset;
  wire buffer_core_reset;
  wire packet_reset;

  assign core_reset = !core_reset_n;
  assign buffer_link_reset = !(core_reset_link_n && link_reset_n);
  assign buffer_core_reset = !(core_reset_n && link_reset_core_n);
  assign packet_reset = !link_reset_core_n;

  // Link receiver
  wire         beat_valid;
  wire [1:0]   beat_type;
  wire [127:0] beat_data;
  wire         beat_ready;

  polc_link_receiver u_link_receiver (
    .clk_link   (clk_link),
    .link_reset (buffer_link_reset),
    .link_data  (link_data),
    .link_type  (link_type),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .clk_core   (clk_core),
    .core_reset (buffer_core_reset),
    .beat_valid (beat_valid),
    .beat_type  (beat_type),
    .beat_data  (beat_data),
    .beat_ready (beat_ready)
  );

  // Packet decoder
  wire         packets_enabled;
  wire         frame_ready;
  wire         commit_ready;
  wire         subset_ready;
  wire         frame_begin;
  wire         frame_complete;
  wire         frame_abandon;
  wire         slope_credit;
  wire         slope_sent;
  wire [3:0]   down_valid;
  wire [1:0]   down_kind;
  wire [9:0]   down_addr;
  wire [127:0] down_data;
  wire         active_bank;
  wire [15:0]  gain_active;
  wire         run_flag;
  wire [15:0]  frame_tag;
  wire [31:0]  frame_count;
  wire         subset_write;
  wire [1:0]   subset_beat;
  wire         subset_commit;
  wire         command_push;
  wire         command_clear;
  wire         command_read;
  wire         command_full;
  wire [31:0]  frames_accumulated;
  wire         snapshot_skipped;
  wire         status_pending;
  wire         status_sent;
  wire         frame_sent;
  wire [223:0] status_fields;

  polc_packet_decoder u_packet_decoder (
    .clk                (clk_core),
    .reset              (core_reset),
    .link_reset         (packet_reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_type          (beat_type),
    .beat_data          (beat_data),
    .beat_ready         (beat_ready),
    .packets_enabled    (packets_enabled),
    .frame_ready        (frame_ready),
    .commit_ready       (commit_ready),
    .subset_ready       (subset_ready),
    .frame_begin        (frame_begin),
    .frame_complete     (frame_complete),
    .frame_abandon      (frame_abandon),
    .slope_credit       (slope_credit),
    .slope_sent         (slope_sent),
    .down_valid         (down_valid),
    .down_kind          (down_kind),
    .down_addr          (down_addr),
    .down_data          (down_data),
    .active_bank        (active_bank),
    .gain_active        (gain_active),
    .run_flag           (run_flag),
    .frame_tag          (frame_tag),
    .frame_count        (frame_count),
    .subset_write       (subset_write),
    .subset_beat        (subset_beat),
    .subset_commit      (subset_commit),
    .command_push       (command_push),
    .command_clear      (command_clear),
    .command_read       (command_read),
    .command_full       (command_full),
    .frames_accumulated (frames_accumulated),
    .snapshot_skipped   (snapshot_skipped),
    .status_pending     (status_pending),
    .status_sent        (status_sent),
    .frame_sent         (frame_sent),
    .status_fields      (status_fields)
  );

  // Sequencer
  wire       clear_done;
  wire       cov_init_done;
  wire       gather_empty;
  wire       frame_start;
  wire       frame_capture;
  wire       frame_abort;
  wire       final_start;
  wire       final_done;
  wire       predict_start;
  wire [3:0] rpass_done;
  wire [3:0] ppass_done;
  wire       ctl_rpass_start;
  wire       ctl_ppass_start;

  polc_sequencer u_sequencer (
    .clk             (clk_core),
    .reset           (core_reset),
    .clear_done      (clear_done),
    .cov_init_done   (cov_init_done),
    .frame_begin     (frame_begin),
    .frame_complete  (frame_complete),
    .frame_abandon   (frame_abandon),
    .run_flag        (run_flag),
    .packets_enabled (packets_enabled),
    .frame_ready     (frame_ready),
    .commit_ready    (commit_ready),
    .subset_ready    (subset_ready),
    .gather_empty    (gather_empty),
    .frame_start     (frame_start),
    .frame_capture   (frame_capture),
    .frame_abort     (frame_abort),
    .final_start     (final_start),
    .final_done      (final_done),
    .predict_start   (predict_start),
    .rpass_done      (rpass_done),
    .ppass_done      (ppass_done),
    .ctl_rpass_start (ctl_rpass_start),
    .ctl_ppass_start (ctl_ppass_start)
  );

  // POL gather and broadcast
  wire [3:0]  pol_valid;
  wire [63:0] pol_data;
  wire        bcast_valid;
  wire [15:0] bcast_data;
  wire        command_valid;
  wire [15:0] command_data;
  wire        cov_frame_start;
  wire        cov_frame_capture;
  wire        cov_slope_valid;
  wire [7:0]  cov_slope_index;
  wire [15:0] cov_slope_data;
  wire        cov_frame_end;
  wire        cov_frame_abort;

  polc_pol_gather u_pol_gather (
    .clk               (clk_core),
    .reset             (core_reset),
    .pol_valid         (pol_valid),
    .pol_data          (pol_data),
    .bcast_valid       (bcast_valid),
    .bcast_data        (bcast_data),
    .slope_sent        (slope_sent),
    .slope_credit      (slope_credit),
    .frame_start       (frame_start),
    .frame_capture     (frame_capture),
    .frame_abort       (frame_abort),
    .gather_empty      (gather_empty),
    .command_valid     (command_valid),
    .command_data      (command_data),
    .cov_frame_start   (cov_frame_start),
    .cov_frame_capture (cov_frame_capture),
    .cov_slope_valid   (cov_slope_valid),
    .cov_slope_index   (cov_slope_index),
    .cov_slope_data    (cov_slope_data),
    .cov_frame_end     (cov_frame_end),
    .cov_frame_abort   (cov_frame_abort)
  );

  // Integrator
  wire [3:0]   ctl_drain;
  wire [3:0]   sum_valid;
  wire [319:0] sum_data;
  wire         group_credit;
  wire         group_issue;
  wire         command_beat_valid;
  wire [127:0] command_beat_data;
  wire         command_beat_last;

  polc_integrator u_integrator (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .clear_done    (clear_done),
    .gain_active   (gain_active),
    .final_start   (final_start),
    .final_done    (final_done),
    .predict_start (predict_start),
    .ctl_drain     (ctl_drain),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .group_credit  (group_credit),
    .group_issue   (group_issue),
    .beat_valid    (command_beat_valid),
    .beat_data     (command_beat_data),
    .beat_last     (command_beat_last),
    .command_valid (command_valid),
    .command_data  (command_data)
  );

  // Covariance engine
  wire         reply_valid;
  wire [1:0]   reply_type;
  wire [127:0] reply_data;
  wire         reply_last;
  wire         reply_ready;

  polc_covariance u_covariance (
    .clk                (clk_core),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .init_done          (cov_init_done),
    .frame_start        (cov_frame_start),
    .frame_capture      (cov_frame_capture),
    .slope_valid        (cov_slope_valid),
    .slope_index        (cov_slope_index),
    .slope_data         (cov_slope_data),
    .frame_end          (cov_frame_end),
    .frame_abort        (cov_frame_abort),
    .subset_write       (subset_write),
    .subset_beat        (subset_beat),
    .subset_data        (down_data),
    .subset_commit      (subset_commit),
    .command_push       (command_push),
    .command_clear      (command_clear),
    .command_read       (command_read),
    .command_frames     (frame_count[15:0]),
    .command_full       (command_full),
    .reply_valid        (reply_valid),
    .reply_type         (reply_type),
    .reply_data         (reply_data),
    .reply_last         (reply_last),
    .reply_ready        (reply_ready),
    .frames_accumulated (frames_accumulated),
    .snapshot_skipped   (snapshot_skipped)
  );

  // Command output
  polc_command_output u_command_output (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .header_request (frame_complete),
    .frame_tag      (frame_tag),
    .frame_count    (frame_count),
    .group_credit   (group_credit),
    .group_issue    (group_issue),
    .beat_valid     (command_beat_valid),
    .beat_data      (command_beat_data),
    .beat_last      (command_beat_last),
    .frame_sent     (frame_sent),
    .status_pending (status_pending),
    .status_fields  (status_fields),
    .status_sent    (status_sent),
    .reply_valid    (reply_valid),
    .reply_type     (reply_type),
    .reply_data     (reply_data),
    .reply_last     (reply_last),
    .reply_ready    (reply_ready),
    .cmd_valid      (cmd_valid),
    .cmd_type       (cmd_type),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready)
  );

  // Partitions, with the scan chains of the partitions in series
  wire [3:0] partition_scan_0;
  wire [3:0] partition_scan_1;
  wire [3:0] partition_scan_2;

  polc_partition u_partition_0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .down_valid      (down_valid[0]),
    .down_kind       (down_kind),
    .down_addr       (down_addr),
    .down_data       (down_data),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .ctl_rpass_start (ctl_rpass_start),
    .ctl_bank        (active_bank),
    .ctl_ppass_start (ctl_ppass_start),
    .ctl_drain       (ctl_drain[0]),
    .pol_valid       (pol_valid[0]),
    .pol_data        (pol_data[15:0]),
    .sum_valid       (sum_valid[0]),
    .sum_data        (sum_data[79:0]),
    .rpass_done      (rpass_done[0]),
    .ppass_done      (ppass_done[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (partition_scan_0)
  );

  polc_partition u_partition_1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .down_valid      (down_valid[1]),
    .down_kind       (down_kind),
    .down_addr       (down_addr),
    .down_data       (down_data),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .ctl_rpass_start (ctl_rpass_start),
    .ctl_bank        (active_bank),
    .ctl_ppass_start (ctl_ppass_start),
    .ctl_drain       (ctl_drain[1]),
    .pol_valid       (pol_valid[1]),
    .pol_data        (pol_data[31:16]),
    .sum_valid       (sum_valid[1]),
    .sum_data        (sum_data[159:80]),
    .rpass_done      (rpass_done[1]),
    .ppass_done      (ppass_done[1]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_0),
    .scan_out        (partition_scan_1)
  );

  polc_partition u_partition_2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .down_valid      (down_valid[2]),
    .down_kind       (down_kind),
    .down_addr       (down_addr),
    .down_data       (down_data),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .ctl_rpass_start (ctl_rpass_start),
    .ctl_bank        (active_bank),
    .ctl_ppass_start (ctl_ppass_start),
    .ctl_drain       (ctl_drain[2]),
    .pol_valid       (pol_valid[2]),
    .pol_data        (pol_data[47:32]),
    .sum_valid       (sum_valid[2]),
    .sum_data        (sum_data[239:160]),
    .rpass_done      (rpass_done[2]),
    .ppass_done      (ppass_done[2]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_1),
    .scan_out        (partition_scan_2)
  );

  polc_partition u_partition_3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .down_valid      (down_valid[3]),
    .down_kind       (down_kind),
    .down_addr       (down_addr),
    .down_data       (down_data),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .ctl_rpass_start (ctl_rpass_start),
    .ctl_bank        (active_bank),
    .ctl_ppass_start (ctl_ppass_start),
    .ctl_drain       (ctl_drain[3]),
    .pol_valid       (pol_valid[3]),
    .pol_data        (pol_data[63:48]),
    .sum_valid       (sum_valid[3]),
    .sum_data        (sum_data[319:240]),
    .rpass_done      (rpass_done[3]),
    .ppass_done      (ppass_done[3]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_2),
    .scan_out        (scan_out[7:4])
  );

  // Top chains are stitched at scan insertion
  assign scan_out[3:0] = 4'b0000;

endmodule
