diff -ruN a/rtl/top/drd_bridge_lclk.sv b/rtl/top/drd_bridge_lclk.sv
--- a/rtl/top/drd_bridge_lclk.sv
+++ b/rtl/top/drd_bridge_lclk.sv
@@ -7,7 +7,7 @@
 
   input  logic       write,
   input  logic [8:2] address,
-  input  logic       overflow_clear_bit,
+  input  logic       store_clear_bit,
 
   output logic       bank_access,
   output logic       bank_gate_enable,
@@ -51,7 +51,9 @@
     end
   end
 
-  assign store_clear_start = start & write & (address == STORE_WORD) & overflow_clear_bit;
+  // a clear of STORE's overflow or high-water flag opens the store's gate
+  // for the edge that clears it
+  assign store_clear_start = start & write & (address == STORE_WORD) & store_clear_bit;
 
   assign acknowledge = acknowledge_q;
   assign bank_access = access_q;
diff -ruN a/rtl/top/drd_register_bank.sv b/rtl/top/drd_register_bank.sv
--- a/rtl/top/drd_register_bank.sv
+++ b/rtl/top/drd_register_bank.sv
@@ -18,6 +18,7 @@
   output logic [3:0][7:0]  preset_value,
   output logic [3:0]       preset_override,
   output logic             store_overflow_clear,
+  output logic             store_high_water_clear,
 
   input  logic [3:0]       status_open,
   input  logic [3:0]       status_draining,
@@ -29,6 +30,7 @@
   input  logic [3:0][15:0] queue_full_count,
   input  logic [8:0]       store_level,
   input  logic             store_overflow,
+  input  logic             store_high_water,
   input  logic [15:0]      store_dropped
 );
 
@@ -171,6 +173,7 @@
   end
 
   assign store_overflow_clear = global_write & (global_offset == STORE) & write_data[16];
+  assign store_high_water_clear = global_write & (global_offset == STORE) & write_data[17];
 
   // read data
   always_comb begin
@@ -182,6 +185,7 @@
         STORE: begin
           read_value[8:0] = store_level;
           read_value[16] = store_overflow;
+          read_value[17] = store_high_water;
         end
         STORE_DROPPED: read_value[15:0] = store_dropped;
         ID: read_value = ID_VALUE;
diff -ruN a/rtl/top/drd_report_store.sv b/rtl/top/drd_report_store.sv
--- a/rtl/top/drd_report_store.sv
+++ b/rtl/top/drd_report_store.sv
@@ -14,8 +14,10 @@
   input  logic                   rpt_ready,
 
   input  logic                   overflow_clear,
+  input  logic                   high_water_clear,
   output logic [8:0]             level,
   output logic                   overflow,
+  output logic                   high_water,
   output logic [15:0]            dropped,
   output logic                   occupied
 );
@@ -36,6 +38,8 @@
   logic [CREDIT_BITS-1:0] credit_q;
   logic [15:0]            dropped_q;
   logic                   overflow_q;
+  logic                   high_water_q;
+  logic                   level_high;
 
   logic                   low_enable_q;
   logic                   low_write_q;
@@ -172,6 +176,19 @@
     end
   end
 
+  // high water: set in every cycle at 192 reports or more, so a clear in
+  // such a cycle has no effect. The store is occupied then, so its gate
+  // passes every edge; a clear opens the gate for its own edge
+  assign level_high = level_q >= 9'd192;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      high_water_q <= 1'b0;
+    end else begin
+      high_water_q <= level_high | (high_water_q & ~high_water_clear);
+    end
+  end
+
   // macro input registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -301,6 +318,8 @@
   assign rpt_last = rpt_last_q;
   assign level = level_q;
   assign overflow = overflow_q;
+  // a read in the first cycle at 192 sees the flag that the next edge sets
+  assign high_water = high_water_q | level_high;
   assign dropped = dropped_q;
   assign occupied = level_q != '0;
 
diff -ruN a/rtl/top/drd_top.sv b/rtl/top/drd_top.sv
--- a/rtl/top/drd_top.sv
+++ b/rtl/top/drd_top.sv
@@ -109,6 +109,8 @@
   logic                          store_overflow_clear;
   logic [8:0]                    store_level;
   logic                          store_overflow;
+  logic                          store_high_water_clear;
+  logic                          store_high_water;
   logic [15:0]                   store_dropped;
   logic                          store_occupied;
 
@@ -345,8 +347,10 @@
     .rpt_last(rpt_last),
     .rpt_ready(rpt_ready),
     .overflow_clear(store_overflow_clear),
+    .high_water_clear(store_high_water_clear),
     .level(store_level),
     .overflow(store_overflow),
+    .high_water(store_high_water),
     .dropped(store_dropped),
     .occupied(store_occupied)
   );
@@ -381,7 +385,7 @@
     .acknowledge(bridge_acknowledge),
     .write(bridge_write),
     .address(bridge_address),
-    .overflow_clear_bit(bridge_write_data[16]),
+    .store_clear_bit(bridge_write_data[16] | bridge_write_data[17]),
     .bank_access(bank_access),
     .bank_gate_enable(bank_gate_enable),
     .store_clear_start(store_clear_start)
@@ -403,6 +407,7 @@
     .preset_value(preset_value),
     .preset_override(preset_override),
     .store_overflow_clear(store_overflow_clear),
+    .store_high_water_clear(store_high_water_clear),
     .status_open(status_open),
     .status_draining(status_draining),
     .preset_pin(phase_preset),
@@ -413,6 +418,7 @@
     .queue_full_count(queue_full_count),
     .store_level(store_level),
     .store_overflow(store_overflow),
+    .store_high_water(store_high_water),
     .store_dropped(store_dropped)
   );
 
