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

  logic done_sync;
  logic accept;
  logic complete;

  sync_cell u_done_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (done_level),
    .q     (done_sync)
  );

  // A new access waits until the core has dropped its done level
  assign accept   = reg_req & ~request_level & ~done_sync;
  assign complete = request_level & done_sync;

  // --------------------------------------------------------------------------
  // Held access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_reg) begin
    if (accept) begin
      access_write   <= reg_we;
      access_address <= reg_addr;
      access_data    <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= 32'd0;
    end else begin
      request_level <= accept | (request_level & ~done_sync);
      reg_ack       <= complete;
      reg_rdata     <= (complete & ~access_write) ? read_result : 32'd0;
    end
  end

endmodule
