release 2.1 bench: STORE.high_water in the model, in every check of STORE and in +test=high_water
--- a/model/drd_model_check.sv
+++ b/model/drd_model_check.sv
@@ -221,6 +221,15 @@
     expect_equal("counter at zero", counter_value(0), 0);
   endtask
 
+  // STORE word, high water from 192 reports and held below
+  task automatic check_store();
+    expect_equal("store 191 reports", store_word(191, 0, 0), 'h0000_00BF);
+    expect_equal("store 192 reports", store_word(192, 0, 0), 'h0002_00C0);
+    expect_equal("store full with overflow", store_word(256, 1, 0), 'h0003_0100);
+    expect_equal("store high water held", store_word(150, 0, 1), 'h0002_0096);
+    expect_equal("store empty with overflow", store_word(0, 1, 0), 'h0001_0000);
+  endtask
+
   initial begin
     check_peaks();
     check_energy();
@@ -229,6 +238,7 @@
     check_collision();
     check_pattern();
     check_counters();
+    check_store();
     if (failures == 0)
       $display("MODEL PASS");
     else
--- a/model/drd_model_pkg.sv
+++ b/model/drd_model_pkg.sv
@@ -16,6 +16,18 @@
     return (events > COUNTER_MAX) ? COUNTER_MAX : events;
   endfunction
 
+  // STORE.high_water is set while the store holds this many reports or more
+  localparam int STORE_HIGH_WATER = 192;
+
+  function automatic logic [31:0] store_word(int level, bit overflow, bit high_water);
+    logic [31:0] word;
+    word = '0;
+    word[8:0] = level;
+    word[16] = overflow;
+    word[17] = high_water || level >= STORE_HIGH_WATER;
+    return word;
+  endfunction
+
   typedef struct packed {
     logic [15:0] pattern;
     logic [3:0]  length;
--- a/tb/drd_tb.sv
+++ b/tb/drd_tb.sv
@@ -174,6 +174,7 @@
   int preset_checks = 0;
   int store_dropped = 0;
   bit store_overflow = 1'b0;
+  bit store_high_water = 1'b0;
   drd_window_record all_windows [$];
 
   // register model
@@ -280,6 +281,7 @@
     end
     store_dropped = 0;
     store_overflow = 0;
+    store_high_water = 0;
     reset_register_model();
   endfunction
 
@@ -684,6 +686,9 @@
     bit effect;
     a = address & 'h1FF;
     p = port_of(a);
+    if (!write && a == STORE && !result.error && !result.aborted && result.data[8:0] >= STORE_HIGH_WATER
+        && result.data[17] !== 1'b1)
+      fail($sformatf("STORE read %h: %0d reports held without high water", result.data, result.data[8:0]));
     // an LCLK reset during the access clears whatever the write did
     effect = write && !result.error && !result.aborted && size == 2
              && !(lrst_fall_time >= result.start_time) && !result.reset_at_start;
@@ -716,7 +721,12 @@
     end else begin
       case (a)
         COLLISION: reg_collision = data & 32'h0000_FFFF;
-        STORE: if (data[16]) store_overflow = 0;
+        STORE: begin
+          if (data[16])
+            store_overflow = 0;
+          if (data[17])
+            store_high_water = 0;
+        end
         default: ;
       endcase
     end
@@ -866,6 +876,13 @@
       fail($sformatf("%s (%h): read %h, expected %h", what, address, data, expected));
   endtask
 
+  // STORE with a known number of reports held, which at 192 or more sets high water
+  task automatic check_store(int level, string what);
+    if (level >= STORE_HIGH_WATER)
+      store_high_water = 1;
+    check_register(STORE, store_word(level, store_overflow, store_high_water), what);
+  endtask
+
   task automatic set_detect(int p, detect_set_t d);
     write_register('h40 * p + PATTERN, pattern_word(d));
     write_register('h40 * p + DETECT, detect_word(d));
@@ -989,7 +1006,7 @@
     end
     list.push_back('{COLLISION, reg_collision, "COLLISION"});
     list.push_back('{ACTIVE_COLLISION, collision_word(active_collision), "ACTIVE_COLLISION"});
-    list.push_back('{STORE, {15'h0, store_overflow, 16'h0}, "STORE"});
+    list.push_back('{STORE, store_word(0, store_overflow, store_high_water), "STORE"});
     list.push_back('{STORE_DROPPED, counter_value(store_dropped), "STORE_DROPPED"});
     list.push_back('{ID, ID_VALUE, "ID"});
     check_registers(list, where);
@@ -1175,6 +1192,7 @@
       "strobes": test_strobes();
       "queue": test_queue();
       "store": test_store();
+      "high_water": test_high_water();
       "registers": test_registers();
       "resets": test_resets();
       "bridge": test_bridge();
--- a/tb/drd_tb_tests.svh
+++ b/tb/drd_tb_tests.svh
@@ -139,6 +139,7 @@
     for (int p = 0; p < 4; p++)
       for (int i = 0; i < expect_q[p].size(); i++)
         expected_beats += 2 * expect_q[p][i].expected_count();
+    check_store(expected_beats / 2, "STORE before the long drain");
     wait_cycles(4);
     beats_before = beats_taken;
     first_beat_cycle = -1;
@@ -724,16 +725,18 @@
     for (int round = 0; round <= rounds; round++) begin
       store_round(round);
       if (round == rounds / 2 - 1)
-        check_register(STORE, rounds / 2 * 4 * LIST_ENTRIES, "STORE half full");
+        check_store(rounds / 2 * 4 * LIST_ENTRIES, "STORE half full");
     end
-    check_register(STORE, 32'h0001_0100, "STORE full");
+    store_overflow = 1;
+    check_store(STORE_REPORTS, "STORE full");
     check_register(STORE_DROPPED, first_drops, "STORE_DROPPED after the first drops");
     write_register(STORE, 32'h0000_01FF);
-    check_register(STORE, 32'h0001_0100, "STORE after writing 0 to overflow");
+    check_store(STORE_REPORTS, "STORE after writing 0 to overflow");
     write_register(STORE, 32'h0001_0000);
-    check_register(STORE, 32'h0000_0100, "STORE after clearing overflow");
+    check_store(STORE_REPORTS, "STORE after clearing overflow");
     store_round(rounds + 1);
-    check_register(STORE, 32'h0001_0100, "STORE after new drops");
+    store_overflow = 1;
+    check_store(STORE_REPORTS, "STORE after new drops");
     check_register(STORE_DROPPED, first_drops + 4 * LIST_ENTRIES, "STORE_DROPPED after new drops");
     write_register(STORE_DROPPED, 0);
     check_register(STORE_DROPPED, first_drops + 4 * LIST_ENTRIES, "STORE_DROPPED after a write");
@@ -742,10 +745,10 @@
     ready_mode = READY_COUNTED;
     ready_budget = 1;
     wait_cycles(4);
-    check_register(STORE, 32'h0001_0100, "STORE with a first beat taken");
+    check_store(STORE_REPORTS, "STORE with a first beat taken");
     ready_budget = 1;
     wait_cycles(4);
-    check_register(STORE, 32'h0001_00FF, "STORE with a report taken");
+    check_store(STORE_REPORTS - 1, "STORE with a report taken");
 
     ready_mode = READY_HIGH;
     start = lcount;
@@ -757,10 +760,9 @@
     account_drops();
     if (store_dropped != first_drops + 4 * LIST_ENTRIES)
       fail($sformatf("bench: %0d reports counted as dropped", store_dropped));
-    store_overflow = 1;
     check_quiet("store drained");
     write_register(STORE, 32'h0001_0000);
-    check_register(STORE, 0, "STORE after the last clear");
+    check_store(0, "STORE after the last clear");
 
     ready_mode = READY_RANDOM;
     ready_percent = 30;
@@ -801,7 +803,7 @@
       wait_idle(p);
       remaining -= count;
     end
-    check_register(STORE, STORE_REPORTS - 1, "STORE one short of full");
+    check_store(STORE_REPORTS - 1, "STORE one short of full");
 
     dropped_before = store_dropped;
     s = spike_scene(2, 0, 1);
@@ -813,7 +815,8 @@
     wait_idle(3);
     tied[2] = window_opened(2, k);
     tied[3] = window_opened(3, k);
-    check_register(STORE, 32'h0001_0100, "STORE after the tie");
+    store_overflow = 1;
+    check_store(STORE_REPORTS, "STORE after the tie");
     check_register(STORE_DROPPED, (dropped_before + 1) & 'hFFFF, "STORE_DROPPED after the tie");
 
     ready_mode = READY_HIGH;
@@ -826,10 +829,142 @@
     require(tied[2] != null && tied[2].got.size() == 1, "port 2 lost the tie after port 1 was served", tied[2]);
     require(tied[3] != null && tied[3].got.size() == 0, "port 3 won the tie after port 1 was served", tied[3]);
     account_drops();
-    store_overflow = 1;
     check_quiet("store tie");
   endtask
 
+  // reports taken one beat a cycle, then the link stopped
+  task automatic take_reports(int reports);
+    int start;
+    ready_mode = READY_COUNTED;
+    ready_budget = 2 * reports;
+    start = lcount;
+    while (ready_budget > 0 && lcount - start < 4 * reports + 40)
+      @(negedge lclk);
+    ready_mode = READY_LOW;
+    wait_cycles(4);
+    if (ready_budget > 0)
+      fail($sformatf("bench: %0d of %0d report beats not taken", ready_budget, 2 * reports));
+  endtask
+
+  // STORE.high_water at 191, 192 and below, each clear, and lrst_n
+  task automatic test_high_water();
+    int held;
+    int phases;
+    int earliest;
+    int latest;
+    int k;
+    bit answered;
+    realtime start;
+    logic [31:0] data;
+    ahb_result_t r;
+
+    reset_start(16, 4);
+    for (int p = 0; p < 4; p++)
+      set_detect(p, single_tap());
+    background = '{default: 0};
+    ready_mode = READY_LOW;
+
+    send_reports(STORE_HIGH_WATER - 1);
+    held = STORE_HIGH_WATER - 1;
+    start = $realtime;
+    check_store(held, "STORE one short of high water");
+
+    // The 192nd report meets the polling reads at another phase in each pass,
+    // so that one pass reads STORE in the first cycle at 192.
+    phases = $rtoi(($realtime - start) / lclk_period) + 2;
+    earliest = -1;
+    latest = -1;
+    for (int phase = 0; phase < phases; phase++) begin
+      int polls;
+      k = soon(6);
+      plan_window(0, k + phase, spike_scene(0, phase, 1));
+      wait_cycle(k + 24);
+      polls = 0;
+      do begin
+        read_register(STORE, data);
+        polls++;
+      end while (data === store_word(held, 0, 0) && polls < 40);
+      if (data !== store_word(held + 1, 0, 0))
+        fail($sformatf("STORE as the report at high water arrives, pass %0d: read %h, expected %h", phase, data,
+                       store_word(held + 1, 0, 0)));
+      store_high_water = 1;
+      if (earliest < 0 || lcount - k - phase < earliest)
+        earliest = lcount - k - phase;
+      if (lcount - k - phase > latest)
+        latest = lcount - k - phase;
+      wait_idle(0);
+
+      take_reports(1);
+      check_store(held, $sformatf("STORE back under high water, pass %0d", phase));
+      write_register(STORE, 32'h0001_0000);
+      check_store(held, $sformatf("STORE under high water after clearing overflow, pass %0d", phase));
+      write_register(STORE, 32'h0002_0000);
+      check_store(held, $sformatf("STORE under high water after clearing it, pass %0d", phase));
+    end
+    note($sformatf("high water: %0d passes, STORE read at 192 from %0d to %0d cycles after the open strobe", phases,
+                   earliest, latest));
+
+    // full with drops, a clear while the flag is set, then both cleared at 150
+    send_reports(STORE_REPORTS - held + 4);
+    held = STORE_REPORTS;
+    store_overflow = 1;
+    check_store(held, "STORE full with drops");
+    write_register(STORE, 32'h0002_0000);
+    check_store(held, "STORE full after clearing high water");
+    take_reports(held - 150);
+    held = 150;
+    check_store(held, "STORE drained under high water");
+    write_register(STORE, 32'h0003_0000);
+    check_store(held, "STORE under high water after clearing both");
+    take_reports(held);
+    account_drops();
+
+    // a clear with the store empty and its gate closed
+    send_reports(200);
+    check_store(200, "STORE filled past high water");
+    take_reports(200);
+    check_quiet("high water, store drained");
+    // without the checks inside the design, the wait alone lets the gates close
+    wait_cycles(8);
+    check_idle_gates("high water, store gate closed");
+    write_register(STORE, 32'h0002_0000);
+    check_store(0, "STORE empty after clearing high water with its gate closed");
+
+    // lrst_n alone in traffic, then STORE from the first access after it
+    send_reports(200);
+    check_store(200, "STORE filled past high water before LCLK reset");
+    ready_mode = READY_RANDOM;
+    ready_percent = 30;
+    k = soon(6);
+    for (int p = 0; p < 4; p++)
+      plan_window(p, k + 2 * p, noise_scene(80, 3));
+    wait_cycle(k + 20);
+    read_register(STORE, data);
+    if (data[17] !== 1'b1)
+      fail($sformatf("STORE in traffic before LCLK reset: read %h without high water", data));
+    wait_cycle(k + 50);
+    lrst_n = 0;
+    clear_plans();
+    #(6 * lclk_period);
+    lrst_n = 1;
+    answered = 0;
+    for (int i = 0; i < 8 && !answered; i++) begin
+      ahb_transfer(0, STORE, 0, 3'd2, i == 0, r);
+      check_outcome(r, $sformatf("STORE read %0d after LCLK reset", i));
+      if (!r.aborted && !r.error) begin
+        answered = 1;
+        if (r.data !== 32'h0)
+          fail($sformatf("first STORE read answered after LCLK reset: read %h, expected 0", r.data));
+      end
+    end
+    if (!answered)
+      fail("STORE: no read answered within 8 reads after LCLK reset");
+    ready_mode = READY_HIGH;
+    #(release_settle());
+    check_store(0, "STORE after LCLK reset");
+    check_quiet("high water after LCLK reset");
+  endtask
+
   // register map, masks, read-only registers and every error response
   task automatic idle_transfer(logic [1:0] trans);
     while (ahb_busy)
@@ -1523,7 +1658,7 @@
       ready_mode = READY_LOW;
       received_before = reports_received;
       send_reports(STORE_REPORTS);
-      check_register(STORE, STORE_REPORTS, "STORE full before the drops");
+      check_store(STORE_REPORTS, "STORE full before the drops");
       dropped = store_dropped;
       foreach (steps[i]) begin
         int target;
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -3,7 +3,7 @@
 cd "$(dirname "$0")/.."
 
 build=build/tb/verilator
-runs="workload peaks merge strobes queue store registers resets bridge truncation counters"
+runs="workload peaks merge strobes queue store high_water registers resets bridge truncation counters"
 period=8.037
 
 command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }
