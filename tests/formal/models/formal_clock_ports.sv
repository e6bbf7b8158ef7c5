// ============================================================================
// formal_clock_ports.sv : ports of the formal clock for read_slang
// ============================================================================

// The SystemVerilog reader has no global clock. It sees this empty module
// as a black box, and read_verilog -formal then supplies formal_clock.v.
module formal_clock (
  output logic clk
);

endmodule
