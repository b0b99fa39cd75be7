// ----------------------------------------------------------------------------
// queue_manager.sv  Free mask, queues and read sequencer of one buffer
// ----------------------------------------------------------------------------

module queue_manager (
  input  logic             clk,
  input  logic             rst_n,
  output logic             alloc_valid,
  output logic [4:0]       alloc_slot,
  input  logic             alloc_take,
  input  logic             enqueue_valid,
  input  logic [4:0]       enqueue_slot,
  input  logic [3:0]       enqueue_queue,
  input  logic             drop_valid,
  input  logic [4:0]       drop_slot,
  input  logic             dequeue_valid,
  input  logic [3:0]       dequeue_queue,
  output logic             read_enable,
  output logic [8:0]       read_address,
  output logic [15:0]      nonempty,
  output logic [15:0][5:0] queue_count
);
endmodule
