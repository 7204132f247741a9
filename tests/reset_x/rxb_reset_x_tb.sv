// ------------------------------------------------------------------
// rxb_reset_x_tb.sv  four-state check of the outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The released level unless the run names the derivative
`ifndef RXB_TOP
`define RXB_TOP evenlode_rxb
`endif

module rxb_reset_x_tb;

  localparam real CLK_PERIOD    = 7.843;
  localparam real RING_PERIOD   = 50.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CHECK_CYCLES  = 2000;
  localparam int  PRINT_LIMIT   = 20;

  // ----------------------------------------------------------------
  // Clocks and inputs
  // ----------------------------------------------------------------

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(13.7);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  logic        rst_n         = 1'b1;
  logic        ring_rst_n    = 1'b1;
  logic [11:0] smp_i         = '0;
  logic [11:0] smp_q         = '0;
  logic        smp_valid     = 1'b0;
  logic        dec_ready     = 1'b1;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = '0;

  wire         chip_out;
  wire         chip_strobe;
  wire  [31:0] dec_data;
  wire         dec_valid;
  wire         dec_last;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [15:0] scan_out;

  `RXB_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_valid      (smp_valid),
    .chip_out       (chip_out),
    .chip_strobe    (chip_strobe),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_ready      (dec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------

  bit checking = 1'b0;
  int unknowns = 0;

  function automatic void report(input string port, input logic [31:0] value, input string domain);
    unknowns++;
    if (unknowns <= PRINT_LIMIT)
      $display("ERROR at %0.3f ns: %s is 0x%08h at a %s edge", $realtime, port, value, domain);
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(chip_out))    report("chip_out", 32'(chip_out), "clk");
      if ($isunknown(chip_strobe)) report("chip_strobe", 32'(chip_strobe), "clk");
      if ($isunknown(dec_data))    report("dec_data", dec_data, "clk");
      if ($isunknown(dec_valid))   report("dec_valid", 32'(dec_valid), "clk");
      if ($isunknown(dec_last))    report("dec_last", 32'(dec_last), "clk");
      if ($isunknown(scan_out))    report("scan_out", 32'(scan_out), "clk");
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_data))  report("ring_out_data", 32'(ring_out_data), "ring_clk");
      if ($isunknown(ring_out_valid)) report("ring_out_valid", 32'(ring_out_valid), "ring_clk");
    end
  end

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // Both resets fall after time 0, so that the flops see an edge, and
  // are judged from the first clock edge after that.
  initial begin
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;

    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(17.0);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknowns == 0) begin
      $display("RESET X PASS");
      $finish;
    end
    $display("RESET X FAIL: %0d unknown output samples", unknowns);
    $fatal(1, "unknown outputs after reset");
  end

endmodule
