package fme_pkg;

  localparam int LANES = 1;
  localparam int TILES = 8;

  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 74;

  localparam int QPOOL_DEPTH = 4;
  localparam int SPOOL_DEPTH = 4;
  localparam int XBAR_QUEUE_DEPTH = 4;
  localparam int RSP_BUFFER_WORDS = 10;

  localparam logic [1:0] WR_STORE = 2'd0;
  localparam logic [1:0] WR_QUERY = 2'd1;
  localparam logic [1:0] WR_CAND = 2'd2;
  localparam logic [1:0] WR_CTRL = 2'd3;

endpackage
