// ============================================================================
// sf_mul.sv : free-result multiplier for the formal proofs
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

  // The result is unknown here, and the proof script gives it a free value
  // in every step. Each miter ties the two copies' results together and
  // asserts that their inputs are equal, which stands for one unit seen by
  // both.
  logic [EXP_BITS+17:0] free_value;

  assign free_value = 'x;
  assign {result_mant, result_exp} = free_value;

endmodule
