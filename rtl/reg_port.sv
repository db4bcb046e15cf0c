// Register port crossing
module reg_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reg_clk,
  input  logic        reg_reset_n,

  // host handshake, reg_clk
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // register file access, clk
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        irq
);

  // reg_clk half
  logic        request_level;
  logic        ack_seen;
  logic        accept;
  logic        complete;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;

  // core half
  logic        request_seen;
  logic        waiting;
  logic        ack_level;
  logic        start;
  logic        transfer;
  logic [31:0] read_data;

  // Take a host request only when both halves are back to idle.
  assign accept = reg_req && !reg_ack && !request_level && !ack_seen;
  assign complete = request_level && ack_seen;

  sync_bit #(.STAGES(2)) ack_sync (
    .clk     (reg_clk),
    .reset_n (reg_reset_n),
    .d       (ack_level),
    .q       (ack_seen)
  );

  // drive request and acknowledge levels
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The held request has no reset, so a reg_clk reset never changes it
  // while the core half may still be sampling it.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write <= reg_write;
      held_address <= reg_addr[11:2];
      held_wdata <= reg_wdata;
    end
  end

  // take read data held by the core half
  always_ff @(posedge reg_clk) begin
    if (complete) begin
      reg_rdata <= read_data;
    end
  end

  sync_bit #(.STAGES(2)) irq_sync (
    .clk     (reg_clk),
    .reset_n (reg_reset_n),
    .d       (irq),
    .q       (reg_irq)
  );

  // bring the request into clk
  sync_bit #(.STAGES(2)) request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request_level),
    .q       (request_seen)
  );

  assign start = request_seen && !request_valid && !waiting && !ack_level;
  assign transfer = request_valid && request_ready;

  // sequence one access
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      waiting <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (start) begin
        request_valid <= 1'b1;
      end else if (transfer) begin
        request_valid <= 1'b0;
      end
      if (transfer && !response_valid) begin
        waiting <= 1'b1;
      end else if (response_valid) begin
        waiting <= 1'b0;
      end
      if ((transfer || waiting) && response_valid) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
      assert (!(request_valid && waiting)) else $error("reg_port: request issued while waiting");
      assert (!(ack_level && (request_valid || waiting))) else $error("reg_port: access active after acknowledge");
    end
  end

  // capture the held request
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= held_write;
      request_address <= held_address;
      request_wdata <= held_wdata;
    end
  end

  // hold read data for the reg_clk half
  always_ff @(posedge clk) begin
    if ((transfer || waiting) && response_valid) begin
      read_data <= response_rdata;
    end
  end

  // verilator lint_off UNUSED
  // Byte offset bits are ignored by the register map
  logic [1:0] unused_byte_offset;
  assign unused_byte_offset = reg_addr[1:0];
  // verilator lint_on UNUSED

endmodule
