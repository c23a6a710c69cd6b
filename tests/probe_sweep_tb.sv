// Release probe run as software runs it, with core and APB resets swept across it.
`timescale 1ns/1ps
module probe_sweep_tb;

  // RELEASE
  // A define names the release of the RTL, which gives the expected answer and the register
  // block's ports. The bench checks at the start that the RTL answers as that release.
`ifdef PROBE_RELEASE_1_3_1
  localparam string RELEASE = "1.3.1";
`elsif PROBE_RELEASE_1_1
  localparam string RELEASE = "1.1";
`elsif PROBE_RELEASE_1_0
  localparam string RELEASE = "1.0";
`else
  localparam string RELEASE = "none";
`endif
  localparam bit NEW_RELEASE = RELEASE == "1.3.1";
  localparam logic [31:0] REFUSAL_DATA = NEW_RELEASE ? 32'h0000_0001 : 32'h0000_0000;

  // CLOCKS
  // clk slips by a fixed fraction of its period between probes, while the bench is idle,
  // because whole periods of 7.5 or 25 ns give only a few phases against pclk.
  localparam real APB_PERIOD_NS = 20.0;
  localparam real SLIP_FRACTION = 0.382;
  string core_period_text = "7.5";
  real   core_period_ns;
  real   clk_slip_ns = 0.0;
  logic  clk = 1'b0;
  logic  pclk = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ns=%s", core_period_text));
    core_period_ns = core_period_text.atoreal();
    forever begin
      real half_ns;
      half_ns = core_period_ns / 2.0 + clk_slip_ns;
      clk_slip_ns = 0.0;
      #(half_ns);
      clk = ~clk;
    end
  end

  initial begin
    #0.625;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // DESIGN
  // Both reset synchronizers, the bridge and the register block as the top connects them.
  logic        rst_pin = 1'b0;
  logic        preset_pin = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        access_start;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        irq_core;

  tga_reset_sync u_core_reset (.clk(clk), .rst_n(rst_pin), .test_mode(1'b0), .rst_n_sync(core_rst_n));
  tga_reset_sync u_apb_reset (.clk(pclk), .rst_n(preset_pin), .test_mode(1'b0), .rst_n_sync(apb_rst_n));

  apb_bridge u_bridge (
    .pclk(pclk), .presetn(apb_rst_n), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata('0), .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(),
    .clk(clk), .rst_n(core_rst_n), .irq_core(irq_core), .access_start(access_start),
    .access_write(access_write), .access_addr(access_addr), .access_wdata(access_wdata),
    .access_done(access_done), .access_rdata(access_rdata), .access_error(access_error)
  );

  csr u_csr (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .access_start(access_start), .access_write(access_write), .access_addr(access_addr),
    .access_wdata(access_wdata), .access_done(access_done), .access_rdata(access_rdata),
    .access_error(access_error), .irq(irq_core),
    .search_start(), .search_release(), .search_hold(), .streams_used(), .size_count(), .trial_cycles(),
    .drain_cycles(), .loss_threshold(), .src_addr(), .size_index('0), .frame_bytes(), .slot_time(),
    .status_busy('0), .status_holding('0), .status_done('0), .status_running('0), .status_rate('0),
    .rate_latency('0), .last_sent('0), .last_good('0), .done_set('0), .holding_set('0),
`ifndef PROBE_RELEASE_1_0
    .verdict_set('0), .verdict_fail_set('0),
`endif
    .log_count('0),
    .tpl_access_req(), .tpl_access_write(), .tpl_access_entry(), .tpl_access_half(), .tpl_access_wdata(),
    .tpl_access_done(1'b0), .tpl_access_rdata('0),
    .log_read_req(), .log_read_index(), .log_read_done(1'b0), .log_read_data('0),
    .cnt_access_req(), .cnt_access_addr(), .cnt_access_rx(), .cnt_access_done('0), .cnt_access_data('0)
  );

  // APB MASTER
  // The master is in the APB reset, as the processor's bus is: its select and enable fall
  // when presetn is asserted, and software sees the transfer in flight cut off.
  localparam int HANG_CYCLES = 400;
  int apb_resets = 0;

  always @(negedge preset_pin) begin
    apb_resets++;
    psel = 1'b0;
    penable = 1'b0;
  end

  // A transfer ends at the pclk edge that samples pready, where the next may start at once.
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic error,
                               output bit cut_off);
    int resets_before;
    int waits;
    resets_before = apb_resets;
    waits = 0;
    data = 'x;
    error = 1'bx;
    cut_off = !preset_pin;
    if (cut_off)
      return;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    cut_off = apb_resets != resets_before;
    if (cut_off)
      return;
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      cut_off = apb_resets != resets_before;
      if (cut_off)
        return;
      waits++;
      if (waits > HANG_CYCLES) begin
        $display("probe-sweep: FAIL: no pready within %0d pclk cycles at %0.3f ns", HANG_CYCLES, $realtime);
        $fatal(1);
      end
    end while (pready !== 1'b1);
    data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // REFERENCE VALUES
  // Read once with both domains up, before the sweep.
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] VERDICT_ENABLE_ADDRESS = 16'h0014;
  logic [31:0] id_value;
  logic [31:0] verdict_enable_value;

  // PROBE
  // The four steps of the interface. GAP idle pclk cycles go before each read after the
  // first, so that GAP 0 gives transfers back to back.
  typedef enum int {ANSWER_NORMAL, ANSWER_REFUSED_ONE, ANSWER_REFUSED_ZERO, ANSWER_FAILED} answer_t;
  localparam real GIVE_UP_NS = 4000.0;
  int  id_refusals;
  int  restarts;
  int  wrong_data;
  bit  gave_up;

  // A completion returns the register's value or the release's refusal data
  task automatic note_completion(string register, logic [31:0] data, logic error, logic [31:0] normal_value);
    if (error === 1'b0 && data === normal_value)
      return;
    if (error === 1'b1 && data === REFUSAL_DATA)
      return;
    wrong_data++;
    if (wrong_data <= 10)
      $display("probe-sweep: wrong read data at %0.3f ns: %s gave pslverr %b with %h", $realtime, register, error, data);
  endtask

  task automatic probe(input int gap, output answer_t answer, output logic [31:0] data, output logic error);
    realtime started;
    bit      identified;
    bit      cut_off;
    gave_up = 1'b0;
    forever begin
      started = $realtime;
      identified = 1'b0;
      cut_off = 1'b0;

      // STEP 1
      while (!identified) begin
        read_register(ID_ADDRESS, data, error, cut_off);
        if (cut_off)
          break;
        note_completion("ID", data, error, id_value);
        identified = error === 1'b0 && data[31:8] === 24'h544741;
        if (identified)
          break;
        if (error === 1'b1)
          id_refusals++;
        if ($realtime - started > GIVE_UP_NS) begin
          gave_up = 1'b1;
          answer = ANSWER_FAILED;
          return;
        end
        repeat (gap) @(posedge pclk);
      end

      // STEP 2
      if (!cut_off) begin
        repeat (gap) @(posedge pclk);
        read_register(VERDICT_ENABLE_ADDRESS, data, error, cut_off);
      end
      if (!cut_off)
        break;

      // STEP 4
      restarts++;
      wait (preset_pin === 1'b1);
      @(posedge pclk);
    end

    // STEP 3
    note_completion("VERDICT_ENABLE", data, error, verdict_enable_value);
    if (error === 1'b0)
      answer = ANSWER_NORMAL;
    else if (error === 1'b1 && data === 32'h0000_0001)
      answer = ANSWER_REFUSED_ONE;
    else if (error === 1'b1 && data === 32'h0000_0000)
      answer = ANSWER_REFUSED_ZERO;
    else
      answer = ANSWER_FAILED;
  endtask

  // A failed probe is a misread as well, because the bench returns the port's read data and
  // pslverr unchanged, the one path on which the interface says that the probe holds.
  function automatic bit misread(answer_t answer);
    if (NEW_RELEASE)
      return answer != ANSWER_NORMAL && answer != ANSWER_REFUSED_ONE;
    return answer != ANSWER_REFUSED_ZERO;
  endfunction

  // SWEEP
  // Every reset length, at every start from EARLY_NS before the probe's first setup edge to
  // one pclk cycle after its last edge without a reset, in steps of STEP_NS.
  typedef enum int {RESET_CORE, RESET_APB, RESET_BOTH} reset_kind_t;
  localparam real STEP_NS = 0.7;
  localparam real EARLY_NS = 160.0;
  localparam int QUIET_CYCLES = 30;
  localparam int GAPS[3] = '{0, 1, 3};
  localparam real LENGTHS_NS[11] = '{80.0, 80.7, 90.0, 100.0, 120.0, 150.0, 200.0, 280.0, 400.0, 560.0, 800.0};
  string kind_names[3] = '{"core", "APB", "both"};
  real   span_ns[3];
  int    failures = 0;

  task automatic fail(string text);
    failures++;
    $display("probe-sweep: FAIL: %s", text);
  endtask

  task automatic reset_pulse(reset_kind_t kind, real delay_ns, real length_ns);
    #(delay_ns);
    if (kind != RESET_APB)
      rst_pin = 1'b0;
    if (kind != RESET_CORE)
      preset_pin = 1'b0;
    #(length_ns);
    rst_pin = 1'b1;
    preset_pin = 1'b1;
  endtask

  task automatic sweep(reset_kind_t kind);
    int probes = 0;
    int misreads = 0;
    int answers[4] = '{0, 0, 0, 0};
    int disturbed = 0;
    answer_t answer;
    logic [31:0] data;
    logic error;
    id_refusals = 0;
    restarts = 0;
    wrong_data = 0;
    foreach (GAPS[g]) begin
      foreach (LENGTHS_NS[l]) begin
        int lead_cycles;
        int starts;
        lead_cycles = $ceil((LENGTHS_NS[l] + EARLY_NS) / APB_PERIOD_NS);
        starts = $floor((EARLY_NS + LENGTHS_NS[l] + span_ns[g] + APB_PERIOD_NS) / STEP_NS) + 1;
        for (int index = 0; index < starts; index++) begin
          real start_ns;
          int  refusals_before;
          int  restarts_before;
          start_ns = index * STEP_NS - EARLY_NS - LENGTHS_NS[l];
          refusals_before = id_refusals;
          restarts_before = restarts;
          clk_slip_ns = SLIP_FRACTION * core_period_ns;
          repeat (QUIET_CYCLES) @(posedge pclk);
          fork
            begin
              repeat (lead_cycles) @(posedge pclk);
              probe(GAPS[g], answer, data, error);
            end
            reset_pulse(kind, lead_cycles * APB_PERIOD_NS + start_ns, LENGTHS_NS[l]);
          join
          probes++;
          answers[answer]++;
          disturbed += id_refusals != refusals_before || restarts != restarts_before || answer == ANSWER_REFUSED_ONE;
          if (misread(answer)) begin
            misreads++;
            if (misreads <= 10)
              $display("probe-sweep: misread: %s resets of %0.1f ns from %0.1f ns, gap %0d: %s with pslverr %b, read data %h%s",
                       kind_names[kind], LENGTHS_NS[l], start_ns, GAPS[g], answer == ANSWER_FAILED ? "probe failed" :
                       answer == ANSWER_NORMAL || answer == ANSWER_REFUSED_ONE ? "release 1.3.1" : "an older release",
                       error, data, gave_up ? ", driver gave up" : "");
          end
        end
      end
    end
    $display("probe-sweep: release %s clk %s ns %s resets: %0d probes, %0d misreads, %0d wrong read data (normal %0d, pslverr with 1 %0d, pslverr with 0 %0d, failed %0d; %0d disturbed, %0d ID refusals, %0d restarts)",
             RELEASE, core_period_text, kind_names[kind], probes, misreads, wrong_data,
             answers[ANSWER_NORMAL], answers[ANSWER_REFUSED_ONE], answers[ANSWER_REFUSED_ZERO], answers[ANSWER_FAILED],
             disturbed, id_refusals, restarts);
    if (probes == 0 || misreads != 0 || wrong_data != 0)
      fail($sformatf("%s resets: %0d probes, %0d misreads, %0d wrong read data", kind_names[kind], probes, misreads, wrong_data));
    if (disturbed == 0 || (kind != RESET_CORE && restarts == 0) || (kind == RESET_CORE && id_refusals == 0))
      fail($sformatf("%s resets never met a probe as they must", kind_names[kind]));
  endtask

  // SEQUENCE
  initial begin
    answer_t answer;
    logic [31:0] data;
    logic error;
    bit cut_off;
    realtime started;

    if (RELEASE == "none") begin
      $display("probe-sweep: FAIL: no PROBE_RELEASE define names the release of the RTL");
      $fatal(1);
    end
    #100;
    rst_pin = 1'b1;
    preset_pin = 1'b1;
    repeat (QUIET_CYCLES) @(posedge pclk);

    // Reference reads, and the RTL checked against the release it is run as
    id_value = 'x;
    verdict_enable_value = 'x;
    read_register(ID_ADDRESS, id_value, error, cut_off);
    if (error !== 1'b0 || id_value[31:8] !== 24'h544741)
      fail($sformatf("ID gave pslverr %b with %h with both domains up", error, id_value));
    repeat (QUIET_CYCLES) @(posedge pclk);
    read_register(VERDICT_ENABLE_ADDRESS, verdict_enable_value, error, cut_off);
    if (NEW_RELEASE ? error !== 1'b0 || verdict_enable_value !== 32'h0 : error !== 1'b1 || verdict_enable_value !== 32'h0)
      fail($sformatf("VERDICT_ENABLE gave pslverr %b with %h with both domains up, not release %s",
                     error, verdict_enable_value, RELEASE));

    // Probe length without a reset, from the first setup edge to the edge that ends it
    foreach (GAPS[g]) begin
      repeat (QUIET_CYCLES) @(posedge pclk);
      started = $realtime;
      probe(GAPS[g], answer, data, error);
      span_ns[g] = $realtime - started;
      if (misread(answer) || restarts != 0 || id_refusals != 0)
        fail($sformatf("the probe with gap %0d misread without a reset", GAPS[g]));
      if (LENGTHS_NS[$size(LENGTHS_NS) - 1] <= span_ns[g])
        fail($sformatf("the longest reset is shorter than the probe with gap %0d (%0.1f ns)", GAPS[g], span_ns[g]));
      $display("probe-sweep: probe with gap %0d takes %0.1f ns without a reset", GAPS[g], span_ns[g]);
    end

    if (failures == 0) begin
      sweep(RESET_CORE);
      sweep(RESET_APB);
      sweep(RESET_BOTH);
    end
    if (failures != 0) begin
      $display("probe-sweep: FAIL: release %s clk %s ns", RELEASE, core_period_text);
      $fatal(1);
    end
    $display("probe-sweep: PASS: release %s clk %s ns", RELEASE, core_period_text);
    $finish;
  end

endmodule
