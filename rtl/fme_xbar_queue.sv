// Request queue of one lane at the crossbar centre, with its head always in entry 0

module fme_xbar_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 13
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] entry [DEPTH];

  assign head_valid = valid[0];
  assign head_data = entry[0];

  // pop comes late from the arbiter, so both next states are prepared and pop
  // only selects between them
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             valid_below;
    logic             valid_above;
    logic [WIDTH-1:0] entry_above;
    logic             write_stay;
    logic             write_shift;

    if (k == 0) begin : g_first
      assign valid_below = 1'b1;
    end else begin : g_below
      assign valid_below = valid[k-1];
    end

    if (k == DEPTH - 1) begin : g_last
      assign valid_above = 1'b0;
      assign entry_above = '0;
    end else begin : g_above
      assign valid_above = valid[k+1];
      assign entry_above = entry[k+1];
    end

    assign write_stay = push && valid_below && !valid[k];
    assign write_shift = push && valid[k] && !valid_above;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[k] <= 1'b0;
      end else if (pop) begin
        valid[k] <= valid_above || write_shift;
      end else begin
        valid[k] <= valid[k] || write_stay;
      end
    end

    // entries load on a gated clock, and pop only steers the data
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    fme_clkgate u_clkgate (
      .clk(clk),
      .en(pop || write_stay),
      .test_en(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= (pop && !write_shift) ? entry_above : push_data;
    end

    assign entry[k] = data;
  end

endmodule
