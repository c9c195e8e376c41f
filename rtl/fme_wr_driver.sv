// Write-bus driver: credit counters for both pools of every tile and the bus register

module fme_wr_driver
  import fme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  qry_req,
  input  logic [2:0]            qry_tile,
  input  logic [1:0]            qry_kind,
  input  logic [9:0]            qry_addr,
  input  logic [127:0]          qry_data,
  output logic                  qry_grant,

  input  logic                  ld_req,
  input  logic [2:0]            ld_tile,
  input  logic [9:0]            ld_addr,
  input  logic [127:0]          ld_data,
  output logic                  ld_grant,

  input  logic [TILES-1:0][1:0] credit_return,
  output logic                  stores_done,

  output logic                  bus_valid,
  output logic [2:0]            bus_tile,
  output logic [1:0]            bus_kind,
  output logic [9:0]            bus_addr,
  output logic [127:0]          bus_data
);

  logic [TILES-1:0][2:0] query_credits;
  logic [TILES-1:0][2:0] store_credits;

  // Loads and queries never overlap on the bus, so the fixed priority only matters
  // as a guard.
  assign ld_grant = ld_req && store_credits[ld_tile] != 3'd0;
  assign qry_grant = qry_req && !ld_req && query_credits[qry_tile] != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      for (int t = 0; t < TILES; t++) begin
        query_credits[t] <= 3'(QPOOL_DEPTH);
        store_credits[t] <= 3'(SPOOL_DEPTH);
      end
    end else begin
      bus_valid <= ld_grant || qry_grant;
      for (int t = 0; t < TILES; t++) begin
        query_credits[t] <= query_credits[t]
                            - 3'(qry_grant && qry_tile == 3'(t))
                            + 3'(credit_return[t][0]);
        store_credits[t] <= store_credits[t]
                            - 3'(ld_grant && ld_tile == 3'(t))
                            + 3'(credit_return[t][1]);
      end
    end
  end

  // bus register, loaded only with a beat so that the slices downstream stay quiet
  logic bus_clk;

  fme_clkgate u_clkgate (
    .clk(clk),
    .en(ld_grant || qry_grant),
    .test_en(test_mode),
    .gclk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (ld_req) begin
      bus_tile <= ld_tile;
      bus_kind <= WR_STORE;
      bus_addr <= ld_addr;
      bus_data <= ld_data;
    end else begin
      bus_tile <= qry_tile;
      bus_kind <= qry_kind;
      bus_addr <= qry_addr;
      bus_data <= qry_data;
    end
  end

  always_comb begin
    stores_done = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (store_credits[t] != 3'(SPOOL_DEPTH)) begin
        stores_done = 1'b0;
      end
    end
  end

endmodule
