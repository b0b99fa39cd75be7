// ----------------------------------------------------------------------------
// read_crossbar.sv  Bank select and 4x4 crossbar to the links
// ----------------------------------------------------------------------------

module read_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       bank_valid,
  input  logic [7:0][31:0] bank_data,
  input  logic [3:0]       match_valid,
  input  logic [3:0][1:0]  match_buffer,
  input  logic [3:0][3:0]  match_queue,
  output logic [3:0]       word_valid,
  output logic [3:0]       word_first,
  output logic [3:0][31:0] word_data,
  output logic [3:0][3:0]  word_queue
);
endmodule
