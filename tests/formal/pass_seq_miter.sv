// ============================================================================
// pass_seq_miter.sv : pass sequencer against its mutant
// ============================================================================

module pass_seq_miter (
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ts_strobe,
  input  logic         burst_refused,
  input  logic         burst_start,
  input  logic         burst_complete,
  input  logic [2:0]   burst_carrier,
  input  logic         burst_half,
  input  logic         sample_dropped,
  input  logic         mac_done,
  input  logic         chol_done,
  input  logic         trellis_done,
  input  logic         pack_done,
  input  logic         pack_busy,
  input  logic         ring_running,
  input  logic         ring_blocked,
  input  logic         req_tgl,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [15:0]  req_wdata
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
  logic         gold_write_parity;
  logic         gold_lock_valid;
  logic         gold_lock_half;
  logic [2:0]   gold_proc_carrier;
  logic [2:0]   gold_proc_tsc;
  logic         gold_pass_first;
  logic         gold_mac_start;
  logic [1:0]   gold_mac_phase;
  logic         gold_chol_start;
  logic         gold_chol_job;
  logic [3:0]   gold_chan_load_shift;
  logic [3:0]   gold_cov_load_shift;
  logic         gold_trellis_start;
  logic         gold_llr_wr_sel;
  logic         gold_llr_rd_sel;
  logic [1:0]   gold_llr_shift;
  logic         gold_pack_start;
  logic [2:0]   gold_pack_carrier;
  logic         gold_core_blocked;
  logic         gold_ack_tgl;
  logic [15:0]  gold_ack_rdata;
  logic         gate_write_parity;
  logic         gate_lock_valid;
  logic         gate_lock_half;
  logic [2:0]   gate_proc_carrier;
  logic [2:0]   gate_proc_tsc;
  logic         gate_pass_first;
  logic         gate_mac_start;
  logic [1:0]   gate_mac_phase;
  logic         gate_chol_start;
  logic         gate_chol_job;
  logic [3:0]   gate_chan_load_shift;
  logic [3:0]   gate_cov_load_shift;
  logic         gate_trellis_start;
  logic         gate_llr_wr_sel;
  logic         gate_llr_rd_sel;
  logic [1:0]   gate_llr_shift;
  logic         gate_pack_start;
  logic [2:0]   gate_pack_carrier;
  logic         gate_core_blocked;
  logic         gate_ack_tgl;
  logic [15:0]  gate_ack_rdata;

  pass_seq gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ts_strobe       (ts_strobe),
    .write_parity    (gold_write_parity),
    .lock_valid      (gold_lock_valid),
    .lock_half       (gold_lock_half),
    .burst_refused   (burst_refused),
    .burst_start     (burst_start),
    .burst_complete  (burst_complete),
    .burst_carrier   (burst_carrier),
    .burst_half      (burst_half),
    .sample_dropped  (sample_dropped),
    .proc_carrier    (gold_proc_carrier),
    .proc_tsc        (gold_proc_tsc),
    .pass_first      (gold_pass_first),
    .mac_start       (gold_mac_start),
    .mac_phase       (gold_mac_phase),
    .mac_done        (mac_done),
    .chol_start      (gold_chol_start),
    .chol_job        (gold_chol_job),
    .chan_load_shift (gold_chan_load_shift),
    .cov_load_shift  (gold_cov_load_shift),
    .chol_done       (chol_done),
    .trellis_start   (gold_trellis_start),
    .trellis_done    (trellis_done),
    .llr_wr_sel      (gold_llr_wr_sel),
    .llr_rd_sel      (gold_llr_rd_sel),
    .llr_shift       (gold_llr_shift),
    .pack_start      (gold_pack_start),
    .pack_carrier    (gold_pack_carrier),
    .pack_done       (pack_done),
    .pack_busy       (pack_busy),
    .ring_running    (ring_running),
    .ring_blocked    (ring_blocked),
    .core_blocked    (gold_core_blocked),
    .req_tgl         (req_tgl),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_tgl         (gold_ack_tgl),
    .ack_rdata       (gold_ack_rdata)
  );

  pass_seq_mutant gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ts_strobe       (ts_strobe),
    .write_parity    (gate_write_parity),
    .lock_valid      (gate_lock_valid),
    .lock_half       (gate_lock_half),
    .burst_refused   (burst_refused),
    .burst_start     (burst_start),
    .burst_complete  (burst_complete),
    .burst_carrier   (burst_carrier),
    .burst_half      (burst_half),
    .sample_dropped  (sample_dropped),
    .proc_carrier    (gate_proc_carrier),
    .proc_tsc        (gate_proc_tsc),
    .pass_first      (gate_pass_first),
    .mac_start       (gate_mac_start),
    .mac_phase       (gate_mac_phase),
    .mac_done        (mac_done),
    .chol_start      (gate_chol_start),
    .chol_job        (gate_chol_job),
    .chan_load_shift (gate_chan_load_shift),
    .cov_load_shift  (gate_cov_load_shift),
    .chol_done       (chol_done),
    .trellis_start   (gate_trellis_start),
    .trellis_done    (trellis_done),
    .llr_wr_sel      (gate_llr_wr_sel),
    .llr_rd_sel      (gate_llr_rd_sel),
    .llr_shift       (gate_llr_shift),
    .pack_start      (gate_pack_start),
    .pack_carrier    (gate_pack_carrier),
    .pack_done       (pack_done),
    .pack_busy       (pack_busy),
    .ring_running    (ring_running),
    .ring_blocked    (ring_blocked),
    .core_blocked    (gate_core_blocked),
    .req_tgl         (req_tgl),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_tgl         (gate_ack_tgl),
    .ack_rdata       (gate_ack_rdata)
  );

  // ------------------------------------------------------------ ports --
  always_comb begin
    if (reset_seen) begin
      assert (gold_write_parity == gate_write_parity);
      assert (gold_lock_valid == gate_lock_valid);
      assert (gold_lock_half == gate_lock_half);
      assert (gold_proc_carrier == gate_proc_carrier);
      assert (gold_pass_first == gate_pass_first);
      assert (gold_mac_start == gate_mac_start);
      assert (gold_mac_phase == gate_mac_phase);
      assert (gold_chol_start == gate_chol_start);
      assert (gold_chol_job == gate_chol_job);
      assert (gold_chan_load_shift == gate_chan_load_shift);
      assert (gold_cov_load_shift == gate_cov_load_shift);
      assert (gold_trellis_start == gate_trellis_start);
      assert (gold_llr_wr_sel == gate_llr_wr_sel);
      assert (gold_llr_rd_sel == gate_llr_rd_sel);
      assert (gold_llr_shift == gate_llr_shift);
      assert (gold_pack_start == gate_pack_start);
      assert (gold_pack_carrier == gate_pack_carrier);
      assert (gold_core_blocked == gate_core_blocked);
      assert (gold_ack_tgl == gate_ack_tgl);
      assert (gold_ack_rdata == gate_ack_rdata);
    end
  end

  // ------------------------------------------------------ trellis job --
  // A trellis job runs from trellis_start until trellis_done. The trellis
  // raises done only in a job, as its own proof shows.
  logic trellis_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trellis_job <= 1'b0;
    end else if (gold_trellis_start) begin
      trellis_job <= 1'b1;
    end else if (trellis_done) begin
      trellis_job <= 1'b0;
    end
  end

  always_comb begin
    if (trellis_done) begin
      assume (trellis_job);
    end
  end

  // ---------------------------------------------------- training code --
  // The mutant's training code may differ once the last carrier of a
  // timeslot is done. No MAC start and no trellis job can read it then, and
  // none comes before the next selection sets it again. The trellis is
  // never started in its own job.
  always_comb begin
    if (reset_seen) begin
      if (gold_proc_tsc != gate_proc_tsc) begin
        assert (!gold_mac_start);
        assert (!gold_trellis_start);
        assert (!trellis_job);
        assert (gold.state != 2'd2);
      end
      if (gold_trellis_start) begin
        assert (!trellis_job);
      end
      if (gold.state != 2'd2) begin
        assert (!gold.mac_start);
        assert (!gold.trellis_start);
        assert (!trellis_job);
      end
      if (gold.mac_start) begin
        assert (gold.launched);
      end
      if (gold.trellis_start || trellis_job) begin
        assert (gold.state == 2'd2);
        assert (gold.step == 3'd5);
        assert (gold.launched);
      end
    end
  end

  // ------------------------------------------------------------ state --
  `include "pass_seq_state.svh"

endmodule
