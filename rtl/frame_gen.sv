// Test frame generator: headers from the templates, sequence numbers and PRBS-31 payload.
module frame_gen
  import tga_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         trial_run,
  input  logic                         trial_start,
  input  logic [10:0]                  frame_bytes,

  // TEMPLATES
  input  logic [STREAMS-1:0][47:0]     dst_addr,
  input  logic [STREAMS-1:0][15:0]     ether_type,
  input  logic [STREAMS-1:0][31:0]     vlan_tag,
  input  logic [STREAMS-1:0][30:0]     seed,
  input  logic [1:0]                   port_number,
  input  logic [47:0]                  src_addr,

  // LAUNCHES
  input  logic                         launch_valid,
  input  logic [STREAM_BITS-1:0]       launch_stream,
  output logic                         launch_pop,
  output logic                         launch_held,

  // TRANSMIT STREAM
  output logic [31:0]                  tx_tdata,
  output logic [3:0]                   tx_tkeep,
  output logic                         tx_tlast,
  output logic                         tx_tvalid,
  input  logic                         tx_tready,

  // COUNTER UPDATES
  output logic                         upd_valid,
  output logic [7:0]                   upd_addr,
  output logic [INC_BITS-1:0]          upd_inc,

  output logic                         busy
);

  localparam int SKID_WIDTH = 32 + 4 + 1 + STREAM_BITS;

  logic [STREAMS-1:0][31:0] next_seq;

  logic                   pending_valid;
  logic [STREAM_BITS-1:0] pending_stream;

  logic                   cur_active;
  logic [STREAM_BITS-1:0] cur_stream;
  logic [47:0]            cur_dst_addr;
  logic [15:0]            cur_ether_type;
  logic [31:0]            cur_vlan_tag;
  logic [30:0]            cur_seed;
  logic [31:0]            cur_seq;
  logic [31:0]            cur_seq_plus;
  logic [8:0]             cur_last_word;
  logic [1:0]             cur_last_lane;
  logic [8:0]             word_index;
  logic                   in_payload;
  logic                   is_last;
  logic [30:0]            prbs_state;
  logic [30:0]            prbs_start;
  logic [30:0]            seed_xor_seq;
  logic [31:0]            prbs_word;

  logic                   push;
  logic                   frame_done;
  logic                   start;
  logic                   bypass;
  logic                   known_stream;
  logic [10:0]            bytes_less_one;
  logic [31:0]            header_word;
  logic [31:0]            word_data;
  logic [3:0]             word_keep;
  logic [31:0]            lane_mask;

  logic                   skid_ready;
  logic                   skid_busy;
  logic [SKID_WIDTH-1:0]  skid_out;
  logic [STREAM_BITS-1:0] out_stream;
  logic                   accept;
  logic [10:0]            bytes_sent;
  logic [10:0]            keep_bytes;

  logic                   sent_valid;
  logic [STREAM_BITS-1:0] sent_stream;
  logic [10:0]            sent_bytes;
  logic                   bytes_due;

  // LAUNCH PICKUP
  // A launch waits here until the running frame ends. It is dropped with
  // the other waiting launches when the trial stops.
  assign launch_pop = trial_run && launch_valid && !pending_valid;
  assign launch_held = pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (!trial_run) begin
      pending_valid <= 1'b0;
    end else if (launch_pop) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_pop) begin
      pending_stream <= launch_stream;
    end
  end

  // FRAME START
  assign push = cur_active && skid_ready;
  assign frame_done = push && is_last;
  assign start = trial_run && pending_valid && (!cur_active || frame_done);

  // The bank takes the running frame's number only at its end, so a frame of
  // the same stream starting at that edge takes the number from the frame.
  assign bypass = cur_active && (pending_stream == cur_stream);
  assign bytes_less_one = frame_bytes - 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
    end else if (start) begin
      cur_active <= 1'b1;
    end else if (frame_done) begin
      cur_active <= 1'b0;
    end
  end

  // The shaper launches only streams below STREAMS, and the guard keeps the
  // bank reads defined for every netlist.
  assign known_stream = (32'(pending_stream) < STREAMS);

  always_ff @(posedge clk) begin
    if (start) begin
      cur_stream <= pending_stream;
      cur_dst_addr <= known_stream ? dst_addr[pending_stream] : '0;
      cur_ether_type <= known_stream ? ether_type[pending_stream] : '0;
      cur_vlan_tag <= known_stream ? vlan_tag[pending_stream] : '0;
      cur_seed <= known_stream ? seed[pending_stream] : '0;
      cur_seq <= bypass ? cur_seq_plus : (known_stream ? next_seq[pending_stream] : '0);
      cur_last_word <= bytes_less_one[10:2];
      cur_last_lane <= bytes_less_one[1:0];
    end
  end

  // The next number is ready one cycle after the start, long before the end.
  always_ff @(posedge clk) begin
    cur_seq_plus <= cur_seq + 32'd1;
  end

  // SEQUENCE BANK
  for (genvar s = 0; s < STREAMS; s++) begin : g_seq
    logic        write;
    logic        bank_clk;
    logic [31:0] number;

    assign write = trial_start || (frame_done && (cur_stream == STREAM_BITS'(s)));

    tga_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      number <= trial_start ? 32'd0 : cur_seq_plus;
    end

    assign next_seq[s] = number;
  end

  // WORD POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      in_payload <= 1'b0;
      is_last <= 1'b0;
    end else if (start) begin
      word_index <= '0;
      in_payload <= 1'b0;
      is_last <= 1'b0;
    end else if (push) begin
      word_index <= word_index + 1'b1;
      in_payload <= in_payload || (word_index == 9'(TAG_WORDS - 1));
      is_last <= (word_index + 1'b1 == cur_last_word);
    end
  end

  // PAYLOAD
  assign seed_xor_seq = cur_seed ^ cur_seq[30:0];
  assign prbs_start = (seed_xor_seq == '0) ? 31'd1 : seed_xor_seq;

  prbs31_word u_prbs (
    .state(prbs_state),
    .word(prbs_word)
  );

  always_ff @(posedge clk) begin
    if (!in_payload) begin
      prbs_state <= prbs_start;
    end else if (push) begin
      prbs_state <= prbs_word[30:0];
    end
  end

  // HEADER
  // Byte k of the frame travels in lane k mod 4, lane 0 on bits 7:0.
  always_comb begin
    case (word_index[2:0])
      3'd0: header_word = {cur_dst_addr[23:16], cur_dst_addr[31:24], cur_dst_addr[39:32], cur_dst_addr[47:40]};
      3'd1: header_word = {src_addr[39:32], src_addr[47:40], cur_dst_addr[7:0], cur_dst_addr[15:8]};
      3'd2: header_word = {src_addr[7:0], src_addr[15:8], src_addr[23:16], src_addr[31:24]};
      3'd3: header_word = {cur_vlan_tag[7:0], cur_vlan_tag[15:8], cur_vlan_tag[23:16], cur_vlan_tag[31:24]};
      3'd4: header_word = {TEST_SIGNATURE[7:0], TEST_SIGNATURE[15:8], cur_ether_type[7:0], cur_ether_type[15:8]};
      3'd5: header_word = {16'd0, 8'(cur_stream), 8'(port_number)};
      default: header_word = {cur_seq[7:0], cur_seq[15:8], cur_seq[23:16], cur_seq[31:24]};
    endcase
  end

  always_comb begin
    word_keep = 4'b1111;
    if (is_last) begin
      case (cur_last_lane)
        2'd0: word_keep = 4'b0001;
        2'd1: word_keep = 4'b0011;
        2'd2: word_keep = 4'b0111;
        default: word_keep = 4'b1111;
      endcase
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_mask[8*lane +: 8] = {8{word_keep[lane]}};
    end
  end

  assign word_data = (in_payload ? prbs_word : header_word) & lane_mask;

  // OUTPUT BUFFER
  tx_skid_buffer #(
    .WIDTH(SKID_WIDTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(cur_active),
    .in_data({cur_stream, is_last, word_keep, word_data}),
    .in_ready(skid_ready),
    .out_valid(tx_tvalid),
    .out_data(skid_out),
    .out_ready(tx_tready),
    .busy(skid_busy)
  );

  assign tx_tdata = skid_out[31:0];
  assign tx_tkeep = skid_out[35:32];
  assign tx_tlast = skid_out[36];
  assign out_stream = skid_out[SKID_WIDTH-1 -: STREAM_BITS];

  // SENT FRAMES
  // Bytes are counted from the accepted words, so the count holds whatever
  // happens to the frame length after the frame was built.
  assign accept = tx_tvalid && tx_tready;

  always_comb begin
    case (tx_tkeep)
      4'b0001: keep_bytes = 11'd1;
      4'b0011: keep_bytes = 11'd2;
      4'b0111: keep_bytes = 11'd3;
      default: keep_bytes = 11'd4;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_sent <= '0;
      sent_valid <= 1'b0;
      bytes_due <= 1'b0;
    end else begin
      sent_valid <= accept && tx_tlast;
      bytes_due <= sent_valid;
      if (accept) begin
        bytes_sent <= tx_tlast ? 11'd0 : bytes_sent + 11'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && tx_tlast) begin
      sent_stream <= out_stream;
      sent_bytes <= bytes_sent + keep_bytes;
    end
  end

  // One update per cycle: frames first, bytes in the next cycle.
  assign upd_valid = sent_valid || bytes_due;
  assign upd_addr = {sent_stream, bytes_due ? CNT_TX_BYTES : CNT_TX_FRAMES};
  assign upd_inc = bytes_due ? INC_BITS'(sent_bytes) : INC_BITS'(1);

  assign busy = pending_valid || cur_active || skid_busy || sent_valid || bytes_due;

endmodule
