The reference model counts framing errors by the rule of release 2.1, and test=framing adds the cases of the framing flags after core resets and the exit from test mode (test=framing_flags alone)

--- a/tb/clos_im_model_pkg.sv
+++ b/tb/clos_im_model_pkg.sv
@@ -240,6 +240,7 @@
     longint      gap_cycle [PORTS];
     int unsigned cell_serial;
     model_cell   last_queued [PORTS];
+    bit          framing_armed [PORTS];
 
     // label tables
     bit [31:0]   entry_value [PORTS][LABEL_ENTRIES];
@@ -327,13 +328,14 @@
 
     function void core_reset();
       for (int p = 0; p < PORTS; p++) begin
-        in_cell[p]     = 1'b0;
-        current[p]     = null;
-        occupied[p]    = 0;
-        has_free[p]    = 1'b0;
-        free_since[p]  = NEVER;
-        gap_cycle[p]   = -1;
-        last_queued[p] = null;
+        in_cell[p]       = 1'b0;
+        current[p]       = null;
+        occupied[p]      = 0;
+        has_free[p]      = 1'b0;
+        free_since[p]    = NEVER;
+        gap_cycle[p]     = -1;
+        last_queued[p]   = null;
+        framing_armed[p] = 1'b0;
         for (int q = 0; q < QUEUES; q++) begin
           fifo[p][q].delete();
         end
@@ -390,6 +392,18 @@
       return !in_reset && now >= release_cycle;
     endfunction
 
+    // A scan shift leaves every register at any value. The core reset that
+    // ends test mode clears the valid bits and the counters, and the other
+    // fields of a label entry are unknown until it is written again.
+    function void scan_shifted();
+      for (int p = 0; p < PORTS; p++) begin
+        for (int i = 0; i < LABEL_ENTRIES; i++) begin
+          entry_known[p][i]  = 1'b0;
+          entry_either[p][i] = 1'b0;
+        end
+      end
+    endfunction
+
     // ------------------------------------------------------------------------
     // One core cycle
     // ------------------------------------------------------------------------
@@ -467,6 +481,7 @@
       model_cell record;
 
       if (sop) begin
+        framing_armed[port] = 1'b1;
         if (in_cell[port]) begin
           schedule(n + FRAMING_DELAY, port, ingress_counter(port, FRAMING_ERROR), FRAMING_DELAY - 1);
         end else begin
@@ -484,8 +499,13 @@
         return;
       end
 
+      // Release 2.1 counts a word without sop between cells only once the
+      // port has taken a cell start since the core reset. Releases 1.0 to
+      // 2.0 counted every such word.
       if (!in_cell[port]) begin
-        schedule(n + FRAMING_DELAY, port, ingress_counter(port, FRAMING_ERROR), FRAMING_DELAY - 1);
+        if (framing_armed[port]) begin
+          schedule(n + FRAMING_DELAY, port, ingress_counter(port, FRAMING_ERROR), FRAMING_DELAY - 1);
+        end
         return;
       end
 
--- a/tb/clos_im_tb.sv
+++ b/tb/clos_im_tb.sv
@@ -1569,6 +1569,280 @@
     drain();
     check_counters(0, link_counter(0, SENT) - 1);
     fill_buffers(least);
+
+    framing_flag_cases();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Framing counts after a core reset
+  // --------------------------------------------------------------------------
+
+  localparam int SCAN_SHIFT = 200;
+
+  // Reads the framing counter of every port, which the model checks, and
+  // compares it with the count that the case gives
+  task automatic expect_framing(string title, int expected [PORTS]);
+    bit [31:0] value;
+    bit        failed;
+
+    wait_quiet();
+    failed = 1'b0;
+    for (int p = 0; p < PORTS; p++) begin
+      reg_read(counter_address(ingress_counter(p, FRAMING_ERROR)), value);
+      if (value != 32'(expected[p])) begin
+        error($sformatf("%s: port %0d counts %0d framing errors, expected %0d", title, p, value, expected[p]));
+        failed = 1'b1;
+      end
+    end
+    if (failed) begin
+      failed_cases.push_back(title);
+    end
+  endtask
+
+  // Words queued for a port in the cycle that drops rst_core_n may be taken
+  // off the queue while the reset falls, so they are queued a cycle later.
+  task automatic enter_core_reset();
+    core_reset_level = 1'b0;
+    wait_cycles(1);
+  endtask
+
+  task automatic leave_core_reset(int hold);
+    int delay;
+    wait_cycles(hold);
+    release_core(delay);
+  endtask
+
+  // Word 0 of a cell, then a whole cell whose sop cuts it at word 1
+  function automatic void push_cut_at_word_one(int port);
+    bit [31:0] words [WORDS];
+    stim.make_cell(port, 12'h0, 8'h41, GOOD, words);
+    stim.push_words(port, words, 1);
+    stim.push_cell(port, 12'h1);
+  endfunction
+
+  // Each port starts a cell four cycles after the one before, so the reset
+  // finds port p at word 14 - 4p, and the rest arrives without sop
+  task automatic reset_in_mid_cell();
+    longint start;
+
+    note("core reset in mid-cell, each port at another word");
+
+    // empty buffers, every flag set
+    enter_core_reset();
+    leave_core_reset(2);
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_cell(p, 12'h0);
+    end
+    wait_quiet();
+
+    // cells four cycles apart
+    start = cycle + 4;
+    for (int p = 0; p < PORTS; p++) begin
+      source_hold[p] = start + 4 * p;
+      stim.push_cell(p, 12'h1);
+    end
+    wait_until(start + 13);
+
+    // reset, the rest of each cell left queued
+    for (int p = 0; p < PORTS; p++) begin
+      if (!model.in_cell[p]) begin
+        error($sformatf("port %0d holds no cell when the core reset falls", p));
+      end
+    end
+    enter_core_reset();
+    for (int p = 0; p < PORTS; p++) begin
+      if (stim.source[p].size() == 0) begin
+        error($sformatf("port %0d has no words left of the cell that the core reset cut", p));
+      end
+    end
+    leave_core_reset(3);
+    expect_framing("rest of a cell cut by a core reset", '{0, 0, 0, 0});
+  endtask
+
+  task automatic strays_around_first_start();
+    int expected [PORTS];
+
+    note("strays before and after the first cell start after a core reset");
+    enter_core_reset();
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_stray(p, 2 + p);
+      stim.push_cell(p, 12'h2);
+      stim.push_stray(p, 1 + 2 * p);
+      expected[p] = 1 + 2 * p;
+    end
+    leave_core_reset(2);
+    expect_framing("strays before and after the first cell start", expected);
+  endtask
+
+  // The first word after the release starts a cell and the next cuts it.
+  // The second pass sends strays ahead of it and the third an idle gap.
+  task automatic cut_after_each_reset();
+    int expected [PORTS];
+
+    note("a cut at word 1 of the first cell after each of three core resets");
+    for (int pass = 0; pass < 3; pass++) begin
+      enter_core_reset();
+      for (int p = 0; p < PORTS; p++) begin
+        expected[p] = 1;
+        if (pass == 1) begin
+          stim.push_stray(p, 2);
+        end
+        if (pass < 2) begin
+          push_cut_at_word_one(p);
+          stim.push_stray(p, 1 + p);
+          expected[p] += 1 + p;
+        end
+      end
+      leave_core_reset(1 + pass);
+      if (pass == 2) begin
+        for (int p = 0; p < PORTS; p++) begin
+          stim.push_idle(p, 3 + 2 * p);
+          push_cut_at_word_one(p);
+        end
+      end
+      expect_framing($sformatf("cut at word 1 of the first cell after a core reset, pass %0d", pass), expected);
+    end
+  endtask
+
+  // Three cells' worth of words and more, past any allowance of one cell
+  task automatic sop_held_low();
+    note("sop held low after a core reset, then a cell");
+    enter_core_reset();
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_stray(p, 48 + 5 * p);
+    end
+    leave_core_reset(2);
+    expect_framing("sop held low after a core reset", '{0, 0, 0, 0});
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_cell(p, 12'h3);
+      stim.push_stray(p, 2);
+    end
+    expect_framing("strays after the first cell that followed sop held low", '{2, 2, 2, 2});
+  endtask
+
+  // One core reset for each set of started ports
+  task automatic independent_flags();
+    bit [3:0] started [6];
+    int       expected [PORTS];
+
+    started = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110, 4'b1011};
+    foreach (started[s]) begin
+      note($sformatf("core reset, then a cell at ports %b only and strays at every port", started[s]));
+      enter_core_reset();
+      for (int p = 0; p < PORTS; p++) begin
+        if (started[s][p]) begin
+          stim.push_cell(p, 12'(p));
+        end
+        stim.push_stray(p, 2 + p);
+        expected[p] = started[s][p] ? 2 + p : 0;
+      end
+      leave_core_reset(1 + s % 3);
+      expect_framing($sformatf("flags of the ports independent, ports %b started", started[s]), expected);
+    end
+  endtask
+
+  // Strays flow through four short resets, some taken between them, and
+  // none may count until the next cell
+  task automatic resets_in_a_row();
+    note("core resets in a row while strays flow");
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_cell(p, 12'h0);
+    end
+    wait_quiet();
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_stray(p, 60);
+    end
+    wait_cycles(3);
+    for (int r = 0; r < 4; r++) begin
+      core_reset_level = 1'b0;
+      wait_cycles(1 + r % 2);
+      core_reset_level = 1'b1;
+      wait_cycles(2 + 3 * r);
+    end
+    expect_framing("strays through core resets in a row", '{0, 0, 0, 0});
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_cell(p, 12'h1);
+      stim.push_stray(p, 1 + p);
+    end
+    expect_framing("strays after the first cell that followed resets in a row", '{1, 2, 3, 4});
+  endtask
+
+  // The core runs on the pin resets in test mode and takes a cell at every
+  // port before the shift, which sets each flag in the RTL, and the shift
+  // leaves the flags of a netlist at any value. Traffic stops while the
+  // chains shift, since ready is then chain data in a netlist. So are the
+  // register pins (interface section 9: every register shifts), whose
+  // checks stop from the shift until the register reset of the exit has
+  // cleared them. The exit holds both pin resets low from before test_mode
+  // falls until four cycles of each clock after it.
+  task automatic scan_shift_and_exit();
+    int     delay;
+    longint fell;
+
+    note("scan shift after cells taken in test mode, then the exit from test mode");
+
+    // entry
+    core_reset_level = 1'b0;
+    reg_reset_level  = 1'b0;
+    wait_cycles(4);
+    in_test_mode = 1'b1;
+    wait_cycles(4);
+    reg_reset_level = 1'b1;
+    release_core(delay);
+
+    // cells with the core on the pin resets
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_stray(p, 1 + p);
+      stim.push_cell(p, 12'(p));
+      stim.push_stray(p, 3);
+    end
+    wait_quiet();
+
+    // shift
+    reg_checking = 1'b0;
+    scan_en = 1'b1;
+    for (int c = 0; c < SCAN_SHIFT; c++) begin
+      scan_in = 8'(stim.word());
+      wait_cycles(1);
+    end
+    scan_en = 1'b0;
+    scan_in = 8'h00;
+    model.scan_shifted();
+
+    // exit
+    core_reset_level = 1'b0;
+    reg_reset_level  = 1'b0;
+    @(reg_tick);
+    wait_cycles(1);
+    reg_checking = 1'b1;
+    in_test_mode = 1'b0;
+    wait_cycles(1);
+    fell = reg_cycle;
+    wait_cycles(4);
+    while (reg_cycle < fell + 4) @(reg_tick);
+    reg_reset_level = 1'b1;
+    release_core(delay);
+
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_stray(p, 2 + p);
+    end
+    expect_framing("strays after the exit from test mode", '{0, 0, 0, 0});
+    for (int p = 0; p < PORTS; p++) begin
+      stim.push_cell(p, 12'h2);
+      stim.push_stray(p, 1);
+    end
+    expect_framing("strays after the first cell that followed the exit from test mode", '{1, 1, 1, 1});
+  endtask
+
+  task automatic framing_flag_cases();
+    reset_in_mid_cell();
+    strays_around_first_start();
+    cut_after_each_reset();
+    sop_held_low();
+    independent_flags();
+    resets_in_a_row();
+    scan_shift_and_exit();
+    check_counters();
   endtask
 
   // --------------------------------------------------------------------------
@@ -3229,6 +3503,7 @@
       "capacity"      : run_capacity();
       "errors"        : run_errors();
       "framing"       : run_framing();
+      "framing_flags" : framing_flag_cases();
       "label_rewrite" : run_label_rewrite();
       "stored_fault"  : run_stored_fault();
       "core_reset"    : run_core_reset();
