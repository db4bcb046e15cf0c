// Loop initialization
module loop_init
  import fcal_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // loop port control
  input  logic         init_start,
  input  logic         init_lip,
  input  logic         initializing,
  input  logic [7:0]   previous_al_pa,
  input  logic         previous_valid,
  input  logic         start_pending,
  output logic         init_finish,
  output logic         claim_valid,
  output logic [7:0]   claim_al_pa,
  output logic         master,
  output logic         init_frame_busy,
  output logic         lip_restart,

  // configuration
  input  logic [63:0]  port_name,
  input  logic         alpa_hard,
  input  logic [7:0]   alpa_hard_value,

  // received words
  input  logic         word_step,
  input  logic         rx_word_valid,
  input  logic [31:0]  rx_word_data,
  input  logic [3:0]   rx_word_kind,
  input  logic         rx_word_inserted,

  // transmitted words
  input  logic         init_word_take,
  input  logic         lip_sent,
  output logic [31:0]  init_word_data,
  output logic [3:0]   init_word_k,

  // results
  output logic [127:0] alpa_map,
  input  logic [4:0]   loop_map_index,
  output logic [31:0]  loop_map_word,
  output logic         event_init_done
);

  localparam int BUFFER_WORDS = 33;
  localparam logic [2:0] CODE_LISM = 3'd1;
  localparam logic [2:0] CODE_LIFA = 3'd2;
  localparam logic [2:0] CODE_LIPA = 3'd3;
  localparam logic [2:0] CODE_LIHA = 3'd4;
  localparam logic [2:0] CODE_LISA = 3'd5;
  localparam logic [2:0] CODE_LIRP = 3'd6;
  localparam logic [2:0] CODE_LILP = 3'd7;
  localparam logic [3:0] LIP_WORDS = 4'd12;
  localparam logic [2:0] GAP_WORDS = 3'd6;
  localparam int LIP_CREDIT_BITS = 20;
  // FC-AL's longest round trip (7.5 ms, half the default AL_TIME) in word times, and 192 more
  localparam logic [19:0] LIP_RETURN_WORDS = 20'd398630;
  localparam logic [31:0] OS_ARB_F0 = {OS_ARB_HI, ALPA_ARB_FILL, ALPA_ARB_FILL};

  typedef enum logic [1:0] {
    TX_LIP   = 2'd0,
    TX_FILL  = 2'd1,
    TX_FRAME = 2'd2
  } tx_phase_t;


  // payload words after the code word
  function automatic logic [5:0] payload_words(input logic [2:0] code);
    case (code)
      CODE_LISM: payload_words = 6'd3;
      CODE_LIRP: payload_words = 6'd33;
      CODE_LILP: payload_words = 6'd33;
      default:   payload_words = 6'd5;
    endcase
  endfunction

  // received frame
  logic        rx_word;
  logic        rx_data;
  logic        rx_sof;
  logic        rx_eof;
  logic        rx_lip;
  logic        rx_cls;
  logic        rx_in_frame;
  logic [5:0]  rx_count;
  logic [5:0]  rx_payload_index;
  logic [31:0] rx_crc;
  logic        rx_crc_match;
  logic [2:0]  rx_code;
  logic [7:0]  rx_mark;
  logic        mark_present;
  logic        rx_code_ok;
  logic        rx_store;
  logic [2:0]  rx_intended;
  logic        name_less;
  logic        name_greater;
  logic [7:0]  rx_offset;
  logic        code_word_ok;
  logic [2:0]  code_word_code;
  logic        store_code;
  logic        frame_good;

  // bitmap claim search
  logic [6:0]  target_previous;
  logic [6:0]  target_hard;
  logic [6:0]  target;
  logic        target_search;
  logic        lowest_search;
  logic        search_found;
  logic [6:0]  search_index;
  logic        bitmap_word;
  logic [1:0]  bitmap_select;
  logic        target_here;
  logic        lowest_here;
  logic [4:0]  lowest_offset;
  logic [31:0] bitmap_free;
  logic        search_hit;
  logic [6:0]  search_hit_index;
  logic [31:0] search_mask;
  logic        lisa_good;
  logic        lisa_claim;

  // roles and sequence
  logic        follower;
  logic        lism_sent;
  logic [2:0]  master_sent_code;
  logic        master_cls_sent;
  logic        cls_due;
  logic        lip_seen;
  logic [3:0]  lip_count;
  logic        restart_armed;
  logic        rx_other;
  logic        lip_own;
  logic        lip_run_end;
  logic        lip_foreign;
  logic [LIP_CREDIT_BITS-1:0] lip_run_sent;
  logic [19:0] lip_quiet;
  logic        lip_expire;
  logic        lip_unanswered;
  logic        lip_stranger;
  logic        lip_stray;
  logic [LIP_CREDIT_BITS-1:0] lip_credit;
  logic        lism_lower;
  logic        lism_own;
  logic [7:0]  init_mark;
  logic        mark_used;
  logic        forward_frame;
  logic        master_return;
  logic        start_forward;
  logic        start_master;
  logic        start_generated;
  logic        start_frame;
  logic [2:0]  start_code;
  logic        start_from_buffer;
  logic        start_claim;
  logic        follower_finish;
  logic        master_finish;
  logic        claimed;
  logic [6:0]  claim_index;
  logic        map_valid;

  // frame being sent
  tx_phase_t   tx_phase;
  logic [5:0]  tx_index;
  logic [2:0]  tx_code;
  logic [7:0]  tx_mark;
  logic        tx_from_buffer;
  logic        tx_claim;
  logic [31:0] tx_word;
  logic        tx_word_ordered_set;
  logic [31:0] tx_crc;
  logic [31:0] tx_crc_next;
  logic [2:0]  gap_count;
  logic        lirp_update;
  logic [6:0]  lirp_position;
  logic [5:0]  lirp_word;
  logic [7:0]  lirp_base;
  logic [6:0]  lirp_start_position;
  logic        take_frame;
  logic        take_fill;
  logic        frame_end;
  logic [5:0]  tx_length;
  logic [5:0]  next_index;
  logic [5:0]  next_payload;
  logic [31:0] next_word;
  logic        next_ordered_set;
  logic [31:0] payload_base;
  logic [31:0] payload_word;
  logic [31:0] claim_mask;
  logic [5:0]  claim_word;
  logic [31:0] fill_word;

  // buffer
  logic [31:0] buffer [BUFFER_WORDS];
  logic        buffer_write;
  logic [5:0]  read_index;
  logic [31:0] read_word;
  logic [31:0] buffered_word;

  // Take received words only after the own LIP phase and while no new start waits for an init
  // frame's EOF, so that a frame begun before then is never judged and loads nothing.
  assign rx_word = word_step && rx_word_valid && initializing && !init_start && !start_pending && tx_phase != TX_LIP;
  assign rx_data = rx_word && rx_word_kind == WORD_DATA;
  assign rx_sof = rx_word && rx_word_kind == WORD_SOF;
  assign rx_eof = rx_word && rx_word_kind == WORD_EOF;
  assign rx_lip = word_step && rx_word_valid && rx_word_kind == WORD_LIP;
  assign rx_cls = rx_word && rx_word_kind == WORD_CLS;
  assign rx_other = word_step && rx_word_valid && rx_word_kind != WORD_LIP && rx_word_kind != WORD_CODE_ERROR && !rx_word_inserted;
  assign rx_payload_index = rx_count - 6'd6;

  // decode the code word
  assign code_word_ok = rx_word_data[31:19] == {8'h11, 5'h00} && rx_word_data[15:0] == 16'h0000 && rx_word_data[18:16] != 3'd0;
  assign code_word_code = rx_word_data[18:16];
  // A master stores only its present frame, and a port forwards frames other than LISM only once
  // it has forwarded a lower LISM in this initialization.
  assign mark_present = rx_mark == init_mark || rx_mark == 8'h00;
  assign store_code = !map_valid && (master ? code_word_code == master_sent_code && code_word_code != CODE_LISM && mark_present : follower || code_word_code == CODE_LISM);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rx_in_frame <= 1'b0;
      rx_count <= 6'd0;
      rx_crc_match <= 1'b0;
      rx_code_ok <= 1'b0;
      rx_store <= 1'b0;
      name_less <= 1'b0;
      name_greater <= 1'b0;
    end else if (init_start) begin
      rx_in_frame <= 1'b0;
    end else if (rx_sof) begin
      rx_in_frame <= 1'b1;
      rx_count <= 6'd0;
      rx_crc_match <= 1'b0;
      rx_code_ok <= 1'b0;
      rx_store <= 1'b0;
      name_less <= 1'b0;
      name_greater <= 1'b0;
    end else if (rx_data && rx_in_frame) begin
      if (rx_count != 6'd63) begin
        rx_count <= rx_count + 6'd1;
      end
      rx_crc_match <= ~rx_crc == rx_word_data;

      // take the code, then compare the name
      if (rx_count == 6'd6) begin
        rx_code_ok <= code_word_ok;
        rx_store <= code_word_ok && store_code;
      end
      if (rx_count == 6'd7) begin
        name_less <= rx_word_data < port_name[63:32];
        name_greater <= rx_word_data > port_name[63:32];
      end
      if (rx_count == 6'd8 && !name_less && !name_greater) begin
        name_less <= rx_word_data < port_name[31:0];
        name_greater <= rx_word_data > port_name[31:0];
      end
    end else if (rx_word && rx_in_frame) begin
      rx_in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_sof) begin
      rx_crc <= '1;
    end else if (rx_data && rx_in_frame) begin
      rx_crc <= crc32_word(rx_crc, rx_word_data);
      if (rx_count == 6'd5) begin
        rx_mark <= rx_word_data[7:0];
      end
      if (rx_count == 6'd6) begin
        rx_code <= code_word_code;
        rx_intended <= master ? code_word_code + 3'd1 : code_word_code;
      end
      if (rx_count == 6'd7) begin
        rx_offset <= rx_word_data[31:24];
      end
    end
  end

  assign frame_good = rx_eof && rx_in_frame && rx_crc_match && rx_code_ok && rx_count == payload_words(rx_code) + 6'd7;

  // look up the claim targets
  always_ff @(posedge clk) begin
    target_previous <= (previous_valid && previous_al_pa != 8'h00) ? index_of_alpa(previous_al_pa) : 7'd0;
    target_hard <= (alpa_hard && alpa_hard_value != 8'h00) ? index_of_alpa(alpa_hard_value) : 7'd0;
  end

  // search each bitmap word as it arrives
  assign bitmap_word = rx_data && rx_in_frame && rx_code_ok && rx_count >= 6'd7 && rx_count <= 6'd10;
  assign bitmap_select = 2'(rx_count - 6'd7);
  assign target = rx_intended == CODE_LIPA ? target_previous : target_hard;
  assign target_search = !claimed && target != 7'd0 && (rx_intended == CODE_LIPA || rx_intended == CODE_LIHA);
  assign lowest_search = !claimed && rx_intended == CODE_LISA;
  assign target_here = target_search && target[6:5] == bitmap_select && !rx_word_data[31 - target[4:0]];
  assign bitmap_free = bitmap_select == 2'd0 ? ~rx_word_data & 32'h3FFF_FFFF : ~rx_word_data;

  always_comb begin
    lowest_offset = 5'd0;
    for (int offset = 31; offset >= 0; offset--) begin
      if (bitmap_free[31 - offset]) begin
        lowest_offset = 5'(offset);
      end
    end
  end

  assign lowest_here = lowest_search && bitmap_free != 32'h0;
  assign search_hit = bitmap_word && !search_found && (target_here || lowest_here);
  assign search_hit_index = target_here ? target : {bitmap_select, lowest_offset};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_found <= 1'b0;
    end else if (rx_sof) begin
      search_found <= 1'b0;
    end else if (search_hit) begin
      search_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_hit) begin
      search_index <= search_hit_index;
    end
  end

  // judge a complete frame
  assign lism_lower = frame_good && rx_code == CODE_LISM && !master && name_less;
  assign lism_own = frame_good && rx_code == CODE_LISM && !master && !follower && lism_sent && mark_present && !name_less && !name_greater;
  assign forward_frame = frame_good && rx_code != CODE_LISM && rx_store && !master;
  assign master_return = frame_good && rx_store && master;
  assign start_forward = (lism_lower || forward_frame) && tx_phase == TX_FILL;
  assign start_master = master_return && rx_code != CODE_LILP && tx_phase == TX_FILL;
  assign start_claim = (start_forward || start_master) && search_found && !claimed && (rx_intended == CODE_LIPA || rx_intended == CODE_LIHA || rx_intended == CODE_LISA);
  assign lirp_base = master ? 8'd0 : rx_offset;
  assign lirp_start_position = 7'(lirp_base + 8'd1);

  // Load the LISA bitmap from the buffer only once the frame is judged good, so a bad LISA
  // leaves the map as it was forwarded or returned.
  assign lisa_good = frame_good && rx_store && rx_code == CODE_LISA;
  assign lisa_claim = start_claim && rx_intended == CODE_LISA;
  assign search_mask = 32'h8000_0000 >> search_index[4:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      alpa_map <= '0;
    end else if (init_start) begin
      alpa_map <= '0;
    end else if (lisa_good) begin
      for (int word = 0; word < 4; word++) begin
        alpa_map[32*word +: 32] <= buffer[word + 1] | ((lisa_claim && search_index[6:5] == 2'(word)) ? search_mask : 32'h0);
      end
    end
  end

  // start own frames after six fill words
  assign take_frame = init_word_take && tx_phase == TX_FRAME;
  assign take_fill = init_word_take && tx_phase == TX_FILL;
  assign start_generated = take_fill && !start_forward && !start_master && !cls_due && gap_count >= GAP_WORDS - 3'd1 && ((!master && !follower) || (master && master_sent_code == 3'd0));

  always_comb begin
    start_code = rx_intended;
    start_from_buffer = 1'b1;
    if (start_generated) begin
      start_code = master ? CODE_LIFA : CODE_LISM;
      start_from_buffer = 1'b0;
    end else if (start_master && rx_code == CODE_LISA) begin
      start_from_buffer = 1'b0;
    end
  end

  assign start_frame = start_forward || start_master || start_generated;

  // track the loop master selection and the master sequence
  assign master_finish = rx_cls && master && master_cls_sent;
  assign follower_finish = take_fill && cls_due && !master;
  assign init_finish = master_finish || follower_finish;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      follower <= 1'b0;
      master <= 1'b0;
      lism_sent <= 1'b0;
      master_sent_code <= 3'd0;
      master_cls_sent <= 1'b0;
      cls_due <= 1'b0;
      lip_seen <= 1'b0;
      lip_count <= 4'd0;
      restart_armed <= 1'b0;
      claimed <= 1'b0;
      claim_al_pa <= 8'h00;
      map_valid <= 1'b0;
      event_init_done <= 1'b0;
    end else begin
      event_init_done <= init_finish && !init_start;
      if (init_start) begin
        follower <= 1'b0;
        master <= 1'b0;
        lism_sent <= 1'b0;
        master_sent_code <= 3'd0;
        master_cls_sent <= 1'b0;
        cls_due <= 1'b0;
        lip_seen <= rx_lip || init_lip;
        lip_count <= 4'd0;
        restart_armed <= 1'b0;
        claimed <= 1'b0;
        claim_al_pa <= 8'h00;
        map_valid <= 1'b0;
      end else if (initializing) begin
        if (rx_lip) begin
          lip_seen <= 1'b1;
        end
        if (init_word_take && tx_phase == TX_LIP && lip_count != LIP_WORDS) begin
          lip_count <= lip_count + 4'd1;
        end

        if (lip_run_end) begin
          restart_armed <= 1'b1;
        end
        if (lism_lower) begin
          follower <= 1'b1;
        end
        if (lism_own) begin
          master <= 1'b1;
        end
        if (start_generated && !master) begin
          lism_sent <= 1'b1;
        end
        if (start_frame && master) begin
          master_sent_code <= start_code;
        end
        if (frame_good && rx_code == CODE_LILP && rx_store) begin
          map_valid <= 1'b1;
        end
        if (master_return && rx_code == CODE_LILP) begin
          cls_due <= 1'b1;
        end
        if (rx_cls && follower) begin
          cls_due <= 1'b1;
        end
        if (take_fill && cls_due) begin
          cls_due <= 1'b0;
          master_cls_sent <= master;
        end
        if (start_claim) begin
          claimed <= 1'b1;
          claim_al_pa <= alpa_of_index(search_index);
        end
      end
    end
  end

  assign claim_valid = claimed;

  // Count the sent LIPs that may still be on the loop, or whose wave may still come back as the
  // LIPs of the ports that restart on it. A received LIP takes one off, except in the run that
  // started an initialization by LIP, which is the port before's and not an answer. At the end of
  // the LIPs that began the initialization, exactly the LIPs sent since that run began can still
  // come back. No wave of the engine's comes back later than LIP_RETURN_WORDS after its last LIP.
  assign lip_own = rx_lip && lip_credit != '0 && !lip_foreign;
  assign lip_run_end = initializing && rx_other && lip_seen && !restart_armed;
  assign lip_expire = word_step && lip_quiet + 20'd1 == LIP_RETURN_WORDS && !lip_sent;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lip_credit <= '0;
    end else if (lip_run_end) begin
      lip_credit <= lip_run_sent + LIP_CREDIT_BITS'(lip_sent);
    end else if (lip_expire) begin
      lip_credit <= '0;
    end else if (lip_sent && !lip_own && lip_credit != '1) begin
      lip_credit <= lip_credit + 1'b1;
    end else if (!lip_sent && lip_own) begin
      lip_credit <= lip_credit - 1'b1;
    end
  end

  // time since the last LIP sent
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lip_quiet <= '1;
    end else if (lip_sent) begin
      lip_quiet <= 20'd0;
    end else if (word_step && lip_quiet != '1) begin
      lip_quiet <= lip_quiet + 20'd1;
    end
  end

  // Mark the run that started an initialization by LIP, or that is arriving at a start with no LIP
  // of the engine's own on the loop, and count the LIPs sent since the starting run began.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lip_foreign <= 1'b0;
      lip_run_sent <= '0;
    end else if (init_start) begin
      lip_foreign <= init_lip || (rx_lip && (lip_credit == '0 || lip_foreign));
      lip_run_sent <= '0;
    end else begin
      if (lip_run_end) begin
        lip_foreign <= 1'b0;
      end
      if (initializing && rx_lip && !lip_seen) begin
        lip_run_sent <= LIP_CREDIT_BITS'(lip_sent);
      end else if (lip_sent && lip_run_sent != '1) begin
        lip_run_sent <= lip_run_sent + 1'b1;
      end
    end
  end

  // Restart on the second LIP in a run that finds no own LIP on the loop, once the LIPs that began
  // this initialization have ended, that is after a LIP and then a word that is neither a LIP, a
  // code violation nor a fill word that the elasticity buffer inserted. A run that goes on for
  // LIP_RETURN_WORDS after the LIP phase never received the engine's LIPs, so it restarts too.
  // Waiting for a second LIP keeps an inserted copy at the end of an own run from restarting.
  assign lip_unanswered = tx_phase != TX_LIP && lip_quiet >= LIP_RETURN_WORDS;
  assign lip_stranger = initializing && rx_lip && !lip_own && (restart_armed || lip_unanswered);
  assign lip_restart = lip_stranger && lip_stray;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lip_stray <= 1'b0;
    end else if (init_start || rx_other) begin
      lip_stray <= 1'b0;
    end else if (lip_stranger) begin
      lip_stray <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_claim) begin
      claim_index <= search_index;
    end
  end

  // Mark the own frames of each initialization with a new number, never 0, so that an own LISM or
  // master frame of an abandoned initialization is not taken as returned. Forwarded frames keep
  // the mark that they arrived with. A start in which no own frame went out keeps its mark, so
  // that a burst of starts cannot wrap the mark round to one still on the loop.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      init_mark <= 8'h00;
      mark_used <= 1'b1;
    end else if (init_start) begin
      if (mark_used) begin
        init_mark <= init_mark == 8'hFF ? 8'h01 : init_mark + 8'h01;
      end
      mark_used <= 1'b0;
    end else if (start_generated || start_master) begin
      mark_used <= 1'b1;
    end
  end

  // sequence the transmitted words
  assign tx_length = payload_words(tx_code);
  assign frame_end = take_frame && tx_index == tx_length + 6'd8;
  assign init_frame_busy = initializing && tx_phase == TX_FRAME;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tx_phase <= TX_LIP;
      tx_index <= 6'd0;
      tx_from_buffer <= 1'b0;
      tx_claim <= 1'b0;
      gap_count <= 3'd0;
      lirp_update <= 1'b0;
    end else if (init_start) begin
      tx_phase <= TX_LIP;
      gap_count <= GAP_WORDS;
    end else if (initializing) begin
      // A LIP phase started by a run of LIPs goes on until that run ends, so the port that sends
      // the run receives LIPs even when the ports between absorb the first of them.
      if (tx_phase == TX_LIP && init_word_take && lip_count >= LIP_WORDS - 4'd1 && (lip_seen || rx_lip) && !lip_foreign) begin
        tx_phase <= TX_FILL;
      end
      if (take_fill && gap_count != GAP_WORDS) begin
        gap_count <= gap_count + 3'd1;
      end
      if (frame_end) begin
        tx_phase <= TX_FILL;
        gap_count <= 3'd0;
      end
      if (take_frame) begin
        tx_index <= tx_index + 6'd1;
      end
      if (start_frame) begin
        tx_phase <= TX_FRAME;
        tx_index <= 6'd0;
        tx_from_buffer <= start_from_buffer;
        tx_claim <= start_claim;
        lirp_update <= (claimed || start_claim) && lirp_base < 8'd127;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      tx_code <= start_code;
      tx_mark <= start_forward ? rx_mark : init_mark;
      lirp_position <= lirp_start_position;
      lirp_word <= {1'b0, lirp_start_position[6:2]} + 6'd1;
    end
  end

  // prepare the next word of the frame
  assign next_index = tx_index + 6'd1;
  assign next_payload = tx_index - 6'd6;
  assign claim_word = {4'd0, claim_index[6:5]} + 6'd1;
  assign claim_mask = 32'h8000_0000 >> claim_index[4:0];
  assign tx_crc_next = crc32_word(tx_crc, tx_word);

  always_comb begin
    payload_base = 32'h0000_0000;
    if (tx_from_buffer) begin
      payload_base = buffered_word;
    end else begin
      case (tx_code)
        CODE_LISM: payload_base = next_payload == 6'd1 ? port_name[63:32] : port_name[31:0];
        CODE_LIRP: payload_base = next_payload == 6'd1 ? 32'h00FF_FFFF : 32'hFFFF_FFFF;
        default:   payload_base = 32'h0000_0000;
      endcase
    end
  end

  always_comb begin
    payload_word = payload_base;
    if (next_payload == 6'd0) begin
      payload_word = {8'h11, 5'h00, tx_code, 16'h0000};
    end else begin
      if (tx_claim && next_payload == claim_word) begin
        payload_word = payload_word | claim_mask;
      end
      if (tx_code == CODE_LIRP && lirp_update) begin
        if (next_payload == 6'd1) begin
          payload_word[31:24] = 8'(lirp_position);
        end
        if (next_payload == lirp_word) begin
          case (lirp_position[1:0])
            2'd0:    payload_word[31:24] = claim_al_pa;
            2'd1:    payload_word[23:16] = claim_al_pa;
            2'd2:    payload_word[15:8] = claim_al_pa;
            default: payload_word[7:0] = claim_al_pa;
          endcase
        end
      end
    end
  end

  always_comb begin
    next_word = payload_word;
    next_ordered_set = 1'b0;
    case (next_index)
      6'd1: next_word = {R_CTL_INIT, 24'h000000};
      6'd2: next_word = 32'h0000_0000;
      6'd3: next_word = 32'h0138_0000;
      6'd4: next_word = 32'h0000_0000;
      6'd5: next_word = 32'hFFFF_FFFF;
      6'd6: next_word = {24'h000000, tx_mark};
      default: begin
        if (next_payload == tx_length) begin
          next_word = ~tx_crc_next;
        end else if (next_payload > tx_length) begin
          next_word = OS_EOFT;
          next_ordered_set = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      tx_word <= OS_SOFI3;
      tx_word_ordered_set <= 1'b1;
      tx_crc <= '1;
    end else if (take_frame) begin
      tx_word <= next_word;
      tx_word_ordered_set <= next_ordered_set;
      if (!tx_word_ordered_set) begin
        tx_crc <= tx_crc_next;
      end
    end
  end

  // choose the word for this step
  assign fill_word = (!master && rx_word_valid && (rx_word_kind == WORD_IDLE || (rx_word_kind == WORD_ARB && rx_word_data == OS_ARB_F0))) ? rx_word_data : OS_IDLE;

  always_comb begin
    init_word_data = fill_word;
    init_word_k = K_ORDERED_SET;
    case (tx_phase)
      TX_LIP: begin
        init_word_data = OS_LIP;
      end
      TX_FRAME: begin
        init_word_data = tx_word;
        init_word_k = tx_word_ordered_set ? K_ORDERED_SET : K_DATA;
      end
      default: begin
        if (cls_due) begin
          init_word_data = OS_CLS;
        end
      end
    endcase
  end

  // store received payload words, one gated clock per word
  assign buffer_write = rx_data && rx_in_frame && rx_count >= 6'd6 && rx_payload_index < 6'(BUFFER_WORDS) && (rx_count == 6'd6 ? (code_word_ok && store_code) : rx_store);

  for (genvar word = 0; word < BUFFER_WORDS; word++) begin : buffer_word
    logic        word_clk;
    logic [31:0] value;

    clock_gate gate (
      .clk         (clk),
      .enable      (buffer_write && rx_payload_index == 6'(word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= rx_word_data;
    end

    assign buffer[word] = value;
  end

  // Read the buffer one word ahead of the word being prepared, which keeps the
  // 33-way read mux out of the path through the frame changes. LOOP_MAP shares
  // the read mux while no initialization runs.
  assign read_index = initializing ? tx_index - 6'd5 : {1'b0, loop_map_index} + 6'd1;

  always_ff @(posedge clk) begin
    if (take_frame) begin
      buffered_word <= read_word;
    end
  end

  assign read_word = read_index < 6'(BUFFER_WORDS) ? buffer[read_index] : 32'h0000_0000;
  assign loop_map_word = (map_valid && !initializing) ? read_word : 32'h0000_0000;

endmodule
