// ----------------------------------------------------------------------------
// request_grant.sv  Grant registers, slot timing and request entries
// ----------------------------------------------------------------------------

module request_grant (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gnt_slot,
  input  logic [3:0]            gnt_valid,
  input  logic [3:0][2:0]       gnt_dest,
  input  logic [3:0]            gnt_class,
  output logic                  grant_strobe,
  output logic [3:0]            grant_valid,
  output logic [3:0][3:0]       grant_queue,
  input  logic [3:0][15:0][5:0] queue_count,
  input  logic [3:0]            dequeue_valid,
  input  logic [3:0][3:0]       dequeue_queue,
  output logic                  req_valid,
  output logic [3:0]            req_index,
  output logic [7:0]            req_count,
  output logic [2:0]            req_buffers
);
endmodule
