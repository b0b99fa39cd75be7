// ----------------------------------------------------------------------------
// read_crossbar.sv  Bank select and 4x4 crossbar to the links
// ----------------------------------------------------------------------------

module read_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       bank_valid,
  input  logic [7:0][31:0] bank_data,
  input  logic [3:0]       match_valid,
  input  logic [3:0][1:0]  match_buffer,
  input  logic [3:0][3:0]  match_queue,
  output logic [3:0]       word_valid,
  output logic [3:0]       word_first,
  output logic [3:0][31:0] word_data,
  output logic [3:0][3:0]  word_queue
);

  // --------------------------------------------------------------------------
  // Match delay
  // --------------------------------------------------------------------------

  logic [3:0]      delayed_valid;
  logic [3:0][1:0] delayed_buffer;
  logic [3:0][3:0] delayed_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid  <= '0;
      delayed_buffer <= '0;
      delayed_queue  <= '0;
    end else begin
      delayed_valid  <= match_valid;
      delayed_buffer <= match_buffer;
      delayed_queue  <= match_queue;
    end
  end

  // --------------------------------------------------------------------------
  // Select registers
  // --------------------------------------------------------------------------

  // The next slot's match arrives while words 14 and 15 of the current cell
  // are still on their way, so each link holds its own selection for the 16
  // words of a cell and reloads it at the edge that ends the cell.
  logic [3:0][3:0] select;
  logic [3:0][3:0] select_queue;
  logic [3:0][3:0] select_word;
  logic [3:0]      link_active;

  for (genvar k = 0; k < 4; k++) begin : link

    assign link_active[k] = select[k] != '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select[k]       <= '0;
        select_queue[k] <= '0;
        select_word[k]  <= '0;
      end else if (delayed_valid[k]) begin
        select[k]       <= 4'b0001 << delayed_buffer[k];
        select_queue[k] <= delayed_queue[k];
        select_word[k]  <= '0;
      end else if (link_active[k]) begin
        if (select_word[k] == 4'd15) begin
          select[k] <= '0;
        end
        select_word[k] <= select_word[k] + 4'd1;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Bank select and crossbar
  // --------------------------------------------------------------------------

  logic [3:0][7:0]  bank_enable;
  logic [3:0][31:0] gathered;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gathered[k] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[k][bank] = select[k][bank / 2] && bank_valid[bank];
        gathered[k]          = gathered[k] | (bank_data[bank] & {32{bank_enable[k][bank]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word registers
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : word

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[k] <= 1'b0;
        word_first[k] <= 1'b0;
        word_queue[k] <= '0;
      end else begin
        one_bank_per_word : assert (!link_active[k] || (bank_enable[k] != '0 && (bank_enable[k] & (bank_enable[k] - 8'd1)) == '0));

        word_valid[k] <= link_active[k];
        word_first[k] <= link_active[k] && select_word[k] == '0;
        word_queue[k] <= select_queue[k];
      end
    end

  end

  always_ff @(posedge clk) begin
    word_data <= gathered;
  end

endmodule
