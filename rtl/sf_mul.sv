// ============================================================================
// sf_mul.sv : solver-format multiplier, two pipeline stages
// ============================================================================

module sf_mul #(
  parameter int EXP_BITS = 12
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       issue,
  input  logic signed [17:0]         a_mant,
  input  logic signed [EXP_BITS-1:0] a_exp,
  input  logic signed [17:0]         b_mant,
  input  logic signed [EXP_BITS-1:0] b_exp,
  input  logic signed [EXP_BITS-1:0] exp_offset,
  input  logic                       force_zero,
  output logic signed [17:0]         result_mant,
  output logic signed [EXP_BITS-1:0] result_exp
);

  // ------------------------------------------------------------ operands --
  logic                       operand_clk;
  logic signed [17:0]         op_a_mant;
  logic signed [EXP_BITS-1:0] op_a_exp;
  logic signed [17:0]         op_b_mant;
  logic signed [EXP_BITS-1:0] op_b_exp;
  logic signed [EXP_BITS-1:0] op_offset;
  logic                       op_force_zero;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_a_mant     <= a_mant;
    op_a_exp      <= a_exp;
    op_b_mant     <= b_mant;
    op_b_exp      <= b_exp;
    op_offset     <= exp_offset;
    op_force_zero <= force_zero;
  end

  // ------------------------------------------------ stage 1: half products --
  // The multiplier is split on the nine low bits of b, which enter unsigned.
  logic signed [26:0]         low_product;
  logic signed [26:0]         high_product;
  logic signed [EXP_BITS-1:0] exp_sum;
  logic                       zero;

  always_ff @(posedge clk) begin
    low_product  <= op_a_mant * $signed({1'b0, op_b_mant[8:0]});
    high_product <= op_a_mant * $signed(op_b_mant[17:9]);
    exp_sum      <= op_a_exp + op_b_exp + op_offset + EXP_BITS'(18);
    zero         <= op_force_zero || (op_a_mant == 18'sd0) || (op_b_mant == 18'sd0);
  end

  // --------------------------------------------------- stage 2: normalize --
  // Both operands are normalized, so the product's magnitude lies in
  // [2^32, 2^34] and its leading sign count after bit 35 is 0 to 3.
  // The sum low + high * 2^9 is split at bit 22 and its upper part is
  // formed for both carries, each with its own leading count, so that the
  // lower part's carry only selects.
  logic signed [35:0] low_wide;
  logic        [13:0] sum_low;
  logic        [13:0] sum_high [2];
  logic        [35:0] product [2];
  logic        [1:0]  lead [2];
  logic        [17:0] mant [2];
  logic signed [EXP_BITS-1:0] exp_less [4];
  logic signed [EXP_BITS-1:0] exp_led [2];

  assign low_wide = 36'(low_product);

  prefix_adder #(
    .WIDTH (14)
  ) u_low_adder (
    .a        ({1'b0, low_wide[21:9]}),
    .b        ({1'b0, high_product[12:0]}),
    .carry_in (1'b0),
    .sum      (sum_low)
  );

  for (genvar carry = 0; carry < 2; carry++) begin : g_carry
    logic [3:0] top;

    prefix_adder #(
      .WIDTH (14)
    ) u_high_adder (
      .a        (low_wide[35:22]),
      .b        (high_product[26:13]),
      .carry_in (1'(carry)),
      .sum      (sum_high[carry])
    );

    assign product[carry] = {sum_high[carry], sum_low[12:0], low_wide[8:0]};
    assign top            = product[carry][35:32] ^ {4{product[carry][35]}};

    always_comb begin
      if (top[2]) begin
        lead[carry] = 2'd0;
      end else if (top[1]) begin
        lead[carry] = 2'd1;
      end else if (top[0]) begin
        lead[carry] = 2'd2;
      end else begin
        lead[carry] = 2'd3;
      end
      case (lead[carry])
        2'd0:    mant[carry] = product[carry][35:18];
        2'd1:    mant[carry] = product[carry][34:17];
        2'd2:    mant[carry] = product[carry][33:16];
        default: mant[carry] = product[carry][32:15];
      endcase
    end

    assign exp_led[carry] = exp_less[lead[carry]];
  end

  for (genvar step = 0; step < 4; step++) begin : g_exp
    assign exp_less[step] = exp_sum - EXP_BITS'(step);
  end

  assign result_mant = zero ? 18'sd0 : mant[sum_low[13]];
  assign result_exp  = zero ? '0 : exp_led[sum_low[13]];

endmodule
