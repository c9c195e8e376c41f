// North station: stream ports, query dispatch, store loader, write-bus driver,
// result collector and the core side of the APB registers. It also keeps the
// order between loads and queries: a load header is taken only with no query in
// flight, and query headers wait while a load is offered or in progress.

module fme_north
  import fme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  preset_seen_n,

  input  logic                  qry_tvalid,
  output logic                  qry_tready,
  input  logic [127:0]          qry_tdata,
  input  logic                  qry_tlast,

  input  logic                  ld_tvalid,
  output logic                  ld_tready,
  input  logic [127:0]          ld_tdata,
  input  logic                  ld_tlast,

  output logic                  res_tvalid,
  input  logic                  res_tready,
  output logic [63:0]           res_tdata,
  output logic                  res_tlast,

  // write bus to row station 0
  output logic                  bus_valid,
  output logic [2:0]            bus_tile,
  output logic [1:0]            bus_kind,
  output logic [9:0]            bus_addr,
  output logic [127:0]          bus_data,
  input  logic [TILES-1:0][1:0] credit_return,

  // result link from row station 0
  input  logic                  link_valid,
  input  logic                  link_last,
  input  logic [63:0]           link_data,
  input  logic [2:0]            link_tile,
  output logic                  link_credit,

  // APB side
  input  logic                  cfg_req,
  input  logic                  cfg_abort_en_held,
  output logic                  cfg_ack,
  output logic                  cfg_valid,
  output logic                  snap_req,
  output logic [1:0]            snap_status,
  output logic [31:0]           snap_results,
  output logic [31:0]           snap_query_errors,
  output logic [31:0]           snap_load_errors,
  input  logic                  snap_ack
);

  // query port
  logic         qry_accept;
  logic         qry_in_packet;
  logic         qry_empty;
  logic         qry_header_ok;
  logic         qry_head_valid;
  logic [127:0] qry_head_data;
  logic         qry_head_last;
  logic         qry_pop;

  fme_stream_in #(
    .WIDTH(128),
    .DEPTH(2)
  ) u_qry_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .tvalid(qry_tvalid),
    .tready(qry_tready),
    .tdata(qry_tdata),
    .tlast(qry_tlast),
    .header_ok(qry_header_ok),
    .accept(qry_accept),
    .in_packet(qry_in_packet),
    .in_packet_next(),
    .empty(qry_empty),
    .head_valid(qry_head_valid),
    .head_data(qry_head_data),
    .head_last(qry_head_last),
    .pop(qry_pop)
  );

  // load port
  logic         ld_in_packet;
  logic         ld_in_packet_next;
  logic         ld_empty;
  logic         ld_header_ok;
  logic         ld_head_valid;
  logic [127:0] ld_head_data;
  logic         ld_head_last;
  logic         ld_pop;

  fme_stream_in #(
    .WIDTH(128),
    .DEPTH(2)
  ) u_ld_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .tvalid(ld_tvalid),
    .tready(ld_tready),
    .tdata(ld_tdata),
    .tlast(ld_tlast),
    .header_ok(ld_header_ok),
    .accept(),
    .in_packet(ld_in_packet),
    .in_packet_next(ld_in_packet_next),
    .empty(ld_empty),
    .head_valid(ld_head_valid),
    .head_data(ld_head_data),
    .head_last(ld_head_last),
    .pop(ld_pop)
  );

  // queries accepted and not yet at the collector
  logic       qry_header_accept;
  logic [5:0] in_flight;
  logic       done_valid;
  logic [2:0] done_tile;
  logic       local_push;

  assign qry_header_accept = qry_accept && !qry_in_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 6'(qry_header_accept) - 6'(done_valid) - 6'(local_push);
    end
  end

  // Header admission for the next cycle. ld_tvalid is taken straight from the pin so
  // that a query header is refused from the cycle after a load is first offered, and
  // the two conditions exclude each other, so the streams never take a header together.
  assign qry_header_ok = cfg_valid && preset_seen_n && !ld_tvalid && !ld_in_packet_next;
  assign ld_header_ok = ld_tvalid && !qry_accept && !qry_in_packet && in_flight == 6'd0;

  // configuration, counters and snapshots
  logic cfg_abort_en;
  logic result_sent;
  logic error_sent;
  logic load_error;
  logic idle;

  fme_core_regs u_core_regs (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .preset_seen_n(preset_seen_n),
    .cfg_req(cfg_req),
    .cfg_abort_en_held(cfg_abort_en_held),
    .cfg_ack(cfg_ack),
    .cfg_valid(cfg_valid),
    .cfg_abort_en(cfg_abort_en),
    .result_sent(result_sent),
    .error_sent(error_sent),
    .load_error(load_error),
    .idle(idle),
    .snap_req(snap_req),
    .snap_status(snap_status),
    .snap_results(snap_results),
    .snap_query_errors(snap_query_errors),
    .snap_load_errors(snap_load_errors),
    .snap_ack(snap_ack)
  );

  // dispatch
  logic         loader_quiet;
  logic         dispatch_idle;
  logic         qry_wr_req;
  logic [2:0]   qry_wr_tile;
  logic [1:0]   qry_wr_kind;
  logic [9:0]   qry_wr_addr;
  logic [127:0] qry_wr_data;
  logic         qry_wr_grant;
  logic [15:0]  local_tag;
  logic [2:0]   local_error;
  logic         local_full;

  fme_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(qry_head_valid),
    .head_data(qry_head_data),
    .head_last(qry_head_last),
    .pop(qry_pop),
    .cfg_valid(cfg_valid),
    .cfg_abort_en(cfg_abort_en),
    .loader_quiet(loader_quiet),
    .wr_req(qry_wr_req),
    .wr_tile(qry_wr_tile),
    .wr_kind(qry_wr_kind),
    .wr_addr(qry_wr_addr),
    .wr_data(qry_wr_data),
    .wr_grant(qry_wr_grant),
    .local_push(local_push),
    .local_tag(local_tag),
    .local_error(local_error),
    .local_full(local_full),
    .done_valid(done_valid),
    .done_tile(done_tile),
    .idle(dispatch_idle)
  );

  // loader
  logic         ld_wr_req;
  logic [2:0]   ld_wr_tile;
  logic [9:0]   ld_wr_addr;
  logic [127:0] ld_wr_data;
  logic         ld_wr_grant;
  logic         loader_idle;
  logic         stores_done;

  fme_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(ld_head_valid),
    .head_data(ld_head_data),
    .head_last(ld_head_last),
    .pop(ld_pop),
    .wr_req(ld_wr_req),
    .wr_tile(ld_wr_tile),
    .wr_addr(ld_wr_addr),
    .wr_data(ld_wr_data),
    .wr_grant(ld_wr_grant),
    .load_error(load_error),
    .idle(loader_idle)
  );

  // A query starts only when every store word before it is in its bank, which is
  // when all store-pool credits are home.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_quiet <= 1'b0;
    end else begin
      loader_quiet <= loader_idle && ld_empty && !ld_in_packet && stores_done;
    end
  end

  // write-bus driver
  fme_wr_driver u_wr_driver (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .qry_req(qry_wr_req),
    .qry_tile(qry_wr_tile),
    .qry_kind(qry_wr_kind),
    .qry_addr(qry_wr_addr),
    .qry_data(qry_wr_data),
    .qry_grant(qry_wr_grant),
    .ld_req(ld_wr_req),
    .ld_tile(ld_wr_tile),
    .ld_addr(ld_wr_addr),
    .ld_data(ld_wr_data),
    .ld_grant(ld_wr_grant),
    .credit_return(credit_return),
    .stores_done(stores_done),
    .bus_valid(bus_valid),
    .bus_tile(bus_tile),
    .bus_kind(bus_kind),
    .bus_addr(bus_addr),
    .bus_data(bus_data)
  );

  // result collector
  logic collector_idle;

  fme_collector u_collector (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .link_valid(link_valid),
    .link_last(link_last),
    .link_data(link_data),
    .link_tile(link_tile),
    .link_credit(link_credit),
    .local_push(local_push),
    .local_tag(local_tag),
    .local_error(local_error),
    .local_full(local_full),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .done_valid(done_valid),
    .done_tile(done_tile),
    .result_sent(result_sent),
    .error_sent(error_sent),
    .idle(collector_idle)
  );

  assign idle = qry_empty && !qry_in_packet && dispatch_idle && in_flight == 6'd0
                && loader_quiet && collector_idle;

endmodule
