// FP32 sum of two non-negative operands over two cycles, round to nearest even
//
// With no negative operands there is no cancellation, so the sum needs at most
// a one-bit right normalize, and the rounding increment comes from a compound
// adder (sum and sum + 1). The first cycle aligns the smaller operand and the
// second adds and rounds. Subnormal operands read as zero and an exponent of
// 255 reads as +Inf.

module fme_fp32_add (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  // Operand fields
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign exp_a = augend[30:23];
  assign exp_b = addend[30:23];
  assign sig_a = (exp_a == 8'd0) ? 24'd0 : {1'b1, augend[22:0]};
  assign sig_b = (exp_b == 8'd0) ? 24'd0 : {1'b1, addend[22:0]};

  // Order by exponent
  logic [8:0]  exp_a_minus_b;
  logic [8:0]  exp_b_minus_a;
  logic        swap;
  logic [7:0]  exp_large;
  logic [23:0] sig_large;
  logic [23:0] sig_small;
  logic [7:0]  shift;

  assign exp_a_minus_b = {1'b0, exp_a} - {1'b0, exp_b};
  assign exp_b_minus_a = {1'b0, exp_b} - {1'b0, exp_a};
  assign swap = exp_a_minus_b[8];
  assign exp_large = swap ? exp_b : exp_a;
  assign sig_large = swap ? sig_b : sig_a;
  assign sig_small = swap ? sig_a : sig_b;
  assign shift = swap ? exp_b_minus_a[7:0] : exp_a_minus_b[7:0];

  // Align, keeping two bits below the large operand. The sticky bit compares
  // the shift with the trailing zeros of the small operand instead of
  // collecting the bits shifted out.
  logic [25:0] aligned;
  logic [4:0]  trailing_zeros;
  logic        sticky;

  always_comb begin
    trailing_zeros = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (sig_small[i]) begin
        trailing_zeros = 5'(i);
      end
    end
  end

  assign aligned = (shift > 8'd25) ? 26'd0 : ({sig_small, 2'b00} >> shift[4:0]);
  assign sticky = (shift > {3'b0, trailing_zeros} + 8'd2) && (trailing_zeros != 5'd24);

  // Pipeline register
  logic [7:0]  exp_stage;
  logic [23:0] sig_stage;
  logic [25:0] aligned_stage;
  logic        sticky_stage;
  logic        inf_stage;

  always_ff @(posedge clk) begin
    exp_stage <= exp_large;
    sig_stage <= sig_large;
    aligned_stage <= aligned;
    sticky_stage <= sticky;
    inf_stage <= (&exp_a) || (&exp_b);
  end

  // Compound add of the bits at and above the guard position
  logic [24:0] total;
  logic [25:0] total_plus_one;
  logic        guard_low;
  logic        rest_low;

  assign total = {1'b0, sig_stage} + {1'b0, aligned_stage[25:2]};
  assign total_plus_one = {2'b0, sig_stage} + {2'b0, aligned_stage[25:2]} + 26'd1;
  assign guard_low = aligned_stage[1];
  assign rest_low = aligned_stage[0] || sticky_stage;

  // Round, choosing the normalize position by the carry out. The overflow
  // flags are formed from the exponent beside the adder.
  logic        carry;
  logic        round_up;
  logic [22:0] fraction;
  logic [7:0]  exp_result;
  logic [7:0]  exp_plus_one;
  logic [7:0]  exp_plus_two;
  logic        overflow;
  logic        overflow_one;
  logic        overflow_two;

  assign carry = total[24];
  assign exp_plus_one = exp_stage + 8'd1;
  assign exp_plus_two = exp_stage + 8'd2;
  assign overflow_one = (exp_stage >= 8'd254);
  assign overflow_two = (exp_stage >= 8'd253);

  always_comb begin
    if (carry) begin
      round_up = total[0] && (total[1] || guard_low || rest_low);
      if (round_up) begin
        fraction = total_plus_one[23:1];
        exp_result = total_plus_one[25] ? exp_plus_two : exp_plus_one;
        overflow = total_plus_one[25] ? overflow_two : overflow_one;
      end else begin
        fraction = total[23:1];
        exp_result = exp_plus_one;
        overflow = overflow_one;
      end
    end else begin
      round_up = guard_low && (total[0] || rest_low);
      if (round_up) begin
        fraction = total_plus_one[22:0];
        exp_result = total_plus_one[24] ? exp_plus_one : exp_stage;
        overflow = total_plus_one[24] && overflow_one;
      end else begin
        fraction = total[22:0];
        exp_result = exp_stage;
        overflow = 1'b0;
      end
    end
  end

  assign sum = (inf_stage || overflow) ? 32'h7f80_0000 : {1'b0, exp_result, fraction};

endmodule
