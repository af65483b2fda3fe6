  // scenes
  function automatic drd_scene pulse_scene(int cycles, int peak, int amplitude, int quarter = 0);
    drd_scene s;
    s = new(cycles);
    s.add_response(peak - 2 * (int'(DETECT_RESET.length)), quarter, amplitude, DETECT_RESET, 0, 0);
    return s;
  endfunction

  function automatic drd_scene burst_scene(int cycles, int noise, int first_cycle, int count, int spacing);
    drd_scene s;
    s = new(cycles);
    if (noise > 0)
      s.add_noise(0, cycles - 1, noise);
    for (int r = 0; r < count; r++)
      s.add_response(SAMPLES * first_cycle + r * spacing + 3, r % 4, 5 - r % 3, DETECT_RESET, 4, 12);
    return s;
  endfunction

  function automatic drd_scene noise_scene(int cycles, int noise);
    drd_scene s;
    s = new(cycles);
    s.add_noise(0, cycles - 1, noise);
    return s;
  endfunction

  // one window on one port, run to its end and drain
  task automatic run_window(int p, drd_scene s, output drd_window_record w);
    int k;
    k = soon(6);
    plan_window(p, k, s);
    wait_cycle(k + s.cycles + 6);
    wait_reports();
    wait_idle(p);
    w = window_opened(p, k);
  endtask

  function automatic void require(bit condition, string text, drd_window_record w = null);
    if (!condition) begin
      fail({"bench: ", text});
      if (w != null)
        show_window(w);
    end
  endfunction

  // rank of the listed candidate within the tolerance of a sample index
  function automatic int candidate_at(drd_window_record w, int position, int tolerance = 0);
    drd_window_model m;
    m = w.alternatives[0];
    foreach (m.list[i])
      if (m.time_of(i) >= position - tolerance && m.time_of(i) <= position + tolerance)
        return i;
    return -1;
  endfunction

  // four overlapping responses per port over a full window, then a long drain
  task automatic test_workload();
    localparam int CYCLES = 4096;
    drd_scene scenes [4];
    drd_window_record w;
    int amplitude [4] = '{5, 3, 4, 3};
    int offset [4] = '{0, 86, 175, 259};
    int k;
    int lowest_entries;
    real lowest_rate;
    int beats_before;
    int expected_beats;

    reset_start(16, 4);
    ready_mode = READY_HIGH;
    background = '{default: 1};
    k = soon(8);
    for (int p = 0; p < 4; p++) begin
      int first;
      scenes[p] = new(CYCLES);
      scenes[p].add_noise(0, CYCLES - 1, 1);
      first = SAMPLES * (1100 + 611 * p) + 7 * p;
      for (int r = 0; r < 4; r++)
        scenes[p].add_response(first + offset[r] + 3 * p * r, (r + p) % 4, amplitude[(r + p) % 4], DETECT_RESET, 8, 24);
      plan_window(p, k, scenes[p]);
    end
    wait_cycle(k + CYCLES + 6);
    wait_reports();

    // A port's rate counts the window cycles whose samples are shown to be
    // taken: all of them when every report matched, otherwise those before
    // the earliest cycle of a missing or differing report, and none when no
    // report of the window arrived.
    lowest_rate = 10.0;
    lowest_entries = 0;
    for (int p = 0; p < 4; p++) begin
      int accepted;
      drd_window_model m;
      w = window_opened(p, k);
      accepted = 0;
      if (w != null && w.chosen != null)
        accepted = w.matched ? CYCLES : w.mismatch_cycle;
      if (10.0 * accepted / CYCLES < lowest_rate)
        lowest_rate = 10.0 * accepted / CYCLES;
      if (w == null)
        continue;
      m = w.alternatives[0];
      if (!m.resolves(scenes[p].peak, 2)) begin
        note($sformatf("workload responses of port %0d are not all listed with %0d entries", p, LIST_ENTRIES));
        if (debug) begin
          foreach (scenes[p].peak[i])
            $display("  response peak %0d (cycle %0d align %0d)", scenes[p].peak[i], scenes[p].peak[i] / 20, scenes[p].peak[i] % 20);
          m.select(16);
          foreach (m.list[i])
            $display("  entry %0d: cycle %0d align %0d metric %0d", i, m.list[i].cycle, m.list[i].alignment, m.list[i].metric);
        end
      end
      for (int entries = 16; entries >= 1; entries--) begin
        m.select(entries);
        if (!m.resolves(scenes[p].peak, 2)) begin
          if (entries + 1 > lowest_entries)
            lowest_entries = entries + 1;
          break;
        end
      end
      if (lowest_entries == 0)
        lowest_entries = 1;
      m.select(LIST_ENTRIES);
    end
    $display("FIGURE sustained_bits_per_cycle %0.2f", lowest_rate);
    $display("FIGURE lowest_resolving_entries %0d", lowest_entries);
    check_quiet("workload");

    // long drain: fill the store with the link stopped, then one beat a cycle
    ready_mode = READY_LOW;
    background = '{default: 0};
    for (int round = 0; round < 200 / (4 * LIST_ENTRIES); round++) begin
      k = soon(6);
      for (int p = 0; p < 4; p++)
        plan_window(p, k + p, noise_scene(40, 3));
      wait_cycle(k + 50);
      wait_all_idle();
    end
    expected_beats = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < expect_q[p].size(); i++)
        expected_beats += 2 * expect_q[p][i].expected_count();
    check_store(expected_beats / 2, "STORE before the long drain");
    wait_cycles(4);
    beats_before = beats_taken;
    first_beat_cycle = -1;
    ready_mode = READY_HIGH;
    wait_reports();
    begin
      int beats;
      int span;
      beats = beats_taken - beats_before;
      span = last_beat_cycle - first_beat_cycle + 1;
      $display("FIGURE drain_beats_per_cycle %0.3f", 1.0 * beats / span);
      if (beats != expected_beats || span != beats)
        fail($sformatf("long drain: %0d beats in %0d cycles, expected %0d beats, one a cycle", beats, span, expected_beats));
    end
    check_quiet("long drain");
  endtask

  // same-cycle peaks, the cycle boundary and the last cycles of a window
  task automatic test_peaks();
    drd_window_record w;
    drd_scene s;
    collision_set_t wide;
    int index;

    reset_start(16, 4);
    ready_mode = READY_HIGH;
    background = '{default: 3};

    // two responses in one cycle
    s = pulse_scene(30, SAMPLES * 15 + 4, 4);
    s.add_response(SAMPLES * 15 + 12 - 30, 0, 3, DETECT_RESET, 0, 0);
    run_window(0, s, w);
    index = candidate_at(w, SAMPLES * 15 + 4);
    require(index >= 0 && w.alternatives[0].list[index].same_cycle && w.alternatives[0].list[index].second_alignment == 12,
            "two responses in one cycle do not give alignments 4 and 12", w);

    // A clean response across the cycle boundary gives one candidate. The
    // threshold falls after the burst, so it peaks on the later sample.
    s = pulse_scene(30, SAMPLES * 15 + 19, 4);
    run_window(1, s, w);
    require(w.alternatives[0].peak_count_near(SAMPLES * 15 + 19, 2) == 1 && candidate_at(w, SAMPLES * 16) >= 0,
            "boundary response does not give exactly one candidate", w);

    // and within a cycle
    s = pulse_scene(30, SAMPLES * 15 + 9, 4);
    run_window(2, s, w);
    require(w.alternatives[0].peak_count_near(SAMPLES * 15 + 9, 2) == 1, "clean response does not give one candidate");

    // two equal responses 8 samples apart with minimum spacing 20
    wide = COLLISION_RESET;
    wide.spacing = 20;
    set_collision(wide);
    s = pulse_scene(30, SAMPLES * 15 + 4, 4);
    s.add_response(SAMPLES * 15 + 12 - 30, 0, 4, DETECT_RESET, 0, 0);
    run_window(3, s, w);
    begin
      logic [127:0] r[$];
      bit seen;
      seen = 0;
      w.alternatives[0].reports_all_valid(r);
      foreach (r[i])
        if (r[i][R_SAME_CYCLE_COLLISION] && r[i][R_CYCLE +: 18] == 15 && r[i][R_ALIGNMENT +: 5] == 4
            && r[i][R_SECOND_ALIGNMENT +: 5] == 12)
          seen = 1;
      require(seen, "equal pair gives no same-cycle collision", w);
    end
    set_collision(COLLISION_RESET);

    // a full-scale run against an all-zero pattern reaches the metric's limit
    begin
      detect_set_t zeros;
      zeros.pattern = 16'h0000;
      zeros.length = 4'hF;
      zeros.threshold = 8'd0;
      zeros.energy_shift = 3'd2;
      set_detect(0, zeros);
      s = new(24);
      for (int n = SAMPLES * 10 + 3; n < SAMPLES * 12; n++)
        s.set_sample(n, -8);
      run_window(0, s, w);
      require(w.alternatives[0].count() > 0 && w.alternatives[0].list[0].metric == 1023, "no metric at its limit", w);

      // Every other sample at -8 from cycle 11 on: alignments 15 and 17 of
      // cycle 12 both reach the limit with all 16 taps at -8, so the second
      // peak's power is 1024, the top bit of the field, and alignment 19 of
      // cycles 11 and 12 holds a metric above 511 for the peak test across
      // the cycle boundary.
      s = new(24);
      for (int n = SAMPLES * 12 - 15; n <= SAMPLES * 12 + 17; n += 2)
        s.set_sample(n, -8);
      run_window(0, s, w);
      require(candidate_at(w, SAMPLES * 12 + 15) == 0 && w.got.size() > 0 && w.got[0][R_RESULT_VALID]
              && w.got[0][R_SAME_CYCLE] && w.got[0][R_SECOND_ALIGNMENT +: 5] == 17 && w.got[0][R_SECOND_POWER +: 11] == 1024,
              "full-scale same-cycle second peak does not give second_power 1024 at rank 0", w);
      set_detect(0, DETECT_RESET);
    end

    // fine timing of candidates in window cycles 2, 4, 8 and 16, which set
    // cycle bits 1 to 4; the earliest of the four words it reads is word c-2
    cycle_bit_window(3, '{1, 2, 3, 4});

    // a response ending in each of the last four cycles, with strong noise after the window
    background = '{default: 7};
    begin
      int k;
      k = soon(6);
      for (int p = 0; p < 4; p++)
        plan_window(p, k, pulse_scene(24, SAMPLES * (20 + p) + 10, 4));
      wait_cycle(k + 30);
      wait_reports();
      wait_all_idle();
      for (int p = 0; p < 4; p++) begin
        w = window_opened(p, k);
        require(w != null && candidate_at(w, SAMPLES * (20 + p) + 10) >= 0,
                $sformatf("no candidate in window cycle %0d", 20 + p));
      end
    end

    // alone in the very last cycle, with the merge idle
    s = pulse_scene(24, SAMPLES * 23 + 10, 5, 2);
    run_window(1, s, w);
    require(w.got.size() > 0 && candidate_at(w, SAMPLES * 23 + 10, 1) == 0, "last-cycle response is not rank 0", w);
    if (w.got.size() > 0 && !w.got[0][R_RESULT_VALID])
      fail("last-cycle response alone has no fine-timing result");
    s = pulse_scene(24, SAMPLES * 24 - 1, 5, 1);
    run_window(2, s, w);
    require(w.got.size() > 0 && candidate_at(w, SAMPLES * 24 - 1, 1) == 0, "response in the last sample is not rank 0", w);

    // The ring still holds an earlier window's samples past the end of this
    // one, so the last-sample responses on port 0 follow a loud window. The
    // second window queues eight candidates, the last of them in its last
    // sample.
    background = '{default: 3};
    for (int level = -8; level <= 7; level += 13) begin
      s = noise_scene(30, 7);
      s.set_sample(SAMPLES * 24, level);
      run_window(0, s, w);
      s = pulse_scene(24, SAMPLES * 24 - 1, 5);
      run_window(0, s, w);
      require(w.got.size() > 0 && candidate_at(w, SAMPLES * 24 - 1, 1) == 0 && w.got[0][R_RESULT_VALID],
              "last-sample response after a loud window has no result at rank 0", w);
      set_detect(0, single_tap());
      s = new(24);
      for (int c = 16; c < 23; c++)
        s.set_sample(SAMPLES * c + 10, (c < 21) ? 1 : c - 19);
      s.set_sample(SAMPLES * 24 - 1, 7);
      run_window(0, s, w);
      require(w.got.size() > 0 && candidate_at(w, SAMPLES * 24 - 1) == 0 && w.got[0][R_RESULT_VALID],
              "eighth queued candidate in the last sample has no result at rank 0", w);
      set_detect(0, DETECT_RESET);
    end

    tie_rule_windows();
    check_quiet("peaks");
  endtask

  // Responses whose peaks lie at alignment 3 of window cycles 2^b, so that
  // fine timing reads word c-2, the first of its four words, at each of
  // those cycle counts. The pattern reaches back 30 samples, into word c-2.
  function automatic int cycle_bit_peak(int b);
    return SAMPLES * (1 << b) + 3;
  endfunction

  function automatic void plan_cycle_bit_responses(int p, int opened, int bits[$]);
    foreach (bits[i]) begin
      drd_scene s;
      s = pulse_scene(4, SAMPLES * 2 + 3, 5);
      for (int c = 0; c < 4; c++)
        sample_plan[p][opened + 5 + (1 << bits[i]) - 2 + c] = s.word(c);
    end
  endfunction

  task automatic require_cycle_bits(drd_window_record w, int bits[$]);
    foreach (bits[i]) begin
      int rank;
      rank = (w == null) ? -1 : candidate_at(w, cycle_bit_peak(bits[i]));
      require(rank >= 0 && rank < w.got.size() && w.got[rank][R_RESULT_VALID],
              $sformatf("port %0d: the response in window cycle %0d has no fine-timing result", w == null ? -1 : w.port,
                        1 << bits[i]), w);
    end
  endtask

  task automatic cycle_bit_window(int p, int bits[$]);
    drd_scene s;
    drd_window_record w;
    int last;
    last = 0;
    foreach (bits[i])
      if (bits[i] > last)
        last = bits[i];
    s = new((1 << last) + 4);
    foreach (bits[i])
      s.add_response(cycle_bit_peak(bits[i]) - 30, 0, 5, DETECT_RESET, 0, 0);
    run_window(p, s, w);
    require_cycle_bits(w, bits);
  endtask

  // the metric is eight times the sample
  function automatic detect_set_t single_tap();
    detect_set_t d;
    d.pattern = 16'h0001;
    d.length = 4'd0;
    d.threshold = 8'd0;
    d.energy_shift = 3'd3;
    return d;
  endfunction

  // three peaks in one group of five alignments, the middle one greatest
  task automatic tie_rule_windows();
    drd_window_record w;
    drd_scene s;
    int outer [2][2] = '{'{5, 4}, '{4, 4}};

    set_detect(0, single_tap());
    foreach (outer[i]) begin
      s = new(24);
      for (int group = 0; group < 4; group++) begin
        int base;
        base = SAMPLES * (3 + 4 * group) + 5 * group;
        s.set_sample(base, outer[i][0]);
        s.set_sample(base + 2, 7);
        s.set_sample(base + 4, outer[i][1]);
      end
      run_window(0, s, w);
      for (int group = 0; group < 4; group++) begin
        int index;
        index = candidate_at(w, SAMPLES * (3 + 4 * group) + 5 * group + 2);
        require(index >= 0 && w.alternatives[0].list[index].same_cycle
                && w.alternatives[0].list[index].second_alignment == 5 * group,
                $sformatf("group %0d: second peak is not the lower of two", group), w);
      end
    end
    set_detect(0, DETECT_RESET);
  endtask

  // ports closing together and in turn, an empty port, link backpressure
  task automatic test_merge();
    int k;
    drd_window_record w;

    reset_start(16, 4);
    ready_mode = READY_HIGH;
    background = '{default: 2};

    // other lengths, thresholds and energy shifts on ports 1 and 3
    begin
      detect_set_t d;
      d = DETECT_RESET;
      d.length = 4'd11;
      d.threshold = 8'd90;
      d.energy_shift = 3'd1;
      set_detect(1, d);
      d.pattern = 16'h5A3C;
      d.length = 4'd14;
      d.threshold = 8'd20;
      d.energy_shift = 3'd7;
      set_detect(3, d);
    end

    k = soon(6);
    for (int p = 0; p < 4; p++)
      plan_window(p, k, burst_scene(48, 1, 20 + 4 * p, 3, 37 + 11 * p));
    wait_cycle(k + 56);
    wait_reports();
    wait_all_idle();

    k = soon(6);
    for (int p = 0; p < 4; p++)
      plan_window(p, k, burst_scene(48 + p, 1, 24 + p, 2, 45));
    wait_cycle(k + 60);
    wait_reports();
    wait_all_idle();

    // port 2 empty while the others report
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    k = soon(6);
    for (int p = 0; p < 4; p++) begin
      drd_scene s;
      s = (p == 2) ? noise_scene(48, 0) : burst_scene(48, 1, 16, 4, 29);
      plan_window(p, k, s);
    end
    wait_cycle(k + 56);
    wait_reports();
    wait_all_idle();
    w = window_opened(2, k);
    require(w != null && w.alternatives[0].count() == 0, "empty window has candidates");
    run_window(2, burst_scene(40, 1, 12, 2, 41), w);
    require(w != null && w.got.size() > 0, "window after the empty one gives no report");

    // an empty window alone: its partition's gate is the last to close
    k = soon(6);
    plan_window(1, k, noise_scene(8, 0));
    wait_cycle(k + 8);
    check_idle_gates("empty window alone");
    wait_idle(1);

    // random backpressure over full lists, the last round at full scale
    for (int round = 0; round < 3; round++) begin
      ready_percent = 20 + 30 * round;
      k = soon(6);
      for (int p = 0; p < 4; p++)
        plan_window(p, k + 2 * p, noise_scene(36, (round == 2) ? 8 : 3));
      wait_cycle(k + 50);
      wait_all_idle();
    end
    wait_reports();
    ready_mode = READY_HIGH;
    check_quiet("merge");
  endtask

  // 0 old set, 1 new set, 2 and 3 open to either and old or new taken
  function automatic int race_outcome(drd_window_record w, bit new_only);
    if (w.alternatives.size() == 1)
      return new_only ? 1 : 0;
    return (w.chosen == w.alternatives[1]) ? 3 : 2;
  endfunction

  // strobe cases, status, phase preset and configuration commits
  task automatic test_strobes();
    int k;
    int j;
    drd_window_record w;
    logic [31:0] data;
    ahb_result_t r;

    reset_start(16, 4);
    ready_mode = READY_HIGH;
    background = '{default: 2};

    // close 1 to 4 cycles after the open
    k = soon(6);
    for (int p = 0; p < 4; p++)
      plan_window(p, k, pulse_scene(p + 1, SAMPLES * p + 12, 6));
    wait_cycle(k + 12);
    wait_reports();
    wait_all_idle();
    for (int p = 0; p < 4; p++) begin
      w = window_opened(p, k);
      require(w != null && w.cycles() == p + 1 && w.got.size() > 0, $sformatf("%0d-cycle window gives no report", p + 1));
    end

    // strobes out of order, alone, repeated and held
    k = soon(8);
    close_plan[0][k] = 1;
    plan_window(0, k + 3, burst_scene(30, 1, 8, 2, 51));
    close_plan[1][k + 1] = 1;
    plan_window(1, k + 5, burst_scene(30, 1, 10, 2, 33));
    open_plan[1][k + 6] = 1;
    close_plan[1][k + 36] = 1;
    plan_window(2, k, burst_scene(30, 1, 6, 3, 44));
    open_plan[2][k + 10] = 1;
    open_plan[2][k + 31] = 1;
    plan_window(3, k, burst_scene(25, 1, 5, 2, 60));
    close_plan[3][k] = 1;
    wait_cycle(k + 45);
    wait_reports();
    wait_all_idle();
    check_quiet("strobes");

    // STATUS in a window and at its close, and a commit during the window
    k = soon(6);
    plan_window(0, k, burst_scene(200, 1, 185, 2, 40));
    wait_cycle(k + 60);
    check_register(STATUS, 1, "STATUS in a window");
    begin
      detect_set_t other;
      other = DETECT_RESET;
      other.threshold = 8'd9;
      other.energy_shift = 3'd0;
      set_detect(0, other);
    end
    wait_cycle(k + 199);
    begin
      realtime close_time;
      close_time = $realtime;
      ahb_transfer(0, STATUS, 0, 3'd2, 0, r);
      // A read that completes within 20 cycles of the close must still see
      // the port busy, because the reports take longer to reach the store.
      if (r.error || (r.data != 1 && r.data != 2 && r.done_time < close_time + 20 * lclk_period))
        fail($sformatf("STATUS read at the close: %h", r.data));
    end
    wait_reports();
    wait_all_idle();
    run_window(0, burst_scene(40, 1, 20, 2, 40), w);
    set_detect(0, DETECT_RESET);

    // phase preset override with every window closed
    write_register(PRESET, 32'h15A);
    if (fe_preset[0] !== 8'h5A)
      fail($sformatf("override not at the pin when its write completes: %h", fe_preset[0]));
    check_register(PRESET_PIN, 32'h5A, "PRESET_PIN with override");
    write_register(PRESET, 32'h05A);
    if (fe_preset[0] !== derived_preset[0])
      fail($sformatf("pin not back to the window's preset when the override write completes: %h, expected %h",
                     fe_preset[0], derived_preset[0]));

    // and during a window
    k = soon(6);
    plan_window(1, k, burst_scene(100, 1, 30, 3, 35));
    wait_cycle(k + 50);
    write_register('h40 + PRESET, 32'h133);
    if (fe_preset[1] !== 8'h33)
      fail($sformatf("override in a window not at the pin when its write completes: %h", fe_preset[1]));
    wait_cycle(k + 110);
    wait_reports();
    wait_idle(1);
    check_presets("override after a window");
    write_register('h40 + PRESET, 32'h000);
    if (fe_preset[1] !== derived_preset[1])
      fail($sformatf("pin not back to the window's preset: %h, expected %h", fe_preset[1], derived_preset[1]));

    // COMMIT swept across an open strobe
    begin
      detect_set_t fast;
      collision_set_t wide;
      int outcome [4] = '{default: 0};
      fast = DETECT_RESET;
      fast.threshold = 0;
      for (int i = 0; i < 14; i++) begin
        set_detect(0, DETECT_RESET);
        write_register(PATTERN, pattern_word(fast));
        write_register(DETECT, detect_word(fast));
        k = soon(40);
        plan_window(0, k, burst_scene(32, 1, 18, 2, 47));
        wait_cycle(k - 24 + 2 * i);
        write_register(COMMIT, 1);
        wait_cycle(k + 38);
        wait_reports();
        wait_idle(0);
        w = window_opened(0, k);
        if (w != null && w.chosen != null)
          outcome[race_outcome(w, w.alternatives[0].detect == fast)]++;
      end
      note($sformatf("commit race: %0d old, %0d new, %0d open to either (%0d old, %0d new)", outcome[0], outcome[1],
                     outcome[2] + outcome[3], outcome[2], outcome[3]));
      set_detect(0, DETECT_RESET);

      outcome = '{default: 0};
      wide = COLLISION_RESET;
      wide.spacing = 40;
      for (int i = 0; i < 14; i++) begin
        drd_scene s;
        set_collision(COLLISION_RESET);
        write_register(COLLISION, collision_word(wide));
        s = pulse_scene(32, SAMPLES * 20 + 2, 4);
        s.add_response(SAMPLES * 21 + 12 - 30, 2, 4, DETECT_RESET, 0, 0);
        k = soon(40);
        plan_window(1, k, s);
        wait_cycle(k - 24 + 2 * i);
        write_register(COLLISION_COMMIT, 1);
        wait_cycle(k + 38);
        wait_reports();
        wait_idle(1);
        w = window_opened(1, k);
        if (w != null && w.chosen != null)
          outcome[race_outcome(w, w.alternatives[0].collision == wide)]++;
      end
      note($sformatf("collision commit race: %0d old, %0d new, %0d open to either (%0d old, %0d new)", outcome[0],
                     outcome[1], outcome[2] + outcome[3], outcome[2], outcome[3]));
      set_collision(COLLISION_RESET);
    end
    check_quiet("commits");
  endtask

  // one candidate a cycle, each above the last, all entering the list
  function automatic detect_set_t ramp_detect();
    detect_set_t d;
    d.pattern = 16'h00FF;
    d.length = 4'd7;
    d.threshold = 8'd0;
    d.energy_shift = 3'd3;
    return d;
  endfunction

  function automatic drd_scene ramp_scene();
    drd_scene s;
    s = new(64);
    for (int c = 0; c < 56; c++) begin
      int target;
      target = (c < 8) ? 8 : c + 1;
      for (int j = 0; j < 8; j++)
        s.set_sample(SAMPLES * c + 2 + 2 * j, target / 8 + ((j < target % 8) ? 1 : 0));
    end
    return s;
  endfunction

  // list overflow and a strongest peak that finds the fine-timing queue full
  task automatic test_queue();
    drd_window_record w;
    drd_scene s;
    collision_set_t wide;

    reset_start(16, 4);
    ready_mode = READY_HIGH;
    background = '{default: 1};

    // a preset to keep
    run_window(0, pulse_scene(32, SAMPLES * 20 + 7, 5, 1), w);
    require(w.got.size() > 0 && w.got[0][R_RESULT_VALID], "preset window gives no fine-timing result");

    set_detect(0, ramp_detect());
    wide = COLLISION_RESET;
    wide.spacing = 30;
    set_collision(wide);
    s = ramp_scene();
    run_window(0, s, w);
    require(w.alternatives[0].lost > 40 && w.alternatives[0].queue_full_limit > 0, "ramp does not overflow the list");
    if (w.got.size() > 0)
      note($sformatf("ramp window: %0d of %0d reports without a fine-timing result, rank 0 %s", 
                     queue_full_seen, w.got.size(), w.got[0][R_QUEUE_FULL] ? "found the queue full" : "has a result"));
    check_presets("queue full");

    // more candidates than entries with the reset pattern
    set_collision(COLLISION_RESET);
    set_detect(0, DETECT_RESET);
    run_window(1, noise_scene(120, 3), w);
    require(w.alternatives[0].lost > 0, "noise window does not overflow the list");
    check_quiet("queue");
  endtask

  // store overflow, then random backpressure
  function automatic drd_scene spike_scene(int p, int round, int count = LIST_ENTRIES);
    drd_scene s;
    s = new(24);
    for (int i = 0; i < count && i < LIST_ENTRIES && i < 8; i++)
      s.set_sample(SAMPLES * (2 + i) + (3 * i + p + round) % SAMPLES, 1 + (i + round + p) % 7);
    return s;
  endfunction

  task automatic store_round(int round);
    int k;
    k = soon(6);
    for (int p = 0; p < 4; p++)
      plan_window(p, k, spike_scene(p, round));
    wait_cycle(k + 30);
    wait_all_idle();
  endtask

  // reports of windows that the store dropped, taken as the model says
  function automatic void account_drops();
    for (int p = 0; p < 4; p++)
      while (expect_q[p].size() > 0) begin
        drd_window_record w;
        drd_window_model m;
        w = expect_q[p].pop_front();
        m = w.alternatives[0];
        if (w.got.size() > 0) begin
          string message;
          message = m.check(w.got);
          if (message != "")
            fail($sformatf("port %0d window %0d before the drops: %s", p, w.sequence_number, message));
        end
        require(!m.list[0].queue_full_possible, "dropped window with an uncertain fine-timing result");
        store_dropped += m.count() - w.got.size();
        derived_preset[p] = m.list[0].fraction;
        peak_lost[p] += m.lost;
        w.chosen = m;
      end
  endfunction

  task automatic test_store();
    detect_set_t single;
    int received_before;
    int start;
    int rounds;
    int first_drops;

    reset_start(16, 4);
    single.pattern = 16'h0001;
    single.length = 4'd0;
    single.threshold = 8'd0;
    single.energy_shift = 3'd3;
    for (int p = 0; p < 4; p++)
      set_detect(p, single);
    background = '{default: 2};

    // each round gives one report per entry on every port
    rounds = STORE_REPORTS / (4 * LIST_ENTRIES);
    first_drops = (rounds + 1) * 4 * LIST_ENTRIES - STORE_REPORTS;
    ready_mode = READY_LOW;
    received_before = reports_received;
    for (int round = 0; round <= rounds; round++) begin
      store_round(round);
      if (round == rounds / 2 - 1)
        check_store(rounds / 2 * 4 * LIST_ENTRIES, "STORE half full");
    end
    store_overflow = 1;
    check_store(STORE_REPORTS, "STORE full");
    check_register(STORE_DROPPED, first_drops, "STORE_DROPPED after the first drops");
    write_register(STORE, 32'h0000_01FF);
    check_store(STORE_REPORTS, "STORE after writing 0 to overflow");
    write_register(STORE, 32'h0001_0000);
    check_store(STORE_REPORTS, "STORE after clearing overflow");
    store_round(rounds + 1);
    store_overflow = 1;
    check_store(STORE_REPORTS, "STORE after new drops");
    check_register(STORE_DROPPED, first_drops + 4 * LIST_ENTRIES, "STORE_DROPPED after new drops");
    write_register(STORE_DROPPED, 0);
    check_register(STORE_DROPPED, first_drops + 4 * LIST_ENTRIES, "STORE_DROPPED after a write");

    // a report whose first beat is taken still counts in the store
    ready_mode = READY_COUNTED;
    ready_budget = 1;
    wait_cycles(4);
    check_store(STORE_REPORTS, "STORE with a first beat taken");
    ready_budget = 1;
    wait_cycles(4);
    check_store(STORE_REPORTS - 1, "STORE with a report taken");

    ready_mode = READY_HIGH;
    start = lcount;
    while (reports_received - received_before < STORE_REPORTS && lcount - start < 4 * STORE_REPORTS)
      @(negedge lclk);
    wait_cycles(40);
    if (reports_received - received_before != STORE_REPORTS)
      fail($sformatf("%0d reports sent from a full store", reports_received - received_before));
    account_drops();
    if (store_dropped != first_drops + 4 * LIST_ENTRIES)
      fail($sformatf("bench: %0d reports counted as dropped", store_dropped));
    check_quiet("store drained");
    write_register(STORE, 32'h0001_0000);
    check_store(0, "STORE after the last clear");

    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int round = rounds + 2; round < rounds + 5; round++)
      store_round(round);
    wait_reports();
    ready_mode = READY_HIGH;
    check_quiet("store backpressure");

    store_tie(rounds);
  endtask

  // Ports 2 and 3 close identical windows together, so they request the
  // merge in the same cycle, with one entry left in the store. Port 1 is
  // served last before them, so port 2 takes the entry.
  task automatic store_tie(int rounds);
    drd_window_record tied [4];
    drd_scene s;
    int remaining;
    int dropped_before;
    int received_before;
    int start;
    int k;

    ready_mode = READY_LOW;
    received_before = reports_received;
    for (int round = 0; round < rounds; round++)
      store_round(round);
    remaining = STORE_REPORTS - 1 - rounds * 4 * LIST_ENTRIES;
    while (remaining > 0) begin
      int count;
      int p;
      count = (remaining < LIST_ENTRIES) ? remaining : LIST_ENTRIES;
      p = (remaining <= LIST_ENTRIES) ? 1 : 0;
      k = soon(6);
      plan_window(p, k, spike_scene(p, remaining, count));
      wait_cycle(k + 30);
      wait_idle(p);
      remaining -= count;
    end
    check_store(STORE_REPORTS - 1, "STORE one short of full");

    dropped_before = store_dropped;
    s = spike_scene(2, 0, 1);
    k = soon(6);
    plan_window(2, k, s);
    plan_window(3, k, s);
    wait_cycle(k + 30);
    wait_idle(2);
    wait_idle(3);
    tied[2] = window_opened(2, k);
    tied[3] = window_opened(3, k);
    store_overflow = 1;
    check_store(STORE_REPORTS, "STORE after the tie");
    check_register(STORE_DROPPED, (dropped_before + 1) & 'hFFFF, "STORE_DROPPED after the tie");

    ready_mode = READY_HIGH;
    start = lcount;
    while (reports_received - received_before < STORE_REPORTS && lcount - start < 4 * STORE_REPORTS)
      @(negedge lclk);
    wait_cycles(40);
    if (reports_received - received_before != STORE_REPORTS)
      fail($sformatf("%0d reports sent from a full store after the tie", reports_received - received_before));
    require(tied[2] != null && tied[2].got.size() == 1, "port 2 lost the tie after port 1 was served", tied[2]);
    require(tied[3] != null && tied[3].got.size() == 0, "port 3 won the tie after port 1 was served", tied[3]);
    account_drops();
    check_quiet("store tie");
  endtask

  // reports taken one beat a cycle, then the link stopped
  task automatic take_reports(int reports);
    int start;
    ready_mode = READY_COUNTED;
    ready_budget = 2 * reports;
    start = lcount;
    while (ready_budget > 0 && lcount - start < 4 * reports + 40)
      @(negedge lclk);
    ready_mode = READY_LOW;
    wait_cycles(4);
    if (ready_budget > 0)
      fail($sformatf("bench: %0d of %0d report beats not taken", ready_budget, 2 * reports));
  endtask

  // STORE.high_water at 191, 192 and below, each clear, and lrst_n
  task automatic test_high_water();
    int held;
    int phases;
    int earliest;
    int latest;
    int k;
    bit answered;
    realtime start;
    logic [31:0] data;
    ahb_result_t r;

    reset_start(16, 4);
    for (int p = 0; p < 4; p++)
      set_detect(p, single_tap());
    background = '{default: 0};
    ready_mode = READY_LOW;

    send_reports(STORE_HIGH_WATER - 1);
    held = STORE_HIGH_WATER - 1;
    start = $realtime;
    check_store(held, "STORE one short of high water");

    // The 192nd report meets the polling reads at another phase in each pass,
    // so that one pass reads STORE in the first cycle at 192.
    phases = $rtoi(($realtime - start) / lclk_period) + 2;
    earliest = -1;
    latest = -1;
    for (int phase = 0; phase < phases; phase++) begin
      int polls;
      k = soon(6);
      plan_window(0, k + phase, spike_scene(0, phase, 1));
      wait_cycle(k + 24);
      polls = 0;
      do begin
        read_register(STORE, data);
        polls++;
      end while (data === store_word(held, 0, 0) && polls < 40);
      if (data !== store_word(held + 1, 0, 0))
        fail($sformatf("STORE as the report at high water arrives, pass %0d: read %h, expected %h", phase, data,
                       store_word(held + 1, 0, 0)));
      store_high_water = 1;
      if (earliest < 0 || lcount - k - phase < earliest)
        earliest = lcount - k - phase;
      if (lcount - k - phase > latest)
        latest = lcount - k - phase;
      wait_idle(0);

      take_reports(1);
      check_store(held, $sformatf("STORE back under high water, pass %0d", phase));
      write_register(STORE, 32'h0001_0000);
      check_store(held, $sformatf("STORE under high water after clearing overflow, pass %0d", phase));
      write_register(STORE, 32'h0002_0000);
      check_store(held, $sformatf("STORE under high water after clearing it, pass %0d", phase));
    end
    note($sformatf("high water: %0d passes, STORE read at 192 from %0d to %0d cycles after the open strobe", phases,
                   earliest, latest));

    // full with drops, a clear while the flag is set, then both cleared at 150
    send_reports(STORE_REPORTS - held + 4);
    held = STORE_REPORTS;
    store_overflow = 1;
    check_store(held, "STORE full with drops");
    write_register(STORE, 32'h0002_0000);
    check_store(held, "STORE full after clearing high water");
    take_reports(held - 150);
    held = 150;
    check_store(held, "STORE drained under high water");
    write_register(STORE, 32'h0003_0000);
    check_store(held, "STORE under high water after clearing both");
    take_reports(held);
    account_drops();

    // a clear with the store empty and its gate closed
    send_reports(200);
    check_store(200, "STORE filled past high water");
    take_reports(200);
    check_quiet("high water, store drained");
    // without the checks inside the design, the wait alone lets the gates close
    wait_cycles(8);
    check_idle_gates("high water, store gate closed");
    write_register(STORE, 32'h0002_0000);
    check_store(0, "STORE empty after clearing high water with its gate closed");

    // lrst_n alone in traffic, then STORE from the first access after it
    send_reports(200);
    check_store(200, "STORE filled past high water before LCLK reset");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    k = soon(6);
    for (int p = 0; p < 4; p++)
      plan_window(p, k + 2 * p, noise_scene(80, 3));
    wait_cycle(k + 20);
    read_register(STORE, data);
    if (data[17] !== 1'b1)
      fail($sformatf("STORE in traffic before LCLK reset: read %h without high water", data));
    wait_cycle(k + 50);
    lrst_n = 0;
    clear_plans();
    #(6 * lclk_period);
    lrst_n = 1;
    answered = 0;
    for (int i = 0; i < 8 && !answered; i++) begin
      ahb_transfer(0, STORE, 0, 3'd2, i == 0, r);
      check_outcome(r, $sformatf("STORE read %0d after LCLK reset", i));
      if (!r.aborted && !r.error) begin
        answered = 1;
        if (r.data !== 32'h0)
          fail($sformatf("first STORE read answered after LCLK reset: read %h, expected 0", r.data));
      end
    end
    if (!answered)
      fail("STORE: no read answered within 8 reads after LCLK reset");
    ready_mode = READY_HIGH;
    #(release_settle());
    check_store(0, "STORE after LCLK reset");
    check_quiet("high water after LCLK reset");
  endtask

  // register map, masks, read-only registers and every error response
  task automatic idle_transfer(logic [1:0] trans);
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = trans;
    ahb_haddr = ID;
    ahb_hwrite = 1;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("htrans %0d: ready %b response %b, expected a zero-wait OKAY", trans, ahb_hreadyout, ahb_hresp));
    ahb_busy = 0;
  endtask

  task automatic expect_error(bit write, int address, logic [2:0] size, string what);
    ahb_result_t r;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, 0, r);
    if (!r.error)
      fail($sformatf("%s %s at %h size %0d: OKAY, expected ERROR", what, write ? "write" : "read", address, size));
  endtask

  task automatic test_registers();
    int read_only [] = '{ACTIVE_PATTERN, ACTIVE_DETECT, PRESET_PIN, STATUS, WINDOWS, STROBE_ERRORS, PEAK_EVENTS};
    int unmapped [] = '{'h02C, 'h030, 'h03C, 'h06C, 'h0AC, 'h0F0, 'h0FC, 'h118, 'h11C, 'h180, 'h1FC};
    drd_window_record w;

    reset_start(16, 4);
    ready_mode = READY_HIGH;
    check_quiet("reset values");
    for (int p = 0; p < 4; p++)
      check_register('h40 * p + COMMIT, 0, "COMMIT reads 0");
    check_register(COLLISION_COMMIT, 0, "COLLISION_COMMIT reads 0");

    // read and write with masks
    for (int p = 0; p < 4; p++) begin
      int base;
      base = 'h40 * p;
      write_register(base + PATTERN, $urandom());
      write_register(base + DETECT, $urandom());
      write_register(base + PRESET, $urandom());
      check_register(base + PATTERN, reg_pattern[p], "PATTERN written");
      check_register(base + DETECT, reg_detect[p], "DETECT written");
      check_register(base + PRESET, reg_preset[p], "PRESET written");
      check_register(base + ACTIVE_PATTERN, pattern_word(DETECT_RESET), "ACTIVE_PATTERN before COMMIT");
      write_register(base + COMMIT, 32'hFFFF_FFFE);
      check_register(base + ACTIVE_DETECT, detect_word(DETECT_RESET), "ACTIVE_DETECT after COMMIT of 0");
      write_register(base + COMMIT, 1);
      check_register(base + ACTIVE_PATTERN, reg_pattern[p], "ACTIVE_PATTERN after COMMIT");
      check_register(base + ACTIVE_DETECT, reg_detect[p], "ACTIVE_DETECT after COMMIT");
      check_register(base + COMMIT, 0, "COMMIT reads 0");
      check_presets("PRESET written");
    end
    write_register(COLLISION, $urandom());
    check_register(COLLISION, reg_collision, "COLLISION written");
    check_register(ACTIVE_COLLISION, collision_word(COLLISION_RESET), "ACTIVE_COLLISION before commit");
    write_register(COLLISION_COMMIT, 1);
    check_register(ACTIVE_COLLISION, reg_collision, "ACTIVE_COLLISION after commit");

    // read-only registers ignore writes
    for (int p = 0; p < 4; p++)
      foreach (read_only[i])
        write_register('h40 * p + read_only[i], $urandom());
    write_register(ACTIVE_COLLISION, $urandom());
    write_register(STORE_DROPPED, $urandom());
    write_register(ID, $urandom());
    write_register(STORE, 32'hFFFE_FFFF);

    // higher address bits are not decoded
    check_register(32'hABCD_E000 | ID, ID_VALUE, "ID with high address bits");
    write_register(32'h1234_5000 | ('h40 + PRESET), 32'h0000_0077);
    check_register('h40 + PRESET, 32'h0000_0077, "PRESET written with high address bits");
    check_quiet("read-only writes");

    // errors, and no effect from an erroneous write
    foreach (unmapped[i]) begin
      expect_error(1, unmapped[i], 3'd2, "unmapped");
      expect_error(0, unmapped[i], 3'd2, "unmapped");
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1, 'h80 + PATTERN, size, "size");
        expect_error(0, ID, size, "size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, 'h80 + PRESET + offset, 3'd2, "misaligned");
      expect_error(0, ID + offset, 3'd2, "misaligned");
    end
    expect_error(1, 'h80 + COMMIT, 3'd0, "size");
    idle_transfer(HTRANS_IDLE);
    idle_transfer(HTRANS_BUSY);

    // an unselected transfer does nothing
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = 'hC0 + PRESET;
    ahb_hwrite = 1;
    @(negedge hclk);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hwdata = 32'h1FF;
    @(negedge hclk);
    check_quiet("errors");

    // LCLK domain in reset
    fork
      pulse_lrst(40);
      begin
        expect_error(0, ID, 3'd2, "in LCLK reset");
        expect_error(1, 'h40 + PRESET, 3'd2, "in LCLK reset");
        idle_transfer(HTRANS_IDLE);
      end
    join
    #(release_settle());
    check_quiet("after LCLK reset");

    // counters with traffic, and writes to them
    for (int p = 0; p < 4; p++)
      run_window(p, burst_scene(30, 2, 8, 2, 40), w);
    for (int p = 0; p < 4; p++) begin
      write_register('h40 * p + WINDOWS, 0);
      write_register('h40 * p + PEAK_EVENTS, 0);
      write_register('h40 * p + STROBE_ERRORS, 32'hFFFF);
    end
    check_quiet("counters");
  endtask

  // write in the first HCLK cycle after an LCLK reset
  task automatic first_access_after_lrst(int address, logic [31:0] data, string what);
    ahb_result_t r;
    ahb_transfer(1, address, data, 3'd2, 1, r);
    check_outcome(r, what);
  endtask

  // each reset alone and both, mid-traffic, at minimum length
  task automatic start_traffic(int cycles, output int k);
    k = soon(6);
    for (int p = 0; p < 4; p++)
      plan_window(p, k, burst_scene(cycles, 1, cycles / 4 + p, 3, 41 + 6 * p));
  endtask

  task automatic strobes_after_release(realtime rose, output int k);
    int c;
    int next;
    // c is the first cycle after the rise, whose edge is the first after it;
    // the rise may fall at any phase, and an edge may have passed since
    c = (edge_time > rose) ? lcount : lcount + 1;
    if (lcount > c || (lcount == c && previous_edge_time > rose))
      fail("bench: strobes after the release planned more than one edge after it");
    // the first cycle whose strobes are still to be driven, at its falling edge
    next = ($realtime < edge_time + 0.45 * lclk_period) ? lcount + 1 : lcount + 2;
    // the third cycle is left idle: the release may take two or three edges
    if (c >= next)
      open_plan[0][c] = 1;
    if (c + 1 >= next) begin
      open_plan[1][c + 1] = 1;
      close_plan[3][c + 1] = 1;
    end
    k = c + 4;
    for (int p = 0; p < 4; p++)
      plan_window(p, k, burst_scene(40, 1, 12, 2, 39));
    if (debug)
      $display("lrst_n rose at %0t: ignored opens in cycles %0d to %0d, windows open in cycle %0d", $realtime,
               (c >= next) ? c : c + 1, c + 1, k);
  endtask

  // pending strobes and samples belong to windows that the reset abandons
  function automatic void clear_plans();
    for (int p = 0; p < 4; p++) begin
      open_plan[p].delete();
      close_plan[p].delete();
      sample_plan[p].delete();
    end
  endfunction

  // an LCLK reset from 0.3 of a period after an edge, with strobes inside it
  task automatic lrst_mid_cycle(int cycles);
    @(posedge lclk);
    #(0.3 * lclk_period);
    lrst_n = 0;
    clear_plans();
    open_plan[3][lcount + 2] = 1;
    close_plan[0][lcount + 3] = 1;
    #(cycles * lclk_period);
    lrst_n = 1;
  endtask

  task automatic test_resets();
    int k;
    ahb_result_t r;
    logic [31:0] data;
    logic [31:0] old_pattern;
    logic [31:0] new_pattern;

    // both at minimum length from the start state, first access after each
    power_up();
    fork
      begin
        lrst_n = 0;
        #(6 * lclk_period);
        lrst_n = 1;
        first_access_after_lrst('h40 * 1 + PRESET, 32'h1C5, "first access after LCLK reset");
      end
      begin
        repeat (2)
          @(posedge lclk);
        reset_tracker();
        armed = 1;
      end
      begin
        @(negedge hclk);
        hrst_n = 0;
        @(posedge hclk);
        hclk_armed = 1;
        @(negedge hclk);
        @(negedge hclk);
        @(negedge hclk);
        hrst_n = 1;
        ahb_transfer(1, PRESET, 32'h1AA, 3'd2, 1, r);
        if (!r.error)
          fail("first access after HCLK reset, LCLK still in reset: OKAY, expected ERROR");
      end
    join
    #(release_settle());
    check_presets("after both resets");
    check_quiet("after both resets");

    // LCLK reset alone with a store of reports, windows open and an access in flight
    ready_mode = READY_LOW;
    start_traffic(40, k);
    wait_cycle(k + 48);
    wait_all_idle();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    start_traffic(200, k);
    wait_cycle(k + 100);
    open_plan[3][k + 102] = 1;
    close_plan[3][k + 103] = 1;
    fork
      begin
        ahb_transfer(1, 'h80 + DETECT, 32'h2AA, 3'd2, 0, r);
        check_outcome(r, "write as LCLK reset falls");
      end
      begin
        repeat (3)
          @(posedge hclk);
        lrst_mid_cycle(6);
        strobes_after_release($realtime, k);
        first_access_after_lrst('h40 + DETECT, 32'h155, "first access after LCLK reset alone");
      end
    join
    ready_mode = READY_HIGH;
    wait_cycle(k + 50);
    check_quiet("after LCLK reset alone");

    // HCLK reset alone, with windows and reports going on
    ready_mode = READY_RANDOM;
    start_traffic(200, k);
    wait_cycle(k + 80);
    old_pattern = reg_pattern[3];
    new_pattern = 32'h000A_1234;
    fork
      ahb_transfer(1, 'hC0 + PATTERN, new_pattern, 3'd2, 0, r);
      begin
        @(posedge ahb_hsel);
        #(4 * HCLK_PERIOD + 2.0);
        pulse_hrst(3);
        ahb_transfer(1, 'hC0 + DETECT, 32'h1F5, 3'd2, 1, r);
        if (r.error || r.aborted)
          fail("first access after HCLK reset alone failed");
      end
    join
    read_register('hC0 + PATTERN, data);
    if (data !== old_pattern && data !== new_pattern)
      fail($sformatf("PATTERN after an HCLK reset in its write: %h, neither %h nor %h", data, old_pattern, new_pattern));
    reg_pattern[3] = data;
    check_register('hC0 + DETECT, 32'h1F5, "first write after HCLK reset");
    ready_mode = READY_HIGH;
    wait_cycle(k + 210);
    check_quiet("after HCLK reset alone");

    // both together in traffic
    ready_mode = READY_RANDOM;
    start_traffic(200, k);
    wait_cycle(k + 90);
    fork
      begin
        ahb_transfer(1, PRESET, 32'h1AA, 3'd2, 0, r);
        if (!r.aborted)
          check_outcome(r, "write as both resets fall");
      end
      begin
        @(posedge ahb_hsel);
        #(3 * HCLK_PERIOD + 2.0);
        fork
          begin
            lrst_n = 0;
            clear_plans();
            #(6 * lclk_period);
            lrst_n = 1;
            #(0.1 * lclk_period);
            strobes_after_release($realtime - 0.1 * lclk_period, k);
            first_access_after_lrst('h80 + PRESET, 32'h1CC, "first access after both resets");
          end
          begin
            pulse_hrst(3);
            ahb_transfer(1, 'h40 + PRESET, 32'h155, 3'd2, 1, r);
            if (!r.error)
              fail("first access after HCLK reset with LCLK in reset: OKAY, expected ERROR");
          end
        join
      end
    join
    ready_mode = READY_HIGH;
    wait_cycle(k + 50);
    check_quiet("after both resets in traffic");
  endtask

  // each reset asserted in each cycle of a bridge write and read
  task automatic test_bridge();
    ahb_result_t r;
    ahb_result_t first;
    int length;
    logic [31:0] data;

    reset_start(16, 4);
    ahb_transfer(1, PRESET, 32'h0, 3'd2, 0, r);
    length = r.waits + 2;
    note($sformatf("write takes %0d HCLK cycles from its address phase", r.waits + 1));

    for (int i = 0; i <= length + 1; i++) begin
      realtime delay;
      delay = i * HCLK_PERIOD + 2.7;

      // LCLK reset in a write, then a write in the first cycle after it
      fork
        begin
          ahb_transfer(1, PRESET, 32'h100 | i, 3'd2, 0, r);
          check_outcome(r, $sformatf("write with LCLK reset at cycle %0d", i));
        end
        begin
          @(posedge ahb_hsel);
          #(delay);
          pulse_lrst(6);
          first_access_after_lrst('h40 + PRESET, 32'h140 | i, $sformatf("first write after LCLK reset %0d", i));
        end
      join
      #(release_settle());
      check_register(PRESET, 0, "PRESET after LCLK reset in its write");
      check_register('h40 + PRESET, reg_preset[1], "first write after LCLK reset");
      check_presets("after LCLK reset in a write");

      // LCLK reset in a read
      fork
        begin
          ahb_transfer(0, ID, 0, 3'd2, 0, r);
          check_outcome(r, $sformatf("read with LCLK reset at cycle %0d", i));
          if (!r.error && r.data !== ID_VALUE)
            fail($sformatf("read with LCLK reset at cycle %0d: %h", i, r.data));
        end
        begin
          @(posedge ahb_hsel);
          #(delay);
          pulse_lrst(6);
          ahb_transfer(0, 'h80 + DETECT, 0, 3'd2, 1, first);
          check_outcome(first, $sformatf("first read after LCLK reset %0d", i));
          if (!first.error && first.data !== reg_detect[2])
            fail($sformatf("first read after LCLK reset %0d: %h", i, first.data));
        end
      join
      #(release_settle());

      // HCLK reset in a write leaves the old or the new value
      write_register('h80 + PATTERN, 32'h0003_3333);
      fork
        ahb_transfer(1, 'h80 + PATTERN, 32'h000C_CCCC, 3'd2, 0, r);
        begin
          @(posedge ahb_hsel);
          #(delay);
          pulse_hrst(3);
          ahb_transfer(1, 'h80 + DETECT, 32'h400 | i, 3'd2, 1, first);
          if (first.error || first.aborted)
            fail($sformatf("first write after HCLK reset %0d failed", i));
        end
      join
      read_register('h80 + PATTERN, data);
      if (data !== 32'h0003_3333 && data !== 32'h000C_CCCC)
        fail($sformatf("PATTERN after HCLK reset at cycle %0d of its write: %h", i, data));
      reg_pattern[2] = data;
      check_register('h80 + DETECT, 32'h400 | i, "first write after HCLK reset");

      // HCLK reset in a read, then a read of another register
      fork
        ahb_transfer(0, ID, 0, 3'd2, 0, r);
        begin
          @(posedge ahb_hsel);
          #(delay);
          pulse_hrst(3);
          ahb_transfer(0, 'h80 + PATTERN, 0, 3'd2, 1, first);
          if (first.error || first.aborted || first.data !== reg_pattern[2])
            fail($sformatf("first read after HCLK reset %0d: %h, expected %h", i, first.data, reg_pattern[2]));
        end
      join

      // both in a write
      fork
        begin
          ahb_transfer(1, 'hC0 + PRESET, 32'h1A0 | i, 3'd2, 0, r);
          if (!r.aborted)
            check_outcome(r, $sformatf("write with both resets at cycle %0d", i));
        end
        begin
          @(posedge ahb_hsel);
          #(delay);
          fork
            pulse_lrst(6);
            begin
              pulse_hrst(3);
              ahb_transfer(1, 'h40 + PRESET, 32'h111, 3'd2, 1, first);
              if (!first.error)
                fail($sformatf("first access after both resets %0d, LCLK in reset: OKAY", i));
            end
          join
          first_access_after_lrst('h40 + PRESET, 32'h122, $sformatf("first write after both resets %0d", i));
        end
      join
      #(release_settle());
      check_register('hC0 + PRESET, 0, "PRESET after both resets in its write");
      check_register('h40 + PRESET, reg_preset[1], "first write after both resets");
    end
    check_quiet("bridge");
  endtask

  // a window that reaches the longest length, then a late close
  task automatic test_truncation();
    int k;
    // window cycles 2^b of each port's long window, for fine timing at
    // cycle counts that set each upper cycle bit
    int bits [4][$] = '{'{5, 6, 7}, '{8, 9, 10, 11}, '{12, 13, 14, 15}, '{16, 17}};
    reset_start(16, 4);
    ready_mode = READY_HIGH;
    background = '{default: 0};
    k = soon(6);
    open_plan[0][k] = 1;
    begin
      drd_scene s;
      s = pulse_scene(4, SAMPLES * 2 + 5, 5);
      for (int c = 0; c < 4; c++)
        sample_plan[0][k + 5 + 20 + c] = s.word(c);
      s = pulse_scene(4, SAMPLES * 3 + 14, 4, 3);
      for (int c = 0; c < 4; c++)
        sample_plan[0][k + 5 + MAX_WINDOW_CYCLES - 4 + c] = s.word(c);
    end
    plan_cycle_bit_responses(0, k, bits[0]);
    plan_window(1, k + 1000, burst_scene(40, 1, 10, 2, 40));

    // the other ports reach the length too, each a little later
    wait_cycle(k + 1100);
    wait_idle(1);
    for (int p = 1; p < 4; p++) begin
      drd_scene s;
      int opened;
      opened = k + 1300 + 7 * p;
      open_plan[p][opened] = 1;
      s = pulse_scene(8, SAMPLES * (4 + p) + 6 + p, 4);
      for (int c = 0; c < 8; c++)
        sample_plan[p][opened + 5 + MAX_WINDOW_CYCLES - 8 + c] = s.word(c);
      plan_cycle_bit_responses(p, opened, bits[p]);
    end
    wait_cycle(k + MAX_WINDOW_CYCLES + 8);
    wait_reports();
    wait_idle(0);
    close_plan[0][soon(4)] = 1;
    wait_cycles(8);
    begin
      drd_window_record w;
      w = window_opened(0, k);
      require(w != null && w.truncated && w.got.size() > 0 && candidate_at(w, SAMPLES * (MAX_WINDOW_CYCLES - 1) + 14, 1) >= 0,
              "truncated window has no report from its last cycle", w);
      require_cycle_bits(w, bits[0]);
    end
    wait_cycle(k + 1300 + MAX_WINDOW_CYCLES + 40);
    wait_reports();
    wait_all_idle();
    for (int p = 1; p < 4; p++) begin
      drd_window_record w;
      w = window_opened(p, k + 1300 + 7 * p);
      require(w != null && w.truncated && w.got.size() > 0 && w.got[0][R_TRUNCATED],
              $sformatf("port %0d: window at the longest length is not truncated", p), w);
      require_cycle_bits(w, bits[p]);
    end
    check_quiet("truncation");
  endtask

  // event counters up to their maximum, held there, and cleared by lrst_n
  localparam int PAST_MAXIMUM = 200;
  localparam int COUNTER_SETTLE = 64;

  // a counter that is wrong stays wrong, so each is printed once
  bit counter_wrong [string];

  function automatic void check_counter(string where, string name, logic [15:0] value, int events);
    if (value === 16'(counter_value(events)) || counter_wrong.exists(name))
      return;
    counter_wrong[name] = 1;
    fail($sformatf("%s: %s %0d, expected %0d after %0d events", where, name, value, counter_value(events), events));
  endfunction

  function automatic void check_counter_range(string where, string name, logic [15:0] value, int least, int most);
    if ((value >= counter_value(least) && value <= counter_value(most)) || counter_wrong.exists(name))
      return;
    counter_wrong[name] = 1;
    fail($sformatf("%s: %s %0d, expected %0d to %0d after %0d to %0d events", where, name, value, counter_value(least),
                   counter_value(most), least, most));
  endfunction

  // the lost peaks of a window still open and the reports dropped since the
  // last drain are not in the bench's counts yet, so they are given here
  task automatic check_counters(string where, int lost [4], int dropped);
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      string port;
      port = $sformatf("port %0d ", p);
      read_register('h40 * p + WINDOWS, data);
      check_counter(where, {port, "WINDOWS.completed"}, data[15:0], windows_completed[p]);
      check_counter(where, {port, "WINDOWS.dropped"}, data[31:16], windows_dropped[p]);
      read_register('h40 * p + STROBE_ERRORS, data);
      check_counter(where, {port, "STROBE_ERRORS"}, data[15:0], strobe_errors[p]);
      read_register('h40 * p + PEAK_EVENTS, data);
      check_counter(where, {port, "PEAK_EVENTS.lost"}, data[15:0], lost[p]);
      check_counter_range(where, {port, "PEAK_EVENTS.queue_full"}, data[31:16], queue_full_min[p], queue_full_max[p]);
    end
    read_register(STORE_DROPPED, data);
    check_counter(where, "STORE_DROPPED", data[15:0], dropped);
  endtask

  // Reports of short windows on every port, each port opening its next
  // window once STATUS shows its last one over. Fine timing of five
  // candidates takes about 110 cycles, so the first poll waits for it.
  localparam int REPORT_DRAIN = 120;
  int reports_left = 0;

  task automatic report_windows(int p);
    int round;
    round = 0;
    while (reports_left > 0) begin
      int count;
      int k;
      count = (reports_left < LIST_ENTRIES) ? reports_left : LIST_ENTRIES;
      reports_left -= count;
      k = soon(6);
      plan_window(p, k, spike_scene(p, round++, count));
      wait_cycle(k + REPORT_DRAIN);
      wait_idle(p);
    end
  endtask

  task automatic send_reports(int reports);
    reports_left = reports;
    fork
      report_windows(0);
      report_windows(1);
      report_windows(2);
      report_windows(3);
    join
  endtask

  task automatic test_counters();
    int steps [3] = '{COUNTER_MAX - 1, COUNTER_MAX, COUNTER_MAX + PAST_MAXIMUM};
    string step_names [3] = '{"one short of the maximum", "at the maximum", "past the maximum"};
    int lost [4];
    int events;
    int peaks;
    int k;
    int first;
    logic [79:0] spike;

    reset_start(16, 4);
    ready_mode = READY_HIGH;
    background = '{default: 0};
    for (int p = 0; p < 4; p++)
      set_detect(p, single_tap());
    spike = '0;
    spike[4 * 10 +: 4] = 4'd1;

    // One window a port with its open strobe held high. Every cycle after
    // the first counts in WINDOWS.dropped, and once the list is full every
    // window cycle's peak counts in PEAK_EVENTS.lost.
    k = soon(8);
    for (int p = 0; p < 4; p++)
      open_plan[p][k] = 1;
    first = k + 1;
    events = 0;
    peaks = 0;
    foreach (steps[i]) begin
      int count;
      int peak_first;
      int peak_count;
      count = steps[i] - events;
      peak_first = (first < k + 5) ? k + 5 : first;
      peak_count = steps[i] + LIST_ENTRIES - peaks;
      for (int p = 0; p < 4; p++) begin
        for (int c = first; c < first + count; c++)
          open_plan[p][c] = 1;
        for (int c = peak_first; c < peak_first + peak_count; c++)
          sample_plan[p][c] = spike;
      end
      events = steps[i];
      peaks += peak_count;
      wait_cycle(peak_first + peak_count + COUNTER_SETTLE);
      lost = '{default: peaks - LIST_ENTRIES};
      check_counters({"held open strobe and a peak a cycle, ", step_names[i]}, lost, store_dropped);
      first = soon(8);
    end
    k = soon(8);
    for (int p = 0; p < 4; p++)
      close_plan[p][k] = 1;
    wait_cycle(k + 8);
    wait_reports();
    wait_all_idle();
    for (int p = 0; p < 4; p++)
      require(peak_lost[p] == peaks - LIST_ENTRIES,
              $sformatf("port %0d: the model loses %0d peaks, the stimulus %0d", p, peak_lost[p], peaks - LIST_ENTRIES));

    // a close strobe held high with no window open
    events = 0;
    foreach (steps[i]) begin
      int count;
      count = steps[i] - events;
      first = soon(8);
      for (int p = 0; p < 4; p++)
        for (int c = first; c < first + count; c++)
          close_plan[p][c] = 1;
      events = steps[i];
      wait_cycle(first + count + 8);
      check_counters({"held close strobe, ", step_names[i]}, peak_lost, store_dropped);
    end

    // WINDOWS.completed counts once a window, PEAK_EVENTS.queue_full only
    // where a ramp window overflows the fine-timing queue. The project bench
    // deposits both a few events short of the maximum.
    preload_window_counters(COUNTER_MAX - 4);
    check_counters("window counters before their windows", peak_lost, store_dropped);
    for (int i = 0; i < 4; i++) begin
      drd_scene s;
      s = new(8);
      s.set_sample(SAMPLES * 2 + 10, 3);
      k = soon(6);
      for (int p = 0; p < 4; p++)
        plan_window(p, k, s);
      wait_cycle(k + 14);
      wait_reports();
      wait_all_idle();
      if (i >= 2)
        check_counters($sformatf("window counters after %0d short windows", i + 1), peak_lost, store_dropped);
    end
    begin
      int seen_before [4];
      for (int p = 0; p < 4; p++) begin
        seen_before[p] = queue_full_min[p];
        set_detect(p, ramp_detect());
      end
      for (int i = 0; i < 4; i++) begin
        k = soon(6);
        for (int p = 0; p < 4; p++)
          plan_window(p, k, ramp_scene());
        wait_cycle(k + 70);
        wait_reports();
        wait_all_idle();
      end
      for (int p = 0; p < 4; p++) begin
        require(queue_full_min[p] - seen_before[p] >= 8,
                $sformatf("port %0d: ramp windows give %0d reports that found the queue full", p, queue_full_min[p] - seen_before[p]));
        set_detect(p, single_tap());
      end
      check_counters("window counters after the ramp windows", peak_lost, store_dropped);
    end

    // STORE_DROPPED: the store filled with the link stopped, then reports dropped
    begin
      int received_before;
      int dropped;
      int start;
      ready_mode = READY_LOW;
      received_before = reports_received;
      send_reports(STORE_REPORTS);
      check_store(STORE_REPORTS, "STORE full before the drops");
      dropped = store_dropped;
      foreach (steps[i]) begin
        int target;
        target = (i < 2) ? steps[i] : COUNTER_MAX + 4 * LIST_ENTRIES;
        send_reports(target - dropped);
        dropped = target;
        store_overflow = 1;
        check_counters({"reports dropped, ", step_names[i]}, peak_lost, dropped);
      end

      ready_mode = READY_HIGH;
      start = lcount;
      while (reports_received - received_before < STORE_REPORTS && lcount - start < 4 * STORE_REPORTS)
        @(negedge lclk);
      wait_cycles(40);
      if (reports_received - received_before != STORE_REPORTS)
        fail($sformatf("%0d reports sent from a full store", reports_received - received_before));
      account_drops();
      require(store_dropped == dropped, $sformatf("%0d reports dropped by the model, %0d by the stimulus", store_dropped, dropped));
    end
    check_quiet("counters at the end");

    // lrst_n clears every counter, which then counts from 0
    pulse_lrst(8);
    #(release_settle());
    check_quiet("counters after LCLK reset");
    k = soon(8);
    for (int p = 0; p < 4; p++) begin
      plan_window(p, k, noise_scene(8, 0));
      open_plan[p][k + 3] = 1;
      close_plan[p][k + 20] = 1;
    end
    wait_cycle(k + 30);
    check_quiet("counters after LCLK reset and one event each");
  endtask
