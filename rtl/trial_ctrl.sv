// Trial controller: four search slices around the shared template sequencer.
module trial_ctrl
  import tga_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CONTROL
  input  logic [3:0]       search_start,
  input  logic [3:0]       search_release,
  input  logic [3:0]       search_hold,
  input  logic [3:0][5:0]  streams_used,
  input  logic [3:0][3:0]  size_count,
  input  logic [3:0][31:0] trial_cycles,
  input  logic [3:0][15:0] drain_cycles,
  input  logic [3:0][17:0] loss_threshold,
  input  logic [3:0][47:0] src_addr,
  output logic [3:0][2:0]  size_index,
  input  logic [3:0][10:0] frame_bytes,
  input  logic [3:0][15:0] slot_time,

  // STATUS
  output logic [3:0]       status_busy,
  output logic [3:0]       status_holding,
  output logic [3:0]       status_done,
  output logic [3:0]       status_running,
  output logic [3:0][8:0]  status_rate,
  output logic [3:0][7:0]  rate_latency,
  output logic [3:0][31:0] last_sent,
  output logic [3:0][31:0] last_good,
  output logic [3:0]       done_set,
  output logic [3:0]       holding_set,

  // COUNTER ACCESS
  input  logic [3:0]       cnt_access_req,
  input  logic [7:0]       cnt_access_addr,
  input  logic             cnt_access_rx,
  output logic [3:0]       cnt_access_done,
  output logic [3:0][31:0] cnt_access_data,

  // TEMPLATE STORE ACCESS
  input  logic             tpl_access_req,
  input  logic             tpl_access_write,
  input  logic [7:0]       tpl_access_entry,
  input  logic             tpl_access_half,
  input  logic [31:0]      tpl_access_wdata,
  output logic             tpl_access_done,
  output logic [31:0]      tpl_access_rdata,

  // TRIAL LOG
  output logic [3:0]       record_valid,
  output logic [3:0][31:0] record,
  input  logic [3:0]       record_taken,

  // PARTITION PINS
  output logic [3:0]       trial_run,
  output logic [3:0][10:0] trial_frame_bytes,
  output logic [3:0]       cal_wr_en,
  output logic [3:0][7:0]  cal_wr_addr,
  output logic [3:0][15:0] cal_wr_data,
  output logic [3:0]       tpl_wr_en,
  output logic [3:0][7:0]  tpl_wr_addr,
  output logic [3:0][31:0] tpl_wr_data,
  output logic [3:0]       cnt_rd_en,
  output logic [3:0]       cnt_rd_clear,
  output logic [3:0][7:0]  cnt_rd_addr,
  input  logic [3:0]       cnt_rd_valid,
  input  logic [3:0][31:0] cnt_tx_data,
  input  logic [3:0][31:0] cnt_rx_data,
  input  logic [3:0]       port_idle
);

  logic [3:0]       load_req;
  logic [3:0]       load_done;
  logic [3:0]       load_bus_en;
  logic [7:0]       load_bus_addr;
  logic [31:0]      load_bus_data;

  // TEMPLATE SEQUENCER
  template_loader u_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_req       (load_req),
    .src_addr       (src_addr),
    .slot_time      (slot_time),
    .load_done      (load_done),
    .bus_en         (load_bus_en),
    .bus_addr       (load_bus_addr),
    .bus_data       (load_bus_data),
    .access_req     (tpl_access_req),
    .access_write   (tpl_access_write),
    .access_entry   (tpl_access_entry),
    .access_half    (tpl_access_half),
    .access_wdata   (tpl_access_wdata),
    .access_done    (tpl_access_done),
    .access_rdata   (tpl_access_rdata)
  );

  // SEARCH SLICES
  for (genvar p = 0; p < 4; p++) begin : g_slice
    search_slice #(
      .PORT (2'(p))
    ) u_slice (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .search_start      (search_start[p]),
      .search_release    (search_release[p]),
      .search_hold       (search_hold[p]),
      .streams_used      (streams_used[p]),
      .size_count        (size_count[p]),
      .trial_cycles      (trial_cycles[p]),
      .drain_cycles      (drain_cycles[p]),
      .loss_threshold    (loss_threshold[p]),
      .size_index        (size_index[p]),
      .frame_bytes       (frame_bytes[p]),
      .status_busy       (status_busy[p]),
      .status_holding    (status_holding[p]),
      .status_done       (status_done[p]),
      .status_running    (status_running[p]),
      .status_rate       (status_rate[p]),
      .rate_latency      (rate_latency[p]),
      .last_sent         (last_sent[p]),
      .last_good         (last_good[p]),
      .done_set          (done_set[p]),
      .holding_set       (holding_set[p]),
      .cnt_access_req    (cnt_access_req[p]),
      .cnt_access_addr   (cnt_access_addr),
      .cnt_access_rx     (cnt_access_rx),
      .cnt_access_done   (cnt_access_done[p]),
      .cnt_access_data   (cnt_access_data[p]),
      .load_req          (load_req[p]),
      .load_done         (load_done[p]),
      .load_bus_en       (load_bus_en[p]),
      .load_bus_addr     (load_bus_addr),
      .load_bus_data     (load_bus_data),
      .record_valid      (record_valid[p]),
      .record            (record[p]),
      .record_taken      (record_taken[p]),
      .trial_run         (trial_run[p]),
      .trial_frame_bytes (trial_frame_bytes[p]),
      .cal_wr_en         (cal_wr_en[p]),
      .cal_wr_addr       (cal_wr_addr[p]),
      .cal_wr_data       (cal_wr_data[p]),
      .tpl_wr_en         (tpl_wr_en[p]),
      .tpl_wr_addr       (tpl_wr_addr[p]),
      .tpl_wr_data       (tpl_wr_data[p]),
      .cnt_rd_en         (cnt_rd_en[p]),
      .cnt_rd_clear      (cnt_rd_clear[p]),
      .cnt_rd_addr       (cnt_rd_addr[p]),
      .cnt_rd_valid      (cnt_rd_valid[p]),
      .cnt_tx_data       (cnt_tx_data[p]),
      .cnt_rx_data       (cnt_rx_data[p]),
      .port_idle         (port_idle[p])
    );
  end

endmodule
