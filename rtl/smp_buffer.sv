// ============================================================================
// smp_buffer.sv : west input, derotation on write and sample SRAMs
// ============================================================================

module smp_buffer
  import waialeale_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // West stream
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic [2:0]  smp_carrier,
  input  logic        smp_start,

  // Timeslot state
  input  logic        write_parity,
  input  logic        lock_valid,
  input  logic        lock_half,

  // Events to the sequencer
  output logic        burst_refused,
  output logic        burst_start,
  output logic        burst_complete,
  output logic [2:0]  burst_carrier,
  output logic        burst_half,
  output logic        sample_dropped,

  // Read port, derotated data three cycles after the request
  input  logic        rd_en,
  input  logic        rd_half,
  input  logic [2:0]  rd_carrier,
  input  logic [7:0]  rd_n,
  output logic [63:0] rd_data
);

  // First word of a carrier's region within one half
  function automatic logic [9:0] carrier_base(input logic [2:0] carrier);
    return 10'({carrier, 7'd0}) + 10'({carrier, 5'd0});
  endfunction

  // Derotation of one antenna by n mod 4, result {Q', I'}
  function automatic logic [31:0] derotate(input logic [11:0] in_i,
                                           input logic [11:0] in_q,
                                           input logic [1:0]  phase);
    logic [15:0] ext_i;
    logic [15:0] ext_q;
    ext_i = {{4{in_i[11]}}, in_i};
    ext_q = {{4{in_q[11]}}, in_q};
    case (phase)
      2'd0:    return {ext_q, ext_i};
      2'd1:    return {-ext_i, ext_q};
      2'd2:    return {-ext_q, -ext_i};
      default: return {ext_i, -ext_q};
    endcase
  endfunction

  // ---------------------------------------------------- input register --
  logic        in_valid;
  logic [47:0] in_data;
  logic [2:0]  in_carrier;
  logic        in_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      smp_ready <= 1'b1;
      in_valid  <= smp_valid && smp_ready;
    end
  end

  // The sample register loads only accepted beats, so that the derotation
  // behind it stays still between the beats.
  logic in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (smp_valid && smp_ready),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data    <= smp_data;
    in_carrier <= smp_carrier;
    in_start   <= smp_start;
  end

  // ----------------------------------------------------- carrier state --
  logic [CARRIERS-1:0]      carrier_active;
  logic [CARRIERS-1:0]      carrier_half;
  logic [CARRIERS-1:0][7:0] carrier_count;

  logic       carrier_known;
  logic       sel_active;
  logic       sel_half;
  logic [7:0] sel_count;

  assign carrier_known = in_carrier < 3'(CARRIERS);
  assign sel_active    = carrier_known && carrier_active[in_carrier];
  assign sel_half      = carrier_known && carrier_half[in_carrier];
  assign sel_count     = carrier_known ? carrier_count[in_carrier] : 8'd0;

  // Beat decision
  logic start_locked;
  logic start_accept;
  logic start_refuse;
  logic beat_write;
  logic beat_last;

  assign start_locked = lock_valid && (lock_half == write_parity);
  assign start_accept = in_valid && carrier_known && in_start && !start_locked;
  assign start_refuse = in_valid && carrier_known && in_start && start_locked;

  // A carrier still pointing into the locked half has lost its next start,
  // so its beats are dropped to keep the half free for processing reads.
  assign beat_write = start_accept
                   || (in_valid && carrier_known && !in_start && sel_active
                       && (sel_count != 8'(CARRIER_WORDS))
                       && !(lock_valid && (lock_half == sel_half)));

  // Sample 151 completes the part of the burst that the equalizer reads
  assign beat_last = beat_write && !in_start && (sel_count == 8'(BURST_SAMPLES - 1));

  // Next state of the addressed carrier
  logic       next_active;
  logic       next_half;
  logic [7:0] next_count;

  assign next_active = !start_refuse;
  assign next_half   = in_start ? write_parity : sel_half;
  assign next_count  = in_start ? 8'd1 : sel_count + 8'd1;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic       update;
    logic       gated_clk;
    logic       active;
    logic       half;
    logic [7:0] count;

    // Reset also opens the gate, so that the bank is cleared at a clock
    // edge where rst_n is already low when simulation starts
    assign update = ((in_carrier == 3'(c)) && (beat_write || start_refuse)) || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        half   <= 1'b0;
        count  <= 8'd0;
      end else begin
        active <= next_active;
        half   <= next_half;
        count  <= next_count;
      end
    end

    assign carrier_active[c] = active;
    assign carrier_half[c]   = half;
    assign carrier_count[c]  = count;
  end

  // ------------------------------------------------------- write stage --
  logic [10:0] write_word;
  logic [3:0]  wr_enable;
  logic [8:0]  wr_row;
  logic [51:0] wr_data;
  logic        wr_data_clk;
  logic [1:0]  write_phase;
  logic [63:0] write_derotated;

  assign write_word = {next_half, carrier_base(in_carrier) + 10'(in_start ? 8'd0 : sel_count)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_enable      <= 4'd0;
      burst_refused  <= 1'b0;
      sample_dropped <= 1'b0;
    end else begin
      wr_enable      <= beat_write ? 4'(1 << write_word[10:9]) : 4'd0;
      burst_refused  <= start_refuse;
      sample_dropped <= in_valid && !beat_write;
    end
  end

  always_ff @(posedge clk) begin
    wr_row <= write_word[8:0];
  end

  // Starts and completed bursts reach the present flags in the cycle of
  // their decision, which the sequencer's strobe register matches, so that
  // a strobe includes a burst whose sample 151 comes in the strobe's cycle.
  assign burst_start    = start_accept;
  assign burst_complete = beat_last;
  assign burst_carrier  = in_carrier;
  assign burst_half     = next_half;

  clock_gate u_wr_data_gate (
    .clk         (clk),
    .enable      (beat_write),
    .test_enable (scan_en),
    .gated_clk   (wr_data_clk)
  );

  // Samples are derotated as they are written: sample n of a carrier is
  // written to row base + n and read from the same row, so the phase n mod 4
  // is known at both ports. Each derotated branch lies in [-2048, 2048], so
  // 13 bits of each are kept.
  assign write_phase     = in_start ? 2'd0 : sel_count[1:0];
  assign write_derotated = {derotate(in_data[35:24], in_data[47:36], write_phase),
                            derotate(in_data[11:0],  in_data[23:12], write_phase)};

  always_ff @(posedge wr_data_clk) begin
    for (int branch = 0; branch < 4; branch++) begin
      wr_data[13*branch +: 13] <= write_derotated[16*branch +: 13];
    end
  end

  // --------------------------------------------------------- read port --
  logic [10:0] read_word;
  logic [3:0]  rd_pending;

  assign read_word = {rd_half, carrier_base(rd_carrier) + 10'(rd_n)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 4'd0;
    end else begin
      rd_pending <= rd_en ? 4'(1 << read_word[10:9]) : 4'd0;
    end
  end

  // ------------------------------------------------------------- SRAMs --
  logic [3:0]       ram_en;
  logic [3:0][8:0]  ram_addr;
  logic [3:0][63:0] ram_rdata;
  logic [63:0]      ram_wdata;

  assign ram_wdata = {12'd0, wr_data};

  for (genvar m = 0; m < 4; m++) begin : g_port
    assign ram_en[m]   = wr_enable[m] || (rd_en && (read_word[10:9] == 2'(m)));
    assign ram_addr[m] = wr_enable[m] ? wr_row : read_word[8:0];
  end

  sram_512x64 u_ram0 (
    .clk   (clk),
    .en    (ram_en[0]),
    .we    (wr_enable[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  sram_512x64 u_ram1 (
    .clk   (clk),
    .en    (ram_en[1]),
    .we    (wr_enable[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  sram_512x64 u_ram2 (
    .clk   (clk),
    .en    (ram_en[2]),
    .we    (wr_enable[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[2])
  );

  sram_512x64 u_ram3 (
    .clk   (clk),
    .en    (ram_en[3]),
    .we    (wr_enable[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[3])
  );

  // Read data capture at the macros' pins. Each bank keeps its own one-hot
  // select flag beside its capture register, and a bank that is not
  // selected gives zeros, so the four words join in an OR with no shared
  // select net across the die. rd_pending is one-hot or zero, so at most one
  // flag is set, and one is set whenever rd_valid_q2 is.
  logic [3:0][51:0] capture;

  for (genvar m = 0; m < 4; m++) begin : g_capture
    logic        gated_clk;
    logic [51:0] word;
    logic        selected;

    always_ff @(posedge clk) begin
      selected <= rd_pending[m];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_pending[m]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= ram_rdata[m][51:0];
    end

    assign capture[m] = word & {52{selected}};
  end

  // ------------------------------------------------------- read output --
  // The branches, already derotated, are registered before they leave for
  // the MAC array.
  logic        rd_valid_q2;
  logic        rd_data_clk;
  logic [51:0] rd_branches;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q2 <= 1'b0;
    end else begin
      rd_valid_q2 <= |rd_pending;
    end
  end

  clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (rd_valid_q2),
    .test_enable (scan_en),
    .gated_clk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_branches <= capture[0] | capture[1] | capture[2] | capture[3];
  end

  for (genvar branch = 0; branch < 4; branch++) begin : g_rd_data
    assign rd_data[16*branch +: 16] = {{3{rd_branches[13*branch+12]}},
                                       rd_branches[13*branch +: 13]};
  end

endmodule
