// Both resets at their minimum length from an unknown start, then each alone.
`timescale 1ns/1ps
module reset_x_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #3.75 clk = ~clk;
  initial begin
    #0.625;
    forever #10 pclk = ~pclk;
  end

  // DESIGN
  logic        rst_n;
  logic        presetn;
  logic [31:0] tx_tdata  [4];
  logic [3:0]  tx_tkeep  [4];
  logic        tx_tlast  [4];
  logic        tx_tvalid [4];
  logic        rx_tready [4];
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [3:0]  scan_out;

  tga_top dut (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),
    .tx0_tdata(tx_tdata[0]), .tx0_tkeep(tx_tkeep[0]), .tx0_tlast(tx_tlast[0]), .tx0_tvalid(tx_tvalid[0]),
    .tx0_tready(1'b1), .rx0_tdata(32'h0), .rx0_tkeep(4'h0), .rx0_tlast(1'b0), .rx0_tuser(1'b0),
    .rx0_tvalid(1'b0), .rx0_tready(rx_tready[0]),
    .tx1_tdata(tx_tdata[1]), .tx1_tkeep(tx_tkeep[1]), .tx1_tlast(tx_tlast[1]), .tx1_tvalid(tx_tvalid[1]),
    .tx1_tready(1'b1), .rx1_tdata(32'h0), .rx1_tkeep(4'h0), .rx1_tlast(1'b0), .rx1_tuser(1'b0),
    .rx1_tvalid(1'b0), .rx1_tready(rx_tready[1]),
    .tx2_tdata(tx_tdata[2]), .tx2_tkeep(tx_tkeep[2]), .tx2_tlast(tx_tlast[2]), .tx2_tvalid(tx_tvalid[2]),
    .tx2_tready(1'b1), .rx2_tdata(32'h0), .rx2_tkeep(4'h0), .rx2_tlast(1'b0), .rx2_tuser(1'b0),
    .rx2_tvalid(1'b0), .rx2_tready(rx_tready[2]),
    .tx3_tdata(tx_tdata[3]), .tx3_tkeep(tx_tkeep[3]), .tx3_tlast(tx_tlast[3]), .tx3_tvalid(tx_tvalid[3]),
    .tx3_tready(1'b1), .rx3_tdata(32'h0), .rx3_tkeep(4'h0), .rx3_tlast(1'b0), .rx3_tuser(1'b0),
    .rx3_tvalid(1'b0), .rx3_tready(rx_tready[3]),
    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(16'h0), .pwdata(32'h0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'h0), .scan_out(scan_out)
  );

  // CHECKS
  // Control outputs are judged once a reset has been held for its minimum length, and
  // from then on in every half cycle of either clock.
  localparam realtime MINIMUM_RESET = 80.0;
  int  errors = 0;
  int  samples = 0;
  bit  judging = 1'b0;
  bit  core_held = 1'b0;

  function automatic bit unknown(logic value);
    return $isunknown(value);
  endfunction

  task automatic report(string text);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns: %s", $realtime, text);
  endtask

  task automatic judge();
    samples++;
    for (int port = 0; port < 4; port++) begin
      if (unknown(tx_tvalid[port]))
        report($sformatf("tx%0d_tvalid is %b", port, tx_tvalid[port]));
      if (unknown(tx_tlast[port]))
        report($sformatf("tx%0d_tlast is %b", port, tx_tlast[port]));
      if (unknown(rx_tready[port]))
        report($sformatf("rx%0d_tready is %b", port, rx_tready[port]));
      if (tx_tvalid[port] !== 1'b0)
        report($sformatf("tx%0d_tvalid is %b with no trial started", port, tx_tvalid[port]));
      if (core_held && rx_tready[port] !== 1'b0)
        report($sformatf("rx%0d_tready is %b in core reset", port, rx_tready[port]));
    end
    if (unknown(pready))
      report($sformatf("pready is %b", pready));
    if (unknown(pslverr))
      report($sformatf("pslverr is %b", pslverr));
    if (irq !== 1'b0)
      report($sformatf("irq is %b with no interrupt enabled", irq));
  endtask

  always @(clk or pclk)
    if (judging)
      #0.1 judge();

  // RESETS
  task automatic hold_resets(bit core, bit apb);
    rst_n = core ? 1'b0 : 1'b1;
    presetn = apb ? 1'b0 : 1'b1;
    core_held = core;
    #(MINIMUM_RESET);
    judging = 1'b1;
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    core_held = 1'b0;
  endtask

  int unsigned start_ns = 100;

  initial begin
    rst_n = 1'bx;
    presetn = 1'bx;
    void'($value$plusargs("start_ns=%d", start_ns));
    #(start_ns);
    $display("both resets for %0.1f ns", MINIMUM_RESET);
    hold_resets(1'b1, 1'b1);
    repeat (400) @(posedge clk);
    $display("core reset alone");
    hold_resets(1'b1, 1'b0);
    repeat (400) @(posedge clk);
    $display("APB reset alone");
    hold_resets(1'b0, 1'b1);
    repeat (100) @(posedge clk);
    $display("reset-x: %0d samples, %0d errors", samples, errors);
    if (samples == 0 || errors != 0)
      $display("reset-x: FAIL");
    else
      $display("reset-x: PASS");
    $finish;
  end

endmodule
