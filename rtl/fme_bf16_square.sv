// Exact square of a BF16 value as FP32, sign ignored

module fme_bf16_square (
  input  logic [15:0] value,
  output logic [31:0] square
);

  logic [7:0] exponent;
  logic [6:0] fraction;

  assign exponent = value[14:7];
  assign fraction = value[6:0];

  // Significand square, (128 + f)^2 = 2^14 + 2^8 f + f^2. Each cross term of
  // f^2 appears twice, so it is taken once at double weight.
  logic [13:0] rows [7];
  logic [13:0] fraction_squared;
  logic [15:0] product;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rows[i] = '0;
      if (fraction[i]) begin
        rows[i][2*i] = 1'b1;
        for (int j = i + 1; j < 7; j++) begin
          rows[i][i+j+1] = fraction[j];
        end
      end
    end
    fraction_squared = '0;
    for (int i = 0; i < 7; i++) begin
      fraction_squared = fraction_squared + rows[i];
    end
  end

  assign product = 16'h4000 + {1'b0, fraction, 8'd0} + {2'b0, fraction_squared};

  // Exponent and range for both positions of the product's leading one,
  // formed beside the multiplier
  logic [9:0] exp_low;
  logic [9:0] exp_high;
  logic       zero_low;
  logic       zero_high;
  logic       inf_low;
  logic       inf_high;

  assign exp_low = {1'b0, exponent, 1'b0} - 10'd127;
  assign exp_high = {1'b0, exponent, 1'b0} - 10'd126;
  assign zero_low = (exponent == 8'd0) || exp_low[9] || (exp_low == 10'd0);
  assign zero_high = (exponent == 8'd0) || exp_high[9] || (exp_high == 10'd0);
  assign inf_low = (&exponent) || (!exp_low[9] && (exp_low >= 10'd255));
  assign inf_high = (&exponent) || (!exp_high[9] && (exp_high >= 10'd255));

  // Pack
  always_comb begin
    if (product[15]) begin
      if (inf_high) begin
        square = 32'h7f80_0000;
      end else if (zero_high) begin
        square = 32'h0000_0000;
      end else begin
        square = {1'b0, exp_high[7:0], product[14:0], 8'd0};
      end
    end else begin
      if (inf_low) begin
        square = 32'h7f80_0000;
      end else if (zero_low) begin
        square = 32'h0000_0000;
      end else begin
        square = {1'b0, exp_low[7:0], product[13:0], 9'd0};
      end
    end
  end

endmodule
