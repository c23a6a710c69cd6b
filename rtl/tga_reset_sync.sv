// Reset synchronizer with asynchronous assertion and synchronous release.
module tga_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan controls every flop reset straight from the pin.
  assign rst_n_sync = test_mode ? rst_n : held;

endmodule
