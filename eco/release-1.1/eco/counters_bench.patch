diff --git a/model/drd_model_check.sv b/model/drd_model_check.sv
index b246f9e..d310204 100644
--- a/model/drd_model_check.sv
+++ b/model/drd_model_check.sv
@@ -212,6 +212,15 @@ module drd_model_check;
     expect_equal("pattern one candidate", w.peak_count_near(60, 2), 1);
   endtask
 
+  // the event counters hold at their maximum
+  task automatic check_counters();
+    expect_equal("counter below its maximum", counter_value(COUNTER_MAX - 1), 'hFFFE);
+    expect_equal("counter at its maximum", counter_value(COUNTER_MAX), 'hFFFF);
+    expect_equal("counter one past", counter_value(COUNTER_MAX + 1), 'hFFFF);
+    expect_equal("counter far past", counter_value(3 * COUNTER_MAX), 'hFFFF);
+    expect_equal("counter at zero", counter_value(0), 0);
+  endtask
+
   initial begin
     check_peaks();
     check_energy();
@@ -219,6 +228,7 @@ module drd_model_check;
     check_fraction();
     check_collision();
     check_pattern();
+    check_counters();
     if (failures == 0)
       $display("MODEL PASS");
     else
diff --git a/model/drd_model_pkg.sv b/model/drd_model_pkg.sv
index 74c6bf6..7d04ad6 100644
--- a/model/drd_model_pkg.sv
+++ b/model/drd_model_pkg.sv
@@ -9,6 +9,13 @@ package drd_model_pkg;
   // a fine-timing entry older than this has left the queue
   localparam int FINE_QUEUE_AGE = 256;
 
+  // event counters hold here, release 1.0 wrapped to 0
+  localparam int COUNTER_MAX = 'hFFFF;
+
+  function automatic int counter_value(int events);
+    return (events > COUNTER_MAX) ? COUNTER_MAX : events;
+  endfunction
+
   typedef struct packed {
     logic [15:0] pattern;
     logic [3:0]  length;
diff --git a/tb/drd_tb.sv b/tb/drd_tb.sv
index 7ff120b..ffdd8e7 100644
--- a/tb/drd_tb.sv
+++ b/tb/drd_tb.sv
@@ -977,8 +977,9 @@ module drd_tb;
       base = 'h40 * p;
       port = $sformatf("port %0d ", p);
       list.push_back('{base + STATUS, 0, {port, "STATUS"}});
-      list.push_back('{base + WINDOWS, {windows_dropped[p][15:0], windows_completed[p][15:0]}, {port, "WINDOWS"}});
-      list.push_back('{base + STROBE_ERRORS, strobe_errors[p] & 'hFFFF, {port, "STROBE_ERRORS"}});
+      list.push_back('{base + WINDOWS, {16'(counter_value(windows_dropped[p])), 16'(counter_value(windows_completed[p]))},
+                       {port, "WINDOWS"}});
+      list.push_back('{base + STROBE_ERRORS, counter_value(strobe_errors[p]), {port, "STROBE_ERRORS"}});
       list.push_back('{base + PRESET_PIN, expected_preset(p), {port, "PRESET_PIN"}});
       list.push_back('{base + PATTERN, reg_pattern[p], {port, "PATTERN"}});
       list.push_back('{base + DETECT, reg_detect[p], {port, "DETECT"}});
@@ -989,16 +990,17 @@ module drd_tb;
     list.push_back('{COLLISION, reg_collision, "COLLISION"});
     list.push_back('{ACTIVE_COLLISION, collision_word(active_collision), "ACTIVE_COLLISION"});
     list.push_back('{STORE, {15'h0, store_overflow, 16'h0}, "STORE"});
-    list.push_back('{STORE_DROPPED, store_dropped & 'hFFFF, "STORE_DROPPED"});
+    list.push_back('{STORE_DROPPED, counter_value(store_dropped), "STORE_DROPPED"});
     list.push_back('{ID, ID_VALUE, "ID"});
     check_registers(list, where);
     for (int p = 0; p < 4; p++) begin
       read_register('h40 * p + PEAK_EVENTS, data);
-      if (data[15:0] !== peak_lost[p][15:0])
-        fail($sformatf("%s: port %0d PEAK_EVENTS lost %0d, expected %0d", where, p, data[15:0], peak_lost[p][15:0]));
-      if (queue_full_max[p] < 'h10000 && (data[31:16] < queue_full_min[p] || data[31:16] > queue_full_max[p]))
+      if (data[15:0] !== counter_value(peak_lost[p]))
+        fail($sformatf("%s: port %0d PEAK_EVENTS lost %0d, expected %0d", where, p, data[15:0],
+                       counter_value(peak_lost[p])));
+      if (data[31:16] < counter_value(queue_full_min[p]) || data[31:16] > counter_value(queue_full_max[p]))
         fail($sformatf("%s: port %0d PEAK_EVENTS queue_full %0d, expected %0d to %0d", where, p, data[31:16],
-                       queue_full_min[p], queue_full_max[p]));
+                       counter_value(queue_full_min[p]), counter_value(queue_full_max[p])));
     end
   endtask
 
@@ -1131,6 +1133,9 @@ module drd_tb;
   task automatic check_idle_gates(string where);
   endtask
 
+  task automatic preload_window_counters(int value);
+  endtask
+
   function automatic void report_inside();
   endfunction
 `endif
@@ -1149,7 +1154,11 @@ module drd_tb;
       forever #(lclk_period / 2.0) lclk = ~lclk;
     join_none
 
-    watchdog_cycles = (test_name == "truncation") ? 300000 : 50000;
+    case (test_name)
+      "truncation": watchdog_cycles = 300000;
+      "counters": watchdog_cycles = 1000000;
+      default: watchdog_cycles = 50000;
+    endcase
     fork
       begin
         #(watchdog_cycles * lclk_period);
@@ -1170,6 +1179,7 @@ module drd_tb;
       "resets": test_resets();
       "bridge": test_bridge();
       "truncation": test_truncation();
+      "counters": test_counters();
       default: fail({"no run named ", test_name});
     endcase
 
diff --git a/tb/drd_tb_inside.svh b/tb/drd_tb_inside.svh
index cba9042..ed7257b 100644
--- a/tb/drd_tb_inside.svh
+++ b/tb/drd_tb_inside.svh
@@ -1,7 +1,7 @@
-  // These checks read signals inside the design, so only the project's own
-  // builds define DRD_TB_INSIDE (tb/files.f). The sign-off command's bench
-  // stops at the design's ports, and its mutant and gate-level runs flatten
-  // the design.
+  // These checks and deposits reach signals inside the design, so only the
+  // project's own builds define DRD_TB_INSIDE (tb/files.f). The sign-off
+  // command's bench stops at the design's ports, and its mutant and
+  // gate-level runs flatten the design.
 
   // edges after a partition's reset release with clock_enable still low
   localparam int RELEASE_QUIET_EDGES = 2;
@@ -97,3 +97,25 @@
     note($sformatf("inside checks: %0d partition edges in or after reset, %0d idle edges with all six gates checked, %s",
                    release_checks, idle_checks, latest));
   endfunction
+
+  // WINDOWS.completed counts at most once a window, and the bench sees
+  // PEAK_EVENTS.queue_full only in a window's five reports, so neither can be
+  // driven to its maximum in a run. Both are deposited a few events short of
+  // it while every port is idle, between LCLK edges.
+  task automatic preload_window_counters(int value);
+    @(negedge lclk);
+    dut.gen_window[0].u_window_control.completed_q = 16'(value);
+    dut.gen_window[1].u_window_control.completed_q = 16'(value);
+    dut.gen_window[2].u_window_control.completed_q = 16'(value);
+    dut.gen_window[3].u_window_control.completed_q = 16'(value);
+    dut.gen_window[0].u_window_control.queue_full_count_q = 16'(value);
+    dut.gen_window[1].u_window_control.queue_full_count_q = 16'(value);
+    dut.gen_window[2].u_window_control.queue_full_count_q = 16'(value);
+    dut.gen_window[3].u_window_control.queue_full_count_q = 16'(value);
+    for (int p = 0; p < 4; p++) begin
+      windows_completed[p] = value;
+      queue_full_min[p] = value;
+      queue_full_max[p] = value;
+    end
+    note($sformatf("WINDOWS.completed and PEAK_EVENTS.queue_full of every port deposited at %0d", value));
+  endtask
diff --git a/tb/drd_tb_tests.svh b/tb/drd_tb_tests.svh
index 011dc91..8fd511a 100644
--- a/tb/drd_tb_tests.svh
+++ b/tb/drd_tb_tests.svh
@@ -604,11 +604,32 @@
     check_quiet("commits");
   endtask
 
+  // one candidate a cycle, each above the last, all entering the list
+  function automatic detect_set_t ramp_detect();
+    detect_set_t d;
+    d.pattern = 16'h00FF;
+    d.length = 4'd7;
+    d.threshold = 8'd0;
+    d.energy_shift = 3'd3;
+    return d;
+  endfunction
+
+  function automatic drd_scene ramp_scene();
+    drd_scene s;
+    s = new(64);
+    for (int c = 0; c < 56; c++) begin
+      int target;
+      target = (c < 8) ? 8 : c + 1;
+      for (int j = 0; j < 8; j++)
+        s.set_sample(SAMPLES * c + 2 + 2 * j, target / 8 + ((j < target % 8) ? 1 : 0));
+    end
+    return s;
+  endfunction
+
   // list overflow and a strongest peak that finds the fine-timing queue full
   task automatic test_queue();
     drd_window_record w;
     drd_scene s;
-    detect_set_t ramp;
     collision_set_t wide;
 
     reset_start(16, 4);
@@ -619,22 +640,11 @@
     run_window(0, pulse_scene(32, SAMPLES * 20 + 7, 5, 1), w);
     require(w.got.size() > 0 && w.got[0][R_RESULT_VALID], "preset window gives no fine-timing result");
 
-    // one candidate a cycle, each above the last, all entering the list
-    ramp.pattern = 16'h00FF;
-    ramp.length = 4'd7;
-    ramp.threshold = 8'd0;
-    ramp.energy_shift = 3'd3;
-    set_detect(0, ramp);
+    set_detect(0, ramp_detect());
     wide = COLLISION_RESET;
     wide.spacing = 30;
     set_collision(wide);
-    s = new(64);
-    for (int c = 0; c < 56; c++) begin
-      int target;
-      target = (c < 8) ? 8 : c + 1;
-      for (int j = 0; j < 8; j++)
-        s.set_sample(SAMPLES * c + 2 + 2 * j, target / 8 + ((j < target % 8) ? 1 : 0));
-    end
+    s = ramp_scene();
     run_window(0, s, w);
     require(w.alternatives[0].lost > 40 && w.alternatives[0].queue_full_limit > 0, "ramp does not overflow the list");
     if (w.got.size() > 0)
@@ -1320,3 +1330,232 @@
     end
     check_quiet("truncation");
   endtask
+
+  // event counters up to their maximum, held there, and cleared by lrst_n
+  localparam int PAST_MAXIMUM = 200;
+  localparam int COUNTER_SETTLE = 64;
+
+  // a counter that is wrong stays wrong, so each is printed once
+  bit counter_wrong [string];
+
+  function automatic void check_counter(string where, string name, logic [15:0] value, int events);
+    if (value === 16'(counter_value(events)) || counter_wrong.exists(name))
+      return;
+    counter_wrong[name] = 1;
+    fail($sformatf("%s: %s %0d, expected %0d after %0d events", where, name, value, counter_value(events), events));
+  endfunction
+
+  function automatic void check_counter_range(string where, string name, logic [15:0] value, int least, int most);
+    if ((value >= counter_value(least) && value <= counter_value(most)) || counter_wrong.exists(name))
+      return;
+    counter_wrong[name] = 1;
+    fail($sformatf("%s: %s %0d, expected %0d to %0d after %0d to %0d events", where, name, value, counter_value(least),
+                   counter_value(most), least, most));
+  endfunction
+
+  // the lost peaks of a window still open and the reports dropped since the
+  // last drain are not in the bench's counts yet, so they are given here
+  task automatic check_counters(string where, int lost [4], int dropped);
+    logic [31:0] data;
+    for (int p = 0; p < 4; p++) begin
+      string port;
+      port = $sformatf("port %0d ", p);
+      read_register('h40 * p + WINDOWS, data);
+      check_counter(where, {port, "WINDOWS.completed"}, data[15:0], windows_completed[p]);
+      check_counter(where, {port, "WINDOWS.dropped"}, data[31:16], windows_dropped[p]);
+      read_register('h40 * p + STROBE_ERRORS, data);
+      check_counter(where, {port, "STROBE_ERRORS"}, data[15:0], strobe_errors[p]);
+      read_register('h40 * p + PEAK_EVENTS, data);
+      check_counter(where, {port, "PEAK_EVENTS.lost"}, data[15:0], lost[p]);
+      check_counter_range(where, {port, "PEAK_EVENTS.queue_full"}, data[31:16], queue_full_min[p], queue_full_max[p]);
+    end
+    read_register(STORE_DROPPED, data);
+    check_counter(where, "STORE_DROPPED", data[15:0], dropped);
+  endtask
+
+  // Reports of short windows on every port, each port opening its next
+  // window once STATUS shows its last one over. Fine timing of five
+  // candidates takes about 110 cycles, so the first poll waits for it.
+  localparam int REPORT_DRAIN = 120;
+  int reports_left = 0;
+
+  task automatic report_windows(int p);
+    int round;
+    round = 0;
+    while (reports_left > 0) begin
+      int count;
+      int k;
+      count = (reports_left < LIST_ENTRIES) ? reports_left : LIST_ENTRIES;
+      reports_left -= count;
+      k = soon(6);
+      plan_window(p, k, spike_scene(p, round++, count));
+      wait_cycle(k + REPORT_DRAIN);
+      wait_idle(p);
+    end
+  endtask
+
+  task automatic send_reports(int reports);
+    reports_left = reports;
+    fork
+      report_windows(0);
+      report_windows(1);
+      report_windows(2);
+      report_windows(3);
+    join
+  endtask
+
+  task automatic test_counters();
+    int steps [3] = '{COUNTER_MAX - 1, COUNTER_MAX, COUNTER_MAX + PAST_MAXIMUM};
+    string step_names [3] = '{"one short of the maximum", "at the maximum", "past the maximum"};
+    int lost [4];
+    int events;
+    int peaks;
+    int k;
+    int first;
+    logic [79:0] spike;
+
+    reset_start(16, 4);
+    ready_mode = READY_HIGH;
+    background = '{default: 0};
+    for (int p = 0; p < 4; p++)
+      set_detect(p, single_tap());
+    spike = '0;
+    spike[4 * 10 +: 4] = 4'd1;
+
+    // One window a port with its open strobe held high. Every cycle after
+    // the first counts in WINDOWS.dropped, and once the list is full every
+    // window cycle's peak counts in PEAK_EVENTS.lost.
+    k = soon(8);
+    for (int p = 0; p < 4; p++)
+      open_plan[p][k] = 1;
+    first = k + 1;
+    events = 0;
+    peaks = 0;
+    foreach (steps[i]) begin
+      int count;
+      int peak_first;
+      int peak_count;
+      count = steps[i] - events;
+      peak_first = (first < k + 5) ? k + 5 : first;
+      peak_count = steps[i] + LIST_ENTRIES - peaks;
+      for (int p = 0; p < 4; p++) begin
+        for (int c = first; c < first + count; c++)
+          open_plan[p][c] = 1;
+        for (int c = peak_first; c < peak_first + peak_count; c++)
+          sample_plan[p][c] = spike;
+      end
+      events = steps[i];
+      peaks += peak_count;
+      wait_cycle(peak_first + peak_count + COUNTER_SETTLE);
+      lost = '{default: peaks - LIST_ENTRIES};
+      check_counters({"held open strobe and a peak a cycle, ", step_names[i]}, lost, store_dropped);
+      first = soon(8);
+    end
+    k = soon(8);
+    for (int p = 0; p < 4; p++)
+      close_plan[p][k] = 1;
+    wait_cycle(k + 8);
+    wait_reports();
+    wait_all_idle();
+    for (int p = 0; p < 4; p++)
+      require(peak_lost[p] == peaks - LIST_ENTRIES,
+              $sformatf("port %0d: the model loses %0d peaks, the stimulus %0d", p, peak_lost[p], peaks - LIST_ENTRIES));
+
+    // a close strobe held high with no window open
+    events = 0;
+    foreach (steps[i]) begin
+      int count;
+      count = steps[i] - events;
+      first = soon(8);
+      for (int p = 0; p < 4; p++)
+        for (int c = first; c < first + count; c++)
+          close_plan[p][c] = 1;
+      events = steps[i];
+      wait_cycle(first + count + 8);
+      check_counters({"held close strobe, ", step_names[i]}, peak_lost, store_dropped);
+    end
+
+    // WINDOWS.completed counts once a window, PEAK_EVENTS.queue_full only
+    // where a ramp window overflows the fine-timing queue. The project bench
+    // deposits both a few events short of the maximum.
+    preload_window_counters(COUNTER_MAX - 4);
+    check_counters("window counters before their windows", peak_lost, store_dropped);
+    for (int i = 0; i < 4; i++) begin
+      drd_scene s;
+      s = new(8);
+      s.set_sample(SAMPLES * 2 + 10, 3);
+      k = soon(6);
+      for (int p = 0; p < 4; p++)
+        plan_window(p, k, s);
+      wait_cycle(k + 14);
+      wait_reports();
+      wait_all_idle();
+      if (i >= 2)
+        check_counters($sformatf("window counters after %0d short windows", i + 1), peak_lost, store_dropped);
+    end
+    begin
+      int seen_before [4];
+      for (int p = 0; p < 4; p++) begin
+        seen_before[p] = queue_full_min[p];
+        set_detect(p, ramp_detect());
+      end
+      for (int i = 0; i < 4; i++) begin
+        k = soon(6);
+        for (int p = 0; p < 4; p++)
+          plan_window(p, k, ramp_scene());
+        wait_cycle(k + 70);
+        wait_reports();
+        wait_all_idle();
+      end
+      for (int p = 0; p < 4; p++) begin
+        require(queue_full_min[p] - seen_before[p] >= 8,
+                $sformatf("port %0d: ramp windows give %0d reports that found the queue full", p, queue_full_min[p] - seen_before[p]));
+        set_detect(p, single_tap());
+      end
+      check_counters("window counters after the ramp windows", peak_lost, store_dropped);
+    end
+
+    // STORE_DROPPED: the store filled with the link stopped, then reports dropped
+    begin
+      int received_before;
+      int dropped;
+      int start;
+      ready_mode = READY_LOW;
+      received_before = reports_received;
+      send_reports(STORE_REPORTS);
+      check_register(STORE, STORE_REPORTS, "STORE full before the drops");
+      dropped = store_dropped;
+      foreach (steps[i]) begin
+        int target;
+        target = (i < 2) ? steps[i] : COUNTER_MAX + 4 * LIST_ENTRIES;
+        send_reports(target - dropped);
+        dropped = target;
+        store_overflow = 1;
+        check_counters({"reports dropped, ", step_names[i]}, peak_lost, dropped);
+      end
+
+      ready_mode = READY_HIGH;
+      start = lcount;
+      while (reports_received - received_before < STORE_REPORTS && lcount - start < 4 * STORE_REPORTS)
+        @(negedge lclk);
+      wait_cycles(40);
+      if (reports_received - received_before != STORE_REPORTS)
+        fail($sformatf("%0d reports sent from a full store", reports_received - received_before));
+      account_drops();
+      require(store_dropped == dropped, $sformatf("%0d reports dropped by the model, %0d by the stimulus", store_dropped, dropped));
+    end
+    check_quiet("counters at the end");
+
+    // lrst_n clears every counter, which then counts from 0
+    pulse_lrst(8);
+    #(release_settle());
+    check_quiet("counters after LCLK reset");
+    k = soon(8);
+    for (int p = 0; p < 4; p++) begin
+      plan_window(p, k, noise_scene(8, 0));
+      open_plan[p][k + 3] = 1;
+      close_plan[p][k + 20] = 1;
+    end
+    wait_cycle(k + 30);
+    check_quiet("counters after LCLK reset and one event each");
+  endtask
diff --git a/tb/run.sh b/tb/run.sh
index cb5650e..2c11377 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -3,7 +3,7 @@ set -u
 cd "$(dirname "$0")/.."
 
 build=build/tb/verilator
-runs="workload peaks merge strobes queue store registers resets bridge truncation"
+runs="workload peaks merge strobes queue store registers resets bridge truncation counters"
 period=8.037
 
 command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }
