// Receive checker: test tag, sequence classification and PRBS bit errors per stream.
module rx_checker
  import tga_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         trial_start,
  input  logic [1:0]                   port_number,
  input  logic [STREAMS-1:0][30:0]     seed,

  // RECEIVE STREAM
  input  logic [31:0]                  rx_tdata,
  input  logic [3:0]                   rx_tkeep,
  input  logic                         rx_tlast,
  input  logic                         rx_tuser,
  input  logic                         rx_tvalid,
  output logic                         rx_tready,

  // COUNTER UPDATES
  output logic                         upd_valid,
  output logic [7:0]                   upd_addr,
  output logic [INC_BITS-1:0]          upd_inc,
  input  logic [3:0]                   queue_room     // free entries of the update queue
);

  localparam int ERROR_BITS = INC_BITS;
  localparam int ROOM_KEPT = 4;        // queue entries beyond those owed: a frame end and a runt count

  // Class encoding, one bit each
  localparam int IN_ORDER = 0;
  localparam int GAP = 1;
  localparam int REORDERED = 2;
  localparam int DUPLICATE = 3;
  localparam int STALE = 4;

  logic [STREAMS-1:0][31:0] expected;
  logic [STREAMS-1:0][31:0] history;

  logic                   in_valid;
  logic [31:0]            in_data;
  logic [3:0]             in_keep;
  logic                   in_last;
  logic                   in_user;

  logic [2:0]             word_index;
  logic                   runt_end;
  logic                   frame_end;
  logic                   signature_ok;
  logic                   port_ok;
  logic                   stream_ok;
  logic [STREAM_BITS-1:0] stream;
  logic                   known_stream;
  logic [31:0]            stream_expected;
  logic [31:0]            stream_history;
  logic [30:0]            stream_seed;
  logic [31:0]            in_seq;
  logic [31:0]            seq;
  logic [31:0]            seq_next;
  logic [31:0]            distance;
  logic [30:0]            seed_xor_seq;

  logic [4:0]             class_now;
  logic [31:0]            expected_now;
  logic [31:0]            history_now;
  logic                   moves_state;
  logic [4:0]             frame_class;
  logic [31:0]            expected_next;
  logic [31:0]            history_next;
  logic                   state_update;
  logic [4:0]             back_index;

  logic [30:0]            prbs_state;
  logic [31:0]            prbs_word;
  logic [31:0]            lane_mask;
  logic                   mismatch_valid;
  logic                   mismatch_last;
  logic [31:0]            mismatch;
  logic                   count_valid;
  logic                   count_last;
  logic [5:0]             mismatch_bits;
  logic [5:0]             error_count;
  logic [ERROR_BITS-1:0]  error_sum;
  logic [ERROR_BITS-1:0]  error_total;
  logic                   total_valid;

  logic                   end_test;
  logic                   end_flagged;
  logic [STREAM_BITS-1:0] end_stream;
  logic                   commit_due;
  logic                   commit;
  logic                   result_test;
  logic                   result_flagged;
  logic [STREAM_BITS-1:0] result_stream;
  logic [4:0]             result_class;

  logic [2:0]             due;
  logic [STREAM_BITS-1:0] due_stream;
  logic [2:0]             due_first;
  logic [2:0]             due_class;
  logic [ERROR_BITS-1:0]  due_errors;
  logic [2:0]             class_counter;

  logic [1:0]             runt_count;
  logic                   runt_issue;
  logic [2:0]             frames_owed;
  logic [3:0]             owed;
  logic                   room;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_tready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      rx_tready <= room && ((runt_count == '0) || (due == '0));
      in_valid <= rx_tvalid && rx_tready;
    end
  end

  // The word registers load in every cycle and in_valid marks a transfer, so
  // the stream pins see no logic before their flops.
  always_ff @(posedge clk) begin
    in_data <= rx_tdata;
    in_keep <= rx_tkeep;
    in_last <= rx_tlast;
    in_user <= rx_tuser;
  end

  // TAG
  // Words 0 to 6 carry the header and tag, word 7 onwards the payload.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (in_valid) begin
      if (in_last) begin
        word_index <= '0;
      end else if (word_index != 3'd7) begin
        word_index <= word_index + 1'b1;
      end
    end
  end

  // A frame of one or two words can end less than three cycles after the one
  // before it, too soon for the result registers, so it bypasses them. Such a
  // runt is always foreign.
  assign runt_end = in_valid && in_last && (word_index < 3'd2);
  assign frame_end = in_valid && in_last && !runt_end;

  assign known_stream = (32'(in_data[8 +: STREAM_BITS]) < STREAMS);
  assign in_seq = {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};
  assign seed_xor_seq = stream_seed ^ in_seq[30:0];

  always_ff @(posedge clk) begin
    if (in_valid && (word_index == 3'd4)) begin
      signature_ok <= (in_data[31:16] == {TEST_SIGNATURE[7:0], TEST_SIGNATURE[15:8]});
    end
    if (in_valid && (word_index == 3'd5)) begin
      port_ok <= (in_data[7:0] == 8'(port_number));
      stream_ok <= (32'(in_data[15:8]) < STREAMS);
      stream <= in_data[8 +: STREAM_BITS];
      stream_expected <= known_stream ? expected[in_data[8 +: STREAM_BITS]] : '0;
      stream_history <= known_stream ? history[in_data[8 +: STREAM_BITS]] : '0;
      stream_seed <= known_stream ? seed[in_data[8 +: STREAM_BITS]] : '0;
    end
    if (in_valid && (word_index == 3'd6)) begin
      seq <= in_seq;
    end
  end

  // CLASSIFICATION
  // Two cycles after the sequence word: the difference, then the class. With
  // d = q - E, frame E-1-q sits at history bit ~d once d is negative.
  always_ff @(posedge clk) begin
    seq_next <= seq + 32'd1;
    distance <= seq - stream_expected;
  end

  assign back_index = ~distance[4:0];

  always_comb begin
    class_now = '0;
    expected_now = stream_expected;
    history_now = stream_history;
    moves_state = 1'b0;
    if (distance == '0) begin
      class_now[IN_ORDER] = 1'b1;
      expected_now = seq_next;
      history_now = {stream_history[30:0], 1'b1};
      moves_state = 1'b1;
    end else if (!distance[31]) begin
      class_now[GAP] = 1'b1;
      expected_now = seq_next;
      history_now = ((distance[31:5] != '0) || (distance[4:0] == 5'd31)) ? 32'd1 : (((stream_history << 1) << distance[4:0]) | 32'd1);
      moves_state = 1'b1;
    end else if (distance[31:5] != {27{1'b1}}) begin
      class_now[STALE] = 1'b1;
    end else if (stream_history[back_index]) begin
      class_now[DUPLICATE] = 1'b1;
    end else begin
      class_now[REORDERED] = 1'b1;
      history_now = stream_history | (32'd1 << back_index);
      moves_state = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    frame_class <= class_now;
    expected_next <= expected_now;
    history_next <= history_now;
    state_update <= moves_state;
  end

  // PRBS CHECK
  prbs31_word u_prbs (
    .state(prbs_state),
    .word(prbs_word)
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_mask[8*lane +: 8] = {8{in_keep[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (word_index == 3'd6)) begin
      prbs_state <= (seed_xor_seq == '0) ? 31'd1 : seed_xor_seq;
    end else if (in_valid && (word_index == 3'd7)) begin
      prbs_state <= prbs_word[30:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_valid <= 1'b0;
      count_valid <= 1'b0;
      total_valid <= 1'b0;
      error_sum <= '0;
    end else begin
      mismatch_valid <= in_valid;
      count_valid <= mismatch_valid;
      total_valid <= count_valid && count_last;
      if (count_valid) begin
        error_sum <= count_last ? '0 : error_sum + ERROR_BITS'(error_count);
      end
    end
  end

  always_comb begin
    mismatch_bits = '0;
    for (int i = 0; i < 32; i++) begin
      mismatch_bits = mismatch_bits + 6'(mismatch[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      mismatch <= (word_index == 3'd7) ? ((in_data ^ prbs_word) & lane_mask) : 32'd0;
      mismatch_last <= frame_end;
    end
    if (mismatch_valid) begin
      error_count <= mismatch_bits;
      count_last <= mismatch_last;
    end
    if (count_valid && count_last) begin
      error_total <= error_sum + ERROR_BITS'(error_count);
    end
  end

  // FRAME END
  // Only an unflagged test frame with at least one payload word moves the
  // stream's state, two cycles after its last word, so the next frame of the
  // stream reads the new state at its word 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_due <= 1'b0;
      commit <= 1'b0;
    end else begin
      commit_due <= in_valid && in_last && (word_index == 3'd7) && signature_ok && port_ok && stream_ok && !in_user;
      commit <= commit_due;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      end_test <= (word_index == 3'd7) && signature_ok && port_ok && stream_ok;
      end_flagged <= in_user;
      end_stream <= stream;
    end
    if (count_valid && count_last) begin
      result_test <= end_test;
      result_flagged <= end_flagged;
      result_stream <= end_stream;
      result_class <= frame_class;
    end
  end

  // SEQUENCE BANK
  for (genvar s = 0; s < STREAMS; s++) begin : g_state
    logic        write;
    logic        bank_clk;
    logic [31:0] number;
    logic [31:0] window;

    assign write = trial_start || (commit && state_update && (stream == STREAM_BITS'(s)));

    tga_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      number <= trial_start ? 32'd0 : expected_next;
      window <= trial_start ? {32{1'b1}} : history_next;
    end

    assign expected[s] = number;
    assign history[s] = window;
  end

  // COUNTER UPDATES
  // Up to three per frame, one a cycle: good or flagged or foreign, class, bit errors.
  always_comb begin
    case (1'b1)
      result_class[GAP]: class_counter = CNT_RX_GAP;
      result_class[REORDERED]: class_counter = CNT_RX_REORDERED;
      result_class[DUPLICATE]: class_counter = CNT_RX_DUPLICATE;
      result_class[STALE]: class_counter = CNT_RX_STALE;
      default: class_counter = CNT_RX_IN_ORDER;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
    end else if (total_valid) begin
      if (!result_test) begin
        due <= 3'b001;
      end else if (result_flagged) begin
        due <= 3'b001;
      end else begin
        due[0] <= result_class[IN_ORDER] || result_class[GAP] || result_class[REORDERED];
        due[1] <= 1'b1;
        due[2] <= (error_total != '0);
      end
    end else if (due[0]) begin
      due[0] <= 1'b0;
    end else if (due[1]) begin
      due[1] <= 1'b0;
    end else begin
      due[2] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      due_stream <= result_test ? result_stream : '0;
      due_errors <= error_total;
      due_class <= class_counter;
      if (!result_test) begin
        due_first <= CNT_RX_STALE;
      end else if (result_flagged) begin
        due_first <= CNT_RX_FLAGGED;
      end else begin
        due_first <= CNT_RX_GOOD;
      end
    end
  end

  assign upd_valid = (due != '0) || runt_issue;

  always_comb begin
    if (due[0]) begin
      upd_addr = {due_stream, due_first};
      upd_inc = INC_BITS'(1);
    end else if (due[1]) begin
      upd_addr = {due_stream, due_class};
      upd_inc = INC_BITS'(1);
    end else if (due[2]) begin
      upd_addr = {due_stream, CNT_RX_BIT_ERRORS};
      upd_inc = due_errors;
    end else begin
      upd_addr = {STREAM_BITS'(0), CNT_RX_STALE};
      upd_inc = INC_BITS'(runt_count);
    end
  end

  // RUNT COUNT
  // Runts wait here and go out as one update in a cycle with no frame update
  // due. The stream stops while they wait behind frame updates, so no more
  // than three are ever held.
  assign runt_issue = (runt_count != '0) && (due == '0) && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      runt_count <= '0;
    end else begin
      runt_count <= (runt_issue ? 2'd0 : runt_count) + 2'(runt_end);
    end
  end

  // FLOW CONTROL
  // Every update of a frame already taken must find room in the queue, however
  // long counter reads hold it up. A frame past the input register owes three
  // at most, and the room kept covers a frame that ends in the next cycle,
  // since frame ends are at least three cycles apart.
  assign frames_owed = 3'(frame_end) + 3'(mismatch_valid && mismatch_last) + 3'(count_valid && count_last) +
                       3'(total_valid);
  assign owed = 4'(due[0]) + 4'(due[1]) + 4'(due[2]) + 4'(3 * frames_owed);
  assign room = (5'(queue_room) >= (5'(owed) + 5'(ROOM_KEPT)));

  // CHECKS
  // An update never meets a full queue, and the queue stays empty through a
  // sweep, so no update is dropped outside one. A frame result never
  // overwrites updates still due, and the runt count never wraps. The checks
  // judge state that a reset sets, so they wait for the first reset.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      update_kept : assert (!(upd_valid && (queue_room == '0)));
      due_kept : assert (!(total_valid && ($countones(due) > 1)));
      runt_kept : assert (!(runt_end && !runt_issue && (runt_count == 2'd3)));
    end
  end
`endif

endmodule
