// ============================================================================
// trellis_tb.sv : trellis unit bench against generated vectors
// ============================================================================

`timescale 1ns / 1ps

module trellis_tb;

  localparam int SYMBOLS     = 148;
  localparam int DATA_COUNT  = 116;
  localparam int RECORD      = 2 + SYMBOLS + DATA_COUNT + 3 * SYMBOLS;
  localparam int MAX_CASES   = 400;
  localparam int JOB_CYCLES  = 310;

  // --------------------------------------------------------------------------
  // Clock, reset and the unit
  // --------------------------------------------------------------------------

  real         period_ns = 8.333;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        start = 1'b0;
  logic [2:0]  tsc = 3'd0;
  logic [63:0] s_int = 64'd0;
  logic        done;
  logic        mf_wr_en = 1'b0;
  logic [7:0]  mf_wr_k = 8'd0;
  logic [15:0] mf_wr_data = 16'd0;
  logic        llr_valid;
  logic [7:0]  llr_k;
  logic [15:0] llr_value;

  always #(period_ns / 2.0) clk = !clk;

  trellis dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .tsc        (tsc),
    .s_int      (s_int),
    .done       (done),
    .mf_wr_en   (mf_wr_en),
    .mf_wr_k    (mf_wr_k),
    .mf_wr_data (mf_wr_data),
    .llr_valid  (llr_valid),
    .llr_k      (llr_k),
    .llr_value  (llr_value)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [63:0] vectors [1 + MAX_CASES * RECORD];
  int          case_count;
  int          base;
  logic [7:0]  expected_k [DATA_COUNT];

  function automatic int record_base(input int index);
    return 1 + index * RECORD;
  endfunction

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  // The monitor samples at the rising edge, the tasks drive at the falling
  // edge, so the two never race.
  int          errors = 0;
  int          cycle = 0;
  int          llr_count = 0;
  int          jobs_started = 0;
  int          done_count = 0;
  bit          expect_output = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    // Each signal is tested alone: Icarus reports any concatenation unknown.
    if (rst_n && ($isunknown(llr_valid) || $isunknown(done))) begin
      $display("ERROR cycle %0d: llr_valid or done unknown", cycle);
      errors++;
    end
    if (rst_n && llr_valid && ($isunknown(llr_k) || $isunknown(llr_value))) begin
      $display("ERROR cycle %0d: LLR output unknown", cycle);
      errors++;
    end
    if (rst_n && llr_valid) begin
      if (!expect_output) begin
        $display("ERROR cycle %0d: LLR k=%0d outside a job", cycle, llr_k);
        errors++;
      end else if (llr_count >= DATA_COUNT) begin
        $display("ERROR cycle %0d: LLR beyond the 116th (k=%0d)", cycle, llr_k);
        errors++;
      end else begin
        if (llr_k !== expected_k[llr_count]) begin
          $display("ERROR cycle %0d: LLR %0d has k=%0d, expected %0d", cycle, llr_count, llr_k, expected_k[llr_count]);
          errors++;
        end
        if (llr_value !== vectors[base + 2 + SYMBOLS + llr_count][15:0]) begin
          $display("ERROR cycle %0d: LLR k=%0d value %0d, expected %0d", cycle, llr_k, $signed(llr_value), $signed(vectors[base + 2 + SYMBOLS + llr_count][15:0]));
          errors++;
        end
      end
      llr_count++;
    end
    if (rst_n && done) begin
      done_count++;
      if (done_count > jobs_started) begin
        $display("ERROR cycle %0d: done pulse without a job", cycle);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tasks
  // --------------------------------------------------------------------------

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // z[k] through the write port, in random order with random gaps
  task automatic load_symbols(input int index);
    int order [SYMBOLS];
    int pick;
    int swap;
    s_int = {$urandom, $urandom};
    tsc = 3'($urandom);
    for (int k = 0; k < SYMBOLS; k++) begin
      order[k] = k;
    end
    for (int k = SYMBOLS - 1; k > 0; k--) begin
      pick = $urandom_range(k, 0);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      @(negedge clk);
      mf_wr_en = 1'b1;
      mf_wr_k = 8'(order[k]);
      mf_wr_data = vectors[record_base(index) + 2 + order[k]][15:0];
      if ($urandom_range(7, 0) == 0) begin
        @(negedge clk);
        mf_wr_en = 1'b0;
        mf_wr_k = 8'($urandom);
        mf_wr_data = 16'($urandom);
      end
    end
    @(negedge clk);
    mf_wr_en = 1'b0;
  endtask

  // Start on the current falling edge and follow the job to its done pulse.
  // s_int and tsc stay as the job found them until done.
  task automatic run_job(input int index, input bit stray_start);
    int start_cycle;
    int elapsed;
    base = record_base(index);
    s_int = vectors[base];
    tsc = vectors[base + 1][2:0];
    start = 1'b1;
    llr_count = 0;
    jobs_started++;
    expect_output = 1'b1;
    start_cycle = cycle;
    elapsed = 0;
    do begin
      @(negedge clk);
      start = stray_start && (elapsed == 40);
      elapsed++;
    end while (!done && elapsed < 2 * JOB_CYCLES);
    start = 1'b0;
    if (!done) begin
      $display("ERROR case %0d: no done pulse", index);
      errors++;
    end
    if (cycle - start_cycle != JOB_CYCLES) begin
      $display("ERROR case %0d: start to done %0d cycles, expected %0d", index, cycle - start_cycle, JOB_CYCLES);
      errors++;
    end
    if (llr_count != DATA_COUNT) begin
      $display("ERROR case %0d: %0d LLRs, expected %0d", index, llr_count, DATA_COUNT);
      errors++;
    end
  endtask

  // Forward metrics kept in the three alpha SRAMs, for unknown symbols only
  task automatic check_alpha(input int index);
    logic [63:0] stored;
    for (int k = 0; k < SYMBOLS; k++) begin
      if (waialeale_pkg::is_known(8'(k))) begin
        continue;
      end
      for (int part = 0; part < 3; part++) begin
        case (part)
          0: stored = dut.u_alpha0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
          1: stored = dut.u_alpha1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
          default: stored = dut.u_alpha2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
        endcase
        if (stored !== vectors[record_base(index) + 2 + SYMBOLS + DATA_COUNT + 3 * k + part]) begin
          $display("ERROR case %0d: alpha[%0d] word %0d is %016x, expected %016x", index, k, part, stored, vectors[record_base(index) + 2 + SYMBOLS + DATA_COUNT + 3 * k + part]);
          errors++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string path;
  int    watchdog_cycles;

  initial begin
    int index;
    int position;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors file");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    $readmemh(path, vectors);
    case_count = int'(vectors[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      $display("BENCH FAIL: %0d cases in %s", case_count, path);
      $finish;
    end
    position = 0;
    for (int k = 144; k >= 87; k--) begin
      expected_k[position] = 8'(k);
      position++;
    end
    for (int k = 60; k >= 3; k--) begin
      expected_k[position] = 8'(k);
      position++;
    end

    // reset
    idle_cycles(5);
    rst_n = 1'b1;
    idle_cycles(3);

    for (index = 0; index < case_count; index++) begin
      load_symbols(index);
      idle_cycles($urandom_range(3, 0));
      run_job(index, index % 5 == 2);
      check_alpha(index);

      // same job again, started in the cycle of the done pulse
      if (index % 7 == 3) begin
        run_job(index, 1'b0);
        check_alpha(index);
      end

      // reset in mid-job, then the job again from the start
      if (index % 29 == 11) begin
        base = record_base(index);
        s_int = vectors[base];
        tsc = vectors[base + 1][2:0];
        start = 1'b1;
        llr_count = 0;
        jobs_started++;
        done_count++;
        expect_output = 1'b1;
        @(negedge clk);
        start = 1'b0;
        idle_cycles($urandom_range(290, 100));
        rst_n = 1'b0;
        expect_output = 1'b0;
        idle_cycles(1);
        if (llr_valid !== 1'b0 || done !== 1'b0) begin
          $display("ERROR case %0d: outputs active in reset", index);
          errors++;
        end
        idle_cycles(3);
        rst_n = 1'b1;
        idle_cycles(400);
        run_job(index, 1'b0);
        check_alpha(index);
      end
      expect_output = 1'b0;
    end

    idle_cycles(10);
    if (done_count != jobs_started) begin
      $display("ERROR: %0d done pulses for %0d jobs", done_count, jobs_started);
      errors++;
    end
    $display("trellis bench: %0d cases, %0d cycles, %0d errors", case_count, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    watchdog_cycles = 0;
    forever begin
      @(posedge clk);
      watchdog_cycles++;
      if (watchdog_cycles > 2000 * MAX_CASES) begin
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
