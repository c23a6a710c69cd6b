// Largest fill of every counter array's update queue under the locked testbench.
module queue_depth_monitor #(
  parameter int QUEUE_DEPTH = 8
) (
  input logic                               clk,
  input logic                               rst_n,
  input logic                               upd_valid,
  input logic                               clear,
  input logic                               sweep_active,
  input logic [$clog2(QUEUE_DEPTH + 1)-1:0] queue_count
);

  int largest = 0;
  longint full_cycles = 0;
  longint lost_updates = 0;                 // dropped on a full queue outside a sweep

  always @(posedge clk) begin
    if (rst_n === 1'b1 && !$isunknown(queue_count)) begin
      if (int'(queue_count) > largest) begin
        largest = int'(queue_count);
      end
      if (int'(queue_count) == QUEUE_DEPTH) begin
        full_cycles++;
        if (upd_valid === 1'b1 && sweep_active === 1'b0 && clear === 1'b0) begin
          lost_updates++;
        end
      end
    end
  end

  final begin
    $display("queue-depth: %m depth %0d largest %0d full cycles %0d lost updates %0d",
             QUEUE_DEPTH, largest, full_cycles, lost_updates);
  end

endmodule

bind counter_rmw queue_depth_monitor #(
  .QUEUE_DEPTH(QUEUE_DEPTH)
) queue_depth_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .upd_valid(upd_valid),
  .clear(clear),
  .sweep_active(sweep_active),
  .queue_count(queue_count)
);
