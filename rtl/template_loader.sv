// Template store and the shared sequencer that loads it into the partitions at trial start.
module template_loader
  import tga_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LOAD REQUESTS
  input  logic [3:0]       load_req,
  input  logic [3:0][47:0] src_addr,
  input  logic [3:0][15:0] slot_time,
  output logic [3:0]       load_done,
  output logic [3:0]       bus_en,
  output logic [7:0]       bus_addr,
  output logic [31:0]      bus_data,

  // APB ACCESS
  input  logic             access_req,
  input  logic             access_write,
  input  logic [7:0]       access_entry,
  input  logic             access_half,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata
);

  localparam int READS = 2 * STREAMS;     // store entries per port
  localparam int WORDS = 4 * STREAMS;     // template writes per port
  localparam int LAST_STEP = WORDS + 8;   // four parameters, then three cycles to take effect

  typedef enum logic [1:0] {
    L_IDLE,
    L_LOAD,
    L_ACCESS
  } loader_state_t;

  loader_state_t state;
  logic [1:0]    port;
  logic [7:0]    step;
  logic [7:0]    item;
  logic [1:0]    access_phase;
  logic [3:0]    waiting;
  logic [1:0]    first_waiting;

  logic          ram_en;
  logic [1:0]    ram_we;
  logic [7:0]    ram_addr;
  logic [63:0]   ram_rdata;
  logic          read_issued;
  logic [63:0]   rdata_q;
  logic          read_clk;

  // STORE
  // The bridge holds the write data from the start of an access to its end,
  // so the store takes it without a register of its own.
  tga_ram_1p_256x64 u_store (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({access_wdata, access_wdata}),
    .rdata (ram_rdata)
  );

  // read data is registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ram_en && (ram_we == 2'b00);
    end
  end

  tga_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= ram_rdata;
  end

  // ARBITRATION
  assign waiting = load_req & ~load_done;

  always_comb begin
    first_waiting = 2'd3;
    for (int p = 3; p >= 0; p--) begin
      if (waiting[p]) begin
        first_waiting = 2'(p);
      end
    end
  end

  // The slices register the bus at their partition pins, so it is decoded
  // here straight from the step count and the macro-pin register.
  assign item = step - 8'd3;
  assign bus_en = ((state == L_LOAD) && (step >= 8'd3) && (item < 8'(WORDS + 4))) ? (4'b0001 << port) : 4'b0000;
  assign bus_addr = (item < 8'(WORDS)) ? {1'b0, item[6:0]} : {6'b100000, item[1:0]};

  always_comb begin
    if (item < 8'(WORDS)) begin
      bus_data = item[0] ? rdata_q[63:32] : rdata_q[31:0];
    end else begin
      case (item[1:0])
        2'd0: bus_data = {30'b0, port};
        2'd1: bus_data = src_addr[port][31:0];
        2'd2: bus_data = {16'b0, src_addr[port][47:32]};
        default: bus_data = {16'b0, slot_time[port]};
      endcase
    end
  end

  assign access_rdata = access_half ? rdata_q[63:32] : rdata_q[31:0];

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= L_IDLE;
      port <= 2'd0;
      step <= 8'd0;
      access_phase <= 2'd0;
      load_done <= 4'b0;
      access_done <= 1'b0;
      ram_en <= 1'b0;
      ram_we <= 2'b00;
      ram_addr <= 8'd0;
    end else begin
      load_done <= 4'b0;
      access_done <= 1'b0;
      ram_en <= 1'b0;
      ram_we <= 2'b00;
      case (state)
        L_IDLE: begin
          if (access_req && !access_done) begin
            state <= L_ACCESS;
            access_phase <= 2'd0;
            ram_en <= 1'b1;
            ram_we <= access_write ? {access_half, !access_half} : 2'b00;
            ram_addr <= access_entry;
          end else if (waiting != 4'b0) begin
            state <= L_LOAD;
            port <= first_waiting;
            step <= 8'd0;
          end
        end

        L_LOAD: begin
          step <= step + 8'd1;
          if (!step[0] && (step < 8'(2 * READS))) begin
            ram_en <= 1'b1;
            ram_addr <= {port, step[6:1]};
          end
          if (step == 8'(LAST_STEP)) begin
            load_done <= 4'b0001 << port;
            state <= L_IDLE;
          end
        end

        L_ACCESS: begin
          access_phase <= access_phase + 2'd1;
          if (access_phase == 2'd1) begin
            access_done <= 1'b1;
          end
          if (access_phase == 2'd2) begin
            state <= L_IDLE;
          end
        end

        default: state <= L_IDLE;
      endcase
    end
  end

endmodule
