// One port of the test engine: shaper, frame generator, receive checker and counters.
module tga_port
  import tga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TRANSMIT STREAM
  output logic [31:0] tx_tdata,
  output logic [3:0]  tx_tkeep,
  output logic        tx_tlast,
  output logic        tx_tvalid,
  input  logic        tx_tready,

  // RECEIVE STREAM
  input  logic [31:0] rx_tdata,
  input  logic [3:0]  rx_tkeep,
  input  logic        rx_tlast,
  input  logic        rx_tuser,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  // TRIAL CONTROL
  input  logic        trial_run,
  input  logic [10:0] trial_frame_bytes,

  // CALENDAR WRITE
  input  logic        cal_wr_en,
  input  logic [7:0]  cal_wr_addr,
  input  logic [15:0] cal_wr_data,

  // TEMPLATE LOAD
  input  logic        tpl_wr_en,
  input  logic [7:0]  tpl_wr_addr,
  input  logic [31:0] tpl_wr_data,

  // COUNTER READ
  input  logic        cnt_rd_en,
  input  logic        cnt_rd_clear,
  input  logic [7:0]  cnt_rd_addr,
  output logic        cnt_rd_valid,
  output logic [31:0] cnt_tx_data,
  output logic [31:0] cnt_rx_data,
  output logic        port_idle,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst_n_port;

  // RESET
  tga_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_port)
  );

  assign scan_out = 4'b0000;

  assign tx_tdata = '0;
  assign tx_tkeep = '0;
  assign tx_tlast = 1'b0;
  assign tx_tvalid = 1'b0;
  assign rx_tready = 1'b0;
  assign cnt_rd_valid = 1'b0;
  assign cnt_tx_data = '0;
  assign cnt_rx_data = '0;
  assign port_idle = 1'b0;

endmodule
