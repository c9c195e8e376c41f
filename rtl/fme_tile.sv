// Match tile of Grus-FME
//
// A tile runs the queries that the spine commits to it, one after the other
// in commit order, on LANES distance lanes. The scheduler feeds the lanes
// with candidate words read through the crossbar, the tracker keeps the best
// and second-best candidate of each query buffer, and the result unit sends
// a query's result once every candidate of it has retired. The tile also
// holds its own bank of the candidate store behind the crossbar target port.

module fme_tile
  import fme_pkg::*;
(
  // crossbar initiator
  output logic                        xi_req_valid,
  output logic                        xi_req_lane,
  output logic [2:0]                  xi_req_bank,
  output logic [9:0]                  xi_req_addr,
  input  logic [LANES-1:0]            xi_credit,
  input  logic                        xi_rsp_valid,
  input  logic                        xi_rsp_lane,
  input  logic [127:0]                xi_rsp_data,

  // crossbar target
  input  logic                        xt_req_valid,
  input  logic [9:0]                  xt_req_addr,
  output logic [127:0]                xt_rsp_data,

  // write bus
  input  logic                        wr_valid,
  input  logic [1:0]                  wr_kind,
  input  logic [9:0]                  wr_addr,
  input  logic [127:0]                wr_data,
  output logic [1:0]                  wr_credit,

  // results
  output logic                        rs_valid,
  output logic                        rs_last,
  output logic [63:0]                 rs_data,
  input  logic                        rs_credit,

  // clock, reset and test
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // response port
  logic                        rsp_valid;
  logic                        rsp_lane;
  logic [127:0]                rsp_data;

  // write-bus unit
  logic                        qw_valid;
  logic [5:0]                  qw_addr;
  logic [63:0]                 qw_data;
  logic                        queue_wr_valid;
  logic [7:0]                  queue_wr_addr;
  logic [31:0]                 queue_wr_data;
  logic                        queue_wr_grant;
  logic                        control_valid;
  logic                        control_discard;
  logic [15:0]                 control_tag;
  logic [8:0]                  control_count;
  logic                        control_abort_en;
  logic                        store_valid;
  logic [9:0]                  store_addr;
  logic [127:0]                store_data;
  logic                        store_done;

  // query-buffer control
  logic                        fill_qbuf;
  logic                        commit_valid;
  logic [1:0][8:0]             query_count;
  logic [1:0]                  abort_en;
  logic                        release_valid;
  logic                        release_qbuf;
  logic [15:0]                 release_tag;
  logic                        result_ready;

  // scheduler
  logic [LANES-1:0]            iss_valid;
  logic [2:0]                  iss_tag;
  logic [3:0]                  iss_word;
  logic [8:0]                  iss_index;

  // tracker
  logic [1:0]                  tracker_busy;
  logic [1:0]                  best_valid;
  logic [1:0][31:0]            best_dist;
  logic [1:0][8:0]             best_index;
  logic [1:0]                  second_valid;
  logic [1:0][31:0]            second_dist;
  logic [1:0][8:0]             second_index;

  // lanes
  logic [LANES-1:0]            word_taken;
  logic [LANES-1:0]            abort_valid;
  logic [LANES-1:0][2:0]       abort_tag;
  logic [LANES-1:0]            upd_valid;
  logic [LANES-1:0]            upd_qbuf;
  logic [LANES-1:0][31:0]      upd_dist;
  logic [LANES-1:0][8:0]       upd_index;
  logic [LANES-1:0]            retire_valid;
  logic [LANES-1:0]            retire_qbuf;

  // Reset port register, like every other tile input. It delays the tile's
  // reset by one cycle against the spine's, which the spine allows for
  // because it sends nothing in its first cycles out of reset.
  logic                        reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Response port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= xi_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_lane <= xi_rsp_lane;
    rsp_data <= xi_rsp_data;
  end

  fme_write_unit u_write (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .wr_valid         (wr_valid),
    .wr_kind          (wr_kind),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_credit        (wr_credit),
    .fill_qbuf        (fill_qbuf),
    .qw_valid         (qw_valid),
    .qw_addr          (qw_addr),
    .qw_data          (qw_data),
    .queue_wr_valid   (queue_wr_valid),
    .queue_wr_addr    (queue_wr_addr),
    .queue_wr_data    (queue_wr_data),
    .queue_wr_grant   (queue_wr_grant),
    .control_valid    (control_valid),
    .control_discard  (control_discard),
    .control_tag      (control_tag),
    .control_count    (control_count),
    .control_abort_en (control_abort_en),
    .store_valid      (store_valid),
    .store_addr       (store_addr),
    .store_data       (store_data),
    .store_done       (store_done)
  );

  fme_bank u_bank (
    .clk          (clk),
    .rst_n        (reset_n),
    .xt_req_valid (xt_req_valid),
    .xt_req_addr  (xt_req_addr),
    .xt_rsp_data  (xt_rsp_data),
    .store_valid  (store_valid),
    .store_addr   (store_addr),
    .store_data   (store_data),
    .store_done   (store_done)
  );

  fme_query_ctrl u_query (
    .clk              (clk),
    .rst_n            (reset_n),
    .control_valid    (control_valid),
    .control_discard  (control_discard),
    .control_tag      (control_tag),
    .control_count    (control_count),
    .control_abort_en (control_abort_en),
    .fill_qbuf        (fill_qbuf),
    .commit_valid     (commit_valid),
    .query_count      (query_count),
    .abort_en         (abort_en),
    .retire_valid     (retire_valid),
    .retire_qbuf      (retire_qbuf),
    .tracker_busy     (tracker_busy),
    .result_ready     (result_ready),
    .release_valid    (release_valid),
    .release_qbuf     (release_qbuf),
    .release_tag      (release_tag)
  );

  fme_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (reset_n),
    .commit_valid   (commit_valid),
    .commit_qbuf    (fill_qbuf),
    .query_count    (query_count),
    .queue_wr_valid (queue_wr_valid),
    .queue_wr_addr  (queue_wr_addr),
    .queue_wr_data  (queue_wr_data),
    .queue_wr_grant (queue_wr_grant),
    .word_taken     (word_taken),
    .abort_valid    (abort_valid),
    .abort_tag      (abort_tag),
    .iss_valid      (iss_valid),
    .iss_tag        (iss_tag),
    .iss_word       (iss_word),
    .iss_index      (iss_index),
    .xi_req_valid   (xi_req_valid),
    .xi_req_lane    (xi_req_lane),
    .xi_req_bank    (xi_req_bank),
    .xi_req_addr    (xi_req_addr),
    .xi_credit      (xi_credit)
  );

  fme_tracker u_tracker (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .upd_valid    (upd_valid),
    .upd_qbuf     (upd_qbuf),
    .upd_dist     (upd_dist),
    .upd_index    (upd_index),
    .clear_valid  (release_valid),
    .clear_qbuf   (release_qbuf),
    .busy         (tracker_busy),
    .best_valid   (best_valid),
    .best_dist    (best_dist),
    .best_index   (best_index),
    .second_valid (second_valid),
    .second_dist  (second_dist),
    .second_index (second_index)
  );

  fme_result u_result (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .best_valid    (best_valid[release_qbuf]),
    .best_dist     (best_dist[release_qbuf]),
    .best_index    (best_index[release_qbuf]),
    .second_valid  (second_valid[release_qbuf]),
    .second_dist   (second_dist[release_qbuf]),
    .second_index  (second_index[release_qbuf]),
    .ready         (result_ready),
    .rs_valid      (rs_valid),
    .rs_last       (rs_last),
    .rs_data       (rs_data),
    .rs_credit     (rs_credit)
  );

  // Distance lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fme_lane u_lane (
      .clk          (clk),
      .rst_n        (reset_n),
      .iss_valid    (iss_valid[l]),
      .iss_tag      (iss_tag),
      .iss_word     (iss_word),
      .iss_index    (iss_index),
      .rsp_valid    (rsp_valid && rsp_lane == 1'(l)),
      .rsp_data     (rsp_data),
      .qw_valid     (qw_valid),
      .qw_addr      (qw_addr),
      .qw_data      (qw_data),
      .abort_en     (abort_en),
      .second_valid (second_valid),
      .second_dist  (second_dist),
      .word_taken   (word_taken[l]),
      .abort_valid  (abort_valid[l]),
      .abort_tag    (abort_tag[l]),
      .upd_valid    (upd_valid[l]),
      .upd_qbuf     (upd_qbuf[l]),
      .upd_dist     (upd_dist[l]),
      .upd_index    (upd_index[l]),
      .retire_valid (retire_valid[l]),
      .retire_qbuf  (retire_qbuf[l])
    );
  end

endmodule
