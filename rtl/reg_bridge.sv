// ----------------------------------------------------------------------------
// reg_bridge.sv  Core side of the register port and address decode
// ----------------------------------------------------------------------------

module reg_bridge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request_level,
  input  logic            access_write,
  input  logic [11:0]     access_address,
  input  logic [31:0]     access_data,
  output logic            done_level,
  output logic [31:0]     read_result,
  output logic [3:0]      label_write,
  output logic [6:0]      label_index,
  output logic [31:0]     label_data,
  input  logic [3:0][31:0] label_read_data,
  output logic            counter_write,
  output logic [4:0]      counter_index,
  output logic [31:0]     counter_data,
  input  logic [31:0]     counter_read_data
);
endmodule
