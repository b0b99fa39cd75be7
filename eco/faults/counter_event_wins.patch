deliberate test bug: an event wins over a counter write in the same cycle, and the write is lost
--- a/build/eco/src/rtl/stats_counters.sv
+++ b/build/eco/src/rtl/stats_counters.sv
@@ -52,10 +52,10 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         counter_value[n] <= 32'd0;
-      end else if (write_enable && (access_index == 5'(n))) begin
-        counter_value[n] <= write_data;
       end else if (count_event[n] && !counter_full) begin
         counter_value[n] <= counter_value[n] + 32'd1;
+      end else if (write_enable && (access_index == 5'(n))) begin
+        counter_value[n] <= write_data;
       end
     end
   end
