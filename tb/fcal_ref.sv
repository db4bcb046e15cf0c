// Loop port reference model
package fcal_ref;

  timeunit 1ns;
  timeprecision 1ps;

  // transmission word, {k[3:0], data[31:0]}
  typedef logic [35:0] word_t;
  typedef word_t word_queue_t[$];
  typedef logic [31:0] data_queue_t[$];

  // ordered sets
  localparam word_t W_IDLE  = {4'b1000, 32'hBC95_B5B5};
  localparam word_t W_R_RDY = {4'b1000, 32'hBC95_4A4A};
  localparam word_t W_SOFI3 = {4'b1000, 32'hBCB5_5656};
  localparam word_t W_SOFN3 = {4'b1000, 32'hBCB5_3636};
  localparam word_t W_EOFN  = {4'b1000, 32'hBC95_D5D5};
  localparam word_t W_EOFT  = {4'b1000, 32'hBC95_7575};
  localparam word_t W_EOFN_B5 = {4'b1000, 32'hBCB5_D5D5};
  localparam word_t W_EOFT_B5 = {4'b1000, 32'hBCB5_7575};
  localparam word_t W_CLS   = {4'b1000, 32'hBC85_B5B5};
  localparam word_t W_LIP   = {4'b1000, 32'hBC15_F7F7};

  // A word the last loop hop turns into pcs_sync low, with IDLE on the data lines.
  localparam word_t W_SYNC_LOST = {4'b1111, 32'hDEAD_5E5E};

  typedef enum int {
    KIND_DATA, KIND_IDLE, KIND_R_RDY, KIND_ARB, KIND_SOF, KIND_EOF, KIND_OPN,
    KIND_CLS, KIND_LIP, KIND_MRK, KIND_OTHER, KIND_VIOLATION
  } kind_t;

  function automatic word_t ordered_set(logic [31:0] data);
    return {4'b1000, data};
  endfunction

  function automatic word_t data_word(logic [31:0] data);
    return {4'b0000, data};
  endfunction

  function automatic word_t arb_word(logic [7:0] alpa);
    return {4'b1000, 16'hBC94, alpa, alpa};
  endfunction

  function automatic word_t opn_word(logic [7:0] destination, logic [7:0] source);
    return {4'b1000, 16'hBC91, destination, source};
  endfunction

  function automatic word_t mrk_word(logic [7:0] tag, logic [7:0] source);
    return {4'b1000, 16'hBC5F, tag, source};
  endfunction

  // classify a received word
  function automatic kind_t word_kind(word_t w);
    /* verilator no_inline_task */
    logic [3:0] k;
    logic [31:0] d;
    k = w[35:32];
    d = w[31:0];
    if (k == 4'b0000) return KIND_DATA;
    if (k != 4'b1000 || d[31:24] != 8'hBC) return KIND_VIOLATION;
    if (d == 32'hBC95_B5B5) return KIND_IDLE;
    if (d == 32'hBC95_4A4A) return KIND_R_RDY;
    if (d[31:16] == 16'hBC94 && d[15:8] == d[7:0]) return KIND_ARB;
    if (d == 32'hBCB5_5656 || d == 32'hBCB5_3636) return KIND_SOF;
    if (d == 32'hBC95_D5D5 || d == 32'hBCB5_D5D5 || d == 32'hBC95_7575 || d == 32'hBCB5_7575) return KIND_EOF;
    if (d[31:16] == 16'hBC91) return KIND_OPN;
    if (d == 32'hBC85_B5B5) return KIND_CLS;
    if (d[31:16] == 16'hBC15) return KIND_LIP;
    if (d[31:16] == 16'hBC5F) return KIND_MRK;
    return KIND_OTHER;
  endfunction

  function automatic bit is_fill(word_t w);
    /* verilator no_inline_task */
    kind_t kind;
    kind = word_kind(w);
    return kind == KIND_IDLE || kind == KIND_ARB;
  endfunction

  function automatic bit is_eof_terminate(word_t w);
    return w[15:0] == 16'h7575;
  endfunction

  function automatic string word_name(word_t w);
    /* verilator no_inline_task */
    case (word_kind(w))
      KIND_DATA: return $sformatf("data %08h", w[31:0]);
      KIND_IDLE: return "IDLE";
      KIND_R_RDY: return "R_RDY";
      KIND_ARB: return $sformatf("ARB(%02h)", w[7:0]);
      KIND_SOF: return w[15:0] == 16'h5656 ? "SOFi3" : "SOFn3";
      KIND_EOF: return w[15:0] == 16'h7575 ? "EOFt" : "EOFn";
      KIND_OPN: return $sformatf("OPN(%02h,%02h)", w[15:8], w[7:0]);
      KIND_CLS: return "CLS";
      KIND_LIP: return $sformatf("LIP(%02h,%02h)", w[15:8], w[7:0]);
      KIND_MRK: return $sformatf("MRK(%02h,%02h)", w[15:8], w[7:0]);
      KIND_OTHER: return $sformatf("OS %08h", w[31:0]);
      default: return $sformatf("violation k=%b %08h", w[35:32], w[31:0]);
    endcase
  endfunction

  // failures and progress
  // Each kind of failure (its text without digits) is printed three times, then only counted.
  int unsigned failures = 0;
  int unsigned failure_kinds [string];

  function automatic string failure_kind(string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] < "0" || message[i] > "9") kind = {kind, message.substr(i, i)};
    end
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind;
    failures++;
    kind = failure_kind(message);
    if (!failure_kinds.exists(kind)) failure_kinds[kind] = 0;
    failure_kinds[kind]++;
    if (failure_kinds[kind] <= 3) $display("%0.1f ns CHECK FAIL %s", $realtime, message);
  endfunction

  function automatic void failure_summary();
    foreach (failure_kinds[kind]) begin
      if (failure_kinds[kind] > 3) $display("  %0d more like: %s", failure_kinds[kind] - 3, kind);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  // valid AL_PAs in ascending order
  localparam logic [7:0] ALPA_LIST [0:126] = '{
    8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h0F, 8'h10, 8'h17, 8'h18, 8'h1B, 8'h1D, 8'h1E, 8'h1F,
    8'h23, 8'h25, 8'h26, 8'h27, 8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D, 8'h2E, 8'h31, 8'h32, 8'h33,
    8'h34, 8'h35, 8'h36, 8'h39, 8'h3A, 8'h3C, 8'h43, 8'h45, 8'h46, 8'h47, 8'h49, 8'h4A, 8'h4B,
    8'h4C, 8'h4D, 8'h4E, 8'h51, 8'h52, 8'h53, 8'h54, 8'h55, 8'h56, 8'h59, 8'h5A, 8'h5C, 8'h63,
    8'h65, 8'h66, 8'h67, 8'h69, 8'h6A, 8'h6B, 8'h6C, 8'h6D, 8'h6E, 8'h71, 8'h72, 8'h73, 8'h74,
    8'h75, 8'h76, 8'h79, 8'h7A, 8'h7C, 8'h80, 8'h81, 8'h82, 8'h84, 8'h88, 8'h8F, 8'h90, 8'h97,
    8'h98, 8'h9B, 8'h9D, 8'h9E, 8'h9F, 8'hA3, 8'hA5, 8'hA6, 8'hA7, 8'hA9, 8'hAA, 8'hAB, 8'hAC,
    8'hAD, 8'hAE, 8'hB1, 8'hB2, 8'hB3, 8'hB4, 8'hB5, 8'hB6, 8'hB9, 8'hBA, 8'hBC, 8'hC3, 8'hC5,
    8'hC6, 8'hC7, 8'hC9, 8'hCA, 8'hCB, 8'hCC, 8'hCD, 8'hCE, 8'hD1, 8'hD2, 8'hD3, 8'hD4, 8'hD5,
    8'hD6, 8'hD9, 8'hDA, 8'hDC, 8'hE0, 8'hE1, 8'hE2, 8'hE4, 8'hE8, 8'hEF
  };

  // bitmap bit of an AL_PA (1..127), 0 when the AL_PA is not valid
  function automatic int alpa_bit(logic [7:0] alpa);
    /* verilator no_inline_task */
    for (int i = 0; i < 127; i++) begin
      if (ALPA_LIST[i] == alpa) return i + 1;
    end
    return 0;
  endfunction

  typedef logic [31:0] bitmap_t [4];

  function automatic bit bitmap_get(bitmap_t map, int n);
    /* verilator no_inline_task */
    return map[n / 32][31 - (n % 32)];
  endfunction

  function automatic bitmap_t bitmap_set(bitmap_t map, int n);
    /* verilator no_inline_task */
    map[n / 32][31 - (n % 32)] = 1'b1;
    return map;
  endfunction

  // CRC-32 of the header and payload, byte 3 of each word first
  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] value);
    /* verilator no_inline_task */
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_words(data_queue_t words);
    /* verilator no_inline_task */
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[i]) begin
      crc = crc32_update(crc, words[i][31:24]);
      crc = crc32_update(crc, words[i][23:16]);
      crc = crc32_update(crc, words[i][15:8]);
      crc = crc32_update(crc, words[i][7:0]);
    end
    return ~crc;
  endfunction

  // frame header, word 0 in the top bits
  typedef struct packed {
    logic [7:0]  r_ctl;
    logic [23:0] d_id;
    logic [7:0]  cs_ctl;
    logic [23:0] s_id;
    logic [7:0]  frame_type;
    logic [23:0] f_ctl;
    logic [7:0]  seq_id;
    logic [7:0]  df_ctl;
    logic [15:0] seq_cnt;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [31:0] param;
  } header_t;

  function automatic logic [31:0] header_word(header_t h, int i);
    /* verilator no_inline_task */
    logic [191:0] bits;
    bits = h;
    return bits[191 - 32 * i -: 32];
  endfunction

  function automatic header_t header_of(data_queue_t words);
    /* verilator no_inline_task */
    logic [191:0] bits;
    for (int i = 0; i < 6; i++) bits[191 - 32 * i -: 32] = words[i];
    return header_t'(bits);
  endfunction

  function automatic string header_text(header_t h);
    /* verilator no_inline_task */
    return $sformatf("r_ctl %02h d_id %06h s_id %06h type %02h f_ctl %06h seq_id %02h seq_cnt %04h ox_id %04h rx_id %04h param %08h",
                     h.r_ctl, h.d_id, h.s_id, h.frame_type, h.f_ctl, h.seq_id, h.seq_cnt, h.ox_id, h.rx_id, h.param);
  endfunction

  // frame with its error knobs
  class frame;
    header_t header;
    logic [31:0] payload[$];
    word_t sof;
    word_t eof;
    bit crc_error;
    int violation_at = -1;
    int sync_lost_at = -1;
    int ordered_set_at = -1;
    int cut_words = 0;
    bit expect_bad;
    bit ignore_credit;
    bit send_anyway;
    int tag;
    // words sent right after the EOF, before any fill word
    word_t after_eof [$];

    function new();
      sof = W_SOFN3;
      eof = W_EOFN;
    endfunction

    function void set_delimiters();
      sof = header.seq_cnt == 16'h0 ? W_SOFI3 : W_SOFN3;
      eof = header.f_ctl[19] ? W_EOFT : W_EOFN;
    endfunction

    function data_queue_t body();
      data_queue_t words;
      for (int i = 0; i < 6; i++) words.push_back(header_word(header, i));
      foreach (payload[i]) words.push_back(payload[i]);
      return words;
    endfunction

    // words from SOF to EOF, with the injected errors
    function word_queue_t line_words();
      word_queue_t line;
      data_queue_t words;
      logic [31:0] crc;
      words = body();
      crc = crc32_words(words);
      if (crc_error) crc = crc ^ 32'h0000_0100;
      words.push_back(crc);
      if (cut_words > 0) begin
        for (int i = 0; i < cut_words && words.size() > 0; i++) void'(words.pop_back());
      end
      line.push_back(sof);
      foreach (words[i]) line.push_back(data_word(words[i]));
      line.push_back(eof);
      if (violation_at > 0 && violation_at < line.size() - 1) line[violation_at] = {4'b0100, line[violation_at][31:0]};
      if (sync_lost_at > 0 && sync_lost_at < line.size() - 1) line[sync_lost_at] = W_SYNC_LOST;
      if (ordered_set_at > 0 && ordered_set_at < line.size() - 1) line.insert(ordered_set_at, W_IDLE);
      foreach (after_eof[i]) line.push_back(after_eof[i]);
      return line;
    endfunction

    function int words();
      return payload.size();
    endfunction
  endclass

  // decoded frame from a word stream
  class received_frame;
    word_t sof;
    word_t eof;
    logic [31:0] data[$];
    bit violation;
    bit ordered_set;
    bit closed;
    realtime start_time;
    // judged or not by the DUT, depending on where its LIP phase ended inside the receive path
    bit optional;

    function bit crc_good();
      data_queue_t body;
      if (data.size() < 7) return 0;
      body = data[0:data.size() - 2];
      return crc32_words(body) == data[data.size() - 1];
    endfunction

    function bit length_good();
      return data.size() >= 7 && data.size() <= 519;
    endfunction

    function header_t header();
      data_queue_t words;
      words = data;
      while (words.size() < 6) words.push_back(32'h0);
      return header_of(words);
    endfunction

    function data_queue_t payload();
      data_queue_t words;
      if (data.size() <= 7) return words;
      words = data[6:data.size() - 2];
      return words;
    endfunction
  endclass

  // first difference between two word lists, empty when they match
  function automatic string payload_difference(data_queue_t expected, data_queue_t seen);
    /* verilator no_inline_task */
    if (expected.size() != seen.size()) return $sformatf("%0d words, expected %0d", seen.size(), expected.size());
    foreach (expected[i]) begin
      if (expected[i] != seen[i]) return $sformatf("word %0d is %08h, expected %08h", i, seen[i], expected[i]);
    end
    return "";
  endfunction

  // loop initialization frames
  localparam logic [31:0] CODE_LISM = 32'h1101_0000;
  localparam logic [31:0] CODE_LIFA = 32'h1102_0000;
  localparam logic [31:0] CODE_LIPA = 32'h1103_0000;
  localparam logic [31:0] CODE_LIHA = 32'h1104_0000;
  localparam logic [31:0] CODE_LISA = 32'h1105_0000;
  localparam logic [31:0] CODE_LIRP = 32'h1106_0000;
  localparam logic [31:0] CODE_LILP = 32'h1107_0000;

  function automatic header_t init_header();
    header_t h;
    h = '0;
    h.r_ctl = 8'h22;
    h.frame_type = 8'h01;
    h.f_ctl = 24'h38_0000;
    h.ox_id = 16'hFFFF;
    h.rx_id = 16'hFFFF;
    return h;
  endfunction

  function automatic int init_payload_words(logic [31:0] code);
    /* verilator no_inline_task */
    case (code)
      CODE_LISM: return 3;
      CODE_LIFA, CODE_LIPA, CODE_LIHA, CODE_LISA: return 5;
      CODE_LIRP, CODE_LILP: return 33;
      default: return -1;
    endcase
  endfunction

  function automatic string init_name(logic [31:0] code);
    /* verilator no_inline_task */
    case (code)
      CODE_LISM: return "LISM";
      CODE_LIFA: return "LIFA";
      CODE_LIPA: return "LIPA";
      CODE_LIHA: return "LIHA";
      CODE_LISA: return "LISA";
      CODE_LIRP: return "LIRP";
      CODE_LILP: return "LILP";
      default: return $sformatf("init code %08h", code);
    endcase
  endfunction

  function automatic frame init_frame(data_queue_t payload, logic [7:0] mark = 8'h00);
    frame f;
    f = new();
    f.header = init_header();
    f.header.param[7:0] = mark;
    f.payload = payload;
    f.sof = W_SOFI3;
    f.eof = W_EOFT;
    return f;
  endfunction

  function automatic logic [7:0] init_mark_of(received_frame f);
    if (f.data.size() < 6) return 8'h00;
    return f.data[5][7:0];
  endfunction

  // byte j of a LIRP or LILP payload (byte 0 is the offset)
  function automatic logic [7:0] map_byte(data_queue_t payload, int j);
    /* verilator no_inline_task */
    logic [31:0] w;
    w = payload[1 + j / 4];
    return w[31 - 8 * (j % 4) -: 8];
  endfunction

  function automatic data_queue_t set_map_byte(data_queue_t payload, int j, logic [7:0] value);
    /* verilator no_inline_task */
    logic [31:0] w;
    w = payload[1 + j / 4];
    w[31 - 8 * (j % 4) -: 8] = value;
    payload[1 + j / 4] = w;
    return payload;
  endfunction

  // well-formed init frame with a known code and the fixed header
  function automatic bit init_frame_good(received_frame f, output string reason);
    header_t h;
    data_queue_t p;
    reason = "";
    if (f.violation || f.ordered_set) begin reason = "code violation or ordered set inside"; return 0; end
    if (!f.crc_good()) begin reason = "CRC"; return 0; end
    h = f.header();
    // the low byte of the parameter carries the initialization mark
    h.param[7:0] = 8'h00;
    if (h != init_header()) begin reason = {"header ", header_text(h)}; return 0; end
    p = f.payload();
    if (p.size() == 0 || init_payload_words(p[0]) != p.size()) begin reason = $sformatf("payload of %0d words", p.size()); return 0; end
    if (f.sof != W_SOFI3 || !(f.eof == W_EOFT || f.eof == W_EOFT_B5)) begin reason = "delimiters"; return 0; end
    return 1;
  endfunction

  // exchange table and login context as the host sees them
  class exchange_model;
    logic [31:0] exchange_low [128];
    logic [31:0] exchange_high [128];
    bit exchange_known [128];
    bit exchange_touched [128];
    logic [31:0] login_low [128];
    logic [31:0] login_high [128];
    bit login_known [128];

    function new();
      for (int i = 0; i < 128; i++) begin
        exchange_low[i] = 0;
        exchange_high[i] = 0;
        exchange_known[i] = 0;
        exchange_touched[i] = 0;
        login_low[i] = 0;
        login_high[i] = 0;
        login_known[i] = 0;
      end
    endfunction

    function bit exchange_valid(int e);
      return exchange_high[e][31];
    endfunction

    function int destination(int e);
      return exchange_high[e][30:24];
    endfunction

    function bit login_valid(int n);
      return login_low[n][31];
    endfunction

    function logic [7:0] login_alpa(int n);
      return login_low[n][7:0];
    endfunction

    // header and entry update of a sent frame; 0 when the command is not sent, which is also the
    // outcome for a login that names the own AL_PA while the engine holds one
    function bit transmit(int e, logic [7:0] r_ctl, logic [7:0] frame_type, logic [23:0] f_ctl, int words,
                          logic [15:0] domain, logic [7:0] own_alpa, bit own_held, output header_t h);
      int n;
      h = '0;
      if (!exchange_valid(e)) return 0;
      n = destination(e);
      if (!login_valid(n)) return 0;
      if (own_held && login_alpa(n) == own_alpa) return 0;
      exchange_touched[e] = 1;
      h.r_ctl = r_ctl;
      h.d_id = {domain, login_alpa(n)};
      h.cs_ctl = 8'h00;
      h.s_id = {domain, own_alpa};
      h.frame_type = frame_type;
      h.f_ctl = f_ctl;
      h.seq_id = 8'(e);
      h.df_ctl = 8'h00;
      h.seq_cnt = exchange_low[e][15:0];
      h.ox_id = 16'(e);
      h.rx_id = exchange_low[e][31:16];
      h.param = {8'h00, exchange_high[e][23:0]};
      exchange_low[e][15:0] = f_ctl[19] ? 16'h0 : exchange_low[e][15:0] + 16'h1;
      if (r_ctl == 8'h01) exchange_high[e][23:0] = exchange_high[e][23:0] + 24'(4 * words);
      return 1;
    endfunction

    // notice status and entry update of a good received frame
    function logic [3:0] receive(header_t h, int words);
      logic [3:0] status;
      int e;
      status = 4'b0000;
      e = h.ox_id[6:0];
      if (h.ox_id[15:7] != 0 || !exchange_valid(e)) return 4'b0001;
      exchange_touched[e] = 1;
      if (exchange_low[e][31:16] == 16'hFFFF) exchange_low[e][31:16] = h.rx_id;
      else if (exchange_low[e][31:16] != h.rx_id) status[1] = 1'b1;
      if (h.seq_cnt != exchange_low[e][15:0]) status[2] = 1'b1;
      if (h.r_ctl == 8'h01 && h.param != {8'h00, exchange_high[e][23:0]}) status[3] = 1'b1;
      exchange_low[e][15:0] = h.f_ctl[19] ? 16'h0 : h.seq_cnt + 16'h1;
      if (h.r_ctl == 8'h01) exchange_high[e][23:0] = h.param[23:0] + 24'(4 * words);
      return status;
    endfunction
  endclass

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ALPA_CONFIG = 12'h00C;
  localparam logic [11:0] A_PORT_NAME_HIGH = 12'h010;
  localparam logic [11:0] A_PORT_NAME_LOW = 12'h014;
  localparam logic [11:0] A_DOMAIN_AREA = 12'h018;
  localparam logic [11:0] A_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] A_COUNT_BAD_FRAMES = 12'h024;
  localparam logic [11:0] A_COUNT_UNKNOWN = 12'h028;
  localparam logic [11:0] A_COUNT_RX_FRAMES = 12'h02C;
  localparam logic [11:0] A_COUNT_TX_FRAMES = 12'h030;
  localparam logic [11:0] A_ALPA_MAP = 12'h040;
  localparam logic [11:0] A_LOOP_MAP = 12'h050;
  localparam logic [11:0] A_EXCHANGE = 12'h800;
  localparam logic [11:0] A_LOGIN = 12'hC00;

  localparam logic [31:0] ID_VALUE = 32'h4643_0100;

  // reset value and writable bits of the plain registers
  function automatic logic [31:0] register_reset(logic [11:0] address);
    case (address)
      A_ID: return ID_VALUE;
      A_CONTROL: return 32'h0000_0004;
      A_STATUS: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      A_CONTROL: return 32'h0000_0005;
      A_ALPA_CONFIG: return 32'h0000_01FF;
      A_PORT_NAME_HIGH, A_PORT_NAME_LOW: return 32'hFFFF_FFFF;
      A_DOMAIN_AREA: return 32'h0000_FFFF;
      A_IRQ_ENABLE: return 32'h0000_001F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_used(logic [11:0] address);
    if (address <= A_COUNT_TX_FRAMES) return 1;
    if (address >= A_ALPA_MAP && address <= 12'h0CC) return 1;
    if (address >= A_EXCHANGE) return 1;
    return 0;
  endfunction

  // one transmit command and its expected frame
  class tx_command;
    int exchange;
    logic [7:0] r_ctl;
    logic [7:0] frame_type;
    logic [23:0] f_ctl;
    logic [31:0] payload [$];
    bit sent;
    header_t header;
    bit two_outcomes;
    header_t header_other;
    int outcome = -1;
    // destination AL_PA and the exchange entry before the send's update
    logic [7:0] destination;
    logic [31:0] entry_low_before;
    logic [31:0] entry_high_before;
    int beats_done;
    longint accepted_cycle = -1;
    longint payload_done_cycle = -1;
    int frame_index = -1;

    function int words();
      return payload.size();
    endfunction

    function int beats();
      return (payload.size() + 1) / 2;
    endfunction
  endclass

  // a notice the host expects, in order of reception
  class rx_expect;
    header_t header;
    logic [3:0] status;
    logic [31:0] payload [$];
    realtime eof_time;
  endclass

  // one host read of a credit buffer
  class rx_request;
    int buffer;
    int offset;
    int beats;
    bit release_buffer;
    bit stale;
    logic [31:0] payload [$];
    int beats_received;
    longint accepted_cycle = -1;
    bit measure;
    int latency = -1;
  endclass

  // one register port request
  class register_request;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;
    bit aborted;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    string what;
  endclass

  localparam int IRQ_INIT_DONE = 0;
  localparam int IRQ_BAD_FRAME = 1;
  localparam int IRQ_LIP = 2;
  localparam int IRQ_UNKNOWN_EXCHANGE = 3;
  localparam int IRQ_ELASTIC = 4;

endpackage
