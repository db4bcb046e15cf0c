// fcal_port top-level testbench
module fcal_port_tb;

  import fcal_ref::*;
  import fcal_loop::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 12.549;
  localparam real PCS_PERIOD_NS = 18.823;
  localparam real REG_PERIOD_NS = 15.151;
  localparam real RESET_NS = 190.0;
  localparam int BUFFERS = 3;
  localparam int HOST_RESTART_CYCLES = 20;
  localparam int REGISTER_CORE_CYCLES = 64;
  localparam int READ_LATENCY_LIMIT = 5;
  localparam int LEVEL_LIMIT = 28;

  // run options
  string test_name = "workload";
  int seed = 1;
  int frame_count = 0;
  real core_period = CORE_PERIOD_NS;
  real watchdog_us = 3000.0;
  real pcs_period = PCS_PERIOD_NS;
  real reg_period = REG_PERIOD_NS;
  real pcs_ppm = 0.0;
  real core_phase = 0.0;
  real pcs_phase = 3.1;
  real reg_phase = 5.3;
  bit pcs_stopped = 0;
  bit clocks_run = 0;

  // clocks
  logic core_clk = 1'b0;
  logic pcs_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin : core_clock
    realtime next_edge;
    wait (clocks_run);
    next_edge = $realtime + core_phase;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : pcs_clock
    realtime next_edge;
    wait (clocks_run);
    next_edge = $realtime + pcs_phase;
    forever begin
      next_edge = next_edge + pcs_period / 2.0;
      #(next_edge - $realtime);
      if (pcs_clk || !pcs_stopped) pcs_clk = ~pcs_clk;
    end
  end

  initial begin : reg_clock
    realtime next_edge;
    wait (clocks_run);
    next_edge = $realtime + reg_phase;
    forever begin
      next_edge = next_edge + reg_period / 2.0;
      #(next_edge - $realtime);
      reg_clk = ~reg_clk;
    end
  end

  // design ports
  logic core_rst_n = 1'b0;
  logic pcs_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [31:0] pcs_data;
  logic [3:0] pcs_k;
  logic pcs_sync;
  logic [31:0] ser_data;
  logic [3:0] ser_k;
  logic ser_valid;
  logic ser_ready;
  logic rxp_notice_valid;
  logic rxp_notice_ready;
  logic [1:0] rxp_notice_buffer;
  logic [9:0] rxp_notice_words;
  logic [6:0] rxp_notice_exchange;
  logic [3:0] rxp_notice_status;
  logic [7:0] rxp_notice_r_ctl;
  logic [7:0] rxp_notice_type;
  logic [23:0] rxp_notice_f_ctl;
  logic [15:0] rxp_notice_seq_cnt;
  logic [31:0] rxp_notice_parameter;
  logic rxp_req_valid;
  logic rxp_req_ready;
  logic [1:0] rxp_req_buffer;
  logic [7:0] rxp_req_offset;
  logic [8:0] rxp_req_beats;
  logic rxp_req_release;
  logic rxp_data_valid;
  logic rxp_data_ready;
  logic [63:0] rxp_data;
  logic rxp_data_last;
  logic txp_cmd_valid;
  logic txp_cmd_ready;
  logic [6:0] txp_cmd_exchange;
  logic [7:0] txp_cmd_r_ctl;
  logic [7:0] txp_cmd_type;
  logic [23:0] txp_cmd_f_ctl;
  logic [9:0] txp_cmd_words;
  logic txp_data_valid;
  logic txp_data_ready;
  logic [63:0] txp_data;
  logic txp_data_last;
  logic txp_done_valid;
  logic txp_done_ready;
  logic [6:0] txp_done_exchange;
  logic [1:0] txp_done_status;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_irq;

  fcal_port dut (.*);

  // values the bench drives, and noise for the random start
  logic drive_ser_ready = 1'b0;
  logic [31:0] drive_pcs_data = 32'hBC95_B5B5;
  logic [3:0] drive_pcs_k = 4'b1000;
  logic drive_pcs_sync = 1'b1;
  logic drive_rxp_notice_ready = 1'b0;
  logic drive_rxp_req_valid = 1'b0;
  logic [1:0] drive_rxp_req_buffer = 2'd0;
  logic [7:0] drive_rxp_req_offset = 8'd0;
  logic [8:0] drive_rxp_req_beats = 9'd1;
  logic drive_rxp_req_release = 1'b0;
  logic drive_rxp_data_ready = 1'b0;
  logic drive_txp_cmd_valid = 1'b0;
  logic [6:0] drive_txp_cmd_exchange = 7'd0;
  logic [7:0] drive_txp_cmd_r_ctl = 8'd0;
  logic [7:0] drive_txp_cmd_type = 8'd0;
  logic [23:0] drive_txp_cmd_f_ctl = 24'd0;
  logic [9:0] drive_txp_cmd_words = 10'd0;
  logic drive_txp_data_valid = 1'b0;
  logic [63:0] drive_txp_data = 64'd0;
  logic drive_txp_data_last = 1'b0;
  logic drive_txp_done_ready = 1'b0;
  logic drive_reg_req = 1'b0;
  logic drive_reg_write = 1'b0;
  logic [11:0] drive_reg_addr = 12'd0;
  logic [31:0] drive_reg_wdata = 32'd0;
  logic drive_scan_en = 1'b0;
  logic drive_test_mode = 1'b0;

  bit random_inputs = 0;
  logic [191:0] noise_core = '0;
  logic [63:0] noise_pcs = '0;
  logic [63:0] noise_reg = '0;

  assign ser_ready = random_inputs ? noise_core[0] : drive_ser_ready;
  assign rxp_notice_ready = random_inputs ? noise_core[1] : drive_rxp_notice_ready;
  assign rxp_req_valid = random_inputs ? noise_core[2] : drive_rxp_req_valid;
  assign rxp_req_buffer = random_inputs ? noise_core[4:3] : drive_rxp_req_buffer;
  assign rxp_req_offset = random_inputs ? noise_core[12:5] : drive_rxp_req_offset;
  assign rxp_req_beats = random_inputs ? noise_core[21:13] : drive_rxp_req_beats;
  assign rxp_req_release = random_inputs ? noise_core[22] : drive_rxp_req_release;
  assign rxp_data_ready = random_inputs ? noise_core[23] : drive_rxp_data_ready;
  assign txp_cmd_valid = random_inputs ? noise_core[24] : drive_txp_cmd_valid;
  assign txp_cmd_exchange = random_inputs ? noise_core[31:25] : drive_txp_cmd_exchange;
  assign txp_cmd_r_ctl = random_inputs ? noise_core[39:32] : drive_txp_cmd_r_ctl;
  assign txp_cmd_type = random_inputs ? noise_core[47:40] : drive_txp_cmd_type;
  assign txp_cmd_f_ctl = random_inputs ? noise_core[71:48] : drive_txp_cmd_f_ctl;
  assign txp_cmd_words = random_inputs ? noise_core[81:72] : drive_txp_cmd_words;
  assign txp_data_valid = random_inputs ? noise_core[82] : drive_txp_data_valid;
  assign txp_data = random_inputs ? noise_core[146:83] : drive_txp_data;
  assign txp_data_last = random_inputs ? noise_core[147] : drive_txp_data_last;
  assign txp_done_ready = random_inputs ? noise_core[148] : drive_txp_done_ready;
  assign scan_en = random_inputs ? noise_core[149] : drive_scan_en;
  assign test_mode = random_inputs ? noise_core[150] : drive_test_mode;
  assign scan_in = random_inputs ? noise_core[158:151] : 8'h00;
  assign pcs_data = random_inputs ? noise_pcs[31:0] : drive_pcs_data;
  assign pcs_k = random_inputs ? noise_pcs[35:32] : drive_pcs_k;
  assign pcs_sync = random_inputs ? noise_pcs[36] : drive_pcs_sync;
  assign reg_req = random_inputs ? noise_reg[0] : drive_reg_req;
  assign reg_write = random_inputs ? noise_reg[1] : drive_reg_write;
  assign reg_addr = random_inputs ? noise_reg[13:2] : drive_reg_addr;
  assign reg_wdata = random_inputs ? noise_reg[45:14] : drive_reg_wdata;

  // ------------------------------------------------------------------------------------------
  // bench state

  typedef enum int {PHASE_OFF, PHASE_INIT, PHASE_MONITOR, PHASE_CIRCUIT} phase_t;

  phase_t dut_phase = PHASE_OFF;
  realtime circuit_opened_ns = 0.0;
  int init_arb_f0_sent = 0;
  bit dut_enabled = 0;
  bit dut_fairness = 1;
  logic [7:0] dut_alpa = 8'hFF;
  bit dut_participating = 0;
  bit dut_master = 0;
  logic [63:0] dut_name = 64'h0;
  logic [15:0] dut_domain = 16'h0;
  logic [8:0] dut_alpa_config = 9'h0;
  logic [31:0] expected_alpa_map [4];
  logic [31:0] expected_loop_map [32];
  int inits_completed = 0;
  int init_frames_sent = 0;

  // initialization starts and restarts
  string init_why = "";
  phase_t init_from = PHASE_OFF;
  int init_restarts = 0;
  int init_starts = 0;
  bit init_lip_over = 0;
  realtime init_lip_over_time = 0.0;
  // A restart is armed by a word other than LIP after the LIPs that began this initialization, and
  // taken on a LIP beyond the LIPs that the DUT has sent. The pcs words reach the DUT some words
  // later, and a fill word can be deleted on the way, so each is tracked as certain and as maybe.
  // A LIP counts as certain once the DUT's own LIPs have shown on ser.
  bit init_lip_heard = 0;
  bit init_lip_heard_maybe = 0;
  int init_fill_run = 0;
  bit init_restart_armed = 0;
  bit init_restart_maybe = 0;
  bit init_restart_maybe_lip = 0;
  int init_foreign_lips = 0;
  longint init_restart_due = -1;
  // The DUT's count of LIPs that may still be on the loop lies between these two. The high count
  // takes nothing off in the first run after a start, and the low count nothing only in the first
  // run after a start by LIP. The low count empties early after the return wait, the high late.
  int lip_credit_low = 0;
  int lip_credit_high = 0;
  // ser LIPs when the current pcs run or the start began
  int pcs_run_mark = 0;
  int init_start_mark = 0;
  bit pcs_lip_run = 0;
  bit init_by_lip = 0;
  // LIPs of the current pcs run that must find the DUT's count at 0
  int init_foreign_lips_run = 0;
  // The LIP phase must last until the pcs run that started the initialization has ended. Runs are
  // numbered as they begin on pcs, and -1 stands for no starting run known.
  int pcs_runs = 0;
  int init_starting_run = -1;
  // A CONTROL write is marked before its access, so the LIP phase that was running can end on ser
  // before the write takes effect, and the new LIPs then follow the init frame being sent.
  bit init_write_open = 0;
  // A disable takes effect at a frame boundary, which can come before the write is acknowledged,
  // and the DUT then repeats the LIPs it receives.
  bit disable_write_open = 0;
  realtime init_write_done = -1.0;
  int init_lip_over_sofs = 0;
  int init_lip_wait = 0;
  // a frame that the DUT had committed to may still leave between the LIP and its LIP phase
  bit circuit_tail = 0;
  int circuit_tail_frames = 0;
  int own_init_sofs = 0;
  // SOF times on ser of the DUT's own init frames of this initialization, by code, and the least
  // loop delay that a returned frame must have taken
  realtime init_sent_time [8];
  real init_loop_min_ns = 0.0;
  int ser_lips = 0;
  // Word times on ser_data since the DUT's last LIP. The plan's return wait is counted from the
  // same LIP inside the DUT, a few slots earlier.
  int ser_quiet = 1 << 20;
  // good init frames received in initialization other than the DUT's own LISM
  int init_other_frames = 0;
  bit outside_check = 0;

  exchange_model tables;
  loop_port dut_rules;
  loop_port ports [$];

  // circuit as seen at the ports
  bit circuit_opener = 0;
  logic [7:0] circuit_partner = 8'h00;
  logic [7:0] circuit_alpa = 8'hFF;
  bit circuit_partner_known = 0;
  bit dut_cls_sent = 0;
  bit partner_cls_seen = 0;
  bit partner_cls_after_dut = 0;
  int cls_to_repeat = 0;
  int circuits_opened = 0;
  int circuits_accepted = 0;
  int tx_credit_shadow = 0;
  int promised_shadow = 0;
  int occupied_shadow = 0;
  int occupied_late = 0;
  bit pcs_frame_freed = 0;
  realtime credit_since = -1.0;
  realtime owed_since = -1.0;
  int owed_idles = 0;
  int held_idles = 0;
  bit access_window = 1;
  int ser_gap = 6;
  int ser_gap_min = 1000;
  int ser_pause = 0;

  // expected counts and interrupt bits
  int unsigned expect_rx_frames = 0;
  int unsigned expect_tx_frames = 0;
  int unsigned expect_bad_frames = 0;
  int unsigned expect_unknown = 0;
  logic [4:0] irq_must = 5'b0;
  logic [4:0] irq_may = 5'b00000;

  // transmit host
  tx_command tx_queue [$];
  tx_command tx_data_queue [$];
  tx_command tx_expected_frames [$];
  tx_command tx_expected_done [$];
  int tx_frames_sent = 0;
  int tx_done_count = 0;
  int tx_host_mode = 0;
  longint tx_pause_until = 0;
  bit tx_stalled = 0;
  bit tx_hold = 0;

  // receive host
  rx_expect expected_notices [$];
  rx_request rx_plan [$];
  rx_request rx_outstanding [$];
  bit buffer_held [BUFFERS];
  int rx_host_mode = 0;
  bit notice_hold = 0;
  int notices_received = 0;
  int read_latency_max = 0;
  int read_latency_samples = 0;
  int rx_split = 0;
  int last_notice_buffer = -1;

  // loop model
  word_t line_in [$];
  bit line_in_frame = 0;
  word_t line_last = W_IDLE;
  word_t pcs_inject [$];
  bit loop_out_frame = 0;
  word_t stall_words [$];
  bit stall_hold = 0;
  bit loop_quiet = 0;

  // stream analysis
  longint core_cycle = 0;
  longint slot_count = 0;
  longint pcs_word_count = 0;
  bit pcs_in_frame = 0;
  received_frame pcs_frame;
  bit pcs_frame_circuit = 0;
  int pcs_frame_start = 0;
  bit pcs_frame_credit = 0;
  phase_t pcs_frame_phase = PHASE_OFF;
  bit ser_in_frame = 0;
  received_frame ser_frame;
  phase_t ser_frame_phase = PHASE_OFF;
  bit ser_frame_own = 0;
  bit ser_valid_seen = 0;
  int ser_lip_runs = 0;
  int core_reset_cycles = 0;

  // figures
  longint tx_first_sof_slot = -1;
  longint tx_last_sof_slot = -1;
  int tx_sof_count = 0;
  longint rx_first_sof_word = -1;
  longint rx_last_sof_word = -1;
  int rx_sof_count = 0;
  bit figures_on = 0;

  // repeat checker
  bit rc_active = 0;
  bit rc_pushing = 0;
  bit rc_synced = 0;
  word_t rc_marker = 36'h0;
  int rc_marker_count = 0;
  word_t rc_words [$];
  bit rc_gap [$];
  bit rc_spare [$];
  bit rc_window [$];
  int rc_level [$];
  bit rc_pcs_in_frame = 0;
  bit rc_out_in_frame = 0;
  word_t rc_push_last = W_IDLE;
  int rc_push_lips = 0;
  int rc_level_max = 0;
  int rc_deletions = 0;
  int rc_lip_deletions = 0;
  int rc_insertions = 0;
  int rc_repeated = 0;
  int rc_frames = 0;
  int rc_restarts = 0;
  int rc_idle_undo = 0;
  bit rc_undo_window [$];
  bit rc_undo_spare [$];
  word_t rc_undo_word = W_IDLE;
  word_t rc_last_out = W_IDLE;
  bit rc_enable = 1;
  bit rc_underrun = 0;
  int rc_underruns = 0;

  // initialization checker
  bit init_master = 0;
  bit init_lip_seen = 0;
  bit init_lower_seen = 0;
  longint init_lower_slot = 0;
  longint init_master_slot = 0;
  bit init_lilp_sent = 0;
  bit init_cls_sent = 0;
  int init_own_lism = 0;
  // mark of the DUT's own init frames in this initialization, once one has been sent, and of the
  // last initialization
  logic [7:0] init_mark = 8'h00;
  bit init_mark_known = 0;
  logic [7:0] init_mark_before = 8'h00;
  int init_stale_frames = 0;
  // pcs word counts at the DUT's first own LISM and first LIFA of this initialization
  longint init_first_lism_word = -1;
  longint init_lifa_word = -1;
  received_frame init_forward [$];
  received_frame init_returned [8];
  // words on pcs since the last EOF, and the codes of init frames followed two words after
  // their EOF by a SOF
  int pcs_gap = -1;
  logic [7:0] init_close_codes = 8'h0;
  int init_close_count = 0;

  // test control
  string circuit_log [$];
  int port_opens_seen [8];
  bit dut_arb_seen = 0;
  bit responder_on = 0;
  int response_words = 16;
  bit pcs_frame_forced = 0;
  int rx_release_budget = -1;
  logic [3:0] alternative_status [128];
  bit alternative_armed [128];
  bit alternative_taken [128];

  // register host
  bit register_aborted = 0;
  int register_accesses = 0;
  realtime register_worst_ns = 0.0;

  // ------------------------------------------------------------------------------------------
  // small helpers

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  // The bound frees a bad frame's buffer at the first word that shows the fault; the owed
  // R_RDY count frees it at the EOF.
  function automatic int owed();
    return BUFFERS - promised_shadow - occupied_late;
  endfunction

  function automatic void free_bad_early();
    if (!pcs_frame_credit || pcs_frame_freed) return;
    pcs_frame_freed = 1;
    occupied_shadow--;
    credit_changed();
  endfunction

  function automatic void credit_changed();
    if ($realtime >= trace_from_ns && $realtime <= trace_to_ns)
      $display("%0.1f ns credit: promised %0d, held %0d (%0d), transmit %0d", $realtime, promised_shadow, occupied_shadow,
               occupied_late, tx_credit_shadow);
    if (dut_phase == PHASE_CIRCUIT && !dut_cls_sent && owed() > 0) begin
      if (owed_since < 0) owed_since = $realtime;
    end else begin
      owed_since = -1.0;
    end
  endfunction

  function automatic void irq_event(int bit_index);
    irq_must[bit_index] = 1'b1;
    irq_may[bit_index] = 1'b1;
  endfunction

  function automatic bit command_ready(tx_command c);
    if (c.payload_done_cycle < 0 && c.words() > 0) return 0;
    return core_cycle - (c.words() > 0 ? c.payload_done_cycle : c.accepted_cycle) > 150
           && core_cycle - c.accepted_cycle > 150;
  endfunction

  // ------------------------------------------------------------------------------------------
  // repeat checker: every word on ser is the word received on pcs, an inserted IDLE between
  // frames or, while arbitrating, ARB(own) for a fill word; only fill words between frames and
  // copies of a LIP after the first two of its run may be deleted

  function automatic void rc_stop();
    rc_active = 0;
    rc_idle_undo = 0;
    rc_undo_window.delete();
    rc_undo_spare.delete();
    rc_pushing = 0;
    rc_synced = 0;
    rc_words.delete();
    rc_gap.delete();
    rc_spare.delete();
    rc_window.delete();
    rc_level.delete();
  endfunction

  function automatic void rc_start();
    if (!rc_enable) return;
    rc_stop();
    rc_marker_count++;
    rc_marker = mrk_word(8'hA5, 8'(rc_marker_count));
    pcs_inject.push_back(rc_marker);
    rc_active = 1;
    rc_restarts++;
  endfunction

  function automatic void rc_push(word_t w, kind_t kind);
    if (!rc_pushing) begin
      if (w != rc_marker) return;
      rc_pushing = 1;
      rc_pcs_in_frame = 0;
      rc_push_lips = 0;
    end
    rc_level.push_back(rc_synced ? rc_words.size() : 99);
    rc_words.push_back(w);
    rc_gap.push_back(!rc_pcs_in_frame);
    rc_spare.push_back((!rc_pcs_in_frame && is_fill(w)) || (kind == KIND_LIP && w == rc_push_last && rc_push_lips >= 2));
    rc_window.push_back(access_window);
    if (kind == KIND_SOF) rc_pcs_in_frame = 1;
    if (kind == KIND_EOF) rc_pcs_in_frame = 0;
    if (rc_synced && rc_words.size() > rc_level_max) rc_level_max = rc_words.size();

    // count the LIPs of this run
    if (kind != KIND_LIP) rc_push_lips = 0;
    else if (w != rc_push_last) rc_push_lips = 1;
    else rc_push_lips++;
    rc_push_last = w;
  endfunction

  function automatic void rc_pop();
    void'(rc_words.pop_front());
    void'(rc_gap.pop_front());
    void'(rc_spare.pop_front());
    void'(rc_window.pop_front());
    void'(rc_level.pop_front());
  endfunction

  function automatic bit rc_substitute(word_t o, int j);
    word_t h;
    if (!dut_participating || dut_phase != PHASE_MONITOR) return 0;
    if (o != arb_word(dut_alpa)) return 0;
    h = rc_words[j];
    if (!(word_kind(h) == KIND_IDLE || (word_kind(h) == KIND_ARB && h[7:0] > dut_alpa))) return 0;
    return 1;
  endfunction

  function automatic void rc_fairness(int j);
    if (dut_fairness && !rc_window[j]) fail("ARB(own) sent before an IDLE was received since the last circuit (fairness)");
  endfunction

  // An output IDLE matched to an input IDLE may have been an inserted one, and so may a LIP
  // matched inside a run of LIPs; up to four such matches between frames can be taken back when a
  // later word does not fit.
  function automatic bit rc_undo();
    if (rc_idle_undo == 0 || rc_out_in_frame) return 0;
    rc_idle_undo--;
    rc_level.push_front(rc_words.size());
    rc_words.push_front(rc_undo_word);
    rc_gap.push_front(1'b1);
    rc_spare.push_front(rc_undo_spare.pop_back());
    rc_window.push_front(rc_undo_window.pop_back());
    rc_repeated--;
    rc_insertions++;
    return 1;
  endfunction

  function automatic string rc_context();
    string text;
    text = "";
    for (int i = 0; i < rc_words.size() && i < 6; i++) text = {text, " ", word_name(rc_words[i])};
    return text;
  endfunction

  // An inserted word between frames is an IDLE, or after a LIP a copy of that LIP.
  function automatic bit rc_inserted(word_t o);
    if (rc_out_in_frame) return 0;
    return word_kind(rc_last_out) == KIND_LIP ? o == rc_last_out : o == W_IDLE;
  endfunction

  function automatic bit rc_try(word_t o);
    int j;
    if (o == rc_words[0]) begin
      if (rc_inserted(o)) begin
        if (o != rc_undo_word) begin
          rc_idle_undo = 0;
          rc_undo_window.delete();
          rc_undo_spare.delete();
          rc_undo_word = o;
        end
        if (rc_idle_undo < 4) rc_idle_undo++;
        else begin
          void'(rc_undo_window.pop_front());
          void'(rc_undo_spare.pop_front());
        end
        rc_undo_window.push_back(rc_window[0]);
        rc_undo_spare.push_back(rc_spare[0]);
      end else begin
        rc_idle_undo = 0;
        rc_undo_window.delete();
        rc_undo_spare.delete();
      end
      rc_pop();
      rc_repeated++;
      return 1;
    end
    if (rc_substitute(o, 0)) begin
      rc_fairness(0);
      rc_pop();
      return 1;
    end
    // An empty buffer inside a frame gives a code violation, which is sent as IDLE.
    if (o == W_IDLE && rc_out_in_frame && rc_underrun) begin
      rc_underruns++;
      return 1;
    end
    // An inserted IDLE leaves as ARB(own) while the DUT arbitrates.
    if ((rc_inserted(o) || (o == arb_word(dut_alpa) && dut_participating && dut_phase == PHASE_MONITOR)) && !rc_out_in_frame) begin
      rc_insertions++;
      return 1;
    end
    j = 1;
    while (j < rc_words.size() && rc_spare[j - 1] && !(rc_words[j] == o || rc_substitute(o, j))) j++;
    if (j < rc_words.size() && rc_spare[j - 1] && (rc_words[j] == o || rc_substitute(o, j))) begin
      if (rc_words[j] != o) rc_fairness(j);
      for (int i = 0; i < j; i++) begin
        if (rc_level[0] < 6) fail($sformatf("repeat: %s deleted at level %0d", word_name(rc_words[0]), rc_level[0]));
        if (word_kind(rc_words[0]) == KIND_LIP) rc_lip_deletions++;
        else rc_deletions++;
        rc_pop();
      end
      rc_pop();
      rc_repeated++;
      return 1;
    end
    return 0;
  endfunction

  function automatic void rc_match(word_t o, kind_t kind);
    bit matched;
    if (!rc_synced) begin
      if (o == rc_marker && rc_pushing) begin
        rc_synced = 1;
        rc_out_in_frame = 0;
        if (rc_words.size() > 0 && rc_words[0] == rc_marker) rc_pop();
      end
      return;
    end
    if (rc_words.size() == 0) begin
      if (rc_inserted(o)) rc_insertions++;
      else if (o == W_IDLE && rc_underrun) rc_underruns++;
      else begin
        fail($sformatf("repeat: %s on ser was never received", word_name(o)));
        rc_stop();
      end
      return;
    end
    if (rc_words[0] == arb_word(dut_alpa) && dut_participating && dut_phase == PHASE_MONITOR) begin
      rc_stop();
      return;
    end

    // on winning, the DUT's OPN may take the slot of fill words still ahead of its returned ARB
    if (kind == KIND_OPN && o[7:0] == dut_alpa && dut_participating && !rc_out_in_frame) begin
      for (int i = 0; i < rc_words.size(); i++) begin
        if (rc_words[i] == arb_word(dut_alpa)) begin
          rc_stop();
          return;
        end
        if (!is_fill(rc_words[i])) break;
      end
    end
    matched = rc_try(o);
    while (!matched && rc_undo()) matched = rc_try(o);
    if (!matched) begin
      fail($sformatf("repeat: %s on ser where pcs had%s", word_name(o), rc_context()));
      rc_start();
      return;
    end
    if (kind == KIND_SOF) rc_out_in_frame = 1;
    if (kind == KIND_EOF) begin
      rc_out_in_frame = 0;
      rc_frames++;
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // loop initialization checker

  function automatic void start_dut_init(string why);
    if (dut_phase == PHASE_CIRCUIT) note("circuit abandoned for initialization");
    if (dut_phase == PHASE_INIT) init_restarts++;
    init_starts++;
    init_from = dut_phase;
    init_why = why;
    circuit_tail = dut_phase == PHASE_CIRCUIT;
    init_lip_over = 0;
    init_lip_heard = 0;
    init_lip_heard_maybe = 0;
    init_fill_run = 0;
    init_restart_armed = 0;
    init_restart_maybe = 0;
    init_restart_maybe_lip = 0;
    init_foreign_lips = 0;
    init_foreign_lips_run = 0;
    init_restart_due = -1;
    init_starting_run = -1;
    init_lip_wait = 0;
    init_start_mark = ser_lips;
    init_by_lip = why != "CONTROL.init" && why != "CONTROL.enable";
    init_write_open = !init_by_lip;
    init_write_done = -1.0;
    outside_check = 1;
    dut_phase = PHASE_INIT;
    rc_stop();
    init_master = 0;
    init_lip_seen = 0;
    init_lower_seen = 0;
    init_lilp_sent = 0;
    init_cls_sent = 0;
    init_own_lism = 0;
    if (init_mark_known) init_mark_before = init_mark;
    init_mark_known = 0;
    init_first_lism_word = -1;
    init_lifa_word = -1;
    init_forward.delete();
    foreach (init_returned[i]) init_returned[i] = null;
    foreach (init_sent_time[i]) init_sent_time[i] = -1.0;
    dut_rules.port_name = dut_name;
    dut_rules.hard = dut_alpa_config[8];
    dut_rules.hard_alpa = dut_alpa_config[7:0];
    dut_rules.start_init();
    dut_participating = 0;
    dut_alpa = 8'hFF;
    dut_master = 0;
    note($sformatf("loop initialization starts (%s)", why));
  endfunction

  function automatic void init_done();
    received_frame f;
    data_queue_t p;
    dut_participating = dut_rules.claimed;
    dut_alpa = dut_rules.claimed ? dut_rules.alpa : 8'hFF;
    dut_master = init_master;
    if (init_master) begin
      f = init_returned[5];
      p = f.payload();
      for (int i = 0; i < 4; i++) expected_alpa_map[i] = p[1 + i];
      f = init_returned[7];
      p = f.payload();
      for (int i = 0; i < 32; i++) expected_loop_map[i] = p[1 + i];
    end else begin
      for (int i = 0; i < 4; i++) expected_alpa_map[i] = dut_rules.alpa_map[i];
      for (int i = 0; i < 32; i++) expected_loop_map[i] = dut_rules.loop_map[i];
    end
    dut_rules.finish_init();
    if (dut_participating) own_alpa_commands();
    irq_event(IRQ_INIT_DONE);
    inits_completed++;
    access_window = 1;
    dut_phase = dut_participating ? PHASE_MONITOR : PHASE_OFF;
    note($sformatf("loop initialization done: participating %0d, AL_PA %02h, master %0d",
                   dut_participating, dut_alpa, dut_master));
    rc_start();
  endfunction

  // Commands that wait across an initialization are judged against the AL_PA it gives. Only the
  // head command can have been resolved before, and a resolved one keeps the update of its
  // resolve, so its exchange entry may hold either value.
  function automatic void own_alpa_commands();
    tx_command c;
    for (int i = tx_expected_frames.size() - 1; i >= 0; i--) begin
      c = tx_expected_frames[i];
      if (c.destination != dut_alpa) continue;
      c.sent = 0;
      if (i == 0) tables.exchange_known[c.exchange] = 0;
      tables.exchange_low[c.exchange] = c.entry_low_before;
      tables.exchange_high[c.exchange] = c.entry_high_before;
      tx_expected_frames.delete(i);
      note($sformatf("command on exchange %0d names the AL_PA %02h just taken, so it is not sent", c.exchange, dut_alpa));
    end
  endfunction

  // A frame of the present initialization carries the DUT's mark or none. Before the DUT has sent
  // an own frame in this initialization, no frame with its mark can come back.
  function automatic bit mark_present(received_frame f);
    return init_mark_of(f) == 8'h00 || (init_mark_known && init_mark_of(f) == init_mark);
  endfunction

  // The DUT's own frames of one initialization carry one mark, never 0 and not the last one's.
  function automatic void own_mark(received_frame f);
    if (!init_mark_known) begin
      init_mark = init_mark_of(f);
      init_mark_known = 1;
      if (init_mark == 8'h00) fail("DUT sent an own init frame with mark 00");
      if (init_mark == init_mark_before) fail($sformatf("DUT kept mark %02h of the last initialization", init_mark));
    end else if (init_mark_of(f) != init_mark) begin
      fail($sformatf("DUT sent mark %02h in an own init frame, %02h before in this initialization", init_mark_of(f), init_mark));
    end
  endfunction

  function automatic void init_pcs_frame(received_frame f);
    string reason;
    data_queue_t p;
    logic [63:0] name;
    // A frame begun before this initialization started, or before its LIP phase ended, loads
    // nothing. The LIP phase ends inside loop_init some words before ser shows it, so a SOF in the
    // last 24 words before that may go either way.
    if (!init_frame_good(f, reason) || pcs_frame_start != init_starts) return;
    if (!init_lip_over || f.start_time < init_lip_over_time - 36.0 * core_period) return;
    f.optional = f.start_time < init_lip_over_time;
    p = f.payload();
    if (p[0] != CODE_LISM || {p[1], p[2]} != dut_name) init_other_frames++;
    if (p[0] == CODE_LISM) begin
      name = {p[1], p[2]};
      if (init_master) return;
      if (name == dut_name) begin
        if (!mark_present(f)) begin
          init_stale_frames++;
          return;
        end
        if (!init_lower_seen) begin
          init_master = 1;
          init_master_slot = slot_count;
        end
        return;
      end
      if (name < dut_name) begin
        if (!init_lower_seen) init_lower_slot = slot_count;
        init_lower_seen = 1;
        init_forward.push_back(f);
      end
      return;
    end
    // A frame that left before the DUT sent this initialization's frame of its code is not that
    // frame returned.
    if (init_master && (init_sent_time[p[0][18:16]] < 0 || f.start_time < init_sent_time[p[0][18:16]] + init_loop_min_ns)) begin
      note($sformatf("%s received as master is not the one sent in this initialization", init_name(p[0])));
      return;
    end
    if (init_master && !mark_present(f)) begin
      init_stale_frames++;
      note($sformatf("%s received as master carries mark %02h of another initialization", init_name(p[0]), init_mark_of(f)));
      return;
    end
    // Only after forwarding a lower LISM does the DUT forward the other init frames.
    if (init_master) init_returned[p[0][23:16]] = f;
    else if (init_lower_seen) init_forward.push_back(f);
  endfunction

  // A LISM that arrives while the DUT still sends LIP is not forwarded, so queued LISMs
  // ahead of the frame being matched are dropped. One never forwarded at all stalls the loop.
  // An optional frame of another code is dropped as well.
  function automatic void drop_unforwarded_lism(data_queue_t sent);
    data_queue_t q;
    while (init_forward.size() > 0) begin
      q = init_forward[0].payload();
      if (!(init_forward[0].optional && q[0] != sent[0]) && (q[0] != CODE_LISM || payload_difference(q, sent) == "")) return;
      void'(init_forward.pop_front());
    end
  endfunction

  function automatic void init_ser_frame(received_frame f);
    string difference;
    data_queue_t p;
    data_queue_t q;
    logic [63:0] name;
    int source;
    received_frame head;
    p = f.payload();
    if (p[0] == CODE_LISM) begin
      name = {p[1], p[2]};
      if (name == dut_name) begin
        init_own_lism++;
        own_mark(f);
        if (init_first_lism_word < 0) init_first_lism_word = pcs_word_count;
        if (init_lower_seen && slot_count > init_lower_slot + 600)
          fail("DUT kept sending its own LISM after a lower port name came by");
        if (init_master && slot_count > init_master_slot + 600)
          fail("DUT kept sending its own LISM as loop master");
        return;
      end
      if (name > dut_name) begin
        fail("DUT forwarded a LISM with a higher port name");
        return;
      end
      drop_unforwarded_lism(p);
      if (init_forward.size() == 0) begin
        fail("DUT forwarded a LISM it had not received");
        return;
      end
      head = init_forward.pop_front();
      q = head.payload();
      difference = payload_difference(q, p);
      if (difference != "") fail({"forwarded LISM: ", difference});
      if (init_mark_of(f) != init_mark_of(head))
        fail($sformatf("forwarded LISM: mark %02h, received with %02h", init_mark_of(f), init_mark_of(head)));
      return;
    end
    if (init_master) begin
      own_mark(f);
      if (p[0] == CODE_LIFA && init_lifa_word < 0) init_lifa_word = pcs_word_count;
      source = -1;
      case (p[0])
        CODE_LIFA: q = '{CODE_LIFA, 32'h0, 32'h0, 32'h0, 32'h0};
        CODE_LIPA: source = 2;
        CODE_LIHA: source = 3;
        CODE_LISA: source = 4;
        CODE_LIRP: begin
          q.push_back(CODE_LIRP);
          q.push_back(32'h00FF_FFFF);
          for (int i = 1; i < 32; i++) q.push_back(32'hFFFF_FFFF);
        end
        CODE_LILP: source = 6;
        default: ;
      endcase
      if (source > 0) begin
        if (init_returned[source] == null) begin
          fail($sformatf("DUT as master sent %s before the previous frame returned", init_name(p[0])));
          return;
        end
        q = init_returned[source].payload();
        q[0] = p[0];
      end
    end else begin
      drop_unforwarded_lism(p);
      if (init_forward.size() == 0) begin
        fail($sformatf("DUT sent %s that it had not received", init_name(p[0])));
        return;
      end
      head = init_forward.pop_front();
      q = head.payload();
      if (q[0] != p[0]) begin
        fail($sformatf("DUT forwarded %s where %s was due", init_name(p[0]), init_name(q[0])));
        return;
      end
      if (init_mark_of(f) != init_mark_of(head))
        fail($sformatf("forwarded %s: mark %02h, received with %02h", init_name(p[0]), init_mark_of(f), init_mark_of(head)));
    end
    q = dut_rules.update(q);
    difference = payload_difference(q, p);
    if (difference != "") fail($sformatf("%s from the DUT: %s", init_name(p[0]), difference));
    if (p[0] == CODE_LILP) init_lilp_sent = 1;
  endfunction

  // words sent before the DUT's first LIP were still on their way when initialization began
  function automatic void init_ser_word(word_t w, kind_t kind);
    if (!init_lip_seen) begin
      init_lip_seen = kind == KIND_LIP;
      if (init_lip_seen) circuit_tail = 0;
      else begin
        init_lip_wait++;
        if (init_lip_wait == 100) fail($sformatf("DUT sent no LIP in 100 words after initialization started (%s)", init_why));
      end
      return;
    end
    case (kind)
      KIND_CLS: begin
        if (init_master) begin
          if (init_returned[7] != null) init_cls_sent = 1;
          else fail("DUT as master sent CLS before LILP returned");
        end else if (init_lilp_sent) begin
          init_done();
        end else begin
          fail("DUT sent CLS during initialization");
        end
      end
      KIND_LIP: begin
        if (init_lilp_sent || init_returned[2] != null) fail("DUT went back to LIP late in initialization");
        else if (init_own_lism > 0) begin
          init_lower_seen = 0;
          init_forward.delete();
          init_own_lism = 0;
          if (init_mark_known) init_mark_before = init_mark;
          init_mark_known = 0;
        end
      end
      KIND_IDLE: ;
      KIND_ARB: begin
        if (w[7:0] != 8'hF0) fail($sformatf("DUT sent %s during initialization", word_name(w)));
        init_arb_f0_sent++;
      end
      default: fail($sformatf("DUT sent %s during initialization", word_name(w)));
    endcase
  endfunction

  // ------------------------------------------------------------------------------------------
  // circuit tracking

  function automatic void open_circuit(bit opener, logic [7:0] partner);
    rc_stop();
    circuit_opened_ns = $realtime;
    dut_phase = PHASE_CIRCUIT;
    circuit_opener = opener;
    circuit_partner = partner;
    circuit_alpa = dut_alpa;
    circuit_partner_known = opener || partner != dut_alpa;
    dut_cls_sent = 0;
    partner_cls_seen = 0;
    tx_credit_shadow = 0;
    promised_shadow = 0;
    credit_since = -1.0;
    owed_since = -1.0;
    owed_idles = 0;
    held_idles = 0;
    ser_gap = 6;
    log_dut_open(opener, partner);
    if (opener) begin
      circuits_opened++;
      if (tx_expected_frames.size() == 0) fail("DUT opened a circuit with no command to send");
      else begin
        if (tx_expected_frames[0].header.d_id[7:0] != partner)
          fail($sformatf("DUT opened to %02h, head command is for %02h", partner, tx_expected_frames[0].header.d_id[7:0]));
        if (tx_expected_frames[0].words() > 0 && tx_expected_frames[0].payload_done_cycle < 0)
          fail("DUT opened before the head command's payload was complete");
      end
    end else begin
      circuits_accepted++;
    end
    credit_changed();
  endfunction

  function automatic void close_circuit();
    dut_phase = PHASE_MONITOR;
    tx_credit_shadow = 0;
    promised_shadow = 0;
    owed_since = -1.0;
    credit_since = -1.0;
    rc_start();
  endfunction

  // ------------------------------------------------------------------------------------------
  // words entering the DUT on pcs

  function automatic void pcs_frame_judge();
    header_t h;
    bit good;
    string why;
    rx_expect e;
    h = pcs_frame.header();
    why = "";
    if (pcs_frame_forced) why = "receive words lost";
    else if (!pcs_frame.closed) why = "no EOF";
    else if (pcs_frame.violation) why = "code violation";
    else if (pcs_frame.ordered_set) why = "ordered set inside";
    else if (!pcs_frame.length_good()) why = $sformatf("%0d data words", pcs_frame.data.size());
    else if (!pcs_frame.crc_good()) why = "CRC";
    else if (!pcs_frame_credit) why = "no credit";
    else if (h.d_id[7:0] != dut_alpa) why = "D_ID";
    pcs_frame_forced = 0;
    good = why == "";
    if (good) begin
      e = new();
      e.header = h;
      e.payload = pcs_frame.payload();
      e.status = tables.receive(h, e.payload.size());
      e.eof_time = $realtime;
      expected_notices.push_back(e);
      expect_rx_frames++;
      if (e.status[0]) irq_event(IRQ_UNKNOWN_EXCHANGE);
    end else begin
      expect_bad_frames++;
      irq_event(IRQ_BAD_FRAME);
      free_bad_early();
      if (pcs_frame_credit) begin
        occupied_late--;
        credit_changed();
      end
      note($sformatf("bad frame expected (%s)", why));
    end
  endfunction

  function automatic void pcs_frame_end();
    pcs_in_frame = 0;
    if (pcs_frame_phase == PHASE_INIT) init_pcs_frame(pcs_frame);
    else if (pcs_frame_circuit) pcs_frame_judge();
  endfunction

  // word trace for debugging, +trace_from_ns and +trace_to_ns
  real trace_from_ns = -1.0;
  real trace_to_ns = -1.0;

  function automatic void trace(string side, word_t w);
    if ($realtime >= trace_from_ns && $realtime <= trace_to_ns)
      $display("%0.1f ns %s %s%s", $realtime, side, word_name(w), side == "ser" ? $sformatf("  rc %0d %s %0d", rc_words.size(), dut_phase.name(), ser_in_frame) : "");
  endfunction

  // A LIP within 16 of the low count may start a restart, since the counts move at ser and at pcs
  // some words away from where the DUT counts, and one LIP is enough because the elasticity
  // buffer can insert the second. Sixteen LIPs in one run that find the high count at 0, once the
  // first run has surely ended, make a restart certain. It must show on ser within 128 words,
  // which covers an init frame being sent.
  function automatic void init_restart_track(kind_t kind);
    bit foreign;
    bit armed;
    bit armed_maybe;
    int since;
    if (kind == KIND_LIP && !pcs_lip_run) begin
      pcs_run_mark = ser_lips;
      pcs_runs++;
      init_foreign_lips_run = 0;
    end
    if (kind != KIND_VIOLATION) pcs_lip_run = kind == KIND_LIP;
    armed = init_restart_armed || (init_lip_over && ser_quiet >= LIP_RETURN_WORDS + 32);
    armed_maybe = init_restart_maybe || (init_lip_over && ser_quiet >= LIP_RETURN_WORDS - 32);
    foreign = kind == KIND_LIP && lip_credit_high == 0 && armed;
    if (kind == KIND_LIP && lip_credit_low > 0 && !(init_by_lip && !init_restart_maybe)) lip_credit_low--;
    if (kind == KIND_LIP && lip_credit_high > 0 && init_restart_maybe) lip_credit_high--;
    if (init_restart_due >= 0 && pcs_word_count > init_restart_due) begin
      fail("DUT did not start initialization again on a LIP from another port");
      init_restart_due = -1;
    end
    if (!dut_enabled || dut_phase != PHASE_INIT) return;
    if (kind == KIND_LIP) begin
      if (armed_maybe && lip_credit_low <= 16) init_restart_maybe_lip = 1;
      if (init_lip_over && foreign) begin
        init_foreign_lips++;
        init_foreign_lips_run++;
        if (init_foreign_lips_run == 16 && init_restart_due < 0) init_restart_due = pcs_word_count + 128;
      end
      init_lip_heard_maybe = 1;
      if (init_lip_seen) init_lip_heard = 1;
      init_fill_run = 0;
      return;
    end
    if (kind == KIND_VIOLATION) return;

    // Set both counts to the LIPs sent since the first run began.
    if (init_lip_heard_maybe && !init_restart_maybe) begin
      init_restart_maybe = 1;
      since = ser_lips - (pcs_run_mark > init_start_mark ? pcs_run_mark : init_start_mark);
      lip_credit_low = since > 16 ? since - 16 : 0;
      lip_credit_high = since + 16;
    end
    if (init_lip_heard) begin
      init_fill_run = kind inside {KIND_IDLE, KIND_ARB} ? init_fill_run + 1 : 4;
      if (init_fill_run >= 4) init_restart_armed = 1;
    end
  endfunction

  function automatic void pcs_analyze(word_t w);
    kind_t kind;
    trace("pcs", w);
    kind = word_kind(w);
    pcs_word_count++;
    if (rc_active) rc_push(w, kind);
    init_restart_track(kind);
    // A LIP ends a frame at once, and still counts as a LIP.
    if (pcs_in_frame && kind == KIND_LIP) begin
      pcs_frame.ordered_set = 1;
      if (pcs_frame_circuit) free_bad_early();
      pcs_frame_end();
    end
    if (kind == KIND_SOF) begin
      if (pcs_in_frame) begin
        pcs_frame.ordered_set = 1;
        pcs_frame_end();
      end
      if (dut_phase == PHASE_INIT && pcs_gap == 2 && pcs_frame != null) begin
        data_queue_t p;
        p = pcs_frame.payload();
        if (p.size() > 0 && p[0][31:19] == 13'h0220 && p[0][18:16] != 3'd0) begin
          init_close_codes[p[0][18:16]] = 1'b1;
          init_close_count++;
        end
      end
      pcs_gap = -1;
      pcs_frame = new();
      pcs_frame.sof = w;
      pcs_frame.start_time = $realtime;
      pcs_in_frame = 1;
      pcs_frame_phase = dut_phase;
      pcs_frame_start = init_starts;
      pcs_frame_circuit = dut_phase == PHASE_CIRCUIT && !partner_cls_seen;
      pcs_frame_credit = 0;
      pcs_frame_freed = 0;
      if (pcs_frame_circuit) begin
        if (promised_shadow > 0) begin
          promised_shadow--;
          occupied_shadow++;
          occupied_late++;
          pcs_frame_credit = 1;
          credit_changed();
        end
        if (figures_on) begin
          if (rx_first_sof_word < 0) rx_first_sof_word = pcs_word_count;
          rx_last_sof_word = pcs_word_count;
          rx_sof_count++;
        end
      end
      return;
    end
    if (pcs_in_frame) begin
      if (kind == KIND_DATA) begin
        pcs_frame.data.push_back(w[31:0]);
        if (pcs_frame_circuit && pcs_frame.data.size() == 1 && w[7:0] != dut_alpa) free_bad_early();
        if (pcs_frame_circuit && pcs_frame.data.size() == 520) free_bad_early();
      end else if (kind == KIND_EOF) begin
        pcs_frame.eof = w;
        pcs_frame.closed = 1;
        pcs_frame_end();
        pcs_gap = 0;
      end else begin
        if (kind == KIND_VIOLATION) pcs_frame.violation = 1;
        else pcs_frame.ordered_set = 1;
        if (pcs_frame_circuit) free_bad_early();
      end
      return;
    end
    if (pcs_gap >= 0) pcs_gap++;
    if (kind == KIND_OTHER || kind == KIND_VIOLATION) expect_unknown++;
    case (kind)
      KIND_LIP: if (dut_enabled && dut_phase != PHASE_INIT) begin
        irq_event(IRQ_LIP);
        start_dut_init("LIP received");
        init_lip_heard = 1;
        init_lip_heard_maybe = 1;
        init_starting_run = pcs_runs;
      end
      KIND_OPN: if (dut_phase == PHASE_MONITOR && dut_participating && w[15:8] == dut_alpa) open_circuit(0, w[7:0]);
      KIND_CLS: begin
        if (dut_phase == PHASE_MONITOR || dut_phase == PHASE_OFF) cls_to_repeat++;
        if (dut_phase == PHASE_CIRCUIT) begin
          if (circuit_opener) access_window = 0;
          partner_cls_seen = 1;
          if (dut_cls_sent) begin
            partner_cls_after_dut = 1;
            close_circuit();
          end
        end
        if (dut_phase == PHASE_INIT && init_master && init_cls_sent) init_done();
      end
      KIND_R_RDY: if (dut_phase == PHASE_CIRCUIT && !partner_cls_seen) begin
        if (tx_credit_shadow == 0) credit_since = $realtime;
        tx_credit_shadow++;
      end
      KIND_IDLE: if (dut_phase != PHASE_CIRCUIT || partner_cls_seen) access_window = 1;
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------------------------------
  // words leaving the DUT on ser

  function automatic void ser_frame_check(received_frame f);
    tx_command c;
    header_t h;
    header_t expected;
    data_queue_t payload;
    string difference;
    h = f.header();
    if (!f.closed || f.violation || f.ordered_set || !f.crc_good()) begin
      fail($sformatf("DUT sent a broken frame (CRC good %0d, %0d words)", f.crc_good(), f.data.size()));
      return;
    end
    if (tx_expected_frames.size() == 0) begin
      fail({"DUT sent a frame with no command: ", header_text(h)});
      return;
    end
    c = tx_expected_frames.pop_front();
    expected = c.header;
    expected.s_id[7:0] = circuit_alpa;
    if (c.two_outcomes) begin
      header_t other;
      other = c.header_other;
      other.s_id[7:0] = circuit_alpa;
      if (h == other) begin
        c.outcome = 1;
        expected = other;
      end else begin
        c.outcome = 0;
      end
    end
    if (h != expected) fail($sformatf("frame header\n    sent     %s\n    expected %s", header_text(h), header_text(expected)));
    payload = f.payload();
    difference = payload_difference(c.payload, payload);
    if (difference != "") fail({"frame payload: ", difference});
    if (f.sof != (expected.seq_cnt == 16'h0 ? W_SOFI3 : W_SOFN3)) fail($sformatf("frame starts with %s", word_name(f.sof)));
    if (f.eof != (expected.f_ctl[19] ? W_EOFT : W_EOFN)) fail($sformatf("frame ends with %s", word_name(f.eof)));
    if (circuit_partner_known && h.d_id[7:0] != circuit_partner)
      fail($sformatf("frame for %02h sent in a circuit with %02h", h.d_id[7:0], circuit_partner));
    c.frame_index = tx_frames_sent;
    tx_frames_sent++;
    expect_tx_frames++;
  endfunction

  // every init frame the DUT sends is whole, whatever happens while it is sent
  function automatic void ser_init_frame_end(received_frame f);
    string reason;
    header_t h;
    init_frames_sent++;
    if (!init_frame_good(f, reason)) begin
      h = f.header();
      if (f.data.size() >= 6 && h.r_ctl != 8'h22)
        fail($sformatf("DUT sent a frame that is not an init frame during initialization (%s)", header_text(h)));
      else fail($sformatf("DUT sent a bad init frame (%s)", reason));
      return;
    end
    if (dut_phase == PHASE_INIT && init_lip_seen) init_ser_frame(f);
  endfunction

  function automatic void sof_sent();
    if (dut_cls_sent) fail("DUT sent a frame after its CLS");
    if (!circuit_partner_known) fail("DUT sent a frame to an unknown partner (replicate OPN)");
    tx_credit_shadow--;
    if (tx_credit_shadow <= 0) credit_since = -1.0;
    if (ser_gap < 6) fail($sformatf("only %0d ordered sets between two sent frames", ser_gap));
    if (ser_gap < ser_gap_min) ser_gap_min = ser_gap;
    if (figures_on) begin
      if (tx_first_sof_slot < 0) tx_first_sof_slot = slot_count;
      tx_last_sof_slot = slot_count;
      tx_sof_count++;
    end
  endfunction

  // IDLEs sent while an R_RDY is owed, or while a ready frame has credit, both settled for 64 cycles
  function automatic void ser_fill_checks();
    tx_command head;
    if (dut_phase != PHASE_CIRCUIT || dut_cls_sent) return;
    if (owed() > 0 && owed_since >= 0 && $realtime - owed_since > 64 * core_period) owed_idles++;
    else owed_idles = 0;
    if (owed_idles == 8) fail($sformatf("DUT sends IDLE while it owes %0d R_RDY", owed()));
    if (tx_expected_frames.size() == 0 || !circuit_partner_known) begin
      held_idles = 0;
      return;
    end
    head = tx_expected_frames[0];
    if (head.header.d_id[7:0] == circuit_partner && command_ready(head) && tx_credit_shadow > 0 && credit_since >= 0
        && $realtime - credit_since > 64 * core_period && ser_gap >= 6) held_idles++;
    else held_idles = 0;
    if (held_idles == 8) fail("DUT holds a ready frame although it has credit");
  endfunction

  function automatic void ser_analyze(word_t w);
    kind_t kind;
    trace("ser", w);
    kind = word_kind(w);
    if (rc_active) rc_match(w, kind);
    if (kind == KIND_LIP && word_kind(rc_last_out) != KIND_LIP) ser_lip_runs++;
    rc_last_out = w;
    if (kind == KIND_LIP) begin
      if (lip_credit_low < LIP_COUNT_MAX) lip_credit_low++;
      if (lip_credit_high < LIP_COUNT_MAX + 16) lip_credit_high++;
      ser_lips++;
      ser_quiet = 0;
    end else if (ser_quiet < 1 << 20) begin
      ser_quiet++;
    end

    // Empty the counts after the wait, the low count some words early.
    if (ser_quiet == LIP_RETURN_WORDS - 32) lip_credit_low = 0;
    if (ser_quiet == LIP_RETURN_WORDS + 32) lip_credit_high = 0;

    // Take LIPs after a LIP phase that ended before the CONTROL write was acknowledged, within one
    // init frame, as the write's LIP phase. Bit 2 may then be set, since a LIP can have started
    // the same LIP phase.
    if (dut_phase == PHASE_INIT && kind == KIND_LIP && init_lip_over && init_write_open && own_init_sofs - init_lip_over_sofs <= 1
        && (init_write_done < 0 || init_lip_over_time <= init_write_done + 8 * core_period)) begin
      init_write_open = 0;
      init_lip_over = 0;
      irq_may[IRQ_LIP] = 1'b1;
      note("CONTROL write took effect after the LIP phase that was running");
    end

    // Take a LIP after the LIP phase as a restart, and fail one that no received LIP allowed. A pcs
    // run that is still arriving with two LIPs that had to find the count at 0 is taken as the
    // starting run of the restart.
    if (dut_phase == PHASE_INIT && kind == KIND_LIP && init_lip_over && !disable_write_open) begin
      bit stray_run;
      stray_run = pcs_lip_run && init_foreign_lips_run >= 2;
      if (!init_restart_maybe_lip) fail("DUT started initialization again on a LIP that its count takes as its own");
      irq_event(IRQ_LIP);
      start_dut_init("LIP restarts it");
      init_lip_seen = 1;
      init_lip_heard = 1;
      init_lip_heard_maybe = 1;
      circuit_tail = 0;
      if (stray_run) init_starting_run = pcs_runs;
    end

    // The DUT sees pcs words after the bench does, so a LIP phase that ends while the bench still
    // sees the starting run on pcs ended before the DUT could have seen the end of that run.
    if (dut_phase == PHASE_INIT && init_lip_seen && kind != KIND_LIP && !init_lip_over) begin
      init_lip_over = 1;
      init_lip_over_time = $realtime;
      init_lip_over_sofs = own_init_sofs;
      if (init_starting_run >= 0 && pcs_lip_run && pcs_runs == init_starting_run)
        fail("DUT ended its LIP phase while the run that started the initialization was still arriving");
    end
    if (kind == KIND_LIP && ser_in_frame) begin
      if (ser_frame_own) fail($sformatf("DUT cut a%s frame it sent with LIP", ser_frame_phase == PHASE_INIT ? "n init" : ""));
      ser_in_frame = 0;
    end
    if (kind == KIND_SOF) begin
      if (ser_in_frame && ser_frame_own) fail("DUT started a frame inside one it was sending");
      ser_frame = new();
      ser_frame.sof = w;
      ser_frame.start_time = $realtime;
      ser_in_frame = 1;
      ser_frame_phase = dut_phase;
      // Frames that the DUT sends in initialization are its own once its LIP phase has begun, and
      // after a restart the one it finishes first.
      ser_frame_own = dut_phase == PHASE_CIRCUIT || (dut_phase == PHASE_INIT && (init_lip_seen || init_from == PHASE_INIT));
      if (dut_phase == PHASE_INIT && !init_lip_seen && circuit_tail) begin
        circuit_tail = 0;
        circuit_tail_frames++;
        ser_frame_phase = PHASE_CIRCUIT;
        ser_frame_own = 1;
        note("committed frame leaves ahead of the LIP phase");
      end
      if (ser_frame_phase == PHASE_CIRCUIT) sof_sent();
      if (ser_frame_own && ser_frame_phase == PHASE_INIT) own_init_sofs++;
      return;
    end
    if (ser_in_frame) begin
      if (kind == KIND_DATA) begin
        ser_frame.data.push_back(w[31:0]);
        if (ser_frame.data.size() == 7 && ser_frame_own && ser_frame_phase == PHASE_INIT && w[31:24] == 8'h11)
          init_sent_time[w[18:16]] = ser_frame.start_time;
      end
      else if (kind == KIND_EOF) begin
        ser_frame.eof = w;
        ser_frame.closed = 1;
        ser_in_frame = 0;
        ser_gap = 0;
        if (ser_frame_phase == PHASE_CIRCUIT) ser_frame_check(ser_frame);
        else if (ser_frame_own) ser_init_frame_end(ser_frame);
      end else if (kind == KIND_VIOLATION) ser_frame.violation = 1;
      else ser_frame.ordered_set = 1;
      return;
    end
    // Repeating never starts inside a received frame, so no frame is sent without its SOF.
    if (outside_check && (kind == KIND_DATA || kind == KIND_EOF)) fail($sformatf("DUT sent %s outside a frame", word_name(w)));
    ser_gap++;
    if (dut_phase == PHASE_INIT) begin
      init_ser_word(w, kind);
      return;
    end
    case (kind)
      KIND_OPN: begin
        if (dut_participating && w[15:8] == dut_alpa && w[7:0] == dut_alpa)
          fail($sformatf("DUT sent %s, an OPN to its own AL_PA", word_name(w)));
        if (dut_participating && w[7:0] == dut_alpa) begin
          if (dut_phase == PHASE_MONITOR) open_circuit(1, w[15:8]);
          else fail("DUT sent OPN while in a circuit");
        end
        if (dut_participating && w[15:8] == dut_alpa && w[7:0] != dut_alpa) fail("DUT repeated an OPN addressed to it");
      end
      KIND_CLS: if (dut_phase == PHASE_CIRCUIT) begin
        if (circuit_opener && !partner_cls_seen && tx_expected_frames.size() > 0) begin
          if (tx_expected_frames[0].header.d_id[7:0] == circuit_partner && command_ready(tx_expected_frames[0]))
            fail("DUT closed the circuit with a ready command for its partner");
        end
        if (!circuit_opener && !partner_cls_seen) fail("DUT sent CLS first in a circuit it did not open");
        dut_cls_sent = 1;
        owed_since = -1.0;
        if (partner_cls_seen) close_circuit();
      end else if (dut_phase == PHASE_MONITOR || dut_phase == PHASE_OFF) begin
        // Outside its own circuits the DUT only repeats CLS.
        cls_to_repeat--;
        if (cls_to_repeat < 0) begin
          fail("DUT sent a CLS outside a circuit that it had not received");
          cls_to_repeat = 0;
        end
      end
      KIND_R_RDY: if (dut_phase == PHASE_CIRCUIT) begin
        owed_idles = 0;
        if (dut_cls_sent) fail("DUT sent R_RDY after its CLS");
        promised_shadow++;
        credit_changed();
      end
      KIND_ARB: if (dut_participating && w[7:0] == dut_alpa) begin
        dut_arb_seen = 1;
        // Words already in the elasticity buffer and the repeat path when an OPN arrives on pcs
        // may still leave as ARB(own), for as many slots as the path can hold words.
        if (dut_phase != PHASE_MONITOR && !(!circuit_opener && $realtime - circuit_opened_ns < LEVEL_LIMIT * 1.5 * core_period))
          fail("DUT sent ARB(own) in a circuit");
        else if (dut_fairness && !access_window) fail("DUT arbitrated before an IDLE came by since its last circuit (fairness)");
        if (tx_expected_frames.size() == 0) fail("DUT arbitrates with no command to send");
        else if (tx_expected_frames[0].words() > 0 && tx_expected_frames[0].payload_done_cycle < 0)
          fail("DUT arbitrates before the head command's payload is complete");
      end
      KIND_IDLE: ser_fill_checks();
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------------------------------
  // loop model between ser and pcs

  function automatic word_t model_input();
    word_t w;
    kind_t kind;
    if (line_in.size() > 10 && !line_in_frame && is_fill(line_in[0])) void'(line_in.pop_front());
    if (line_in.size() == 0 && line_in_frame && core_rst_n === 1'b1 && !loop_quiet) fail("loop model ran dry inside a frame from the DUT");
    // Inside a run of LIPs the queue sends the LIP again rather than an IDLE, which would end the run.
    if (line_in.size() == 0 || (!line_in_frame && line_in.size() < 4))
      return !line_in_frame && word_kind(line_last) == KIND_LIP ? line_last : W_IDLE;
    w = line_in.pop_front();
    line_last = w;
    kind = word_kind(w);
    if (kind == KIND_SOF) line_in_frame = 1;
    if (kind == KIND_EOF) line_in_frame = 0;
    if (kind == KIND_MRK || kind == KIND_OTHER) return W_IDLE;
    return w;
  endfunction

  function automatic word_t loop_next();
    word_t w;
    kind_t kind;
    w = model_input();

    // A stalled port takes every word from the DUT, so the ports behind it hold still. It sends
    // its queued words and then IDLE until it is released.
    if (stall_hold && !loop_out_frame) return stall_words.size() > 0 ? stall_words.pop_front() : W_IDLE;

    foreach (ports[i]) w = ports[i].step(w);
    if (pcs_inject.size() > 0 && is_fill(w) && !loop_out_frame) w = pcs_inject.pop_front();
    kind = word_kind(w);
    if (kind == KIND_SOF) loop_out_frame = 1;
    if (kind == KIND_EOF) loop_out_frame = 0;
    return w;
  endfunction

  always @(posedge pcs_clk) begin : pcs_side
    word_t sampled;
    word_t next_word;
    sampled = pcs_sync === 1'b1 ? {pcs_k, pcs_data} : W_SYNC_LOST;
    if (!random_inputs && pcs_rst_n === 1'b1 && core_rst_n === 1'b1) pcs_analyze(sampled);
    next_word = loop_next();
    if (next_word == W_SYNC_LOST) begin
      drive_pcs_data <= W_IDLE[31:0];
      drive_pcs_k <= 4'b1000;
      drive_pcs_sync <= 1'b0;
    end else begin
      drive_pcs_data <= next_word[31:0];
      drive_pcs_k <= next_word[35:32];
      drive_pcs_sync <= 1'b1;
    end
    if (random_inputs) noise_pcs <= {$urandom, $urandom};
  end

  // ------------------------------------------------------------------------------------------
  // core clock side: SerDes, hosts and reset checks

  task automatic tx_host_step();
    tx_command c;
    bit busy;
    bit beat_last;
    int beat;

    // commands
    busy = drive_txp_cmd_valid;
    if (busy && txp_cmd_ready === 1'b1) begin
      c = tx_queue.pop_front();
      command_accepted(c);
      busy = 0;
    end
    if (!busy) begin
      if (tx_queue.size() > 0 && !tx_hold && core_rst_n === 1'b1) begin
        c = tx_queue[0];
        drive_txp_cmd_valid <= 1'b1;
        drive_txp_cmd_exchange <= 7'(c.exchange);
        drive_txp_cmd_r_ctl <= c.r_ctl;
        drive_txp_cmd_type <= c.frame_type;
        drive_txp_cmd_f_ctl <= c.f_ctl;
        drive_txp_cmd_words <= 10'(c.words());
      end else begin
        drive_txp_cmd_valid <= 1'b0;
      end
    end

    // payload beats
    busy = drive_txp_data_valid;
    if (busy && txp_data_ready !== 1'b1) tx_stalled = 1;
    if (busy && txp_data_ready === 1'b1) begin
      c = tx_data_queue[0];
      c.beats_done++;
      if (c.beats_done == c.beats()) begin
        c.payload_done_cycle = core_cycle;
        void'(tx_data_queue.pop_front());
      end
      busy = 0;
      if (tx_host_mode == 1 && tx_stalled) tx_pause_until = core_cycle + HOST_RESTART_CYCLES - 1;
      else if (tx_host_mode == 0 && $urandom_range(7, 0) == 0) tx_pause_until = core_cycle + $urandom_range(HOST_RESTART_CYCLES, 1);
      tx_stalled = 0;
    end
    while (tx_data_queue.size() > 0 && tx_data_queue[0].beats() == 0) begin
      void'(tx_data_queue.pop_front());
    end
    if (!busy) begin
      if (tx_data_queue.size() > 0 && core_cycle >= tx_pause_until && core_rst_n === 1'b1) begin
        c = tx_data_queue[0];
        beat = c.beats_done;
        beat_last = beat == c.beats() - 1;
        drive_txp_data_valid <= 1'b1;
        drive_txp_data[31:0] <= c.payload[2 * beat];
        drive_txp_data[63:32] <= 2 * beat + 1 < c.words() ? c.payload[2 * beat + 1] : random_word();
        drive_txp_data_last <= beat_last;
      end else begin
        drive_txp_data_valid <= 1'b0;
      end
    end

    // completions
    if (txp_done_valid === 1'b1 && drive_txp_done_ready) begin
      if (tx_expected_done.size() == 0) fail($sformatf("completion for exchange %0d with no command", txp_done_exchange));
      else begin
        c = tx_expected_done.pop_front();
        if (txp_done_exchange != 7'(c.exchange) || txp_done_status != (c.sent ? 2'd0 : 2'd1))
          fail($sformatf("completion exchange %0d status %0d, expected exchange %0d status %0d",
                         txp_done_exchange, txp_done_status, c.exchange, c.sent ? 0 : 1));
        if (c.sent && (c.frame_index < 0 || c.frame_index >= tx_frames_sent))
          fail($sformatf("completion for exchange %0d before its frame's EOF left on ser (%0d frames sent, %0d ser words in its frame so far)",
                         c.exchange, tx_frames_sent, ser_in_frame ? ser_frame.data.size() : -1));
      end
      tx_done_count++;
    end
    drive_txp_done_ready <= core_rst_n === 1'b1 && (tx_host_mode == 1 || $urandom_range(3, 0) != 0);
  endtask

  function automatic void command_accepted(tx_command c);
    header_t h;
    c.accepted_cycle = core_cycle;
    c.entry_low_before = tables.exchange_low[c.exchange];
    c.entry_high_before = tables.exchange_high[c.exchange];
    c.destination = tables.login_alpa(tables.destination(c.exchange));
    c.sent = tables.transmit(c.exchange, c.r_ctl, c.frame_type, c.f_ctl, c.words(), dut_domain, dut_alpa, dut_participating, h);
    c.header = h;
    if (c.words() > 0) tx_data_queue.push_back(c);
    if (c.sent) tx_expected_frames.push_back(c);
    tx_expected_done.push_back(c);
  endfunction

  task automatic rx_host_step();
    rx_request r;
    bit busy;
    int beat;
    logic [63:0] expected;

    // notices
    if (rxp_notice_valid === 1'b1 && drive_rxp_notice_ready) notice_received();
    drive_rxp_notice_ready <= core_rst_n === 1'b1 && !notice_hold && (rx_host_mode == 1 || $urandom_range(3, 0) != 0);

    // read requests
    busy = drive_rxp_req_valid;
    if (busy && rxp_req_ready === 1'b1) begin
      r = rx_plan.pop_front();
      if (r.release_buffer && rx_release_budget > 0) rx_release_budget--;
      r.accepted_cycle = core_cycle;
      r.measure = rx_outstanding.size() == 0 && drive_rxp_data_ready;
      rx_outstanding.push_back(r);
      busy = 0;
    end
    if (!busy) begin
      r = null;
      if (rx_plan.size() > 0 && core_rst_n === 1'b1) r = rx_plan[0];
      if (r != null && rx_release_budget == 0 && r.release_buffer) r = null;
      if (r != null) begin
        drive_rxp_req_valid <= 1'b1;
        drive_rxp_req_buffer <= 2'(r.buffer);
        drive_rxp_req_offset <= 8'(r.offset);
        drive_rxp_req_beats <= 9'(r.beats);
        drive_rxp_req_release <= r.release_buffer;
      end else begin
        drive_rxp_req_valid <= 1'b0;
      end
    end

    // read data
    if (rxp_data_valid === 1'b1 && drive_rxp_data_ready) begin
      if (rx_outstanding.size() == 0) fail("read data with no request");
      else begin
        r = rx_outstanding[0];
        beat = r.offset + r.beats_received;
        if (r.beats_received == 0 && r.measure) begin
          int latency;
          latency = int'(core_cycle - r.accepted_cycle - 1);
          r.latency = latency;
          if (latency > read_latency_max) read_latency_max = latency;
          read_latency_samples++;
          if (latency > READ_LATENCY_LIMIT)
            fail($sformatf("receive read of buffer %0d beat %0d took %0d cycles to its first beat", r.buffer, r.offset, latency));
        end
        if (!r.stale) begin
          expected[31:0] = 2 * beat < r.payload.size() ? r.payload[2 * beat] : rxp_data[31:0];
          expected[63:32] = 2 * beat + 1 < r.payload.size() ? r.payload[2 * beat + 1] : rxp_data[63:32];
          if (rxp_data !== expected)
            fail($sformatf("buffer %0d beat %0d read %016h, expected %016h", r.buffer, beat, rxp_data, expected));
        end
        r.beats_received++;
        if (rxp_data_last !== (r.beats_received == r.beats)) fail($sformatf("rxp_data_last wrong on beat %0d of %0d", r.beats_received, r.beats));
        if (r.beats_received == r.beats) begin
          void'(rx_outstanding.pop_front());
          if (r.release_buffer && !r.stale) begin
            buffer_held[r.buffer] = 0;
            occupied_shadow--;
            occupied_late--;
            credit_changed();
          end
        end
      end
    end
    if (rx_outstanding.size() > 0 && rx_outstanding[0].beats_received == 0 && !drive_rxp_data_ready) rx_outstanding[0].measure = 0;
    drive_rxp_data_ready <= core_rst_n === 1'b1 && (rx_host_mode == 1 || $urandom_range(4, 0) != 0);
  endtask

  function automatic void plan_reads(int buffer, data_queue_t payload);
    rx_request r;
    int beats;
    int first;
    int part;
    beats = (payload.size() + 1) / 2;
    if (beats == 0) begin
      r = new();
      r.buffer = buffer;
      r.offset = 0;
      r.beats = 1;
      r.release_buffer = 1;
      r.payload = payload;
      rx_plan.push_back(r);
      return;
    end
    first = 0;
    if (rx_split > 0 && beats > 2) begin
      part = $urandom_range(beats - 1, 1);
      r = new();
      r.buffer = buffer;
      r.offset = 0;
      r.beats = part;
      r.payload = payload;
      rx_plan.push_back(r);
      first = part;
    end
    r = new();
    r.buffer = buffer;
    r.offset = first;
    r.beats = beats - first;
    r.release_buffer = 1;
    r.payload = payload;
    rx_plan.push_back(r);
  endfunction

  function automatic void notice_received();
    rx_expect e;
    header_t h;
    int b;
    notices_received++;
    b = rxp_notice_buffer;
    if (expected_notices.size() == 0) begin
      fail($sformatf("notice for exchange %0d with no good frame received", rxp_notice_exchange));
      return;
    end
    e = expected_notices.pop_front();
    h = e.header;
    if (alternative_armed[h.ox_id[6:0]] && h.ox_id[15:7] == 0 && rxp_notice_status == alternative_status[h.ox_id[6:0]]
        && rxp_notice_status != e.status) begin
      alternative_taken[h.ox_id[6:0]] = 1;
      e.status = rxp_notice_status;
    end
    if (rxp_notice_words != 10'(e.payload.size()) || rxp_notice_exchange != h.ox_id[6:0] || rxp_notice_status != e.status
        || rxp_notice_r_ctl != h.r_ctl || rxp_notice_type != h.frame_type || rxp_notice_f_ctl != h.f_ctl
        || rxp_notice_seq_cnt != h.seq_cnt || rxp_notice_parameter != h.param)
      fail($sformatf("notice words %0d exchange %0d status %b r_ctl %02h type %02h f_ctl %06h seq_cnt %04h param %08h, expected %0d %0d %b %02h %02h %06h %04h %08h",
                     rxp_notice_words, rxp_notice_exchange, rxp_notice_status, rxp_notice_r_ctl, rxp_notice_type,
                     rxp_notice_f_ctl, rxp_notice_seq_cnt, rxp_notice_parameter, e.payload.size(), h.ox_id[6:0],
                     e.status, h.r_ctl, h.frame_type, h.f_ctl, h.seq_cnt, h.param));
    if (b >= BUFFERS) begin
      fail($sformatf("notice names buffer %0d", b));
      return;
    end
    if (buffer_held[b]) fail($sformatf("notice names buffer %0d, which still holds an earlier frame", b));
    buffer_held[b] = 1;
    last_notice_buffer = b;
    plan_reads(b, e.payload);
  endfunction

  always @(posedge core_clk) begin : core_side
    word_t w;
    core_cycle++;
    if (random_inputs) noise_core <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    drive_ser_ready <= (core_cycle % 3) != 0 && ser_pause == 0;
    if (ser_pause > 0) ser_pause--;
    if (ser_ready === 1'b1) slot_count++;

    // reset behaviour
    if (core_rst_n !== 1'b1) begin
      core_reset_cycles++;
      ser_valid_seen = 0;
      if (core_reset_cycles > 1 && !random_inputs) begin
        if (ser_valid !== 1'b0) fail("ser_valid high during core reset");
        if (txp_cmd_ready === 1'b1 || txp_data_ready === 1'b1 || rxp_req_ready === 1'b1)
          fail("a payload port is ready during core reset");
        if (rxp_notice_valid === 1'b1 || rxp_data_valid === 1'b1 || txp_done_valid === 1'b1)
          fail("a payload port is valid during core reset");
      end
    end else begin
      if (core_reset_cycles > 0 && !random_inputs) begin
        if (ser_valid === 1'b1) ser_valid_seen = 1;
        else if (ser_valid_seen) fail("ser_valid fell after core reset");
        else if (core_reset_cycles > 0 && !ser_valid_seen && core_cycle % 32 == 0) ;
      end
    end

    // words out of the DUT
    if (!random_inputs && core_rst_n === 1'b1 && ser_valid === 1'b1 && ser_ready === 1'b1) begin
      w = {ser_k, ser_data};
      line_in.push_back(w);
      ser_analyze(w);
    end

    if (!random_inputs) begin
      tx_host_step();
      rx_host_step();
    end
  end

  // ser_valid must rise soon after core reset ends
  always @(posedge core_rst_n) begin : ser_valid_watch
    if (!random_inputs) begin
      repeat (24) @(posedge core_clk);
      if (core_rst_n === 1'b1 && ser_valid !== 1'b1) fail("ser_valid not high 24 cycles after core reset");
      core_reset_cycles = 0;
    end
  end

  // ------------------------------------------------------------------------------------------
  // shadow fill levels, checked every core cycle: BB_Credit both ways and the elasticity buffer

  always @(posedge core_clk) begin : shadow_rules
    if (!random_inputs && core_rst_n === 1'b1) begin
      assert (tx_credit_shadow >= 0)
      else begin
        fail("transmit credit below zero: DUT sent a frame with no R_RDY to spend");
        tx_credit_shadow = 0;
      end
      assert (promised_shadow >= 0 && occupied_shadow >= 0 && occupied_shadow <= BUFFERS)
      else begin
        fail($sformatf("receive credit count out of range: promised %0d, held %0d", promised_shadow, occupied_shadow));
        if (promised_shadow < 0) promised_shadow = 0;
        if (occupied_shadow < 0) occupied_shadow = 0;
      end
      assert (promised_shadow + occupied_shadow <= BUFFERS)
      else begin
        fail($sformatf("R_RDYs beyond free buffers: promised %0d, held %0d", promised_shadow, occupied_shadow));
        promised_shadow = BUFFERS - occupied_shadow;
      end
      // In a run of fill words or LIPs the checker cannot tell a deleted word from a repeated one,
      // so the level is judged only with a word that is never deleted at the front.
      assert (!rc_synced || rc_words.size() <= LEVEL_LIMIT || rc_spare[0])
      else begin
        fail($sformatf("elasticity level %0d: words held beyond the buffer and its pipeline", rc_words.size()));
        rc_stop();
      end
    end
  end

  // ------------------------------------------------------------------------------------------
  // register host

  // one handshake process serves every register request in order
  register_request register_requests [$];

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    register_request r;
    r = new();
    r.write = write;
    r.address = address;
    r.wdata = wdata;
    if (write && address[11:2] == A_CONTROL[11:2] && !wdata[0] && dut_enabled) disable_write_open = 1;
    register_requests.push_back(r);
    while (!r.done) @(posedge reg_clk);
    rdata = r.rdata;
    register_aborted = r.aborted;
  endtask

  initial begin : register_server
    register_request r;
    realtime start;
    realtime limit;
    bit core_reset_seen;
    forever begin
      @(posedge reg_clk);
      if (register_requests.size() == 0 || reg_ack !== 1'b0 || reg_rst_n !== 1'b1 || random_inputs) continue;
      r = register_requests.pop_front();
      drive_reg_write <= r.write;
      drive_reg_addr <= r.address;
      drive_reg_wdata <= r.wdata;
      drive_reg_req <= 1'b1;
      start = $realtime;
      limit = (REGISTER_CORE_CYCLES + 4) * core_period + 4 * reg_period;
      core_reset_seen = 0;
      forever begin
        @(posedge reg_clk);
        if (core_rst_n !== 1'b1) core_reset_seen = 1;
        if (reg_rst_n !== 1'b1) begin
          r.aborted = 1;
          break;
        end
        if (reg_ack === 1'b1) break;
        if ($realtime - start > 20000.0) begin
          fail($sformatf("register %s of %03h never acknowledged", r.write ? "write" : "read", r.address));
          r.aborted = 1;
          break;
        end
      end
      if (!r.aborted) begin
        r.rdata = reg_rdata;
        if (!core_reset_seen && $realtime - start > limit)
          fail($sformatf("register %s of %03h took %.0f ns (limit %.0f ns)", r.write ? "write" : "read", r.address,
                         $realtime - start, limit));
        if (!core_reset_seen && $realtime - start > register_worst_ns) register_worst_ns = $realtime - start;
      end
      drive_reg_req <= 1'b0;
      if (!r.aborted) begin
        do @(posedge reg_clk); while (reg_ack !== 1'b0 && reg_rst_n === 1'b1);
      end
      register_accesses++;
      register_done(r);
      r.done = 1;
    end
  end

  task automatic reg_write_word(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    register_access(1, address, value, ignored);
  endtask

  task automatic reg_read_word(logic [11:0] address, output logic [31:0] value);
    register_access(0, address, 32'h0, value);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    register_request r;
    r = new();
    r.address = address;
    r.expected = expected;
    r.mask = mask;
    r.check = 1;
    r.what = what;
    register_requests.push_back(r);
    while (!r.done) @(posedge reg_clk);
  endtask

  // mirror of what the host wrote, and read checks
  function automatic void register_done(register_request r);
    if (r.write && r.address[11:2] == A_CONTROL[11:2]) disable_write_open = 0;
    if (r.write && !r.aborted) begin
      if (r.address[11:2] == A_CONTROL[11:2]) control_written(r.wdata);
      if (r.address[11:2] == A_PORT_NAME_HIGH[11:2]) dut_name[63:32] = r.wdata;
      if (r.address[11:2] == A_PORT_NAME_LOW[11:2]) dut_name[31:0] = r.wdata;
      if (r.address[11:2] == A_DOMAIN_AREA[11:2]) dut_domain = r.wdata[15:0];
      if (r.address[11:2] == A_ALPA_CONFIG[11:2]) dut_alpa_config = r.wdata[8:0];
    end
    if (r.check && ((r.rdata & r.mask) !== (r.expected & r.mask)))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", r.what, r.address, r.rdata,
                     r.expected, r.mask));
  endfunction

  function automatic void control_written(logic [31:0] value);
    bit was_enabled;
    was_enabled = dut_enabled;
    dut_enabled = value[0];
    dut_fairness = value[2];
    if (!value[0] && was_enabled) begin
      dut_phase = PHASE_OFF;
      dut_participating = 0;
      dut_alpa = 8'hFF;
      rc_start();
    end
  endfunction

  // CONTROL writes that start initialization mark it before the access, so no word is misread
  task automatic write_control(logic [31:0] value);
    if ((value[0] && !dut_enabled) || (value[0] && value[1])) begin
      dut_enabled = 1;
      start_dut_init(value[1] ? "CONTROL.init" : "CONTROL.enable");
    end
    reg_write_word(A_CONTROL, value);
    if (init_write_open) init_write_done = $realtime;
  endtask

  task automatic write_exchange(int e, logic [31:0] low, logic [31:0] high);
    reg_write_word(A_EXCHANGE + 12'(8 * e), low);
    reg_write_word(A_EXCHANGE + 12'(8 * e + 4), high);
    tables.exchange_low[e] = low;
    tables.exchange_high[e] = high;
    tables.exchange_known[e] = 1;
    tables.exchange_touched[e] = 0;
  endtask

  task automatic write_login(int n, logic [31:0] low, logic [31:0] high);
    reg_write_word(A_LOGIN + 12'(8 * n), low);
    reg_write_word(A_LOGIN + 12'(8 * n + 4), high);
    tables.login_low[n] = low;
    tables.login_high[n] = high;
    tables.login_known[n] = 1;
  endtask

  task automatic check_exchange(int e, string what);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_word(A_EXCHANGE + 12'(8 * e), low);
    reg_read_word(A_EXCHANGE + 12'(8 * e + 4), high);
    if (low !== tables.exchange_low[e] || high !== tables.exchange_high[e])
      fail($sformatf("%s: exchange %0d reads %08h %08h, expected %08h %08h", what, e, low, high,
                     tables.exchange_low[e], tables.exchange_high[e]));
  endtask

  task automatic check_login(int n, string what);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_word(A_LOGIN + 12'(8 * n), low);
    reg_read_word(A_LOGIN + 12'(8 * n + 4), high);
    if (low !== tables.login_low[n] || high !== tables.login_high[n])
      fail($sformatf("%s: login %0d reads %08h %08h, expected %08h %08h", what, n, low, high,
                     tables.login_low[n], tables.login_high[n]));
  endtask

  // ------------------------------------------------------------------------------------------
  // waits

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_init(string what);
    realtime deadline;
    deadline = $realtime + 400000.0;
    while (dut_phase == PHASE_INIT && $realtime < deadline) @(posedge core_clk);
    if (dut_phase == PHASE_INIT) fail({what, ": loop initialization did not complete"});
    core_wait(40);
  endtask

  task automatic wait_ports_up(string what);
    realtime deadline;
    bit all_up;
    deadline = $realtime + 400000.0;
    do begin
      @(posedge core_clk);
      all_up = 1;
      foreach (ports[i]) if (ports[i].active && (ports[i].in_init() || !ports[i].loop_up)) all_up = 0;
    end while (!all_up && $realtime < deadline);
    if (!all_up) fail({what, ": model ports did not finish initialization"});
  endtask

  // all commands completed and all received frames read
  task automatic wait_traffic(string what, real limit_us);
    realtime deadline;
    bit busy;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      @(posedge core_clk);
      busy = tx_queue.size() > 0 || tx_expected_done.size() > 0 || expected_notices.size() > 0
             || rx_plan.size() > 0 || rx_outstanding.size() > 0 || pcs_in_frame || ser_in_frame || loop_out_frame;
      foreach (ports[i]) if (ports[i].outgoing.size() > 0 || ports[i].tx_frame_words.size() > 0) busy = 1;
    end while (busy && $realtime < deadline);
    if (busy) begin
      fail($sformatf("%s: traffic did not finish (%0d commands queued, %0d completions due, %0d notices due, %0d reads due)",
                     what, tx_queue.size(), tx_expected_done.size(), expected_notices.size(), rx_plan.size() + rx_outstanding.size()));
      foreach (ports[i]) if (ports[i].outgoing.size() > 0)
        note($sformatf("%s still holds %0d frames, state %s, credit %0d", ports[i].label, ports[i].outgoing.size(),
                       ports[i].state.name(), ports[i].tx_credit));
      note($sformatf("DUT phase %s, credit shadow %0d, promised %0d, held %0d", dut_phase.name(), tx_credit_shadow,
                     promised_shadow, occupied_shadow));
    end
  endtask

  task automatic wait_commands(string what, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ((tx_queue.size() > 0 || tx_expected_done.size() > 0) && $realtime < deadline) @(posedge core_clk);
    if (tx_queue.size() > 0 || tx_expected_done.size() > 0) fail({what, ": commands did not complete"});
  endtask

  task automatic wait_circuit_closed(string what);
    realtime deadline;
    deadline = $realtime + 200000.0;
    while (dut_phase == PHASE_CIRCUIT && $realtime < deadline) @(posedge core_clk);
    if (dut_phase == PHASE_CIRCUIT) fail({what, ": circuit did not close"});
    core_wait(30);
  endtask

  // ------------------------------------------------------------------------------------------
  // stimulus builders

  function automatic tx_command make_command(int exchange, logic [7:0] r_ctl, int words, bit end_sequence);
    tx_command c;
    c = new();
    c.exchange = exchange;
    c.r_ctl = r_ctl;
    c.frame_type = 8'h08;
    c.f_ctl = end_sequence ? 24'h29_0000 : 24'h21_0000;
    for (int i = 0; i < words; i++) c.payload.push_back(random_word());
    return c;
  endfunction

  function automatic frame make_frame(logic [7:0] source, logic [7:0] destination, int exchange, logic [7:0] r_ctl,
                                      int words, logic [15:0] seq_cnt, logic [31:0] param, logic [15:0] rx_id,
                                      bit end_sequence);
    frame f;
    f = new();
    f.header = '0;
    f.header.r_ctl = r_ctl;
    f.header.d_id = {dut_domain, destination};
    f.header.s_id = {dut_domain, source};
    f.header.frame_type = 8'h08;
    f.header.f_ctl = end_sequence ? 24'h98_0000 : 24'h90_0000;
    f.header.seq_id = 8'(exchange);
    f.header.seq_cnt = seq_cnt;
    f.header.ox_id = 16'(exchange);
    f.header.rx_id = rx_id;
    f.header.param = param;
    for (int i = 0; i < words; i++) f.payload.push_back(random_word());
    f.set_delimiters();
    return f;
  endfunction

  // responder's view of an exchange, so that its frames arrive in order
  logic [15:0] partner_seq [128];
  logic [23:0] partner_offset [128];

  function automatic frame partner_data(loop_port p, int exchange, int words, bit end_sequence);
    frame f;
    f = make_frame(p.alpa, dut_alpa, exchange, 8'h01, words, partner_seq[exchange], {8'h0, partner_offset[exchange]},
                   16'h0200 + 16'(exchange), end_sequence);
    partner_seq[exchange] = end_sequence ? 16'h0 : partner_seq[exchange] + 16'h1;
    partner_offset[exchange] = partner_offset[exchange] + 24'(4 * words);
    return f;
  endfunction

  function automatic loop_port add_port(string label, logic [63:0] name, logic [7:0] hard_alpa);
    loop_port p;
    p = new(label, name);
    p.hard = 1;
    p.hard_alpa = hard_alpa;
    ports.push_back(p);
    return p;
  endfunction

  // An inactive cable port and FC-AL ports P1 and P2 with soft AL_PAs, named name + 1 and + 2
  function automatic void add_al_time_ports(logic [63:0] name, int wait_first, int wait_second,
                                            output loop_port cable, output loop_port first,
                                            output loop_port second);
    cable = add_port("cable", 64'h0, 8'h00);
    cable.active = 0;
    first = add_port("P1", name + 64'd1, 8'h00);
    second = add_port("P2", name + 64'd2, 8'h00);
    first.hard = 0;
    second.hard = 0;
    first.restart_rule = RULE_AL_TIME;
    second.restart_rule = RULE_AL_TIME;
    first.lism_wait = wait_first;
    second.lism_wait = wait_second;
  endfunction

  // ------------------------------------------------------------------------------------------
  // resets

  task automatic apply_resets(bit core, bit pcs, bit register_side, real length_ns);
    if (core) core_rst_n = 1'b0;
    if (pcs) pcs_rst_n = 1'b0;
    if (register_side) reg_rst_n = 1'b0;
    if (core) core_reset_happened();
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (pcs) pcs_rst_n = 1'b1;
    if (register_side) reg_rst_n = 1'b1;
  endtask

  // the bench forgets everything the core held
  function automatic void core_reset_happened();
    // A core reset starts the marks again.
    init_mark_before = 8'h00;
    init_mark_known = 0;
    tx_queue.delete();
    tx_data_queue.delete();
    tx_expected_frames.delete();
    tx_expected_done.delete();
    expected_notices.delete();
    rx_plan.delete();
    rx_outstanding.delete();
    foreach (buffer_held[i]) buffer_held[i] = 0;
    occupied_shadow = 0;
    occupied_late = 0;
    promised_shadow = 0;
    tx_credit_shadow = 0;
    dut_phase = PHASE_OFF;
    dut_enabled = 0;
    dut_fairness = 1;
    dut_participating = 0;
    dut_alpa = 8'hFF;
    dut_name = 64'h0;
    dut_domain = 16'h0;
    dut_alpa_config = 9'h0;
    dut_rules.previous_valid = 0;
    lip_credit_low = 0;
    lip_credit_high = 0;
    ser_quiet = 1 << 20;
    disable_write_open = 0;
    expect_rx_frames = 0;
    expect_tx_frames = 0;
    expect_bad_frames = 0;
    expect_unknown = 0;
    init_frames_sent = 0;
    irq_must = 5'b0;
    irq_may = 5'b00000;
    cls_to_repeat = 0;
    pcs_in_frame = 0;
    ser_in_frame = 0;
    outside_check = 0;
    line_in.delete();
    line_last = W_IDLE;
    line_in_frame = 0;
    drive_txp_cmd_valid <= 1'b0;
    drive_txp_data_valid <= 1'b0;
    drive_rxp_req_valid <= 1'b0;
    rc_stop();
    foreach (ports[i]) ports[i].flush();
    for (int i = 0; i < 128; i++) begin
      if (tables.exchange_touched[i]) tables.exchange_known[i] = 0;
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // common bring-up and end checks

  task automatic configure(logic [63:0] name, logic [8:0] alpa_config, logic [15:0] domain, bit fairness);
    reg_write_word(A_PORT_NAME_HIGH, name[63:32]);
    reg_write_word(A_PORT_NAME_LOW, name[31:0]);
    reg_write_word(A_ALPA_CONFIG, {23'h0, alpa_config});
    reg_write_word(A_DOMAIN_AREA, {16'h0, domain});
    reg_write_word(A_IRQ_ENABLE, 32'h1F);
    dut_fairness = fairness;
    reg_write_word(A_CONTROL, {29'h0, fairness, 2'b00});
  endtask

  task automatic bring_up(string what);
    write_control({29'h0, dut_fairness, 2'b01});
    wait_init(what);
    wait_ports_up(what);
    check_status(what);
  endtask

  task automatic check_status(string what);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = 32'h0;
    expected[2:0] = dut_participating ? 3'd1 : 3'd1;
    expected[8] = 1'b1;
    expected[9] = dut_participating;
    expected[10] = dut_master;
    expected[23:16] = dut_participating ? dut_alpa : 8'h00;
    mask = dut_participating ? 32'h00FF_0707 : 32'h0000_0707;
    if (tx_expected_frames.size() > 0 || tx_queue.size() > 0) mask[2:0] = 3'b000;
    reg_expect(A_STATUS, expected, mask, {what, " STATUS"});
    for (int i = 0; i < 4; i++) reg_expect(A_ALPA_MAP + 12'(4 * i), expected_alpa_map[i], 32'hFFFF_FFFF, {what, " ALPA_MAP"});
    for (int i = 0; i < 32; i++) reg_expect(A_LOOP_MAP + 12'(4 * i), expected_loop_map[i], 32'hFFFF_FFFF, {what, " LOOP_MAP"});
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    reg_expect(A_COUNT_RX_FRAMES, expect_rx_frames, 32'hFFFF_FFFF, {what, " COUNT_RX_FRAMES"});
    reg_expect(A_COUNT_BAD_FRAMES, expect_bad_frames, 32'hFFFF_FFFF, {what, " COUNT_BAD_FRAMES"});
    reg_read_word(A_COUNT_TX_FRAMES, value);
    if (value != expect_tx_frames && value != expect_tx_frames + init_frames_sent)
      fail($sformatf("%s COUNT_TX_FRAMES reads %0d, expected %0d (or %0d with init frames)", what, value,
                     expect_tx_frames, expect_tx_frames + init_frames_sent));
    reg_read_word(A_IRQ_STATUS, value);
    if ((value[4:0] & irq_must) != irq_must || (value[4:0] & ~irq_may) != 5'b0)
      fail($sformatf("%s IRQ_STATUS reads %02h, must have %02h, may have %02h", what, value[4:0], irq_must, irq_may));
  endtask

  task automatic check_all_entries(string what);
    for (int e = 0; e < 128; e++) if (tables.exchange_known[e]) check_exchange(e, what);
    for (int n = 0; n < 128; n++) if (tables.login_known[n]) check_login(n, what);
  endtask

  task automatic start_clocks_and_reset();
    clocks_run = 1;
    core_rst_n = 1'b0;
    pcs_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_happened();
    #(RESET_NS);
    pcs_rst_n = 1'b1;
    #(3.7);
    reg_rst_n = 1'b1;
    #(5.1);
    core_rst_n = 1'b1;
    core_wait(8);
  endtask

  // ------------------------------------------------------------------------------------------
  // tests

  function automatic void poll_ports();
    foreach (ports[i]) begin
      if (ports[i].circuits_opened != port_opens_seen[i]) begin
        port_opens_seen[i] = ports[i].circuits_opened;
        circuit_log.push_back($sformatf("%02h>%02h", ports[i].alpa, ports[i].partner));
      end
    end
  endfunction

  // answer each DUT command frame on a responder port with two data frames
  function automatic void responder_step();
    received_frame f;
    header_t h;
    int e;
    if (!responder_on) return;
    foreach (ports[i]) begin
      while (ports[i].received_log.size() > 0) begin
        f = ports[i].received_log.pop_front();
        h = f.header();
        e = h.ox_id[6:0];
        if (h.r_ctl != 8'h06) continue;
        ports[i].outgoing.push_back(partner_data_id(ports[i], e, response_words, 0, 16'h0300 + 16'(e)));
        ports[i].outgoing.push_back(partner_data_id(ports[i], e, response_words, 1, 16'h0300 + 16'(e)));
      end
    end
  endfunction

  function automatic frame partner_data_id(loop_port p, int exchange, int words, bit end_sequence, logic [15:0] rx_id);
    frame f;
    f = make_frame(p.alpa, dut_alpa, exchange, 8'h01, words, partner_seq[exchange], {8'h0, partner_offset[exchange]},
                   rx_id, end_sequence);
    partner_seq[exchange] = end_sequence ? 16'h0 : partner_seq[exchange] + 16'h1;
    partner_offset[exchange] = partner_offset[exchange] + 24'(4 * words);
    return f;
  endfunction

  always @(posedge pcs_clk) begin : pcs_after
    poll_ports();
    responder_step();
  end

  task automatic expect_order(string what, int from, string expected [$]);
    string seen;
    seen = "";
    for (int i = from; i < circuit_log.size(); i++) seen = {seen, " ", circuit_log[i]};
    if (circuit_log.size() - from != expected.size()) begin
      fail($sformatf("%s: circuits%s, expected %0d", what, seen, expected.size()));
      return;
    end
    foreach (expected[i]) begin
      if (circuit_log[from + i] != expected[i]) begin
        fail($sformatf("%s: circuits%s", what, seen));
        return;
      end
    end
    note($sformatf("%s: circuits%s", what, seen));
  endtask

  // circuits the DUT accepts are logged by the model port that opened them
  function automatic void log_dut_open(bit opener, logic [7:0] partner);
    if (opener) circuit_log.push_back($sformatf("DUT>%02h", partner));
  endfunction

  task automatic wait_phase(phase_t phase, string what);
    realtime deadline;
    deadline = $realtime + 100000.0;
    while (dut_phase != phase && $realtime < deadline) @(posedge core_clk);
    if (dut_phase != phase) fail($sformatf("%s: DUT never reached %s", what, phase.name()));
  endtask

  task automatic wait_payloads(string what);
    realtime deadline;
    deadline = $realtime + 100000.0;
    while ((tx_queue.size() > 0 || tx_data_queue.size() > 0) && $realtime < deadline) @(posedge core_clk);
    if (tx_queue.size() > 0 || tx_data_queue.size() > 0) fail({what, ": commands or payload not taken"});
  endtask

  function automatic header_t header_from(tx_command c, logic [31:0] low, logic [31:0] high, logic [7:0] destination);
    header_t h;
    h = '0;
    h.r_ctl = c.r_ctl;
    h.d_id = {dut_domain, destination};
    h.s_id = {dut_domain, dut_alpa};
    h.frame_type = c.frame_type;
    h.f_ctl = c.f_ctl;
    h.seq_id = 8'(c.exchange);
    h.seq_cnt = low[15:0];
    h.ox_id = 16'(c.exchange);
    h.rx_id = low[31:16];
    h.param = {8'h0, high[23:0]};
    return h;
  endfunction

  function automatic void entry_after_send(tx_command c, ref logic [31:0] low, ref logic [31:0] high);
    low[15:0] = c.f_ctl[19] ? 16'h0 : low[15:0] + 16'h1;
    if (c.r_ctl == 8'h01) high[23:0] = high[23:0] + 24'(4 * c.words());
  endfunction

  function automatic int ceil_div(longint numerator, longint denominator);
    if (denominator <= 0) return -1;
    return int'((numerator + denominator - 1) / denominator);
  endfunction

  // ------------------------------------------------------------------------------------------
  // workload: back-to-back full frames both ways in one circuit

  task automatic test_workload(bit slow);
    loop_port target;
    int frames_rx;
    int frames_tx;
    int tx_words;
    int rx_words;
    frames_rx = frame_count > 0 ? frame_count : (slow ? 80 : 12);
    frames_tx = frames_rx + 3;
    target = add_port("target E8", 64'h2100_0000_0000_00E8, 8'hE8);
    target.arbitrate_enable = 0;
    target.release_delay = 40;
    start_clocks_and_reset();
    note("phase: configure and initialize a two-port loop");
    configure(64'h2000_0000_0000_0001, 9'h101, 16'h0A0B, 1);
    bring_up("workload");
    write_login(1, {1'b1, 23'h0, 8'hE8}, 32'h0);
    for (int e = 0; e < 4; e++) write_exchange(e, {16'h0100 + 16'(e), 16'h0}, {1'b1, 7'd1, 24'h0});
    for (int e = 8; e < 12; e++) write_exchange(e, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});
    tx_host_mode = 1;
    rx_host_mode = 1;
    figures_on = 1;
    note($sformatf("phase: %0d frames out, %0d frames in, 2,048-byte payloads%s", frames_tx, frames_rx,
                   slow ? ", receive clock 200 ppm slow" : ""));
    for (int i = 0; i < frames_rx; i++) target.outgoing.push_back(partner_data(target, 8 + i % 4, 512, i % 8 == 7));
    for (int i = 0; i < frames_tx; i++) tx_queue.push_back(make_command(i % 4, 8'h01, 512, i % 8 == 7));
    wait_traffic("workload", slow ? 2500.0 : 800.0);
    wait_circuit_closed("workload");
    figures_on = 0;
    if (circuits_opened + circuits_accepted != 1)
      fail($sformatf("workload took %0d circuits, expected one", circuits_opened + circuits_accepted));
    if (tx_sof_count != frames_tx || rx_sof_count != frames_rx)
      fail($sformatf("workload counted %0d frames out and %0d in", tx_sof_count, rx_sof_count));
    tx_words = ceil_div(tx_last_sof_slot - tx_first_sof_slot, tx_sof_count - 1);
    rx_words = ceil_div(rx_last_sof_word - rx_first_sof_word, rx_sof_count - 1);
    note($sformatf("line rate: %0d word times per frame out, %0d in, read latency %0d cycles over %0d reads, %0d ordered sets between frames at least",
                   tx_words, rx_words, read_latency_max, read_latency_samples, ser_gap_min));
    if (!slow) reads_while_written(target);
    if (!slow) begin
      $display("FIGURE tx_frame_words %0d", tx_words);
      $display("FIGURE rx_frame_words %0d", rx_words);
      $display("FIGURE rx_read_cycles %0d", read_latency_max);
    end
    reg_expect(A_IRQ_STATUS, 32'h0, 32'h12, "no bad frame and no elastic error");
    check_counters("workload");
    check_all_entries("workload");
  endtask

  // One-beat reads at a beat some words behind the last one on pcs, in turn of the buffer being
  // received and of another buffer. The lag steps through the framer's delay, so that reads meet
  // the writes of the same beat, bank 0 and then bank 1. Only a read of the buffer being written
  // may be held, so a read of any other buffer takes the 4 cycles of the plan.
  task automatic reads_while_written(loop_port target);
    rx_request r;
    received_frame current;
    int frame_index;
    int lag;
    int words;
    int reads;
    bit other;
    int latencies [8];
    int other_slow;
    note("phase: three 512-word frames in, no notice taken, one-beat reads of the buffer being written");
    foreach (buffer_held[i]) if (buffer_held[i]) fail("reads while written: a buffer is still held");
    notice_hold = 1;
    target.arbitrate_enable = 1;
    target.open_request = 1;
    target.open_destination = dut_alpa;
    target.keep_open = 1;
    for (int i = 0; i < 3; i++) target.outgoing.push_back(partner_data(target, 8 + i, 512, 0));
    wait_phase(PHASE_CIRCUIT, "reads while written");
    frame_index = -1;
    current = null;
    lag = 4;
    reads = 0;
    other = 0;
    other_slow = 0;
    foreach (latencies[i]) latencies[i] = 0;
    while (target.outgoing.size() > 0 || target.tx_frame_words.size() > 0 || pcs_in_frame) begin
      @(posedge core_clk);
      if (!(pcs_in_frame && pcs_frame_circuit && pcs_frame_credit)) continue;
      if (pcs_frame != current) begin
        current = pcs_frame;
        frame_index++;
      end
      words = pcs_frame.data.size() - 6 - lag;
      if (rx_plan.size() > 0 || rx_outstanding.size() > 0 || words < 0 || words >= 512) continue;
      r = new();
      r.buffer = other ? (frame_index + 1) % BUFFERS : frame_index;
      r.offset = words / 2;
      r.beats = 1;
      r.stale = 1;
      rx_plan.push_back(r);
      while (rx_plan.size() > 0 || rx_outstanding.size() > 0) @(posedge core_clk);
      if (other && r.latency >= 0 && r.latency != 4) begin
        fail($sformatf("read of buffer %0d beat %0d, which the framer is not writing, took %0d cycles instead of 4",
                       r.buffer, r.offset, r.latency));
        other_slow++;
      end
      if (!other && r.latency >= 0) latencies[r.latency > 7 ? 7 : r.latency]++;
      reads++;
      if (other) lag = lag == 19 ? 4 : lag + 1;
      other = !other;
    end
    note($sformatf("reads while written: %0d one-beat reads over %0d frames, of the buffer being written %0d in 4 cycles, %0d in 5, %0d in 6 or more, of another buffer %0d not in 4",
                   reads, frame_index + 1, latencies[4], latencies[5], latencies[6] + latencies[7], other_slow));
    if (frame_index != 2 || reads < 200) fail($sformatf("reads while written: %0d reads over %0d frames, too few to meet the writes", reads, frame_index + 1));
    notice_hold = 0;
    target.keep_open = 0;
    wait_traffic("reads while written", 200.0);
    wait_circuit_closed("reads while written");
  endtask

  // ------------------------------------------------------------------------------------------
  // loop initialization

  task automatic reinit(string what);
    write_control({29'h0, dut_fairness, 2'b11});
    wait_init(what);
    wait_ports_up(what);
    check_status(what);
  endtask

  task automatic test_loop_init();
    loop_port one;
    loop_port two;
    tx_command c;
    int soft_claim_bits [13] = '{7, 15, 16, 23, 31, 39, 48, 55, 71, 80, 103, 112, 127};
    logic [31:0] master_restart_codes [6] = '{CODE_LISM, CODE_LIFA, CODE_LIPA, CODE_LIHA, CODE_LISA, CODE_LIRP};
    int master_restart_words [2] = '{6, 30};
    string bad_lisa [3] = '{"CRC error", "one word short", "code violation in place of the CRC"};
    int mark;
    // Allow for the restart runs at the end, about 5 ms, and for loops that hang in them.
    if (!$test$plusargs("watchdog_us")) watchdog_us = 10000.0;
    one = add_port("port hard 08", 64'h2000_0000_0000_0010, 8'h08);
    two = add_port("port soft", 64'h2000_0000_0000_0020, 8'h00);
    two.hard = 0;
    start_clocks_and_reset();

    note("phase: three ports, DUT master by the lowest port name, soft AL_PA");
    configure(64'h2000_0000_0000_0005, 9'h000, 16'h0102, 1);
    bring_up("three ports");
    if (!dut_master || dut_alpa != 8'h01 || one.alpa != 8'h08 || two.alpa != 8'h02)
      fail($sformatf("three ports: DUT %02h master %0d, others %02h %02h", dut_alpa, dut_master, one.alpa, two.alpa));
    reg_expect(A_IRQ_STATUS, 32'h1, 32'h1, "init done interrupt");
    reg_write_word(A_IRQ_STATUS, 32'h1F);
    irq_must = 5'b0;
    irq_may = 5'b00000;

    note("phase: CONTROL.init, previous AL_PA claimed in LIPA");
    reinit("CONTROL.init");
    if (dut_alpa != 8'h01) fail($sformatf("CONTROL.init: DUT took %02h, expected its previous 01", dut_alpa));

    note("phase: LIP from another port, that port is master, hard AL_PA claimed in LIHA");
    two.port_name = 64'h2000_0000_0000_0001;
    two.master_fill = arb_word(8'hF0);
    init_arb_f0_sent = 0;
    two.previous_alpa = 8'h01;
    two.previous_valid = 1;
    reg_write_word(A_ALPA_CONFIG, 32'h123);
    two.start_init();
    wait_phase(PHASE_INIT, "LIP");
    wait_init("LIP");
    wait_ports_up("LIP");
    check_status("LIP");
    if (dut_master || dut_alpa != 8'h23) fail($sformatf("LIP: DUT took %02h master %0d, expected 23 and not master", dut_alpa, dut_master));
    if (init_arb_f0_sent == 0) fail("LIP: DUT, not master, never repeated the master's ARB(F0) fill words");
    two.master_fill = W_IDLE;
    reg_expect(A_IRQ_STATUS, 32'h5, 32'h5, "LIP and init done interrupts");

    // The second command's login names 23, the AL_PA that the next initialization gives the DUT.
    note("phase: every AL_PA taken, DUT not participating, its commands stay queued");
    write_login(2, {1'b1, 23'h0, 8'h01}, 32'h0);
    write_login(3, {1'b1, 23'h0, 8'h23}, 32'h0);
    write_exchange(5, {16'h0500, 16'h0}, {1'b1, 7'd2, 24'h0});
    write_exchange(6, {16'h0600, 16'h0}, {1'b1, 7'd3, 24'h0});
    two.claim_everything = 1;
    reinit("full loop");
    if (dut_participating || one.participating) fail("full loop: a port took an AL_PA");
    c = make_command(5, 8'h06, 16, 1);
    tx_queue.push_back(c);
    tx_queue.push_back(make_command(6, 8'h06, 16, 1));
    core_wait(3000);
    if (tx_done_count != 0 || tx_frames_sent != 0) fail("full loop: command handled while not participating");

    note("phase: AL_PA free again, the first command goes out, the second names the DUT and is not sent");
    two.claim_everything = 0;
    reinit("loop with room");
    if (dut_alpa != 8'h23) fail($sformatf("loop with room: DUT took %02h, expected hard 23", dut_alpa));
    wait_traffic("queued command", 200.0);
    wait_circuit_closed("queued command");
    check_exchange(5, "queued command");
    check_exchange(6, "command for the DUT's own AL_PA");

    note("phase: two-port loop");
    one.active = 0;
    reinit("two ports");
    if (dut_alpa != 8'h23 || two.alpa != 8'h01) fail($sformatf("two ports: DUT %02h, other %02h", dut_alpa, two.alpa));

    note("phase: soft AL_PA with 00 free, lowest clear bit from 01 taken");
    reg_write_word(A_ALPA_CONFIG, 32'h0);
    two.hard = 0;
    two.previous_alpa = 8'h23;
    two.previous_valid = 1;
    reinit("soft 01");
    if (dut_alpa != 8'h01) fail($sformatf("soft 01: DUT took %02h, expected 01 (00 is never claimed)", dut_alpa));

    // Each bit stands at another offset of its bitmap word, and every bit below it is taken, so
    // the search must pass over whole words as well as over the low bits of its own word.
    note("phase: soft claims with every lower bit taken, at offsets 7 to 31 of the bitmap words");
    foreach (soft_claim_bits[i]) begin
      two.taken_below = soft_claim_bits[i];
      reinit($sformatf("soft claim at bit %0d", soft_claim_bits[i]));
      if (dut_alpa != ALPA_LIST[soft_claim_bits[i] - 1])
        fail($sformatf("soft claim at bit %0d: DUT took %02h, expected %02h", soft_claim_bits[i], dut_alpa,
                       ALPA_LIST[soft_claim_bits[i] - 1]));
    end
    two.taken_below = 0;

    // Two fill words are the fewest that the elasticity buffer leaves between frames, since it
    // never deletes the first two of a gap. Each init frame of the port before the DUT is followed
    // two fill words later by a bad copy with its payload inverted, which loop_init stores into the
    // buffer that it is still forwarding the frame from, and which it must then drop.
    note("phase: init frames back to back, two fill words apart, each followed by a bad copy");
    two.init_gap = 2;
    two.trail_gap = 2;
    init_close_codes = 8'h0;
    init_close_count = 0;
    reinit("back to back");
    note($sformatf("back to back: %0d init frames followed by a SOF two words after their EOF", init_close_count));
    if (init_close_codes != 8'hFE)
      fail($sformatf("back to back: codes followed by a SOF two words after the EOF %02h, expected fe", init_close_codes));
    two.init_gap = 6;
    two.trail_gap = -1;

    // ALPA_MAP keeps the LISA that the DUT forwarded, and the bad one must not be forwarded.
    note("phase: the master sends a bad LISA after the good one has returned");
    foreach (bad_lisa[i]) begin
      two.bad_lisa_form = i + 1;
      reinit($sformatf("bad LISA, %s", bad_lisa[i]));
    end
    two.bad_lisa_form = 0;

    note("phase: the other port starts a new initialization while it forwards LIFA, DUT master");
    two.port_name = 64'h2000_0000_0000_0020;
    restart_case(two, "restart in LIFA", CODE_LIFA);
    if (!dut_master) fail("restart in LIFA: DUT not master");

    note("phase: the master starts a new initialization while it sends LIRP, DUT not master");
    two.port_name = 64'h2000_0000_0000_0001;
    restart_case(two, "restart in LIRP", CODE_LIRP);
    if (dut_master) fail("restart in LIRP: DUT master");

    // The other port waits 300 fill words after its LIPs, as FC-AL ports wait AL_TIME, so the DUT's
    // LISM reaches it first and the DUT, as master, receives only its own frames before the LIP.
    note("phase: DUT master by its early LISM, the other port restarts between that LISM and LILP");
    two.port_name = 64'h2000_0000_0000_0020;
    two.lism_wait = 300;
    foreach (master_restart_codes[i]) begin
      foreach (master_restart_words[j]) begin
        two.restart_words = master_restart_words[j];
        restart_case(two, $sformatf("master, restart %0d words into %s", master_restart_words[j],
                                    init_name(master_restart_codes[i])), master_restart_codes[i]);
        if (!dut_master) fail("master restart: DUT not master");
      end
    end

    note("phase: a lower port restarts in its wait before its first LISM, and as it sends that LISM");
    two.port_name = 64'h2000_0000_0000_0001;
    two.restart_in_wait = 100;
    restart_case(two, "restart in the wait before the first LISM", 32'h0);
    two.restart_words = 4;
    restart_case(two, "restart 4 words into the first LISM", CODE_LISM);
    if (dut_master) fail("lower port restarts: DUT master");
    two.restart_words = 8;

    // The DUT sends LIPs until the wave returns through 40 words of cable, and the port after it
    // absorbs them. That port restarts in its wait, the port before the DUT restarts on it and
    // passes it on as a run of LIPs, and the DUT must take them as another port's, or the port
    // after it never receives a LIP.
    note("phase: three ports and 40 words of cable, a restart that the DUT must pass on");
    one.active = 1;
    one.lism_wait = 300;
    one.restart_in_wait = 50;
    two.cable_words = 40;
    restart_case(one, "restart two ports on, with absorbed LIPs", 32'h0);
    one.active = 0;
    one.lism_wait = 0;
    two.cable_words = 0;
    two.lism_wait = 0;

    note("phase: CONTROL.enable cleared, DUT repeats");
    reg_write_word(A_CONTROL, 32'h4);
    core_wait(200);
    reg_expect(A_STATUS, 32'h0000_0001, 32'h0000_0207, "disabled STATUS");
    core_wait(2000);

    // The write lands inside the DUT's first LISM, in the gap after it or in the next one. The
    // other port then finishes its initialization through the repeating DUT, which must not
    // repeat that port's LISM from its middle.
    note("phase: CONTROL.enable cleared 0 to 45 cycles after the DUT's first LISM starts");
    reg_write_word(A_IRQ_STATUS, 32'h4);
    irq_must[IRQ_LIP] = 1'b0;
    irq_may[IRQ_LIP] = 1'b0;
    for (int delay = 0; delay < 48; delay += 3) begin
      realtime deadline;
      bit all_up;
      mark = own_init_sofs;
      write_control({29'h0, dut_fairness, 2'b01});
      while (own_init_sofs == mark) @(posedge core_clk);
      core_wait(delay);
      reg_write_word(A_CONTROL, {29'h0, dut_fairness, 2'b00});
      core_wait(200);
      reg_expect(A_STATUS, 32'h0000_0001, 32'h0000_0707, $sformatf("disable %0d cycles into the LISM, STATUS", delay));
      deadline = $realtime + 50000.0;
      do begin
        core_wait(20);
        all_up = two.loop_up && !two.in_init();
      end while (!all_up && $realtime < deadline);
      if (!all_up) fail($sformatf("disable %0d cycles into the LISM: the other port did not finish its initialization", delay));
    end
    core_wait(1000);

    // With every other port a plain repeater the DUT is master and receives its own words.
    note("phase: DUT alone on the loop, CONTROL.init written inside its LIRP");
    two.active = 0;
    write_control({29'h0, dut_fairness, 2'b01});
    write_in_init_frame("init in LIRP", 1);
    wait_init("init in LIRP");
    check_status("init in LIRP");
    if (!dut_master) fail("init in LIRP: DUT alone but not master");

    note("phase: DUT alone, CONTROL.enable cleared inside its LIRP");
    write_control({29'h0, dut_fairness, 2'b11});
    write_in_init_frame("disable in LIRP", 0);
    core_wait(200);
    reg_expect(A_STATUS, 32'h0000_0001, 32'h0000_0707, "disable in LIRP STATUS");
    core_wait(1000);
    reg_expect(A_IRQ_STATUS, 32'h0, 32'h4, "CONTROL.init sets no LIP interrupt");

    // The tail of the first LIP run is still on the loop and ends the new LIP phase early, so the
    // DUT's own fill words, LISM and new LIPs come back after it. None of them may start it again.
    note("phase: DUT alone, CONTROL.init written as its first LISM starts");
    mark = own_init_sofs;
    write_control({29'h0, dut_fairness, 2'b01});
    while (own_init_sofs == mark) @(posedge core_clk);
    mark = init_restarts;
    write_control({29'h0, dut_fairness, 2'b11});
    wait_init("init in the first LISM");
    if (init_restarts != mark + 1) fail($sformatf("init in the first LISM: started %0d times", init_restarts - mark));
    check_status("init in the first LISM");
    reg_expect(A_IRQ_STATUS, 32'h0, 32'h4, "init in the first LISM: no LIP interrupt");
    check_counters("loop_init");

    two.active = 0;
    test_restart_rules();
    check_counters("restart rules");
  endtask

  // ------------------------------------------------------------------------------------------
  // restarts in INITIALIZING with other ports of each restart rule

  // the plan's return wait in ns, one word time for every slot in which the DUT sends
  function automatic real return_wait_ns();
    return LIP_RETURN_WORDS * 1.5 * core_period;
  endfunction

  task automatic wait_loop_up(string what, real limit_ns, output bit up);
    realtime deadline;
    deadline = $realtime + limit_ns;
    do begin
      @(posedge core_clk);
      up = dut_phase != PHASE_INIT;
      foreach (ports[i]) if (ports[i].active && (ports[i].in_init() || !ports[i].loop_up)) up = 0;
    end while (!up && $realtime < deadline);
    if (!up) begin
      fail($sformatf("%s: loop not up within %.0f us (DUT %s, %0d restarts)", what, limit_ns / 1000.0,
                     dut_phase.name(), init_restarts));
      foreach (ports[i]) if (ports[i].active)
        note($sformatf("  %s: %s, LIP count %0d, first run %0d, %0d LIPs sent, %0d starts, restart %0s",
                       ports[i].label, ports[i].state.name(), ports[i].lip_credit, ports[i].first_run,
                       ports[i].lip_sent, ports[i].starts, ports[i].restart_pending ? "pending" : "not pending"));
      return;
    end
    core_wait(40);
    check_status(what);
  endtask

  task automatic wait_pcs_words(int words);
    longint end_word;
    end_word = pcs_word_count + words;
    while (pcs_word_count < end_word) @(posedge core_clk);
  endtask

  // Reset the model ports of a hung loop and start it from the DUT, so that the next run begins
  // with every port up. The DUT is disabled and the cables emptied first, because init frames
  // and LIPs left in the cables can hang the new initialization again.
  task automatic recover_loop(string what);
    bit up;
    int words;
    note({what, ": DUT disabled, model ports reset, cables emptied and CONTROL.enable set to recover the loop"});
    reg_write_word(A_CONTROL, {29'h0, dut_fairness, 2'b00});
    core_wait(200);
    words = 0;
    foreach (ports[i]) begin
      ports[i].flush();
      ports[i].lip_credit = 0;
      ports[i].restart_pending = 0;
      ports[i].cable.delete();
      words += ports[i].cable_words;
    end
    wait_pcs_words(words + 100);

    // Start the repeat checker again, since an emptied cable can tear a frame, whose tail the
    // DUT then sends as IDLE.
    rc_start();
    wait_pcs_words(100);
    write_control({29'h0, dut_fairness, 2'b01});
    wait_loop_up({what, ", recovery"}, 100000.0, up);
  endtask

  task automatic clear_lip_interrupt();
    reg_write_word(A_IRQ_STATUS, 32'h4);
    irq_must[IRQ_LIP] = 1'b0;
    irq_may[IRQ_LIP] = 1'b0;
  endtask

  task automatic expect_lip_interrupt(string what);
    logic [31:0] value;
    reg_read_word(A_IRQ_STATUS, value);
    if (irq_must[IRQ_LIP] && !value[IRQ_LIP]) fail({what, ": LIP restarted the DUT but IRQ_STATUS bit 2 is clear"});
    if (!irq_may[IRQ_LIP] && value[IRQ_LIP]) fail({what, ": IRQ_STATUS bit 2 set with no LIP start"});
  endtask

  task automatic test_restart_rules();
    int base;
    base = ports.size();
    reg_write_word(A_PORT_NAME_HIGH, 32'h1000_0000);
    reg_write_word(A_PORT_NAME_LOW, 32'h0000_0000);
    reg_write_word(A_ALPA_CONFIG, 32'h0);
    restart_behind_al_time();
    while (ports.size() > base) void'(ports.pop_back());
    restart_chain(RULE_EARLIER);
    restart_chain(RULE_PLAN);
    while (ports.size() > base) void'(ports.pop_back());
    restart_passed_on();
    while (ports.size() > base) void'(ports.pop_back());
    restart_held_count(0);
    while (ports.size() > base) void'(ports.pop_back());
    restart_held_count(1);
    while (ports.size() > base) void'(ports.pop_back());
    restart_unanswered();
    while (ports.size() > base) void'(ports.pop_back());
    own_run_with_copy();
    while (ports.size() > base) void'(ports.pop_back());
    long_loop_alone();
    while (ports.size() > base) void'(ports.pop_back());
    long_loop_al_time();
    while (ports.size() > base) void'(ports.pop_back());
    long_loop_plan(2);
    while (ports.size() > base) void'(ports.pop_back());
    long_loop_plan(3);
    while (ports.size() > base) void'(ports.pop_back());
    two_plan_starts(0, 1);
    while (ports.size() > base) void'(ports.pop_back());
    abandoned_lism("DUT started again while its LISMs of the first initialization are on a 3,377-word loop",
                   '{2315, 1062}, '{0, 88, 4056, 6652}, '{-1, -1, 0, -1});
    while (ports.size() > base) void'(ports.pop_back());
    abandoned_lism("port started three times on a 4,892-word loop, then the DUT",
                   '{2735, 2157}, '{0, 896, 8999, 9000}, '{0, 0, 0, -1});
    while (ports.size() > base) void'(ports.pop_back());
  endtask

  // Loops in which a start can stall for one return wait, 7.5 ms each, run apart from the others
  task automatic test_loop_init_long();
    int base;
    if (!$test$plusargs("watchdog_us")) watchdog_us = 150000.0;
    start_clocks_and_reset();
    configure(64'h1000_0000_0000_0000, 9'h000, 16'h0000, 1);
    base = ports.size();
    held_count_hides_start(150);
    while (ports.size() > base) void'(ports.pop_back());
    held_count_hides_start(30);
    while (ports.size() > base) void'(ports.pop_back());
    random_restarts();
    while (ports.size() > base) void'(ports.pop_back());
    two_plan_starts(2, 9);
    while (ports.size() > base) void'(ports.pop_back());
    abandoned_lism("DUT started again after 390 own LISMs on a 198,000-word loop of three ports",
                   '{66000, 66000, 66000}, '{0, 204995}, '{-1, -1});
    while (ports.size() > base) void'(ports.pop_back());
    check_counters("long loop initialization");
  endtask

  // P1 restarts after the DUT's LISM has reached it, so the DUT's count may still hold LIPs that
  // P1 absorbed in its AL_TIME wait. The DUT must take P2's 12 LIPs as a restart.
  task automatic restart_behind_al_time();
    loop_port cable;
    loop_port first;
    loop_port second;
    longint lism_word;
    int window_base;
    int cable_base;
    int window;
    int delay;
    int mark;
    int frames;
    int sofs;
    int starts;
    int restarts;
    int lips;
    bit up;
    string what;
    note("phase: FC-AL ports with AL_TIME, P1 restarts between the DUT's LISM and the first good frame of another port");
    add_al_time_ports(64'h2000_0000_0000_0100, 300, 300, cable, first, second);
    cable_base = 45;
    cable.cable_words = cable_base;

    // Measure the window on an initialization without the restart.
    mark = own_init_sofs;
    frames = init_other_frames;
    write_control({29'h0, dut_fairness, 2'b11});
    while (own_init_sofs == mark) @(posedge core_clk);
    sofs = first.sofs_received;
    while (first.sofs_received == sofs) @(posedge core_clk);
    lism_word = pcs_word_count;
    while (init_other_frames == frames && dut_phase == PHASE_INIT) @(posedge core_clk);
    window_base = int'(pcs_word_count - lism_word);
    wait_loop_up("AL_TIME loop", 100000.0, up);
    note($sformatf("AL_TIME loop: %0d words from the DUT's LISM at P1 to the first good frame of another port at the DUT, %0d words of cable",
                   window_base, cable_base));

    for (int run = 0; run < 16; run++) begin
      cable.cable_words = $urandom_range(30, 60);
      first.lism_wait = $urandom_range(200, 400);
      second.lism_wait = $urandom_range(200, 400);
      window = window_base + cable.cable_words - cable_base;
      // Stay one LISM with its fill words clear of the window's end, since the window moves by up
      // to that much from the one measured.
      delay = $urandom_range(0, window - 20);
      what = $sformatf("AL_TIME run %0d (cable %0d, AL_TIME %0d and %0d, P1 restarts %0d of %0d words after the DUT's LISM reaches it)",
                       run, cable.cable_words, first.lism_wait, second.lism_wait, delay, window);
      note(what);
      clear_lip_interrupt();

      // Start the DUT twice, the second time after its fourth LIP.
      lips = ser_lips;
      write_control({29'h0, dut_fairness, 2'b11});
      while (ser_lips < lips + 4) @(posedge core_clk);
      write_control({29'h0, dut_fairness, 2'b11});
      mark = own_init_sofs;
      lips = ser_lips;
      while (own_init_sofs == mark && dut_phase == PHASE_INIT) @(posedge core_clk);
      sofs = first.sofs_received;
      if (own_init_sofs == mark) begin
        fail({what, ": DUT never sent its LISM"});
        continue;
      end
      note($sformatf("AL_TIME run %0d: DUT sent %0d LIPs after the second CONTROL.init", run, ser_lips - lips));
      while (first.sofs_received == sofs) @(posedge core_clk);

      // Restart P1 as at power-up.
      restarts = init_restarts;
      frames = init_other_frames;
      starts = second.starts;
      first.power_up_at = first.word_count + delay;
      while (first.power_up_at >= 0) @(posedge core_clk);
      if (init_other_frames != frames)
        fail({what, ": a good frame of another port reached the DUT before P1 restarted, so the case did not run"});

      // P2 starts again on P1's LIPs after each AL_TIME until the DUT passes a restart on, so a
      // second start of P2 shows that the DUT let its first 12 LIPs go by.
      wait_loop_up(what, 100000.0, up);
      if (init_restarts == restarts) fail({what, ": DUT did not start again on the LIPs of P2"});
      else if (second.starts != starts + 1)
        fail($sformatf("%s: DUT did not start again on P2's first 12 LIPs (P2 started %0d times)", what, second.starts - starts));
      note($sformatf("AL_TIME run %0d: DUT started again %0d times, P2 %0d times, loop %0s", run, init_restarts - restarts,
                     second.starts - starts, up ? "up" : "hung"));
      expect_lip_interrupt(what);
      if (!up) recover_loop(what);
    end
    cable.cable_words = 0;
    first.active = 0;
    second.active = 0;
    wait_pcs_words(80);
  endtask

  // B's host restarts B while the DUT forwards A's LISM. The DUT restarts on B's LIPs, A restarts
  // on the DUT's, and the DUT's host writes CONTROL.init just after. With A and B on the earlier
  // rule each port restarts on the 12 LIPs of the one before, so only the DUT can end the chain.
  task automatic restart_chain(restart_rule_t rule);
    loop_port cable;
    loop_port port_a;
    loop_port port_b;
    int restarts;
    int starts_a;
    int lips_a;
    realtime deadline;
    bit up;
    string what;
    string outcome;
    what = $sformatf("B restarts as the DUT forwards A's LISM, A and B on %s", rule.name());
    note({"phase: ", what});
    cable = add_port("cable 33", 64'h0, 8'h00);
    cable.active = 0;
    cable.cable_words = 33;
    port_a = add_port("A", 64'h09F2_FF98_AE3E_1CF0, 8'h00);
    port_b = add_port("B", 64'h1000_0033_D0A7_91B9, 8'h00);
    port_a.hard = 0;
    port_b.hard = 0;
    port_a.lism_wait = 1;
    port_b.lism_wait = 1;
    port_a.restart_rule = rule;
    port_b.restart_rule = rule;
    write_control({29'h0, dut_fairness, 2'b11});
    wait_loop_up({what, ", first initialization"}, 100000.0, up);
    if (!up) recover_loop(what);
    clear_lip_interrupt();

    // Start B from its host.
    restarts = init_restarts;
    port_b.start_init();
    wait_phase(PHASE_INIT, what);
    deadline = $realtime + 20000.0;
    while (!($realtime > deadline || dut_phase != PHASE_INIT || (ser_in_frame && ser_frame_phase == PHASE_INIT && ser_frame.data.size() >= 8
             && ser_frame.data[6] == CODE_LISM && ser_frame.data[7] == port_a.port_name[63:32]))) @(posedge core_clk);
    if (dut_phase != PHASE_INIT || $realtime > deadline) begin
      fail({what, ": DUT never forwarded A's LISM"});
      return;
    end

    // Start B again, then write CONTROL.init as the DUT's next LIPs reach A.
    lips_a = port_a.lips_received;
    starts_a = port_a.starts;
    port_b.start_init();
    while (port_a.lips_received == lips_a && $realtime < deadline) @(posedge core_clk);
    if (port_a.lips_received == lips_a) fail({what, ": no LIP reached A after B started again"});
    #10.0;
    write_control({29'h0, dut_fairness, 2'b11});
    outcome = port_a.starts != starts_a ? "restarted" : "did not restart";
    note($sformatf("%s: A %s on the DUT's LIPs", what, outcome));

    wait_loop_up(what, 60000.0, up);
    note($sformatf("%s: DUT started %0d times", what, init_restarts - restarts + 1));
    if (init_restarts < restarts + 2) fail({what, ": DUT did not start again on B's LIPs and on CONTROL.init"});
    expect_lip_interrupt(what);
    if (!up) recover_loop(what);
    cable.cable_words = 0;
    port_a.active = 0;
    port_b.active = 0;
    wait_pcs_words(80);
  endtask

  // R0 starts as at power-up and the DUT starts on the LIPs that R1 sends when it starts on R0's.
  // R0 starts again as the DUT's first LISM reaches it, or some words later, and R1 passes that
  // restart on as a run of LIPs, which the DUT must take as another port's although its count
  // still holds the LIPs that R0 absorbed.
  task automatic restart_passed_on();
    loop_port cables [3];
    loop_port first;
    loop_port second;
    int delays [4] = '{0, 60, 120, 180};
    int mark;
    int sofs;
    int restarts;
    bit up;
    string what;
    note("phase: a restart passed on as a run of LIPs reaches the DUT soon after its own LIP phase");
    foreach (cables[i]) begin
      cables[i] = add_port($sformatf("cable %0d", i), 64'h0, 8'h00);
      cables[i].active = 0;
      if (i == 0) first = add_port("R0", 64'h2000_0000_0000_0301, 8'h00);
      if (i == 1) second = add_port("R1", 64'h2000_0000_0000_0302, 8'h00);
    end
    cables[0].cable_words = 21;
    cables[1].cable_words = 21;
    cables[2].cable_words = 9;
    first.hard = 0;
    second.hard = 0;
    first.lism_wait = 1;
    second.lism_wait = 1;
    write_control({29'h0, dut_fairness, 2'b11});
    wait_loop_up("passed-on restart, first initialization", 100000.0, up);
    if (!up) recover_loop("passed-on restart");

    foreach (delays[i]) begin
      what = $sformatf("R0 starts again %0d words after the DUT's first LISM reaches it", delays[i]);
      note(what);
      wait_pcs_words(400);
      clear_lip_interrupt();
      mark = own_init_sofs;
      first.start_init();
      wait_phase(PHASE_INIT, what);
      while (own_init_sofs == mark && dut_phase == PHASE_INIT) @(posedge core_clk);
      sofs = first.sofs_received;
      while (first.sofs_received == sofs) @(posedge core_clk);
      wait_pcs_words(delays[i]);
      restarts = init_restarts;
      first.start_init();
      wait_loop_up(what, 60000.0, up);
      if (up && init_restarts == restarts) fail({what, ": DUT did not start again on R1's LIPs"});
      note($sformatf("%s: DUT started again %0d times, loop %0s", what, init_restarts - restarts, up ? "up" : "hung"));
      expect_lip_interrupt(what);
      if (!up) recover_loop(what);
    end
    first.active = 0;
    second.active = 0;
    foreach (cables[i]) cables[i].cable_words = 0;
    wait_pcs_words(80);
  endtask

  // Three ports on the plan's rule with no cable. Right after a cold start the second and third
  // ports still count the LIPs that the port after each absorbed, and the first port's host
  // starts it again. The second port takes its count off the first's LIPs, starts again on the
  // next, and goes on sending LIPs while the first's run arrives, so the third port also empties
  // its count and starts again.
  task automatic restart_held_count(bit dut_first);
    loop_port second;
    loop_port third;
    loop_port first;
    loop_port models [2];
    int delays [3] = '{30, 60, 120};
    int restarts;
    bit up;
    string what;
    string rotation;
    rotation = dut_first ? "the DUT started twice" : "a model port started twice, the DUT second";
    note({"phase: three ports with no cable, ", rotation});
    if (dut_first) begin
      second = add_port("Y0", 64'h2000_0000_0000_0501, 8'h00);
      third = add_port("Y1", 64'h2000_0000_0000_0502, 8'h00);
      models = '{second, third};
    end else begin
      third = add_port("Y1", 64'h2000_0000_0000_0502, 8'h00);
      first = add_port("Y0", 64'h2000_0000_0000_0501, 8'h00);
      models = '{third, first};
    end
    foreach (models[i]) begin
      models[i].lism_wait = 1;
      models[i].hard = 0;
    end

    foreach (delays[i]) begin
      what = $sformatf("held count, %s, second start %0d words after its LIP phase", rotation, delays[i]);
      note(what);
      wait_pcs_words(400);
      clear_lip_interrupt();
      restarts = init_restarts;

      // Start cold from the first port.
      if (dut_first) begin
        write_control({29'h0, dut_fairness, 2'b11});
        while (!init_lip_over && dut_phase == PHASE_INIT) @(posedge core_clk);
      end else begin
        first.start_init();
        wait_phase(PHASE_INIT, what);
        while (first.state == ST_INIT_LIP) @(posedge core_clk);
      end
      wait_pcs_words(delays[i]);

      // Start the first port again from its host.
      if (dut_first) write_control({29'h0, dut_fairness, 2'b11});
      else first.start_init();
      wait_loop_up(what, 60000.0, up);
      note($sformatf("%s: DUT started again %0d times, loop %0s", what, init_restarts - restarts, up ? "up" : "hung"));
      if (up && !dut_first && init_restarts == restarts) fail({what, ": DUT did not start again on the first port's LIPs"});
      expect_lip_interrupt(what);
      if (!up) recover_loop(what);
    end
    foreach (models[i]) models[i].active = 0;
    wait_pcs_words(80);
  endtask

  // Two FC-AL ports that start nothing in their AL_TIME wait. P2 starts again as at power-up
  // about 100 words after CONTROL.init, while the DUT's count still holds LIPs that P1 absorbed.
  // The DUT starts again on P2's LIPs, and P2's run is its starting run, so it sends LIPs until
  // P1's wait has ended and P1 starts again on them.
  task automatic restart_unanswered();
    loop_port cable;
    loop_port first;
    loop_port second;
    int delays [4] = '{60, 100, 140, 100};
    int restarts;
    bit up;
    string what;
    note("phase: FC-AL ports, P2 starts again as at power-up soon after a cold start");
    add_al_time_ports(64'h2000_0000_0000_0600, 300, 300, cable, first, second);

    foreach (delays[i]) begin
      cable.cable_words = i == 3 ? 40 : 0;
      what = $sformatf("P2 starts again %0d words after CONTROL.init, %0d words of cable", delays[i], cable.cable_words);
      note(what);
      wait_pcs_words(400);
      clear_lip_interrupt();
      restarts = init_restarts;
      write_control({29'h0, dut_fairness, 2'b11});
      second.power_up_at = second.word_count + delays[i];
      wait_loop_up(what, 100000.0, up);
      note($sformatf("%s: DUT started again %0d times, loop %0s", what, init_restarts - restarts, up ? "up" : "hung"));
      if (up && init_restarts == restarts) fail({what, ": DUT did not start again on P2's LIPs"});
      expect_lip_interrupt(what);
      if (!up) recover_loop(what);
    end
    cable.cable_words = 0;
    first.active = 0;
    second.active = 0;
    wait_pcs_words(80);
  endtask

  // The DUT with one repeating port whose elasticity buffer inserts a copy of the last LIP of a
  // run, so the DUT's own LIPs can come back one more than it sent. CONTROL.init is written
  // again as the DUT's first LISM starts, while the LIPs of the first LIP phase are still in the
  // cable, so the new LIPs return as a later run that the count covers. The repeater inserts
  // either after every run or from the second start on, when the tail of the first LIP phase
  // has passed it, and the DUT must not start again on its own words.
  task automatic own_run_with_copy();
    loop_port repeater;
    int cables [3] = '{20, 40, 60};
    int restarts;
    int inserted;
    int mark;
    bit up;
    string what;
    string when;
    note("phase: DUT and a repeating port that inserts a copy of the last LIP of a run");
    repeater = add_port("repeater", 64'h0, 8'h00);
    repeater.active = 0;

    for (int every = 1; every >= 0; every--) begin
      foreach (cables[i]) begin
        repeater.cable_words = cables[i];
        when = every ? "after every run" : "from the second start on";
        what = $sformatf("own LIPs with a copy inserted %s, %0d words of cable", when, cables[i]);
        note(what);
        wait_pcs_words(400);
        clear_lip_interrupt();
        repeater.insert_lip = every;
        inserted = repeater.lips_inserted;
        mark = own_init_sofs;
        write_control({29'h0, dut_fairness, 2'b11});
        while (own_init_sofs == mark && dut_phase == PHASE_INIT) @(posedge core_clk);
        restarts = init_restarts;
        write_control({29'h0, dut_fairness, 2'b11});
        repeater.insert_lip = 1;
        wait_loop_up(what, 60000.0, up);
        note($sformatf("%s: %0d LIPs inserted, DUT started %0d times", what, repeater.lips_inserted - inserted,
                       init_restarts - restarts + 1));
        if (repeater.lips_inserted == inserted) fail({what, ": the repeater inserted no LIP, so the case did not run"});
        if (init_restarts != restarts + 1) fail($sformatf("%s: DUT started again %0d times on its own words", what, init_restarts - restarts - 1));
        reg_expect(A_IRQ_STATUS, 32'h0, 32'h4, {what, ": no LIP interrupt"});
        if (!up) recover_loop(what);
        repeater.insert_lip = 0;
      end
    end
    repeater.cable_words = 0;
    wait_pcs_words(80);
  endtask

  // The DUT alone behind a long cable receives its own LIPs for a whole round trip after its LIP
  // phase, and none of them may start it again. The DUT starts from a core reset, so that it has
  // no previous AL_PA, and the second CONTROL.init comes as the first LISM starts, while the LIPs
  // of the LIP phase before are still coming back.
  task automatic long_loop_alone();
    loop_port cable;
    int cables [3] = '{347, 200, 600};
    string starts [2] = '{"CONTROL.enable", "CONTROL.init as the first LISM starts"};
    int restarts;
    int expected;
    int mark;
    realtime written;
    realtime first_back;
    realtime last_back;
    bit up;
    string what;
    note("phase: DUT alone behind a long cable, from a core reset");
    check_counters("restart rules before the reset");
    cable = add_port("cable", 64'h0, 8'h00);
    cable.active = 0;
    apply_resets(1, 1, 1, RESET_NS);
    core_wait(10);
    configure(64'h1000_0000_0000_0000, 9'h000, 16'h0000, 1);

    foreach (cables[i]) begin
      // Change the cable with the DUT disabled, so only IDLEs are dropped.
      reg_write_word(A_CONTROL, {29'h0, dut_fairness, 2'b00});
      core_wait(200);
      cable.cable_words = cables[i];
      wait_pcs_words(cables[i] + 100);

      foreach (starts[j]) begin
        what = $sformatf("alone, %0d words of cable, %s", cables[i], starts[j]);
        note(what);
        reg_write_word(A_IRQ_STATUS, 32'h1F);
        irq_must = 5'b0;
        irq_may = 5'b0;
        restarts = init_restarts;
        expected = 0;

        // Start, and time the first and the last of the own LIPs that come back.
        mark = own_init_sofs;
        written = $realtime;
        write_control({29'h0, dut_fairness, j == 0 ? 2'b01 : 2'b11});
        if (j == 1) begin
          while (own_init_sofs == mark && dut_phase == PHASE_INIT) @(posedge core_clk);
          write_control({29'h0, dut_fairness, 2'b11});
          expected = 1;
        end else begin
          while (!pcs_lip_run && dut_phase == PHASE_INIT) @(posedge core_clk);
          first_back = $realtime;
          while (pcs_lip_run && dut_phase == PHASE_INIT) @(posedge core_clk);
          last_back = $realtime;
          note($sformatf("%s: own LIPs back from %.2f us to %.2f us after the write", what, (first_back - written) / 1000.0,
                         (last_back - written) / 1000.0));
        end
        wait_loop_up(what, 400000.0, up);
        note($sformatf("%s: DUT started %0d times, loop %0s", what, init_restarts - restarts + 1, up ? "up" : "hung"));
        if (init_restarts != restarts + expected)
          fail($sformatf("%s: DUT started again %0d times on its own words", what, init_restarts - restarts - expected));
        if (up && (!dut_master || dut_alpa != 8'h01))
          fail($sformatf("%s: DUT took %02h, master %0d, expected 01 as master", what, dut_alpa, dut_master));
        reg_expect(A_IRQ_STATUS, 32'h1, 32'h5, {what, ": IRQ_STATUS init done and no LIP"});
        reg_expect(A_STATUS, 32'h100, 32'h100, {what, ": STATUS loop_up"});
        if (!up) recover_loop(what);
        wait_pcs_words(100);
      end
    end
    cable.cable_words = 0;
    wait_pcs_words(80);
  endtask

  // Two FC-AL ports whose AL_TIME is longer than the round trip of about 370 words, so the tail
  // of a long LIP run reaches them in their wait. Each start, by the DUT's host or by either port,
  // and each restart during an initialization must finish.
  task automatic long_loop_al_time();
    loop_port cable;
    loop_port first;
    loop_port second;
    string starts [4] = '{"P1 starts", "P2 starts, P1 starts again 300 words later",
                          "CONTROL.init, P2 starts again 400 words later",
                          "CONTROL.init, P2 starts again 400 words later and P1 1,500 words later"};
    int restarts;
    int starts_first;
    int starts_second;
    longint begin_word;
    bit up;
    string what;
    note("phase: FC-AL ports with an AL_TIME beyond the round trip, 350 words of cable");
    add_al_time_ports(64'h2000_0000_0000_0700, 450, 500, cable, first, second);
    cable.cable_words = 150;
    first.cable_words = 100;
    second.cable_words = 100;
    write_control({29'h0, dut_fairness, 2'b11});
    wait_loop_up("long FC-AL loop, CONTROL.init", 400000.0, up);
    if (!up) recover_loop("long FC-AL loop");

    foreach (starts[i]) begin
      what = $sformatf("long FC-AL loop, %s", starts[i]);
      note(what);
      wait_pcs_words(400);
      clear_lip_interrupt();
      restarts = init_restarts;
      starts_first = first.starts;
      starts_second = second.starts;
      begin_word = pcs_word_count;
      case (i)
        0: first.start_init();
        1: begin
          second.start_init();
          first.power_up_at = first.word_count + 300;
        end
        default: begin
          write_control({29'h0, dut_fairness, 2'b11});
          second.power_up_at = second.word_count + 400;
          if (i == 3) first.power_up_at = first.word_count + 1500;
        end
      endcase
      // Allow the last case to drain the DUT's count 12 LIPs at a time, one AL_TIME of P2 each.
      wait_loop_up(what, i == 3 ? 800000.0 : 400000.0, up);
      note($sformatf("%s: DUT started again %0d times, P1 started %0d times, P2 %0d times, loop %0s in %.1f us", what,
                     init_restarts - restarts, first.starts - starts_first, second.starts - starts_second,
                     up ? "up" : "hung", (pcs_word_count - begin_word) * pcs_period / 1000.0));
      expect_lip_interrupt(what);
      if (!up) recover_loop(what);
    end
    foreach (ports[i]) ports[i].cable_words = 0;
    first.active = 0;
    second.active = 0;
    wait_pcs_words(80);
  endtask

  // Ports on the plan's rule behind 350 words of cable, started by the DUT's host and by a port,
  // each time once more during the initialization.
  task automatic long_loop_plan(int count);
    loop_port cable;
    loop_port others [$];
    string starts [2];
    int restarts;
    longint begin_word;
    bit up;
    string what;
    note($sformatf("phase: %0d ports on the plan's rule, 350 words of cable", count));
    cable = add_port("cable", 64'h0, 8'h00);
    cable.active = 0;
    for (int i = 0; i < count; i++) begin
      others.push_back(add_port($sformatf("Q%0d", i), 64'h2000_0000_0000_0801 + i, 8'h00));
      others[i].hard = 0;
      others[i].lism_wait = 1;
    end
    cable.cable_words = 350 - 100 * (count - 1);
    for (int i = 0; i < count - 1; i++) others[i].cable_words = 100;
    starts[0] = count == 2 ? "Q0 starts, CONTROL.init 300 words later" : "Q1 starts, Q0 starts again 300 words later";
    starts[1] = count == 2 ? "CONTROL.init, Q1 starts again 400 words later" : "CONTROL.init, Q2 starts again 400 words later";
    write_control({29'h0, dut_fairness, 2'b11});
    wait_loop_up($sformatf("long loop of %0d plan ports, CONTROL.init", count), 400000.0, up);
    if (!up) recover_loop("long loop of plan ports");

    foreach (starts[i]) begin
      what = $sformatf("long loop of %0d plan ports, %s", count, starts[i]);
      note(what);
      wait_pcs_words(400);
      clear_lip_interrupt();
      restarts = init_restarts;
      begin_word = pcs_word_count;
      if (i == 0) begin
        others[count - 2].start_init();
        while (pcs_word_count < begin_word + 300) @(posedge core_clk);
        if (count == 2) write_control({29'h0, dut_fairness, 2'b11});
        else others[0].start_init();
      end else begin
        write_control({29'h0, dut_fairness, 2'b11});
        while (pcs_word_count < begin_word + 400) @(posedge core_clk);
        others[count - 1].start_init();
      end
      wait_loop_up(what, 400000.0, up);
      note($sformatf("%s: DUT started again %0d times, loop %0s in %.1f us", what, init_restarts - restarts,
                     up ? "up" : "hung", (pcs_word_count - begin_word) * pcs_period / 1000.0));
      expect_lip_interrupt(what);
      if (!up) recover_loop(what);
    end
    foreach (ports[i]) ports[i].cable_words = 0;
    foreach (others[i]) others[i].active = 0;
    wait_pcs_words(80);
  endtask

  // The DUT and one port of the plan's rule, both from a core reset, the port started by its host
  // within a round trip of the DUT. Each LIP phase ends on the other's LIPs, long before its own
  // wave has come round. Neither may take the other's answer to its LIPs as a restart, and the
  // DUT as master may take only the frames of this initialization as returned.
  task automatic two_plan_starts(int first_run, int last_run);
    loop_port cable;
    loop_port other;
    int base;
    int out_words;
    int back_words;
    int delay;
    bit dut_first;
    string first_name;
    string second_name;
    int restarts;
    int other_starts;
    longint begin_word;
    bit up;
    string what;
    base = ports.size();
    for (int run = first_run; run <= last_run; run++) begin
      // Take the case drawn in the review and its mirror, with the DUT started second, then random
      // cables, order and start points.
      if (run <= 1) begin
        dut_first = run == 0;
        out_words = dut_first ? 490 : 285;
        back_words = dut_first ? 285 : 490;
        delay = 240;
      end else begin
        dut_first = $urandom_range(0, 1);
        out_words = $urandom_range(300, 600);
        back_words = $urandom_range(150, 450);
        if (!dut_first) begin
          delay = out_words;
          out_words = back_words;
          back_words = delay;
        end
        delay = $urandom_range(0, out_words + back_words + 16);
      end
      second_name = dut_first ? "Q" : "DUT";
      first_name = dut_first ? "the DUT" : "Q";
      what = $sformatf("two plan ports from a core reset, %0d and %0d words of cable, %s started %0d words after %s",
                       out_words, back_words, second_name, delay, first_name);
      note({"phase: ", what});
      while (ports.size() > base) void'(ports.pop_back());
      cable = add_port("cable", 64'h0, 8'h00);
      cable.active = 0;
      cable.cable_words = out_words;
      other = add_port("Q", 64'h2000_0000_0000_0B01, 8'h00);
      other.hard = 0;
      other.lism_wait = 1;
      other.cable_words = back_words;

      // Reset, and let the cables fill with IDLE before the start.
      apply_resets(1, 1, 1, RESET_NS);
      core_wait(10);
      configure(64'h1000_0000_0000_0000, 9'h000, 16'h0000, 1);
      reg_write_word(A_IRQ_ENABLE, 32'h1B);
      wait_pcs_words(out_words + back_words + 100);
      reg_write_word(A_IRQ_STATUS, 32'h1F);
      irq_must = 5'b0;
      irq_may = 5'b0;
      init_loop_min_ns = 0.9 * (out_words + back_words) * pcs_period;
      restarts = init_restarts;

      // Start both, then hold the loop for 100,000 core cycles.
      begin_word = pcs_word_count;
      if (dut_first) begin
        write_control({29'h0, dut_fairness, 2'b01});
        other.power_up_at = other.word_count + delay;
      end else begin
        other.start_init();
        wait_pcs_words(delay);
        write_control({29'h0, dut_fairness, 2'b01});
      end
      wait_loop_up(what, 1000000.0, up);
      note($sformatf("%s: loop %0s in %.1f us, DUT started again %0d times, Q started %0d times", what, up ? "up" : "hung",
                     (pcs_word_count - begin_word) * pcs_period / 1000.0, init_restarts - restarts, other.starts));
      other_starts = other.starts;
      if (up) begin
        core_wait(100000);
        if (dut_phase == PHASE_INIT || other.in_init() || !other.loop_up)
          fail($sformatf("%s: loop started again without a new start (DUT %s, Q %s)", what, dut_phase.name(), other.state.name()));
      end
      if (init_restarts != restarts) fail($sformatf("%s: DUT started again %0d times", what, init_restarts - restarts));
      // Q starts once more where the DUT's LIPs reach it before its host starts it. Started first,
      // Q starts once.
      if (other.starts > 2 || (other.starts == 2 && (!dut_first || delay < out_words - 8))
          || (other.starts == 1 && dut_first && delay > out_words + 24))
        fail($sformatf("%s: Q started %0d times", what, other.starts));
      if (up && (!dut_master || dut_alpa != 8'h01))
        fail($sformatf("%s: DUT took %02h, master %0d, expected 01 as master", what, dut_alpa, dut_master));
      // Where Q's LIPs already arrive as CONTROL.enable takes effect, the LIP may start the
      // initialization instead, so bit 2 is free.
      if (!dut_first && delay + 16 >= back_words) begin
        irq_may[IRQ_LIP] = 1'b1;
        reg_expect(A_IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS init done"});
      end else
        reg_expect(A_IRQ_STATUS, 32'h1, 32'h5, {what, ": IRQ_STATUS init done and no LIP"});
      reg_expect(A_STATUS, 32'h100, 32'h100, {what, ": STATUS loop_up"});
      init_loop_min_ns = 0.0;
      if (!up) recover_loop(what);
    end
    reg_write_word(A_IRQ_ENABLE, 32'h1F);
    while (ports.size() > base) void'(ports.pop_back());
    wait_pcs_words(80);
  endtask

  // The DUT, with the lowest name, and ports of the plan's rule behind the given cables (the first
  // from the DUT), all from a core reset and started at the given word times: -1 is the DUT's host
  // (CONTROL.enable, then CONTROL.init), 0 and up a port's host. Own LISMs of an abandoned
  // initialization come back after the DUT's last start, and the DUT must not take them for its
  // present ones.
  task automatic abandoned_lism(string what, int cables [$], int times [$], int who [$]);
    loop_port cable;
    loop_port others [$];
    longint begin_word;
    int restarts;
    int total;
    bit enabled;
    bit up;
    note({"phase: ", what});
    cable = add_port("cable", 64'h0, 8'h00);
    cable.active = 0;
    cable.cable_words = cables[0];
    total = cables[0];
    for (int i = 1; i < cables.size(); i++) begin
      others.push_back(add_port($sformatf("S%0d", i), 64'h2000_0000_0000_0C00 + 64'(i), 8'h00));
      others[i - 1].hard = 0;
      others[i - 1].lism_wait = 1;
      others[i - 1].cable_words = cables[i];
      total += cables[i];
    end

    // Reset, and let the cables fill with IDLE before the first start.
    apply_resets(1, 1, 1, RESET_NS);
    core_wait(10);
    configure(64'h1000_0000_0000_0000, 9'h000, 16'h0000, 1);
    reg_write_word(A_IRQ_ENABLE, 32'h1B);
    wait_pcs_words(total + 100);
    reg_write_word(A_IRQ_STATUS, 32'h1F);
    irq_must = 5'b0;
    irq_may = 5'b0;
    irq_may[IRQ_LIP] = 1'b1;
    restarts = init_restarts;

    // Start at the given points.
    enabled = 0;
    begin_word = pcs_word_count;
    foreach (times[i]) begin
      while (pcs_word_count < begin_word + times[i]) @(posedge core_clk);
      if (who[i] >= 0) others[who[i]].start_init();
      else begin
        write_control({29'h0, dut_fairness, enabled ? 2'b11 : 2'b01});
        enabled = 1;
      end
    end
    wait_loop_up(what, (10.0 * total + 2000.0) * pcs_period + return_wait_ns(), up);
    note($sformatf("%s: loop %0s after %0d words, DUT started again %0d times, %0d frames of abandoned initializations passed, LIFA %0d words after the first LISM",
                   what, up ? "up" : "hung", pcs_word_count - begin_word, init_restarts - restarts, init_stale_frames,
                   init_lifa_word - init_first_lism_word));
    if (up && (!dut_master || dut_alpa != 8'h01))
      fail($sformatf("%s: DUT took %02h, master %0d, expected 01 as master", what, dut_alpa, dut_master));
    if (up && init_lifa_word - init_first_lism_word < total)
      fail($sformatf("%s: DUT sent LIFA %0d words after the first LISM of its initialization, where the cables alone take %0d",
                     what, init_lifa_word - init_first_lism_word, total));
    reg_expect(A_IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS init done"});
    reg_expect(A_STATUS, 32'h100, 32'h100, {what, ": STATUS loop_up"});
    if (!up) recover_loop(what);
    reg_write_word(A_IRQ_ENABLE, 32'h1F);
    foreach (ports[i]) ports[i].cable_words = 0;
    foreach (others[i]) others[i].active = 0;
    wait_pcs_words(80);
  endtask

  // X after the DUT ends its LIP phase when the DUT's long run has passed, so its count holds the
  // whole run, which Y absorbed. The DUT's host then starts it again and Y's host starts Y 20 words
  // later. Y's run reaches the DUT after its first LIP, with its count above 0, so the DUT takes
  // that run as its first and ends its LIP phase on it, and X takes the DUT's LIPs off its count.
  // No port passes a LIP on to Y, so Y's run does not end. The loop must still finish.
  task automatic held_count_hides_start(int cable_words);
    loop_port cable;
    loop_port holder;
    loop_port starter;
    int restarts;
    bit up;
    string what;
    what = $sformatf("DUT started again by its host just before another port's LIPs arrive, behind a port with a held count, %0d words of cable",
                     cable_words);
    note({"phase: ", what});
    cable = add_port("cable", 64'h0, 8'h00);
    cable.active = 0;
    holder = add_port("X", 64'h2000_0000_0000_0901, 8'h00);
    starter = add_port("Y", 64'h2000_0000_0000_0902, 8'h00);
    holder.hard = 0;
    starter.hard = 0;
    holder.lism_wait = 1;
    starter.lism_wait = 1;
    cable.cable_words = cable_words;
    holder.cable_words = 20;
    starter.cable_words = 10;
    wait_pcs_words(200);
    clear_lip_interrupt();
    restarts = init_restarts;

    // Start the loop, then the DUT again well after its LIP phase.
    write_control({29'h0, dut_fairness, 2'b11});
    while (!init_lip_over && dut_phase == PHASE_INIT) @(posedge core_clk);
    wait_pcs_words(400);
    note($sformatf("%s: X holds a count of %0d", what, holder.lip_credit));
    write_control({29'h0, dut_fairness, 2'b11});
    wait_pcs_words(20);
    starter.start_init();
    // Only the return wait ends Y's run.
    wait_loop_up(what, 60000.0 + return_wait_ns(), up);
    note($sformatf("%s: DUT started again %0d times, loop %0s, X count %0d, Y sent %0d LIPs", what, init_restarts - restarts,
                   up ? "up" : "hung", holder.lip_credit, starter.lip_sent));
    expect_lip_interrupt(what);
    if (!up) recover_loop(what);
    foreach (ports[i]) ports[i].cable_words = 0;
    holder.active = 0;
    starter.active = 0;
    wait_pcs_words(80);
  endtask

  // Loops of 2 or 3 ports on the plan's rule with 0 to 120 words of cable between any two, and
  // one or two restarts at random points of an initialization that CONTROL.init starts.
  task automatic random_restarts();
    loop_port cables [4];
    loop_port others [3];
    int count;
    int words;
    int length;
    int restarts;
    int delays [2];
    int who [2];
    int swap;
    longint begin_word;
    bit up;
    string what;
    note("phase: random restarts, 2 or 3 ports on the plan's rule, 0 to 120 words of cable");
    foreach (others[i]) begin
      cables[i] = add_port($sformatf("cable %0d", i), 64'h0, 8'h00);
      cables[i].active = 0;
      others[i] = add_port($sformatf("R%0d", i), 64'h0, 8'h00);
      others[i].hard = 0;
      others[i].lism_wait = 1;
    end
    cables[3] = add_port("cable 3", 64'h0, 8'h00);
    cables[3].active = 0;
    write_control({29'h0, dut_fairness, 2'b11});
    wait_loop_up("random restarts, first initialization", 200000.0, up);
    if (!up) recover_loop("random restarts");

    for (int run = 0; run < 16; run++) begin
      count = $urandom_range(2, 3);

      words = 0;
      foreach (cables[i]) begin
        cables[i].cable_words = i <= count ? $urandom_range(0, 120) : 0;
        words += cables[i].cable_words;
      end
      foreach (others[i]) begin
        others[i].active = i < count;
        others[i].port_name = {$urandom_range(32'h0800_0000, 32'h1800_0000), $urandom};
      end

      // Draw the restart points over a rough initialization length.
      length = 8 * (words + count + 20) + 200;
      foreach (delays[i]) begin
        delays[i] = $urandom_range(0, length);
        who[i] = $urandom_range(0, count);
      end
      if (delays[1] < delays[0]) begin
        swap = delays[0];
        delays[0] = delays[1];
        delays[1] = swap;
        swap = who[0];
        who[0] = who[1];
        who[1] = swap;
      end
      if ($urandom_range(0, 1) == 0) delays[1] = -1;
      what = $sformatf("random run %0d, %0d ports (cables %0d %0d %0d %0d, restart by %s at %0d words%s)", run, count,
                       cables[0].cable_words, cables[1].cable_words, cables[2].cable_words, cables[3].cable_words,
                       who[0] == count ? "DUT" : others[who[0]].label, delays[0],
                       delays[1] < 0 ? "" : $sformatf(", by %s at %0d", who[1] == count ? "DUT" : others[who[1]].label, delays[1]));
      note(what);
      clear_lip_interrupt();
      restarts = init_restarts;

      // Start from the DUT, then restart at the drawn points.
      begin_word = pcs_word_count;
      write_control({29'h0, dut_fairness, 2'b11});
      foreach (delays[i]) begin
        if (delays[i] < 0) continue;
        while (pcs_word_count < begin_word + delays[i]) @(posedge core_clk);
        if (who[i] == count) write_control({29'h0, dut_fairness, 2'b11});
        else others[who[i]].start_init();
      end
      // A start that a held count hides stalls the loop for up to one return wait.
      wait_loop_up(what, 4.0 * length * 1.5 * core_period + return_wait_ns(), up);
      note($sformatf("random run %0d: DUT started %0d times, loop %0s", run, init_restarts - restarts + 1, up ? "up" : "hung"));
      expect_lip_interrupt(what);
      if (!up) recover_loop(what);
    end
    foreach (others[i]) others[i].active = 0;
    foreach (cables[i]) cables[i].cable_words = 0;
    wait_pcs_words(80);
  endtask

  // One port cuts the frame it sends and sends LIP until it receives one, as at power-up. The
  // DUT must start again, and both ports must finish.
  task automatic restart_case(loop_port other, string what, logic [31:0] code);
    int restarts;
    reg_write_word(A_IRQ_STATUS, 32'h4);
    irq_must[IRQ_LIP] = 1'b0;
    irq_may[IRQ_LIP] = 1'b0;
    restarts = init_restarts;
    other.restart_code = code;
    reinit(what);
    if (other.restart_code != 0 || other.restart_in_wait >= 0) begin
      fail({what, ": the other port never reached the restart point, so the case did not run"});
      other.restart_code = 0;
      other.restart_in_wait = -1;
    end
    if (init_restarts == restarts) fail({what, ": no LIP came that restarts initialization"});
    reg_expect(A_IRQ_STATUS, 32'h4, 32'h4, {what, ": LIP interrupt"});
  endtask

  // A register write that lands inside the LIRP the DUT sends as master; the frame must leave whole.
  task automatic write_in_init_frame(string what, bit restart);
    received_frame f;
    realtime deadline;
    deadline = $realtime + 100000.0;
    while (!(ser_in_frame && ser_frame_own && ser_frame_phase == PHASE_INIT && ser_frame.data.size() >= 7
             && ser_frame.data[6] == CODE_LIRP) && $realtime < deadline) @(posedge core_clk);
    if ($realtime >= deadline) begin
      fail({what, ": DUT never sent LIRP"});
      return;
    end
    f = ser_frame;
    if (restart) write_control({29'h0, dut_fairness, 2'b11});
    else reg_write_word(A_CONTROL, {29'h0, dut_fairness, 2'b00});
    if (f.closed) fail({what, ": the write was acknowledged after the LIRP had ended, so the case did not run"});
  endtask

  // ------------------------------------------------------------------------------------------
  // arbitration, hand-over and the access fairness window

  task automatic test_arbitration();
    loop_port low;
    loop_port high;
    int mark;
    int idles_sent;
    low = add_port("low E8", 64'h2000_0000_0000_00E8, 8'hE8);
    high = add_port("high 01", 64'h2000_0000_0000_0001, 8'h01);
    start_clocks_and_reset();
    configure(64'h2000_0000_0000_0010, 9'h110, 16'h0C0D, 1);
    bring_up("arbitration");
    write_login(1, {1'b1, 23'h0, 8'hE8}, 32'h0);
    write_login(2, {1'b1, 23'h0, 8'h01}, 32'h0);
    for (int e = 0; e < 6; e++) write_exchange(e, {16'h0100 + 16'(e), 16'h0}, {1'b1, 7'd1, 24'h0});
    for (int e = 6; e < 10; e++) write_exchange(e, {16'h0100 + 16'(e), 16'h0}, {1'b1, 7'd2, 24'h0});
    for (int e = 10; e < 12; e++) write_exchange(e, {16'hFFFF, 16'h0}, {1'b1, 7'd2, 24'h0});

    note("phase: a higher-priority port wins while the DUT arbitrates");
    mark = circuit_log.size();
    dut_arb_seen = 0;
    for (int i = 0; i < 3; i++) tx_queue.push_back(make_command(i, 8'h01, 64, 0));
    while (!dut_arb_seen) @(posedge core_clk);
    for (int i = 0; i < 3; i++) high.outgoing.push_back(make_frame(8'h01, 8'hE8, 100 + i, 8'h01, 64, 16'(i), 0, 16'h0, 0));
    wait_traffic("priority", 300.0);
    wait_circuit_closed("priority");
    expect_order("priority", mark, '{"01>e8", "DUT>e8"});

    note("phase: fairness on, hand-over between destinations");
    mark = circuit_log.size();
    tx_queue.push_back(make_command(0, 8'h01, 64, 0));
    tx_queue.push_back(make_command(1, 8'h01, 64, 0));
    tx_queue.push_back(make_command(6, 8'h01, 64, 0));
    tx_queue.push_back(make_command(2, 8'h01, 64, 0));
    while (circuit_log.size() == mark) @(posedge core_clk);
    for (int i = 0; i < 2; i++) low.outgoing.push_back(make_frame(8'hE8, 8'h01, 110 + i, 8'h01, 64, 16'(i), 0, 16'h0, 0));

    // The receive clock stops as the first circuit ends, so the DUT inserts IDLEs while its next
    // command waits for the fairness window. An inserted IDLE must not open the window.
    while (dut_phase != PHASE_CIRCUIT) @(posedge core_clk);
    while (dut_phase == PHASE_CIRCUIT) @(posedge core_clk);
    pcs_stopped = 1;
    if (access_window) fail("fairness on: an IDLE arrived before the receive clock stopped, so the window test did not run");
    dut_arb_seen = 0;
    idles_sent = 0;
    repeat (60) begin
      @(posedge core_clk);
      if (ser_valid === 1'b1 && ser_ready === 1'b1 && {ser_k, ser_data} == W_IDLE) idles_sent++;
    end
    pcs_stopped = 0;
    if (dut_arb_seen) fail("fairness on: DUT arbitrated on inserted IDLEs while the receive clock was stopped");
    if (idles_sent < 20) fail($sformatf("fairness on: only %0d IDLEs sent while the receive clock was stopped", idles_sent));
    note($sformatf("fairness on: %0d IDLEs inserted while the receive clock was stopped, no arbitration", idles_sent));
    wait_traffic("fairness on", 300.0);
    wait_circuit_closed("fairness on");
    expect_order("fairness on", mark, '{"DUT>e8", "e8>01", "DUT>01", "DUT>e8"});

    note("phase: fairness off");
    reg_write_word(A_CONTROL, 32'h1);
    mark = circuit_log.size();
    tx_queue.push_back(make_command(3, 8'h01, 64, 0));
    tx_queue.push_back(make_command(7, 8'h01, 64, 0));
    while (circuit_log.size() == mark) @(posedge core_clk);
    for (int i = 0; i < 2; i++) low.outgoing.push_back(make_frame(8'hE8, 8'h01, 120 + i, 8'h01, 64, 16'(i + 2), 0, 16'h0, 0));
    wait_traffic("fairness off", 300.0);
    wait_circuit_closed("fairness off");
    expect_order("fairness off", mark, '{"DUT>e8", "DUT>01", "e8>01"});

    note("phase: OPN for the DUT while it arbitrates");
    reg_write_word(A_CONTROL, 32'h5);
    mark = circuit_log.size();
    dut_arb_seen = 0;
    tx_queue.push_back(make_command(4, 8'h01, 64, 0));
    while (!dut_arb_seen) @(posedge core_clk);
    high.outgoing.push_back(partner_data(high, 10, 64, 0));
    high.outgoing.push_back(partner_data(high, 11, 64, 1));
    wait_traffic("OPN while arbitrating", 300.0);
    wait_circuit_closed("OPN while arbitrating");
    expect_order("OPN while arbitrating", mark, '{"01>10", "DUT>e8"});
    lip_around_commit(low, high);
    check_counters("arbitration");
    check_all_entries("arbitration");
  endtask

  // The port after the partner starts an initialization at a point that moves across the EOF of
  // the DUT's second frame, so that the LIP reaches the DUT before, at and after its commitment to
  // the third. A committed frame must leave whole ahead of the LIP, while the partner is still in
  // the circuit to receive it.
  task automatic lip_around_commit(loop_port partner, loop_port starter);
    realtime deadline;
    int sent;
    int tail_mark;
    int good;
    note("phase: LIP(F8,75) from the port after the partner, around the EOF of the DUT's second frame");
    tx_host_mode = 1;
    starter.lip_word = ordered_set(32'hBC15_F875);
    tail_mark = circuit_tail_frames;
    for (int offset = 16; offset >= 0; offset -= 2) begin
      sent = tx_frames_sent;
      partner.received_log.delete();
      for (int i = 0; i < 3; i++) tx_queue.push_back(make_command(i, 8'h01, 512, 0));
      deadline = $realtime + 100000.0;
      while (!(tx_frames_sent == sent + 1 && ser_in_frame && ser_frame_phase == PHASE_CIRCUIT
               && ser_frame.data.size() >= 519 - offset) && $realtime < deadline) @(posedge core_clk);
      if ($realtime >= deadline) begin
        fail($sformatf("LIP %0d words before the EOF: the DUT's second frame never came", offset));
        break;
      end
      starter.start_init();
      wait_phase(PHASE_INIT, "LIP around the commitment");
      wait_init($sformatf("LIP %0d words before the EOF", offset));
      wait_ports_up($sformatf("LIP %0d words before the EOF", offset));
      wait_traffic($sformatf("LIP %0d words before the EOF", offset), 200.0);
      wait_circuit_closed($sformatf("LIP %0d words before the EOF", offset));
      if (tx_expected_frames.size() > 0) begin
        fail($sformatf("LIP %0d words before the EOF: %0d frames never sent", offset, tx_expected_frames.size()));
        tx_expected_frames.delete();
      end
      good = 0;
      foreach (partner.received_log[i]) begin
        if (partner.received_log[i].crc_good() && !partner.received_log[i].violation && !partner.received_log[i].ordered_set) good++;
      end
      if (good != 3) fail($sformatf("LIP %0d words before the EOF: the partner received %0d of the 3 frames whole", offset, good));
    end
    note($sformatf("LIP around the commitment: %0d of 9 LIPs came after the DUT had committed to its next frame",
                   circuit_tail_frames - tail_mark));
    if (circuit_tail_frames == tail_mark) fail("LIP around the commitment: no committed frame left ahead of the LIP, so the case did not run");
    starter.lip_word = W_LIP;
  endtask

  // ------------------------------------------------------------------------------------------
  // BB_Credit corners

  task automatic test_credit();
    loop_port target;
    int sent;
    int mark;
    realtime deadline;
    target = add_port("target E1", 64'h2000_0000_0000_00E1, 8'hE1);
    target.arbitrate_enable = 0;
    start_clocks_and_reset();
    configure(64'h2000_0000_0000_0002, 9'h102, 16'h0E0F, 1);
    bring_up("credit");
    write_login(1, {1'b1, 23'h7F_FFFF, 8'hE1}, 32'hFFFF_FFFF);
    for (int e = 0; e < 4; e++) write_exchange(e, {16'h0100 + 16'(e), 16'h0}, {1'b1, 7'd1, 24'h0});
    for (int e = 8; e < 12; e++) write_exchange(e, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});

    note("phase: login entry with every reserved bit set, no R_RDY for 300 word times");
    target.hold_rrdy = 1;
    tx_queue.push_back(make_command(0, 8'h01, 64, 0));
    wait_phase(PHASE_CIRCUIT, "held credit");
    repeat (300) @(posedge pcs_clk);
    if (tx_frames_sent != 0) fail("frame sent before any R_RDY");
    target.hold_rrdy = 0;
    wait_traffic("held credit", 100.0);
    wait_circuit_closed("held credit");

    note("phase: one receive buffer at the partner, zero-credit waits inside the circuit");
    target.rx_buffers = 1;
    target.rx_free = 1;
    target.release_delay = 150;
    mark = circuits_opened;
    for (int i = 0; i < 4; i++) tx_queue.push_back(make_command(1, 8'h01, 64, 0));
    wait_traffic("zero credit", 200.0);
    wait_circuit_closed("zero credit");
    if (circuits_opened != mark + 1) fail("zero credit: the circuit closed while the DUT waited for credit");
    target.rx_buffers = 3;
    target.rx_free = 3;
    target.release_delay = 64;

    // The partner frees no buffer until long after the last frame, so every frame goes on the
    // credit of the R_RDYs sent at the open.
    note("phase: twelve receive buffers at the partner, transmit credit above 8");
    target.rx_buffers = 12;
    target.rx_free = 12;
    target.release_delay = 1500;
    mark = tx_frames_sent;
    for (int i = 0; i < 10; i++) tx_queue.push_back(make_command(3, 8'h01, 32, 0));
    wait_phase(PHASE_CIRCUIT, "large credit");
    repeat (1000) @(posedge pcs_clk);
    if (tx_frames_sent - mark != 10)
      fail($sformatf("large credit: %0d of 10 frames sent on 12 R_RDYs", tx_frames_sent - mark));
    wait_traffic("large credit", 200.0);
    wait_circuit_closed("large credit");
    deadline = $realtime + 100000.0;
    while (target.release_at.size() > 0 && $realtime < deadline) @(posedge core_clk);
    target.rx_buffers = 3;
    target.rx_free = 3;
    target.release_delay = 64;

    note("phase: two R_RDYs 0 to 12 word times apart around the DUT's SOF");
    target.manual_rrdy = 1;
    target.rrdy_manual = 0;
    for (int d = 0; d <= 12; d++) begin
      tx_queue.push_back(make_command(2, 8'h01, 16, 0));
      tx_queue.push_back(make_command(2, 8'h01, 16, 0));
      wait_payloads("same cycle");
      wait_phase(PHASE_CIRCUIT, "same cycle");
      core_wait(200);
      sent = tx_frames_sent;
      target.rrdy_manual++;
      repeat (d) @(posedge pcs_clk);
      target.rrdy_manual++;
      deadline = $realtime + 40000.0;
      while (tx_frames_sent < sent + 2 && $realtime < deadline) @(posedge core_clk);
      if (tx_frames_sent < sent + 2) fail($sformatf("credit lost with R_RDYs %0d word times apart", d));
      wait_circuit_closed("same cycle");
    end
    target.manual_rrdy = 0;

    note("phase: buffers full, a frame without credit, circuit closes and a new one opens");
    rx_release_budget = 0;
    target.arbitrate_enable = 1;
    for (int i = 0; i < 3; i++) target.outgoing.push_back(partner_data(target, 8, 32, 0));
    target.outgoing.push_back(make_frame(target.alpa, dut_alpa, 9, 8'h01, 32, 16'h0, 0, 16'h0200 + 16'd9, 0));
    target.outgoing[3].ignore_credit = 1;
    wait_phase(PHASE_CIRCUIT, "buffers full");
    while (target.outgoing.size() > 0) @(posedge core_clk);
    wait_circuit_closed("buffers full");
    core_wait(100);
    if (notices_received < 3) fail("buffers full: three frames not noticed");
    target.open_request = 1;
    target.open_destination = dut_alpa;
    target.keep_open = 1;
    wait_phase(PHASE_CIRCUIT, "reopen");
    core_wait(400);
    if (promised_shadow != 0) fail($sformatf("reopen with buffers full: %0d R_RDYs sent", promised_shadow));
    rx_release_budget = 1;
    core_wait(300);
    if (promised_shadow != 1) fail($sformatf("one buffer released: %0d R_RDYs sent, expected 1", promised_shadow));
    target.outgoing.push_back(partner_data(target, 8, 32, 0));
    tx_queue.push_back(make_command(3, 8'h01, 32, 0));
    core_wait(600);
    if (last_notice_buffer != 0) fail($sformatf("frame after buffer 0 was released went to buffer %0d", last_notice_buffer));
    rx_release_budget = -1;
    core_wait(300);
    target.keep_open = 0;
    wait_traffic("reopen", 200.0);
    wait_circuit_closed("reopen");

    note("phase: replicate OPN, frames received, none sent");
    target.open_replicate = 1;
    tx_queue.push_back(make_command(3, 8'h01, 32, 0));
    wait_payloads("replicate");
    target.outgoing.push_back(partner_data(target, 10, 32, 1));
    wait_traffic("replicate", 200.0);
    wait_circuit_closed("replicate");
    target.open_replicate = 0;

    // The partner sends CLS as soon as the DUT's one frame has arrived, so its CLS reaches the DUT
    // after the DUT's own has left. The DUT must end the circuit without a second CLS.
    note("phase: CLS crossing CLS, the partner closes first as the DUT closes");
    target.close_at_eof = 1;
    mark = target.closes_crossed;
    partner_cls_after_dut = 0;
    tx_queue.push_back(make_command(0, 8'h01, 16, 0));
    wait_traffic("CLS crossing", 100.0);
    wait_circuit_closed("CLS crossing");
    core_wait(300);
    target.close_at_eof = 0;
    if (target.closes_crossed == mark || !partner_cls_after_dut)
      fail($sformatf("CLS crossing: the two CLSs did not cross (partner first %0d, DUT's left first %0d)",
                     target.closes_crossed - mark, partner_cls_after_dut));
    else note("CLS crossing: the partner's CLS left before the DUT's arrived and reached pcs after the DUT's left");
    tx_queue.push_back(make_command(0, 8'h01, 16, 0));
    wait_traffic("after the crossing", 100.0);
    wait_circuit_closed("after the crossing");
    check_counters("credit");
    check_all_entries("credit");
  endtask

  // ------------------------------------------------------------------------------------------
  // interleaved exchanges through the cache, RX_ID learning and notice status

  task automatic test_exchanges();
    loop_port target;
    frame f;
    target = add_port("target EF", 64'h2000_0000_0000_00EF, 8'hEF);
    target.arbitrate_enable = 0;
    start_clocks_and_reset();
    configure(64'h2000_0000_0000_0004, 9'h104, 16'h1112, 1);
    bring_up("exchanges");
    write_login(1, {1'b1, 23'h0, 8'hEF}, 32'h0);
    for (int e = 0; e < 64; e++) write_exchange(e, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});

    note("phase: 64 exchanges interleaved, each a command out and two data frames back");
    responder_on = 1;
    for (int e = 0; e < 64; e++) tx_queue.push_back(make_command(e, 8'h06, 8, 1));
    wait_commands("interleaved", 400.0);
    wait_circuit_closed("interleaved");
    note($sformatf("interleaved: %0d responses left after the DUT closed, sent in the target's own circuit",
                   target.outgoing.size()));
    target.arbitrate_enable = 1;
    wait_traffic("responses", 400.0);
    wait_circuit_closed("responses");
    responder_on = 0;
    target.arbitrate_enable = 0;

    note("phase: learned RX_IDs in the next command of 16 exchanges");
    for (int e = 0; e < 64; e += 4) tx_queue.push_back(make_command(e, 8'h01, 8, 0));
    wait_traffic("learned RX_ID", 200.0);
    wait_circuit_closed("learned RX_ID");

    note("phase: notice status bits and unknown exchanges");
    write_exchange(64, {16'h1234, 16'h0}, {1'b1, 7'd1, 24'h0});
    write_exchange(65, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});
    write_exchange(66, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});
    write_exchange(67, {16'hFFFF, 16'h0}, {1'b0, 7'd1, 24'h0});
    write_exchange(68, {16'h4321, 16'h3}, {1'b1, 7'd1, 24'h40});
    write_exchange(69, {16'hFFFF, 16'h0}, {1'b1, 7'd5, 24'h0});
    write_login(5, {1'b0, 23'h0, 8'hEF}, 32'h0);
    target.arbitrate_enable = 1;
    target.outgoing.push_back(make_frame(target.alpa, dut_alpa, 64, 8'h01, 8, 16'h0, 0, 16'h9999, 0));
    target.outgoing.push_back(make_frame(target.alpa, dut_alpa, 65, 8'h01, 8, 16'h5, 0, 16'h0365, 0));
    target.outgoing.push_back(make_frame(target.alpa, dut_alpa, 66, 8'h01, 8, 16'h0, 32'h100, 16'h0366, 0));
    target.outgoing.push_back(make_frame(target.alpa, dut_alpa, 67, 8'h01, 8, 16'h0, 0, 16'h0367, 0));
    f = make_frame(target.alpa, dut_alpa, 5, 8'h01, 8, 16'h0, 0, 16'h0305, 0);
    f.header.ox_id = 16'h0085;
    target.outgoing.push_back(f);
    target.outgoing.push_back(make_frame(target.alpa, dut_alpa, 68, 8'h01, 8, 16'h7, 32'h80, 16'h1111, 0));
    target.outgoing.push_back(make_frame(target.alpa, dut_alpa, 68, 8'h03, 0, 16'h8, 32'h80, 16'h4321, 1));
    wait_traffic("status bits", 200.0);
    wait_circuit_closed("status bits");
    target.arbitrate_enable = 0;

    // Login 6 names the DUT's own AL_PA, which must never be opened.
    note("phase: commands on an invalid exchange, an invalid login and a login that names the DUT");
    write_login(6, {1'b1, 23'h0, dut_alpa}, 32'h0);
    write_exchange(70, {16'h0700, 16'h0}, {1'b1, 7'd6, 24'h0});
    tx_queue.push_back(make_command(67, 8'h01, 40, 0));
    tx_queue.push_back(make_command(69, 8'h01, 24, 0));
    tx_queue.push_back(make_command(70, 8'h01, 32, 0));
    tx_queue.push_back(make_command(0, 8'h01, 8, 0));
    tx_queue.push_back(make_command(1, 8'h01, 33, 0));
    tx_queue.push_back(make_command(1, 8'h01, 1, 0));
    tx_queue.push_back(make_command(70, 8'h06, 0, 1));
    wait_traffic("not sent", 200.0);
    wait_circuit_closed("not sent");
    check_counters("exchanges");
    check_all_entries("exchanges");
  endtask

  // ------------------------------------------------------------------------------------------
  // bad frames, code violations, unknown ordered sets and the elastic error

  task automatic test_errors();
    loop_port target;
    frame f;
    data_queue_t words;
    logic [31:0] unknown_before;
    logic [31:0] unknown_after;
    int unknown_mark;
    target = add_port("target E2", 64'h2000_0000_0000_00E2, 8'hE2);
    start_clocks_and_reset();
    configure(64'h2000_0000_0000_0008, 9'h108, 16'h1314, 1);
    bring_up("errors");
    write_login(1, {1'b1, 23'h0, 8'hE2}, 32'h0);
    for (int e = 0; e < 4; e++) write_exchange(e, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});

    note("phase: bad frames between good ones");
    target.outgoing.push_back(partner_data(target, 0, 32, 0));
    f = make_frame(target.alpa, dut_alpa, 3, 8'h01, 32, 16'h0, 0, 16'h0, 0);
    f.crc_error = 1;
    target.outgoing.push_back(f);
    f = make_frame(target.alpa, dut_alpa, 3, 8'h01, 32, 16'h0, 0, 16'h0, 0);
    f.violation_at = 10;
    target.outgoing.push_back(f);
    f = make_frame(target.alpa, dut_alpa, 3, 8'h01, 32, 16'h0, 0, 16'h0, 0);
    f.sync_lost_at = 12;
    target.outgoing.push_back(f);
    target.outgoing.push_back(partner_data(target, 0, 16, 0));
    target.outgoing.push_back(partner_data(target, 0, 31, 0));
    target.outgoing.push_back(partner_data(target, 0, 1, 0));
    f = make_frame(target.alpa, dut_alpa, 3, 8'h01, 32, 16'h0, 0, 16'h0, 0);
    f.ordered_set_at = 8;
    target.outgoing.push_back(f);
    f = make_frame(target.alpa, dut_alpa, 3, 8'h01, 0, 16'h0, 0, 16'h0, 0);
    f.cut_words = 2;
    target.outgoing.push_back(f);
    f = make_frame(target.alpa, dut_alpa, 3, 8'h01, 513, 16'h0, 0, 16'h0, 0);
    target.outgoing.push_back(f);
    target.outgoing.push_back(partner_data(target, 1, 512, 0));
    f = make_frame(target.alpa, 8'h55, 3, 8'h01, 32, 16'h0, 0, 16'h0, 0);
    f.send_anyway = 1;
    target.outgoing.push_back(f);
    target.outgoing.push_back(partner_data(target, 0, 0, 1));
    wait_traffic("bad frames", 300.0);
    wait_circuit_closed("bad frames");
    check_counters("bad frames");

    // The data words after each EOF would make the frame good if it were still open, so the
    // frame must be judged at its own EOF. The last data word before the EOF carries the EOF's own
    // bits, so the CRC comes out good whether or not a receiver counts the EOF in that word's place.
    // Two slots paused inside the frame raise the elasticity level, and MRKs after those words hold
    // back fill word deletion, so that no IDLE is inserted between the EOF and the words after it.
    note("phase: bad frames judged at their EOF, with words after it that would complete them");
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0) begin
        f = make_frame(target.alpa, dut_alpa, 1, 8'h01, 32, 16'h0, 0, 16'h0, 0);
        f.payload[31] = W_EOFN[31:0];
        words = f.body();
        if (crc32_words(words[0:36]) == words[37]) f.payload[30] = ~f.payload[30];
        words = f.body();
        f.cut_words = 1;
        f.after_eof = '{data_word(crc32_words(words)), W_EOFN};
      end else begin
        f = make_frame(target.alpa, dut_alpa, 2, 8'h01, 0, 16'h0, 0, 16'h0, 0);
        f.header.ox_id = W_EOFN[31:16];
        f.header.rx_id = W_EOFN[15:0];
        words = f.body();
        f.cut_words = 2;
        f.after_eof = '{data_word(words[5]), data_word(crc32_words(words)), W_EOFN};
      end
      for (int i = 0; i < 6; i++) f.after_eof.push_back(mrk_word(8'h44, target.alpa));
      target.outgoing.push_back(f);
      while (!(pcs_in_frame && pcs_frame.data.size() >= 3)) @(posedge core_clk);
      ser_pause = 3;
      wait_traffic("judged at the EOF", 100.0);
    end
    target.outgoing.push_back(partner_data(target, 0, 16, 0));
    wait_traffic("judged at the EOF", 100.0);
    wait_circuit_closed("judged at the EOF");
    check_counters("judged at the EOF");

    note("phase: good frames ending in EOFn and EOFt with byte 2 of B5");
    f = partner_data(target, 0, 16, 0);
    f.eof = W_EOFN_B5;
    target.outgoing.push_back(f);
    f = partner_data(target, 0, 8, 0);
    f.eof = W_EOFT_B5;
    target.outgoing.push_back(f);
    wait_traffic("EOF with B5", 100.0);
    wait_circuit_closed("EOF with B5");
    check_counters("EOF with B5");

    note("phase: unknown ordered sets and code violations outside frames");
    reg_read_word(A_COUNT_UNKNOWN, unknown_before);
    unknown_mark = expect_unknown;
    for (int i = 0; i < 3; i++) pcs_inject.push_back(ordered_set(32'hBCE5_E5E5));
    pcs_inject.push_back(ordered_set(32'hBCB5_5555));
    pcs_inject.push_back(mrk_word(8'h11, 8'h22));
    core_wait(300);
    target.open_request = 1;
    target.open_destination = dut_alpa;
    target.keep_open = 1;
    wait_phase(PHASE_CIRCUIT, "violations");
    core_wait(100);
    pcs_inject.push_back({4'b0100, 32'hBC95_B5B5});
    pcs_inject.push_back({4'b1000, 32'h3C95_B5B5});
    pcs_inject.push_back(W_SYNC_LOST);
    pcs_inject.push_back(ordered_set(32'hBCE5_E5E5));
    core_wait(300);
    target.keep_open = 0;
    wait_circuit_closed("violations");
    reg_read_word(A_COUNT_UNKNOWN, unknown_after);
    if (unknown_after - unknown_before != expect_unknown - unknown_mark)
      fail($sformatf("COUNT_UNKNOWN went up by %0d, expected %0d", unknown_after - unknown_before, expect_unknown - unknown_mark));

    note("phase: receive clock stops inside a frame, elastic error");
    target.outgoing.push_back(partner_data(target, 2, 512, 0));
    target.outgoing.push_back(partner_data(target, 2, 64, 1));
    wait_phase(PHASE_CIRCUIT, "elastic");
    while (!(pcs_in_frame && pcs_frame.data.size() > 200)) @(posedge core_clk);
    pcs_frame_forced = 1;
    free_bad_early();
    pcs_stopped = 1;
    irq_event(IRQ_ELASTIC);
    core_wait(80);
    pcs_stopped = 0;
    wait_traffic("elastic", 300.0);
    wait_circuit_closed("elastic");
    check_counters("errors");

    note("phase: a frame with a CRC error as the last of a circuit, counted at its EOF");
    target.outgoing.push_back(partner_data(target, 1, 32, 0));
    f = make_frame(target.alpa, dut_alpa, 3, 8'h01, 32, 16'h0, 0, 16'h0, 0);
    f.crc_error = 1;
    target.outgoing.push_back(f);
    wait_traffic("last bad frame", 200.0);
    wait_circuit_closed("last bad frame");
    check_counters("last bad frame");

    note("phase: IRQ_STATUS clears by writing ones");
    reg_write_word(A_IRQ_STATUS, 32'h12);
    irq_must &= 5'b01101;
    irq_may &= 5'b01101;
    check_counters("after clear");
    check_all_entries("errors");
  endtask

  // ------------------------------------------------------------------------------------------
  // repeat mode with the receive word clock off nominal

  task automatic model_traffic(loop_port from, loop_port to, int frames, int words_left);
    int words;
    for (int i = 0; i < frames; i++) begin
      words = $urandom_range(512, 0);
      if (i % 5 == 0) words = 512;
      from.outgoing.push_back(make_frame(from.alpa, to.alpa, 90 + i % 8, 8'h01, words, 16'(i), 0, 16'h0, i % 6 == 5));
    end
    if (words_left > 0) to.outgoing.push_back(make_frame(to.alpa, from.alpa, 99, 8'h01, words_left, 16'h0, 0, 16'h0, 1));
  endtask

  task automatic check_model_frames(string what);
    received_frame r;
    foreach (ports[i]) begin
      while (ports[i].received_log.size() > 0) begin
        r = ports[i].received_log.pop_front();
        if (!r.crc_good() || r.violation || r.ordered_set) fail($sformatf("%s: %s received a broken frame", what, ports[i].label));
      end
    end
  endtask

  // A port stalled in its LIP phase sends LIPs that no port answers. With a fast receive clock the
  // DUT must delete copies of the LIP to hold its buffer's level, and repeat the run unbroken. Runs
  // of exactly two LIPs follow at the level that the long run left, near the LIP delete level, so
  // that a LIP deleted from a short run, or taken as a copy of one with other bytes, shows.
  task automatic stalled_lip_run(int lips, int pairs);
    int runs_before;
    int lips_before;
    int deletions_before;
    realtime deadline;
    note($sformatf("phase: a stalled port sends a run of %0d LIP(F7,F7), then %0d runs of two LIP(F8,75) and two LIP(F7,F7)",
                   lips, pairs));
    while (loop_out_frame || line_in_frame) @(posedge core_clk);
    runs_before = ser_lip_runs;
    lips_before = ser_lips;
    deletions_before = rc_lip_deletions;
    for (int i = 0; i < lips; i++) stall_words.push_back(W_LIP);
    for (int i = 0; i < pairs; i++) begin
      stall_words.push_back(ordered_set(32'hBC15_F875));
      stall_words.push_back(ordered_set(32'hBC15_F875));
      stall_words.push_back(W_LIP);
      stall_words.push_back(W_LIP);
    end
    stall_hold = 1;

    // wait for the last LIP on ser
    deadline = $realtime + (lips + 4 * pairs + 1000) * pcs_period;
    while (stall_words.size() > 0 && $realtime < deadline) @(posedge core_clk);
    while (word_kind(rc_last_out) == KIND_LIP && $realtime < deadline) @(posedge core_clk);
    core_wait(40);
    stall_hold = 0;
    if ($realtime >= deadline) fail("stalled LIP run: the run did not end on ser");

    note($sformatf("stalled LIP run: %0d LIPs received, %0d sent in %0d runs, %0d deleted", lips + 4 * pairs,
                   ser_lips - lips_before, ser_lip_runs - runs_before, rc_lip_deletions - deletions_before));
    if (ser_lip_runs != runs_before + 1) fail("stalled LIP run: the DUT did not send the run unbroken");
    if (!rc_synced) fail("stalled LIP run: the repeat checker was not running");
    reg_expect(A_IRQ_STATUS, 32'h0, 32'h10, "stalled LIP run: no elastic error");
  endtask

  task automatic test_repeat();
    loop_port one;
    loop_port two;
    int frames;
    int underruns_before;
    int insertions_before;
    int broken_frames;
    realtime deadline;
    frames = frame_count > 0 ? frame_count : 24;
    one = add_port("port 01", 64'h3000_0000_0000_0001, 8'h01);
    two = add_port("port 02", 64'h3000_0000_0000_0002, 8'h02);
    one.fill_mix = 1;
    two.fill_mix = 1;
    one.arbitrate_enable = 0;
    start_clocks_and_reset();
    configure(64'h3000_0000_0000_0009, 9'h11B, 16'h1516, 1);
    rc_start();

    // The receive clock stops inside the LIP run, so that the DUT inserts words while it repeats it.
    note("phase: DUT not participating, the other two ports initialize through it, receive clock stopped in the LIP run");
    two.lip_word = ordered_set(32'hBC15_F875);
    while (!rc_synced) @(posedge core_clk);
    two.start_init();
    while (word_kind(rc_last_out) != KIND_LIP) @(posedge core_clk);
    core_wait(4);
    insertions_before = rc_insertions;
    pcs_stopped = 1;
    core_wait(30);
    pcs_stopped = 0;
    wait_ports_up("repeat");
    if (rc_insertions == insertions_before) fail("receive clock stopped in the LIP run: no word was inserted");
    two.lip_word = W_LIP;
    core_wait(200);
    note($sformatf("phase: %0d frames through the DUT, unknown ordered sets and MRK between them", frames));
    model_traffic(two, one, frames, 300);
    for (int i = 0; i < frames; i++) begin
      core_wait(300);
      if (i % 4 == 0) pcs_inject.push_back(ordered_set(32'hBCE5_E5E5));
      if (i % 4 == 2) pcs_inject.push_back(mrk_word(8'h33, 8'h02));
    end
    wait_traffic("repeat, not participating", 600.0);
    check_model_frames("not participating");
    if (rc_frames < frames - 2) fail($sformatf("repeat checker saw %0d frames, expected %0d", rc_frames, frames));

    // Only a fast receive clock fills the buffer in a run of LIPs.
    if (pcs_ppm > 0) stalled_lip_run(44000, 1500);

    note("phase: DUT participating, frames between the other ports through it");
    bring_up("repeat");
    core_wait(200);
    model_traffic(two, one, frames, 300);
    wait_traffic("repeat, participating", 600.0);
    check_model_frames("participating");
    note($sformatf("repeat: %0d fill words deleted, %0d IDLEs inserted", rc_deletions, rc_insertions));
    if (pcs_ppm >= 100 && rc_deletions == 0) fail("receive clock fast but no fill word was deleted");
    if (pcs_ppm <= -100 && rc_insertions == 0) fail("receive clock slow but no IDLE was inserted");
    reg_expect(A_IRQ_STATUS, 32'h0, 32'h12, "no elastic error");

    // Each stop starts a few core cycles later, so the buffer runs empty at another slot phase.
    note("phase: receive clock stopped inside repeated frames, buffer run empty");
    while (line_in_frame || one.rx_in_frame) @(posedge core_clk);
    core_wait(20);
    check_model_frames("participating, last frames");
    two.min_gap = 24;
    for (int stop = 0; stop < 6; stop++) begin
      underruns_before = rc_underruns;
      two.outgoing.push_back(make_frame(two.alpa, one.alpa, 80 + stop, 8'h01, 128, 16'h0, 0, 16'h0, 1));
      while (!(pcs_in_frame && pcs_frame.data.size() > 60)) @(posedge core_clk);
      core_wait(stop);
      rc_underrun = 1;
      pcs_stopped = 1;
      irq_event(IRQ_ELASTIC);
      core_wait(80);
      pcs_stopped = 0;
      while (pcs_in_frame) @(posedge core_clk);
      core_wait(40);
      rc_underrun = 0;
      if (rc_underruns == underruns_before) fail($sformatf("receive clock stop %0d: no IDLE sent for the empty buffer", stop));
      wait_traffic("receive clock stopped", 100.0);
      deadline = $realtime + 20000.0;
      while (one.received_log.size() == 0 && $realtime < deadline) @(posedge core_clk);
      foreach (one.received_log[i]) begin
        if (!one.received_log[i].crc_good() || one.received_log[i].ordered_set) broken_frames++;
      end
      one.received_log.delete();
    end
    two.min_gap = 6;
    note($sformatf("receive clock stopped: %0d IDLEs sent for the empty buffer, %0d frames broken", rc_underruns, broken_frames));
    if (broken_frames != 6) fail($sformatf("receive clock stopped: %0d of 6 frames broken", broken_frames));
    check_counters("repeat");
  endtask

  // ------------------------------------------------------------------------------------------
  // table collisions: register accesses against engine fetches, write-backs and updates

  task automatic test_tables();
    loop_port target;
    tx_command c;
    logic [31:0] new_low;
    logic [31:0] new_high;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] captured_high;
    int outcomes [2];
    int e;
    int count;
    realtime deadline;
    target = add_port("target E4", 64'h2000_0000_0000_00E4, 8'hE4);
    target.arbitrate_enable = 0;
    start_clocks_and_reset();
    configure(64'h2000_0000_0000_000F, 9'h10F, 16'h1718, 1);
    bring_up("tables");
    write_login(1, {1'b1, 23'h0, 8'hE4}, 32'h0);
    for (int i = 0; i < 64; i++) write_exchange(i, {16'h0300 + 16'(i), 16'h0}, {1'b1, 7'd1, 24'h0});
    for (int i = 64; i < 112; i++) write_exchange(i, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});

    note("phase: register write of an exchange entry while a command fetches it");
    outcomes = '{0, 0};
    for (int k = 0; k < 16; k++) begin
      e = 64 + k;
      c = make_command(e, 8'h01, 8, 0);
      new_low = {16'h0400 + 16'(k), 16'h0010};
      new_high = {1'b1, 7'd1, 24'h000100};
      c.two_outcomes = 1;
      c.header_other = header_from(c, new_low, new_high, 8'hE4);
      reg_write_word(A_EXCHANGE + 12'(8 * e), new_low);
      tx_hold = 1;
      tx_queue.push_back(c);
      fork
        reg_write_word(A_EXCHANGE + 12'(8 * e + 4), new_high);
        begin
          core_wait(k + 2);
          tx_hold = 0;
        end
      join
      wait_traffic("fetch and write", 100.0);
      if (c.outcome == 1) begin
        entry_after_send(c, new_low, new_high);
        outcomes[1]++;
      end else begin
        outcomes[0]++;
      end
      tables.exchange_low[e] = new_low;
      tables.exchange_high[e] = new_high;
      check_exchange(e, "write during fetch");
    end
    note($sformatf("write during fetch: %0d times the engine went first, %0d times the write", outcomes[0], outcomes[1]));
    wait_circuit_closed("fetch and write");

    note("phase: register write of an exchange entry while a received frame updates it");
    outcomes = '{0, 0};
    target.arbitrate_enable = 1;
    target.open_request = 1;
    target.open_destination = dut_alpa;
    target.keep_open = 1;
    wait_phase(PHASE_CIRCUIT, "update and write");
    for (int k = 0; k < 16; k++) begin
      e = 80 + k;
      count = notices_received;
      new_low = {16'h0200 + 16'(e), 16'h0007};
      new_high = {1'b1, 7'd1, 24'h000400};
      alternative_status[e] = 4'b1100;
      alternative_armed[e] = 1;
      alternative_taken[e] = 0;
      reg_write_word(A_EXCHANGE + 12'(8 * e), new_low);
      target.outgoing.push_back(partner_data(target, e, 16, 0));
      while (!(pcs_in_frame && pcs_frame.data.size() >= 16)) @(posedge core_clk);
      repeat (8 + 2 * k) @(posedge pcs_clk);
      reg_write_word(A_EXCHANGE + 12'(8 * e + 4), new_high);
      deadline = $realtime + 20000.0;
      while (notices_received == count && $realtime < deadline) @(posedge core_clk);
      alternative_armed[e] = 0;
      if (alternative_taken[e]) begin
        new_low[15:0] = 16'h0001;
        new_high[23:0] = 24'd64;
        outcomes[1]++;
      end else begin
        outcomes[0]++;
      end
      tables.exchange_low[e] = new_low;
      tables.exchange_high[e] = new_high;
      check_exchange(e, "write during update");
    end
    note($sformatf("write during update: %0d times the update went first, %0d times the write", outcomes[0], outcomes[1]));

    note("phase: 64-bit read with an engine update between its two requests");
    e = 100;
    for (int i = 0; i < 4; i++) begin
      count = notices_received;
      reg_read_word(A_EXCHANGE + 12'(8 * e), low);
      if (low !== tables.exchange_low[e]) fail($sformatf("split read: low %08h, expected %08h", low, tables.exchange_low[e]));
      captured_high = tables.exchange_high[e];
      target.outgoing.push_back(partner_data(target, e, 16, 0));
      deadline = $realtime + 20000.0;
      while (notices_received == count && $realtime < deadline) @(posedge core_clk);
      core_wait(10);
      reg_read_word(A_EXCHANGE + 12'(8 * e + 4), high);
      if (high !== captured_high) fail($sformatf("split read: high %08h after an update, captured value was %08h", high, captured_high));
      check_exchange(e, "after split read");
      reg_read_word(A_EXCHANGE + 12'(8 * e + 4), high);
      if (high !== tables.exchange_high[e]) fail("a high read without its low read did not read afresh");
    end

    note("phase: host reads and writes of cached dirty entries while the cache evicts them");
    for (int i = 56; i < 64; i++) target.outgoing.push_back(partner_data_id(target, i, 8, 0, 16'h0300 + 16'(i)));
    wait_traffic("dirty entries", 100.0);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 56; i++) target.outgoing.push_back(partner_data_id(target, i, 8, 0, 16'h0300 + 16'(i)));
    end
    while (target.outgoing.size() > 0) begin
      for (int i = 56; i < 64 && target.outgoing.size() > 0; i++) begin
        check_exchange(i, "evicted entry read");
        new_low = {16'h0300 + 16'(i), partner_seq[i]};
        new_high = {1'b1, 7'd1, partner_offset[i]};
        new_high[31] = 1'b1;
        reg_write_word(A_EXCHANGE + 12'(8 * i), new_low);
        reg_write_word(A_EXCHANGE + 12'(8 * i + 4), new_high);
        tables.exchange_low[i] = new_low;
        tables.exchange_high[i] = new_high;
      end
    end
    wait_traffic("eviction", 300.0);
    for (int i = 0; i < 64; i++) check_exchange(i, "after eviction");
    target.keep_open = 0;
    wait_circuit_closed("eviction");

    note("phase: login entry rewritten while commands resolve it");
    for (int i = 0; i < 24; i++) tx_queue.push_back(make_command(i, 8'h01, 8, 0));
    for (int i = 0; i < 12; i++) begin
      low = {1'b1, 23'(i * 32'h1357), 8'hE4};
      high = 32'hA000_0000 + i;
      write_login(1, low, high);
      check_login(1, "login during resolve");
    end
    wait_traffic("login", 200.0);
    wait_circuit_closed("login");
    check_counters("tables");
    check_all_entries("tables");
  endtask

  // ------------------------------------------------------------------------------------------
  // resets

  task automatic random_start();
    core_phase = $urandom_range(12000, 0) / 1000.0;
    pcs_phase = $urandom_range(18000, 0) / 1000.0;
    reg_phase = $urandom_range(15000, 0) / 1000.0;
    random_inputs = 1;
    core_rst_n = $urandom_range(1, 0);
    pcs_rst_n = $urandom_range(1, 0);
    reg_rst_n = $urandom_range(1, 0);
    clocks_run = 1;
    fork
      for (int i = 0; i < 3; i++) begin
        #($urandom_range(300, 20));
        core_rst_n = ~core_rst_n;
        if (!core_rst_n) #(RESET_NS + $urandom_range(200, 0));
      end
      for (int i = 0; i < 3; i++) begin
        #($urandom_range(300, 20));
        pcs_rst_n = ~pcs_rst_n;
        if (!pcs_rst_n) #(RESET_NS + $urandom_range(200, 0));
      end
      for (int i = 0; i < 3; i++) begin
        #($urandom_range(300, 20));
        reg_rst_n = ~reg_rst_n;
        if (!reg_rst_n) #(RESET_NS + $urandom_range(200, 0));
      end
    join
    #($urandom_range(100, 0));
    core_rst_n = 1'b0;
    #($urandom_range(60, 0));
    pcs_rst_n = 1'b0;
    #($urandom_range(60, 0));
    reg_rst_n = 1'b0;
    #(20.0);
    random_inputs = 0;
    core_reset_happened();
  endtask

  task automatic check_reset_values(string what);
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    reg_expect(A_CONTROL, 32'h4, 32'hFFFF_FFFF, what);
    reg_expect(A_STATUS, 32'h1, 32'hFFFF_FFFF, what);
    reg_expect(A_ALPA_CONFIG, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_PORT_NAME_HIGH, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_PORT_NAME_LOW, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_DOMAIN_AREA, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_COUNT_BAD_FRAMES, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_COUNT_UNKNOWN, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_COUNT_RX_FRAMES, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(A_COUNT_TX_FRAMES, 32'h0, 32'hFFFF_FFFF, what);
    if (reg_irq !== 1'b0) fail({what, ": reg_irq high after reset"});
  endtask

  // a stale read and a command presented in the first core cycle after reset
  function automatic void first_cycle_requests(int exchange);
    rx_request r;
    r = new();
    r.buffer = 0;
    r.offset = 0;
    r.beats = 2;
    r.stale = 1;
    rx_plan.push_back(r);
    if (exchange >= 0) tx_queue.push_back(make_command(exchange, 8'h06, 6, 1));
  endfunction

  task automatic reset_during_transfer(int kind, int offset);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] seen;
    bit core;
    bit register_side;
    core = kind != 0;
    register_side = kind != 1;
    value = 32'hC0DE_0000 | (kind << 8) | offset;
    reg_read_word(A_PORT_NAME_LOW, previous);
    fork
      reg_write_word(A_PORT_NAME_LOW, value);
      begin
        repeat (offset + 1) @(posedge reg_clk);
        #($urandom_range(14, 1));
        apply_resets(core, kind == 2, register_side, RESET_NS);
      end
    join
    if (register_side) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high after register reset with no request");
    end
    reg_read_word(A_PORT_NAME_LOW, seen);
    if (core) begin
      if (seen !== 32'h0 && seen !== value) fail($sformatf("reset %0d at cycle %0d: PORT_NAME_LOW %08h, expected 0 or %08h", kind, offset, seen, value));
    end else begin
      if (seen !== previous && seen !== value) fail($sformatf("register reset at cycle %0d: PORT_NAME_LOW %08h, expected %08h or %08h", offset, seen, previous, value));
      reg_expect(A_PORT_NAME_HIGH, 32'h1111_1111, 32'hFFFF_FFFF, "register reset, other register");
      reg_expect(A_DOMAIN_AREA, 32'h0000_2222, 32'hFFFF_FFFF, "register reset, other register");
      reg_expect(A_ALPA_CONFIG, 32'h0000_0033, 32'hFFFF_FFFF, "register reset, other register");
    end
    if (core) begin
      reg_write_word(A_PORT_NAME_HIGH, 32'h1111_1111);
      reg_write_word(A_DOMAIN_AREA, 32'h0000_2222);
      reg_write_word(A_ALPA_CONFIG, 32'h0000_0033);
    end
  endtask

  // The register side takes the core reset on its own clock edges, so three edges are allowed.
  int reg_edges_in_core_reset = 0;
  always @(posedge reg_clk) begin : reg_reset_watch
    reg_edges_in_core_reset = core_rst_n !== 1'b1 ? reg_edges_in_core_reset + 1 : 0;
    if (reg_rst_n !== 1'b1 && !random_inputs && reg_ack === 1'b1 && clocks_run) fail("reg_ack high during register reset");
    if (reg_edges_in_core_reset > 3 && !random_inputs && reg_ack === 1'b1 && clocks_run) fail("reg_ack high during core reset");
  end

  task automatic traffic_start(loop_port target, int frames, int words);
    for (int i = 0; i < frames; i++) target.outgoing.push_back(partner_data(target, 8 + i % 4, words, i % 5 == 4));
    for (int i = 0; i < frames; i++) tx_queue.push_back(make_command(i % 4, 8'h01, words, i % 5 == 4));
  endtask

  task automatic resets_bring_up(loop_port target);
    configure(64'h2000_0000_0000_0003, 9'h10F, 16'h0000, 1);
    bring_up("after reset");
    write_login(1, {1'b1, 23'h0, 8'hE8}, 32'h0);
    for (int e = 0; e < 4; e++) write_exchange(e, {16'h0100 + 16'(e), 16'h0}, {1'b1, 7'd1, 24'h0});
    for (int e = 8; e < 12; e++) write_exchange(e, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});
  endtask

  task automatic test_resets();
    loop_port target;
    logic [31:0] value;
    target = add_port("target E8", 64'h2100_0000_0000_00E8, 8'hE8);
    target.arbitrate_enable = 0;

    note("phase: random inputs and random reset timing from the start");
    random_start();
    first_cycle_requests(-1);
    fork
      begin
        #($urandom_range(150, 0) + RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #($urandom_range(150, 0) + RESET_NS);
        pcs_rst_n = 1'b1;
      end
      begin
        #($urandom_range(150, 0) + RESET_NS);
        reg_rst_n = 1'b1;
        register_access(0, A_ID, 32'h0, value);
        if (value !== ID_VALUE) fail($sformatf("first register read after reset returned %08h", value));
      end
    join
    core_wait(40);
    if (rx_plan.size() > 0 || rx_outstanding.size() > 0) fail("first-cycle read after reset not served");
    check_reset_values("after random start");

    note("phase: each reset in each cycle of a register write");
    reg_write_word(A_PORT_NAME_HIGH, 32'h1111_1111);
    reg_write_word(A_DOMAIN_AREA, 32'h0000_2222);
    reg_write_word(A_ALPA_CONFIG, 32'h0000_0033);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) reset_during_transfer(kind, offset);
    end

    note("phase: loop up with traffic both ways");
    apply_resets(1, 1, 1, RESET_NS);
    core_wait(10);
    resets_bring_up(target);
    write_login(2, {1'b1, 23'h0, 8'hE8}, 32'h0);
    write_exchange(120, {16'h0120, 16'h0}, {1'b1, 7'd2, 24'h0});
    traffic_start(target, 12, 128);
    while (tx_frames_sent < 3) @(posedge core_clk);

    note("phase: register reset alone in mid-traffic");
    apply_resets(0, 0, 1, RESET_NS);
    reg_expect(A_CONTROL, 32'h5, 32'hFFFF_FFFF, "CONTROL after register reset");
    reg_expect(A_PORT_NAME_LOW, 32'h0000_0003, 32'hFFFF_FFFF, "PORT_NAME_LOW after register reset");
    wait_traffic("register reset", 400.0);
    wait_circuit_closed("register reset");
    check_counters("register reset");

    note("phase: receive reset alone in mid-frame");
    traffic_start(target, 6, 512);
    while (!(pcs_in_frame && pcs_frame_circuit && pcs_frame.data.size() > 100)) @(posedge core_clk);
    target.hold_rrdy = 1;
    while (pcs_frame.data.size() < 200) @(posedge core_clk);
    irq_may[IRQ_ELASTIC] = 1'b1;
    loop_quiet = 1;
    @(posedge pcs_clk);
    pcs_rst_n = 1'b0;
    target.tx_frame_words.delete();
    pcs_frame_forced = 1;
    pcs_frame_end_forced();
    #(RESET_NS);
    pcs_rst_n = 1'b1;
    repeat (30) @(posedge pcs_clk);
    target.hold_rrdy = 0;
    loop_quiet = 0;
    wait_traffic("receive reset", 600.0);
    wait_circuit_closed("receive reset");
    check_counters("receive reset");

    note("phase: core reset alone in mid-traffic, first-cycle command and read after it");
    value = tx_frames_sent;
    traffic_start(target, 8, 256);
    while (tx_frames_sent < value + 2) @(posedge core_clk);
    core_wait(200);
    loop_quiet = 1;
    core_rst_n = 1'b0;
    core_reset_happened();
    first_cycle_requests(120);
    #(RESET_NS);
    core_rst_n = 1'b1;
    register_access(0, A_ID, 32'h0, value);
    if (value !== ID_VALUE) fail($sformatf("first register read after core reset returned %08h", value));
    core_wait(40);
    loop_quiet = 0;
    check_reset_values("after core reset");
    resets_bring_up(target);
    wait_traffic("first command after core reset", 200.0);
    wait_circuit_closed("first command after core reset");
    traffic_start(target, 6, 128);
    wait_traffic("after core reset", 400.0);
    wait_circuit_closed("after core reset");
    check_counters("after core reset");

    note("phase: all resets together in mid-traffic");
    value = tx_frames_sent;
    traffic_start(target, 8, 256);
    while (tx_frames_sent < value + 2) @(posedge core_clk);
    core_wait(300);
    loop_quiet = 1;
    core_rst_n = 1'b0;
    pcs_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_happened();
    first_cycle_requests(-1);
    #(RESET_NS);
    core_rst_n = 1'b1;
    pcs_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    register_access(0, A_ID, 32'h0, value);
    if (value !== ID_VALUE) fail($sformatf("first register read after all resets returned %08h", value));
    core_wait(40);
    loop_quiet = 0;
    check_reset_values("after all resets");
    resets_bring_up(target);
    traffic_start(target, 6, 128);
    wait_traffic("after all resets", 400.0);
    wait_circuit_closed("after all resets");
    check_counters("resets");
  endtask

  // the frame in progress at a receive reset is lost
  function automatic void pcs_frame_end_forced();
    if (!pcs_in_frame) return;
    pcs_frame.closed = 1;
    pcs_frame.violation = 1;
    pcs_frame_end();
  endfunction

  // ------------------------------------------------------------------------------------------
  // register port

  task automatic test_registers();
    loop_port target;
    logic [31:0] patterns [5];
    logic [31:0] value;
    logic [11:0] unused [$];
    frame f;
    target = add_port("target E0", 64'h2000_0000_0000_00E0, 8'hE0);
    target.arbitrate_enable = 0;
    start_clocks_and_reset();

    note("phase: reset values");
    check_reset_values("reset");
    for (int i = 0; i < 4; i++) reg_expect(A_ALPA_MAP + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "ALPA_MAP reset");
    for (int i = 0; i < 32; i++) reg_expect(A_LOOP_MAP + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "LOOP_MAP reset");

    note("phase: read-write registers, reserved bits read 0");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, random_word()};
    for (int p = 0; p < 5; p++) begin
      logic [11:0] rw [5];
      rw = '{A_ALPA_CONFIG, A_PORT_NAME_HIGH, A_PORT_NAME_LOW, A_DOMAIN_AREA, A_IRQ_ENABLE};
      for (int i = 0; i < 5; i++) begin
        reg_write_word(rw[i], patterns[p] ^ (32'h1111_1111 * i));
        reg_expect(rw[i], (patterns[p] ^ (32'h1111_1111 * i)) & register_mask(rw[i]), 32'hFFFF_FFFF, "read-write register");
      end
      reg_write_word(A_CONTROL, patterns[p] & 32'hFFFF_FFFC);
      reg_expect(A_CONTROL, patterns[p] & 32'h4, 32'hFFFF_FFFF, "CONTROL");
    end
    reg_write_word(A_CONTROL, 32'h4);
    reg_write_word(A_IRQ_ENABLE, 32'h0);

    note("phase: read-only registers ignore writes");
    begin
      logic [11:0] ro [6];
      ro = '{A_ID, A_STATUS, A_COUNT_BAD_FRAMES, A_COUNT_UNKNOWN, A_COUNT_RX_FRAMES, A_COUNT_TX_FRAMES};
      for (int i = 0; i < 6; i++) begin
        reg_write_word(ro[i], 32'hFFFF_FFFF);
        reg_expect(ro[i], register_reset(ro[i]), 32'hFFFF_FFFF, "read-only register");
      end
    end
    for (int i = 0; i < 36; i++) begin
      reg_write_word(A_ALPA_MAP + 12'(4 * i), 32'hFFFF_FFFF);
      reg_expect(A_ALPA_MAP + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "map register");
    end

    note("phase: unused addresses read 0 and ignore writes, byte address bits ignored");
    unused = '{12'h034, 12'h038, 12'h03C, 12'h0D0, 12'h0D4, 12'h0FC, 12'h100, 12'h200, 12'h400, 12'h7F8, 12'h7FC};
    for (int i = 0; i < 12; i++) unused.push_back(12'h0D0 + 12'(4 * $urandom_range(11'h1CB, 0)));
    reg_write_word(A_PORT_NAME_HIGH, 32'h1234_5678);
    reg_write_word(A_DOMAIN_AREA, 32'h0000_9ABC);
    foreach (unused[i]) begin
      reg_write_word(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'h0, 32'hFFFF_FFFF, "unused address");
    end
    reg_expect(A_PORT_NAME_HIGH, 32'h1234_5678, 32'hFFFF_FFFF, "after unused writes");
    reg_expect(A_DOMAIN_AREA, 32'h0000_9ABC, 32'hFFFF_FFFF, "after unused writes");
    reg_expect(12'h013, 32'h1234_5678, 32'hFFFF_FFFF, "byte address bits");
    reg_write_word(12'h01A, 32'h0000_4321);
    reg_expect(A_DOMAIN_AREA, 32'h0000_4321, 32'hFFFF_FFFF, "byte address bits");

    note("phase: every exchange and login entry written and read back");
    for (int n = 0; n < 128; n++) write_login(n, random_word(), random_word());
    for (int e = 0; e < 128; e++) write_exchange(e, random_word(), random_word());
    for (int n = 0; n < 128; n++) check_login(n, "login window");
    for (int e = 0; e < 128; e++) check_exchange(e, "exchange window");

    note("phase: high-word write after a low-word write of another entry");
    reg_write_word(A_EXCHANGE + 12'(8 * 10), 32'hAAAA_0001);
    reg_write_word(A_EXCHANGE + 12'(8 * 11 + 4), 32'h0BBB_0002);
    tables.exchange_high[11] = 32'h0BBB_0002;
    check_exchange(10, "low write held");
    check_exchange(11, "high write of another entry");
    reg_write_word(A_LOGIN + 12'(8 * 20), 32'hCCCC_0003);
    reg_write_word(A_LOGIN + 12'(8 * 21 + 4), 32'hDDDD_0004);
    tables.login_high[21] = 32'hDDDD_0004;
    check_login(20, "login low write held");
    check_login(21, "login high write of another entry");

    note("phase: high-word read after a low-word read of the neighbouring entry");
    write_exchange(12, 32'h1200_0012, 32'h8012_0012);
    write_exchange(13, 32'h1300_0013, 32'h8013_0013);
    reg_read_word(A_EXCHANGE + 12'(8 * 13), value);
    reg_read_word(A_EXCHANGE + 12'(8 * 12 + 4), value);
    if (value != 32'h8012_0012) fail($sformatf("high word of exchange 12 after the low word of 13 reads %08h", value));
    write_login(22, 32'h2200_0022, 32'h2222_0022);
    write_login(23, 32'h2300_0023, 32'h2323_0023);
    reg_read_word(A_LOGIN + 12'(8 * 23), value);
    reg_read_word(A_LOGIN + 12'(8 * 22 + 4), value);
    if (value != 32'h2222_0022) fail($sformatf("high word of login 22 after the low word of 23 reads %08h", value));

    note("phase: interrupt status, enable and reg_irq");
    configure(64'h2000_0000_0000_0007, 9'h108, 16'h1920, 1);
    reg_write_word(A_IRQ_ENABLE, 32'h0);
    for (int e = 0; e < 128; e++) tables.exchange_known[e] = 0;
    for (int n = 0; n < 128; n++) tables.login_known[n] = 0;
    write_login(1, {1'b1, 23'h0, 8'hE0}, 32'h0);
    for (int e = 0; e < 4; e++) write_exchange(e, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});
    write_exchange(7, {16'hFFFF, 16'h0}, {1'b0, 7'd1, 24'h0});
    bring_up("registers");
    target.arbitrate_enable = 1;
    f = make_frame(target.alpa, dut_alpa, 3, 8'h01, 16, 16'h0, 0, 16'h0, 0);
    f.crc_error = 1;
    target.outgoing.push_back(f);
    target.outgoing.push_back(make_frame(target.alpa, dut_alpa, 7, 8'h01, 16, 16'h0, 0, 16'h0, 0));
    wait_traffic("interrupts", 200.0);
    wait_circuit_closed("interrupts");
    target.start_init();
    wait_phase(PHASE_INIT, "interrupts");
    wait_init("interrupts");
    wait_ports_up("interrupts");
    reg_expect(A_IRQ_STATUS, 32'h0F, 32'h1F, "four interrupt causes");
    if (reg_irq !== 1'b0) fail("reg_irq high with IRQ_ENABLE 0");
    for (int b = 0; b < 4; b++) begin
      reg_write_word(A_IRQ_ENABLE, 32'h1 << b);
      repeat (8) @(posedge reg_clk);
      if (reg_irq !== 1'b1) fail($sformatf("reg_irq low with status bit %0d enabled", b));
    end
    reg_write_word(A_IRQ_ENABLE, 32'h10);
    repeat (8) @(posedge reg_clk);
    if (reg_irq !== 1'b0) fail("reg_irq high with only the clear bit 4 enabled");
    reg_write_word(A_IRQ_STATUS, 32'h0);
    reg_expect(A_IRQ_STATUS, 32'h0F, 32'h1F, "writing zeros clears nothing");
    reg_write_word(A_IRQ_STATUS, 32'h2);
    reg_expect(A_IRQ_STATUS, 32'h0D, 32'h1F, "bit 1 cleared alone");
    reg_write_word(A_IRQ_ENABLE, 32'h2);
    repeat (8) @(posedge reg_clk);
    if (reg_irq !== 1'b0) fail("reg_irq high after its status bit was cleared");
    reg_write_word(A_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "all bits cleared");
    irq_must = 5'b0;
    irq_may = 5'b00000;
    reg_write_word(A_IRQ_ENABLE, 32'h1F);

    note("phase: register accesses while frames run both ways at line rate");
    target.arbitrate_enable = 0;
    for (int e = 8; e < 12; e++) write_exchange(e, {16'hFFFF, 16'h0}, {1'b1, 7'd1, 24'h0});
    tx_host_mode = 1;
    rx_host_mode = 1;
    for (int i = 0; i < 4; i++) target.outgoing.push_back(partner_data(target, 8 + i, 512, 0));
    for (int i = 0; i < 5; i++) tx_queue.push_back(make_command(i % 4, 8'h01, 512, 0));
    while (tx_queue.size() > 0 || tx_expected_done.size() > 0) begin
      reg_read_word(A_STATUS, value);
      reg_read_word(A_COUNT_RX_FRAMES, value);
      reg_read_word(A_EXCHANGE + 12'(8 * 12), value);
      reg_read_word(A_LOGIN + 12'(8 * 5 + 4), value);
    end
    wait_traffic("traffic", 200.0);
    wait_circuit_closed("traffic");
    check_counters("registers");
    check_all_entries("registers");
  endtask

  // one process per run keeps each test's code apart
  bit test_go = 0;
  bit test_known = 0;

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_known = 1;
      test_workload(0);
      finish_run();
    end
  end

  initial begin : run_open_slow
    wait (test_go);
    if (test_name == "open_slow") begin
      test_known = 1;
      test_workload(1);
      finish_run();
    end
  end

  initial begin : run_init
    wait (test_go);
    if (test_name == "init") begin
      test_known = 1;
      test_loop_init();
      finish_run();
    end
  end

  initial begin : run_init_long
    wait (test_go);
    if (test_name == "init_long") begin
      test_known = 1;
      test_loop_init_long();
      finish_run();
    end
  end

  initial begin : run_arbitration
    wait (test_go);
    if (test_name == "arbitration") begin
      test_known = 1;
      test_arbitration();
      finish_run();
    end
  end

  initial begin : run_credit
    wait (test_go);
    if (test_name == "credit") begin
      test_known = 1;
      test_credit();
      finish_run();
    end
  end

  initial begin : run_exchange
    wait (test_go);
    if (test_name == "exchange") begin
      test_known = 1;
      test_exchanges();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (test_go);
    if (test_name == "errors") begin
      test_known = 1;
      test_errors();
      finish_run();
    end
  end

  initial begin : run_repeat
    wait (test_go);
    if (test_name == "repeat_fast" || test_name == "repeat_slow") begin
      test_known = 1;
      test_repeat();
      finish_run();
    end
  end

  initial begin : run_tables
    wait (test_go);
    if (test_name == "tables") begin
      test_known = 1;
      test_tables();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (test_go);
    if (test_name == "resets") begin
      test_known = 1;
      test_resets();
      finish_run();
    end
  end

  initial begin : run_registers
    wait (test_go);
    if (test_name == "registers") begin
      test_known = 1;
      test_registers();
      finish_run();
    end
  end


  // ------------------------------------------------------------------------------------------
  // run

  initial begin : main
    real period;
    int ppm;
    tables = new();
    dut_rules = new("DUT rules", 64'h0);
    foreach (buffer_held[i]) buffer_held[i] = 0;
    foreach (port_opens_seen[i]) port_opens_seen[i] = 0;
    foreach (init_returned[i]) init_returned[i] = null;
    for (int i = 0; i < 4; i++) expected_alpa_map[i] = 32'h0;
    for (int i = 0; i < 32; i++) expected_loop_map[i] = 32'h0;
    for (int i = 0; i < 128; i++) begin
      partner_seq[i] = 16'h0;
      partner_offset[i] = 24'h0;
      alternative_status[i] = 4'h0;
      alternative_armed[i] = 0;
      alternative_taken[i] = 0;
    end
    check_crc_model();
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("frames=%d", frame_count)) ;
    if ($value$plusargs("trace_from_ns=%f", trace_from_ns)) ;
    if ($value$plusargs("trace_to_ns=%f", trace_to_ns)) ;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    ppm = test_name == "repeat_fast" ? 200 : test_name == "repeat_slow" || test_name == "open_slow" ? -200 : 0;
    if ($value$plusargs("ppm=%d", ppm)) ;
    pcs_ppm = ppm;
    void'($urandom(seed));
    pcs_period = PCS_PERIOD_NS * (core_period / CORE_PERIOD_NS) / (1.0 + pcs_ppm * 1.0e-6);
    note($sformatf("test %s, seed %0d, core %.3f ns, pcs %.4f ns (%0d ppm), reg %.3f ns", test_name, seed,
                   core_period, pcs_period, ppm, reg_period));
    test_go = 1;
    #1;
    if (!test_known) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  // CRC of two frames, from zlib.crc32 over their bytes
  function automatic void check_crc_model();
    data_queue_t words;
    words = '{32'h2200_0000, 32'h0, 32'h0138_0000, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h1101_0000, 32'h2000_0000, 32'h0000_0005};
    if (crc32_words(words) != 32'h8C7A_85D7) fail($sformatf("CRC model gives %08h for a LISM frame", crc32_words(words)));
    words = '{32'h01E8_0A0B, 32'h000A_0B01, 32'h0821_0000, 32'h0000_0007, 32'h0003_0100, 32'h0000_0800};
    for (int i = 0; i < 8; i++) words.push_back(32'h0101_0101 * i);
    if (crc32_words(words) != 32'h6CE5_E3BE) fail($sformatf("CRC model gives %08h for a data frame", crc32_words(words)));
  endfunction

  task automatic finish_run();
    core_wait(20);
    note($sformatf("registers: %0d accesses, slowest %.0f ns", register_accesses, register_worst_ns));
    if (rc_restarts > 0)
      note($sformatf("repeat checker: %0d words repeated, %0d frames, %0d fill words and %0d LIPs deleted, %0d inserted, level up to %0d",
                     rc_repeated, rc_frames, rc_deletions, rc_lip_deletions, rc_insertions, rc_level_max));
    failure_summary();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d checks failed)", failures);
    $finish;
  endtask

  // watchdog
  initial begin : watchdog
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) ;
    while ($realtime < watchdog_us * 1000.0) #1000.0;
    $display("%0.1f ns watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
