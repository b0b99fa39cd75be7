// ----------------------------------------------------------------------------
// egress_port.sv  Header rewrite, stored checks and link registers
// ----------------------------------------------------------------------------

module egress_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_queue,
  output logic        lnk_valid,
  output logic        lnk_sop,
  output logic [31:0] lnk_data,
  output logic        count_sent,
  output logic        count_stored_error
);
endmodule
