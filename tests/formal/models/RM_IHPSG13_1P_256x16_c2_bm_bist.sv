// ============================================================================
// RM_IHPSG13_1P_256x16_c2_bm_bist.sv : free-data SRAM for the formal proofs
// ============================================================================

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  // The read data is unknown here, and the proof script gives it a free
  // value in every step. Each miter ties the two copies' data together and
  // asserts that their pins are equal, which stands for one memory seen by
  // both.
  logic [15:0] free_value;

  assign free_value = 'x;
  assign A_DOUT = free_value;

endmodule
