// ----------------------------------------------------------------------------
// ingress_queues.sv  One ingress port and its queue manager, for proof
// ----------------------------------------------------------------------------

// Only the queue manager reads the enqueue and drop buses, so they stay inside
module ingress_queues (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ing_valid,
  input  logic             ing_sop,
  input  logic [31:0]      ing_data,
  output logic             ing_ready,
  output logic [11:0]      lookup_label,
  input  logic             lookup_hit,
  input  logic [2:0]       lookup_dest,
  input  logic             lookup_class,
  input  logic [11:0]      lookup_out_label,
  output logic             write_enable,
  output logic [8:0]       write_address,
  output logic [31:0]      write_data,
  output logic [4:0]       ingress_events,
  input  logic             dequeue_valid,
  input  logic [3:0]       dequeue_queue,
  output logic             read_enable,
  output logic [8:0]       read_address,
  output logic [15:0]      nonempty,
  output logic [15:0][5:0] queue_count
);

  logic       alloc_valid;
  logic [4:0] alloc_slot;
  logic       alloc_take;
  logic       enqueue_valid;
  logic [4:0] enqueue_slot;
  logic [3:0] enqueue_queue;
  logic       drop_valid;
  logic [4:0] drop_slot;

  ingress_port u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ing_valid           (ing_valid),
    .ing_sop             (ing_sop),
    .ing_data            (ing_data),
    .ing_ready           (ing_ready),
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
    .count_accepted      (ingress_events[0]),
    .count_hec_error     (ingress_events[1]),
    .count_label_miss    (ingress_events[2]),
    .count_crc_error     (ingress_events[3]),
    .count_framing_error (ingress_events[4])
  );

  queue_manager u_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_take    (alloc_take),
    .enqueue_valid (enqueue_valid),
    .enqueue_slot  (enqueue_slot),
    .enqueue_queue (enqueue_queue),
    .drop_valid    (drop_valid),
    .drop_slot     (drop_slot),
    .dequeue_valid (dequeue_valid),
    .dequeue_queue (dequeue_queue),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .nonempty      (nonempty),
    .queue_count   (queue_count)
  );

endmodule
