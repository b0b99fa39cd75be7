// ----------------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.sv  Behavioural model of the 256x32 SRAM
// ----------------------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  // --------------------------------------------------------------------------
  // Port 0, read and write
  // --------------------------------------------------------------------------

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;

  // Inputs are taken at the rising edge, the array is written and read at
  // the falling edge, and read data is unknown in between, as in the macro,
  // so that a capture at the wrong edge shows.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      flip_stored_bit();
      select0  <= !csb0;
      write0   <= !web0;
      mask0    <= wmask0;
      address0 <= addr0;
      data0    <= din0;
      dout0    <= 'x;
    end else begin
      if (select0 && write0) begin
        for (int b = 0; b < 4; b++) begin
          if (mask0[b]) begin
            memory[address0][8 * b +: 8] = data0[8 * b +: 8];
          end
        end
      end
      if (select0 && !write0) begin
        dout0 <= memory[address0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port 1, read only
  // --------------------------------------------------------------------------

  logic       select1;
  logic [7:0] address1;
  logic       collision1;

  // A read of the word that port 0 writes in the same cycle is undefined
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      select1    <= !csb1;
      address1   <= addr1;
      collision1 <= !csb0 && !web0 && !csb1 && addr0 == addr1;
      dout1      <= 'x;
    end else if (select1) begin
      dout1 <= collision1 ? 'x : memory[address1];
    end
  end

  // --------------------------------------------------------------------------
  // Stored-bit fault
  // --------------------------------------------------------------------------

  // The array keeps a flipped bit whether its clocks run or not, so a request
  // is taken every nanosecond as well as at the write clock's edge.
  initial begin
    forever begin
      #1;
      flip_stored_bit();
    end
  end

  function automatic void flip_stored_bit();
    if (!sram_fault_pkg::flip_armed) begin
      return;
    end
    for (int a = 0; a < 256; a++) begin
      if (memory[a] === sram_fault_pkg::flip_match) begin
        memory[a][sram_fault_pkg::flip_bit] = !memory[a][sram_fault_pkg::flip_bit];
        sram_fault_pkg::flip_armed = 1'b0;
        sram_fault_pkg::flips_done++;
        return;
      end
    end
  endfunction

endmodule
