// Query-buffer control of a match tile
//
// The tile has two query buffers, filled and run in turn. A commit stores
// the tag, count and ABORT_EN of the filling buffer and hands it to the
// scheduler, and a discard leaves it free for the next query. Every retired
// candidate is counted against its buffer. The oldest query is released to
// the result unit once all its candidates have retired and the tracker holds
// no update of it, and its buffer is free again from then on.

module fme_query_ctrl
  import fme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // commit and discard
  input  logic                  control_valid,
  input  logic                  control_discard,
  input  logic [15:0]           control_tag,
  input  logic [8:0]            control_count,
  input  logic                  control_abort_en,
  output logic                  fill_qbuf,
  output logic                  commit_valid,

  // running queries
  output logic [1:0][8:0]       query_count,
  output logic [1:0]            abort_en,

  // retirement
  input  logic [LANES-1:0]      retire_valid,
  input  logic [LANES-1:0]      retire_qbuf,
  input  logic [1:0]            tracker_busy,

  // release
  input  logic                  result_ready,
  output logic                  release_valid,
  output logic                  release_qbuf,
  output logic [15:0]           release_tag
);

  localparam int RETIRE_BITS = $clog2(LANES + 1);

  logic [1:0]            committed;
  logic [1:0]            complete;
  logic [1:0][15:0]      query_tag;
  logic [1:0][8:0]       retired;
  logic [1:0][RETIRE_BITS-1:0] retire_count;
  logic                  result_qbuf;

  assign commit_valid = control_valid && !control_discard;

  // Fill pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_qbuf <= 1'b0;
    end else if (commit_valid) begin
      fill_qbuf <= !fill_qbuf;
    end
  end

  // Query parameters
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (commit_valid && fill_qbuf == 1'(q)) begin
        query_tag[q] <= control_tag;
        query_count[q] <= control_count;
        abort_en[q] <= control_abort_en;
      end
    end
  end

  // Retire counts
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      retire_count[q] = '0;
      for (int l = 0; l < LANES; l++) begin
        retire_count[q] = retire_count[q] + RETIRE_BITS'(retire_valid[l] && retire_qbuf[l] == 1'(q));
      end
    end
  end

  // Completion is compared one cycle late to keep the 9-bit compare off the
  // release path. It is cleared at commit, so a stale match of the previous
  // query in the same buffer cannot release the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 2'b00;
      complete <= 2'b00;
      retired <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (commit_valid && fill_qbuf == 1'(q)) begin
          committed[q] <= 1'b1;
          complete[q] <= 1'b0;
          retired[q] <= '0;
        end else begin
          if (release_valid && release_qbuf == 1'(q)) begin
            committed[q] <= 1'b0;
          end
          complete[q] <= committed[q] && retired[q] == query_count[q];
          retired[q] <= retired[q] + 9'(retire_count[q]);
        end
      end
    end
  end

  // Release in commit order
  assign release_qbuf = result_qbuf;
  assign release_tag = query_tag[result_qbuf];
  assign release_valid = committed[result_qbuf] && complete[result_qbuf] && !tracker_busy[result_qbuf] && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_qbuf <= 1'b0;
    end else if (release_valid) begin
      result_qbuf <= !result_qbuf;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!commit_valid || (control_count != 9'd0 && control_count <= 9'd256));
      for (int q = 0; q < 2; q++) begin
        assert (retire_count[q] == '0 || committed[q]);
        assert (!committed[q] || retired[q] <= query_count[q]);
        assert (!(commit_valid && fill_qbuf == 1'(q) && committed[q]));
      end
    end
  end

endmodule
