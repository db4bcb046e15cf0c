// Register file
module reg_file
  import fcal_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // access from reg_port
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_wdata,
  output logic         response_valid,
  output logic [31:0]  response_rdata,
  output logic         irq,

  // table windows, to exchange_engine
  output logic         window_request_valid,
  input  logic         window_request_ready,
  output logic         window_request_login,
  output logic         window_request_write,
  output logic         window_request_pair,
  output logic [6:0]   window_request_index,
  output logic [63:0]  window_request_wdata,
  input  logic         window_response_valid,
  input  logic [63:0]  window_response_rdata,

  // configuration
  output logic         ctrl_enable,
  output logic         ctrl_init,
  output logic         ctrl_fairness,
  output logic         alpa_hard,
  output logic [7:0]   alpa_hard_value,
  output logic [63:0]  port_name,
  output logic [15:0]  domain_area,

  // link status
  input  logic [2:0]   lpsm_state,
  input  logic         loop_up,
  input  logic         participating,
  input  logic         loop_master,
  input  logic [7:0]   own_al_pa,
  input  logic [127:0] alpa_map,
  output logic [4:0]   loop_map_index,
  input  logic [31:0]  loop_map_word,

  // events
  input  logic         event_init_done,
  input  logic         event_lip,
  input  logic         event_elastic_error,
  input  logic         event_unknown,
  input  logic         event_bad_frame,
  input  logic         event_rx_frame,
  input  logic         event_tx_frame,
  input  logic         event_unknown_exchange
);

  localparam logic [9:0] WORD_ID               = REG_ID[11:2];
  localparam logic [9:0] WORD_CONTROL          = REG_CONTROL[11:2];
  localparam logic [9:0] WORD_STATUS           = REG_STATUS[11:2];
  localparam logic [9:0] WORD_ALPA_CONFIG      = REG_ALPA_CONFIG[11:2];
  localparam logic [9:0] WORD_PORT_NAME_HIGH   = REG_PORT_NAME_HIGH[11:2];
  localparam logic [9:0] WORD_PORT_NAME_LOW    = REG_PORT_NAME_LOW[11:2];
  localparam logic [9:0] WORD_DOMAIN_AREA      = REG_DOMAIN_AREA[11:2];
  localparam logic [9:0] WORD_IRQ_STATUS       = REG_IRQ_STATUS[11:2];
  localparam logic [9:0] WORD_IRQ_ENABLE       = REG_IRQ_ENABLE[11:2];
  localparam logic [9:0] WORD_COUNT_BAD_FRAMES = REG_COUNT_BAD_FRAMES[11:2];
  localparam logic [9:0] WORD_COUNT_UNKNOWN    = REG_COUNT_UNKNOWN[11:2];
  localparam logic [9:0] WORD_COUNT_RX_FRAMES  = REG_COUNT_RX_FRAMES[11:2];
  localparam logic [9:0] WORD_COUNT_TX_FRAMES  = REG_COUNT_TX_FRAMES[11:2];
  localparam logic [9:0] WORD_ALPA_MAP         = REG_ALPA_MAP[11:2];
  localparam logic [9:0] WORD_LOOP_MAP         = REG_LOOP_MAP[11:2];
  localparam logic [9:0] WORD_LOOP_MAP_LAST    = WORD_LOOP_MAP + 10'd31;

  logic        window;
  logic        window_login;
  logic [6:0]  window_index;
  logic        window_high;
  logic        window_low_write;
  logic        window_captured_read;
  logic        engine_access;
  logic        window_transfer;
  logic [31:0] window_word;

  logic        hold_valid;
  logic        hold_login;
  logic [6:0]  hold_index;
  logic [31:0] hold_data;
  logic        capture_valid;
  logic        capture_pending;
  logic        capture_login;
  logic [6:0]  capture_index;
  logic [31:0] capture_data;

  logic        local_wait;
  logic        local_done;
  logic        local_write;
  logic [31:0] local_rdata;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;
  logic [31:0] count_bad_frames;
  logic [31:0] count_unknown;
  logic [31:0] count_rx_frames;
  logic [31:0] count_tx_frames;

  logic        write_control;
  logic        write_alpa_config;
  logic        write_port_name_high;
  logic        write_port_name_low;
  logic        write_domain_area;
  logic        write_irq_status;
  logic        write_irq_enable;

  logic [31:0] port_name_high;
  logic [31:0] port_name_low;

  logic        alpa_config_clk;
  logic        port_name_high_clk;
  logic        port_name_low_clk;
  logic        domain_area_clk;
  logic        bad_frames_clk;
  logic        unknown_clk;
  logic        rx_frames_clk;
  logic        tx_frames_clk;

  // decode table windows
  assign window = request_address[9];
  assign window_login = request_address[8];
  assign window_index = request_address[7:1];
  assign window_high = request_address[0];
  assign window_low_write = window && request_write && !window_high;
  assign window_captured_read = window && !request_write && window_high && capture_valid
    && capture_login == window_login && capture_index == window_index;

  // A low-word write only fills the holding register and a high-word read
  // that follows the low-word read of its entry returns the captured word.
  // Every other window access goes to the exchange engine as a whole entry.
  assign engine_access = window && !window_low_write && !window_captured_read;
  assign window_request_valid = request_valid && engine_access;
  assign window_request_login = window_login;
  assign window_request_write = request_write;
  assign window_request_index = window_index;
  assign window_request_pair = hold_valid && hold_login == window_login && hold_index == window_index;
  assign window_request_wdata = {request_wdata, hold_data};
  assign window_transfer = window_request_valid && window_request_ready;
  assign window_word = window_high ? window_response_rdata[63:32] : window_response_rdata[31:0];

  // Other accesses take two cycles, so that loop_map_index is a flop
  // when loop_map_word is read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      local_wait <= 1'b0;
    end else begin
      local_wait <= request_valid && !engine_access && !local_wait;
      assert (!(window_response_valid && window_transfer))
        else $error("reg_file: window accepted in its response cycle");
    end
  end

  always_ff @(posedge clk) begin
    loop_map_index <= request_address[4:0] - WORD_LOOP_MAP[4:0];
  end

  assign local_done = request_valid && !engine_access && local_wait;
  assign local_write = local_done && request_write;
  assign request_ready = engine_access ? window_request_ready : local_wait;
  assign response_valid = local_done || window_response_valid;
  assign response_rdata = engine_access ? window_word : local_rdata;

  // keep the low word of the last low-word write
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (local_done && window_low_write) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (local_done && window_low_write) begin
      hold_login <= window_login;
      hold_index <= window_index;
      hold_data <= request_wdata;
    end
  end

  // Capture the high word of a low-word read. The entry is taken from the
  // request when it is accepted, so a response that arrives after a
  // reg_clk reset still pairs with its own entry.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      if (local_done) begin
        capture_valid <= 1'b0;
        capture_pending <= 1'b0;
      end else if (window_transfer) begin
        capture_valid <= 1'b0;
        capture_pending <= !request_write && !window_high;
      end else if (window_response_valid && capture_pending) begin
        capture_valid <= 1'b1;
        capture_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_transfer) begin
      capture_login <= window_login;
      capture_index <= window_index;
    end
    if (window_response_valid && capture_pending) begin
      capture_data <= window_response_rdata[63:32];
    end
  end

  // decode writes
  assign write_control = local_write && (request_address == WORD_CONTROL);
  assign write_alpa_config = local_write && (request_address == WORD_ALPA_CONFIG);
  assign write_port_name_high = local_write && (request_address == WORD_PORT_NAME_HIGH);
  assign write_port_name_low = local_write && (request_address == WORD_PORT_NAME_LOW);
  assign write_domain_area = local_write && (request_address == WORD_DOMAIN_AREA);
  assign write_irq_status = local_write && (request_address == WORD_IRQ_STATUS);
  assign write_irq_enable = local_write && (request_address == WORD_IRQ_ENABLE);

  // control and interrupt registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      ctrl_init <= 1'b0;
      ctrl_fairness <= 1'b1;
      irq_enable <= '0;
    end else begin
      ctrl_init <= write_control && request_wdata[1];
      if (write_control) begin
        ctrl_enable <= request_wdata[0];
        ctrl_fairness <= request_wdata[2];
      end
      if (write_irq_enable) begin
        irq_enable <= request_wdata[4:0];
      end
    end
  end

  // An event in the cycle of a clearing write keeps its bit set.
  assign irq_events[IRQ_INIT_DONE] = event_init_done;
  assign irq_events[IRQ_BAD_FRAME] = event_bad_frame;
  assign irq_events[IRQ_LIP] = event_lip;
  assign irq_events[IRQ_UNKNOWN_XCHG] = event_unknown_exchange;
  assign irq_events[IRQ_ELASTIC_ERROR] = event_elastic_error;
  assign irq_clear = write_irq_status ? request_wdata[4:0] : 5'b0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // configuration registers, clock gated by their writes
  clock_gate alpa_config_gate (
    .clk         (clk),
    .enable      (write_alpa_config),
    .test_enable (scan_en),
    .gated_clk   (alpa_config_clk)
  );

  always_ff @(posedge alpa_config_clk or negedge reset_n) begin
    if (!reset_n) begin
      alpa_hard <= 1'b0;
      alpa_hard_value <= '0;
    end else begin
      alpa_hard <= request_wdata[8];
      alpa_hard_value <= request_wdata[7:0];
    end
  end

  clock_gate port_name_high_gate (
    .clk         (clk),
    .enable      (write_port_name_high),
    .test_enable (scan_en),
    .gated_clk   (port_name_high_clk)
  );

  always_ff @(posedge port_name_high_clk or negedge reset_n) begin
    if (!reset_n) begin
      port_name_high <= '0;
    end else begin
      port_name_high <= request_wdata;
    end
  end

  clock_gate port_name_low_gate (
    .clk         (clk),
    .enable      (write_port_name_low),
    .test_enable (scan_en),
    .gated_clk   (port_name_low_clk)
  );

  always_ff @(posedge port_name_low_clk or negedge reset_n) begin
    if (!reset_n) begin
      port_name_low <= '0;
    end else begin
      port_name_low <= request_wdata;
    end
  end

  clock_gate domain_area_gate (
    .clk         (clk),
    .enable      (write_domain_area),
    .test_enable (scan_en),
    .gated_clk   (domain_area_clk)
  );

  always_ff @(posedge domain_area_clk or negedge reset_n) begin
    if (!reset_n) begin
      domain_area <= '0;
    end else begin
      domain_area <= request_wdata[15:0];
    end
  end

  assign port_name = {port_name_high, port_name_low};

  // event counters, clock gated by their events
  clock_gate bad_frames_gate (
    .clk         (clk),
    .enable      (event_bad_frame),
    .test_enable (scan_en),
    .gated_clk   (bad_frames_clk)
  );

  always_ff @(posedge bad_frames_clk or negedge reset_n) begin
    if (!reset_n) begin
      count_bad_frames <= '0;
    end else begin
      count_bad_frames <= count_bad_frames + 32'd1;
    end
  end

  clock_gate unknown_gate (
    .clk         (clk),
    .enable      (event_unknown),
    .test_enable (scan_en),
    .gated_clk   (unknown_clk)
  );

  always_ff @(posedge unknown_clk or negedge reset_n) begin
    if (!reset_n) begin
      count_unknown <= '0;
    end else begin
      count_unknown <= count_unknown + 32'd1;
    end
  end

  clock_gate rx_frames_gate (
    .clk         (clk),
    .enable      (event_rx_frame),
    .test_enable (scan_en),
    .gated_clk   (rx_frames_clk)
  );

  always_ff @(posedge rx_frames_clk or negedge reset_n) begin
    if (!reset_n) begin
      count_rx_frames <= '0;
    end else begin
      count_rx_frames <= count_rx_frames + 32'd1;
    end
  end

  clock_gate tx_frames_gate (
    .clk         (clk),
    .enable      (event_tx_frame),
    .test_enable (scan_en),
    .gated_clk   (tx_frames_clk)
  );

  always_ff @(posedge tx_frames_clk or negedge reset_n) begin
    if (!reset_n) begin
      count_tx_frames <= '0;
    end else begin
      count_tx_frames <= count_tx_frames + 32'd1;
    end
  end

  // read multiplexer
  always_comb begin
    local_rdata = '0;
    if (window) begin
      local_rdata = capture_data;
    end else if (request_address >= WORD_LOOP_MAP && request_address <= WORD_LOOP_MAP_LAST) begin
      local_rdata = loop_map_word;
    end else begin
      case (request_address)
        WORD_ID:               local_rdata = ID_VALUE;
        WORD_CONTROL:          local_rdata = {29'b0, ctrl_fairness, 1'b0, ctrl_enable};
        WORD_STATUS:           local_rdata = {8'b0, own_al_pa, 5'b0, loop_master, participating, loop_up, 5'b0, lpsm_state};
        WORD_ALPA_CONFIG:      local_rdata = {23'b0, alpa_hard, alpa_hard_value};
        WORD_PORT_NAME_HIGH:   local_rdata = port_name_high;
        WORD_PORT_NAME_LOW:    local_rdata = port_name_low;
        WORD_DOMAIN_AREA:      local_rdata = {16'b0, domain_area};
        WORD_IRQ_STATUS:       local_rdata = {27'b0, irq_status};
        WORD_IRQ_ENABLE:       local_rdata = {27'b0, irq_enable};
        WORD_COUNT_BAD_FRAMES: local_rdata = count_bad_frames;
        WORD_COUNT_UNKNOWN:    local_rdata = count_unknown;
        WORD_COUNT_RX_FRAMES:  local_rdata = count_rx_frames;
        WORD_COUNT_TX_FRAMES:  local_rdata = count_tx_frames;
        WORD_ALPA_MAP:         local_rdata = alpa_map[31:0];
        WORD_ALPA_MAP + 10'd1: local_rdata = alpa_map[63:32];
        WORD_ALPA_MAP + 10'd2: local_rdata = alpa_map[95:64];
        WORD_ALPA_MAP + 10'd3: local_rdata = alpa_map[127:96];
        default:               local_rdata = '0;
      endcase
    end
  end

endmodule
