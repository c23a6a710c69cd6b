// APB3 slave that hands each access to the core clock by a four-phase handshake.
module apb_bridge (
  // APB SIDE
  input  logic        pclk,
  input  logic        presetn,            // synchronized APB reset
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] paddr,              // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,              // synchronized core reset
  input  logic        irq_core,
  output logic        access_start,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic {
    APB_IDLE,
    APB_WAIT
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic [1:0]  warm;                      // synchronizers refilled after reset
  logic        acknowledge_sync;
  logic        core_up_sync;
  logic        access_phase;
  logic        request_launch;

  core_state_t core_state;
  logic        request_sync;
  logic        acknowledge;
  logic        dropped;                   // request fell while the core was busy
  logic        core_up;
  logic        core_launch;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // APB SIDE
  tga_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  tga_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_up),
    .q     (core_up_sync)
  );

  tga_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (irq_core),
    .q     (irq)
  );

  assign access_phase = psel && penable && !pready && warm[1];
  assign request_launch = (apb_state == APB_IDLE) && access_phase && core_up_sync && !acknowledge_sync;

  // A reset flag seen in the same cycle as the acknowledge wins, because the
  // acknowledge did not arrive before it.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      warm <= 2'b00;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'b0;
    end else begin
      warm <= {warm[0], 1'b1};
      pready <= 1'b0;
      pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (access_phase && !core_up_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'b0;
          end else if (request_launch) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (!core_up_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'b0;
            request <= 1'b0;
            apb_state <= APB_IDLE;
          end else if (acknowledge_sync) begin
            pready <= 1'b1;
            pslverr <= error_hold;
            prdata <= rdata_hold;
            request <= 1'b0;
            apb_state <= APB_IDLE;
          end
        end
        default: apb_state <= APB_IDLE;
      endcase
    end
  end

  // held from the launch until the acknowledge returns
  always_ff @(posedge pclk) begin
    if (request_launch) begin
      request_write <= pwrite;
      request_addr <= paddr[15:2];
      request_wdata <= pwdata;
    end
  end

  // CORE SIDE
  tga_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign core_launch = (core_state == CORE_IDLE) && request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      dropped <= 1'b0;
      core_up <= 1'b0;
      access_start <= 1'b0;
    end else begin
      core_up <= 1'b1;
      access_start <= core_launch;
      case (core_state)
        CORE_IDLE: begin
          dropped <= 1'b0;
          if (core_launch) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          if (access_done) begin
            if (dropped || !request_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_ACK: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: core_state <= CORE_IDLE;
      endcase
    end
  end

  // Access and read-data holds have no reset, so an acknowledged read survives
  // a core reset that follows it.
  always_ff @(posedge clk) begin
    if (core_launch) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
    if (access_done) begin
      rdata_hold <= access_rdata;
      error_hold <= access_error;
    end
  end

endmodule
