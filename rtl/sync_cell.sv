// ----------------------------------------------------------------------------
// sync_cell.sv  Two-stage synchronizer
// ----------------------------------------------------------------------------

module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);
endmodule
