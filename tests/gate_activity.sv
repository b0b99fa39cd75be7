// ----------------------------------------------------------------------------
// gate_activity.sv  Macro clock edges of each SRAM bank
// ----------------------------------------------------------------------------

module gate_activity (
  input logic clk,
  input logic rst_n,
  input logic write_select,
  input logic read_select,
  input logic write_clk,
  input logic read_clk
);

  longint unsigned cycles;
  longint unsigned write_selects;
  longint unsigned read_selects;
  longint unsigned write_edges;
  longint unsigned read_edges;

  longint unsigned grant_cycles;
  longint unsigned grant_write_selects;
  longint unsigned grant_read_selects;

  // Core cycles and selects
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      write_selects += (write_select === 1'b1);
      read_selects  += (read_select === 1'b1);
    end
  end

  // The bench's window in which every link is granted in every slot
  always @(posedge clk) begin
    if (rst_n === 1'b1 && clos_im_tb.measure_links) begin
      grant_cycles++;
      grant_write_selects += (write_select === 1'b1);
      grant_read_selects  += (read_select === 1'b1);
    end
  end

  // Edges at the macro's clock pins
  always @(posedge write_clk) begin
    if (rst_n === 1'b1) begin
      write_edges++;
    end
  end

  always @(posedge read_clk) begin
    if (rst_n === 1'b1) begin
      read_edges++;
    end
  end

  // A gated pin rises once for each cycle that selects its port, and an
  // ungated one in every cycle.
  final begin
    $write("GATE_ACTIVITY %m cycles %0d write_edges %0d read_edges %0d write_selects %0d read_selects %0d",
           cycles, write_edges, read_edges, write_selects, read_selects);
    $display(" grant_cycles %0d grant_write_selects %0d grant_read_selects %0d",
             grant_cycles, grant_write_selects, grant_read_selects);
    if (write_edges != write_selects || read_edges != read_selects) begin
      $error("GATE_ACTIVITY %m: the macro clock pins rose %0d and %0d times in %0d and %0d selected cycles, not gated",
             write_edges, read_edges, write_selects, read_selects);
    end
  end

endmodule

// The monitor taps the macro's own clock pins, so that a copy without gates
// still elaborates and shows its pins running in every cycle.
bind sram_bank gate_activity u_gate_activity (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_select (write_select),
  .read_select  (read_select),
  .write_clk    (u_sram.clk0),
  .read_clk     (u_sram.clk1)
);
