// Calendar wheel that turns active slots into frame launches.
module shaper
  import tga_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   trial_run,
  input  logic [15:0]            slot_time,

  // CALENDAR WRITE
  input  logic                   cal_wr_en,
  input  logic [7:0]             cal_wr_addr,
  input  logic [15:0]            cal_wr_data,

  // LAUNCHES
  output logic                   launch_valid,
  output logic [STREAM_BITS-1:0] launch_stream,
  input  logic                   launch_pop,
  input  logic                   launch_held     // a launch picked up, its frame not yet started
);

  localparam int DEPTH = 4;

  logic                   fetch;
  logic [7:0]             fetch_slot;
  logic                   ram_en;
  logic [7:0]             ram_addr;
  logic [15:0]            ram_rdata;
  logic                   read_pending;
  logic                   entry_valid;
  logic                   entry_active;
  logic [STREAM_BITS-1:0] entry_stream;

  logic                   slot_active [DEPTH];
  logic [STREAM_BITS-1:0] slot_stream [DEPTH];
  logic [2:0]             slot_count;
  logic                   slot_push;
  logic                   slot_pop;
  logic [2:0]             credits;

  logic                   started;
  logic [15:0]            time_left;
  logic                   advance;
  logic                   slot_end;
  logic                   launch;

  logic [STREAM_BITS-1:0] launch_fifo [DEPTH];
  logic [2:0]             launch_count;
  logic [2:0]             waiting;

  // CALENDAR READ
  // Slots are fetched ahead into a four-entry queue. A calendar write takes
  // the memory and the fetch repeats in the next cycle.
  assign credits = slot_count + {2'b00, read_pending} + {2'b00, entry_valid};
  assign fetch = trial_run && !cal_wr_en && (credits < 3'(DEPTH));
  assign ram_en = cal_wr_en || fetch;
  assign ram_addr = cal_wr_en ? cal_wr_addr : fetch_slot;

  tga_ram_1p_256x16 u_calendar (
    .clk(clk),
    .en(ram_en),
    .we(cal_wr_en),
    .addr(ram_addr),
    .wdata(cal_wr_data),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= '0;
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
    end else if (!trial_run) begin
      fetch_slot <= '0;
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_slot <= fetch_slot + 1'b1;
      end
      read_pending <= fetch;
      entry_valid <= read_pending;
    end
  end

  // Entry registered at the macro pins.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      entry_active <= ram_rdata[CAL_ACTIVE_BIT];
      entry_stream <= ram_rdata[STREAM_BITS-1:0];
    end
  end

  // SLOT QUEUE
  assign slot_push = entry_valid;
  assign slot_pop = (slot_count != '0) && (!started || slot_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (!trial_run) begin
      slot_count <= '0;
    end else if (slot_push && !slot_pop) begin
      slot_count <= slot_count + 1'b1;
    end else if (slot_pop && !slot_push) begin
      slot_count <= slot_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_pop) begin
        if (slot_push && (3'(i + 1) == slot_count)) begin
          slot_active[i] <= entry_active;
          slot_stream[i] <= entry_stream;
        end else if (i + 1 < DEPTH) begin
          slot_active[i] <= slot_active[i + 1];
          slot_stream[i] <= slot_stream[i + 1];
        end
      end else if (slot_push && (3'(i) == slot_count)) begin
        slot_active[i] <= entry_active;
        slot_stream[i] <= entry_stream;
      end
    end
  end

  // WHEEL
  // Slot 0 starts when its entry arrives. The time left in the slot counts
  // down in sixteenths of a cycle and stands still while four launches wait,
  // counting the one that the generator holds ahead of the running frame.
  // It is loaded with the slot time while no trial runs, so it resets to zero.
  assign waiting = launch_count + {2'b00, launch_held};
  assign advance = started && (slot_count != '0) && (waiting < 3'(DEPTH));
  assign slot_end = advance && ((time_left[15:4] == '0) || (time_left == 16'd16));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      time_left <= '0;
    end else if (!trial_run) begin
      started <= 1'b0;
      time_left <= slot_time;
    end else begin
      if (slot_count != '0) begin
        started <= 1'b1;
      end
      if (slot_end) begin
        time_left <= time_left - 16'd16 + slot_time;
      end else if (advance) begin
        time_left <= time_left - 16'd16;
      end
    end
  end

  // LAUNCH QUEUE
  // Entries naming a stream the port does not have launch nothing.
  assign launch = slot_pop && slot_active[0] && (32'(slot_stream[0]) < STREAMS);
  assign launch_valid = (launch_count != '0);
  assign launch_stream = launch_fifo[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_count <= '0;
    end else if (!trial_run) begin
      launch_count <= '0;
    end else if (launch && !launch_pop) begin
      launch_count <= launch_count + 1'b1;
    end else if (launch_pop && !launch) begin
      launch_count <= launch_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (launch_pop) begin
        if (launch && (3'(i + 1) == launch_count)) begin
          launch_fifo[i] <= slot_stream[0];
        end else if (i + 1 < DEPTH) begin
          launch_fifo[i] <= launch_fifo[i + 1];
        end
      end else if (launch && (3'(i) == launch_count)) begin
        launch_fifo[i] <= slot_stream[0];
      end
    end
  end

endmodule
