Framing errors count from a port's first cell start after a core reset, from release 2.1

--- a/rtl/ingress_port.sv
+++ b/rtl/ingress_port.sv
@@ -150,6 +150,19 @@
     end
   end
 
+  // Framing errors count only once a cell has started since the core reset,
+  // so that the rest of a cell that the reset cut is not counted. The flag
+  // rises with first_q, in time for a cut at word 1 of that first cell.
+  logic framing_armed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      framing_armed <= 1'b0;
+    end else if (first_q) begin
+      framing_armed <= 1'b1;
+    end
+  end
+
   // Take the entry once, so a later rewrite of it leaves this cell alone
   always_ff @(posedge clk) begin
     if (lookup_done) begin
@@ -201,7 +214,7 @@
       count_hec_error     <= last_q & ~header_ok;
       count_label_miss    <= last_q & header_ok & ~entry_hit;
       count_crc_error     <= last_q & header_ok & entry_hit & ~crc_ok;
-      count_framing_error <= framing_q;
+      count_framing_error <= framing_q & framing_armed;
     end
   end
 
