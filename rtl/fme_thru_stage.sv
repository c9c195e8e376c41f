// One through-bus stage: free-running valid flop, data register behind a clock gate

module fme_thru_stage #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  fme_clkgate u_clkgate (
    .clk(clk),
    .en(in_valid),
    .test_en(test_mode),
    .gclk(data_clk)
  );

  // no reset: the bus belongs to the stream's owner
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
