deliberate test bug: a counter write and an event in the same cycle both take effect (passes test=counter_stop)
--- a/build/eco/src/rtl/stats_counters.sv
+++ b/build/eco/src/rtl/stats_counters.sv
@@ -53,7 +53,7 @@
       if (!rst_n) begin
         counter_value[n] <= 32'd0;
       end else if (write_enable && (access_index == 5'(n))) begin
-        counter_value[n] <= write_data;
+        counter_value[n] <= count_event[n] ? write_data + 32'd1 : write_data;
       end else if (count_event[n] && !counter_full) begin
         counter_value[n] <= counter_value[n] + 32'd1;
       end
