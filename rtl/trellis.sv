// ============================================================================
// trellis.sv : 16-state max-log-MAP equalizer trellis
// ============================================================================

module trellis
  import waialeale_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [2:0]  tsc,       // held from start to done
  input  logic [63:0] s_int,     // held from start to done
  output logic        done,

  input  logic        mf_wr_en,
  input  logic [7:0]  mf_wr_k,
  input  logic [15:0] mf_wr_data,

  output logic        llr_valid,
  output logic [7:0]  llr_k,
  output logic [15:0] llr_value
);

  localparam logic [7:0]  LAST_SYMBOL    = 8'(BURST_SYMBOLS - 1);
  localparam logic [7:0]  FIRST_DATA     = 8'd3;
  localparam logic [11:0] ALPHA_START    = 12'd3968;

  // --------------------------------------------------------------------------
  // Job control and symbol read sequence
  // --------------------------------------------------------------------------

  // The ISI table is built in cycles 0 to 10 of the job. Symbols are then
  // read from the matched-filter SRAM for k = 0..147 going forward from
  // cycle 9, and after one idle cycle for k = 147 down to 3 going backward.
  // Going backward, alpha[k] is read from the forward metric SRAMs in the
  // same cycle as z[k]. Each read carries its direction and k down a tag
  // pipeline:
  //   stage 1  reads in flight
  //   stage 2  z[k] and alpha[k] captured, branch values computed
  //   stage 3  branch values of k and alpha[k] held, ACS weights computed
  //   stage 4  ACS step k
  localparam logic [3:0] TABLE_LAST_STEP = 4'd10;
  localparam logic [3:0] READ_START_STEP = 4'd8;

  logic       busy;
  logic       accept;
  logic       table_building;
  logic [3:0] table_step;
  logic       read_active;
  logic       read_turn;
  logic       read_backward;
  logic [7:0] read_k;
  logic [4:1] stage_valid;
  logic [4:1] stage_backward;
  logic [7:0] stage_k [1:4];
  logic       last_llr;

  assign accept = start && !busy;
  assign last_llr = llr_valid && (llr_k == FIRST_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      table_building <= 1'b0;
      table_step <= 4'd0;
    end else begin
      done <= last_llr;
      if (accept) begin
        busy <= 1'b1;
        table_building <= 1'b1;
        table_step <= 4'd1;
      end else begin
        if (last_llr) begin
          busy <= 1'b0;
        end
        if (table_building) begin
          table_step <= table_step + 4'd1;
          if (table_step == TABLE_LAST_STEP) begin
            table_building <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_turn <= 1'b0;
      read_backward <= 1'b0;
      read_k <= 8'd0;
    end else begin
      if (table_building && (table_step == READ_START_STEP)) begin
        read_active <= 1'b1;
        read_backward <= 1'b0;
        read_k <= 8'd0;
      end
      if (read_active && !read_backward) begin
        if (read_k == LAST_SYMBOL) begin
          read_active <= 1'b0;
          read_turn <= 1'b1;
          read_backward <= 1'b1;
        end else begin
          read_k <= read_k + 8'd1;
        end
      end
      if (read_turn) begin
        read_active <= 1'b1;
        read_turn <= 1'b0;
      end
      if (read_active && read_backward) begin
        if (read_k == FIRST_DATA) begin
          read_active <= 1'b0;
        end else begin
          read_k <= read_k - 8'd1;
        end
      end
    end
  end

  // Tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_backward <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], read_active};
      stage_backward <= {stage_backward[3:1], read_backward};
    end
  end

  always_ff @(posedge clk) begin
    stage_k[1] <= read_k;
    stage_k[2] <= stage_k[1];
    stage_k[3] <= stage_k[2];
    stage_k[4] <= stage_k[3];
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic sum_clk;
  logic table_clk;
  logic symbol_clk;
  logic metric_clk;
  logic alpha_clk;
  logic held_clk;
  logic sum_enable;
  logic metric_enable;
  logic alpha_read;
  logic alpha_pending;
  logic alpha_loaded;

  assign sum_enable = accept || table_building;
  assign metric_enable = accept || stage_valid[4];

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_building),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  clock_gate u_gate_symbol (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  clock_gate u_gate_metric (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  clock_gate u_gate_alpha (
    .clk         (clk),
    .enable      (alpha_pending),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (alpha_loaded),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // --------------------------------------------------------------------------
  // ISI table
  // --------------------------------------------------------------------------

  // T[s] is kept for s = 0..7 only, since T[15-s] = -T[s]. One adder forms
  // T[0] = s1+s2+s3+s4 in three steps, then walks s in Gray order
  // (0 1 3 2 6 7 5 4), where each step flips one bit and adds or subtracts
  // twice that tap. The results shift into the table, so entry i ends up
  // holding T[g(i)] with g(i) = i ^ (i >> 1).
  logic signed [15:0] tap [1:4];
  logic signed [17:0] table_sum;
  logic signed [17:0] table_addend;
  logic signed [17:0] table_base;
  logic signed [17:0] isi_shift [8];
  logic signed [17:0] isi [8];

  always_comb begin
    for (int l = 1; l <= 4; l++) begin
      tap[l] = s_int[16*(l-1) +: 16];
    end
    table_base = accept ? 18'(tap[4]) : table_sum;
    case (table_step)
      4'd1:    table_addend = 18'(tap[2]);
      4'd2:    table_addend = 18'(tap[1]);
      4'd3:    table_addend = -(18'(tap[1]) <<< 1);
      4'd4:    table_addend = -(18'(tap[2]) <<< 1);
      4'd5:    table_addend = 18'(tap[1]) <<< 1;
      4'd6:    table_addend = -(18'(tap[3]) <<< 1);
      4'd7:    table_addend = -(18'(tap[1]) <<< 1);
      4'd8:    table_addend = 18'(tap[2]) <<< 1;
      4'd9:    table_addend = 18'(tap[1]) <<< 1;
      default: table_addend = 18'(tap[3]);
    endcase
  end

  always_ff @(posedge sum_clk) begin
    table_sum <= table_base + table_addend;
  end

  always_ff @(posedge table_clk) begin
    isi_shift[7] <= table_sum;
    for (int i = 0; i < 7; i++) begin
      isi_shift[i] <= isi_shift[i+1];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      isi[s] = isi_shift[s ^ (s >> 1) ^ (s >> 2)];
    end
  end

  // --------------------------------------------------------------------------
  // Matched-filter SRAM
  // --------------------------------------------------------------------------

  // A write from the MAC array takes the port; the sequencer never writes
  // while a job runs.
  logic [63:0] mf_rdata;
  logic signed [15:0] z;

  sram_256x64 u_mf (
    .clk   (clk),
    .en    (mf_wr_en || read_active),
    .we    (mf_wr_en),
    .addr  (mf_wr_en ? mf_wr_k : read_k),
    .wdata ({48'd0, mf_wr_data}),
    .rdata (mf_rdata)
  );

  always_ff @(posedge symbol_clk) begin
    z <= mf_rdata[15:0];
  end

  // --------------------------------------------------------------------------
  // Branch values
  // --------------------------------------------------------------------------

  function automatic logic signed [7:0] clamp_branch(input logic signed [18:0] value);
    if (value > 19'sd127) begin
      return 8'sd127;
    end
    if (value < -19'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  logic signed [7:0] branch_next [16];
  logic signed [7:0] branch_lead [16];
  logic signed [7:0] branch [16];
  logic [127:0]      branch_lead_word;
  logic              known_next;
  logic              bit_next;
  logic              step_known;
  logic              step_bit;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      branch_next[s] = clamp_branch(19'(z) - 19'(isi[s]));
      branch_next[15-s] = clamp_branch(19'(z) + 19'(isi[s]));
    end
    for (int s = 0; s < 16; s++) begin
      branch_lead_word[8*s +: 8] = branch_lead[s];
    end
  end

  assign known_next = is_known(stage_k[3]);
  assign bit_next = known_bit(tsc, stage_k[3]);

  always_ff @(posedge symbol_clk) begin
    for (int s = 0; s < 16; s++) begin
      branch_lead[s] <= branch_next[s];
      branch[s] <= branch_lead[s];
    end
    step_known <= known_next;
    step_bit <= bit_next;
  end

  // --------------------------------------------------------------------------
  // ACS array
  // --------------------------------------------------------------------------

  // One array serves both recursions. Going forward, state i takes its
  // predecessors i>>1 and (i>>1)|8, and a state whose bit contradicts a
  // known symbol takes its sibling's candidates less 128. Going backward,
  // state i takes successors 2i and 2i+1, and a known symbol forces the
  // select.
  logic [11:0] metric [16];
  logic [11:0] survivor [16];
  logic [191:0] metric_word;
  logic         step_backward;
  logic         last_forward;

  assign step_backward = stage_backward[4];
  assign last_forward = stage_valid[4] && !stage_backward[4] && (stage_k[4] == LAST_SYMBOL);

  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam int PRED_0 = state >> 1;
    localparam int PRED_1 = (state >> 1) | 8;
    localparam int SUCC_0 = (2 * state) & 15;
    localparam int SUCC_1 = (2 * state + 1) & 15;
    localparam bit ODD = (state % 2) == 1;

    logic              forced;
    logic              forced_next;
    logic signed [8:0] pair_difference;
    logic signed [8:0] weight_next;
    logic [8:0]        weight;

    assign forced = step_known && (step_bit != ODD);
    assign metric_word[12*state +: 12] = metric[state];

    // Operand difference of the two candidates, one stage ahead
    assign forced_next = known_next && (bit_next != ODD);
    assign pair_difference = 9'(branch_lead[PRED_0]) - 9'(branch_lead[PRED_1]);

    always_comb begin
      if (stage_backward[3]) begin
        weight_next = 9'(branch_lead[state]) <<< 1;
      end else if (ODD ^ forced_next) begin
        weight_next = -pair_difference;
      end else begin
        weight_next = pair_difference;
      end
    end

    always_ff @(posedge symbol_clk) begin
      weight <= weight_next;
    end

    trellis_acs u_acs (
      .metric_0    (step_backward ? metric[SUCC_0] : metric[PRED_0]),
      .metric_1    (step_backward ? metric[SUCC_1] : metric[PRED_1]),
      .branch_0    (step_backward ? branch[state] : branch[PRED_0]),
      .branch_1    (step_backward ? branch[state] : branch[PRED_1]),
      .negate_0    (step_backward ? 1'b0 : (ODD ^ forced)),
      .negate_1    (step_backward ? 1'b1 : (ODD ^ forced)),
      .offset      (!step_backward && forced),
      .weight      (weight),
      .force_en    (step_backward && step_known),
      .force_upper (step_bit),
      .survivor    (survivor[state])
    );
  end

  // alpha[0] on accept, beta[148] = 0 after the last forward step
  always_ff @(posedge metric_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (accept) begin
        metric[s] <= (s == 0) ? 12'd0 : ALPHA_START;
      end else if (last_forward) begin
        metric[s] <= 12'd0;
      end else begin
        metric[s] <= survivor[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forward metric SRAMs
  // --------------------------------------------------------------------------

  // alpha[k] is copied into a write register at the end of forward step k,
  // so the metric register sees no load from the macro pins. It is written
  // one cycle later and read back with z[k] going backward. Known symbols
  // are never read, so their alpha is not written either. This keeps the
  // port free at the turn, where the write of k = 147 would otherwise meet
  // the first backward read (k = 144).
  logic         alpha_write;
  logic         alpha_enable;
  logic [7:0]   alpha_write_k;
  logic [191:0] alpha_write_word;
  logic [7:0]   alpha_address;
  logic [191:0] alpha_rdata;
  logic [191:0] alpha_word;
  logic [191:0] alpha_held;
  logic         alpha_copy;
  logic         write_clk;

  assign alpha_copy = stage_valid[4] && !stage_backward[4] && !is_known(stage_k[4]);

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (alpha_copy),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_write <= 1'b0;
    end else begin
      alpha_write <= alpha_copy;
    end
  end

  always_ff @(posedge write_clk) begin
    alpha_write_k <= stage_k[4];
    alpha_write_word <= metric_word;
  end

  assign alpha_read = read_active && read_backward && !is_known(read_k);
  assign alpha_enable = alpha_write || alpha_read;
  assign alpha_address = alpha_write ? alpha_write_k : read_k;

  // Single port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alpha_write && alpha_read));
    end
  end

  sram_256x64 u_alpha0 (
    .clk   (clk),
    .en    (alpha_enable),
    .we    (alpha_write),
    .addr  (alpha_address),
    .wdata (alpha_write_word[63:0]),
    .rdata (alpha_rdata[63:0])
  );

  sram_256x64 u_alpha1 (
    .clk   (clk),
    .en    (alpha_enable),
    .we    (alpha_write),
    .addr  (alpha_address),
    .wdata (alpha_write_word[127:64]),
    .rdata (alpha_rdata[127:64])
  );

  sram_256x64 u_alpha2 (
    .clk   (clk),
    .en    (alpha_enable),
    .we    (alpha_write),
    .addr  (alpha_address),
    .wdata (alpha_write_word[191:128]),
    .rdata (alpha_rdata[191:128])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_pending <= 1'b0;
      alpha_loaded <= 1'b0;
    end else begin
      alpha_pending <= alpha_read;
      alpha_loaded <= alpha_pending;
    end
  end

  always_ff @(posedge alpha_clk) begin
    alpha_word <= alpha_rdata;
  end

  // alpha_word stays beside the macros. The copy below gives the wire to
  // the LLR pair stage a cycle of its own.
  always_ff @(posedge held_clk) begin
    alpha_held <= alpha_word;
  end

  // --------------------------------------------------------------------------
  // LLR
  // --------------------------------------------------------------------------

  logic symbol_valid;

  assign symbol_valid = stage_valid[3] && stage_backward[3] && !is_known(stage_k[3]);

  trellis_llr u_llr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .symbol_valid (symbol_valid),
    .symbol_k     (stage_k[3]),
    .alpha        (alpha_held),
    .branch       (branch_lead_word),
    .beta         (metric_word),
    .llr_valid    (llr_valid),
    .llr_k        (llr_k),
    .llr_value    (llr_value)
  );

endmodule
