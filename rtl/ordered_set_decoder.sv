// Ordered set decoder
module ordered_set_decoder
  import fcal_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        buffer_word_valid,
  input  logic [31:0] buffer_word_data,
  input  logic [3:0]  buffer_word_k,
  input  logic        buffer_word_inserted,
  output logic        rx_word_valid,
  output logic [31:0] rx_word_data,
  output logic [3:0]  rx_word_k,
  output word_kind_t  rx_word_kind,
  output logic        rx_word_inserted,
  output logic        event_unknown
);

  word_kind_t  kind;
  logic        ordered_set;
  logic [7:0]  code;
  logic [15:0] low_half;
  logic        address_pair;
  logic        in_frame;
  logic        unknown;

  assign ordered_set = buffer_word_k == K_ORDERED_SET && buffer_word_data[31:24] == OS_IDLE[31:24];
  assign code = buffer_word_data[23:16];
  assign low_half = buffer_word_data[15:0];
  assign address_pair = buffer_word_data[15:8] == buffer_word_data[7:0];

  // classify by the second byte, then the last two
  always_comb begin
    kind = WORD_OTHER;
    if (buffer_word_k == K_DATA) begin
      kind = WORD_DATA;
    end else if (!ordered_set) begin
      kind = WORD_CODE_ERROR;
    end else begin
      case (code)
        OS_IDLE[23:16]: begin
          if (low_half == OS_IDLE[15:0]) begin
            kind = WORD_IDLE;
          end else if (low_half == OS_R_RDY[15:0]) begin
            kind = WORD_R_RDY;
          end else if (low_half == OS_EOFN[15:0] || low_half == OS_EOFT[15:0]) begin
            kind = WORD_EOF;
          end
        end
        OS_SOFI3[23:16]: begin
          if (low_half == OS_SOFI3[15:0] || low_half == OS_SOFN3[15:0]) begin
            kind = WORD_SOF;
          end else if (low_half == OS_EOFN[15:0] || low_half == OS_EOFT[15:0]) begin
            kind = WORD_EOF;
          end
        end
        OS_ARB_HI[7:0]: begin
          if (address_pair) begin
            kind = WORD_ARB;
          end
        end
        OS_OPN_HI[7:0]: begin
          kind = WORD_OPN;
        end
        OS_CLS[23:16]: begin
          if (low_half == OS_CLS[15:0]) begin
            kind = WORD_CLS;
          end
        end
        OS_LIP_HI[7:0]: begin
          kind = WORD_LIP;
        end
        OS_MRK_HI[7:0]: begin
          kind = WORD_MRK;
        end
        default: begin
          kind = WORD_OTHER;
        end
      endcase
    end
  end

  // count unknown words only outside frames
  assign unknown = buffer_word_valid && !in_frame && (kind == WORD_OTHER || kind == WORD_CODE_ERROR);

  // A frame cut short by an ordered set other than EOF must not hold the stream inside a frame, so
  // every ordered set but a SOF ends it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
    end else if (buffer_word_valid && ordered_set) begin
      in_frame <= kind == WORD_SOF;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rx_word_valid <= 1'b0;
      event_unknown <= 1'b0;
    end else begin
      rx_word_valid <= buffer_word_valid;
      event_unknown <= unknown;
    end
  end

  always_ff @(posedge clk) begin
    rx_word_data <= buffer_word_data;
    rx_word_k <= buffer_word_k;
    rx_word_kind <= kind;
    rx_word_inserted <= buffer_word_inserted;
  end

endmodule
