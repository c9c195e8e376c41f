// Round-robin arbiter of one bank, with priority starting after the last winner

module fme_xbar_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] base;

  assign masked = request & after_last;
  assign base = (masked != '0) ? masked : request;
  assign grant = base & (~base + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (request != '0) begin
      for (int i = 0; i < WIDTH; i++) begin
        after_last[i] <= (grant & ((WIDTH'(1) << i) - 1'b1)) != '0;
      end
    end
  end

endmodule
