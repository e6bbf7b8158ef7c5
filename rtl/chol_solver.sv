// ============================================================================
// chol_solver.sv : Cholesky solver for channel and whitening jobs
// ============================================================================

module chol_solver #(
  parameter int EXP_BITS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         job,
  input  logic [3:0]   chan_load_shift,
  input  logic [3:0]   cov_load_shift,
  output logic         done,

  output logic [5:0]   acc_rd_idx,
  input  logic [39:0]  acc_rd_data,

  output logic [319:0] h_int,
  output logic [319:0] f_int,
  output logic [63:0]  s_int,
  output logic [4:0]   f_shift
);

  import waialeale_pkg::rsqrt_seed;

  localparam int ENTRIES = 35;
  localparam int WIDE    = 43;

  typedef logic signed [17:0]         mant_t;
  typedef logic signed [EXP_BITS-1:0] exp_t;

  localparam mant_t THREE_HALVES_MANT = 18'sh18000;
  localparam exp_t  THREE_HALVES_EXP  = -exp_t'(16);

  // ---------------------------------------------------------- conversions --
  // Integer to SF: normalize on the leading sign count
  function automatic logic [17+EXP_BITS:0] from_wide(input logic signed [WIDE-1:0] value);
    logic [WIDE-1:0] magnitude;
    logic [5:0]      lead;
    logic [WIDE-1:0] aligned;
    magnitude = value ^ {WIDE{value[WIDE-1]}};
    lead = 6'(WIDE - 1);
    for (int bit_index = 0; bit_index < WIDE - 1; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead = 6'(WIDE - 2 - bit_index);
      end
    end
    aligned = value << lead;
    if (value == '0) begin
      return '0;
    end
    return {aligned[WIDE-1:WIDE-18], exp_t'(WIDE - 18) - exp_t'(lead)};
  endfunction

  function automatic logic [17+EXP_BITS:0] from_short(input logic signed [15:0] value);
    logic signed [17:0] extended;
    logic [17:0]        magnitude;
    logic [4:0]         lead;
    logic [17:0]        aligned;
    extended  = 18'(value);
    magnitude = extended ^ {18{extended[17]}};
    lead = 5'd17;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead = 5'(16 - bit_index);
      end
    end
    aligned = extended << lead;
    if (value == 16'sd0) begin
      return '0;
    end
    return {aligned, -exp_t'(lead)};
  endfunction

  // SF to integer: floor(m * 2^(e + scale)), saturated to 16 bits
  function automatic logic [15:0] to_short(input mant_t mant, input exp_t exponent,
                                           input logic signed [7:0] scale);
    logic signed [EXP_BITS+1:0] power;
    logic        [EXP_BITS+1:0] distance;
    logic        [4:0]          shift;
    logic signed [17:0]         shifted;
    power = (EXP_BITS+2)'(exponent) + (EXP_BITS+2)'(scale);
    if (mant == 18'sd0) begin
      return 16'd0;
    end
    if (!power[EXP_BITS+1]) begin
      return mant[17] ? 16'h8000 : 16'h7FFF;
    end
    distance = -power;
    shift    = (distance > (EXP_BITS+2)'(31)) ? 5'd31 : distance[4:0];
    shifted  = mant >>> shift;
    if (shifted > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // --------------------------------------------------------- job tables --
  // Accumulator index of the upper-triangle sums, row by row
  function automatic logic [5:0] row_offset(input logic job_one, input logic [2:0] row);
    case (row)
      3'd0:    return 6'd0;
      3'd1:    return job_one ? 6'd4 : 6'd5;
      3'd2:    return job_one ? 6'd7 : 6'd9;
      3'd3:    return job_one ? 6'd9 : 6'd12;
      default: return 6'd14;
    endcase
  endfunction

  // Packed lower-triangle entry t as (row, column)
  function automatic logic [5:0] triangle_place(input logic [3:0] entry_index);
    case (entry_index)
      4'd0:    return {3'd0, 3'd0};
      4'd1:    return {3'd1, 3'd0};
      4'd2:    return {3'd1, 3'd1};
      4'd3:    return {3'd2, 3'd0};
      4'd4:    return {3'd2, 3'd1};
      4'd5:    return {3'd2, 3'd2};
      4'd6:    return {3'd3, 3'd0};
      4'd7:    return {3'd3, 3'd1};
      4'd8:    return {3'd3, 3'd2};
      4'd9:    return {3'd3, 3'd3};
      4'd10:   return {3'd4, 3'd0};
      4'd11:   return {3'd4, 3'd1};
      4'd12:   return {3'd4, 3'd2};
      4'd13:   return {3'd4, 3'd3};
      default: return {3'd4, 3'd4};
    endcase
  endfunction

  // ------------------------------------------------------------ control --
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_TRACE,
    STATE_LOAD,
    STATE_RUN,
    STATE_SCALE,
    STATE_EXPONENT,
    STATE_HEADROOM,
    STATE_OUT,
    STATE_FLUSH
  } state_t;

  state_t             state;
  logic               job_one;
  logic [3:0]         load_shift;
  logic [2:0]         size;
  logic [5:0]         matrix_count;
  logic [5:0]         convert_total;
  logic [2:0]         trace_count;
  logic               trace_valid;
  logic signed [42:0] trace_sum;
  logic signed [42:0] load_value;
  logic [4:0]         out_count;
  logic               streams_on;
  logic               parity;
  logic               run_end;

  assign size          = job_one ? 3'd4 : 3'd5;
  assign matrix_count  = job_one ? 6'd10 : 6'd15;
  assign convert_total = matrix_count + 6'd20;

  // --------------------------------------------------------- SF units --
  logic        mul_issue;
  logic [2:0]  mul_a_sel;
  logic [5:0]  mul_a_addr;
  logic [2:0]  mul_b_sel;
  logic [5:0]  mul_b_addr;
  logic        mul_write;
  logic        mul_pivot;
  logic        mul_solution;
  logic [5:0]  mul_dest;
  logic [3:0]  mul_event;
  logic        hold_load;
  logic        add_issue;
  logic [1:0]  add_a_sel;
  logic        add_subtract;
  logic        add_write;
  logic [5:0]  add_dest;
  logic [3:0]  add_event;
  logic        seed_load;
  logic        root_load;

  mant_t       mul_a_mant;
  exp_t        mul_a_exp;
  mant_t       mul_b_mant;
  exp_t        mul_b_exp;
  mant_t       mul_result_mant;
  exp_t        mul_result_exp;
  mant_t       add_a_mant;
  exp_t        add_a_exp;
  mant_t       add_result_mant;
  exp_t        add_result_exp;

  exp_t        pivot_exp_held;
  exp_t        pivot_offset;
  logic        pivot_nonpositive;

  sf_mul #(.EXP_BITS(EXP_BITS)) u_mul (
    .clk         (clk),
    .scan_en     (scan_en),
    .issue       (mul_issue),
    .a_mant      (mul_a_mant),
    .a_exp       (mul_a_exp),
    .b_mant      (mul_b_mant),
    .b_exp       (mul_b_exp),
    .exp_offset  (mul_pivot ? pivot_offset : '0),
    .force_zero  (mul_pivot && pivot_nonpositive),
    .result_mant (mul_result_mant),
    .result_exp  (mul_result_exp)
  );

  sf_add #(.EXP_BITS(EXP_BITS)) u_add (
    .clk         (clk),
    .scan_en     (scan_en),
    .issue       (add_issue),
    .subtract    (add_subtract),
    .a_mant      (add_a_mant),
    .a_exp       (add_a_exp),
    .b_mant      (mul_result_mant),
    .b_exp       (mul_result_exp),
    .result_mant (add_result_mant),
    .result_exp  (add_result_exp)
  );

  // Destination tags travel beside the two unit stages
  logic       mul_tag_write    [2];
  logic       mul_tag_solution [2];
  logic [5:0] mul_tag_dest     [2];
  logic [3:0] mul_tag_event    [2];
  logic       add_tag_write    [2];
  logic [5:0] add_tag_dest     [2];
  logic [3:0] add_tag_event    [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage_index = 0; stage_index < 2; stage_index++) begin
        mul_tag_write[stage_index]    <= 1'b0;
        mul_tag_solution[stage_index] <= 1'b0;
        mul_tag_dest[stage_index]     <= 6'd0;
        mul_tag_event[stage_index]    <= 4'd0;
        add_tag_write[stage_index]    <= 1'b0;
        add_tag_dest[stage_index]     <= 6'd0;
        add_tag_event[stage_index]    <= 4'd0;
      end
    end else begin
      mul_tag_write[0]    <= mul_write;
      mul_tag_solution[0] <= mul_solution;
      mul_tag_dest[0]     <= mul_dest;
      mul_tag_event[0]    <= mul_write ? mul_event : 4'd0;
      mul_tag_write[1]    <= mul_tag_write[0];
      mul_tag_solution[1] <= mul_tag_solution[0];
      mul_tag_dest[1]     <= mul_tag_dest[0];
      mul_tag_event[1]    <= mul_tag_event[0];
      add_tag_write[0] <= add_write;
      add_tag_dest[0]  <= add_dest;
      add_tag_event[0] <= add_write ? add_event : 4'd0;
      add_tag_write[1] <= add_tag_write[0];
      add_tag_dest[1]  <= add_tag_dest[0];
      add_tag_event[1] <= add_tag_event[0];
    end
  end

  // At most one unit result is written in a cycle: a stream writes only the
  // last operation of a task, and both units serve the same stream.
  logic       unit_write;
  logic [5:0] unit_dest;
  mant_t      unit_mant;
  exp_t       unit_exp;
  logic       units_busy;

  assign unit_write = mul_tag_write[1] || add_tag_write[1];
  assign unit_dest  = mul_tag_write[1] ? mul_tag_dest[1] : add_tag_dest[1];
  assign unit_mant  = mul_tag_write[1] ? mul_result_mant : add_result_mant;
  assign unit_exp   = mul_tag_write[1] ? mul_result_exp : add_result_exp;

  // A result in tag stage 0 is written in the next cycle
  logic       early_write;
  logic [3:0] early_event;

  assign early_write = mul_tag_write[0] || add_tag_write[0];
  assign early_event = mul_tag_event[0] | add_tag_event[0];

  // The issue register holds the next operation
  assign units_busy = mul_write || add_write || mul_tag_write[0] || mul_tag_write[1] ||
                      add_tag_write[0] || add_tag_write[1];

  // ------------------------------------------------------- conversion --
  // The accumulator port returns a sum one cycle after its index, and the
  // sum is registered again on arrival before the load is added. The
  // conversion control runs one cycle ahead of that data: a value that
  // leaves the control's wide stage is written to the file in the next
  // cycle, so the control stalls on a unit write of the next cycle, which
  // tag stage 0 shows. While it stalls, the last index is presented again,
  // so the port keeps returning the same sum.
  logic                    read_valid;
  logic [5:0]              read_index;
  logic [5:0]              read_dest;
  logic                    read_diagonal;
  logic                    read_tap;
  logic [5:0]              convert_index;
  logic                    convert_more;
  logic                    wide_valid;
  logic                    convert_release;
  logic                    convert_free;
  logic                    convert_issue;
  logic                    convert_write;
  logic                    convert_done;
  logic [17+EXP_BITS:0]    converted;

  assign convert_release = wide_valid && !early_write;
  assign convert_free    = !wide_valid || convert_release;
  assign convert_issue   = state == STATE_RUN && convert_free && convert_more;
  // convert_done is registered (below) from the next state of its four
  // terms, so that its fanout into the tap multiplexer starts at a flop.

  // Source of a conversion: {diagonal, accumulator or tap index}
  function automatic logic [6:0] source_of(input logic job_select, input logic [5:0] index);
    logic [5:0] place;
    logic [5:0] matrix_size;
    logic [5:0] vector_index;
    logic [2:0] vector_rhs;
    logic [2:0] vector_row;
    place        = triangle_place(index[3:0]);
    matrix_size  = job_select ? 6'd10 : 6'd15;
    vector_index = index - matrix_size;
    if (vector_index >= 6'd15) begin
      vector_rhs = 3'd3;
    end else if (vector_index >= 6'd10) begin
      vector_rhs = 3'd2;
    end else if (vector_index >= 6'd5) begin
      vector_rhs = 3'd1;
    end else begin
      vector_rhs = 3'd0;
    end
    vector_row = 3'(vector_index - 6'd5 * 6'(vector_rhs));
    if (index < matrix_size) begin
      return {place[5:3] == place[2:0],
              row_offset(job_select, place[2:0]) + 6'(place[5:3] - place[2:0])};
    end
    if (!job_select) begin
      return {1'b0, 6'd15 + {1'b0, vector_row, 2'b00} + 6'(vector_rhs)};
    end
    return {1'b0, vector_index};
  endfunction

  logic [6:0] source_now;
  logic [6:0] source_step;
  logic [5:0] source_index;
  logic       source_diagonal;
  logic [5:0] vector_index;

  // The sources of this and the next conversion are looked up a cycle ahead,
  // so that the table's depth and the job flop's fanout stay off the path
  // into the accumulator index and the operand selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_now  <= 7'd0;
      source_step <= 7'd0;
    end else if (state != STATE_RUN) begin
      source_now  <= source_of(job_one, 6'd0);
      source_step <= source_of(job_one, 6'd1);
    end else if (convert_issue) begin
      source_now  <= source_step;
      source_step <= source_of(job_one, convert_index + 6'd2);
    end
  end
  assign source_index    = source_now[5:0];
  assign source_diagonal = source_now[6];
  assign vector_index    = convert_index - matrix_count;

  // The port index is registered. Its next value is the index that the
  // conversion would present in the next cycle, found from the next state of
  // the conversion; the unit write that blocks the next cycle's release is
  // already in the issue register.
  logic       trace_next;
  logic       run_next;
  logic [5:0] index_next_convert;
  logic       wide_valid_next;
  logic       convert_free_next;
  logic       convert_issue_next;
  logic [5:0] source_next;
  logic [5:0] read_index_next;
  logic [5:0] acc_rd_idx_next;

  assign trace_next = (state == STATE_IDLE && start) ||
                      (state == STATE_TRACE && trace_count != size - 3'd1);
  assign run_next   = state == STATE_LOAD || state == STATE_RUN;

  always_comb begin
    if (state != STATE_RUN) begin
      index_next_convert = 6'd0;
      wide_valid_next    = 1'b0;
      source_next        = 6'd0;
    end else if (convert_free) begin
      index_next_convert = convert_index + 6'(convert_issue);
      wide_valid_next    = read_valid;
      source_next        = convert_issue ? source_step[5:0] : source_now[5:0];
    end else begin
      index_next_convert = convert_index;
      wide_valid_next    = wide_valid;
      source_next        = source_now[5:0];
    end
  end

  assign convert_free_next  = !wide_valid_next || !(mul_write || add_write);
  assign convert_issue_next = run_next && convert_free_next && index_next_convert != convert_total;
  assign read_index_next    = convert_issue ? source_index : read_index;

  always_comb begin
    if (trace_next) begin
      acc_rd_idx_next = (state == STATE_IDLE) ? 6'd0 : row_offset(job_one, trace_count + 3'd1);
    end else if (convert_issue_next) begin
      acc_rd_idx_next = source_next;
    end else begin
      acc_rd_idx_next = read_index_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rd_idx <= 6'd0;
    end else begin
      acc_rd_idx <= acc_rd_idx_next;
    end
  end

  // convert_more is registered, so the job's table sizes stay off the issue
  // decision that fans out into the operand path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      convert_index <= 6'd0;
      convert_more  <= 1'b1;
    end else if (state != STATE_RUN) begin
      read_valid    <= 1'b0;
      convert_index <= 6'd0;
      convert_more  <= 1'b1;
    end else if (convert_free) begin
      read_valid <= convert_issue;
      if (convert_issue) begin
        convert_index <= convert_index + 6'd1;
        convert_more  <= convert_index + 6'd1 != convert_total;
      end
    end
  end

  // Next state of the conversion's four done terms, as the registers
  // above and below take them
  logic convert_more_next;
  logic read_valid_next;
  logic convert_done_next;

  always_comb begin
    if (state != STATE_RUN) begin
      convert_more_next = 1'b1;
      read_valid_next   = 1'b0;
    end else if (convert_free) begin
      convert_more_next = convert_issue ? convert_index + 6'd1 != convert_total : convert_more;
      read_valid_next   = convert_issue;
    end else begin
      convert_more_next = convert_more;
      read_valid_next   = read_valid;
    end
  end

  assign convert_done_next = !convert_more_next && !read_valid_next && !wide_valid_next && !convert_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_done <= 1'b0;
    end else begin
      convert_done <= convert_done_next;
    end
  end

  // The registered flag equals the four terms in every cycle out of reset
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (convert_done == (!convert_more && !read_valid && !wide_valid && !convert_write));
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (convert_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index    <= 6'd0;
      read_dest     <= 6'd0;
      read_diagonal <= 1'b0;
      read_tap      <= 1'b0;
    end else begin
      read_index    <= source_index;
      read_dest     <= (convert_index < matrix_count) ? convert_index : 6'd15 + vector_index;
      read_diagonal <= source_diagonal;
      read_tap      <= job_one && convert_index >= matrix_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wide_valid <= 1'b0;
    end else if (state != STATE_RUN) begin
      wide_valid <= 1'b0;
    end else if (convert_free) begin
      wide_valid <= read_valid;
    end
  end

  // Data stage: the sum arrives one cycle after the control's wide stage
  // took its index
  logic                    arrived_clk;
  logic signed [39:0]      arrived_sum;
  logic                    data_enable;
  logic                    data_clk;
  logic                    data_load;
  logic [5:0]              data_dest;
  logic                    data_diagonal;
  logic                    data_tap;
  logic [4:0]              data_tap_index;

  assign data_enable = state == STATE_RUN && convert_free && read_valid;

  clock_gate u_arrived_gate (
    .clk         (clk),
    .enable      (state != STATE_IDLE),
    .test_enable (scan_en),
    .gated_clk   (arrived_clk)
  );

  always_ff @(posedge arrived_clk) begin
    arrived_sum <= acc_rd_data;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_dest      <= read_dest;
    data_diagonal  <= read_diagonal;
    data_tap       <= read_tap;
    data_tap_index <= read_index[4:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_load     <= 1'b0;
      convert_write <= 1'b0;
    end else begin
      data_load     <= data_enable;
      convert_write <= convert_release;
    end
  end

  // One tap multiplexer serves the conversions and, once they are done, the
  // multiplier operand of the ISI sums. Its output is registered (below).
  logic signed [15:0] tap_value;

  logic                   wide_clk;
  logic [5:0]             wide_dest;
  logic signed [WIDE-1:0] wide_value;

  clock_gate u_wide_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (wide_clk)
  );

  always_ff @(posedge wide_clk) begin
    wide_dest <= data_dest;
    if (data_tap) begin
      wide_value <= WIDE'(tap_value);
    end else begin
      wide_value <= WIDE'(arrived_sum) + (data_diagonal ? load_value : '0) + WIDE'(data_diagonal);
    end
  end

  assign converted = from_wide(wide_value);

  // ------------------------------------------------------ register file --
  mant_t      file_mant [ENTRIES];
  exp_t       file_exp  [ENTRIES];
  logic       file_write;
  logic [5:0] file_dest;
  mant_t      file_write_mant;
  exp_t       file_write_exp;

  assign file_write      = unit_write || convert_write;
  assign file_dest       = unit_write ? unit_dest : wide_dest;
  assign file_write_mant = unit_write ? unit_mant : mant_t'(converted[17+EXP_BITS:EXP_BITS]);
  assign file_write_exp  = unit_write ? unit_exp : exp_t'(converted[EXP_BITS-1:0]);

  for (genvar entry_index = 0; entry_index < ENTRIES; entry_index++) begin : g_file
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (file_write && file_dest == 6'(entry_index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    mant_t stored_mant;
    exp_t  stored_exp;

    always_ff @(posedge entry_clk) begin
      stored_mant <= file_write_mant;
      stored_exp  <= file_write_exp;
    end

    assign file_mant[entry_index] = stored_mant;
    assign file_exp[entry_index]  = stored_exp;
  end

  // Reads see a unit result in the cycle it is written
  function automatic logic [17+EXP_BITS:0] file_entry(input logic [5:0] address);
    if (address >= 6'(ENTRIES)) begin
      return '0;
    end
    return {file_mant[address], file_exp[address]};
  endfunction

  // Two read ports: A (also chain start values and the outputs) and B
  logic [17+EXP_BITS:0] entry_a;
  logic [17+EXP_BITS:0] entry_b;
  logic                 meets_a;
  logic                 meets_b;
  logic [17+EXP_BITS:0] read_a;
  logic [5:0]           read_a_addr;

  assign entry_a = file_entry(read_a_addr);
  assign entry_b = file_entry(mul_b_addr);
  assign meets_a = unit_write && unit_dest == read_a_addr;
  assign meets_b = unit_write && unit_dest == mul_b_addr;
  assign read_a  = meets_a ? {unit_mant, unit_exp} : entry_a;

  // ------------------------------------------------------------ streams --
  logic       restart;
  logic [2:0] lfin_count;
  logic [2:0] inv_count;
  logic [2:0] lnext_count;
  logic [2:0] dpart_count;
  logic [4:0] rhs_done;
  logic       finished [2];

  logic       s_mul_issue    [2];
  logic [2:0] s_mul_a_sel    [2];
  logic [5:0] s_mul_a_addr   [2];
  logic [2:0] s_mul_b_sel    [2];
  logic [5:0] s_mul_b_addr   [2];
  logic       s_mul_write    [2];
  logic       s_mul_pivot    [2];
  logic       s_mul_solution [2];
  logic [5:0] s_mul_dest     [2];
  logic [3:0] s_mul_event    [2];
  logic       s_hold_load    [2];
  logic       s_add_issue    [2];
  logic [1:0] s_add_a_sel    [2];
  logic       s_add_subtract [2];
  logic       s_add_write    [2];
  logic [5:0] s_add_dest     [2];
  logic [3:0] s_add_event    [2];
  logic       s_seed_load    [2];
  logic       s_root_load    [2];
  logic [4:0] s_tap_addr     [2];

  assign restart = state == STATE_LOAD;

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    chol_stream #(.SECOND(stream == 1)) u_stream (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .restart      (restart),
      .job          (job_one),
      .own          (streams_on && (parity == (stream == 1))),
      .advance      (streams_on && (parity != (stream == 1))),
      .lfin_count   (lfin_count),
      .inv_count    (inv_count),
      .lnext_count  (lnext_count),
      .dpart_count  (dpart_count),
      .conv_done    (convert_done),
      .rhs_done     (rhs_done),
      .mul_issue    (s_mul_issue[stream]),
      .mul_a_sel    (s_mul_a_sel[stream]),
      .mul_a_addr   (s_mul_a_addr[stream]),
      .mul_b_sel    (s_mul_b_sel[stream]),
      .mul_b_addr   (s_mul_b_addr[stream]),
      .mul_write    (s_mul_write[stream]),
      .mul_pivot    (s_mul_pivot[stream]),
      .mul_solution (s_mul_solution[stream]),
      .mul_dest     (s_mul_dest[stream]),
      .mul_event    (s_mul_event[stream]),
      .hold_load    (s_hold_load[stream]),
      .add_issue    (s_add_issue[stream]),
      .add_a_sel    (s_add_a_sel[stream]),
      .add_subtract (s_add_subtract[stream]),
      .add_write    (s_add_write[stream]),
      .add_dest     (s_add_dest[stream]),
      .add_event    (s_add_event[stream]),
      .seed_load    (s_seed_load[stream]),
      .root_load    (s_root_load[stream]),
      .tap_addr     (s_tap_addr[stream]),
      .finished     (finished[stream])
    );
  end

  // Stream A decides on even cycles, stream B on odd ones. The decision is
  // registered and issues in the following cycle, so the file reads and the
  // operand multiplexers start from flops. Both units then run one cycle
  // behind the streams, and the progress counters below count a result one
  // stage before its write to make up for it.
  logic current;
  logic issue_stream;

  assign current = parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_issue <= 1'b0;
      mul_write <= 1'b0;
      mul_pivot <= 1'b0;
      hold_load <= 1'b0;
      add_issue <= 1'b0;
      add_write <= 1'b0;
      seed_load <= 1'b0;
      root_load <= 1'b0;
    end else begin
      mul_issue <= s_mul_issue[current];
      mul_write <= s_mul_write[current];
      mul_pivot <= s_mul_pivot[current];
      hold_load <= s_hold_load[current];
      add_issue <= s_add_issue[current];
      add_write <= s_add_write[current];
      seed_load <= s_seed_load[current];
      root_load <= s_root_load[current];
    end
  end

  always_ff @(posedge clk) begin
    issue_stream <= current;
    mul_a_sel    <= s_mul_a_sel[current];
    mul_a_addr   <= s_mul_a_addr[current];
    mul_b_sel    <= s_mul_b_sel[current];
    mul_b_addr   <= s_mul_b_addr[current];
    mul_solution <= s_mul_solution[current];
    mul_dest     <= s_mul_dest[current];
    mul_event    <= s_mul_event[current];
    add_a_sel    <= s_add_a_sel[current];
    add_subtract <= s_add_subtract[current];
    add_dest     <= s_add_dest[current];
    add_event    <= s_add_event[current];
  end

  // Progress of the job, counted one stage ahead of the writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfin_count  <= 3'd0;
      inv_count   <= 3'd0;
      lnext_count <= 3'd0;
      dpart_count <= 3'd0;
      rhs_done    <= 5'd0;
    end else if (restart) begin
      lfin_count  <= 3'd0;
      inv_count   <= 3'd0;
      lnext_count <= 3'd0;
      dpart_count <= 3'd0;
      rhs_done    <= 5'd0;
    end else if (early_write) begin
      if (early_event == 4'd1) begin
        lfin_count <= lfin_count + 3'd1;
      end
      if (early_event == 4'd2) begin
        inv_count <= inv_count + 3'd1;
      end
      if (early_event == 4'd3) begin
        lnext_count <= lnext_count + 3'd1;
      end
      if (early_event == 4'd4) begin
        dpart_count <= dpart_count + 3'd1;
      end
      if (early_event[3]) begin
        rhs_done[early_event[2:0]] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------- reciprocal square root --
  // Seed from the pivot d = (m, e): p = e + 16 has the parity of e, g/2 is
  // (m, p[0] - 17), y0 = (seed, -17) and the result is scaled by -(p >>> 1).
  mant_t seed_mant;
  mant_t half_mant;
  exp_t  half_exp;
  mant_t root_mant;
  exp_t  root_exp;
  exp_t  pivot_exp;

  assign pivot_exp    = exp_t'(read_a[EXP_BITS-1:0]);
  assign pivot_offset = -((pivot_exp_held + exp_t'(16)) >>> 1);

  // Start values of the chains, one register per stream
  logic [17+EXP_BITS:0] held_value [2];

  for (genvar stream = 0; stream < 2; stream++) begin : g_held
    logic                 held_clk;
    logic [17+EXP_BITS:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load && issue_stream == (stream == 1)),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      stored <= read_a;
    end

    assign held_value[stream] = stored;
  end
  assign seed_mant = rsqrt_seed(pivot_exp[0], read_a[EXP_BITS+15:EXP_BITS+13]);

  logic pivot_clk;
  logic root_clk;

  clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (seed_load),
    .test_enable (scan_en),
    .gated_clk   (pivot_clk)
  );

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (seed_load || root_load),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // The parity bit selects the exponent instead of being extended, because
  // Yosys (read_slang) sign-extends a bit-select of a signed typedef
  always_ff @(posedge pivot_clk) begin
    half_mant         <= mant_t'(read_a[17+EXP_BITS:EXP_BITS]);
    half_exp          <= pivot_exp[0] ? -exp_t'(16) : -exp_t'(17);
    pivot_exp_held    <= pivot_exp;
    pivot_nonpositive <= read_a[17+EXP_BITS] || read_a[17+EXP_BITS:EXP_BITS] == '0;
  end

  always_ff @(posedge root_clk) begin
    root_mant <= seed_load ? seed_mant : mul_result_mant;
    root_exp  <= seed_load ? -exp_t'(17) : mul_result_exp;
  end

  // ------------------------------------------------------------ operands --
  // The tap is selected a cycle ahead, so that only its conversion lies
  // between the tap register and the multiplier. A conversion takes its tap
  // in the cycle after read_valid, before convert_done rises, and a sum term
  // is decided only after it has risen, with the stream's tap index. h_int
  // is written only at the end of the channel job, so it holds still while
  // the whitening job reads the taps. The register shares the arrival gate,
  // which is open in every state but idle.
  logic [4:0] data_tap_index_next;
  logic [4:0] tap_index_next;

  assign data_tap_index_next = data_enable ? read_index[4:0] : data_tap_index;
  assign tap_index_next      = convert_done ? s_tap_addr[current] : data_tap_index_next;

  always_ff @(posedge arrived_clk) begin
    tap_value <= h_int[16*tap_index_next +: 16];
  end

  logic [17+EXP_BITS:0] tap;

  assign tap = from_short(tap_value);

  // A unit result reaches the multiplier operands through one multiplexer
  // level, whether it is forwarded or met by a file read
  logic file_a;
  logic file_b;
  logic mul_to_a;
  logic add_to_a;
  logic mul_to_b;
  logic add_to_b;

  assign file_a   = !(mul_a_sel inside {3'd1, 3'd2, 3'd3, 3'd4});
  assign file_b   = !(mul_b_sel inside {3'd1, 3'd2, 3'd3, 3'd4});
  assign mul_to_a = mul_a_sel == 3'd2 || (file_a && meets_a && mul_tag_write[1]);
  assign add_to_a = mul_a_sel == 3'd1 || (file_a && meets_a && !mul_tag_write[1]);
  assign mul_to_b = mul_b_sel == 3'd4 || (file_b && meets_b && mul_tag_write[1]);
  assign add_to_b = file_b && meets_b && !mul_tag_write[1];

  always_comb begin
    if (mul_to_a) begin
      {mul_a_mant, mul_a_exp} = {mul_result_mant, mul_result_exp};
    end else if (add_to_a) begin
      {mul_a_mant, mul_a_exp} = {add_result_mant, add_result_exp};
    end else begin
      case (mul_a_sel)
        3'd3:    {mul_a_mant, mul_a_exp} = {seed_mant, -exp_t'(17)};
        3'd4:    {mul_a_mant, mul_a_exp} = tap;
        default: {mul_a_mant, mul_a_exp} = entry_a;
      endcase
    end

    if (mul_to_b) begin
      {mul_b_mant, mul_b_exp} = {mul_result_mant, mul_result_exp};
    end else if (add_to_b) begin
      {mul_b_mant, mul_b_exp} = {add_result_mant, add_result_exp};
    end else begin
      case (mul_b_sel)
        3'd1:    {mul_b_mant, mul_b_exp} = {seed_mant, -exp_t'(17)};
        3'd2:    {mul_b_mant, mul_b_exp} = {half_mant, half_exp};
        3'd3:    {mul_b_mant, mul_b_exp} = {root_mant, root_exp};
        default: {mul_b_mant, mul_b_exp} = entry_b;
      endcase
    end
  end

  always_comb begin
    case (add_a_sel)
      2'd1:    {add_a_mant, add_a_exp} = {add_result_mant, add_result_exp};
      2'd2:    {add_a_mant, add_a_exp} = {THREE_HALVES_MANT, THREE_HALVES_EXP};
      2'd3:    {add_a_mant, add_a_exp} = '0;
      default: {add_a_mant, add_a_exp} = held_value[issue_stream];
    endcase
  end

  // ------------------------------------------------------------ loading --
  // tr sums the diagonal; the +1 of the load (tr >>> shift) + 1 enters as a
  // carry where the load is added to a diagonal sum. A diagonal term is
  // taken from the arrival register, one cycle after it leaves the port.
  logic trace_start;
  logic trace_take;
  logic trace_end;
  logic trace_clk;
  logic load_step;
  logic load_clk;

  assign trace_start = state == STATE_IDLE && start;
  assign load_step   = trace_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_take <= 1'b0;
      trace_end  <= 1'b0;
    end else begin
      trace_take <= trace_valid;
      trace_end  <= trace_take && !trace_valid;
    end
  end

  clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (trace_start || trace_take),
    .test_enable (scan_en),
    .gated_clk   (trace_clk)
  );

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_step),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge trace_clk) begin
    trace_sum <= trace_start ? '0 : trace_sum + 43'(arrived_sum);
  end

  always_ff @(posedge load_clk) begin
    load_value <= trace_sum >>> load_shift;
  end

  // ----------------------------------------------------------- sequence --
  logic [5:0]        out_addr;
  logic signed [7:0] scale_exp;
  logic              scale_zero;
  logic [2:0]        out_tap;
  logic [1:0]        out_branch;

  assign run_end = finished[0] && finished[1] && convert_done && !units_busy && streams_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      job_one     <= 1'b0;
      load_shift  <= 4'd0;
      trace_count <= 3'd0;
      trace_valid <= 1'b0;
      out_count   <= 5'd0;
      streams_on  <= 1'b0;
      parity      <= 1'b0;
      done        <= 1'b0;
    end else begin
      done        <= 1'b0;
      trace_valid <= state == STATE_TRACE;
      parity <= streams_on && !parity;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_TRACE;
            job_one     <= job;
            load_shift  <= job ? cov_load_shift : chan_load_shift;
            trace_count <= 3'd0;
          end
        end

        STATE_TRACE: begin
          trace_count <= trace_count + 3'd1;
          if (trace_count == size - 3'd1) begin
            state <= STATE_LOAD;
          end
        end

        // The streams restart while the last diagonal terms arrive; the
        // load is ready before the first diagonal sum reaches it
        STATE_LOAD: begin
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          if (convert_write) begin
            streams_on <= 1'b1;
          end
          if (run_end) begin
            streams_on <= 1'b0;
            out_count  <= 5'd0;
            state      <= job_one ? STATE_SCALE : STATE_OUT;
          end
        end

        STATE_SCALE: begin
          state <= STATE_EXPONENT;
        end

        STATE_EXPONENT: begin
          state <= STATE_HEADROOM;
        end

        STATE_HEADROOM: begin
          state <= STATE_OUT;
        end

        STATE_OUT: begin
          out_count <= out_count + 5'd1;
          if (out_count == (job_one ? 5'd23 : 5'd19)) begin
            state <= STATE_FLUSH;
          end
        end

        default: begin
          state <= STATE_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // ------------------------------------------------------------- outputs --
  // Taps leave in the order of their output index 4l + br
  assign out_tap    = 3'(out_count[4:2]);
  assign out_branch = out_count[1:0];

  always_comb begin
    if (state == STATE_SCALE) begin
      out_addr = 6'd10;
    end else if (!job_one) begin
      out_addr = 6'd15 + 6'd5 * 6'(out_branch) + 6'(out_tap);
    end else if (out_count < 5'd20) begin
      out_addr = 6'd15 + 6'(out_count);
    end else begin
      out_addr = 6'd11 + 6'(out_count - 5'd20);
    end
  end

  assign read_a_addr = (state == STATE_RUN) ? mul_a_addr : out_addr;

  // Output reads are registered before their conversion
  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_H,
    KIND_F,
    KIND_S
  } kind_t;

  logic                 out_read_clk;
  logic [17+EXP_BITS:0] out_read;
  kind_t                out_kind;

  clock_gate u_out_read_gate (
    .clk         (clk),
    .enable      (state == STATE_SCALE || state == STATE_OUT),
    .test_enable (scan_en),
    .gated_clk   (out_read_clk)
  );

  always_ff @(posedge out_read_clk) begin
    out_read <= read_a;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_kind <= KIND_NONE;
    end else if (state != STATE_OUT) begin
      out_kind <= KIND_NONE;
    end else if (!job_one) begin
      out_kind <= KIND_H;
    end else begin
      out_kind <= (out_count < 5'd20) ? KIND_F : KIND_S;
    end
  end

  // Largest exponent among the nonzero solutions of the whitening job
  logic                solution_seen;
  exp_t                solution_max;
  logic                solution_write;

  assign solution_write = mul_tag_write[1] && mul_tag_solution[1] && mul_result_mant != '0;

  logic solution_update;
  logic solution_clk;

  assign solution_update = solution_write && (!solution_seen || mul_result_exp > solution_max);

  clock_gate u_solution_gate (
    .clk         (clk),
    .enable      (restart || solution_update),
    .test_enable (scan_en),
    .gated_clk   (solution_clk)
  );

  always_ff @(posedge solution_clk or negedge rst_n) begin
    if (!rst_n) begin
      solution_seen <= 1'b0;
      solution_max  <= '0;
    end else begin
      solution_seen <= !restart;
      solution_max  <= restart ? '0 : mul_result_exp;
    end
  end

  // Scale exponent E = clamp(-11 - e(s0), -63, 63) and filter headroom
  // F = clamp(-2 - E - emax, 0, 16); F is 16 when E is undefined
  logic signed [EXP_BITS:0]   scale_raw;
  logic signed [7:0]          scale_value;
  logic                       scale_undefined;
  logic signed [EXP_BITS+1:0] headroom;
  logic [4:0]                 headroom_value;

  assign scale_raw       = -(EXP_BITS+1)'(11) - (EXP_BITS+1)'($signed(out_read[EXP_BITS-1:0]));
  assign scale_undefined = out_read[17+EXP_BITS] || out_read[17+EXP_BITS:EXP_BITS] == '0;
  assign headroom        = -(EXP_BITS+2)'(2) - (EXP_BITS+2)'(scale_exp) -
                           (EXP_BITS+2)'(solution_max);

  always_comb begin
    if (scale_raw > (EXP_BITS+1)'(63)) begin
      scale_value = 8'sd63;
    end else if (scale_raw < -(EXP_BITS+1)'(63)) begin
      scale_value = -8'sd63;
    end else begin
      scale_value = 8'(scale_raw);
    end

    if (scale_zero || !solution_seen || headroom > (EXP_BITS+2)'(16)) begin
      headroom_value = 5'd16;
    end else if (headroom[EXP_BITS+1]) begin
      headroom_value = 5'd0;
    end else begin
      headroom_value = 5'(headroom);
    end
  end

  logic scale_clk;
  logic headroom_clk;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (state == STATE_EXPONENT),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  clock_gate u_headroom_gate (
    .clk         (clk),
    .enable      (state == STATE_HEADROOM),
    .test_enable (scan_en),
    .gated_clk   (headroom_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_exp  <= 8'sd0;
      scale_zero <= 1'b0;
    end else begin
      scale_exp  <= scale_value;
      scale_zero <= scale_undefined;
    end
  end

  always_ff @(posedge headroom_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_shift <= 5'd16;
    end else begin
      f_shift <= headroom_value;
    end
  end

  logic signed [7:0] out_scale;
  logic [15:0]       out_value;
  logic              out_h;
  logic              out_f;
  logic              out_s;

  always_comb begin
    case (out_kind)
      KIND_F:  out_scale = scale_exp + 8'(f_shift);
      KIND_S:  out_scale = scale_exp;
      default: out_scale = 8'sd7;
    endcase
  end

  assign out_value = (out_kind != KIND_H && scale_zero) ? 16'd0 :
                     to_short(mant_t'(out_read[17+EXP_BITS:EXP_BITS]),
                              exp_t'(out_read[EXP_BITS-1:0]), out_scale);

  assign out_h = out_kind == KIND_H;
  assign out_f = out_kind == KIND_F;
  assign out_s = out_kind == KIND_S;

  logic h_clk;
  logic f_clk;
  logic s_clk;

  clock_gate u_h_gate (
    .clk         (clk),
    .enable      (out_h),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  clock_gate u_f_gate (
    .clk         (clk),
    .enable      (out_f),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  clock_gate u_s_gate (
    .clk         (clk),
    .enable      (out_s),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge h_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_int <= '0;
    end else begin
      h_int <= {out_value, h_int[319:16]};
    end
  end

  always_ff @(posedge f_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_int <= '0;
    end else begin
      f_int <= {out_value, f_int[319:16]};
    end
  end

  always_ff @(posedge s_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_int <= '0;
    end else begin
      s_int <= {out_value, s_int[63:16]};
    end
  end

endmodule
