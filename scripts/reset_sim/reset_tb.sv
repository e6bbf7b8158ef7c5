// ============================================================================
// reset_tb.sv : port values from a reset of minimum length
// ============================================================================

`timescale 1ns / 100fs

module reset_tb;

  parameter int RUN_CYCLES = 600;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;

  // The specification's minimum reset length, six ring_clk periods
  localparam real RESET_LENGTH = 240.0;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        smp_ready;
  logic        llr_valid;
  logic [31:0] llr_data;
  logic [2:0]  llr_carrier;
  logic        llr_last;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  // --------------------------------------------------------------- dut --
  // Functional mode with every input at 0. The east sink never takes a
  // beat, so llr_valid holds whatever value it has, an unknown one too.
  waialeale dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------ clocks --
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------ sample --
  task automatic sample(input string phase);
    $display("SAMPLE %0.3f %s", $realtime, phase,
             " smp_ready=%b llr_valid=%b llr_last=%b", smp_ready, llr_valid, llr_last,
             " llr_carrier=%b ring_out_valid=%b ring_out=%b", llr_carrier, ring_out_valid, ring_out,
             " scan_out=%b llr_data=%b", scan_out, llr_data);
  endtask

  // ---------------------------------------------------------- sequence --
  // Every flop starts unknown. Both resets are asserted from the start and
  // released together, between the edges of both clocks.
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH - 1.0);
    sample("reset");
    #1.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      sample("run");
    end
    $display("END");
    $finish;
  end

endmodule
