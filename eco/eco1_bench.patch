Counters stop at 0xFFFFFFFF in the reference model, and test=counters also runs the stop checks of release 1.1 (test=counter_stop alone)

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
@@ -2695,6 +2695,342 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: counter_stop
+  // --------------------------------------------------------------------------
+
+  localparam int EVENT_LEAD  = SENT_DELAY + 3;
+  localparam int WRITE_LEAD  = 8;
+  localparam int SWEEP_EARLY = 3;
+  localparam int SWEEP_LATE  = 3;
+  localparam int STRAY_EARLY = 6;
+  localparam int STRAY_LATE  = 6;
+  localparam int FAULT_WORD  = 7;
+  localparam int FAULT_BIT   = 9;
+  localparam int EMPTY_QUEUE = 15;
+
+  // Port or link of a counter, and its index there
+  function automatic bit link_side(int counter);
+    return counter >= link_counter(0, SENT);
+  endfunction
+
+  function automatic int counter_group(int counter);
+    return link_side(counter) ? (counter - link_counter(0, SENT)) / 3 : counter / 5;
+  endfunction
+
+  function automatic int counter_item(int counter);
+    return link_side(counter) ? (counter - link_counter(0, SENT)) % 3 : counter % 5;
+  endfunction
+
+  function automatic string counter_name(int counter);
+    string ingress_names [5];
+    string link_names [3];
+    ingress_names = '{"cells accepted", "HEC errors", "label misses", "CRC-32 errors", "framing errors"};
+    link_names    = '{"cells sent", "grants that found no cell", "stored-check failures"};
+    return $sformatf("%s %0d %s (%03h)", link_side(counter) ? "link" : "port", counter_group(counter),
+                     link_side(counter) ? link_names[counter_item(counter)] : ingress_names[counter_item(counter)],
+                     counter_address(counter));
+  endfunction
+
+  // A link event needs a queued cell of its own in an otherwise empty
+  // buffer, so that the grant takes that cell, and a stored-check failure
+  // also needs a flipped bit in it
+  task automatic prepare_event(int counter);
+    int          link;
+    model_cell   record;
+    bit [31:0]   value;
+    int unsigned flips;
+
+    if (model.cells_held() > 0) begin
+      drain();
+    end
+    if (!link_side(counter) || counter_item(counter) == NO_CELL) begin
+      return;
+    end
+    link = counter_group(counter);
+    stim.push_cell(link, 12'h0);
+    wait_quiet();
+    if (counter_item(counter) != STORED_ERROR) begin
+      return;
+    end
+
+    record = model.last_queued[link];
+    value  = record.stored[FAULT_WORD];
+    flips  = sram_fault_pkg::flips_done;
+    sram_fault_pkg::flip_match = value;
+    sram_fault_pkg::flip_bit   = FAULT_BIT;
+    sram_fault_pkg::flip_armed = 1'b1;
+    wait_cycles(4);
+    if (sram_fault_pkg::flips_done != flips + 1) begin
+      error($sformatf("stored word %08h not found in any bank", value));
+      sram_fault_pkg::flip_armed = 1'b0;
+    end else if (!model.flip_stored(value, FAULT_BIT)) begin
+      error($sformatf("stored word %08h not found in the model", value));
+    end
+  endtask
+
+  // One event of counter, which the model counts in cycle at. A stray word
+  // may be counted up to two cycles earlier, and so may a grant that finds
+  // no cell.
+  function automatic void place_event(int counter, longint at);
+    int group;
+    group = counter_group(counter);
+    if (link_side(counter)) begin
+      if (counter_item(counter) == NO_CELL) begin
+        plan_grant(at - MISS_DELAY, group, EMPTY_QUEUE);
+      end else begin
+        plan_grant(at - SENT_DELAY, group, standard_queue(group, 0));
+      end
+      return;
+    end
+
+    if (counter_item(counter) == FRAMING_ERROR) begin
+      source_hold[group] = at - FRAMING_DELAY;
+      stim.push_stray(group, 1);
+      return;
+    end
+    source_hold[group] = at - ENQUEUE_DELAY - (WORDS - 1);
+    case (counter_item(counter))
+      ACCEPTED   : stim.push_cell(group, 12'h0);
+      HEC_ERROR  : stim.push_cell(group, 12'h0, BAD_HEC);
+      LABEL_MISS : stim.push_cell(group, 12'(LABEL_ENTRIES));
+      default    : stim.push_cell(group, 12'h0, BAD_CRC);
+    endcase
+  endfunction
+
+  // Word 15 of the cell, or the first word of the cell sent, shows where
+  // the event was placed
+  function automatic bit event_placed(int counter, longint at);
+    if (link_side(counter)) begin
+      return counter_item(counter) == NO_CELL ||
+             link_last_sop[counter_group(counter)] == at - SENT_DELAY + FIRST_WORD;
+    end
+    return counter_item(counter) == FRAMING_ERROR || last_word15[counter_group(counter)] == at - ENQUEUE_DELAY;
+  endfunction
+
+  task automatic cause_events(int counter, int count);
+    longint at;
+    for (int n = 0; n < count; n++) begin
+      prepare_event(counter);
+      at = cycle + EVENT_LEAD;
+      place_event(counter, at);
+      wait_quiet();
+      if (!event_placed(counter, at)) begin
+        error($sformatf("%s: event not placed in cycle %0d", counter_name(counter), at));
+      end
+    end
+  endtask
+
+  // Waits until the driver is idle and books the register tick WRITE_LEAD
+  // ticks ahead whose count modulo 4 is phase. Returns the core cycle in
+  // which reg_req will rise, early enough for a cell or a grant to be
+  // placed around it, and how far into that cycle it rises.
+  task automatic book_write(int phase, output longint start, output realtime into);
+    realtime ahead;
+    wait (reg_idle && reg_requests.size() == 0);
+    do begin
+      @(reg_tick);
+    end while ((reg_cycle + WRITE_LEAD) % 4 != phase);
+    ahead = reg_tick_at + WRITE_LEAD * REG_PERIOD - core_tick_at;
+    start = cycle + longint'($floor(ahead / core_tick_step));
+    into  = ahead - (start - cycle) * core_tick_step;
+  endtask
+
+  // Presents the booked write and returns the core cycles from reg_req to
+  // reg_ack
+  task automatic present_booked(bit [11:0] address, bit [31:0] data, longint start, output int span);
+    repeat (WRITE_LEAD - 1) @(reg_tick);
+    #(SETTLE);
+    reg_start(1'b1, address, data);
+    reg_wait();
+    span = int'(cycle - start);
+  endtask
+
+  // The register phase whose ticks fall nearest the middle of a core cycle
+  function automatic int middle_phase();
+    realtime ahead;
+    realtime away;
+    realtime best;
+    int      phase;
+    best  = core_tick_step;
+    phase = 0;
+    for (int j = 1; j <= 4; j++) begin
+      ahead = reg_tick_at + j * REG_PERIOD - core_tick_at;
+      away  = ahead - core_tick_step * $floor(ahead / core_tick_step) - core_tick_step / 2;
+      away  = away < 0 ? -away : away;
+      if (away < best) begin
+        best  = away;
+        phase = int'((reg_cycle + j) % 4);
+      end
+    end
+    return phase;
+  endfunction
+
+  task automatic stop_and_restart(int counter);
+    bit [11:0] address;
+    bit [31:0] value;
+
+    address = counter_address(counter);
+    reg_write(address, 32'hFFFF_FFFE);
+    cause_events(counter, 2);
+    reg_read(address, value);
+    if (value != 32'hFFFF_FFFF) begin
+      error($sformatf("%s: written fffffffe, read %08h after two events, expected ffffffff",
+                      counter_name(counter), value));
+      failed_cases.push_back($sformatf("counter stop: %s read %08h", counter_name(counter), value));
+    end
+
+    reg_write(address, 32'h0);
+    cause_events(counter, 1);
+    reg_read(address, value);
+    if (value != 32'h1) begin
+      error($sformatf("%s: written 0 while stopped, read %08h after one event, expected 00000001",
+                      counter_name(counter), value));
+      failed_cases.push_back($sformatf("counter restart: %s read %08h", counter_name(counter), value));
+    end
+  endtask
+
+  // The event moves across the write in core-cycle steps, from before
+  // reg_req rises to after reg_ack, so one step puts it in the cycle in
+  // which the write takes effect. Every read must give the written value
+  // or one more. The written values alternate between two far apart and
+  // clear of the stop, so a write lost to the event reads as neither.
+  //
+  // Ticks of one register phase drift slowly against the core clock, since
+  // four register cycles are not exactly 15 core cycles in the simulator's
+  // time steps. A tick that crossed a core tick would move the cycle that
+  // the offsets count from, and the event could step over the write, so a
+  // sweep keeps to the phase nearest the middle of a core cycle and fails
+  // if that phase moves by a quarter cycle. Where the drift moves the write
+  // itself by a cycle, it moves it the way the sweep runs, so the event
+  // cannot pass it.
+  task automatic sweep_across_write(int counter);
+    bit [11:0] address;
+    bit [31:0] data;
+    bit [31:0] value;
+    longint    start;
+    realtime   into;
+    realtime   first_into;
+    int        span;
+    int        taken;
+    int        phase;
+    int        steps;
+    int        offset;
+    bit        rising;
+    int        last_lost;
+    int        first_counted;
+
+    address       = counter_address(counter);
+    phase         = middle_phase();
+    rising        = 4 * REG_PERIOD > 15 * core_tick_step;
+    last_lost     = -SWEEP_EARLY - 1;
+    first_counted = 1 << 30;
+    book_write(phase, start, first_into);
+    present_booked(address, 32'h0, start, span);
+    steps = span + SWEEP_EARLY + SWEEP_LATE + 1;
+
+    for (int step = 0; step < steps; step++) begin
+      offset = rising ? step - SWEEP_EARLY : span + SWEEP_LATE - step;
+      data   = step % 2 ? 32'h8000_0000 : 32'h4000_0000;
+      prepare_event(counter);
+      book_write(phase, start, into);
+      if (into - first_into > core_tick_step / 4 || first_into - into > core_tick_step / 4) begin
+        error($sformatf("%s: register phase moved %0.3f ns in the sweep, which may have passed the write",
+                        counter_name(counter), into - first_into));
+      end
+      place_event(counter, start + offset);
+      present_booked(address, data, start, taken);
+      wait_quiet();
+      if (!event_placed(counter, start + offset)) begin
+        error($sformatf("%s: event not placed in cycle %0d", counter_name(counter), start + offset));
+      end
+
+      reg_read(address, value);
+      if (value == data) begin
+        if (offset > last_lost) begin
+          last_lost = offset;
+        end
+      end else if (value == data + 1) begin
+        if (offset < first_counted) begin
+          first_counted = offset;
+        end
+      end else begin
+        error($sformatf("%s: written %08h with its event %0d cycles after reg_req, read %08h",
+                        counter_name(counter), data, offset, value));
+        failed_cases.push_back($sformatf("counter write against its event: %s, event at %0d, read %08h",
+                                         counter_name(counter), offset, value));
+      end
+    end
+
+    if (last_lost < -SWEEP_EARLY || first_counted > span + SWEEP_LATE) begin
+      error($sformatf("%s: the event sweep did not cross the write", counter_name(counter)));
+    end
+    note($sformatf("%s: %0d steps, event lost up to %0d cycles after reg_req, counted from %0d, reg_ack after %0d",
+                   counter_name(counter), steps, last_lost, first_counted, span));
+  endtask
+
+  // Stray words are counted in every cycle of a stream that outlasts the
+  // longest access, so one of them meets the write whichever edge it takes
+  // effect at. The read gives the written value plus the strays counted
+  // after it.
+  task automatic framing_across_write(int port);
+    int        counter;
+    bit [31:0] data;
+    bit [31:0] value;
+    longint    start;
+    realtime   into;
+    int        span;
+    int        strays;
+
+    counter = ingress_counter(port, FRAMING_ERROR);
+    strays  = STRAY_EARLY + 4 * REG_LATENCY + STRAY_LATE;
+    for (int phase = 0; phase < 4; phase++) begin
+      data = 32'h1000_0000 * (phase + 1);
+      book_write(phase, start, into);
+      source_hold[port] = start - STRAY_EARLY - FRAMING_DELAY;
+      stim.push_stray(port, strays);
+      present_booked(counter_address(counter), data, start, span);
+      wait_quiet();
+      reg_read(counter_address(counter), value);
+      if (value - data < 1 || value - data > strays) begin
+        error($sformatf("%s: written %08h across %0d stray words, read %08h", counter_name(counter), data,
+                        strays, value));
+        failed_cases.push_back($sformatf("counter write against its events: %s, phase %0d, read %08h",
+                                         counter_name(counter), phase, value));
+      end else begin
+        note($sformatf("%s: %0d of %0d strays counted after the write, phase %0d, reg_ack after %0d",
+                       counter_name(counter), value - data, strays, phase, span));
+      end
+    end
+  endtask
+
+  // Each counter is stopped, started again by a write of 0, then written
+  // in the same cycle as one of its own events. The same-cycle case comes
+  // about as follows.
+  //
+  //   counters                                   same-cycle case
+  //   ports: accepted, HEC, label miss, CRC-32   word 15 of one cell swept
+  //   ports: framing errors                      a stray word in every cycle
+  //   links: sent, stored-check failure          the grant of a queued cell swept
+  //   links: grant that found no cell            a grant of an empty queue swept
+  task automatic run_counter_stop();
+    standard_labels(1);
+
+    for (int c = 0; c < COUNTERS; c++) begin
+      if (counter_item(c) == 0) begin
+        note($sformatf("counters of %s %0d", link_side(c) ? "link" : "port", counter_group(c)));
+      end
+      stop_and_restart(c);
+      if (!link_side(c) && counter_item(c) == FRAMING_ERROR) begin
+        framing_across_write(counter_group(c));
+      end else begin
+        sweep_across_write(c);
+      end
+    end
+    drain();
+    check_counters();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run: random
   // --------------------------------------------------------------------------
 
@@ -2865,7 +3201,11 @@
       "core_reset"    : run_core_reset();
       "reg_reset"     : run_reg_reset();
       "collisions"    : run_collisions();
-      "counters"      : run_counters();
+      "counters"      : begin
+        run_counters();
+        run_counter_stop();
+      end
+      "counter_stop"  : run_counter_stop();
       "random"        : run_random();
       default         : error($sformatf("no run named %s", test_name));
     endcase
