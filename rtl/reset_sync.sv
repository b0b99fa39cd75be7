// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);
endmodule
