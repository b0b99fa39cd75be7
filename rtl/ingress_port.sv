// ----------------------------------------------------------------------------
// ingress_port.sv  Framing, checks and buffer writes of one port
// ----------------------------------------------------------------------------

module ingress_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_valid,
  input  logic        ing_sop,
  input  logic [31:0] ing_data,
  output logic        ing_ready,
  output logic [11:0] lookup_label,
  input  logic        lookup_hit,
  input  logic [2:0]  lookup_dest,
  input  logic        lookup_class,
  input  logic [11:0] lookup_out_label,
  input  logic        alloc_valid,
  input  logic [4:0]  alloc_slot,
  output logic        alloc_take,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        enqueue_valid,
  output logic [4:0]  enqueue_slot,
  output logic [3:0]  enqueue_queue,
  output logic        drop_valid,
  output logic [4:0]  drop_slot,
  output logic        count_accepted,
  output logic        count_hec_error,
  output logic        count_label_miss,
  output logic        count_crc_error,
  output logic        count_framing_error
);
endmodule
