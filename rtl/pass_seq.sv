// ============================================================================
// pass_seq.sv : timeslot and pass sequencer with register file
// ============================================================================

module pass_seq
  import waialeale_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ts_strobe,

  // Sample buffer
  output logic        write_parity,
  output logic        lock_valid,
  output logic        lock_half,
  input  logic        burst_refused,
  input  logic        burst_start,
  input  logic        burst_complete,
  input  logic [2:0]  burst_carrier,
  input  logic        burst_half,
  input  logic        sample_dropped,

  // Estimation and equalization
  output logic [2:0]  proc_carrier,
  output logic [2:0]  proc_tsc,
  output logic        pass_first,
  output logic        mac_start,
  output logic [1:0]  mac_phase,
  input  logic        mac_done,
  output logic        chol_start,
  output logic        chol_job,
  output logic [3:0]  chan_load_shift,
  output logic [3:0]  cov_load_shift,
  input  logic        chol_done,
  output logic        trellis_start,
  input  logic        trellis_done,

  // Soft mapping and packer
  output logic        llr_wr_sel,
  output logic        llr_rd_sel,
  output logic [1:0]  llr_shift,
  output logic        pack_start,
  output logic [2:0]  pack_carrier,
  input  logic        pack_done,
  input  logic        pack_busy,

  // Crossing to the ring
  input  logic        ring_running,
  input  logic        ring_blocked,
  output logic        core_blocked,
  input  logic        req_tgl,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack_tgl,
  output logic [15:0] ack_rdata
);

  localparam logic [2:0] STEP_MAC1    = 3'd0;
  localparam logic [2:0] STEP_CHOL0   = 3'd1;
  localparam logic [2:0] STEP_MAC2    = 3'd2;
  localparam logic [2:0] STEP_CHOL1   = 3'd3;
  localparam logic [2:0] STEP_MAC3    = 3'd4;
  localparam logic [2:0] STEP_TRELLIS = 3'd5;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_SELECT,
    ST_RUN,
    ST_DRAIN
  } state_t;

  // ------------------------------------------------------------ strobe --
  logic strobe_pin;
  logic strobe;
  logic busy;
  logic strobe_accept;
  logic strobe_ignore;

  // The sample buffer decides each beat in the cycle after its transfer, so
  // the strobe acts one cycle after its port register as well. The beats
  // then meet P, the lock and the snapshot in the order of the ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pin <= 1'b0;
      strobe     <= 1'b0;
    end else begin
      strobe_pin <= ts_strobe;
      strobe     <= strobe_pin;
    end
  end

  assign strobe_accept = strobe && !busy;
  assign strobe_ignore = strobe && busy;

  // -------------------------------------------------------- slot timer --
  logic [16:0] slot_timer;

  // The timer wraps to 0 at the first edge after reset, where the beats
  // still see it as it stood in the reset's last cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer   <= 17'(SLOT_CYCLES - 1);
      write_parity <= 1'b0;
    end else begin
      if (strobe_accept || (slot_timer == 17'(SLOT_CYCLES - 1))) begin
        slot_timer <= 17'd0;
      end else begin
        slot_timer <= slot_timer + 17'd1;
      end
      if ((slot_timer == 17'(SLOT_TOGGLE_AT)) && !strobe_accept) begin
        write_parity <= !write_parity;
      end
    end
  end

  // ----------------------------------------------------- register file --
  logic [5:0]  carrier_en;
  logic [11:0] tsc_a;
  logic [5:0]  tsc_b;
  logic [9:0]  scale;
  logic        reg_write;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;

  logic [3:0] reg_load;
  logic [3:0] reg_clk;

  assign reg_load[0] = reg_write && (request_addr == REG_CARRIER_EN);
  assign reg_load[1] = reg_write && (request_addr == REG_TSC_A);
  assign reg_load[2] = reg_write && (request_addr == REG_TSC_B);
  assign reg_load[3] = reg_write && (request_addr == REG_SCALE);

  // Reset also opens the gates of reset banks, so that they are cleared at
  // a clock edge where rst_n is already low when simulation starts
  for (genvar r = 0; r < 4; r++) begin : g_reg_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (reg_load[r] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (reg_clk[r])
    );
  end

  always_ff @(posedge reg_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_en <= CARRIER_EN_RESET[5:0];
    end else begin
      carrier_en <= request_wdata[5:0];
    end
  end

  always_ff @(posedge reg_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tsc_a <= 12'd0;
    end else begin
      tsc_a <= request_wdata[11:0];
    end
  end

  always_ff @(posedge reg_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      tsc_b <= 6'd0;
    end else begin
      tsc_b <= request_wdata[5:0];
    end
  end

  // SCALE keeps {CHAN_LOAD_SHIFT, COV_LOAD_SHIFT, LLR_SHIFT}
  always_ff @(posedge reg_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      scale <= {SCALE_RESET[11:4], SCALE_RESET[1:0]};
    end else begin
      scale <= {request_wdata[11:4], request_wdata[1:0]};
    end
  end

  // ----------------------------------------------------- present flags --
  logic [1:0][5:0] present;
  logic [1:0][5:0] present_set;
  logic [1:0][5:0] present_clear;
  logic [1:0][5:0] present_next;
  logic [5:0]      snapshot;
  logic            lock_next;

  for (genvar h = 0; h < 2; h++) begin : g_present_next
    assign present_set[h]   = (burst_complete && (burst_half == 1'(h))) ? 6'(1 << burst_carrier) : 6'd0;
    assign present_clear[h] = (burst_start && (burst_half == 1'(h))) ? 6'(1 << burst_carrier) : 6'd0;
    assign present_next[h]  = (present[h] & ~present_clear[h]) | present_set[h];
  end

  // The half that every carrier has left is the one not named by P. Every
  // strobe empties it, an ignored one drops that timeslot.
  assign lock_next = !write_parity;
  assign snapshot  = present_next[lock_next] & carrier_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (strobe && (lock_next == 1'(h))) begin
          present[h] <= 6'd0;
        end else begin
          present[h] <= present_next[h];
        end
      end
    end
  end

  // ----------------------------------------------------------- shadows --
  logic [17:0] shadow_tsc;
  logic [9:0]  shadow_scale;
  logic        shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (strobe_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_tsc   <= 18'd0;
      shadow_scale <= {SCALE_RESET[11:4], SCALE_RESET[1:0]};
    end else begin
      shadow_tsc   <= {tsc_b, tsc_a};
      shadow_scale <= scale;
    end
  end

  assign chan_load_shift = shadow_scale[9:6];
  assign cov_load_shift  = shadow_scale[5:2];
  assign llr_shift       = shadow_scale[1:0];

  // --------------------------------------------------------- sequencer --
  state_t     state;
  logic [5:0] remaining;
  logic [2:0] carrier;
  logic [1:0] pass;
  logic [2:0] step;
  logic       launched;
  logic [2:0] first_carrier;
  logic       step_done;
  logic       step_is_mac;
  logic       step_is_chol;
  logic       hold;
  logic       launch;

  always_comb begin
    first_carrier = 3'd0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (remaining[c]) begin
        first_carrier = 3'(c);
      end
    end
  end

  assign step_is_mac  = (step == STEP_MAC1) || (step == STEP_MAC2) || (step == STEP_MAC3);
  assign step_is_chol = (step == STEP_CHOL0) || (step == STEP_CHOL1);
  assign step_done    = step_is_mac ? mac_done : (step_is_chol ? chol_done : trellis_done);

  // Pass 1's trellis is the carrier's first write to LLR SRAM 1, which the
  // packer may still be reading for the previous carrier.
  assign hold   = (step == STEP_TRELLIS) && (pass == 2'd1) && pack_busy;
  assign launch = (state == ST_RUN) && !launched && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= ST_IDLE;
      lock_half <= 1'b0;
      remaining <= 6'd0;
      carrier   <= 3'd0;
      proc_tsc  <= 3'd0;
      pass      <= 2'd0;
      step      <= STEP_MAC1;
      launched  <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (strobe_accept && (snapshot != 6'd0)) begin
            state     <= ST_SELECT;
            lock_half <= lock_next;
            remaining <= snapshot;
          end
        end
        ST_SELECT: begin
          if (remaining != 6'd0) begin
            state                    <= ST_RUN;
            carrier                  <= first_carrier;
            proc_tsc                 <= shadow_tsc[3 * first_carrier +: 3];
            remaining[first_carrier] <= 1'b0;
            pass                     <= 2'd0;
            step                     <= STEP_MAC1;
          end else begin
            state <= ST_DRAIN;
          end
        end
        ST_RUN: begin
          if (launch) begin
            launched <= 1'b1;
          end else if (launched && step_done) begin
            launched <= 1'b0;
            if (step != STEP_TRELLIS) begin
              step <= step + 3'd1;
            end else begin
              step <= STEP_MAC1;
              pass <= pass + 2'd1;
              if (pass == 2'd3) begin
                state <= ST_SELECT;
              end
            end
          end
        end
        default: begin
          if (!pack_busy) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  assign busy       = state != ST_IDLE;
  assign lock_valid = busy;

  // Start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_start     <= 1'b0;
      chol_start    <= 1'b0;
      trellis_start <= 1'b0;
      pack_start    <= 1'b0;
    end else begin
      mac_start     <= launch && step_is_mac;
      chol_start    <= launch && step_is_chol;
      trellis_start <= launch && (step == STEP_TRELLIS);
      pack_start    <= (state == ST_RUN) && launched && step_done
                    && (step == STEP_TRELLIS) && (pass == 2'd3);
    end
  end

  assign proc_carrier = carrier;
  assign pack_carrier = carrier;
  assign pass_first   = pass == 2'd0;
  assign mac_phase    = step[2:1] + 2'd1;
  assign chol_job     = step[1];
  assign llr_wr_sel   = pass[0];
  assign llr_rd_sel   = !pass[0];

  // ----------------------------------------------------- ring crossing --
  logic req_sync;
  logic ring_blocked_seen;
  logic req_seen;
  logic may_act;
  logic act;
  logic access_pending;
  logic access;
  logic request_write;
  logic request_clk;

  // Neither synchronizer is reset. The ring's report must reach this side
  // while the core is itself in reset, so that its toggles can be cleared.
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_tgl),
    .q     (req_sync)
  );

  sync_2ff u_ring_blocked_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_blocked),
    .q     (ring_blocked_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_blocked <= 1'b1;
    end else begin
      core_blocked <= !ring_running;
    end
  end

  assign may_act   = !core_blocked && !ring_blocked_seen;
  assign act       = may_act && (req_sync != req_seen) && !access_pending;
  assign access    = access_pending && may_act;
  assign reg_write = access && request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= act;
    end
  end

  // Toggles are cleared while the ring reports itself blocked, never by
  // this domain's reset, which could otherwise show the ring an acknowledge.
  always_ff @(posedge clk) begin
    if (ring_blocked_seen) begin
      req_seen <= 1'b0;
      ack_tgl  <= 1'b0;
    end else begin
      if (act) begin
        req_seen <= req_sync;
      end
      if (access) begin
        ack_tgl <= !ack_tgl;
      end
    end
  end

  // Request fields are stable once the toggle has passed the synchronizer
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (act),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr  <= req_addr;
    request_wdata <= req_wdata;
    request_write <= req_write;
  end

  // --------------------------------------------------- status counters --
  logic [3:0]       counter_inc;
  logic [3:0][15:0] counter;

  assign counter_inc[0] = strobe_ignore;
  assign counter_inc[1] = sample_dropped;
  assign counter_inc[2] = burst_refused;
  assign counter_inc[3] = pack_done;

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        clear;
    logic        gated_clk;
    logic [15:0] count;

    assign clear = reg_write && (request_addr == REG_STROBES_IGNORED + 8'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (counter_inc[i] && (count != 16'hFFFF)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // A write in the cycle of an increment clears the count
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= clear ? 16'd0 : count + 16'd1;
      end
    end

    assign counter[i] = count;
  end

  // --------------------------------------------------------- read data --
  logic [15:0] read_value;
  logic        rdata_clk;

  always_comb begin
    case (request_addr)
      REG_ID:              read_value = ID_VALUE;
      REG_CARRIER_EN:      read_value = {10'd0, carrier_en};
      REG_TSC_A:           read_value = {4'd0, tsc_a};
      REG_TSC_B:           read_value = {10'd0, tsc_b};
      REG_SCALE:           read_value = {4'd0, scale[9:2], 2'd0, scale[1:0]};
      REG_STROBES_IGNORED: read_value = counter[0];
      REG_SAMPLES_DROPPED: read_value = counter[1];
      REG_BURSTS_DROPPED:  read_value = counter[2];
      REG_BURSTS_DONE:     read_value = counter[3];
      REG_STATUS:          read_value = {11'd0, carrier, write_parity, busy};
      default:             read_value = 16'd0;
    endcase
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access && !request_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= read_value;
  end

endmodule
