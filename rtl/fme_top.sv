// Grus-FME top level: spine, crossbar, interface logic and the eight match tiles

module fme_top
  import fme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       preset_n,

  input  logic                       qry_tvalid,
  output logic                       qry_tready,
  input  logic [127:0]               qry_tdata,
  input  logic                       qry_tlast,

  input  logic                       ld_tvalid,
  output logic                       ld_tready,
  input  logic [127:0]               ld_tdata,
  input  logic                       ld_tlast,

  output logic                       res_tvalid,
  input  logic                       res_tready,
  output logic [63:0]                res_tdata,
  output logic                       res_tlast,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  input  logic                       thru_in_valid,
  input  logic [287:0]               thru_in_data,
  output logic                       thru_out_valid,
  output logic [287:0]               thru_out_data,

  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int ROWS = TILES / 2;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic preset_seen_n;

  fme_reset_sync u_core_reset (
    .clk(clk),
    .test_mode(test_mode),
    .rst_pin_n(rst_n),
    .rst_n(core_rst_n)
  );

  fme_reset_sync u_apb_reset (
    .clk(pclk),
    .test_mode(test_mode),
    .rst_pin_n(preset_n),
    .rst_n(apb_rst_n)
  );

  // the core's own view of the APB reset
  fme_reset_sync u_preset_view (
    .clk(clk),
    .test_mode(test_mode),
    .rst_pin_n(preset_n),
    .rst_n(preset_seen_n)
  );

  // APB side
  logic        cfg_req;
  logic        cfg_abort_en_held;
  logic        cfg_ack;
  logic        cfg_valid;
  logic        snap_req;
  logic [1:0]  snap_status;
  logic [31:0] snap_results;
  logic [31:0] snap_query_errors;
  logic [31:0] snap_load_errors;
  logic        snap_ack;

  fme_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_req(cfg_req),
    .cfg_abort_en_held(cfg_abort_en_held),
    .cfg_ack(cfg_ack),
    .cfg_valid(cfg_valid),
    .snap_req(snap_req),
    .snap_status(snap_status),
    .snap_results(snap_results),
    .snap_query_errors(snap_query_errors),
    .snap_load_errors(snap_load_errors),
    .snap_ack(snap_ack)
  );

  // write bus down the spine, stage 0 in the north station
  logic [ROWS:0]                  bus_valid;
  logic [ROWS:0][2:0]             bus_tile;
  logic [ROWS:0][1:0]             bus_kind;
  logic [ROWS:0][9:0]             bus_addr;
  logic [ROWS:0][127:0]           bus_data;
  logic [ROWS:0][TILES-1:0][1:0]  credit_chain;

  // result links up the spine, link r leaving station r and link ROWS tied off
  logic [ROWS:0]                  link_valid;
  logic [ROWS:0]                  link_last;
  logic [ROWS:0][63:0]            link_data;
  logic [ROWS:0][2:0]             link_tile;
  logic [ROWS:0]                  link_credit;

  assign credit_chain[ROWS] = '0;
  assign link_valid[ROWS] = 1'b0;
  assign link_last[ROWS] = 1'b0;
  assign link_data[ROWS] = '0;
  assign link_tile[ROWS] = '0;

  // north station
  fme_north u_north (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .preset_seen_n(preset_seen_n),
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
    .bus_valid(bus_valid[0]),
    .bus_tile(bus_tile[0]),
    .bus_kind(bus_kind[0]),
    .bus_addr(bus_addr[0]),
    .bus_data(bus_data[0]),
    .credit_return(credit_chain[0]),
    .link_valid(link_valid[0]),
    .link_last(link_last[0]),
    .link_data(link_data[0]),
    .link_tile(link_tile[0]),
    .link_credit(link_credit[0]),
    .cfg_req(cfg_req),
    .cfg_abort_en_held(cfg_abort_en_held),
    .cfg_ack(cfg_ack),
    .cfg_valid(cfg_valid),
    .snap_req(snap_req),
    .snap_status(snap_status),
    .snap_results(snap_results),
    .snap_query_errors(snap_query_errors),
    .snap_load_errors(snap_load_errors),
    .snap_ack(snap_ack)
  );

  // tile connections
  logic [ROWS-1:0]             row_rst_n;
  logic [TILES-1:0]            xi_req_valid;
  logic [TILES-1:0]            xi_req_lane;
  logic [TILES-1:0][2:0]       xi_req_bank;
  logic [TILES-1:0][9:0]       xi_req_addr;
  logic [TILES-1:0][LANES-1:0] xi_credit;
  logic [TILES-1:0]            xi_rsp_valid;
  logic [TILES-1:0]            xi_rsp_lane;
  logic [TILES-1:0][127:0]     xi_rsp_data;
  logic [TILES-1:0]            xt_req_valid;
  logic [TILES-1:0][9:0]       xt_req_addr;
  logic [TILES-1:0][127:0]     xt_rsp_data;
  logic [TILES-1:0]            wr_valid;
  logic [TILES-1:0][1:0]       wr_credit;
  logic [TILES-1:0]            rs_valid;
  logic [TILES-1:0]            rs_last;
  logic [TILES-1:0][63:0]      rs_data;
  logic [TILES-1:0]            rs_credit;

  // row stations, north to south
  fme_row_station #(
    .ROW(0)
  ) u_row_0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .tile_rst_n(row_rst_n[0]),
    .bus_in_valid(bus_valid[0]),
    .bus_in_tile(bus_tile[0]),
    .bus_in_kind(bus_kind[0]),
    .bus_in_addr(bus_addr[0]),
    .bus_in_data(bus_data[0]),
    .bus_out_valid(bus_valid[1]),
    .bus_out_tile(bus_tile[1]),
    .bus_out_kind(bus_kind[1]),
    .bus_out_addr(bus_addr[1]),
    .bus_out_data(bus_data[1]),
    .west_wr_valid(wr_valid[0]),
    .east_wr_valid(wr_valid[4]),
    .west_wr_credit(wr_credit[0]),
    .east_wr_credit(wr_credit[4]),
    .credit_in(credit_chain[1]),
    .credit_out(credit_chain[0]),
    .west_rs_valid(rs_valid[0]),
    .west_rs_last(rs_last[0]),
    .west_rs_data(rs_data[0]),
    .west_rs_credit(rs_credit[0]),
    .east_rs_valid(rs_valid[4]),
    .east_rs_last(rs_last[4]),
    .east_rs_data(rs_data[4]),
    .east_rs_credit(rs_credit[4]),
    .below_valid(link_valid[1]),
    .below_last(link_last[1]),
    .below_data(link_data[1]),
    .below_tile(link_tile[1]),
    .below_credit(link_credit[1]),
    .up_valid(link_valid[0]),
    .up_last(link_last[0]),
    .up_data(link_data[0]),
    .up_tile(link_tile[0]),
    .up_credit(link_credit[0])
  );

  fme_row_station #(
    .ROW(1)
  ) u_row_1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .tile_rst_n(row_rst_n[1]),
    .bus_in_valid(bus_valid[1]),
    .bus_in_tile(bus_tile[1]),
    .bus_in_kind(bus_kind[1]),
    .bus_in_addr(bus_addr[1]),
    .bus_in_data(bus_data[1]),
    .bus_out_valid(bus_valid[2]),
    .bus_out_tile(bus_tile[2]),
    .bus_out_kind(bus_kind[2]),
    .bus_out_addr(bus_addr[2]),
    .bus_out_data(bus_data[2]),
    .west_wr_valid(wr_valid[1]),
    .east_wr_valid(wr_valid[5]),
    .west_wr_credit(wr_credit[1]),
    .east_wr_credit(wr_credit[5]),
    .credit_in(credit_chain[2]),
    .credit_out(credit_chain[1]),
    .west_rs_valid(rs_valid[1]),
    .west_rs_last(rs_last[1]),
    .west_rs_data(rs_data[1]),
    .west_rs_credit(rs_credit[1]),
    .east_rs_valid(rs_valid[5]),
    .east_rs_last(rs_last[5]),
    .east_rs_data(rs_data[5]),
    .east_rs_credit(rs_credit[5]),
    .below_valid(link_valid[2]),
    .below_last(link_last[2]),
    .below_data(link_data[2]),
    .below_tile(link_tile[2]),
    .below_credit(link_credit[2]),
    .up_valid(link_valid[1]),
    .up_last(link_last[1]),
    .up_data(link_data[1]),
    .up_tile(link_tile[1]),
    .up_credit(link_credit[1])
  );

  fme_row_station #(
    .ROW(2)
  ) u_row_2 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .tile_rst_n(row_rst_n[2]),
    .bus_in_valid(bus_valid[2]),
    .bus_in_tile(bus_tile[2]),
    .bus_in_kind(bus_kind[2]),
    .bus_in_addr(bus_addr[2]),
    .bus_in_data(bus_data[2]),
    .bus_out_valid(bus_valid[3]),
    .bus_out_tile(bus_tile[3]),
    .bus_out_kind(bus_kind[3]),
    .bus_out_addr(bus_addr[3]),
    .bus_out_data(bus_data[3]),
    .west_wr_valid(wr_valid[2]),
    .east_wr_valid(wr_valid[6]),
    .west_wr_credit(wr_credit[2]),
    .east_wr_credit(wr_credit[6]),
    .credit_in(credit_chain[3]),
    .credit_out(credit_chain[2]),
    .west_rs_valid(rs_valid[2]),
    .west_rs_last(rs_last[2]),
    .west_rs_data(rs_data[2]),
    .west_rs_credit(rs_credit[2]),
    .east_rs_valid(rs_valid[6]),
    .east_rs_last(rs_last[6]),
    .east_rs_data(rs_data[6]),
    .east_rs_credit(rs_credit[6]),
    .below_valid(link_valid[3]),
    .below_last(link_last[3]),
    .below_data(link_data[3]),
    .below_tile(link_tile[3]),
    .below_credit(link_credit[3]),
    .up_valid(link_valid[2]),
    .up_last(link_last[2]),
    .up_data(link_data[2]),
    .up_tile(link_tile[2]),
    .up_credit(link_credit[2])
  );

  fme_row_station #(
    .ROW(3)
  ) u_row_3 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .tile_rst_n(row_rst_n[3]),
    .bus_in_valid(bus_valid[3]),
    .bus_in_tile(bus_tile[3]),
    .bus_in_kind(bus_kind[3]),
    .bus_in_addr(bus_addr[3]),
    .bus_in_data(bus_data[3]),
    .bus_out_valid(bus_valid[4]),
    .bus_out_tile(bus_tile[4]),
    .bus_out_kind(bus_kind[4]),
    .bus_out_addr(bus_addr[4]),
    .bus_out_data(bus_data[4]),
    .west_wr_valid(wr_valid[3]),
    .east_wr_valid(wr_valid[7]),
    .west_wr_credit(wr_credit[3]),
    .east_wr_credit(wr_credit[7]),
    .credit_in(credit_chain[4]),
    .credit_out(credit_chain[3]),
    .west_rs_valid(rs_valid[3]),
    .west_rs_last(rs_last[3]),
    .west_rs_data(rs_data[3]),
    .west_rs_credit(rs_credit[3]),
    .east_rs_valid(rs_valid[7]),
    .east_rs_last(rs_last[7]),
    .east_rs_data(rs_data[7]),
    .east_rs_credit(rs_credit[7]),
    .below_valid(link_valid[4]),
    .below_last(link_last[4]),
    .below_data(link_data[4]),
    .below_tile(link_tile[4]),
    .below_credit(link_credit[4]),
    .up_valid(link_valid[3]),
    .up_last(link_last[3]),
    .up_data(link_data[3]),
    .up_tile(link_tile[3]),
    .up_credit(link_credit[3])
  );

  // crossbar
  fme_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .xi_req_valid(xi_req_valid),
    .xi_req_lane(xi_req_lane),
    .xi_req_bank(xi_req_bank),
    .xi_req_addr(xi_req_addr),
    .xi_credit(xi_credit),
    .xi_rsp_valid(xi_rsp_valid),
    .xi_rsp_lane(xi_rsp_lane),
    .xi_rsp_data(xi_rsp_data),
    .xt_req_valid(xt_req_valid),
    .xt_req_addr(xt_req_addr),
    .xt_rsp_data(xt_rsp_data)
  );

  // tiles: 0 to 3 west from north to south, 4 to 7 east
  fme_tile u_tile_0 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .xi_req_valid(xi_req_valid[0]),
    .xi_req_lane(xi_req_lane[0]),
    .xi_req_bank(xi_req_bank[0]),
    .xi_req_addr(xi_req_addr[0]),
    .xi_credit(xi_credit[0]),
    .xi_rsp_valid(xi_rsp_valid[0]),
    .xi_rsp_lane(xi_rsp_lane[0]),
    .xi_rsp_data(xi_rsp_data[0]),
    .xt_req_valid(xt_req_valid[0]),
    .xt_req_addr(xt_req_addr[0]),
    .xt_rsp_data(xt_rsp_data[0]),
    .wr_valid(wr_valid[0]),
    .wr_kind(bus_kind[1]),
    .wr_addr(bus_addr[1]),
    .wr_data(bus_data[1]),
    .wr_credit(wr_credit[0]),
    .rs_valid(rs_valid[0]),
    .rs_last(rs_last[0]),
    .rs_data(rs_data[0]),
    .rs_credit(rs_credit[0])
  );

  fme_tile u_tile_1 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .xi_req_valid(xi_req_valid[1]),
    .xi_req_lane(xi_req_lane[1]),
    .xi_req_bank(xi_req_bank[1]),
    .xi_req_addr(xi_req_addr[1]),
    .xi_credit(xi_credit[1]),
    .xi_rsp_valid(xi_rsp_valid[1]),
    .xi_rsp_lane(xi_rsp_lane[1]),
    .xi_rsp_data(xi_rsp_data[1]),
    .xt_req_valid(xt_req_valid[1]),
    .xt_req_addr(xt_req_addr[1]),
    .xt_rsp_data(xt_rsp_data[1]),
    .wr_valid(wr_valid[1]),
    .wr_kind(bus_kind[2]),
    .wr_addr(bus_addr[2]),
    .wr_data(bus_data[2]),
    .wr_credit(wr_credit[1]),
    .rs_valid(rs_valid[1]),
    .rs_last(rs_last[1]),
    .rs_data(rs_data[1]),
    .rs_credit(rs_credit[1])
  );

  fme_tile u_tile_2 (
    .clk(clk),
    .rst_n(row_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .xi_req_valid(xi_req_valid[2]),
    .xi_req_lane(xi_req_lane[2]),
    .xi_req_bank(xi_req_bank[2]),
    .xi_req_addr(xi_req_addr[2]),
    .xi_credit(xi_credit[2]),
    .xi_rsp_valid(xi_rsp_valid[2]),
    .xi_rsp_lane(xi_rsp_lane[2]),
    .xi_rsp_data(xi_rsp_data[2]),
    .xt_req_valid(xt_req_valid[2]),
    .xt_req_addr(xt_req_addr[2]),
    .xt_rsp_data(xt_rsp_data[2]),
    .wr_valid(wr_valid[2]),
    .wr_kind(bus_kind[3]),
    .wr_addr(bus_addr[3]),
    .wr_data(bus_data[3]),
    .wr_credit(wr_credit[2]),
    .rs_valid(rs_valid[2]),
    .rs_last(rs_last[2]),
    .rs_data(rs_data[2]),
    .rs_credit(rs_credit[2])
  );

  fme_tile u_tile_3 (
    .clk(clk),
    .rst_n(row_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .xi_req_valid(xi_req_valid[3]),
    .xi_req_lane(xi_req_lane[3]),
    .xi_req_bank(xi_req_bank[3]),
    .xi_req_addr(xi_req_addr[3]),
    .xi_credit(xi_credit[3]),
    .xi_rsp_valid(xi_rsp_valid[3]),
    .xi_rsp_lane(xi_rsp_lane[3]),
    .xi_rsp_data(xi_rsp_data[3]),
    .xt_req_valid(xt_req_valid[3]),
    .xt_req_addr(xt_req_addr[3]),
    .xt_rsp_data(xt_rsp_data[3]),
    .wr_valid(wr_valid[3]),
    .wr_kind(bus_kind[4]),
    .wr_addr(bus_addr[4]),
    .wr_data(bus_data[4]),
    .wr_credit(wr_credit[3]),
    .rs_valid(rs_valid[3]),
    .rs_last(rs_last[3]),
    .rs_data(rs_data[3]),
    .rs_credit(rs_credit[3])
  );

  fme_tile u_tile_4 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .xi_req_valid(xi_req_valid[4]),
    .xi_req_lane(xi_req_lane[4]),
    .xi_req_bank(xi_req_bank[4]),
    .xi_req_addr(xi_req_addr[4]),
    .xi_credit(xi_credit[4]),
    .xi_rsp_valid(xi_rsp_valid[4]),
    .xi_rsp_lane(xi_rsp_lane[4]),
    .xi_rsp_data(xi_rsp_data[4]),
    .xt_req_valid(xt_req_valid[4]),
    .xt_req_addr(xt_req_addr[4]),
    .xt_rsp_data(xt_rsp_data[4]),
    .wr_valid(wr_valid[4]),
    .wr_kind(bus_kind[1]),
    .wr_addr(bus_addr[1]),
    .wr_data(bus_data[1]),
    .wr_credit(wr_credit[4]),
    .rs_valid(rs_valid[4]),
    .rs_last(rs_last[4]),
    .rs_data(rs_data[4]),
    .rs_credit(rs_credit[4])
  );

  fme_tile u_tile_5 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40]),
    .xi_req_valid(xi_req_valid[5]),
    .xi_req_lane(xi_req_lane[5]),
    .xi_req_bank(xi_req_bank[5]),
    .xi_req_addr(xi_req_addr[5]),
    .xi_credit(xi_credit[5]),
    .xi_rsp_valid(xi_rsp_valid[5]),
    .xi_rsp_lane(xi_rsp_lane[5]),
    .xi_rsp_data(xi_rsp_data[5]),
    .xt_req_valid(xt_req_valid[5]),
    .xt_req_addr(xt_req_addr[5]),
    .xt_rsp_data(xt_rsp_data[5]),
    .wr_valid(wr_valid[5]),
    .wr_kind(bus_kind[2]),
    .wr_addr(bus_addr[2]),
    .wr_data(bus_data[2]),
    .wr_credit(wr_credit[5]),
    .rs_valid(rs_valid[5]),
    .rs_last(rs_last[5]),
    .rs_data(rs_data[5]),
    .rs_credit(rs_credit[5])
  );

  fme_tile u_tile_6 (
    .clk(clk),
    .rst_n(row_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48]),
    .xi_req_valid(xi_req_valid[6]),
    .xi_req_lane(xi_req_lane[6]),
    .xi_req_bank(xi_req_bank[6]),
    .xi_req_addr(xi_req_addr[6]),
    .xi_credit(xi_credit[6]),
    .xi_rsp_valid(xi_rsp_valid[6]),
    .xi_rsp_lane(xi_rsp_lane[6]),
    .xi_rsp_data(xi_rsp_data[6]),
    .xt_req_valid(xt_req_valid[6]),
    .xt_req_addr(xt_req_addr[6]),
    .xt_rsp_data(xt_rsp_data[6]),
    .wr_valid(wr_valid[6]),
    .wr_kind(bus_kind[3]),
    .wr_addr(bus_addr[3]),
    .wr_data(bus_data[3]),
    .wr_credit(wr_credit[6]),
    .rs_valid(rs_valid[6]),
    .rs_last(rs_last[6]),
    .rs_data(rs_data[6]),
    .rs_credit(rs_credit[6])
  );

  fme_tile u_tile_7 (
    .clk(clk),
    .rst_n(row_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56]),
    .xi_req_valid(xi_req_valid[7]),
    .xi_req_lane(xi_req_lane[7]),
    .xi_req_bank(xi_req_bank[7]),
    .xi_req_addr(xi_req_addr[7]),
    .xi_credit(xi_credit[7]),
    .xi_rsp_valid(xi_rsp_valid[7]),
    .xi_rsp_lane(xi_rsp_lane[7]),
    .xi_rsp_data(xi_rsp_data[7]),
    .xt_req_valid(xt_req_valid[7]),
    .xt_req_addr(xt_req_addr[7]),
    .xt_rsp_data(xt_rsp_data[7]),
    .wr_valid(wr_valid[7]),
    .wr_kind(bus_kind[4]),
    .wr_addr(bus_addr[4]),
    .wr_data(bus_data[4]),
    .wr_credit(wr_credit[7]),
    .rs_valid(rs_valid[7]),
    .rs_last(rs_last[7]),
    .rs_data(rs_data[7]),
    .rs_credit(rs_credit[7])
  );

  // through-bus: north, centre and south stages
  logic         thru_valid_1;
  logic [287:0] thru_data_1;
  logic         thru_valid_2;
  logic [287:0] thru_data_2;

  fme_thru_stage #(
    .WIDTH(288)
  ) u_thru_1 (
    .clk(clk),
    .test_mode(test_mode),
    .in_valid(thru_in_valid),
    .in_data(thru_in_data),
    .out_valid(thru_valid_1),
    .out_data(thru_data_1)
  );

  fme_thru_stage #(
    .WIDTH(288)
  ) u_thru_2 (
    .clk(clk),
    .test_mode(test_mode),
    .in_valid(thru_valid_1),
    .in_data(thru_data_1),
    .out_valid(thru_valid_2),
    .out_data(thru_data_2)
  );

  fme_thru_stage #(
    .WIDTH(288)
  ) u_thru_3 (
    .clk(clk),
    .test_mode(test_mode),
    .in_valid(thru_valid_2),
    .in_data(thru_data_2),
    .out_valid(thru_out_valid),
    .out_data(thru_out_data)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

endmodule
