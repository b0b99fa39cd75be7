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

  // --------------------------------------------------------------------------
  // Slot timing
  // --------------------------------------------------------------------------

  // The timer holds the cycle number within the slot and stops at 16, which
  // is also its reset value, so the first pulse after reset is honoured.
  logic [4:0] slot_timer;
  logic       slot_honoured;

  assign slot_honoured = gnt_slot && slot_timer[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer <= 5'd16;
    end else if (slot_honoured) begin
      slot_timer <= 5'd1;
    end else if (!slot_timer[4]) begin
      slot_timer <= slot_timer + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Grant registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_strobe <= 1'b0;
      grant_valid  <= '0;
      grant_queue  <= '0;
    end else begin
      grant_strobe <= slot_honoured;
      grant_valid  <= slot_honoured ? gnt_valid : '0;
      if (slot_honoured) begin
        for (int k = 0; k < 4; k++) begin
          grant_queue[k] <= {gnt_dest[k], gnt_class[k]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry sequence
  // --------------------------------------------------------------------------

  // Entry i is built in slot cycle 2 + i and sent in cycle 3 + i
  logic       entry_active;
  logic [3:0] entry_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_active <= 1'b0;
      entry_index  <= '0;
    end else if (grant_strobe) begin
      entry_active <= 1'b1;
      entry_index  <= '0;
    end else if (entry_active) begin
      entry_active <= entry_index != 4'd15;
      entry_index  <= entry_index + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Entry contents
  // --------------------------------------------------------------------------

  // A dequeue is present only in slot cycle 2, while the counts still include
  // it, so it can be subtracted in every cycle.
  logic [3:0][5:0] remaining;
  logic [7:0]      entry_count;
  logic [2:0]      entry_buffers;

  always_comb begin
    entry_count   = '0;
    entry_buffers = '0;
    for (int b = 0; b < 4; b++) begin
      remaining[b]  = queue_count[b][entry_index] - 6'(dequeue_valid[b] && dequeue_queue[b] == entry_index);
      entry_count   = entry_count + 8'(remaining[b]);
      entry_buffers = entry_buffers + 3'(remaining[b] != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Request pins
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      req_index   <= '0;
      req_count   <= '0;
      req_buffers <= '0;
    end else begin
      req_valid   <= entry_active;
      req_index   <= entry_active ? entry_index : '0;
      req_count   <= entry_active ? entry_count : '0;
      req_buffers <= entry_active ? entry_buffers : '0;
    end
  end

endmodule
