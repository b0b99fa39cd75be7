// ----------------------------------------------------------------------------
// label_table.sv  Label entries of one ingress port
// ----------------------------------------------------------------------------

module label_table #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] lookup_label,
  output logic        lookup_hit,
  output logic [2:0]  lookup_dest,
  output logic        lookup_class,
  output logic [11:0] lookup_out_label,
  input  logic        write_enable,
  input  logic [6:0]  access_index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule
