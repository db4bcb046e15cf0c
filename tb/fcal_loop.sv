// Loop port model
package fcal_loop;

  import fcal_ref::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    ST_REPEAT, ST_MONITOR, ST_ARBITRATE, ST_OPEN, ST_OPENED, ST_XMIT_CLOSE,
    ST_INIT_LIP, ST_INIT_LISM, ST_INIT_SLAVE, ST_INIT_MASTER
  } port_state_t;

  // What starts a port again during its initialization. RULE_EARLIER counts LIPs without the
  // starting run or the count set at its end, and clears the count at good init frames.
  // RULE_AL_TIME ignores LIPs until lism_wait words after its LIP phase, and then restarts on
  // any LIP.
  typedef enum int {RULE_PLAN, RULE_EARLIER, RULE_AL_TIME} restart_rule_t;

  localparam int LIP_COUNT_MAX = 1048575;
  localparam int LIP_COUNT_MAX_EARLIER = 65535;
  // The plan's count empties, and a first run counts as ended, this many word times after the
  // last LIP sent: FC-AL's longest round trip of 7.5 ms and 192 more.
  localparam int LIP_RETURN_WORDS = 398630;

  // One other port on the loop. It handles one word per word time and returns the word it
  // transmits, so a chain of them stands for the loop segment between ser and pcs.
  class loop_port;
    string label;
    bit active = 1;
    logic [63:0] port_name;
    logic [7:0] alpa = 8'hFF;
    bit participating;
    bit loop_up;
    logic [7:0] previous_alpa;
    bit previous_valid;
    logic [7:0] hard_alpa;
    bit hard;
    bit claim_everything;
    // bitmap bits 1 to taken_below - 1 stand for ports that are not modelled
    int taken_below;
    bit fair = 1;
    bit window_open = 1;
    bit arbitrate_enable = 1;
    bit fill_mix;
    port_state_t state = ST_REPEAT;
    longint unsigned word_count;

    // initialization
    int lip_sent;
    bit lip_seen;
    bit sending_own;
    int master_step;
    bit claimed;
    bit init_finishing;
    bitmap_t alpa_map;
    logic [31:0] loop_map [$];
    int cls_drop;
    int inits_done;
    // fill word this port sends as loop master while it waits for its frames
    word_t master_fill = W_IDLE;
    // fill words after each init frame this port sends, and with trail_gap at 0 or more a bad
    // copy of each (payload after the code word inverted, CRC error) that many fill words behind it
    int init_gap = 6;
    int trail_gap = -1;
    // as master, a bad LISA after the good one has returned: 1 CRC error, 2 one word short,
    // 3 code violation in place of the CRC
    int bad_lisa_form = 0;
    bit was_master;
    word_t txq [$];
    word_t lip_word = W_LIP;

    // New initialization during one: armed by a word other than LIP after the LIPs that began it,
    // started by a LIP that finds lip_credit at 0, and taken once the init frame being sent has
    // ended. lip_credit counts the sent LIPs whose wave may still come back.
    restart_rule_t restart_rule = RULE_PLAN;
    bit lip_heard;
    bit restart_armed;
    bit restart_pending;
    int lip_credit;
    bit lip_credit_fresh;
    bit tx_in_frame;
    // first received run of this initialization: 0 not yet, 1 inside it, 2 ended
    int first_run;
    bit first_run_exempt;
    bit rx_lip_run;
    // LIPs of the current run that found the count at 0 after the first run
    int stray_lips;
    int sent_in_run;
    int quiet_words = 1 << 20;
    // Mark of this port's own init frames, new at each start and never 0 (plan's rule only), and
    // the own LISMs and master frames of abandoned initializations that came back
    logic [7:0] init_mark = 8'h00;
    bit mark_used = 1;
    logic [7:0] rx_mark = 8'h00;
    int stale_frames;
    int al_time_left;
    int starts;
    int lips_received;
    int sofs_received;
    // power-up at this word count (-1 for none)
    longint power_up_at = -1;
    // fill words between the LIP phase and the first own LISM (AL_TIME), and a new initialization
    // that many words into that wait (-1 for none)
    int lism_wait = 0;
    int lism_wait_left;
    int restart_in_wait = -1;
    // As an inactive port, insert a copy of the last LIP of every run that passes, and delete
    // the third and later IDLEs of a gap to take the words back out.
    bit insert_lip;
    word_t insert_queue [$];
    word_t insert_last;
    bit insert_run;
    int insert_idles;
    int lips_inserted;
    // words of cable after this port
    int cable_words = 0;
    word_t cable [$];
    // power-up in the middle of sending a frame with this code, restart_words words after its SOF
    logic [31:0] restart_code = 32'h0;
    int restart_words = 8;
    int restart_countdown;

    // receive framing
    bit rx_in_frame;
    received_frame rx_current;

    // circuit
    logic [7:0] partner;
    bit partner_known;
    int tx_credit;
    int promised;
    int rx_buffers = 3;
    int rx_free = 3;
    longint unsigned release_at [$];
    int release_delay = 64;
    bit hold_rrdy;
    bit manual_rrdy;
    int rrdy_manual;
    bit send_hold;
    bit close_requested;
    bit keep_open;
    int linger = 16;
    int quiet;
    int gap = 6;
    int gap_fills = 2;
    int min_gap = 6;
    word_t tx_frame_words [$];
    frame outgoing [$];
    frame sent_log [$];
    received_frame received_log [$];
    int circuits_opened;
    int circuits_accepted;
    bit open_replicate;
    bit open_request;
    logic [7:0] open_destination;
    // as responder, close at once after each frame received
    bit close_at_eof;
    bit close_now;
    bit closed_first;
    int closes_crossed;
    logic [7:0] fill_state = 8'h5A;

    function new(string name_label, logic [63:0] name_value);
      label = name_label;
      port_name = name_value;
      alpa_map = '{default: 32'h0};
      rx_current = new();
    endfunction

    function bit in_init();
      return state inside {ST_INIT_LIP, ST_INIT_LISM, ST_INIT_SLAVE, ST_INIT_MASTER};
    endfunction

    function int run_count();
      return sent_in_run < LIP_COUNT_MAX ? sent_in_run : LIP_COUNT_MAX;
    endfunction

    function bit starting_run_arriving();
      return restart_rule == RULE_PLAN && first_run == 1 && first_run_exempt;
    endfunction

    function bit in_circuit();
      return state inside {ST_OPEN, ST_OPENED, ST_XMIT_CLOSE};
    endfunction

    // start initialization, finishing a frame in progress first
    function void start_init();
      starts++;
      if (restart_rule == RULE_PLAN && mark_used) init_mark = init_mark == 8'hFF ? 8'h01 : init_mark + 8'h01;
      mark_used = 0;
      state = ST_INIT_LIP;
      lip_sent = 0;
      lip_seen = 0;
      sending_own = 0;
      master_step = 0;
      claimed = 0;
      participating = 0;
      loop_up = 0;
      init_finishing = 0;
      was_master = 0;
      txq.delete();
      tx_in_frame = tx_frame_words.size() > 0;
      lip_heard = 0;
      lip_credit_fresh = lip_credit == 0;
      first_run = 0;
      first_run_exempt = 0;
      stray_lips = 0;
      al_time_left = 0;
      restart_armed = 0;
      restart_pending = 0;
      restart_countdown = 0;
      lism_wait_left = 0;
      rx_in_frame = 0;
      tx_credit = 0;
      promised = 0;
      close_requested = 0;
      cls_drop = 0;
    endfunction

    // return to the state after power-up, buffers empty
    function void flush();
      state = ST_REPEAT;
      participating = 0;
      loop_up = 0;
      txq.delete();
      tx_frame_words.delete();
      outgoing.delete();
      release_at.delete();
      rx_free = rx_buffers;
      rx_in_frame = 0;
      tx_credit = 0;
      promised = 0;
      close_requested = 0;
      open_request = 0;
      keep_open = 0;
      window_open = 1;
    endfunction

    function word_t fill_word();
      if (!fill_mix) return W_IDLE;
      fill_state = {fill_state[6:0], fill_state[7] ^ fill_state[5] ^ fill_state[4] ^ fill_state[3]};
      return fill_state[0] ? arb_word(8'hF0) : W_IDLE;
    endfunction

    // Change cable_words only while the loop is idle, since a shorter cable drops the words
    // it holds.
    function word_t through_cable(word_t w);
      if (cable_words == 0 && cable.size() == 0) return w;
      cable.push_back(w);
      if (cable.size() <= cable_words) return W_IDLE;
      while (cable.size() > cable_words + 1) void'(cable.pop_front());
      return cable.pop_front();
    endfunction

    // repeat with an elasticity buffer that inserts after a LIP
    function word_t repeat_insert(word_t in, kind_t kind);
      bit run_end;
      word_t out;
      run_end = insert_run && kind != KIND_LIP && kind != KIND_VIOLATION;
      if (kind != KIND_VIOLATION) insert_run = kind == KIND_LIP;
      if (kind == KIND_LIP) insert_last = in;
      if (run_end && insert_queue.size() < 4) begin
        insert_queue.push_back(insert_last);
        lips_inserted++;
      end
      insert_queue.push_back(in);
      if (insert_queue.size() > 1 && insert_queue[0] == W_IDLE && insert_idles >= 2) void'(insert_queue.pop_front());
      out = insert_queue.pop_front();
      insert_idles = out == W_IDLE ? insert_idles + 1 : 0;
      return out;
    endfunction

    // LIP rules of the earlier plan
    function void earlier_rule(kind_t kind);
      if (kind == KIND_LIP && !in_init()) begin
        start_init();
        lip_heard = 1;
      end else if (kind == KIND_LIP && restart_armed && lip_credit == 0) begin
        restart_pending = 1;
      end
      if (kind == KIND_LIP && lip_credit > 0) lip_credit--;
      if (in_init()) begin
        if (kind == KIND_LIP) lip_heard = 1;
        else if (lip_heard && !restart_armed && kind != KIND_VIOLATION) begin
          restart_armed = 1;
          if (lip_credit_fresh) lip_credit = 0;
        end
      end
    endfunction

    // The first run after a start is the starting run when a LIP started it or when it arrives
    // with the count at 0. Its LIPs take nothing off, its end sets the count, and the LIP phase
    // lasts until it has ended.
    function void plan_rule(kind_t kind);
      bit lip;
      lip = kind == KIND_LIP;
      if (lip && !rx_lip_run) begin
        sent_in_run = 0;
        stray_lips = 0;
      end

      // End a first run that outlasts the wait after the LIP phase. The count is 0 by then.
      if (lip && in_init() && first_run == 1 && state != ST_INIT_LIP && quiet_words >= LIP_RETURN_WORDS) first_run = 2;

      if (lip && !in_init()) begin
        start_init();
        first_run = 1;
        first_run_exempt = 1;
      end else if (lip && in_init()) begin
        if (first_run == 0) begin
          first_run = 1;
          first_run_exempt = lip_credit == 0;
        end else if (first_run == 2 && lip_credit == 0) begin
          stray_lips++;
          if (stray_lips >= 2) restart_pending = 1;
        end
        if (!(first_run == 1 && first_run_exempt) && lip_credit > 0) lip_credit--;
      end else if (in_init() && first_run == 1 && kind != KIND_VIOLATION) begin
        first_run = 2;
        lip_credit = run_count();
      end
      if (kind != KIND_VIOLATION) rx_lip_run = lip;
    endfunction

    function void al_time_rule(kind_t kind);
      if (al_time_left > 0) al_time_left--;
      if (kind != KIND_LIP) return;
      if (!in_init()) begin
        start_init();
        lip_heard = 1;
      end else if (state != ST_INIT_LIP && al_time_left == 0) begin
        restart_pending = 1;
      end
    endfunction

    // start taken from a LIP, after the init frame being sent
    function void lip_start();
      start_init();
      lip_seen = 1;
      lip_heard = 1;
      if (restart_rule != RULE_PLAN) return;
      if (rx_lip_run) begin
        first_run = 1;
        first_run_exempt = 1;
      end else begin
        first_run = 2;
        lip_credit = run_count();
      end
    endfunction

    // one word time
    function word_t step(word_t in);
      kind_t kind;
      kind_t out_kind;
      word_t out;
      kind = word_kind(in);
      word_count++;
      if (!active) return through_cable(insert_lip ? repeat_insert(in, kind) : in);
      while (release_at.size() > 0 && release_at[0] <= word_count) begin
        void'(release_at.pop_front());
        rx_free++;
      end
      if (cls_drop > 0) cls_drop--;
      if (restart_countdown > 0) begin
        restart_countdown--;
        if (restart_countdown == 0) start_init();
      end
      if (power_up_at >= 0 && word_count >= power_up_at) begin
        power_up_at = -1;
        start_init();
      end

      // restart rules
      if (kind == KIND_LIP) lips_received++;
      if (kind == KIND_SOF) sofs_received++;
      case (restart_rule)
        RULE_EARLIER: earlier_rule(kind);
        RULE_AL_TIME: al_time_rule(kind);
        default: plan_rule(kind);
      endcase
      if (restart_pending && !tx_in_frame) lip_start();
      case (state)
        ST_REPEAT: out = in;
        ST_INIT_LIP: begin
          if (kind == KIND_LIP) lip_seen = 1;
          if (tx_frame_words.size() > 0) out = tx_frame_words.pop_front();
          else begin
            out = lip_word;
            lip_sent++;
          end
          if (lip_seen && lip_sent >= 12 && !starting_run_arriving()) begin
            state = ST_INIT_LISM;
            sending_own = 1;
            lism_wait_left = lism_wait;
            if (restart_rule == RULE_AL_TIME) al_time_left = lism_wait;
            if (restart_in_wait >= 0) begin
              restart_countdown = restart_in_wait + 1;
              restart_in_wait = -1;
            end
          end
        end
        ST_INIT_LISM, ST_INIT_SLAVE, ST_INIT_MASTER: out = init_step(in, kind);
        ST_MONITOR, ST_ARBITRATE: out = monitor_step(in, kind);
        default: out = circuit_step(in, kind);
      endcase
      out_kind = word_kind(out);
      if (out_kind == KIND_LIP) begin
        if (lip_credit < (restart_rule == RULE_EARLIER ? LIP_COUNT_MAX_EARLIER : LIP_COUNT_MAX)) lip_credit++;
        sent_in_run++;
        quiet_words = 0;
      end else if (quiet_words < 1 << 20) begin
        quiet_words++;
        // Empty the count once the wait has passed without a LIP sent.
        if (quiet_words == LIP_RETURN_WORDS && restart_rule == RULE_PLAN) lip_credit = 0;
      end
      if (out_kind == KIND_SOF) tx_in_frame = 1;
      if (out_kind == KIND_EOF) tx_in_frame = 0;
      return through_cable(out);
    endfunction

    // collect a frame; returns 1 at its EOF
    function bit collect(word_t in, kind_t kind);
      if (kind == KIND_SOF) begin
        rx_current = new();
        rx_current.sof = in;
        rx_current.start_time = $realtime;
        rx_in_frame = 1;
        return 0;
      end
      if (!rx_in_frame) return 0;
      if (kind == KIND_DATA) begin
        rx_current.data.push_back(in[31:0]);
        return 0;
      end
      if (kind == KIND_EOF) begin
        rx_current.eof = in;
        rx_current.closed = 1;
        rx_in_frame = 0;
        return 1;
      end
      if (kind == KIND_VIOLATION) rx_current.violation = 1;
      else rx_current.ordered_set = 1;
      return 0;
    endfunction

    // initialization: store and forward
    function word_t init_step(word_t in, kind_t kind);
      word_t out;
      if (collect(in, kind)) init_frame_received(rx_current);
      if (kind == KIND_CLS && !rx_in_frame) begin
        if (state == ST_INIT_MASTER && master_step == 7) begin
          finish_init();
          return W_IDLE;
        end
        if (state == ST_INIT_SLAVE && master_step == 6) begin
          txq.push_back(W_CLS);
          init_finishing = 1;
        end
      end
      if (txq.size() > 0) begin
        out = txq.pop_front();
        if (init_finishing && out == W_CLS) begin
          finish_init();
          cls_drop = 12;
        end
        return out;
      end
      if (state == ST_INIT_LISM && sending_own && lism_wait_left > 0) begin
        lism_wait_left--;
        return W_IDLE;
      end
      if (state == ST_INIT_LISM && sending_own) begin
        data_queue_t p;
        p = '{CODE_LISM, port_name[63:32], port_name[31:0]};
        send_init(p, init_mark);
        return txq.pop_front();
      end
      return state == ST_INIT_MASTER ? master_fill : W_IDLE;
    endfunction

    function void send_init(data_queue_t p, logic [7:0] mark);
      frame f;
      word_queue_t line;
      data_queue_t q;
      if (mark == init_mark) mark_used = 1;
      if (restart_code != 0 && p[0] == restart_code) begin
        restart_countdown = txq.size() + restart_words;
        restart_code = 0;
      end
      f = init_frame(p, mark);
      line = f.line_words();
      foreach (line[i]) txq.push_back(line[i]);
      if (trail_gap >= 0) begin
        q = p;
        for (int i = 1; i < q.size(); i++) q[i] = ~q[i];
        f = init_frame(q, mark);
        f.crc_error = 1;
        line = f.line_words();
        for (int i = 0; i < trail_gap; i++) txq.push_back(W_IDLE);
        foreach (line[i]) txq.push_back(line[i]);
      end
      for (int i = 0; i < init_gap; i++) txq.push_back(W_IDLE);
    endfunction

    // a LISA that every port must discard, with nearly every bit set
    function void send_bad_lisa();
      frame f;
      word_queue_t line;
      data_queue_t p;
      p = '{CODE_LISA, 32'h7FFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFE};
      if (bad_lisa_form == 2) void'(p.pop_back());
      f = init_frame(p, init_mark);
      if (bad_lisa_form == 1) f.crc_error = 1;
      if (bad_lisa_form == 3) f.violation_at = 7 + p.size();
      line = f.line_words();
      foreach (line[i]) txq.push_back(line[i]);
      for (int i = 0; i < init_gap; i++) txq.push_back(W_IDLE);
    endfunction

    function void claim(int n);
      claimed = 1;
      alpa = ALPA_LIST[n - 1];
    endfunction

    // own changes to an init frame that this port forwards or originates
    function data_queue_t update(data_queue_t p);
      bitmap_t map;
      int n;
      if (p[0] inside {CODE_LIPA, CODE_LIHA, CODE_LISA}) begin
        for (int i = 0; i < 4; i++) map[i] = p[1 + i];
        if (!claimed && p[0] == CODE_LIPA && previous_valid && previous_alpa != 8'h00) begin
          n = alpa_bit(previous_alpa);
          if (n != 0 && !bitmap_get(map, n)) begin
            map = bitmap_set(map, n);
            claim(n);
          end
        end
        if (!claimed && p[0] == CODE_LIHA && hard && hard_alpa != 8'h00) begin
          n = alpa_bit(hard_alpa);
          if (n != 0 && !bitmap_get(map, n)) begin
            map = bitmap_set(map, n);
            claim(n);
          end
        end
        // AL_PA 00 belongs to a fabric, so a soft claim starts at bit 2 (AL_PA 01).
        if (!claimed && p[0] == CODE_LISA) begin
          for (n = 2; n < 128; n++) begin
            if (!bitmap_get(map, n)) break;
          end
          if (n < 128) begin
            map = bitmap_set(map, n);
            claim(n);
          end
        end
        if (claim_everything) begin
          for (n = 1; n < 128; n++) map = bitmap_set(map, n);
        end
        for (n = 1; n < taken_below && n < 128; n++) map = bitmap_set(map, n);
        for (int i = 0; i < 4; i++) p[1 + i] = map[i];
        if (p[0] == CODE_LISA) alpa_map = map;
      end
      if (p[0] == CODE_LIRP && claimed) begin
        int offset;
        offset = map_byte(p, 0) + 1;
        if (offset < 128) begin
          p = set_map_byte(p, 0, 8'(offset));
          p = set_map_byte(p, offset, alpa);
        end
      end
      if (p[0] == CODE_LILP) loop_map = p[1:32];
      return p;
    endfunction

    function void init_frame_received(received_frame f);
      string reason;
      data_queue_t p;
      logic [63:0] name;
      if (!init_frame_good(f, reason)) begin
        fail($sformatf("%s discarded a bad init frame (%s)", label, reason));
        return;
      end
      p = f.payload();
      rx_mark = init_mark_of(f);
      if (restart_rule == RULE_EARLIER && (p[0] != CODE_LISM || {p[1], p[2]} != port_name)) lip_credit = 0;
      if (p[0] == CODE_LISM) begin
        name = {p[1], p[2]};
        if (state == ST_INIT_MASTER) return;
        if (name == port_name) begin
          if (!mark_present()) begin
            stale_frames++;
            return;
          end
          if (state == ST_INIT_LISM) begin
            state = ST_INIT_MASTER;
            was_master = 1;
            sending_own = 0;
            master_step = 1;
            p = '{CODE_LIFA, 32'h0, 32'h0, 32'h0, 32'h0};
            send_init(p, init_mark);
          end
        end else if (name < port_name) begin
          state = ST_INIT_SLAVE;
          sending_own = 0;
          send_init(p, forward_mark());
        end
        return;
      end
      if (state == ST_INIT_MASTER) begin
        if (!mark_present()) begin
          stale_frames++;
          return;
        end
        master_return(p);
        return;
      end
      // Only a port that has forwarded a lower LISM forwards the other frames, so that a frame of
      // an abandoned initialization does not go round again behind this port's start.
      if (restart_rule == RULE_PLAN && state != ST_INIT_SLAVE) return;
      state = ST_INIT_SLAVE;
      sending_own = 0;
      p = update(p);
      if (p[0] == CODE_LILP) master_step = 6;
      send_init(p, forward_mark());
    endfunction

    // A frame of the present initialization carries its mark or none.
    function bit mark_present();
      return restart_rule != RULE_PLAN || rx_mark == init_mark || rx_mark == 8'h00;
    endfunction

    // Ports of the plan's rule forward the mark, the others send none.
    function logic [7:0] forward_mark();
      return restart_rule == RULE_PLAN ? rx_mark : 8'h00;
    endfunction

    // the master's frame came back: send the next one
    function void master_return(data_queue_t p);
      data_queue_t q;
      logic [31:0] expected [7];
      expected = '{32'h0, CODE_LIFA, CODE_LIPA, CODE_LIHA, CODE_LISA, CODE_LIRP, CODE_LILP};
      if (master_step < 1 || master_step > 6 || p[0] != expected[master_step]) begin
        fail($sformatf("%s as master got %s back at step %0d", label, init_name(p[0]), master_step));
        return;
      end
      case (master_step)
        1, 2, 3: begin
          q = p;
          q[0] = expected[master_step + 1];
          q = update(q);
          send_init(q, init_mark);
        end
        4: begin
          for (int i = 0; i < 4; i++) alpa_map[i] = p[1 + i];
          if (bad_lisa_form != 0) send_bad_lisa();
          q.push_back(CODE_LIRP);
          q.push_back(32'h00FF_FFFF);
          for (int i = 1; i < 32; i++) q.push_back(32'hFFFF_FFFF);
          q = update(q);
          send_init(q, init_mark);
        end
        5: begin
          q = p;
          q[0] = CODE_LILP;
          q = update(q);
          send_init(q, init_mark);
        end
        6: begin
          loop_map = p[1:32];
          txq.push_back(W_CLS);
        end
        default: ;
      endcase
      master_step++;
    endfunction

    function void finish_init();
      participating = claimed;
      loop_up = 1;
      inits_done++;
      previous_valid = claimed;
      if (claimed) previous_alpa = alpa;
      else alpa = 8'hFF;
      state = ST_MONITOR;
      window_open = 1;
      init_finishing = 0;
      gap = min_gap;
      gap_fills = 2;
    endfunction

    function bit want_circuit();
      if (!participating || !arbitrate_enable) return 0;
      if (open_request) return 1;
      return outgoing.size() > 0 && !send_hold;
    endfunction

    function logic [7:0] wanted_destination();
      if (open_request) return open_destination;
      return outgoing[0].header.d_id[7:0];
    endfunction

    // monitoring and arbitration
    function word_t monitor_step(word_t in, kind_t kind);
      if (tx_frame_words.size() > 0) return tx_frame_words.pop_front();
      if (kind == KIND_OPN && in[15:8] == alpa && participating) begin
        open_as_responder(in[7:0]);
        return circuit_output();
      end
      if (kind == KIND_IDLE) window_open = 1;
      if (state == ST_MONITOR && want_circuit() && (!fair || window_open)) state = ST_ARBITRATE;
      if (state == ST_ARBITRATE) begin
        if (!want_circuit()) state = ST_MONITOR;
        else if (kind == KIND_ARB && in[7:0] == alpa) begin
          logic [7:0] destination;
          destination = wanted_destination();
          open_as_opener(destination);
          return opn_word(destination, open_replicate ? destination : alpa);
        end else if (kind == KIND_IDLE || (kind == KIND_ARB && in[7:0] > alpa)) begin
          return arb_word(alpa);
        end else begin
          return in;
        end
      end
      if (kind == KIND_ARB && in[7:0] == alpa && participating) return W_IDLE;
      if (kind == KIND_CLS && cls_drop > 0) return W_IDLE;
      return in;
    endfunction

    function void circuit_reset();
      tx_credit = 0;
      promised = 0;
      close_requested = 0;
      close_now = 0;
      closed_first = 0;
      quiet = 0;
      gap = min_gap;
      gap_fills = 2;
      rx_in_frame = 0;
    endfunction

    function void open_as_opener(logic [7:0] destination);
      state = ST_OPEN;
      partner = destination;
      partner_known = 1;
      open_request = 0;
      circuit_reset();
      circuits_opened++;
      if (fair) window_open = 0;
    endfunction

    function void open_as_responder(logic [7:0] source);
      state = ST_OPENED;
      partner = source;
      partner_known = source != alpa;
      circuit_reset();
      circuits_accepted++;
    endfunction

    function void end_circuit();
      state = ST_MONITOR;
      tx_credit = 0;
      promised = 0;
      close_requested = 0;
      rx_in_frame = 0;
    endfunction

    // open circuit: receive, then originate
    function word_t circuit_step(word_t in, kind_t kind);
      if (collect(in, kind)) begin
        frame_received(rx_current);
        if (close_at_eof && state == ST_OPENED) close_now = 1;
      end else if (!rx_in_frame) begin
        if (kind == KIND_R_RDY) tx_credit++;
        if (kind == KIND_CLS) begin
          if (state == ST_XMIT_CLOSE) begin
            if (closed_first) closes_crossed++;
            closed_first = 0;
            end_circuit();
            return W_IDLE;
          end
          close_requested = 1;
        end
      end
      return circuit_output();
    endfunction

    function void frame_received(received_frame f);
      quiet = 0;
      if (promised == 0) fail($sformatf("%s received a frame without credit", label));
      else promised--;
      if (rx_free > 0) rx_free--;
      release_at.push_back(word_count + longint'(release_delay));
      received_log.push_back(f);
    endfunction

    function int next_frame();
      if (send_hold || !partner_known) return -1;
      foreach (outgoing[i]) begin
        if (outgoing[i].header.d_id[7:0] == partner || outgoing[i].send_anyway) return i;
      end
      return -1;
    endfunction

    function bit rrdy_owed();
      if (manual_rrdy) return rrdy_manual > 0;
      return !hold_rrdy && rx_free > promised;
    endfunction

    function word_t circuit_output();
      int index;
      word_t out;
      quiet++;
      if (tx_frame_words.size() > 0) begin
        out = tx_frame_words.pop_front();
        if (word_kind(out) == KIND_EOF) begin
          gap = 0;
          gap_fills = 0;
        end
        return out;
      end
      if (close_requested && state != ST_XMIT_CLOSE) begin
        end_circuit();
        return W_CLS;
      end
      if (close_now) begin
        close_now = 0;
        closed_first = 1;
        state = ST_XMIT_CLOSE;
        gap++;
        return W_CLS;
      end
      if (state != ST_XMIT_CLOSE && rrdy_owed()) begin
        if (manual_rrdy) rrdy_manual--;
        promised++;
        gap++;
        return W_R_RDY;
      end
      index = state == ST_XMIT_CLOSE ? -1 : next_frame();
      if (index >= 0 && gap >= min_gap && gap_fills >= 2 && (tx_credit > 0 || outgoing[index].ignore_credit)) begin
        frame f;
        word_queue_t line;
        f = outgoing[index];
        outgoing.delete(index);
        if (tx_credit > 0 && !f.ignore_credit) tx_credit--;
        line = f.line_words();
        foreach (line[i]) tx_frame_words.push_back(line[i]);
        sent_log.push_back(f);
        quiet = 0;
        return tx_frame_words.pop_front();
      end
      if (state == ST_OPEN && index < 0 && !keep_open && quiet > linger) begin
        state = ST_XMIT_CLOSE;
        gap++;
        return W_CLS;
      end
      gap++;
      gap_fills++;
      return fill_word();
    endfunction
  endclass

endpackage
