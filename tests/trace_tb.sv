// Runs the top-level testbench and writes the design's ports once a core cycle.
`timescale 1ns/1ps
module trace_tb;

  tga_tb bench ();

  // TRACE
  // Ports are written at each falling edge of clk, where no edge of pclk falls, from the
  // first core reset on. scan_out is left out, because only the IHP build has scan chains.
  string path = "trace.txt";
  int    file;
  bit    started = 1'b0;
  longint lines = 0;

  initial begin
    void'($value$plusargs("trace=%s", path));
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("trace: cannot open %s", path);
      $fatal(1);
    end
    $fdisplay(file, "# cycle tx0 tx1 tx2 tx3 rx0 rx1 rx2 rx3 apb_in apb_out");
  end

  always @(negedge bench.rst_n)
    started = 1'b1;

  always @(negedge bench.clk)
    if (started) begin
      $fdisplay(file, "%0d %h_%h_%b_%b_%b %h_%h_%b_%b_%b %h_%h_%b_%b_%b %h_%h_%b_%b_%b %h_%h_%b_%b_%b_%b %h_%h_%b_%b_%b_%b %h_%h_%b_%b_%b_%b %h_%h_%b_%b_%b_%b %b_%b_%b_%b_%b_%h_%h %h_%b_%b_%b",
        bench.cycle,
        bench.dut.tx0_tdata, bench.dut.tx0_tkeep, bench.dut.tx0_tlast, bench.dut.tx0_tvalid, bench.dut.tx0_tready,
        bench.dut.tx1_tdata, bench.dut.tx1_tkeep, bench.dut.tx1_tlast, bench.dut.tx1_tvalid, bench.dut.tx1_tready,
        bench.dut.tx2_tdata, bench.dut.tx2_tkeep, bench.dut.tx2_tlast, bench.dut.tx2_tvalid, bench.dut.tx2_tready,
        bench.dut.tx3_tdata, bench.dut.tx3_tkeep, bench.dut.tx3_tlast, bench.dut.tx3_tvalid, bench.dut.tx3_tready,
        bench.dut.rx0_tdata, bench.dut.rx0_tkeep, bench.dut.rx0_tlast, bench.dut.rx0_tuser, bench.dut.rx0_tvalid,
        bench.dut.rx0_tready,
        bench.dut.rx1_tdata, bench.dut.rx1_tkeep, bench.dut.rx1_tlast, bench.dut.rx1_tuser, bench.dut.rx1_tvalid,
        bench.dut.rx1_tready,
        bench.dut.rx2_tdata, bench.dut.rx2_tkeep, bench.dut.rx2_tlast, bench.dut.rx2_tuser, bench.dut.rx2_tvalid,
        bench.dut.rx2_tready,
        bench.dut.rx3_tdata, bench.dut.rx3_tkeep, bench.dut.rx3_tlast, bench.dut.rx3_tuser, bench.dut.rx3_tvalid,
        bench.dut.rx3_tready,
        bench.dut.rst_n, bench.dut.presetn, bench.dut.psel, bench.dut.penable, bench.dut.pwrite, bench.dut.paddr,
        bench.dut.pwdata,
        bench.dut.prdata, bench.dut.pready, bench.dut.pslverr, bench.dut.irq);
      lines++;
    end

  final begin
    $fdisplay(file, "# end after %0d cycles", lines);
    $fclose(file);
  end

endmodule
