// ----------------------------------------------------------------------------
// ingress_port.sv  Framing, checks and buffer writes of one port
// ----------------------------------------------------------------------------

module ingress_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_valid,
  input  logic        ing_sop,
  input  logic [31:0] ing_data,
  output logic        ing_ready,
  output logic [11:0] lookup_label,
  input  logic        lookup_hit,
  input  logic [2:0]  lookup_dest,
  input  logic        lookup_class,
  input  logic [11:0] lookup_out_label,
  input  logic        alloc_valid,
  input  logic [4:0]  alloc_slot,
  output logic        alloc_take,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        enqueue_valid,
  output logic [4:0]  enqueue_slot,
  output logic [3:0]  enqueue_queue,
  output logic        drop_valid,
  output logic [4:0]  drop_slot,
  output logic        count_accepted,
  output logic        count_hec_error,
  output logic        count_label_miss,
  output logic        count_crc_error,
  output logic        count_framing_error
);

  import clos_im_pkg::*;

  localparam logic [3:0] LAST_WORD = 4'(WORDS_PER_CELL - 1);

  // --------------------------------------------------------------------------
  // Framing at the pins
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       cell_open;
  logic       word_start;
  logic       word_follow;
  logic       word_stray;
  logic       cell_end;
  logic [3:0] next_word;

  // Valid and sop pass through this decode before their first register,
  // because ready has to fall in the cycle right after word 15
  assign transfer    = ing_valid & ing_ready;
  assign cell_open   = (next_word != 4'd0);
  assign word_start  = transfer & ing_sop;
  assign word_follow = transfer & ~ing_sop & cell_open;
  assign word_stray  = transfer & ~ing_sop & ~cell_open;
  assign cell_end    = word_follow & (next_word == LAST_WORD);

  // Word 15 wraps the count back to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 4'd0;
    end else if (word_start) begin
      next_word <= 4'd1;
    end else if (word_follow) begin
      next_word <= next_word + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot in hand
  // --------------------------------------------------------------------------

  logic [4:0] slot;

  // Ready doubles as the flag of the slot in hand. It rises with the take and
  // falls after the transfer of word 15, which hands the slot to its cell.
  assign alloc_take = ~ing_ready & alloc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= alloc_take | (ing_ready & ~cell_end);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      slot <= alloc_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        word_valid_q;
  logic        framing_q;
  logic [3:0]  word_index_q;
  logic [31:0] data_q;
  logic [31:0] header_q;
  logic        first_q;
  logic        payload_q;
  logic        last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      framing_q    <= 1'b0;
    end else begin
      word_valid_q <= word_start | word_follow;
      framing_q    <= (word_start & cell_open) | word_stray;
    end
  end

  always_ff @(posedge clk) begin
    word_index_q <= word_start ? 4'd0 : next_word;
    data_q       <= ing_data;
  end

  always_ff @(posedge clk) begin
    if (word_start) begin
      header_q <= ing_data;
    end
  end

  assign first_q   = word_valid_q & (word_index_q == 4'd0);
  assign payload_q = word_valid_q & (word_index_q != 4'd0);
  assign last_q    = word_valid_q & (word_index_q == LAST_WORD);

  // --------------------------------------------------------------------------
  // Label lookup
  // --------------------------------------------------------------------------

  logic        lookup_done;
  logic        entry_hit;
  logic [2:0]  entry_dest;
  logic        entry_class;
  logic [11:0] entry_label;

  assign lookup_label = header_q[31:20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= first_q;
    end
  end

  // Take the entry once, so a later rewrite of it leaves this cell alone
  always_ff @(posedge clk) begin
    if (lookup_done) begin
      entry_hit   <= lookup_hit;
      entry_dest  <= lookup_dest;
      entry_class <= lookup_class;
      entry_label <= lookup_out_label;
    end
  end

  // --------------------------------------------------------------------------
  // Payload CRC-32
  // --------------------------------------------------------------------------

  logic [31:0] payload_crc;

  always_ff @(posedge clk) begin
    if (first_q) begin
      payload_crc <= 32'hFFFF_FFFF;
    end else if (payload_q & ~last_q) begin
      payload_crc <= crc32_word(payload_crc, data_q);
    end
  end

  // --------------------------------------------------------------------------
  // Checks and cell outcome
  // --------------------------------------------------------------------------

  logic       header_ok;
  logic       crc_ok;
  logic       cell_ok;
  logic [4:0] cell_slot;

  assign header_ok = (header_hec(header_q[31:8]) == header_q[7:0]);
  assign crc_ok    = (data_q == ~payload_crc);
  assign cell_ok   = header_ok & entry_hit & crc_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_valid       <= 1'b0;
      drop_valid          <= 1'b0;
      count_hec_error     <= 1'b0;
      count_label_miss    <= 1'b0;
      count_crc_error     <= 1'b0;
      count_framing_error <= 1'b0;
    end else begin
      enqueue_valid       <= last_q & cell_ok;
      drop_valid          <= last_q & ~cell_ok;
      count_hec_error     <= last_q & ~header_ok;
      count_label_miss    <= last_q & header_ok & ~entry_hit;
      count_crc_error     <= last_q & header_ok & entry_hit & ~crc_ok;
      count_framing_error <= framing_q;
    end
  end

  always_ff @(posedge clk) begin
    if (last_q) begin
      cell_slot     <= slot;
      enqueue_queue <= {entry_dest, entry_class};
    end
  end

  assign count_accepted = enqueue_valid;
  assign enqueue_slot   = cell_slot;
  assign drop_slot      = cell_slot;

  // --------------------------------------------------------------------------
  // Rebuilt header
  // --------------------------------------------------------------------------

  logic [23:0] header_fields;
  logic [31:0] header_word;

  assign header_fields = {entry_label, entry_dest, entry_class, header_q[15:8]};
  assign header_word   = {header_fields, header_hec(header_fields)};

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------

  // Word 0 takes the free cycle after word 15, and only for a queued cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= payload_q | enqueue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_q) begin
      write_address <= {slot, word_index_q};
      write_data    <= data_q;
    end else if (enqueue_valid) begin
      write_address <= {cell_slot, 4'd0};
      write_data    <= header_word;
    end
  end

endmodule
