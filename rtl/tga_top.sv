// Four-port throughput and frame-loss test engine.
module tga_top
  import tga_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  // PORT 0 STREAMS
  output logic [31:0] tx0_tdata,
  output logic [3:0]  tx0_tkeep,
  output logic        tx0_tlast,
  output logic        tx0_tvalid,
  input  logic        tx0_tready,
  input  logic [31:0] rx0_tdata,
  input  logic [3:0]  rx0_tkeep,
  input  logic        rx0_tlast,
  input  logic        rx0_tuser,
  input  logic        rx0_tvalid,
  output logic        rx0_tready,

  // PORT 1 STREAMS
  output logic [31:0] tx1_tdata,
  output logic [3:0]  tx1_tkeep,
  output logic        tx1_tlast,
  output logic        tx1_tvalid,
  input  logic        tx1_tready,
  input  logic [31:0] rx1_tdata,
  input  logic [3:0]  rx1_tkeep,
  input  logic        rx1_tlast,
  input  logic        rx1_tuser,
  input  logic        rx1_tvalid,
  output logic        rx1_tready,

  // PORT 2 STREAMS
  output logic [31:0] tx2_tdata,
  output logic [3:0]  tx2_tkeep,
  output logic        tx2_tlast,
  output logic        tx2_tvalid,
  input  logic        tx2_tready,
  input  logic [31:0] rx2_tdata,
  input  logic [3:0]  rx2_tkeep,
  input  logic        rx2_tlast,
  input  logic        rx2_tuser,
  input  logic        rx2_tvalid,
  output logic        rx2_tready,

  // PORT 3 STREAMS
  output logic [31:0] tx3_tdata,
  output logic [3:0]  tx3_tkeep,
  output logic        tx3_tlast,
  output logic        tx3_tvalid,
  input  logic        tx3_tready,
  input  logic [31:0] rx3_tdata,
  input  logic [3:0]  rx3_tkeep,
  input  logic        rx3_tlast,
  input  logic        rx3_tuser,
  input  logic        rx3_tvalid,
  output logic        rx3_tready,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic             core_rst_n;
  logic             apb_rst_n;

  logic             access_start;
  logic             access_write;
  logic [15:2]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             access_error;
  logic             irq_core;

  logic [3:0]       search_start;
  logic [3:0]       search_release;
  logic [3:0]       search_hold;
  logic [3:0][5:0]  streams_used;
  logic [3:0][3:0]  size_count;
  logic [3:0][31:0] trial_cycles;
  logic [3:0][15:0] drain_cycles;
  logic [3:0][17:0] loss_threshold;
  logic [3:0][47:0] src_addr;
  logic [3:0][2:0]  size_index;
  logic [3:0][10:0] frame_bytes;
  logic [3:0][15:0] slot_time;

  logic [3:0]       status_busy;
  logic [3:0]       status_holding;
  logic [3:0]       status_done;
  logic [3:0]       status_running;
  logic [3:0][8:0]  status_rate;
  logic [3:0][7:0]  rate_latency;
  logic [3:0][31:0] last_sent;
  logic [3:0][31:0] last_good;
  logic [3:0]       done_set;
  logic [3:0]       holding_set;

  logic             tpl_access_req;
  logic             tpl_access_write;
  logic [7:0]       tpl_access_entry;
  logic             tpl_access_half;
  logic [31:0]      tpl_access_wdata;
  logic             tpl_access_done;
  logic [31:0]      tpl_access_rdata;

  logic             log_read_req;
  logic [7:0]       log_read_index;
  logic             log_read_done;
  logic [31:0]      log_read_data;
  logic [15:0]      log_count;
  logic             record_valid;
  logic [31:0]      record;
  logic             record_taken;

  logic [3:0]       cnt_access_req;
  logic [7:0]       cnt_access_addr;
  logic             cnt_access_rx;
  logic [3:0]       cnt_access_done;
  logic [3:0][31:0] cnt_access_data;

  logic [3:0]       trial_run;
  logic [3:0][10:0] trial_frame_bytes;
  logic [3:0]       cal_wr_en;
  logic [3:0][7:0]  cal_wr_addr;
  logic [3:0][15:0] cal_wr_data;
  logic [3:0]       tpl_wr_en;
  logic [3:0][7:0]  tpl_wr_addr;
  logic [3:0][31:0] tpl_wr_data;
  logic [3:0]       cnt_rd_en;
  logic [3:0]       cnt_rd_clear;
  logic [3:0][7:0]  cnt_rd_addr;
  logic [3:0]       cnt_rd_valid;
  logic [3:0][31:0] cnt_tx_data;
  logic [3:0][31:0] cnt_rx_data;
  logic [3:0]       port_idle;

  logic [2:0][3:0]  scan_chain;           // chain k between partitions

  // RESETS
  tga_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  tga_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // APB BRIDGE
  apb_bridge u_bridge (
    .pclk         (pclk),
    .presetn      (apb_rst_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .irq_core     (irq_core),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // REGISTERS
  csr u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .irq              (irq_core),
    .search_start     (search_start),
    .search_release   (search_release),
    .search_hold      (search_hold),
    .streams_used     (streams_used),
    .size_count       (size_count),
    .trial_cycles     (trial_cycles),
    .drain_cycles     (drain_cycles),
    .loss_threshold   (loss_threshold),
    .src_addr         (src_addr),
    .size_index       (size_index),
    .frame_bytes      (frame_bytes),
    .slot_time        (slot_time),
    .status_busy      (status_busy),
    .status_holding   (status_holding),
    .status_done      (status_done),
    .status_running   (status_running),
    .status_rate      (status_rate),
    .rate_latency     (rate_latency),
    .last_sent        (last_sent),
    .last_good        (last_good),
    .done_set         (done_set),
    .holding_set      (holding_set),
    .log_count        (log_count),
    .tpl_access_req   (tpl_access_req),
    .tpl_access_write (tpl_access_write),
    .tpl_access_entry (tpl_access_entry),
    .tpl_access_half  (tpl_access_half),
    .tpl_access_wdata (tpl_access_wdata),
    .tpl_access_done  (tpl_access_done),
    .tpl_access_rdata (tpl_access_rdata),
    .log_read_req     (log_read_req),
    .log_read_index   (log_read_index),
    .log_read_done    (log_read_done),
    .log_read_data    (log_read_data),
    .cnt_access_req   (cnt_access_req),
    .cnt_access_addr  (cnt_access_addr),
    .cnt_access_rx    (cnt_access_rx),
    .cnt_access_done  (cnt_access_done),
    .cnt_access_data  (cnt_access_data)
  );

  // TRIAL CONTROL
  trial_ctrl u_trial_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .search_release    (search_release),
    .search_hold       (search_hold),
    .streams_used      (streams_used),
    .size_count        (size_count),
    .trial_cycles      (trial_cycles),
    .drain_cycles      (drain_cycles),
    .loss_threshold    (loss_threshold),
    .src_addr          (src_addr),
    .size_index        (size_index),
    .frame_bytes       (frame_bytes),
    .slot_time         (slot_time),
    .status_busy       (status_busy),
    .status_holding    (status_holding),
    .status_done       (status_done),
    .status_running    (status_running),
    .status_rate       (status_rate),
    .rate_latency      (rate_latency),
    .last_sent         (last_sent),
    .last_good         (last_good),
    .done_set          (done_set),
    .holding_set       (holding_set),
    .cnt_access_req    (cnt_access_req),
    .cnt_access_addr   (cnt_access_addr),
    .cnt_access_rx     (cnt_access_rx),
    .cnt_access_done   (cnt_access_done),
    .cnt_access_data   (cnt_access_data),
    .tpl_access_req    (tpl_access_req),
    .tpl_access_write  (tpl_access_write),
    .tpl_access_entry  (tpl_access_entry),
    .tpl_access_half   (tpl_access_half),
    .tpl_access_wdata  (tpl_access_wdata),
    .tpl_access_done   (tpl_access_done),
    .tpl_access_rdata  (tpl_access_rdata),
    .record_valid      (record_valid),
    .record            (record),
    .record_taken      (record_taken),
    .trial_run         (trial_run),
    .trial_frame_bytes (trial_frame_bytes),
    .cal_wr_en         (cal_wr_en),
    .cal_wr_addr       (cal_wr_addr),
    .cal_wr_data       (cal_wr_data),
    .tpl_wr_en         (tpl_wr_en),
    .tpl_wr_addr       (tpl_wr_addr),
    .tpl_wr_data       (tpl_wr_data),
    .cnt_rd_en         (cnt_rd_en),
    .cnt_rd_clear      (cnt_rd_clear),
    .cnt_rd_addr       (cnt_rd_addr),
    .cnt_rd_valid      (cnt_rd_valid),
    .cnt_tx_data       (cnt_tx_data),
    .cnt_rx_data       (cnt_rx_data),
    .port_idle         (port_idle)
  );

  // TRIAL LOG
  trial_log u_trial_log (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .record_taken (record_taken),
    .log_count    (log_count),
    .read_req     (log_read_req),
    .read_index   (log_read_index),
    .read_done    (log_read_done),
    .read_data    (log_read_data)
  );

  // PARTITIONS
  // Scan chain k enters u_port0 and leaves u_port3; the top segment is
  // inserted ahead of it by the flow.
  tga_port u_port0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tx_tdata          (tx0_tdata),
    .tx_tkeep          (tx0_tkeep),
    .tx_tlast          (tx0_tlast),
    .tx_tvalid         (tx0_tvalid),
    .tx_tready         (tx0_tready),
    .rx_tdata          (rx0_tdata),
    .rx_tkeep          (rx0_tkeep),
    .rx_tlast          (rx0_tlast),
    .rx_tuser          (rx0_tuser),
    .rx_tvalid         (rx0_tvalid),
    .rx_tready         (rx0_tready),
    .trial_run         (trial_run[0]),
    .trial_frame_bytes (trial_frame_bytes[0]),
    .cal_wr_en         (cal_wr_en[0]),
    .cal_wr_addr       (cal_wr_addr[0]),
    .cal_wr_data       (cal_wr_data[0]),
    .tpl_wr_en         (tpl_wr_en[0]),
    .tpl_wr_addr       (tpl_wr_addr[0]),
    .tpl_wr_data       (tpl_wr_data[0]),
    .cnt_rd_en         (cnt_rd_en[0]),
    .cnt_rd_clear      (cnt_rd_clear[0]),
    .cnt_rd_addr       (cnt_rd_addr[0]),
    .cnt_rd_valid      (cnt_rd_valid[0]),
    .cnt_tx_data       (cnt_tx_data[0]),
    .cnt_rx_data       (cnt_rx_data[0]),
    .port_idle         (port_idle[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_chain[0])
  );

  tga_port u_port1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tx_tdata          (tx1_tdata),
    .tx_tkeep          (tx1_tkeep),
    .tx_tlast          (tx1_tlast),
    .tx_tvalid         (tx1_tvalid),
    .tx_tready         (tx1_tready),
    .rx_tdata          (rx1_tdata),
    .rx_tkeep          (rx1_tkeep),
    .rx_tlast          (rx1_tlast),
    .rx_tuser          (rx1_tuser),
    .rx_tvalid         (rx1_tvalid),
    .rx_tready         (rx1_tready),
    .trial_run         (trial_run[1]),
    .trial_frame_bytes (trial_frame_bytes[1]),
    .cal_wr_en         (cal_wr_en[1]),
    .cal_wr_addr       (cal_wr_addr[1]),
    .cal_wr_data       (cal_wr_data[1]),
    .tpl_wr_en         (tpl_wr_en[1]),
    .tpl_wr_addr       (tpl_wr_addr[1]),
    .tpl_wr_data       (tpl_wr_data[1]),
    .cnt_rd_en         (cnt_rd_en[1]),
    .cnt_rd_clear      (cnt_rd_clear[1]),
    .cnt_rd_addr       (cnt_rd_addr[1]),
    .cnt_rd_valid      (cnt_rd_valid[1]),
    .cnt_tx_data       (cnt_tx_data[1]),
    .cnt_rx_data       (cnt_rx_data[1]),
    .port_idle         (port_idle[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1])
  );

  tga_port u_port2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tx_tdata          (tx2_tdata),
    .tx_tkeep          (tx2_tkeep),
    .tx_tlast          (tx2_tlast),
    .tx_tvalid         (tx2_tvalid),
    .tx_tready         (tx2_tready),
    .rx_tdata          (rx2_tdata),
    .rx_tkeep          (rx2_tkeep),
    .rx_tlast          (rx2_tlast),
    .rx_tuser          (rx2_tuser),
    .rx_tvalid         (rx2_tvalid),
    .rx_tready         (rx2_tready),
    .trial_run         (trial_run[2]),
    .trial_frame_bytes (trial_frame_bytes[2]),
    .cal_wr_en         (cal_wr_en[2]),
    .cal_wr_addr       (cal_wr_addr[2]),
    .cal_wr_data       (cal_wr_data[2]),
    .tpl_wr_en         (tpl_wr_en[2]),
    .tpl_wr_addr       (tpl_wr_addr[2]),
    .tpl_wr_data       (tpl_wr_data[2]),
    .cnt_rd_en         (cnt_rd_en[2]),
    .cnt_rd_clear      (cnt_rd_clear[2]),
    .cnt_rd_addr       (cnt_rd_addr[2]),
    .cnt_rd_valid      (cnt_rd_valid[2]),
    .cnt_tx_data       (cnt_tx_data[2]),
    .cnt_rx_data       (cnt_rx_data[2]),
    .port_idle         (port_idle[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2])
  );

  tga_port u_port3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tx_tdata          (tx3_tdata),
    .tx_tkeep          (tx3_tkeep),
    .tx_tlast          (tx3_tlast),
    .tx_tvalid         (tx3_tvalid),
    .tx_tready         (tx3_tready),
    .rx_tdata          (rx3_tdata),
    .rx_tkeep          (rx3_tkeep),
    .rx_tlast          (rx3_tlast),
    .rx_tuser          (rx3_tuser),
    .rx_tvalid         (rx3_tvalid),
    .rx_tready         (rx3_tready),
    .trial_run         (trial_run[3]),
    .trial_frame_bytes (trial_frame_bytes[3]),
    .cal_wr_en         (cal_wr_en[3]),
    .cal_wr_addr       (cal_wr_addr[3]),
    .cal_wr_data       (cal_wr_data[3]),
    .tpl_wr_en         (tpl_wr_en[3]),
    .tpl_wr_addr       (tpl_wr_addr[3]),
    .tpl_wr_data       (tpl_wr_data[3]),
    .cnt_rd_en         (cnt_rd_en[3]),
    .cnt_rd_clear      (cnt_rd_clear[3]),
    .cnt_rd_addr       (cnt_rd_addr[3]),
    .cnt_rd_valid      (cnt_rd_valid[3]),
    .cnt_tx_data       (cnt_tx_data[3]),
    .cnt_rx_data       (cnt_rx_data[3]),
    .port_idle         (port_idle[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_out)
  );

endmodule
