Statistics counters stop at 0xFFFFFFFF in the reference model from release 1.1

--- a/tb/clos_im_model_pkg.sv
+++ b/tb/clos_im_model_pkg.sv
@@ -48,6 +48,7 @@
   localparam int        STORED_ERROR   = 2;
 
   localparam bit [31:0] LABEL_MASK     = 32'h8000_FFFF;
+  localparam longint    COUNTER_STOP   = 64'hFFFF_FFFF;
 
   function automatic int ingress_counter(int port, int index);
     return 5 * port + index;
@@ -265,15 +266,17 @@
     longint        previous_request_slot;
     link_job       jobs [LINKS][$];
 
-    // counters and delayed events
-    bit [31:0]   counter_value [COUNTERS];
-    bit [31:0]   counter_slack [COUNTERS];
+    // Counts run on past COUNTER_STOP and are clipped where they are read.
+    // A counter that stops holds the lesser of its count since the last
+    // write and the stop, so a clipped window holds exactly its values.
+    longint      counter_value [COUNTERS];
+    longint      counter_slack [COUNTERS];
     bit          counter_known [COUNTERS];
     bit          counter_either [COUNTERS];
-    bit [31:0]   counter_old [COUNTERS];
-    bit [31:0]   counter_old_slack [COUNTERS];
+    longint      counter_old [COUNTERS];
+    longint      counter_old_slack [COUNTERS];
     bit          counter_pending [COUNTERS];
-    bit [31:0]   counter_window [COUNTERS];
+    longint      counter_window [COUNTERS];
     longint      fixed_cycle [COUNTERS];
     int          fixed_count [COUNTERS];
     event_t      events [$];
@@ -350,13 +353,13 @@
       request_slot = -NEVER;
       previous_request_slot = -NEVER;
       for (int c = 0; c < COUNTERS; c++) begin
-        counter_value[c]     = 32'h0;
-        counter_slack[c]     = 32'h0;
+        counter_value[c]     = 0;
+        counter_slack[c]     = 0;
         counter_known[c]     = 1'b1;
         counter_either[c]    = 1'b0;
-        counter_old[c]       = 32'h0;
-        counter_old_slack[c] = 32'h0;
-        counter_window[c]    = 32'h0;
+        counter_old[c]       = 0;
+        counter_old_slack[c] = 0;
+        counter_window[c]    = 0;
         fixed_cycle[c]       = -NEVER;
         fixed_count[c]       = 0;
       end
@@ -967,8 +970,8 @@
           end
         end
       end else if (counter >= 0) begin
-        choice.value = other ? counter_old[counter] : counter_value[counter];
-        choice.slack = other ? counter_old_slack[counter] : counter_slack[counter];
+        choice = counter_choice(other ? counter_old[counter] : counter_value[counter],
+                                other ? counter_old_slack[counter] : counter_slack[counter]);
         if (!counter_known[counter]) begin
           choice.mask = 32'h0;
         end
@@ -976,6 +979,24 @@
       return choice;
     endfunction
 
+    // The lowest value can fall below 0 only while increments that a write
+    // met are still in flight
+    function read_choice_t counter_choice(longint lowest, longint slack);
+      read_choice_t choice;
+      longint       highest;
+      highest = lowest + slack;
+      lowest  = lowest < 0 ? 0 : lowest > COUNTER_STOP ? COUNTER_STOP : lowest;
+      highest = highest < lowest ? lowest : highest > COUNTER_STOP ? COUNTER_STOP : highest;
+      choice.value = 32'(lowest);
+      choice.slack = 32'(highest - lowest);
+      choice.mask  = 32'hFFFF_FFFF;
+      return choice;
+    endfunction
+
+    function bit [31:0] counter_reading(int counter);
+      return counter_choice(counter_value[counter], 0).value;
+    endfunction
+
     function bit either_value(bit [11:0] address);
       int counter;
       counter = decode_counter(address);
@@ -1025,18 +1046,19 @@
         entry_pending_value[port][index] = data & LABEL_MASK;
       end else if (counter >= 0) begin
         counter_pending[counter] = 1'b1;
-        counter_window[counter]  = 32'h0;
+        counter_window[counter]  = 0;
       end
     endfunction
 
     // A write takes effect at some edge of the access before reg_ack rises,
-    // so the counter may already hold increments that followed it. Those
-    // that the design counts after the reg_ack cycle raise the lowest value
-    // that a read accepts. Those that it may count before only widen the
-    // window. A write that a core reset met may have been made before the
-    // reset, which then cleared a label entry's valid bit and the counters,
-    // or again after the release. A counter then holds either its count
-    // since the release or the written value.
+    // so the counter may already hold increments that followed it. An
+    // increment at that edge is lost, since the write wins. Those that the
+    // design counts after the reg_ack cycle raise the lowest value that a
+    // read accepts. Those that it may count before only widen the window.
+    // A write that a core reset met may have been made before the reset,
+    // which then cleared a label entry's valid bit and the counters, or
+    // again after the release. A counter then holds either its count since
+    // the release or the written value.
     function void access_end(bit write, bit [11:0] address, bit [31:0] data);
       int counter;
       int port;
@@ -1066,8 +1088,8 @@
         counter_old[counter]       = counter_value[counter];
         counter_old_slack[counter] = counter_slack[counter];
         counter_either[counter]    = cut;
-        counter_value[counter]     = data - 32'(met);
-        counter_slack[counter]     = counter_window[counter] + 32'(met);
+        counter_value[counter]     = longint'(data) - met;
+        counter_slack[counter]     = counter_window[counter] + met;
         counter_known[counter]     = 1'b1;
       end
     endfunction
@@ -1107,8 +1129,8 @@
           met                        = met_by_write(counter);
           counter_old[counter]       = counter_value[counter];
           counter_old_slack[counter] = counter_slack[counter];
-          counter_value[counter]     = data - 32'(met);
-          counter_slack[counter]     = counter_window[counter] + 32'(met);
+          counter_value[counter]     = longint'(data) - met;
+          counter_slack[counter]     = counter_window[counter] + met;
           counter_either[counter]    = 1'b1;
         end else begin
           counter_known[counter]  = 1'b0;
--- a/tb/clos_im_tb.sv
+++ b/tb/clos_im_tb.sv
@@ -184,13 +184,13 @@
   task automatic finish_run();
     for (int p = 0; p < PORTS; p++) begin
       $display("port %0d  accepted %0d  hec %0d  label %0d  crc %0d  framing %0d", p,
-               model.counter_value[ingress_counter(p, ACCEPTED)], model.counter_value[ingress_counter(p, HEC_ERROR)],
-               model.counter_value[ingress_counter(p, LABEL_MISS)], model.counter_value[ingress_counter(p, CRC_ERROR)],
-               model.counter_value[ingress_counter(p, FRAMING_ERROR)]);
+               model.counter_reading(ingress_counter(p, ACCEPTED)), model.counter_reading(ingress_counter(p, HEC_ERROR)),
+               model.counter_reading(ingress_counter(p, LABEL_MISS)), model.counter_reading(ingress_counter(p, CRC_ERROR)),
+               model.counter_reading(ingress_counter(p, FRAMING_ERROR)));
     end
     for (int k = 0; k < LINKS; k++) begin
-      $display("link %0d  sent %0d  no cell %0d  stored %0d", k, model.counter_value[link_counter(k, SENT)],
-               model.counter_value[link_counter(k, NO_CELL)], model.counter_value[link_counter(k, STORED_ERROR)]);
+      $display("link %0d  sent %0d  no cell %0d  stored %0d", k, model.counter_reading(link_counter(k, SENT)),
+               model.counter_reading(link_counter(k, NO_CELL)), model.counter_reading(link_counter(k, STORED_ERROR)));
     end
     $display("ports ready %0d cycles after the core reset pin rose", ready_delay);
     $display("register accesses %0d, longest %0d register cycles, %0d presented back to back",
@@ -2608,7 +2608,7 @@
     end
     check_counters();
 
-    note("presets that wrap");
+    note("presets that run into the stop at ffffffff");
 
     // accepted at every port, one error count of each port, sent on every link
     preset = '{0, 5, 10, 15, 4, 6, 12, 18, 20, 23, 26, 29};
