// Rosestone-POLC partition testbench
`timescale 1ns/1ps

module polc_partition_tb;

  // Design ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         down_valid = 1'b0;
  logic [1:0]   down_kind = '0;
  logic [9:0]   down_addr = '0;
  logic [127:0] down_data = '0;
  logic         bcast_valid = 1'b0;
  logic [15:0]  bcast_data = '0;
  logic         ctl_rpass_start = 1'b0;
  logic         ctl_bank = 1'b0;
  logic         ctl_ppass_start = 1'b0;
  logic         ctl_drain = 1'b0;
  wire          pol_valid;
  wire  [15:0]  pol_data;
  wire          sum_valid;
  wire  [79:0]  sum_data;
  wire          rpass_done;
  wire          ppass_done;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  polc_partition dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .down_valid      (down_valid),
    .down_kind       (down_kind),
    .down_addr       (down_addr),
    .down_data       (down_data),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .ctl_rpass_start (ctl_rpass_start),
    .ctl_bank        (ctl_bank),
    .ctl_ppass_start (ctl_ppass_start),
    .ctl_drain       (ctl_drain),
    .pol_valid       (pol_valid),
    .pol_data        (pol_data),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .rpass_done      (rpass_done),
    .ppass_done      (ppass_done),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string  test_name = "frames";
  int     seed = 1;
  int     frames = 3;
  int     gap_max = 0;
  real    core_period = 0.909;
  real    core_high = 0.454;
  longint cycle_limit = 40000;

  // Bounds of the specification
  localparam int RESET_CYCLES = 16;
  localparam int ZEROING_CYCLES = 80;
  localparam int SLOPES = 256;
  localparam int COMMANDS = 128;
  localparam int ROUNDS = 8;
  localparam int PAIRS = 16;
  localparam int SLOPE_SPACING = 4;
  localparam int BEAT_SPACING = 8;

  // Waits for an answer that the specification leaves untimed
  localparam int ANSWER_LIMIT = 64;
  localparam int ERROR_LIMIT = 20;

  // Cycles between an R pass start and a drain of its cleared sums, which no rule times
  localparam int START_SETTLE_CYCLES = 16;

  localparam bit [1:0] KIND_RESIDUAL = 2'd0;
  localparam bit [1:0] KIND_D = 2'd1;
  localparam bit [1:0] KIND_R0 = 2'd2;

  typedef enum int {PHASE_IDLE, PHASE_R, PHASE_P} phase_t;

  // Matrices and expected values
  shortint d_matrix [64][COMMANDS];
  shortint r_matrix [2][32][SLOPES];
  longint  prediction [64];
  longint  next_prediction [64];
  longint  prediction_sum [64];
  longint  reconstructor_sum [32];

  // Monitor state, from the inputs and outputs seen at each rising edge
  longint core_cycle = 0;
  int     error_count = 0;
  bit     judging = 1'b0;
  int     reset_edges = 0;
  longint abort_cycle = 0;
  longint release_cycle = 0;
  int     drains_wanted = 0;
  bit     drain_by_test = 1'b0;
  phase_t phase = PHASE_IDLE;
  bit     pass_bank = 1'b0;
  int     slopes_taken = 0;
  int     commands_taken = 0;
  bit     rpass_done_seen = 1'b0;
  bit     ppass_done_seen = 1'b0;
  bit     rpass_done_last = 1'b0;
  bit     ppass_done_last = 1'b0;
  int     rpass_done_count = 0;
  int     ppass_done_count = 0;
  longint drains_taken = 0;
  longint sums_seen = 0;
  int     pol_position = 0;
  shortint pol_expected [$];
  shortint pol_returned [$];
  longint residual_beats = 0;
  longint pol_slopes_seen = 0;

  // Progress and errors
  function automatic void note(string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void finish_run();
    if (pol_expected.size() != 0) begin
      error_count++;
      $display("[%10.1f ns] ERROR %s: %0d POL slopes of residual beats never returned", $realtime, test_name,
               pol_expected.size());
    end
    if (error_count == 0) begin
      note($sformatf("all checks passed: %0d residual beats, %0d R passes, %0d prediction passes, %0d sum pairs",
                     residual_beats, rpass_done_count, ppass_done_count, sums_seen));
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "frames";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 3;
    if (!$value$plusargs("gaps=%d", gap_max)) gap_max = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    core_period = $floor(core_period * 1000.0 + 0.5) / 1000.0;
    core_high = $floor(core_period * 500.0) / 1000.0;
    void'($urandom(seed));
  endfunction

  // Arithmetic
  function automatic longint wrap(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic shortint element(logic [127:0] word, int index);
    return shortint'(word[16 * index +: 16]);
  endfunction

  // Draw a value of random width, so that both small and full-scale values occur
  function automatic shortint random_value();
    int bits;
    bits = 1 + $urandom_range(15);
    return shortint'(wrap(longint'($urandom), bits));
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int i = 0; i < 8; i++) word[16 * i +: 16] = random_value();
    return word;
  endfunction

  function automatic int random_gap();
    return gap_max > 0 ? $urandom_range(gap_max) : 0;
  endfunction

  // Monitor
  function automatic void clear_tracking();
    phase = PHASE_IDLE;
    slopes_taken = 0;
    commands_taken = 0;
    rpass_done_seen = 1'b0;
    ppass_done_seen = 1'b0;
    rpass_done_last = 1'b0;
    ppass_done_last = 1'b0;
    drains_taken = 0;
    sums_seen = 0;
    pol_position = 0;
    pol_expected.delete();
    pol_returned.delete();
    for (int k = 0; k < 64; k++) prediction[k] = 0;
    for (int a = 0; a < 32; a++) reconstructor_sum[a] = 0;
  endfunction

  function automatic void check_reset_outputs();
    if ({pol_valid, sum_valid, rpass_done, ppass_done} !== 4'b0000) begin
      fail($sformatf("outputs active in reset: pol_valid %b sum_valid %b rpass_done %b ppass_done %b",
                     pol_valid, sum_valid, rpass_done, ppass_done));
    end
  endfunction

  function automatic void check_pol();
    shortint expected;
    if (pol_valid !== 1'b1) begin
      if (pol_position != 0) begin
        fail($sformatf("pol_valid fell after %0d of a beat's 8 POL slopes", pol_position));
        repeat (8 - pol_position) if (pol_expected.size() > 0) void'(pol_expected.pop_front());
        pol_position = 0;
      end
      return;
    end
    pol_slopes_seen++;
    pol_returned.push_back(pol_data);
    if (pol_expected.size() == 0) begin
      fail($sformatf("pol_valid with no residual beat pending, pol_data %h", pol_data));
      return;
    end
    expected = pol_expected.pop_front();
    if ($isunknown(pol_data) || pol_data !== expected) begin
      fail($sformatf("POL slope %0d of beat: got %h, expected %h", pol_position, pol_data, expected));
    end
    pol_position = (pol_position + 1) % 8;
  endfunction

  function automatic void check_sums();
    int pair;
    logic [79:0] expected;
    if (sum_valid !== 1'b1) return;
    if (sums_seen >= drains_taken) begin
      fail($sformatf("sum_valid with no drain pending (%0d drains, %0d pairs)", drains_taken, sums_seen));
      return;
    end
    pair = int'(sums_seen % PAIRS);
    expected = {reconstructor_sum[2 * pair + 1][39:0], reconstructor_sum[2 * pair][39:0]};
    if ($isunknown(sum_data) || sum_data !== expected) begin
      fail($sformatf("sum pair %0d: got %h_%h, expected %h_%h", pair, sum_data[79:40], sum_data[39:0],
                     expected[79:40], expected[39:0]));
    end
    sums_seen++;
  endfunction

  function automatic void check_pass_pulses();
    if (rpass_done === 1'b1) begin
      if (rpass_done_last) begin
        fail("rpass_done high for more than one cycle");
      end else if (phase != PHASE_R || slopes_taken != SLOPES || rpass_done_seen) begin
        fail($sformatf("rpass_done with %0d slopes of the R pass taken%s", slopes_taken,
                       phase != PHASE_R ? ", outside an R pass" : rpass_done_seen ? ", a second time" : ""));
      end else begin
        rpass_done_count++;
      end
      rpass_done_seen = 1'b1;
    end
    if (ppass_done === 1'b1) begin
      if (ppass_done_last) begin
        fail("ppass_done high for more than one cycle");
      end else if (phase != PHASE_P || commands_taken != ROUNDS * COMMANDS || ppass_done_seen) begin
        fail($sformatf("ppass_done with %0d commands of the prediction pass taken%s", commands_taken,
                       phase != PHASE_P ? ", outside a prediction pass" : ppass_done_seen ? ", a second time" : ""));
      end else begin
        for (int k = 0; k < 64; k++) prediction[k] = next_prediction[k];
        ppass_done_count++;
      end
      ppass_done_seen = 1'b1;
    end
    rpass_done_last = rpass_done === 1'b1;
    ppass_done_last = ppass_done === 1'b1;
  endfunction

  function automatic void check_outputs();
    if ($isunknown({pol_valid, sum_valid, rpass_done, ppass_done})) begin
      fail($sformatf("control output unknown: pol_valid %b sum_valid %b rpass_done %b ppass_done %b",
                     pol_valid, sum_valid, rpass_done, ppass_done));
    end
    check_pol();
    check_sums();
    check_pass_pulses();
  endfunction

  function automatic void take_down_beat();
    int word;
    word = int'(down_addr);
    case (down_kind)
      KIND_RESIDUAL: begin
        for (int i = 0; i < 8; i++) begin
          pol_expected.push_back(shortint'(saturate(longint'(element(down_data, i)) + prediction[8 * down_addr[2:0] + i], 16)));
        end
        residual_beats++;
      end
      KIND_D: begin
        for (int i = 0; i < 8; i++) d_matrix[8 * (word / COMMANDS) + i][word % COMMANDS] = element(down_data, i);
      end
      default: begin
        for (int i = 0; i < 8; i++) r_matrix[down_kind[0]][8 * (word % 4) + i][word / 4] = element(down_data, i);
      end
    endcase
  endfunction

  function automatic void take_broadcast();
    int round;
    int column;
    if (phase == PHASE_R && slopes_taken < SLOPES) begin
      for (int a = 0; a < 32; a++) begin
        reconstructor_sum[a] = wrap(reconstructor_sum[a] + longint'(r_matrix[pass_bank][a][slopes_taken]) * longint'(signed'(bcast_data)), 40);
      end
      slopes_taken++;
    end else if (phase == PHASE_P && commands_taken < ROUNDS * COMMANDS) begin
      round = commands_taken / COMMANDS;
      column = commands_taken % COMMANDS;
      for (int i = 0; i < 8; i++) begin
        prediction_sum[8 * round + i] = wrap(prediction_sum[8 * round + i] + longint'(d_matrix[8 * round + i][column]) * longint'(signed'(bcast_data)), 40);
      end
      commands_taken++;
      if (commands_taken == ROUNDS * COMMANDS) begin
        for (int k = 0; k < 64; k++) next_prediction[k] = wrap(prediction_sum[k] >>> 12, 28);
      end
    end else begin
      fail($sformatf("bench error: broadcast outside a pass or beyond its end (phase %s)", phase.name()));
    end
  endfunction

  function automatic void take_inputs();
    if (ctl_rpass_start) begin
      phase = PHASE_R;
      pass_bank = ctl_bank;
      slopes_taken = 0;
      rpass_done_seen = 1'b0;
      for (int a = 0; a < 32; a++) reconstructor_sum[a] = 0;
    end
    if (ctl_ppass_start) begin
      phase = PHASE_P;
      commands_taken = 0;
      ppass_done_seen = 1'b0;
      for (int k = 0; k < 64; k++) prediction_sum[k] = 0;
    end
    if (down_valid) take_down_beat();
    if (bcast_valid) take_broadcast();
    if (ctl_drain) drains_taken++;
  endfunction

  // Judge each edge on the values that the partition samples there
  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      reset_edges++;
      if (judging && reset_edges >= 3) check_reset_outputs();
      clear_tracking();
    end else begin
      // The partition's registered reset still holds at the first edge after the release, so it drops what it samples there
      if (judging) begin
        check_outputs();
        if (reset_edges == 0) take_inputs();
      end
      reset_edges = 0;
    end
  end

  // Clock and watchdog
  task automatic run_core_clock();
    #0.1;
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_period - core_high);
    end
  endtask

  task automatic run_watchdog();
    forever begin
      @(negedge clk_core);
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
        finish_run();
      end
    end
  endtask

  // Drain driver, which keeps its own gaps beside the other inputs
  task automatic run_drains();
    forever begin
      @(negedge clk_core);
      if (rst_core_n && drains_wanted > 0 && (gap_max == 0 || $urandom_range(3) != 0)) begin
        ctl_drain = 1'b1;
        drains_wanted--;
      end else if (!drain_by_test) begin
        ctl_drain = 1'b0;
      end
    end
  endtask

  // Driver steps, each starting and ending just after a falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic reset_partition(int length);
    note($sformatf("reset for %0d cycles", length));
    rst_core_n = 1'b0;
    down_valid = 1'b0;
    bcast_valid = 1'b0;
    ctl_rpass_start = 1'b0;
    ctl_ppass_start = 1'b0;
    ctl_drain = 1'b0;
    drains_wanted = 0;
    wait_cycles(length);
    rst_core_n = 1'b1;
    judging = 1'b1;
    release_cycle = core_cycle;
  endtask

  // Give up the run when an answer never comes, since later steps depend on it
  task automatic give_up(string message);
    fail(message);
    finish_run();
  endtask

  task automatic send_down(logic [1:0] kind, logic [9:0] address, logic [127:0] data);
    down_valid = 1'b1;
    down_kind = kind;
    down_addr = address;
    down_data = data;
    wait_cycles(1);
    down_valid = 1'b0;
    down_data = 'x;
    down_kind = 'x;
    down_addr = 'x;
  endtask

  task automatic load_matrices();
    note("loading D and both R banks");
    for (int w = 0; w < 1024; w++) begin
      send_down(KIND_D, 10'(w), random_word());
      wait_cycles(random_gap());
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int w = 0; w < 1024; w++) begin
        send_down(KIND_R0 | 2'(bank), 10'(w), random_word());
        wait_cycles(random_gap());
      end
    end
  endtask

  // Cut a pass short once the cycle set by the test is reached
  function automatic bit aborted();
    return abort_cycle != 0 && core_cycle >= abort_cycle;
  endfunction

  // Broadcast one value, then idle to fill the spacing
  task automatic broadcast(shortint value, int spacing);
    bcast_valid = 1'b1;
    bcast_data = value;
    wait_cycles(1);
    bcast_valid = 1'b0;
    bcast_data = 'x;
    wait_cycles(spacing - 1);
  endtask

  // A beat taken during the zeroing after a reset may wait for the zeroing to end
  task automatic wait_pol_slope(output shortint value);
    int waited;
    longint limit;
    waited = 0;
    limit = ANSWER_LIMIT;
    if (release_cycle + ZEROING_CYCLES > core_cycle) limit += release_cycle + ZEROING_CYCLES - core_cycle;
    while (pol_returned.size() == 0) begin
      if (waited++ >= limit) give_up($sformatf("no POL slope within %0d cycles of its residual beat", limit));
      wait_cycles(1);
    end
    value = pol_returned.pop_front();
  endtask

  // Run an R pass over count slopes, with the partition's own 64 slopes at a random place or at own_position
  task automatic run_r_pass(bit bank, int count, bit shadow_writes, int own_position = -1, bit drain_first = 1'b0,
                            bit burst = 1'b0);
    int position;
    int local_slope;
    shortint value;
    position = own_position < 0 ? $urandom_range(3) : own_position;
    note($sformatf("R pass on bank %0d, own slopes at %0d, %0d slopes", bank, 64 * position, count));
    ctl_bank = bank;
    ctl_rpass_start = 1'b1;
    wait_cycles(1);
    ctl_rpass_start = 1'b0;

    // Drain before the first slope, when the sums have just been cleared
    if (drain_first) begin
      note($sformatf("draining the cleared sums %0d cycles after the start", START_SETTLE_CYCLES));
      wait_cycles(START_SETTLE_CYCLES);
      drain(PAIRS);
      wait_sums();
    end

    wait_cycles($urandom_range(1, 8));
    for (int j = 0; j < count && !aborted(); j++) begin
      local_slope = j - 64 * position;
      if (local_slope >= 0 && local_slope < 64) begin
        if (burst && local_slope == 0) begin
          note("own residual beats at the full rate, one every 8 cycles");
          for (int b = 0; b < 8; b++) begin
            send_down(KIND_RESIDUAL, 10'(b), random_word());
            wait_cycles(BEAT_SPACING - 1);
          end
        end else if (!burst && local_slope % 8 == 0) begin
          send_down(KIND_RESIDUAL, 10'(local_slope / 8), random_word());
        end
        wait_pol_slope(value);
      end else begin
        value = random_value();
      end
      bcast_valid = 1'b1;
      bcast_data = value;
      wait_cycles(1);
      bcast_valid = 1'b0;
      bcast_data = 'x;
      for (int idle = 1; idle < SLOPE_SPACING + random_gap(); idle++) begin
        if (shadow_writes && local_slope >= 64 && $urandom_range(1)) begin
          if ($urandom_range(1)) send_down(KIND_R0 | 2'(!bank), 10'($urandom_range(1023)), random_word());
          else send_down(KIND_D, 10'($urandom_range(1023)), random_word());
        end else begin
          wait_cycles(1);
        end
      end
    end

    // Drop the rest of a beat that a cut pass did not broadcast
    if (count < SLOPES) begin
      wait_cycles(ANSWER_LIMIT);
      pol_returned.delete();
    end
    if (!aborted() && pol_returned.size() != 0) fail($sformatf("%0d POL slopes beyond the residual beats", pol_returned.size()));
  endtask

  task automatic wait_rpass_done();
    int waited;
    waited = 0;
    while (!rpass_done_seen) begin
      if (waited++ >= ANSWER_LIMIT) give_up($sformatf("no rpass_done within %0d cycles of slope 255", ANSWER_LIMIT));
      wait_cycles(1);
    end
  endtask

  task automatic drain(int count);
    drains_wanted += count;
    while (drains_wanted > 0) wait_cycles(1);
  endtask

  task automatic wait_sums();
    int waited;
    waited = 0;
    while (sums_seen < drains_taken || drains_wanted > 0 || ctl_drain) begin
      if (waited++ >= ANSWER_LIMIT) give_up($sformatf("%0d of %0d sum pairs after %0d cycles", sums_seen, drains_taken, ANSWER_LIMIT));
      wait_cycles(1);
    end
  endtask

  // Offer a residual beat and a drain in the same cycle, beside the drain driver
  task automatic send_beat_and_drain(logic [127:0] data);
    drain_by_test = 1'b1;
    ctl_drain = 1'b1;
    send_down(KIND_RESIDUAL, 10'd0, data);
    ctl_drain = 1'b0;
    drain_by_test = 1'b0;
  endtask

  task automatic wait_pol_beat();
    shortint value;
    repeat (8) wait_pol_slope(value);
  endtask

  // Prediction pass, with the second drain of the sums during its first round
  task automatic run_p_pass();
    shortint commands [COMMANDS];
    int drain_after;
    int waited;
    for (int j = 0; j < COMMANDS; j++) commands[j] = random_value();
    drain_after = $urandom_range(COMMANDS - PAIRS);
    note("prediction pass");
    ctl_ppass_start = 1'b1;
    wait_cycles(1);
    ctl_ppass_start = 1'b0;
    wait_cycles($urandom_range(1, 8));
    for (int k = 0; k < ROUNDS * COMMANDS && !aborted(); k++) begin
      if (k == drain_after) drains_wanted += PAIRS;
      broadcast(commands[k % COMMANDS], 1 + (gap_max > 0 ? $urandom_range(1) : 0));
    end
    if (aborted()) return;
    waited = 0;
    while (!ppass_done_seen) begin
      if (waited++ >= ANSWER_LIMIT) give_up($sformatf("no ppass_done within %0d cycles of the last command", ANSWER_LIMIT));
      wait_cycles(1);
    end
    wait_sums();
  endtask

  // Whole frame: R pass, final-step drain, prediction pass
  task automatic run_frame(bit bank, bit shadow_writes);
    run_r_pass(bank, SLOPES, shadow_writes);
    wait_rpass_done();
    wait_cycles($urandom_range(0, 4));
    drain(PAIRS);
    wait_sums();
    run_p_pass();
    wait_cycles($urandom_range(1, 8));
  endtask

  // Tests
  task automatic test_frames();
    reset_partition(RESET_CYCLES + $urandom_range(8));
    wait_cycles(ZEROING_CYCLES);
    load_matrices();
    for (int f = 0; f < frames; f++) begin
      note($sformatf("frame %0d of %0d", f + 1, frames));
      run_frame(f == 0 ? 1'b0 : 1'($urandom_range(1)), 1'b1);
    end
    note("draining the last sums twice more");
    drain(2 * PAIRS);
    wait_sums();
  endtask

  task automatic test_resets();
    int abandon_at;
    reset_partition(RESET_CYCLES);
    wait_cycles(ZEROING_CYCLES);
    load_matrices();
    run_frame(1'b0, 1'b0);

    abandon_at = $urandom_range(8, SLOPES - 8);
    note($sformatf("R pass abandoned after %0d slopes", abandon_at));
    run_r_pass(1'b1, abandon_at, 1'b0);
    wait_cycles(16 + random_gap());
    if (rpass_done_seen) fail("rpass_done for an R pass cut short");
    run_frame(1'b1, 1'b0);

    note("reset in the middle of an R pass");
    abort_cycle = core_cycle + $urandom_range(100, 900);
    run_r_pass(1'b0, SLOPES, 1'b0);
    abort_cycle = 0;
    reset_partition(RESET_CYCLES + $urandom_range(4));
    note($sformatf("first residual beat %0d cycles after the release, with the predictions zeroed", ZEROING_CYCLES));
    wait_cycles(ZEROING_CYCLES - 2);
    run_frame(1'b0, 1'b0);

    note("reset in the middle of a prediction pass");
    run_r_pass(1'b1, SLOPES, 1'b0);
    wait_rpass_done();
    drain(PAIRS);
    wait_sums();
    abort_cycle = core_cycle + $urandom_range(20, 1000);
    run_p_pass();
    abort_cycle = 0;
    reset_partition(RESET_CYCLES);
    wait_cycles(ZEROING_CYCLES - 2);
    run_frame(1'b1, 1'b0);
    run_frame(1'b0, 1'b0);
  endtask

  // Inputs that the port table allows and the top does not make
  task automatic test_orders();
    int abandon_at;
    reset_partition(RESET_CYCLES);
    wait_cycles(ZEROING_CYCLES);
    load_matrices();
    run_frame(1'b0, 1'b0);

    // Reset while the lanes are idle, then drain the sums that the reset cleared
    note("reset while the lanes are idle, then a drain of the reset sums");
    reset_partition(RESET_CYCLES + $urandom_range(4));
    wait_cycles(1 + $urandom_range(3));
    drain(PAIRS);
    wait_sums();

    // Send beat 0 before the zeroing ends
    note("residual beat 0 during the zeroing, which must meet zero predictions");
    run_r_pass(1'b1, SLOPES, 1'b0, 0);
    wait_rpass_done();
    drain(PAIRS);
    wait_sums();
    run_p_pass();

    // Drain an R pass that has no slope yet
    note("drain between an R pass start and its first slope");
    run_r_pass(1'b0, SLOPES, 1'b0, -1, 1'b1);
    wait_rpass_done();
    drain(PAIRS);
    wait_sums();
    run_p_pass();

    // Cut an R pass, then check that a prediction pass keeps its sums
    abandon_at = $urandom_range(8, SLOPES - 8);
    note($sformatf("R pass cut after %0d slopes, then a prediction pass that must keep its sums", abandon_at));
    run_r_pass(1'b1, abandon_at, 1'b0);
    wait_cycles($urandom_range(1, 8));
    run_p_pass();
    drain(PAIRS);
    wait_sums();

    // Send the own beats back to back
    run_r_pass(1'b0, SLOPES, 1'b0, -1, 1'b0, 1'b1);
    wait_rpass_done();
    drain(PAIRS);
    wait_sums();
    run_p_pass();
    run_frame(1'b1, 1'b0);
  endtask

  // Transfers at the first and second edges after a release
  task automatic test_release();
    longint slopes_before;

    // Offer at the first edge, which the partition drops
    reset_partition(RESET_CYCLES + $urandom_range(4));
    note("residual beat 0 and a drain at the first edge after the release, both to be dropped");
    slopes_before = pol_slopes_seen;
    send_beat_and_drain(random_word());
    wait_cycles(ZEROING_CYCLES + ANSWER_LIMIT);
    if (pol_slopes_seen != slopes_before || sums_seen != 0) begin
      fail($sformatf("the transfer at the first edge after the release gave %0d POL slopes and %0d sum pairs",
                     pol_slopes_seen - slopes_before, sums_seen));
    end
    pol_returned.delete();

    // The dropped beat leaves its data in the unreset holding registers, which the next beat must replace
    note("residual beat 0 and a drain after the zeroing, to return the new beat's slopes and pair 0");
    send_beat_and_drain(random_word());
    wait_pol_beat();
    wait_sums();

    // Offer at the second edge, which the partition takes during its zeroing
    reset_partition(RESET_CYCLES + $urandom_range(4));
    wait_cycles(1);
    note("residual beat 0 and a drain at the second edge after the release, both to be taken");
    slopes_before = pol_slopes_seen;
    send_beat_and_drain(random_word());
    wait_sums();
    wait_pol_beat();
    if (pol_slopes_seen - slopes_before != 8 || sums_seen != 1) begin
      fail($sformatf("the transfer at the second edge after the release gave %0d POL slopes and %0d sum pairs",
                     pol_slopes_seen - slopes_before, sums_seen));
    end
  endtask

  initial begin
    read_settings();
    clear_tracking();
    fork
      run_core_clock();
      run_watchdog();
      run_drains();
    join_none
    wait_cycles(1);
    note($sformatf("clk_core %0.3f ns, seed %0d, gaps up to %0d", core_period, seed, gap_max));
    case (test_name)
      "frames": test_frames();
      "resets": test_resets();
      "orders": test_orders();
      "release": test_release();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    wait_cycles(ANSWER_LIMIT);
    finish_run();
  end

endmodule
