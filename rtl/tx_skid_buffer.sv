// Two-entry skid buffer whose output register drives the transmit stream.
module tx_skid_buffer #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             busy
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;

  // out_ready comes straight from the pin, so it only steers the output register.
  assign out_free = out_ready || !out_valid;
  assign in_ready = !spare_valid;
  assign busy = out_valid || spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        if (spare_valid) begin
          out_valid <= 1'b1;
          out_data <= spare_data;
          spare_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
          if (in_valid) begin
            out_data <= in_data;
          end
        end
      end else if (in_valid && !spare_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !spare_valid) begin
      spare_data <= in_data;
    end
  end

  // CHECKS
  // Off until the first reset, which sets the output register.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  held_while_stalled : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    out_valid && !out_ready |=> out_valid && (out_data == $past(out_data)));
`endif

endmodule
