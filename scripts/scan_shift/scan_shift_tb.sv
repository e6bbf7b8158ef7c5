// ============================================================================
// scan_shift_tb.sv : random patterns through every scan chain
// ============================================================================

`timescale 1ns / 100fs

module scan_shift_tb;

  parameter int          CORE_CYCLES = 1;
  parameter int          RING_CYCLES = 1;
  parameter logic [7:0]  RING_CHAINS = 8'h80;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;

  logic        clk;
  logic        ring_clk;
  logic [7:0]  core_word;
  logic [7:0]  ring_word;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        smp_ready;
  logic        llr_valid;
  logic [31:0] llr_data;
  logic [2:0]  llr_carrier;
  logic        llr_last;
  logic [7:0]  ring_out;
  logic        ring_out_valid;

  logic [7:0]  core_pattern [0:CORE_CYCLES-1];
  logic [7:0]  ring_pattern [0:RING_CYCLES-1];
  string       core_file;
  string       ring_file;

  assign scan_in = (core_word & ~RING_CHAINS) | (ring_word & RING_CHAINS);

  // --------------------------------------------------------------- dut --
  // Shift mode, with both resets held inactive
  waialeale dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ts_strobe      (1'b0),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_data       (48'd0),
    .smp_carrier    (3'd0),
    .smp_start      (1'b0),
    .llr_valid      (llr_valid),
    .llr_ready      (1'b0),
    .llr_data       (llr_data),
    .llr_carrier    (llr_carrier),
    .llr_last       (llr_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------- shift --
  // Each cycle drives the next bit on the falling edge and reads scan_out a
  // quarter period later, before the rising edge that shifts.
  task automatic shift_core;
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      core_word = core_pattern[cycle];
      #(CORE_PERIOD / 4);
      $display("CORE %0d %b", cycle, scan_out);
      #(CORE_PERIOD / 4);
      clk = 1'b1;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
    end
  endtask

  task automatic shift_ring;
    for (int cycle = 0; cycle < RING_CYCLES; cycle++) begin
      ring_word = ring_pattern[cycle];
      #(RING_PERIOD / 4);
      $display("RING %0d %b", cycle, scan_out);
      #(RING_PERIOD / 4);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
    end
  endtask

  // The tasks that print each chain's flops, generated from the chain list
  `include "chain_state.svh"

  initial begin
    clk       = 1'b0;
    ring_clk  = 1'b0;
    core_word = 8'd0;
    ring_word = 8'd0;
    if (!$value$plusargs("core=%s", core_file) || !$value$plusargs("ring=%s", ring_file)) begin
      $display("ERROR pattern files not given");
      $finish;
    end
    $readmemb(core_file, core_pattern);
    $readmemb(ring_file, ring_pattern);

    fork
      begin
        shift_core();
        show_core_state();
      end
      begin
        shift_ring();
        show_ring_state();
      end
    join
    $display("END");
    $finish;
  end

endmodule
