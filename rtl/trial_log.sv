// Trial log that appends one record per verdict and serves reads of it.
module trial_log (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RECORDS
  input  logic             record_valid,
  input  logic [31:0]      record,
  output logic             record_taken,
  output logic [15:0]      log_count,

  // APB READ
  input  logic             read_req,
  input  logic [7:0]       read_index,
  output logic             read_done,
  output logic [31:0]      read_data
);

  logic        write_now;
  logic        read_now;
  logic        read_busy;
  logic        read_issued;

  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;
  logic        read_clk;

  // The verdict unit holds the record until the cycle after it is taken, so
  // the log writes it without a register of its own.
  tga_ram_1p_256x32 u_log (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (record),
    .rdata (ram_rdata)
  );

  // ORDER
  // Records come from the one verdict unit, so they arrive in verdict order.
  // A write goes ahead of a read.
  assign write_now = record_valid && !record_taken;
  assign read_now = read_req && !read_busy && !read_done && !write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_taken <= 1'b0;
      log_count <= 16'b0;
      read_busy <= 1'b0;
      read_issued <= 1'b0;
      read_done <= 1'b0;
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      record_taken <= 1'b0;
      read_done <= 1'b0;
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      read_issued <= ram_en && !ram_we;

      if (write_now) begin
        record_taken <= 1'b1;
        ram_en <= 1'b1;
        ram_we <= 1'b1;
        ram_addr <= log_count[7:0];
        log_count <= log_count + 16'd1;
      end

      if (read_now) begin
        read_busy <= 1'b1;
        ram_en <= 1'b1;
        ram_addr <= read_index;
      end

      if (read_issued) begin
        read_busy <= 1'b0;
        read_done <= 1'b1;
      end
    end
  end

  // READ DATA
  // registered at the macro pins
  tga_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'b0;
    end else begin
      read_data <= ram_rdata;
    end
  end

endmodule
