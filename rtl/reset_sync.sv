// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Release chain
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode takes the pin reset directly, so shifting through these two
  // flip-flops never resets the block
  assign rst_n = test_mode ? rst_pin_n : second_stage;

endmodule
