// Candidate scheduler of a match tile
//
// The scheduler reads pairs of candidate indices from the queue SRAM into a
// four-entry prefetch FIFO, in commit order of the query buffers. Every lane
// holds a current candidate, whose words it issues in order 0 to 15, and a
// next one that takes over in the cycle the last word goes out. One crossbar
// read is sent per cycle for the tile, round robin over the lanes that hold
// a centre-queue credit and have fewer than RSP_BUFFER_WORDS words issued
// and not yet taken.

module fme_scheduler
  import fme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // committed queries
  input  logic                  commit_valid,
  input  logic                  commit_qbuf,
  input  logic [1:0][8:0]       query_count,

  // candidate queue writes
  input  logic                  queue_wr_valid,
  input  logic [7:0]            queue_wr_addr,
  input  logic [31:0]           queue_wr_data,
  output logic                  queue_wr_grant,

  // lanes
  input  logic [LANES-1:0]      word_taken,
  input  logic [LANES-1:0]      abort_valid,
  input  logic [LANES-1:0][2:0] abort_tag,
  output logic [LANES-1:0]      iss_valid,
  output logic [2:0]            iss_tag,
  output logic [3:0]            iss_word,
  output logic [8:0]            iss_index,

  // crossbar initiator
  output logic                  xi_req_valid,
  output logic                  xi_req_lane,
  output logic [2:0]            xi_req_bank,
  output logic [9:0]            xi_req_addr,
  input  logic [LANES-1:0]      xi_credit
);

  localparam int FIFO_DEPTH = 4;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int CREDIT_BITS = $clog2(XBAR_QUEUE_DEPTH + 1);
  localparam int WINDOW_BITS = $clog2(RSP_BUFFER_WORDS + 1);

  // queue reader
  logic [1:0]            list_pending;
  logic                  read_qbuf;
  logic [6:0]            read_entry;
  logic [8:0]            read_end;
  logic                  read_now;
  logic                  read_pair;
  logic                  read_last;
  logic                  stage1_valid;
  logic                  stage1_qbuf;
  logic                  stage1_pair;
  logic                  stage2_valid;
  logic                  stage2_qbuf;
  logic                  stage2_pair;

  // queue SRAM port
  logic                  queue_en;
  logic                  queue_we;
  logic [7:0]            queue_addr;
  logic [31:0]           queue_wdata;
  logic [31:0]           queue_rdata;

  // prefetch FIFO, entries {qbuf, index}
  logic [2:0]            fifo_count;
  logic [2:0]            fifo_base;
  logic [2:0]            fifo_fill;
  logic [FIFO_DEPTH-1:0][9:0] fifo_entry;
  logic                  fifo_pop;
  logic [LANE_BITS-1:0]  fifo_lane;

  // lanes
  logic [LANES-1:0]                  credit_in;
  logic [LANES-1:0][CREDIT_BITS-1:0] credit;
  logic [LANES-1:0][WINDOW_BITS-1:0] window;
  logic [LANES-1:0]                  cancel_valid;
  logic [LANES-1:0][2:0]             cancel_tag;
  logic [LANES-1:0]                  cur_valid;
  logic [LANES-1:0]                  cur_qbuf;
  logic [LANES-1:0][8:0]             cur_index;
  logic [LANES-1:0][1:0]             cur_seq;
  logic [LANES-1:0][3:0]             cur_word;
  logic [LANES-1:0]                  next_valid;
  logic [LANES-1:0]                  next_qbuf;
  logic [LANES-1:0][8:0]             next_index;
  logic [LANES-1:0]                  cancel;
  logic [LANES-1:0]                  eligible;
  logic [LANES-1:0]                  grant;
  logic [LANES-1:0]                  finish;
  logic [LANES-1:0]                  next_free;
  logic [LANE_BITS-1:0]              last_lane;
  logic [LANE_BITS-1:0]              grant_lane;

  // Queue reader
  assign read_end = {1'b0, read_entry, 1'b0} + 9'd2;
  assign read_pair = read_end <= query_count[read_qbuf];
  assign read_last = read_end >= query_count[read_qbuf];
  assign fifo_fill = fifo_count + {stage1_valid, 1'b0} + {stage2_valid, 1'b0};
  assign read_now = list_pending[read_qbuf] && fifo_fill <= 3'(FIFO_DEPTH - 2);
  assign queue_wr_grant = queue_wr_valid && !read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_pending <= 2'b00;
      read_qbuf <= 1'b0;
      read_entry <= 7'd0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (commit_valid && commit_qbuf == 1'(q)) begin
          list_pending[q] <= 1'b1;
        end else if (read_now && read_last && read_qbuf == 1'(q)) begin
          list_pending[q] <= 1'b0;
        end
      end
      if (read_now) begin
        if (read_last) begin
          read_qbuf <= !read_qbuf;
          read_entry <= 7'd0;
        end else begin
          read_entry <= read_entry + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_now;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_qbuf <= read_qbuf;
    stage1_pair <= read_pair;
    stage2_qbuf <= stage1_qbuf;
    stage2_pair <= stage1_pair;
  end

  // Queue SRAM, driven straight from its port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_en <= 1'b0;
      queue_we <= 1'b0;
    end else begin
      queue_en <= read_now || queue_wr_valid;
      queue_we <= !read_now && queue_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_addr <= read_now ? {read_qbuf, read_entry} : queue_wr_addr;
    queue_wdata <= queue_wr_data;
  end

  fme_sram_256x32 u_queue (
    .clk     (clk),
    .en      (queue_en),
    .wr_en   (queue_we),
    .addr    (queue_addr),
    .wr_data (queue_wdata),
    .rd_data (queue_rdata)
  );

  // Prefetch FIFO
  assign fifo_base = fifo_count - 3'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_base + (stage2_valid ? (stage2_pair ? 3'd2 : 3'd1) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (stage2_valid && int'(fifo_base) == i) begin
        fifo_entry[i] <= {stage2_qbuf, queue_rdata[8:0]};
      end else if (stage2_valid && int'(fifo_base) + 1 == i) begin
        fifo_entry[i] <= {stage2_qbuf, queue_rdata[24:16]};
      end else if (fifo_pop && i + 1 < FIFO_DEPTH) begin
        fifo_entry[i] <= fifo_entry[i + 1];
      end
    end
  end

  // Next candidate of each lane, one refill per cycle
  always_comb begin
    fifo_pop = 1'b0;
    fifo_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      next_free[l] = !next_valid[l] || finish[l];
      if (next_free[l] && fifo_count != 3'd0) begin
        fifo_pop = 1'b1;
        fifo_lane = LANE_BITS'(l);
      end
    end
  end

  // Issue. The abort is registered before it is compared, which keeps the
  // compare off the request path. A cancelled candidate can therefore still
  // issue in the cycle of abort_valid and the next one, and the lane allows it.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cancel[l] = cancel_valid[l] && cur_valid[l] && cancel_tag[l] == {cur_qbuf[l], cur_seq[l]};
      eligible[l] = cur_valid[l] && !cancel[l] && credit[l] != '0 && int'(window[l]) < RSP_BUFFER_WORDS;
    end

    grant = '0;
    grant_lane = last_lane;
    for (int step = LANES; step >= 1; step--) begin
      if (eligible[(int'(last_lane) + step) % LANES]) begin
        grant = '0;
        grant[(int'(last_lane) + step) % LANES] = 1'b1;
        grant_lane = LANE_BITS'((int'(last_lane) + step) % LANES);
      end
    end

    for (int l = 0; l < LANES; l++) begin
      finish[l] = !cur_valid[l] || cancel[l] || (grant[l] && cur_word[l] == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= '0;
      credit_in <= '0;
      cancel_valid <= '0;
      credit <= {LANES{CREDIT_BITS'(XBAR_QUEUE_DEPTH)}};
      window <= '0;
      cur_valid <= '0;
      cur_seq <= '0;
      next_valid <= '0;
    end else begin
      if (grant != '0) begin
        last_lane <= grant_lane;
      end
      credit_in <= xi_credit;
      cancel_valid <= abort_valid;
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= credit[l] - CREDIT_BITS'(grant[l]) + CREDIT_BITS'(credit_in[l]);
        window[l] <= window[l] + WINDOW_BITS'(grant[l]) - WINDOW_BITS'(word_taken[l]);
        if (finish[l]) begin
          cur_valid[l] <= next_valid[l];
          if (next_valid[l]) begin
            cur_seq[l] <= cur_seq[l] + 2'd1;
          end
        end
        if (fifo_pop && fifo_lane == LANE_BITS'(l)) begin
          next_valid[l] <= 1'b1;
        end else if (finish[l]) begin
          next_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cancel_tag <= abort_tag;
    for (int l = 0; l < LANES; l++) begin
      if (finish[l]) begin
        cur_qbuf[l] <= next_qbuf[l];
        cur_index[l] <= next_index[l];
        cur_word[l] <= 4'd0;
      end else if (grant[l]) begin
        cur_word[l] <= cur_word[l] + 4'd1;
      end
      if (fifo_pop && fifo_lane == LANE_BITS'(l)) begin
        next_qbuf[l] <= fifo_entry[0][9];
        next_index[l] <= fifo_entry[0][8:0];
      end
    end
  end

  // Request and issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xi_req_valid <= 1'b0;
      iss_valid <= '0;
    end else begin
      xi_req_valid <= grant != '0;
      iss_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    xi_req_lane <= grant_lane[0];
    xi_req_bank <= cur_index[grant_lane][8:6];
    xi_req_addr <= {cur_index[grant_lane][5:0], cur_word[grant_lane]};
    iss_tag <= {cur_qbuf[grant_lane], cur_seq[grant_lane]};
    iss_word <= cur_word[grant_lane];
    iss_index <= cur_index[grant_lane];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        assert (int'(credit[l]) <= XBAR_QUEUE_DEPTH);
        assert (int'(window[l]) <= RSP_BUFFER_WORDS);
        assert (!(word_taken[l] && window[l] == '0));
      end
      assert (!(stage2_valid && int'(fifo_base) + (stage2_pair ? 2 : 1) > FIFO_DEPTH));
    end
  end

endmodule
