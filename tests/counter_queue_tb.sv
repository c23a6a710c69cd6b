// Unit bench of the counter array's update queue at the partition's two depths.
`timescale 1ns / 1ps

module counter_queue_unit
  import tga_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,
  parameter int SEED = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors,
  output int   largest
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SWEEP_CYCLES = 256;
  localparam int MAX_INC = 2 ** INC_BITS - 1;
  localparam longint WRAP_UPDATES = (longint'(1) << 32) / MAX_INC + 2;
  localparam logic [7:0] WRAP_ADDRESS = 8'd77;

  // DUT
  logic                  scan_en = 1'b0;
  logic                  upd_valid = 1'b0;
  logic [7:0]            upd_addr = '0;
  logic [INC_BITS-1:0]   upd_inc = '0;
  logic                  rd_en = 1'b0;
  logic [7:0]            rd_addr = '0;
  logic                  rd_valid;
  logic [31:0]           rd_data;
  logic                  clear = 1'b0;
  logic                  sweep_busy;
  logic                  queue_busy;
  logic [COUNT_BITS-1:0] queue_room;

  // Release 1.3.1 has no scan_en, so the implicit connection leaves it out there.
  counter_rmw #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) dut (
    .*
  );

  // REFERENCE MODEL
  logic [31:0] counters [256];
  logic [7:0]  queue_addr [$];
  logic [31:0] queue_inc [$];
  int          sweep_left;
  logic        read_valid [2];
  logic [31:0] read_value [2];
  logic [7:0]  read_addr [2];

  bit          level_seen [QUEUE_DEPTH + 1];
  longint      updates_taken = 0;
  longint      dropped_full = 0;
  longint      dropped_sweep = 0;
  longint      reads_checked = 0;
  bit          model_ready = 1'b0;

  function automatic void mismatch(string what);
    errors++;
    if (errors <= 10) begin
      $error("counter-queue depth %0d: %s", QUEUE_DEPTH, what);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_addr.delete();
      queue_inc.delete();
      read_valid = '{default: 1'b0};
      sweep_left = SWEEP_CYCLES;
      foreach (counters[address]) counters[address] = '0;
    end else begin
      bit sweeping;
      bit pop;

      // Read returned at the fixed latency
      if (rd_valid !== read_valid[1]) begin
        mismatch($sformatf("rd_valid %b, expected %b", rd_valid, read_valid[1]));
      end else if (read_valid[1]) begin
        reads_checked++;
        if (rd_data !== read_value[1]) begin
          mismatch($sformatf("counter %0d read %h, expected %h", read_addr[1], rd_data, read_value[1]));
        end
      end
      read_valid[1] = read_valid[0];
      read_value[1] = read_value[0];
      read_addr[1] = read_addr[0];
      read_valid[0] = rd_en;
      read_value[0] = counters[rd_addr];
      read_addr[0] = rd_addr;

      // Queue state against the DUT
      if (queue_room !== COUNT_BITS'(QUEUE_DEPTH - queue_addr.size())) begin
        mismatch($sformatf("queue_room %0d with %0d updates queued", queue_room, queue_addr.size()));
      end
      if (queue_busy !== (queue_addr.size() != 0)) begin
        mismatch($sformatf("queue_busy %b with %0d updates queued", queue_busy, queue_addr.size()));
      end
      if (model_ready) begin
        level_seen[queue_addr.size()] = 1'b1;
        if (queue_addr.size() > largest) largest = queue_addr.size();
      end

      // Sweep, issue and enqueue
      sweeping = sweep_left > 0;
      if (clear) begin
        queue_addr.delete();
        queue_inc.delete();
        foreach (counters[address]) counters[address] = '0;
        sweep_left = SWEEP_CYCLES;
        if (upd_valid) dropped_sweep++;
      end else begin
        pop = !rd_en && !sweeping && queue_addr.size() != 0;
        if (pop) begin
          logic [7:0] address;
          address = queue_addr.pop_front();
          counters[address] = counters[address] + queue_inc.pop_front();
        end
        if (upd_valid) begin
          if (sweeping) begin
            dropped_sweep++;
          end else if (queue_room == '0) begin
            dropped_full++;
          end else begin
            queue_addr.push_back(upd_addr);
            queue_inc.push_back(32'(upd_inc));
            updates_taken++;
          end
        end
        if (sweeping) sweep_left--;
      end
    end
  end

  // STIMULUS
  logic [7:0] hot [4];
  int         hot_count;

  function automatic logic [7:0] pick_address();
    if (hot_count == 0 || $urandom_range(9) == 0) return 8'($urandom);
    return hot[$urandom_range(hot_count - 1)];
  endfunction

  function automatic logic [INC_BITS-1:0] pick_inc();
    case ($urandom_range(7))
      0: return '0;
      1: return INC_BITS'(MAX_INC);
      2: return INC_BITS'(1);
      default: return INC_BITS'($urandom);
    endcase
  endfunction

  task automatic step(bit update, bit read);
    upd_valid <= update;
    upd_addr <= update ? pick_address() : 8'($urandom);
    upd_inc <= update ? pick_inc() : INC_BITS'($urandom);
    rd_en <= read;
    rd_addr <= read ? pick_address() : 8'($urandom);
    @(negedge clk);
    upd_valid <= 1'b0;
    rd_en <= 1'b0;
  endtask

  task automatic settle();
    while (queue_addr.size() != 0 || sweep_left > 0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic read_counter(logic [7:0] address);
    rd_en <= 1'b1;
    rd_addr <= address;
    @(negedge clk);
    rd_en <= 1'b0;
  endtask

  task automatic start_clear();
    clear <= 1'b1;
    @(negedge clk);
    clear <= 1'b0;
  endtask

  // A burst holds reads against updates for a run of cycles to fill the queue to its
  // target, then mixes both at random. Targets past the depth drop updates on a full queue.
  task automatic burst(int target);
    int length;
    hot_count = $urandom_range(4);
    foreach (hot[index]) hot[index] = 8'($urandom);
    for (int cycle = 0; cycle < target; cycle++) begin
      step(1'b1, 1'b1);
    end
    length = $urandom_range(3 * QUEUE_DEPTH + 8);
    for (int cycle = 0; cycle < length; cycle++) begin
      if ($urandom_range(63) == 0) begin
        start_clear();
      end else if (sweep_left > 0) begin
        step($urandom_range(1), 1'b0);
      end else begin
        step($urandom_range(9) < 7, $urandom_range(9) < 4);
      end
    end
    settle();
    for (int index = 0; index < hot_count; index++) begin
      read_counter(hot[index]);
    end
  endtask

  task automatic read_all();
    for (int address = 0; address < 256; address++) begin
      read_counter(8'(address));
    end
  endtask

  int bursts;

  initial begin
    done = 1'b0;
    errors = 0;
    largest = 0;
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 600;
    void'($urandom(SEED));
    @(posedge rst_n);
    @(negedge clk);
    settle();
    model_ready = 1'b1;
    read_all();

    // BURSTS
    for (int index = 0; index < bursts; index++) begin
      burst(index % (QUEUE_DEPTH + 3));
      if ($urandom_range(15) == 0) begin
        read_all();
      end
      if ($urandom_range(11) == 0) begin
        start_clear();
        settle();
        read_counter(8'($urandom));
      end
    end
    settle();
    read_all();

    // WRAP
    // Enough largest increments to one counter from zero to pass 2^32.
    start_clear();
    settle();
    for (longint count = 0; count < WRAP_UPDATES; count++) begin
      upd_valid <= 1'b1;
      upd_addr <= WRAP_ADDRESS;
      upd_inc <= INC_BITS'(MAX_INC);
      @(negedge clk);
    end
    upd_valid <= 1'b0;
    settle();
    read_counter(WRAP_ADDRESS);
    read_counter(WRAP_ADDRESS + 8'd1);
    if (counters[WRAP_ADDRESS] !== 32'(WRAP_UPDATES * MAX_INC)) begin
      mismatch($sformatf("model holds %h after the wrap", counters[WRAP_ADDRESS]));
    end
    repeat (4) @(negedge clk);

    // COVERAGE
    for (int level = 0; level <= QUEUE_DEPTH; level++) begin
      if (!level_seen[level]) mismatch($sformatf("queue count %0d never reached", level));
    end
    if (dropped_full == 0) mismatch("no update was dropped on a full queue");
    $display("counter-queue: depth %0d largest %0d, %0d updates queued, %0d dropped on a full queue, %0d in sweeps, %0d reads checked, %0d errors",
             QUEUE_DEPTH, largest, updates_taken, dropped_full, dropped_sweep, reads_checked, errors);
    done = 1'b1;
  end

endmodule

module counter_queue_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic done [2];
  int   errors [2];
  int   largest [2];

  always #3.75 clk = !clk;

  counter_queue_unit #(.QUEUE_DEPTH(4), .SEED(11)) u_transmit (
    .clk(clk), .rst_n(rst_n), .done(done[0]), .errors(errors[0]), .largest(largest[0])
  );

  counter_queue_unit #(.QUEUE_DEPTH(8), .SEED(23)) u_receive (
    .clk(clk), .rst_n(rst_n), .done(done[1]), .errors(errors[1]), .largest(largest[1])
  );

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait (done[0] && done[1]);
    if (errors[0] + errors[1] == 0) begin
      $display("counter-queue: PASS: largest queue count %0d of 4 and %0d of 8", largest[0], largest[1]);
      $finish;
    end else begin
      $display("counter-queue: FAIL: %0d mismatches, largest queue count %0d of 4 and %0d of 8",
               errors[0] + errors[1], largest[0], largest[1]);
      $fatal(1, "counter-queue: the counter array differs from the reference model");
    end
  end

  initial begin
    #50ms;
    $display("counter-queue: FAIL: time-out");
    $fatal(1, "counter-queue: time-out");
  end

endmodule
