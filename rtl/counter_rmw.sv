// Read-modify-write counter array with an update queue, forwarding and a zero sweep.
module counter_rmw
  import tga_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // UPDATES
  input  logic                upd_valid,
  input  logic [7:0]          upd_addr,
  input  logic [INC_BITS-1:0] upd_inc,

  // READ
  input  logic                rd_en,
  input  logic [7:0]          rd_addr,
  output logic                rd_valid,
  output logic [31:0]         rd_data,

  // SWEEP
  input  logic                clear,
  output logic                sweep_busy,
  output logic                queue_busy,
  output logic [$clog2(QUEUE_DEPTH + 1)-1:0] queue_room
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [7:0]          queue_addr [QUEUE_DEPTH];
  logic [INC_BITS-1:0] queue_inc [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_count;
  logic                queue_push;
  logic                queue_pop;

  logic                sweep_done;          // low while the sweep runs
  logic                sweep_active;
  logic [7:0]          sweep_addr;

  logic                issue_valid;
  logic                issue_read;
  logic [7:0]          issue_addr;
  logic                collide;
  logic                ram_rd_en;
  logic [31:0]         ram_rd_data;

  logic                s1_valid;
  logic                s1_read;
  logic [7:0]          s1_addr;
  logic [INC_BITS-1:0] s1_inc;
  logic                s1_fwd_s2;
  logic                s1_fwd_w1;
  logic                s1_fwd_w2;
  logic [31:0]         fwd_value;
  logic [31:0]         base;

  logic                s2_valid;
  logic [7:0]          s2_addr;
  logic [INC_BITS-1:0] s2_inc;
  logic [31:0]         s2_base;
  logic [31:0]         s2_sum;

  logic                w1_valid;
  logic [7:0]          w1_addr;
  logic [31:0]         w1_data;
  logic [31:0]         w2_data;

  // UPDATE QUEUE
  // Updates are dropped during a sweep and when the queue is full.
  assign queue_push = upd_valid && !sweep_active && !clear && (queue_count != COUNT_BITS'(QUEUE_DEPTH));
  assign queue_pop = issue_valid && !issue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else if (queue_push && !queue_pop) begin
      queue_count <= queue_count + 1'b1;
    end else if (queue_pop && !queue_push) begin
      queue_count <= queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop) begin
        if (queue_push && (COUNT_BITS'(i + 1) == queue_count)) begin
          queue_addr[i] <= upd_addr;
          queue_inc[i] <= upd_inc;
        end else if (i + 1 < QUEUE_DEPTH) begin
          queue_addr[i] <= queue_addr[i + 1];
          queue_inc[i] <= queue_inc[i + 1];
        end
      end else if (queue_push && (COUNT_BITS'(i) == queue_count)) begin
        queue_addr[i] <= upd_addr;
        queue_inc[i] <= upd_inc;
      end
    end
  end

  // ISSUE
  // A read from the top goes ahead of the queue so that its latency is fixed.
  assign issue_read = rd_en;
  assign issue_valid = rd_en || ((queue_count != '0) && !sweep_active && !clear);
  assign issue_addr = rd_en ? rd_addr : queue_addr[0];

  // The write landing at this edge would collide with the read, so the read
  // is not made and the written value is forwarded instead.
  assign collide = w1_valid && (w1_addr == issue_addr);
  assign ram_rd_en = issue_valid && !collide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
      s1_fwd_s2 <= 1'b0;
      s1_fwd_w1 <= 1'b0;
      s1_fwd_w2 <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s1_read <= issue_read;
      s1_fwd_s2 <= s1_valid && !s1_read && (s1_addr == issue_addr);
      s1_fwd_w1 <= s2_valid && (s2_addr == issue_addr);
      s1_fwd_w2 <= collide;
    end
  end

  always_ff @(posedge clk) begin
    s1_addr <= issue_addr;
    s1_inc <= queue_inc[0];
  end

  // MEMORY
  tga_ram_2p_256x32 u_ram (
    .clk(clk),
    .rd_en(ram_rd_en),
    .rd_addr(issue_addr),
    .rd_data(ram_rd_data),
    .wr_en(w1_valid),
    .wr_addr(w1_addr),
    .wr_data(w1_data)
  );

  // FORWARDING AT THE MACRO PINS
  // Every select is a register, so the late memory output passes one mux.
  assign fwd_value = s1_fwd_s2 ? s2_sum : (s1_fwd_w1 ? w1_data : w2_data);
  assign base = (s1_fwd_s2 || s1_fwd_w1 || s1_fwd_w2) ? fwd_value : ram_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      s2_valid <= s1_valid && !s1_read && !sweep_active && !clear;
      rd_valid <= s1_valid && s1_read;
      if (s1_valid && s1_read) begin
        rd_data <= base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && !s1_read) begin
      s2_base <= base;
      s2_addr <= s1_addr;
      s2_inc <= s1_inc;
    end
  end

  // ADD
  assign s2_sum = s2_base + 32'(s2_inc);

  // WRITE AND SWEEP
  assign sweep_active = !sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_addr <= '0;
      w1_valid <= 1'b0;
    end else begin
      if (clear) begin
        sweep_done <= 1'b0;
        sweep_addr <= '0;
        w1_valid <= 1'b0;
      end else if (sweep_active) begin
        sweep_addr <= sweep_addr + 1'b1;
        sweep_done <= (sweep_addr == 8'hFF);
        w1_valid <= 1'b1;
      end else begin
        w1_valid <= s2_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    w2_data <= w1_data;
    if (sweep_active) begin
      w1_addr <= sweep_addr;
      w1_data <= '0;
    end else begin
      w1_addr <= s2_addr;
      w1_data <= s2_sum;
    end
  end

  assign queue_busy = (queue_count != '0);
  assign queue_room = COUNT_BITS'(QUEUE_DEPTH) - queue_count;
  assign sweep_busy = clear || (sweep_active && (sweep_addr != 8'hFF));

endmodule
