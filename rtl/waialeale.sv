// ============================================================================
// waialeale.sv : interference-rejection GMSK equalizer block
// ============================================================================

module waialeale #(
  parameter int LANES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ts_strobe,

  // West stream
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic [2:0]  smp_carrier,
  input  logic        smp_start,

  // East stream
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [31:0] llr_data,
  output logic [2:0]  llr_carrier,
  output logic        llr_last,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ------------------------------------------------------------ resets --
  logic core_rst_n;
  logic ring_rst_n_sync;
  logic core_running;
  logic ring_running;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n_sync)
  );

  // Each domain samples the other's reset as a level, also while it is in
  // reset itself, so that a request right after its own reset ends sees
  // whether the other side is up
  sync_2ff u_core_reset_to_ring (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_2ff u_ring_reset_to_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n_sync),
    .q     (ring_running)
  );

  // ----------------------------------------------------- sample buffer --
  logic        write_parity;
  logic        lock_valid;
  logic        lock_half;
  logic        burst_refused;
  logic        burst_start;
  logic        burst_complete;
  logic [2:0]  burst_carrier;
  logic        burst_half;
  logic        sample_dropped;
  logic [2:0]  proc_carrier;
  logic        smp_rd_en;
  logic [7:0]  smp_rd_n;
  logic [63:0] smp_rd_data;

  smp_buffer u_smp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_carrier    (smp_carrier),
    .smp_start      (smp_start),
    .write_parity   (write_parity),
    .lock_valid     (lock_valid),
    .lock_half      (lock_half),
    .burst_refused  (burst_refused),
    .burst_start    (burst_start),
    .burst_complete (burst_complete),
    .burst_carrier  (burst_carrier),
    .burst_half     (burst_half),
    .sample_dropped (sample_dropped),
    .rd_en          (smp_rd_en),
    .rd_half        (lock_half),
    .rd_carrier     (proc_carrier),
    .rd_n           (smp_rd_n),
    .rd_data        (smp_rd_data)
  );

  // --------------------------------------------------------- MAC array --
  logic         mac_start;
  logic [1:0]   mac_phase;
  logic         pass_first;
  logic [2:0]   proc_tsc;
  logic         mac_done;
  logic         soft_rd_en;
  logic [7:0]   soft_rd_k;
  logic [7:0]   soft_rd_data;
  logic [5:0]   acc_rd_idx;
  logic [39:0]  acc_rd_data;
  logic [319:0] h_int;
  logic [319:0] f_int;
  logic [4:0]   f_shift;
  logic [63:0]  s_int;
  logic         mf_wr_en;
  logic [7:0]   mf_wr_k;
  logic [15:0]  mf_wr_data;

  mac_array #(.LANES(LANES)) u_mac (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (mac_start),
    .phase        (mac_phase),
    .pass_first   (pass_first),
    .tsc          (proc_tsc),
    .done         (mac_done),
    .smp_rd_en    (smp_rd_en),
    .smp_rd_n     (smp_rd_n),
    .smp_rd_data  (smp_rd_data),
    .soft_rd_en   (soft_rd_en),
    .soft_rd_k    (soft_rd_k),
    .soft_rd_data (soft_rd_data),
    .acc_rd_idx   (acc_rd_idx),
    .acc_rd_data  (acc_rd_data),
    .h_int        (h_int),
    .f_int        (f_int),
    .f_shift      (f_shift),
    .mf_wr_en     (mf_wr_en),
    .mf_wr_k      (mf_wr_k),
    .mf_wr_data   (mf_wr_data)
  );

  // --------------------------------------------------- Cholesky solver --
  logic       chol_start;
  logic       chol_job;
  logic [3:0] chan_load_shift;
  logic [3:0] cov_load_shift;
  logic       chol_done;

  chol_solver u_chol (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (chol_start),
    .job             (chol_job),
    .chan_load_shift (chan_load_shift),
    .cov_load_shift  (cov_load_shift),
    .done            (chol_done),
    .acc_rd_idx      (acc_rd_idx),
    .acc_rd_data     (acc_rd_data),
    .h_int           (h_int),
    .f_int           (f_int),
    .s_int           (s_int),
    .f_shift         (f_shift)
  );

  // ----------------------------------------------------------- trellis --
  logic        trellis_start;
  logic        trellis_done;
  logic        trellis_llr_valid;
  logic [7:0]  trellis_llr_k;
  logic [15:0] trellis_llr_value;

  trellis u_trellis (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (trellis_start),
    .tsc        (proc_tsc),
    .s_int      (s_int),
    .done       (trellis_done),
    .mf_wr_en   (mf_wr_en),
    .mf_wr_k    (mf_wr_k),
    .mf_wr_data (mf_wr_data),
    .llr_valid  (trellis_llr_valid),
    .llr_k      (trellis_llr_k),
    .llr_value  (trellis_llr_value)
  );

  // ------------------------------------------------ soft mapping, east --
  logic       llr_wr_sel;
  logic       llr_rd_sel;
  logic [1:0] llr_shift;
  logic       pack_start;
  logic [2:0] pack_carrier;
  logic       pack_done;
  logic       pack_busy;

  soft_out u_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .llr_in_valid (trellis_llr_valid),
    .llr_in_k     (trellis_llr_k),
    .llr_in_value (trellis_llr_value),
    .wr_sel       (llr_wr_sel),
    .llr_shift    (llr_shift),
    .soft_rd_en   (soft_rd_en),
    .soft_rd_k    (soft_rd_k),
    .rd_sel       (llr_rd_sel),
    .soft_rd_data (soft_rd_data),
    .pack_start   (pack_start),
    .pack_carrier (pack_carrier),
    .pack_done    (pack_done),
    .pack_busy    (pack_busy),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_carrier  (llr_carrier),
    .llr_last     (llr_last)
  );

  // --------------------------------------------------------- sequencer --
  logic        ring_blocked;
  logic        core_blocked;
  logic        req_tgl;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_tgl;
  logic [15:0] ack_rdata;

  pass_seq u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ts_strobe       (ts_strobe),
    .write_parity    (write_parity),
    .lock_valid      (lock_valid),
    .lock_half       (lock_half),
    .burst_refused   (burst_refused),
    .burst_start     (burst_start),
    .burst_complete  (burst_complete),
    .burst_carrier   (burst_carrier),
    .burst_half      (burst_half),
    .sample_dropped  (sample_dropped),
    .proc_carrier    (proc_carrier),
    .proc_tsc        (proc_tsc),
    .pass_first      (pass_first),
    .mac_start       (mac_start),
    .mac_phase       (mac_phase),
    .mac_done        (mac_done),
    .chol_start      (chol_start),
    .chol_job        (chol_job),
    .chan_load_shift (chan_load_shift),
    .cov_load_shift  (cov_load_shift),
    .chol_done       (chol_done),
    .trellis_start   (trellis_start),
    .trellis_done    (trellis_done),
    .llr_wr_sel      (llr_wr_sel),
    .llr_rd_sel      (llr_rd_sel),
    .llr_shift       (llr_shift),
    .pack_start      (pack_start),
    .pack_carrier    (pack_carrier),
    .pack_done       (pack_done),
    .pack_busy       (pack_busy),
    .ring_running    (ring_running),
    .ring_blocked    (ring_blocked),
    .core_blocked    (core_blocked),
    .req_tgl         (req_tgl),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_tgl         (ack_tgl),
    .ack_rdata       (ack_rdata)
  );

  // --------------------------------------------------------- ring node --
  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .core_running   (core_running),
    .ring_blocked   (ring_blocked),
    .core_blocked   (core_blocked),
    .req_tgl        (req_tgl),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_tgl        (ack_tgl),
    .ack_rdata      (ack_rdata)
  );

  // -------------------------------------------------------------- scan --
  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
