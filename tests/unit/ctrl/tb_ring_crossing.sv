// ============================================================================
// tb_ring_crossing.sv : ring node, crossing and resets of both domains
// ============================================================================

`timescale 1ns/1ps

module tb_ring_crossing;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endtask

  // ------------------------------------------------------------ clocks --
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  ring_phase;

  always #4.1665 clk = !clk;

  initial begin
    ring_phase = $urandom_range(1, 39000) / 1000.0;
    #(ring_phase);
    forever #20 ring_clk = !ring_clk;
  end

  // -------------------------------------------- crossing as in the top --
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n;
  logic ring_rst_n_sync;
  logic core_running;
  logic ring_running;

  reset_sync u_core_reset_sync (.clk(clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n(core_rst_n));
  reset_sync u_ring_reset_sync (.clk(ring_clk), .arst_n(ring_rst_n), .test_mode(1'b0), .rst_n(ring_rst_n_sync));
  sync_2ff #(.RESET_VALUE(1'b0)) u_core_reset_to_ring (.clk(ring_clk), .rst_n(1'b1), .d(core_rst_n), .q(core_running));
  sync_2ff #(.RESET_VALUE(1'b0)) u_ring_reset_to_core (.clk(clk), .rst_n(1'b1), .d(ring_rst_n_sync), .q(ring_running));

  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic        ring_blocked;
  logic        core_blocked;
  logic        req_tgl;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_tgl;
  logic [15:0] ack_rdata;

  ring_node u_ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n_sync), .scan_en(1'b0),
    .ring_in(ring_in), .ring_in_valid(ring_in_valid), .ring_out(ring_out), .ring_out_valid(ring_out_valid),
    .core_running(core_running), .ring_blocked(ring_blocked), .core_blocked(core_blocked),
    .req_tgl(req_tgl), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
    .ack_tgl(ack_tgl), .ack_rdata(ack_rdata)
  );

  logic        write_parity;
  logic        lock_valid;
  logic        lock_half;
  logic [2:0]  proc_carrier;
  logic [2:0]  proc_tsc;
  logic        pass_first;
  logic        mac_start;
  logic [1:0]  mac_phase;
  logic        chol_start;
  logic        chol_job;
  logic [3:0]  chan_load_shift;
  logic [3:0]  cov_load_shift;
  logic        trellis_start;
  logic        llr_wr_sel;
  logic        llr_rd_sel;
  logic [1:0]  llr_shift;
  logic        pack_start;
  logic [2:0]  pack_carrier;

  pass_seq u_seq (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .ts_strobe(1'b0),
    .write_parity(write_parity), .lock_valid(lock_valid), .lock_half(lock_half),
    .burst_refused(1'b0), .burst_complete(1'b0), .burst_carrier(3'd0), .burst_half(1'b0), .sample_dropped(1'b0),
    .proc_carrier(proc_carrier), .proc_tsc(proc_tsc), .pass_first(pass_first),
    .mac_start(mac_start), .mac_phase(mac_phase), .mac_done(1'b0),
    .chol_start(chol_start), .chol_job(chol_job), .chan_load_shift(chan_load_shift),
    .cov_load_shift(cov_load_shift), .chol_done(1'b0),
    .trellis_start(trellis_start), .trellis_done(1'b0),
    .llr_wr_sel(llr_wr_sel), .llr_rd_sel(llr_rd_sel), .llr_shift(llr_shift),
    .pack_start(pack_start), .pack_carrier(pack_carrier), .pack_done(1'b0), .pack_busy(1'b0),
    .ring_running(ring_running), .ring_blocked(ring_blocked), .core_blocked(core_blocked),
    .req_tgl(req_tgl), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
    .ack_tgl(ack_tgl), .ack_rdata(ack_rdata)
  );

  // Every access of the core must answer a request that the ring launched
  // and that no earlier access answered: a replay fails here.
  int core_writes = 0;
  bit outstanding = 1'b0;

  always @(posedge clk) begin
    if (u_seq.reg_write) begin
      core_writes++;
    end
    if (u_seq.access) begin
      check(outstanding, "access without an outstanding request");
      outstanding = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (u_ring.launch && !u_ring.core_blocked_seen) begin
      outstanding = 1'b1;
    end
  end

  // ------------------------------------------------------- ring master --
  logic [8:0] out_beats [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_beats.push_back({1'b1, ring_out});
    end else begin
      check(ring_out == 8'd0, "ring_out is zero between beats");
    end
  end

  // Drives beats just after a ring_clk edge; a beat is sampled at the next edge
  task automatic drive(input logic valid, input logic [7:0] value);
    @(posedge ring_clk);
    #2;
    ring_in_valid = valid;
    ring_in = value;
  endtask

  // Sends a frame and returns the four beats that left the node
  task automatic frame(input logic [7:0] header, input logic [7:0] address,
                       input logic [7:0] high, input logic [7:0] low, input int gap,
                       output logic [7:0] result [4]);
    out_beats.delete();
    drive(1'b1, header);
    drive(1'b1, address);
    drive(1'b1, high);
    drive(1'b1, low);
    for (int g = 0; g < gap; g++) begin
      drive(1'b0, 8'd0);
    end
    for (int b = 0; b < 4; b++) begin
      result[b] = out_beats.size() > b ? out_beats[b][7:0] : 8'hXX;
    end
    check(out_beats.size() == 4 || gap == 0, $sformatf("frame forwarded with %0d beats", out_beats.size()));
  endtask

  localparam logic [7:0] WRITE = 8'h80;
  localparam logic [7:0] READ  = 8'h00;

  // Write or read through this node with the expected result
  task automatic access(input logic [7:0] kind, input logic [7:0] address, input logic [15:0] data,
                        input int gap, output logic error, output logic [15:0] rdata);
    logic [7:0] result [4];
    frame(kind, address, data[15:8], data[7:0], gap, result);
    check(result[0][7] == kind[7] && result[0][6] == 1'b1 && result[0][4:0] == 5'd0, "served header");
    check(result[1] == address, "address forwarded");
    error = result[0][5];
    rdata = {result[2], result[3]};
    if (kind == WRITE || error) begin
      check(rdata == data, "data forwarded unchanged");
    end
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [15:0] data);
    logic error;
    logic [15:0] rdata;
    access(WRITE, address, data, 7, error, rdata);
    check(!error, $sformatf("write %h refused", address));
  endtask

  // A read returns the previous read's result, so read twice
  task automatic read_ok(input logic [7:0] address, output logic [15:0] value);
    logic error;
    logic [15:0] rdata;
    access(READ, address, 16'h0000, 7, error, rdata);
    check(!error, $sformatf("read %h refused", address));
    access(READ, 8'h00, 16'h0000, 7, error, value);
    check(!error, "second read refused");
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    read_ok(address, data);
    check(data == value, $sformatf("%s read %h expected %h", what, data, value));
  endtask

  task automatic settle();
    repeat (20) drive(1'b0, 8'd0);
  endtask

  // ------------------------------------------------------------ resets --
  // Minimum length: six ring_clk periods
  localparam real RESET_NS = 240.0;

  // Time for a core reset to reach the ring side, three ring_clk periods
  localparam real CORE_RESET_SEEN_NS = 120.0;

  real reset_start;

  task automatic pulse_core_reset(input real length);
    reset_start = $realtime;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // -------------------------------------------------------------- test --
  initial begin
    logic [7:0]  result [4];
    logic        error;
    logic [15:0] data;
    int          writes_before;
    int          refused;
    int          served_early;
    int          served_between;
    int          served_late;

    // Both resets together from the random start state
    #3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    settle();

    // Forwarding: hop count, done frames, short and long runs
    frame(8'h05, 8'h11, 8'h22, 8'h33, 2, result);
    check(result[0] == 8'h04 && result[1] == 8'h11 && result[2] == 8'h22 && result[3] == 8'h33, "hop decremented");
    frame(8'hC0, 8'h11, 8'h22, 8'h33, 2, result);
    check(result[0] == 8'hC0 && result[2] == 8'h22, "done frame unchanged");
    frame(8'hDF, 8'h44, 8'h55, 8'h66, 2, result);
    check(result[0] == 8'hDF, "done frame keeps its hop");
    out_beats.delete();
    drive(1'b1, 8'h80);
    drive(1'b1, 8'h01);
    drive(1'b1, 8'hAB);
    drive(1'b0, 8'h00);
    repeat (12) drive(1'b0, 8'h00);
    check(u_ring.launch_pending == 1'b0 && core_writes == 0, "short frame ignored");
    check(out_beats.size() == 3 && out_beats[2][7:0] == 8'hAB, "short frame forwarded");
    out_beats.delete();
    drive(1'b1, 8'h02);
    for (int b = 0; b < 6; b++) begin
      drive(1'b1, 8'(8'h10 + b));
    end
    drive(1'b0, 8'h00);
    drive(1'b0, 8'h00);
    check(out_beats.size() == 7 && out_beats[0][7:0] == 8'h01 && out_beats[6][7:0] == 8'h15, "long run forwarded");

    // Defaults after power-up, where rst_n may start low without an edge
    expect_reg(8'h01, 16'h003F, "CARRIER_EN at power-up");
    expect_reg(8'h04, 16'h0660, "SCALE at power-up");

    // Served writes and reads, frames eight cycles apart
    expect_reg(8'h00, 16'h57A1, "ID");
    write_ok(8'h02, 16'h0ABC);
    write_ok(8'h03, 16'h0015);
    expect_reg(8'h02, 16'h0ABC, "TSC_A");
    expect_reg(8'h03, 16'h0015, "TSC_B");
    for (int i = 0; i < 16; i++) begin
      write_ok(8'h02, 16'(i * 16'h0111));
      expect_reg(8'h02, 16'(i * 16'h0111) & 16'h0FFF, "back-to-back access");
    end

    // A header seven cycles after the previous D0 is refused, eight is served
    access(WRITE, 8'h02, 16'h0321, 6, error, data);
    check(!error, "write before the spacing test");
    access(WRITE, 8'h02, 16'h0654, 7, error, data);
    check(error, "header seven cycles after D0 refused");
    access(WRITE, 8'h02, 16'h0987, 7, error, data);
    check(!error, "header eight cycles after a refused frame's D0 served");
    settle();
    expect_reg(8'h02, 16'h0987, "spacing test result");

    // A frame less than eight cycles after a served one is refused
    out_beats.delete();
    drive(1'b1, WRITE);
    drive(1'b1, 8'h02);
    drive(1'b1, 8'h01);
    drive(1'b1, 8'h23);
    drive(1'b0, 8'h00);
    drive(1'b1, WRITE);
    drive(1'b1, 8'h02);
    drive(1'b1, 8'h04);
    drive(1'b1, 8'h56);
    repeat (3) drive(1'b0, 8'h00);
    check(out_beats.size() == 8, "close pair forwarded");
    check(out_beats[0][7:0] == 8'hC0 && out_beats[4][7:0] == 8'hE0, "second frame of a close pair refused");
    settle();
    expect_reg(8'h02, 16'h0123, "refused frame had no effect");

    // Core reset alone: the ring forwards and refuses, registers return to defaults
    write_ok(8'h01, 16'h0005);
    @(posedge ring_clk);
    #2;
    rst_n = 1'b0;
    repeat (2) drive(1'b0, 8'd0);
    access(WRITE, 8'h01, 16'h0003, 4, error, data);
    check(error, "write refused while the core is in reset");
    frame(8'h03, 8'h00, 8'h00, 8'h00, 2, result);
    check(result[0] == 8'h02, "ring forwards during a core reset");

    // An access in the first ring_clk cycle after the core reset ends is refused
    @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    access(READ, 8'h01, 16'h0000, 4, error, data);
    check(error, "access just after the core reset refused");
    settle();
    expect_reg(8'h01, 16'h003F, "CARRIER_EN back to its default");
    expect_reg(8'h02, 16'h0000, "TSC_A back to its default");

    // Ring reset alone: registers stay, RDATA clears, no beats leave
    write_ok(8'h02, 16'h0777);
    expect_reg(8'h02, 16'h0777, "TSC_A before the ring reset");
    check(u_ring.read_data != 16'd0, "RDATA loaded before the ring reset");
    out_beats.delete();
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b0;
    repeat (2) drive(1'b1, 8'h05);
    repeat (4) drive(1'b0, 8'h00);
    check(out_beats.size() == 0, "no beats out during the ring reset");
    check(u_ring.read_data == 16'd0, "RDATA cleared by the ring reset");

    // Beats at the two edges after the release meet the synchronizer
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in = WRITE;
    drive(1'b1, 8'h02);
    drive(1'b1, 8'h01);
    drive(1'b1, 8'h23);
    repeat (3) drive(1'b0, 8'h00);
    check(out_beats.size() == 2 && out_beats[0][7:0] == 8'h00 && out_beats[1][7:0] == 8'h23,
          $sformatf("beats before the release dropped (%0d out)", out_beats.size()));
    check(core_writes == 0 || !u_ring.launch_pending, "truncated frame ignored");
    settle();
    expect_reg(8'h02, 16'h0777, "registers kept through the ring reset");

    // A frame at the first active edge after a ring reset alone is served
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
    drive(1'b0, 8'h00);
    access(WRITE, 8'h02, 16'h0111, 7, error, data);
    check(!error, "frame at the first active edge served");
    settle();
    expect_reg(8'h02, 16'h0111, "write at the first active edge");

    // With the core still in reset, the same frame is refused
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
    drive(1'b0, 8'h00);
    access(WRITE, 8'h02, 16'h0222, 7, error, data);
    check(error, "frame refused while the core is still in reset");
    rst_n = 1'b1;
    settle();
    expect_reg(8'h02, 16'h0000, "TSC_A back to its default");
    write_ok(8'h02, 16'h0777);

    // Resets in every core cycle across a transfer, at the minimum length.
    // After a core reset alone, a write refused with ERR has no effect, and a
    // served one whose D0 beat came after the ring side saw the reset is
    // launched once the core runs again. One launched before the reset is
    // lost or reset, and in between either can happen. That sweep starts
    // three ring cycles before the header to meet refused frames too.
    refused = 0;
    served_early = 0;
    served_between = 0;
    served_late = 0;
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < (which == 0 ? 129 : 100); offset++) begin
        logic [15:0] previous;
        logic [15:0] value;
        real         low_time;
        previous = 16'h0100 + 16'(offset);
        value = 16'h0A00 + 16'(offset);
        if (offset[1]) begin
          read_ok(8'h00, data);
        end
        if (offset[2]) begin
          write_ok(8'h04, 16'h0662);
        end
        write_ok(8'h02, previous);
        writes_before = core_writes;
        out_beats.delete();
        fork
          begin
            if (which == 0) begin
              repeat (3) @(posedge ring_clk);
            end
            drive(1'b1, WRITE);
            drive(1'b1, 8'h02);
            drive(1'b1, value[15:8]);
            drive(1'b1, value[7:0]);
            fork
              @(posedge ring_clk) low_time = $realtime;
            join_none
            repeat (4) drive(1'b0, 8'h00);
          end
          begin
            @(posedge ring_clk);
            #(offset * 8.333 / 2.0);
            case (which)
              0: pulse_core_reset(RESET_NS);
              1: pulse_ring_reset(RESET_NS);
              default: begin
                rst_n = 1'b0;
                ring_rst_n = 1'b0;
                #(RESET_NS);
                rst_n = 1'b1;
                ring_rst_n = 1'b1;
              end
            endcase
          end
        join
        settle();
        check(!u_ring.launch_pending && (u_ring.req_tgl == u_ring.ack_seen), "crossing idle after the reset");
        outstanding = 1'b0;
        check(core_writes - writes_before <= 1, "no replayed write");
        if (which == 0) begin
          check(out_beats.size() == 4 && out_beats[0][7:6] == 2'b11 && out_beats[0][4:0] == 5'd0,
                "frame served during a core reset");
          error = out_beats.size() > 0 ? out_beats[0][5] : 1'b1;
          read_ok(8'h02, data);
          if (error) begin
            refused++;
            check(data == 16'h0000, $sformatf("core reset clears the refused write read %h expected 0000", data));
          end else if (low_time < reset_start) begin
            served_early++;
            check(data == 16'h0000, $sformatf("core reset clears the launched write read %h expected 0000", data));
          end else if (low_time > reset_start + CORE_RESET_SEEN_NS) begin
            served_late++;
            check(data == value, $sformatf("served write launched after the core reset read %h expected %h",
                                           data, value));
          end else begin
            served_between++;
            check(data == 16'h0000 || data == value, "write launched as the core reset arrives");
          end
        end else if (which == 1) begin
          read_ok(8'h02, data);
          check(data == previous || data == value, "ring reset keeps or completes the write");
        end else begin
          expect_reg(8'h02, 16'h0000, "core and ring reset clear the write");
        end
        write_ok(8'h02, 16'h0F0F);
        settle();
        expect_reg(8'h02, 16'h0F0F, "no late replay");
      end
    end
    check(refused > 0 && served_early > 0 && served_late > 0, "core reset outcomes exercised");
    $display("core reset: refused %0d, launched before %0d, between %0d, after %0d",
             refused, served_early, served_between, served_late);

    if (errors == 0) begin
      $display("TEST PASS tb_ring_crossing");
    end else begin
      $display("TEST FAIL tb_ring_crossing: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL tb_ring_crossing: watchdog");
    $finish;
  end

endmodule
