// ============================================================================
// reference_adder.sv : plain addition with carry for the adder proof
// ============================================================================

module reference_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + b + WIDTH'(carry_in);

endmodule
