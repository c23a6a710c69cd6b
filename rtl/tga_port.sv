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

  logic                   run;
  logic                   run_before;
  logic                   trial_start;
  logic [10:0]            frame_bytes;
  logic                   cal_en;
  logic [7:0]             cal_addr;
  logic [15:0]            cal_data;
  logic                   tpl_en;
  logic [7:0]             tpl_addr;
  logic [31:0]            tpl_data;
  logic                   read_en;
  logic                   read_clear;
  logic [7:0]             read_addr;

  logic [STREAMS-1:0][47:0] dst_addr;
  logic [STREAMS-1:0][15:0] ether_type;
  logic [STREAMS-1:0][31:0] vlan_tag;
  logic [STREAMS-1:0][30:0] seed;
  logic [1:0]             port_number;
  logic [47:0]            src_addr;
  logic [15:0]            slot_time;

  logic                   launch_valid;
  logic [STREAM_BITS-1:0] launch_stream;
  logic                   launch_pop;
  logic                   launch_held;
  logic                   tx_busy;

  logic                   tx_upd_valid;
  logic [7:0]             tx_upd_addr;
  logic [INC_BITS-1:0]    tx_upd_inc;
  logic                   rx_upd_valid;
  logic [7:0]             rx_upd_addr;
  logic [INC_BITS-1:0]    rx_upd_inc;
  logic                   tx_sweep;
  logic                   rx_sweep;
  logic                   read_valid;
  logic                   unused_rx_read_valid;
  logic                   tx_queue_busy;
  logic                   unused_rx_queue_busy;
  logic [2:0]             unused_tx_queue_room;
  logic [3:0]             rx_queue_room;

  // RESET
  tga_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_port)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 4'b0000;

  // TRIAL INTERFACE INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n_port) begin
    if (!rst_n_port) begin
      run <= 1'b0;
      run_before <= 1'b0;
      cal_en <= 1'b0;
      tpl_en <= 1'b0;
      read_en <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      run <= trial_run;
      run_before <= run;
      cal_en <= cal_wr_en;
      tpl_en <= tpl_wr_en;
      read_en <= cnt_rd_en;
      read_clear <= cnt_rd_clear;
    end
  end

  always_ff @(posedge clk) begin
    frame_bytes <= trial_frame_bytes;
    cal_addr <= cal_wr_addr;
    cal_data <= cal_wr_data;
    tpl_addr <= tpl_wr_addr;
    tpl_data <= tpl_wr_data;
    read_addr <= cnt_rd_addr;
  end

  assign trial_start = run && !run_before;

  // TEMPLATES
  template_bank u_templates (
    .clk(clk),
    .rst_n(rst_n_port),
    .scan_en(scan_en),
    .load_en(tpl_en),
    .load_addr(tpl_addr),
    .load_data(tpl_data),
    .dst_addr(dst_addr),
    .ether_type(ether_type),
    .vlan_tag(vlan_tag),
    .seed(seed),
    .port_number(port_number),
    .src_addr(src_addr),
    .slot_time(slot_time)
  );

  // TRANSMIT PATH
  shaper u_shaper (
    .clk(clk),
    .rst_n(rst_n_port),
    .trial_run(run),
    .slot_time(slot_time),
    .cal_wr_en(cal_en),
    .cal_wr_addr(cal_addr),
    .cal_wr_data(cal_data),
    .launch_valid(launch_valid),
    .launch_stream(launch_stream),
    .launch_pop(launch_pop),
    .launch_held(launch_held)
  );

  frame_gen u_frame_gen (
    .clk(clk),
    .rst_n(rst_n_port),
    .scan_en(scan_en),
    .trial_run(run),
    .trial_start(trial_start),
    .frame_bytes(frame_bytes),
    .dst_addr(dst_addr),
    .ether_type(ether_type),
    .vlan_tag(vlan_tag),
    .seed(seed),
    .port_number(port_number),
    .src_addr(src_addr),
    .launch_valid(launch_valid),
    .launch_stream(launch_stream),
    .launch_pop(launch_pop),
    .launch_held(launch_held),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .upd_valid(tx_upd_valid),
    .upd_addr(tx_upd_addr),
    .upd_inc(tx_upd_inc),
    .busy(tx_busy)
  );

  // RECEIVE PATH
  rx_checker u_rx_checker (
    .clk(clk),
    .rst_n(rst_n_port),
    .scan_en(scan_en),
    .trial_start(trial_start),
    .port_number(port_number),
    .seed(seed),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .upd_valid(rx_upd_valid),
    .upd_addr(rx_upd_addr),
    .upd_inc(rx_upd_inc),
    .queue_room(rx_queue_room)
  );

  // COUNTERS
  counter_rmw #(
    .QUEUE_DEPTH(4)
  ) u_tx_counters (
    .clk(clk),
    .rst_n(rst_n_port),
    .upd_valid(tx_upd_valid),
    .upd_addr(tx_upd_addr),
    .upd_inc(tx_upd_inc),
    .rd_en(read_en),
    .rd_addr(read_addr),
    .rd_valid(read_valid),
    .rd_data(cnt_tx_data),
    .clear(read_clear),
    .sweep_busy(tx_sweep),
    .queue_busy(tx_queue_busy),
    .queue_room(unused_tx_queue_room)
  );

  counter_rmw #(
    .QUEUE_DEPTH(8)
  ) u_rx_counters (
    .clk(clk),
    .rst_n(rst_n_port),
    .upd_valid(rx_upd_valid),
    .upd_addr(rx_upd_addr),
    .upd_inc(rx_upd_inc),
    .rd_en(read_en),
    .rd_addr(read_addr),
    .rd_valid(unused_rx_read_valid),
    .rd_data(cnt_rx_data),
    .clear(read_clear),
    .sweep_busy(rx_sweep),
    .queue_busy(unused_rx_queue_busy),
    .queue_room(rx_queue_room)
  );

  // Both arrays take every read together.
  assign cnt_rd_valid = read_valid;

  // PORT IDLE
  // The transmit counters must have taken the last frame before the port is
  // reported idle, since the top reads them next.
  always_ff @(posedge clk or negedge rst_n_port) begin
    if (!rst_n_port) begin
      port_idle <= 1'b0;
    end else begin
      port_idle <= !(tx_sweep || rx_sweep || tx_busy || launch_valid || tx_queue_busy);
    end
  end

endmodule
