// ============================================================================
// ring_node.sv : register ring node and ring side of the crossing
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // Ring beats
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // Crossing to the core
  input  logic        core_running,
  output logic        ring_blocked,
  input  logic        core_blocked,
  output logic        req_tgl,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_tgl,
  input  logic [15:0] ack_rdata
);

  localparam logic [2:0] BEAT_HEADER  = 3'd0;
  localparam logic [2:0] BEAT_ADDRESS = 3'd1;
  localparam logic [2:0] BEAT_HIGH    = 3'd2;
  localparam logic [2:0] BEAT_LOW     = 3'd3;
  localparam logic [2:0] BEAT_EXTRA   = 3'd4;

  // ----------------------------------------------------- synchronizers --
  logic ack_sync;
  logic core_blocked_seen;

  // Neither synchronizer is reset. The core's report must reach this side
  // while the ring is itself in reset, so that its toggles can be cleared.
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ack_tgl),
    .q     (ack_sync)
  );

  sync_2ff u_core_blocked_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_blocked),
    .q     (core_blocked_seen)
  );

  // ---------------------------------------------------- crossing state --
  logic ack_seen;
  logic launch_pending;
  logic may_act;
  logic busy;
  logic ack_arrived;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_blocked <= 1'b1;
    end else begin
      ring_blocked <= !core_running;
    end
  end

  assign may_act     = !ring_blocked && !core_blocked_seen;
  assign busy        = (req_tgl != ack_sync) || launch_pending;
  assign ack_arrived = may_act && (ack_sync != ack_seen);

  // ------------------------------------------------------------ frames --
  logic [2:0] beat_index;
  logic       frame_served;
  logic       frame_go;
  logic       frame_write;
  logic       at_header;
  logic       at_address;
  logic       at_high;
  logic       at_low;
  logic       header_serve;
  logic       refuse;

  assign at_header  = ring_in_valid && (beat_index == BEAT_HEADER);
  assign at_address = ring_in_valid && (beat_index == BEAT_ADDRESS);
  assign at_high    = ring_in_valid && (beat_index == BEAT_HIGH);
  assign at_low     = ring_in_valid && (beat_index == BEAT_LOW);

  // Frames for this node keep eight cycles from one D0 beat to the next
  // header, refused frames included, so the spacing rule does not depend on
  // how fast the core answered.
  logic [2:0] quiet_cycles;
  logic       too_close;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      quiet_cycles <= 3'd7;
    end else if (at_low && frame_served) begin
      quiet_cycles <= 3'd0;
    end else if (too_close) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  assign too_close    = quiet_cycles != 3'd7;
  assign header_serve = !ring_in[6] && (ring_in[4:0] == 5'd0);
  assign refuse       = !core_running || busy || too_close;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      beat_index   <= BEAT_HEADER;
      frame_served <= 1'b0;
      frame_go     <= 1'b0;
      frame_write  <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        beat_index <= BEAT_HEADER;
      end else if (beat_index != BEAT_EXTRA) begin
        beat_index <= beat_index + 3'd1;
      end
      if (at_header) begin
        frame_served <= header_serve;
        frame_go     <= header_serve && !refuse;
        frame_write  <= ring_in[7];
      end
    end
  end

  // Outgoing beat
  logic        read_reply;
  logic [7:0]  beat_out;
  logic [15:0] read_data;

  assign read_reply = frame_go && !frame_write;

  always_comb begin
    beat_out = ring_in;
    if (at_header && !ring_in[6]) begin
      if (ring_in[4:0] != 5'd0) begin
        beat_out[4:0] = ring_in[4:0] - 5'd1;
      end else begin
        beat_out[6] = 1'b1;
        beat_out[5] = refuse;
      end
    end
    if (at_high && read_reply) begin
      beat_out = read_data[15:8];
    end
    if (at_low && read_reply) begin
      beat_out = read_data[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out       <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out       <= ring_in_valid ? beat_out : 8'd0;
    end
  end

  // --------------------------------------------------- request capture --
  // The crossing is idle whenever a frame is accepted, so the held
  // request fields can be loaded beat by beat.
  logic load_address;
  logic load_high;
  logic load_low;
  logic address_clk;
  logic high_clk;
  logic low_clk;

  assign load_address = at_address && frame_go;
  assign load_high    = at_high && frame_go;
  assign load_low     = at_low && frame_go;

  clock_gate u_address_gate (
    .clk         (ring_clk),
    .enable      (load_address),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_high_gate (
    .clk         (ring_clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  clock_gate u_low_gate (
    .clk         (ring_clk),
    .enable      (load_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge address_clk) begin
    req_addr  <= ring_in;
    req_write <= frame_write;
  end

  logic [7:0] req_high;
  logic [7:0] req_low;

  always_ff @(posedge high_clk) begin
    req_high <= ring_in;
  end

  always_ff @(posedge low_clk) begin
    req_low <= ring_in;
  end

  assign req_wdata = {req_high, req_low};

  // ------------------------------------------------------------ launch --
  logic launch_want;
  logic launch;

  assign launch_want = load_low || launch_pending;
  assign launch      = launch_want && may_act;

  // A request whose D0 beat meets a core reset waits until the crossing
  // unblocks, since its H beat has already left without ERR.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      launch_pending <= 1'b0;
    end else begin
      launch_pending <= launch_want && !may_act;
    end
  end

  // Toggles are cleared while the core reports itself blocked, never by
  // this domain's reset, which could otherwise show the core a request.
  always_ff @(posedge ring_clk) begin
    if (core_blocked_seen) begin
      req_tgl  <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (launch) begin
        req_tgl <= !req_tgl;
      end
      if (ack_arrived) begin
        ack_seen <= ack_sync;
      end
    end
  end

  // --------------------------------------------------------- read data --
  logic read_done;
  logic read_clk;

  assign read_done = ack_arrived && !req_write;

  // Reset also opens the gate, so that RDATA is cleared at a clock edge
  // where ring_rst_n is already low when simulation starts
  clock_gate u_read_gate (
    .clk         (ring_clk),
    .enable      (read_done || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_data <= 16'd0;
    end else begin
      read_data <= ack_rdata;
    end
  end

endmodule
