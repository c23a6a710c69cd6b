// APB transfers through the bridge alone, against a register model, with APB resets swept across the handshake.
`timescale 1ns/1ps
module bridge_race_tb;

  // CLOCKS
  // clk rises at half a period and every period, pclk at 10.624 ns and every 20 ns. At
  // 7.5 ns the three pclk edges of each 60 ns fall 1.874, 4.374 and 6.874 ns after a clk
  // edge, and every sweep starts its transfers at each of the three. At 6.666 ns a pclk
  // edge moves 2 ps later against clk in every cycle, through the whole clk period in
  // each 67 us of the run. pclk edges are on even and clk edges on odd ps at 6.666 ns, and
  // 0.624 ns apart at least at 7.5 ns, so no clk edge meets a pclk edge or a reset of the
  // sweep, whose 0.5 ns steps therefore land between every pair of neighbouring edges.
  real core_period_ns = 7.5;
  localparam real APB_PERIOD_NS = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.624;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // DESIGN
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        access_start;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done = 1'b0;
  logic [31:0] access_rdata = '0;
  logic        access_error = 1'b0;

  apb_bridge u_bridge (
    .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(),
    .clk(clk), .rst_n(rst_n), .irq_core(1'b0), .access_start(access_start), .access_write(access_write),
    .access_addr(access_addr), .access_wdata(access_wdata), .access_done(access_done),
    .access_rdata(access_rdata), .access_error(access_error)
  );

  // REPORTING
  int errors = 0;

  task automatic report(string text);
    errors++;
    if (errors <= 20)
      $display("bridge-race: error at %0.3f ns: %s", $realtime, text);
  endtask

  // EDGE COUNTS
  int clk_edges = 0;
  int apb_edges = 0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge pclk)
    apb_edges++;

  // TRANSFERS
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          accesses;
    int          access;                   // index of its register access
    int          completions;
    bit          dropped;
  } transfer_t;

  typedef struct {
    int          transfer;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     done_at;                  // clk edge that samples access_done
    int          done_edge;
  } access_t;

  transfer_t transfers[$];
  access_t   accesses[$];
  int        next_access = 0;              // oldest transfer not yet given an access

  function automatic string describe(int index);
    return $sformatf("transfer %0d (%s 0x%h)", index, transfers[index].write ? "write" : "read", transfers[index].addr);
  endfunction

  // The register access must belong to the oldest transfer that has none. Transfers cut
  // off by an APB reset may be skipped, since the core may never have seen them.
  task automatic match_access(logic write, logic [15:2] addr, logic [31:0] wdata, output int matched);
    matched = -1;
    for (int index = next_access; index < transfers.size(); index++) begin
      if (transfers[index].write === write && transfers[index].addr[15:2] === addr
          && (!write || transfers[index].wdata === wdata)) begin
        for (int skipped = next_access; skipped < index; skipped++)
          if (!transfers[skipped].dropped)
            report($sformatf("register access for %s ahead of %s", describe(index), describe(skipped)));
        next_access = index + 1;
        matched = index;
        return;
      end
    end
    report($sformatf("register access (%s 0x%h data %h) matches no open APB transfer",
                     write ? "write" : "read", {addr, 2'b00}, wdata));
  endtask

  // REGISTER MODEL
  // access_done follows access_start after latency clk cycles, with read data and error
  // unique to the access. Between accesses both carry noise.
  int latency = 1;
  bit model_busy = 1'b0;
  int remaining;
  int current_access;

  always @(posedge clk) begin
    access_done <= 1'b0;
    access_rdata <= $urandom;
    access_error <= $urandom_range(0, 1);
    if (access_start === 1'b1) begin
      access_t record;
      if (model_busy)
        report("register access started while the previous one was still running");
      match_access(access_write, access_addr, access_wdata, record.transfer);
      record.rdata = {8'hc5, 24'(accesses.size())};
      record.error = accesses.size() % 5 == 3;
      record.done = 1'b0;
      accesses.push_back(record);
      current_access = accesses.size() - 1;
      if (record.transfer >= 0) begin
        transfers[record.transfer].accesses++;
        transfers[record.transfer].access = current_access;
      end
      model_busy = 1'b1;
      remaining = latency;
    end else if (rst_n && access_start !== 1'b0) begin
      report($sformatf("access_start is %b", access_start));
    end
    if (model_busy) begin
      remaining--;
      if (remaining == 0) begin
        access_done <= 1'b1;
        access_rdata <= accesses[current_access].rdata;
        access_error <= accesses[current_access].error;
        accesses[current_access].done = 1'b1;
        accesses[current_access].done_at = $realtime + core_period_ns;
        accesses[current_access].done_edge = clk_edges + 1;
        model_busy = 1'b0;
      end
    end
  end

  // APB MASTER
  // Driven like flops of pclk. The APB reset takes the master back to idle at once, and
  // the transfer in flight is dropped.
  bit aborted = 1'b0;
  int fewest_waits = 1 << 30;
  int most_waits = 0;
  localparam int WAIT_LIMIT = 200;

  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
    aborted = 1'b1;
  end

  always @(posedge pclk)
    if (!presetn && pready !== 1'b0)
      report($sformatf("pready is %b in APB reset", pready));

  function automatic int new_transfer(bit write);
    transfer_t record;
    record.write = write;
    record.addr = {14'(transfers.size()), 2'($urandom)};
    record.wdata = $urandom;
    record.accesses = 0;
    record.access = -1;
    record.completions = 0;
    record.dropped = 1'b0;
    transfers.push_back(record);
    return transfers.size() - 1;
  endfunction

  // Called just after a pclk edge, where it drives the setup phase. On completion it
  // leaves the bus idle, and a caller may start the next setup at the same edge.
  task automatic transfer(bit write, output bit completed);
    int index;
    int waits;
    completed = 1'b0;
    if (aborted)
      return;
    index = new_transfer(write);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= transfers[index].addr;
    pwdata <= transfers[index].wdata;
    @(posedge pclk);
    if (aborted) begin
      transfers[index].dropped = 1'b1;
      return;
    end
    penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (aborted) begin
        transfers[index].dropped = 1'b1;
        return;
      end
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0)
        report($sformatf("pready is %b in the access phase of %s", pready, describe(index)));
      waits++;
      if (waits > WAIT_LIMIT) begin
        report($sformatf("%s not completed after %0d wait states", describe(index), WAIT_LIMIT));
        transfers[index].dropped = 1'b1;
        psel <= 1'b0;
        penable <= 1'b0;
        return;
      end
    end
    completion(index);
    fewest_waits = waits < fewest_waits ? waits : fewest_waits;
    most_waits = waits > most_waits ? waits : most_waits;
    psel <= 1'b0;
    penable <= 1'b0;
    completed = 1'b1;
  endtask

  // A completion must follow the end of the transfer's own register access and return
  // that access's read data and error.
  task automatic completion(int index);
    int access;
    transfers[index].completions++;
    access = transfers[index].access;
    if (transfers[index].accesses != 1 || access < 0) begin
      report($sformatf("%s completed after %0d register accesses of its own", describe(index), transfers[index].accesses));
    end else if (!accesses[access].done || accesses[access].done_at >= $realtime) begin
      report($sformatf("%s completed before its register access finished", describe(index)));
    end else begin
      if (!transfers[index].write && prdata !== accesses[access].rdata)
        report($sformatf("%s returned %h, the register gave %h", describe(index), prdata, accesses[access].rdata));
      if (pslverr !== accesses[access].error)
        report($sformatf("%s completed with pslverr %b, the register gave error %b", describe(index), pslverr,
                         accesses[access].error));
    end
  endtask

  // RESETS
  // The bridge takes resets from synchronizers of its own domain, so each is asserted at
  // any time and released just after an edge of its clock. Each is held for 4 pclk cycles
  // and 11 clk cycles at least.
  int reset_edge;

  task automatic apb_reset();
    int apb_from;
    presetn = 1'b0;
    reset_edge = clk_edges;
    apb_from = apb_edges;
    do
      @(posedge pclk);
    while (apb_edges - apb_from < 4 || clk_edges - reset_edge < 11);
    presetn <= 1'b1;
  endtask

  task automatic wait_idle();
    do
      @(posedge clk);
    while (model_busy);
    repeat (2) @(posedge pclk);
  endtask

  // Every transfer of the trial completed once after exactly one register access, or was
  // dropped after one access or none.
  task automatic judge(int first);
    for (int index = first; index < transfers.size(); index++) begin
      if (transfers[index].dropped) begin
        if (transfers[index].completions != 0 || transfers[index].accesses > 1)
          report($sformatf("dropped %s completed %0d times after %0d register accesses", describe(index),
                           transfers[index].completions, transfers[index].accesses));
      end else if (transfers[index].completions != 1 || transfers[index].accesses != 1) begin
        report($sformatf("%s completed %0d times after %0d register accesses", describe(index),
                         transfers[index].completions, transfers[index].accesses));
      end
    end
  endtask

  // RESET SWEEP
  // A transfer, and the next ones back to back, are cut by an APB reset that falls in
  // 0.5 ns steps from the access phase to past the completion, which lands it between
  // every pair of clk and pclk edges. The register latency puts access_done in each clk
  // cycle around the fall of the request. After the release a read and a write follow at
  // once. The count of each dropped access is kept by the clk edge after the reset that
  // sampled its access_done, where the third is the first at which the core can see the
  // request low through its two-flop synchronizer.
  localparam real RESET_STEP_NS = 0.5;
  localparam int LONG_LATENCY = 32;
  localparam int EDGE_BINS = 7;
  int reset_trials [2];
  int dropped_accesses [2];
  int dropped_unseen [2];
  int held_over [2];                       // dropped accesses still running when the next may start
  int done_after_reset [2][EDGE_BINS];     // bin 0 holds access_done before the reset

  task automatic reset_trial(bit write, int trial_latency, int phase, real reset_after);
    int first;
    realtime released_at;
    bit completed;
    wait_idle();
    latency = trial_latency;
    do
      @(posedge pclk);
    while (apb_edges % 3 != phase);
    first = transfers.size();
    aborted = 1'b0;
    fork
      begin
        transfer(write, completed);
        while (completed)
          transfer(write, completed);
      end
      begin
        #(reset_after);
        apb_reset();
      end
    join
    released_at = $realtime;
    aborted = 1'b0;
    transfer(1'b0, completed);
    if (completed)
      transfer(1'b1, completed);
    wait_idle();
    judge(first);
    reset_trials[write]++;
    for (int index = first; index < transfers.size(); index++)
      if (transfers[index].dropped) begin
        if (transfers[index].accesses == 0) begin
          dropped_unseen[write]++;
        end else begin
          int after;
          dropped_accesses[write]++;
          after = accesses[transfers[index].access].done_edge - reset_edge;
          after = after < 0 ? 0 : after >= EDGE_BINS ? EDGE_BINS - 1 : after;
          done_after_reset[write][after]++;
          held_over[write] += accesses[transfers[index].access].done_at > released_at + 3 * APB_PERIOD_NS;
        end
      end
  endtask

  task automatic reset_sweep();
    int latencies [$] = '{1, 2, 3, 4, 5, 6, LONG_LATENCY};
    for (int write = 0; write <= 1; write++) begin
      for (int index = 0; index < latencies.size(); index++) begin
        real window;
        window = 20.0 + (latencies[index] + 4) * core_period_ns + 100.0;
        if (latencies[index] == LONG_LATENCY)
          window = 20.0 + 10 * core_period_ns;
        for (int phase = 0; phase < 3; phase++)
          for (real reset_after = 20.1; reset_after < 20.0 + window; reset_after += RESET_STEP_NS)
            reset_trial(write, latencies[index], phase, reset_after);
      end
      $display("bridge-race: reset sweep of %0ss: %0d trials, %0d dropped with a register access (%0d still running when the next could start), %0d without, access_done before the reset %0d, at clk edge 1 to 6 after it %0d/%0d/%0d/%0d/%0d/%0d",
               write ? "write" : "read", reset_trials[write], dropped_accesses[write], held_over[write], dropped_unseen[write],
               done_after_reset[write][0], done_after_reset[write][1], done_after_reset[write][2],
               done_after_reset[write][3], done_after_reset[write][4], done_after_reset[write][5],
               done_after_reset[write][6]);
      if (held_over[write] == 0)
        report($sformatf("no dropped %0s was still running when the next transfer could start", write ? "write" : "read"));
      for (int after = 1; after <= 5; after++)
        if (done_after_reset[write][after] == 0)
          report($sformatf("the reset sweep of %0ss never put access_done at clk edge %0d after the reset",
                           write ? "write" : "read", after));
    end
  endtask

  // BACK-TO-BACK SWEEP
  // Six transfers with one setup cycle between completions, the shortest gap of APB, so
  // each request starts while the acknowledge of the one before may still be falling.
  localparam int RUN_LENGTH = 6;

  task automatic back_to_back_sweep();
    for (int pattern = 0; pattern < 4; pattern++) begin
      fewest_waits = 1 << 30;
      most_waits = 0;
      for (int trial_latency = 1; trial_latency <= 8; trial_latency++)
        for (int phase = 0; phase < 3; phase++) begin
          int first;
          bit completed;
          wait_idle();
          latency = trial_latency;
          do
            @(posedge pclk);
          while (apb_edges % 3 != phase);
          first = transfers.size();
          completed = 1'b1;
          for (int count = 0; count < RUN_LENGTH && completed; count++) begin
            bit write;
            case (pattern)
              0: write = 1'b0;
              1: write = 1'b1;
              2: write = count % 2;
              default: write = $urandom_range(0, 1);
            endcase
            transfer(write, completed);
          end
          wait_idle();
          judge(first);
        end
      $display("bridge-race: back-to-back %0s, latency 1 to 8: %0d wait states at least, %0d at most",
               pattern == 0 ? "reads" : pattern == 1 ? "writes" : pattern == 2 ? "alternating" : "mixed",
               fewest_waits, most_waits);
    end
  endtask

  // SEQUENCE
  string sweeps = "all";

  initial begin
    void'($value$plusargs("sweep=%s", sweeps));
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    while (clk_edges < 11)
      @(posedge pclk);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (4) @(posedge pclk);

    if (sweeps == "all" || sweeps == "reset")
      reset_sweep();
    if (sweeps == "all" || sweeps == "back-to-back")
      back_to_back_sweep();
    $display("bridge-race: clk at %0.3f ns, pclk at %0.1f ns, %0d transfers, %0d register accesses, %0d errors",
             core_period_ns, APB_PERIOD_NS, transfers.size(), accesses.size(), errors);
    if (transfers.size() == 0)
      report("no transfer was run");
    if (errors != 0) begin
      $display("bridge-race: FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("bridge-race: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $display("bridge-race: FAIL: no result after 50 ms");
    $fatal(1);
  end

endmodule
