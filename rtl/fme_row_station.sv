// Row station. It holds the row's write-bus slice, with one valid for each of its
// tiles (tile ROW on the west, ROW+4 on the east), and passes the bus south. Result
// beats from its two tiles and from the station below wait in two-beat buffers and
// go north a whole packet at a time, in turn, over a credit-based link that also
// carries the source tile. The row's reset is registered here for its tiles.

module fme_row_station
  import fme_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  rst_pin_n,
  input  logic                  test_mode,
  output logic                  tile_rst_n,

  // write bus from the north, and its slice
  input  logic                  bus_in_valid,
  input  logic [2:0]            bus_in_tile,
  input  logic [1:0]            bus_in_kind,
  input  logic [9:0]            bus_in_addr,
  input  logic [127:0]          bus_in_data,
  output logic                  bus_out_valid,
  output logic [2:0]            bus_out_tile,
  output logic [1:0]            bus_out_kind,
  output logic [9:0]            bus_out_addr,
  output logic [127:0]          bus_out_data,
  output logic                  west_wr_valid,
  output logic                  east_wr_valid,

  // write-bus credits
  input  logic [1:0]            west_wr_credit,
  input  logic [1:0]            east_wr_credit,
  input  logic [TILES-1:0][1:0] credit_in,
  output logic [TILES-1:0][1:0] credit_out,

  // results from the row's tiles
  input  logic                  west_rs_valid,
  input  logic                  west_rs_last,
  input  logic [63:0]           west_rs_data,
  output logic                  west_rs_credit,
  input  logic                  east_rs_valid,
  input  logic                  east_rs_last,
  input  logic [63:0]           east_rs_data,
  output logic                  east_rs_credit,

  // result link from the station below
  input  logic                  below_valid,
  input  logic                  below_last,
  input  logic [63:0]           below_data,
  input  logic [2:0]            below_tile,
  output logic                  below_credit,

  // result link to the north
  output logic                  up_valid,
  output logic                  up_last,
  output logic [63:0]           up_data,
  output logic [2:0]            up_tile,
  input  logic                  up_credit
);

  localparam logic [2:0] WEST_TILE = 3'(ROW);
  localparam logic [2:0] EAST_TILE = 3'(ROW + 4);
  localparam int LINK_DEPTH = 2;

  // row reset
  logic row_rst_n;
  logic rst_n;

  always_ff @(posedge clk) begin
    row_rst_n <= core_rst_n;
  end

  assign tile_rst_n = test_mode ? rst_pin_n : row_rst_n;
  assign rst_n = tile_rst_n;

  // write-bus slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_out_valid <= 1'b0;
      west_wr_valid <= 1'b0;
      east_wr_valid <= 1'b0;
    end else begin
      bus_out_valid <= bus_in_valid && bus_in_tile[1:0] > 2'(ROW);
      west_wr_valid <= bus_in_valid && bus_in_tile == WEST_TILE;
      east_wr_valid <= bus_in_valid && bus_in_tile == EAST_TILE;
    end
  end

  always_ff @(posedge clk) begin
    bus_out_tile <= bus_in_tile;
    bus_out_kind <= bus_in_kind;
    bus_out_addr <= bus_in_addr;
    bus_out_data <= bus_in_data;
  end

  // credits north, one register per station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_out <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (t == ROW) begin
          credit_out[t] <= west_wr_credit;
        end else if (t == ROW + 4) begin
          credit_out[t] <= east_wr_credit;
        end else if (t % 4 > ROW) begin
          credit_out[t] <= credit_in[t];
        end else begin
          credit_out[t] <= 2'd0;
        end
      end
    end
  end

  // result buffers: west, east, below
  logic [2:0]       pop;
  logic [2:0][1:0]  count;
  logic [1:0][56:0] west_entries;
  logic [1:0][56:0] east_entries;
  logic [1:0][67:0] below_entries;
  logic [1:0]       west_select;
  logic [1:0]       east_select;
  logic [1:0]       below_select;

  // Bits 47:41 and 31 of every result beat are zero by the result format
  // (reserved bits and the sign of a distance), so the tile drives them from
  // ties. We leave them out of the buffers and put the zeros back at the
  // link, because a flop fed by a tie has no timing path.
  fme_fifo #(
    .WIDTH(57),
    .DEPTH(2)
  ) u_west_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(west_rs_valid),
    .push_data({west_rs_last, west_rs_data[63:48], west_rs_data[40:32], west_rs_data[30:0]}),
    .pop(pop[0]),
    .count(count[0]),
    .entries(west_entries),
    .read_select(west_select)
  );

  fme_fifo #(
    .WIDTH(57),
    .DEPTH(2)
  ) u_east_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(east_rs_valid),
    .push_data({east_rs_last, east_rs_data[63:48], east_rs_data[40:32], east_rs_data[30:0]}),
    .pop(pop[1]),
    .count(count[1]),
    .entries(east_entries),
    .read_select(east_select)
  );

  // The last station has no station below it: its link inputs are tied
  // off, so a buffer there would never be written, and its registers (data
  // tied low, clock gates never enabled) would start no timing path.
  if (ROW < TILES / 2 - 1) begin : g_below
    fme_fifo #(
      .WIDTH(68),
      .DEPTH(2)
    ) u_below_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(below_valid),
      .push_data({below_tile, below_last, below_data}),
      .pop(pop[2]),
      .count(count[2]),
      .entries(below_entries),
      .read_select(below_select)
    );
  end else begin : g_no_below
    assign count[2] = 2'd0;
    assign below_entries = '0;
    assign below_select = 2'b00;
  end

  // packet selection, round robin after the source served last
  logic [2:0] packet_ready;
  logic [2:0] last_served;
  logic [2:0] first_pick;
  logic [2:0] pick;
  logic [2:0] source;
  logic       busy;
  logic [1:0] up_credits;
  logic       send;

  for (genvar s = 0; s < 3; s++) begin : g_ready
    assign packet_ready[s] = count[s] == 2'd2;
  end

  always_comb begin
    case (last_served)
      3'b001: first_pick = packet_ready[1] ? 3'b010 : packet_ready[2] ? 3'b100
                         : packet_ready[0] ? 3'b001 : 3'b000;
      3'b010: first_pick = packet_ready[2] ? 3'b100 : packet_ready[0] ? 3'b001
                         : packet_ready[1] ? 3'b010 : 3'b000;
      default: first_pick = packet_ready[0] ? 3'b001 : packet_ready[1] ? 3'b010
                          : packet_ready[2] ? 3'b100 : 3'b000;
    endcase
  end

  assign pick = busy ? source : first_pick;
  assign send = up_credits != 2'd0 && pick != 3'b000;
  assign pop = send ? pick : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      source <= 3'b000;
      last_served <= 3'b100;
      up_credits <= 2'(LINK_DEPTH);
      up_valid <= 1'b0;
      west_rs_credit <= 1'b0;
      east_rs_credit <= 1'b0;
      below_credit <= 1'b0;
    end else begin
      up_valid <= send;
      west_rs_credit <= pop[0];
      east_rs_credit <= pop[1];
      below_credit <= pop[2];
      up_credits <= up_credits - 2'(send) + 2'(up_credit);
      if (send && !busy) begin
        busy <= 1'b1;
        source <= first_pick;
        last_served <= first_pick;
      end else if (send) begin
        busy <= 1'b0;
      end
    end
  end

  // link register, one AND-OR over the heads of all three buffers
  logic [67:0] up_next;
  logic [1:0][67:0] west_beat;
  logic [1:0][67:0] east_beat;

  for (genvar k = 0; k < 2; k++) begin : g_beat
    assign west_beat[k] = {WEST_TILE, west_entries[k][56:40], 7'd0, west_entries[k][39:31], 1'b0, west_entries[k][30:0]};
    assign east_beat[k] = {EAST_TILE, east_entries[k][56:40], 7'd0, east_entries[k][39:31], 1'b0, east_entries[k][30:0]};
  end

  always_comb begin
    up_next = '0;
    for (int k = 0; k < 2; k++) begin
      up_next = up_next
                | ({68{pick[0] && west_select[k]}} & west_beat[k])
                | ({68{pick[1] && east_select[k]}} & east_beat[k])
                | ({68{pick[2] && below_select[k]}} & below_entries[k]);
    end
  end

  always_ff @(posedge clk) begin
    {up_tile, up_last, up_data} <= up_next;
  end

endmodule
