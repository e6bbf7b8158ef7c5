// ============================================================================
// mac_lane.sv : one multiply-accumulate lane of the MAC array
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

  localparam logic [1:0] X_SYMBOL = 2'd0;
  localparam logic [1:0] X_SAMPLE = 2'd1;
  localparam logic [1:0] Y_SYMBOL = 2'd0;
  localparam logic [1:0] Y_COEFF  = 2'd1;

  // ------------------------------------------------------------- operands --
  // symbols[8m +: 8] is the symbol at lag 4 - m of this lane's equation
  logic signed [15:0] error_value [4];
  logic signed [7:0]  x_symbol;
  logic signed [7:0]  y_symbol;
  logic signed [12:0] x_sample;
  logic signed [15:0] x_value;
  logic signed [15:0] y_value;

  assign x_symbol = symbols[8*(3'd4 - x_lag) +: 8];
  assign y_symbol = symbols[8*(3'd4 - y_lag) +: 8];
  assign x_sample = sample[13*x_branch +: 13];

  always_comb begin
    case (x_source)
      X_SYMBOL: x_value = 16'(x_symbol);
      X_SAMPLE: x_value = 16'(x_sample);
      default:  x_value = error_value[x_branch];
    endcase
    case (y_source)
      Y_SYMBOL: y_value = 16'(y_symbol);
      Y_COEFF:  y_value = coefficient;
      default:  y_value = error_value[y_branch];
    endcase
  end

  // An idle lane multiplies by zero so that its product leaves the sums alone
  logic signed [15:0] op_x;
  logic signed [15:0] op_y;

  always_ff @(posedge operand_clk) begin
    op_x <= active ? x_value : 16'sd0;
    op_y <= y_value;
  end

  // ------------------------------------------------------------- multiply --
  // Radix-4 Booth terms of the digit {y[2i+1], y[2i], y[2i-1]}: +-x or +-2x,
  // a negative term as its complement plus one. Each 17-bit term enters
  // with its sign bit inverted, which one constant per half pays back.
  function automatic logic [16:0] booth_term(input logic signed [15:0] x,
                                             input logic [2:0] digit);
    logic signed [16:0] magnitude;
    logic [16:0]        value;
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = 17'(x);
      3'b011, 3'b100:                 magnitude = 17'(x) <<< 1;
      default:                        magnitude = 17'sd0;
    endcase
    value = (digit[2] && digit != 3'b111) ? ~magnitude : magnitude;
    return {!value[16], value[15:0]};
  endfunction

  // Four digits of y[7:0] with y[-1], as a signed 24-bit sum
  function automatic logic [23:0] booth_half(input logic signed [15:0] x,
                                             input logic [8:0] y);
    logic [23:0] sum;
    logic [23:0] carry_in;
    sum      = 24'hAB0000;
    carry_in = '0;
    for (int digit = 0; digit < 4; digit++) begin
      sum = sum + (24'(booth_term(x, y[2*digit +: 3])) << (2 * digit));
      carry_in[2*digit] = y[2*digit+2] && y[2*digit +: 3] != 3'b111;
    end
    return sum + carry_in;
  endfunction

  logic signed [23:0] low_product;
  logic signed [23:0] high_product;

  always_ff @(posedge clk) begin
    low_product  <= booth_half(op_x, {op_y[7:0], 1'b0});
    high_product <= booth_half(op_x, op_y[15:7]);
  end

  always_ff @(posedge clk) begin
    product <= 32'(low_product) + (32'(high_product) <<< 8);
  end

  // ------------------------------------------------------------ lane sum --
  logic signed [31:0] lane_sum;
  logic signed [31:0] accumulated;

  prefix_adder #(
    .WIDTH (32)
  ) u_lane_adder (
    .a        (lane_sum),
    .b        (product),
    .carry_in (1'b0),
    .sum      (accumulated)
  );

  always_ff @(posedge lane_clk) begin
    lane_sum <= lane_first ? product : accumulated;
  end

  // ------------------------------------------------------------ residual --
  // The error registers take the sample word at the start of an equation
  // group, then each branch in turn becomes sat16(r - (sum >>> 7)). The
  // sample of the branch is picked while the last residual product is in
  // stage 3; its register changes only in the group's first cycle.
  logic signed [15:0] error_pick;
  logic signed [25:0] difference;
  logic signed [15:0] saturated;

  always_ff @(posedge lane_clk) begin
    error_pick <= error_value[error_branch];
  end

  // The subtraction is a kept carry tree, as for the lane sum
  prefix_adder #(
    .WIDTH (26)
  ) u_error_adder (
    .a        (26'(error_pick)),
    .b        (~26'(lane_sum >>> 7)),
    .carry_in (1'b1),
    .sum      (difference)
  );

  always_comb begin
    if (difference > 26'sd32767) begin
      saturated = 16'sh7FFF;
    end else if (difference < -26'sd32768) begin
      saturated = -16'sh8000;
    end else begin
      saturated = difference[15:0];
    end
  end

  for (genvar branch = 0; branch < 4; branch++) begin : g_error
    logic signed [15:0] stored;

    always_ff @(posedge error_clk[branch]) begin
      stored <= error_load ? 16'($signed(sample[13*branch +: 13])) : saturated;
    end

    assign error_value[branch] = stored;
  end

  // ------------------------------------------------------ matched filter --
  // Captured sums shift out through the lanes toward lane 0
  always_ff @(posedge filter_clk) begin
    filter_out <= filter_capture ? lane_sum : filter_in;
  end

endmodule
