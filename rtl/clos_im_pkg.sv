// ----------------------------------------------------------------------------
// clos_im_pkg.sv  Sizes and CRC functions of the input module
// ----------------------------------------------------------------------------

package clos_im_pkg;

  localparam int PORTS          = 4;
  localparam int LINKS          = 4;
  localparam int SLOTS          = 32;
  localparam int QUEUES         = 16;
  localparam int WORDS_PER_CELL = 16;

  // CRC-8 (x^8 + x^2 + x + 1) of header bits 31:8, bit 31 first
  function automatic logic [7:0] header_hec(input logic [23:0] header);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ header[i];
      crc      = {crc[6:0], 1'b0} ^ ({8{feedback}} & 8'h07);
    end
    return crc;
  endfunction

  // One word of CRC-32 (0x04C11DB7), bit 31 first, no reflection
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state    = {state[30:0], 1'b0} ^ ({32{feedback}} & 32'h04C1_1DB7);
    end
    return state;
  endfunction

endpackage
