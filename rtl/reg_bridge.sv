// ----------------------------------------------------------------------------
// reg_bridge.sv  Core side of the register port and address decode
// ----------------------------------------------------------------------------

module reg_bridge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request_level,
  input  logic            access_write,
  input  logic [11:0]     access_address,
  input  logic [31:0]     access_data,
  output logic            done_level,
  output logic [31:0]     read_result,
  output logic [3:0]      label_write,
  output logic [6:0]      label_index,
  output logic [31:0]     label_data,
  input  logic [3:0][31:0] label_read_data,
  output logic            counter_write,
  output logic [4:0]      counter_index,
  output logic [31:0]     counter_data,
  input  logic [31:0]     counter_read_data
);

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------

  logic request_sync;
  logic capture_step;
  logic strobe_step;
  logic access_start;

  // The request and done levels keep to the handshake through a core reset.
  // Cleared by it, the done level would fall while the request is still
  // high, and the register side would take that for the end of the access
  // and load the next one while the core, released, copies the old.
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_level),
    .q     (request_sync)
  );

  assign access_start = request_sync & ~capture_step & ~strobe_step & ~done_level;

  // --------------------------------------------------------------------------
  // Held access
  // --------------------------------------------------------------------------

  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;

  // The register side holds these stable while the request is high
  always_ff @(posedge clk) begin
    if (access_start) begin
      held_write   <= access_write;
      held_address <= access_address;
      held_data    <= access_data;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       label_select;
  logic [1:0] label_port;
  logic       ingress_select;
  logic       link_select;
  logic       counter_select;
  logic [1:0] counter_group;
  logic [2:0] counter_item;

  assign label_select   = (held_address[11:9] == 3'b000);
  assign label_port     = held_address[8:7];
  assign counter_group  = held_address[4:3];
  assign counter_item   = held_address[2:0];
  assign ingress_select = (held_address[11:5] == 7'b010_0000) && (counter_item <= 3'd4);
  assign link_select    = (held_address[11:5] == 7'b010_0001) && (counter_item <= 3'd2);
  assign counter_select = ingress_select | link_select;

  // Ingress counters 5p + i, link counters 20 + 3k + i
  always_comb begin
    if (link_select) begin
      counter_index = 5'd20 + 5'(counter_group) * 5'd3 + 5'(counter_item);
    end else begin
      counter_index = 5'(counter_group) * 5'd5 + 5'(counter_item);
    end
  end

  assign label_index  = held_address[6:0];
  assign label_data   = held_data;
  assign counter_data = held_data;

  // --------------------------------------------------------------------------
  // Access steps
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_step  <= 1'b0;
      strobe_step   <= 1'b0;
      label_write   <= 4'd0;
      counter_write <= 1'b0;
    end else begin
      capture_step  <= access_start;
      strobe_step   <= capture_step;
      label_write   <= {4{capture_step & held_write & label_select}} & (4'd1 << label_port);
      counter_write <= capture_step & held_write & counter_select;
    end
  end

  // Falls only once the request has fallen, and settles from the request
  // level within three cycles of power-up
  always_ff @(posedge clk) begin
    done_level <= strobe_step | (done_level & request_sync);
  end

  // Held until the next access, which waits for the done level to fall
  always_ff @(posedge clk) begin
    if (capture_step) begin
      if (label_select) begin
        read_result <= label_read_data[label_port];
      end else if (counter_select) begin
        read_result <= counter_read_data;
      end else begin
        read_result <= 32'd0;
      end
    end
  end

endmodule
