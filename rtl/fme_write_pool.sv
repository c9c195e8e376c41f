// Four-entry shift FIFO of the write-bus unit, head always in entry 0

module fme_write_pool #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] base;
  logic [DEPTH-1:0]      load;
  logic [DEPTH-1:0]      shift;
  logic [DEPTH-1:0]      entry_clk;
  logic [WIDTH-1:0]      entry [DEPTH];

  assign head_valid = count != '0;
  assign head_data = entry[0];
  assign base = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= base + COUNT_BITS'(push);
    end
  end

  // Entry loads
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = pop && (i + 1 < int'(count));
      load[i] = shift[i] || (push && int'(base) == i);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    assign entry[i] = value;

    fme_clkgate u_gate (
      .clk     (clk),
      .en      (load[i]),
      .test_en (test_mode),
      .gclk    (entry_clk[i])
    );

    if (i + 1 < DEPTH) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        value <= shift[i] ? entry[i + 1] : push_data;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        value <= push_data;
      end
    end
  end

  // Overflow guard
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && int'(count) == DEPTH));
      assert (!(pop && count == '0));
    end
  end

endmodule
