// Receive CRC-32 check

module rx_crc (
  input  logic        clk,
  input  logic        clear,
  input  logic        enable,
  input  logic [31:0] data,
  output logic        match
);

  logic [31:0] state;
  logic [31:0] folded;
  logic [31:0] state_next;

  // add one word, byte 3 first, reflected polynomial
  function automatic logic [31:0] crc32_word(input logic [31:0] value_in, input logic [31:0] word);
    logic [31:0] value;
    value = value_in;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      value[7:0] = value[7:0] ^ word[8*byte_index +: 8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = (value >> 1) ^ (32'hEDB8_8320 & {32{value[0]}});
      end
    end
    return value;
  endfunction

  // bits of the folded state that feed one bit of the next state
  function automatic logic [31:0] step_mask(input logic [4:0] output_bit);
    logic [31:0] mask;
    logic [31:0] shifted;
    for (int column = 0; column < 32; column++) begin
      shifted = crc32_word(32'd1 << column, 32'd0);
      mask[column] = shifted[output_bit];
    end
    return mask;
  endfunction

  // A word of four bytes folds into the state byte-reversed, then the state shifts 32 times.
  assign folded = state ^ {data[7:0], data[15:8], data[23:16], data[31:24]};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : step
    localparam logic [31:0] MASK = step_mask(5'(bit_index));
    assign state_next[bit_index] = ^(folded & MASK);
  end

  // The framer adds each word when the next one arrives, so the last word is never added.
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= 32'hFFFF_FFFF;
    end else if (enable) begin
      state <= state_next;
    end
  end

  // compare the held last word with the CRC of the words before it
  assign match = (~state == data);

endmodule
