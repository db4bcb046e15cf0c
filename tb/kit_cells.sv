// Kit cells for the long bench
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable_latch;

  // hold the enables while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
