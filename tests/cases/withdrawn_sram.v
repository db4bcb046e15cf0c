// Buffer built on a withdrawn SRAM shape
module withdrawn_buffer (
  input         clk,
  input         write_enable,
  input  [8:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);
  wire [31:0] unused;
  sky130_sram_2kbyte_1rw1r_32x512_8 \buffer.macro  (
    .clk0(clk), .csb0(~write_enable), .web0(1'b0), .wmask0(4'hf),
    .addr0(address), .din0(write_data), .dout0(unused),
    .clk1(clk), .csb1(1'b0), .addr1(address), .dout1(read_data)
  );
endmodule
