// Top-level testbench of fme_top, driven and checked from tests/cases
`timescale 1ns / 1ps

module fme_tb;

  localparam int QUERY_BEATS = 32768;
  localparam int LOAD_BEATS = 16384;
  localparam int QUERIES = 2048;
  localparam int LOADS = 1024;
  localparam int COMMANDS = 4096;
  localparam int APB_SLOTS = 16;
  localparam int SCAN = 74;

  // commands
  localparam int OP_END = 0;
  localparam int OP_QUERY = 1;
  localparam int OP_LOAD = 2;
  localparam int OP_LOAD_NOW = 3;
  localparam int OP_WAIT_LOADS = 4;
  localparam int OP_WAIT_QHDR = 5;
  localparam int OP_WAIT_RESULTS = 6;
  localparam int OP_DELAY = 7;
  localparam int OP_STALL = 8;
  localparam int OP_APB_WRITE = 9;
  localparam int OP_APB_READ = 10;
  localparam int OP_WAIT_APB = 11;
  localparam int OP_CORE_RESET = 12;
  localparam int OP_APB_RESET = 13;
  localparam int OP_CHECK_COUNTERS = 14;
  localparam int OP_FIGURE_START = 15;
  localparam int OP_FIGURE_END = 16;
  localparam int OP_QUERY_PARTIAL = 17;
  localparam int OP_LOAD_PARTIAL = 18;
  localparam int OP_JUNK = 19;
  localparam int OP_THRU = 20;
  localparam int OP_TEST_MODE = 21;
  localparam int OP_RESULT_CUT = 22;

  // query states
  localparam byte WAITING = 0;
  localparam byte LIVE = 1;
  localparam byte DONE = 2;
  localparam byte LOST = 3;

  // APB requests
  localparam int APB_ACCESS = 0;
  localparam int APB_RESET = 1;
  localparam int APB_JUNK = 2;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_RESULTS = 12'h010;
  localparam logic [11:0] REG_QUERY_ERRORS = 12'h014;
  localparam logic [11:0] REG_LOAD_ERRORS = 12'h018;

  // minimum reset lengths
  localparam int CORE_RESET_MIN = 24;
  localparam int APB_RESET_MIN = 4;

  // A counter read lags the core by up to 8 pclk cycles from its setup
  // phase, which comes one pclk cycle before the sample, and the core's
  // counters follow the result port by two clk cycles.
  localparam int SNAPSHOT_LAG_NS = 90;
  localparam int HISTORY = 256;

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
  logic res_tready = 1'b0;
  logic [63:0] res_tdata;
  logic res_tlast;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic test_mode = 1'b0;
  logic thru_in_valid = 1'b0;
  logic [287:0] thru_in_data = '0;
  logic thru_out_valid;
  logic [287:0] thru_out_data;
  logic [SCAN-1:0] scan_out;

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
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .thru_in_valid(thru_in_valid),
    .thru_in_data(thru_in_data),
    .thru_out_valid(thru_out_valid),
    .thru_out_data(thru_out_data),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in({SCAN{1'b0}}),
    .scan_out(scan_out)
  );

  // clocks
  real clk_half_ns = 0.625;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) clk_half_ns = text.atoreal() / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // pclk runs at 10.05 ns, so its edges slide across every phase of clk
  initial begin
    #(3.3);
    forever #(5.025) pclk = ~pclk;
  end

  // stimulus and expected results
  logic [131:0] query_beat [QUERY_BEATS];
  logic [131:0] load_beat [LOAD_BEATS];
  logic [447:0] expected [QUERIES];
  logic [63:0] command [COMMANDS];
  int tag_query [65536];

  string test_name = "";
  string data_name = "";
  int query_packets = 0;
  int load_packets = 0;
  longint cycle_limit = 0;

  // run state
  longint cycle = 0;
  longint progress_cycle = 0;
  int failures = 0;
  bit checking = 1'b0;
  int junk_left = 0;
  bit core_reset_on = 1'b0;
  bit core_reset_done = 1'b0;
  int apb_resets_done = 0;

  // query driver
  int q_pos = 0;
  int q_packet = 0;
  int q_beat = 0;
  int q_permit = 0;
  int q_headers = 0;
  int q_finished = 0;
  bit q_stopped = 1'b0;
  int q_cut [QUERIES];
  int q_gate [QUERIES];
  longint q_tlast_cycle [QUERIES];
  byte query_state [QUERIES];
  int query_epoch [QUERIES];
  int live = 0;

  // load driver
  int l_pos = 0;
  int l_packet = 0;
  int l_beat = 0;
  int l_permit = 0;
  int l_done = 0;
  int l_presented = 0;
  bit l_stopped = 1'b0;
  bit load_pending = 1'b0;
  int l_cut [LOADS];

  // result monitor
  bit res_second = 1'b0;
  int res_query = -1;
  bit res_waiting = 1'b0;
  logic [64:0] res_held = '0;
  longint last_result_cycle = 0;
  int latency_checks = 0;
  int tightest_slack = 0;

  // counts since the last core reset, and their values at recent clk edges
  int results_seen = 0;
  int error_results = 0;
  int load_errors = 0;
  int results_history [HISTORY];
  int error_history [HISTORY];
  int load_error_history [HISTORY];
  int counter_floor [3];
  longint core_reset_cycle = 0;

  // result cut: res_tready is held low from the next beat 0 taken
  bit res_cut_armed = 1'b0;
  bit res_cut_holding = 1'b0;

  // back-pressure in percent
  int query_gap = 0;
  int load_gap = 0;
  int result_low = 0;
  int thru_percent = 0;

  logic [31:0] drive_random = 32'h2545_F491;
  logic [31:0] apb_random = 32'h9E37_79B9;

  // reset windows seen on clk
  int rst_low = 0;
  int rst_high = 100;
  int preset_low_clk = 0;

  // reset windows seen on pclk
  int preset_low = 0;
  int apb_rel_edges = 0;

  // through-bus history, one entry per clk edge
  logic [288:0] thru_sent [8];
  logic [287:0] thru_last_valid [8];
  bit thru_any [8];
  int thru_latency = -1;

  // test_mode at the last four clk edges, bit 0 the latest; with test_mode
  // high every clock gate is on, so the through-bus data registers load in
  // every cycle and the last valid beat is no longer held
  logic [3:0] thru_test = '0;
  bit thru_held = 1'b1;

  // figure
  bit figure_armed = 1'b0;
  bit figure_started = 1'b0;
  longint figure_start_cycle = 0;
  longint figure_dims = 0;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 30) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endtask

  // expected-result fields
  function automatic logic [15:0] exp_tag(int k);
    return expected[k][15:0];
  endfunction

  function automatic int exp_lo(int k);
    return int'(expected[k][31:16]);
  endfunction

  function automatic int exp_hi(int k);
    return int'(expected[k][47:32]);
  endfunction

  function automatic int exp_split(int k);
    return int'(expected[k][63:48]);
  endfunction

  function automatic logic [63:0] exp_beat(int k, int beat);
    if (query_epoch[k] >= exp_split(k)) return beat == 0 ? expected[k][255:192] : expected[k][319:256];
    return beat == 0 ? expected[k][127:64] : expected[k][191:128];
  endfunction

  function automatic logic [63:0] exp_care(int k);
    return expected[k][383:320];
  endfunction

  function automatic bit exp_error(int k);
    return expected[k][384];
  endfunction

  function automatic bit exp_no_result(int k);
    return expected[k][385];
  endfunction

  // cycles allowed from the query's tlast to its last result beat, 0 for none
  function automatic int exp_within(int k);
    return int'(expected[k][431:400]);
  endfunction

  // files
  initial begin
    string seed;
    for (int t = 0; t < 65536; t++) tag_query[t] = -1;
    for (int k = 0; k < QUERIES; k++) begin
      q_cut[k] = -1;
      q_gate[k] = 0;
      query_state[k] = WAITING;
      query_epoch[k] = 0;
    end
    for (int k = 0; k < LOADS; k++) l_cut[k] = -1;
    for (int k = 0; k < 8; k++) begin
      thru_sent[k] = '0;
      thru_last_valid[k] = '0;
      thru_any[k] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    data_name = test_name;
    if ($value$plusargs("seed=%s", seed)) data_name = {test_name, "_", seed};
    if (test_name == "compare_noabort") data_name = "workload";

    $readmemh({"tests/cases/", test_name == "compare_noabort" ? test_name : data_name, ".cmd.hex"}, command);
    $readmemh({"tests/cases/", data_name, ".qry.hex"}, query_beat);
    $readmemh({"tests/cases/", data_name, ".ld.hex"}, load_beat);
    $readmemh({"tests/cases/", data_name, ".exp.hex"}, expected);
    if (command[0][63:48] !== 16'h464D) begin
      $display("BENCH FAIL: tests/cases has no commands for %s", data_name);
      $finish;
    end
    cycle_limit = longint'(command[0][47:32]) * 1024;
    query_packets = int'(command[0][31:16]);
    load_packets = int'(command[0][15:0]);
    for (int k = 0; k < query_packets; k++) begin
      if (tag_query[exp_tag(k)] != -1) begin
        $display("BENCH FAIL: tag %04h used twice", exp_tag(k));
        $finish;
      end
      tag_query[exp_tag(k)] = k;
    end
    for (int i = 0; i < data_name.len(); i++) drive_random = xorshift(drive_random ^ 32'(data_name[i]));
  end

  // core clock: drivers, monitors and checks, in this order
  always @(posedge clk) begin
    bit q_xfer;
    bit l_xfer;
    bit r_xfer;
    bit blocked;
    cycle++;
    q_xfer = qry_tvalid && qry_tready;
    l_xfer = ld_tvalid && ld_tready;
    r_xfer = res_tvalid && res_tready;
    if (q_xfer || l_xfer || r_xfer) progress_cycle = cycle;
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $finish;
    end
    if (cycle - progress_cycle > 40000) begin
      fail($sformatf("watchdog: no transfer for 40000 cycles, %0d queries without a result", live));
      for (int k = 0; k < query_packets; k++) begin
        if (query_state[k] == LIVE) $display("BENCH FAIL: query %0d (tag %04h) has no result", k, exp_tag(k));
      end
      $finish;
    end

    // reset windows
    if (!rst_n) begin
      rst_low++;
      rst_high = 0;
    end else begin
      rst_low = 0;
      if (rst_high < 100) rst_high++;
    end
    if (!preset_n) preset_low_clk++;
    else preset_low_clk = 0;

    thru_test = {thru_test[2:0], test_mode};
    check_thru();
    drive_thru();
    checking = junk_left == 0 && core_reset_done && apb_resets_done > 0;

    if (junk_left > 0) begin
      junk_left--;
      drive_junk(junk_left > 0);
    end else begin
      // outputs while the core is in reset
      if (rst_low > 4 || (rst_low == 0 && rst_high <= 2 && core_reset_done)) begin
        if (qry_tready || ld_tready || res_tvalid)
          fail($sformatf("qry_tready %0b ld_tready %0b res_tvalid %0b while the core is in reset (%0d edges %s rst_n %s)",
                         qry_tready, ld_tready, res_tvalid, rst_low > 0 ? rst_low : rst_high,
                         rst_low > 0 ? "since" : "after", rst_low > 0 ? "fell" : "rose"));
      end

      if (checking) begin
        if (q_xfer && l_xfer) fail("query and load beats accepted in the same cycle");
        blocked = preset_low_clk > 4;
        if (q_xfer && q_beat == 0 && blocked)
          fail($sformatf("query header accepted while the APB side is in reset (%0d clk edges since preset_n fell, %0d pclk edges since it rose)",
                         preset_low_clk, preset_n ? apb_rel_edges : 0));
        if (q_xfer && q_beat == 0 && load_pending) fail("query header accepted while a load waits or runs");
        if (l_xfer && l_beat == 0 && q_beat != 0) fail("load header accepted inside a query packet");
      end

      query_driver(q_xfer);
      load_driver(l_xfer);
      result_monitor(r_xfer);
    end
    results_history[int'(cycle % HISTORY)] = results_seen;
    error_history[int'(cycle % HISTORY)] = error_results;
    load_error_history[int'(cycle % HISTORY)] = load_errors;
  end

  task automatic query_header(int k);
    q_headers++;
    query_epoch[k] = l_done;
    if (figure_armed && !figure_started) begin
      figure_started = 1'b1;
      figure_start_cycle = cycle;
    end
    if (exp_no_result(k) || q_cut[k] >= 0) begin
      query_state[k] = LOST;
      return;
    end
    query_state[k] = LIVE;
    live++;
    if (l_done < exp_lo(k) || l_done > exp_hi(k))
      fail($sformatf("query %0d (tag %04h) header accepted after %0d loads, expected %0d to %0d",
                     k, exp_tag(k), l_done, exp_lo(k), exp_hi(k)));
  endtask

  task automatic query_driver(bit xfer);
    bit gap;
    if (xfer) begin
      if (q_beat == 0) query_header(q_packet);
      q_beat++;
      if (query_beat[q_pos][128]) begin
        q_tlast_cycle[q_packet] = cycle;
        q_packet++;
        q_beat = 0;
        q_finished++;
      end else if (q_cut[q_packet] == q_beat) begin
        q_stopped = 1'b1;
      end
      q_pos++;
    end

    drive_random = xorshift(drive_random);
    gap = (drive_random % 100) < query_gap;
    if (core_reset_on || q_stopped) begin
      qry_tvalid <= 1'b0;
    end else if (qry_tvalid && !xfer) begin
      // a beat stays until it is taken
    end else if (q_packet < q_permit && !gap && (q_beat != 0 || l_presented >= q_gate[q_packet])) begin
      qry_tvalid <= 1'b1;
      qry_tdata <= query_beat[q_pos][127:0];
      qry_tlast <= query_beat[q_pos][128];
    end else begin
      qry_tvalid <= 1'b0;
    end
  endtask

  task automatic load_driver(bit xfer);
    bit gap;
    if (ld_tvalid && l_beat == 0) begin
      if (l_packet >= l_presented) l_presented = l_packet + 1;
      load_pending = 1'b1;
    end
    if (xfer) begin
      l_beat++;
      if (load_beat[l_pos][128]) begin
        if (load_beat[l_pos][129]) load_errors++;
        l_packet++;
        l_beat = 0;
        l_done++;
        load_pending = 1'b0;
      end else if (l_cut[l_packet] == l_beat) begin
        l_stopped = 1'b1;
        l_done++;
      end
      l_pos++;
    end

    drive_random = xorshift(drive_random);
    gap = (drive_random % 100) < load_gap;
    if (core_reset_on || l_stopped) begin
      ld_tvalid <= 1'b0;
    end else if (ld_tvalid && !xfer) begin
      // a beat stays until it is taken
    end else if (l_packet < l_permit && !gap) begin
      ld_tvalid <= 1'b1;
      ld_tdata <= load_beat[l_pos][127:0];
      ld_tlast <= load_beat[l_pos][128];
    end else begin
      ld_tvalid <= 1'b0;
    end
  endtask

  task automatic result_monitor(bit xfer);
    int k;
    logic [63:0] want;
    logic [63:0] care;
    if (checking && res_waiting && rst_n && rst_high > 2) begin
      if (!res_tvalid) fail("res_tvalid fell before its beat was taken");
      else if ({res_tlast, res_tdata} !== res_held) fail("result beat changed while res_tready was low");
    end
    res_waiting = res_tvalid && !res_tready;
    res_held = {res_tlast, res_tdata};

    if (xfer && checking) begin
      if (!res_second) begin
        k = tag_query[res_tdata[63:48]];
        res_query = -1;
        if (k < 0 || k >= query_packets) begin
          fail($sformatf("result with unknown tag %04h: %016h", res_tdata[63:48], res_tdata));
        end else if (query_state[k] != LIVE) begin
          fail($sformatf("result for query %0d (tag %04h) that is not in flight (state %0d): %016h",
                         k, exp_tag(k), query_state[k], res_tdata));
        end else begin
          res_query = k;
          want = exp_beat(k, 0);
          if (res_tdata !== want)
            fail($sformatf("query %0d tag %04h beat 0: expected %016h, seen %016h", k, exp_tag(k), want, res_tdata));
        end
        if (res_tlast) fail("res_tlast on result beat 0");
        res_second = 1'b1;
      end else begin
        k = res_query;
        if (k >= 0) begin
          want = exp_beat(k, 1);
          care = exp_care(k);
          if (((res_tdata ^ want) & care) != 0)
            fail($sformatf("query %0d tag %04h beat 1: expected %016h, seen %016h", k, exp_tag(k), want, res_tdata));
          if (exp_within(k) > 0) check_latency(k);
          query_state[k] = DONE;
          live--;
          if (exp_error(k)) error_results++;
        end
        if (!res_tlast) fail("res_tlast missing on result beat 1");
        results_seen++;
        res_second = 1'b0;
        last_result_cycle = cycle;
      end
    end
    if (xfer && res_second && res_cut_armed) res_cut_holding = 1'b1;

    drive_random = xorshift(drive_random);
    res_tready <= (drive_random % 100) >= result_low && !res_cut_holding;
  endtask

  task automatic check_latency(int k);
    int latency;
    latency = int'(cycle - q_tlast_cycle[k]);
    if (latency > exp_within(k))
      fail($sformatf("query %0d tag %04h: result %0d cycles after its tlast, allowed %0d",
                     k, exp_tag(k), latency, exp_within(k)));
    if (latency_checks == 0 || exp_within(k) - latency < tightest_slack) tightest_slack = exp_within(k) - latency;
    latency_checks++;
  endtask

  task automatic drive_junk(bit more);
    drive_random = xorshift(drive_random);
    qry_tvalid <= more & drive_random[0];
    qry_tlast <= drive_random[1] & drive_random[2];
    qry_tdata <= {4{xorshift(drive_random ^ 32'h1111)}};
    ld_tvalid <= more & drive_random[3];
    ld_tlast <= drive_random[4] & drive_random[5];
    ld_tdata <= {4{xorshift(drive_random ^ 32'h2222)}} & {112'h0, 16'h03FF};
    res_tready <= drive_random[6];
  endtask

  // through-bus: a stamp of the driving edge in bits 31:0
  task automatic drive_thru();
    logic [287:0] data;
    bit valid;
    int slot;
    drive_random = xorshift(drive_random);
    valid = (drive_random % 100) < thru_percent;
    for (int w = 1; w < 9; w++) begin
      drive_random = xorshift(drive_random);
      data[32 * w +: 32] = drive_random;
    end
    data[31:0] = cycle[31:0];
    thru_in_valid <= valid;
    thru_in_data <= data;
    slot = int'(cycle % 8);
    thru_sent[slot] = {valid, data};
    thru_last_valid[slot] = valid ? data : thru_last_valid[int'((cycle - 1) % 8)];
    thru_any[slot] = valid || thru_any[int'((cycle - 1) % 8)];
  endtask

  task automatic check_thru();
    int slot;
    longint latency;
    if (cycle < 6) return;
    slot = int'((cycle - 4) % 8);
    if (thru_out_valid !== thru_sent[slot][288]) begin
      fail($sformatf("thru_out_valid %0b, expected %0b from three edges before", thru_out_valid, thru_sent[slot][288]));
    end else if (thru_test[3:1] == 3'b111) begin
      thru_held = 1'b0;
      if (thru_out_data !== thru_sent[slot][287:0])
        fail("thru_out_data is not the input of three edges before while test_mode forces the clock gates on");
    end else if (thru_test[3:1] != 3'b000) begin
      thru_held = 1'b0;
    end else if (thru_out_valid) begin
      thru_held = 1'b1;
      latency = cycle - 1 - longint'(thru_out_data[31:0]);
      if (thru_latency < 0) thru_latency = int'(latency);
      if (thru_out_data !== thru_sent[slot][287:0])
        fail($sformatf("through-bus beat after %0d edges, expected after 3", latency));
    end else if (thru_held && thru_any[slot] && thru_out_data !== thru_last_valid[slot]) begin
      fail("thru_out_data did not hold its last beat while valid was low");
    end
  endtask

  // APB clock: reset windows and idle outputs
  always @(posedge pclk) begin
    if (!preset_n) begin
      preset_low++;
      apb_rel_edges = 0;
    end else begin
      preset_low = 0;
      if (apb_rel_edges < 100) apb_rel_edges++;
    end
    if (preset_low >= 3 && apb_pready) fail("apb_pready high during the APB reset");
    if (preset_n && apb_rel_edges <= 2 && apb_resets_done > 0 && apb_pready)
      fail($sformatf("apb_pready high %0d pclk edges after preset_n rose", apb_rel_edges));
    if (checking && !apb_psel && apb_rel_edges >= 4 && apb_prdata !== 32'h0)
      fail($sformatf("apb_prdata %08h outside an access", apb_prdata));
  end

  // APB master: a queue of accesses, resets and junk, run in order
  int apb_kind [APB_SLOTS];
  logic [31:0] apb_address [APB_SLOTS];
  logic [31:0] apb_data [APB_SLOTS];
  logic [31:0] apb_expect [APB_SLOTS];
  int apb_head = 0;
  int apb_tail = 0;

  task automatic apb_push(int kind, logic [31:0] address, logic [31:0] data, logic [31:0] expect_value);
    while (apb_tail - apb_head >= APB_SLOTS) @(negedge clk);
    apb_kind[apb_tail % APB_SLOTS] = kind;
    apb_address[apb_tail % APB_SLOTS] = address;
    apb_data[apb_tail % APB_SLOTS] = data;
    apb_expect[apb_tail % APB_SLOTS] = expect_value;
    apb_tail++;
  endtask

  task automatic wait_apb();
    while (apb_head != apb_tail) @(negedge clk);
  endtask

  // The master drives on the falling edge of pclk and samples on the rising
  // edge, because Verilator runs nonblocking assignments in an initial block
  // as blocking ones.
  initial begin
    int slot;
    @(negedge pclk);
    forever begin
      if (apb_head == apb_tail) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        @(negedge pclk);
      end else begin
        slot = apb_head % APB_SLOTS;
        case (apb_kind[slot])
          APB_ACCESS: apb_access(apb_address[slot], apb_data[slot], apb_expect[slot]);
          APB_RESET: apb_reset_pulse(int'(apb_address[slot]), apb_data[slot][0], apb_data[slot][1]);
          default: apb_junk(int'(apb_address[slot]));
        endcase
        apb_head++;
      end
    end
  end

  // address bits: 11:0 address, 16 error expected, 17 no wait, 18 no data check,
  // 19 write, 20 STATUS.READY only, 21 counter against the result history
  task automatic apb_access(logic [31:0] address, logic [31:0] data, logic [31:0] expect_value);
    int waits;
    bit settled;
    bit write;
    string kind;
    write = address[19];
    kind = write ? "write" : "read";
    settled = apb_rel_edges >= 4;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address[11:0];
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    waits = 0;
    while (!apb_pready) begin
      waits++;
      @(posedge pclk);
    end
    if (settled && waits > 0) fail($sformatf("APB access to %03h took %0d wait states", address[11:0], waits));
    if (apb_pslverr !== address[16])
      fail($sformatf("APB %s of %03h: pslverr %0b, expected %0b", kind, address[11:0],
                     apb_pslverr, address[16]));
    if (address[21]) begin
      check_counter(address[11:0], apb_prdata);
    end else if (address[20]) begin
      if (apb_prdata[0] !== expect_value[0])
        fail($sformatf("STATUS read %08h, READY expected %0b", apb_prdata, expect_value[0]));
    end else if ((!write && !address[18] || address[16]) && apb_prdata !== (write ? 32'h0 : expect_value)) begin
      fail($sformatf("APB %s of %03h: prdata %08h, expected %08h", kind, address[11:0],
                     apb_prdata, write ? 32'h0 : expect_value));
    end
    progress_cycle = cycle;
    @(negedge pclk);
    apb_penable = 1'b0;
  endtask

  // A counter read must lie between the bench's own count one snapshot lag
  // before the sample and its count now, and never below the last read.
  task automatic check_counter(logic [11:0] address, logic [31:0] value);
    int which;
    int lag;
    int low;
    int high;
    int slot;
    lag = int'(real'(SNAPSHOT_LAG_NS) / (2.0 * clk_half_ns)) + 3;
    which = address == REG_RESULTS ? 0 : (address == REG_QUERY_ERRORS ? 1 : 2);
    if (cycle - lag <= core_reset_cycle) begin
      fail($sformatf("counter read of %03h within the snapshot lag of a core reset", address));
      return;
    end
    slot = int'((cycle - lag) % HISTORY);
    case (which)
      0: begin
        low = results_history[slot];
        high = results_seen;
      end
      1: begin
        low = error_history[slot];
        high = error_results;
      end
      default: begin
        low = load_error_history[slot];
        high = load_errors;
      end
    endcase
    if (int'(value) < low || int'(value) > high || int'(value) < counter_floor[which])
      fail($sformatf("counter %03h read %0d, expected %0d to %0d and at least the last read %0d",
                     address, value, low, high, counter_floor[which]));
    else counter_floor[which] = int'(value);
  endtask

  // preset_n low for a number of pclk cycles, optionally with a read or a
  // write of CTRL started inside the reset, which must wait until the reset
  // is over; the read returns the reset value
  task automatic apb_reset_pulse(int length, bit hold, bit hold_write);
    int edges;
    preset_n = 1'b0;
    for (int i = 1; i <= length; i++) begin
      @(negedge pclk);
      if (hold && i == 2) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = hold_write;
        apb_paddr = REG_CTRL;
        apb_pwdata = 32'h0;
      end
      if (hold && i == 3) apb_penable = 1'b1;
    end
    preset_n = 1'b1;
    apb_resets_done++;
    if (hold) begin
      edges = 0;
      do begin
        @(posedge pclk);
        edges++;
      end while (!apb_pready && edges < 50);
      if (edges < 3) fail($sformatf("held APB access completed %0d pclk edges after preset_n rose", edges));
      if (apb_prdata !== (hold_write ? 32'h0 : 32'h1) || apb_pslverr)
        fail($sformatf("held APB %s of CTRL: prdata %08h pslverr %0b", hold_write ? "write" : "read",
                       apb_prdata, apb_pslverr));
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  task automatic apb_junk(int length);
    preset_n = 1'b1;
    for (int i = 0; i < length; i++) begin
      apb_random = xorshift(apb_random);
      apb_psel = apb_random[0];
      apb_penable = apb_random[1];
      apb_pwrite = apb_random[2];
      apb_paddr = {7'h0, apb_random[7:3]};
      apb_pwdata = xorshift(apb_random);
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // waits of the command sequencer, all on the falling edge of clk
  task automatic wait_query_headers();
    while (q_headers < q_permit) @(negedge clk);
  endtask

  task automatic wait_loads();
    while (l_done < l_permit) @(negedge clk);
  endtask

  task automatic wait_results();
    while (q_finished < q_permit || l_done < l_permit || live > 0 || res_second) @(negedge clk);
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    core_reset_on = 1'b1;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_reset_on = 1'b0;
    core_reset_done = 1'b1;

    // queries in flight are lost; started packets are dropped
    for (int k = 0; k < query_packets; k++) begin
      if (query_state[k] == LIVE) query_state[k] = LOST;
    end
    live = 0;
    if (q_beat != 0) begin
      while (!query_beat[q_pos][128]) q_pos++;
      q_pos++;
      q_packet++;
      q_beat = 0;
      q_finished++;
    end
    q_stopped = 1'b0;
    if (l_beat != 0) begin
      while (!load_beat[l_pos][128]) l_pos++;
      l_pos++;
      l_packet++;
      l_beat = 0;
      if (!l_stopped) l_done++;
    end
    l_stopped = 1'b0;
    load_pending = 1'b0;
    res_second = 1'b0;
    res_waiting = 1'b0;
    res_cut_armed = 1'b0;
    res_cut_holding = 1'b0;
    results_seen = 0;
    error_results = 0;
    load_errors = 0;
    for (int i = 0; i < 3; i++) counter_floor[i] = 0;
    core_reset_cycle = cycle;
  endtask

  // Both resets are held around a window of test_mode, which forces every
  // clock gate on and takes the resets straight from the pins, and each
  // reset stays low for its minimum length after test_mode falls.
  task automatic test_mode_window(int cycles);
    apb_push(APB_RESET, 32'(cycles / 8 + APB_RESET_MIN + 2), 0, 0);
    while (preset_n) @(negedge clk);
    rst_n = 1'b0;
    core_reset_on = 1'b1;
    repeat (2) @(negedge clk);
    test_mode = 1'b1;
    repeat (cycles) @(negedge clk);
    test_mode = 1'b0;
    core_reset(CORE_RESET_MIN);
    wait_apb();
  endtask

  task automatic check_counters();
    wait_results();
    // snapshots lag the core by up to 8 pclk cycles
    repeat (120) @(negedge clk);
    apb_push(APB_ACCESS, {20'h0, REG_RESULTS}, 0, results_seen);
    apb_push(APB_ACCESS, {20'h0, REG_QUERY_ERRORS}, 0, error_results);
    apb_push(APB_ACCESS, {20'h0, REG_LOAD_ERRORS}, 0, load_errors);
    apb_push(APB_ACCESS, {20'h0, REG_STATUS}, 0, 32'h3);
    wait_apb();
  endtask

  // command sequencer
  // The core's resets are synchronous: until a first core reset has passed
  // the synchronizer and the row stations' reset register, the tiles'
  // registers and reset inputs hold their power-up values (random in the
  // gate-level runs), and a tile's protocol assertions would judge that
  // state. They are on from the end of the first core reset, which holds
  // rst_n low for CORE_RESET_MIN edges or more.
  initial begin
    $assertoff;
    wait (core_reset_done);
    $asserton;
  end

  initial begin
    int pc;
    int op;
    int a;
    logic [31:0] b;
    string figure_name;
    real rate;
    longint span;
    #1;
    @(negedge clk);
    pc = 2;
    forever begin
      op = int'(command[pc][63:56]);
      a = int'(command[pc][55:32]);
      b = command[pc][31:0];
      pc++;
      if (op == OP_END) break;
      case (op)
        OP_QUERY: begin
          for (int i = 0; i < a; i++) begin
            q_gate[q_permit] = b[0] ? l_permit : 0;
            q_permit++;
          end
        end
        OP_QUERY_PARTIAL: begin
          q_cut[q_permit] = a;
          q_permit++;
        end
        OP_LOAD: begin
          wait_query_headers();
          wait_loads();
          l_permit += a;
        end
        OP_LOAD_NOW: begin
          wait_loads();
          l_permit += a;
        end
        OP_LOAD_PARTIAL: begin
          wait_query_headers();
          wait_loads();
          l_cut[l_permit] = a;
          l_permit++;
        end
        OP_WAIT_LOADS: wait_loads();
        OP_WAIT_QHDR: wait_query_headers();
        OP_WAIT_RESULTS: wait_results();
        OP_DELAY: repeat (a) @(negedge clk);
        OP_STALL: begin
          query_gap = (a >> 16) & 255;
          load_gap = (a >> 8) & 255;
          result_low = a & 255;
        end
        OP_APB_WRITE: begin
          apb_push(APB_ACCESS, 32'(a) | 32'h80000, b, 0);
          if (!a[17]) wait_apb();
        end
        OP_APB_READ: begin
          apb_push(APB_ACCESS, 32'(a), 0, b);
          if (!a[17]) wait_apb();
        end
        OP_WAIT_APB: wait_apb();
        OP_CORE_RESET: core_reset(a);
        OP_APB_RESET: begin
          apb_push(APB_RESET, 32'(a), {30'h0, b[2], b[0]}, 0);
          if (!b[1]) wait_apb();
        end
        OP_CHECK_COUNTERS: check_counters();
        OP_FIGURE_START: begin
          figure_dims = longint'(b);
          figure_armed = 1'b1;
          figure_started = 1'b0;
        end
        OP_FIGURE_END: begin
          wait_results();
          span = last_result_cycle - figure_start_cycle + 1;
          rate = real'(figure_dims) / real'(span);
          figure_name = a == 1 ? "dims_per_cycle_noabort" : "dims_per_cycle";
          $display("FIGURE %s %0.2f", figure_name, rate);
          $display("FIGURE %s_span_cycles %0d", figure_name, span);
          figure_armed = 1'b0;
        end
        OP_JUNK: begin
          core_reset_done = 1'b0;
          apb_resets_done = 0;
          rst_n = 1'b1;
          apb_push(APB_JUNK, 32'(a / 8), 0, 0);
          junk_left = a;
          while (junk_left > 0) @(negedge clk);
          wait_apb();
        end
        OP_THRU: thru_percent = a;
        OP_TEST_MODE: test_mode_window(a);
        OP_RESULT_CUT: begin
          res_cut_armed = a[0];
          res_cut_holding = 1'b0;
          while (res_cut_armed && !res_cut_holding) @(negedge clk);
        end
        default: begin
          fail($sformatf("unknown command %0d at %0d", op, pc - 1));
          $finish;
        end
      endcase
    end

    if (q_finished != query_packets || l_done != load_packets)
      fail($sformatf("commands ended with %0d of %0d queries and %0d of %0d loads sent",
                     q_finished, query_packets, l_done, load_packets));
    if (thru_latency >= 0) $display("FIGURE thru_latency_cycles %0d", thru_latency);
    if (latency_checks > 0)
      $display("result latency: %0d queries checked, least slack %0d cycles", latency_checks, tightest_slack);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
