// BF16 difference over two cycles, round to nearest even, subnormals flushed
//
// Two paths run side by side. The near path covers an effective subtraction
// of operands whose exponents differ by at most one and that lose their
// leading bit, where the result is exact but may need a long normalize shift.
// The far path covers everything else, where the normalize is at most one bit
// either way and the result is rounded. The register sits after the
// alignment. An Inf or NaN operand gives +Inf.

module fme_bf16_sub (
  input  logic        clk,
  input  logic [15:0] minuend,
  input  logic [15:0] subtrahend,
  output logic [15:0] difference
);

  // Operand fields
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [7:0] sig_a;
  logic [7:0] sig_b;
  logic       special;
  logic       effective_sub;

  assign exp_a = minuend[14:7];
  assign exp_b = subtrahend[14:7];
  assign sig_a = (exp_a == 8'd0) ? 8'd0 : {1'b1, minuend[6:0]};
  assign sig_b = (exp_b == 8'd0) ? 8'd0 : {1'b1, subtrahend[6:0]};
  assign special = (&exp_a) || (&exp_b);
  assign effective_sub = (minuend[15] == subtrahend[15]);

  // Order by exponent
  logic [8:0] exp_a_minus_b;
  logic [8:0] exp_b_minus_a;
  logic       swap;
  logic [7:0] exp_large;
  logic [7:0] sig_large;
  logic [7:0] sig_small;
  logic [7:0] shift;
  logic       sign_far;

  assign exp_a_minus_b = {1'b0, exp_a} - {1'b0, exp_b};
  assign exp_b_minus_a = {1'b0, exp_b} - {1'b0, exp_a};
  assign swap = exp_a_minus_b[8];
  assign exp_large = swap ? exp_b : exp_a;
  assign sig_large = swap ? sig_b : sig_a;
  assign sig_small = swap ? sig_a : sig_b;
  assign shift = swap ? exp_b_minus_a[7:0] : exp_a_minus_b[7:0];
  assign sign_far = swap ? !subtrahend[15] : minuend[15];

  // Far path alignment, guard, round and sticky below the large operand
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

  // Near path difference, both operands on a grid one bit below the larger
  // exponent
  logic [9:0] near_a;
  logic [9:0] near_b;
  logic [9:0] near_a_minus_b;
  logic [9:0] near_b_minus_a;
  logic [8:0] near_magnitude;
  logic       near_sign;
  logic       use_near;

  assign near_a = swap ? {2'b0, sig_a} : {1'b0, sig_a, 1'b0};
  assign near_b = exp_b_minus_a[8] ? {2'b0, sig_b} : {1'b0, sig_b, 1'b0};
  assign near_a_minus_b = near_a - near_b;
  assign near_b_minus_a = near_b - near_a;
  assign near_magnitude = near_a_minus_b[9] ? near_b_minus_a[8:0] : near_a_minus_b[8:0];
  assign near_sign = near_a_minus_b[9] ? !subtrahend[15] : minuend[15];
  assign use_near = effective_sub && (shift <= 8'd1) && !near_magnitude[8];

  // Pipeline register
  logic [7:0]  exp_stage;
  logic [7:0]  sig_stage;
  logic [10:0] aligned_stage;
  logic        sign_far_stage;
  logic        sub_stage;
  logic        special_stage;
  logic [7:0]  near_stage;
  logic        near_sign_stage;
  logic        use_near_stage;

  always_ff @(posedge clk) begin
    exp_stage <= exp_large;
    sig_stage <= sig_large;
    aligned_stage <= aligned;
    sign_far_stage <= sign_far;
    sub_stage <= effective_sub;
    special_stage <= special;
    near_stage <= near_magnitude[7:0];
    near_sign_stage <= near_sign;
    use_near_stage <= use_near;
  end

  // Far path sum and one-bit normalize
  logic [11:0] total;
  logic [7:0]  far_sig;
  logic        far_round;
  logic        far_sticky;
  logic [9:0]  far_exp;

  assign total = sub_stage ? ({1'b0, sig_stage, 3'd0} - {1'b0, aligned_stage})
                           : ({1'b0, sig_stage, 3'd0} + {1'b0, aligned_stage});

  always_comb begin
    if (total[11]) begin
      far_sig = total[11:4];
      far_round = total[3];
      far_sticky = |total[2:0];
      far_exp = {2'b0, exp_stage} + 10'd1;
    end else if (!total[10]) begin
      far_sig = total[9:2];
      far_round = total[1];
      far_sticky = total[0];
      far_exp = {2'b0, exp_stage} - 10'd1;
    end else begin
      far_sig = total[10:3];
      far_round = total[2];
      far_sticky = |total[1:0];
      far_exp = {2'b0, exp_stage};
    end
  end

  // Far path rounding
  logic       round_up;
  logic [8:0] far_rounded;
  logic [9:0] far_exp_rounded;

  assign round_up = far_round && (far_sticky || far_sig[0]);
  assign far_rounded = {1'b0, far_sig} + {8'd0, round_up};
  assign far_exp_rounded = far_exp + {9'd0, far_rounded[8]};

  // Near path normalize
  logic [3:0] near_zeros;
  logic [7:0] near_normalized;
  logic [9:0] near_exp;

  always_comb begin
    near_zeros = 4'd8;
    for (int i = 0; i < 8; i++) begin
      if (near_stage[i]) begin
        near_zeros = 4'(7 - i);
      end
    end
  end

  assign near_normalized = near_stage << near_zeros[2:0];
  assign near_exp = {2'b0, exp_stage} - 10'd1 - {6'd0, near_zeros};

  // Pack
  always_comb begin
    if (special_stage) begin
      difference = 16'h7f80;
    end else if (use_near_stage) begin
      if (near_zeros[3] || near_exp[9] || (near_exp == 10'd0)) begin
        difference = 16'h0000;
      end else begin
        difference = {near_sign_stage, near_exp[7:0], near_normalized[6:0]};
      end
    end else if (far_exp_rounded[9] || (far_exp_rounded == 10'd0)) begin
      difference = 16'h0000;
    end else if (far_exp_rounded >= 10'd255) begin
      difference = {sign_far_stage, 15'h7f80};
    end else begin
      difference = {sign_far_stage, far_exp_rounded[7:0], far_rounded[6:0]};
    end
  end

endmodule
