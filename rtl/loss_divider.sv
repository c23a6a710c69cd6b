// Serial divider for the loss fraction of a trial log record.
module loss_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] loss,               // held from start to done
  input  logic [31:0] sent,               // held from start to done
  output logic        done,
  output logic [17:0] fraction
);

  logic [31:0] remainder;
  logic [17:0] quotient;
  logic [4:0]  count;
  logic        sent_zero;
  logic [32:0] shifted;
  logic [32:0] difference;
  logic        step_clk;

  // The remainder never exceeds the divisor, so loss equal to sent yields
  // all ones, which is the clamp at 2^18 - 1.
  assign shifted = {remainder, 1'b0};
  assign difference = shifted - {1'b0, sent};

  tga_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || (count != 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 32'b0;
      quotient <= 18'b0;
      count <= 5'd0;
      sent_zero <= 1'b0;
    end else if (start) begin
      remainder <= loss;
      quotient <= 18'b0;
      count <= 5'd18;
      sent_zero <= (sent == 32'b0);
    end else begin
      if (!difference[32]) begin
        remainder <= difference[31:0];
      end else begin
        remainder <= shifted[31:0];
      end
      quotient <= {quotient[16:0], !difference[32]};
      count <= count - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= !start && (count == 5'd1);
    end
  end

  assign fraction = sent_zero ? 18'b0 : quotient;

endmodule
