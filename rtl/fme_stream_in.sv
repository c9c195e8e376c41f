// Stream input port: registered tready and a short FIFO written straight from the
// pins. tready is computed a cycle ahead, so it counts the beat that may arrive at
// the next edge and ignores this cycle's pop. Headers (the first beat after tlast)
// are admitted only when header_ok is high, which the caller gives for the next cycle.

module fme_stream_in #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             tvalid,
  output logic             tready,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tlast,

  input  logic             header_ok,
  output logic             accept,
  output logic             in_packet,
  output logic             in_packet_next,
  output logic             empty,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_last,
  input  logic             pop
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [CW-1:0]                 count;
  logic                          space_ok;
  logic [DEPTH-1:0][WIDTH:0]     entries;
  logic [DEPTH-1:0]              read_select;

  assign accept = tvalid && tready;
  assign in_packet_next = accept ? !tlast : in_packet;
  assign space_ok = (32'(count) + 32'(accept)) < DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      tready <= space_ok && (in_packet_next || header_ok);
      in_packet <= in_packet_next;
    end
  end

  // the FIFO entries are the input flops
  fme_fifo #(
    .WIDTH(WIDTH + 1),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(accept),
    .push_data({tlast, tdata}),
    .pop(pop),
    .count(count),
    .entries(entries),
    .read_select(read_select)
  );

  always_comb begin
    {head_last, head_data} = '0;
    for (int k = 0; k < DEPTH; k++) begin
      {head_last, head_data} = {head_last, head_data} | ({(WIDTH + 1){read_select[k]}} & entries[k]);
    end
  end

  assign head_valid = count != '0;
  assign empty = count == '0;

endmodule
