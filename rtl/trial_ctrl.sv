// Trial controller: four search slices around the shared template sequencer and verdict unit.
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
  output logic             record_valid,
  output logic [31:0]      record,
  input  logic             record_taken,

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

  logic [3:0]       verdict_req;
  logic [3:0]       verdict_owner;        // one-hot, the slice that holds the unit
  logic [3:0]       verdict_next;
  logic [3:0][17:0] slice_threshold;
  logic [3:0]       totals_clear;
  logic [3:0]       totals_add;
  logic [3:0]       totals_ready;
  logic [3:0][31:0] count_sent;
  logic [3:0][31:0] count_good;
  logic             verdict_release;
  logic             totals_enable;
  logic             totals_clk;
  logic             product_clk;
  logic [17:0]      owner_threshold;
  logic [31:0]      owner_sent;
  logic [31:0]      owner_good;
  logic [17:0]      threshold;
  logic [19:0]      threshold_triple;
  logic [31:0]      total_sent;
  logic [31:0]      total_good;
  logic [50:0]      partial_sum;
  logic [50:0]      partial_carry;
  logic [50:0]      product_sum;          // threshold x sent + good x 2^18, carry-save
  logic [50:0]      product_carry;
  logic [50:0]      allowed;
  logic             verdict_pass;
  logic [3:0]       verdict_ready;
  logic [1:0]       owner_port;
  logic [2:0]       owner_size;
  logic [8:0]       owner_rate;
  logic             product_valid;
  logic [13:0]      record_header;
  logic             product_enable;
  logic [31:0]      loss;
  logic             divide_start;
  logic             divide_done;
  logic [17:0]      fraction;

  // TEMPLATE SEQUENCER
  template_loader u_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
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

  // VERDICT UNIT GRANT
  // A slice asks for the unit when it is ready to read its counters and keeps
  // it until the trial log has taken its record. Waiting slices are served
  // lowest port first.
  assign verdict_release = record_taken;

  always_comb begin
    verdict_next = 4'b0000;
    for (int p = 3; p >= 0; p--) begin
      if (verdict_req[p]) begin
        verdict_next = 4'b0001 << p;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_owner <= 4'b0000;
    end else if ((verdict_owner == 4'b0000) || verdict_release) begin
      verdict_owner <= verdict_next;
    end
  end

  // OWNER SELECT
  always_comb begin
    owner_threshold = 18'b0;
    owner_sent = 32'b0;
    owner_good = 32'b0;
    owner_size = 3'd0;
    owner_rate = 9'd0;
    for (int p = 0; p < 4; p++) begin
      if (verdict_owner[p]) begin
        owner_threshold = owner_threshold | slice_threshold[p];
        owner_sent = owner_sent | count_sent[p];
        owner_good = owner_good | count_good[p];
        owner_size = owner_size | size_index[p];
        owner_rate = owner_rate | status_rate[p];
      end
    end
  end

  assign owner_port = {verdict_owner[3] || verdict_owner[2], verdict_owner[3] || verdict_owner[1]};

  // The owner's threshold and its triple follow in the two cycles after the
  // grant, at least five cycles before its product is formed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 18'b0;
      threshold_triple <= 20'b0;
    end else begin
      threshold <= owner_threshold;
      threshold_triple <= 20'(threshold) + {1'b0, threshold, 1'b0};
    end
  end

  // TOTALS
  assign totals_enable = |((totals_clear | totals_add) & verdict_owner);

  tga_clock_gate u_totals_gate (
    .clk         (clk),
    .enable      (totals_enable),
    .test_enable (scan_en),
    .gated_clk   (totals_clk)
  );

  // cycle 3: last stream into the totals
  always_ff @(posedge totals_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_sent <= 32'b0;
      total_good <= 32'b0;
    end else if (|(totals_clear & verdict_owner)) begin
      total_sent <= 32'b0;
      total_good <= 32'b0;
    end else begin
      total_sent <= total_sent + owner_sent;
      total_good <= total_good + owner_good;
    end
  end

  // PRODUCT AND COMPARISON
  threshold_product u_product (
    .threshold        (threshold),
    .threshold_triple (threshold_triple),
    .sent             (total_sent),
    .good             (total_good),
    .product_sum      (partial_sum),
    .product_carry    (partial_carry)
  );

  assign product_enable = |(totals_ready & verdict_owner);

  tga_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // cycle 4: threshold x sent + good x 2^18 up to its final addition
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= 51'b0;
      product_carry <= 51'b0;
    end else begin
      product_sum <= partial_sum;
      product_carry <= partial_carry;
    end
  end

  // Loss x 2^18 <= threshold x sent is tested as sent x 2^18 <= threshold x
  // sent + good x 2^18, which also passes where good exceeds sent (loss 0) and
  // keeps the subtraction out of the budget.
  assign allowed = product_sum + product_carry;

  // cycle 5: the verdict, held for the owner's search step and record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      verdict_pass <= 1'b0;
    end else begin
      product_valid <= product_enable;
      if (product_valid) begin
        verdict_pass <= ({1'b0, total_sent, 18'b0} <= allowed);
      end
    end
  end

  // LOSS FRACTION
  // The totals hold until the next owner clears them, so they serve as the
  // divider's operands from start to done.
  assign loss = (total_good > total_sent) ? 32'b0 : total_sent - total_good;
  assign divide_start = |(verdict_ready & verdict_owner);

  loss_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .loss     (loss),
    .sent     (total_sent),
    .done     (divide_done),
    .fraction (fraction)
  );

  // TRIAL LOG RECORD
  // The header is taken with the verdict, before the slice steps its rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_header <= 14'b0;
      record_valid <= 1'b0;
    end else begin
      if (divide_start) begin
        record_header <= {owner_port, owner_size, 8'(owner_rate - 9'd1), verdict_pass};
      end
      if (divide_done) begin
        record_valid <= 1'b1;
      end else if (record_taken) begin
        record_valid <= 1'b0;
      end
    end
  end

  assign record = {record_header, fraction};

  // SEARCH SLICES
  for (genvar p = 0; p < 4; p++) begin : g_slice
    search_slice u_slice (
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
      .verdict_req       (verdict_req[p]),
      .verdict_grant     (verdict_owner[p]),
      .threshold         (slice_threshold[p]),
      .totals_clear      (totals_clear[p]),
      .totals_add        (totals_add[p]),
      .totals_ready      (totals_ready[p]),
      .count_sent        (count_sent[p]),
      .count_good        (count_good[p]),
      .total_sent        (total_sent),
      .total_good        (total_good),
      .verdict_pass      (verdict_pass),
      .verdict_ready     (verdict_ready[p]),
      .load_req          (load_req[p]),
      .load_done         (load_done[p]),
      .load_bus_en       (load_bus_en[p]),
      .load_bus_addr     (load_bus_addr),
      .load_bus_data     (load_bus_data),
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
