// ----------------------------------------------------------------------------
// label_table.sv  Label entries of one ingress port
// ----------------------------------------------------------------------------

module label_table #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] lookup_label,
  output logic        lookup_hit,
  output logic [2:0]  lookup_dest,
  output logic        lookup_class,
  output logic [11:0] lookup_out_label,
  input  logic        write_enable,
  input  logic [6:0]  access_index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // Entry fields: valid, class, destination, outgoing label
  logic [ENTRIES-1:0][16:0] entry_fields;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : entry

    logic        entry_clk;
    logic        valid;
    logic        service_class;
    logic [2:0]  dest;
    logic [11:0] out_label;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && (access_index == 7'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= write_data[31];
      end
    end

    always_ff @(posedge entry_clk) begin
      service_class <= write_data[15];
      dest          <= write_data[14:12];
      out_label     <= write_data[11:0];
    end

    assign entry_fields[i] = {valid, service_class, dest, out_label};

  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  logic        label_in_range;
  logic [16:0] lookup_fields;

  // Labels past the last entry read zeros, because an index beyond a table
  // that is not a power of two would read an undefined entry
  assign label_in_range = ({4'd0, lookup_label} < 16'(ENTRIES));
  assign lookup_fields  = label_in_range ? entry_fields[lookup_label[INDEX_BITS-1:0]] : 17'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
    end else begin
      lookup_hit <= label_in_range & lookup_fields[16];
    end
  end

  always_ff @(posedge clk) begin
    lookup_class     <= lookup_fields[15];
    lookup_dest      <= lookup_fields[14:12];
    lookup_out_label <= lookup_fields[11:0];
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic        index_in_range;
  logic [16:0] access_fields;

  assign index_in_range = ({1'b0, access_index} < 8'(ENTRIES));
  assign access_fields  = index_in_range ? entry_fields[access_index[INDEX_BITS-1:0]] : 17'd0;
  assign read_data      = index_in_range ? {access_fields[16], 15'd0, access_fields[15:0]} : 32'd0;

endmodule
