// Uncontended bank read latency of every tile to every bank
`timescale 1ns / 1ps

module fme_bank_latency_tb;

  import fme_pkg::*;

  localparam int SLOT = 37;
  localparam int QUERY_LIMIT = 3 * TILES * TILES;
  localparam int CYCLE_LIMIT = 200000;
  localparam int CORE_RESET_MIN = 24;
  localparam int APB_RESET_MIN = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  logic qry_tvalid = 1'b0;
  logic qry_tready;
  logic [127:0] qry_tdata = '0;
  logic qry_tlast = 1'b0;
  logic ld_tvalid = 1'b0;
  logic ld_tready;
  logic [127:0] ld_tdata = '0;
  logic ld_tlast = 1'b0;
  logic res_tvalid;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic thru_out_valid;
  logic [287:0] thru_out_data;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  fme_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .qry_tvalid(qry_tvalid),
    .qry_tready(qry_tready),
    .qry_tdata(qry_tdata),
    .qry_tlast(qry_tlast),
    .ld_tvalid(ld_tvalid),
    .ld_tready(ld_tready),
    .ld_tdata(ld_tdata),
    .ld_tlast(ld_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .thru_in_valid(1'b0),
    .thru_in_data(288'h0),
    .thru_out_valid(thru_out_valid),
    .thru_out_data(thru_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // clocks and resets at their minimum lengths
  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5.025 pclk = ~pclk;
  end

  initial begin
    repeat (CORE_RESET_MIN) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_MIN) @(negedge pclk);
    preset_n = 1'b1;
  end

  // The lane's response register is edge 9 of the crossbar path. Its write
  // pointer advances with every word written, so a change of the pointer marks
  // the cycle in which the word is held there.
  logic [7:0][3:0] response_slot;

  assign response_slot[0] = 4'(dut.u_tile_0.g_lane[0].u_lane.response_slot);
  assign response_slot[1] = 4'(dut.u_tile_1.g_lane[0].u_lane.response_slot);
  assign response_slot[2] = 4'(dut.u_tile_2.g_lane[0].u_lane.response_slot);
  assign response_slot[3] = 4'(dut.u_tile_3.g_lane[0].u_lane.response_slot);
  assign response_slot[4] = 4'(dut.u_tile_4.g_lane[0].u_lane.response_slot);
  assign response_slot[5] = 4'(dut.u_tile_5.g_lane[0].u_lane.response_slot);
  assign response_slot[6] = 4'(dut.u_tile_6.g_lane[0].u_lane.response_slot);
  assign response_slot[7] = 4'(dut.u_tile_7.g_lane[0].u_lane.response_slot);

  function automatic logic [127:0] store_word(int bank, int word);
    return {4{8'(bank), 8'(word), 16'hA5C3}};
  endfunction

  // stimulus: the eight loads, then one query at a time with one candidate,
  // bank (query / 8) % 8, so that dispatch in turn gives every pair
  logic [128:0] load_beat [TILES * 17];
  int load_pos = 0;
  int query_sent = 0;
  int query_beat = 0;
  bit result_second = 1'b0;
  bit waiting = 1'b0;
  longint finish_cycle = 0;
  int limit = 9;

  function automatic logic [128:0] query_packet_beat(int query, int beat);
    int bank;
    bank = (query / TILES) % TILES;
    if (beat == 0) return {1'b0, 96'h0, 16'd1, 16'(query)};
    if (beat <= 16) return {1'b0, 128'h0};
    return {1'b1, 112'h0, 16'(bank * 64 + SLOT)};
  endfunction

  initial begin
    for (int b = 0; b < TILES; b++) begin
      load_beat[17 * b] = {1'b0, 112'h0, 16'(b * 64 + SLOT)};
      for (int w = 0; w < 16; w++) load_beat[17 * b + 1 + w] = {w == 15, store_word(b, w)};
    end
    void'($value$plusargs("limit=%d", limit));
    if (LANES != 1) $fatal(1, "BANK LATENCY FAIL: the testbench probes one lane a tile, LANES is %0d", LANES);
  end

  // reads in flight per tile, oldest first; the first port_ahead of them
  // have reached the tile port and wait for the lane register
  longint request_cycle [TILES][$];
  logic [12:0] request_target [TILES][$];
  int port_ahead [TILES];

  // figures per tile and bank
  int lane_min [TILES][TILES];
  int lane_max [TILES][TILES];
  int port_max [TILES][TILES];
  int words [TILES][TILES];
  int failures = 0;
  logic [7:0][3:0] last_slot = '0;
  longint cycle = 0;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      port_ahead[t] = 0;
      for (int b = 0; b < TILES; b++) begin
        lane_min[t][b] = 1 << 30;
        lane_max[t][b] = -1;
        port_max[t][b] = -1;
        words[t][b] = 0;
      end
    end
  end

  task automatic fail(string message);
    failures++;
    $display("BANK LATENCY FAIL cycle %0d: %s", cycle, message);
  endtask

  // Sampled at each rising edge before it takes effect, so a signal seen
  // here was set by the edge before; a difference of cycles is a difference
  // of edges.
  always @(posedge clk) begin
    int latency;
    int bank;
    logic [12:0] target;
    cycle++;

    for (int t = 0; t < TILES; t++) begin
      // edge 9: the word is in the lane's response register
      if (response_slot[t] != last_slot[t]) begin
        if (port_ahead[t] == 0) begin
          fail($sformatf("tile %0d: lane register written without a response at the port", t));
        end else begin
          latency = int'(cycle - request_cycle[t].pop_front());
          target = request_target[t].pop_front();
          port_ahead[t]--;
          bank = int'(target[12:10]);
          if (latency < lane_min[t][bank]) lane_min[t][bank] = latency;
          if (latency > lane_max[t][bank]) lane_max[t][bank] = latency;
          words[t][bank]++;
        end
      end

      // edge 7: the response reaches the tile port
      if (dut.xi_rsp_valid[t]) begin
        if (port_ahead[t] >= request_cycle[t].size()) begin
          fail($sformatf("tile %0d: response without a request", t));
        end else begin
          latency = int'(cycle - request_cycle[t][port_ahead[t]]);
          target = request_target[t][port_ahead[t]];
          port_ahead[t]++;
          bank = int'(target[12:10]);
          if (dut.xi_rsp_data[t] !== store_word(bank, int'(target[3:0])))
            fail($sformatf("tile %0d: word %0d of bank %0d slot %0d came back as %032h", t, target[3:0], bank,
                           target[9:4], dut.xi_rsp_data[t]));
          if (latency > port_max[t][bank]) port_max[t][bank] = latency;
        end
      end

      // edge 0: the request leaves the tile
      if (dut.xi_req_valid[t]) begin
        request_cycle[t].push_back(cycle);
        request_target[t].push_back({dut.xi_req_bank[t], dut.xi_req_addr[t]});
      end
    end
    last_slot = response_slot;

    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: the run did not end");
      report();
    end
    if (finish_cycle > 0 && cycle == finish_cycle) report();
    drive();
  end

  task automatic drive();
    if (ld_tvalid && ld_tready) load_pos++;
    if (qry_tvalid && qry_tready) begin
      query_beat++;
      if (qry_tlast) begin
        query_sent++;
        query_beat = 0;
        waiting = 1'b1;
      end
    end
    if (res_tvalid) begin
      if (!result_second && res_tdata[63:48] != 16'(query_sent - 1))
        fail($sformatf("result with tag %0d, expected %0d", res_tdata[63:48], query_sent - 1));
      if (result_second) waiting = 1'b0;
      result_second = !result_second;
    end

    if (finish_cycle == 0 && !waiting && (all_measured() || query_sent == QUERY_LIMIT)) finish_cycle = cycle + 20;

    ld_tvalid <= load_pos < TILES * 17;
    ld_tdata <= load_beat[load_pos][127:0];
    ld_tlast <= load_beat[load_pos][128];
    qry_tvalid <= load_pos == TILES * 17 && !waiting && finish_cycle == 0;
    qry_tdata <= query_packet_beat(query_sent, query_beat)[127:0];
    qry_tlast <= query_packet_beat(query_sent, query_beat)[128];
  endtask

  function automatic bit all_measured();
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < TILES; b++) begin
        if (words[t][b] == 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report();
    string line;
    int missing;
    int worst;
    missing = 0;
    worst = 0;

    $display("Bank read latency in clk cycles, from xi_req_valid at the tile port (edge 0) to the lane's response register (edge 9)");
    $display("tile   bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7");
    for (int t = 0; t < TILES; t++) begin
      line = $sformatf("%4d ", t);
      for (int b = 0; b < TILES; b++) begin
        if (words[t][b] == 0) begin
          missing++;
          line = {line, "       -"};
        end else begin
          if (lane_max[t][b] > worst) worst = lane_max[t][b];
          line = {line, $sformatf("%8d", lane_max[t][b])};
        end
      end
      $display("%s", line);
    end

    $display("Port to port, xi_req_valid to xi_rsp_valid at the tile (edges 0 to 7)");
    $display("tile   bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7");
    for (int t = 0; t < TILES; t++) begin
      line = $sformatf("%4d ", t);
      for (int b = 0; b < TILES; b++) begin
        line = {line, port_max[t][b] < 0 ? "       -" : $sformatf("%8d", port_max[t][b])};
      end
      $display("%s", line);
    end

    // every word of every read counts, and all of a tile's figures must agree
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < TILES; b++) begin
        if (words[t][b] == 0) continue;
        if (lane_max[t][b] > limit)
          fail($sformatf("tile %0d bank %0d: %0d cycles, over the limit of %0d", t, b, lane_max[t][b], limit));
        if (lane_min[t][b] != lane_max[t][b])
          fail($sformatf("tile %0d bank %0d: words took %0d to %0d cycles", t, b, lane_min[t][b], lane_max[t][b]));
        if (words[t][0] > 0 && lane_max[t][b] != lane_max[t][0])
          fail($sformatf("tile %0d: bank %0d takes %0d cycles, bank 0 %0d", t, b, lane_max[t][b], lane_max[t][0]));
      end
    end
    if (missing > 0) fail($sformatf("%0d of %0d tile-bank pairs not measured", missing, TILES * TILES));

    if (failures == 0) begin
      $display("BANK LATENCY PASS: %0d of %0d pairs measured, every read %0d cycles (limit %0d), equal for all banks",
               TILES * TILES, TILES * TILES, worst, limit);
      $finish;
      return;
    end
    $display("BANK LATENCY FAIL: %0d failures (limit %0d cycles, worst %0d)", failures, limit, worst);
    $fatal(1, "bank latency check failed");
  endtask

endmodule
