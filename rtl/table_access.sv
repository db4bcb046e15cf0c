// Exchange and login table access
module table_access (
  input  logic        clk,
  input  logic        reset_n,

  // commands from exchange_engine
  input  logic        command_valid,
  output logic        command_ready,
  input  logic        command_login,
  input  logic        command_write,
  input  logic        command_pair,
  input  logic        command_high,
  input  logic [6:0]  command_index,
  input  logic [63:0] command_wdata,

  // read words, low word first for a pair
  output logic        response_valid,
  output logic        response_high,
  output logic [31:0] response_rdata,

  // exchange_table macro
  output logic        xtab_write_enable,
  output logic [7:0]  xtab_write_address,
  output logic [31:0] xtab_write_data,
  output logic        xtab_read_enable,
  output logic [7:0]  xtab_read_address,
  input  logic [31:0] xtab_read_data,

  // login_context macro
  output logic        ltab_write_enable,
  output logic [7:0]  ltab_write_address,
  output logic [31:0] ltab_write_data,
  output logic        ltab_read_enable,
  output logic [7:0]  ltab_read_address,
  input  logic [31:0] ltab_read_data
);

  logic        first_issued;
  logic        issue;
  logic        issue_high;
  logic [31:0] issue_wdata;

  logic        write_enable;
  logic        read_enable;
  logic        login;
  logic        high;
  logic [7:0]  address;
  logic [31:0] write_data;

  logic        capture_next;
  logic        capture_login;
  logic        capture_high;

  // Issue one word per cycle, the low word of a pair first. A command is
  // all reads or all writes and the next one starts after its last word,
  // so a read never meets a write in one cycle and nothing reads an entry
  // between the two writes of a pair.
  assign issue = command_valid;
  assign issue_high = command_pair ? first_issued : command_high;
  assign issue_wdata = issue_high ? command_wdata[63:32] : command_wdata[31:0];
  assign command_ready = command_valid && (!command_pair || first_issued);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_issued <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      if (command_valid && command_pair) begin
        first_issued <= !first_issued;
      end
      write_enable <= issue && command_write;
      read_enable <= issue && !command_write;
    end
  end

  // register the macro inputs
  always_ff @(posedge clk) begin
    if (issue) begin
      login <= command_login;
      high <= issue_high;
      address <= {command_index, issue_high};
      write_data <= issue_wdata;
    end
  end

  assign xtab_write_enable = write_enable && !login;
  assign xtab_write_address = address;
  assign xtab_write_data = write_data;
  assign xtab_read_enable = read_enable && !login;
  assign xtab_read_address = address;
  assign ltab_write_enable = write_enable && login;
  assign ltab_write_address = address;
  assign ltab_write_data = write_data;
  assign ltab_read_enable = read_enable && login;
  assign ltab_read_address = address;

  // The macro drives read data after the falling edge that follows its
  // sampling edge and holds it only to the next rising edge, so capture it
  // exactly there.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_next <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      capture_next <= read_enable;
      response_valid <= capture_next;
      assert (!(read_enable && write_enable)) else $error("table_access: read and write in one cycle");
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      capture_login <= login;
      capture_high <= high;
    end
    if (capture_next) begin
      response_high <= capture_high;
      response_rdata <= capture_login ? ltab_read_data : xtab_read_data;
    end
  end

endmodule
