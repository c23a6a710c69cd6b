// Output buffer that instantiates a kit cell outside the wrappers.
module tx_skid_buffer (
  input  logic clk,
  input  logic valid_in,
  output logic valid_out
);
  // sg13g2_buf_1 in a comment is not an instance
  sg13g2_dfrbpq_1 u_valid (.CLK(clk), .D(valid_in), .RESET_B(1'b1), .Q(valid_out));
endmodule
