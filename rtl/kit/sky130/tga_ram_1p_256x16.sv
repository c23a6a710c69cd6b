// Calendar memory, 256 x 16, on the low half of the sky130 1RW+1R macro.
module tga_ram_1p_256x16 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic [15:0] unused_high;
  logic [31:0] unused_read_port;

  // Read data arrives after the falling edge, well before the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~en),
    .web0(~we),
    .wmask0(4'b0011),
    .addr0(addr),
    .din0({16'd0, wdata}),
    .dout0({unused_high, rdata}),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(unused_read_port)
  );

endmodule
