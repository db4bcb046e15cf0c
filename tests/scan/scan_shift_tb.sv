// Scan shift testbench
`timescale 1ns / 1ps

module scan_chain_monitor #(
  parameter integer CHAIN = 0,
  parameter integer LENGTH = 2,
  parameter [LENGTH-1:0] PARITY = 0,
  parameter OUT_PARITY = 1'b0,
  parameter integer CYCLES = 16
) (
  input  wire              clock,
  input  wire [LENGTH-1:0] state,
  input  wire              scan_out,
  output reg               scan_in,
  output reg               failed,
  output reg               done
);

  localparam integer REPORTS = 8;

  reg [30:0] pattern;
  reg [LENGTH-1:0] expected;
  reg [LENGTH-1:0] known;
  reg [LENGTH-1:0] difference;
  reg [LENGTH-1:0] wrong;
  reg applied [0:CYCLES];
  reg seen [0:CYCLES];
  integer shifts;
  integer errors;
  integer outputs_compared;
  integer reported;
  integer position;
  integer delay;
  integer found;
  integer cycle;

  initial begin
    pattern = 31'h5a5a1234 + CHAIN * 7919;
    scan_in = pattern[0];
    applied[0] = scan_in;
    expected = 0;
    known = 0;
    wrong = 0;
    shifts = 0;
    errors = 0;
    outputs_compared = 0;
    reported = 0;
    failed = 0;
    done = 0;
  end

  // Model the chain as a shift register whose first content is unknown
  // A bit of the model is known once a shift has brought it a pattern bit.
  always @(posedge clock) if (!done) begin
    expected <= {expected, scan_in};
    known <= {known, 1'b1};
    shifts <= shifts + 1;
  end

  // Compare every known flop and scan_out once the new values have settled
  // The clock's first fall, from X at time 0, comes before any shift and is skipped.
  always @(negedge clock) if (!done && shifts > 0) begin
    difference = (state ^ PARITY ^ expected) & known;
    if (difference !== 0) begin
      errors = errors + 1;
      for (position = 0; position < LENGTH; position = position + 1) begin
        if (difference[position] !== 1'b0) begin
          if (!wrong[position] && reported < REPORTS) begin
            $display("scan_shift: FAIL, chain %0d, shift %0d: flop %0d holds %b, expected %b",
                     CHAIN, shifts, position, state[position], expected[position] ^ PARITY[position]);
            reported = reported + 1;
          end
          wrong[position] = 1'b1;
        end
      end
    end
    if (known[LENGTH-1]) begin
      outputs_compared = outputs_compared + 1;
      if (scan_out !== (expected[LENGTH-1] ^ OUT_PARITY)) begin
        errors = errors + 1;
        if (reported < REPORTS) begin
          $display("scan_shift: FAIL, chain %0d, shift %0d: scan_out is %b, expected %b",
                   CHAIN, shifts, scan_out, expected[LENGTH-1] ^ OUT_PARITY);
          reported = reported + 1;
        end
      end
    end
    seen[shifts] = scan_out;

    // Apply the next bit of a 31-bit pseudo-random sequence
    pattern = {pattern[29:0], pattern[30] ^ pattern[27]};
    scan_in = pattern[0];
    applied[shifts] = scan_in;
    if (shifts == LENGTH) $display("scan_shift: chain %0d flushed after %0d shifts", CHAIN, shifts);
    if (shifts == CYCLES) done = 1;
  end

  // Report the chain, with the delay that scan_out shows on a failure
  always @(posedge done) begin
    failed = errors != 0;
    if (errors == 0) begin
      $display("scan_shift: chain %0d, %0d flops, pass, scan_out compared on %0d shifts",
               CHAIN, LENGTH, outputs_compared);
    end else begin
      found = -1;
      for (delay = 1; delay <= CYCLES - 32 && found < 0; delay = delay + 1) begin
        found = delay;
        for (cycle = delay; cycle <= CYCLES && found > 0; cycle = cycle + 1) begin
          if (seen[cycle] !== (applied[cycle - delay] ^ OUT_PARITY)) found = -1;
        end
      end
      if (found < 0) begin
        $display("scan_shift: FAIL, chain %0d, %0d flops traced, %0d of them wrong in %0d shifts, scan_out follows scan_in at no delay up to %0d",
                 CHAIN, LENGTH, $countones(wrong), errors, CYCLES - 32);
      end else begin
        $display("scan_shift: FAIL, chain %0d, %0d flops traced, %0d of them wrong in %0d shifts, scan_out follows scan_in at a delay of %0d",
                 CHAIN, LENGTH, $countones(wrong), errors, found);
      end
    end
  end

endmodule

module scan_shift_tb;

  parameter integer cycles = 16;
  localparam real SHIFT_PERIOD = 50.0;

  wire [7:0] chain_failed;
  wire [7:0] chain_done;

  `include "harness.svh"
  `include "chains.svh"

  // Run every clock at the 20 MHz shift rate, each with its own phase so that
  // a link between domains would shift at the wrong edge
  initial begin
    drive_idle;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    pcs_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_clk = 1'b0;
    pcs_clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
      begin #10; forever #(SHIFT_PERIOD / 2) pcs_clk = ~pcs_clk; end
      begin #20; forever #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk; end
    join
  end

  // Report once every chain has shifted
  initial begin
    $display("scan_shift: test_mode 1, scan_en 1, resets inactive, %0d shifts of %0.0f ns", cycles, SHIFT_PERIOD);
    wait (&chain_done);
    #1;
    if (chain_failed == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL, chains %b failed", chain_failed);
    $finish;
  end

endmodule
