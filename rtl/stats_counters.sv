// ----------------------------------------------------------------------------
// stats_counters.sv  Statistics counters of the ports and links
// ----------------------------------------------------------------------------

module stats_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][4:0] ingress_events,
  input  logic [3:0][2:0] link_events,
  input  logic            write_enable,
  input  logic [4:0]      access_index,
  input  logic [31:0]     write_data,
  output logic [31:0]     read_data
);
endmodule
