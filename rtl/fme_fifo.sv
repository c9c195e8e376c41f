// Small FIFO with a registered count. DEPTH must be a power of two. Each entry is
// written on its own gated clock, which costs far less than an enable per bit. The
// entries and a one-hot read select are outputs, so that the reader can merge the
// head selection into its own multiplexer.

module fme_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                        pop,
  output logic [$clog2(DEPTH+1)-1:0]  count,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [DEPTH-1:0]            read_select
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + CW'(push) - CW'(pop);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    fme_clkgate u_clkgate (
      .clk(clk),
      .en(push && write_ptr == PW'(k)),
      .test_en(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entries[k] = data;
    assign read_select[k] = read_ptr == PW'(k);
  end

endmodule
