// Distance lane
//
// Each returned candidate word is paired with the entry that the scheduler
// logged at issue and is consumed as two beats of four dimensions, low half
// first, against the query beat read from the lane's own query SRAM. A beat
// passes subtract, square, pair and beat sums and the accumulator of its beat
// parity, and every eight beats the segment sum joins the running total, which
// is compared with the second-best distance of the candidate's query buffer.
// An abort clears the candidate's beats in the pipeline and drops its words
// from the buffer, and the candidate retires once its last issued word is gone.

module fme_lane
  import fme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             iss_valid,
  input  logic [2:0]       iss_tag,
  input  logic [3:0]       iss_word,
  input  logic [8:0]       iss_index,

  input  logic             rsp_valid,
  input  logic [127:0]     rsp_data,

  input  logic             qw_valid,
  input  logic [5:0]       qw_addr,
  input  logic [63:0]      qw_data,

  input  logic [1:0]       abort_en,
  input  logic [1:0]       second_valid,
  input  logic [1:0][31:0] second_dist,

  output logic             word_taken,
  output logic             abort_valid,
  output logic [2:0]       abort_tag,
  output logic             upd_valid,
  output logic             upd_qbuf,
  output logic [31:0]      upd_dist,
  output logic [8:0]       upd_index,
  output logic             retire_valid,
  output logic             retire_qbuf
);

  localparam int WORDS = RSP_BUFFER_WORDS;
  localparam int SLOT_BITS = $clog2(WORDS);

  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic slot_t next_slot(slot_t slot);
    return (slot == slot_t'(WORDS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Pipeline kill, driven by the registered abort
  function automatic logic killed(logic [2:0] tag);
    return abort_valid && (tag == abort_tag);
  endfunction

  // Response buffer and issue log
  logic [2:0]   entry_tag [WORDS];
  logic [3:0]   entry_word [WORDS];
  logic [8:0]   entry_index [WORDS];
  logic [127:0] entry_data [WORDS];
  logic [WORDS-1:0] entry_busy;
  logic [WORDS-1:0] entry_full;

  slot_t issue_slot;
  slot_t response_slot;
  slot_t head_slot;
  logic  head_half;

  logic       pending_valid;
  logic [2:0] pending_tag;
  logic [1:0] pending_age;

  logic       head_ready;
  logic       head_dropped;
  logic       take_beat;
  logic       pop;
  logic [2:0] head_tag;
  logic [3:0] head_word;

  assign head_tag = entry_tag[head_slot];
  assign head_word = entry_word[head_slot];
  assign head_ready = entry_full[head_slot];
  assign head_dropped = pending_valid && (head_tag == pending_tag);
  assign take_beat = head_ready && !head_dropped;
  assign pop = head_ready && (head_dropped || head_half);

  always_ff @(posedge clk) begin
    if (iss_valid) begin
      entry_tag[issue_slot] <= iss_tag;
      entry_word[issue_slot] <= iss_word;
      entry_index[issue_slot] <= iss_index;
    end
    if (rsp_valid) begin
      entry_data[response_slot] <= rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_full <= '0;
      issue_slot <= '0;
      response_slot <= '0;
      head_slot <= '0;
      head_half <= 1'b0;
      word_taken <= 1'b0;
    end else begin
      if (iss_valid) begin
        entry_busy[issue_slot] <= 1'b1;
        issue_slot <= next_slot(issue_slot);
      end
      if (rsp_valid) begin
        entry_full[response_slot] <= 1'b1;
        response_slot <= next_slot(response_slot);
      end
      if (pop) begin
        entry_busy[head_slot] <= 1'b0;
        entry_full[head_slot] <= 1'b0;
        head_slot <= next_slot(head_slot);
        head_half <= 1'b0;
      end else if (take_beat) begin
        head_half <= 1'b1;
      end
      word_taken <= pop;
    end
  end

  // Query SRAM
  logic [63:0] query_beat;

  fme_rf_64x64 u_query (
    .clk     (clk),
    .wr_en   (qw_valid),
    .wr_addr (qw_addr),
    .wr_data (qw_data),
    .rd_en   (take_beat),
    .rd_addr ({head_tag[2], head_word, head_half}),
    .rd_data (query_beat)
  );

  // Index of the candidate whose last beat entered most recently. The next
  // last beat follows at least 31 cycles later, well after this one has left
  // the final compare.
  logic [8:0] last_index;

  always_ff @(posedge clk) begin
    if (take_beat && (&head_word) && head_half) begin
      last_index <= entry_index[head_slot];
    end
  end

  // Beat valid, tag and number for L0 to L9. An abort clears the valid of
  // every beat of its candidate as it moves on.
  localparam int DEPTH = 10;

  logic [DEPTH-1:0] stage_valid;
  logic [2:0]       stage_tag [DEPTH];
  logic [4:0]       stage_beat [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= take_beat;
      for (int s = 1; s < DEPTH; s++) begin
        stage_valid[s] <= stage_valid[s-1] && !killed(stage_tag[s-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= head_tag;
    stage_beat[0] <= {head_word, head_half};
    for (int s = 1; s < DEPTH; s++) begin
      stage_tag[s] <= stage_tag[s-1];
      stage_beat[s] <= stage_beat[s-1];
    end
  end

  // L0: query beat and candidate half-word
  slot_t        l0_slot;
  logic [127:0] l0_word;
  logic [63:0]  l1_query;
  logic [63:0]  l1_candidate;

  always_ff @(posedge clk) begin
    l0_slot <= head_slot;
  end

  assign l0_word = entry_data[l0_slot];

  always_ff @(posedge clk) begin
    l1_query <= query_beat;
    l1_candidate <= stage_beat[0][0] ? l0_word[127:64] : l0_word[63:0];
  end

  // L1 and L2: differences
  logic [15:0] l2_difference [4];
  logic [15:0] l3_difference [4];

  for (genvar k = 0; k < 4; k++) begin : g_sub
    fme_bf16_sub u_sub (
      .clk        (clk),
      .minuend    (l1_query[16*k +: 16]),
      .subtrahend (l1_candidate[16*k +: 16]),
      .difference (l2_difference[k])
    );
  end

  always_ff @(posedge clk) begin
    l3_difference <= l2_difference;
  end

  // L3: squares
  logic [31:0] l3_square [4];
  logic [31:0] l4_square [4];

  for (genvar k = 0; k < 4; k++) begin : g_square
    fme_bf16_square u_square (
      .value  (l3_difference[k]),
      .square (l3_square[k])
    );
  end

  always_ff @(posedge clk) begin
    l4_square <= l3_square;
  end

  // L4 and L5: pair sums
  logic [31:0] l5_pair [2];
  logic [31:0] l6_pair [2];

  for (genvar k = 0; k < 2; k++) begin : g_pair
    fme_fp32_add u_pair (
      .clk    (clk),
      .augend (l4_square[2*k]),
      .addend (l4_square[2*k+1]),
      .sum    (l5_pair[k])
    );
  end

  always_ff @(posedge clk) begin
    l6_pair <= l5_pair;
  end

  // L6 and L7: beat sum
  logic [31:0] l7_beat_sum;
  logic [31:0] l8_beat_sum;

  fme_fp32_add u_beat (
    .clk    (clk),
    .augend (l6_pair[0]),
    .addend (l6_pair[1]),
    .sum    (l7_beat_sum)
  );

  always_ff @(posedge clk) begin
    l8_beat_sum <= l7_beat_sum;
  end

  // L8 and L9: accumulate by beat parity. A beat reads its accumulator two
  // cycles after the previous beat of the same parity at the earliest, which
  // is exactly when that beat's sum is written.
  logic [31:0] acc_even;
  logic [31:0] acc_odd;
  logic [31:0] acc_operand;
  logic [31:0] acc_sum;

  always_comb begin
    if (stage_beat[8][2:1] == 2'd0) begin
      acc_operand = 32'd0;
    end else if (stage_beat[8][0]) begin
      acc_operand = acc_odd;
    end else begin
      acc_operand = acc_even;
    end
  end

  fme_fp32_add u_accumulate (
    .clk    (clk),
    .augend (acc_operand),
    .addend (l8_beat_sum),
    .sum    (acc_sum)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[9] && !stage_beat[9][0]) begin
      acc_even <= acc_sum;
    end
    if (stage_valid[9] && stage_beat[9][0]) begin
      acc_odd <= acc_sum;
    end
  end

  // C0 to C3: segment sum, then running total. One adder does both, because
  // segments end at least eight cycles apart. The accumulators are read
  // directly in C0, since the next segment's first even beat writes acc_even
  // one cycle later at the earliest.
  logic        c0_valid;
  logic [2:0]  c0_tag;
  logic [1:0]  c0_segment;
  logic        c1_valid;
  logic [2:0]  c1_tag;
  logic [1:0]  c1_segment;
  logic        c2_valid;
  logic [2:0]  c2_tag;
  logic [1:0]  c2_segment;
  logic [31:0] c2_segment_sum;
  logic        c3_valid;
  logic [2:0]  c3_tag;
  logic [1:0]  c3_segment;
  logic [31:0] total;
  logic [31:0] combine_augend;
  logic [31:0] combine_addend;
  logic [31:0] combine_sum;

  always_comb begin
    if (c2_valid) begin
      combine_augend = (c2_segment == 2'd0) ? 32'd0 : total;
      combine_addend = c2_segment_sum;
    end else begin
      combine_augend = acc_even;
      combine_addend = acc_odd;
    end
  end

  fme_fp32_add u_combine (
    .clk    (clk),
    .augend (combine_augend),
    .addend (combine_addend),
    .sum    (combine_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c0_valid <= stage_valid[9] && (&stage_beat[9][2:0]) && !killed(stage_tag[9]);
      c1_valid <= c0_valid && !killed(c0_tag);
      c2_valid <= c1_valid && !killed(c1_tag);
      c3_valid <= c2_valid && !killed(c2_tag);
    end
  end

  always_ff @(posedge clk) begin
    c0_tag <= stage_tag[9];
    c0_segment <= stage_beat[9][4:3];
    c1_tag <= c0_tag;
    c1_segment <= c0_segment;
    c2_tag <= c1_tag;
    c2_segment <= c1_segment;
    c3_tag <= c2_tag;
    c3_segment <= c2_segment;
    if (c1_valid) begin
      c2_segment_sum <= combine_sum;
    end
    if (c3_valid) begin
      total <= combine_sum;
    end
  end

  // C4: checkpoint compare
  logic       c4_valid;
  logic [2:0] c4_tag;
  logic [1:0] c4_segment;
  logic       c4_qbuf;
  logic       c4_over;
  logic       abort_next;
  logic       final_next;
  logic       pending_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid && !killed(c3_tag);
    end
  end

  always_ff @(posedge clk) begin
    c4_tag <= c3_tag;
    c4_segment <= c3_segment;
  end

  assign c4_qbuf = c4_tag[2];
  assign c4_over = (total > second_dist[c4_qbuf]);
  assign abort_next = c4_valid && (c4_segment != 2'd3) && abort_en[c4_qbuf]
                      && second_valid[c4_qbuf] && c4_over;
  assign final_next = c4_valid && (c4_segment == 2'd3);

  // Abandoned candidate. The scheduler can still issue its words in the
  // abort cycle and the next, so the buffer is searched for them from two
  // cycles after the abort.
  logic [WORDS-1:0] pending_match;

  for (genvar i = 0; i < WORDS; i++) begin : g_match
    assign pending_match[i] = entry_busy[i] && (entry_tag[i] == pending_tag);
  end

  assign pending_retire = pending_valid && (pending_age == 2'd2) && !(|pending_match)
                          && !final_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_age <= 2'd0;
    end else if (abort_next) begin
      pending_valid <= 1'b1;
      pending_age <= 2'd0;
    end else begin
      if (pending_retire) begin
        pending_valid <= 1'b0;
      end
      if (pending_age != 2'd2) begin
        pending_age <= pending_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort_next) begin
      pending_tag <= c4_tag;
    end
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
      abort_tag <= 3'd0;
      upd_valid <= 1'b0;
      upd_qbuf <= 1'b0;
      retire_valid <= 1'b0;
      retire_qbuf <= 1'b0;
    end else begin
      abort_valid <= abort_next;
      abort_tag <= c4_tag;
      upd_valid <= final_next;
      upd_qbuf <= c4_qbuf;
      retire_valid <= final_next || pending_retire;
      retire_qbuf <= final_next ? c4_qbuf : pending_tag[2];
    end
  end

  always_ff @(posedge clk) begin
    upd_dist <= total;
    upd_index <= last_index;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(iss_valid && entry_busy[issue_slot]));
      assert (!(rsp_valid && (entry_full[response_slot] || !entry_busy[response_slot])));
      assert (!(abort_next && pending_valid));
      assert (!(c0_valid && c2_valid));
    end
  end

endmodule
