module tga_port(clk, a, b, y, z, q);
  input clk;
  input a;
  input b;
  output y;
  output z;
  output q;
  wire n1;
  sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(n1));
  \$_AND_ g2 (.A(a), .B(n1), .Y(y));
  sg13g2_dfrbpq_1 \q_reg  (.CLK(clk), .D(n1), .RESET_B(b), .Q(q));
  assign z = a & b;
endmodule
