// Crossbar at the centre of the spine. Each lane's requests wait in a queue of
// XBAR_QUEUE_DEPTH entries. Every cycle a tile offers one lane's head, alternating
// between its lanes, and each bank's round-robin arbiter grants one offer, so no
// tile gets two grants in a cycle. After the grant the path is fixed: granted
// request register (edge 2), the target tile (edges 3 to 5), the bank data register
// (edge 6) and the switch output per tile (edge 7), steered by the grant delayed
// four cycles.

module fme_xbar
  import fme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // initiators, one per tile
  input  logic [TILES-1:0]            xi_req_valid,
  input  logic [TILES-1:0]            xi_req_lane,
  input  logic [TILES-1:0][2:0]       xi_req_bank,
  input  logic [TILES-1:0][9:0]       xi_req_addr,
  output logic [TILES-1:0][LANES-1:0] xi_credit,
  output logic [TILES-1:0]            xi_rsp_valid,
  output logic [TILES-1:0]            xi_rsp_lane,
  output logic [TILES-1:0][127:0]     xi_rsp_data,

  // targets, one per bank
  output logic [TILES-1:0]            xt_req_valid,
  output logic [TILES-1:0][9:0]       xt_req_addr,
  input  logic [TILES-1:0][127:0]     xt_rsp_data
);

  // lane queues (edge 1)
  logic [TILES-1:0][LANES-1:0]       head_valid;
  logic [TILES-1:0][LANES-1:0][2:0]  head_bank;
  logic [TILES-1:0][LANES-1:0][9:0]  head_addr;
  logic [TILES-1:0][LANES-1:0]       queue_pop;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic push;

      if (LANES == 1) begin : g_one
        assign push = xi_req_valid[t];
      end else begin : g_many
        assign push = xi_req_valid[t] && xi_req_lane[t] == 1'(l);
      end

      fme_xbar_queue #(
        .DEPTH(XBAR_QUEUE_DEPTH),
        .WIDTH(13)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .push(push),
        .push_data({xi_req_bank[t], xi_req_addr[t]}),
        .pop(queue_pop[t][l]),
        .head_valid(head_valid[t][l]),
        .head_data({head_bank[t][l], head_addr[t][l]})
      );
    end
  end

  // one offer per tile
  logic [TILES-1:0]      offer_valid;
  logic [TILES-1:0]      offer_lane;
  logic [TILES-1:0][2:0] offer_bank;
  logic [TILES-1:0][9:0] offer_addr;
  logic [TILES-1:0]      lane_turn;

  for (genvar t = 0; t < TILES; t++) begin : g_offer
    if (LANES == 1) begin : g_one
      assign offer_lane[t] = 1'b0;
      assign offer_valid[t] = head_valid[t][0];
      assign offer_bank[t] = head_bank[t][0];
      assign offer_addr[t] = head_addr[t][0];
    end else begin : g_two
      assign offer_lane[t] = head_valid[t][1] && (!head_valid[t][0] || lane_turn[t]);
      assign offer_valid[t] = head_valid[t] != '0;
      assign offer_bank[t] = offer_lane[t] ? head_bank[t][1] : head_bank[t][0];
      assign offer_addr[t] = offer_lane[t] ? head_addr[t][1] : head_addr[t][0];
    end
  end

  // Alternate the offer whenever both lanes wait, granted or not, so a lane whose
  // bank is busy does not hold back the other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_turn <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (head_valid[t] == '1) begin
          lane_turn[t] <= !offer_lane[t];
        end
      end
    end
  end

  // bank arbitration
  logic [TILES-1:0][TILES-1:0]  bank_request;
  logic [TILES-1:0][TILES-1:0]  bank_grant;
  logic [TILES-1:0]             tile_granted;
  logic [TILES-1:0][2:0]        tile_bank;

  always_comb begin
    for (int b = 0; b < TILES; b++) begin
      for (int t = 0; t < TILES; t++) begin
        bank_request[b][t] = offer_valid[t] && offer_bank[t] == 3'(b);
      end
    end
  end

  for (genvar b = 0; b < TILES; b++) begin : g_bank
    fme_xbar_arbiter #(
      .WIDTH(TILES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(bank_request[b]),
      .grant(bank_grant[b])
    );
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_granted[t] = 1'b0;
      tile_bank[t] = offer_bank[t];
      for (int b = 0; b < TILES; b++) begin
        if (bank_grant[b][t]) begin
          tile_granted[t] = 1'b1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        queue_pop[t][l] = tile_granted[t] && offer_lane[t] == 1'(l);
      end
    end
  end

  // granted requests (edge 2) and queue credits
  logic [TILES-1:0][9:0] grant_addr;

  always_comb begin
    for (int b = 0; b < TILES; b++) begin
      grant_addr[b] = '0;
      for (int t = 0; t < TILES; t++) begin
        grant_addr[b] = grant_addr[b] | (bank_grant[b][t] ? offer_addr[t] : 10'd0);
      end
    end
  end

  logic [TILES-1:0]      rsp_valid_2;
  logic [TILES-1:0]      rsp_lane_2;
  logic [TILES-1:0][2:0] rsp_bank_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xt_req_valid <= '0;
      xi_credit <= '0;
      rsp_valid_2 <= '0;
    end else begin
      for (int b = 0; b < TILES; b++) begin
        xt_req_valid[b] <= bank_grant[b] != '0;
      end
      xi_credit <= queue_pop;
      rsp_valid_2 <= tile_granted;
    end
  end

  always_ff @(posedge clk) begin
    xt_req_addr <= grant_addr;
    rsp_lane_2 <= offer_lane;
    rsp_bank_2 <= tile_bank;
  end

  // grant delay to the data registers (edges 3 to 5)
  logic [TILES-1:0] bank_valid_3;
  logic [TILES-1:0] bank_valid_4;
  logic [TILES-1:0] bank_valid_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid_3 <= '0;
      bank_valid_4 <= '0;
      bank_valid_5 <= '0;
    end else begin
      bank_valid_3 <= xt_req_valid;
      bank_valid_4 <= bank_valid_3;
      bank_valid_5 <= bank_valid_4;
    end
  end

  // grant delay to the switch (edges 3 to 6)
  logic [TILES-1:0]            rsp_valid_3;
  logic [TILES-1:0]            rsp_valid_4;
  logic [TILES-1:0]            rsp_valid_5;
  logic [TILES-1:0]            rsp_valid_6;
  logic [TILES-1:0]            rsp_lane_3;
  logic [TILES-1:0]            rsp_lane_4;
  logic [TILES-1:0]            rsp_lane_5;
  logic [TILES-1:0]            rsp_lane_6;
  logic [TILES-1:0][2:0]       rsp_bank_3;
  logic [TILES-1:0][2:0]       rsp_bank_4;
  logic [TILES-1:0][2:0]       rsp_bank_5;
  logic [TILES-1:0][TILES-1:0] rsp_select_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_3 <= '0;
      rsp_valid_4 <= '0;
      rsp_valid_5 <= '0;
      rsp_valid_6 <= '0;
    end else begin
      rsp_valid_3 <= rsp_valid_2;
      rsp_valid_4 <= rsp_valid_3;
      rsp_valid_5 <= rsp_valid_4;
      rsp_valid_6 <= rsp_valid_5;
    end
  end

  always_ff @(posedge clk) begin
    rsp_lane_3 <= rsp_lane_2;
    rsp_lane_4 <= rsp_lane_3;
    rsp_lane_5 <= rsp_lane_4;
    rsp_lane_6 <= rsp_lane_5;
    rsp_bank_3 <= rsp_bank_2;
    rsp_bank_4 <= rsp_bank_3;
    rsp_bank_5 <= rsp_bank_4;
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < TILES; b++) begin
        rsp_select_6[t][b] <= rsp_bank_5[t] == 3'(b);
      end
    end
  end

  // bank data registers (edge 6)
  logic [TILES-1:0][127:0] bank_data;

  for (genvar b = 0; b < TILES; b++) begin : g_bank_data
    logic         data_clk;
    logic [127:0] data;

    fme_clkgate u_clkgate (
      .clk(clk),
      .en(bank_valid_5[b]),
      .test_en(test_mode),
      .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= xt_rsp_data[b];
    end

    assign bank_data[b] = data;
  end

  // switch outputs (edge 7)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xi_rsp_valid <= '0;
    end else begin
      xi_rsp_valid <= rsp_valid_6;
    end
  end

  always_ff @(posedge clk) begin
    xi_rsp_lane <= rsp_lane_6;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_switch
    logic         data_clk;
    logic [127:0] selected;
    logic [127:0] data;

    fme_clkgate u_clkgate (
      .clk(clk),
      .en(rsp_valid_6[t]),
      .test_en(test_mode),
      .gclk(data_clk)
    );

    always_comb begin
      selected = '0;
      for (int b = 0; b < TILES; b++) begin
        selected = selected | (rsp_select_6[t][b] ? bank_data[b] : 128'd0);
      end
    end

    always_ff @(posedge data_clk) begin
      data <= selected;
    end

    assign xi_rsp_data[t] = data;
  end

endmodule
