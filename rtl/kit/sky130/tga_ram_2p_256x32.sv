// Counter array, 256 x 32, written on port 0 and read on port 1 of the sky130 1RW+1R macro.
module tga_ram_2p_256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic [31:0] unused_write_port;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~wr_en),
    .web0(1'b0),
    .wmask0(4'b1111),
    .addr0(wr_addr),
    .din0(wr_data),
    .dout0(unused_write_port),
    .clk1(clk),
    .csb1(~rd_en),
    .addr1(rd_addr),
    .dout1(rd_data)
  );

endmodule
