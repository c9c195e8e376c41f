// BF16 difference, round to nearest even, subnormals flushed

module fme_bf16_sub (
  input  logic [15:0] minuend,
  input  logic [15:0] subtrahend,
  output logic [15:0] difference
);

  // Operand fields
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic       zero_a;
  logic       zero_b;
  logic [7:0] sig_a;
  logic [7:0] sig_b;
  logic       special;

  assign exp_a = minuend[14:7];
  assign exp_b = subtrahend[14:7];
  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign sig_a = zero_a ? 8'd0 : {1'b1, minuend[6:0]};
  assign sig_b = zero_b ? 8'd0 : {1'b1, subtrahend[6:0]};
  assign special = (&exp_a) || (&exp_b);

  // Order by magnitude
  logic [8:0] exp_a_minus_b;
  logic [8:0] exp_b_minus_a;
  logic       swap;
  logic [7:0] exp_large;
  logic [7:0] sig_large;
  logic [7:0] sig_small;
  logic [7:0] shift;
  logic       sign_result;
  logic       effective_sub;

  assign exp_a_minus_b = {1'b0, exp_a} - {1'b0, exp_b};
  assign exp_b_minus_a = {1'b0, exp_b} - {1'b0, exp_a};
  assign swap = exp_a_minus_b[8] || ((exp_a == exp_b) && (sig_b > sig_a));
  assign exp_large = swap ? exp_b : exp_a;
  assign sig_large = swap ? sig_b : sig_a;
  assign sig_small = swap ? sig_a : sig_b;
  assign shift = swap ? exp_b_minus_a[7:0] : exp_a_minus_b[7:0];
  assign sign_result = swap ? !subtrahend[15] : minuend[15];
  assign effective_sub = (minuend[15] == subtrahend[15]);

  // Align with guard, round and sticky
  logic [20:0] extended;
  logic [10:0] aligned;

  assign extended = {sig_small, 13'd0} >> shift[3:0];

  always_comb begin
    if (shift > 8'd10) begin
      aligned = {10'd0, |sig_small};
    end else begin
      aligned = {extended[20:11], extended[10] || (|extended[9:0])};
    end
  end

  // Add or subtract magnitudes
  logic [11:0] total;

  assign total = effective_sub ? ({1'b0, sig_large, 3'd0} - {1'b0, aligned})
                               : ({1'b0, sig_large, 3'd0} + {1'b0, aligned});

  // Normalize
  logic [3:0]  lead_zeros;
  logic [10:0] normalized;
  logic [9:0]  exp_normalized;

  always_comb begin
    lead_zeros = 4'd11;
    for (int i = 0; i <= 10; i++) begin
      if (total[i]) begin
        lead_zeros = 4'(10 - i);
      end
    end
  end

  always_comb begin
    if (total[11]) begin
      normalized = {total[11:2], |total[1:0]};
      exp_normalized = {2'b0, exp_large} + 10'd1;
    end else begin
      normalized = total[10:0] << lead_zeros;
      exp_normalized = {2'b0, exp_large} - {6'd0, lead_zeros};
    end
  end

  // Round to nearest even
  logic       round_up;
  logic [8:0] sig_rounded;
  logic [9:0] exp_rounded;

  assign round_up = normalized[2] && (normalized[3] || normalized[1] || normalized[0]);
  assign sig_rounded = {1'b0, normalized[10:3]} + {8'd0, round_up};
  assign exp_rounded = exp_normalized + {9'd0, sig_rounded[8]};

  // Pack
  always_comb begin
    if (special) begin
      difference = 16'h7f80;
    end else if ((total == 12'd0) || exp_rounded[9] || (exp_rounded == 10'd0)) begin
      difference = 16'h0000;
    end else if (exp_rounded >= 10'd255) begin
      difference = {sign_result, 15'h7f80};
    end else begin
      difference = {sign_result, exp_rounded[7:0], sig_rounded[6:0]};
    end
  end

endmodule
