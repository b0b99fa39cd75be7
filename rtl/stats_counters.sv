// ----------------------------------------------------------------------------
// stats_counters.sv  Statistics counters of the ports and links
// ----------------------------------------------------------------------------

module stats_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][4:0] ingress_events,
  input  logic [3:0][2:0] link_events,
  input  logic            write_enable,
  input  logic [4:0]      access_index,
  input  logic [31:0]     write_data,
  output logic [31:0]     read_data
);

  import clos_im_pkg::*;

  localparam int COUNTERS     = 32;
  localparam int LINK_COUNTER = 20;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] counter_value;

  // --------------------------------------------------------------------------
  // Event map
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : ingress_map
    for (genvar i = 0; i < 5; i++) begin : event_map
      assign count_event[p * 5 + i] = ingress_events[p][i];
    end
  end

  for (genvar k = 0; k < LINKS; k++) begin : link_map
    for (genvar i = 0; i < 3; i++) begin : event_map
      assign count_event[LINK_COUNTER + k * 3 + i] = link_events[k][i];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A register write in the same cycle as an event wins and the event is lost
  for (genvar n = 0; n < COUNTERS; n++) begin : counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_value[n] <= 32'd0;
      end else if (write_enable && (access_index == 5'(n))) begin
        counter_value[n] <= write_data;
      end else if (count_event[n]) begin
        counter_value[n] <= counter_value[n] + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  assign read_data = counter_value[access_index];

endmodule
