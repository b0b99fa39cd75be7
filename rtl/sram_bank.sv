// ----------------------------------------------------------------------------
// sram_bank.sv  One 256x32 SRAM macro with its read capture
// ----------------------------------------------------------------------------

module sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [31:0] read_data
);
endmodule
