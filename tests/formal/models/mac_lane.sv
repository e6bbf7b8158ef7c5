// ============================================================================
// mac_lane.sv : free-result MAC lane for the formal proofs
// ============================================================================

module mac_lane (
  input  logic               clk,
  input  logic               operand_clk,
  input  logic               lane_clk,
  input  logic [3:0]         error_clk,
  input  logic               filter_clk,

  // Operand selection, issue stage
  input  logic               active,
  input  logic [1:0]         x_source,
  input  logic [2:0]         x_lag,
  input  logic [1:0]         x_branch,
  input  logic [1:0]         y_source,
  input  logic [2:0]         y_lag,
  input  logic [1:0]         y_branch,
  input  logic [39:0]        symbols,
  input  logic [51:0]        sample,
  input  logic [15:0]        coefficient,
  input  logic               error_load,

  // Accumulate and finish stages; the branch comes with stage 3
  input  logic               lane_first,
  input  logic [1:0]         error_branch,
  input  logic               filter_capture,

  output logic signed [31:0] product,
  input  logic [31:0]        filter_in,
  output logic [31:0]        filter_out
);

  // The result is unknown here, and the proof script gives it a free value
  // in every step. Each miter ties the two copies' results together and
  // asserts that their inputs are equal, which stands for one unit seen by
  // both.
  logic [63:0] free_value;

  assign free_value = 'x;
  assign {product, filter_out} = free_value;

endmodule
