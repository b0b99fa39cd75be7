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

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic        write_select;
  logic        read_select;
  logic [31:0] macro_data;
  logic [31:0] unused_port_data;

  // Chip selects are held off in test mode so that scan never writes the array
  assign write_select = write_enable && !test_mode;
  assign read_select  = read_enable && !test_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (!write_select),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port_data),
    .clk1   (clk),
    .csb1   (!read_select),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      same_word_access : assert (!(write_select && read_select && write_address == read_address));

      read_pending <= read_select;
      read_valid   <= read_pending;
    end
  end

  // The macro drives its read data after the falling edge, so this register
  // has half a cycle and must be placed at the read pins. It loads every
  // cycle, and only read_valid marks a fresh word.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
