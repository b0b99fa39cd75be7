// ----------------------------------------------------------------------------
// queue_manager.sv  Free mask, queues and read sequencer of one buffer
// ----------------------------------------------------------------------------

module queue_manager (
  input  logic             clk,
  input  logic             rst_n,
  output logic             alloc_valid,
  output logic [4:0]       alloc_slot,
  input  logic             alloc_take,
  input  logic             enqueue_valid,
  input  logic [4:0]       enqueue_slot,
  input  logic [3:0]       enqueue_queue,
  input  logic             drop_valid,
  input  logic [4:0]       drop_slot,
  input  logic             dequeue_valid,
  input  logic [3:0]       dequeue_queue,
  output logic             read_enable,
  output logic [8:0]       read_address,
  output logic [15:0]      nonempty,
  output logic [15:0][5:0] queue_count
);

  // --------------------------------------------------------------------------
  // Free mask and allocation offer
  // --------------------------------------------------------------------------

  logic [31:0] free_mask;
  logic [31:0] taken_mask;
  logic [31:0] dropped_mask;
  logic [31:0] released_mask;
  logic [31:0] offer_candidates;
  logic        offer_found;
  logic [4:0]  offer_slot;
  logic        read_done;
  logic [4:0]  read_slot;

  assign taken_mask    = alloc_take ? 32'd1 << alloc_slot : '0;
  assign dropped_mask  = drop_valid ? 32'd1 << drop_slot : '0;
  assign released_mask = read_done ? 32'd1 << read_slot : '0;

  // Slots freed at this edge are not offered before the next one
  assign offer_candidates = free_mask & ~taken_mask;

  // Lowest free slot
  always_comb begin
    offer_found = 1'b0;
    offer_slot  = '0;
    for (int s = 31; s >= 0; s--) begin
      if (offer_candidates[s]) begin
        offer_found = 1'b1;
        offer_slot  = 5'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask   <= '1;
      alloc_valid <= 1'b0;
      alloc_slot  <= '0;
    end else begin
      take_without_offer : assert (!alloc_take || alloc_valid);
      enqueue_of_free    : assert (!enqueue_valid || !free_mask[enqueue_slot]);
      drop_of_free       : assert (!drop_valid || !free_mask[drop_slot]);

      free_mask   <= offer_candidates | dropped_mask | released_mask;
      alloc_valid <= offer_found;
      alloc_slot  <= offer_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Queue lookups
  // --------------------------------------------------------------------------

  logic [15:0][4:0] head;
  logic [15:0][4:0] tail;
  logic [31:0][4:0] next_slot;
  logic [15:0]      enqueue_select;
  logic [15:0]      dequeue_select;
  logic [15:0]      last_cell;
  logic [15:0]      restart;
  logic [4:0]       dequeue_head;
  logic [4:0]       dequeue_next;
  logic [4:0]       enqueue_tail;
  logic             link_valid;

  assign enqueue_select = enqueue_valid ? 16'd1 << enqueue_queue : '0;
  assign dequeue_select = dequeue_valid ? 16'd1 << dequeue_queue : '0;

  // A queue restarts when it is empty after this edge's dequeue
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      last_cell[q] = queue_count[q] == 6'd1;
      restart[q]   = !nonempty[q] || (dequeue_select[q] && last_cell[q]);
    end
  end

  assign dequeue_head = head[dequeue_queue];
  assign dequeue_next = next_slot[dequeue_head];
  assign enqueue_tail = tail[enqueue_queue];
  assign link_valid   = enqueue_valid && !restart[enqueue_queue];

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  // A queue that holds one cell and is dequeued and enqueued at one edge takes
  // the new slot as both head and tail, because the old head has no successor.
  for (genvar q = 0; q < 16; q++) begin : queue

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[q]        <= '0;
        tail[q]        <= '0;
        queue_count[q] <= '0;
        nonempty[q]    <= 1'b0;
      end else begin
        if (enqueue_select[q] && restart[q]) begin
          head[q] <= enqueue_slot;
        end else if (dequeue_select[q] && !last_cell[q]) begin
          head[q] <= dequeue_next;
        end
        if (enqueue_select[q]) begin
          tail[q] <= enqueue_slot;
        end
        queue_count[q] <= queue_count[q] + 6'(enqueue_select[q]) - 6'(dequeue_select[q]);
        nonempty[q]    <= enqueue_select[q] || !restart[q];
      end
    end

  end

  // Next pointers
  always_ff @(posedge clk) begin
    if (link_valid) begin
      next_slot[enqueue_tail] <= enqueue_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  logic       read_busy;
  logic [3:0] read_word;

  assign read_done = read_busy && read_word == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_slot <= '0;
      read_word <= '0;
    end else begin
      dequeue_while_busy : assert (!(dequeue_valid && read_busy));
      dequeue_of_empty   : assert (!dequeue_valid || nonempty[dequeue_queue]);

      if (dequeue_valid) begin
        read_busy <= 1'b1;
        read_slot <= dequeue_head;
        read_word <= 4'd1;
      end else if (read_busy) begin
        read_busy <= !read_done;
        read_word <= read_word + 4'd1;
      end
    end
  end

  // Word 0 is addressed straight from the head, in the cycle of the match
  assign read_enable  = dequeue_valid || read_busy;
  assign read_address = dequeue_valid ? {dequeue_head, 4'd0} : {read_slot, read_word};

endmodule
