// Dual-clock FIFO with Gray pointers
module async_fifo #(
  parameter int WIDTH        = 36,
  parameter int ADDRESS_BITS = 4
) (
  input  logic                  write_clk,
  input  logic                  write_reset_n,
  input  logic                  test_enable,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [ADDRESS_BITS:0] write_level,
  output logic                  reader_active,

  input  logic                  read_clk,
  input  logic                  read_reset_n,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic [ADDRESS_BITS:0] read_level,
  output logic                  writer_active
);

  localparam int ENTRIES = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic                    write_alive;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] write_fill_base;
  logic [POINTER_BITS-1:0] write_fill_more;
  logic [POINTER_BITS-1:0] write_level_raw;
  logic                    read_alive_seen;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [POINTER_BITS-1:0] read_fill_base;
  logic [POINTER_BITS-1:0] read_fill_less;
  logic [POINTER_BITS-1:0] read_level_raw;
  logic                    read_alive;
  logic                    write_alive_seen;

  logic [WIDTH-1:0]        storage [ENTRIES];
  logic [ENTRIES-1:0]      entry_clk;

  // convert a Gray pointer back to binary
  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // advance the write pointer
  assign write_pointer_next = write_pointer + {{(POINTER_BITS-1){1'b0}}, write_enable};

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_alive <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      write_alive <= 1'b1;
    end
  end

  // write one entry through its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    clock_gate entry_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] entry_word;

    always_ff @(posedge entry_clk[entry]) begin
      entry_word <= write_data;
    end

    assign storage[entry] = entry_word;
  end

  // bring the read pointer and the read side's reset state into the write domain
  for (genvar pointer_bit = 0; pointer_bit < POINTER_BITS; pointer_bit++) begin : read_gray_sync
    sync_bit read_gray_bit (
      .clk     (write_clk),
      .reset_n (write_reset_n),
      .d       (read_gray[pointer_bit]),
      .q       (read_gray_seen[pointer_bit])
    );
  end

  sync_bit read_alive_sync (
    .clk     (write_clk),
    .reset_n (write_reset_n),
    .d       (read_alive),
    .q       (read_alive_seen)
  );

  assign read_pointer_seen = gray_to_binary(read_gray_seen);

  // The write side's level counts its own write at once, so a full buffer is never written.
  assign write_fill_base = write_pointer - read_pointer_seen;
  assign write_fill_more = write_fill_base + 1'b1;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_level_raw <= '0;
    end else begin
      write_level_raw <= write_enable ? write_fill_more : write_fill_base;

      // check the write side's view
      assert (write_level <= (POINTER_BITS)'(ENTRIES))
        else $error("async_fifo: write level %0d above %0d", write_level, ENTRIES);
      assert (!(write_enable && write_level == (POINTER_BITS)'(ENTRIES)))
        else $error("async_fifo: write into a full buffer");
    end
  end

  // Either side's reset moves its pointer at once, and the synchronized copy can show a mixed value
  // for a cycle before the other side is reset too. The alive flag crosses one register earlier than
  // the level, so a reset side always looks full to the writer and empty to the reader first.
  assign reader_active = read_alive_seen;
  assign write_level = read_alive_seen ? write_level_raw : (POINTER_BITS)'(ENTRIES);

  // advance the read pointer
  assign read_pointer_next = read_pointer + {{(POINTER_BITS-1){1'b0}}, read_enable};

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_alive <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_alive <= 1'b1;
    end
  end

  assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];

  // bring the write pointer and the write side's reset state into the read domain
  for (genvar pointer_bit = 0; pointer_bit < POINTER_BITS; pointer_bit++) begin : write_gray_sync
    sync_bit write_gray_bit (
      .clk     (read_clk),
      .reset_n (read_reset_n),
      .d       (write_gray[pointer_bit]),
      .q       (write_gray_seen[pointer_bit])
    );
  end

  sync_bit write_alive_sync (
    .clk     (read_clk),
    .reset_n (read_reset_n),
    .d       (write_alive),
    .q       (write_alive_seen)
  );

  assign write_pointer_seen = gray_to_binary(write_gray_seen);

  // form both levels ahead of the read decision
  assign read_fill_base = write_pointer_seen - read_pointer;
  assign read_fill_less = write_pointer_seen + ~read_pointer;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_level_raw <= '0;
    end else begin
      read_level_raw <= read_enable ? read_fill_less : read_fill_base;

      // check the read side's view
      assert (read_level <= (POINTER_BITS)'(ENTRIES))
        else $error("async_fifo: read level %0d above %0d", read_level, ENTRIES);
      assert (!(read_enable && read_level == '0))
        else $error("async_fifo: read from an empty buffer");
    end
  end

  assign writer_active = write_alive_seen;
  assign read_level = write_alive_seen ? read_level_raw : '0;

endmodule
