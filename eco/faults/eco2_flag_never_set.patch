deliberate test bug: the framing flag never sets, so no word without sop between cells is counted
--- a/build/eco2/src/rtl/ingress_port.sv
+++ b/build/eco2/src/rtl/ingress_port.sv
@@ -159,7 +159,7 @@
     if (!rst_n) begin
       framing_armed <= 1'b0;
     end else if (first_q) begin
-      framing_armed <= 1'b1;
+      framing_armed <= 1'b0;
     end
   end
 
