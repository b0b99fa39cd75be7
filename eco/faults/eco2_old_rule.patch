deliberate test bug: every word without sop between cells counts as a framing error again, as in releases 1.0 to 2.0
--- a/build/eco2/src/rtl/ingress_port.sv
+++ b/build/eco2/src/rtl/ingress_port.sv
@@ -214,7 +214,7 @@
       count_hec_error     <= last_q & ~header_ok;
       count_label_miss    <= last_q & header_ok & ~entry_hit;
       count_crc_error     <= last_q & header_ok & entry_hit & ~crc_ok;
-      count_framing_error <= framing_q & framing_armed;
+      count_framing_error <= framing_q;
     end
   end
 
