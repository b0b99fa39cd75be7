// ----------------------------------------------------------------------------
// clos_im.sv  Input module of the Clos cell switch
// ----------------------------------------------------------------------------

module clos_im #(
  parameter int LABEL_ENTRIES = 40
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        ing0_valid,
  input  logic        ing0_sop,
  input  logic [31:0] ing0_data,
  output logic        ing0_ready,
  input  logic        ing1_valid,
  input  logic        ing1_sop,
  input  logic [31:0] ing1_data,
  output logic        ing1_ready,
  input  logic        ing2_valid,
  input  logic        ing2_sop,
  input  logic [31:0] ing2_data,
  output logic        ing2_ready,
  input  logic        ing3_valid,
  input  logic        ing3_sop,
  input  logic [31:0] ing3_data,
  output logic        ing3_ready,

  output logic        lnk0_valid,
  output logic        lnk0_sop,
  output logic [31:0] lnk0_data,
  output logic        lnk1_valid,
  output logic        lnk1_sop,
  output logic [31:0] lnk1_data,
  output logic        lnk2_valid,
  output logic        lnk2_sop,
  output logic [31:0] lnk2_data,
  output logic        lnk3_valid,
  output logic        lnk3_sop,
  output logic [31:0] lnk3_data,

  input  logic        gnt_slot,
  input  logic        gnt0_valid,
  input  logic [2:0]  gnt0_dest,
  input  logic        gnt0_class,
  input  logic        gnt1_valid,
  input  logic [2:0]  gnt1_dest,
  input  logic        gnt1_class,
  input  logic        gnt2_valid,
  input  logic [2:0]  gnt2_dest,
  input  logic        gnt2_class,
  input  logic        gnt3_valid,
  input  logic [2:0]  gnt3_dest,
  input  logic        gnt3_class,

  output logic        req_valid,
  output logic [3:0]  req_index,
  output logic [7:0]  req_count,
  output logic [2:0]  req_buffers,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // --------------------------------------------------------------------------
  // Pin bundles
  // --------------------------------------------------------------------------

  logic [3:0]       ing_valid;
  logic [3:0]       ing_sop;
  logic [3:0][31:0] ing_data;
  logic [3:0]       ing_ready;

  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_sop   = {ing3_sop, ing2_sop, ing1_sop, ing0_sop};
  assign ing_data  = {ing3_data, ing2_data, ing1_data, ing0_data};

  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];

  logic [3:0]       lnk_valid;
  logic [3:0]       lnk_sop;
  logic [3:0][31:0] lnk_data;

  assign lnk0_valid = lnk_valid[0];
  assign lnk0_sop   = lnk_sop[0];
  assign lnk0_data  = lnk_data[0];
  assign lnk1_valid = lnk_valid[1];
  assign lnk1_sop   = lnk_sop[1];
  assign lnk1_data  = lnk_data[1];
  assign lnk2_valid = lnk_valid[2];
  assign lnk2_sop   = lnk_sop[2];
  assign lnk2_data  = lnk_data[2];
  assign lnk3_valid = lnk_valid[3];
  assign lnk3_sop   = lnk_sop[3];
  assign lnk3_data  = lnk_data[3];

  logic [3:0]      gnt_valid;
  logic [3:0][2:0] gnt_dest;
  logic [3:0]      gnt_class;

  assign gnt_valid = {gnt3_valid, gnt2_valid, gnt1_valid, gnt0_valid};
  assign gnt_dest  = {gnt3_dest, gnt2_dest, gnt1_dest, gnt0_dest};
  assign gnt_class = {gnt3_class, gnt2_class, gnt1_class, gnt0_class};

  // Chains are stitched in the layout, so the RTL ties the outputs low
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic             request_level;
  logic             access_write;
  logic [11:0]      access_address;
  logic [31:0]      access_data;
  logic             done_level;
  logic [31:0]      read_result;
  logic [3:0]       label_write;
  logic [6:0]       label_index;
  logic [31:0]      label_data;
  logic [3:0][31:0] label_read_data;
  logic             counter_write;
  logic [4:0]       counter_index;
  logic [31:0]      counter_data;
  logic [31:0]      counter_read_data;

  reg_port u_reg_port (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .done_level     (done_level),
    .read_result    (read_result)
  );

  reg_bridge u_reg_bridge (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .request_level     (request_level),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .done_level        (done_level),
    .read_result       (read_result),
    .label_write       (label_write),
    .label_index       (label_index),
    .label_data        (label_data),
    .label_read_data   (label_read_data),
    .counter_write     (counter_write),
    .counter_index     (counter_index),
    .counter_data      (counter_data),
    .counter_read_data (counter_read_data)
  );

  // --------------------------------------------------------------------------
  // Ingress ports, label tables, queue managers and banks
  // --------------------------------------------------------------------------

  logic [3:0][15:0]       nonempty;
  logic [3:0][15:0][5:0]  queue_count;
  logic [3:0]             dequeue_valid;
  logic [3:0][3:0]        dequeue_queue;
  logic [7:0]             bank_valid;
  logic [7:0][31:0]       bank_data;
  logic [3:0][4:0]        ingress_events;
  logic [3:0][2:0]        link_events;

  for (genvar b = 0; b < 4; b++) begin : buffer

    logic [11:0] lookup_label;
    logic        lookup_hit;
    logic [2:0]  lookup_dest;
    logic        lookup_class;
    logic [11:0] lookup_out_label;
    logic        alloc_valid;
    logic [4:0]  alloc_slot;
    logic        alloc_take;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic        enqueue_valid;
    logic [4:0]  enqueue_slot;
    logic [3:0]  enqueue_queue;
    logic        drop_valid;
    logic [4:0]  drop_slot;
    logic        read_enable;
    logic [8:0]  read_address;

    ingress_port u_ingress (
      .clk                 (clk_core),
      .rst_n               (core_rst_n),
      .ing_valid           (ing_valid[b]),
      .ing_sop             (ing_sop[b]),
      .ing_data            (ing_data[b]),
      .ing_ready           (ing_ready[b]),
      .lookup_label        (lookup_label),
      .lookup_hit          (lookup_hit),
      .lookup_dest         (lookup_dest),
      .lookup_class        (lookup_class),
      .lookup_out_label    (lookup_out_label),
      .alloc_valid         (alloc_valid),
      .alloc_slot          (alloc_slot),
      .alloc_take          (alloc_take),
      .write_enable        (write_enable),
      .write_address       (write_address),
      .write_data          (write_data),
      .enqueue_valid       (enqueue_valid),
      .enqueue_slot        (enqueue_slot),
      .enqueue_queue       (enqueue_queue),
      .drop_valid          (drop_valid),
      .drop_slot           (drop_slot),
      .count_accepted      (ingress_events[b][0]),
      .count_hec_error     (ingress_events[b][1]),
      .count_label_miss    (ingress_events[b][2]),
      .count_crc_error     (ingress_events[b][3]),
      .count_framing_error (ingress_events[b][4])
    );

    label_table #(
      .ENTRIES (LABEL_ENTRIES)
    ) u_labels (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .lookup_label     (lookup_label),
      .lookup_hit       (lookup_hit),
      .lookup_dest      (lookup_dest),
      .lookup_class     (lookup_class),
      .lookup_out_label (lookup_out_label),
      .write_enable     (label_write[b]),
      .access_index     (label_index),
      .write_data       (label_data),
      .read_data        (label_read_data[b])
    );

    queue_manager u_queues (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .alloc_valid   (alloc_valid),
      .alloc_slot    (alloc_slot),
      .alloc_take    (alloc_take),
      .enqueue_valid (enqueue_valid),
      .enqueue_slot  (enqueue_slot),
      .enqueue_queue (enqueue_queue),
      .drop_valid    (drop_valid),
      .drop_slot     (drop_slot),
      .dequeue_valid (dequeue_valid[b]),
      .dequeue_queue (dequeue_queue[b]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .nonempty      (nonempty[b]),
      .queue_count   (queue_count[b])
    );

    // Bank 0 holds slots 0 to 15, bank 1 slots 16 to 31
    sram_bank u_bank_0 (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .write_enable  (write_enable & ~write_address[8]),
      .write_address (write_address[7:0]),
      .write_data    (write_data),
      .read_enable   (read_enable & ~read_address[8]),
      .read_address  (read_address[7:0]),
      .read_valid    (bank_valid[2 * b]),
      .read_data     (bank_data[2 * b])
    );

    sram_bank u_bank_1 (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .write_enable  (write_enable & write_address[8]),
      .write_address (write_address[7:0]),
      .write_data    (write_data),
      .read_enable   (read_enable & read_address[8]),
      .read_address  (read_address[7:0]),
      .read_valid    (bank_valid[2 * b + 1]),
      .read_data     (bank_data[2 * b + 1])
    );

  end

  // --------------------------------------------------------------------------
  // Grants, match and requests
  // --------------------------------------------------------------------------

  logic            grant_strobe;
  logic [3:0]      grant_valid;
  logic [3:0][3:0] grant_queue;
  logic [3:0]      match_valid;
  logic [3:0][1:0] match_buffer;
  logic [3:0][3:0] match_queue;
  logic [3:0]      grant_missed;

  request_grant u_request_grant (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .gnt_slot      (gnt_slot),
    .gnt_valid     (gnt_valid),
    .gnt_dest      (gnt_dest),
    .gnt_class     (gnt_class),
    .grant_strobe  (grant_strobe),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .queue_count   (queue_count),
    .dequeue_valid (dequeue_valid),
    .dequeue_queue (dequeue_queue),
    .req_valid     (req_valid),
    .req_index     (req_index),
    .req_count     (req_count),
    .req_buffers   (req_buffers)
  );

  match_arbiter u_match (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .grant_strobe  (grant_strobe),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .nonempty      (nonempty),
    .dequeue_valid (dequeue_valid),
    .dequeue_queue (dequeue_queue),
    .match_valid   (match_valid),
    .match_buffer  (match_buffer),
    .match_queue   (match_queue),
    .grant_missed  (grant_missed)
  );

  // --------------------------------------------------------------------------
  // Crossbar and egress ports
  // --------------------------------------------------------------------------

  logic [3:0]       word_valid;
  logic [3:0]       word_first;
  logic [3:0][31:0] word_data;
  logic [3:0][3:0]  word_queue;

  read_crossbar u_crossbar (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .bank_valid   (bank_valid),
    .bank_data    (bank_data),
    .match_valid  (match_valid),
    .match_buffer (match_buffer),
    .match_queue  (match_queue),
    .word_valid   (word_valid),
    .word_first   (word_first),
    .word_data    (word_data),
    .word_queue   (word_queue)
  );

  for (genvar k = 0; k < 4; k++) begin : link

    egress_port u_egress (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .word_valid         (word_valid[k]),
      .word_first         (word_first[k]),
      .word_data          (word_data[k]),
      .word_queue         (word_queue[k]),
      .lnk_valid          (lnk_valid[k]),
      .lnk_sop            (lnk_sop[k]),
      .lnk_data           (lnk_data[k]),
      .count_sent         (link_events[k][0]),
      .count_stored_error (link_events[k][2])
    );

    assign link_events[k][1] = grant_missed[k];

  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  stats_counters u_stats (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ingress_events (ingress_events),
    .link_events    (link_events),
    .write_enable   (counter_write),
    .access_index   (counter_index),
    .write_data     (counter_data),
    .read_data      (counter_read_data)
  );

endmodule
