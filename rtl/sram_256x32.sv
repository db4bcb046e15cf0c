// Frame buffer bank

module sram_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // port 0 writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    // port 0 is never read
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // The macro returns undefined data when port 1 reads the address that port 0 writes in the same cycle.
  always @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_address != read_address)
        else $error("sram_256x32 %m: read and write of address %h in one cycle", read_address);
    end
  end

endmodule
