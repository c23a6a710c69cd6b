// Value-change dump of one level of the design under the locked testbench.
`ifndef DUMP_SCOPE
`define DUMP_SCOPE tga_tb.dut
`endif

module activity_dump;
  string file_name;

  initial begin
    if (!$value$plusargs("dump_file=%s", file_name)) begin
      file_name = "workload.vcd";
    end
    $dumpfile(file_name);
    $dumpvars(0, `DUMP_SCOPE);
  end
endmodule

bind tga_tb activity_dump activity_dump();
