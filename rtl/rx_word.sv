// Receive word register
module rx_word
  import fcal_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] pcs_data,
  input  logic [3:0]  pcs_k,
  input  logic        pcs_sync,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [3:0]  word_k
);

  // A word received without word synchronization carries all four K flags, a pattern no valid word has.

  // register the PCS word
  always_ff @(posedge clk) begin
    word_data <= pcs_data;
    word_k <= pcs_sync ? pcs_k : K_CODE_VIOLATION;
  end

  // start with the first word after reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b1;
    end
  end

endmodule
