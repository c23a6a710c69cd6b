// Rate search of one port, with its trial sequence and the registers at its partition pins.
module search_slice
  import tga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic        search_start,
  input  logic        search_release,
  input  logic        search_hold,
  input  logic [5:0]  streams_used,
  input  logic [3:0]  size_count,
  input  logic [31:0] trial_cycles,
  input  logic [15:0] drain_cycles,
  input  logic [17:0] loss_threshold,
  output logic [2:0]  size_index,
  input  logic [10:0] frame_bytes,

  // STATUS
  output logic        status_busy,
  output logic        status_holding,
  output logic        status_done,
  output logic        status_running,
  output logic [8:0]  status_rate,
  output logic [7:0]  rate_latency,
  output logic [31:0] last_sent,
  output logic [31:0] last_good,
  output logic        done_set,
  output logic        holding_set,

  // COUNTER ACCESS
  input  logic        cnt_access_req,
  input  logic [7:0]  cnt_access_addr,
  input  logic        cnt_access_rx,
  output logic        cnt_access_done,
  output logic [31:0] cnt_access_data,

  // SHARED VERDICT UNIT
  output logic        verdict_req,
  input  logic        verdict_grant,
  output logic [17:0] threshold,
  output logic        totals_clear,
  output logic        totals_add,
  output logic        totals_ready,       // cycle 3
  output logic [31:0] count_sent,
  output logic [31:0] count_good,
  input  logic [31:0] total_sent,
  input  logic [31:0] total_good,
  input  logic        verdict_pass,       // cycle 5
  output logic        verdict_ready,      // cycle 5

  // TEMPLATE LOAD
  output logic        load_req,
  input  logic        load_done,
  input  logic        load_bus_en,
  input  logic [7:0]  load_bus_addr,
  input  logic [31:0] load_bus_data,

  // PARTITION PINS
  output logic        trial_run,
  output logic [10:0] trial_frame_bytes,
  output logic        cal_wr_en,
  output logic [7:0]  cal_wr_addr,
  output logic [15:0] cal_wr_data,
  output logic        tpl_wr_en,
  output logic [7:0]  tpl_wr_addr,
  output logic [31:0] tpl_wr_data,
  output logic        cnt_rd_en,
  output logic        cnt_rd_clear,
  output logic [7:0]  cnt_rd_addr,
  input  logic        cnt_rd_valid,
  input  logic [31:0] cnt_tx_data,
  input  logic [31:0] cnt_rx_data,
  input  logic        port_idle
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREPARE,
    S_RUN,
    S_DRAIN,
    S_READ,
    S_JUDGE
  } slice_state_t;

  slice_state_t state;

  // search
  logic [8:0]  rate;
  logic [8:0]  low;
  logic [8:0]  high;

  // trial parameters, taken at each trial start
  logic [5:0]  streams;
  logic [5:0]  streams_code;              // bit 0 inverted
  logic [10:0] frame_bytes_code;          // bits 5:2 inverted
  logic [31:0] run_remaining;
  logic [15:0] drain_remaining;
  logic        size_latch;
  logic        run_step;
  logic        drain_step;
  logic        run_clk;
  logic        drain_clk;
  logic        start_clk;
  logic        size_clk;

  // trial start
  logic        fill_active;
  logic [7:0]  fill_slot;
  logic [7:0]  fill_phase;                // (slot x rate) mod 256
  logic [4:0]  fill_stream;
  logic [8:0]  fill_sum;
  logic        fill_hit;
  logic        fill_write;
  logic        fill_clk;
  logic        write_clk;
  logic        prepared;
  logic [2:0]  settle;                    // cycles since the last clear or trial_run
  logic        idle_seen;

  // counter reads and totals
  logic [4:0]  read_stream;
  logic [5:0]  received;
  logic        own_valid;
  logic        apb_wait;
  logic        apb_issue;
  logic        drain_finish;

  // top input registers
  logic        cnt_valid_q;
  logic [31:0] cnt_tx_q;
  logic [31:0] cnt_rx_q;
  logic        port_idle_q;

  // verdict pipeline
  logic        product_ready;             // cycle 4
  logic        totals_clk;
  logic        verdict_clk;

  // search step
  logic [8:0]  step_low;
  logic [8:0]  step_high;
  logic [8:0]  step_rate;
  logic        step_continue;
  logic        last_size;
  logic        begin_trial;

  // latency
  logic        latency_running;
  logic [3:0]  latency_count;

  // TOP INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_valid_q <= 1'b0;
      port_idle_q <= 1'b0;
    end else begin
      cnt_valid_q <= cnt_rd_valid;
      port_idle_q <= port_idle;
    end
  end

  always_ff @(posedge clk) begin
    cnt_tx_q <= cnt_tx_data;
    cnt_rx_q <= cnt_rx_data;
  end

  // RESET VALUES
  // The kit has no flop with an asynchronous set, so registers that reset to
  // ones are kept with those bits inverted.
  assign streams = streams_code ^ 6'd1;
  assign trial_frame_bytes = frame_bytes_code ^ 11'd60;

  // SEARCH STEP
  assign step_low = verdict_pass ? rate : low;
  assign step_high = verdict_pass ? high : rate - 9'd1;
  assign step_rate = (step_low >> 1) + (step_high >> 1) + 9'(step_low[0] | step_high[0]);
  assign step_continue = step_low < step_high;
  assign last_size = (4'(size_index) + 4'd1) >= size_count;
  assign begin_trial = (search_start && !status_busy) || (verdict_ready && (step_continue || !last_size));

  // CALENDAR FILL
  assign fill_write = (state == S_PREPARE) && fill_active;
  assign fill_sum = 9'(fill_phase) + rate;
  assign fill_hit = fill_sum[8];

  // COUNTER READ ARBITRATION
  // The verdict unit is taken before the first counter read and kept until
  // the trial log has the record, so the budget never waits for it.
  assign verdict_req = (state == S_DRAIN) && idle_seen && (drain_remaining == 16'd0);
  assign drain_finish = verdict_req && verdict_grant && !apb_wait;
  assign apb_issue = cnt_access_req && !apb_wait && !cnt_access_done && (state != S_READ) && (state != S_JUDGE)
                     && !drain_finish;
  assign own_valid = cnt_valid_q && ((state == S_READ) || (state == S_JUDGE));

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_holding <= 1'b0;
      done_set <= 1'b0;
      holding_set <= 1'b0;
      size_latch <= 1'b0;
      fill_active <= 1'b0;
      prepared <= 1'b0;
      load_req <= 1'b0;
      settle <= 3'd0;
      idle_seen <= 1'b0;
      read_stream <= 5'd0;
      trial_run <= 1'b0;
      cal_wr_en <= 1'b0;
      cnt_rd_en <= 1'b0;
      cnt_rd_addr <= 8'd0;
      cnt_rd_clear <= 1'b0;
      latency_running <= 1'b0;
      latency_count <= 4'd0;
      rate_latency <= 8'd0;
    end else begin
      done_set <= 1'b0;
      holding_set <= 1'b0;
      cal_wr_en <= 1'b0;
      cnt_rd_en <= 1'b0;
      cnt_rd_clear <= 1'b0;

      // trial start: parameters, rate and calendar position
      if (begin_trial) begin
        state <= S_PREPARE;
        size_latch <= 1'b1;
        fill_active <= 1'b1;
        prepared <= 1'b0;
      end

      // START
      if (search_start && !status_busy) begin
        status_busy <= 1'b1;
        status_done <= 1'b0;
        status_holding <= 1'b0;
      end

      // search end
      if (verdict_ready) begin
        if (!step_continue && last_size) begin
          state <= S_IDLE;
          status_busy <= 1'b0;
          status_done <= 1'b1;
          done_set <= 1'b1;
          latency_running <= 1'b0;
        end
        if (begin_trial && search_hold) begin
          status_holding <= 1'b1;
          holding_set <= 1'b1;
        end
      end

      if (search_release && status_holding) begin
        status_holding <= 1'b0;
      end

      if (size_latch) begin
        size_latch <= 1'b0;
      end

      // cycle 7: calendar write at the top output
      if (fill_write) begin
        cal_wr_en <= 1'b1;
        if (fill_slot == 8'd255) begin
          fill_active <= 1'b0;
        end
      end

      // template load and counter sweep, held back while holding
      if ((state == S_PREPARE) && !begin_trial && !prepared && !status_holding) begin
        prepared <= 1'b1;
        load_req <= 1'b1;
        cnt_rd_clear <= 1'b1;
      end
      if (load_done) begin
        load_req <= 1'b0;
      end

      if (cnt_rd_clear || trial_run) begin
        settle <= 3'd0;
      end else if (!settle[2]) begin
        settle <= settle + 3'd1;
      end

      if ((state == S_PREPARE) && !begin_trial && prepared && !fill_active && !load_req && settle[2] && port_idle_q) begin
        state <= S_RUN;
        trial_run <= (run_remaining != 32'b0);
      end

      // trial
      if ((state == S_RUN) && !run_step) begin
        trial_run <= 1'b0;
        idle_seen <= 1'b0;
        state <= S_DRAIN;
      end

      // drain
      if ((state == S_DRAIN) && !idle_seen) begin
        idle_seen <= settle[2] && port_idle_q;
      end
      if (drain_finish) begin
        state <= S_READ;
        read_stream <= 5'd0;
      end

      // counter reads, then cycle 0 of the decision budget
      if (state == S_READ) begin
        cnt_rd_en <= 1'b1;
        cnt_rd_addr <= {read_stream, 3'd0};
        read_stream <= read_stream + 5'd1;
        if (6'(read_stream) == streams - 6'd1) begin
          state <= S_JUDGE;
          latency_running <= 1'b1;
          latency_count <= 4'd0;
        end
      end

      if (apb_issue) begin
        cnt_rd_en <= 1'b1;
        cnt_rd_addr <= cnt_access_addr;
      end

      // calendar write latency, counted at the top output registers
      if (latency_running && (state != S_READ)) begin
        if ((state == S_PREPARE) && fill_active && (fill_slot == 8'd0)) begin
          rate_latency <= 8'(latency_count) + 8'd1;
          latency_running <= 1'b0;
        end else if (latency_count != 4'hF) begin
          latency_count <= latency_count + 4'd1;
        end
      end
    end
  end

  // TRIAL PARAMETERS
  // Taken once per trial, so they run on gated clocks instead of holding
  // through load multiplexers.
  tga_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (begin_trial),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  tga_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (size_latch),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      streams_code <= 6'd0;
      threshold <= 18'b0;
    end else begin
      streams_code <= streams_used ^ 6'd1;
      threshold <= loss_threshold;
    end
  end

  // cycle 6: search step and next rate, or the first trial after START
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      size_index <= 3'd0;
      rate <= 9'd0;
      low <= 9'd0;
      high <= 9'd0;
    end else if (!status_busy) begin
      size_index <= 3'd0;
      rate <= 9'd256;
      low <= 9'd0;
      high <= 9'd256;
    end else if (step_continue) begin
      rate <= step_rate;
      low <= step_low;
      high <= step_high;
    end else begin
      size_index <= size_index + 3'd1;
      rate <= 9'd256;
      low <= 9'd0;
      high <= 9'd256;
    end
  end

  // the frame size follows the size index one cycle later
  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bytes_code <= 11'd0;
    end else begin
      frame_bytes_code <= frame_bytes ^ 11'd60;
    end
  end

  // CALENDAR FILL REGISTERS
  tga_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (begin_trial || fill_write),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  tga_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 8'd0;
      fill_phase <= 8'd0;
      fill_stream <= 5'd0;
    end else if (begin_trial) begin
      fill_slot <= 8'd0;
      fill_phase <= 8'd0;
      fill_stream <= 5'd0;
    end else begin
      fill_phase <= fill_sum[7:0];
      fill_slot <= fill_slot + 8'd1;
      if (fill_hit) begin
        if (6'(fill_stream) == streams - 6'd1) begin
          fill_stream <= 5'd0;
        end else begin
          fill_stream <= fill_stream + 5'd1;
        end
      end
    end
  end

  // cycle 7: calendar write at the top output
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_wr_addr <= 8'd0;
      cal_wr_data <= 16'd0;
    end else begin
      cal_wr_addr <= fill_slot;
      cal_wr_data <= {fill_hit, 10'b0, fill_hit ? fill_stream : 5'd0};
    end
  end

  // TRIAL AND DRAIN COUNTERS
  assign run_step = (state == S_RUN) && trial_run && (run_remaining[31:1] != 31'b0);
  assign drain_step = (state == S_DRAIN) && idle_seen && (drain_remaining != 16'd0);

  tga_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (begin_trial || run_step),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  tga_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (begin_trial || drain_step),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_remaining <= 32'b0;
    end else if (begin_trial) begin
      run_remaining <= trial_cycles;
    end else begin
      run_remaining <= run_remaining - 32'd1;
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_remaining <= 16'b0;
    end else if (begin_trial) begin
      drain_remaining <= drain_cycles;
    end else begin
      drain_remaining <= drain_remaining - 16'd1;
    end
  end

  // TEMPLATE LOAD PASS-THROUGH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_wr_en <= 1'b0;
    end else begin
      tpl_wr_en <= load_bus_en;
    end
  end

  always_ff @(posedge clk) begin
    tpl_wr_addr <= load_bus_addr;
    tpl_wr_data <= load_bus_data;
  end

  // APB COUNTER READ
  // The word is taken from the top input register in the cycle it arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_wait <= 1'b0;
    end else if (apb_issue) begin
      apb_wait <= 1'b1;
    end else if (cnt_valid_q) begin
      apb_wait <= 1'b0;
    end
  end

  assign cnt_access_done = apb_wait && cnt_valid_q;
  assign cnt_access_data = cnt_access_rx ? cnt_rx_q : cnt_tx_q;

  // TOTALS AND VERDICT
  // The totals and the product are in the shared verdict unit, which adds
  // this slice's words while it holds the unit.
  assign totals_clear = drain_finish;
  assign totals_add = own_valid;
  assign count_sent = cnt_tx_q;
  assign count_good = cnt_rx_q;

  // The stream count and the trial's totals load a few times per trial, so
  // they run on gated clocks instead of holding through load multiplexers.
  tga_clock_gate u_totals_gate (
    .clk         (clk),
    .enable      (drain_finish || own_valid),
    .test_enable (scan_en),
    .gated_clk   (totals_clk)
  );

  tga_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (totals_ready),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  // cycle 3: last stream into the totals
  always_ff @(posedge totals_clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= 6'd0;
    end else if (drain_finish) begin
      received <= 6'd0;
    end else begin
      received <= received + 6'd1;
    end
  end

  // cycle 4: totals of the trial, product in the verdict unit
  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sent <= 32'b0;
      last_good <= 32'b0;
    end else begin
      last_sent <= total_sent;
      last_good <= total_good;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      totals_ready <= 1'b0;
      product_ready <= 1'b0;
      verdict_ready <= 1'b0;
    end else begin
      totals_ready <= own_valid && (received == streams - 6'd1);
      product_ready <= totals_ready;
      verdict_ready <= product_ready;
    end
  end

  assign status_running = trial_run;
  assign status_rate = rate;

  // The loss decision must reach the calendar within ten cycles of the final
  // counter read. The check is off until the first reset has ended, since a
  // random start state can hold a count before the reset has cleared it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  rate_latency_bound : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !((latency_running === 1'b1) && (latency_count >= 4'd10)));
`endif

endmodule
