// Verdict bits of the register block set and cleared a few clk cycles apart, and irq as pclk sees it.
`timescale 1ns/1ps
module irq_pulse_tb;

  // CLOCKS
  // pclk rises at 10.625 ns and every 20 ns, so its edges never meet those of clk at
  // 7.5 ns, and eight clk cycles take every phase that the two clocks have.
  real core_period_ns = 7.5;
  localparam real APB_PERIOD_NS = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.625;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // DESIGN
  // The register block and the bridge as the top connects them. The bridge's APB side is
  // idle, and the bench drives the register accesses that the bridge would hand over.
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        access_start = 1'b0;
  logic        access_write = 1'b1;
  logic [15:2] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [3:0]  verdict_set = '0;
  logic [3:0]  verdict_fail_set = '0;
  logic [3:0]  done_set = '0;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        irq_core;
  logic        irq;

  csr u_csr (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .access_start(access_start), .access_write(access_write), .access_addr(access_addr),
    .access_wdata(access_wdata), .access_done(access_done), .access_rdata(access_rdata), .access_error(access_error),
    .irq(irq_core),
    .search_start(), .search_release(), .search_hold(), .streams_used(), .size_count(), .trial_cycles(),
    .drain_cycles(), .loss_threshold(), .src_addr(), .size_index('0), .frame_bytes(), .slot_time(),
    .status_busy('0), .status_holding('0), .status_done('0), .status_running('0), .status_rate('0),
    .rate_latency('0), .last_sent('0), .last_good('0), .done_set(done_set), .holding_set('0),
    .verdict_set(verdict_set), .verdict_fail_set(verdict_fail_set), .log_count('0),
    .tpl_access_req(), .tpl_access_write(), .tpl_access_entry(), .tpl_access_half(), .tpl_access_wdata(),
    .tpl_access_done(1'b0), .tpl_access_rdata('0),
    .log_read_req(), .log_read_index(), .log_read_done(1'b0), .log_read_data('0),
    .cnt_access_req(), .cnt_access_addr(), .cnt_access_rx(), .cnt_access_done('0), .cnt_access_data('0)
  );

  apb_bridge u_bridge (
    .pclk(pclk), .presetn(presetn), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr('0), .pwdata('0),
    .prdata(), .pready(), .pslverr(), .irq(irq),
    .clk(clk), .rst_n(rst_n), .irq_core(irq_core), .access_start(), .access_write(), .access_addr(),
    .access_wdata(), .access_done(1'b0), .access_rdata('0), .access_error(1'b0)
  );

  // REPORTING
  int errors = 0;

  task automatic report(string text);
    errors++;
    if (errors <= 20)
      $display("irq-pulse: error at %0.3f ns: %s", $realtime, text);
  endtask

  // IRQ AT PCLK
  // irq is a pclk output, so it may change only at a rising pclk edge.
  realtime last_apb_edge = -1.0;
  bit      judging = 1'b0;

  always @(posedge pclk)
    last_apb_edge = $realtime;

  always @(irq)
    if (judging && $realtime != last_apb_edge)
      report($sformatf("irq changed to %b away from a pclk edge (last at %0.3f ns)", irq, last_apb_edge));

  // COUNTS
  // Each count is taken at the rising edge of its clock, where it sees the value held
  // through the cycle before.
  int  watched_bit = 8;
  bit  counting = 1'b0;
  int  status_cycles;
  int  core_cycles;
  int  apb_cycles;

  always @(posedge clk)
    if (counting) begin
      if (u_csr.irq_status[watched_bit] === 1'b1)
        status_cycles++;
      if (irq_core === 1'b1)
        core_cycles++;
    end

  always @(posedge pclk)
    if (counting) begin
      if (irq === 1'b1)
        apb_cycles++;
      else if (irq !== 1'b0)
        report($sformatf("irq is %b", irq));
    end

  // REGISTER MAP
  // Release 1.1 holds the verdict bits in IRQ_STATUS and IRQ_ENABLE bits 15:8, release
  // 1.3.1 at the same positions in VERDICT_STATUS and VERDICT_ENABLE.
  localparam logic [15:2] IRQ_STATUS = 14'h1;
  localparam logic [15:2] IRQ_ENABLE = 14'h2;
  localparam logic [15:2] VERDICT_STATUS = 14'h4;
  localparam logic [15:2] VERDICT_ENABLE = 14'h5;
  localparam logic [31:0] VERDICT_BITS = 32'h0000_ff00;
  string       release_name = "1.1";
  bit          verdict_pair = 1'b0;
  logic [15:2] status_address = IRQ_STATUS;
  logic [15:2] enable_address = IRQ_ENABLE;
  string       status_name = "IRQ_STATUS";

  function automatic string register_name(logic [15:2] address);
    case (address)
      IRQ_STATUS: return "IRQ_STATUS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      VERDICT_STATUS: return "VERDICT_STATUS";
      VERDICT_ENABLE: return "VERDICT_ENABLE";
      default: return $sformatf("offset 0x%02h", {address, 2'b00});
    endcase
  endfunction

  // ACCESSES
  task automatic write_register(logic [15:2] address, logic [31:0] data);
    @(negedge clk);
    access_addr = address;
    access_wdata = data;
    access_start = 1'b1;
    @(negedge clk);
    access_start = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // The register block answers a global register in the cycle after the start, with
  // access_write still held low.
  task automatic read_register(logic [15:2] address, output logic [31:0] data);
    @(negedge clk);
    access_write = 1'b0;
    access_addr = address;
    access_start = 1'b1;
    @(negedge clk);
    access_start = 1'b0;
    data = access_rdata;
    if (access_done !== 1'b1 || access_error !== 1'b0)
      report($sformatf("read of %s gave done %b and error %b", register_name(address), access_done, access_error));
    @(negedge clk);
    access_write = 1'b1;
    @(negedge clk);
  endtask

  task automatic expect_register(logic [15:2] address, logic [31:0] expected, string after);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      report($sformatf("%s reads %h %s, expected %h", register_name(address), data, after, expected));
  endtask

  // Each write is checked for its error flag, which the global page raises only for a
  // read-only register.
  task automatic write_checked(logic [15:2] address, logic [31:0] data);
    bit refused;
    refused = 1'b0;
    fork
      write_register(address, data);
      begin
        @(posedge clk iff access_start);
        @(negedge clk);
        refused = access_done !== 1'b1 || access_error !== 1'b0;
      end
    join
    if (refused)
      report($sformatf("write of %h to %s was refused or not completed", data, register_name(address)));
  endtask

  // irq as pclk sees it a given number of rising pclk edges from now
  task automatic expect_irq(logic expected, int edges, string after);
    repeat (edges) @(posedge pclk);
    #1;
    if (irq !== expected)
      report($sformatf("irq is %b %0d pclk edges after %s", irq, edges, after));
  endtask

  task automatic verdict_pulse(logic [3:0] ports, logic [3:0] failing);
    @(negedge clk);
    verdict_set = ports;
    verdict_fail_set = failing;
    @(negedge clk);
    verdict_set = '0;
    verdict_fail_set = '0;
  endtask

  // A verdict of the bit's port in cycle 0 and a write of ones to every verdict bit
  // starting in cycle CLEAR_AFTER, so that the clear reaches the status one cycle later.
  task automatic verdict_and_clear(int bit_index, int clear_after);
    int port;
    port = bit_index % 4;
    @(negedge clk);
    verdict_set[port] = 1'b1;
    verdict_fail_set[port] = bit_index >= 12;
    access_addr = status_address;
    access_wdata = VERDICT_BITS;
    for (int cycle = 0; cycle <= clear_after; cycle++) begin
      access_start = cycle == clear_after;
      @(negedge clk);
      verdict_set = '0;
      verdict_fail_set = '0;
    end
    access_start = 1'b0;
  endtask

  // SHORT SETS
  // A pulse of irq in clk lasting W ns is seen at floor(W / 20) or ceil(W / 20) pclk edges.
  localparam int LONGEST_SET = 5;
  localparam int TRIALS = 64;
  int fewest [1:LONGEST_SET];
  int most [1:LONGEST_SET];
  int seen_none [1:LONGEST_SET];

  task automatic short_sets();
    for (int cycles = 1; cycles <= LONGEST_SET; cycles++) begin
      real width_ns;
      int low;
      int high;
      width_ns = cycles * core_period_ns;
      low = $floor(width_ns / APB_PERIOD_NS);
      high = $ceil(width_ns / APB_PERIOD_NS);
      fewest[cycles] = 1 << 30;
      most[cycles] = -1;
      seen_none[cycles] = 0;
      for (int trial = 0; trial < TRIALS; trial++) begin
        watched_bit = 8 + $urandom_range(0, 7);
        repeat ($urandom_range(0, 7)) @(negedge clk);
        status_cycles = 0;
        core_cycles = 0;
        apb_cycles = 0;
        counting = 1'b1;
        verdict_and_clear(watched_bit, cycles - 1);
        repeat (4) @(posedge pclk);
        @(negedge clk);
        counting = 1'b0;
        if (status_cycles != cycles)
          report($sformatf("bit %0d read 1 for %0d clk cycles, cleared to stay %0d", watched_bit, status_cycles, cycles));
        if (core_cycles != cycles)
          report($sformatf("irq in clk was high for %0d cycles where bit %0d read 1 for %0d", core_cycles, watched_bit, cycles));
        if (apb_cycles < low || apb_cycles > high)
          report($sformatf("irq was high for %0d pclk cycles after %0.3f ns of irq in clk, expected %0d to %0d",
                           apb_cycles, width_ns, low, high));
        if (irq !== 1'b0 || u_csr.irq_status[15:8] !== 8'h00)
          report($sformatf("bit %0d cleared, but irq is %b and %s[15:8] %h", watched_bit, irq, status_name,
                           u_csr.irq_status[15:8]));
        fewest[cycles] = apb_cycles < fewest[cycles] ? apb_cycles : fewest[cycles];
        most[cycles] = apb_cycles > most[cycles] ? apb_cycles : most[cycles];
        seen_none[cycles] += apb_cycles == 0;
      end
      $display("irq-pulse: bit read 1 for %0d clk cycles (%0.1f ns): irq high for %0d to %0d pclk cycles, none in %0d of %0d trials",
               cycles, width_ns, fewest[cycles], most[cycles], seen_none[cycles], TRIALS);
    end
  endtask

  // LEFT SET
  // A bit left set keeps irq high in every pclk cycle until software clears it.
  localparam int HELD_CYCLES = 400;
  localparam int HELD_TRIALS = 8;
  realtime earliest_rise = 1.0e9;
  realtime latest_rise = 0.0;
  int      rises = 0;

  task automatic left_set();
    realtime set_at;
    realtime rise_at;
    int high_edges;
    int checked_edges;
    for (int trial = 0; trial < HELD_TRIALS; trial++) begin
      watched_bit = 8 + $urandom_range(0, 7);
      repeat ($urandom_range(0, 7)) @(negedge clk);
      @(negedge clk);
      verdict_set[watched_bit % 4] = 1'b1;
      verdict_fail_set[watched_bit % 4] = watched_bit >= 12;
      @(posedge clk);
      set_at = $realtime;
      @(negedge clk);
      verdict_set = '0;
      verdict_fail_set = '0;
      // The wait is bounded so that an irq that never rises is reported, not timed out. It
      // takes no fork, because a fork draws on this process's random numbers and would
      // change the bits and delays of later trials.
      while (irq !== 1'b1 && $realtime - set_at < core_period_ns + 4.0 * APB_PERIOD_NS)
        @(irq or posedge pclk);
      rise_at = $realtime;
      if (irq !== 1'b1)
        report($sformatf("irq stayed low for %0.3f ns after bit %0d was set", rise_at - set_at, watched_bit));
      else begin
        rises++;
        earliest_rise = rise_at - set_at < earliest_rise ? rise_at - set_at : earliest_rise;
        latest_rise = rise_at - set_at > latest_rise ? rise_at - set_at : latest_rise;
        if (rise_at - set_at > core_period_ns + 2.0 * APB_PERIOD_NS)
          report($sformatf("irq rose %0.3f ns after bit %0d was set", rise_at - set_at, watched_bit));
      end
      high_edges = 0;
      checked_edges = 0;
      while ($realtime - set_at < HELD_CYCLES * core_period_ns) begin
        @(posedge pclk);
        checked_edges++;
        high_edges += irq === 1'b1;
      end
      if (high_edges != checked_edges)
        report($sformatf("irq was high at %0d of %0d pclk edges while bit %0d stayed set", high_edges, checked_edges, watched_bit));
      write_register(status_address, VERDICT_BITS);
      repeat (3) @(posedge pclk);
      #1;
      if (irq !== 1'b0)
        report($sformatf("irq is %b three pclk edges after bit %0d was cleared", irq, watched_bit));
    end
    if (rises == HELD_TRIALS)
      $display("irq-pulse: bit left set for %0d clk cycles: irq rose %0.3f to %0.3f ns after the set and stayed high, %0d trials",
               HELD_CYCLES, earliest_rise, latest_rise, HELD_TRIALS);
    else
      $display("irq-pulse: bit left set for %0d clk cycles: irq rose in %0d of %0d trials", HELD_CYCLES, rises, HELD_TRIALS);
  endtask

  // ENABLES
  // Each verdict bit alone: a verdict with its enable at 0 leaves no trace, one at all
  // four ports sets that bit and no other, and irq follows the enable while the bit
  // stays set.
  task automatic enables();
    logic [31:0] bit_mask;
    int errors_before;
    errors_before = errors;
    for (int bit_index = 8; bit_index <= 15; bit_index++) begin
      bit_mask = 32'(1) << bit_index;
      write_checked(enable_address, 32'h0);
      verdict_pulse(4'hf, 4'hf);
      expect_irq(1'b0, 4, $sformatf("verdicts with %s at 0", register_name(enable_address)));
      expect_register(status_address, 32'h0, "after verdicts with every enable at 0");

      write_checked(enable_address, bit_mask);
      verdict_pulse(4'hf, 4'hf);
      expect_irq(1'b1, 3, $sformatf("verdicts with enable bit %0d alone", bit_index));
      expect_register(status_address, bit_mask, $sformatf("after verdicts with enable bit %0d alone", bit_index));

      write_checked(enable_address, 32'h0);
      expect_irq(1'b0, 3, $sformatf("enable bit %0d was cleared", bit_index));
      expect_register(status_address, bit_mask, $sformatf("after enable bit %0d was cleared", bit_index));

      write_checked(enable_address, bit_mask);
      expect_irq(1'b1, 3, $sformatf("enable bit %0d was set again", bit_index));

      write_checked(status_address, bit_mask);
      expect_irq(1'b0, 3, $sformatf("bit %0d was cleared with its enable set", bit_index));
      expect_register(status_address, 32'h0, $sformatf("after bit %0d was cleared", bit_index));
    end
    write_checked(enable_address, VERDICT_BITS);
    $display("irq-pulse: enable of each verdict bit in %s cleared and set with the bit set, 8 bits, %0d errors",
             register_name(enable_address), errors - errors_before);
  endtask

  // PAIRS
  // Writes of ones to every bit of one pair leave the other pair as it was.
  task automatic pairs();
    int errors_before;
    errors_before = errors;
    write_checked(IRQ_ENABLE, 32'h0);
    write_checked(VERDICT_ENABLE, VERDICT_BITS);
    @(negedge clk);
    done_set = 4'hf;
    @(negedge clk);
    done_set = '0;
    verdict_pulse(4'hf, 4'hf);
    expect_register(IRQ_STATUS, 32'h0000_000f, "after searches done at four ports");
    expect_register(VERDICT_STATUS, VERDICT_BITS, "after verdicts at four ports");
    expect_irq(1'b1, 1, "verdicts at four ports");

    write_checked(IRQ_STATUS, 32'hffff_ffff);
    expect_register(IRQ_STATUS, 32'h0, "after ones written to IRQ_STATUS");
    expect_register(VERDICT_STATUS, VERDICT_BITS, "after ones written to IRQ_STATUS");
    write_checked(IRQ_ENABLE, 32'hffff_ffff);
    expect_register(IRQ_ENABLE, 32'h0000_00ff, "after ones written to IRQ_ENABLE");
    expect_register(VERDICT_ENABLE, VERDICT_BITS, "after ones written to IRQ_ENABLE");
    expect_irq(1'b1, 3, "ones written to IRQ_STATUS and IRQ_ENABLE");

    @(negedge clk);
    done_set = 4'hf;
    @(negedge clk);
    done_set = '0;
    write_checked(VERDICT_STATUS, 32'hffff_ffff);
    expect_register(VERDICT_STATUS, 32'h0, "after ones written to VERDICT_STATUS");
    expect_register(IRQ_STATUS, 32'h0000_000f, "after ones written to VERDICT_STATUS");
    write_checked(VERDICT_ENABLE, 32'h0);
    expect_register(VERDICT_ENABLE, 32'h0, "after 0 written to VERDICT_ENABLE");
    expect_register(IRQ_ENABLE, 32'h0000_00ff, "after 0 written to VERDICT_ENABLE");
    expect_irq(1'b1, 3, "the verdict pair was cleared with IRQ_STATUS still set");

    write_checked(IRQ_STATUS, 32'h0000_00ff);
    expect_irq(1'b0, 3, "both pairs were cleared");
    write_checked(IRQ_ENABLE, 32'h0);
    $display("irq-pulse: pairs written with ones while the other pair is set, %0d errors", errors - errors_before);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("release=%s", release_name));
    if (release_name == "1.3.1") begin
      verdict_pair = 1'b1;
      status_address = VERDICT_STATUS;
      enable_address = VERDICT_ENABLE;
      status_name = "VERDICT_STATUS";
      $display("irq-pulse: register map of release 1.3.1, verdict bits in VERDICT_STATUS (0x10) and VERDICT_ENABLE (0x14)");
    end else if (release_name != "1.1") begin
      $display("irq-pulse: FAIL: no register map for release %s", release_name);
      $fatal(1);
    end
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    judging = 1'b1;
    write_register(enable_address, VERDICT_BITS);
    short_sets();
    left_set();

    // The release 1.1 run keeps its phases, and the enable and pair phases run on the
    // verdict pair alone.
    if (verdict_pair) begin
      enables();
      pairs();
    end

    // Statement of the interface: a set shorter than a pclk cycle raises irq for one pclk
    // cycle or not at all, and both outcomes occur.
    for (int cycles = 1; cycles <= LONGEST_SET; cycles++)
      if (cycles * core_period_ns < APB_PERIOD_NS && (most[cycles] > 1 || seen_none[cycles] == 0 || most[cycles] < 1))
        report($sformatf("bit read 1 for %0d clk cycles: irq high for %0d to %0d pclk cycles, expected both 0 and 1",
                         cycles, fewest[cycles], most[cycles]));
    $display("irq-pulse: clk at %0.3f ns, pclk at %0.1f ns, %0d errors", core_period_ns, APB_PERIOD_NS, errors);
    if (errors != 0) begin
      $display("irq-pulse: FAIL");
      $fatal(1);
    end
    $display("irq-pulse: PASS");
    $finish;
  end

  initial begin
    #1ms;
    $display("irq-pulse: FAIL: no result after 1 ms");
    $fatal(1);
  end

endmodule
