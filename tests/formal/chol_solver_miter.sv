// ============================================================================
// chol_solver_miter.sv : Cholesky solver against its mutant
// ============================================================================

module chol_solver_miter (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        job,
  input  logic [3:0]  chan_load_shift,
  input  logic [3:0]  cov_load_shift,
  input  logic [39:0] acc_rd_data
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
  logic [5:0]   gold_acc_rd_idx;
  logic [319:0] gold_h_int;
  logic [319:0] gold_f_int;
  logic [63:0]  gold_s_int;
  logic [4:0]   gold_f_shift;
  logic         gate_done;
  logic [5:0]   gate_acc_rd_idx;
  logic [319:0] gate_h_int;
  logic [319:0] gate_f_int;
  logic [63:0]  gate_s_int;
  logic [4:0]   gate_f_shift;

  chol_solver gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .job             (job),
    .chan_load_shift (chan_load_shift),
    .cov_load_shift  (cov_load_shift),
    .done            (gold_done),
    .acc_rd_idx      (gold_acc_rd_idx),
    .acc_rd_data     (acc_rd_data),
    .h_int           (gold_h_int),
    .f_int           (gold_f_int),
    .s_int           (gold_s_int),
    .f_shift         (gold_f_shift)
  );

  chol_solver_mutant gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .job             (job),
    .chan_load_shift (chan_load_shift),
    .cov_load_shift  (cov_load_shift),
    .done            (gate_done),
    .acc_rd_idx      (gate_acc_rd_idx),
    .acc_rd_data     (acc_rd_data),
    .h_int           (gate_h_int),
    .f_int           (gate_f_int),
    .s_int           (gate_s_int),
    .f_shift         (gate_f_shift)
  );

  // ------------------------------------------------------------ ports --
  always_comb begin
    if (reset_seen) begin
      assert (gold_done == gate_done);
      assert (gold_acc_rd_idx == gate_acc_rd_idx);
      assert (gold_h_int == gate_h_int);
      assert (gold_f_int == gate_f_int);
      assert (gold_s_int == gate_s_int);
      assert (gold_f_shift == gate_f_shift);
    end
  end

  // ------------------------------------------------------ stream flag --
  // The mutant's flag of stream A may stay set through a reset. It then
  // differs only until the next restart, while the streams are off and
  // stream A's program has ended. With the flag set, the restart cycle
  // also steps the mutant's operand addresses, which only the stream's next
  // task loads again, after any number of resets. Until then they reach the
  // issue registers and the tap register only in cycles in which nothing
  // reads them.
  logic stream_flag_differs;
  logic stream_task_differs;

  assign stream_flag_differs = gold.g_stream[0].u_stream.active != gate.g_stream[0].u_stream.active;
  assign stream_task_differs = gold.g_stream[0].u_stream.cur_a != gate.g_stream[0].u_stream.cur_a ||
                               gold.g_stream[0].u_stream.cur_b != gate.g_stream[0].u_stream.cur_b ||
                               gold.g_stream[0].u_stream.cur_a_step != gate.g_stream[0].u_stream.cur_a_step;

  always_comb begin
    if (reset_seen) begin
      assert (gold.state <= 4'd8);
      if (gold.streams_on) begin
        assert (gold.state == 4'd3);
      end
      if (stream_flag_differs) begin
        assert (!gold.g_stream[0].u_stream.active);
        assert (!gold.streams_on);
        assert (gold.state == 4'd0 || gold.state == 4'd1 || gold.state == 4'd2);
        assert (gold.g_stream[0].u_stream.stage == 2'd3);
        assert (!stream_task_differs);
      end
      if (stream_task_differs) begin
        assert (!gold.g_stream[0].u_stream.active);
      end
      if (gold.mul_a_addr != gate.mul_a_addr) begin
        assert (!gold.issue_stream);
        assert (!gold.mul_issue);
        assert (!gold.hold_load);
        assert (!gold.seed_load);
      end
      if (gold.mul_b_addr != gate.mul_b_addr) begin
        assert (!gold.issue_stream);
        assert (!gold.mul_issue);
      end
      if (gold.tap_value != gate.tap_value) begin
        assert (!(gold.mul_issue && gold.mul_a_sel == 3'd4));
      end
    end
  end

  // ------------------------------------------------------------ state --
  `include "chol_solver_state.svh"

endmodule
