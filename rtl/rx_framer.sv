// Receive framer

module rx_framer
  import fcal_pkg::*;
(
  input  logic        clk,
  // The checks at the end read reset_n to stay quiet until reset has acted.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  // decoded word stream
  input  logic        rx_word_valid,
  input  logic [31:0] rx_word_data,
  input  logic [3:0]  rx_word_kind,

  // link
  input  logic        rx_frame_enable,
  input  logic [7:0]  own_al_pa,
  input  logic        rx_credit_promised,
  output logic        rx_frame_start,

  // buffer control
  input  logic [2:0]  buffer_free,
  input  logic [31:0] last_word,
  output logic        frame_open,
  output logic [1:0]  open_buffer,
  output logic        frame_good,
  output logic        frame_bad,
  output logic [1:0]  frame_buffer,
  output logic        payload_write,
  output logic        payload_bank,
  output logic [7:0]  payload_address,
  output logic        notice_taken,

  // exchange update
  output logic        xch_rx_req_valid,
  input  logic        xch_rx_req_ready,
  output logic [15:0] xch_rx_req_ox_id,
  output logic [15:0] xch_rx_req_rx_id,
  output logic [15:0] xch_rx_req_seq_cnt,
  output logic [31:0] xch_rx_req_parameter,
  output logic [7:0]  xch_rx_req_r_ctl,
  output logic        xch_rx_req_end_sequence,
  output logic [9:0]  xch_rx_req_words,
  input  logic        xch_rx_rsp_valid,
  input  logic [3:0]  xch_rx_rsp_status,

  // host notices
  output logic        rxp_notice_valid,
  input  logic        rxp_notice_ready,
  output logic [1:0]  rxp_notice_buffer,
  output logic [9:0]  rxp_notice_words,
  output logic [6:0]  rxp_notice_exchange,
  output logic [3:0]  rxp_notice_status,
  output logic [7:0]  rxp_notice_r_ctl,
  output logic [7:0]  rxp_notice_type,
  output logic [23:0] rxp_notice_f_ctl,
  output logic [15:0] rxp_notice_seq_cnt,
  output logic [31:0] rxp_notice_parameter,

  // register file events
  output logic        event_bad_frame,
  output logic        event_rx_frame,
  output logic        event_unknown_exchange
);

  // position of the next data word: header words at -6 to -1, payload word p at p
  localparam logic [10:0] POSITION_FIRST = 11'h7FA;

  logic        receiving;
  logic [1:0]  current_buffer;
  logic [10:0] position;
  logic        bad_extra;

  logic        word_data;
  logic        word_eof;
  logic        word_other;
  logic        sof_enabled;
  logic        first_word;
  logic        address_mismatch;
  logic        too_long;
  logic        length_ok;
  logic        crc_match;
  logic        data_taken;
  logic        frame_reject;
  logic [1:0]  lowest_free;
  logic [1:0]  bad_count;
  logic        write_r_ctl;
  logic        write_type_f_ctl;
  logic        write_seq_cnt;
  logic        write_ox_rx_id;
  logic        write_parameter;

  // per-buffer header fields
  logic [7:0]  header_r_ctl     [CREDIT_BUFFERS];
  logic [31:0] header_type_f_ctl [CREDIT_BUFFERS];
  logic [15:0] header_seq_cnt   [CREDIT_BUFFERS];
  logic [31:0] header_ox_rx_id  [CREDIT_BUFFERS];
  logic [31:0] header_parameter [CREDIT_BUFFERS];
  logic [9:0]  header_words     [CREDIT_BUFFERS];

  // notice order and descriptor
  logic [1:0]  order [4];
  logic [1:0]  order_write;
  logic [1:0]  order_read;
  logic        order_empty;
  logic [1:0]  head_buffer;
  logic        descriptor_load;
  logic        descriptor_free;
  logic        response_pending;
  logic        response_taken;
  logic [23:0] notice_f_ctl;

  // classify the word
  assign word_data = rx_word_valid && (rx_word_kind == WORD_DATA);
  assign word_eof = rx_word_valid && (rx_word_kind == WORD_EOF);
  assign word_other = rx_word_valid && (rx_word_kind != WORD_DATA) && (rx_word_kind != WORD_EOF);
  assign sof_enabled = rx_word_valid && (rx_word_kind == WORD_SOF) && rx_frame_enable;

  // decode the position
  assign first_word = (position == POSITION_FIRST);
  assign address_mismatch = first_word && (rx_word_data[7:0] != own_al_pa);
  assign too_long = !position[10] && position[9] && position[0];
  assign length_ok = !position[10] && (position != 11'd0);

  // pick the lowest free buffer
  assign lowest_free = buffer_free[0] ? 2'd0 : (buffer_free[1] ? 2'd1 : 2'd2);

  // judge each word of the frame
  assign data_taken = receiving && word_data && !address_mismatch && !too_long;
  assign frame_good = receiving && word_eof && length_ok && crc_match;
  assign frame_bad = receiving && ((word_data && (address_mismatch || too_long)) || (word_eof && !(length_ok && crc_match)) || word_other);
  assign frame_open = sof_enabled && rx_credit_promised && (buffer_free != 3'd0);
  assign frame_reject = sof_enabled && !frame_open;
  assign open_buffer = lowest_free;
  assign frame_buffer = current_buffer;

  // route header and payload words
  assign payload_write = data_taken && (position[10:9] == 2'b00);
  assign payload_bank = position[0];
  assign payload_address = position[8:1];
  assign write_r_ctl = data_taken && (position == POSITION_FIRST);
  assign write_type_f_ctl = data_taken && (position == POSITION_FIRST + 11'd2);
  assign write_seq_cnt = data_taken && (position == POSITION_FIRST + 11'd3);
  assign write_ox_rx_id = data_taken && (position == POSITION_FIRST + 11'd4);
  assign write_parameter = data_taken && (position == POSITION_FIRST + 11'd5);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      current_buffer <= 2'd0;
      position <= POSITION_FIRST;
    end else begin
      if (frame_open) begin
        receiving <= 1'b1;
        current_buffer <= lowest_free;
        position <= POSITION_FIRST;
      end else if (frame_good || frame_bad) begin
        receiving <= 1'b0;
      end else if (data_taken) begin
        position <= position + 11'd1;
      end
    end
  end

  // check the CRC one word behind the stream
  rx_crc crc (
    .clk    (clk),
    .clear  (frame_open),
    .enable (data_taken && !first_word),
    .data   (last_word),
    .match  (crc_match)
  );

  // store header fields through gated clocks
  for (genvar buffer_index = 0; buffer_index < CREDIT_BUFFERS; buffer_index++) begin : header
    logic r_ctl_clock;
    logic type_f_ctl_clock;
    logic seq_cnt_clock;
    logic ox_rx_id_clock;
    logic parameter_clock;
    logic words_clock;
    logic selected;
    logic [7:0]  r_ctl;
    logic [31:0] type_f_ctl;
    logic [15:0] seq_cnt;
    logic [31:0] ox_rx_id;
    logic [31:0] parameter_value;
    logic [9:0]  words;

    assign selected = (current_buffer == buffer_index);

    clock_gate r_ctl_gate (
      .clk         (clk),
      .enable      (write_r_ctl && selected),
      .test_enable (scan_en),
      .gated_clk   (r_ctl_clock)
    );

    clock_gate type_f_ctl_gate (
      .clk         (clk),
      .enable      (write_type_f_ctl && selected),
      .test_enable (scan_en),
      .gated_clk   (type_f_ctl_clock)
    );

    clock_gate seq_cnt_gate (
      .clk         (clk),
      .enable      (write_seq_cnt && selected),
      .test_enable (scan_en),
      .gated_clk   (seq_cnt_clock)
    );

    clock_gate ox_rx_id_gate (
      .clk         (clk),
      .enable      (write_ox_rx_id && selected),
      .test_enable (scan_en),
      .gated_clk   (ox_rx_id_clock)
    );

    clock_gate parameter_gate (
      .clk         (clk),
      .enable      (write_parameter && selected),
      .test_enable (scan_en),
      .gated_clk   (parameter_clock)
    );

    clock_gate words_gate (
      .clk         (clk),
      .enable      (frame_good && selected),
      .test_enable (scan_en),
      .gated_clk   (words_clock)
    );

    always_ff @(posedge r_ctl_clock) begin
      r_ctl <= rx_word_data[31:24];
    end

    always_ff @(posedge type_f_ctl_clock) begin
      type_f_ctl <= rx_word_data;
    end

    always_ff @(posedge seq_cnt_clock) begin
      seq_cnt <= rx_word_data[15:0];
    end

    always_ff @(posedge ox_rx_id_clock) begin
      ox_rx_id <= rx_word_data;
    end

    always_ff @(posedge parameter_clock) begin
      parameter_value <= rx_word_data;
    end

    // payload words: data words less six header words and the CRC
    always_ff @(posedge words_clock) begin
      words <= position[9:0] - 10'd1;
    end

    assign header_r_ctl[buffer_index] = r_ctl;
    assign header_type_f_ctl[buffer_index] = type_f_ctl;
    assign header_seq_cnt[buffer_index] = seq_cnt;
    assign header_ox_rx_id[buffer_index] = ox_rx_id;
    assign header_parameter[buffer_index] = parameter_value;
    assign header_words[buffer_index] = words;
  end

  // queue good frames in order of reception
  assign order_empty = (order_write == order_read);
  assign head_buffer = order[order_read];

  always_ff @(posedge clk) begin
    if (frame_good) begin
      order[order_write] <= current_buffer;
    end
  end

  // One descriptor at a time goes to the exchange engine and then to the host.
  assign descriptor_free = !xch_rx_req_valid && !response_pending && (!rxp_notice_valid || rxp_notice_ready);
  assign descriptor_load = descriptor_free && !order_empty;
  assign response_taken = xch_rx_rsp_valid && (response_pending || (xch_rx_req_valid && xch_rx_req_ready));
  assign notice_taken = rxp_notice_valid && rxp_notice_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      order_write <= 2'd0;
      order_read <= 2'd0;
      xch_rx_req_valid <= 1'b0;
      response_pending <= 1'b0;
      rxp_notice_valid <= 1'b0;
    end else begin
      if (frame_good) begin
        order_write <= order_write + 2'd1;
      end
      if (descriptor_load) begin
        order_read <= order_read + 2'd1;
      end
      xch_rx_req_valid <= descriptor_load || (xch_rx_req_valid && !xch_rx_req_ready);
      response_pending <= (response_pending || (xch_rx_req_valid && xch_rx_req_ready)) && !xch_rx_rsp_valid;
      rxp_notice_valid <= response_taken || (rxp_notice_valid && !rxp_notice_ready);
    end
  end

  // descriptor fields, shared by the exchange request and the notice
  always_ff @(posedge clk) begin
    if (descriptor_load) begin
      rxp_notice_buffer <= head_buffer;
      rxp_notice_words <= header_words[head_buffer];
      xch_rx_req_ox_id <= header_ox_rx_id[head_buffer][31:16];
      xch_rx_req_rx_id <= header_ox_rx_id[head_buffer][15:0];
      xch_rx_req_seq_cnt <= header_seq_cnt[head_buffer];
      xch_rx_req_parameter <= header_parameter[head_buffer];
      xch_rx_req_r_ctl <= header_r_ctl[head_buffer];
      rxp_notice_type <= header_type_f_ctl[head_buffer][31:24];
      notice_f_ctl <= header_type_f_ctl[head_buffer][23:0];
    end
    if (response_taken) begin
      rxp_notice_status <= xch_rx_rsp_status;
    end
  end

  assign xch_rx_req_words = rxp_notice_words;
  assign xch_rx_req_end_sequence = notice_f_ctl[F_CTL_END_SEQUENCE];
  assign rxp_notice_exchange = xch_rx_req_ox_id[6:0];
  assign rxp_notice_r_ctl = xch_rx_req_r_ctl;
  assign rxp_notice_f_ctl = notice_f_ctl;
  assign rxp_notice_seq_cnt = xch_rx_req_seq_cnt;
  assign rxp_notice_parameter = xch_rx_req_parameter;

  // count events, two bad frames in one cycle give two pulses
  assign bad_count = {1'b0, frame_bad} + {1'b0, frame_reject} + {1'b0, bad_extra};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rx_frame_start <= 1'b0;
      event_bad_frame <= 1'b0;
      bad_extra <= 1'b0;
      event_rx_frame <= 1'b0;
      event_unknown_exchange <= 1'b0;
    end else begin
      rx_frame_start <= frame_open;
      event_bad_frame <= (bad_count != 2'd0);
      bad_extra <= bad_count[1];
      event_rx_frame <= response_taken;
      event_unknown_exchange <= response_taken && xch_rx_rsp_status[0];
    end
  end

  // frame bookkeeping rules
  always @(posedge clk) begin
    if (reset_n) begin
      assert (bad_count != 2'd3)
        else $error("rx_framer: bad frame count lost");
      assert (!(frame_good && (order_write + 2'd1 == order_read)))
        else $error("rx_framer: notice order queue over full");
    end
  end

endmodule
