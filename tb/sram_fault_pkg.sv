// ----------------------------------------------------------------------------
// sram_fault_pkg.sv  Stored-bit fault request for the SRAM model
// ----------------------------------------------------------------------------

package sram_fault_pkg;

  // The testbench arms a request with the value of one stored word. The first
  // macro model that holds that value flips the bit, clears flip_armed and
  // counts the flip, so the testbench never names an instance inside the
  // design.
  bit          flip_armed = 1'b0;
  bit [31:0]   flip_match = 32'h0;
  int unsigned flip_bit   = 0;
  int unsigned flips_done = 0;

endpackage
