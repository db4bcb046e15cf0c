// Active-exchange cache
module exchange_cache #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // look up an exchange, result and selection the next cycle
  input  logic        lookup_valid,
  input  logic [6:0]  lookup_index,
  output logic        hit,

  // select the round-robin victim instead
  input  logic        select_victim,

  // selected entry
  output logic        read_valid,
  output logic        read_dirty,
  output logic [6:0]  read_tag,
  output logic [63:0] read_data,

  // write the selected entry; install also moves the victim pointer on
  input  logic        write_valid,
  input  logic        write_install,
  input  logic        write_dirty,
  input  logic [6:0]  write_tag,
  input  logic [63:0] write_data
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_dirty;
  logic [6:0]              entry_tag [ENTRIES];
  logic [63:0]             entry_data [ENTRIES];
  logic [ENTRIES-1:0]      entry_clk;

  logic [ENTRIES-1:0]      match;
  logic [ENTRIES-1:0]      victim;
  logic [ENTRIES-1:0]      select;
  logic [POINTER_BITS-1:0] pointer;

  // compare every tag
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_tag[i] == lookup_index;
      victim[i] = pointer == POINTER_BITS'(i);
    end
  end

  // hold the selection and the victim pointer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select <= '0;
      hit <= 1'b0;
      pointer <= '0;
    end else begin
      if (lookup_valid) begin
        select <= match;
        hit <= |match;
      end else if (select_victim) begin
        select <= victim;
      end
      if (write_valid && write_install) begin
        pointer <= (pointer == LAST) ? '0 : pointer + 1'b1;
      end
      assert (!lookup_valid || (match & (match - 1'b1)) == '0) else $error("exchange_cache: exchange cached twice");
      assert ((select & (select - 1'b1)) == '0) else $error("exchange_cache: several entries selected");
      assert (!write_valid || select != '0) else $error("exchange_cache: write with no entry selected");
    end
  end

  // entry storage, each entry clocked only when it is written
  for (genvar i = 0; i < ENTRIES; i++) begin : slot
    logic        valid;
    logic        dirty;
    logic [6:0]  tag;
    logic [63:0] data;

    clock_gate gate (
      .clk         (clk),
      .enable      (write_valid && select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 1'b0;
        dirty <= 1'b0;
      end else begin
        valid <= 1'b1;
        dirty <= write_dirty;
      end
    end

    always_ff @(posedge entry_clk[i]) begin
      tag <= write_tag;
      data <= write_data;
    end

    assign entry_valid[i] = valid;
    assign entry_dirty[i] = dirty;
    assign entry_tag[i] = tag;
    assign entry_data[i] = data;
  end

  // read the selected entry
  always_comb begin
    read_valid = 1'b0;
    read_dirty = 1'b0;
    read_tag = '0;
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_valid = read_valid | (select[i] & entry_valid[i]);
      read_dirty = read_dirty | (select[i] & entry_dirty[i]);
      read_tag = read_tag | ({7{select[i]}} & entry_tag[i]);
      read_data = read_data | ({64{select[i]}} & entry_data[i]);
    end
  end

endmodule
