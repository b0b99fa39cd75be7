// ----------------------------------------------------------------------------
// match_arbiter.sv  One-cycle match of four grants to four buffers
// ----------------------------------------------------------------------------

module match_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             grant_strobe,
  input  logic [3:0]       grant_valid,
  input  logic [3:0][3:0]  grant_queue,
  input  logic [3:0][15:0] nonempty,
  output logic [3:0]       dequeue_valid,
  output logic [3:0][3:0]  dequeue_queue,
  output logic [3:0]       match_valid,
  output logic [3:0][1:0]  match_buffer,
  output logic [3:0][3:0]  match_queue,
  output logic [3:0]       grant_missed
);
endmodule
