// ============================================================================
// trellis_miter.sv : trellis with the training code held through its job
// ============================================================================

module trellis_miter
  import waialeale_pkg::*;
(
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   gold_tsc,
  input  logic [2:0]   gate_tsc,
  input  logic [63:0]  s_int,
  input  logic         mf_wr_en,
  input  logic [7:0]   mf_wr_k,
  input  logic [15:0]  mf_wr_data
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
  logic         gold_llr_valid;
  logic [7:0]   gold_llr_k;
  logic [15:0]  gold_llr_value;
  logic         gate_done;
  logic         gate_llr_valid;
  logic [7:0]   gate_llr_k;
  logic [15:0]  gate_llr_value;

  trellis gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .tsc        (gold_tsc),
    .s_int      (s_int),
    .done       (gold_done),
    .mf_wr_en   (mf_wr_en),
    .mf_wr_k    (mf_wr_k),
    .mf_wr_data (mf_wr_data),
    .llr_valid  (gold_llr_valid),
    .llr_k      (gold_llr_k),
    .llr_value  (gold_llr_value)
  );

  trellis_copy gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .tsc        (gate_tsc),
    .s_int      (s_int),
    .done       (gate_done),
    .mf_wr_en   (mf_wr_en),
    .mf_wr_k    (mf_wr_k),
    .mf_wr_data (mf_wr_data),
    .llr_valid  (gate_llr_valid),
    .llr_k      (gate_llr_k),
    .llr_value  (gate_llr_value)
  );

  // ------------------------------------------------------------ ports --
  always_comb begin
    if (reset_seen) begin
      assert (gold_done == gate_done);
      assert (gold_llr_valid == gate_llr_valid);
      assert (gold_llr_k == gate_llr_k);
      assert (gold_llr_value == gate_llr_value);
    end
  end

  // ---------------------------------------------------- training code --
  // A job runs from start until done. The two copies get training codes
  // that are equal from start until done and free in any other cycle, and
  // the trellis is never started in its own job, as the sequencer's proof
  // shows.
  logic job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= 1'b0;
    end else if (start) begin
      job <= 1'b1;
    end else if (gold_done) begin
      job <= 1'b0;
    end
  end

  always_comb begin
    if (start || job) begin
      assume (gold_tsc == gate_tsc);
    end
    if (start) begin
      assume (!job);
    end
  end

  // done comes only in a job
  always_comb begin
    if (reset_seen && gold_done) begin
      assert (job);
    end
  end

  // ------------------------------------------------------ job pipeline --
  // States of the original trellis, which make the proof inductive. The
  // symbol pipeline holds something only while busy, busy falls with the
  // last LLR, and backward symbols pass down it in falling k, from 147 to 3.
  localparam int POSITIONS = 9;

  logic [POSITIONS-1:0] held;
  logic [POSITIONS-1:0] backward;
  logic [7:0]           position_k [POSITIONS];
  int                   offset [POSITIONS];

  always_comb begin
    held          = {gold.llr_valid, gold.u_llr.final_valid, gold.u_llr.tree_valid, gold.u_llr.sum_valid,
                     gold.stage_valid[4], gold.stage_valid[3], gold.stage_valid[2], gold.stage_valid[1],
                     gold.read_active};
    backward      = {4'b1111, gold.stage_backward[4], gold.stage_backward[3], gold.stage_backward[2],
                     gold.stage_backward[1], gold.read_backward};
    position_k[0] = gold.read_k;
    position_k[1] = gold.stage_k[1];
    position_k[2] = gold.stage_k[2];
    position_k[3] = gold.stage_k[3];
    position_k[4] = gold.stage_k[4];
    position_k[5] = gold.u_llr.sum_k;
    position_k[6] = gold.u_llr.tree_k;
    position_k[7] = gold.u_llr.final_k;
    position_k[8] = gold.llr_k;
    offset        = '{0, 1, 2, 3, 4, 4, 5, 6, 7};
  end

  // Forward symbols, and the alpha write one cycle after stage 4, trail
  // the read by their offset. Past k = 147 the read turns and runs backward
  // from 147, which keeps the alpha port to one access per cycle.
  localparam int FORWARD_POSITIONS = 5;

  logic [FORWARD_POSITIONS:1] forward;
  logic [7:0]                 forward_k [1:FORWARD_POSITIONS];

  always_comb begin
    for (int stage = 1; stage <= 4; stage++) begin
      forward[stage]   = gold.stage_valid[stage] && !gold.stage_backward[stage];
      forward_k[stage] = gold.stage_k[stage];
    end
    forward[5]   = gold.alpha_write;
    forward_k[5] = gold.alpha_write_k;
  end

  always_comb begin
    if (reset_seen) begin
      if (gold.busy) begin
        assert (job);
      end
      if (gold_done) begin
        assert (!gold.busy);
      end
      if (!gold.busy) begin
        assert (held == '0);
        assert (!gold.table_building);
        assert (!gold.read_turn);
      end
      if (gold.table_building) begin
        assert (gold.table_step >= 4'd1 && gold.table_step <= 4'd10);
        assert (!gold.read_turn);
        if (gold.table_step <= 4'd8) begin
          assert (!gold.read_active);
          assert (gold.stage_valid == '0);
        end else begin
          assert (gold.read_active);
          assert (!gold.read_backward);
          assert (gold.read_k == 8'(gold.table_step - 4'd9));
        end
      end
      if (gold.read_turn) begin
        assert (!gold.read_active);
        assert (gold.read_backward);
      end
      for (int later = 0; later < POSITIONS; later++) begin
        if (held[later] && backward[later]) begin
          assert (position_k[later] >= 8'd3);
          assert (!gold.table_building);
          assert (!gold.read_turn);
          for (int earlier = 0; earlier < POSITIONS; earlier++) begin
            if (offset[earlier] < offset[later] && held[earlier]) begin
              assert (backward[earlier]);
              assert (position_k[earlier] < position_k[later]);
            end
          end
        end
      end
      if (gold.read_active && !gold.read_backward) begin
        assert (gold.read_k <= 8'd147);
      end
      if (gold.read_turn) begin
        assert (gold.read_k == 8'd147);
      end
      if (gold.alpha_write) begin
        assert (!is_known(gold.alpha_write_k));
      end
      for (int position = 1; position <= FORWARD_POSITIONS; position++) begin
        if (forward[position]) begin
          assert (forward_k[position] <= 8'd147);
          if (forward_k[position] + position <= 147) begin
            assert (gold.read_active && !gold.read_backward);
            assert (gold.read_k == 8'(forward_k[position] + position));
          end else if (forward_k[position] + position == 148) begin
            assert (gold.read_turn);
          end else begin
            assert (gold.read_active && gold.read_backward);
            assert (gold.read_k == 8'(296 - forward_k[position] - position));
          end
        end
      end
    end
  end

  // ------------------------------------------------------------ state --
  `include "trellis_state.svh"

endmodule
