// Exact square of a BF16 value as FP32, sign ignored

module fme_bf16_square (
  input  logic [15:0] value,
  output logic [31:0] square
);

  logic [7:0]  exponent;
  logic [7:0]  significand;
  logic [15:0] product;

  assign exponent = value[14:7];
  assign significand = {1'b1, value[6:0]};
  assign product = significand * significand;

  // Both exponent choices are formed beside the multiplier.
  logic [9:0] exp_low;
  logic [9:0] exp_high;
  logic [9:0] exp_result;

  assign exp_low = {1'b0, exponent, 1'b0} - 10'd127;
  assign exp_high = {1'b0, exponent, 1'b0} - 10'd126;
  assign exp_result = product[15] ? exp_high : exp_low;

  always_comb begin
    if (&exponent) begin
      square = 32'h7f80_0000;
    end else if ((exponent == 8'd0) || exp_result[9] || (exp_result == 10'd0)) begin
      square = 32'h0000_0000;
    end else if (exp_result >= 10'd255) begin
      square = 32'h7f80_0000;
    end else if (product[15]) begin
      square = {1'b0, exp_result[7:0], product[14:0], 8'd0};
    end else begin
      square = {1'b0, exp_result[7:0], product[13:0], 9'd0};
    end
  end

endmodule
