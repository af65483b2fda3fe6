--- a/rtl/top/drd_report_store.sv
+++ b/rtl/top/drd_report_store.sv
@@ -165,7 +165,7 @@
       dropped_q <= '0;
       overflow_q <= 1'b0;
     end else begin
-      if (drop) begin
+      if (drop && !(&dropped_q)) begin
         dropped_q <= dropped_q + 1'b1;
       end
       overflow_q <= drop | (overflow_q & ~overflow_clear);
--- a/rtl/top/drd_window_control.sv
+++ b/rtl/top/drd_window_control.sv
@@ -177,7 +177,7 @@
     end
   end
 
-  // counters
+  // counters, held at their maximum
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       completed_q <= '0;
@@ -186,19 +186,19 @@
       list_lost_q <= '0;
       queue_full_count_q <= '0;
     end else begin
-      if (drain_end) begin
+      if (drain_end && !(&completed_q)) begin
         completed_q <= completed_q + 1'b1;
       end
-      if (drop) begin
+      if (drop && !(&dropped_q)) begin
         dropped_q <= dropped_q + 1'b1;
       end
-      if (strobe_error) begin
+      if (strobe_error && !(&strobe_errors_q)) begin
         strobe_errors_q <= strobe_errors_q + 1'b1;
       end
-      if (list_drop_q) begin
+      if (list_drop_q && !(&list_lost_q)) begin
         list_lost_q <= list_lost_q + 1'b1;
       end
-      if (queue_full_q) begin
+      if (queue_full_q && !(&queue_full_count_q)) begin
         queue_full_count_q <= queue_full_count_q + 1'b1;
       end
     end
