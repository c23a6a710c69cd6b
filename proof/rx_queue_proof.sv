// Receive checker and its counter queue together, with every input free, for the queue proof.
module rx_queue_proof
  import tga_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     trial_start,
  input  logic [1:0]               port_number,
  input  logic [STREAMS-1:0][30:0] seed,
  input  logic [31:0]              rx_tdata,
  input  logic [3:0]               rx_tkeep,
  input  logic                     rx_tlast,
  input  logic                     rx_tuser,
  input  logic                     rx_tvalid,
  input  logic                     rd_en,
  input  logic [7:0]               rd_addr,
  input  logic                     clear,
  input  logic                     watch           // picks the update to follow through the queue
);

  localparam int QUEUE_DEPTH = 8;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                  rx_tready;
  logic                  upd_valid;
  logic [7:0]            upd_addr;
  logic [INC_BITS-1:0]   upd_inc;
  logic [3:0]            queue_room;
  logic                  rd_valid;
  logic [31:0]           rd_data;
  logic                  sweep_busy;
  logic                  queue_busy;

  // DESIGN
  rx_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .trial_start(trial_start),
    .port_number(port_number),
    .seed(seed),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .upd_valid(upd_valid),
    .upd_addr(upd_addr),
    .upd_inc(upd_inc),
    .queue_room(queue_room)
  );

  counter_rmw #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_counters (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_addr(upd_addr),
    .upd_inc(upd_inc),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .clear(clear),
    .sweep_busy(sweep_busy),
    .queue_busy(queue_busy),
    .queue_room(queue_room)
  );

  // START IN RESET
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // FRAME ENDS
  // The result registers take a frame two cycles after its end, so the next
  // frame that passes through them must end at least three cycles later.
  logic [1:0] recent_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_end <= '0;
    end else begin
      recent_end <= {recent_end[0], u_checker.frame_end};
    end
  end

  // FOLLOWED UPDATE
  // One update, chosen by watch as it enters the queue, must leave it as the
  // queue head with its own address and increment. A clear or a reset empties
  // the queue by design and ends the watch.
  logic                  pushed;
  logic                  popped;
  logic                  watching;
  logic [COUNT_BITS-1:0] place;
  logic [7:0]            watched_addr;
  logic [INC_BITS-1:0]   watched_inc;

  assign pushed = u_counters.queue_push;
  assign popped = u_counters.queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watching <= 1'b0;
    end else if (clear) begin
      watching <= 1'b0;
    end else if (watching) begin
      if (popped) begin
        watching <= (place != '0);
      end
    end else if (watch && pushed) begin
      watching <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (watching && popped) begin
      place <= place - 1'b1;
    end else if (!watching && watch && pushed) begin
      place <= u_counters.queue_count - COUNT_BITS'(popped);
      watched_addr <= upd_addr;
      watched_inc <= upd_inc;
    end
  end

  // PROPERTIES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      update_taken : assert (!(upd_valid && !u_counters.sweep_active && !clear) || pushed);
      queue_bounded : assert (u_counters.queue_count <= COUNT_BITS'(QUEUE_DEPTH));
      sweep_empty : assert (!u_counters.sweep_active || (u_counters.queue_count == '0));
      result_kept : assert (!(u_checker.frame_end && (recent_end != '0)));
      if (watching) begin
        watch_held : assert ((place < u_counters.queue_count)
                             && (u_counters.queue_addr[place] == watched_addr)
                             && (u_counters.queue_inc[place] == watched_inc));
        if (popped && (place == '0)) begin
          watch_issued : assert ((u_counters.issue_addr == watched_addr) && (u_counters.queue_inc[0] == watched_inc));
        end
      end
    end
  end

endmodule
