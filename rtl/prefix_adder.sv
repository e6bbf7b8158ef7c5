// ============================================================================
// prefix_adder.sv : Brent-Kung adder with kept carry-tree nodes
// ============================================================================

module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Carry tree over bits WIDTH-2:0, steps up to the largest power of two
  // and as many back down. Its nodes are kept, because the abc passes of
  // synthesis otherwise fold the adder into a near-ripple chain.
  localparam int Positions = WIDTH - 1;
  localparam int UpSteps   = $clog2(WIDTH) - 1;
  localparam int Steps     = 2 * UpSteps;

  logic [WIDTH-1:0]              bit_propagate;
  logic [WIDTH-1:0]              bit_generate;
  logic [Steps:0][Positions-1:0] group_generate;
  logic [Steps:0][Positions-1:0] group_propagate;

  assign bit_propagate      = a ^ b;
  assign bit_generate       = a & b;
  assign group_generate[0]  = bit_generate[Positions-1:0] | Positions'(bit_propagate[0] & carry_in);
  assign group_propagate[0] = bit_propagate[Positions-1:0];

  for (genvar step = 0; step < Steps; step++) begin : g_step
    localparam int Span  = step < UpSteps ? 1 << step : 1 << (Steps - 1 - step);
    localparam int First = step < UpSteps ? 2 * Span - 1 : 3 * Span - 1;

    for (genvar position = 0; position < Positions; position++) begin : g_position
      localparam bit Node = position >= First && (position - First) % (2 * Span) == 0;

      if (Node) begin : g_generate
        (* keep *) logic node_generate;

        assign node_generate = group_generate[step][position]
                             | (group_propagate[step][position] & group_generate[step][position - Span]);
        assign group_generate[step+1][position] = node_generate;
      end else begin : g_generate_pass
        assign group_generate[step+1][position] = group_generate[step][position];
      end

      // Only groups that stop short of bit 0 need a propagate
      if (Node && step < UpSteps && position > First) begin : g_propagate
        (* keep *) logic node_propagate;

        assign node_propagate = group_propagate[step][position] & group_propagate[step][position - Span];
        assign group_propagate[step+1][position] = node_propagate;
      end else begin : g_propagate_pass
        assign group_propagate[step+1][position] = group_propagate[step][position];
      end
    end
  end

  assign sum = bit_propagate ^ {group_generate[Steps], carry_in};

endmodule
