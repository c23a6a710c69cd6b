// Plants a fault on the state that one RTL assertion judges, after the first reset.
`timescale 1ns/1ps
module assert_guard_tb;

  tga_tb bench ();

  string fault = "";

  // PLANTING
  // Each fault holds the judged signals for two clock edges from a falling edge, well
  // after the first reset of the partition has ended, and is then released.
  task automatic plant(string name);
    case (name)
      "update_kept": begin
        force bench.dut.u_port0.u_rx_checker.upd_valid = 1'b1;
        force bench.dut.u_port0.u_rx_checker.queue_room = 4'd0;
      end
      "due_kept": begin
        force bench.dut.u_port0.u_rx_checker.total_valid = 1'b1;
        force bench.dut.u_port0.u_rx_checker.due = 3'b011;
      end
      "runt_kept": begin
        force bench.dut.u_port0.u_rx_checker.runt_end = 1'b1;
        force bench.dut.u_port0.u_rx_checker.runt_issue = 1'b0;
        force bench.dut.u_port0.u_rx_checker.runt_count = 2'd3;
      end
      "rate_latency_bound": begin
        force bench.dut.u_trial_ctrl.g_slice[0].u_slice.latency_running = 1'b1;
        force bench.dut.u_trial_ctrl.g_slice[0].u_slice.latency_count = 4'd10;
      end
      "held_while_stalled": begin
        force bench.dut.u_port0.u_frame_gen.u_skid.out_ready = 1'b0;
        force bench.dut.u_port0.u_frame_gen.u_skid.out_valid = 1'b1;
        force bench.dut.u_port0.u_frame_gen.u_skid.out_data = '0;
        @(negedge bench.clk);
        force bench.dut.u_port0.u_frame_gen.u_skid.out_data = '1;
      end
      default: begin
        $display("assert-guard: FAIL: no fault named '%s'", name);
        $finish;
      end
    endcase
    repeat (2) @(posedge bench.clk);
    #0.1;
    release bench.dut.u_port0.u_rx_checker.upd_valid;
    release bench.dut.u_port0.u_rx_checker.queue_room;
    release bench.dut.u_port0.u_rx_checker.total_valid;
    release bench.dut.u_port0.u_rx_checker.due;
    release bench.dut.u_port0.u_rx_checker.runt_end;
    release bench.dut.u_port0.u_rx_checker.runt_issue;
    release bench.dut.u_port0.u_rx_checker.runt_count;
    release bench.dut.u_trial_ctrl.g_slice[0].u_slice.latency_running;
    release bench.dut.u_trial_ctrl.g_slice[0].u_slice.latency_count;
    release bench.dut.u_port0.u_frame_gen.u_skid.out_ready;
    release bench.dut.u_port0.u_frame_gen.u_skid.out_valid;
    release bench.dut.u_port0.u_frame_gen.u_skid.out_data;
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));

    wait (bench.dut.u_port0.u_rx_checker.rst_n === 1'b0);
    wait (bench.dut.u_port0.u_rx_checker.rst_n === 1'b1);
    repeat (200) @(posedge bench.clk);
    @(negedge bench.clk);
    $display("assert-guard: %s planted at %0.3f ns", fault, $realtime);
    plant(fault);
    repeat (20) @(posedge bench.clk);
    $display("assert-guard: %s released at %0.3f ns", fault, $realtime);
    $finish;
  end

endmodule
