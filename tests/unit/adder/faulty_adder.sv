// ============================================================================
// faulty_adder.sv : addition that drops the carry, for the proof's fault test
// ============================================================================

module reference_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + b;

endmodule
