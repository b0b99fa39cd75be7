deliberate test bug: the statistics counters wrap past 0xFFFFFFFF again, as in release 1.0
--- a/build/eco/src/rtl/stats_counters.sv
+++ b/build/eco/src/rtl/stats_counters.sv
@@ -54,7 +54,7 @@
         counter_value[n] <= 32'd0;
       end else if (write_enable && (access_index == 5'(n))) begin
         counter_value[n] <= write_data;
-      end else if (count_event[n] && !counter_full) begin
+      end else if (count_event[n]) begin
         counter_value[n] <= counter_value[n] + 32'd1;
       end
     end
