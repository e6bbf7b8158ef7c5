// ============================================================================
// mac_array_miter.sv : MAC array with the training code read only at start
// ============================================================================

module mac_array_miter (
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   phase,
  input  logic         pass_first,
  input  logic [2:0]   gold_tsc,
  input  logic [2:0]   gate_tsc,
  input  logic [63:0]  smp_rd_data,
  input  logic [7:0]   soft_rd_data,
  input  logic [5:0]   acc_rd_idx,
  input  logic [319:0] h_int,
  input  logic [319:0] f_int,
  input  logic [4:0]   f_shift
);

  // ----------------------------------------------------- clock, reset --
  // One formal step is half a clock period, and inputs may change in any
  // step. Reset is held from the start until the first edge, and may be
  // asserted again at any time.
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // ---------------------------------------------------------- copies --
  logic         gold_done;
  logic         gold_smp_rd_en;
  logic [7:0]   gold_smp_rd_n;
  logic         gold_soft_rd_en;
  logic [7:0]   gold_soft_rd_k;
  logic [39:0]  gold_acc_rd_data;
  logic         gold_mf_wr_en;
  logic [7:0]   gold_mf_wr_k;
  logic [15:0]  gold_mf_wr_data;
  logic         gate_done;
  logic         gate_smp_rd_en;
  logic [7:0]   gate_smp_rd_n;
  logic         gate_soft_rd_en;
  logic [7:0]   gate_soft_rd_k;
  logic [39:0]  gate_acc_rd_data;
  logic         gate_mf_wr_en;
  logic [7:0]   gate_mf_wr_k;
  logic [15:0]  gate_mf_wr_data;

  mac_array #(.LANES(7)) gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .phase        (phase),
    .pass_first   (pass_first),
    .tsc          (gold_tsc),
    .done         (gold_done),
    .smp_rd_en    (gold_smp_rd_en),
    .smp_rd_n     (gold_smp_rd_n),
    .smp_rd_data  (smp_rd_data),
    .soft_rd_en   (gold_soft_rd_en),
    .soft_rd_k    (gold_soft_rd_k),
    .soft_rd_data (soft_rd_data),
    .acc_rd_idx   (acc_rd_idx),
    .acc_rd_data  (gold_acc_rd_data),
    .h_int        (h_int),
    .f_int        (f_int),
    .f_shift      (f_shift),
    .mf_wr_en     (gold_mf_wr_en),
    .mf_wr_k      (gold_mf_wr_k),
    .mf_wr_data   (gold_mf_wr_data)
  );

  mac_array_copy #(.LANES(7)) gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .phase        (phase),
    .pass_first   (pass_first),
    .tsc          (gate_tsc),
    .done         (gate_done),
    .smp_rd_en    (gate_smp_rd_en),
    .smp_rd_n     (gate_smp_rd_n),
    .smp_rd_data  (smp_rd_data),
    .soft_rd_en   (gate_soft_rd_en),
    .soft_rd_k    (gate_soft_rd_k),
    .soft_rd_data (soft_rd_data),
    .acc_rd_idx   (acc_rd_idx),
    .acc_rd_data  (gate_acc_rd_data),
    .h_int        (h_int),
    .f_int        (f_int),
    .f_shift      (f_shift),
    .mf_wr_en     (gate_mf_wr_en),
    .mf_wr_k      (gate_mf_wr_k),
    .mf_wr_data   (gate_mf_wr_data)
  );

  // ------------------------------------------------------------ ports --
  always_comb begin
    if (reset_seen) begin
      assert (gold_done == gate_done);
      assert (gold_smp_rd_en == gate_smp_rd_en);
      assert (gold_smp_rd_n == gate_smp_rd_n);
      assert (gold_soft_rd_en == gate_soft_rd_en);
      assert (gold_soft_rd_k == gate_soft_rd_k);
      assert (gold_acc_rd_data == gate_acc_rd_data);
      assert (gold_mf_wr_en == gate_mf_wr_en);
      assert (gold_mf_wr_k == gate_mf_wr_k);
      assert (gold_mf_wr_data == gate_mf_wr_data);
    end
  end

  // ---------------------------------------------------- training code --
  // The array takes the training code with an accepted start. The two
  // copies get codes that are equal in every cycle of start and free in
  // any other.
  always_comb begin
    if (start) begin
      assume (gold_tsc == gate_tsc);
    end
  end

  // ------------------------------------------------------------ state --
  `include "mac_array_state.svh"

endmodule
