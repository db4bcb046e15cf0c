// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;

  // Periods are split into two halves of whole picoseconds
  localparam real CORE_HIGH = 6.274, CORE_LOW = 6.275;
  localparam real PCS_HIGH = 9.411, PCS_LOW = 9.412;
  localparam real REG_HIGH = 7.575, REG_LOW = 7.576;
  localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;

  // The synchronized copies of a reset reach the other domains within three
  // of their cycles (56.5 ns on pcs_clk), so checks start at 100 ns.
  localparam real CHECK_START = 100.0;
  localparam integer WINDOW_CYCLES = 400;

  integer core_reset_ns;
  integer pcs_reset_ns;
  integer reg_reset_ns;
  integer longest_reset;
  reg checking;
  integer samples;
  integer faults;
  integer index;

  `include "harness.svh"

  `include "outputs.svh"

  // Apply each reset from time 0 for its length, 190 ns unless a case sets
  // another. A length of 0 never asserts the reset.
  initial begin
    if (!$value$plusargs("core_reset_ns=%d", core_reset_ns)) core_reset_ns = 190;
    if (!$value$plusargs("pcs_reset_ns=%d", pcs_reset_ns)) pcs_reset_ns = 190;
    if (!$value$plusargs("reg_reset_ns=%d", reg_reset_ns)) reg_reset_ns = 190;
    longest_reset = core_reset_ns;
    if (pcs_reset_ns > longest_reset) longest_reset = pcs_reset_ns;
    if (reg_reset_ns > longest_reset) longest_reset = reg_reset_ns;
    checking = 0;
    samples = 0;
    faults = 0;

    drive_idle;
    core_rst_n = core_reset_ns == 0;
    pcs_rst_n = pcs_reset_ns == 0;
    reg_rst_n = reg_reset_ns == 0;
    $display("four_state: test_mode 0, scan_en 0, resets of %0d, %0d and %0d ns (core, pcs, reg)",
             core_reset_ns, pcs_reset_ns, reg_reset_ns);
    fork
      begin #(core_reset_ns); core_rst_n = 1'b1; end
      begin #(pcs_reset_ns); pcs_rst_n = 1'b1; end
      begin #(reg_reset_ns); reg_rst_n = 1'b1; end
    join
  end

  // Run the clocks at their functional periods, each with its own phase
  initial begin
    #0.001;
    forever begin
      #(CORE_LOW) core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever begin
      #(PCS_LOW) pcs_clk = 1'b1;
      #(PCS_HIGH) pcs_clk = 1'b0;
    end
  end

  initial begin
    #7.0;
    forever begin
      #(REG_LOW) reg_clk = 1'b1;
      #(REG_HIGH) reg_clk = 1'b0;
    end
  end

  always @(negedge core_clk) if (checking) samples = samples + 1;

  // Check from 100 ns through the release and a window after the last reset
  initial begin
    #(CHECK_START);
    checking = 1;
    $display("four_state: checking control outputs from %0.0f ns", $realtime);
    #(longest_reset - CHECK_START + WINDOW_CYCLES * CORE_PERIOD);
    checking = 0;
    report_outputs;
    $display("four_state: %0d core_clk samples up to %0.0f ns, %0d unknown control output samples", samples, $realtime, faults);
    if (faults == 0) $display("four_state: PASS");
    $finish;
  end

endmodule
