// ============================================================================
// tb_smp_buffer.sv : sample buffer against a reference model
// ============================================================================

`timescale 1ns/1ps

module tb_smp_buffer;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endtask

  logic clk = 1'b0;
  always #4.1665 clk = !clk;

  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [47:0] smp_data = '0;
  logic [2:0]  smp_carrier = '0;
  logic        smp_start = 1'b0;
  logic        write_parity = 1'b0;
  logic        lock_valid = 1'b0;
  logic        lock_half = 1'b0;
  logic        burst_refused;
  logic        burst_start;
  logic        burst_complete;
  logic [2:0]  burst_carrier;
  logic        burst_half;
  logic        sample_dropped;
  logic        rd_en = 1'b0;
  logic        rd_half = 1'b0;
  logic [2:0]  rd_carrier = '0;
  logic [7:0]  rd_n = '0;
  logic [63:0] rd_data;

  smp_buffer dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_data(smp_data),
    .smp_carrier(smp_carrier), .smp_start(smp_start),
    .write_parity(write_parity), .lock_valid(lock_valid), .lock_half(lock_half),
    .burst_refused(burst_refused), .burst_start(burst_start), .burst_complete(burst_complete),
    .burst_carrier(burst_carrier), .burst_half(burst_half), .sample_dropped(sample_dropped),
    .rd_en(rd_en), .rd_half(rd_half), .rd_carrier(rd_carrier), .rd_n(rd_n), .rd_data(rd_data)
  );

  // --------------------------------------------------------- reference --
  logic [47:0] model_mem [2048];
  bit          model_written [2048];
  bit          model_active [6];
  bit          model_half [6];
  int          model_count [6];
  int          expected_drops = 0;
  int          seen_drops = 0;
  int          expected_refusals = 0;
  int          seen_refusals = 0;
  int          pending_refusals = 0;
  int          seen_starts = 0;
  int          seen_completions = 0;
  int          writes = 0;

  // Beat as seen at the pins one edge earlier. It is decided in the cycle
  // that ends at this edge, where burst_start and burst_complete with their
  // carrier and half show the decision. A refusal is only counted by the
  // sequencer, so burst_refused is checked by count.
  logic        pin_valid = 1'b0;
  logic [47:0] pin_data;
  logic [2:0]  pin_carrier;
  logic        pin_start;

  always @(posedge clk) begin
    bit   start_expected;
    bit   complete_expected;
    logic half_expected;
    start_expected = 1'b0;
    complete_expected = 1'b0;
    half_expected = 1'b0;
    if (rst_n && pin_valid) begin
      int c;
      c = pin_carrier;
      if (c >= 6) begin
        expected_drops++;
      end else if (pin_start) begin
        if (lock_valid && lock_half == write_parity) begin
          model_active[c] = 1'b0;
          expected_refusals++;
          pending_refusals++;
          expected_drops++;
        end else begin
          int w;
          model_active[c] = 1'b1;
          model_half[c] = write_parity;
          model_count[c] = 1;
          w = write_parity * 1024 + c * 160;
          model_mem[w] = pin_data;
          model_written[w] = 1'b1;
          writes++;
          start_expected = 1'b1;
          half_expected = write_parity;
        end
      end else if (!model_active[c] || model_count[c] == 160
                   || (lock_valid && lock_half == model_half[c])) begin
        expected_drops++;
      end else begin
        int w;
        w = model_half[c] * 1024 + c * 160 + model_count[c];
        model_mem[w] = pin_data;
        model_written[w] = 1'b1;
        if (model_count[c] == 151) begin
          complete_expected = 1'b1;
          half_expected = model_half[c];
        end
        model_count[c]++;
        writes++;
      end
    end

    // Events from the unit
    if (rst_n) begin
      if (sample_dropped) begin
        seen_drops++;
      end
      if (burst_start) begin
        seen_starts++;
      end
      if (burst_complete) begin
        seen_completions++;
      end
      check(burst_start == start_expected, "burst_start on accepted starts only");
      check(burst_complete == complete_expected, "burst_complete on sample 151 only");
      if (start_expected || complete_expected) begin
        check(burst_carrier == pin_carrier && burst_half == half_expected,
              $sformatf("burst event fields: carrier %0d half %0d expected %0d %0d",
                        burst_carrier, burst_half, pin_carrier, half_expected));
      end
      if (burst_refused) begin
        seen_refusals++;
        check(pending_refusals > 0, "burst_refused without a refused start");
        pending_refusals--;
      end
    end

    pin_valid   <= smp_valid && smp_ready;
    pin_data    <= smp_data;
    pin_carrier <= smp_carrier;
    pin_start   <= smp_start;
  end

  // -------------------------------------------------------- read check --
  function automatic logic [15:0] ext(input logic [11:0] value);
    return {{4{value[11]}}, value};
  endfunction

  function automatic logic [63:0] expected_read(input logic [47:0] word, input int n);
    logic [15:0] i0, q0, i1, q1;
    logic [15:0] b [4];
    i0 = ext(word[11:0]);
    q0 = ext(word[23:12]);
    i1 = ext(word[35:24]);
    q1 = ext(word[47:36]);
    case (n % 4)
      0: begin b[0] = i0;  b[1] = q0;  b[2] = i1;  b[3] = q1;  end
      1: begin b[0] = q0;  b[1] = -i0; b[2] = q1;  b[3] = -i1; end
      2: begin b[0] = -i0; b[1] = -q0; b[2] = -i1; b[3] = -q1; end
      default: begin b[0] = -q0; b[1] = i0; b[2] = -q1; b[3] = i1; end
    endcase
    return {b[3], b[2], b[1], b[0]};
  endfunction

  int          reads_checked = 0;
  logic [63:0] read_expect [$];
  bit          read_known [$];
  logic        rd_q1 = 1'b0;
  logic        rd_q2 = 1'b0;
  logic        rd_q3 = 1'b0;

  // Read data is valid three cycles after the request
  always @(posedge clk) begin
    if (rd_q3) begin
      logic [63:0] expected;
      bit known;
      expected = read_expect.pop_front();
      known = read_known.pop_front();
      if (known) begin
        reads_checked++;
        check(rd_data === expected, $sformatf("read data %h expected %h", rd_data, expected));
      end
    end
    rd_q3 <= rd_q2;
    rd_q2 <= rd_q1;
    rd_q1 <= rd_en;
    if (rd_en) begin
      int w;
      w = rd_half * 1024 + rd_carrier * 160 + rd_n;
      read_known.push_back(model_written[w]);
      read_expect.push_back(expected_read(model_mem[w], rd_n));
    end
  end

  // ---------------------------------------------------------- stimulus --
  function automatic logic [11:0] random_value();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return 12'h800;
    if (pick == 1) return 12'h7FF;
    return 12'($urandom);
  endfunction

  task automatic drive_beats(input int count, input int start_percent, input bit read_locked);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      smp_valid   = $urandom_range(0, 99) < 75;
      smp_carrier = ($urandom_range(0, 99) < 4) ? 3'($urandom_range(6, 7)) : 3'($urandom_range(0, 5));
      smp_start   = $urandom_range(0, 99) < start_percent;
      smp_data    = {random_value(), random_value(), random_value(), random_value()};
      rd_en       = read_locked && lock_valid && ($urandom_range(0, 99) < 50);
      rd_half     = lock_half;
      rd_carrier  = 3'($urandom_range(0, 5));
      rd_n        = 8'($urandom_range(0, 159));
    end
    @(negedge clk);
    smp_valid = 1'b0;
    rd_en = 1'b0;
  endtask

  // Whole bursts: a start for every carrier, then beats round robin. P
  // toggles before beat toggle_at, as it does midway through a timeslot.
  task automatic drive_bursts(input int beats, input int toggle_at);
    for (int n = 0; n < beats; n++) begin
      for (int c = 0; c < 6; c++) begin
        @(negedge clk);
        if (n == toggle_at && c == 0) begin
          write_parity = !write_parity;
        end
        while ($urandom_range(0, 3) == 0) begin
          smp_valid = 1'b0;
          @(negedge clk);
        end
        smp_valid   = 1'b1;
        smp_carrier = 3'(c);
        smp_start   = n == 0;
        smp_data    = {random_value(), random_value(), random_value(), random_value()};
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  task automatic read_all(input bit half);
    for (int c = 0; c < 6; c++) begin
      for (int n = 0; n < 160; n++) begin
        @(negedge clk);
        rd_en = 1'b1;
        rd_half = half;
        rd_carrier = 3'(c);
        rd_n = 8'(n);
      end
    end
    @(negedge clk);
    rd_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    for (int w = 0; w < 2048; w++) begin
      model_written[w] = 1'b0;
    end
    for (int c = 0; c < 6; c++) begin
      model_active[c] = 1'b0;
      model_half[c] = 1'b0;
      model_count[c] = 0;
    end

    // Reset: ready stays low until the cycle after release
    #1;
    rst_n = 1'b0;
    smp_valid = 1'b1;
    repeat (3) @(negedge clk);
    check(smp_ready == 1'b0, "ready low in reset");
    rst_n = 1'b1;
    smp_valid = 1'b0;
    @(negedge clk);
    check(smp_ready == 1'b1, "ready high after reset");

    // Beats before any start are dropped
    drive_beats(40, 0, 1'b0);

    // Bursts into half 0, completed after P has toggled, all carriers
    // running past 160 words
    drive_beats(3000, 1, 1'b0);
    drive_bursts(170, 100);
    drive_beats(1500, 0, 1'b0);

    // Half 0 locked and read while half 1 fills
    write_parity = 1'b1;
    lock_valid = 1'b1;
    lock_half = 1'b0;
    drive_beats(3000, 2, 1'b1);
    drive_bursts(155, -1);

    // Half 1 locked while P still names it: starts are refused
    lock_half = 1'b1;
    drive_beats(1500, 3, 1'b1);

    // P back to half 0, half 1 still locked and read
    write_parity = 1'b0;
    drive_beats(3000, 2, 1'b1);

    // Quiet read-back of both halves
    lock_valid = 1'b0;
    repeat (4) @(negedge clk);
    read_all(1'b0);
    read_all(1'b1);

    check(seen_drops == expected_drops, $sformatf("drops %0d expected %0d", seen_drops, expected_drops));
    check(seen_refusals == expected_refusals, "refusal count");
    check(expected_refusals > 10, "refusals exercised");
    check(seen_starts > 50, "accepted starts exercised");
    check(seen_completions >= 12, "completed bursts exercised");
    check(reads_checked > 3000, $sformatf("reads checked %0d", reads_checked));
    $display("writes %0d drops %0d starts %0d refusals %0d completions %0d reads %0d",
             writes, seen_drops, seen_starts, seen_refusals, seen_completions, reads_checked);

    // Mid-traffic reset clears every carrier's state
    fork
      drive_beats(200, 2, 1'b0);
      begin
        repeat (100) @(negedge clk);
        rst_n = 1'b0;
        for (int c = 0; c < 6; c++) begin
          model_active[c] = 1'b0;
        end
        pending_refusals = 0;
        repeat (3) @(negedge clk);
        check(smp_ready == 1'b0, "ready low in mid-traffic reset");
        check(!burst_refused && !burst_start && !burst_complete && !sample_dropped, "no events in reset");
        rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk);

    if (errors == 0) begin
      $display("TEST PASS tb_smp_buffer");
    end else begin
      $display("TEST FAIL tb_smp_buffer: %0d errors", errors);
    end
    $finish;
  end

endmodule
