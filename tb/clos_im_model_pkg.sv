// ----------------------------------------------------------------------------
// clos_im_model_pkg.sv  Cycle reference model of the input module
// ----------------------------------------------------------------------------

package clos_im_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and cycle figures
  // --------------------------------------------------------------------------

  localparam int        PORTS          = 4;
  localparam int        LINKS          = 4;
  localparam int        QUEUES         = 16;
  localparam int        WORDS          = 16;
  localparam int        CAPACITY       = 32;
  localparam int        LABEL_ENTRIES  = 40;
  localparam int        COUNTERS       = 32;

  localparam int        SLOT_CYCLES    = 16;
  localparam int        RELEASE_DELAY  = 2;
  localparam int        ENQUEUE_DELAY  = 3;
  localparam int        ELIGIBLE_DELAY = 2;
  localparam int        COUNT_DELAY    = 4;
  localparam int        FIRST_ENTRY    = 3;
  localparam int        FIRST_WORD     = 6;
  localparam int        SLOT_RETURN    = 18;
  localparam int        SENT_DELAY     = FIRST_WORD + WORDS - 1;

  // No cycle is fixed for these counts or for the rise of ready after a slot
  // frees. A register read accepts any value that the counter held during
  // the access, which covers a few cycles either way, and ready may rise in
  // any of the READY_LAG cycles that follow.
  localparam int        MISS_DELAY     = 3;
  localparam int        FRAMING_DELAY  = 3;
  localparam int        READY_LAG      = 4;

  localparam longint    NEVER          = 64'h3FFF_FFFF_FFFF_FFFF;

  // Counter numbers: ingress port p counter i is 5p + i, link k counter i is
  // 20 + 3k + i
  localparam int        ACCEPTED       = 0;
  localparam int        HEC_ERROR      = 1;
  localparam int        LABEL_MISS     = 2;
  localparam int        CRC_ERROR      = 3;
  localparam int        FRAMING_ERROR  = 4;
  localparam int        SENT           = 0;
  localparam int        NO_CELL        = 1;
  localparam int        STORED_ERROR   = 2;

  localparam bit [31:0] LABEL_MASK     = 32'h8000_FFFF;

  function automatic int ingress_counter(int port, int index);
    return 5 * port + index;
  endfunction

  function automatic int link_counter(int link, int index);
    return 20 + 3 * link + index;
  endfunction

  function automatic bit [11:0] counter_address(int counter);
    if (counter < 20) begin
      return 12'h400 + 12'(8 * (counter / 5) + counter % 5);
    end
    return 12'h420 + 12'(8 * ((counter - 20) / 3) + (counter - 20) % 3);
  endfunction

  function automatic bit [11:0] label_address(int port, int index);
    return 12'(128 * port + index);
  endfunction

  // --------------------------------------------------------------------------
  // Check codes
  // --------------------------------------------------------------------------

  // Static methods rather than package functions, so that a simulator that
  // inlines functions does not copy the bit loops into every caller
  class codes;

    static function bit [7:0] hec8(bit [23:0] bits);
      bit [7:0] crc;
      bit       feedback;
      crc = 8'h00;
      for (int i = 23; i >= 0; i--) begin
        feedback = crc[7] ^ bits[i];
        crc      = {crc[6:0], 1'b0};
        if (feedback) begin
          crc ^= 8'h07;
        end
      end
      return crc;
    endfunction

    static function bit [31:0] crc32_update(bit [31:0] crc, bit [31:0] word);
      bit feedback;
      for (int i = 31; i >= 0; i--) begin
        feedback = crc[31] ^ word[i];
        crc      = {crc[30:0], 1'b0};
        if (feedback) begin
          crc ^= 32'h04C1_1DB7;
        end
      end
      return crc;
    endfunction

    // CRC-32 of words first to last of a cell, with the final inversion
    static function bit [31:0] crc32_cell(bit [31:0] words [WORDS], int first, int last);
      bit [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int w = first; w <= last; w++) begin
        crc = crc32_update(crc, words[w]);
      end
      return ~crc;
    endfunction

    static function bit [31:0] with_hec(bit [31:0] header);
      return {header[31:8], hec8(header[31:8])};
    endfunction

    static function bit [31:0] stored_header(bit [31:0] entry, bit [31:0] received);
      return with_hec({entry[11:0], entry[14:12], entry[15], received[15:8], 8'h00});
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Pins of one core cycle
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit             rst_core_n;
    bit [3:0]       ing_transfer;
    bit [3:0]       ing_sop;
    bit [3:0][31:0] ing_data;
    bit             gnt_slot;
    bit [3:0]       gnt_valid;
    bit [3:0][2:0]  gnt_dest;
    bit [3:0]       gnt_class;
  } core_inputs_t;

  typedef struct packed {
    bit [3:0]       lnk_valid;
    bit [3:0]       lnk_sop;
    bit [3:0][31:0] lnk_data;
    bit             req_valid;
    bit [3:0]       req_index;
    bit [7:0]       req_count;
    bit [2:0]       req_buffers;
    bit [3:0]       ready_high;
    bit [3:0]       ready_low;
  } core_outputs_t;

  // --------------------------------------------------------------------------
  // Cell
  // --------------------------------------------------------------------------

  class model_cell;
    int          port;
    int unsigned serial;
    bit [31:0]   words [WORDS];
    bit [31:0]   stored [WORDS];
    int          received;
    longint      first_cycle;
    longint      done_cycle;
    int          entry;
    int          queue;

    // a lookup that met a label write keeps both possible headers
    bit          ambiguous;
    bit [31:0]   alternate;
    bit          alternate_new;
    int unsigned lookup_serial;

    function new();
      port          = 0;
      serial        = 0;
      received      = 0;
      first_cycle   = 0;
      done_cycle    = 0;
      entry         = -1;
      queue         = 0;
      ambiguous     = 1'b0;
      alternate     = 32'h0;
      alternate_new = 1'b0;
      lookup_serial = 0;
      for (int w = 0; w < WORDS; w++) begin
        words[w]  = 32'h0;
        stored[w] = 32'h0;
      end
    endfunction
  endclass

  class link_job;
    model_cell   record;
    longint      start;
    int          buffer;
    bit [2:0]    dest;
    bit          class_bit;
    bit [31:0]   words [WORDS];
    bit          failed;
  endclass

  typedef struct {
    int     buffer;
    int     queue;
    longint done_cycle;
    longint match_cycle;
  } matched_cell_t;

  typedef struct {
    longint cycle;
    longint earliest;
    int     port;
    int     counter;
  } event_t;

  typedef struct {
    bit [31:0] value;
    bit [31:0] slack;
    bit [31:0] mask;
  } read_choice_t;

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class clos_im_model;

    // core reset
    bit          in_reset;
    longint      release_cycle;
    longint      now;

    // ingress ports
    bit          in_cell [PORTS];
    model_cell   current [PORTS];
    int          occupied [PORTS];
    bit          has_free [PORTS];
    longint      free_since [PORTS];
    longint      gap_cycle [PORTS];
    int unsigned cell_serial;
    model_cell   last_queued [PORTS];

    // label tables
    bit [31:0]   entry_value [PORTS][LABEL_ENTRIES];
    bit [31:0]   entry_old [PORTS][LABEL_ENTRIES];
    bit          entry_known [PORTS][LABEL_ENTRIES];
    bit          entry_either [PORTS][LABEL_ENTRIES];
    bit          entry_valid_unknown [PORTS][LABEL_ENTRIES];
    bit          entry_pending [PORTS][LABEL_ENTRIES];
    bit [31:0]   entry_pending_value [PORTS][LABEL_ENTRIES];
    longint      entry_changed [PORTS][LABEL_ENTRIES];
    int unsigned entry_lookups [PORTS][LABEL_ENTRIES];
    longint      newest_old [PORTS][LABEL_ENTRIES];
    longint      oldest_new [PORTS][LABEL_ENTRIES];

    // queues, match and links
    model_cell     fifo [PORTS][QUEUES][$];
    matched_cell_t matched [$];
    int            last_buffer [LINKS];
    int            match_buffer [LINKS];
    int            reassigned_slots;
    longint        last_slot;
    bit            slot_seen;
    longint        request_slot;
    longint        previous_request_slot;
    link_job       jobs [LINKS][$];

    // counters and delayed events
    bit [31:0]   counter_value [COUNTERS];
    bit [31:0]   counter_slack [COUNTERS];
    bit          counter_known [COUNTERS];
    bit          counter_either [COUNTERS];
    bit [31:0]   counter_old [COUNTERS];
    bit [31:0]   counter_old_slack [COUNTERS];
    bit          counter_pending [COUNTERS];
    bit [31:0]   counter_window [COUNTERS];
    longint      fixed_cycle [COUNTERS];
    int          fixed_count [COUNTERS];
    event_t      events [$];

    // register read window
    bit           watch_active;
    bit [11:0]    watch_address;
    read_choice_t watch_seen [$];
    bit           watch_reset;
    int           watch_cut;

    core_outputs_t expected;
    string         errors [$];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < LABEL_ENTRIES; i++) begin
          entry_value[p][i]         = 32'h0;
          entry_old[p][i]           = 32'h0;
          entry_known[p][i]         = 1'b0;
          entry_either[p][i]        = 1'b0;
          entry_valid_unknown[p][i] = 1'b0;
          entry_pending[p][i]       = 1'b0;
          entry_changed[p][i]       = -NEVER;
          entry_lookups[p][i]       = 0;
          newest_old[p][i]          = -1;
          oldest_new[p][i]          = NEVER;
        end
      end
      for (int c = 0; c < COUNTERS; c++) begin
        counter_pending[c] = 1'b0;
      end
      cell_serial      = 0;
      now              = 0;
      watch_active     = 1'b0;
      watch_reset      = 1'b0;
      watch_cut        = -1;
      watch_address    = 12'h0;
      reassigned_slots = 0;
      core_reset();
      release_cycle = NEVER;
      in_reset      = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        in_cell[p]     = 1'b0;
        current[p]     = null;
        occupied[p]    = 0;
        has_free[p]    = 1'b0;
        free_since[p]  = NEVER;
        gap_cycle[p]   = -1;
        last_queued[p] = null;
        for (int q = 0; q < QUEUES; q++) begin
          fifo[p][q].delete();
        end
        for (int i = 0; i < LABEL_ENTRIES; i++) begin
          entry_value[p][i][31]     = 1'b0;
          entry_old[p][i][31]       = 1'b0;
          entry_valid_unknown[p][i] = 1'b0;
        end
      end
      matched.delete();
      for (int k = 0; k < LINKS; k++) begin
        last_buffer[k] = LINKS - 1;
        jobs[k].delete();
      end
      last_slot    = -NEVER;
      slot_seen    = 1'b0;
      request_slot = -NEVER;
      previous_request_slot = -NEVER;
      for (int c = 0; c < COUNTERS; c++) begin
        counter_value[c]     = 32'h0;
        counter_slack[c]     = 32'h0;
        counter_known[c]     = 1'b1;
        counter_either[c]    = 1'b0;
        counter_old[c]       = 32'h0;
        counter_old_slack[c] = 32'h0;
        counter_window[c]    = 32'h0;
        fixed_cycle[c]       = -NEVER;
        fixed_count[c]       = 0;
      end
      events.delete();
      if (watch_active) begin
        watch_reset = 1'b1;
        if (watch_cut < 0) begin
          watch_cut = watch_seen.size();
        end
      end
      expected = '0;
    endfunction

    // The bench drops rst_core_n between two clock edges. The reset acts at
    // once, so the outputs of the next sampled cycle are those of reset.
    function void reset_pin_fell();
      if (!in_reset || release_cycle != NEVER) begin
        core_reset();
      end
      in_reset           = 1'b1;
      release_cycle      = NEVER;
      expected           = '0;
      expected.ready_low = 4'hF;
      record_watch();
    endfunction

    function bit core_running();
      return !in_reset && now >= release_cycle;
    endfunction

    // ------------------------------------------------------------------------
    // One core cycle
    // ------------------------------------------------------------------------

    // Takes the pins of cycle n and leaves in expected the outputs of cycle
    // n + 1.
    function void step(longint n, core_inputs_t pins);
      longint next;
      next = n + 1;
      now  = n;

      if (!pins.rst_core_n) begin
        if (!in_reset || release_cycle != NEVER) begin
          core_reset();
        end
        in_reset      = 1'b1;
        release_cycle = NEVER;
        expected      = '0;
        expected.ready_low = 4'hF;
        record_watch();
        return;
      end

      if (in_reset && release_cycle == NEVER) begin
        release_cycle = n + RELEASE_DELAY;
      end

      if (n < release_cycle) begin
        expected           = '0;
        expected.ready_low = 4'hF;
        record_watch();
        return;
      end

      if (in_reset) begin
        in_reset = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          has_free[p]   = 1'b1;
          free_since[p] = n + 1;
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (pins.ing_transfer[p]) begin
          ingress_word(p, n, pins.ing_sop[p], pins.ing_data[p]);
        end
      end

      if (pins.gnt_slot && (!slot_seen || n - last_slot >= SLOT_CYCLES)) begin
        honour_slot(n, pins);
      end

      apply_events(next);

      for (int p = 0; p < PORTS; p++) begin
        if (occupied[p] < CAPACITY) begin
          if (!has_free[p]) begin
            free_since[p] = next;
          end
          has_free[p] = 1'b1;
        end else begin
          has_free[p] = 1'b0;
        end
      end

      predict(next);
      record_watch();
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    function void ingress_word(int port, longint n, bit sop, bit [31:0] data);
      model_cell record;

      if (sop) begin
        if (in_cell[port]) begin
          schedule(n + FRAMING_DELAY, port, ingress_counter(port, FRAMING_ERROR), FRAMING_DELAY - 1);
        end else begin
          occupied[port]++;
        end
        record             = new();
        record.port        = port;
        record.serial      = cell_serial++;
        record.words[0]    = data;
        record.received    = 1;
        record.first_cycle = n;
        record.entry       = -1;
        current[port]    = record;
        in_cell[port]    = 1'b1;
        return;
      end

      if (!in_cell[port]) begin
        schedule(n + FRAMING_DELAY, port, ingress_counter(port, FRAMING_ERROR), FRAMING_DELAY - 1);
        return;
      end

      record = current[port];
      record.words[record.received] = data;
      record.received++;
      if (record.received == 4) begin
        lookup(record, n);
      end
      if (record.received == WORDS) begin
        in_cell[port]   = 1'b0;
        gap_cycle[port] = n + 1;
        finish_cell(record, n);
      end
    endfunction

    // The entry is read somewhere in words 1 to 3. A label write whose
    // register access overlaps that window may or may not be seen.
    function void lookup(model_cell record, longint n);
      int        port;
      int        index;
      bit [31:0] other;
      bit        other_new;

      port  = record.port;
      index = int'(record.words[0][31:20]);
      if (index >= LABEL_ENTRIES) begin
        return;
      end
      record.entry         = index;
      record.lookup_serial = entry_lookups[port][index]++;
      record.stored[0]     = entry_value[port][index];
      if (entry_valid_unknown[port][index]) begin
        errors.push_back($sformatf("port %0d label %0d: looked up while a core reset left its valid bit unknown; the testbench cannot predict it",
                                   port, index));
      end

      if (entry_pending[port][index]) begin
        other     = entry_pending_value[port][index];
        other_new = 1'b1;
      end else if (entry_changed[port][index] >= record.first_cycle) begin
        other     = entry_old[port][index];
        other_new = 1'b0;
      end else begin
        return;
      end
      if (other == record.stored[0]) begin
        return;
      end
      if (other[31] != record.stored[0][31] || other[15:12] != record.stored[0][15:12]) begin
        errors.push_back($sformatf("port %0d label %0d: lookup met a write that moves the cell to another queue; the testbench cannot predict it",
                                   port, index));
      end
      record.ambiguous     = 1'b1;
      record.alternate     = other;
      record.alternate_new = other_new;
    endfunction

    function void finish_cell(model_cell record, longint t);
      int        port;
      bit [31:0] entry;
      int        verdict;

      port            = record.port;
      record.done_cycle = t;

      if (codes::hec8(record.words[0][31:8]) != record.words[0][7:0]) begin
        verdict = HEC_ERROR;
      end else if (record.entry < 0 || !record.stored[0][31]) begin
        verdict = LABEL_MISS;
      end else if (codes::crc32_cell(record.words, 1, 14) != record.words[15]) begin
        verdict = CRC_ERROR;
      end else begin
        verdict = ACCEPTED;
      end

      schedule(t + ENQUEUE_DELAY, port, ingress_counter(port, verdict));

      if (verdict != ACCEPTED) begin
        schedule(t + ENQUEUE_DELAY, port, -1);
        return;
      end

      entry = record.stored[0];
      record.stored[0] = codes::stored_header(entry, record.words[0]);
      if (record.ambiguous) begin
        record.alternate = codes::stored_header(record.alternate, record.words[0]);
      end
      for (int w = 1; w < WORDS; w++) begin
        record.stored[w] = record.words[w];
      end
      record.queue = int'({entry[14:12], entry[15]});
      fifo[port][record.queue].push_back(record);
      last_queued[port] = record;
    endfunction

    // ------------------------------------------------------------------------
    // Slots, match and link words
    // ------------------------------------------------------------------------

    function bit eligible(int buffer, int queue, longint slot);
      return fifo[buffer][queue].size() > 0 &&
             fifo[buffer][queue][0].done_cycle + ELIGIBLE_DELAY <= slot;
    endfunction

    // First buffer in the round-robin order of link, outside taken, that
    // holds an eligible cell of queue, or -1
    function int free_buffer(int link, int queue, bit [3:0] taken, longint slot);
      int buffer;
      for (int step = 1; step <= PORTS; step++) begin
        buffer = (last_buffer[link] + step) % PORTS;
        if (!taken[buffer] && eligible(buffer, queue, slot)) begin
          return buffer;
        end
      end
      return -1;
    endfunction

    // Leaves in match_buffer the buffer of each link, or -1. Every pairing
    // is tried as a number whose digit k is link k's step in its own
    // round-robin order (4 for none), link 0 the most significant. The first
    // pairing that serves the most links is then the one that the links
    // choose in order, each taking its first buffer that still allows a
    // largest match.
    function int largest_match(bit [3:0] candidates [LINKS]);
      int       trial [LINKS];
      int       digits;
      int       step;
      int       buffer;
      int       served;
      int       most;
      bit       fits;
      bit [3:0] used;

      most = -1;
      for (int code = 0; code < 625; code++) begin
        digits = code;
        fits   = 1'b1;
        used   = 4'h0;
        served = 0;
        for (int k = LINKS - 1; k >= 0; k--) begin
          step     = digits % 5;
          digits   = digits / 5;
          trial[k] = -1;
          if (step < PORTS) begin
            buffer = (last_buffer[k] + 1 + step) % PORTS;
            if (!candidates[k][buffer] || used[buffer]) begin
              fits = 1'b0;
            end
            used[buffer] = 1'b1;
            trial[k]     = buffer;
            served++;
          end
        end
        if (fits && served > most) begin
          most         = served;
          match_buffer = trial;
        end
      end
      return most;
    endfunction

    // Links that a link-by-link pick would serve, for the count of slots
    // that only a reassignment serves in full
    function int served_in_order(bit [3:0] candidates [LINKS]);
      bit [3:0] taken;
      int       buffer;
      int       served;
      taken  = 4'h0;
      served = 0;
      for (int k = 0; k < LINKS; k++) begin
        for (int step = 1; step <= PORTS; step++) begin
          buffer = (last_buffer[k] + step) % PORTS;
          if (candidates[k][buffer] && !taken[buffer]) begin
            taken[buffer] = 1'b1;
            served++;
            break;
          end
        end
      end
      return served;
    endfunction

    function void honour_slot(longint g, core_inputs_t pins);
      bit [3:0]      candidates [LINKS];
      int            queue [LINKS];
      int            most;
      int            buffer;
      link_job       job;
      matched_cell_t match_record;

      last_slot    = g;
      slot_seen    = 1'b1;
      previous_request_slot = request_slot;
      request_slot = g;

      for (int k = 0; k < LINKS; k++) begin
        queue[k]      = int'({pins.gnt_dest[k], pins.gnt_class[k]});
        candidates[k] = 4'h0;
        for (int b = 0; b < PORTS; b++) begin
          candidates[k][b] = pins.gnt_valid[k] && eligible(b, queue[k], g);
        end
      end
      most = largest_match(candidates);
      if (served_in_order(candidates) < most) begin
        reassigned_slots++;
      end

      for (int k = 0; k < LINKS; k++) begin
        if (!pins.gnt_valid[k]) begin
          continue;
        end
        buffer = match_buffer[k];
        if (buffer < 0) begin
          schedule(g + MISS_DELAY, -1, link_counter(k, NO_CELL), MISS_DELAY - 1);
          continue;
        end
        last_buffer[k] = buffer;

        job           = new();
        job.record    = fifo[buffer][queue[k]].pop_front();
        job.start     = g + FIRST_WORD;
        job.buffer    = buffer;
        job.dest      = pins.gnt_dest[k];
        job.class_bit = pins.gnt_class[k];
        build_job(job);
        jobs[k].push_back(job);

        match_record.buffer      = buffer;
        match_record.queue       = queue[k];
        match_record.done_cycle  = job.record.done_cycle;
        match_record.match_cycle = g;
        matched.push_back(match_record);

        schedule(g + SLOT_RETURN, buffer, -1);
        schedule(g + SENT_DELAY, -1, link_counter(k, SENT));
        if (job.failed) begin
          schedule(g + SENT_DELAY, -1, link_counter(k, STORED_ERROR));
        end
      end
    endfunction

    function void build_job(link_job job);
      bit [31:0] header;
      header       = job.record.stored[0];
      job.failed   = codes::hec8(header[31:8]) != header[7:0] ||
                     codes::crc32_cell(job.record.stored, 1, 14) != job.record.stored[15];
      job.words[0] = codes::with_hec({header[31:20], job.dest, job.class_bit, header[15:8], 8'h00});
      for (int w = 1; w < WORDS - 1; w++) begin
        job.words[w] = job.record.stored[w];
      end
      job.words[15] = codes::crc32_cell(job.words, 0, 14);
      if (job.failed) begin
        job.words[15] = ~job.words[15];
      end
    endfunction

    // Word 0 of a cell whose lookup met a label write may carry either
    // header. Takes the other one if it matches the pins, and keeps the order
    // of old and new entries in lookup order.
    function bit try_alternate(int link, bit [31:0] data);
      link_job   job;
      model_cell record;
      bit [31:0] header;
      bit        took_new;

      if (jobs[link].size() == 0) begin
        return 1'b0;
      end
      job  = jobs[link][0];
      record = job.record;
      if (!record.ambiguous) begin
        return 1'b0;
      end
      header = record.alternate;
      if (data != codes::with_hec({header[31:20], job.dest, job.class_bit, header[15:8], 8'h00})) begin
        return 1'b0;
      end
      record.alternate = record.stored[0];
      record.stored[0] = header;
      took_new       = record.alternate_new;
      record.alternate_new = !record.alternate_new;
      record.ambiguous = 1'b0;
      build_job(job);
      note_order(record, took_new);
      return 1'b1;
    endfunction

    function void settle_order(int link);
      model_cell record;
      if (jobs[link].size() == 0 || !jobs[link][0].record.ambiguous) begin
        return;
      end
      record = jobs[link][0].record;
      record.ambiguous = 1'b0;
      note_order(record, !record.alternate_new);
    endfunction

    function void note_order(model_cell record, bit took_new);
      int port;
      int index;
      port  = record.port;
      index = record.entry;
      if (took_new) begin
        if (record.lookup_serial < oldest_new[port][index]) begin
          oldest_new[port][index] = record.lookup_serial;
        end
      end else if (record.lookup_serial > newest_old[port][index]) begin
        newest_old[port][index] = record.lookup_serial;
      end
      if (newest_old[port][index] > oldest_new[port][index]) begin
        errors.push_back($sformatf("port %0d label %0d: lookup %0d saw the old entry after lookup %0d saw the new one",
                                   port, index, newest_old[port][index], oldest_new[port][index]));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Delayed events
    // ------------------------------------------------------------------------

    // A counter of -1 returns a slot of port to the free mask. The design
    // may count the event up to early cycles before the model does.
    function void schedule(longint cycle, int port, int counter, int early = 0);
      event_t item;
      item.cycle    = cycle;
      item.earliest = cycle - early;
      item.port     = port;
      item.counter  = counter;
      events.push_back(item);
    endfunction

    function void apply_events(longint cycle);
      for (int i = events.size() - 1; i >= 0; i--) begin
        if (events[i].cycle == cycle) begin
          if (events[i].counter < 0) begin
            occupied[events[i].port]--;
          end else begin
            count(events[i].counter, cycle, events[i].earliest == cycle);
          end
          events.delete(i);
        end
      end
      for (int i = matched.size() - 1; i >= 0; i--) begin
        if (matched[i].match_cycle + FIRST_ENTRY <= cycle) begin
          matched.delete(i);
        end
      end
    endfunction

    // fixed_count holds the increments of one edge that the design also
    // makes at that edge and no earlier
    function void count(int counter, longint cycle, bit fixed);
      counter_value[counter]++;
      if (counter_either[counter]) begin
        counter_old[counter]++;
      end
      if (counter_pending[counter]) begin
        counter_window[counter]++;
      end
      if (fixed) begin
        if (fixed_cycle[counter] != cycle) begin
          fixed_cycle[counter] = cycle;
          fixed_count[counter] = 0;
        end
        fixed_count[counter]++;
      end
    endfunction

    // Increments that a write done by this edge may have met: events in
    // flight that the design may already have counted, less those that the
    // model has counted for the next edge and the design counts there alone
    function int met_by_write(int counter);
      int total;
      total = 0;
      foreach (events[i]) begin
        if (events[i].counter == counter && events[i].earliest <= now) begin
          total++;
        end
      end
      if (fixed_cycle[counter] == now + 1) begin
        total -= fixed_count[counter];
      end
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs of the next cycle
    // ------------------------------------------------------------------------

    function void request_entry(int queue, longint cycle, output bit [7:0] cells, output bit [2:0] buffers);
      int held;
      cells   = 8'h0;
      buffers = 3'h0;
      for (int b = 0; b < PORTS; b++) begin
        held = 0;
        for (int i = 0; i < fifo[b][queue].size(); i++) begin
          if (fifo[b][queue][i].done_cycle + COUNT_DELAY <= cycle) begin
            held++;
          end
        end
        foreach (matched[i]) begin
          if (matched[i].buffer == b && matched[i].queue == queue &&
              matched[i].done_cycle + COUNT_DELAY <= cycle && matched[i].match_cycle + FIRST_ENTRY > cycle) begin
            held++;
          end
        end
        cells += 8'(held);
        if (held > 0) begin
          buffers++;
        end
      end
    endfunction

    function void predict(longint cycle);
      longint    offset;
      link_job   job;

      expected = '0;

      for (int p = 0; p < PORTS; p++) begin
        if (in_cell[p]) begin
          expected.ready_high[p] = 1'b1;
        end else if (gap_cycle[p] == cycle || !has_free[p]) begin
          expected.ready_low[p] = 1'b1;
        end else if (cycle - free_since[p] >= READY_LAG) begin
          expected.ready_high[p] = 1'b1;
        end
      end

      for (int k = 0; k < LINKS; k++) begin
        while (jobs[k].size() > 0 && jobs[k][0].start + WORDS <= cycle) begin
          void'(jobs[k].pop_front());
        end
        if (jobs[k].size() > 0 && jobs[k][0].start <= cycle) begin
          job    = jobs[k][0];
          offset = cycle - job.start;
          expected.lnk_valid[k] = 1'b1;
          expected.lnk_sop[k]   = offset == 0;
          expected.lnk_data[k]  = job.words[offset];
        end
      end

      // the last three entries of a slot overlap the next slot's first cycles
      offset = cycle - request_slot - FIRST_ENTRY;
      if (offset < 0) begin
        offset = cycle - previous_request_slot - FIRST_ENTRY;
      end
      if (offset >= 0 && offset < QUEUES) begin
        expected.req_valid = 1'b1;
        expected.req_index = 4'(offset);
        request_entry(int'(offset), cycle, expected.req_count, expected.req_buffers);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    // A register that an abandoned write may or may not have changed, or a
    // counter whose write a core reset met, holds one of two values, and
    // other selects the one before the write
    function read_choice_t register_value(bit [11:0] address, bit other = 1'b0);
      read_choice_t choice;
      int           port;
      int           index;
      int           counter;

      choice.value = 32'h0;
      choice.slack = 32'h0;
      choice.mask  = 32'hFFFF_FFFF;
      counter      = decode_counter(address);

      if (address < 12'h200) begin
        port  = int'(address[8:7]);
        index = int'(address[6:0]);
        if (index < LABEL_ENTRIES) begin
          choice.value = other ? entry_old[port][index] : entry_value[port][index];
          if (!entry_known[port][index]) begin
            choice.mask = 32'hFFFF_0000;
          end else if (entry_valid_unknown[port][index]) begin
            choice.mask = 32'h7FFF_FFFF;
          end
        end
      end else if (counter >= 0) begin
        choice.value = other ? counter_old[counter] : counter_value[counter];
        choice.slack = other ? counter_old_slack[counter] : counter_slack[counter];
        if (!counter_known[counter]) begin
          choice.mask = 32'h0;
        end
      end
      return choice;
    endfunction

    function bit either_value(bit [11:0] address);
      int counter;
      counter = decode_counter(address);
      if (counter >= 0) begin
        return counter_either[counter];
      end
      return address < 12'h200 && int'(address[6:0]) < LABEL_ENTRIES &&
             entry_either[int'(address[8:7])][int'(address[6:0])];
    endfunction

    function int decode_counter(bit [11:0] address);
      int group;
      int index;
      if (address >= 12'h400 && address < 12'h420) begin
        group = int'(address - 12'h400) / 8;
        index = int'(address) % 8;
        return index < 5 ? ingress_counter(group, index) : -1;
      end
      if (address >= 12'h420 && address < 12'h440) begin
        group = int'(address - 12'h420) / 8;
        index = int'(address) % 8;
        return index < 3 ? link_counter(group, index) : -1;
      end
      return -1;
    endfunction

    function void access_begin(bit write, bit [11:0] address, bit [31:0] data);
      int counter;
      int port;
      int index;

      watch_active  = 1'b1;
      watch_address = address;
      watch_reset   = !core_running();
      watch_cut     = -1;
      watch_seen.delete();
      record_watch();

      if (!write) begin
        return;
      end
      counter = decode_counter(address);
      if (address < 12'h200 && int'(address[6:0]) < LABEL_ENTRIES) begin
        port  = int'(address[8:7]);
        index = int'(address[6:0]);
        entry_pending[port][index]       = 1'b1;
        entry_pending_value[port][index] = data & LABEL_MASK;
      end else if (counter >= 0) begin
        counter_pending[counter] = 1'b1;
        counter_window[counter]  = 32'h0;
      end
    endfunction

    // A write takes effect at some edge of the access before reg_ack rises,
    // so the counter may already hold increments that followed it. Those
    // that the design counts after the reg_ack cycle raise the lowest value
    // that a read accepts. Those that it may count before only widen the
    // window. A write that a core reset met may have been made before the
    // reset, which then cleared a label entry's valid bit and the counters,
    // or again after the release. A counter then holds either its count
    // since the release or the written value.
    function void access_end(bit write, bit [11:0] address, bit [31:0] data);
      int counter;
      int port;
      int index;
      int met;
      bit cut;

      cut          = watch_cut >= 0;
      watch_active = 1'b0;
      if (!write) begin
        return;
      end
      counter = decode_counter(address);
      if (address < 12'h200 && int'(address[6:0]) < LABEL_ENTRIES) begin
        port  = int'(address[8:7]);
        index = int'(address[6:0]);
        entry_pending[port][index]       = 1'b0;
        entry_old[port][index]           = entry_value[port][index];
        entry_value[port][index]         = data & LABEL_MASK;
        entry_known[port][index]         = 1'b1;
        entry_either[port][index]        = 1'b0;
        entry_valid_unknown[port][index] = cut;
        entry_changed[port][index]       = now;
      end else if (counter >= 0) begin
        met                        = met_by_write(counter);
        counter_pending[counter]   = 1'b0;
        counter_old[counter]       = counter_value[counter];
        counter_old_slack[counter] = counter_slack[counter];
        counter_either[counter]    = cut;
        counter_value[counter]     = data - 32'(met);
        counter_slack[counter]     = counter_window[counter] + 32'(met);
        counter_known[counter]     = 1'b1;
      end
    endfunction

    // An access cut by the register reset may or may not have written. The
    // register then holds its old value or the written one, a counter with
    // the increments since. After a second such write before the register
    // is written again, a label entry is checked only in its valid bit and
    // the bits that read 0, and a counter not at all.
    function void access_abandon(bit write, bit [11:0] address, bit [31:0] data);
      int counter;
      int port;
      int index;
      int met;

      watch_active = 1'b0;
      if (!write) begin
        return;
      end
      counter = decode_counter(address);
      if (address < 12'h200 && int'(address[6:0]) < LABEL_ENTRIES) begin
        port  = int'(address[8:7]);
        index = int'(address[6:0]);
        entry_pending[port][index] = 1'b0;
        entry_changed[port][index] = NEVER;
        if (entry_known[port][index] && !entry_either[port][index]) begin
          entry_old[port][index]    = entry_value[port][index];
          entry_value[port][index]  = data & LABEL_MASK;
          entry_either[port][index] = 1'b1;
        end else begin
          entry_known[port][index]  = 1'b0;
          entry_either[port][index] = 1'b0;
        end
      end else if (counter >= 0) begin
        counter_pending[counter] = 1'b0;
        if (counter_known[counter] && !counter_either[counter]) begin
          met                        = met_by_write(counter);
          counter_old[counter]       = counter_value[counter];
          counter_old_slack[counter] = counter_slack[counter];
          counter_value[counter]     = data - 32'(met);
          counter_slack[counter]     = counter_window[counter] + 32'(met);
          counter_either[counter]    = 1'b1;
        end else begin
          counter_known[counter]  = 1'b0;
          counter_either[counter] = 1'b0;
        end
      end
    endfunction

    // Values that the watched register holds during the access, those from
    // a core reset on apart from those before it
    function void record_watch();
      if (!watch_active) begin
        return;
      end
      add_choice(register_value(watch_address));
      if (either_value(watch_address)) begin
        add_choice(register_value(watch_address, 1'b1));
      end
    endfunction

    function void add_choice(read_choice_t choice);
      for (int i = watch_cut < 0 ? 0 : watch_cut; i < watch_seen.size(); i++) begin
        if (watch_seen[i] == choice) begin
          return;
        end
      end
      watch_seen.push_back(choice);
    endfunction

    // Which values a read may return: part 0 takes all, 1 only those before
    // the core reset that met the access, 2 only those from it on
    function bit in_part(int index, int part);
      if (watch_cut < 0 || part == 0) begin
        return 1'b1;
      end
      return part == 1 ? index < watch_cut : index >= watch_cut;
    endfunction

    function bit read_matches(bit [31:0] data, int part = 0);
      foreach (watch_seen[i]) begin
        if (!in_part(i, part)) begin
          continue;
        end
        if (watch_seen[i].mask != 32'hFFFF_FFFF) begin
          if ((data & watch_seen[i].mask) == (watch_seen[i].value & watch_seen[i].mask)) begin
            return 1'b1;
          end
        end else if (data - watch_seen[i].value <= watch_seen[i].slack) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string read_choices(int part = 0);
      string text;
      text = "";
      foreach (watch_seen[i]) begin
        if (!in_part(i, part)) begin
          continue;
        end
        text = {text, $sformatf(" %08h+%0d/%08h", watch_seen[i].value, watch_seen[i].slack, watch_seen[i].mask)};
      end
      return text;
    endfunction

    // ------------------------------------------------------------------------
    // Queries of the testbench
    // ------------------------------------------------------------------------

    function int queued_cells(int port);
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++) begin
        total += fifo[port][q].size();
      end
      return total;
    endfunction

    function int cells_held();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        total += occupied[p];
      end
      return total;
    endfunction

    function bit links_busy();
      for (int k = 0; k < LINKS; k++) begin
        if (jobs[k].size() > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit events_pending();
      return events.size() > 0;
    endfunction

    // Flips a stored bit of the queued cell that holds value, as the SRAM
    // model does
    function bit flip_stored(bit [31:0] value, int bit_index);
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          for (int i = 0; i < fifo[p][q].size(); i++) begin
            if (flip_in_cell(fifo[p][q][i], value, bit_index)) begin
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    function bit flip_in_cell(model_cell record, bit [31:0] value, int bit_index);
      for (int w = 0; w < WORDS; w++) begin
        if (record.stored[w] == value) begin
          record.stored[w][bit_index] = !record.stored[w][bit_index];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

endpackage
