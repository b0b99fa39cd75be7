Statistics counters stop at 0xFFFFFFFF from release 1.1

--- a/rtl/stats_counters.sv
+++ b/rtl/stats_counters.sv
@@ -41,14 +41,20 @@
   // Counters
   // --------------------------------------------------------------------------
 
-  // A register write in the same cycle as an event wins and the event is lost
+  // A register write in the same cycle as an event wins and the event is lost.
+  // A counter stops at its largest value, so that a wrapped count can never
+  // read as a small one, and counts again after a write.
   for (genvar n = 0; n < COUNTERS; n++) begin : counter
+    logic counter_full;
+
+    assign counter_full = &counter_value[n];
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         counter_value[n] <= 32'd0;
       end else if (write_enable && (access_index == 5'(n))) begin
         counter_value[n] <= write_data;
-      end else if (count_event[n]) begin
+      end else if (count_event[n] && !counter_full) begin
         counter_value[n] <= counter_value[n] + 32'd1;
       end
     end
