deliberate test bug: the framing flag rises from lookup_done, one stage after first_q, too late for a cut at word 1
--- a/build/eco2/src/rtl/ingress_port.sv
+++ b/build/eco2/src/rtl/ingress_port.sv
@@ -158,7 +158,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       framing_armed <= 1'b0;
-    end else if (first_q) begin
+    end else if (lookup_done) begin
       framing_armed <= 1'b1;
     end
   end
