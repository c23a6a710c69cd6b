// Runs the top-level testbench on a netlist with delays and writes the same trace as trace_tb.
`timescale 1ns/1ps
module trace_sdf_tb;

  tga_tb bench ();

  // CHIP CLOCKS
  // The bench drives and samples the ports at its own edges, and the port constraints
  // count from the mean clock arrival inside the chip. Each clock therefore reaches the
  // chip that much ahead of the bench's, made here with the same edges as tga_tb makes
  // them: clk rises first at half its period, pclk a start and a half period after zero,
  // and both toggle every half period. The bench sets its pclk at time zero, so it is
  // read a step later.
  real period_ns = 7.5;
  real clk_lead_ns = 0.0;
  real pclk_lead_ns = 0.0;
  real pclk_rise_ns;
  logic chip_clk = 1'b0;
  logic chip_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("clk_lead_ns=%f", clk_lead_ns));
    void'($value$plusargs("pclk_lead_ns=%f", pclk_lead_ns));
    #0;
    pclk_rise_ns = bench.pclk_start_ns + bench.pclk_half_ns;
    if (clk_lead_ns < 0.0 || clk_lead_ns > period_ns / 2.0 || pclk_lead_ns < 0.0 || pclk_lead_ns > pclk_rise_ns) begin
      $display("trace: clock leads of %0.3f and %0.3f ns come before the first edges", clk_lead_ns, pclk_lead_ns);
      $fatal(1);
    end
    fork
      begin
        #(period_ns / 2.0 - clk_lead_ns);
        forever begin
          chip_clk = ~chip_clk;
          #(period_ns / 2.0);
        end
      end
      begin
        #(pclk_rise_ns - pclk_lead_ns);
        forever begin
          chip_pclk = ~chip_pclk;
          #(bench.pclk_half_ns);
        end
      end
    join_none
  end

  // TRACE
  // A line holds what trace_tb writes at a falling clk edge. The bench's own signals are
  // taken at that edge. The chip's outputs are taken where the bench samples them, just
  // before the next rising edge of their clock (clk for the streams, pclk for APB and
  // irq), which is the value that the zero-delay run shows at the falling edge.
  typedef struct {
    longint          cycle;
    logic [3:0]      tx_tready;
    logic [3:0][38:0] rx_in;
    logic [52:0]     apb_in;
    logic [3:0][37:0] tx_out;
    logic [3:0]      rx_tready;
    logic [34:0]     apb_out;
    bit              clk_taken;
    bit              pclk_taken;
  } line_t;

  line_t  pending[$];
  string  path = "trace.txt";
  int     file;
  bit     started = 1'b0;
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

  // SETTLING
  // The power-on reset falls 2.75 ns before the first clk edge, and the flops that it
  // clears start paths that no timer checks, which reach other flops at the first edges.
  // The check leaves out the trace lines and timing checks of these first cycles.
  int settle_cycles = 2;

  initial
    void'($value$plusargs("settle_cycles=%d", settle_cycles));

  always @(negedge bench.clk)
    if (started && bench.cycle == settle_cycles)
      $display("trace: settled at %0d ps", $rtoi($realtime * 1000.0));

  function automatic logic [37:0] tx_outputs(int port);
    case (port)
      0: return {bench.dut.tx0_tdata, bench.dut.tx0_tkeep, bench.dut.tx0_tlast, bench.dut.tx0_tvalid};
      1: return {bench.dut.tx1_tdata, bench.dut.tx1_tkeep, bench.dut.tx1_tlast, bench.dut.tx1_tvalid};
      2: return {bench.dut.tx2_tdata, bench.dut.tx2_tkeep, bench.dut.tx2_tlast, bench.dut.tx2_tvalid};
      default: return {bench.dut.tx3_tdata, bench.dut.tx3_tkeep, bench.dut.tx3_tlast, bench.dut.tx3_tvalid};
    endcase
  endfunction

  function automatic void take_clk_side(ref line_t line);
    for (int port = 0; port < 4; port++)
      line.tx_out[port] = tx_outputs(port);
    line.rx_tready = {bench.dut.rx3_tready, bench.dut.rx2_tready, bench.dut.rx1_tready, bench.dut.rx0_tready};
    line.clk_taken = 1'b1;
  endfunction

  function automatic void take_pclk_side(ref line_t line);
    line.apb_out = {bench.dut.prdata, bench.dut.pready, bench.dut.pslverr, bench.dut.irq};
    line.pclk_taken = 1'b1;
  endfunction

  function automatic string stream_text(logic [37:0] outputs, logic ready);
    return $sformatf("%h_%h_%b_%b_%b", outputs[37:6], outputs[5:2], outputs[1], outputs[0], ready);
  endfunction

  function automatic string receive_text(logic [38:0] inputs, logic ready);
    return $sformatf("%h_%h_%b_%b_%b_%b", inputs[38:7], inputs[6:3], inputs[2], inputs[1], inputs[0], ready);
  endfunction

  function automatic void write_ready();
    while (pending.size() > 0 && pending[0].clk_taken && pending[0].pclk_taken) begin
      line_t line = pending.pop_front();
      $fdisplay(file, "%0d %s %s %s %s %s %s %s %s %b_%b_%b_%b_%b_%h_%h %h_%b_%b_%b",
        line.cycle,
        stream_text(line.tx_out[0], line.tx_tready[0]), stream_text(line.tx_out[1], line.tx_tready[1]),
        stream_text(line.tx_out[2], line.tx_tready[2]), stream_text(line.tx_out[3], line.tx_tready[3]),
        receive_text(line.rx_in[0], line.rx_tready[0]), receive_text(line.rx_in[1], line.rx_tready[1]),
        receive_text(line.rx_in[2], line.rx_tready[2]), receive_text(line.rx_in[3], line.rx_tready[3]),
        line.apb_in[52], line.apb_in[51], line.apb_in[50], line.apb_in[49], line.apb_in[48], line.apb_in[47:32],
        line.apb_in[31:0],
        line.apb_out[34:3], line.apb_out[2], line.apb_out[1], line.apb_out[0]);
      lines++;
    end
  endfunction

  always @(negedge bench.clk)
    if (started) begin
      line_t line;
      line.cycle = bench.cycle;
      line.tx_tready = {bench.dut.tx3_tready, bench.dut.tx2_tready, bench.dut.tx1_tready, bench.dut.tx0_tready};
      line.rx_in[0] = {bench.dut.rx0_tdata, bench.dut.rx0_tkeep, bench.dut.rx0_tlast, bench.dut.rx0_tuser, bench.dut.rx0_tvalid};
      line.rx_in[1] = {bench.dut.rx1_tdata, bench.dut.rx1_tkeep, bench.dut.rx1_tlast, bench.dut.rx1_tuser, bench.dut.rx1_tvalid};
      line.rx_in[2] = {bench.dut.rx2_tdata, bench.dut.rx2_tkeep, bench.dut.rx2_tlast, bench.dut.rx2_tuser, bench.dut.rx2_tvalid};
      line.rx_in[3] = {bench.dut.rx3_tdata, bench.dut.rx3_tkeep, bench.dut.rx3_tlast, bench.dut.rx3_tuser, bench.dut.rx3_tvalid};
      line.apb_in = {bench.dut.rst_n, bench.dut.presetn, bench.dut.psel, bench.dut.penable, bench.dut.pwrite,
                     bench.dut.paddr, bench.dut.pwdata};
      line.clk_taken = 1'b0;
      line.pclk_taken = 1'b0;
      pending.push_back(line);
    end

  always @(posedge bench.clk) begin
    foreach (pending[index])
      if (!pending[index].clk_taken)
        take_clk_side(pending[index]);
    write_ready();
  end

  always @(posedge bench.pclk) begin
    foreach (pending[index])
      if (!pending[index].pclk_taken)
        take_pclk_side(pending[index]);
    write_ready();
  end

  // Lines still open when the bench finishes take the outputs as they stand.
  final begin
    foreach (pending[index]) begin
      if (!pending[index].clk_taken)
        take_clk_side(pending[index]);
      if (!pending[index].pclk_taken)
        take_pclk_side(pending[index]);
    end
    write_ready();
    $fdisplay(file, "# end after %0d cycles", lines);
    $fclose(file);
  end

endmodule
