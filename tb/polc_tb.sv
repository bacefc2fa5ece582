// Rosestone-POLC top-level testbench
`timescale 1ns/1ps

module polc_tb;

  import polc_tb_pkg::*;

  // Design ports
  logic         clk_core = 1'b0;
  logic         clk_link = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_link_n = 1'b0;
  logic [127:0] link_data = '0;
  logic [1:0]   link_type = '0;
  logic         link_valid = 1'b0;
  wire          link_ready;
  wire  [127:0] cmd_data;
  wire  [1:0]   cmd_type;
  wire          cmd_valid;
  logic         cmd_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  polc_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .link_data  (link_data),
    .link_type  (link_type),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .cmd_data   (cmd_data),
    .cmd_type   (cmd_type),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 0.909;
  real   link_period = 1.250;
  real   core_high = 0.454;
  real   link_high = 0.625;
  real   core_phase = 0.100;
  real   link_phase = 0.337;
  longint cycle_limit = 200000;
  longint stall_limit = 40000;

  // Bounds of the specification
  localparam int RESET_CYCLES = 16;
  localparam int FRAME_PERIOD_BOUND = 2400;
  localparam int LATENCY_BOUND = 128;

  localparam int ERROR_LIMIT = 20;

  // Scoreboard and expected output
  polc_scoreboard sb = new();
  expected_t expect_frame [$];
  expected_t expect_reply [$];
  bit        compare_values = 1'b1;
  bit        use_scoreboard = 1'b1;
  real       frame_marks [$];
  real       frame_done_times [$];
  int        frame_latency [$];

  // Link driver
  link_item_t link_queue [$];
  bit     link_hold = 1'b1;
  bit     link_flush = 1'b0;
  bit     link_taken = 1'b0;
  bit     link_item_started = 1'b0;
  int     link_idle_left = 0;
  int     link_withdraw_percent = 0;
  int     link_gap_max = 0;
  longint link_handshakes = 0;

  // Command sink
  typedef enum int {READY_ALWAYS, READY_LOW, READY_RANDOM, READY_DUTY} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int     ready_percent = 100;
  int     ready_duty = 1;
  longint core_cycle = 0;
  longint cmd_handshakes = 0;
  longint last_progress = 0;
  bit     hold_pending = 1'b0;
  logic [129:0] hold_beat = '0;

  // Output protocol state
  int     frame_left = 0;
  int     reply_left = 0;
  int     reply_index = 0;
  bit [7:0] reply_opcode = 0;
  longint frames_seen = 0;
  longint replies_seen = 0;
  longint frame_beats_seen = 0;
  longint reply_beats_seen = 0;
  bit [31:0] seen_cov_frames = 0;
  bit [15:0] seen_status [16];

  // Reset tracking
  int     core_reset_edges = 0;
  int     link_reset_edges = 0;
  int     link_release_edges = 100;
  bit     judging = 1'b0;

  int     error_count = 0;
  bit [15:0] next_tag = 16'h0100;

  // Slopes and actuators that carry values; every other coefficient meets a zero
  bit     slope_used [256];
  bit     actuator_used [128];

  // Progress and errors
  function automatic void note(string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors", error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%10.1f ns] ERROR %s: %s", $realtime, test_name, message);
    if (error_count >= ERROR_LIMIT) begin
      note("too many errors, stopping");
      finish_run();
    end
  endfunction

  // Settings
  function automatic void read_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    if (!$value$plusargs("link_period_ns=%f", link_period)) link_period = 1.250;
    if (!$value$plusargs("gaps=%d", link_gap_max)) link_gap_max = 0;
    if (!$value$plusargs("withdraw=%d", link_withdraw_percent)) link_withdraw_percent = 0;
    core_period = $floor(core_period * 1000.0 + 0.5) / 1000.0;
    link_period = $floor(link_period * 1000.0 + 0.5) / 1000.0;
    core_high = $floor(core_period * 500.0) / 1000.0;
    link_high = $floor(link_period * 500.0) / 1000.0;
    void'($urandom(seed));
  endfunction

  function automatic void set_ready(ready_mode_t mode, int value = 100);
    ready_mode = mode;
    if (mode == READY_RANDOM) ready_percent = value;
    if (mode == READY_DUTY) ready_duty = value;
  endfunction

  // Read a sink setting such as always, random:30 or duty:8
  function automatic void read_ready_setting();
    string text;
    int value;
    if (!$value$plusargs("ready=%s", text)) return;
    if (text == "always") begin
      set_ready(READY_ALWAYS);
    end else if (text.len() > 7 && text.substr(0, 6) == "random:") begin
      value = text.substr(7, text.len() - 1).atoi();
      set_ready(READY_RANDOM, 100 - value);
    end else if (text.len() > 5 && text.substr(0, 4) == "duty:") begin
      value = text.substr(5, text.len() - 1).atoi();
      set_ready(READY_DUTY, value);
    end else begin
      fail($sformatf("unknown +ready=%s", text));
    end
  endfunction

  // Clocks
  task automatic run_core_clock();
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_period - core_high);
    end
  endtask

  task automatic run_link_clock();
    #(link_phase);
    forever begin
      clk_link = 1'b1;
      #(link_high);
      clk_link = 1'b0;
      #(link_period - link_high);
    end
  endtask

  function automatic bit near_edge(real when, real phase, real period, real high);
    real offset;
    offset = when - phase;
    offset = offset - period * $floor(offset / period);
    return offset < 0.006 || offset > period - 0.006 || (offset > high - 0.006 && offset < high + 0.006);
  endfunction

  // Keep a reset edge clear of every clock edge, so that no process races with it
  function automatic real clear_of_edges(real when);
    for (int tries = 0; tries < 100; tries++) begin
      if (!near_edge(when, core_phase, core_period, core_high) && !near_edge(when, link_phase, link_period, link_high)) break;
      when = when + 0.007;
    end
    return when;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Reset edge counters
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_reset_edges < 1000) core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge clk_link) begin
    if (!rst_core_n || !rst_link_n) begin
      if (link_reset_edges < 1000) link_reset_edges++;
      link_release_edges = 0;
      if (core_reset_edges >= 4 && link_reset_edges >= 4) judging = 1'b1;
    end else begin
      link_reset_edges = 0;
      if (link_release_edges < 1000) link_release_edges++;
    end
  end

  // Input beats in packet order
  function automatic void take_input(link_item_t item, real when);
    link_handshakes++;
    last_progress = core_cycle;
    if (item.dropped) begin
      if (item.beat.data[7:0] == OP_STATUS) sb.drop_status++;
      else sb.drop_cov_commands++;
    end
    if (sb.push(item.beat)) frame_marks.push_back(when);
    if (use_scoreboard) begin
      while (sb.frame_out.size() > 0) expect_frame.push_back(sb.frame_out.pop_front());
      while (sb.reply_out.size() > 0) expect_reply.push_back(sb.reply_out.pop_front());
    end else begin
      sb.flush_output();
    end
  endfunction

  // Link driver: drive at the falling edge, so the beat is steady at the rising one
  always @(negedge clk_link) begin
    link_item_t item;
    if (link_taken) begin
      void'(link_queue.pop_front());
      link_taken = 1'b0;
      link_item_started = 1'b0;
    end
    if (link_flush) begin
      link_queue.delete();
      link_flush = 1'b0;
      link_item_started = 1'b0;
    end

    if (judging) begin
      if ($isunknown(link_ready)) fail("link_ready is unknown");
      if (link_reset_edges >= 4 && link_ready === 1'b1) fail("link_ready is high while a reset holds the link side");
      if (rst_core_n && rst_link_n && link_release_edges < 2 && link_ready === 1'b1) begin
        fail("link_ready rose before the reset synchronizer released");
      end
    end

    link_valid = 1'b0;
    link_type = 2'($urandom);
    link_data = {$urandom, $urandom, $urandom, $urandom};
    if (!link_hold && link_queue.size() > 0) begin
      item = link_queue[0];
      if (!link_item_started) begin
        link_idle_left = item.gap;
        if (link_gap_max > 0) link_idle_left += $urandom_range(link_gap_max);
        link_item_started = 1'b1;
      end
      if (link_idle_left > 0) begin
        link_idle_left--;
        last_progress = core_cycle;
      end else if (now_ps() < item.not_before_ps) begin
        last_progress = core_cycle;
      end else if (link_withdraw_percent > 0 && $urandom_range(99) < link_withdraw_percent) begin
        link_valid = 1'b0;
      end else begin
        link_valid = 1'b1;
        link_type = item.beat.kind;
        link_data = item.beat.data;
      end
    end

    if (link_valid && link_ready === 1'b1) begin
      link_taken = 1'b1;
      take_input(item, $realtime + (link_period - link_high));
    end
  end

  // Command sink
  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_DUTY: return (core_cycle % ready_duty) == 0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string show(logic [129:0] beat);
    return $sformatf("%0d:%032h", beat[129:128], beat[127:0]);
  endfunction

  function automatic void compare(string stream, longint number, ref expected_t expected [$], input logic [129:0] beat);
    expected_t entry;
    if (!compare_values) return;
    if (expected.size() == 0) begin
      fail($sformatf("extra %s beat %0d: %s", stream, number, show(beat)));
      return;
    end
    entry = expected.pop_front();
    if (((beat ^ entry.beat) & entry.mask) !== '0) begin
      fail($sformatf("%s beat %0d mismatch: expected %s mask %s, got %s", stream, number, show(entry.beat),
                     show(entry.mask), show(beat)));
    end
  endfunction

  // Output beats, checked for protocol and against the expected streams
  function automatic void take_output(logic [129:0] beat, real when);
    logic [1:0]   kind;
    logic [127:0] data;
    kind = beat[129:128];
    data = beat[127:0];
    cmd_handshakes++;
    last_progress = core_cycle;

    if (kind != TYPE_DATA && !(kind == TYPE_PAYLOAD && reply_opcode == OP_COV_READ) && $isunknown(beat)) begin
      fail($sformatf("unknown bits in output beat %s", show(beat)));
    end

    if (kind == TYPE_DROPPED) begin
      fail($sformatf("output beat of type 3: %s", show(beat)));
    end else if (kind == TYPE_HEADER && data[7:0] == OP_FRAME) begin
      if (frame_left != 0) fail($sformatf("frame header after %0d of 16 command beats", 16 - frame_left));
      frame_left = 16;
      compare("frame", frame_beats_seen, expect_frame, beat);
      frame_beats_seen++;
    end else if (kind == TYPE_HEADER) begin
      if (reply_left != 0) fail($sformatf("reply header %s inside a reply with %0d beats left", show(beat), reply_left));
      if (data[7:0] != OP_COV_READ && data[7:0] != OP_STATUS) fail($sformatf("header of unknown opcode: %s", show(beat)));
      reply_left = data[31:16];
      reply_index = 0;
      reply_opcode = data[7:0];
      if (data[7:0] == OP_COV_READ) seen_cov_frames = data[63:32];
      compare("reply", reply_beats_seen, expect_reply, beat);
      reply_beats_seen++;
      if (reply_left == 0) replies_seen++;
    end else if (kind == TYPE_DATA) begin
      if (frame_left == 0) fail($sformatf("command beat outside a frame: %s", show(beat)));
      else frame_left--;
      compare("frame", frame_beats_seen, expect_frame, beat);
      frame_beats_seen++;
      if (frame_left == 0) begin
        frames_seen++;
        frame_done_times.push_back(when);
        if (frame_marks.size() > 0) begin
          frame_latency.push_back(int'($ceil((when - frame_marks.pop_front()) / core_period - 0.001)));
        end
      end
    end else begin
      if (reply_left == 0) begin
        fail($sformatf("payload beat outside a reply: %s", show(beat)));
      end else begin
        if (reply_opcode == OP_STATUS && reply_index < 2) begin
          for (int f = 0; f < 8; f++) seen_status[8 * reply_index + f] = data[16 * f +: 16];
        end
        reply_index++;
        reply_left--;
        if (reply_left == 0) replies_seen++;
      end
      compare("reply", reply_beats_seen, expect_reply, beat);
      reply_beats_seen++;
    end
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;
    cmd_ready = next_ready();
    if (judging) begin
      if ($isunknown(cmd_valid) || $isunknown(cmd_type)) begin
        fail($sformatf("control output unknown: cmd_valid %b cmd_type %b", cmd_valid, cmd_type));
      end
      if (core_reset_edges >= 4 && cmd_valid !== 1'b0) fail("cmd_valid is high during the core reset");
      if (hold_pending && rst_core_n && (cmd_valid !== 1'b1 || {cmd_type, cmd_data} !== hold_beat)) begin
        fail($sformatf("output beat %s changed before it was taken, now valid %b %s", show(hold_beat), cmd_valid,
                       show({cmd_type, cmd_data})));
      end
      if (cmd_valid === 1'b1 && cmd_ready) take_output({cmd_type, cmd_data}, $realtime + (core_period - core_high));
      hold_pending = rst_core_n && cmd_valid === 1'b1 && !cmd_ready;
      hold_beat = {cmd_type, cmd_data};
    end
  end

  // Watchdog
  task automatic run_watchdog();
    forever begin
      @(negedge clk_core);
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
        finish_run();
      end
      if (core_cycle - last_progress > stall_limit && (link_queue.size() > 0 || expect_frame.size() > 0 || expect_reply.size() > 0)) begin
        fail($sformatf("watchdog: no transfer for %0d core cycles with %0d input beats and %0d output beats pending",
                       stall_limit, link_queue.size(), expect_frame.size() + expect_reply.size()));
        finish_run();
      end
    end
  endtask

  // Vector files from the reference model
  localparam int BEATS_MAX = 131072;
  localparam int OUTPUT_MAX = 65536;
  logic [151:0] beats_file [0:BEATS_MAX];
  logic [135:0] cmd_file [0:OUTPUT_MAX];
  logic [135:0] reply_file [0:OUTPUT_MAX];

  // Stimulus and test sequences; a class, so that its steps stay out of line
  class bench_steps;

    // Stimulus
    function bit [127:0] junk();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function void offer(beat_t beat, int gap = 0, longint not_before_ps = 0);
      link_item_t item;
      item.beat = beat;
      item.gap = gap;
      item.dropped = 1'b0;
      item.not_before_ps = not_before_ps;
      link_queue.push_back(item);
    endfunction

    // Offer a COV_CONTROL, COV_READ or STATUS that the test expects to be dropped
    function void offer_dropped(beat_t beat);
      link_item_t item;
      item.beat = beat;
      item.gap = 0;
      item.dropped = 1'b1;
      item.not_before_ps = 0;
      link_queue.push_back(item);
    endfunction

    function shortint random_value(int limit);
      return shortint'(int'($urandom_range(2 * limit)) - limit);
    endfunction

    // Use every slope and actuator, or a run of 16 slopes and 8 actuators in each partition
    function void choose_used(bit dense);
      int slope_start;
      int actuator_start;
      foreach (slope_used[i]) slope_used[i] = dense;
      foreach (actuator_used[a]) actuator_used[a] = dense;
      if (!dense) begin
        for (int p = 0; p < 4; p++) begin
          slope_start = 64 * p + 8 * $urandom_range(6);
          for (int i = 0; i < 16; i++) slope_used[slope_start + i] = 1'b1;
          actuator_start = 32 * p + 8 * $urandom_range(3);
          for (int a = 0; a < 8; a++) actuator_used[actuator_start + a] = 1'b1;
        end
      end
    endfunction

    function int random_used_slope();
      int i;
      do i = $urandom_range(255); while (!slope_used[i]);
      return i;
    endfunction

    // Whole columns are written, with zeros in rows that are not used
    function bit d_column_used(int address);
      return actuator_used[address % 128];
    endfunction

    function bit r_column_used(int address);
      return slope_used[(address % 1024) / 4];
    endfunction

    function bit [127:0] d_word(int address);
      bit [127:0] word;
      int row;
      word = '0;
      row = 64 * (address / 1024) + 8 * ((address % 1024) / 128);
      for (int i = 0; i < 8; i++) begin
        if (slope_used[row + i] && d_column_used(address)) word[16 * i +: 16] = random_value(512);
      end
      return word;
    endfunction

    function bit [127:0] r_word(int address);
      bit [127:0] word;
      int actuator;
      word = '0;
      actuator = 32 * (address / 1024) + 8 * (address % 4);
      for (int i = 0; i < 8; i++) begin
        if (actuator_used[actuator + i] && r_column_used(address)) word[16 * i +: 16] = random_value(2048);
      end
      return word;
    endfunction

    function bit [127:0] matrix_word(bit [7:0] opcode, int address);
      return opcode == OP_WRITE_D ? d_word(address % 4096) : r_word(address % 4096);
    endfunction

    function void offer_write(bit [7:0] opcode, int count, int address);
      offer(write_header(opcode, 16'(count), 12'(address)));
      for (int k = 0; k < count; k++) offer(data_beat(TYPE_PAYLOAD, matrix_word(opcode, address + k)));
    endfunction

    // Write every word of the used columns, one packet for each run of addresses
    function void offer_matrix(bit [7:0] opcode);
      int start;
      bit used;
      start = -1;
      for (int address = 0; address <= 4096; address++) begin
        used = address < 4096 && (opcode == OP_WRITE_D ? d_column_used(address) : r_column_used(address));
        if (used && start < 0) start = address;
        if (!used && start >= 0) begin
          offer_write(opcode, address - start, start);
          start = -1;
        end
      end
    endfunction

    function bit [127:0] slope_word(int beat);
      bit [127:0] word;
      word = '0;
      for (int i = 0; i < 8; i++) begin
        if (slope_used[8 * beat + i]) word[16 * i +: 16] = random_value(4000);
      end
      return word;
    endfunction

    function bit [15:0] new_tag();
      next_tag++;
      return next_tag - 16'd1;
    endfunction

    // Offer slope beats, spaced by spacing_ps from start_ps when it is set
    function void offer_slopes(int first, int count, longint start_ps = 0, longint spacing_ps = 0);
      for (int b = first; b < first + count; b++) begin
        offer(data_beat(TYPE_DATA, slope_word(b)), 0, spacing_ps > 0 ? start_ps + (b + 1) * spacing_ps : 0);
      end
    endfunction

    function bit [15:0] offer_frame(int beats = 32, longint start_ps = 0, longint spacing_ps = 0);
      bit [15:0] tag;
      tag = new_tag();
      offer(frame_header(tag), 0, start_ps);
      offer_slopes(0, beats, start_ps, spacing_ps);
      return tag;
    endfunction

    task wait_core(int cycles);
      repeat (cycles) @(negedge clk_core);
    endtask

    task wait_link_idle();
      while (link_queue.size() > 0) @(negedge clk_link);
    endtask

    // Wait until every expected output beat has been seen
    task wait_output_idle(int limit = 60000);
      int waited;
      wait_link_idle();
      waited = 0;
      while ((expect_frame.size() > 0 || expect_reply.size() > 0 || frame_left > 0 || reply_left > 0) && waited < limit) begin
        @(negedge clk_core);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("output still owes %0d frame and %0d reply beats after %0d cycles", expect_frame.size(),
                       expect_reply.size(), limit));
      end
    endtask

    // Wait until no pass runs: output drained and the prediction pass over
    task wait_quiet(int extra = 1200);
      wait_output_idle();
      wait_core(extra);
    endtask

    task wait_presented(bit [7:0] opcode, int limit = 20000);
      int waited;
      waited = 0;
      while (!(cmd_valid === 1'b1 && cmd_type === TYPE_HEADER && cmd_data[7:0] === opcode) && waited < limit) begin
        @(negedge clk_core);
        waited++;
      end
      if (waited >= limit) fail($sformatf("no header of opcode %02h appeared within %0d cycles", opcode, limit));
    endtask

    function void flush_expected();
      expect_frame.delete();
      expect_reply.delete();
      frame_marks.delete();
      sb.flush_output();
      frame_left = 0;
      reply_left = 0;
      hold_pending = 1'b0;
    endfunction

    // Pulse resets at the minimum length; the first beat after it is offered while the reset still holds
    task pulse_reset(bit core, bit link, link_item_t first, bit offer_first = 1'b1);
      real start;
      real length;
      start = clear_of_edges($realtime);
      #(start - $realtime);
      link_hold = 1'b1;
      link_flush = 1'b1;
      if (core) rst_core_n = 1'b0;
      if (link) rst_link_n = 1'b0;
      if (core) sb.core_reset();
      else sb.link_reset();

      length = RESET_CYCLES * ((link_period > core_period) ? link_period : core_period);
      repeat (4) @(posedge clk_link);
      if (offer_first) link_queue.push_back(first);
      link_hold = 1'b0;

      #(clear_of_edges(start + length) - $realtime);
      if (core) flush_expected();
      rst_core_n = 1'b1;
      rst_link_n = 1'b1;
    endtask

    // Both resets at the minimum length, as from power-up
    task reset_start();
      link_item_t none;
      none = '0;
      judging = 1'b0;
      rst_core_n = 1'b0;
      rst_link_n = 1'b0;
      wait_core(2);
      pulse_reset(1'b1, 1'b1, none, 1'b0);
      flush_expected();
      note("reset released");
    endtask

    // Wait for the first beat after a reset to be taken
    task expect_taken_after_reset(longint handshakes_before, string what);
      int waited;
      waited = 0;
      while (link_handshakes == handshakes_before && waited < 1000) begin
        @(negedge clk_link);
        waited++;
      end
      if (link_handshakes == handshakes_before) fail($sformatf("no beat taken within 1000 link cycles after the %s", what));
      else note($sformatf("first beat after the %s taken %0d link cycles after release", what, waited));
    endtask

    // D, one or both R banks and the gain; the active bank ends at 0 with both banks, else at 1
    task load_matrices(bit dense, bit both_banks, bit [15:0] gain);
      choose_used(dense);
      note($sformatf("loading D and %0s, %0s", both_banks ? "both R banks" : "one R bank", dense ? "every column" : "a subset of columns"));
      offer_matrix(OP_WRITE_D);
      if (both_banks) begin
        offer(commit_header(1'b1, 1'b0));
        offer_matrix(OP_WRITE_R);
        offer(commit_header(1'b1, 1'b0));
      end
      offer_matrix(OP_WRITE_R);
      offer(gain_header(gain));
      offer(commit_header(!both_banks, 1'b1));
      wait_link_idle();
    endtask

    // A clear takes effect some cycles after its packet, and STATUS samples at once, so let it settle first
    task check_status(string when);
      wait_output_idle();
      wait_core(400);
      offer(header(OP_STATUS));
      wait_output_idle();
      note($sformatf("status checked %s", when));
    endtask

    // Check that nothing is left over at the end
    task finish_checks();
      wait_core(400);
      if (link_queue.size() > 0) fail($sformatf("%0d input beats were never taken", link_queue.size()));
      if (compare_values && expect_frame.size() > 0) fail($sformatf("%0d expected frame beats missing", expect_frame.size()));
      if (compare_values && expect_reply.size() > 0) fail($sformatf("%0d expected reply beats missing", expect_reply.size()));
      if (frame_left != 0) fail($sformatf("frame stopped with %0d command beats left", frame_left));
      if (reply_left != 0) fail($sformatf("reply stopped with %0d beats left", reply_left));
      note($sformatf("%0d input beats, %0d output beats, %0d frames, %0d replies", link_handshakes, cmd_handshakes,
                     frames_seen, replies_seen));
    endtask

    // Sustained full-rate frames: throughput, and the activity for power
    task test_workload();
      int frames;
      real period;
      if (!$value$plusargs("frames=%d", frames)) frames = 12;
      cycle_limit = 40000 + frames * 3000;
      reset_start();
      load_matrices(1'b1, 1'b0, 16'h4000);
      offer(cov_control_header(1'b1, 1'b1, 1'b0));
      note($sformatf("%0d frames back to back", frames));
      for (int f = 0; f < frames; f++) void'(offer_frame());
      wait_output_idle();

      if (frame_done_times.size() != frames) begin
        fail($sformatf("%0d of %0d frames completed", frame_done_times.size(), frames));
      end else begin
        period = (frame_done_times[frames - 1] - frame_done_times[2]) / (frames - 3) / core_period;
        note($sformatf("steady frame period %0.1f core cycles", period));
        $display("FIGURE frame_cycles %0d", int'($ceil(period)));
        $display("FIGURE workload_from_ns %0d", int'(frame_done_times[2]));
        $display("FIGURE workload_to_ns %0d", int'(frame_done_times[frames - 1]));
        if (period > FRAME_PERIOD_BOUND) fail($sformatf("frame period %0.1f is above %0d cycles", period, FRAME_PERIOD_BOUND));
      end

      offer(header(OP_COV_READ));
      wait_output_idle();
      check_status("after the workload");
    endtask

    // Nominal slope rate: latency from the last slope beat to the last command beat
    task test_latency();
      int frames;
      int worst;
      longint start_ps;
      longint frame_ps;
      longint beat_ps;
      if (!$value$plusargs("frames=%d", frames)) frames = 6;
      cycle_limit = 40000 + frames * 3000;
      reset_start();
      load_matrices(1'b1, 1'b0, 16'h4000);
      wait_quiet(2400);

      frame_ps = longint'(2400.0 * core_period * 1000.0);
      beat_ps = longint'(32.0 * core_period * 1000.0);
      start_ps = now_ps() + 10000;
      note($sformatf("%0d frames, one every 2400 core cycles, a slope beat every 32", frames));
      for (int f = 0; f < frames; f++) void'(offer_frame(32, start_ps + f * frame_ps, beat_ps));
      wait_output_idle();

      worst = 0;
      foreach (frame_latency[f]) begin
        note($sformatf("frame %0d latency %0d core cycles", f, frame_latency[f]));
        if (frame_latency[f] > worst) worst = frame_latency[f];
      end
      if (frame_latency.size() != frames) begin
        fail($sformatf("%0d of %0d frames measured", frame_latency.size(), frames));
      end else begin
        $display("FIGURE latency_cycles %0d", worst);
        if (worst > LATENCY_BOUND) fail($sformatf("latency %0d is above %0d cycles", worst, LATENCY_BOUND));
      end
    endtask

    // The top digit of a line is 0 once read and f where no line was read
    function int file_count(string path, logic [3:0] first, logic [31:0] count, int limit);
      if (first !== 4'd0) begin
        fail($sformatf("%s: no count line", path));
        return -1;
      end
      if (count > limit) begin
        fail($sformatf("%s: %0d lines, more than the bench holds (%0d)", path, count, limit));
        return -1;
      end
      return count;
    endfunction

    function void check_lines(string path, int count, logic [3:0] top [$]);
      for (int n = 1; n <= count; n++) begin
        if (top[n] !== 4'd0) fail($sformatf("%s: line %0d missing", path, n));
      end
      if (top[count + 1] !== 4'hf) fail($sformatf("%s: more lines than its count %0d", path, count));
    endfunction

    task run_case(string name);
      string base;
      int beats;
      int commands;
      int replies;
      longint gaps;
      polc_scoreboard model_check;
      expected_t entry;
      logic [129:0] line;
      logic [3:0] top [$];

      // Read the three files
      base = {"tests/cases/", name};
      foreach (beats_file[n]) beats_file[n] = {4'hf, 148'd0};
      foreach (cmd_file[n]) cmd_file[n] = {4'hf, 132'd0};
      foreach (reply_file[n]) reply_file[n] = {4'hf, 132'd0};
      $readmemh({base, ".beats.hex"}, beats_file);
      $readmemh({base, ".cmd.hex"}, cmd_file);
      $readmemh({base, ".reply.hex"}, reply_file);
      beats = file_count({base, ".beats.hex"}, beats_file[0][151:148], beats_file[0][31:0], BEATS_MAX - 1);
      commands = file_count({base, ".cmd.hex"}, cmd_file[0][135:132], cmd_file[0][31:0], OUTPUT_MAX - 1);
      replies = file_count({base, ".reply.hex"}, reply_file[0][135:132], reply_file[0][31:0], OUTPUT_MAX - 1);
      if (beats < 0 || commands < 0 || replies < 0) return;
      top.delete();
      for (int n = 0; n <= beats + 1; n++) top.push_back(beats_file[n][151:148]);
      check_lines({base, ".beats.hex"}, beats, top);
      top.delete();
      for (int n = 0; n <= commands + 1; n++) top.push_back(cmd_file[n][135:132]);
      check_lines({base, ".cmd.hex"}, commands, top);
      top.delete();
      for (int n = 0; n <= replies + 1; n++) top.push_back(reply_file[n][135:132]);
      check_lines({base, ".reply.hex"}, replies, top);
      note($sformatf("case %s: %0d input beats, %0d frame beats, %0d reply beats", name, beats, commands, replies));

      // Replay the case through the scoreboard and hold it to the model's files
      model_check = new();
      gaps = 0;
      for (int n = 1; n <= beats; n++) begin
        void'(model_check.push(data_beat(beats_file[n][129:128], beats_file[n][127:0])));
        gaps += beats_file[n][147:132];
      end
      if (model_check.frame_out.size() != commands || model_check.reply_out.size() != replies) begin
        fail($sformatf("scoreboard gives %0d frame and %0d reply beats for case %s, the files %0d and %0d",
                       model_check.frame_out.size(), model_check.reply_out.size(), name, commands, replies));
      end
      for (int n = 1; n <= commands && n <= model_check.frame_out.size(); n++) begin
        entry = model_check.frame_out[n - 1];
        line = cmd_file[n][129:0];
        if (((line ^ entry.beat) & entry.mask) !== '0) begin
          fail($sformatf("scoreboard differs from %s.cmd.hex line %0d: %s against %s", name, n, show(entry.beat), show(line)));
        end
      end
      for (int n = 1; n <= replies && n <= model_check.reply_out.size(); n++) begin
        entry = model_check.reply_out[n - 1];
        line = reply_file[n][129:0];
        if (((line ^ entry.beat) & entry.mask) !== '0) begin
          fail($sformatf("scoreboard differs from %s.reply.hex line %0d: %s against %s", name, n, show(entry.beat), show(line)));
        end
      end
      note($sformatf("scoreboard replay of case %s compared with the reference vectors", name));

      // Drive the case and compare the output with the files
      cycle_limit = core_cycle + longint'(real'(gaps + beats) * link_period / core_period) * 2 + 200000;
      reset_start();
      for (int n = 1; n <= commands; n++) expect_frame.push_back(exact(data_beat(cmd_file[n][129:128], cmd_file[n][127:0])));
      for (int n = 1; n <= replies; n++) expect_reply.push_back(exact(data_beat(reply_file[n][129:128], reply_file[n][127:0])));
      for (int n = 1; n <= beats; n++) offer(data_beat(beats_file[n][129:128], beats_file[n][127:0]), int'(beats_file[n][147:132]));
      wait_output_idle(400000);
      wait_core(2000);
      note($sformatf("case %s done", name));
    endtask

    task test_vectors();
      string list;
      string names [$];
      int start;
      use_scoreboard = 1'b0;
      if (!$value$plusargs("cases=%s", list) && !$value$plusargs("case=%s", list)) begin
        list = "basic,saturation,config,covariance,rewrite";
      end
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list.getc(i) == ",") begin
          if (i > start) names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[n]) run_case(names[n]);
    endtask

    // Offset of the n-th reset from its trigger, stepping through two link cycles
    function real reset_offset(int number);
      real offset;
      offset = number * 0.331;
      return offset - 2.0 * link_period * $floor(offset / (2.0 * link_period));
    endfunction

    function link_item_t item_of(beat_t beat);
      link_item_t item;
      item.beat = beat;
      item.gap = 0;
      item.dropped = 1'b0;
      item.not_before_ps = 0;
      return item;
    endfunction

    function string reset_name(bit core, bit link);
      return core && link ? "both resets" : core ? "rst_core_n" : "rst_link_n";
    endfunction

    task wait_taken(longint count);
      while (link_handshakes < count) @(negedge clk_link);
    endtask

    // After a core reset the gain is reloaded and committed before the next frame
    task recover(bit core, longint handshakes, string what);
      expect_taken_after_reset(handshakes, what);
      if (core) offer(commit_header(1'b0, 1'b1));
    endtask

    task reset_mid_frame(bit core, bit link, int number);
      longint handshakes;
      bit [15:0] gain;
      string what;
      wait_quiet();
      what = $sformatf("%s in mid-frame, offset %0.3f ns", reset_name(core, link), reset_offset(number));
      void'(offer_frame());
      handshakes = link_handshakes;
      wait_taken(handshakes + 17);
      #(reset_offset(number));
      gain = 16'h3000 + 16'(number * 16'h0400);
      handshakes = link_handshakes;
      note(what);
      if (core) begin
        pulse_reset(core, link, item_of(gain_header(gain)));
        recover(core, handshakes, what);
        void'(offer_frame());
      end else begin
        pulse_reset(core, link, item_of(frame_header(new_tag())));
        recover(core, handshakes, what);
        offer_slopes(0, 32);
      end
      wait_output_idle();
      check_status($sformatf("after %s", what));
    endtask

    task reset_mid_packet(bit core, bit link, int number);
      longint handshakes;
      bit [15:0] gain;
      bit [127:0] words [64];
      int address;
      string what;
      wait_quiet();
      what = $sformatf("%s in mid-packet, offset %0.3f ns", reset_name(core, link), reset_offset(number));
      if (core && sb.bank_active) offer(commit_header(1'b1, 1'b0));
      address = $urandom_range(4095);
      foreach (words[k]) words[k] = r_word((address + k) % 4096);
      offer(write_header(OP_WRITE_R, 64, 12'(address)));
      foreach (words[k]) offer(data_beat(TYPE_PAYLOAD, words[k]));
      // Reset with 34 payload beats still to send
      wait_taken(link_handshakes + link_queue.size() - 34);
      #(reset_offset(number));
      gain = 16'h2800 + 16'(number * 16'h0300);
      handshakes = link_handshakes;
      note(what);
      pulse_reset(core, link, item_of(write_header(OP_WRITE_R, 64, 12'(address))));
      expect_taken_after_reset(handshakes, what);
      foreach (words[k]) offer(data_beat(TYPE_PAYLOAD, words[k]));
      if (core) offer(gain_header(gain));
      offer(commit_header(1'b1, core));
      void'(offer_frame());
      wait_output_idle();
      check_status($sformatf("after %s", what));
    endtask

    task reset_mid_reply(bit core, bit link, int number);
      longint handshakes;
      longint replied;
      bit [15:0] gain;
      string what;
      wait_quiet();
      what = $sformatf("%s in mid-reply, offset %0.3f ns", reset_name(core, link), reset_offset(number));
      offer(cov_control_header(1'b1, 1'b1, 1'b0));
      void'(offer_frame());
      offer(cov_control_header(1'b0, 1'b0, 1'b1));
      wait_quiet(2400);
      set_ready(READY_DUTY, 4);
      replied = reply_beats_seen;
      offer(header(OP_COV_READ));
      while (reply_beats_seen < replied + 200) @(negedge clk_core);
      #(reset_offset(number));
      gain = 16'h4400 + 16'(number * 16'h0100);
      handshakes = link_handshakes;
      note(what);
      if (core) begin
        pulse_reset(core, link, item_of(gain_header(gain)));
        set_ready(READY_ALWAYS);
        recover(core, handshakes, what);
        void'(offer_frame());
      end else begin
        pulse_reset(core, link, item_of(frame_header(new_tag())));
        set_ready(READY_ALWAYS);
        recover(core, handshakes, what);
        offer_slopes(0, 32);
      end
      wait_output_idle();
      check_status($sformatf("after %s", what));
    endtask

    // Reset while a complete frame is worked on: pass 0 the R pass, 1 the final step, 2 the prediction pass
    task reset_in_pass(bit core, bit link, int pass, int number);
      longint handshakes;
      bit [15:0] gain;
      string pass_names [3];
      string what;
      pass_names = '{"the R pass", "the final step", "the prediction pass"};
      wait_quiet();
      what = $sformatf("%s in %s, offset %0.3f ns", reset_name(core, link), pass_names[pass], reset_offset(number));
      void'(offer_frame());
      wait_link_idle();
      case (pass)
        1: wait_presented(OP_FRAME);
        2: begin
          wait_output_idle();
          wait_core(300);
        end
        default: ;
      endcase
      #(reset_offset(number));
      gain = 16'h3400 + 16'(number * 16'h0200);
      handshakes = link_handshakes;
      note(what);
      if (core) begin
        pulse_reset(core, link, item_of(gain_header(gain)));
        recover(core, handshakes, what);
        void'(offer_frame());
      end else begin
        pulse_reset(core, link, item_of(frame_header(new_tag())));
        recover(core, handshakes, what);
        offer_slopes(0, 32);
      end
      wait_output_idle();
      check_status($sformatf("after %s", what));
    endtask

    // A core reset returns every counter, gain and flag to 0
    task reset_then_status();
      longint handshakes;
      wait_quiet();
      handshakes = link_handshakes;
      note("rst_core_n, then STATUS");
      pulse_reset(1'b1, 1'b0, item_of(header(OP_STATUS)));
      expect_taken_after_reset(handshakes, "rst_core_n");
      wait_output_idle();
    endtask

    // Each reset alone and both together, in mid-traffic, at the minimum length and swept over clock phases
    task test_resets();
      int number;
      cycle_limit = 500000;
      reset_start();
      load_matrices(1'b0, 1'b1, 16'h5000);
      void'(offer_frame());
      wait_output_idle();
      check_status("after the first frame");

      number = 0;
      repeat (8) reset_mid_frame(1'b0, 1'b1, number++);
      repeat (2) reset_mid_packet(1'b0, 1'b1, number++);
      reset_mid_reply(1'b0, 1'b1, number++);
      repeat (8) reset_mid_frame(1'b1, 1'b0, number++);
      repeat (2) reset_mid_packet(1'b1, 1'b0, number++);
      reset_mid_reply(1'b1, 1'b0, number++);
      repeat (4) reset_mid_frame(1'b1, 1'b1, number++);
      reset_mid_packet(1'b1, 1'b1, number++);
      for (int pass = 0; pass < 3; pass++) reset_in_pass(1'b1, 1'b0, pass, number++);
      for (int pass = 1; pass < 3; pass++) reset_in_pass(1'b0, 1'b1, pass, number++);
      reset_in_pass(1'b1, 1'b1, 2, number++);
    endtask

    // Configuration rules that timing decides
    task test_rules();
      bit [15:0] gain;
      int address;
      string phase_names [4];
      cycle_limit = 160000;
      phase_names = '{"the R pass", "the final step", "the prediction pass", "idle"};
      reset_start();
      load_matrices(1'b0, 1'b1, 16'h4000);

      // COMMIT then WRITE_R in every phase; the gain committed in the final step must wait for the next frame
      for (int phase = 0; phase < 4; phase++) begin
        wait_quiet();
        void'(offer_frame());
        wait_link_idle();
        case (phase)
          1: wait_presented(OP_FRAME);
          2: begin
            wait_output_idle();
            wait_core(300);
          end
          3: wait_quiet(1500);
          default: ;
        endcase
        note($sformatf("GAIN, COMMIT and WRITE_R in %s", phase_names[phase]));
        gain = 16'h2000 + 16'($urandom_range(16'h5000));
        offer(gain_header(gain, junk()));
        offer(commit_header(1'b1, 1'b1, junk()));
        address = $urandom_range(4095);
        offer(write_header(OP_WRITE_R, 64, 12'(address), junk()));
        for (int k = 0; k < 64; k++) offer(data_beat(TYPE_PAYLOAD, r_word((address + k) % 4096)));
        void'(offer_frame());
        void'(offer_frame());
        wait_output_idle(20000);
      end

      // Gain-only, bank-only and empty commits
      note("gain-only, bank-only and empty commits");
      offer(gain_header(16'h2400));
      offer(commit_header(1'b0, 1'b1));
      void'(offer_frame());
      offer(gain_header(16'h6000));
      offer(commit_header(1'b1, 1'b0));
      void'(offer_frame());
      offer(commit_header(1'b0, 1'b0));
      void'(offer_frame());
      offer(commit_header(1'b0, 1'b1));
      void'(offer_frame());
      wait_output_idle();

      // A header inside a frame abandons it and is then processed, also right behind a running frame
      note("headers inside frames");
      wait_quiet();
      void'(offer_frame(20));
      offer(commit_header(1'b1, 1'b0, junk()));
      void'(offer_frame());
      void'(offer_frame(31));
      void'(offer_frame(0));
      void'(offer_frame(1));
      offer(gain_header(16'h3800, junk()));
      void'(offer_frame());
      wait_output_idle();

      // Frames behind abandoned ones, the first slope beat some idle link cycles behind the header
      // Partition 0 then meets its first residual beat while it still fetches the predictions, at every lag.
      note("frames behind abandoned frames, first slope beat 0 to 4 link cycles late, at two link phases");
      for (int phase = 0; phase < 2; phase++) begin
        for (int gap = 0; gap < 5; gap++) begin
          wait_quiet();
          void'(offer_frame(1 + gap));
          offer(commit_header(1'b0, 1'b0));
          wait_link_idle();
          wait_core(300);
          offer(frame_header(new_tag()), 0, now_ps() + 2000 + longint'(phase * link_period * 1000.0));
          offer(data_beat(TYPE_DATA, slope_word(0)), gap);
          offer_slopes(1, 31);
          wait_output_idle();
        end
      end

      // Dropped, stray and unknown beats, and an address that wraps
      note("type 3, stray beats, unknown opcode, empty and wrapping writes");
      offer(frame_header(new_tag(), junk()));
      offer_slopes(0, 10);
      offer(data_beat(TYPE_DROPPED, junk()));
      offer(data_beat(TYPE_PAYLOAD, junk()));
      offer_slopes(10, 22);
      offer(data_beat(TYPE_DATA, junk()));
      offer(data_beat(TYPE_PAYLOAD, junk()));
      offer(header(8'h0a, junk()));
      offer(data_beat(TYPE_PAYLOAD, junk()));
      offer(data_beat(TYPE_PAYLOAD, junk()));
      offer(header(8'h00));
      offer(write_header(OP_WRITE_R, 0, 12'd5));
      offer(data_beat(TYPE_PAYLOAD, junk()));
      offer(write_header(OP_WRITE_D, 0, 12'd9));
      offer(data_beat(TYPE_PAYLOAD, junk()));
      offer(write_header(OP_WRITE_R, 12, 12'd4090));
      for (int k = 0; k < 5; k++) offer(data_beat(TYPE_PAYLOAD, r_word(4090 + k)));
      offer(data_beat(TYPE_DROPPED, junk()));
      for (int k = 5; k < 12; k++) offer(data_beat(TYPE_PAYLOAD, r_word((4090 + k) % 4096)));
      offer(commit_header(1'b1, 1'b0));
      void'(offer_frame());
      wait_output_idle();
      check_status("after dropped and stray beats");

      // WRITE_D right behind a frame's last slope beat; the new D acts one frame later
      note("WRITE_D right after the last slope beat");
      wait_quiet();
      void'(offer_frame());
      offer_write(OP_WRITE_D, 64, $urandom_range(4095));
      void'(offer_frame());
      void'(offer_frame());
      void'(offer_frame());
      wait_output_idle();

      // Packets cut by a header
      note("packets cut by a header");
      address = $urandom_range(4095);
      offer(write_header(OP_WRITE_D, 16, 12'(address)));
      for (int k = 0; k < 9; k++) offer(data_beat(TYPE_PAYLOAD, d_word((address + k) % 4096)));
      address = $urandom_range(4095);
      offer(write_header(OP_WRITE_R, 16, 12'(address)));
      for (int k = 0; k < 3; k++) offer(data_beat(TYPE_PAYLOAD, r_word((address + k) % 4096)));
      offer(commit_header(1'b1, 1'b0));
      void'(offer_frame());
      void'(offer_frame());
      wait_output_idle();
      check_status("at the end");
      reset_then_status();
    endtask

    function void offer_subset(bit [7:0] table_entries [64]);
      bit [127:0] data;
      offer(header(OP_SUBSET));
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < 16; e++) data[8 * e +: 8] = table_entries[16 * b + e];
        offer(data_beat(TYPE_PAYLOAD, data));
      end
    endfunction

    // Tables that load behind captured frames while the engine still accumulates the frame before
    task subset_behind_frames(int frames);
      bit [7:0] old_table [64];
      bit [7:0] last_table [64];
      longint frames_before;
      longint beat_ps;
      longint frame_ps;
      longint start_ps;
      note($sformatf("SUBSET behind each of %0d captured frames, with the engine busy", frames));
      foreach (old_table[e]) begin
        do old_table[e] = 8'(random_used_slope()); while (old_table[e] == 8'd255);
      end

      // Name only the last slope, which the broadcast still holds when the table loads
      foreach (last_table[e]) last_table[e] = 8'd255;
      offer_subset(old_table);

      // Hold up the accumulation of a first frame with a reply
      offer(cov_control_header(1'b1, 1'b1, 1'b0));
      offer(header(OP_COV_READ));
      frames_before = frames_seen;
      void'(offer_frame());
      while (frames_seen == frames_before) @(negedge clk_core);
      wait_core(1100);

      // Send frames at the sensor rate, each ending while the frame before is accumulated
      // Each frame slips by half a core cycle, so that frame ends meet both cycles of the engine's read-write step.
      beat_ps = longint'(32.0 * core_period * 1000.0);
      frame_ps = longint'(2250.5 * core_period * 1000.0);
      start_ps = now_ps();
      for (int k = 0; k < frames; k++) begin
        void'(offer_frame(32, start_ps + k * frame_ps, beat_ps));
        offer(cov_control_header(1'b0, 1'b0, 1'b1));
        offer_subset(k[0] ? old_table : last_table);
        offer(cov_control_header(1'b0, 1'b1, 1'b0));
      end

      // Read once the queue has drained, because four commands can wait behind the last frame
      wait_output_idle();
      wait_core(2500);
      offer(header(OP_COV_READ));

      // Clear, with start and stop both set
      offer(cov_control_header(1'b1, 1'b1, 1'b1));
      wait_output_idle();
    endtask

    // Replies, the covariance queue and the snapshot ring
    task test_replies();
      bit [7:0] table_entries [64];
      int skipped;
      int accumulated;
      int frames;
      cycle_limit = 300000;
      reset_start();
      load_matrices(1'b0, 1'b0, 16'h4000);

      // Subset with repeated indices, then capture
      note("subset table and capture");
      foreach (table_entries[e]) table_entries[e] = 8'(random_used_slope());
      table_entries[63] = table_entries[0];
      offer_subset(table_entries);
      offer(cov_control_header(1'b0, 1'b1, 1'b0));
      repeat (3) void'(offer_frame());
      foreach (table_entries[e]) table_entries[e] = 8'(random_used_slope());
      offer_subset(table_entries);
      wait_output_idle();

      // COV_READ then clear under backpressure, with a frame right behind
      note("COV_READ then clear under output backpressure");
      set_ready(READY_RANDOM, 60);
      offer(header(OP_COV_READ));
      offer(cov_control_header(1'b1, 1'b0, 1'b0));
      void'(offer_frame());
      wait_output_idle();
      if (frame_latency.size() > 0 && frame_latency[frame_latency.size() - 1] > FRAME_PERIOD_BOUND) begin
        fail($sformatf("the frame behind COV_READ and clear took %0d cycles", frame_latency[frame_latency.size() - 1]));
      end
      repeat (2) void'(offer_frame());
      offer(header(OP_COV_READ));
      wait_output_idle();

      // A STATUS during a covariance reply is sent whole after it
      note("STATUS during a covariance reply");
      set_ready(READY_RANDOM, 50);
      offer(header(OP_COV_READ));
      wait_presented(OP_COV_READ);
      offer(header(OP_STATUS));
      wait_output_idle();

      // A STATUS while one is pending is dropped
      note("STATUS while a STATUS reply is pending");
      set_ready(READY_LOW);
      offer(header(OP_STATUS));
      wait_core(200);
      offer_dropped(header(OP_STATUS));
      wait_core(200);
      set_ready(READY_ALWAYS);
      wait_output_idle();
      check_status("after the dropped STATUS");

      // Five commands behind a stalled reply: the fifth finds the queue full
      note("covariance queue overflow");
      set_ready(READY_LOW);
      offer(header(OP_COV_READ));
      wait_presented(OP_COV_READ);
      offer(header(OP_COV_READ));
      offer(cov_control_header(1'b1, 1'b0, 1'b0));
      offer(header(OP_COV_READ));
      offer(cov_control_header(1'b0, 1'b0, 1'b1));
      offer_dropped(cov_control_header(1'b0, 1'b1, 1'b0));
      wait_link_idle();
      wait_core(300);
      set_ready(READY_ALWAYS);
      wait_output_idle();
      check_status("after the queue overflow");

      // Frames captured behind a slow reply overflow the snapshot ring
      frames = 20;
      note($sformatf("snapshot ring overflow with %0d frames behind a slow reply", frames));
      offer(cov_control_header(1'b1, 1'b1, 1'b0));
      wait_link_idle();
      sb.cov_exact = 1'b0;
      sb.status_mask[FIELD_SNAPSHOTS_SKIPPED] = 1'b0;
      sb.status_mask[FIELD_COV_FRAMES] = 1'b0;
      set_ready(READY_DUTY, 32);
      offer(header(OP_COV_READ));
      wait_presented(OP_COV_READ);
      repeat (frames) void'(offer_frame());
      wait_link_idle();
      while (expect_frame.size() > 0 || frame_left > 0) @(negedge clk_core);
      set_ready(READY_ALWAYS);
      wait_output_idle();
      wait_core(17 * 2100);
      offer(header(OP_COV_READ));
      wait_output_idle();
      accumulated = seen_cov_frames;
      check_status("after the ring overflow");
      skipped = seen_status[FIELD_SNAPSHOTS_SKIPPED];
      note($sformatf("%0d frames accumulated and %0d skipped", accumulated, skipped));
      if (accumulated + skipped != frames) fail($sformatf("%0d accumulated and %0d skipped of %0d frames", accumulated, skipped, frames));
      if (skipped == 0) fail("the snapshot ring never overflowed");
      if (seen_status[FIELD_COV_FRAMES] != 16'(accumulated)) fail("STATUS cov_frames differs from the COV_READ header");
      sb.counter[FIELD_SNAPSHOTS_SKIPPED] = 16'(skipped);
      sb.status_mask = '1;
      offer(cov_control_header(1'b1, 1'b0, 1'b1));
      wait_quiet();
      subset_behind_frames(6);
      check_status("at the end");
      reset_then_status();
    endtask

    // Four-state check that control outputs are known after reset
    task test_xcheck();
      longint frames_before;
      cycle_limit = 20000;
      compare_values = 1'b0;
      choose_used(1'b1);
      reset_start();
      wait_core(400);
      offer(header(OP_STATUS));
      void'(offer_frame());
      frames_before = frames_seen;
      while ((frames_seen == frames_before || replies_seen == 0) && core_cycle < cycle_limit - 100) @(negedge clk_core);
      if (frames_seen == frames_before) fail("no frame output after reset");
      if (replies_seen == 0) fail("no STATUS reply after reset");
    endtask

  endclass

  bench_steps steps = new();

  initial begin
    read_settings();
    read_ready_setting();
    fork
      run_core_clock();
      run_link_clock();
      run_watchdog();
    join_none
    note($sformatf("clk_core %0.3f ns, clk_link %0.3f ns, seed %0d", core_period, link_period, seed));
    case (test_name)
      "workload": steps.test_workload();
      "latency": steps.test_latency();
      "vectors": steps.test_vectors();
      "resets": steps.test_resets();
      "rules": steps.test_rules();
      "replies": steps.test_replies();
      "xcheck": steps.test_xcheck();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    steps.finish_checks();
    finish_run();
  end

endmodule
