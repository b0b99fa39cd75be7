// ----------------------------------------------------------------------------
// match_rule.sv  Largest match decided link by link, for proof
// ----------------------------------------------------------------------------

module match_rule (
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

  localparam int ASSIGNMENTS = 24;

  // Buffer of each link in each of the 24 assignments of links to buffers
  function automatic logic [ASSIGNMENTS-1:0][3:0][1:0] all_assignments();
    logic [ASSIGNMENTS-1:0][3:0][1:0] assignments;
    int                               count;
    assignments = '0;
    count     = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          for (int d = 0; d < 4; d++) begin
            if (a != b && a != c && a != d && b != c && b != d && c != d) begin
              assignments[count] = {2'(d), 2'(c), 2'(b), 2'(a)};
              count++;
            end
          end
        end
      end
    end
    return assignments;
  endfunction

  localparam logic [ASSIGNMENTS-1:0][3:0][1:0] ASSIGNMENT = all_assignments();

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

  logic [3:0][1:0] last_buffer;

  // --------------------------------------------------------------------------
  // Largest assignments
  // --------------------------------------------------------------------------

  logic [ASSIGNMENTS-1:0][3:0] served;
  logic [ASSIGNMENTS-1:0][2:0] size;
  logic [2:0]                  largest;
  logic [4:0][ASSIGNMENTS-1:0] candidate;

  always_comb begin
    largest = '0;
    for (int p = 0; p < ASSIGNMENTS; p++) begin
      size[p] = '0;
      for (int k = 0; k < 4; k++) begin
        served[p][k] = eligible[k][ASSIGNMENT[p][k]];
        size[p]      = size[p] + 3'(served[p][k]);
      end
      if (size[p] > largest) begin
        largest = size[p];
      end
    end
    for (int p = 0; p < ASSIGNMENTS; p++) begin
      candidate[0][p] = size[p] == largest;
    end
  end

  // --------------------------------------------------------------------------
  // Link by link
  // --------------------------------------------------------------------------

  function automatic logic [3:0] round_robin_pick(input logic [3:0] candidates, input logic [1:0] last);
    logic [3:0] chosen;
    logic [1:0] position;
    chosen = '0;
    for (int offset = 4; offset > 0; offset--) begin
      position = last + 2'(offset);
      if (candidates[position]) begin
        chosen = 4'b0001 << position;
      end
    end
    return chosen;
  endfunction

  logic [3:0][3:0] reachable;
  logic [3:0][3:0] pick;

  // Each link takes the first buffer in its round-robin order that some
  // largest assignment left by the links before it serves, and the
  // assignments that disagree with that choice drop out.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      reachable[k] = '0;
      for (int p = 0; p < ASSIGNMENTS; p++) begin
        reachable[k][ASSIGNMENT[p][k]] = reachable[k][ASSIGNMENT[p][k]] | (candidate[k][p] & served[p][k]);
      end
      pick[k] = round_robin_pick(reachable[k], last_buffer[k]);
      for (int p = 0; p < ASSIGNMENTS; p++) begin
        candidate[k + 1][p] = candidate[k][p] & (pick[k] == '0 || pick[k][ASSIGNMENT[p][k]]);
      end
    end
  end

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
