// ----------------------------------------------------------------------------
// reg_port.sv  Register-clock side of the register port
// ----------------------------------------------------------------------------

module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        done_level,
  input  logic [31:0] read_result
);
endmodule
