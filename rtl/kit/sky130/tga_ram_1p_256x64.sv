// Template and seed store, 256 x 64, on two sky130 1RW+1R macros side by side.
module tga_ram_1p_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic [1:0]  we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [31:0] unused_read_port_low;
  logic [31:0] unused_read_port_high;

  // BITS 31:0
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0(clk),
    .csb0(~en),
    .web0(~we[0]),
    .wmask0(4'b1111),
    .addr0(addr),
    .din0(wdata[31:0]),
    .dout0(rdata[31:0]),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(unused_read_port_low)
  );

  // BITS 63:32
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0(clk),
    .csb0(~en),
    .web0(~we[1]),
    .wmask0(4'b1111),
    .addr0(addr),
    .din0(wdata[63:32]),
    .dout0(rdata[63:32]),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(unused_read_port_high)
  );

endmodule
