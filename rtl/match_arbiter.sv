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

  // First candidate after the last buffer taken, one-hot
  function automatic logic [3:0] round_robin_pick(input logic [3:0] candidates, input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] position;
    pick = '0;
    for (int offset = 4; offset > 0; offset--) begin
      position = last + 2'(offset);
      if (candidates[position]) begin
        pick = 4'b0001 << position;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int b = 0; b < 4; b++) begin
      if (one_hot[b]) begin
        index = 2'(b);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------

  logic [3:0][3:0] eligible;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 4; b++) begin
        eligible[k][b] = grant_valid[k] && nonempty[b][grant_queue[k]];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Match, link 0 first
  // --------------------------------------------------------------------------

  logic [3:0][1:0]       last_buffer;
  logic [3:0][15:0][3:0] option;
  logic [3:0][3:0]       pick;
  logic [3:0]            taken;

  // Each link's pick is worked out ahead for every set of buffers that the
  // lower links can take, so the links resolve in order through one
  // multiplexer each instead of a full arbitration each.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int set = 0; set < 16; set++) begin
        option[k][set] = round_robin_pick(eligible[k] & ~4'(set), last_buffer[k]);
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int k = 0; k < 4; k++) begin
      pick[k] = option[k][taken];
      taken   = taken | pick[k];
    end
  end

  // --------------------------------------------------------------------------
  // Dequeue per buffer
  // --------------------------------------------------------------------------

  logic [3:0]      buffer_taken;
  logic [3:0][3:0] buffer_queue;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_taken[b] = 1'b0;
      buffer_queue[b] = '0;
      for (int k = 0; k < 4; k++) begin
        buffer_taken[b] = buffer_taken[b] | pick[k][b];
        buffer_queue[b] = buffer_queue[b] | (grant_queue[k] & {4{pick[k][b]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Match registers
  // --------------------------------------------------------------------------

  // Reset to 3 so that buffer 0 is tried first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_buffer   <= {4{2'd3}};
      match_valid   <= '0;
      match_buffer  <= '0;
      match_queue   <= '0;
      grant_missed  <= '0;
      dequeue_valid <= '0;
      dequeue_queue <= '0;
    end else begin
      grant_outside_slot : assert (grant_valid == '0 || grant_strobe);

      for (int k = 0; k < 4; k++) begin
        if (pick[k] != '0) begin
          last_buffer[k] <= encode(pick[k]);
        end
        match_valid[k]  <= pick[k] != '0;
        match_buffer[k] <= encode(pick[k]);
        match_queue[k]  <= grant_queue[k];
        grant_missed[k] <= grant_valid[k] && pick[k] == '0;
      end
      dequeue_valid <= buffer_taken;
      dequeue_queue <= buffer_queue;
    end
  end

endmodule
