// Elasticity buffer
module elastic_buffer
  import fcal_pkg::*;
(
  input  logic        pcs_clk,
  input  logic        pcs_reset_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_k,

  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        word_slot,
  output logic        buffer_word_valid,
  output logic [31:0] buffer_word_data,
  output logic [3:0]  buffer_word_k,
  output logic        buffer_word_inserted,
  output logic        event_elastic_error
);

  localparam logic [4:0] DELETE_LEVEL     = 5'd10;
  localparam logic [4:0] LIP_DELETE_LEVEL = 5'd14;
  localparam logic [4:0] INSERT_LEVEL     = 5'd6;
  localparam logic [4:0] FULL_LEVEL       = 5'd16;

  logic        write_ordered_set;
  logic        write_fill;
  logic        write_sof;
  logic        write_in_frame;
  logic [1:0]  write_gap_fills;
  logic        write_lip;
  logic        write_lip_copy;
  logic [15:0] write_lip_bytes;
  logic [1:0]  write_run_lips;
  logic        write_delete;
  logic        write_accept;
  logic        write_enable;
  logic        write_overflow;
  logic        overflow_first;
  logic        overflow_flag;
  logic [4:0]  write_level;
  logic        reader_active;

  logic        read_enable;
  logic [35:0] read_data;
  logic [4:0]  read_level;
  logic        writer_active;
  logic        read_ordered_set;
  logic        read_sof;
  logic        read_in_frame;
  logic        read_empty;
  logic        read_low;
  logic        underrun;
  logic        overflow_seen;
  logic        overflow_seen_last;

  async_fifo #(
    .WIDTH        (36),
    .ADDRESS_BITS (4)
  ) fifo (
    .write_clk     (pcs_clk),
    .write_reset_n (pcs_reset_n),
    .test_enable   (scan_en),
    .write_enable  (write_enable),
    .write_data    ({word_k, word_data}),
    .write_level   (write_level),
    .reader_active (reader_active),
    .read_clk      (clk),
    .read_reset_n  (reset_n),
    .read_enable   (read_enable),
    .read_data     (read_data),
    .read_level    (read_level),
    .writer_active (writer_active)
  );

  // classify the received word
  assign write_ordered_set = word_k == K_ORDERED_SET && word_data[31:24] == OS_IDLE[31:24];
  assign write_sof = write_ordered_set && (word_data[23:0] == OS_SOFI3[23:0] || word_data[23:0] == OS_SOFN3[23:0]);
  assign write_fill = write_ordered_set
                      && (word_data[23:0] == OS_IDLE[23:0]
                          || (word_data[23:16] == OS_ARB_HI[7:0] && word_data[15:8] == word_data[7:0]));
  assign write_lip = word_k == K_ORDERED_SET && word_data[31:16] == OS_LIP_HI;
  assign write_lip_copy = write_lip && write_run_lips != 2'd0 && word_data[15:0] == write_lip_bytes;

  // Delete a fill word or a copy of a LIP between frames, keeping two fill words in every gap and
  // two LIPs in every run. A LIP copy waits for a level at which the read side never inserts,
  // because loop_init counts neither the deleted LIP nor an IDLE inserted in its place.
  assign write_delete = !write_in_frame
                        && ((write_fill && write_gap_fills == 2'd2 && write_level >= DELETE_LEVEL)
                            || (write_lip_copy && write_run_lips == 2'd2 && write_level >= LIP_DELETE_LEVEL));
  assign write_accept = word_valid && !write_delete;
  assign write_enable = write_accept && write_level != FULL_LEVEL;
  assign write_overflow = write_accept && write_level == FULL_LEVEL && reader_active;

  // A frame cut short by an ordered set other than EOF must not hold the stream inside a frame, so
  // every ordered set but a SOF ends it.
  always_ff @(posedge pcs_clk or negedge pcs_reset_n) begin
    if (!pcs_reset_n) begin
      write_in_frame <= 1'b0;
    end else if (word_valid && write_ordered_set) begin
      write_in_frame <= write_sof;
    end
  end

  // count the fill words written in this gap, up to two
  always_ff @(posedge pcs_clk or negedge pcs_reset_n) begin
    if (!pcs_reset_n) begin
      write_gap_fills <= 2'd0;
    end else if (word_valid && (write_sof || write_in_frame)) begin
      write_gap_fills <= 2'd0;
    end else if (write_enable && write_fill && write_gap_fills != 2'd2) begin
      write_gap_fills <= write_gap_fills + 2'd1;
    end
  end

  // count the LIPs written in this run, up to two
  always_ff @(posedge pcs_clk or negedge pcs_reset_n) begin
    if (!pcs_reset_n) begin
      write_run_lips <= 2'd0;
    end else if (word_valid && !write_lip) begin
      write_run_lips <= 2'd0;
    end else if (word_valid && !write_lip_copy) begin
      write_run_lips <= {1'b0, write_enable};
    end else if (write_enable && write_run_lips != 2'd2) begin
      write_run_lips <= write_run_lips + 2'd1;
    end
  end

  // keep the bytes of the last LIP received
  always_ff @(posedge pcs_clk) begin
    if (word_valid && write_lip) begin
      write_lip_bytes <= word_data[15:0];
    end
  end

  // Hold an overflow for two cycles so that the faster core clock always samples it. A reset
  // only lowers the flag, so it never looks like an error on the other side.
  always_ff @(posedge pcs_clk or negedge pcs_reset_n) begin
    if (!pcs_reset_n) begin
      overflow_first <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      overflow_first <= write_overflow;
      overflow_flag <= write_overflow || overflow_first;
    end
  end

  sync_bit overflow_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (overflow_flag),
    .q       (overflow_seen)
  );

  // read a word each slot unless the buffer is low between frames or empty
  assign read_empty = read_level == '0;
  assign read_low = read_level <= INSERT_LEVEL;
  assign read_enable = word_slot && !read_empty && (read_in_frame || !read_low);
  assign underrun = word_slot && read_empty && read_in_frame && writer_active;

  assign read_ordered_set = read_data[35:32] == K_ORDERED_SET && read_data[31:24] == OS_IDLE[31:24];
  assign read_sof = read_ordered_set && (read_data[23:0] == OS_SOFI3[23:0] || read_data[23:0] == OS_SOFN3[23:0]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_in_frame <= 1'b0;
    end else if (read_enable && read_ordered_set) begin
      read_in_frame <= read_sof;
    end
  end

  // An empty buffer inside a frame gives IDLE marked as a code violation, which spoils the frame.
  always_ff @(posedge clk) begin
    buffer_word_data <= read_enable ? read_data[31:0] : OS_IDLE;
    buffer_word_k <= read_enable ? read_data[35:32] : (underrun ? K_CODE_VIOLATION : K_ORDERED_SET);
    buffer_word_inserted <= !read_enable;
  end

  // Words keep flowing while only the read side is in reset, so the slot strobe runs on the core reset.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      buffer_word_valid <= 1'b0;
    end else begin
      buffer_word_valid <= word_slot;
    end
  end

  // report an underrun or an overflow
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow_seen_last <= 1'b0;
      event_elastic_error <= 1'b0;
    end else begin
      overflow_seen_last <= overflow_seen;
      event_elastic_error <= underrun || (overflow_seen && !overflow_seen_last);
    end
  end

endmodule
