`timescale 1ns/1ps

module drd_model_check;

  import drd_model_pkg::*;

  int failures = 0;

  function automatic logic [79:0] word_of(int values[20]);
    logic [79:0] word;
    for (int i = 0; i < 20; i++)
      word[4*i +: 4] = values[i][3:0];
    return word;
  endfunction

  function automatic drd_window_model window_of(int samples[$], detect_set_t detect);
    drd_window_model w;
    int values[20];
    w = new(1, 5, detect, COLLISION_RESET);
    for (int c = 0; c < samples.size() / 20; c++) begin
      for (int i = 0; i < 20; i++)
        values[i] = samples[20*c + i];
      w.add_word(word_of(values));
    end
    return w;
  endfunction

  task automatic expect_equal(string what, int got, int expected);
    if (got !== expected) begin
      $error("model check %s: got %0d, expected %0d", what, got, expected);
      failures++;
    end
  endtask

  function automatic detect_set_t single_tap(int threshold, int shift);
    detect_set_t d;
    d.pattern = 16'h0001;
    d.length = 4'd0;
    d.threshold = threshold;
    d.energy_shift = shift;
    return d;
  endfunction

  // peaks across the cycle boundary, same-cycle second peak, fraction and power
  task automatic check_peaks();
    int s[$];
    drd_window_model w;
    logic [127:0] r[$];
    s = '{40{0}};
    s[3] = 2;
    s[5] = 5;
    s[6] = 5;
    s[19] = 3;
    s[20] = 3;
    s[24] = 7;
    s[30] = 1;
    w = window_of(s, single_tap(0, 3));
    w.evaluate(8);
    expect_equal("peaks count", w.count(), 2);
    expect_equal("rank 0 cycle", w.list[0].cycle, 1);
    expect_equal("rank 0 alignment", w.list[0].alignment, 4);
    expect_equal("rank 0 metric", w.list[0].metric, 56);
    expect_equal("rank 0 second", w.list[0].second_alignment, 10);
    expect_equal("rank 0 fraction", w.list[0].fraction, 0);
    expect_equal("rank 0 power", w.list[0].power, 49);
    expect_equal("rank 0 second power", w.list[0].second_power, 1);
    expect_equal("rank 1 alignment", w.list[1].alignment, 5);
    expect_equal("rank 1 same cycle", w.list[1].same_cycle, 1);
    expect_equal("rank 1 second", w.list[1].second_alignment, 19);
    expect_equal("rank 1 fraction", w.list[1].fraction, 192);
    expect_equal("rank 1 power", w.list[1].power, 25);
    expect_equal("rank 1 second power", w.list[1].second_power, 9);
    w.reports_all_valid(r);
    expect_equal("rank 0 same cycle collision", r[0][R_SAME_CYCLE_COLLISION], 0);
    expect_equal("rank 1 same cycle collision", r[1][R_SAME_CYCLE_COLLISION], 1);
    expect_equal("rank 1 collision", r[1][R_COLLISION], 0);
    expect_equal("count field", r[1][R_COUNT +: 5], 2);
    expect_equal("port field", r[1][R_PORT +: 2], 1);
    expect_equal("sequence field", r[1][R_SEQUENCE +: 12], 5);
  endtask

  // burst energy with a negative step and full-scale samples
  task automatic check_energy();
    int s[$];
    drd_window_model w;
    s = '{100{0}};
    for (int i = 0; i < 20; i++) begin
      s[i] = 1;
      s[40 + i] = -2;
      s[80 + i] = -8;
    end
    s[60] = 7;
    w = window_of(s, single_tap(128, 2));
    w.evaluate(8);
    expect_equal("threshold 0", w.threshold[0], 40);
    expect_equal("threshold 1", w.threshold[1], 30);
    expect_equal("threshold 2", w.threshold[2], 102);
    expect_equal("threshold 3", w.threshold[3], 90);
    expect_equal("threshold 4", w.threshold[4], 387);
  endtask

  // insertion behind equal metrics, eviction and drop
  task automatic check_list();
    int s[$];
    int values[9] = '{3, 5, 3, 1, 5, 6, 2, 7, 3};
    drd_window_model w;
    s = '{180{0}};
    foreach (values[c])
      s[20*c + 10] = values[c];
    w = window_of(s, single_tap(0, 3));
    w.evaluate(4);
    expect_equal("list size", w.count(), 4);
    expect_equal("list lost", w.lost, 5);
    expect_equal("list entrants", w.entrants, 7);
    expect_equal("list rank 0", w.list[0].cycle, 7);
    expect_equal("list rank 1", w.list[1].cycle, 5);
    expect_equal("list rank 2", w.list[2].cycle, 1);
    expect_equal("list rank 3", w.list[3].cycle, 4);
  endtask

  // interpolation with negative and clamped offsets
  task automatic check_fraction();
    int s[$];
    drd_window_model w;
    s = '{80{0}};
    s[9] = 3;
    s[10] = 6;
    s[11] = 5;
    s[26] = 5;
    s[27] = 6;
    s[28] = 2;
    s[41] = 5;
    s[42] = 6;
    s[43] = 1;
    w = window_of(s, single_tap(0, 3));
    w.evaluate(8);
    expect_equal("fraction peaks", w.count(), 3);
    foreach (w.list[i]) begin
      case (w.list[i].cycle)
        0: expect_equal("fraction positive", w.list[i].fraction, 32);
        1: expect_equal("fraction odd negative", w.list[i].fraction, 90);
        2: expect_equal("fraction wraps", w.list[i].fraction, 214);
        default: expect_equal("fraction cycle", w.list[i].cycle, -1);
      endcase
    end

    s = '{40{0}};
    s[19] = 3;
    s[20] = 4;
    s[30] = -1;
    w = window_of(s, single_tap(255, 3));
    w.evaluate(8);
    expect_equal("clamp peaks", w.count(), 1);
    expect_equal("clamp metric", w.list[0].metric, 19);
    expect_equal("clamp fraction", w.list[0].fraction, 192);
  endtask

  // spacing, power ratio, partner rank and spacing alone
  task automatic check_collision();
    drd_window_model w;
    candidate_t k;
    logic [127:0] r[$];
    bit valid[$];
    int times[4] = '{100, 110, 90, 300};
    int powers[4] = '{100, 30, 20, 50};
    w = new(2, 0, DETECT_RESET, COLLISION_RESET);
    w.cycles = 40;
    foreach (times[i]) begin
      k = '{default: 0};
      k.metric = 500 - i;
      k.cycle = times[i] / 20;
      k.alignment = times[i] % 20;
      k.power = powers[i];
      w.list.push_back(k);
    end
    valid = '{1, 1, 1, 1};
    w.build_reports(valid, r);
    expect_equal("collision 0", r[0][R_COLLISION], 1);
    expect_equal("partner 0", r[0][R_PARTNER +: 4], 1);
    expect_equal("collision 1", r[1][R_COLLISION], 1);
    expect_equal("partner 1", r[1][R_PARTNER +: 4], 0);
    expect_equal("collision 2", r[2][R_COLLISION], 0);
    expect_equal("collision 3", r[3][R_COLLISION], 0);
    expect_equal("unknown 0", r[0][R_POWER_UNKNOWN], 0);
    valid = '{1, 1, 0, 1};
    w.build_reports(valid, r);
    expect_equal("spacing alone 0", r[0][R_POWER_UNKNOWN], 1);
    expect_equal("spacing partner 0", r[0][R_PARTNER +: 4], 1);
    expect_equal("spacing alone 1", r[1][R_POWER_UNKNOWN], 0);
    expect_equal("spacing alone 2", r[2][R_COLLISION], 1);
    expect_equal("spacing partner 2", r[2][R_PARTNER +: 4], 0);
    expect_equal("spacing unknown 2", r[2][R_POWER_UNKNOWN], 1);
    expect_equal("no power 2", r[2][R_POWER +: 11], 0);
    expect_equal("queue full 2", r[2][R_QUEUE_FULL], 1);
  endtask

  // the reset pattern against a clean response
  task automatic check_pattern();
    int s[$];
    drd_window_model w;
    s = '{100{0}};
    for (int k = 0; k < 16; k++) begin
      s[30 + 2*k] = DETECT_RESET.pattern[k] ? 4 : -4;
      s[31 + 2*k] = DETECT_RESET.pattern[k] ? 4 : -4;
    end
    w = window_of(s, DETECT_RESET);
    w.evaluate(8);
    expect_equal("pattern correlation", w.corr(60), 64);
    expect_equal("pattern twin", w.corr(61), 64);
    expect_equal("pattern power", w.power_at(60), 256);
    expect_equal("pattern peak", w.list[0].cycle * 20 + w.list[0].alignment, 60);
    expect_equal("pattern one candidate", w.peak_count_near(60, 2), 1);
  endtask

  // the event counters hold at their maximum
  task automatic check_counters();
    expect_equal("counter below its maximum", counter_value(COUNTER_MAX - 1), 'hFFFE);
    expect_equal("counter at its maximum", counter_value(COUNTER_MAX), 'hFFFF);
    expect_equal("counter one past", counter_value(COUNTER_MAX + 1), 'hFFFF);
    expect_equal("counter far past", counter_value(3 * COUNTER_MAX), 'hFFFF);
    expect_equal("counter at zero", counter_value(0), 0);
  endtask

  // STORE word, high water from 192 reports and held below
  task automatic check_store();
    expect_equal("store 191 reports", store_word(191, 0, 0), 'h0000_00BF);
    expect_equal("store 192 reports", store_word(192, 0, 0), 'h0002_00C0);
    expect_equal("store full with overflow", store_word(256, 1, 0), 'h0003_0100);
    expect_equal("store high water held", store_word(150, 0, 1), 'h0002_0096);
    expect_equal("store empty with overflow", store_word(0, 1, 0), 'h0001_0000);
  endtask

  initial begin
    check_peaks();
    check_energy();
    check_list();
    check_fraction();
    check_collision();
    check_pattern();
    check_counters();
    check_store();
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", failures);
    $finish;
  end

endmodule
