// ----------------------------------------------------------------------------
// clock_gate.sv  Clock gate cell with scan test enable
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
endmodule
