// Transmit CRC-32

module tx_crc
  import fcal_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [31:0] data,
  output logic [31:0] crc
);

  logic [31:0] state;
  logic [31:0] folded;
  logic [31:0] state_next;

  // A word of four bytes folds into the state byte-reversed, then the state shifts 32 times.
  assign folded = state ^ {data[7:0], data[15:8], data[23:16], data[31:24]};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : step
    localparam logic [31:0] MASK = crc32_step_mask(5'(bit_index));
    assign state_next[bit_index] = ^(folded & MASK);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= 32'hFFFF_FFFF;
    end else if (clear) begin
      state <= 32'hFFFF_FFFF;
    end else if (enable) begin
      state <= state_next;
    end
  end

  // send form: final inversion
  assign crc = ~state;

endmodule
