    // Sequences of the latency-path study (runs/latency-path.rst). study.py inserts them into the bench class of a
    // copy of the top-level bench; the committed bench does not hold them.

    // Frames behind an idle block, slope beats every spacing_ps on absolute times as the latency run schedules them
    task test_study_rate();
      int spacing_ps;
      int frames;
      longint start_ps;
      if (!$value$plusargs("spacing_ps=%d", spacing_ps)) spacing_ps = 29088;
      if (!$value$plusargs("frames=%d", frames)) frames = 4;
      cycle_limit = 100000000;
      reset_start();
      load_matrices(1'b1, 1'b1, 16'h4000);
      wait_quiet(2400);
      for (int f = 0; f < frames; f++) begin
        start_ps = now_ps() + 3000 * 1000 + f * 7;
        void'(offer_frame(32, start_ps, spacing_ps));
        wait_quiet(2400);
      end
      foreach (frame_latency[f]) $display("STUDY rate spacing_ps=%0d frame=%0d latency=%0d", spacing_ps, f, frame_latency[f]);
    endtask

    function longint study_gcd(longint a, longint b);
      longint r;
      while (b != 0) begin
        r = a % b;
        a = b;
        b = r;
      end
      return a;
    endfunction

    // Each case twice at the same phase of both clocks: a frame cut after k slope beats by the next FRAME header,
    // which arrives h core cycles after the cut frame's last slope beat, and that frame's first slope beat s_ps after
    // the cut frame's last one; then the same frame alone behind an idle block. Slope beats every spacing_ps.
    task test_study_pair();
      int kmin, kmax, hmin, hmax, hstep, spacing_ps, s_ps, n, phase, lat_cut, lat_alone;
      longint cy, lcm, base, t0, last, shift;
      if (!$value$plusargs("kmin=%d", kmin)) kmin = 1;
      if (!$value$plusargs("kmax=%d", kmax)) kmax = 31;
      if (!$value$plusargs("hmin=%d", hmin)) hmin = 0;
      if (!$value$plusargs("hmax=%d", hmax)) hmax = 31;
      if (!$value$plusargs("hstep=%d", hstep)) hstep = 1;
      if (!$value$plusargs("spacing_ps=%d", spacing_ps)) spacing_ps = 29088;
      if (!$value$plusargs("s_ps=%d", s_ps)) s_ps = spacing_ps;
      cycle_limit = 1000000000;
      cy = longint'(core_period * 1000.0);
      lcm = cy / study_gcd(cy, longint'(link_period * 1000.0)) * longint'(link_period * 1000.0);
      reset_start();
      load_matrices(1'b1, 1'b1, 16'h4000);
      wait_quiet(2400);
      n = 0;
      for (int k = kmin; k <= kmax; k++) begin
        for (int h = hmin; h <= hmax; h += hstep) begin
          if (h * cy >= s_ps) continue;
          phase = (n * 7919) % lcm;
          base = ((now_ps() + 200 * cy) / lcm + 1) * lcm;
          t0 = base + phase;
          offer(frame_header(new_tag()), 0, t0);
          for (int b = 0; b < k; b++) offer(data_beat(TYPE_DATA, slope_word(b)), 0, t0 + 8 * cy + b * spacing_ps);
          last = t0 + 8 * cy + (k - 1) * spacing_ps;
          offer(frame_header(new_tag()), 0, last + h * cy);
          for (int b = 0; b < 32; b++) offer(data_beat(TYPE_DATA, slope_word(b)), 0, last + s_ps + b * spacing_ps);
          wait_quiet(2400);
          lat_cut = frame_latency[frame_latency.size() - 1];
          base = ((now_ps() + 200 * cy) / lcm + 1) * lcm;
          shift = base + phase - t0;
          offer(frame_header(new_tag()), 0, last + shift + h * cy);
          for (int b = 0; b < 32; b++) offer(data_beat(TYPE_DATA, slope_word(b)), 0, last + shift + s_ps + b * spacing_ps);
          wait_quiet(2400);
          lat_alone = frame_latency[frame_latency.size() - 1];
          $display("STUDY pair k=%0d h=%0d cut=%0d alone=%0d", k, h, lat_cut, lat_alone);
          n++;
        end
      end
    endtask

    // Each case: a FRAME header at t0 and k slope beats of it, burst_ps apart from t0 on (at the link period, back
    // to back on consecutive link cycles); the next FRAME header, which cuts that frame, at t0 + head_cy core cycles
    // or head_gap core cycles after the cut frame's last slope beat, whichever is later; that frame's first slope
    // beat first_cy - head_cy core cycles after its header and its others spacing_ps apart. Each case starts at its
    // own phase of both clocks, behind an idle block.
    task test_study_burst();
      int kmin, kmax, phases, burst_ps, head_cy, head_gap, first_cy, spacing_ps, n;
      longint cy, lcm, base, t0, head;
      if (!$value$plusargs("kmin=%d", kmin)) kmin = 1;
      if (!$value$plusargs("kmax=%d", kmax)) kmax = 31;
      if (!$value$plusargs("phases=%d", phases)) phases = 8;
      if (!$value$plusargs("burst_ps=%d", burst_ps)) burst_ps = 1250;
      if (!$value$plusargs("head_cy=%d", head_cy)) head_cy = 96;
      if (!$value$plusargs("head_gap=%d", head_gap)) head_gap = 48;
      if (!$value$plusargs("first_cy=%d", first_cy)) first_cy = 128;
      if (!$value$plusargs("spacing_ps=%d", spacing_ps)) spacing_ps = 30000;
      cycle_limit = 1000000000;
      cy = longint'(core_period * 1000.0);
      lcm = cy / study_gcd(cy, longint'(link_period * 1000.0)) * longint'(link_period * 1000.0);
      reset_start();
      load_matrices(1'b1, 1'b1, 16'h4000);
      wait_quiet(2400);
      n = 0;
      for (int k = kmin; k <= kmax; k++) begin
        for (int p = 0; p < phases; p++) begin
          base = ((now_ps() + 200 * cy) / lcm + 1) * lcm;
          t0 = base + (n * 7919) % lcm;
          offer(frame_header(new_tag()), 0, t0);
          for (int b = 0; b < k; b++) offer(data_beat(TYPE_DATA, slope_word(b)), 0, t0 + (b + 1) * burst_ps);
          head = t0 + head_cy * cy;
          if (t0 + k * burst_ps + head_gap * cy > head) head = t0 + k * burst_ps + head_gap * cy;
          offer(frame_header(new_tag()), 0, head);
          for (int b = 0; b < 32; b++)
            offer(data_beat(TYPE_DATA, slope_word(b)), 0, head + (first_cy - head_cy) * cy + b * spacing_ps);
          wait_quiet(2400);
          $display("STUDY burst k=%0d phase=%0d t0=%0d latency=%0d", k, p, t0, frame_latency[frame_latency.size() - 1]);
          n++;
        end
      end
    endtask

    // Frames every 2,400 core cycles at the latency run's schedule, with STATUS and COV_READ packets between them.
    // STATUS samples its fields at once, so only the timing is judged here.
    task test_study_replies();
      int frames;
      longint cy, frame_ps, beat_ps, start_ps, last;
      if (!$value$plusargs("frames=%d", frames)) frames = 60;
      cycle_limit = 100000000;
      cy = longint'(core_period * 1000.0);
      reset_start();
      load_matrices(1'b1, 1'b1, 16'h4000);
      offer(cov_control_header(1'b1, 1'b1, 1'b0));
      wait_quiet(2400);
      compare_values = 1'b0;
      use_scoreboard = 1'b0;
      frame_ps = 2400 * cy;
      beat_ps = 32 * cy;
      start_ps = now_ps() + 10000;
      for (int f = 0; f < frames; f++) begin
        void'(offer_frame(32, start_ps + f * frame_ps, beat_ps));
        last = start_ps + f * frame_ps + 32 * beat_ps;
        offer(header(OP_STATUS), 0, last + ((f * 37) % 200) * cy);
        if (f % 2 == 0) offer(header(OP_COV_READ), 0, last + ((f * 53) % 120) * cy);
        offer(header(OP_STATUS), 0, start_ps + (f + 1) * frame_ps - ((f * 7) % 40 + 1) * cy);
      end
      wait_output_idle(200000);
      foreach (frame_latency[f]) $display("STUDY replies frame=%0d latency=%0d", f, frame_latency[f]);
    endtask
