// ============================================================================
// mac_array.sv : shared multiply-accumulate array for estimation and filter
// ============================================================================

module mac_array #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   phase,
  input  logic         pass_first,
  input  logic [2:0]   tsc,
  output logic         done,

  output logic         smp_rd_en,
  output logic [7:0]   smp_rd_n,
  input  logic [63:0]  smp_rd_data,

  output logic         soft_rd_en,
  output logic [7:0]   soft_rd_k,
  input  logic [7:0]   soft_rd_data,

  input  logic [5:0]   acc_rd_idx,
  output logic [39:0]  acc_rd_data,

  input  logic [319:0] h_int,
  input  logic [319:0] f_int,
  input  logic [4:0]   f_shift,

  output logic         mf_wr_en,
  output logic [7:0]   mf_wr_k,
  output logic [15:0]  mf_wr_data
);

  import waialeale_pkg::is_known;
  import waialeale_pkg::known_bit;

  // Sample words held for the lanes; phase 3 shifts by 1 and by LANES - 4.
  // The window holds one word more than the next group needs, so that the
  // fetch starts early enough for the sample port's three-cycle latency.
  localparam int WINDOW  = (LANES + 4 > 2 * LANES - 3) ? LANES + 4 : 2 * LANES - 3;
  localparam int SYMBOLS = 2 * LANES + 4;
  localparam int WIDE    = 10;

  localparam logic [1:0] X_SYMBOL = 2'd0;
  localparam logic [1:0] X_SAMPLE = 2'd1;
  localparam logic [1:0] X_ERROR  = 2'd2;
  localparam logic [1:0] Y_SYMBOL = 2'd0;
  localparam logic [1:0] Y_COEFF  = 2'd1;
  localparam logic [1:0] Y_ERROR  = 2'd2;

  // ------------------------------------------------------------ products --
  typedef struct packed {
    logic [1:0] x_source;
    logic [2:0] x_lag;
    logic [1:0] x_branch;
    logic [1:0] y_source;
    logic [2:0] y_lag;
    logic [1:0] y_branch;
    logic [4:0] coeff_index;
    logic       lane_acc;
    logic       lane_first;
    logic       error_final;
    logic [1:0] error_branch;
    logic       filter_capture;
    logic       tree;
    logic [5:0] bank_index;
  } product_t;

  // Upper triangle of a 5x5 (phase 1) or 4x4 (phase 2) product, row by row
  function automatic logic [5:0] lag_pair(input logic [3:0] index);
    case (index)
      4'd0:    return {3'd0, 3'd0};
      4'd1:    return {3'd0, 3'd1};
      4'd2:    return {3'd0, 3'd2};
      4'd3:    return {3'd0, 3'd3};
      4'd4:    return {3'd0, 3'd4};
      4'd5:    return {3'd1, 3'd1};
      4'd6:    return {3'd1, 3'd2};
      4'd7:    return {3'd1, 3'd3};
      4'd8:    return {3'd1, 3'd4};
      4'd9:    return {3'd2, 3'd2};
      4'd10:   return {3'd2, 3'd3};
      4'd11:   return {3'd2, 3'd4};
      4'd12:   return {3'd3, 3'd3};
      4'd13:   return {3'd3, 3'd4};
      default: return {3'd4, 3'd4};
    endcase
  endfunction

  // Covariance products go in an order that needs branch 3 last, since its
  // residual is the last one finished. Returns {a, b, accumulator index}.
  function automatic logic [9:0] branch_pair(input logic [3:0] index);
    case (index)
      4'd0:    return {2'd0, 2'd0, 6'd0};
      4'd1:    return {2'd0, 2'd1, 6'd1};
      4'd2:    return {2'd1, 2'd1, 6'd4};
      4'd3:    return {2'd0, 2'd2, 6'd2};
      4'd4:    return {2'd1, 2'd2, 6'd5};
      4'd5:    return {2'd2, 2'd2, 6'd7};
      4'd6:    return {2'd0, 2'd3, 6'd3};
      4'd7:    return {2'd1, 2'd3, 6'd6};
      4'd8:    return {2'd2, 2'd3, 6'd8};
      default: return {2'd3, 2'd3, 6'd9};
    endcase
  endfunction

  function automatic product_t decode(input logic [1:0] phase_now, input logic [5:0] q);
    product_t   p;
    logic [5:0] pair;
    logic [9:0] branches;
    logic [2:0] tap;
    logic [1:0] branch;
    p = '0;
    if (phase_now == 2'd2) begin
      if (q < 6'd20) begin
        // Residual: branch-major, lag-minor
        branch = 2'(q / 6'd5);
        tap    = 3'(q % 6'd5);
        p.x_source     = X_SYMBOL;
        p.x_lag        = tap;
        p.y_source     = Y_COEFF;
        p.coeff_index  = {tap[2:0], 2'b00} + 5'(branch);
        p.lane_acc     = 1'b1;
        p.lane_first   = tap == 3'd0;
        p.error_final  = tap == 3'd4;
        p.error_branch = branch;
      end else begin
        branches = branch_pair(4'(q - 6'd20));
        p.x_source   = X_ERROR;
        p.x_branch   = branches[9:8];
        p.y_source   = Y_ERROR;
        p.y_branch   = branches[7:6];
        p.tree       = 1'b1;
        p.bank_index = branches[5:0];
      end
    end else if (phase_now == 2'd3) begin
      p.x_source       = X_SAMPLE;
      p.x_branch       = q[1:0];
      p.y_source       = Y_COEFF;
      p.coeff_index    = q[4:0];
      p.lane_acc       = 1'b1;
      p.lane_first     = q == 6'd0;
      p.filter_capture = q == 6'd19;
    end else if (q < 6'd20) begin
      // Symbol-sample correlation b[l][br], accumulator 15 + 4l + br
      p.x_source   = X_SAMPLE;
      p.x_branch   = q[1:0];
      p.y_source   = Y_SYMBOL;
      p.y_lag      = q[4:2];
      p.tree       = 1'b1;
      p.bank_index = 6'd15 + q;
    end else begin
      pair = lag_pair(4'(q - 6'd20));
      p.x_source   = X_SYMBOL;
      p.x_lag      = pair[5:3];
      p.y_source   = Y_SYMBOL;
      p.y_lag      = pair[2:0];
      p.tree       = 1'b1;
      p.bank_index = q - 6'd20;
    end
    return p;
  endfunction

  function automatic logic [4:0] coeff_index_of(input logic [1:0] phase_now, input logic [5:0] q);
    product_t p;
    p = decode(phase_now, q);
    return p.coeff_index;
  endfunction

  // ---------------------------------------------------------------- job --
  logic       running;
  logic [1:0] phase_now;
  logic       first_pass;
  logic [2:0] tsc_now;
  logic       start_accept;
  logic [7:0] first_k;
  logic [7:0] last_k;
  logic [7:0] last_word;
  logic [5:0] last_product;

  // Last equation and last sample word of a job
  function automatic logic [7:0] job_last_k(input logic [1:0] job_phase, input logic job_first);
    return (job_phase != 2'd3 && job_first) ? 8'd86 : 8'd147;
  endfunction

  function automatic logic [7:0] job_last_word(input logic [1:0] job_phase, input logic job_first);
    return (job_phase == 2'd3) ? 8'd151 : job_last_k(job_phase, job_first);
  endfunction

  function automatic logic [7:0] clamp(input logic [7:0] value, input logic [7:0] limit);
    return (value > limit) ? limit : value;
  endfunction

  assign start_accept = start && !running;

  always_comb begin
    if (phase == 2'd3) begin
      first_k = 8'd0;
    end else begin
      first_k = pass_first ? 8'd65 : 8'd4;
    end
  end

  assign last_k       = job_last_k(phase_now, first_pass);
  assign last_word    = job_last_word(phase_now, first_pass);
  assign last_product = (phase_now == 2'd1) ? 6'd34 : ((phase_now == 2'd2) ? 6'd29 : 6'd19);

  // --------------------------------------------------------------- issue --
  // Lane i works on equation group_k + i. A group issues the phase's 35, 30
  // or 20 products one a cycle, each lane forming the same product of its own
  // equation; correlation and covariance products are summed across the
  // lanes, residual and filter products within each lane.
  logic       issuing;
  logic [7:0] group_k;
  logic       group_first;
  logic [5:0] count;
  logic [4:0] coeff_index;
  logic       count_last;
  logic       issue_ready;
  logic       fire;
  logic [7:0] symbol_present;
  logic [7:0] word_present;

  // The last symbol and word that the group needs, and in phase 3 the last
  // word of the product's step (group_k + count / 4 + LANES - 1), both held
  // to the job's range. They are registered from the values that group_k
  // and count take next, so that the ready test compares flops.
  logic [7:0] group_need;
  logic [7:0] step_need;

  always_comb begin
    if (phase_now == 2'd3) begin
      issue_ready = count[1:0] != 2'd0 || word_present > step_need;
    end else begin
      issue_ready = count != 6'd0 || (symbol_present > group_need && word_present > group_need);
    end
  end

  assign count_last = count == last_product;
  assign fire       = issuing && issue_ready;

  // Issue stage: the product that the lanes select operands for this cycle
  logic       issue_valid;
  logic [5:0] issue_count;
  logic [7:0] issue_k;
  logic       issue_first;
  product_t   issue;
  product_t   fire_product;

  assign fire_product = decode(phase_now, count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      phase_now   <= 2'd1;
      first_pass  <= 1'b0;
      tsc_now     <= 3'd0;
      issuing     <= 1'b0;
      group_k     <= 8'd0;
      group_first <= 1'b0;
      count       <= 6'd0;
      group_need  <= 8'd0;
      step_need   <= 8'd0;
      issue_valid <= 1'b0;
      coeff_index <= 5'd0;
    end else begin
      issue_valid <= fire;
      if (fire) begin
        if (count_last) begin
          count       <= 6'd0;
          group_k     <= group_k + 8'(LANES);
          group_first <= 1'b0;
          issuing     <= group_need != last_k;
          group_need  <= clamp(group_k + 8'(2 * LANES - 1), last_k);
          step_need   <= clamp(group_k + 8'(2 * LANES - 1), last_word);
          coeff_index <= coeff_index_of(phase_now, 6'd0);
        end else begin
          count       <= count + 6'd1;
          coeff_index <= coeff_index_of(phase_now, count + 6'd1);
          if (count[1:0] == 2'd3) begin
            step_need <= step_need + 8'(step_need != last_word);
          end
        end
      end
      if (start_accept) begin
        running     <= 1'b1;
        phase_now   <= phase;
        first_pass  <= pass_first;
        tsc_now     <= tsc;
        issuing     <= 1'b1;
        group_k     <= first_k;
        group_first <= 1'b1;
        count       <= 6'd0;
        group_need  <= clamp(first_k + 8'(LANES - 1), job_last_k(phase, pass_first));
        step_need   <= clamp(first_k + 8'(LANES - 1), job_last_word(phase, pass_first));
        coeff_index <= coeff_index_of(phase, 6'd0);
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 6'd0;
      issue_k     <= 8'd0;
      issue_first <= 1'b0;
    end else begin
      issue_count <= count;
      issue_k     <= group_k;
      issue_first <= group_first;
    end
  end

  // The product is decoded, its coefficient selected and the lanes' equation
  // range checked as the product enters the issue stage, so that the lanes'
  // operand multiplexers start from flops. The coefficient's index is
  // registered with count, from the value that count takes next, so that
  // the select starts from flops as well.
  logic signed [15:0] coefficient;
  logic [319:0]       coefficients;
  logic [LANES-1:0]   lane_active;

  assign coefficients = (phase_now == 2'd3) ? f_int : h_int;

  always_ff @(posedge issue_clk) begin
    issue       <= fire_product;
    coefficient <= coefficients[16*coeff_index +: 16];
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] <= group_k + 8'(lane) <= last_k;
    end
  end

  // The coefficient index follows count
  always_ff @(posedge clk) begin
    if (rst_n && fire) begin
      assert (coeff_index == fire_product.coeff_index);
    end
  end

  // Window events at the end of an issue cycle
  logic issue_last;
  logic symbol_shift;
  logic word_release;
  logic word_step;
  logic word_jump;

  assign issue_last   = issue_valid && issue_count == last_product;
  assign symbol_shift = issue_last && phase_now != 2'd3;
  assign word_release = issue_valid &&
                        ((phase_now == 2'd1 && issue_count == 6'd19) ||
                         (phase_now == 2'd2 && issue_count == 6'd0));
  assign word_step    = issue_valid && phase_now == 2'd3 && issue_count[1:0] == 2'd3 &&
                        issue_count != 6'd19;
  assign word_jump    = issue_valid && phase_now == 2'd3 && issue_count == 6'd19;

  // -------------------------------------------------------- symbol window --
  // slot j holds shat[symbol_base + j]; the lanes read slots i to i + 4
  logic [7:0]         symbol_base;
  logic [7:0]         symbol_base_next;
  logic [7:0]         symbol_fetch;
  logic [7:0]         symbol_window [SYMBOLS];
  logic [2:0]         fetch_valid;
  logic [7:0]         fetch_k [3];
  logic [2:0]         fetch_soft;
  logic signed [7:0]  fetch_value [3];
  logic               symbol_issue;
  logic               symbol_known;
  logic signed [7:0]  symbol_value;
  logic [7:0]         symbol_slot;

  assign symbol_base_next = symbol_shift ? symbol_base + 8'(LANES) : symbol_base;
  assign symbol_issue     = running && phase_now != 2'd3 && symbol_fetch <= last_k &&
                            8'(symbol_fetch - symbol_base) < 8'(SYMBOLS);
  assign symbol_known     = symbol_fetch > 8'd147 || is_known(symbol_fetch);
  assign symbol_slot      = fetch_k[2] - symbol_base_next;

  // Data symbols of pass 0 are never used by a live lane
  always_comb begin
    if (symbol_known) begin
      symbol_value = known_bit(tsc_now, symbol_fetch) ? -8'sd127 : 8'sd127;
    end else begin
      symbol_value = 8'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_base  <= 8'd0;
      symbol_fetch <= 8'd0;
      fetch_valid  <= 3'd0;
      soft_rd_en   <= 1'b0;
      soft_rd_k    <= 8'd0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], symbol_issue};
      soft_rd_en  <= symbol_issue && !symbol_known && !first_pass;
      soft_rd_k   <= symbol_fetch;
      if (start_accept) begin
        symbol_base  <= first_k - 8'd4;
        symbol_fetch <= first_k - 8'd4;
      end else begin
        symbol_base <= symbol_base_next;
        if (symbol_issue) begin
          symbol_fetch <= symbol_fetch + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_k[0]     <= symbol_fetch;
    fetch_soft[0]  <= !symbol_known && !first_pass;
    fetch_value[0] <= symbol_value;
    for (int stage = 1; stage < 3; stage++) begin
      fetch_k[stage]     <= fetch_k[stage-1];
      fetch_soft[stage]  <= fetch_soft[stage-1];
      fetch_value[stage] <= fetch_value[stage-1];
    end
  end

  logic signed [7:0] arriving_symbol;

  assign arriving_symbol = fetch_soft[2] ? soft_rd_data : fetch_value[2];

  for (genvar slot = 0; slot < SYMBOLS; slot++) begin : g_symbol
    logic load;
    logic slot_clk;

    assign load = fetch_valid[2] && symbol_slot == 8'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || symbol_shift),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [7:0] stored;

    if (slot + LANES < SYMBOLS) begin : g_shift
      always_ff @(posedge slot_clk) begin
        stored <= load ? arriving_symbol : symbol_window[slot+LANES];
      end
    end else begin : g_top
      always_ff @(posedge slot_clk) begin
        stored <= arriving_symbol;
      end
    end

    assign symbol_window[slot] = stored;
  end

  // One past the last symbol in the window once this cycle's write is done.
  // It is taken a stage early, from the fetch before the write, so that the
  // product that issues in the write's cycle sees the symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_present <= 8'd0;
    end else if (fetch_valid[1]) begin
      symbol_present <= fetch_k[1] + 8'd1;
    end else if (start_accept) begin
      symbol_present <= first_k - 8'd4;
    end
  end

  // -------------------------------------------------------- sample window --
  // slot j holds r[word_base + j]; lane i reads slot i. Phases 1 and 2 use
  // LANES slots and reload them once a group has read them; phase 3 shifts.
  logic [7:0]  word_base;
  logic [7:0]  word_base_next;
  logic [7:0]  word_fetch;
  logic [7:0]  word_room;
  logic [51:0] word_window [WINDOW];
  logic [3:0]  word_valid;
  logic [7:0]  word_n [4];
  logic        word_issue;
  logic [7:0]  word_shift;
  logic [7:0]  word_lead;
  logic [51:0] arriving_word;

  always_comb begin
    word_shift = 8'd0;
    if (word_release) begin
      word_shift = 8'(LANES);
    end else if (word_step) begin
      word_shift = 8'd1;
    end else if (word_jump) begin
      word_shift = 8'(LANES - 4);
    end
  end

  assign word_base_next = word_base + word_shift;
  assign word_room      = (phase_now == 2'd3) ? 8'(WINDOW) : 8'(LANES);
  assign word_issue     = running && word_fetch <= last_word && 8'(word_fetch - word_base) < word_room;

  // Derotated branches lie in [-2048, 2048] and keep 13 bits
  for (genvar branch = 0; branch < 4; branch++) begin : g_branch
    assign arriving_word[13*branch +: 13] = smp_rd_data[16*branch +: 13];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_base  <= 8'd0;
      word_fetch <= 8'd0;
      word_valid <= 4'd0;
      smp_rd_en  <= 1'b0;
      smp_rd_n   <= 8'd0;
    end else begin
      word_valid <= {word_valid[2:0], word_issue};
      smp_rd_en  <= word_issue;
      smp_rd_n   <= word_fetch;
      if (start_accept) begin
        word_base  <= first_k;
        word_fetch <= first_k;
      end else begin
        word_base <= word_base_next;
        if (word_issue) begin
          word_fetch <= word_fetch + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    word_n[0] <= word_fetch;
    word_n[1] <= word_n[0];
    word_n[2] <= word_n[1];
    word_n[3] <= word_n[2];
  end

  // Slot of the arriving word before this cycle's shift, word_n[3] - word_base.
  // It is registered so that each slot's load compares a flop with constants
  // instead of subtracting the shifted base ahead of its clock gate. Only the
  // phase 3 shifts enter the compare. No word arrives in a release cycle,
  // because a group's last word arrives before its first product issues and
  // the next group's words are fetched only after the release.
  always_ff @(posedge clk) begin
    word_lead <= word_n[2] - (start_accept ? first_k : word_base_next);
  end

  // No word arrives in a release cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_valid[3] && word_release));
    end
  end

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_word
    logic load;
    logic lead_match;
    logic move;
    logic slot_clk;

    always_comb begin
      if (word_step) begin
        lead_match = word_lead == 8'(slot + 1);
      end else if (word_jump) begin
        lead_match = word_lead == 8'(slot + LANES - 4);
      end else begin
        lead_match = word_lead == 8'(slot);
      end
    end

    assign load = word_valid[3] && lead_match;
    assign move = (word_step && slot + 1 < WINDOW) || (word_jump && slot + LANES - 4 < WINDOW);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || move),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [51:0] stored;

    always_ff @(posedge slot_clk) begin
      if (load) begin
        stored <= arriving_word;
      end else if (word_step) begin
        stored <= word_window[(slot + 1) % WINDOW];
      end else begin
        stored <= word_window[(slot + LANES - 4) % WINDOW];
      end
    end

    assign word_window[slot] = stored;
  end

  // One past the last word in the window once this cycle's write is done,
  // taken a stage early as for the symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_present <= 8'd0;
    end else if (word_valid[2]) begin
      word_present <= word_n[2] + 8'd1;
    end else if (start_accept) begin
      word_present <= first_k;
    end
  end

  // ------------------------------------------------------ stage controls --
  // Stage s holds the product issued s cycles earlier
  logic       stage_valid [1:4];
  product_t   stage_product [1:4];
  logic       stage_first [1:4];
  logic [7:0] stage_k [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_valid;
      for (int stage = 2; stage <= 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_product[1] <= issue;
    stage_first[1]   <= issue_first;
    stage_k[1]       <= issue_k;
    for (int stage = 2; stage <= 4; stage++) begin
      stage_product[stage] <= stage_product[stage-1];
      stage_first[stage]   <= stage_first[stage-1];
      stage_k[stage]       <= stage_k[stage-1];
    end
  end

  // Stages 3 and 4 by name, for their fields
  product_t stage3;
  product_t stage4;

  assign stage3 = stage_product[3];
  assign stage4 = stage_product[4];

  // ---------------------------------------------------------- lane clocks --
  logic       operand_clk;
  logic       lane_clk;
  logic [3:0] error_clk;
  logic       filter_clk;
  logic       error_load;
  logic       filter_capture;
  logic       filter_shift;
  logic [3:0] error_enable;

  assign error_load     = issue_valid && phase_now == 2'd2 && issue_count == 6'd0;
  assign filter_capture = stage_valid[4] && stage4.filter_capture;

  for (genvar branch = 0; branch < 4; branch++) begin : g_error_enable
    assign error_enable[branch] = error_load ||
                                  (stage_valid[4] && stage4.error_final &&
                                   stage4.error_branch == 2'(branch));

    clock_gate u_error_gate (
      .clk         (clk),
      .enable      (error_enable[branch]),
      .test_enable (scan_en),
      .gated_clk   (error_clk[branch])
    );
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (stage_valid[3] && stage3.lane_acc),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_capture || filter_shift),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // ---------------------------------------------------------------- lanes --
  logic signed [31:0] lane_product [LANES];
  logic [31:0]        filter_chain [LANES+1];

  assign filter_chain[LANES] = 32'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [39:0] lane_symbols;

    for (genvar m = 0; m < 5; m++) begin : g_lag
      assign lane_symbols[8*m +: 8] = symbol_window[lane + m];
    end

    mac_lane u_lane (
      .clk            (clk),
      .operand_clk    (operand_clk),
      .lane_clk       (lane_clk),
      .error_clk      (error_clk),
      .filter_clk     (filter_clk),
      .active         (lane_active[lane]),
      .x_source       (issue.x_source),
      .x_lag          (issue.x_lag),
      .x_branch       (issue.x_branch),
      .y_source       (issue.y_source),
      .y_lag          (issue.y_lag),
      .y_branch       (issue.y_branch),
      .symbols        (lane_symbols),
      .sample         (word_window[lane]),
      .coefficient    (coefficient),
      .error_load     (error_load),
      .lane_first     (stage3.lane_first),
      .error_branch   (stage3.error_branch),
      .filter_capture (filter_capture),
      .product        (lane_product[lane]),
      .filter_in      (filter_chain[lane+1]),
      .filter_out     (filter_chain[lane])
    );
  end

  // ------------------------------------------------------- branches-lane sum --
  // At most LANES x 2^30, so 36 bits hold the sum. Rows of 3:2 carry-save
  // adders bring the products down to two terms for one kept carry tree,
  // because a chain of additions comes out of synthesis as a ripple.
  function automatic int row_terms(input int row);
    int terms;
    terms = LANES;
    for (int step = 0; step < row; step++) begin
      terms = terms - terms / 3;
    end
    return terms;
  endfunction

  function automatic int carry_save_rows();
    int rows;
    rows = 0;
    while (row_terms(rows) > 2) begin
      rows++;
    end
    return rows;
  endfunction

  localparam int ROWS = carry_save_rows();

  logic signed [35:0] lane_total;
  logic signed [35:0] tree_sum;

  for (genvar row = 0; row <= ROWS; row++) begin : g_row
    localparam int Terms = row_terms(row);

    logic [35:0] term [Terms];

    if (row == 0) begin : g_products
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign term[lane] = 36'(lane_product[lane]);
      end
    end else begin : g_reduce
      localparam int Above  = row_terms(row - 1);
      localparam int Groups = Above / 3;

      for (genvar group = 0; group < Groups; group++) begin : g_group
        logic [35:0] a;
        logic [35:0] b;
        logic [35:0] c;
        logic [35:0] majority;
        (* keep *) logic [35:0] sum;
        (* keep *) logic [35:0] carry;

        assign a        = g_row[row-1].term[3*group];
        assign b        = g_row[row-1].term[3*group+1];
        assign c        = g_row[row-1].term[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign sum      = a ^ b ^ c;
        assign carry    = {majority[34:0], 1'b0};

        assign term[2*group]   = sum;
        assign term[2*group+1] = carry;
      end

      for (genvar index = 3 * Groups; index < Above; index++) begin : g_pass
        assign term[index-Groups] = g_row[row-1].term[index];
      end
    end
  end

  prefix_adder #(
    .WIDTH (36)
  ) u_tree_adder (
    .a        (g_row[ROWS].term[0]),
    .b        (g_row[ROWS].term[1]),
    .carry_in (1'b0),
    .sum      (lane_total)
  );

  always_ff @(posedge clk) begin
    tree_sum <= lane_total;
  end

  // --------------------------------------------------------- accumulators --
  // Covariance sums (0 to 9) need 40 bits; the others stay below 2^26. The
  // entry is read while its product is in stage 3 and added in stage 4.
  // Products one cycle apart never share an entry, so the read cannot miss
  // the write before it. While the array is idle the same register serves
  // the solver's read port.
  logic               bank_write;
  logic [5:0]         bank_index;
  logic               bank_ahead;
  logic [5:0]         read_index;
  logic signed [39:0] read_value;
  logic signed [39:0] bank_read;
  logic signed [39:0] bank_sum;
  logic signed [39:0] wide_entry [WIDE];
  logic signed [26:0] narrow_entry [35 - WIDE];

  assign bank_write = stage_valid[4] && stage4.tree;
  assign bank_index = stage4.bank_index;
  assign bank_ahead = stage_valid[3] && stage3.tree;
  assign read_index = bank_ahead ? stage3.bank_index : acc_rd_idx;

  always_comb begin
    if (read_index < 6'(WIDE)) begin
      read_value = wide_entry[4'(read_index)];
    end else if (read_index < 6'd35) begin
      read_value = 40'(narrow_entry[5'(read_index - 6'(WIDE))]);
    end else begin
      read_value = '0;
    end
  end

  // The first product of a sum starts from zero instead of the entry
  always_ff @(posedge clk) begin
    bank_read <= (bank_ahead && stage_first[3]) ? 40'sd0 : read_value;
  end

  assign acc_rd_data = bank_read;

  // A kept carry tree, because a plain 40-bit addition here comes out of
  // synthesis as a carry chain
  prefix_adder #(
    .WIDTH (40)
  ) u_bank_adder (
    .a        (bank_read),
    .b        (40'(tree_sum)),
    .carry_in (1'b0),
    .sum      (bank_sum)
  );

  for (genvar entry = 0; entry < 35; entry++) begin : g_bank
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write && bank_index == 6'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (entry < WIDE) begin : g_wide
      logic signed [39:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= bank_sum;
      end

      assign wide_entry[entry] = stored;
    end else begin : g_narrow
      logic signed [26:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= bank_sum[26:0];
      end

      assign narrow_entry[entry - WIDE] = stored;
    end
  end

  // -------------------------------------------------------- filter output --
  // Captured sums leave one a cycle through lane 0, for k up to 147, as
  // z = sat16(sum >>> F); the 20-term sum fits 32 bits. The write port is
  // registered once more after the scaling.
  logic [3:0]         filter_left;
  logic               filter_wr_en;
  logic [7:0]         filter_wr_k;
  logic signed [31:0] filter_scaled;
  logic [15:0]        filter_value;

  assign filter_shift  = filter_left != 4'd0;
  assign filter_scaled = $signed(filter_chain[0]) >>> f_shift;

  always_comb begin
    if (filter_scaled > 32'sd32767) begin
      filter_value = 16'h7FFF;
    end else if (filter_scaled < -32'sd32768) begin
      filter_value = 16'h8000;
    end else begin
      filter_value = filter_scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_left  <= 4'd0;
      filter_wr_en <= 1'b0;
      filter_wr_k  <= 8'd0;
    end else if (filter_capture) begin
      filter_left  <= 4'(LANES - 1);
      filter_wr_en <= 1'b1;
      filter_wr_k  <= stage_k[4];
    end else begin
      filter_wr_en <= filter_shift && filter_wr_k < 8'd147;
      if (filter_shift) begin
        filter_left <= filter_left - 4'd1;
        filter_wr_k <= filter_wr_k + 8'd1;
      end
    end
  end

  logic mf_clk;

  clock_gate u_mf_gate (
    .clk         (clk),
    .enable      (filter_wr_en),
    .test_enable (scan_en),
    .gated_clk   (mf_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_wr_en <= 1'b0;
    end else begin
      mf_wr_en <= filter_wr_en;
    end
  end

  always_ff @(posedge mf_clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_wr_k    <= 8'd0;
      mf_wr_data <= 16'd0;
    end else begin
      mf_wr_k    <= filter_wr_k;
      mf_wr_data <= filter_value;
    end
  end

  // ----------------------------------------------------------------- done --
  logic drained;

  assign drained = !issuing && !issue_valid && !stage_valid[1] && !stage_valid[2] &&
                   !stage_valid[3] && !stage_valid[4] && !filter_shift && !filter_wr_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= running && drained && !done;
    end
  end

endmodule
