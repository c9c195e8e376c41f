// Write-bus unit of a match tile
//
// Beats from the spine are registered at the port and sorted into two pools
// of four entries: store words for the bank and everything else for the
// query buffer being filled. The query pool head is worked off in order. A
// query word is written as two 64-bit beats into every lane's query SRAM, a
// candidate beat as four 32-bit entries into the candidate queue, and a
// control beat commits or discards the filling buffer. A pool credit is
// returned on wr_credit only when its entry leaves the pool.

module fme_write_unit
  import fme_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // spine ports
  input  logic          wr_valid,
  input  logic [1:0]    wr_kind,
  input  logic [9:0]    wr_addr,
  input  logic [127:0]  wr_data,
  output logic [1:0]    wr_credit,

  // query buffer being filled
  input  logic          fill_qbuf,

  // lane query SRAMs
  output logic          qw_valid,
  output logic [5:0]    qw_addr,
  output logic [63:0]   qw_data,

  // candidate queue
  output logic          queue_wr_valid,
  output logic [7:0]    queue_wr_addr,
  output logic [31:0]   queue_wr_data,
  input  logic          queue_wr_grant,

  // commit and discard
  output logic          control_valid,
  output logic          control_discard,
  output logic [15:0]   control_tag,
  output logic [8:0]    control_count,
  output logic          control_abort_en,

  // bank stores
  output logic          store_valid,
  output logic [9:0]    store_addr,
  output logic [127:0]  store_data,
  input  logic          store_done
);

  logic          in_valid;
  logic [1:0]    in_kind;
  logic [9:0]    in_addr;
  logic [127:0]  in_data;

  logic          query_head_valid;
  logic [139:0]  query_head;
  logic          query_pop;
  logic [1:0]    head_kind;
  logic [9:0]    head_addr;
  logic [127:0]  head_data;
  logic [1:0]    step;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= wr_kind;
    in_addr <= wr_addr;
    in_data <= wr_data;
  end

  // Pools
  fme_write_pool #(
    .WIDTH (140),
    .DEPTH (QPOOL_DEPTH)
  ) u_query_pool (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (in_valid && in_kind != WR_STORE),
    .push_data  ({in_kind, in_addr, in_data}),
    .pop        (query_pop),
    .head_valid (query_head_valid),
    .head_data  (query_head)
  );

  fme_write_pool #(
    .WIDTH (138),
    .DEPTH (SPOOL_DEPTH)
  ) u_store_pool (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (in_valid && in_kind == WR_STORE),
    .push_data  ({in_addr, in_data}),
    .pop        (store_done),
    .head_valid (store_valid),
    .head_data  ({store_addr, store_data})
  );

  assign head_kind = query_head[139:138];
  assign head_addr = query_head[137:128];
  assign head_data = query_head[127:0];

  // Query pool head
  always_comb begin
    queue_wr_valid = query_head_valid && head_kind == WR_CAND;
    queue_wr_addr = {fill_qbuf, head_addr[4:0], step};
    queue_wr_data = head_data[32 * step +: 32];

    control_valid = query_head_valid && head_kind == WR_CTRL;
    control_discard = head_addr[0];
    control_tag = head_data[15:0];
    control_count = head_data[24:16];
    control_abort_en = head_data[32];

    query_pop = 1'b0;
    if (query_head_valid) begin
      case (head_kind)
        WR_QUERY: query_pop = step[0];
        WR_CAND:  query_pop = queue_wr_grant && step == 2'd3;
        default:  query_pop = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 2'd0;
    end else if (query_pop) begin
      step <= 2'd0;
    end else if (query_head_valid && head_kind == WR_QUERY) begin
      step <= step + 2'd1;
    end else if (queue_wr_grant) begin
      step <= step + 2'd1;
    end
  end

  // Query SRAM beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qw_valid <= 1'b0;
    end else begin
      qw_valid <= query_head_valid && head_kind == WR_QUERY;
    end
  end

  always_ff @(posedge clk) begin
    qw_addr <= {fill_qbuf, head_addr[3:0], step[0]};
    qw_data <= step[0] ? head_data[127:64] : head_data[63:0];
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit <= 2'b00;
    end else begin
      wr_credit <= {store_done, query_pop};
    end
  end

endmodule
