// ----------------------------------------------------------------------------
// match_arbiter.sv  One-cycle largest match of four grants to four buffers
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

  // --------------------------------------------------------------------------
  // Preference of each link
  // --------------------------------------------------------------------------

  logic [3:0][1:0]      last_buffer;
  logic [3:0][3:0][1:0] rank;

  // Rank 0 is the buffer after the one taken last
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 4; b++) begin
        rank[k][b] = 2'(b) - last_buffer[k] - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Largest assignments
  // --------------------------------------------------------------------------

  logic [ASSIGNMENTS-1:0][3:0] served;
  logic [ASSIGNMENTS-1:0][2:0] size;
  logic [4:1]                  reached;
  logic [ASSIGNMENTS-1:0]      candidate;

  always_comb begin
    for (int p = 0; p < ASSIGNMENTS; p++) begin
      size[p] = '0;
      for (int k = 0; k < 4; k++) begin
        served[p][k] = eligible[k][ASSIGNMENT[p][k]];
        size[p]      = size[p] + 3'(served[p][k]);
      end
    end
  end

  // Sizes are compared with each reachable count at once, not in a chain
  always_comb begin
    for (int n = 1; n <= 4; n++) begin
      reached[n] = 1'b0;
      for (int p = 0; p < ASSIGNMENTS; p++) begin
        reached[n] = reached[n] | (size[p] >= 3'(n));
      end
    end
    for (int p = 0; p < ASSIGNMENTS; p++) begin
      candidate[p] = 1'b1;
      for (int n = 1; n <= 4; n++) begin
        candidate[p] = candidate[p] & (~reached[n] | (size[p] >= 3'(n)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Preferred largest assignment
  // --------------------------------------------------------------------------

  // Whether assignment a comes before b, deciding at the lowest link that
  // they serve differently. A served link comes before an unserved one.
  function automatic logic comes_first(input int a, input int b, input logic [ASSIGNMENTS-1:0][3:0] served_by,
                                  input logic [3:0][3:0][1:0] rank_of);
    logic       decided;
    logic       result;
    logic [1:0] buffer_a;
    logic [1:0] buffer_b;
    decided = 1'b0;
    result  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      buffer_a = ASSIGNMENT[a][k];
      buffer_b = ASSIGNMENT[b][k];
      if (!decided && buffer_a != buffer_b && (served_by[a][k] || served_by[b][k])) begin
        decided = 1'b1;
        result  = served_by[a][k] && (!served_by[b][k] || rank_of[k][buffer_a] < rank_of[k][buffer_b]);
      end
    end
    return result;
  endfunction

  logic [ASSIGNMENTS-1:0] best;

  // Assignments that no link tells apart make the same match, and the lower
  // index stands in for them
  always_comb begin
    for (int p = 0; p < ASSIGNMENTS; p++) begin
      best[p] = candidate[p];
      for (int q = 0; q < ASSIGNMENTS; q++) begin
        if (q < p) begin
          best[p] = best[p] & (~candidate[q] | comes_first(p, q, served, rank));
        end else if (q > p) begin
          best[p] = best[p] & (~candidate[q] | ~comes_first(q, p, served, rank));
        end
      end
    end
  end

  logic [3:0][3:0] pick;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick[k] = '0;
      for (int p = 0; p < ASSIGNMENTS; p++) begin
        pick[k][ASSIGNMENT[p][k]] = pick[k][ASSIGNMENT[p][k]] | (best[p] & served[p][k]);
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
