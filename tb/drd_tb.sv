`timescale 1ns/1ps

module drd_tb;

  import drd_model_pkg::*;
  import drd_stimulus_pkg::*;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // register map
  localparam int PATTERN = 'h00;
  localparam int DETECT = 'h04;
  localparam int COMMIT = 'h08;
  localparam int ACTIVE_PATTERN = 'h0C;
  localparam int ACTIVE_DETECT = 'h10;
  localparam int PRESET = 'h14;
  localparam int PRESET_PIN = 'h18;
  localparam int STATUS = 'h1C;
  localparam int WINDOWS = 'h20;
  localparam int STROBE_ERRORS = 'h24;
  localparam int PEAK_EVENTS = 'h28;
  localparam int COLLISION = 'h100;
  localparam int COLLISION_COMMIT = 'h104;
  localparam int ACTIVE_COLLISION = 'h108;
  localparam int STORE = 'h10C;
  localparam int STORE_DROPPED = 'h110;
  localparam int ID = 'h114;
  localparam logic [31:0] ID_VALUE = 32'h4452_4401;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNTED = 3;

  localparam real HCLK_PERIOD = 10.0;
  localparam int STORE_REPORTS = 256;
  localparam int DRAIN_LIMIT = 1024;

  // the design's list size, as the specification sets it
  localparam int LIST_ENTRIES = drd_pkg::CANDIDATE_ENTRIES;

  typedef enum int {PORT_IDLE, PORT_OPEN, PORT_DRAINING} port_state_t;

  typedef struct {
    bit error;
    bit aborted;
    logic [31:0] data;
    realtime start_time;
    realtime done_time;
    bit reset_at_start;
    int waits;
  } ahb_result_t;

  // clocks
  real lclk_period = 8.037;
  logic lclk = 1'b0;
  logic hclk = 1'b0;
  logic tclk = 1'b0;

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // pins
  logic lrst_n = 1'b1;
  logic hrst_n = 1'b1;
  logic [79:0] fe_sample [4] = '{default: '0};
  logic fe_open [4] = '{default: 1'b0};
  logic fe_close [4] = '{default: 1'b0};
  wire [7:0] fe_preset [4];
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire rpt_last;
  logic rpt_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  drd_top dut (
    .lclk(lclk),
    .hclk(hclk),
    .tclk(tclk),
    .lrst_n(lrst_n),
    .hrst_n(hrst_n),
    .fe0_sample(fe_sample[0]),
    .fe0_window_open(fe_open[0]),
    .fe0_window_close(fe_close[0]),
    .fe0_phase_preset(fe_preset[0]),
    .fe1_sample(fe_sample[1]),
    .fe1_window_open(fe_open[1]),
    .fe1_window_close(fe_close[1]),
    .fe1_phase_preset(fe_preset[1]),
    .fe2_sample(fe_sample[2]),
    .fe2_window_open(fe_open[2]),
    .fe2_window_close(fe_close[2]),
    .fe2_phase_preset(fe_preset[2]),
    .fe3_sample(fe_sample[3]),
    .fe3_window_open(fe_open[3]),
    .fe3_window_close(fe_close[3]),
    .fe3_phase_preset(fe_preset[3]),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  int errors = 0;
  int lcount = 0;
  realtime edge_time = 0;
  realtime previous_edge_time = 0;
  realtime lrst_fall_time = -1.0;
  realtime lrst_rise_time = -1.0;
  bit armed = 1'b0;
  bit hclk_armed = 1'b0;
  int quiet = 0;

  // stimulus plans, by absolute cycle
  bit open_plan [4][int];
  bit close_plan [4][int];
  logic [79:0] sample_plan [4][int];
  int background [4] = '{default: 0};
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_budget = 0;

  // window tracking
  port_state_t port_state [4] = '{default: PORT_IDLE};
  drd_window_record capture [4];
  drd_window_record expect_q [4][$];
  int drain_start [4] = '{default: 0};
  int window_sequence [4] = '{default: 0};
  int windows_completed [4] = '{default: 0};
  int windows_dropped [4] = '{default: 0};
  int strobe_errors [4] = '{default: 0};
  int peak_lost [4] = '{default: 0};
  int queue_full_min [4] = '{default: 0};
  int queue_full_max [4] = '{default: 0};
  int queue_full_seen = 0;
  int reports_received = 0;
  int preset_checks = 0;
  int store_dropped = 0;
  bit store_overflow = 1'b0;
  bit store_high_water = 1'b0;
  drd_window_record all_windows [$];

  // register model
  logic [31:0] reg_pattern [4];
  logic [31:0] reg_detect [4];
  logic [31:0] reg_preset [4];
  logic [31:0] reg_collision;
  detect_set_t active_detect [4];
  collision_set_t active_collision;
  bit detect_commit_pending [4] = '{default: 1'b0};
  detect_set_t detect_commit_old [4];
  detect_set_t detect_commit_new [4];
  realtime detect_commit_done [4] = '{default: -1.0};
  bit collision_commit_pending = 1'b0;
  collision_set_t collision_commit_old;
  collision_set_t collision_commit_new;
  realtime collision_commit_done = -1.0;
  logic [7:0] derived_preset [4] = '{default: 8'h00};
  int preset_epoch [4] = '{default: 0};
  bit ahb_busy = 1'b0;

  // report link
  bit lrst_low_previous = 1'b0;
  bit beat_pending = 1'b0;
  logic [63:0] beat_low = '0;
  logic [7:0] beat_snapshot [4];
  logic [7:0] present_snapshot [4];
  int present_completed [4];
  int beat_completed [4];
  bit link_previous_valid = 1'b0;
  bit link_previous_taken = 1'b0;
  logic [63:0] link_previous_data = '0;
  logic link_previous_last = 1'b0;
  int beats_taken = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;
  bit hrst_low_previous = 1'b0;
  bit debug = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s (%0t, lclk cycle %0d)", text, $realtime, lcount);
  endfunction

  function automatic void note(string text);
    $display("NOTE %s", text);
  endfunction

  function automatic logic [31:0] pattern_word(detect_set_t d);
    return {12'h000, d.length, d.pattern};
  endfunction

  function automatic logic [31:0] detect_word(detect_set_t d);
    return {21'h0, d.energy_shift, d.threshold};
  endfunction

  function automatic detect_set_t detect_of(logic [31:0] pattern_value, logic [31:0] detect_value);
    detect_set_t d;
    d.pattern = pattern_value[15:0];
    d.length = pattern_value[19:16];
    d.threshold = detect_value[7:0];
    d.energy_shift = detect_value[10:8];
    return d;
  endfunction

  function automatic logic [31:0] collision_word(collision_set_t c);
    return {16'h0, c.ratio, c.spacing};
  endfunction

  function automatic logic [7:0] expected_preset(int p);
    return reg_preset[p][8] ? reg_preset[p][7:0] : derived_preset[p];
  endfunction

  function automatic void reset_register_model();
    for (int p = 0; p < 4; p++) begin
      reg_pattern[p] = pattern_word(DETECT_RESET);
      reg_detect[p] = detect_word(DETECT_RESET);
      reg_preset[p] = 0;
      active_detect[p] = DETECT_RESET;
      detect_commit_pending[p] = 0;
      detect_commit_done[p] = -1.0;
      derived_preset[p] = 0;
      preset_epoch[p]++;
    end
    reg_collision = collision_word(COLLISION_RESET);
    active_collision = COLLISION_RESET;
    collision_commit_pending = 0;
    collision_commit_done = -1.0;
  endfunction

  function automatic void reset_tracker();
    for (int p = 0; p < 4; p++) begin
      port_state[p] = PORT_IDLE;
      capture[p] = null;
      expect_q[p].delete();
      window_sequence[p] = 0;
      windows_completed[p] = 0;
      windows_dropped[p] = 0;
      strobe_errors[p] = 0;
      peak_lost[p] = 0;
      queue_full_min[p] = 0;
      queue_full_max[p] = 0;
    end
    store_dropped = 0;
    store_overflow = 0;
    store_high_water = 0;
    reset_register_model();
  endfunction

  function automatic logic [79:0] noise_word(int amplitude);
    logic [79:0] w;
    for (int i = 0; i < SAMPLES; i++) begin
      logic [31:0] value;
      value = $urandom_range(2 * amplitude, 0) - amplitude;
      w[4*i +: 4] = value[3:0];
    end
    return w;
  endfunction

  // drive for the coming cycle, half a period ahead of its sampling edge
  always @(negedge lclk) begin
    int c;
    c = lcount + 1;
    for (int p = 0; p < 4; p++) begin
      fe_open[p] = open_plan[p].exists(c);
      fe_close[p] = close_plan[p].exists(c);
      if (open_plan[p].exists(c))
        open_plan[p].delete(c);
      if (close_plan[p].exists(c))
        close_plan[p].delete(c);
      if (sample_plan[p].exists(c)) begin
        fe_sample[p] = sample_plan[p][c];
        sample_plan[p].delete(c);
      end else begin
        fe_sample[p] = noise_word(background[p]);
      end
    end
    case (ready_mode)
      READY_LOW: rpt_ready = 1'b0;
      READY_HIGH: rpt_ready = 1'b1;
      READY_COUNTED: rpt_ready = (ready_budget > 0);
      default: rpt_ready = ($urandom_range(99, 0) < ready_percent);
    endcase
  end

  always @(negedge lrst_n) lrst_fall_time = $realtime;
  always @(posedge lrst_n) lrst_rise_time = $realtime;

  // scoreboard
  function automatic void show_window(drd_window_record w);
    logic [127:0] expected[$];
    w.alternatives[0].reports_all_valid(expected);
    foreach (expected[i])
      $display("  expected %s", report_text(expected[i]));
    foreach (w.got[i])
      $display("  got      %s", report_text(w.got[i]));
  endfunction

  function automatic void finalize(drd_window_record w);
    string message;
    drd_window_model chosen;
    int p;
    p = w.port;
    message = "";
    chosen = null;
    foreach (w.alternatives[i]) begin
      string m;
      if (w.alternatives[i].count() != w.got.size()) begin
        m = $sformatf("%0d reports, expected %0d", w.got.size(), w.alternatives[i].count());
      end else begin
        m = w.alternatives[i].check(w.got);
      end
      if (m == "") begin
        chosen = w.alternatives[i];
        break;
      end
      if (message == "")
        message = m;
    end
    if (chosen == null) begin
      fail($sformatf("port %0d window %0d (%0d cycles): %s", p, w.sequence_number, w.cycles(), message));
      if (errors <= 4)
        show_window(w);
      chosen = w.alternatives[0];
      w.mismatch_cycle = chosen.first_mismatch_cycle(w.got);
      if (w.mismatch_cycle < 0)
        w.mismatch_cycle = 0;
    end else begin
      w.matched = 1;
    end
    w.chosen = chosen;

    peak_lost[p] += chosen.lost;
    queue_full_max[p] += chosen.queue_full_limit;
    foreach (w.got[i])
      if (w.got[i][R_QUEUE_FULL]) begin
        queue_full_min[p]++;
        queue_full_seen++;
      end

    if (w.got.size() > 0) begin
      logic [7:0] earlier;
      earlier = derived_preset[p];
      if (w.got[0][R_RESULT_VALID])
        derived_preset[p] = w.got[0][R_FRACTION +: 8];
      if (w.snapshot_valid && w.preset_epoch == preset_epoch[p])
        preset_checks++;
      if (w.snapshot_valid && w.preset_epoch == preset_epoch[p] && w.snapshot !== expected_preset(p))
        fail($sformatf("port %0d window %0d: phase preset %h when its first report was sent, expected %h (was %h)",
                       p, w.sequence_number, w.snapshot, expected_preset(p), earlier));
    end
  endfunction

  function automatic void receive_report(logic [127:0] r, logic [7:0] snapshot [4], int completed [4]);
    int p;
    drd_window_record w;
    reports_received++;
    p = r[R_PORT +: 2];
    if (debug)
      $display("report %s", report_text(r));
    if (expect_q[p].size() == 0) begin
      fail($sformatf("unexpected report: %s", report_text(r)));
      return;
    end
    w = expect_q[p][0];
    if (int'(r[R_SEQUENCE +: 12]) != w.sequence_number) begin
      int later;
      later = -1;
      for (int i = 0; i < expect_q[p].size(); i++)
        if (expect_q[p][i].sequence_number == int'(r[R_SEQUENCE +: 12]) && expect_q[p][i].got.size() == 0) begin
          later = i;
          break;
        end
      fail($sformatf("port %0d: report of window %0d while window %0d has %0d of %0d reports: %s", p,
                     r[R_SEQUENCE +: 12], w.sequence_number, w.got.size(), w.expected_count(), report_text(r)));
      if (later < 0)
        return;
      for (int i = 0; i < later; i++)
        void'(expect_q[p].pop_front());
      w = expect_q[p][0];
    end
    // a later window of the port may already have moved the preset on
    if (w.got.size() == 0) begin
      w.snapshot = snapshot[p];
      w.snapshot_valid = (completed[p] == w.completion_index);
    end
    w.got.push_back(r);
    if (w.got.size() >= w.expected_count()
        || (int'(r[R_COUNT +: 5]) == w.got.size() && w.got.size() >= w.least_count())) begin
      void'(expect_q[p].pop_front());
      finalize(w);
    end
  endfunction

  function automatic void monitor_link(int c);
    bit taken;
    if (!armed)
      return;
    if (!lrst_n) begin
      if (lrst_low_previous) begin
        if (rpt_valid !== 1'b0)
          fail("rpt_valid not low in LCLK reset");
        for (int p = 0; p < 4; p++)
          if (fe_preset[p] !== 8'h00)
            fail($sformatf("phase preset %0d is %h in LCLK reset", p, fe_preset[p]));
      end
      lrst_low_previous = 1;
      beat_pending = 0;
      link_previous_valid = 0;
      link_previous_taken = 0;
      return;
    end
    lrst_low_previous = 0;
    if ($isunknown(rpt_valid) || $isunknown(rpt_last)) begin
      fail("report link control unknown");
      return;
    end
    if (quiet > 0 && rpt_valid)
      fail("report beat offered within 4 cycles after LCLK reset");
    taken = rpt_valid && rpt_ready;
    if (link_previous_valid && !link_previous_taken)
      if (!rpt_valid || rpt_data !== link_previous_data || rpt_last !== link_previous_last)
        fail($sformatf("report beat %h changed before it was taken", link_previous_data));
    if (rpt_valid && $isunknown(rpt_data))
      fail("report beat unknown");
    if (rpt_valid && !rpt_last && !(link_previous_valid && !link_previous_taken)) begin
      present_snapshot = fe_preset;
      present_completed = windows_completed;
    end
    if (debug && (rpt_valid || taken))
      $display("link %0d: valid %b ready %b last %b data %h", c, rpt_valid, rpt_ready, rpt_last, rpt_data);
    if (taken) begin
      beats_taken++;
      if (ready_budget > 0)
        ready_budget--;
      if (first_beat_cycle < 0)
        first_beat_cycle = c;
      last_beat_cycle = c;
      if (!beat_pending) begin
        if (rpt_last)
          fail("first beat of a report with rpt_last high");
        beat_low = rpt_data;
        beat_snapshot = present_snapshot;
        beat_completed = present_completed;
        beat_pending = 1;
      end else begin
        if (!rpt_last)
          fail("second beat of a report with rpt_last low");
        beat_pending = 0;
        receive_report({rpt_data, beat_low}, beat_snapshot, beat_completed);
      end
    end
    link_previous_valid = rpt_valid;
    link_previous_taken = taken;
    link_previous_data = rpt_data;
    link_previous_last = rpt_last;
  endfunction

  // window control as the specification states it
  function automatic void detect_choices(int p, ref detect_set_t choices[$]);
    choices.delete();
    if (detect_commit_pending[p]) begin
      choices.push_back(detect_commit_old[p]);
      if (detect_commit_new[p] != detect_commit_old[p])
        choices.push_back(detect_commit_new[p]);
    end else if (detect_commit_done[p] > previous_edge_time) begin
      choices.push_back(detect_commit_old[p]);
      if (active_detect[p] != detect_commit_old[p])
        choices.push_back(active_detect[p]);
    end else begin
      choices.push_back(active_detect[p]);
    end
  endfunction

  function automatic void collision_choices(ref collision_set_t choices[$]);
    choices.delete();
    if (collision_commit_pending) begin
      choices.push_back(collision_commit_old);
      if (collision_commit_new != collision_commit_old)
        choices.push_back(collision_commit_new);
    end else if (collision_commit_done > previous_edge_time) begin
      choices.push_back(collision_commit_old);
      if (active_collision != collision_commit_old)
        choices.push_back(active_collision);
    end else begin
      choices.push_back(active_collision);
    end
  endfunction

  function automatic void accept_window(int p, int c);
    drd_window_record w;
    detect_set_t detects[$];
    collision_set_t collisions[$];
    w = new(p, window_sequence[p], c);
    detect_choices(p, detects);
    collision_choices(collisions);
    foreach (detects[i])
      foreach (collisions[j]) begin
        drd_window_model m;
        m = new(p, window_sequence[p], detects[i], collisions[j]);
        w.alternatives.push_back(m);
      end
    w.preset_epoch = preset_epoch[p];
    all_windows.push_back(w);
    window_sequence[p] = (window_sequence[p] + 1) % 4096;
    capture[p] = w;
    port_state[p] = PORT_OPEN;
  endfunction

  function automatic void finish_capture(drd_window_record w);
    foreach (w.alternatives[i]) begin
      w.alternatives[i].truncated = w.truncated;
      w.alternatives[i].evaluate(LIST_ENTRIES);
    end
    if (w.expected_count() == 0)
      return;
    if (w.least_count() == 0)
      fail($sformatf("bench: port %0d window %0d is empty under one configuration only", w.port, w.sequence_number));
    expect_q[w.port].push_back(w);
  endfunction

  function automatic void end_window(int p, int c, bit truncated);
    drd_window_record w;
    w = capture[p];
    w.end_cycle = c;
    w.truncated = truncated;
    port_state[p] = PORT_DRAINING;
    drain_start[p] = c;
    windows_completed[p]++;
    w.completion_index = windows_completed[p];
  endfunction

  function automatic void track_windows(int c);
    if (!lrst_n) begin
      if (armed)
        reset_tracker();
      quiet = 4;
      return;
    end
    if (quiet > 0) begin
      // Strobes in the fourth cycle after release are read differently by
      // the two readings of the release rule, so the tests avoid it.
      for (int p = 0; p < 4; p++)
        if (quiet == 1 && (fe_open[p] || fe_close[p]))
          fail("bench: strobe in the fourth cycle after LCLK reset");
      quiet--;
      return;
    end
    for (int p = 0; p < 4; p++) begin
      drd_window_record w;
      bit open;
      bit close;
      w = capture[p];
      open = (fe_open[p] === 1'b1);
      close = (fe_close[p] === 1'b1);

      if (w != null) begin
        if (c >= w.open_cycle + 5 && (w.end_cycle < 0 || c <= w.end_cycle + 4))
          w.add_word(fe_sample[p]);
        if (w.end_cycle >= 0 && c == w.end_cycle + 4) begin
          finish_capture(w);
          capture[p] = null;
        end
      end

      if (port_state[p] == PORT_OPEN && c - w.open_cycle == MAX_WINDOW_CYCLES) begin
        if (close)
          fail("bench: close strobe in the truncation cycle");
        end_window(p, c, 1'b1);
        continue;
      end

      if (open) begin
        if (port_state[p] == PORT_IDLE) begin
          accept_window(p, c);
          if (close)
            strobe_errors[p]++;
        end else begin
          if (port_state[p] == PORT_DRAINING && c - drain_start[p] > 4)
            fail($sformatf("bench: port %0d open strobe while its drain may have ended", p));
          if (close)
            fail("bench: open and close strobes together on a busy port");
          windows_dropped[p]++;
        end
      end else if (close) begin
        if (port_state[p] == PORT_OPEN)
          end_window(p, c, 1'b0);
        else
          strobe_errors[p]++;
      end
    end
  endfunction

  always @(posedge lclk) begin
    int c;
    c = lcount + 1;
    previous_edge_time = edge_time;
    edge_time = $realtime;
    monitor_link(c);
    track_windows(c);
`ifdef DRD_TB_INSIDE
    check_inside();
`endif
    lcount = c;
  end

  always @(posedge hclk) begin
    if (hclk_armed && !hrst_n) begin
      if (hrst_low_previous && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout not high in HCLK reset");
      hrst_low_previous = 1;
    end else begin
      hrst_low_previous = 0;
    end
  end

  // AHB master
  function automatic int port_of(int address);
    return (address >> 6) & 3;
  endfunction

  function automatic void access_started(bit write, int address, logic [31:0] data);
    int a;
    int p;
    a = address & 'h1FF;
    p = port_of(a);
    if (!write)
      return;
    if (a < 'h100 && (a & 'h3F) == COMMIT && data[0]) begin
      detect_commit_pending[p] = 1;
      detect_commit_old[p] = active_detect[p];
      detect_commit_new[p] = detect_of(reg_pattern[p], reg_detect[p]);
    end
    if (a < 'h100 && (a & 'h3F) == PRESET)
      preset_epoch[p]++;
    if (a == COLLISION_COMMIT && data[0]) begin
      collision_commit_pending = 1;
      collision_commit_old = active_collision;
      collision_commit_new.spacing = reg_collision[7:0];
      collision_commit_new.ratio = reg_collision[15:8];
    end
  endfunction

  function automatic void access_done(bit write, int address, logic [31:0] data, logic [2:0] size,
                                      ahb_result_t result);
    int a;
    int p;
    bit effect;
    a = address & 'h1FF;
    p = port_of(a);
    if (!write && a == STORE && !result.error && !result.aborted && result.data[8:0] >= STORE_HIGH_WATER
        && result.data[17] !== 1'b1)
      fail($sformatf("STORE read %h: %0d reports held without high water", result.data, result.data[8:0]));
    // an LCLK reset during the access clears whatever the write did
    effect = write && !result.error && !result.aborted && size == 2
             && !(lrst_fall_time >= result.start_time) && !result.reset_at_start;
    if (a < 'h100 && (a & 'h3F) == COMMIT && detect_commit_pending[p]) begin
      detect_commit_pending[p] = 0;
      if (effect) begin
        active_detect[p] = detect_commit_new[p];
        detect_commit_done[p] = result.done_time;
      end
    end
    if (a == COLLISION_COMMIT && collision_commit_pending) begin
      collision_commit_pending = 0;
      if (effect) begin
        active_collision = collision_commit_new;
        collision_commit_done = result.done_time;
      end
    end
    if (!effect)
      return;
    if (a < 'h100) begin
      case (a & 'h3F)
        PATTERN: reg_pattern[p] = data & 32'h000F_FFFF;
        DETECT: reg_detect[p] = data & 32'h0000_07FF;
        PRESET: begin
          reg_preset[p] = data & 32'h0000_01FF;
          preset_epoch[p]++;
        end
        default: ;
      endcase
    end else begin
      case (a)
        COLLISION: reg_collision = data & 32'h0000_FFFF;
        STORE: begin
          if (data[16])
            store_overflow = 0;
          if (data[17])
            store_high_water = 0;
        end
        default: ;
      endcase
    end
  endfunction

  // One process drives the bus, so that the simulator builds the transfer once.
  bit request_pending = 1'b0;
  bit request_write;
  int request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit request_immediate;
  ahb_result_t response;

  task automatic ahb_transfer(input bit write, input int address, input logic [31:0] data,
                              input logic [2:0] size, input bit immediate, output ahb_result_t result);
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_immediate = immediate;
    request_pending = 1;
    wait (!request_pending);
    result = response;
    ahb_busy = 0;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      ahb_serve(request_write, request_address, request_data, request_size, request_immediate, response);
      request_pending = 0;
    end
  end

  task automatic ahb_serve(input bit write, input int address, input logic [31:0] data,
                           input logic [2:0] size, input bit immediate, output ahb_result_t result);
    bit error_first;
    result.error = 0;
    result.aborted = 0;
    result.data = '0;
    result.start_time = -1.0;
    result.done_time = -1.0;
    result.reset_at_start = 0;
    result.waits = 0;
    if (!immediate)
      @(negedge hclk);
    if (!hrst_n) begin
      result.aborted = 1;
      return;
    end
    ahb_hsel = 1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    // burst type and protection are not used, so they take any value
    ahb_hburst = $urandom_range(7, 0);
    ahb_hprot = $urandom_range(15, 0);

    // address phase
    forever begin
      @(posedge hclk);
      if (!hrst_n) begin
        result.aborted = 1;
        break;
      end
      if (ahb_hready === 1'b1)
        break;
    end
    if (result.aborted) begin
      ahb_hsel = 0;
      ahb_htrans = HTRANS_IDLE;
      return;
    end
    result.start_time = $realtime;
    result.reset_at_start = !lrst_n;
    access_started(write, address, data);

    // data phase
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_haddr = '0;
    ahb_hwdata = write ? data : 32'h0;
    error_first = 0;
    forever begin
      @(posedge hclk);
      if (!hrst_n) begin
        result.aborted = 1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if ($isunknown(ahb_hresp))
          fail("ahb_hresp unknown");
        result.error = (ahb_hresp === 1'b1);
        result.data = ahb_hrdata;
        result.done_time = $realtime;
        if (result.error && !error_first)
          fail($sformatf("ERROR response to %h without its first cycle", address));
        if (!result.error && !write && $isunknown(ahb_hrdata))
          fail($sformatf("read data of %h unknown", address));
        break;
      end
      if (ahb_hreadyout !== 1'b0)
        fail("ahb_hreadyout unknown");
      if (ahb_hresp === 1'b1)
        error_first = 1;
      else if (error_first)
        fail("ERROR response dropped after its first cycle");
      result.waits++;
      if (result.waits > 200) begin
        fail($sformatf("access to %h does not complete", address));
        result.aborted = 1;
        break;
      end
    end
    if (debug)
      $display("ahb %s %h data %h: %s %h after %0d waits", write ? "write" : "read", address, data,
               result.aborted ? "aborted" : result.error ? "ERROR" : "OKAY", result.data, result.waits);
    access_done(write, address, data, size, result);
  endtask

  task automatic write_register(int address, logic [31:0] data);
    ahb_result_t r;
    ahb_transfer(1, address, data, 3'd2, 0, r);
    if (r.error || r.aborted)
      fail($sformatf("write of %h to %h got %s", data, address, r.aborted ? "no response" : "ERROR"));
  endtask

  task automatic read_register(int address, output logic [31:0] data);
    ahb_result_t r;
    ahb_transfer(0, address, 0, 3'd2, 0, r);
    if (r.error || r.aborted)
      fail($sformatf("read of %h got %s", address, r.aborted ? "no response" : "ERROR"));
    data = r.data;
  endtask

  task automatic check_register(int address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h): read %h, expected %h", what, address, data, expected));
  endtask

  // STORE with a known number of reports held, which at 192 or more sets high water
  task automatic check_store(int level, string what);
    if (level >= STORE_HIGH_WATER)
      store_high_water = 1;
    check_register(STORE, store_word(level, store_overflow, store_high_water), what);
  endtask

  task automatic set_detect(int p, detect_set_t d);
    write_register('h40 * p + PATTERN, pattern_word(d));
    write_register('h40 * p + DETECT, detect_word(d));
    write_register('h40 * p + COMMIT, 1);
  endtask

  task automatic set_collision(collision_set_t c);
    write_register(COLLISION, collision_word(c));
    write_register(COLLISION_COMMIT, 1);
  endtask

  // time and waiting
  task automatic wait_cycle(int c);
    while (lcount < c)
      @(negedge lclk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n)
      @(negedge lclk);
  endtask

  function automatic int soon(int lead = 4);
    return lcount + lead;
  endfunction

  function automatic bit reports_pending();
    for (int p = 0; p < 4; p++)
      if (expect_q[p].size() > 0 || capture[p] != null)
        return 1;
    return beat_pending;
  endfunction

  task automatic wait_reports(int limit = 20000);
    int start;
    start = lcount;
    while (reports_pending() && lcount - start < limit)
      @(negedge lclk);
    if (reports_pending()) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < expect_q[p].size(); i++)
          fail($sformatf("port %0d window %0d: %0d of %0d reports received", p,
                         expect_q[p][i].sequence_number, expect_q[p][i].got.size(),
                         expect_q[p][i].expected_count()));
      for (int p = 0; p < 4; p++)
        expect_q[p].delete();
    end
  endtask

  // polls STATUS until the port's drain is over and holds it to the bound
  task automatic wait_idle(int p);
    logic [31:0] status;
    if (port_state[p] == PORT_OPEN)
      fail($sformatf("bench: waiting for port %0d while its window is open", p));
    while (port_state[p] == PORT_DRAINING) begin
      if (capture[p] != null) begin
        @(negedge lclk);
        continue;
      end
      read_register('h40 * p + STATUS, status);
      if (status[1:0] == 2'b00) begin
        port_state[p] = PORT_IDLE;
      end else begin
        if (status[0])
          fail($sformatf("port %0d STATUS %h shows a window open while it drains", p, status));
        if (lcount - drain_start[p] > DRAIN_LIMIT + 8) begin
          fail($sformatf("port %0d still draining %0d cycles after its close", p, lcount - drain_start[p]));
          port_state[p] = PORT_IDLE;
        end
        wait_cycles(8);
      end
    end
  endtask

  task automatic wait_all_idle();
    for (int p = 0; p < 4; p++)
      wait_idle(p);
  endtask

  task automatic check_presets(string where);
    for (int p = 0; p < 4; p++)
      if (fe_preset[p] !== expected_preset(p))
        fail($sformatf("%s: phase preset %0d is %h, expected %h", where, p, fe_preset[p], expected_preset(p)));
  endtask

  typedef struct {
    int address;
    logic [31:0] value;
    string name;
  } expectation_t;

  task automatic check_registers(expectation_t list[$], string where);
    foreach (list[i])
      check_register(list[i].address, list[i].value, {where, ": ", list[i].name});
  endtask

  // every counter and status once all windows are over and the store is empty
  task automatic check_quiet(string where);
    expectation_t list[$];
    logic [31:0] data;
    wait_reports();
    wait_all_idle();
    check_idle_gates(where);
    wait_cycles(4);
    check_presets(where);
    for (int p = 0; p < 4; p++) begin
      int base;
      string port;
      base = 'h40 * p;
      port = $sformatf("port %0d ", p);
      list.push_back('{base + STATUS, 0, {port, "STATUS"}});
      list.push_back('{base + WINDOWS, {16'(counter_value(windows_dropped[p])), 16'(counter_value(windows_completed[p]))},
                       {port, "WINDOWS"}});
      list.push_back('{base + STROBE_ERRORS, counter_value(strobe_errors[p]), {port, "STROBE_ERRORS"}});
      list.push_back('{base + PRESET_PIN, expected_preset(p), {port, "PRESET_PIN"}});
      list.push_back('{base + PATTERN, reg_pattern[p], {port, "PATTERN"}});
      list.push_back('{base + DETECT, reg_detect[p], {port, "DETECT"}});
      list.push_back('{base + ACTIVE_PATTERN, pattern_word(active_detect[p]), {port, "ACTIVE_PATTERN"}});
      list.push_back('{base + ACTIVE_DETECT, detect_word(active_detect[p]), {port, "ACTIVE_DETECT"}});
      list.push_back('{base + PRESET, reg_preset[p], {port, "PRESET"}});
    end
    list.push_back('{COLLISION, reg_collision, "COLLISION"});
    list.push_back('{ACTIVE_COLLISION, collision_word(active_collision), "ACTIVE_COLLISION"});
    list.push_back('{STORE, store_word(0, store_overflow, store_high_water), "STORE"});
    list.push_back('{STORE_DROPPED, counter_value(store_dropped), "STORE_DROPPED"});
    list.push_back('{ID, ID_VALUE, "ID"});
    check_registers(list, where);
    for (int p = 0; p < 4; p++) begin
      read_register('h40 * p + PEAK_EVENTS, data);
      if (data[15:0] !== counter_value(peak_lost[p]))
        fail($sformatf("%s: port %0d PEAK_EVENTS lost %0d, expected %0d", where, p, data[15:0],
                       counter_value(peak_lost[p])));
      if (data[31:16] < counter_value(queue_full_min[p]) || data[31:16] > counter_value(queue_full_max[p]))
        fail($sformatf("%s: port %0d PEAK_EVENTS queue_full %0d, expected %0d to %0d", where, p, data[31:16],
                       counter_value(queue_full_min[p]), counter_value(queue_full_max[p])));
    end
  endtask

  // windows
  task automatic plan_window(int p, int k, drd_scene scene, int cycles = -1);
    if (cycles < 0)
      cycles = scene.cycles;
    open_plan[p][k] = 1;
    close_plan[p][k + cycles] = 1;
    for (int c = 0; c < cycles && c < scene.cycles; c++)
      sample_plan[p][k + 5 + c] = scene.word(c);
  endtask

  function automatic drd_window_record window_opened(int p, int k);
    for (int i = all_windows.size() - 1; i >= 0; i--)
      if (all_windows[i].port == p && all_windows[i].open_cycle == k)
        return all_windows[i];
    return null;
  endfunction

  // resets
  // Both resets start released and fall after a few clock edges, because a
  // simulator that starts every register at 0 gives the synchronized reset
  // no falling edge otherwise.
  task automatic power_up();
    repeat (4)
      @(posedge lclk);
    #(0.2 * lclk_period);
  endtask

  task automatic reset_start(int lclk_cycles, int hclk_cycles);
    power_up();
    fork
      begin
        lrst_n = 0;
        fork
          begin
            #(lclk_cycles * lclk_period);
            lrst_n = 1;
          end
          begin
            repeat (2)
              @(posedge lclk);
            reset_tracker();
            armed = 1;
          end
        join
      end
      begin
        @(negedge hclk);
        hrst_n = 0;
        fork
          begin
            repeat (hclk_cycles)
              @(negedge hclk);
            hrst_n = 1;
          end
          begin
            @(posedge hclk);
            hclk_armed = 1;
          end
        join
      end
    join
    wait_cycles(8);
    #(release_settle());
  endtask

  // lrst_n low for the given number of LCLK periods from now
  task automatic pulse_lrst(int cycles);
    lrst_n = 0;
    #(cycles * lclk_period);
    lrst_n = 1;
  endtask

  // hrst_n low from now for the given number of HCLK edges, released after a falling edge
  task automatic pulse_hrst(int cycles);
    hrst_n = 0;
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    repeat (cycles)
      @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1;
  endtask

  // An access that starts within this time after lrst_n rises may still find
  // the LCLK side in reset (release synchronizer and the bridge's view).
  function automatic realtime release_settle();
    return 4 * lclk_period + 3 * HCLK_PERIOD;
  endfunction

  // The outcome the specification allows for an access near an LCLK reset:
  // 0 OKAY only, 1 ERROR only, 2 either. The HCLK side sees the fall of
  // lrst_n through a synchronizer, so an access that completes within three
  // HCLK cycles of it may still end with OKAY.
  function automatic int allowed_outcome(ahb_result_t r);
    if (r.reset_at_start)
      return 1;
    if (lrst_fall_time >= r.start_time && lrst_fall_time <= r.done_time - 3 * HCLK_PERIOD)
      return 1;
    if (lrst_fall_time >= r.start_time && lrst_fall_time <= r.done_time)
      return 2;
    if (lrst_rise_time >= 0 && r.start_time < lrst_rise_time + release_settle())
      return 2;
    return 0;
  endfunction

  int outcome_count [3][2] = '{default: '{default: 0}};

  function automatic void check_outcome(ahb_result_t r, string what);
    int allowed;
    if (r.aborted) begin
      fail({what, ": no response"});
      return;
    end
    allowed = allowed_outcome(r);
    outcome_count[allowed][r.error]++;
    if (allowed == 1 && !r.error)
      fail($sformatf("%s: OKAY, expected ERROR (LCLK reset from %0t, access %0t to %0t)", what, lrst_fall_time,
                     r.start_time, r.done_time));
    if (allowed == 0 && r.error)
      fail($sformatf("%s: ERROR, expected OKAY (access %0t to %0t)", what, r.start_time, r.done_time));
  endfunction

  `include "drd_tb_tests.svh"

`ifdef DRD_TB_INSIDE
  `include "drd_tb_inside.svh"
`else
  // without the checks inside the design, as the sign-off command builds it
  task automatic check_idle_gates(string where);
  endtask

  task automatic preload_window_counters(int value);
  endtask

  function automatic void report_inside();
  endfunction
`endif

  initial begin
    int watchdog_cycles;
    int seed;
    void'($value$plusargs("test=%s", test_name));
    debug = $test$plusargs("debug");
    void'($value$plusargs("period_ns=%f", lclk_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_register_model();
    fork
      forever #(lclk_period / 2.0) lclk = ~lclk;
    join_none

    case (test_name)
      "truncation": watchdog_cycles = 300000;
      "counters": watchdog_cycles = 1000000;
      default: watchdog_cycles = 50000;
    endcase
    fork
      begin
        #(watchdog_cycles * lclk_period);
        fail($sformatf("watchdog: run %s did not finish", test_name));
        $error("watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "peaks": test_peaks();
      "merge": test_merge();
      "strobes": test_strobes();
      "queue": test_queue();
      "store": test_store();
      "high_water": test_high_water();
      "registers": test_registers();
      "resets": test_resets();
      "bridge": test_bridge();
      "truncation": test_truncation();
      "counters": test_counters();
      default: fail({"no run named ", test_name});
    endcase

    wait_reports(4000);
    if (outcome_count[1][1] + outcome_count[2][0] + outcome_count[2][1] > 0)
      note($sformatf("accesses near an LCLK reset: %0d ERROR where required, %0d OKAY and %0d ERROR where either holds",
                     outcome_count[1][1], outcome_count[2][0], outcome_count[2][1]));
    report_inside();
    if (errors == 0)
      $display("%0d reports checked, %0d preset checks, %0d lclk cycles", reports_received, preset_checks, lcount);
    if (errors > 0) begin
      // printed first, because Verilator stops at the $error
      $display("BENCH FAIL %0d mismatches in run %s", errors, test_name);
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
