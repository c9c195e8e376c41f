// Stream input port: registered tready, an input register and a short FIFO.
// tready is computed a cycle ahead, so it counts the beat that may arrive at the
// next edge and ignores this cycle's pop. Headers (the first beat after tlast) are
// admitted only when header_ok is high, which the caller gives for the next cycle.

module fme_stream_in #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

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

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             hold_last;
  logic [CW-1:0]    count;
  logic             space_ok;

  assign accept = tvalid && tready;
  assign in_packet_next = accept ? !tlast : in_packet;
  assign space_ok = (32'(count) + 32'(hold_valid) + 32'(accept)) < DEPTH;

  // port state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
      in_packet <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      tready <= space_ok && (in_packet_next || header_ok);
      in_packet <= in_packet_next;
      hold_valid <= accept;
    end
  end

  // input register, loaded every cycle
  always_ff @(posedge clk) begin
    hold_data <= tdata;
    hold_last <= tlast;
  end

  fme_fifo #(
    .WIDTH(WIDTH + 1),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(hold_valid),
    .push_data({hold_last, hold_data}),
    .pop(pop),
    .head({head_last, head_data}),
    .count(count)
  );

  assign head_valid = count != '0;
  assign empty = !hold_valid && count == '0;

endmodule
