// Shifts a random pattern through the four scan chains of a netlist and checks that each
// chain returns it after exactly its traced length.
`timescale 1ns/1ps
module scan_shift_tb;

  // SHIFT CLOCK
  // Both clocks run in phase at 25 MHz, as the tester drives them.
  logic clk = 1'b0;
  always #20 clk = ~clk;

  // DESIGN
  logic       rst_n = 1'b1;
  logic [3:0] scan_in = 4'b0000;
  logic [3:0] scan_out;

`ifdef TOP_LEVEL
  tga_top dut (
    .clk(clk), .pclk(clk), .rst_n(rst_n), .presetn(rst_n),
    .tx0_tready(1'b0), .rx0_tdata(32'h0), .rx0_tkeep(4'h0), .rx0_tlast(1'b0), .rx0_tuser(1'b0), .rx0_tvalid(1'b0),
    .tx1_tready(1'b0), .rx1_tdata(32'h0), .rx1_tkeep(4'h0), .rx1_tlast(1'b0), .rx1_tuser(1'b0), .rx1_tvalid(1'b0),
    .tx2_tready(1'b0), .rx2_tdata(32'h0), .rx2_tkeep(4'h0), .rx2_tlast(1'b0), .rx2_tuser(1'b0), .rx2_tvalid(1'b0),
    .tx3_tready(1'b0), .rx3_tdata(32'h0), .rx3_tkeep(4'h0), .rx3_tlast(1'b0), .rx3_tuser(1'b0), .rx3_tvalid(1'b0),
    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(16'h0), .pwdata(32'h0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  tga_port dut (
    .clk(clk), .rst_n(rst_n),
    .tx_tready(1'b0), .rx_tdata(32'h0), .rx_tkeep(4'h0), .rx_tlast(1'b0), .rx_tuser(1'b0), .rx_tvalid(1'b0),
    .trial_run(1'b0), .trial_frame_bytes(11'h0),
    .cal_wr_en(1'b0), .cal_wr_addr(8'h0), .cal_wr_data(16'h0),
    .tpl_wr_en(1'b0), .tpl_wr_addr('0), .tpl_wr_data(32'h0),
    .cnt_rd_en(1'b0), .cnt_rd_clear(1'b0), .cnt_rd_addr(8'h0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // PATTERN
  // At each falling edge the outputs are sampled and the next inputs driven, so bit t of
  // a chain of length L is seen at its output L cycles after it was driven.
  localparam int EXTRA = 256;
  int  length [4];
  bit  invert [4];
  bit  pattern [4][$];
  int  errors = 0;
  int  compared = 0;
  int  seed = 1;

  initial begin
    int cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < 4; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        $display("scan-shift: FAIL: no traced length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      invert[chain] = value[0];
    end
    cycles = 0;
    for (int chain = 0; chain < 4; chain++)
      cycles = length[chain] > cycles ? length[chain] : cycles;
    cycles += EXTRA;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 4; chain++) begin
        int from;
        bit value;
        from = cycle - length[chain];
        if (from >= 0 && from < EXTRA) begin
          compared++;
          if (scan_out[chain] !== (pattern[chain][from] ^ invert[chain])) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)", chain, cycle, scan_out[chain],
                       pattern[chain][from] ^ invert[chain], from);
          end
        end
        value = 1'($urandom_range(1));
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
    end
    for (int chain = 0; chain < 4; chain++)
      $display("scan-shift: chain %0d: %0d flops, %0d bits compared", chain, length[chain], EXTRA);
    if (compared != 4 * EXTRA || errors != 0)
      $display("scan-shift: FAIL: %0d of %0d bits wrong or unknown", errors, compared);
    else
      $display("scan-shift: PASS");
    $finish;
  end

endmodule
