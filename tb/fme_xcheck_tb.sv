// Four-state check of the control outputs of fme_top after reset (Icarus)
`timescale 1ns / 1ps

module fme_xcheck_tb;

  import fme_pkg::*;

  localparam integer CORE_RESET_MIN = 24;
  localparam integer APB_RESET_MIN = 4;
  localparam integer RUN_CYCLES = 1200;
  localparam integer LOADS = 8;
  localparam integer QUERIES = 6;
  localparam integer SLOT = 21;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg preset_n = 1'b0;

  reg qry_tvalid = 1'b0;
  reg [127:0] qry_tdata = 128'h0;
  reg qry_tlast = 1'b0;
  reg ld_tvalid = 1'b0;
  reg [127:0] ld_tdata = 128'h0;
  reg ld_tlast = 1'b0;
  reg res_tready = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'h0;
  reg [31:0] apb_pwdata = 32'h0;
  reg thru_in_valid = 1'b0;
  reg [287:0] thru_in_data = 288'h0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [TOP_SCAN_CHAINS-1:0] scan_in = {TOP_SCAN_CHAINS{1'b0}};

  wire qry_tready;
  wire ld_tready;
  wire res_tvalid;
  wire [63:0] res_tdata;
  wire res_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire thru_out_valid;
  wire [287:0] thru_out_data;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, and both resets at their minimum lengths from time 0
  always #0.625 clk = ~clk;

  initial $timeformat(-9, 3, " ns", 0);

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

  // checks, from the first edge of each clock after both resets have risen
  reg checking = 1'b0;
  integer failures = 0;
  integer samples = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    if (rst_n && preset_n) checking <= 1'b1;
  end

  task fail(input string message);
    begin
      failures = failures + 1;
      if (failures <= 20) $display("XCHECK FAIL at %t: %0s", $realtime, message);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^{qry_tready, ld_tready, res_tvalid, res_tlast, thru_out_valid} === 1'bx)
        fail($sformatf("qry_tready %b ld_tready %b res_tvalid %b res_tlast %b thru_out_valid %b",
                       qry_tready, ld_tready, res_tvalid, res_tlast, thru_out_valid));
      if (^scan_out === 1'bx)
        fail($sformatf("scan_out %b", scan_out));
      if (res_tvalid === 1'b1 && ^res_tdata === 1'bx)
        fail($sformatf("res_tdata %h in a valid beat", res_tdata));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if (^{apb_pready, apb_pslverr} === 1'bx)
        fail($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      if (^apb_prdata === 1'bx)
        fail($sformatf("apb_prdata %h", apb_prdata));
    end
  end

  // traffic: loads of one slot in every bank, then queries against them,
  // results taken with some back-pressure, through-bus beats throughout
  reg [128:0] load_beat [0:LOADS*17-1];
  reg [128:0] query_beat [0:QUERIES*18-1];
  integer load_pos = 0;
  integer query_pos = 0;
  integer result_beats = 0;
  integer b;
  integer w;
  integer q;

  initial begin
    for (b = 0; b < LOADS; b = b + 1) begin
      load_beat[17 * b] = {1'b0, 112'h0, 16'(b * 64 + SLOT)};
      for (w = 0; w < 16; w = w + 1)
        load_beat[17 * b + 1 + w] = {w == 15, {8{8'h3F - 8'(b), 8'(8 * w + b)}}};
    end

    // header with count 8, 16 words, one candidate beat listing every bank
    for (q = 0; q < QUERIES; q = q + 1) begin
      query_beat[18 * q] = {1'b0, 96'h0, 16'd8, 16'(q + 1)};
      for (w = 0; w < 16; w = w + 1)
        query_beat[18 * q + 1 + w] = {1'b0, {8{8'h3F, 8'(3 * w + q)}}};
      query_beat[18 * q + 17] = 129'h0;
      query_beat[18 * q + 17][128] = 1'b1;
      for (b = 0; b < LOADS; b = b + 1)
        query_beat[18 * q + 17][16 * b +: 16] = 16'(((b + q) % LOADS) * 64 + SLOT);
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (ld_tvalid && ld_tready) load_pos = load_pos + 1;
    if (qry_tvalid && qry_tready) query_pos = query_pos + 1;
    if (res_tvalid && res_tready) result_beats = result_beats + 1;

    ld_tvalid <= checking && load_pos < LOADS * 17;
    ld_tdata <= load_beat[load_pos < LOADS * 17 ? load_pos : 0][127:0];
    ld_tlast <= load_beat[load_pos < LOADS * 17 ? load_pos : 0][128];
    qry_tvalid <= load_pos == LOADS * 17 && query_pos < QUERIES * 18;
    qry_tdata <= query_beat[query_pos < QUERIES * 18 ? query_pos : 0][127:0];
    qry_tlast <= query_beat[query_pos < QUERIES * 18 ? query_pos : 0][128];
    res_tready <= cycle % 5 != 2;
    thru_in_valid <= cycle % 3 != 0;
    thru_in_data <= {9{32'(cycle)}};
  end

  // APB: control, identifier, status and an unmapped address
  task apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) @(posedge pclk);
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  initial begin
    wait (checking);
    apb_access(1'b1, 12'h008, 32'h1);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0);
    apb_access(1'b0, 12'h100, 32'h0);
    apb_access(1'b1, 12'h008, 32'h0);
    apb_access(1'b0, 12'h010, 32'h0);
  end

  // end of run
  initial begin
    wait (checking);
    repeat (RUN_CYCLES) @(negedge clk);
    if (result_beats != 2 * QUERIES)
      fail($sformatf("%0d of %0d result beats arrived, so the traffic did not run", result_beats, 2 * QUERIES));
    $display("checked at %0d clk samples after reset: qry_tready ld_tready res_tvalid res_tlast thru_out_valid scan_out[%0d:0], res_tdata in valid beats; at every pclk sample: apb_pready apb_pslverr apb_prdata",
             samples, TOP_SCAN_CHAINS - 1);
    $display("traffic: %0d loads, %0d queries, %0d result beats, APB accesses, through-bus beats", LOADS, QUERIES,
             result_beats);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d failures", failures);
    $fatal(1, "four-state check failed");
  end

endmodule
