// Control and status registers, and the address decode of every core access.
module csr
  import tga_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // ACCESS FROM THE BRIDGE
  input  logic             access_start,
  input  logic             access_write,
  input  logic [15:2]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic             access_error,
  output logic             irq,

  // SEARCH CONTROL
  output logic [3:0]       search_start,
  output logic [3:0]       search_release,
  output logic [3:0]       search_hold,
  output logic [3:0][5:0]  streams_used,
  output logic [3:0][3:0]  size_count,
  output logic [3:0][31:0] trial_cycles,
  output logic [3:0][15:0] drain_cycles,
  output logic [3:0][17:0] loss_threshold,
  output logic [3:0][47:0] src_addr,
  input  logic [3:0][2:0]  size_index,
  output logic [3:0][10:0] frame_bytes,
  output logic [3:0][15:0] slot_time,

  // SEARCH STATUS
  input  logic [3:0]       status_busy,
  input  logic [3:0]       status_holding,
  input  logic [3:0]       status_done,
  input  logic [3:0]       status_running,
  input  logic [3:0][8:0]  status_rate,
  input  logic [3:0][7:0]  rate_latency,
  input  logic [3:0][31:0] last_sent,
  input  logic [3:0][31:0] last_good,
  input  logic [3:0]       done_set,
  input  logic [3:0]       holding_set,
  input  logic [15:0]      log_count,

  // TEMPLATE STORE
  output logic             tpl_access_req,
  output logic             tpl_access_write,
  output logic [7:0]       tpl_access_entry,
  output logic             tpl_access_half,
  output logic [31:0]      tpl_access_wdata,
  input  logic             tpl_access_done,
  input  logic [31:0]      tpl_access_rdata,

  // TRIAL LOG
  output logic             log_read_req,
  output logic [7:0]       log_read_index,
  input  logic             log_read_done,
  input  logic [31:0]      log_read_data,

  // COUNTERS
  output logic [3:0]       cnt_access_req,
  output logic [7:0]       cnt_access_addr,
  output logic             cnt_access_rx,
  input  logic [3:0]       cnt_access_done,
  input  logic [3:0][31:0] cnt_access_data
);

  typedef enum logic [1:0] {
    CSR_IDLE,
    CSR_DECODED,
    CSR_WAIT
  } csr_state_t;

  csr_state_t  state;
  logic        sel_global;
  logic        sel_port;
  logic        sel_template;
  logic        sel_log;
  logic        sel_counter;
  logic        decode_error;
  logic [1:0]  sel_index;                 // port of a port page or counter access
  logic [5:0]  offset;                    // word offset within a page

  logic        global_hit;
  logic        global_ro;
  logic        port_hit;
  logic        port_ro;
  logic        template_hit;
  logic        log_hit;
  logic        counter_hit;
  logic        page_write;
  logic        global_write;
  logic [31:0] global_rdata;
  logic [31:0] port_rdata;
  logic        unit_done;
  logic [31:0] unit_rdata;

  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_clear;

  logic [3:0]       page_hold;
  logic [3:0][31:0] page_trial_cycles;
  logic [3:0][15:0] page_drain_cycles;
  logic [3:0][17:0] page_threshold;
  logic [3:0][5:0]  page_streams_used;
  logic [3:0][3:0]  page_size_count;
  logic [3:0][31:0] page_src_low;
  logic [3:0][15:0] page_src_high;
  logic [3:0][7:0][10:0] page_size_bytes;
  logic [3:0][7:0][15:0] page_size_slot;

  // DECODE
  assign global_hit = (access_addr[15:4] == 12'h000);
  assign global_ro = (access_addr[3:2] == 2'd0) || (access_addr[3:2] == 2'd3);
  assign port_hit = (access_addr[15:11] == 5'b0) && (access_addr[10:8] >= 3'd1) && (access_addr[10:8] <= 3'd4)
                    && ((access_addr[7:2] <= 6'd11) || ((access_addr[7:2] >= 6'd16) && (access_addr[7:2] <= 6'd23)));
  assign port_ro = (access_addr[7:2] == 6'd1) || ((access_addr[7:2] >= 6'd9) && (access_addr[7:2] <= 6'd11));
  assign template_hit = (access_addr[15:11] == 5'b00010);
  assign log_hit = (access_addr[15:10] == 6'b001000);
  assign counter_hit = (access_addr[15:13] == 3'b100);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_global <= 1'b0;
      sel_port <= 1'b0;
      sel_template <= 1'b0;
      sel_log <= 1'b0;
      sel_counter <= 1'b0;
      decode_error <= 1'b0;
      sel_index <= 2'd0;
      offset <= 6'd0;
    end else if (access_start) begin
      sel_global <= global_hit;
      sel_port <= port_hit;
      sel_template <= template_hit;
      sel_log <= log_hit;
      sel_counter <= counter_hit;
      decode_error <= !((global_hit && !(access_write && global_ro)) || (port_hit && !(access_write && port_ro))
                        || template_hit || ((log_hit || counter_hit) && !access_write));
      if (access_addr[15]) begin
        sel_index <= access_addr[12:11];
      end else begin
        sel_index <= 2'(access_addr[10:8] - 3'd1);
      end
      offset <= access_addr[7:2];
    end
  end

  // ACCESS SEQUENCE
  assign page_write = (state == CSR_DECODED) && !decode_error && sel_port && access_write;
  assign global_write = (state == CSR_DECODED) && !decode_error && sel_global && access_write;

  assign unit_done = tpl_access_done || log_read_done || (|cnt_access_done);

  always_comb begin
    unit_rdata = 32'b0;
    if (sel_template) begin
      unit_rdata = tpl_access_rdata;
    end
    if (sel_log) begin
      unit_rdata = log_read_data;
    end
    if (sel_counter) begin
      unit_rdata = cnt_access_data[sel_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CSR_IDLE;
      tpl_access_req <= 1'b0;
      log_read_req <= 1'b0;
      cnt_access_req <= 4'b0;
    end else begin
      case (state)
        CSR_IDLE: begin
          if (access_start) begin
            state <= CSR_DECODED;
          end
        end
        CSR_DECODED: begin
          if (decode_error || sel_global || sel_port) begin
            state <= CSR_IDLE;
          end else begin
            tpl_access_req <= sel_template;
            log_read_req <= sel_log;
            cnt_access_req <= sel_counter ? (4'b0001 << sel_index) : 4'b0000;
            state <= CSR_WAIT;
          end
        end
        CSR_WAIT: begin
          if (unit_done) begin
            tpl_access_req <= 1'b0;
            log_read_req <= 1'b0;
            cnt_access_req <= 4'b0;
            state <= CSR_IDLE;
          end
        end
        default: state <= CSR_IDLE;
      endcase
    end
  end

  // The bridge holds the result, so it is handed over unregistered.
  assign access_done = ((state == CSR_DECODED) && (decode_error || sel_global || sel_port))
                       || ((state == CSR_WAIT) && unit_done);
  assign access_error = decode_error;

  always_comb begin
    access_rdata = 32'b0;
    if (!access_write && !decode_error) begin
      if (state == CSR_WAIT) begin
        access_rdata = unit_rdata;
      end else if (sel_global) begin
        access_rdata = global_rdata;
      end else begin
        access_rdata = port_rdata;
      end
    end
  end

  assign tpl_access_write = access_write;
  assign tpl_access_entry = access_addr[10:3];
  assign tpl_access_half = access_addr[2];
  assign tpl_access_wdata = access_wdata;
  assign log_read_index = access_addr[9:2];
  assign cnt_access_addr = access_addr[9:2];
  assign cnt_access_rx = access_addr[10];

  // GLOBAL REGISTERS
  assign irq_clear = (global_write && (offset == 6'd1)) ? access_wdata[7:0] : 8'b0;

  // A controller set in the cycle of a write-one-to-clear keeps the bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 8'b0;
      irq_enable <= 8'b0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {holding_set, done_set};
      if (global_write && (offset == 6'd2)) begin
        irq_enable <= access_wdata[7:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  always_comb begin
    case (offset[1:0])
      2'd0: global_rdata = {24'h544741, 8'(STREAMS)};
      2'd1: global_rdata = {24'b0, irq_status};
      2'd2: global_rdata = {24'b0, irq_enable};
      default: global_rdata = {16'b0, log_count};
    endcase
  end

  // PORT PAGES
  for (genvar p = 0; p < 4; p++) begin : g_page
    logic                  page_enable;
    logic [15:0]           word_clk;
    logic                  hold;
    logic [31:0]           cycles;
    logic [15:0]           drain;
    logic [17:0]           threshold;
    logic [5:0]            streams;
    logic [5:0]            streams_code;  // bit 0 inverted
    logic [3:0]            sizes;
    logic [3:0]            sizes_code;    // bit 0 inverted
    logic [31:0]           src_low;
    logic [15:0]           src_high;
    logic [7:0][10:0]      bytes;
    logic [7:0][15:0]      slot;
    logic                  start_pulse;
    logic                  release_pulse;
    logic [5:0]            streams_clamped;
    logic [3:0]            sizes_clamped;
    logic [10:0]           bytes_clamped;
    logic [15:0]           slot_clamped;

    assign page_enable = page_write && (sel_index == 2'(p));

    // One gate per register word, so that no register of a page needs a
    // load multiplexer. Words 0 to 7 are at offsets 0x00 and 0x08 to 0x20,
    // words 8 to 15 are SIZE_0 to SIZE_7.
    for (genvar w = 0; w < 16; w++) begin : g_word
      logic [5:0] word_offset;

      if (w == 0) begin : g_control
        assign word_offset = 6'd0;
      end else if (w < 8) begin : g_setting
        assign word_offset = 6'(w + 1);
      end else begin : g_size
        assign word_offset = 6'(w + 8);
      end

      tga_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (page_enable && (offset == word_offset)),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        hold <= 1'b0;
      end else begin
        hold <= access_wdata[2];
      end
    end

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        cycles <= 32'b0;
      end else begin
        cycles <= access_wdata;
      end
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        drain <= 16'b0;
      end else begin
        drain <= access_wdata[15:0];
      end
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        threshold <= 18'b0;
      end else begin
        threshold <= access_wdata[17:0];
      end
    end

    // The kit has no flop with an asynchronous set, so STREAMS_USED and
    // SIZE_COUNT are kept with bit 0 inverted and read 1 from cleared registers.
    always_ff @(posedge word_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        streams_code <= 6'd0;
      end else begin
        streams_code <= access_wdata[5:0] ^ 6'd1;
      end
    end

    always_ff @(posedge word_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        sizes_code <= 4'd0;
      end else begin
        sizes_code <= access_wdata[3:0] ^ 4'd1;
      end
    end

    assign streams = streams_code ^ 6'd1;
    assign sizes = sizes_code ^ 4'd1;

    always_ff @(posedge word_clk[6] or negedge rst_n) begin
      if (!rst_n) begin
        src_low <= 32'b0;
      end else begin
        src_low <= access_wdata;
      end
    end

    always_ff @(posedge word_clk[7] or negedge rst_n) begin
      if (!rst_n) begin
        src_high <= 16'b0;
      end else begin
        src_high <= access_wdata[15:0];
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_size_word
      logic [10:0] size_bytes;
      logic [15:0] size_slot;

      always_ff @(posedge word_clk[8 + i] or negedge rst_n) begin
        if (!rst_n) begin
          size_bytes <= 11'd0;
          size_slot <= 16'd0;
        end else begin
          size_bytes <= access_wdata[10:0];
          size_slot <= access_wdata[31:16];
        end
      end

      assign bytes[i] = size_bytes;
      assign slot[i] = size_slot;
    end

    // START and RELEASE pulses run on the free clock
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_pulse <= 1'b0;
        release_pulse <= 1'b0;
      end else begin
        start_pulse <= page_enable && (offset == 6'd0) && access_wdata[0];
        release_pulse <= page_enable && (offset == 6'd0) && access_wdata[3];
      end
    end

    assign search_start[p] = start_pulse;
    assign search_release[p] = release_pulse;
    assign search_hold[p] = hold;
    assign trial_cycles[p] = cycles;
    assign drain_cycles[p] = drain;
    assign loss_threshold[p] = threshold;
    assign src_addr[p] = {src_high, src_low};
    assign page_hold[p] = hold;
    assign page_trial_cycles[p] = cycles;
    assign page_drain_cycles[p] = drain;
    assign page_threshold[p] = threshold;
    assign page_streams_used[p] = streams;
    assign page_size_count[p] = sizes;
    assign page_src_low[p] = src_low;
    assign page_src_high[p] = src_high;
    assign page_size_bytes[p] = bytes;
    assign page_size_slot[p] = slot;

    // clamps
    always_comb begin
      streams_clamped = streams;
      if (streams == 6'd0) begin
        streams_clamped = 6'd1;
      end
      if (streams > 6'(STREAMS)) begin
        streams_clamped = 6'(STREAMS);
      end
      sizes_clamped = sizes;
      if (sizes == 4'd0) begin
        sizes_clamped = 4'd1;
      end
      if (sizes > 4'd8) begin
        sizes_clamped = 4'd8;
      end
      bytes_clamped = bytes[size_index[p]];
      if (bytes[size_index[p]] < 11'd60) begin
        bytes_clamped = 11'd60;
      end
      if (bytes[size_index[p]] > 11'd1514) begin
        bytes_clamped = 11'd1514;
      end
      slot_clamped = slot[size_index[p]];
      if (slot[size_index[p]] < 16'd16) begin
        slot_clamped = 16'd16;
      end
    end

    assign streams_used[p] = streams_clamped;
    assign size_count[p] = sizes_clamped;
    assign frame_bytes[p] = bytes_clamped;
    assign slot_time[p] = slot_clamped;
  end

  // PORT PAGE READ
  always_comb begin
    port_rdata = 32'b0;
    case (offset)
      6'd0: port_rdata = {29'b0, page_hold[sel_index], 2'b0};
      6'd1: port_rdata = {7'b0, status_rate[sel_index], 5'b0, size_index[sel_index], 4'b0,
                          status_running[sel_index], status_done[sel_index], status_holding[sel_index],
                          status_busy[sel_index]};
      6'd2: port_rdata = page_trial_cycles[sel_index];
      6'd3: port_rdata = {16'b0, page_drain_cycles[sel_index]};
      6'd4: port_rdata = {14'b0, page_threshold[sel_index]};
      6'd5: port_rdata = {26'b0, page_streams_used[sel_index]};
      6'd6: port_rdata = {28'b0, page_size_count[sel_index]};
      6'd7: port_rdata = page_src_low[sel_index];
      6'd8: port_rdata = {16'b0, page_src_high[sel_index]};
      6'd9: port_rdata = {24'b0, rate_latency[sel_index]};
      6'd10: port_rdata = last_sent[sel_index];
      6'd11: port_rdata = last_good[sel_index];
      default: begin
        if (offset[5:3] == 3'b010) begin
          port_rdata = {page_size_slot[sel_index][offset[2:0]], 5'b0, page_size_bytes[sel_index][offset[2:0]]};
        end
      end
    endcase
  end

endmodule
