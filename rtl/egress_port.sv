// ----------------------------------------------------------------------------
// egress_port.sv  Header rewrite, stored checks and link registers
// ----------------------------------------------------------------------------

module egress_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_queue,
  output logic        lnk_valid,
  output logic        lnk_sop,
  output logic [31:0] lnk_data,
  output logic        count_sent,
  output logic        count_stored_error
);

  import clos_im_pkg::*;

  localparam logic [3:0] LAST_WORD = 4'(WORDS_PER_CELL - 1);

  // --------------------------------------------------------------------------
  // Word position
  // --------------------------------------------------------------------------

  logic [3:0] link_index;
  logic [3:0] word_index;
  logic       word_header;
  logic       word_crc;

  assign word_index  = word_first ? 4'd0 : link_index + 4'd1;
  assign word_header = word_valid & word_first;
  assign word_crc    = word_valid & ~word_first & (word_index == LAST_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_index <= 4'd0;
    end else if (word_valid) begin
      link_index <= word_index;
    end
  end

  // --------------------------------------------------------------------------
  // Header rewrite
  // --------------------------------------------------------------------------

  logic [23:0] header_fields;
  logic [31:0] header_word;

  assign header_fields = {word_data[31:20], word_queue, word_data[15:8]};
  assign header_word   = {header_fields, header_hec(header_fields)};

  // --------------------------------------------------------------------------
  // Stored checks
  // --------------------------------------------------------------------------

  logic        header_fault;
  logic [31:0] stored_crc;
  logic        cell_fault;

  always_ff @(posedge clk) begin
    if (word_header) begin
      header_fault <= (header_hec(word_data[31:8]) != word_data[7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (word_header) begin
      stored_crc <= 32'hFFFF_FFFF;
    end else if (word_valid & ~word_crc) begin
      stored_crc <= crc32_word(stored_crc, word_data);
    end
  end

  assign cell_fault = header_fault | (word_data != ~stored_crc);

  // --------------------------------------------------------------------------
  // CRC-32 of the words as sent
  // --------------------------------------------------------------------------

  logic [31:0] sent_crc;
  logic [31:0] sent_crc_next;
  logic [31:0] crc_word;

  // Each step reads the word as sent from the link register, away from the
  // header rewrite. The step of word 14 goes straight into word 15.
  assign sent_crc_next = crc32_word(sent_crc, lnk_data);
  assign crc_word      = cell_fault ? sent_crc_next : ~sent_crc_next;

  always_ff @(posedge clk) begin
    if (word_header) begin
      sent_crc <= 32'hFFFF_FFFF;
    end else if (lnk_valid) begin
      sent_crc <= sent_crc_next;
    end
  end

  // --------------------------------------------------------------------------
  // Link registers
  // --------------------------------------------------------------------------

  logic [31:0] link_word;

  always_comb begin
    if (!word_valid) begin
      link_word = 32'd0;
    end else if (word_header) begin
      link_word = header_word;
    end else if (word_crc) begin
      link_word = crc_word;
    end else begin
      link_word = word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_valid          <= 1'b0;
      lnk_sop            <= 1'b0;
      lnk_data           <= 32'd0;
      count_sent         <= 1'b0;
      count_stored_error <= 1'b0;
    end else begin
      lnk_valid          <= word_valid;
      lnk_sop            <= word_header;
      lnk_data           <= link_word;
      count_sent         <= word_crc;
      count_stored_error <= word_crc & cell_fault;
    end
  end

endmodule
