// ============================================================================
// tb_pass_seq.sv : sequencer, timer and register file with unit stubs
// ============================================================================

`timescale 1ns/1ps

module tb_pass_seq;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endtask

  logic clk = 1'b0;
  always #4.1665 clk = !clk;

  logic        rst_n = 1'b0;
  logic        ts_strobe = 1'b0;
  logic        write_parity;
  logic        lock_valid;
  logic        lock_half;
  logic        burst_refused = 1'b0;
  logic        burst_start = 1'b0;
  logic        burst_complete = 1'b0;
  logic [2:0]  burst_carrier = '0;
  logic        burst_half = 1'b0;
  logic        sample_dropped = 1'b0;
  logic [2:0]  proc_carrier;
  logic [2:0]  proc_tsc;
  logic        pass_first;
  logic        mac_start;
  logic [1:0]  mac_phase;
  logic        mac_done = 1'b0;
  logic        chol_start;
  logic        chol_job;
  logic [3:0]  chan_load_shift;
  logic [3:0]  cov_load_shift;
  logic        chol_done = 1'b0;
  logic        trellis_start;
  logic        trellis_done = 1'b0;
  logic        llr_wr_sel;
  logic        llr_rd_sel;
  logic [1:0]  llr_shift;
  logic        pack_start;
  logic [2:0]  pack_carrier;
  logic        pack_done = 1'b0;
  logic        pack_busy;
  logic        ring_running = 1'b0;
  logic        ring_blocked = 1'b1;
  logic        core_blocked;
  logic        req_tgl = 1'b0;
  logic        req_write = 1'b0;
  logic [7:0]  req_addr = '0;
  logic [15:0] req_wdata = '0;
  logic        ack_tgl;
  logic [15:0] ack_rdata;

  pass_seq dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .ts_strobe(ts_strobe),
    .write_parity(write_parity), .lock_valid(lock_valid), .lock_half(lock_half),
    .burst_refused(burst_refused), .burst_start(burst_start), .burst_complete(burst_complete),
    .burst_carrier(burst_carrier), .burst_half(burst_half), .sample_dropped(sample_dropped),
    .proc_carrier(proc_carrier), .proc_tsc(proc_tsc), .pass_first(pass_first),
    .mac_start(mac_start), .mac_phase(mac_phase), .mac_done(mac_done),
    .chol_start(chol_start), .chol_job(chol_job), .chan_load_shift(chan_load_shift),
    .cov_load_shift(cov_load_shift), .chol_done(chol_done),
    .trellis_start(trellis_start), .trellis_done(trellis_done),
    .llr_wr_sel(llr_wr_sel), .llr_rd_sel(llr_rd_sel), .llr_shift(llr_shift),
    .pack_start(pack_start), .pack_carrier(pack_carrier), .pack_done(pack_done), .pack_busy(pack_busy),
    .ring_running(ring_running), .ring_blocked(ring_blocked), .core_blocked(core_blocked),
    .req_tgl(req_tgl), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
    .ack_tgl(ack_tgl), .ack_rdata(ack_rdata)
  );

  // ------------------------------------------------------------- stubs --
  // One job at a time; each finishes after a random delay
  int  job_active = 0;
  int  job_timer = 0;
  int  job_kind = 0;
  int  max_job_delay = 30;
  int  pack_timer = 0;
  bit  pack_active = 1'b0;
  int  pack_min = 50;
  int  pack_max = 400;
  int  cycle = 0;

  assign pack_busy = pack_start || pack_active;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    mac_done     <= 1'b0;
    chol_done    <= 1'b0;
    trellis_done <= 1'b0;
    pack_done    <= 1'b0;
    if (!rst_n) begin
      job_active = 0;
      pack_active = 1'b0;
    end else begin
      if (job_active != 0) begin
        job_timer--;
        if (job_timer == 0) begin
          case (job_kind)
            0: mac_done <= 1'b1;
            1: chol_done <= 1'b1;
            default: trellis_done <= 1'b1;
          endcase
          job_active = 0;
        end
      end
      if (mac_start || chol_start || trellis_start) begin
        check(job_active == 0, "job started while another runs");
        check(mac_start + chol_start + trellis_start == 1, "one start at a time");
        job_active = 1;
        job_kind = mac_start ? 0 : (chol_start ? 1 : 2);
        job_timer = $urandom_range(2, max_job_delay);
      end
      if (pack_active) begin
        pack_timer--;
        if (pack_timer == 0) begin
          pack_active = 1'b0;
          pack_done <= 1'b1;
        end
      end
      if (pack_start) begin
        check(!pack_active, "packer started while busy");
        pack_active = 1'b1;
        pack_timer = $urandom_range(pack_min, pack_max);
      end
    end
  end

  // -------------------------------------------------------- scoreboard --
  // Expected starts of one timeslot, as {kind, pass, carrier}
  typedef struct {
    int kind;   // 0 MAC1, 1 CHOL0, 2 MAC2, 3 CHOL1, 4 MAC3, 5 trellis, 6 pack
    int pass;
    int carrier;
  } job_t;

  job_t    expected_jobs [$];
  logic [17:0] expected_tsc;
  logic [9:0]  expected_scale;
  int      holds_seen = 0;
  int      jobs_checked = 0;
  logic [5:0]  carriers_packed = '0;

  task automatic expect_timeslot(input logic [5:0] set);
    for (int c = 0; c < 6; c++) begin
      if (set[c]) begin
        for (int p = 0; p < 4; p++) begin
          for (int k = 0; k < 6; k++) begin
            expected_jobs.push_back('{k, p, c});
          end
        end
        expected_jobs.push_back('{6, 3, c});
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && (mac_start || chol_start || trellis_start || pack_start)) begin
      job_t job;
      int kind;
      kind = mac_start ? 2 * (mac_phase - 1) : chol_start ? 1 + 2 * chol_job : trellis_start ? 5 : 6;
      if (expected_jobs.size() == 0) begin
        check(1'b0, $sformatf("unexpected job kind %0d", kind));
      end else begin
        job = expected_jobs.pop_front();
        jobs_checked++;
        check(kind == job.kind, $sformatf("job kind %0d expected %0d", kind, job.kind));
        if (kind == 6) begin
          carriers_packed[pack_carrier] = 1'b1;
          check(pack_carrier == 3'(job.carrier), "pack carrier");
        end else begin
          check(proc_carrier == 3'(job.carrier), "processed carrier");
          check(pass_first == (job.pass == 0), "pass_first");
          check(llr_wr_sel == 1'(job.pass), "LLR write SRAM");
          check(llr_rd_sel == !1'(job.pass), "soft read SRAM");
          check(proc_tsc == expected_tsc[3 * job.carrier +: 3], "training sequence");
          check({chan_load_shift, cov_load_shift, llr_shift} == expected_scale, "scale shadow");
          check(lock_valid, "lock held while processing");
        end
        if (kind == 5 && job.pass == 1) begin
          check(!pack_active, "pass 1 trellis waited for the packer");
        end
      end
    end
    if (rst_n && dut.hold && dut.state == 2'd2 && !dut.launched) begin
      holds_seen++;
    end
  end

  // ---------------------------------------------------------- register --
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] data,
                            output logic [15:0] rdata);
    logic expected_ack;
    int   wait_cycles;
    @(negedge clk);
    req_addr = addr;
    req_wdata = data;
    req_write = write;
    expected_ack = !ack_tgl;
    req_tgl = !req_tgl;
    wait_cycles = 0;
    while (ack_tgl != expected_ack && wait_cycles < 50) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(ack_tgl == expected_ack, "register access acknowledged");
    rdata = ack_rdata;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    reg_access(1'b0, addr, 16'h0000, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [15:0] value, input string what);
    logic [15:0] data;
    reg_read(addr, data);
    check(data == value, $sformatf("%s read %h expected %h", what, data, value));
  endtask

  // ---------------------------------------------------------- stimulus --
  // A pin at 1 in cycle p makes the strobe act in cycle p + 2 at this unit,
  // where beat events of the same cycle meet it. Returns in cycle p + 3,
  // when the effect of the strobe is visible.
  task automatic strobe();
    @(negedge clk);
    ts_strobe = 1'b1;
    @(negedge clk);
    ts_strobe = 1'b0;
    @(negedge clk);
    @(negedge clk);
  endtask

  // Strobe with a start (kind 0) or a completed burst (kind 1) in the
  // cycle in which the strobe acts
  task automatic strobe_with_event(input int kind, input int carrier, input bit half);
    @(negedge clk);
    ts_strobe = 1'b1;
    @(negedge clk);
    ts_strobe = 1'b0;
    @(negedge clk);
    burst_start = kind == 0;
    burst_complete = kind == 1;
    burst_carrier = 3'(carrier);
    burst_half = half;
    @(negedge clk);
    burst_start = 1'b0;
    burst_complete = 1'b0;
  endtask

  task automatic start_burst(input int carrier, input bit half, input bit refused);
    @(negedge clk);
    burst_complete = !refused;
    burst_refused = refused;
    burst_carrier = 3'(carrier);
    burst_half = half;
    @(negedge clk);
    burst_complete = 1'b0;
    burst_refused = 1'b0;
  endtask

  task automatic restart_burst(input int carrier, input bit half);
    @(negedge clk);
    burst_start = 1'b1;
    burst_carrier = 3'(carrier);
    burst_half = half;
    @(negedge clk);
    burst_start = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while (lock_valid && n < limit) begin
      @(negedge clk);
      n++;
    end
    check(!lock_valid, "sequencer returned to idle");
  endtask

  logic [5:0]  carrier_en_value;
  logic [11:0] tsc_a_value;
  logic [5:0]  tsc_b_value;

  initial begin
    logic [15:0] data;
    int toggle_cycle;
    int strobe_cycle;
    int pin_cycle;
    int release_cycle;
    bit half;

    // Reset is low from the start, without a falling edge
    repeat (5) @(negedge clk);
    check(!lock_valid && !mac_start && !pack_start && core_blocked, "reset state");
    rst_n = 1'b1;
    release_cycle = cycle;
    repeat (5) @(negedge clk);
    ring_blocked = 1'b0;
    ring_running = 1'b1;
    repeat (5) @(negedge clk);
    check(!core_blocked, "core open");

    // Reset values
    reg_expect(8'h00, 16'h57A1, "ID");
    reg_expect(8'h01, 16'h003F, "CARRIER_EN");
    reg_expect(8'h02, 16'h0000, "TSC_A");
    reg_expect(8'h03, 16'h0000, "TSC_B");
    reg_expect(8'h04, 16'h0660, "SCALE");
    for (int a = 8; a < 12; a++) begin
      reg_expect(8'(a), 16'h0000, "counter");
    end
    reg_expect(8'h0C, 16'h0000, "STATUS");
    reg_expect(8'h05, 16'h0000, "unused address");
    reg_expect(8'hFF, 16'h0000, "unused address");

    // Writes keep only their fields
    reg_write(8'h01, 16'hFFFF);
    reg_expect(8'h01, 16'h003F, "CARRIER_EN fields");
    reg_write(8'h02, 16'hFFFF);
    reg_expect(8'h02, 16'h0FFF, "TSC_A fields");
    reg_write(8'h03, 16'hFFFF);
    reg_expect(8'h03, 16'h003F, "TSC_B fields");
    reg_write(8'h04, 16'hFFFF);
    reg_expect(8'h04, 16'h0FF3, "SCALE fields");
    reg_write(8'h00, 16'h1234);
    reg_expect(8'h00, 16'h57A1, "ID is read-only");
    reg_write(8'h0C, 16'hFFFF);
    reg_expect(8'h0C, 16'h0000, "STATUS is read-only");
    reg_write(8'h05, 16'hFFFF);
    reg_expect(8'h05, 16'h0000, "unused address ignores writes");

    // P and T are 0 in the last cycle of reset at the block's pins, which is
    // the cycle after the release here. P first changes after T = 34,615.
    @(negedge clk iff write_parity);
    check(cycle - release_cycle == 34617,
          $sformatf("first toggle after reset: P changed %0d cycles after the release", cycle - release_cycle));

    // Slot timer: a pin in cycle p gives an accepted strobe in cycle p + 2
    // and T = 0 in cycle p + 3. P toggles in the cycle in which T = 34,615,
    // so its new value shows from cycle p + 34,619.
    reg_write(8'h01, 16'h0000);
    // (cycle counts the rising edges so far, sampled at falling edges)
    @(negedge clk);
    pin_cycle = cycle;
    data = {15'd0, write_parity};
    ts_strobe = 1'b1;
    @(negedge clk);
    ts_strobe = 1'b0;
    repeat (4) @(negedge clk);
    check(!lock_valid, "empty snapshot leaves the sequencer idle");
    @(negedge clk iff write_parity != data[0]);
    toggle_cycle = cycle;
    check(toggle_cycle - pin_cycle == 34619,
          $sformatf("P changed %0d cycles after the strobe pin", toggle_cycle - pin_cycle));
    @(negedge clk iff write_parity == data[0]);
    check(cycle - toggle_cycle == 69231, $sformatf("P period %0d", cycle - toggle_cycle));
    toggle_cycle = cycle;

    // A strobe accepted in the cycle of T = 34,615 keeps P. T was 34,615 in
    // the cycle before P changed, and is again 69,231 cycles later.
    strobe_cycle = toggle_cycle - 1 + 69231;
    data[0] = write_parity;
    while (cycle != strobe_cycle - 2) begin
      @(negedge clk);
    end
    ts_strobe = 1'b1;
    @(negedge clk);
    ts_strobe = 1'b0;
    @(negedge clk);
    check(dut.slot_timer == 17'd34615 && dut.strobe_accept, "strobe accepted while T = 34,615");
    @(negedge clk);
    check(dut.slot_timer == 17'd0, "strobe restarted the timer");
    check(write_parity == data[0], "no toggle in the cycle of an accepted strobe");
    @(negedge clk iff write_parity != data[0]);
    check(cycle - strobe_cycle == 34617,
          $sformatf("toggle 34,615 cycles later: P changed %0d cycles after the strobe", cycle - strobe_cycle));

    // Six carriers, short packer
    carrier_en_value = 6'h3F;
    tsc_a_value = 12'o7531;
    tsc_b_value = 6'o26;
    reg_write(8'h01, {10'd0, carrier_en_value});
    reg_write(8'h02, {4'd0, tsc_a_value});
    reg_write(8'h03, {10'd0, tsc_b_value});
    reg_write(8'h04, 16'h0A51);
    for (int c = 0; c < 6; c++) begin
      start_burst(c, !write_parity, 1'b0);
    end
    expected_tsc = {tsc_b_value, tsc_a_value};
    expected_scale = {4'hA, 4'h5, 2'h1};
    expect_timeslot(6'h3F);
    data[0] = write_parity;
    strobe();
    check(lock_valid && lock_half == !data[0], "lock on the half P does not name");
    reg_expect(8'h0C, {11'd0, 3'd0, write_parity, 1'b1}, "STATUS busy");

    // Writes in mid-timeslot wait for the next strobe
    reg_write(8'h04, 16'h0662);
    reg_write(8'h02, 16'h0000);
    strobe();

    // An ignored strobe drops the bursts of the half that P does not name
    start_burst(5, !write_parity, 1'b0);
    check(dut.present[!write_parity][5], "burst of carrier 5 present");
    strobe();
    check(!dut.present[!write_parity][5], "ignored strobe dropped carrier 5");
    wait_idle(200000);
    check(expected_jobs.size() == 0, "every job of the timeslot ran");
    reg_expect(8'h08, 16'd2, "STROBES_IGNORED");
    reg_expect(8'h0B, 16'd6, "BURSTS_DONE");

    // Long packer: pass 1's trellis waits, carriers 1, 3 and 4 only
    pack_min = 800;
    pack_max = 1500;
    reg_write(8'h01, 16'h001B);
    start_burst(1, !write_parity, 1'b0);
    start_burst(3, !write_parity, 1'b0);
    start_burst(4, !write_parity, 1'b0);
    start_burst(0, write_parity, 1'b0);
    start_burst(2, !write_parity, 1'b1);
    expected_tsc = {tsc_b_value, 12'd0};
    expected_scale = {4'h6, 4'h6, 2'h2};
    expect_timeslot(6'h1A);
    strobe();
    wait_idle(200000);
    check(expected_jobs.size() == 0, "every job of the second timeslot ran");
    check(holds_seen > 0, "hold before pass 1's trellis exercised");
    reg_expect(8'h0A, 16'd1, "BURSTS_DROPPED");
    reg_expect(8'h0B, 16'd9, "BURSTS_DONE");

    // The carrier started in the other half is processed at the next strobe
    pack_min = 50;
    pack_max = 400;
    expect_timeslot(6'h01);
    repeat (40000) @(negedge clk);
    strobe();
    wait_idle(200000);
    check(expected_jobs.size() == 0, "carrier of the other half ran");

    // A start clears its carrier's present flag in its own half only
    reg_write(8'h01, 16'h003F);
    half = !write_parity;
    start_burst(2, half, 1'b0);
    restart_burst(2, !half);
    check(dut.present[half][2], "start in the other half keeps the flag");
    restart_burst(2, half);
    check(!dut.present[half][2], "start clears the flag in its half");
    start_burst(2, half, 1'b0);
    check(dut.present[half][2], "restarted burst present again");

    // Events in the cycle in which the strobe acts reach its snapshot
    start_burst(1, half, 1'b0);
    start_burst(3, half, 1'b0);
    expect_timeslot(6'h0C);
    carriers_packed = '0;
    strobe_with_event(0, 1, half);
    wait_idle(200000);
    check(expected_jobs.size() == 0 && carriers_packed == 6'h0C,
          $sformatf("start in the cycle of the strobe cleared the snapshot: carriers %b", carriers_packed));
    half = !write_parity;
    start_burst(3, half, 1'b0);
    expect_timeslot(6'h18);
    carriers_packed = '0;
    strobe_with_event(1, 4, half);
    wait_idle(200000);
    check(expected_jobs.size() == 0 && carriers_packed == 6'h18,
          $sformatf("sample 151 in the cycle of the strobe included: carriers %b", carriers_packed));
    half = !write_parity;
    start_burst(5, half, 1'b0);
    expect_timeslot(6'h20);
    carriers_packed = '0;
    strobe_with_event(0, 5, !half);
    wait_idle(200000);
    check(expected_jobs.size() == 0 && carriers_packed == 6'h20,
          $sformatf("start in the other half kept the snapshot: carriers %b", carriers_packed));

    // Counters clear on any write, and the write wins over an increment
    reg_write(8'h0B, 16'h0000);
    reg_expect(8'h0B, 16'd0, "BURSTS_DONE cleared");
    @(negedge clk);
    sample_dropped = 1'b1;
    repeat (70000) @(negedge clk);
    reg_expect(8'h09, 16'hFFFF, "SAMPLES_DROPPED saturates");
    reg_write(8'h09, 16'h0000);
    sample_dropped = 1'b0;
    reg_read(8'h09, data);
    check(data < 16'd10, $sformatf("SAMPLES_DROPPED restarted from zero (%0d)", data));

    // Reset in mid-processing returns registers and counters to defaults
    reg_write(8'h01, 16'h0001);
    start_burst(0, !write_parity, 1'b0);
    expect_timeslot(6'h01);
    strobe();
    repeat (60) @(negedge clk);
    rst_n = 1'b0;
    expected_jobs.delete();
    repeat (4) @(negedge clk);
    check(!lock_valid && !mac_start && !chol_start && !trellis_start, "idle in reset");

    // Ring side of the crossing as the ring node handles a core reset
    ring_blocked = 1'b1;
    repeat (3) @(negedge clk);
    req_tgl = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    ring_blocked = 1'b0;
    repeat (40) @(negedge clk);
    reg_expect(8'h01, 16'h003F, "CARRIER_EN after reset");
    reg_expect(8'h08, 16'h0000, "counter after reset");
    reg_expect(8'h0C, 16'h0000, "STATUS after reset");

    $display("jobs checked %0d, holds %0d", jobs_checked, holds_seen);
    if (errors == 0) begin
      $display("TEST PASS tb_pass_seq");
    end else begin
      $display("TEST FAIL tb_pass_seq: %0d errors", errors);
    end
    $finish;
  end

  // Counter write against increment in one cycle
  always @(posedge clk) begin
    if (rst_n && dut.g_counter[1].clear && sample_dropped) begin
      #1;
      check(dut.counter[1] == 16'd0, "write wins over the increment");
    end
  end

  initial begin
    #20ms;
    $display("TEST FAIL tb_pass_seq: watchdog");
    $finish;
  end

endmodule
