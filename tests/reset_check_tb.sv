// ----------------------------------------------------------------------------
// reset_check_tb.sv  Four-state check of the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CORE_HALF     = 13.333 / 2.0;
  localparam real REGISTER_HALF = 25.0;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  WATCH_CYCLES  = 400;

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;

  logic [31:0] idle_word;
  logic        idle_bit;
  logic [2:0]  idle_dest;
  logic [11:0] idle_address;

  logic [3:0]  ing_ready;
  logic [3:0]  lnk_valid;
  logic [3:0]  lnk_sop;
  logic [31:0] lnk0_data;
  logic [31:0] lnk1_data;
  logic [31:0] lnk2_data;
  logic [31:0] lnk3_data;
  logic        req_valid;
  logic [3:0]  req_index;
  logic [7:0]  req_count;
  logic [2:0]  req_buffers;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  int unknown_cycles;

  // --------------------------------------------------------------------------
  // Clocks and idle inputs
  // --------------------------------------------------------------------------

  initial clk_core = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;

  initial clk_reg = 1'b0;
  always #(REGISTER_HALF) clk_reg = ~clk_reg;

  assign idle_word    = 32'h0;
  assign idle_bit     = 1'b0;
  assign idle_dest    = 3'h0;
  assign idle_address = 12'h0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  clos_im dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .ing0_valid  (idle_bit),
    .ing0_sop    (idle_bit),
    .ing0_data   (idle_word),
    .ing0_ready  (ing_ready[0]),
    .ing1_valid  (idle_bit),
    .ing1_sop    (idle_bit),
    .ing1_data   (idle_word),
    .ing1_ready  (ing_ready[1]),
    .ing2_valid  (idle_bit),
    .ing2_sop    (idle_bit),
    .ing2_data   (idle_word),
    .ing2_ready  (ing_ready[2]),
    .ing3_valid  (idle_bit),
    .ing3_sop    (idle_bit),
    .ing3_data   (idle_word),
    .ing3_ready  (ing_ready[3]),
    .lnk0_valid  (lnk_valid[0]),
    .lnk0_sop    (lnk_sop[0]),
    .lnk0_data   (lnk0_data),
    .lnk1_valid  (lnk_valid[1]),
    .lnk1_sop    (lnk_sop[1]),
    .lnk1_data   (lnk1_data),
    .lnk2_valid  (lnk_valid[2]),
    .lnk2_sop    (lnk_sop[2]),
    .lnk2_data   (lnk2_data),
    .lnk3_valid  (lnk_valid[3]),
    .lnk3_sop    (lnk_sop[3]),
    .lnk3_data   (lnk3_data),
    .gnt_slot    (idle_bit),
    .gnt0_valid  (idle_bit),
    .gnt0_dest   (idle_dest),
    .gnt0_class  (idle_bit),
    .gnt1_valid  (idle_bit),
    .gnt1_dest   (idle_dest),
    .gnt1_class  (idle_bit),
    .gnt2_valid  (idle_bit),
    .gnt2_dest   (idle_dest),
    .gnt2_class  (idle_bit),
    .gnt3_valid  (idle_bit),
    .gnt3_dest   (idle_dest),
    .gnt3_class  (idle_bit),
    .req_valid   (req_valid),
    .req_index   (req_index),
    .req_count   (req_count),
    .req_buffers (req_buffers),
    .reg_req     (idle_bit),
    .reg_we      (idle_bit),
    .reg_addr    (idle_address),
    .reg_wdata   (idle_word),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (idle_bit),
    .test_mode   (idle_bit),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reset from an unknown start
  // --------------------------------------------------------------------------

  initial begin
    rst_core_n = 1'bx;
    rst_reg_n  = 1'bx;
    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk_reg);
    unknown_cycles = 0;
    repeat (WATCH_CYCLES) begin
      @(negedge clk_core);
      if ($isunknown({ing_ready, lnk_valid, lnk_sop, req_valid, reg_ack, scan_out,
                      lnk0_data, lnk1_data, lnk2_data, lnk3_data,
                      req_index, req_count, req_buffers, reg_rdata})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("unknown output at %0t: ready %b link valid %b sop %b request %b ack %b",
                   $time, ing_ready, lnk_valid, lnk_sop, req_valid, reg_ack);
        end
      end
    end

    if (unknown_cycles != 0) begin
      $display("reset check failed: %0d cycles with an unknown output", unknown_cycles);
      $error("unknown outputs after reset");
      $finish;
    end
    $display("reset check passed: no output unknown in %0d cycles after reset", WATCH_CYCLES);
    $finish;
  end

endmodule
