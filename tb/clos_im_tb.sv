// ----------------------------------------------------------------------------
// clos_im_tb.sv  Self-checking testbench of the input module
// ----------------------------------------------------------------------------

module clos_im_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import clos_im_model_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam realtime REG_PERIOD   = 50.0ns;
  localparam realtime REG_PHASE    = 3.7ns;
  localparam realtime SETTLE       = 1.0ns;
  localparam int      REG_LATENCY  = 12;
  localparam int      REG_TIMEOUT  = 400;
  localparam int      ACK_WINDOW   = 3;
  localparam int      ERROR_LIMIT  = 40;

  localparam int GOOD        = 0;
  localparam int BAD_HEC     = 1;
  localparam int BAD_IGNORED = 2;
  localparam int BAD_PAYLOAD = 3;
  localparam int BAD_CRC     = 4;
  localparam int BAD_BOTH    = 5;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_reg;
  logic        rst_reg_n;

  logic [3:0]       ing_valid;
  logic [3:0]       ing_sop;
  logic [3:0][31:0] ing_data;
  logic [3:0]       ing_ready;

  logic [3:0]       lnk_valid;
  logic [3:0]       lnk_sop;
  logic [3:0][31:0] lnk_data;

  logic             gnt_slot;
  logic [3:0]       gnt_valid;
  logic [3:0][2:0]  gnt_dest;
  logic [3:0]       gnt_class;

  logic             req_valid;
  logic [3:0]       req_index;
  logic [7:0]       req_count;
  logic [2:0]       req_buffers;

  logic             reg_req;
  logic             reg_we;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;

  logic             scan_en;
  logic             test_mode;
  logic [7:0]       scan_in;
  logic [7:0]       scan_out;

  clos_im dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .ing0_valid  (ing_valid[0]),
    .ing0_sop    (ing_sop[0]),
    .ing0_data   (ing_data[0]),
    .ing0_ready  (ing_ready[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_sop    (ing_sop[1]),
    .ing1_data   (ing_data[1]),
    .ing1_ready  (ing_ready[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_sop    (ing_sop[2]),
    .ing2_data   (ing_data[2]),
    .ing2_ready  (ing_ready[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_sop    (ing_sop[3]),
    .ing3_data   (ing_data[3]),
    .ing3_ready  (ing_ready[3]),
    .lnk0_valid  (lnk_valid[0]),
    .lnk0_sop    (lnk_sop[0]),
    .lnk0_data   (lnk_data[0]),
    .lnk1_valid  (lnk_valid[1]),
    .lnk1_sop    (lnk_sop[1]),
    .lnk1_data   (lnk_data[1]),
    .lnk2_valid  (lnk_valid[2]),
    .lnk2_sop    (lnk_sop[2]),
    .lnk2_data   (lnk_data[2]),
    .lnk3_valid  (lnk_valid[3]),
    .lnk3_sop    (lnk_sop[3]),
    .lnk3_data   (lnk_data[3]),
    .gnt_slot    (gnt_slot),
    .gnt0_valid  (gnt_valid[0]),
    .gnt0_dest   (gnt_dest[0]),
    .gnt0_class  (gnt_class[0]),
    .gnt1_valid  (gnt_valid[1]),
    .gnt1_dest   (gnt_dest[1]),
    .gnt1_class  (gnt_class[1]),
    .gnt2_valid  (gnt_valid[2]),
    .gnt2_dest   (gnt_dest[2]),
    .gnt2_class  (gnt_class[2]),
    .gnt3_valid  (gnt_valid[3]),
    .gnt3_dest   (gnt_dest[3]),
    .gnt3_class  (gnt_class[3]),
    .req_valid   (req_valid),
    .req_index   (req_index),
    .req_count   (req_count),
    .req_buffers (req_buffers),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  clos_im_model model;

  string       test_name;
  int unsigned seed        = 0;
  real         period_ns;
  int          error_count = 0;
  bit          checking    = 0;
  bit          junk_inputs = 0;
  longint      cycle       = 0;
  longint      cycle_limit = 0;
  bit          full_readback;
  event        cycle_done;

  bit     core_reset_level = 0;
  bit     reg_reset_level  = 0;
  longint reg_cycle        = 0;
  longint reg_release      = 0;
  event   reg_tick;
  bit     reg_checking     = 0;
  bit     access_open      = 0;
  int     worst_access     = 0;
  int     reg_issued       = 0;
  int     reg_finished     = 0;
  int     back_to_back     = 0;
  int     ready_delay      = 0;
  int     slowest_ready    = 0;
  string  failed_cases [$];

  realtime core_tick_at     = 0;
  realtime core_tick_step   = 13.333ns;
  realtime reg_tick_at      = 0;
  realtime core_fell_at     = 0;
  int      edges_since_fall = 0;
  realtime access_started   = 0;
  realtime reg_acked_at     = 0;

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d  %s", cycle, text);
  endfunction

  task automatic finish_run();
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d  accepted %0d  hec %0d  label %0d  crc %0d  framing %0d", p,
               model.counter_value[ingress_counter(p, ACCEPTED)], model.counter_value[ingress_counter(p, HEC_ERROR)],
               model.counter_value[ingress_counter(p, LABEL_MISS)], model.counter_value[ingress_counter(p, CRC_ERROR)],
               model.counter_value[ingress_counter(p, FRAMING_ERROR)]);
    end
    for (int k = 0; k < LINKS; k++) begin
      $display("link %0d  sent %0d  no cell %0d  stored %0d", k, model.counter_value[link_counter(k, SENT)],
               model.counter_value[link_counter(k, NO_CELL)], model.counter_value[link_counter(k, STORED_ERROR)]);
    end
    $display("ports ready %0d cycles after the core reset pin rose", ready_delay);
    $display("register accesses %0d, longest %0d register cycles, %0d presented back to back",
             reg_finished, worst_access, back_to_back);
    $display("slots that only a reassignment served in full %0d", model.reassigned_slots);
    foreach (failed_cases[i]) begin
      $display("failed case: %s", failed_cases[i]);
    end
    $display("ready rose up to %0d cycles after a slot came free", slowest_ready);
    if (error_count == 0 && model.errors.size() == 0) begin
      $display("%s ran %0d core cycles", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $fatal(1, "%s failed", test_name);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    clk_core = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk_core = !clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2.0);
      clk_reg = !clk_reg;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress sources
  // --------------------------------------------------------------------------

  // position is the word's place in its cell, or -1 for an idle cycle
  typedef struct {
    int        position;
    bit        sop;
    bit [31:0] data;
  } source_item_t;

  // Cell building sits in a class, so that a simulator that inlines module
  // functions does not copy it into every caller
  class stimulus;

    int unsigned  state;
    int unsigned  cell_number [PORTS];
    source_item_t source [PORTS][$];

    function new(int unsigned seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
      for (int p = 0; p < PORTS; p++) begin
        cell_number[p] = 0;
      end
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction

    // Payload words carry port, cell number and position, so every stored
    // word of a run is unique
    function void make_cell(int port, bit [11:0] label, bit [7:0] flow, int defect,
                            output bit [31:0] words [WORDS]);
      int flip;
      int place;
      cell_number[port]++;
      words[0] = codes::with_hec({label, 4'(below(16)), flow, 8'h00});
      for (int w = 1; w < WORDS - 1; w++) begin
        words[w] = {4'(port), 12'(cell_number[port]), 4'(w), 12'(word())};
      end
      words[15] = codes::crc32_cell(words, 1, 14);
      flip  = below(32);
      place = 1 + below(14);
      case (defect)
        BAD_HEC     : words[0][flip % 8] ^= 1'b1;
        BAD_IGNORED : words[0][16 + flip % 4] ^= 1'b1;
        BAD_PAYLOAD : words[place][flip] ^= 1'b1;
        BAD_CRC     : words[15][flip] ^= 1'b1;
        BAD_BOTH    : begin
          words[0][8 + place % 8] ^= 1'b1;
          words[15][flip] ^= 1'b1;
        end
        default     : ;
      endcase
    endfunction

    function void push_words(int port, bit [31:0] words [WORDS], int length);
      source_item_t item;
      for (int w = 0; w < length; w++) begin
        item.position = w;
        item.sop      = w == 0;
        item.data     = words[w];
        source[port].push_back(item);
      end
    endfunction

    function void push_cell(int port, bit [11:0] label, int defect = GOOD, bit [7:0] flow = 8'h00);
      bit [31:0] words [WORDS];
      if (flow == 8'h00) begin
        flow = 8'(word());
      end
      make_cell(port, label, flow, defect, words);
      push_words(port, words, WORDS);
    endfunction

    function void push_stray(int port, int count);
      source_item_t item;
      for (int i = 0; i < count; i++) begin
        item.position = 1 + below(14);
        item.sop      = 1'b0;
        item.data     = word();
        source[port].push_back(item);
      end
    endfunction

    function void push_idle(int port, int count);
      source_item_t item;
      item.position = -1;
      item.sop      = 1'b0;
      item.data     = 32'h0;
      for (int i = 0; i < count; i++) begin
        source[port].push_back(item);
      end
    endfunction

    // Keeps only the rest of the cell in progress
    function void keep_current_cell(int port);
      for (int i = 1; i < source[port].size(); i++) begin
        if (source[port][i].sop) begin
          while (source[port].size() > i) begin
            void'(source[port].pop_back());
          end
          return;
        end
      end
    endfunction

    function bit busy();
      for (int p = 0; p < PORTS; p++) begin
        if (source[p].size() > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

  stimulus stim;
  longint  source_hold [PORTS]    = '{default: 0};
  longint  last_sop [PORTS]       = '{default: 0};
  longint  last_word15 [PORTS]    = '{default: 0};
  int      sop_count [PORTS]      = '{default: 0};
  int      worst_interval [PORTS] = '{default: 0};
  bit      measure_ingress        = 0;
  int      stall_run [PORTS]      = '{default: 0};
  bit      ready_before [PORTS]   = '{default: 0};
  int      labels_in_use          = 4;
  bit      in_test_mode           = 0;

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  typedef struct {
    longint    cycle;
    bit        slot;
    bit [3:0]  valid;
    bit [3:0]  queue [LINKS];
  } grant_plan_t;

  grant_plan_t plans [$];
  bit          slot_auto                = 0;
  bit          slot_always              = 0;
  int          slot_budget              = 0;
  longint      next_slot                = 0;
  int          slot_rotation            = 0;
  longint      link_last_sop [LINKS]    = '{default: 0};
  int          link_last_buffer [LINKS] = '{default: -1};
  int          link_worst [LINKS]       = '{default: 0};
  int          link_cells [LINKS]       = '{default: 0};
  bit          measure_links            = 0;
  bit          random_grants            = 0;

  function automatic void plan_grant(longint at, int link, int queue, bit slot = 1'b1);
    grant_plan_t plan;
    foreach (plans[i]) begin
      if (plans[i].cycle == at) begin
        plans[i].valid[link] = 1'b1;
        plans[i].queue[link] = 4'(queue);
        plans[i].slot |= slot;
        return;
      end
    end
    plan.cycle = at;
    plan.slot  = slot;
    plan.valid = 4'h0;
    for (int k = 0; k < LINKS; k++) begin
      plan.queue[k] = 4'(stim.below(16));
    end
    plan.valid[link] = 1'b1;
    plan.queue[link] = 4'(queue);
    plans.push_back(plan);
  endfunction

  // Grants that the model says find a cell, as a central module would give
  // from the request entries
  function automatic void choose_grants(longint g, output bit [3:0] valid, output bit [3:0] queue [LINKS]);
    bit [3:0] taken;
    int       buffer;
    int       q;
    taken = 4'h0;
    valid = 4'h0;
    slot_rotation = (slot_rotation + 5) % QUEUES;
    for (int k = 0; k < LINKS; k++) begin
      queue[k] = 4'(stim.below(16));
      for (int i = 0; i < QUEUES; i++) begin
        q      = (slot_rotation + 3 * k + i) % QUEUES;
        buffer = model.free_buffer(k, q, taken, g);
        if (buffer >= 0) begin
          taken[buffer] = 1'b1;
          valid[k]      = 1'b1;
          queue[k]      = 4'(q);
          break;
        end
      end
      if (slot_always) begin
        valid[k] = 1'b1;
      end
    end
  endfunction

  // Random runs drop or redirect some grants, space the slots unevenly and
  // add pulses that come too early to be honoured
  function automatic void mix_grants(inout bit [3:0] valid, inout bit [3:0] queue [LINKS]);
    grant_plan_t plan;
    for (int k = 0; k < LINKS; k++) begin
      case (stim.below(8))
        0       : valid[k] = 1'b0;
        1       : begin
          valid[k] = 1'b1;
          queue[k] = 4'(stim.below(16));
        end
        2       : if (k > 0) begin
          valid[k] = valid[k - 1];
          queue[k] = queue[k - 1];
        end
        default : ;
      endcase
    end
    next_slot += stim.below(3) == 0 ? stim.below(9) : 0;
    if (stim.below(6) == 0) begin
      plan.cycle = cycle + 1 + stim.below(SLOT_CYCLES - 1);
      plan.slot  = 1'b1;
      plan.valid = 4'(stim.word());
      for (int k = 0; k < LINKS; k++) begin
        plan.queue[k] = 4'(stim.below(16));
      end
      plans.push_back(plan);
    end
  endfunction

  // Grants from a random pairing of links with buffers, each link granted a
  // queue that its buffer holds, by preference one that other buffers hold
  // too. Up to eight pairings are drawn, and the first that link order alone
  // would serve less well than the largest match is taken, else the last.
  function automatic void crossed_grants(longint g, output bit [3:0] valid, output bit [3:0] queue [LINKS]);
    int       buffer [PORTS];
    int       spare;
    int       shared [$];
    int       single [$];
    int       holders;
    bit [3:0] candidates [LINKS];

    for (int draw = 0; draw < 8; draw++) begin
      for (int b = 0; b < PORTS; b++) begin
        buffer[b] = b;
      end
      for (int b = PORTS - 1; b > 0; b--) begin
        spare = stim.below(b + 1);
        {buffer[b], buffer[spare]} = {buffer[spare], buffer[b]};
      end
      valid = 4'h0;
      for (int k = 0; k < LINKS; k++) begin
        queue[k] = 4'(stim.below(16));
        shared.delete();
        single.delete();
        for (int q = 0; q < QUEUES; q++) begin
          if (!model.eligible(buffer[k], q, g)) begin
            continue;
          end
          holders = 0;
          for (int b = 0; b < PORTS; b++) begin
            holders += model.eligible(b, q, g);
          end
          if (holders > 1) begin
            shared.push_back(q);
          end else begin
            single.push_back(q);
          end
        end
        if (shared.size() > 0) begin
          queue[k] = 4'(shared[stim.below(shared.size())]);
          valid[k] = 1'b1;
        end else if (single.size() > 0) begin
          queue[k] = 4'(single[stim.below(single.size())]);
          valid[k] = 1'b1;
        end
      end

      // a link left without a grant, so that the others' ties are decided
      // past an unserved link
      if (stim.below(4) == 0) begin
        valid[stim.below(LINKS)] = 1'b0;
      end

      for (int k = 0; k < LINKS; k++) begin
        for (int b = 0; b < PORTS; b++) begin
          candidates[k][b] = valid[k] && model.eligible(b, queue[k], g);
        end
      end
      if (model.served_in_order(candidates) < model.largest_match(candidates)) begin
        return;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core cycle
  // --------------------------------------------------------------------------

  core_inputs_t pins;

  function automatic void check_core_outputs();
    core_outputs_t expect_now;
    expect_now = model.expected;

    for (int k = 0; k < LINKS; k++) begin
      if (lnk_valid[k] !== expect_now.lnk_valid[k] || lnk_sop[k] !== expect_now.lnk_sop[k]) begin
        error($sformatf("lnk%0d valid/sop %b%b, expected %b%b", k, lnk_valid[k], lnk_sop[k],
                        expect_now.lnk_valid[k], expect_now.lnk_sop[k]));
      end else if (lnk_data[k] !== expect_now.lnk_data[k]) begin
        if (!(expect_now.lnk_sop[k] && model.try_alternate(k, lnk_data[k]))) begin
          error($sformatf("lnk%0d_data %08h, expected %08h", k, lnk_data[k], expect_now.lnk_data[k]));
        end
      end else if (expect_now.lnk_sop[k]) begin
        model.settle_order(k);
      end
    end

    if (req_valid !== expect_now.req_valid || req_index !== expect_now.req_index ||
        req_count !== expect_now.req_count || req_buffers !== expect_now.req_buffers) begin
      error($sformatf("request valid %b index %h count %0d buffers %0d, expected %b %h %0d %0d",
                      req_valid, req_index, req_count, req_buffers, expect_now.req_valid,
                      expect_now.req_index, expect_now.req_count, expect_now.req_buffers));
    end

    for (int p = 0; p < PORTS; p++) begin
      if (ing_ready[p] !== 1'b0 && ing_ready[p] !== 1'b1) begin
        error($sformatf("ing%0d_ready unknown", p));
      end else if (expect_now.ready_high[p] && !ing_ready[p]) begin
        error($sformatf("ing%0d_ready low, expected high", p));
      end else if (expect_now.ready_low[p] && ing_ready[p]) begin
        error($sformatf("ing%0d_ready high, expected low", p));
      end else if (!expect_now.ready_high[p] && !expect_now.ready_low[p] && ing_ready[p] && !ready_before[p] &&
                   cycle - model.free_since[p] > slowest_ready) begin
        slowest_ready = int'(cycle - model.free_since[p]);
      end
      ready_before[p] = ing_ready[p] === 1'b1;
    end

    while (model.errors.size() > 0) begin
      error(model.errors.pop_front());
    end
  endfunction

  function automatic void drive_core_inputs();
    bit          idle;
    bit [3:0]    grant_valid;
    bit [3:0]    grant_queue [LINKS];
    bit          slot;
    int          interval;

    pins            = '0;
    pins.rst_core_n = core_reset_level && !in_test_mode;
    if (rst_core_n === 1'b1 && !core_reset_level) begin
      core_fell_at     = $realtime;
      edges_since_fall = 0;
    end
    rst_core_n      = core_reset_level;
    test_mode       = in_test_mode;

    // ingress words
    for (int p = 0; p < PORTS; p++) begin
      idle = stim.source[p].size() > 0 && cycle >= source_hold[p] && stim.source[p][0].position < 0;
      if (idle) begin
        void'(stim.source[p].pop_front());
      end
      if (!idle && stim.source[p].size() > 0 && cycle >= source_hold[p]) begin
        ing_valid[p] = 1'b1;
        ing_sop[p]   = stim.source[p][0].sop;
        ing_data[p]  = stim.source[p][0].data;
        if (ing_ready[p] === 1'b1) begin
          pins.ing_transfer[p] = 1'b1;
          pins.ing_sop[p]      = stim.source[p][0].sop;
          pins.ing_data[p]     = stim.source[p][0].data;
          stall_run[p]         = 0;
          if (stim.source[p][0].sop) begin
            if (measure_ingress && sop_count[p] > 0) begin
              interval = int'(cycle - last_sop[p]);
              if (interval > worst_interval[p]) begin
                worst_interval[p] = interval;
              end
            end
            last_sop[p] = cycle;
            sop_count[p]++;
          end
          if (stim.source[p][0].position == WORDS - 1) begin
            last_word15[p] = cycle;
          end
          void'(stim.source[p].pop_front());
        end else begin
          stall_run[p]++;
        end
      end else begin
        ing_valid[p] = 1'b0;
        ing_sop[p]   = junk_inputs ? 1'(stim.word()) : 1'b0;
        ing_data[p]  = junk_inputs ? stim.word() : 32'h0;
        stall_run[p] = 0;
      end
    end

    // grants
    slot        = 1'b0;
    grant_valid = 4'h0;
    for (int k = 0; k < LINKS; k++) begin
      grant_queue[k] = 4'h0;
    end
    for (int i = plans.size() - 1; i >= 0; i--) begin
      if (plans[i].cycle == cycle) begin
        slot        = plans[i].slot;
        grant_valid = plans[i].valid;
        grant_queue = plans[i].queue;
        plans.delete(i);
      end else if (plans[i].cycle < cycle) begin
        plans.delete(i);
      end
    end
    if (!slot && slot_auto && cycle >= next_slot) begin
      slot = 1'b1;
      next_slot = cycle + SLOT_CYCLES;
      if (random_grants && stim.below(2) == 0) begin
        crossed_grants(cycle, grant_valid, grant_queue);
      end else begin
        choose_grants(cycle, grant_valid, grant_queue);
        if (random_grants) begin
          mix_grants(grant_valid, grant_queue);
        end
      end
      if (slot_budget > 0) begin
        slot_budget--;
        if (slot_budget == 0) begin
          slot_auto = 1'b0;
        end
      end
    end
    // The release may be taken one cycle either way, so no pulse is placed
    // where that would decide whether it is honoured.
    if (slot && cycle >= model.release_cycle - 1 && cycle <= model.release_cycle + 1) begin
      slot = 1'b0;
    end
    if (!slot && junk_inputs) begin
      grant_valid = 4'(stim.word());
      for (int k = 0; k < LINKS; k++) begin
        grant_queue[k] = 4'(stim.word());
      end
    end
    gnt_slot = slot;
    for (int k = 0; k < LINKS; k++) begin
      gnt_valid[k] = grant_valid[k];
      gnt_dest[k]  = grant_queue[k][3:1];
      gnt_class[k] = grant_queue[k][0];
    end
    pins.gnt_slot  = slot;
    pins.gnt_valid = grant_valid;
    for (int k = 0; k < LINKS; k++) begin
      pins.gnt_dest[k]  = grant_queue[k][3:1];
      pins.gnt_class[k] = grant_queue[k][0];
    end
  endfunction

  // Payload words carry the ingress port, so word 1 tells the buffer
  function automatic void note_link_cells();
    for (int k = 0; k < LINKS; k++) begin
      if (lnk_valid[k] === 1'b1 && cycle == link_last_sop[k] + 1) begin
        link_last_buffer[k] = int'(lnk_data[k][31:28]);
      end
      if (lnk_sop[k] === 1'b1) begin
        if (measure_links) begin
          if (link_cells[k] > 0 && int'(cycle - link_last_sop[k]) > link_worst[k]) begin
            link_worst[k] = int'(cycle - link_last_sop[k]);
          end
          link_cells[k]++;
        end
        link_last_sop[k] = cycle;
      end
    end
  endfunction

  initial begin
    ing_valid  = '0;
    ing_sop    = '0;
    ing_data   = '0;
    gnt_slot   = 1'b0;
    gnt_valid  = '0;
    gnt_dest   = '0;
    gnt_class  = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #(SETTLE);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    forever begin
      @(posedge clk_core);
      #(SETTLE);
      cycle++;
      if (core_tick_at > 0) begin
        core_tick_step = $realtime - core_tick_at;
      end
      core_tick_at = $realtime;
      if (checking && !in_test_mode) begin
        check_core_outputs();
        note_link_cells();
      end
      drive_core_inputs();
      model.step(cycle, pins);
      if (cycle > cycle_limit) begin
        error($sformatf("watchdog: %s still running after %0d cycles, words waiting %0d %0d %0d %0d, cells held %0d, register requests %0d of %0d done",
                        test_name, cycle_limit, stim.source[0].size(), stim.source[1].size(),
                        stim.source[2].size(), stim.source[3].size(), model.cells_held(), reg_finished, reg_issued));
        finish_run();
      end
      -> cycle_done;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at) @(cycle_done);
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    int        gap;
    bit        keep;
  } reg_request_t;

  stimulus      reg_stim;
  reg_request_t reg_requests [$];
  bit [31:0]    reg_results [$];
  bit           reg_completed    = 0;
  bit           reg_idle         = 0;
  bit           ack_seen_last    = 0;
  bit           hold_request     = 0;

  // An acknowledge during a core reset is allowed only in the first
  // ACK_WINDOW register cycles after rst_core_n fell, and only for an access
  // presented before it fell.
  function automatic void check_register_pins();
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
      error("reg_ack unknown");
    end else if (reg_ack && (rst_reg_n !== 1'b1 || reg_cycle <= reg_release)) begin
      error("reg_ack high in register reset");
    end else if (reg_ack && ack_seen_last) begin
      error("reg_ack high for two cycles");
    end else if (reg_ack && !access_open) begin
      error("reg_ack without an open access");
    end else if (reg_ack && !model.core_running()) begin
      if (edges_since_fall > ACK_WINDOW) begin
        error($sformatf("reg_ack %0d register cycles after rst_core_n fell, with the core still in reset",
                        edges_since_fall));
      end else if (access_started > core_fell_at) begin
        error("reg_ack in a core reset for an access presented after rst_core_n fell");
      end
    end
    if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
      error($sformatf("reg_rdata %08h outside reg_ack", reg_rdata));
    end
    if (hold_request && reg_req !== 1'b1) begin
      error("reg_req fell between back-to-back accesses");
    end
  endfunction

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    forever begin
      @(posedge clk_reg);
      #(SETTLE);
      reg_cycle++;
      reg_tick_at = $realtime;
      if ($realtime - SETTLE > core_fell_at) begin
        edges_since_fall++;
      end
      if (reg_checking) begin
        check_register_pins();
      end
      ack_seen_last = reg_ack === 1'b1;
      if (reg_ack === 1'b1) begin
        access_open = 1'b0;
      end
      if (rst_reg_n !== reg_reset_level) begin
        if (reg_reset_level) begin
          reg_release = reg_cycle + RELEASE_DELAY;
        end
        rst_reg_n = reg_reset_level;
      end
      -> reg_tick;
    end
  end

  task automatic release_request();
    reg_req     = 1'b0;
    reg_we      = 1'(reg_stim.word());
    reg_addr    = 12'(reg_stim.word());
    reg_wdata   = reg_stim.word();
    access_open = 1'b0;
  endtask

  // Leaves completed low when a register reset cut the access. A read that
  // a core reset met returns the value before the reset if it is
  // acknowledged in the reset, and the value after it once the window for
  // such acknowledges has passed.
  task automatic reg_access(reg_request_t request, output bit completed);
    longint    start;
    bit [31:0] result;
    int        part;

    completed = 1'b0;
    while (!reg_reset_level || reg_cycle < reg_release) @(reg_tick);

    reg_req          = 1'b1;
    reg_we           = request.write;
    reg_addr         = request.address;
    reg_wdata        = request.write ? request.data : reg_stim.word();
    access_open      = 1'b1;
    access_started   = $realtime;
    start            = reg_cycle;
    model.access_begin(request.write, request.address, request.data);

    forever begin
      @(reg_tick);
      if (!reg_reset_level) begin
        model.access_abandon(request.write, request.address, request.data);
        release_request();
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (reg_cycle - start > REG_TIMEOUT) begin
        error($sformatf("register access to %03h never acknowledged", request.address));
        finish_run();
      end
    end

    reg_acked_at = $realtime;
    result       = reg_rdata;
    part         = 0;
    if (model.watch_cut >= 0) begin
      if (!model.core_running()) begin
        part = 1;
      end else if (edges_since_fall > ACK_WINDOW) begin
        part = 2;
      end
    end
    if (!model.watch_reset && reg_cycle - start > REG_LATENCY) begin
      error($sformatf("access to %03h took %0d register cycles", request.address, reg_cycle - start));
    end
    if (!model.watch_reset && reg_cycle - start > worst_access) begin
      worst_access = int'(reg_cycle - start);
    end
    if (!request.write && !model.read_matches(result, part)) begin
      error($sformatf("read of %03h gave %08h, expected one of%s", request.address, result, model.read_choices(part)));
    end
    model.access_end(request.write, request.address, request.data);
    if (request.keep) begin
      reg_results.push_back(result);
    end
    completed = 1'b1;
  endtask

  // One process makes every access, and the runs queue their requests to
  // it. After each reg_ack it either keeps reg_req high and presents the
  // next access in the following cycle, or drops reg_req for gap cycles; a
  // gap of -1 is drawn at random.
  initial begin
    reg_request_t request;
    int           idle;
    forever begin
      reg_idle = 1'b1;
      @(reg_tick);
      while (reg_requests.size() > 0) begin
        reg_idle = 1'b0;
        request  = reg_requests.pop_front();
        reg_access(request, reg_completed);
        reg_finished++;
        if (!reg_completed) begin
          continue;
        end
        idle = request.gap;
        if (idle < 0) begin
          idle = reg_stim.below(2) == 0 ? 0 : 1 + reg_stim.below(4);
        end
        @(reg_tick);
        if (idle == 0 && reg_requests.size() > 0) begin
          back_to_back++;
          continue;
        end
        release_request();
        repeat (idle) @(reg_tick);
      end
    end
  end

  function automatic void reg_start(bit write, bit [11:0] address, bit [31:0] data, int gap = -1, bit keep = 1'b0);
    reg_request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.gap     = gap;
    request.keep    = keep;
    reg_requests.push_back(request);
    reg_issued++;
  endfunction

  task automatic reg_wait();
    wait (reg_finished == reg_issued);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    reg_start(1'b1, address, data);
    reg_wait();
  endtask

  task automatic reg_check(bit [11:0] address);
    reg_start(1'b0, address, 32'h0);
    reg_wait();
  endtask

  // A read whose value the run checks itself, besides the model's check
  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    reg_start(1'b0, address, 32'h0, -1, 1'b1);
    reg_wait();
    data = next_result(address);
  endtask

  function automatic bit [31:0] next_result(bit [11:0] address);
    if (reg_results.size() == 0) begin
      error($sformatf("read of %03h gave no result", address));
      return 32'h0;
    end
    return reg_results.pop_front();
  endfunction

  // Waits until the driver is idle and queues one access, which it
  // presents at the next register tick whose count modulo 4 is phase, and
  // returns the time of that tick. Four register cycles are fifteen core
  // cycles, so the phase also fixes where the core clock stands.
  task automatic present_next(bit write, bit [11:0] address, bit [31:0] data, int gap, int phase,
                              output realtime at);
    wait (reg_idle && reg_requests.size() == 0);
    do begin
      @(reg_tick);
    end while ((reg_cycle + 1) % 4 != phase);
    #(SETTLE);
    reg_start(write, address, data, gap, !write);
    at = $realtime - SETTLE + REG_PERIOD;
  endtask

  function automatic bit [31:0] entry_image(bit valid, int queue, bit [11:0] label);
    return {valid, 15'h0, queue[0], queue[3:1], label};
  endfunction

  task automatic set_entry(int port, int index, bit valid, int queue, bit [11:0] label);
    reg_write(label_address(port, index), entry_image(valid, queue, label));
  endtask

  task automatic check_counters(int first = 0, int last = COUNTERS - 1);
    for (int c = first; c <= last; c++) begin
      reg_check(counter_address(c));
    end
  endtask

  task automatic check_cell_counts();
    for (int p = 0; p < PORTS; p++) begin
      reg_check(counter_address(ingress_counter(p, ACCEPTED)));
    end
    for (int k = 0; k < LINKS; k++) begin
      reg_check(counter_address(link_counter(k, SENT)));
    end
  endtask

  // Readback order: the label entries port by port, then the counters
  localparam int REGISTERS = PORTS * LABEL_ENTRIES + COUNTERS;

  int readback_next = 0;

  function automatic bit [11:0] register_address(int number);
    if (number < PORTS * LABEL_ENTRIES) begin
      return label_address(number / LABEL_ENTRIES, number % LABEL_ENTRIES);
    end
    return counter_address(number - PORTS * LABEL_ENTRIES);
  endfunction

  // Reads count registers from readback_next on, back to back with reg_req
  // held high, and leaves the comparison with the model to reg_access
  task automatic read_back(string where, int count = REGISTERS);
    int errors_before;
    errors_before = error_count;
    for (int i = 0; i < count; i++) begin
      reg_start(1'b0, register_address(readback_next), 32'h0, 0);
      readback_next = (readback_next + 1) % REGISTERS;
    end
    reg_wait();
    if (error_count > errors_before) begin
      error($sformatf("%s: %0d of %0d registers read back differ from the model", where,
                      error_count - errors_before, count));
    end
  endtask

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  // Cycles from the release of the core reset pin until every port is ready
  task automatic release_core(output int delay);
    longint start;
    core_reset_level = 1'b1;
    @(cycle_done);
    start = cycle;
    while (ing_ready !== 4'hF) begin
      @(cycle_done);
      if (cycle - start > 40) begin
        error("ports not ready after the core reset");
        finish_run();
      end
    end
    delay = int'(cycle - start);
  endtask

  // A reset time that lands within 0.1 ns of a sampling tick of either
  // clock is moved by 0.2 ns, so that no tick samples the pins in the time
  // step of the reset.
  function automatic realtime clear_of_ticks(realtime at);
    realtime phase;
    for (int pass = 0; pass < 3; pass++) begin
      phase = at - core_tick_at - core_tick_step * $floor((at - core_tick_at) / core_tick_step);
      if (phase < 0.1ns || phase > core_tick_step - 0.1ns) begin
        at += 0.2ns;
      end
      phase = at - reg_tick_at - REG_PERIOD * $floor((at - reg_tick_at) / REG_PERIOD);
      if (phase < 0.1ns || phase > REG_PERIOD - 0.1ns) begin
        at += 0.2ns;
      end
    end
    return at;
  endfunction

  // Drops rst_core_n at a time between clock edges and raises it again at
  // a core tick, hold cycles later
  task automatic core_reset_at(realtime at, int hold);
    at = clear_of_ticks(at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
    core_reset_level = 1'b0;
    rst_core_n       = 1'b0;
    core_fell_at     = $realtime;
    edges_since_fall = 0;
    model.reset_pin_fell();
    wait_cycles(hold);
    core_reset_level = 1'b1;
  endtask

  task automatic register_reset_at(realtime at, int hold);
    at = clear_of_ticks(at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
    reg_reset_level = 1'b0;
    rst_reg_n       = 1'b0;
    repeat (hold) @(reg_tick);
    reg_reset_level = 1'b1;
  endtask

  // A random start can leave an internal reset low with no edge on it, and
  // flip-flops behind closed clock gates then keep their start values. The
  // pins are therefore released once and asserted again before any check.
  task automatic start_up();
    core_reset_level = 1'b0;
    reg_reset_level  = 1'b0;
    wait_cycles(3);
    core_reset_level = 1'b1;
    reg_reset_level  = 1'b1;
    wait_cycles(16);
    core_reset_level = 1'b0;
    reg_reset_level  = 1'b0;
    wait_cycles(3);
    checking     = 1'b1;
    reg_checking = 1'b1;
    wait_cycles(9);
    reg_reset_level = 1'b1;
    release_core(ready_delay);
    wait_cycles(2);
  endtask

  // Standard table: entry j of port p leads to queue (5j + 3p) mod 16, so
  // sixteen entries reach every queue and the first four overlap in pairs
  function automatic int standard_queue(int port, int index);
    return (5 * index + 3 * port) % QUEUES;
  endfunction

  function automatic bit [11:0] standard_label(int port, int index);
    return 12'h100 * 12'(port + 1) + 12'h10 + 12'(index);
  endfunction

  task automatic standard_labels(int entries = 4);
    labels_in_use = entries;
    for (int j = 0; j < entries; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        set_entry(p, j, 1'b1, standard_queue(p, j), standard_label(p, j));
      end
    end
  endtask

  // Every entry above those in use gets a valid value of its own, so that a
  // readback compares all its fields
  task automatic fill_labels();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = labels_in_use; i < LABEL_ENTRIES; i++) begin
        reg_start(1'b1, label_address(p, i), sweep_value(), 0);
      end
    end
    reg_wait();
  endtask

  task automatic wait_quiet(int limit = 4000);
    longint start;
    start = cycle;
    while (stim.busy() || plans.size() > 0 || model.events_pending() || model.links_busy() ||
           model.in_cell[0] || model.in_cell[1] || model.in_cell[2] || model.in_cell[3]) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        error($sformatf("traffic did not settle: words waiting %0d %0d %0d %0d, cells held %0d",
                        stim.source[0].size(), stim.source[1].size(), stim.source[2].size(),
                        stim.source[3].size(), model.cells_held()));
        finish_run();
      end
    end
    wait_cycles(2);
  endtask

  task automatic drain();
    int queued;
    slot_auto   = 1'b1;
    slot_always = 1'b0;
    slot_budget = 0;
    do begin
      @(cycle_done);
      queued = 0;
      for (int p = 0; p < PORTS; p++) begin
        queued += model.queued_cells(p);
      end
    end while (queued > 0 || stim.busy() || model.in_cell[0] || model.in_cell[1] ||
               model.in_cell[2] || model.in_cell[3]);
    slot_auto = 1'b0;
    wait_quiet();
  endtask

  // A queue that holds a cell in buffer, or -1
  function automatic int held_queue(int buffer);
    for (int q = 0; q < QUEUES; q++) begin
      if (model.fifo[buffer][q].size() > 0) begin
        return q;
      end
    end
    return -1;
  endfunction

  // Streams good cells into empty buffers with no grants until every port
  // holds ready low, and counts the cells that each port took
  // A label of -1 draws each cell's label at random
  task automatic fill_buffers(output int least, input int label = -1);
    int taken [PORTS];
    int first [PORTS];
    bit stalled;

    for (int p = 0; p < PORTS; p++) begin
      if (model.occupied[p] != 0) begin
        error($sformatf("buffer %0d not empty before the capacity count", p));
      end
      first[p] = sop_count[p];
      for (int c = 0; c < CAPACITY + 4; c++) begin
        stim.push_cell(p, label < 0 ? 12'(stim.below(labels_in_use)) : 12'(label));
      end
    end
    do begin
      @(cycle_done);
      stalled = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (stall_run[p] < 48) begin
          stalled = 1'b0;
        end
      end
    end while (!stalled && stim.busy());

    least = CAPACITY + 4;
    for (int p = 0; p < PORTS; p++) begin
      taken[p] = sop_count[p] - first[p];
      $display("port %0d took %0d cells", p, taken[p]);
      if (taken[p] < least) begin
        least = taken[p];
      end
      if (taken[p] != CAPACITY) begin
        error($sformatf("port %0d took %0d cells into an empty buffer", p, taken[p]));
      end
      stim.source[p].delete();
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  function automatic void check_codes();
    bit [31:0] words [WORDS];
    words[0] = 32'h1234_5678;
    for (int w = 1; w < WORDS; w++) begin
      words[w] = w;
    end
    if (codes::hec8(24'h123456) != 8'h7C || codes::crc32_cell(words, 0, 0) != 32'h2075_75D4 ||
        codes::crc32_cell(words, 1, 14) != 32'h188C_189E) begin
      error("check codes differ from the reference values");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int worst_ingress;
    int worst_link;

    junk_inputs = 1'b0;
    standard_labels();

    note("saturated ports, with a store of cells before the grants start");
    measure_ingress = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 80; c++) begin
        stim.push_cell(p, 12'(stim.below(4)));
      end
    end
    while (sop_count[0] < 12) @(cycle_done);

    note("every link granted in every slot");
    measure_links = 1'b1;
    slot_always   = 1'b1;
    slot_budget   = 64;
    next_slot     = cycle + 1;
    slot_auto     = 1'b1;
    while (slot_auto) @(cycle_done);
    wait_cycles(FIRST_WORD + WORDS);
    measure_links = 1'b0;
    slot_always   = 1'b0;

    while (stim.busy()) @(cycle_done);
    measure_ingress = 1'b0;
    drain();
    check_cell_counts();
    for (int k = 0; k < LINKS; k++) begin
      reg_check(counter_address(link_counter(k, NO_CELL)));
    end

    // figures
    worst_ingress = 0;
    worst_link    = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (worst_interval[p] > worst_ingress) begin
        worst_ingress = worst_interval[p];
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (link_cells[k] != 64) begin
        error($sformatf("link %0d sent %0d cells in 64 granted slots", k, link_cells[k]));
      end
      if (link_worst[k] > worst_link) begin
        worst_link = link_worst[k];
      end
    end
    $display("FIGURE ingress_cycles_per_cell %0d", worst_ingress);
    $display("FIGURE link_cycles_per_cell %0d", worst_link);
  endtask

  // --------------------------------------------------------------------------
  // Run: latency
  // --------------------------------------------------------------------------

  task automatic run_latency();
    int     buffer;
    int     worst;
    longint mark;
    longint g;

    standard_labels(1);
    worst = 0;

    note("grant two cycles after word 15, the first slot in which it may leave");
    for (int k = 0; k < LINKS; k++) begin
      buffer = (k + 1) % PORTS;
      mark   = last_word15[buffer];
      stim.push_cell(buffer, 12'h0);
      while (last_word15[buffer] == mark) @(cycle_done);
      g = last_word15[buffer] + ELIGIBLE_DELAY;
      plan_grant(g, k, standard_queue(buffer, 0));
      wait_until(g + FIRST_WORD + WORDS + 4);
      if (link_last_sop[k] <= g) begin
        error($sformatf("link %0d sent no cell for the grant in cycle %0d", k, g));
        worst = 99;
      end else if (int'(link_last_sop[k] - g) > worst) begin
        worst = int'(link_last_sop[k] - g);
      end
      wait_cycles(20);
    end

    note("one cycle earlier the cell is not yet eligible");
    mark = last_word15[0];
    stim.push_cell(0, 12'h0);
    while (last_word15[0] == mark) @(cycle_done);
    g = last_word15[0] + ELIGIBLE_DELAY - 1;
    plan_grant(g, 2, standard_queue(0, 0));
    plan_grant(g + SLOT_CYCLES, 3, standard_queue(0, 0));
    wait_quiet();
    check_counters(link_counter(0, SENT), COUNTERS - 1);
    $display("FIGURE grant_latency_cycles %0d", worst);
  endtask

  // --------------------------------------------------------------------------
  // Run: capacity
  // --------------------------------------------------------------------------

  task automatic run_capacity();
    int first;
    int second;

    standard_labels(QUEUES);
    fill_buffers(first);

    note("a freed slot is offered, taken and written at once");
    for (int p = 0; p < PORTS; p++) begin
      stim.push_cell(p, 12'(stim.below(QUEUES)));
    end
    wait_cycles(4);
    slot_budget = 1;
    next_slot   = cycle + 1;
    slot_auto   = 1'b1;
    wait_cycles(40);
    if (stim.busy()) begin
      error("a port did not take the slot that a read freed");
    end
    drain();
    fill_buffers(second);
    $display("FIGURE buffer_cells %0d", first < second ? first : second);
    drain();

    // A third fill links all 32 cells of each buffer into one queue, so that
    // every next pointer is written and later read
    fill_buffers(second, 0);
    drain();
    check_cell_counts();
  endtask

  // --------------------------------------------------------------------------
  // Run: errors
  // --------------------------------------------------------------------------

  task automatic run_errors();
    int     least;
    int     first;
    longint g;

    standard_labels();
    for (int p = 0; p < PORTS; p++) begin
      set_entry(p, 4, 1'b0, standard_queue(p, 0), 12'hBAD);
    end

    note("every check, alone and together, with all ports saturated");
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 44; c++) begin
        case (c % 11)
          0, 1, 2 : stim.push_cell(p, 12'(stim.below(4)));
          3       : stim.push_cell(p, 12'(stim.below(4)), BAD_HEC);
          4       : stim.push_cell(p, 12'(stim.below(4)), BAD_IGNORED);
          5       : stim.push_cell(p, c % 2 ? 12'(LABEL_ENTRIES + stim.below(128 - LABEL_ENTRIES)) :
                                                12'(128 + stim.below(3968)));
          6       : stim.push_cell(p, c % 2 ? 12'h004 : 12'h014);
          7       : stim.push_cell(p, 12'(stim.below(4)), BAD_PAYLOAD);
          8       : stim.push_cell(p, 12'(stim.below(4)), BAD_CRC);
          9       : stim.push_cell(p, 12'(stim.below(4)), BAD_BOTH);
          default : stim.push_cell(p, 12'h004, BAD_CRC);
        endcase
      end
    end
    next_slot = cycle + 1;
    slot_auto = 1'b1;
    while (stim.busy()) @(cycle_done);
    drain();

    note("a drop on the edges around the one at which a read frees its slot");
    for (int c = 0; c < CAPACITY - 1; c++) begin
      stim.push_cell(1, 12'(stim.below(4)));
    end
    wait_quiet();
    for (int w = 13; w <= 17; w++) begin
      g = cycle + 40;
      plan_grant(g, 0, held_queue(1));
      source_hold[1] = g + w - (WORDS - 1);
      stim.push_cell(1, 12'(stim.below(4)), BAD_CRC);
      wait_until(g + w + 1);
      if (last_word15[1] != g + w) begin
        error($sformatf("word 15 in cycle %0d, planned for %0d", last_word15[1], g + w));
      end
      wait_cycles(24);
      first = sop_count[1];
      for (int c = 0; c < 3; c++) begin
        stim.push_cell(1, 12'(stim.below(4)));
      end
      while (stall_run[1] < 48) @(cycle_done);
      if (sop_count[1] - first != 2) begin
        error($sformatf("port 1 took %0d cells into two free slots", sop_count[1] - first));
      end
      stim.source[1].delete();
      plan_grant(cycle + 3, 0, held_queue(1));
      wait_quiet();
    end
    drain();
    check_counters();

    fill_buffers(least);
  endtask

  // --------------------------------------------------------------------------
  // Run: framing
  // --------------------------------------------------------------------------

  task automatic run_framing();
    bit [31:0] words [WORDS];
    int        least;

    standard_labels();

    note("words without sop, before and between cells");
    for (int p = 0; p < PORTS; p++) begin
      stim.push_stray(p, 1 + p);
    end
    stim.push_cell(0, 12'h0);
    stim.push_stray(0, 2);
    stim.push_cell(0, 12'h1);
    stim.push_stray(0, 1);
    stim.make_cell(0, 12'h3, 8'h30, GOOD, words);
    stim.push_words(0, words, 4);
    stim.push_cell(0, 12'h2);

    note("short cells cut by the next start of cell");
    stim.make_cell(1, 12'h0, 8'h31, GOOD, words);
    stim.push_words(1, words, 5);
    stim.push_cell(1, 12'h1);
    stim.make_cell(1, 12'h2, 8'h32, GOOD, words);
    stim.push_words(1, words, 15);
    stim.push_cell(1, 12'h3);
    stim.make_cell(1, 12'h0, 8'h33, GOOD, words);
    stim.push_words(1, words, 1);
    stim.push_words(1, words, 1);
    stim.push_cell(1, 12'h0);

    note("a short cell, a pause, then the next cell");
    stim.make_cell(2, 12'h1, 8'h34, GOOD, words);
    stim.push_words(2, words, 7);
    stim.push_idle(2, 6);
    stim.push_cell(2, 12'h2);
    stim.make_cell(2, 12'h1, 8'h35, BAD_HEC, words);
    stim.push_words(2, words, 3);
    stim.push_cell(2, 12'h3, BAD_CRC);
    wait_quiet();

    note("the cell that holds the last free slot is cut at word 9");
    for (int c = 0; c < CAPACITY - 1; c++) begin
      stim.push_cell(3, 12'(c % 4));
    end
    stim.make_cell(3, 12'h2, 8'h36, GOOD, words);
    stim.push_words(3, words, 9);
    stim.push_cell(3, 12'h1);
    stim.push_cell(3, 12'h0);
    while (stim.source[3].size() > WORDS || stall_run[3] < 48) @(cycle_done);
    stim.source[3].delete();

    drain();
    check_counters(0, link_counter(0, SENT) - 1);
    fill_buffers(least);
  endtask

  // --------------------------------------------------------------------------
  // Run: label_rewrite
  // --------------------------------------------------------------------------

  task automatic run_label_rewrite();
    longint g;

    set_entry(0, 1, 1'b1, 7, 12'hAAA);
    set_entry(2, 1, 1'b1, 7, 12'h2AA);
    for (int c = 0; c < 3; c++) begin
      stim.push_cell(0, 12'h1);
    end
    stim.push_cell(2, 12'h1);
    stim.push_cell(2, 12'h1);
    wait_quiet();

    note("new destination, class and label while five cells wait");
    set_entry(0, 1, 1'b1, 10, 12'h555);
    reg_check(label_address(0, 1));
    stim.push_cell(0, 12'h1);
    stim.push_cell(0, 12'h1);
    wait_quiet();

    g = cycle + 4;
    for (int s = 0; s < 6; s++) begin
      plan_grant(g + SLOT_CYCLES * s, 0, 7);
      plan_grant(g + SLOT_CYCLES * s, 1, 10);
    end
    wait_quiet();

    note("invalid while cells wait");
    stim.push_cell(0, 12'h1);
    stim.push_cell(0, 12'h1);
    wait_quiet();
    set_entry(0, 1, 1'b0, 10, 12'h555);
    reg_check(label_address(0, 1));
    stim.push_cell(0, 12'h1);
    wait_quiet();
    g = cycle + 4;
    for (int s = 0; s < 3; s++) begin
      plan_grant(g + SLOT_CYCLES * s, 2, 10);
    end
    wait_quiet();
    check_counters(ingress_counter(0, ACCEPTED), ingress_counter(0, LABEL_MISS));
    check_counters(ingress_counter(2, ACCEPTED), ingress_counter(2, LABEL_MISS));
    check_counters(link_counter(0, SENT), COUNTERS - 1);
  endtask

  // --------------------------------------------------------------------------
  // Run: stored_fault
  // --------------------------------------------------------------------------

  task automatic run_stored_fault();
    int          fault_port [6];
    int          fault_word [6];
    int          fault_bit [6];
    model_cell   record;
    bit [31:0]   value;
    int unsigned flips;
    int          port;

    fault_port = '{1, 2, 3, 0, 1, 2};
    fault_word = '{0, 7, 15, 0, 0, -1};
    fault_bit  = '{2, 20, 0, 25, 17, 0};
    standard_labels(1);

    for (int f = 0; f < 6; f++) begin
      port = fault_port[f];
      stim.push_cell(port, 12'h0, GOOD, 8'(8'hE0 + f));
      wait_quiet();
      record = model.last_queued[port];
      if (record == null) begin
        error("fault target was not queued");
        continue;
      end

      // flip the stored bit, in the macro and in the model
      if (fault_word[f] >= 0) begin
        value = record.stored[fault_word[f]];
        flips = sram_fault_pkg::flips_done;
        sram_fault_pkg::flip_match = value;
        sram_fault_pkg::flip_bit   = fault_bit[f];
        sram_fault_pkg::flip_armed = 1'b1;
        wait_cycles(4);
        if (sram_fault_pkg::flips_done != flips + 1) begin
          error($sformatf("stored word %08h not found in any bank", value));
          sram_fault_pkg::flip_armed = 1'b0;
        end else if (!model.flip_stored(value, fault_bit[f])) begin
          error($sformatf("stored word %08h not found in the model", value));
        end
      end

      plan_grant(cycle + 3, f % LINKS, standard_queue(port, 0));
      wait_quiet();
    end
    check_counters(link_counter(0, SENT), COUNTERS - 1);
  endtask

  // --------------------------------------------------------------------------
  // Run: core_reset
  // --------------------------------------------------------------------------

  // The core reset falls at quarter-cycle steps until three register cycles
  // after the reg_ack of an access to entry a, from the start of the access
  // in a whole sweep and from two register cycles before the reg_ack
  // otherwise. An access to entry b follows. Each pass holds the reset,
  // presents the next access and chooses its kind in its own way:
  //
  //   pass  next access     reset held        access to entry b
  //   0     back to back    1 to 3 cycles     read
  //   1     back to back    4 to 22 cycles    read or write
  //   2     after a gap     1 to 22 cycles    read or write
  //
  // Phase sets where the core clock stands when the access is presented.
  // A label entry keeps all its fields but valid across the reset, so the
  // run compares the fields and the model checks the valid bit. Each step
  // also reads back the next SHARE registers in turn, or every register
  // with +full_readback.
  task automatic core_reset_sweep(bit write, int pass, int phase, bit whole);
    localparam int        PORT    = 1;
    localparam int        ENTRY_A = 10;
    localparam int        ENTRY_B = 11;
    localparam bit [31:0] FIELDS  = 32'h0000_FFFF;
    localparam int        SHARE   = 4;

    bit [31:0] value_a;
    bit [31:0] value_b;
    bit [31:0] next_a;
    bit [31:0] next_b;
    bit [31:0] result;
    realtime   at;
    realtime   span;
    realtime   offset;
    bit        write_b;
    int        gap;
    int        hold;
    int        step;
    int        failed_steps;
    int        errors_before;
    realtime   first_failure;
    string     kind;
    string     where;

    kind = write ? "write" : "read";
    note($sformatf("core reset swept across a label %s and the next access, pass %0d, phase %0d", kind, pass, phase));
    value_b = sweep_value();
    reg_write(label_address(PORT, ENTRY_B), value_b);
    value_a = sweep_value();
    reg_write(label_address(PORT, ENTRY_A), value_a);
    present_next(write, label_address(PORT, ENTRY_A), value_a, -1, phase, at);
    reg_wait();
    if (!write) begin
      void'(next_result(label_address(PORT, ENTRY_A)));
    end
    span = reg_acked_at - at;

    step         = 0;
    failed_steps = 0;
    for (offset = whole ? 0.0ns : span - 2 * REG_PERIOD; offset <= span + 3 * REG_PERIOD; offset += core_tick_step / 4) begin
      errors_before = error_count;
      write_b = pass > 0 && step % 2 == 1;
      gap     = pass < 2 ? 0 : 1 + step % 3;
      case (pass)
        0       : hold = 1 + step % 3;
        1       : hold = 4 + 3 * (step % 7);
        default : hold = step % 2 ? 1 + step % 3 : 4 + 3 * (step % 7);
      endcase
      where = $sformatf("core reset %0.3f ns into the %s of entry %0d (pass %0d, phase %0d)", offset, kind, ENTRY_A,
                        pass, phase);

      // entry a valid again, so that a read tells the values before and after the reset apart
      if (!write) begin
        value_a = sweep_value();
        reg_write(label_address(PORT, ENTRY_A), value_a);
      end
      next_a = sweep_value();
      next_b = sweep_value();

      present_next(write, label_address(PORT, ENTRY_A), next_a, gap, phase, at);
      reg_start(write_b, label_address(PORT, ENTRY_B), next_b, -1, !write_b);
      core_reset_at(at + offset, hold);
      reg_wait();
      while (!model.core_running()) @(cycle_done);

      if (!write) begin
        result = next_result(label_address(PORT, ENTRY_A));
        if ((result & FIELDS) != (value_a & FIELDS)) begin
          error($sformatf("%s: it read %08h, expected the fields of %08h", where, result, value_a));
        end
      end
      if (!write_b) begin
        result = next_result(label_address(PORT, ENTRY_B));
        if ((result & FIELDS) != (value_b & FIELDS)) begin
          error($sformatf("%s: the next access, a read of entry %0d, gave %08h, expected the fields of %08h",
                          where, ENTRY_B, result, value_b));
        end
      end
      if (write) begin
        reg_read(label_address(PORT, ENTRY_A), result);
        if ((result & FIELDS) != (next_a & FIELDS)) begin
          error($sformatf("%s: entry %0d reads %08h afterwards, expected the fields of %08h", where, ENTRY_A,
                          result, next_a));
        end
      end
      if (write_b) begin
        value_b = next_b;
        reg_read(label_address(PORT, ENTRY_B), result);
        if ((result & FIELDS) != (value_b & FIELDS)) begin
          error($sformatf("%s: entry %0d reads %08h after the next access, a write, expected the fields of %08h",
                          where, ENTRY_B, result, value_b));
        end
      end
      read_back(where, full_readback ? REGISTERS : SHARE);

      if (error_count > errors_before) begin
        if (failed_steps == 0) begin
          first_failure = offset;
        end
        failed_steps++;
      end
      step++;
    end
    $display("core reset swept over %0d steps of %0.3f ns across a %s acknowledged %0.3f ns after it was presented, pass %0d, phase %0d",
             step, core_tick_step / 4, kind, span, pass, phase);
    if (failed_steps > 0) begin
      failed_cases.push_back($sformatf("core reset sweep across a label %s, pass %0d, phase %0d: %0d of %0d steps failed, the first at %0.3f ns",
                                       kind, pass, phase, failed_steps, step, first_failure));
    end
  endtask

  task automatic run_core_reset();
    int        least;
    int        bypass_delay;
    longint    start;
    realtime   at;
    bit [31:0] value;

    // the readbacks in the sweeps take the run past the usual watchdog
    cycle_limit = full_readback ? 20000000 : 300000;

    standard_labels();
    fill_labels();
    read_back("after the power-up reset");
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 24; c++) begin
        stim.push_cell(p, 12'(stim.below(4)));
      end
    end
    next_slot = cycle + 1;
    slot_auto = 1'b1;

    note("reset in mid-cell and mid-traffic, with a register write made during it");
    start = cycle;
    while (!(model.in_cell[0] && model.current[0].received >= 6 && model.links_busy() && cycle - start > 200)) begin
      @(cycle_done);
    end
    core_reset_level = 1'b0;
    stim.keep_current_cell(0);
    stim.source[1].delete();
    stim.source[2].delete();
    stim.source[3].delete();
    wait_cycles(3);
    reg_start(1'b1, label_address(3, 0), entry_image(1'b1, standard_queue(3, 0), standard_label(3, 0)));
    wait_cycles(9);
    core_reset_level = 1'b1;
    wait_cycles(1);
    source_hold[1] = model.release_cycle;
    stim.push_cell(1, 12'h1);
    reg_wait();
    read_back("after a core reset in mid-cell and mid-traffic");

    note("labels lost their valid bits");
    standard_labels();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 12; c++) begin
        stim.push_cell(p, 12'(stim.below(4)));
      end
    end

    note("reset in a request sequence, with an access and a cell just after it");
    start = cycle;
    while (!(cycle - model.request_slot == 8 && cycle - start > 100)) @(cycle_done);
    core_reset_level = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      stim.source[p].delete();
    end
    wait_cycles(5);
    core_reset_level = 1'b1;
    wait_cycles(1);
    source_hold[2] = model.release_cycle;
    stim.push_cell(2, 12'h2);
    while (!model.core_running()) @(cycle_done);
    reg_check(label_address(2, 2));
    read_back("after a core reset in a request sequence");

    note("counter writes cut by the core reset before and after they take effect");
    for (int late = 0; late < 2; late++) begin
      present_next(1'b1, counter_address(ingress_counter(2, HEC_ERROR)), 32'hC0DE_0000 + late, 0, 1, at);
      core_reset_at(at + (late ? 200.0ns : 60.0ns), 3);
      reg_wait();
      while (!model.core_running()) @(cycle_done);
      read_back($sformatf("after a core reset %s a counter write took effect", late ? "after" : "before"));
      reg_read(counter_address(ingress_counter(2, HEC_ERROR)), value);
      note($sformatf("the counter reads %08h", value));
    end

    standard_labels();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 6; c++) begin
        stim.push_cell(p, 12'(stim.below(4)));
      end
    end
    while (stim.busy()) @(cycle_done);
    drain();
    check_counters();
    fill_buffers(least);

    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase < 4; phase++) begin
        core_reset_sweep(1'(write), 0, phase, phase == 0);
      end
      core_reset_sweep(1'(write), 1, 1, 1'b1);
      core_reset_sweep(1'(write), 2, 2, 1'b0);
    end

    // The model stays in reset and the outputs go unchecked in test mode,
    // where the release skips the two synchronizer cycles.
    note("test mode passes the pin reset straight through");
    core_reset_level = 1'b0;
    reg_reset_level  = 1'b0;
    wait_cycles(4);
    in_test_mode = 1'b1;
    wait_cycles(4);
    release_core(bypass_delay);
    if (bypass_delay != ready_delay - RELEASE_DELAY) begin
      error($sformatf("ports ready %0d cycles after the reset pin in test mode and %0d outside it",
                      bypass_delay, ready_delay));
    end
    core_reset_level = 1'b0;
    wait_cycles(2);
    in_test_mode = 1'b0;
    wait_cycles(20);
    reg_reset_level = 1'b1;
    release_core(bypass_delay);
    wait_cycles(2);
    read_back("after the resets in and out of test mode");
  endtask

  // --------------------------------------------------------------------------
  // Run: reg_reset
  // --------------------------------------------------------------------------

  task automatic register_reset(int length);
    reg_reset_level = 1'b0;
    repeat (length) @(reg_tick);
    reg_reset_level = 1'b1;
  endtask

  int unsigned sweep_serial = 0;

  // Valid label entries, never 0, whose labels repeat only after 4096 values
  function automatic bit [31:0] sweep_value();
    sweep_serial++;
    return entry_image(1'b1, int'(sweep_serial % QUEUES), 12'h400 + 12'(sweep_serial));
  endfunction

  // The register reset falls at every core-cycle step from one register
  // cycle before a label write is presented to two after its reg_ack. Only
  // the written entry may change, to its old or its new value, and the next
  // write, to another entry with other data, must work. Phase sets where the
  // core clock stands when the write is presented. Each step reads back the
  // sweep's entries and the next SHARE registers in turn, so that a register
  // changed by a step is found within a few steps, and the sweep ends with
  // a readback of every register. With +full_readback every step reads back
  // every register.
  task automatic register_reset_sweep(int phase);
    localparam int PORT  = 2;
    localparam int FIRST = 20;
    localparam int COUNT = 6;
    localparam int SHARE = 32;

    bit [31:0] known [LABEL_ENTRIES];
    bit [31:0] value;
    bit [31:0] next_x;
    realtime   at;
    realtime   span;
    realtime   offset;
    bit        acked;
    int        x;
    int        y;
    int        step;
    int        failed_steps;
    int        errors_before;
    realtime   first_failure;
    string     where;

    note($sformatf("register reset swept across a label write, phase %0d", phase));
    for (int i = FIRST; i < FIRST + COUNT; i++) begin
      known[i] = sweep_value();
      reg_start(1'b1, label_address(PORT, i), known[i]);
    end
    reg_wait();

    known[FIRST] = sweep_value();
    present_next(1'b1, label_address(PORT, FIRST), known[FIRST], -1, phase, at);
    reg_wait();
    span = reg_acked_at - at;

    step         = 0;
    failed_steps = 0;
    for (offset = 2.0ns - REG_PERIOD; offset <= span + 2 * REG_PERIOD; offset += core_tick_step) begin
      errors_before = error_count;
      x      = FIRST + step % COUNT;
      y      = FIRST + (step + 3) % COUNT;
      next_x = sweep_value();
      where  = $sformatf("register reset %0.3f ns into a write of %08h to entry %0d of port %0d (phase %0d)",
                         offset, next_x, x, PORT, phase);
      present_next(1'b1, label_address(PORT, x), next_x, -1, phase, at);
      register_reset_at(at + offset, 1 + step % 3);
      reg_wait();
      acked = reg_completed;

      // the sweep's entries, then a share of all registers
      for (int i = FIRST; i < FIRST + COUNT; i++) begin
        reg_start(1'b0, label_address(PORT, i), 32'h0, 0, 1'b1);
      end
      reg_wait();
      for (int i = FIRST; i < FIRST + COUNT; i++) begin
        value = next_result(label_address(PORT, i));
        if (i == x && !(value == next_x || (!acked && value == known[x]))) begin
          error($sformatf("%s: entry reads %08h, expected %s%08h", where, value,
                          acked ? "" : $sformatf("%08h or ", known[x]), next_x));
        end else if (i != x && value != known[i]) begin
          error($sformatf("%s: entry %0d reads %08h, expected %08h", where, i, value, known[i]));
        end
      end
      read_back(where, full_readback ? REGISTERS : SHARE);

      // the next write
      known[y] = sweep_value();
      reg_write(label_address(PORT, y), known[y]);
      reg_read(label_address(PORT, y), value);
      if (value != known[y]) begin
        error($sformatf("%s: the next write, to entry %0d, reads back %08h, expected %08h", where, y, value, known[y]));
      end

      known[x] = sweep_value();
      reg_write(label_address(PORT, x), known[x]);
      if (error_count > errors_before) begin
        if (failed_steps == 0) begin
          first_failure = offset;
        end
        failed_steps++;
      end
      step++;
    end
    $display("register reset swept over %0d steps of %0.3f ns across a write acknowledged %0.3f ns after it was presented, phase %0d",
             step, core_tick_step, span, phase);
    if (failed_steps > 0) begin
      failed_cases.push_back($sformatf("register reset sweep across a label write, phase %0d: %0d of %0d steps failed, the first at %0.3f ns",
                                       phase, failed_steps, step, first_failure));
    end
    read_back($sformatf("after the register-reset sweep, phase %0d", phase));
  endtask

  task automatic run_reg_reset();
    realtime   at;
    realtime   cut_times [3];
    bit [31:0] value;

    // every step of the sweeps reads back every register
    if (full_readback) begin
      cycle_limit = 20000000;
    end

    cut_times = '{40.0ns, 60.0ns, 200.0ns};

    standard_labels();
    fill_labels();
    read_back("after the power-up reset");
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 40; c++) begin
        stim.push_cell(p, 12'(stim.below(4)));
      end
    end
    next_slot = cycle + 1;
    slot_auto = 1'b1;
    wait_cycles(100);

    note("a read cut by the reset, then a read in the first cycle after it");
    reg_start(1'b0, counter_address(ingress_counter(0, ACCEPTED)), 32'h0);
    repeat (4) @(reg_tick);
    register_reset(3);
    reg_wait();
    if (reg_completed) begin
      error("register access survived the register reset");
    end
    reg_check(label_address(0, 1));
    read_back("after a register reset that cut a read");

    note("a write cut by the reset, then written again and read back");
    reg_start(1'b1, label_address(3, 30), entry_image(1'b1, 9, 12'h3A5));
    repeat (3) @(reg_tick);
    register_reset(2);
    reg_wait();
    read_back("after a register reset that cut a label write");
    set_entry(3, 30, 1'b1, 12, 12'h5A3);
    reg_check(label_address(3, 30));

    // The request is sampled about 49 ns after the time that present_next
    // returns, so the reset at 60 ns leaves a request pulse shorter than a
    // core cycle, which the core may or may not take.
    note("counter writes cut by the reset before the request, just after it and after the write");
    for (int cut = 0; cut < 3; cut++) begin
      present_next(1'b1, counter_address(ingress_counter(1, CRC_ERROR)), 32'hC0DE_0010 + cut, 0, 1, at);
      register_reset_at(at + cut_times[cut], 2);
      reg_wait();
      read_back($sformatf("after a register reset %0.0f ns into a counter write", cut_times[cut]));
      reg_read(counter_address(ingress_counter(1, CRC_ERROR)), value);
      note($sformatf("the counter reads %08h", value));
    end

    note("idle and long resets while cells flow");
    register_reset(1);
    reg_check(counter_address(link_counter(1, SENT)));
    read_back("after an idle register reset");
    wait_cycles(40);
    register_reset(20);
    reg_check(counter_address(ingress_counter(2, ACCEPTED)));
    read_back("after a long register reset");

    while (stim.busy()) @(cycle_done);
    drain();
    register_reset_sweep(0);
    register_reset_sweep(2);
  endtask

  // --------------------------------------------------------------------------
  // Run: collisions
  // --------------------------------------------------------------------------

  localparam int MATCH_ENTRY = 16;
  localparam int PAIR_QUEUE  = 8;

  bit match_entry_set [PORTS][QUEUES];

  // Writes entry MATCH_ENTRY + queue of a port, which leads to that queue,
  // unless it is written already
  function automatic void match_entry(int port, int queue);
    if (!match_entry_set[port][queue]) begin
      reg_start(1'b1, label_address(port, MATCH_ENTRY + queue), entry_image(1'b1, queue, 12'hC00 + 12'(QUEUES * port + queue)));
      match_entry_set[port][queue] = 1'b1;
    end
  endfunction

  // One slot of the match cases. A fresh case starts from a core reset, so
  // that it does not rest on the outcome of an earlier one, and moves each
  // link to its round-robin position with a slot of its own that only that
  // position's buffer can serve. held[k] gives the buffers that hold one
  // cell of link k's queue, a queue of -1 leaves the link without a grant,
  // and chosen[k] is the buffer that link k must read, or -1 for none.
  task automatic match_case(string title, bit fresh, int position [LINKS], int queue [LINKS], bit [3:0] held [LINKS],
                            int chosen [LINKS]);
    bit        placed [PORTS][QUEUES];
    bit        failed;
    bit [31:0] count;
    longint    g;
    int        q;
    int        delay;
    int        no_cell;

    note(title);
    failed = 1'b0;

    // reset and positions
    if (fresh) begin
      core_reset_level = 1'b0;
      wait_cycles(4);
      release_core(delay);
      for (int b = 0; b < PORTS; b++) begin
        for (int i = 0; i < QUEUES; i++) begin
          match_entry_set[b][i] = 1'b0;
        end
      end
      for (int k = 0; k < LINKS; k++) begin
        if (position[k] != LINKS - 1) begin
          match_entry(position[k], k);
        end
      end
      reg_wait();
      for (int k = 0; k < LINKS; k++) begin
        if (position[k] != LINKS - 1) begin
          stim.push_cell(position[k], 12'(MATCH_ENTRY + k));
          wait_quiet();
          plan_grant(cycle + 3, k, k);
          wait_quiet();
        end
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (model.last_buffer[k] != position[k]) begin
        error($sformatf("%s: the model holds link %0d at position %0d", title, k, model.last_buffer[k]));
      end
    end

    // label entries, written back to back
    for (int k = 0; k < LINKS; k++) begin
      for (int b = 0; b < PORTS; b++) begin
        if (queue[k] >= 0 && held[k][b]) begin
          match_entry(b, queue[k]);
        end
      end
    end
    reg_wait();

    // cells, then no traffic until the slot
    for (int b = 0; b < PORTS; b++) begin
      for (int i = 0; i < QUEUES; i++) begin
        placed[b][i] = 1'b0;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      q = queue[k];
      for (int b = 0; b < PORTS; b++) begin
        if (q >= 0 && model.fifo[b][q].size() > 0 && !placed[b][q]) begin
          error($sformatf("%s: buffer %0d already holds queue %0d", title, b, q));
        end
      end
      for (int b = 0; b < PORTS; b++) begin
        if (q >= 0 && held[k][b] && !placed[b][q]) begin
          stim.push_cell(b, 12'(MATCH_ENTRY + q));
          placed[b][q] = 1'b1;
        end
      end
    end
    wait_quiet();

    // the slot, and counters that start from 0
    for (int k = 0; k < LINKS; k++) begin
      reg_start(1'b1, counter_address(link_counter(k, NO_CELL)), 32'h0, 0);
    end
    reg_wait();
    g = cycle + 3;
    for (int k = 0; k < LINKS; k++) begin
      if (queue[k] >= 0) begin
        plan_grant(g, k, queue[k]);
      end
    end
    wait_quiet();

    for (int k = 0; k < LINKS; k++) begin
      if (link_last_sop[k] == g + FIRST_WORD && link_last_buffer[k] != chosen[k]) begin
        failed = 1'b1;
        error($sformatf("%s: link %0d sent a cell of buffer %0d, expected %s", title, k, link_last_buffer[k],
                        chosen[k] < 0 ? "none" : $sformatf("buffer %0d", chosen[k])));
      end else if (link_last_sop[k] != g + FIRST_WORD && chosen[k] >= 0) begin
        failed = 1'b1;
        error($sformatf("%s: link %0d sent no cell, expected one of buffer %0d", title, k, chosen[k]));
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      no_cell = queue[k] >= 0 && chosen[k] < 0;
      reg_read(counter_address(link_counter(k, NO_CELL)), count);
      if (count != no_cell) begin
        failed = 1'b1;
        error($sformatf("%s: link %0d counts %0d grants that found no cell, expected %0d", title, k, count, no_cell));
      end
    end
    if (failed) begin
      failed_cases.push_back(title);
    end
  endtask

  // Queue q is {destination, class}, so the first case holds queue (5, 0) in
  // buffers 0 and 1 and queue (2, 0) in buffer 0 alone
  task automatic match_cases();
    match_case("match: link 0 leaves buffer 0 to link 1, whose queue no other buffer holds", 1'b1,
               '{3, 3, 3, 3}, '{10, 4, -1, -1}, '{4'b0011, 4'b0001, 4'b0000, 4'b0000}, '{1, 0, -1, -1});
    match_case("match: three links served only by moving links 0 and 1", 1'b1,
               '{1, 0, 3, 3}, '{1, 2, 3, -1}, '{4'b1100, 4'b0110, 4'b0010, 4'b0000}, '{3, 2, 1, -1});
    match_case("match: four links served only by moving links 0, 1 and 2", 1'b1,
               '{3, 2, 1, 3}, '{7, 8, 11, 12}, '{4'b1001, 4'b0011, 4'b0110, 4'b0100}, '{3, 0, 1, 2});
    match_case("match: two largest matches, link 0 at position 3 takes buffer 1", 1'b1,
               '{3, 0, 1, 2}, '{13, 14, 15, 0}, '{4'b1011, 4'b0001, 4'b1110, 4'b0100}, '{1, 0, 3, 2});
    match_case("match: the same grants, link 0 at position 1 takes buffer 3", 1'b1,
               '{1, 0, 3, 2}, '{13, 14, 15, 0}, '{4'b1011, 4'b0001, 4'b1110, 4'b0100}, '{3, 0, 1, 2});
    match_case("match: one cell for three links, links 2 and 3 unmatched, link 1 finds none", 1'b1,
               '{3, 0, 1, 2}, '{3, 4, 3, 3}, '{4'b0001, 4'b0000, 4'b0001, 4'b0001}, '{0, -1, -1, -1});
    match_case("match: links 2 and 3 kept their positions", 1'b0,
               '{0, 0, 1, 2}, '{-1, -1, 12, 12}, '{4'b0000, 4'b0000, 4'b1111, 4'b1111}, '{-1, -1, 2, 3});
    match_case("match: link 0 without a grant, link 1 decides before link 2", 1'b1,
               '{1, 0, 3, 2}, '{-1, 0, 2, 8}, '{4'b0000, 4'b0011, 4'b0110, 4'b1110}, '{-1, 1, 2, 3});
    drain();
  endtask

  // Buffers that the specified rule gives each link, brute force: the most
  // links served, then link by link the earliest round-robin step, a link
  // without a buffer counting after every step
  function automatic void preferred_match(bit [3:0] held [LINKS], int position [LINKS], output int chosen [LINKS]);
    int best_size;
    int best_key [LINKS];
    int size;
    int key [LINKS];
    int assignment [LINKS];
    bit better;

    best_size = -1;
    foreach (chosen[k]) begin
      chosen[k]   = -1;
      best_key[k] = 0;
    end
    for (int code = 0; code < 256; code++) begin
      for (int k = 0; k < LINKS; k++) begin
        assignment[k] = (code >> (2 * k)) & 3;
      end
      if (assignment[0] == assignment[1] || assignment[0] == assignment[2] || assignment[0] == assignment[3] ||
          assignment[1] == assignment[2] || assignment[1] == assignment[3] || assignment[2] == assignment[3]) begin
        continue;
      end
      size = 0;
      for (int k = 0; k < LINKS; k++) begin
        if (held[k][assignment[k]]) begin
          size++;
          key[k] = (assignment[k] - position[k] - 1 + 2 * LINKS) % LINKS;
        end else begin
          key[k] = LINKS;
        end
      end
      better = size > best_size;
      if (size == best_size) begin
        for (int k = 0; k < LINKS; k++) begin
          if (key[k] != best_key[k]) begin
            better = key[k] < best_key[k];
            break;
          end
        end
      end
      if (better) begin
        best_size = size;
        best_key  = key;
        for (int k = 0; k < LINKS; k++) begin
          chosen[k] = held[k][assignment[k]] ? assignment[k] : -1;
        end
      end
    end
  endfunction

  // Pairs of assignments of the four links to the four buffers, each link
  // holding cells in the two buffers that the pair gives it. A pair that
  // differs by one cycle of buffers, whose union holds no third full match,
  // runs with every link granted. Every pair runs with link 0 without a
  // grant, which moves each decision past an unserved link. The first
  // setting runs twice in a row and the second four times: the round-robin
  // positions that each slot leaves then favour another assignment. Cells
  // left after a slot are drained by further slots.
  task automatic match_pairs();
    int       first [LINKS];
    int       second [LINKS];
    int       position [LINKS];
    int       chosen [LINKS];
    bit [3:0] held [LINKS];
    int       pairs;
    int       failures;
    int       differing;
    int       length;
    int       link;
    int       start;
    bit       grant_zero;
    longint   g;
    bit       left;

    pairs    = 0;
    failures = 0;
    for (int k = 0; k < LINKS; k++) begin
      for (int b = 0; b < PORTS; b++) begin
        match_entry(b, PAIR_QUEUE + k);
      end
    end
    reg_wait();

    for (int one = 0; one < 256; one++) begin
      for (int two = one + 1; two < 256; two++) begin
        for (int k = 0; k < LINKS; k++) begin
          first[k]  = (one >> (2 * k)) & 3;
          second[k] = (two >> (2 * k)) & 3;
        end
        if (first[0] == first[1] || first[0] == first[2] || first[0] == first[3] || first[1] == first[2] ||
            first[1] == first[3] || first[2] == first[3] || second[0] == second[1] || second[0] == second[2] ||
            second[0] == second[3] || second[1] == second[2] || second[1] == second[3] || second[2] == second[3]) begin
          continue;
        end

        // one cycle: from the first differing link, each step goes to the
        // link that holds, in the first assignment, the buffer that the
        // present link takes in the second
        differing = 0;
        start     = -1;
        for (int k = LINKS - 1; k >= 0; k--) begin
          if (first[k] != second[k]) begin
            differing++;
            start = k;
          end
        end
        length = 0;
        link   = start;
        do begin
          for (int k = 0; k < LINKS; k++) begin
            if (first[k] == second[link]) begin
              link = k;
              break;
            end
          end
          length++;
        end while (link != start);
        for (int run = 0; run < 6; run++) begin
          grant_zero = run < 2;
          if (grant_zero && length != differing) begin
            continue;
          end
          for (int k = 0; k < LINKS; k++) begin
            held[k]     = (k == 0 && !grant_zero) ? 4'b0000 : 4'(1 << first[k]) | 4'(1 << second[k]);
            position[k] = model.last_buffer[k];
          end
          preferred_match(held, position, chosen);
          for (int b = 0; b < PORTS; b++) begin
            for (int k = 0; k < LINKS; k++) begin
              if (held[k][b]) begin
                stim.push_cell(b, 12'(MATCH_ENTRY + PAIR_QUEUE + k));
              end
            end
          end
          wait_quiet();

          g = cycle + 3;
          for (int k = 0; k < LINKS; k++) begin
            if (held[k] != 4'b0000) begin
              plan_grant(g, k, PAIR_QUEUE + k);
            end
          end
          wait_quiet();
          pairs++;
          for (int k = 0; k < LINKS; k++) begin
            if ((link_last_sop[k] == g + FIRST_WORD ? link_last_buffer[k] : -1) != chosen[k]) begin
              failures++;
              error($sformatf("match pair %0d: link %0d read buffer %0d, expected %0d", pairs, k,
                              link_last_sop[k] == g + FIRST_WORD ? link_last_buffer[k] : -1, chosen[k]));
            end
          end

          for (int round = 0; round < 3; round++) begin
            left = 1'b0;
            g    = cycle + 3;
            for (int k = 0; k < LINKS; k++) begin
              for (int b = 0; b < PORTS; b++) begin
                if (model.fifo[b][PAIR_QUEUE + k].size() > 0) begin
                  left = 1'b1;
                end
              end
            end
            if (!left) begin
              break;
            end
            for (int k = 0; k < LINKS; k++) begin
              plan_grant(g, k, PAIR_QUEUE + k);
            end
            wait_quiet();
          end
        end
      end
    end
    $display("match pairs: %0d slots, %0d links read another buffer than the rule gives", pairs, failures);
    if (failures > 0) begin
      failed_cases.push_back($sformatf("match pairs: %0d links read another buffer than the rule gives", failures));
    end
  endtask

  task automatic run_collisions();
    longint g;
    longint word0;
    longint mark;
    int     delta;
    int     least;

    match_cases();
    match_pairs();

    for (int p = 0; p < PORTS; p++) begin
      set_entry(p, 0, 1'b1, 5, 12'h500 + 12'(p));
    end
    set_entry(1, 1, 1'b1, 9, 12'h910);
    set_entry(1, 2, 1'b1, 6, 12'h600);

    note("enqueue and dequeue of a one-cell queue at the same edge");
    stim.push_cell(0, 12'h0);
    wait_quiet();
    for (int s = 0; s < 5; s++) begin
      delta = s - 2;
      g     = cycle + 40;
      word0 = g + delta - (WORDS - 1);
      source_hold[0] = word0;
      stim.push_cell(0, 12'h0);
      plan_grant(g, 0, 5);
      wait_until(g + 2);
      if (last_word15[0] != g + delta) begin
        error($sformatf("word 15 in cycle %0d, planned for %0d", last_word15[0], g + delta));
      end
      wait_cycles(24);
    end
    plan_grant(cycle + 2, 0, 5);
    plan_grant(cycle + 2 + SLOT_CYCLES, 0, 5);
    wait_quiet();

    note("grants one, two and three cycles after a link to an empty queue");
    for (int offset = 1; offset <= 3; offset++) begin
      mark = last_word15[2];
      stim.push_cell(2, 12'h0);
      while (last_word15[2] == mark) @(cycle_done);
      plan_grant(last_word15[2] + offset, 1, 5);
      wait_quiet();
      if (offset == 1) begin
        plan_grant(cycle + 3, 1, 5);
        wait_quiet();
      end
    end

    note("a link moves between buffers in back-to-back slots");
    for (int p = 0; p < PORTS; p++) begin
      stim.push_cell(p, 12'h0);
      stim.push_cell(p, 12'h0);
    end
    wait_quiet();
    g = cycle + 3;
    for (int s = 0; s < 8; s++) begin
      plan_grant(g + SLOT_CYCLES * s, 0, 5);
    end
    wait_quiet();

    note("three links granted the queue that two buffers hold");
    stim.push_cell(0, 12'h0);
    stim.push_cell(2, 12'h0);
    wait_quiet();
    g = cycle + 3;
    plan_grant(g, 0, 5);
    plan_grant(g, 1, 5);
    plan_grant(g, 2, 5);
    wait_quiet();

    note("pulses too early, and grants without a pulse");
    for (int c = 0; c < 4; c++) begin
      stim.push_cell(3, 12'h0);
    end
    wait_quiet();
    g = cycle + 3;
    plan_grant(g, 0, 5);
    plan_grant(g + 8, 2, 5);
    plan_grant(g + SLOT_CYCLES - 1, 1, 5);
    plan_grant(g + SLOT_CYCLES + 1, 3, 5);
    plan_grant(g + SLOT_CYCLES + 5, 0, 5, 1'b0);
    plan_grant(g + 2 * SLOT_CYCLES + 1, 0, 5);
    plan_grant(g + 3 * SLOT_CYCLES + 1, 1, 5);
    wait_quiet();

    note("label writes against lookups of the same entry");
    for (int c = 0; c < 20; c++) begin
      stim.push_cell(1, 12'h2);
    end
    next_slot = cycle + 1;
    slot_auto = 1'b1;
    for (int w = 0; w < 8; w++) begin
      set_entry(1, 2, 1'b1, 6, 12'h601 + 12'(w));
      wait_cycles(5 + 7 * w);
    end
    while (stim.busy()) @(cycle_done);
    drain();
    check_counters();
    labels_in_use = 1;
    fill_buffers(least);
  endtask

  // --------------------------------------------------------------------------
  // Run: counters
  // --------------------------------------------------------------------------

  // Writes to label entries and counters and reads of them back, every
  // access presented in the cycle after the previous reg_ack
  task automatic back_to_back_accesses();
    bit [11:0] address [8];
    bit [31:0] value [8];
    bit [31:0] result;

    address[0] = label_address(0, 5);
    address[1] = counter_address(ingress_counter(0, CRC_ERROR));
    address[2] = label_address(1, 17);
    address[3] = counter_address(link_counter(1, NO_CELL));
    address[4] = label_address(2, 30);
    address[5] = counter_address(ingress_counter(3, ACCEPTED));
    address[6] = label_address(3, LABEL_ENTRIES - 2);
    address[7] = counter_address(link_counter(2, SENT));
    foreach (address[i]) begin
      value[i] = stim.word();
      if (address[i] < 12'h200) begin
        value[i] = (value[i] & LABEL_MASK) | 32'h8000_0000;
      end
    end

    note("back-to-back writes and reads, reg_req held high throughout");
    foreach (address[i]) begin
      reg_start(1'b1, address[i], value[i] ^ 32'h0000_5A5A, 0);
    end
    foreach (address[i]) begin
      reg_start(1'b1, address[i], value[i], 0);
    end
    foreach (address[i]) begin
      reg_start(1'b0, address[i], 32'h0, 0, 1'b1);
    end
    wait (access_open);
    hold_request = 1'b1;
    reg_wait();
    hold_request = 1'b0;
    foreach (address[i]) begin
      result = next_result(address[i]);
      if (result != value[i]) begin
        error($sformatf("back-to-back read of %03h gave %08h, expected %08h", address[i], result, value[i]));
        failed_cases.push_back($sformatf("back-to-back accesses: %03h read %08h", address[i], result));
      end
    end
  endtask

  task automatic run_counters();
    bit [11:0] unmapped [18];
    int        preset [12];

    back_to_back_accesses();

    note("label entries of every port");
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        reg_write(label_address(p, i), (stim.word() & 32'hFFFF_F000) | (32'(p) << 6) | 32'(i));
      end
      reg_write(label_address(p, 0), 32'hFFFF_FFFF);
      reg_write(label_address(p, LABEL_ENTRIES), 32'hFFFF_FFFF);
      reg_write(label_address(p, 63), 32'h8000_7777);
      reg_write(label_address(p, 64), 32'hFFFF_FFFF);
      reg_write(label_address(p, 127), 32'h8000_1234);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i <= LABEL_ENTRIES; i++) begin
        reg_check(label_address(p, i));
      end
      reg_check(label_address(p, 63));
      reg_check(label_address(p, 64));
      reg_check(label_address(p, 127));
    end
    for (int p = 0; p < PORTS; p++) begin
      set_entry(p, LABEL_ENTRIES - 1, 1'b1, 3 * p, 12'h123 + 12'(p));
    end

    note("addresses that hold no register");
    unmapped = '{12'h200, 12'h27F, 12'h3FF, 12'h405, 12'h406, 12'h407, 12'h41D, 12'h41F, 12'h423,
                 12'h427, 12'h43D, 12'h43F, 12'h440, 12'h480, 12'h600, 12'h800, 12'hC00, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_check(label_address(p, 0));
    end
    check_counters();

    note("presets that wrap");

    // accepted at every port, one error count of each port, sent on every link
    preset = '{0, 5, 10, 15, 4, 6, 12, 18, 20, 23, 26, 29};
    foreach (preset[i]) begin
      reg_write(counter_address(preset[i]), 32'hFFFF_FFFE);
    end
    reg_write(counter_address(link_counter(2, NO_CELL)), 32'hFFFF_FFFF);
    reg_write(counter_address(link_counter(1, STORED_ERROR)), 32'hFFFF_FFFE);
    foreach (preset[i]) begin
      reg_check(counter_address(preset[i]));
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 3; c++) begin
        stim.push_cell(p, 12'(LABEL_ENTRIES - 1));
      end
    end
    for (int c = 0; c < 3; c++) begin
      stim.push_cell(1, 12'(LABEL_ENTRIES - 1), BAD_HEC);
      stim.push_cell(2, 12'(LABEL_ENTRIES + c));
      stim.push_cell(3, 12'(LABEL_ENTRIES - 1), BAD_PAYLOAD);
    end
    stim.push_stray(0, 3);
    drain();
    for (int s = 0; s < 3; s++) begin
      plan_grant(cycle + 2 + SLOT_CYCLES * s, 2, 15);
    end
    wait_quiet();
    check_counters();

    note("writes against increments");
    for (int c = 0; c < 40; c++) begin
      stim.push_cell(0, 12'(LABEL_ENTRIES - 1));
    end
    next_slot = cycle + 1;
    slot_auto = 1'b1;
    for (int w = 0; w < 6; w++) begin
      reg_write(counter_address(ingress_counter(0, ACCEPTED)), 32'h1000 * w);
      reg_write(counter_address(link_counter(0, SENT)), 32'h2000 * w);
      wait_cycles(3 * w);
    end
    while (stim.busy()) @(cycle_done);
    drain();
    check_counters(ingress_counter(0, ACCEPTED), ingress_counter(0, ACCEPTED));
    check_counters(link_counter(0, SENT), link_counter(0, STORED_ERROR));

    // A drop is counted at the edge that drops the cell, so a drop after the
    // reg_ack cycle follows the write in any design, and a write performed
    // again after reg_ack loses it. The write starts at every offset into a
    // stream of dropped cells.
    note("error counters written at every offset into a stream of dropped cells");
    for (int p = 0; p < PORTS; p++) begin
      for (int offset = 0; offset <= WORDS; offset++) begin
        for (int c = 0; c < 4; c++) begin
          stim.push_cell(p, 12'(LABEL_ENTRIES - 1), BAD_HEC);
        end
        wait_cycles(WORDS + offset);
        reg_write(counter_address(ingress_counter(p, HEC_ERROR)), 32'h0001_0000 * (offset + 1));
        stim.keep_current_cell(p);
        wait_quiet();
        reg_check(counter_address(ingress_counter(p, HEC_ERROR)));
      end
    end

    note("framing counters written while they count every cycle");
    for (int p = 0; p < PORTS; p++) begin
      stim.push_stray(p, 120);
      wait_cycles(4 + p);
      reg_write(counter_address(ingress_counter(p, FRAMING_ERROR)), 32'h0100_0000 * (p + 1));
      wait_cycles(12);
      stim.source[p].delete();
      wait_quiet();
      reg_check(counter_address(ingress_counter(p, FRAMING_ERROR)));
    end

    note("stray words counted exactly at every port");
    for (int p = 0; p < PORTS; p++) begin
      reg_write(counter_address(ingress_counter(p, FRAMING_ERROR)), 32'hFFFF_FFFD);
    end
    for (int p = 0; p < PORTS; p++) begin
      stim.push_stray(p, 2 + 3 * p);
    end
    wait_quiet();
    check_counters(ingress_counter(0, ACCEPTED), ingress_counter(PORTS - 1, FRAMING_ERROR));
  endtask

  // --------------------------------------------------------------------------
  // Run: random
  // --------------------------------------------------------------------------

  bit        random_on               = 0;
  bit        registers_paused        = 0;
  bit        registers_stopped       = 0;
  bit [3:0]  random_queue [PORTS][7];
  bit [11:0] random_label [PORTS][7];

  task automatic random_labels();
    for (int j = 0; j < 7; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        set_entry(p, j, j < 6, random_queue[p][j], random_label[p][j]);
      end
    end
  endtask

  function automatic void random_cell(int port);
    bit [31:0] words [WORDS];
    int        kind;
    kind = stim.below(40);
    if (kind < 27) begin
      stim.push_cell(port, 12'(stim.below(6)));
    end else if (kind < 29) begin
      stim.push_cell(port, 12'h6);
    end else if (kind < 31) begin
      stim.push_cell(port, 12'(LABEL_ENTRIES + stim.below(4096 - LABEL_ENTRIES)));
    end else if (kind < 33) begin
      stim.push_cell(port, 12'(stim.below(6)), 1 + stim.below(5));
    end else if (kind < 35) begin
      stim.push_stray(port, 1 + stim.below(3));
    end else if (kind < 37) begin
      stim.make_cell(port, 12'(stim.below(6)), 8'h77, GOOD, words);
      stim.push_words(port, words, 1 + stim.below(15));
    end else begin
      stim.push_idle(port, 1 + stim.below(20));
    end
  endfunction

  task automatic random_registers();
    int        choice;
    int        port;
    int        index;
    bit [11:0] address;
    while (random_on) begin
      if (registers_paused) begin
        @(reg_tick);
        continue;
      end
      choice = stim.below(20);
      port   = stim.below(PORTS);
      index  = stim.below(6);
      if (choice < 8) begin
        reg_check(counter_address(stim.below(COUNTERS)));
      end else if (choice < 11) begin
        reg_check(label_address(port, stim.below(128)));
      end else if (choice < 12) begin
        address = 12'(stim.word());
        reg_check(address);
      end else if (choice < 15) begin
        random_label[port][index] = 12'(stim.word());
        set_entry(port, index, 1'b1, random_queue[port][index], random_label[port][index]);
      end else if (choice < 17) begin
        reg_write(counter_address(stim.below(COUNTERS)), stim.word());
      end else if (choice < 18) begin
        reg_write(label_address(port, 7 + stim.below(121)), stim.word());
      end else begin
        repeat (1 + stim.below(10)) @(reg_tick);
      end
    end
    registers_stopped = 1'b1;
  endtask

  // The label entries share a few queues, so that queues are held in
  // several buffers and links are often granted queues of the same buffers
  task automatic run_random();
    longint stop;
    longint reset_at;
    int     shared [5];

    foreach (shared[i]) begin
      shared[i] = stim.below(16);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 7; j++) begin
        random_queue[p][j] = 4'(shared[stim.below(5)]);
        random_label[p][j] = 12'(stim.word());
      end
    end
    random_labels();

    random_on     = 1'b1;
    random_grants = 1'b1;
    next_slot     = cycle + 1;
    slot_auto     = 1'b1;
    stop          = cycle + 12000;
    reset_at      = cycle + 1200 + stim.below(400);
    fork
      random_registers();
    join_none

    while (cycle < stop) begin
      for (int p = 0; p < PORTS; p++) begin
        if (stim.source[p].size() < 2 * WORDS) begin
          random_cell(p);
        end
      end
      // the reset clears the valid bits, so traffic stops until the labels
      // are written again
      if (cycle == reset_at) begin
        registers_paused = 1'b1;
        reg_wait();
        core_reset_level = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          stim.source[p].delete();
        end
        wait_cycles(2 + stim.below(10));
        core_reset_level = 1'b1;
        wait_cycles(2);
        random_labels();
        registers_paused = 1'b0;
      end
      @(cycle_done);
    end

    // a whole cell at the end cuts any short cell left open
    random_on     = 1'b0;
    random_grants = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      stim.push_cell(p, 12'h0);
    end
    wait (registers_stopped);
    drain();
    check_counters();
    if (model.reassigned_slots < 5) begin
      error($sformatf("only %0d slots needed a reassignment to serve the most grants, expected 5 or more",
                      model.reassigned_slots));
    end
  endtask

  initial begin
    model         = new();
    cycle_limit   = 200000;
    full_readback = $test$plusargs("full_readback");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stim         = new(seed);
    reg_stim     = new(seed + 32'h5EED);
    junk_inputs  = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      source_hold[p] = 0;
      last_sop[p]    = -1;
    end
    check_codes();
    start_up();
    case (test_name)
      "workload"      : run_workload();
      "latency"       : run_latency();
      "capacity"      : run_capacity();
      "errors"        : run_errors();
      "framing"       : run_framing();
      "label_rewrite" : run_label_rewrite();
      "stored_fault"  : run_stored_fault();
      "core_reset"    : run_core_reset();
      "reg_reset"     : run_reg_reset();
      "collisions"    : run_collisions();
      "counters"      : run_counters();
      "random"        : run_random();
      default         : error($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(4);
    finish_run();
  end

endmodule
