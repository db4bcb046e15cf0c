// Receive buffer host reads

module rx_read
  import fcal_pkg::*;
(
  input  logic         clk,
  // The checks at the end read reset_n to stay quiet until reset has acted.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,

  // host read requests
  input  logic         rxp_req_valid,
  output logic         rxp_req_ready,
  input  logic [1:0]   rxp_req_buffer,
  input  logic [7:0]   rxp_req_offset,
  input  logic [8:0]   rxp_req_beats,
  input  logic         rxp_req_release,

  // host read data
  output logic         rxp_data_valid,
  input  logic         rxp_data_ready,
  output logic [63:0]  rxp_data,
  output logic         rxp_data_last,

  // read port of the six banks, macro 2 x buffer + bank
  output logic [5:0]   rxbuf_read_enable,
  output logic [7:0]   rxbuf_read_address,
  input  logic [191:0] rxbuf_read_data,

  // write that the banks take at the next edge
  input  logic         payload_write,
  input  logic [1:0]   payload_buffer,
  input  logic [7:0]   payload_address,

  // buffer control
  output logic         release_valid,
  output logic [1:0]   release_buffer
);

  // Beats issued and not yet taken by the host: four pipeline stages and the port register.
  localparam logic [2:0] OUTSTANDING_LIMIT = 3'd5;

  typedef struct packed {
    logic       valid;
    logic [1:0] buffer;
    logic       last;
    logic       release_last;
  } beat_tag_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  buffer;
    logic        last;
    logic        release_last;
  } beat_t;

  // request stage
  logic        active;
  logic [1:0]  request_buffer;
  logic [7:0]  next_address;
  logic [8:0]  beats_left;
  logic        request_release;
  logic        accept;
  logic        candidate_valid;
  logic [1:0]  candidate_buffer;
  logic [7:0]  candidate_address;
  logic [8:0]  candidate_beats;
  logic        candidate_release;
  logic        candidate_last;
  logic        collision;
  logic        room;
  logic        issue;
  logic        active_next;
  logic [2:0]  outstanding;

  // pipeline
  beat_tag_t   issue_tag;
  beat_tag_t   macro_tag;
  beat_tag_t   capture_tag;
  beat_tag_t   select_tag;
  logic [31:0] capture [6];
  logic [63:0] select_data;

  // output queue behind the port register
  beat_t       queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        pop;
  logic        port_load;
  logic        from_queue;
  logic        from_select;
  logic        queue_push;
  logic        port_release;
  logic [1:0]  port_buffer;
  logic        port_space;
  beat_t       select_beat;
  beat_t       port_next;

  // choose the beat to issue: a new request's first beat or the next one of the current request
  assign accept = rxp_req_valid && rxp_req_ready;
  assign candidate_valid = accept || active;
  assign candidate_buffer = accept ? rxp_req_buffer : request_buffer;
  assign candidate_address = accept ? rxp_req_offset : next_address;
  assign candidate_beats = accept ? rxp_req_beats : beats_left;
  assign candidate_release = accept ? rxp_req_release : request_release;
  assign candidate_last = (candidate_beats[8:1] == 8'd0);

  // Hold a read for a cycle when the framer writes the same address of that buffer at the same edge.
  assign collision = payload_write && (payload_buffer == candidate_buffer) && (payload_address == candidate_address);

  // issue only when the port register and queue will have room for the beat
  assign pop = rxp_data_valid && rxp_data_ready;
  assign room = (outstanding != OUTSTANDING_LIMIT) || pop;
  assign issue = candidate_valid && room && !collision;
  assign active_next = candidate_valid && !(issue && candidate_last);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      rxp_req_ready <= 1'b0;
      rxbuf_read_enable <= 6'd0;
      outstanding <= 3'd0;
    end else begin
      active <= active_next;
      rxp_req_ready <= !active_next;
      rxbuf_read_enable <= issue ? (6'b11 << {candidate_buffer, 1'b0}) : 6'd0;
      outstanding <= outstanding + {2'd0, issue} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    request_buffer <= candidate_buffer;
    request_release <= candidate_release;
    next_address <= issue ? (candidate_address + 8'd1) : candidate_address;
    beats_left <= issue ? (candidate_beats - 9'd1) : candidate_beats;
    rxbuf_read_address <= candidate_address;
  end

  // follow each beat from the banks to the port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_tag <= '0;
      macro_tag <= '0;
      capture_tag <= '0;
      select_tag <= '0;
    end else begin
      issue_tag <= {issue, candidate_buffer, candidate_last, candidate_release && candidate_last};
      macro_tag <= issue_tag;
      capture_tag <= macro_tag;
      select_tag <= capture_tag;
    end
  end

  // The capture registers sit beside the banks and take dout1 at every edge.
  always_ff @(posedge clk) begin
    for (int macro_index = 0; macro_index < 6; macro_index++) begin
      capture[macro_index] <= rxbuf_read_data[32*macro_index +: 32];
    end
  end

  // select the buffer
  always_ff @(posedge clk) begin
    case (capture_tag.buffer)
      2'd0: select_data <= {capture[1], capture[0]};
      2'd1: select_data <= {capture[3], capture[2]};
      default: select_data <= {capture[5], capture[4]};
    endcase
  end

  // move beats into the port register, through the queue while the host stalls
  assign port_space = !rxp_data_valid || pop;
  assign from_queue = port_space && (queue_count != 3'd0);
  assign from_select = port_space && (queue_count == 3'd0) && select_tag.valid;
  assign queue_push = select_tag.valid && !from_select;
  assign port_load = from_queue || from_select;
  assign select_beat = {select_data, select_tag.buffer, select_tag.last, select_tag.release_last};
  assign port_next = from_queue ? queue[queue_read] : select_beat;

  for (genvar slot = 0; slot < 4; slot++) begin : output_queue
    logic  slot_clock;
    logic  slot_write;
    beat_t beat;

    assign slot_write = queue_push && (queue_write == slot);

    clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      beat <= select_beat;
    end

    assign queue[slot] = beat;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      rxp_data_valid <= 1'b0;
      rxp_data_last <= 1'b0;
      port_release <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (from_queue) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, from_queue};
      if (port_space) begin
        rxp_data_valid <= port_load;
      end
      if (port_load) begin
        rxp_data_last <= port_next.last;
        port_release <= port_next.release_last;
      end
      release_valid <= pop && port_release;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      rxp_data <= port_next.data;
      port_buffer <= port_next.buffer;
    end
    release_buffer <= port_buffer;
  end

  // credit and queue rules
  always @(posedge clk) begin
    if (reset_n) begin
      assert (outstanding <= OUTSTANDING_LIMIT)
        else $error("rx_read: more beats issued than the port can hold");
      assert (!(queue_push && (queue_count == 3'd4)))
        else $error("rx_read: output queue over full");
    end
  end

endmodule
