// Transmit ring write side

module tx_buffer_control (
  input  logic        clk,
  // The checks at the end read reset_n to stay quiet until reset has acted.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_n,
  /* verilator lint_on SYNCASYNCNET */

  // host payload
  input  logic        txp_data_valid,
  output logic        txp_data_ready,
  input  logic [63:0] txp_data,

  // ring pointers in beats, with a lap bit
  input  logic [8:0]  free_pointer,
  output logic [8:0]  written_pointer,

  // both banks, one beat per write
  output logic        txbuf_write_enable,
  output logic [7:0]  txbuf_write_address,
  output logic [63:0] txbuf_write_data
);

  logic       accept;
  logic [8:0] written_next;
  logic [8:0] used_next;

  assign accept = txp_data_valid && txp_data_ready;
  assign written_next = written_pointer + {8'd0, accept};
  assign used_next = written_next - free_pointer;

  // count beats and hold ready low while the ring is full
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_pointer <= 9'd0;
      txp_data_ready <= 1'b0;
      txbuf_write_enable <= 1'b0;
    end else begin
      written_pointer <= written_next;
      txp_data_ready <= !used_next[8];
      txbuf_write_enable <= accept;
    end
  end

  // The write register samples the port every cycle, and only an accepted beat is written.
  always_ff @(posedge clk) begin
    txbuf_write_address <= written_pointer[7:0];
    txbuf_write_data <= txp_data;
  end

  // never more than one payload in the ring
  always @(posedge clk) begin
    if (reset_n) begin
      assert (used_next <= 9'd256)
        else $error("tx_buffer_control: ring over full");
    end
  end

endmodule
