// Buffer-to-buffer credit
module credit_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       circuit_active,
  input  logic       r_rdy_allowed,
  input  logic       rx_r_rdy,
  input  logic       tx_sof_sent,
  input  logic       tx_r_rdy_sent,
  input  logic       rx_frame_start,
  input  logic [1:0] rx_free_buffers,
  // The free count already includes every released buffer.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       rx_buffer_released,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       tx_credit_available,
  output logic       r_rdy_owed,
  output logic       rx_credit_promised,
  output logic [3:0] transmit_credit,
  output logic [1:0] promised
);

  logic [3:0] transmit_credit_next;
  logic       credit_nonzero;
  logic       promise_taken;
  logic [1:0] promised_next;

  // count R_RDYs received against SOFs sent
  always_comb begin
    transmit_credit_next = transmit_credit;
    if (!circuit_active) begin
      transmit_credit_next = '0;
    end else if (rx_r_rdy && !tx_sof_sent) begin
      transmit_credit_next = transmit_credit + 4'd1;
    end else if (tx_sof_sent && !rx_r_rdy) begin
      transmit_credit_next = transmit_credit - 4'd1;
    end
  end

  // A frame that arrives with nothing promised is bad and takes no credit.
  assign promise_taken = rx_frame_start && promised != '0;

  always_comb begin
    promised_next = promised;
    if (!circuit_active) begin
      promised_next = '0;
    end else if (tx_r_rdy_sent && !promise_taken) begin
      promised_next = promised + 2'd1;
    end else if (promise_taken && !tx_r_rdy_sent) begin
      promised_next = promised - 2'd1;
    end
  end

  // The free count may drop one cycle after a frame starts, so no R_RDY is owed in the cycle
  // after a frame start. The owed flag uses the promised count it will see.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      transmit_credit <= '0;
      credit_nonzero <= 1'b0;
      promised <= '0;
      rx_credit_promised <= 1'b0;
      r_rdy_owed <= 1'b0;
    end else begin
      transmit_credit <= transmit_credit_next;
      credit_nonzero <= transmit_credit_next != '0;
      promised <= promised_next;
      rx_credit_promised <= promised_next != '0;
      r_rdy_owed <= r_rdy_allowed && !rx_frame_start && rx_free_buffers > promised_next;
    end
  end

  // An R_RDY received in this cycle is credit for a SOF sent in this cycle.
  assign tx_credit_available = credit_nonzero || rx_r_rdy;

  // check both counts against shadow fill levels
  int shadow_credit;
  int shadow_promised;
  logic frame_start_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_credit <= 0;
      shadow_promised <= 0;
      frame_start_last <= 1'b0;
    end else begin
      assert (shadow_credit == int'(transmit_credit))
        else $error("credit_control: transmit credit %0d, shadow %0d", transmit_credit, shadow_credit);
      assert (shadow_promised == int'(promised))
        else $error("credit_control: promised %0d, shadow %0d", promised, shadow_promised);
      assert (!(circuit_active && tx_sof_sent && !rx_r_rdy && shadow_credit == 0))
        else $error("credit_control: SOF sent with no transmit credit");
      assert (!(circuit_active && rx_r_rdy && !tx_sof_sent && shadow_credit == 15))
        else $error("credit_control: transmit credit overflow");
      assert (!(tx_r_rdy_sent && !r_rdy_owed))
        else $error("credit_control: R_RDY sent while none is owed");
      assert (!(circuit_active && tx_r_rdy_sent && shadow_promised == 3))
        else $error("credit_control: promised count overflow");
      assert (rx_frame_start || frame_start_last || shadow_promised <= int'(rx_free_buffers))
        else $error("credit_control: promised %0d exceeds free buffers %0d", shadow_promised, rx_free_buffers);
      assert (!(rx_r_rdy && !circuit_active))
        else $error("credit_control: R_RDY counted outside a circuit");

      frame_start_last <= rx_frame_start;
      if (!circuit_active) begin
        shadow_credit <= 0;
        shadow_promised <= 0;
      end else begin
        shadow_credit <= shadow_credit + int'(rx_r_rdy) - int'(tx_sof_sent);
        shadow_promised <= shadow_promised + int'(tx_r_rdy_sent) - int'(rx_frame_start && shadow_promised > 0);
      end
    end
  end

endmodule
