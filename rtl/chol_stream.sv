// ============================================================================
// chol_stream.sv : task sequencer of one solver issue stream
// ============================================================================

module chol_stream #(
  parameter bit SECOND = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       restart,
  input  logic       job,
  input  logic       own,
  input  logic       advance,

  // Progress of the job
  input  logic [2:0] lfin_count,
  input  logic [2:0] inv_count,
  input  logic [2:0] lnext_count,
  input  logic [2:0] dpart_count,
  input  logic       conv_done,
  input  logic [4:0] rhs_done,

  // Multiplier issue
  output logic       mul_issue,
  output logic [2:0] mul_a_sel,
  output logic [5:0] mul_a_addr,
  output logic [2:0] mul_b_sel,
  output logic [5:0] mul_b_addr,
  output logic       mul_write,
  output logic       mul_pivot,
  output logic       mul_solution,
  output logic [5:0] mul_dest,
  output logic [3:0] mul_event,

  // Start value of the next chain, read through multiplier port A
  output logic       hold_load,

  // Adder issue
  output logic       add_issue,
  output logic [1:0] add_a_sel,
  output logic       add_subtract,
  output logic       add_write,
  output logic [5:0] add_dest,
  output logic [3:0] add_event,

  // Reciprocal square root registers
  output logic       seed_load,
  output logic       root_load,

  // Tap index of the next sum term, valid while one is issued
  output logic [4:0] tap_addr,

  output logic       finished
);

  // ------------------------------------------------------- operand codes --
  localparam logic [2:0] MUL_A_FILE  = 3'd0;
  localparam logic [2:0] MUL_A_SUM   = 3'd1;
  localparam logic [2:0] MUL_A_PROD  = 3'd2;
  localparam logic [2:0] MUL_A_SEED  = 3'd3;
  localparam logic [2:0] MUL_A_TAP   = 3'd4;
  localparam logic [2:0] MUL_B_FILE  = 3'd0;
  localparam logic [2:0] MUL_B_SEED  = 3'd1;
  localparam logic [2:0] MUL_B_HALF  = 3'd2;
  localparam logic [2:0] MUL_B_ROOT  = 3'd3;
  localparam logic [2:0] MUL_B_PROD  = 3'd4;
  localparam logic [1:0] ADD_A_HELD  = 2'd0;
  localparam logic [1:0] ADD_A_SUM   = 2'd1;
  localparam logic [1:0] ADD_A_THREE = 2'd2;
  localparam logic [1:0] ADD_A_ZERO  = 2'd3;

  localparam logic [3:0] EVENT_NONE  = 4'd0;
  localparam logic [3:0] EVENT_LFIN  = 4'd1;
  localparam logic [3:0] EVENT_INV   = 4'd2;
  localparam logic [3:0] EVENT_LNEXT = 4'd3;
  localparam logic [3:0] EVENT_DPART = 4'd4;
  localparam logic [3:0] EVENT_RHS   = 4'd8;

  localparam logic [5:0] VEC_BASE    = 6'd15;
  localparam logic [5:0] SUM_BASE    = 6'd10;

  // ------------------------------------------------------ file addresses --
  // The factor is stored as a packed lower triangle with the pivots on the
  // diagonal: entry (i, j) sits at i(i+1)/2 + j.
  function automatic logic [5:0] tri_base(input logic [2:0] row);
    case (row)
      3'd0:    return 6'd0;
      3'd1:    return 6'd1;
      3'd2:    return 6'd3;
      3'd3:    return 6'd6;
      default: return 6'd10;
    endcase
  endfunction

  function automatic logic [5:0] entry(input logic [2:0] row, input logic [2:0] col);
    return tri_base(row) + 6'(col);
  endfunction

  function automatic logic [5:0] vector(input logic [2:0] rhs, input logic [2:0] row,
                                        input logic size_five);
    logic [5:0] offset;
    offset = {1'b0, rhs, 2'b00} + (size_five ? 6'(rhs) : 6'd0);
    return VEC_BASE + offset + 6'(row);
  endfunction

  // Right-hand sides and sums handled by this stream
  function automatic logic [2:0] rhs_at(input logic job_one, input logic [1:0] index);
    if (!job_one) begin
      return SECOND ? (index == 2'd0 ? 3'd1 : 3'd3) : (index == 2'd0 ? 3'd0 : 3'd2);
    end
    if (SECOND) begin
      return (index == 2'd0) ? 3'd3 : ((index == 2'd1) ? 3'd1 : 3'd0);
    end
    return (index == 2'd0) ? 3'd4 : 3'd2;
  endfunction

  function automatic logic [2:0] sum_at(input logic [1:0] index);
    if (SECOND) begin
      return (index == 2'd0) ? 3'd3 : 3'd1;
    end
    return (index == 2'd0) ? 3'd4 : ((index == 2'd1) ? 3'd2 : 3'd0);
  endfunction

  // ---------------------------------------------------------- program --
  typedef enum logic [1:0] {
    STAGE_FACTOR,
    STAGE_SOLVE,
    STAGE_SUM,
    STAGE_END
  } stage_t;

  // Factor steps: stream A takes the pivot chain, stream B the other entries
  localparam logic [1:0] STEP_DFIN    = 2'd0;
  localparam logic [1:0] STEP_PIVOT   = 2'd1;
  localparam logic [1:0] STEP_LFIN    = 2'd2;
  localparam logic [1:0] STEP_FINISH  = 2'd0;
  localparam logic [1:0] STEP_PARTIAL = 2'd1;
  localparam logic [1:0] STEP_DIAG    = 2'd3;

  stage_t     stage;
  logic [2:0] column;
  logic [2:0] row;
  logic [1:0] step;
  logic [1:0] list_index;
  logic       backward;

  logic [2:0] size;
  logic [2:0] last_row;
  logic [1:0] rhs_count;
  logic [1:0] sum_count;

  assign size      = job ? 3'd4 : 3'd5;
  assign last_row  = size - 3'd1;
  assign rhs_count = (job && SECOND) ? 2'd3 : 2'd2;
  assign sum_count = SECOND ? 2'd2 : 2'd3;

  // ------------------------------------------------------ next task --
  logic       next_valid;
  logic       next_ready;
  logic       next_pivot;
  logic [4:0] next_terms;
  logic       next_final;
  logic       next_init_zero;
  logic [5:0] next_init;
  logic [5:0] next_a;
  logic [2:0] next_a_step;
  logic       next_a_column;
  logic       next_a_tap;
  logic [5:0] next_b;
  logic [5:0] next_final_addr;
  logic       next_add;
  logic       next_solution;
  logic [5:0] next_dest;
  logic [3:0] next_event;

  stage_t     after_stage;
  logic [2:0] after_column;
  logic [2:0] after_row;
  logic [1:0] after_step;
  logic [1:0] after_list;
  logic       after_backward;

  logic [2:0] rhs;
  logic [2:0] sum_tap;

  assign rhs     = rhs_at(job, list_index);
  assign sum_tap = sum_at(list_index);

  always_comb begin
    next_valid      = 1'b1;
    next_ready      = 1'b1;
    next_pivot      = 1'b0;
    next_terms      = 5'd0;
    next_final      = 1'b0;
    next_init_zero  = 1'b0;
    next_init       = 6'd0;
    next_a          = 6'd0;
    next_a_step     = 3'd1;
    next_a_column   = 1'b0;
    next_a_tap      = 1'b0;
    next_b          = 6'd0;
    next_final_addr = 6'd0;
    next_add        = 1'b0;
    next_solution   = 1'b0;
    next_dest       = 6'd0;
    next_event      = EVENT_NONE;

    after_stage     = stage;
    after_column    = column;
    after_row       = row;
    after_step      = step;
    after_list      = list_index;
    after_backward  = backward;

    case (stage)
      STAGE_FACTOR: begin
        if (!SECOND) begin
          // Pivot chain: last term of d_j, its root, first entry below it
          case (step)
            STEP_DFIN: begin
              next_terms = 5'd1;
              next_init  = entry(column, column);
              next_a     = entry(column, column - 3'd1);
              next_b     = entry(column, column - 3'd1);
              next_dest  = entry(column, column);
              next_ready = column < 3'd2 || dpart_count >= column - 3'd1;
              after_step = STEP_PIVOT;
            end
            STEP_PIVOT: begin
              next_pivot = 1'b1;
              next_init  = entry(column, column);
              next_dest  = entry(column, column);
              next_event = EVENT_INV;
              if (column == last_row) begin
                after_stage    = STAGE_SOLVE;
                after_list     = 2'd0;
                after_row      = 3'd0;
                after_backward = 1'b0;
              end else begin
                after_step = STEP_LFIN;
              end
            end
            default: begin
              next_final      = 1'b1;
              next_init       = entry(column + 3'd1, column);
              next_final_addr = entry(column, column);
              next_dest       = entry(column + 3'd1, column);
              next_event      = EVENT_LFIN;
              next_ready      = lnext_count >= column;
              after_column    = column + 3'd1;
              after_step      = STEP_DFIN;
            end
          endcase
        end else begin
          // Column work below the pivot chain, one period behind it
          next_ready = lfin_count >= column;
          case (step)
            STEP_FINISH: begin
              next_final      = 1'b1;
              next_init       = entry(row, column - 3'd1);
              next_final_addr = entry(column - 3'd1, column - 3'd1);
              next_dest       = entry(row, column - 3'd1);
              after_step      = STEP_PARTIAL;
            end
            STEP_PARTIAL: begin
              next_terms = 5'(column);
              next_init  = entry(row, column);
              next_a     = entry(row, 3'd0);
              next_b     = entry(column, 3'd0);
              next_dest  = entry(row, column);
              next_event = (row == column + 3'd1) ? EVENT_LNEXT : EVENT_NONE;
              after_step = (row == column + 3'd1) ? STEP_DIAG : STEP_FINISH;
            end
            default: begin
              next_terms = 5'(column);
              next_init  = entry(row, row);
              next_a     = entry(row, 3'd0);
              next_b     = entry(row, 3'd0);
              next_dest  = entry(row, row);
              next_event = EVENT_DPART;
              after_step = STEP_FINISH;
            end
          endcase
          if (after_step == STEP_FINISH) begin
            if (row != last_row) begin
              after_row = row + 3'd1;
            end else if (column != last_row - 3'd1) begin
              after_column = column + 3'd1;
              after_row    = column + 3'd2;
            end else begin
              after_stage    = STAGE_SOLVE;
              after_list     = 2'd0;
              after_row      = 3'd0;
              after_backward = 1'b0;
            end
          end
        end
      end

      STAGE_SOLVE: begin
        next_final      = 1'b1;
        next_init       = vector(rhs, row, !job);
        next_final_addr = entry(row, row);
        next_dest       = vector(rhs, row, !job);
        if (!backward) begin
          // y[i] = (v[i] - sum L[i][k] y[k]) / d[i]
          next_terms = 5'(row);
          next_a     = entry(row, 3'd0);
          next_b     = vector(rhs, 3'd0, !job);
          next_ready = conv_done && inv_count > row;
          if (row == last_row) begin
            after_backward = 1'b1;
          end else begin
            after_row = row + 3'd1;
          end
        end else begin
          // x[i] = (y[i] - sum L[k][i] x[k]) / d[i], k above i
          next_terms    = 5'(last_row - row);
          next_a        = entry(row + 3'd1, row);
          next_a_step   = row + 3'd2;
          next_a_column = 1'b1;
          next_b        = vector(rhs, row + 3'd1, !job);
          next_solution = 1'b1;
          if (row == 3'd0) begin
            next_event     = EVENT_RHS | 4'(rhs);
            after_backward = 1'b0;
            after_list     = list_index + 2'd1;
            if (list_index == rhs_count - 2'd1) begin
              after_list  = 2'd0;
              after_stage = job ? STAGE_SUM : STAGE_END;
            end
          end else begin
            after_row = row - 3'd1;
          end
        end
      end

      STAGE_SUM: begin
        // s[l] = sum over m, br of h[m][br] f[m+l][br], as 4(5-l) terms
        next_terms     = 5'd20 - {sum_tap, 2'b00};
        next_init_zero = 1'b1;
        next_a_tap     = 1'b1;
        next_b         = vector(sum_tap, 3'd0, 1'b0);
        next_add       = 1'b1;
        next_dest      = SUM_BASE + 6'(sum_tap);
        next_ready     = &(rhs_done | ((5'd1 << sum_tap) - 5'd1));
        after_list     = list_index + 2'd1;
        if (list_index == sum_count - 2'd1) begin
          after_stage = STAGE_END;
        end
      end

      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------- current task --
  logic       active;
  logic       priming;
  logic       held;
  logic [4:0] slot;
  logic       cur_pivot;
  logic [4:0] cur_terms;
  logic       cur_final;
  logic       cur_init_zero;
  logic [5:0] cur_init;
  logic [5:0] cur_a;
  logic [2:0] cur_a_step;
  logic       cur_a_column;
  logic       cur_a_tap;
  logic [5:0] cur_b;
  logic [5:0] cur_final_addr;
  logic       cur_add;
  logic       cur_solution;
  logic [5:0] cur_dest;
  logic [3:0] cur_event;

  logic [4:0] last_slot;
  logic       take_next;

  always_comb begin
    if (cur_pivot) begin
      last_slot = 5'd7;
    end else if (!cur_final) begin
      last_slot = cur_terms;
    end else if (cur_terms == 5'd0) begin
      last_slot = 5'd0;
    end else begin
      last_slot = cur_terms + 5'd1;
    end
  end

  // A chain with terms starts from a value held for it; when no earlier slot
  // left port A free to fetch it, the chain spends one slot priming.
  logic next_holds;
  logic cur_holds;
  logic port_busy;
  logic prefetch;

  assign next_holds = next_valid && !next_pivot && next_terms != 5'd0 && !next_init_zero;
  assign cur_holds  = !cur_pivot && cur_terms != 5'd0 && !cur_init_zero;
  assign take_next  = (!active || (slot == last_slot && !priming)) && next_valid && next_ready;
  assign prefetch   = own && !held && next_holds && next_ready && !port_busy &&
                      (!active || (!priming && (!cur_holds || slot != 5'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (restart) begin
      held <= 1'b0;
    end else if (prefetch) begin
      held <= 1'b1;
    end else if (advance && take_next) begin
      held <= 1'b0;
    end
  end

  // State moves on the cycles between this stream's issue cycles
  logic state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (restart || advance),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= STAGE_END;
      column     <= 3'd0;
      row        <= 3'd0;
      step       <= 2'd0;
      list_index <= 2'd0;
      backward   <= 1'b0;
      active     <= 1'b0;
      priming    <= 1'b0;
      slot       <= 5'd0;
    end else if (restart) begin
      stage      <= STAGE_FACTOR;
      column     <= SECOND ? 3'd1 : 3'd0;
      row        <= 3'd2;
      step       <= SECOND ? STEP_FINISH : STEP_PIVOT;
      list_index <= 2'd0;
      backward   <= 1'b0;
      active     <= 1'b0;
      priming    <= 1'b0;
      slot       <= 5'd0;
    end else if (take_next) begin
      stage      <= after_stage;
      column     <= after_column;
      row        <= after_row;
      step       <= after_step;
      list_index <= after_list;
      backward   <= after_backward;
      active     <= 1'b1;
      priming    <= next_holds && !held;
      slot       <= 5'd0;
    end else if (priming) begin
      priming <= 1'b0;
    end else if (active && slot == last_slot) begin
      active <= 1'b0;
    end else if (active) begin
      slot <= slot + 5'd1;
    end
  end

  // Task registers need no reset: they are read only while active
  always_ff @(posedge state_clk) begin
    if (take_next) begin
      cur_pivot      <= next_pivot;
      cur_terms      <= next_terms;
      cur_final      <= next_final;
      cur_init_zero  <= next_init_zero;
      cur_init       <= next_init;
      cur_a          <= next_a;
      cur_a_step     <= next_a_step;
      cur_a_column   <= next_a_column;
      cur_a_tap      <= next_a_tap;
      cur_b          <= next_b;
      cur_final_addr <= next_final_addr;
      cur_add        <= next_add;
      cur_solution   <= next_solution;
      cur_dest       <= next_dest;
      cur_event      <= next_event;
    end else if (active && !priming && slot < cur_terms) begin
      cur_a      <= cur_a + 6'(cur_a_step);
      cur_a_step <= cur_a_step + 3'(cur_a_column);
      cur_b      <= cur_b + 6'd1;
    end
  end

  assign finished = stage == STAGE_END && !active;

  // ------------------------------------------------------------ issue --
  logic [5:0] issue_a_addr;
  logic       prime_load;
  logic term_slot;
  logic final_slot;
  logic sub_slot;

  assign term_slot  = !cur_pivot && slot < cur_terms;
  assign final_slot = !cur_pivot && cur_final &&
                      (cur_terms == 5'd0 ? slot == 5'd0 : slot == cur_terms + 5'd1);
  assign sub_slot   = !cur_pivot && slot != 5'd0 && slot <= cur_terms;

  always_comb begin
    mul_issue    = 1'b0;
    mul_a_sel    = MUL_A_FILE;
    issue_a_addr   = cur_a;
    mul_b_sel    = MUL_B_FILE;
    mul_b_addr   = cur_b;
    mul_write    = 1'b0;
    mul_pivot    = 1'b0;
    mul_solution = 1'b0;
    mul_dest     = cur_dest;
    mul_event    = EVENT_NONE;
    prime_load    = 1'b0;
    add_issue    = 1'b0;
    add_a_sel    = (slot == 5'd1) ? (cur_init_zero ? ADD_A_ZERO : ADD_A_HELD) : ADD_A_SUM;
    add_subtract = !cur_add;
    add_write    = 1'b0;
    add_dest     = cur_dest;
    add_event    = EVENT_NONE;
    seed_load    = 1'b0;
    root_load    = 1'b0;

    if (own && active && priming) begin
      prime_load  = 1'b1;
      issue_a_addr = cur_init;
    end else if (own && active) begin
      if (cur_pivot) begin
        // Two Newton steps: t = y*y; t = t*(g/2); t = 1.5 - t; y = y*t
        case (slot[2:0])
          3'd0: begin
            mul_issue  = 1'b1;
            mul_a_sel  = MUL_A_SEED;
            issue_a_addr = cur_init;
            mul_b_sel  = MUL_B_SEED;
            seed_load  = 1'b1;
          end
          3'd1, 3'd5: begin
            mul_issue = 1'b1;
            mul_a_sel = MUL_A_PROD;
            mul_b_sel = MUL_B_HALF;
          end
          3'd2, 3'd6: begin
            add_issue    = 1'b1;
            add_a_sel    = ADD_A_THREE;
            add_subtract = 1'b1;
          end
          3'd3: begin
            mul_issue = 1'b1;
            mul_a_sel = MUL_A_SUM;
            mul_b_sel = MUL_B_ROOT;
          end
          3'd4: begin
            mul_issue = 1'b1;
            mul_a_sel = MUL_A_PROD;
            mul_b_sel = MUL_B_PROD;
            root_load = 1'b1;
          end
          default: begin
            mul_issue = 1'b1;
            mul_a_sel = MUL_A_SUM;
            mul_b_sel = MUL_B_ROOT;
            mul_write = 1'b1;
            mul_pivot = 1'b1;
            mul_event = cur_event;
          end
        endcase
      end else begin
        if (term_slot) begin
          mul_issue = 1'b1;
          mul_a_sel = cur_a_tap ? MUL_A_TAP : MUL_A_FILE;
        end else if (final_slot) begin
          mul_issue  = 1'b1;
          mul_a_sel  = (cur_terms == 5'd0) ? MUL_A_FILE : MUL_A_SUM;
          issue_a_addr = cur_init;
          mul_b_addr = cur_final_addr;
          mul_write    = 1'b1;
          mul_solution = cur_solution;
          mul_event    = cur_event;
        end
        if (sub_slot) begin
          add_issue = 1'b1;
          if (slot == cur_terms && !cur_final) begin
            add_write = 1'b1;
            add_event = cur_event;
          end
        end
      end
    end
  end

  // Port A (and its address) serves file operands, the pivot read of the
  // seed and the tap index
  assign port_busy  = active && (priming || (mul_issue && mul_a_sel != MUL_A_SUM &&
                                             mul_a_sel != MUL_A_PROD));
  assign mul_a_addr = prefetch ? next_init : issue_a_addr;
  assign hold_load  = prime_load || prefetch;

  // A tap issue keeps port A busy, so nothing is prefetched beside it and
  // its address is cur_a. Taken from the register, the index stays off the
  // prefetch logic.
  assign tap_addr = cur_a[4:0];

endmodule
