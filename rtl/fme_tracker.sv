// Best and second-best tracker of a match tile
//
// Each query buffer has its own set of best and second-best candidates,
// ranked by the key {distance, index}. Every lane's final compare is
// registered in its own pending register, so two updates are taken in one
// cycle. One update at a time is then compared against its set and written
// in the next cycle, so every compare sees the set as left by the update
// before it. A lane delivers at most one update per 32 cycles, which leaves
// the pending registers ample time to drain.

module fme_tracker
  import fme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // final compares
  input  logic [LANES-1:0]      upd_valid,
  input  logic [LANES-1:0]      upd_qbuf,
  input  logic [LANES-1:0][31:0] upd_dist,
  input  logic [LANES-1:0][8:0] upd_index,

  // read-out
  input  logic                  clear_valid,
  input  logic                  clear_qbuf,
  output logic [1:0]            busy,
  output logic [1:0]            best_valid,
  output logic [1:0][31:0]      best_dist,
  output logic [1:0][8:0]       best_index,
  output logic [1:0]            second_valid,
  output logic [1:0][31:0]      second_dist,
  output logic [1:0][8:0]       second_index
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LANES-1:0]            pending_valid;
  logic [LANES-1:0]            pending_qbuf;
  logic [LANES-1:0][40:0]      pending_key;

  logic                        take;
  logic [LANE_BITS-1:0]        take_lane;
  logic                        take_qbuf;
  logic [40:0]                 take_key;

  logic                        compare_valid;
  logic                        compare_qbuf;
  logic [40:0]                 compare_key;
  logic                        below_best;
  logic                        below_second;

  logic [1:0][40:0]            best_key;
  logic [1:0][40:0]            second_key;
  logic [1:0]                  best_load;
  logic [1:0]                  second_load;
  logic [1:0]                  best_clk;
  logic [1:0]                  second_clk;

  // Pending updates
  always_comb begin
    take = 1'b0;
    take_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (pending_valid[l]) begin
        take = !compare_valid;
        take_lane = LANE_BITS'(l);
      end
    end
    take_qbuf = pending_qbuf[take_lane];
    take_key = pending_key[take_lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (upd_valid[l]) begin
          pending_valid[l] <= 1'b1;
        end else if (take && take_lane == LANE_BITS'(l)) begin
          pending_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (upd_valid[l]) begin
        pending_qbuf[l] <= upd_qbuf[l];
        pending_key[l] <= {upd_dist[l], upd_index[l]};
      end
    end
  end

  // Compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    compare_qbuf <= take_qbuf;
    compare_key <= take_key;
    below_best <= !best_valid[take_qbuf] || take_key < best_key[take_qbuf];
    below_second <= !second_valid[take_qbuf] || take_key < second_key[take_qbuf];
  end

  // Set update
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      best_load[q] = compare_valid && compare_qbuf == 1'(q) && below_best;
      second_load[q] = compare_valid && compare_qbuf == 1'(q) && (below_best || below_second);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 2'b00;
      second_valid <= 2'b00;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (clear_valid && clear_qbuf == 1'(q)) begin
          best_valid[q] <= 1'b0;
          second_valid[q] <= 1'b0;
        end else begin
          if (best_load[q]) begin
            best_valid[q] <= 1'b1;
          end
          if (second_load[q]) begin
            second_valid[q] <= below_best ? best_valid[q] : 1'b1;
          end
        end
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_set
    logic [40:0] best;
    logic [40:0] second;

    assign best_key[q] = best;
    assign second_key[q] = second;

    fme_clkgate u_best_gate (
      .clk     (clk),
      .en      (best_load[q]),
      .test_en (test_mode),
      .gclk    (best_clk[q])
    );

    fme_clkgate u_second_gate (
      .clk     (clk),
      .en      (second_load[q]),
      .test_en (test_mode),
      .gclk    (second_clk[q])
    );

    always_ff @(posedge best_clk[q]) begin
      best <= compare_key;
    end

    always_ff @(posedge second_clk[q]) begin
      second <= below_best ? best : compare_key;
    end

    assign best_dist[q] = best_key[q][40:9];
    assign best_index[q] = best_key[q][8:0];
    assign second_dist[q] = second_key[q][40:9];
    assign second_index[q] = second_key[q][8:0];
  end

  // Updates still in flight
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      busy[q] = compare_valid && compare_qbuf == 1'(q);
      for (int l = 0; l < LANES; l++) begin
        busy[q] = busy[q] || (pending_valid[l] && pending_qbuf[l] == 1'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        assert (!(upd_valid[l] && pending_valid[l] && !(take && take_lane == LANE_BITS'(l))));
      end
    end
  end

endmodule
