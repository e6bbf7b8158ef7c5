// ============================================================================
// trellis_acs.sv : free-result add-compare-select for the formal proofs
// ============================================================================

module trellis_acs (
  input  logic [11:0] metric_0,
  input  logic [11:0] metric_1,
  input  logic [7:0]  branch_0,
  input  logic [7:0]  branch_1,
  input  logic        negate_0,
  input  logic        negate_1,
  input  logic        offset,
  input  logic [8:0]  weight,
  input  logic        force_en,
  input  logic        force_upper,
  output logic [11:0] survivor
);

  // The survivor is unknown here, and the proof script gives it a free value
  // in every step. Each miter ties the two copies' survivors together and
  // asserts that their inputs are equal, which stands for the one function
  // seen by both.
  logic [11:0] free_value;

  assign free_value = 'x;
  assign survivor = free_value;

endmodule
