// Result unit of a match tile
//
// A released query is captured as two 64-bit beats and sent to the row
// station against credits. The station buffers two beats for the tile and
// returns one credit on rs_credit for every beat that leaves it.

module fme_result (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // release from the query-buffer control
  input  logic          release_valid,
  input  logic [15:0]   release_tag,
  input  logic          best_valid,
  input  logic [31:0]   best_dist,
  input  logic [8:0]    best_index,
  input  logic          second_valid,
  input  logic [31:0]   second_dist,
  input  logic [8:0]    second_index,
  output logic          ready,

  // row station
  output logic          rs_valid,
  output logic          rs_last,
  output logic [63:0]   rs_data,
  input  logic          rs_credit
);

  logic          credit_in;
  logic [1:0]    credit;
  logic          busy;
  logic          beat;
  logic          send;
  logic          capture_clk;
  logic [63:0]   first_beat;
  logic [63:0]   second_beat;

  assign ready = !busy;
  assign send = busy && credit != 2'd0;

  // Credit port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= rs_credit;
    end
  end

  // Result beats, with empty places reading zero
  fme_clkgate u_capture_gate (
    .clk     (clk),
    .en      (release_valid),
    .test_en (test_mode),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    first_beat[31:0] <= best_valid ? best_dist : 32'd0;
    first_beat[40:32] <= best_valid ? best_index : 9'd0;
    first_beat[47:41] <= 7'd0;
    first_beat[63:48] <= release_tag;
    second_beat[31:0] <= second_valid ? second_dist : 32'd0;
    second_beat[40:32] <= second_valid ? second_index : 9'd0;
    second_beat[47:41] <= 7'd0;
    second_beat[48] <= best_valid;
    second_beat[49] <= second_valid;
    second_beat[63:50] <= 14'd0;
  end

  // Send control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= 1'b0;
      credit <= 2'd2;
      rs_valid <= 1'b0;
      rs_last <= 1'b0;
    end else begin
      if (release_valid) begin
        busy <= 1'b1;
      end else if (send && beat) begin
        busy <= 1'b0;
      end
      if (send) begin
        beat <= !beat;
      end
      credit <= credit - 2'(send) + 2'(credit_in);
      rs_valid <= send;
      rs_last <= send && beat;
    end
  end

  always_ff @(posedge clk) begin
    rs_data <= beat ? second_beat : first_beat;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(release_valid && busy));
      assert (!(credit == 2'd2 && credit_in && !send));
    end
  end

endmodule
