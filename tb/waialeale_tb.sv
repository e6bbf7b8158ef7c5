// ============================================================================
// waialeale_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module waialeale_tb;

  // ------------------------------------------------------------ constants --
  localparam int     CARRIERS        = 6;
  localparam int     CARRIER_WORDS   = 160;
  localparam int     BEATS_PER_BURST = 29;
  localparam int     BURST_BUDGET    = 11000;
  localparam int     SLOT_CYCLES     = 69231;
  localparam int     SLOT_TOGGLE_AT  = 34615;
  localparam real    RING_PERIOD_NS  = 40.0;
  localparam real    RESET_NS        = 240.0;
  localparam real    CORE_RELEASE_NS = 25.0;
  localparam real    RING_SEES_CORE_NS = 153.3;
  localparam int     RING_RELEASE    = 4;
  localparam int     REQUEST_CYCLES  = 8;
  localparam int     SPACING         = 8;
  localparam int     STIM_DEPTH      = 65536;
  localparam int     LLR_DEPTH       = 16384;
  localparam real    DRIVE_NS        = 1.0;

  localparam logic [7:0]  ADDR_ID              = 8'h00;
  localparam logic [7:0]  ADDR_CARRIER_EN      = 8'h01;
  localparam logic [7:0]  ADDR_TSC_A           = 8'h02;
  localparam logic [7:0]  ADDR_TSC_B           = 8'h03;
  localparam logic [7:0]  ADDR_SCALE           = 8'h04;
  localparam logic [7:0]  ADDR_STROBES_IGNORED = 8'h08;
  localparam logic [7:0]  ADDR_SAMPLES_DROPPED = 8'h09;
  localparam logic [7:0]  ADDR_BURSTS_DROPPED  = 8'h0A;
  localparam logic [7:0]  ADDR_BURSTS_DONE     = 8'h0B;
  localparam logic [7:0]  ADDR_STATUS          = 8'h0C;
  localparam logic [15:0] ID_VALUE             = 16'h57A1;

  localparam int KIND_SAMPLE = 0;
  localparam int KIND_STROBE = 1;
  localparam int KIND_RING   = 2;
  localparam int KIND_FINAL  = 3;
  localparam int KIND_END    = 15;

  // ------------------------------------------------------------ top ports --
  logic        clk            = 1'b0;
  logic        rst_n          = 1'b1;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
  logic        ts_strobe      = 1'b0;
  logic        smp_valid      = 1'b0;
  wire         smp_ready;
  logic [47:0] smp_data       = '0;
  logic [2:0]  smp_carrier    = '0;
  logic        smp_start      = 1'b0;
  wire         llr_valid;
  logic        llr_ready      = 1'b1;
  wire  [31:0] llr_data;
  wire  [2:0]  llr_carrier;
  wire         llr_last;
  logic [7:0]  ring_in        = '0;
  logic        ring_in_valid  = 1'b0;
  wire  [7:0]  ring_out;
  wire         ring_out_valid;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  wire  [7:0]  scan_out;

  waialeale dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_strobe      (ts_strobe),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_carrier    (smp_carrier),
    .smp_start      (smp_start),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_carrier    (llr_carrier),
    .llr_last       (llr_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------- run control --
  string       test_name     = "workload";
  string       case_dir      = "tests/cases";
  int          seed          = 1;
  int          failures      = 0;
  int          reported_errors = 10;
  bit          finished      = 1'b0;
  real         clk_high_ns   = 4.166;
  real         clk_low_ns    = 4.167;
  real         ring_phase_ns = 13.0;
  real         watchdog_ns   = 3.0e6;
  logic [31:0] random_state  = 32'h2545F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
      end
      $finish;
    end
  endtask

  function automatic void fail(string message);
    failures++;
    if (failures <= reported_errors) begin
      $display("[%t] ERROR %s", $realtime, message);
    end
  endfunction

  // A broken design stops the run once the report is full
  always @(posedge clk) begin
    if (failures > reported_errors) begin
      finish_run();
    end
  end

  // ---------------------------------------------------------------- clocks --
  initial begin
    real period_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    period_ps   = int'(period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at a phase drawn from the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    ring_phase_ns = 1.0 + real'((32'(phase_seed) * 32'd7919 + 32'd12345) % 32'd38000) / 1000.0;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ----------------------------------------------------------- edge counts --
  // Processes that wake on an edge read the count before it advances, so
  // every reader numbers an edge alike
  longint cycle      = 0;
  longint ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ----------------------------------------------------------- case files --
  logic [95:0] stim [STIM_DEPTH];
  logic [39:0] expected [LLR_DEPTH];
  int          stim_count     = 0;
  int          expected_count = 0;
  string       case_name      = "";
  int          meta [string];
  int          burst_timeslot [$];
  longint      timeslot_strobe [$];
  bit          timeslot_lost [$];
  int          lost_timeslots = 0;
  int          lost_bursts    = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    string line;
    string key;
    string text;
    int    handle;
    case_name = name;
    meta.delete();
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = {16'd1, 4'(KIND_END), 76'd0};
    end
    for (int i = 0; i < LLR_DEPTH; i++) begin
      expected[i] = '1;
    end

    path = {case_dir, "/", name, ".stim.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $readmemh(path, stim);
    path = {case_dir, "/", name, ".llr.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $readmemh(path, expected);

    // key and value a line; comments and words as values are skipped
    path = {case_dir, "/", name, ".meta"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if ($sscanf(line, "%s %s", key, text) == 2 && key.substr(0, 1) != "//" && text.len() > 0
          && text.getc(0) >= "0" && text.getc(0) <= "9") begin
        meta[key.tolower()] = text.atoi();
      end
    end
    $fclose(handle);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && int'(stim[stim_count][79:76]) != KIND_END) begin
      stim_count++;
    end
    if (stim_count == STIM_DEPTH) begin
      fail($sformatf("case %s has no end event", name));
    end
    expected_count = 0;
    while (expected_count < LLR_DEPTH && expected[expected_count] != '1) begin
      expected_count++;
    end
    if (expected_count % BEATS_PER_BURST != 0 || !meta.exists("bursts") || meta["bursts"] * BEATS_PER_BURST != expected_count) begin
      fail($sformatf("case %s: the LLR file holds %0d beats, the meta file %0d bursts", name, expected_count,
                     meta.exists("bursts") ? meta["bursts"] : -1));
    end
    // bursts by timeslot, in the order of the LLR file
    burst_timeslot.delete();
    timeslot_strobe.delete();
    timeslot_lost.delete();
    lost_timeslots = 0;
    lost_bursts    = 0;
    for (int t = 0; meta.exists($sformatf("timeslot_%0d_carriers", t)); t++) begin
      timeslot_strobe.push_back(meta.exists($sformatf("timeslot_%0d_strobe", t)) ? meta[$sformatf("timeslot_%0d_strobe", t)] : -1);
      timeslot_lost.push_back(1'b0);
      for (int c = 0; c < CARRIERS; c++) begin
        if (meta[$sformatf("timeslot_%0d_carriers", t)][c]) begin
          burst_timeslot.push_back(t);
        end
      end
    end
    if (burst_timeslot.size() * BEATS_PER_BURST != expected_count) begin
      fail($sformatf("case %s: the meta file's timeslots hold %0d bursts, the LLR file %0d beats", name, burst_timeslot.size(), expected_count));
    end
    $display("[%t] case %s: %0d events, %0d east beats", $realtime, name, stim_count, expected_count);
  endtask

  // --------------------------------------------------------- reset status --
  bit      reset_applied      = 1'b0;
  int      core_reset_edges   = 0;
  int      core_release_edges = 0;
  bit      core_up            = 1'b0;
  longint  core_up_cycle      = 0;
  realtime core_rise_time     = 0;
  int      ring_reset_edges   = 0;
  int      ring_release_edges = 0;
  bit      ring_up            = 1'b0;
  int      ready_delay_max    = 0;
  int      ready_delay_last   = 0;

  // --------------------------------------------------- timeslot bookkeeping --
  // The slot timer, write parity, present flags and locked half, kept from
  // the traffic by the rules of the Waialeale-IRC Interface, section 3. They
  // give each burst its timeslot for the deadlines, and the expected STATUS.
  int          slot_timer       = 0;
  bit          write_parity     = 1'b0;
  bit          strobe_acting    = 1'b0;
  bit          strobe_taken     = 1'b0;
  bit          sequencer_busy   = 1'b0;
  bit          locked_half      = 1'b0;
  logic [5:0]  present [2]      = '{6'd0, 6'd0};
  logic [5:0]  has_start        = '0;
  logic [5:0]  write_half       = '0;
  int          write_count [6]  = '{0, 0, 0, 0, 0, 0};
  logic [5:0]  carrier_enable   = 6'h3F;
  int          processing_order [$];
  int          carrier_ran_last = 0;
  longint      parity_changed   = -1000;
  longint      busy_changed     = -1000;
  int          strobes_ignored  = 0;
  int          beats_dropped_west = 0;
  longint      west_accepted    = 0;
  longint      slot_strobes [$];
  longint      slot_finals [$];
  int          slot_carriers [$];

  longint      last_final_cycle  = -1;
  longint      last_accept_cycle = -1;
  longint      slot_final_cycle  = -1;
  longint      previous_last     = -1;
  int          burst_cycles_max  = 0;
  int          slack_min         = 1 << 30;
  int          deadlines_checked = 0;
  bit          east_always_ready = 1'b1;

  // ------------------------------------------------------------ scoreboard --
  int          expected_index   = 0;
  int          beat_in_burst    = 0;
  int          bursts_seen      = 0;
  int          beats_accepted   = 0;
  bit          scoreboard_on    = 1'b0;
  bit          west_final       = 1'b0;
  int          mismatches       = 0;
  bit          held_pending     = 1'b0;
  logic [35:0] held_beat        = '0;

  // Tests of arbitrary samples count the east beats of each burst and keep
  // the carriers in the order they finished
  bit          east_tally       = 1'b0;
  int          tally_beats      = 0;
  int          tally_carrier    = 0;
  int          tallied [$];

  function automatic void tracker_clear();
    slot_timer        = 0;
    write_parity      = 1'b0;
    strobe_acting     = 1'b0;
    strobe_taken      = 1'b0;
    sequencer_busy    = 1'b0;
    locked_half       = 1'b0;
    present[0]        = '0;
    present[1]        = '0;
    has_start         = '0;
    write_half        = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      write_count[c]  = 0;
    end
    carrier_enable    = 6'h3F;
    processing_order.delete();
    carrier_ran_last  = 0;
    strobes_ignored   = 0;
    beats_dropped_west = 0;
    west_accepted     = 0;
    slot_strobes.delete();
    slot_finals.delete();
    slot_carriers.delete();
    last_final_cycle  = -1;
    last_accept_cycle = -1;
    slot_final_cycle  = -1;
    previous_last     = -1;
  endfunction

  // Bursts of a timeslot whose strobe found the sequencer busy never leave
  function automatic void skip_lost_bursts();
    while (expected_index < expected_count && expected_index % BEATS_PER_BURST == 0
           && timeslot_lost[burst_timeslot[expected_index / BEATS_PER_BURST]]) begin
      expected_index += BEATS_PER_BURST;
      lost_bursts++;
    end
  endfunction

  function automatic void scoreboard_clear();
    expected_index = 0;
    beat_in_burst  = 0;
    bursts_seen    = 0;
    beats_accepted = 0;
    mismatches     = 0;
  endfunction

  // A burst is present once its sample 151 is written
  function automatic void tracker_beat(int c, logic start);
    if (c >= CARRIERS) begin
      beats_dropped_west++;
    end else if (start) begin
      if (sequencer_busy && write_parity == locked_half) begin
        has_start[c] = 1'b0;
        beats_dropped_west++;
      end else begin
        has_start[c]   = 1'b1;
        write_half[c]  = write_parity;
        write_count[c] = 1;
        present[write_parity][c] = 1'b0;
      end
    end else if (!has_start[c] || write_count[c] >= CARRIER_WORDS || (sequencer_busy && write_half[c] == locked_half)) begin
      beats_dropped_west++;
    end else begin
      if (write_count[c] == 151) begin
        present[write_half[c]][c] = 1'b1;
      end
      write_count[c]++;
    end
  endfunction

  // The strobe acts in the cycle after its pin, after that cycle's beat;
  // the timeslot records keep the pin's cycle
  function automatic void tracker_strobe();
    logic [5:0] selected;
    bit         half;
    longint     pin_cycle;
    pin_cycle = cycle - 1;
    if (sequencer_busy) begin
      strobes_ignored++;
      present[!write_parity] = '0;
      foreach (timeslot_strobe[t]) begin
        if (timeslot_strobe[t] == pin_cycle - core_up_cycle) begin
          timeslot_lost[t] = 1'b1;
          lost_timeslots++;
          $display("[%t] the strobe of timeslot %0d found the sequencer busy; its bursts are not expected", $realtime, t);
          skip_lost_bursts();
        end
      end
      return;
    end
    half     = !write_parity;
    selected = present[half] & carrier_enable;
    present[half] = '0;
    strobe_taken  = 1'b1;
    busy_changed  = cycle;
    if (selected == 0) begin
      return;
    end
    slot_final_cycle  = (last_final_cycle > last_accept_cycle) ? last_final_cycle : -1;
    last_accept_cycle = pin_cycle;
    previous_last     = pin_cycle;
    locked_half       = half;
    sequencer_busy    = 1'b1;
    slot_strobes.push_back(pin_cycle - core_up_cycle);
    slot_finals.push_back(slot_final_cycle < 0 ? -1 : slot_final_cycle - core_up_cycle);
    slot_carriers.push_back(int'(selected));
    for (int c = 0; c < CARRIERS; c++) begin
      if (selected[c]) begin
        processing_order.push_back(c);
        carrier_ran_last = c;
      end
    end
  endfunction

  function automatic void burst_finished(int carrier);
    int interval;
    int latency;
    int slack;
    bursts_seen++;
    if (processing_order.size() == 0) begin
      fail($sformatf("carrier %0d: llr_last with no timeslot in process", carrier));
      return;
    end
    if (processing_order[0] != carrier) begin
      fail($sformatf("carrier %0d: llr_last while carrier %0d is next in its timeslot", carrier, processing_order[0]));
    end
    void'(processing_order.pop_front());
    interval      = int'(cycle - previous_last);
    previous_last = cycle;
    if (interval > burst_cycles_max) begin
      burst_cycles_max = interval;
    end
    if (slot_final_cycle >= 0) begin
      latency = int'(cycle - slot_final_cycle);
      slack   = (carrier + 1) * BURST_BUDGET - latency;
      deadlines_checked++;
      if (slack < slack_min) begin
        slack_min = slack;
      end
      if (east_always_ready && slack < 0) begin
        fail($sformatf("carrier %0d: llr_last %0d cycles after the timeslot's final sample, over its %0d",
                       carrier, latency, (carrier + 1) * BURST_BUDGET));
      end
    end
    if (processing_order.size() == 0) begin
      sequencer_busy = 1'b0;
      busy_changed   = cycle;
    end
  endfunction

  // ------------------------------------------------------ core clock checks --
  always @(posedge clk) begin
    logic [39:0] want;

    // core reset and west readiness
    if (!reset_applied) begin
      core_up = 1'b0;
    end else if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_up            = 1'b0;
      if (core_reset_edges >= 2) begin
        if (smp_ready !== 1'b0) begin
          fail("smp_ready is not 0 during core reset");
        end
        if (llr_valid !== 1'b0) begin
          fail("llr_valid is not 0 during core reset");
        end
      end
      tracker_clear();
      held_pending = 1'b0;
      tally_beats  = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
      if (!core_up) begin
        if (smp_ready === 1'b1) begin
          // T advanced out of 0 at the core reset's last edge
          core_up       = 1'b1;
          core_up_cycle = cycle;
          slot_timer    = 1;
          ready_delay_last = core_release_edges;
          if (core_release_edges > ready_delay_max) begin
            ready_delay_max = core_release_edges;
          end
          if ($realtime - core_rise_time > CORE_RELEASE_NS + clk_high_ns + clk_low_ns + 0.01) begin
            fail($sformatf("the core left reset %.1f ns after rst_n rose", $realtime - core_rise_time - clk_high_ns - clk_low_ns));
          end
        end else if (llr_valid === 1'b1) begin
          fail("llr_valid during the core reset's release");
        end
        if (!core_up && $realtime - core_rise_time > 4.0 * RING_PERIOD_NS) begin
          fail("smp_ready stays 0 after core reset");
          core_up       = 1'b1;
          core_up_cycle = cycle;
        end
      end else if (smp_ready !== 1'b1) begin
        fail("smp_ready fell outside reset: the block stalled the west stream");
      end
    end

    if (reset_applied && rst_n && core_up) begin
      // west stream and strobe
      if (smp_valid && smp_ready) begin
        west_accepted++;
        tracker_beat(int'(smp_carrier), smp_start);
        if (west_final) begin
          last_final_cycle = cycle;
        end
      end
      strobe_taken = 1'b0;
      if (strobe_acting) begin
        tracker_strobe();
      end

      // east beats hold until taken
      if (held_pending && (llr_valid !== 1'b1 || {llr_carrier, llr_last, llr_data} !== held_beat)) begin
        fail("east beat changed while llr_valid was held without llr_ready");
      end
      held_pending = (llr_valid === 1'b1) && (llr_ready !== 1'b1);
      held_beat    = {llr_carrier, llr_last, llr_data};
      if (!llr_ready) begin
        east_always_ready = 1'b0;
      end

      // east beats against the case
      if (llr_valid && llr_ready) begin
        beats_accepted++;
        if (east_tally) begin
          if (tally_beats > 0 && int'(llr_carrier) != tally_carrier) begin
            fail($sformatf("east beat %0d of a burst of carrier %0d carries carrier %0d", tally_beats, tally_carrier, llr_carrier));
          end
          tally_carrier = int'(llr_carrier);
          tally_beats++;
          if (llr_last != (tally_beats == BEATS_PER_BURST)) begin
            fail($sformatf("carrier %0d: llr_last is %0d on east beat %0d of the burst", llr_carrier, llr_last, tally_beats - 1));
          end
          if (llr_last || tally_beats == BEATS_PER_BURST) begin
            tallied.push_back(tally_carrier);
            tally_beats = 0;
          end
        end else if (!scoreboard_on || expected_index >= expected_count) begin
          fail($sformatf("unexpected east beat: carrier %0d last %0d data %08h", llr_carrier, llr_last, llr_data));
        end else begin
          want = expected[expected_index];
          if (want[39:36] != {1'b0, llr_carrier} || want[32] != llr_last || want[31:0] != llr_data) begin
            mismatches++;
            fail($sformatf("case %s, east beat %0d: carrier %0d beat %0d expected %08h (last %0d), got %08h (carrier %0d, last %0d)",
                           case_name, expected_index, want[39:36], beat_in_burst, want[31:0], want[32], llr_data, llr_carrier, llr_last));
          end
          expected_index++;
          beat_in_burst = want[32] ? 0 : beat_in_burst + 1;
        end
        if (llr_last) begin
          burst_finished(int'(llr_carrier));
          skip_lost_bursts();
        end
      end

      // slot timer and write parity
      if (slot_timer == SLOT_TOGGLE_AT && !strobe_taken) begin
        write_parity   = !write_parity;
        parity_changed = cycle;
      end
      if (strobe_taken) begin
        slot_timer = 0;
      end else begin
        slot_timer = (slot_timer >= SLOT_CYCLES - 1) ? 0 : slot_timer + 1;
      end
      strobe_acting = ts_strobe;
    end
  end

  // ------------------------------------------------------ ring clock checks --
  bit ring_in_valid_sampled = 1'b0;

  always @(posedge ring_clk) begin
    if (!reset_applied) begin
      ring_up = 1'b0;
    end else if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
      ring_up            = 1'b0;
      if (ring_reset_edges >= 2 && (ring_out_valid !== 1'b0 || ring_out !== 8'h00)) begin
        fail("ring_out_valid or ring_out not 0 during ring reset");
      end
    end else begin
      ring_reset_edges = 0;
      ring_release_edges++;
      if (ring_release_edges > RING_RELEASE) begin
        ring_up = 1'b1;
        if (ring_out_valid !== ring_in_valid_sampled) begin
          fail($sformatf("ring_out_valid is %0d one ring cycle after ring_in_valid %0d", ring_out_valid, ring_in_valid_sampled));
        end
      end else if (ring_out_valid === 1'b1 && !ring_in_valid_sampled) begin
        fail("ring_out_valid with no beat in, after ring reset");
      end
    end
    ring_in_valid_sampled = ring_rst_n && ring_in_valid;
  end

  // --------------------------------------------------------------- resets --
  realtime release_time = 0;

  task automatic reset_pulse(input bit core, input bit ring, input real length_ns = RESET_NS);
    reset_applied = 1'b1;
    release_time = $realtime + length_ns;
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    #(length_ns);

    // set with the pin, so that a clock edge at the same instant sees both
    if (core) begin
      core_rise_time = $realtime;
      rst_n          = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic wait_core_up();
    @(posedge clk);
    while (!(rst_n && smp_ready === 1'b1)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_ring_up();
    @(posedge ring_clk);
    while (!ring_up) begin
      @(posedge ring_clk);
    end
  endtask

  // The crossing serves requests once both sides are out of reset
  task automatic wait_both_up();
    wait_core_up();
    wait_ring_up();
    while ($realtime < core_rise_time + RING_SEES_CORE_NS + RING_PERIOD_NS) begin
      @(posedge ring_clk);
    end
  endtask

  // ------------------------------------------------------------ ring master --
  longint      last_valid_edge = -100;
  longint      last_served_d0  = -100;
  bit          ring_owner      = 1'b0;
  logic [15:0] mirror [256];
  logic [15:0] mirror_mask [256];
  bit          mirror_static [256];
  logic [15:0] rdata_value     = '0;
  bit          rdata_known     = 1'b1;

  function automatic void mirror_defaults();
    for (int a = 0; a < 256; a++) begin
      mirror[a]        = 16'h0000;
      mirror_mask[a]   = 16'h0000;
      mirror_static[a] = 1'b1;
    end
    mirror[ADDR_ID]              = ID_VALUE;
    mirror[ADDR_CARRIER_EN]      = 16'h003F;
    mirror[ADDR_SCALE]           = 16'h0660;
    mirror_mask[ADDR_CARRIER_EN] = 16'h003F;
    mirror_mask[ADDR_TSC_A]      = 16'h0FFF;
    mirror_mask[ADDR_TSC_B]      = 16'h003F;
    mirror_mask[ADDR_SCALE]      = 16'h0FF3;
    for (int a = int'(ADDR_STROBES_IGNORED); a <= int'(ADDR_STATUS); a++) begin
      mirror_static[a] = 1'b0;
    end
  endfunction

  task automatic ring_acquire();
    while (ring_owner) begin
      @(posedge ring_clk);
    end
    ring_owner = 1'b1;
  endtask

  task automatic ring_release();
    ring_owner = 1'b0;
  endtask

  // Up to eight beats, the first at [63:56]; returns the node's output of
  // each beat. The caller is at a ring edge, and the node samples the first
  // beat at the next one.
  task automatic ring_send_now(input logic [63:0] frame, input int beats, input bit for_node,
                               output logic [63:0] reply, output logic [7:0] reply_valid, output longint h_edge);
    reply       = '0;
    reply_valid = '0;
    h_edge      = ring_cycle + 1;
    #(DRIVE_NS);
    ring_in       = frame[63:56];
    ring_in_valid = 1'b1;
    for (int step = 1; step <= beats + 1; step++) begin
      @(posedge ring_clk);
      if (step >= 2) begin
        reply[63 - 8 * (step - 2) -: 8] = ring_out;
        reply_valid[9 - step]           = ring_out_valid;
      end
      #(DRIVE_NS);
      if (step < beats) begin
        ring_in = frame[63 - 8 * step -: 8];
      end else if (step == beats) begin
        ring_in       = 8'h00;
        ring_in_valid = 1'b0;
      end
    end
    last_valid_edge = h_edge + beats - 1;
    if (for_node && beats >= 4) begin
      last_served_d0 = h_edge + 3;
    end
  endtask

  // The same, after the idle cycle between frames and, for a frame that this
  // node serves, with its H beat 'spacing' ring cycles after the D0 beat of
  // the last complete frame that the node served
  task automatic ring_send(input logic [63:0] frame, input int beats, input bit for_node, input int spacing,
                           output logic [63:0] reply, output logic [7:0] reply_valid, output longint h_edge);
    @(posedge ring_clk);
    while ((ring_cycle + 1 < last_valid_edge + 2) || (for_node && ring_cycle + 1 - last_served_d0 < spacing)) begin
      @(posedge ring_clk);
    end
    ring_send_now(frame, beats, for_node, reply, reply_valid, h_edge);
  endtask

  // A request for this node, checked beat by beat: H comes back with DONE
  // set, A always passes, D1 and D0 pass unless a read is served, and then
  // carry the previous read's result where the bench knows it
  task automatic ring_request(input bit write, input logic [7:0] address, input logic [15:0] data, input int spacing,
                              output bit answered, output bit error, output logic [15:0] returned);
    logic [63:0] reply;
    logic [7:0]  reply_valid;
    longint      h_edge;
    ring_send({write, 7'b0, address, data, 32'h0}, 4, 1'b1, spacing, reply, reply_valid, h_edge);
    answered = (reply_valid == 8'hF0);
    error    = reply[61];
    returned = reply[47:32];
    if (!answered) begin
      return;
    end
    if (reply[63:56] != {write, 1'b1, error, 5'd0}) begin
      fail($sformatf("ring: request H %02h came back as %02h", {write, 7'b0}, reply[63:56]));
    end
    if (reply[55:48] != address) begin
      fail($sformatf("ring: request address %02h came back as %02h", address, reply[55:48]));
    end
    if ((write || error) && returned != data) begin
      fail($sformatf("ring: %s %s data %04h came back as %04h", error ? "refused" : "served", write ? "write" : "read", data, returned));
    end
    if (error) begin
      return;
    end
    if (write) begin
      mirror[address] = (mirror[address] & ~mirror_mask[address]) | (data & mirror_mask[address]);
      if (address == ADDR_CARRIER_EN) begin
        carrier_enable = data[5:0];
      end
    end else begin
      if (rdata_known && returned != rdata_value) begin
        fail($sformatf("ring: read of %02h returned %04h, the previous read's result is %04h", address, returned, rdata_value));
      end
      rdata_known = mirror_static[address];
      rdata_value = mirror[address];
    end
  endtask

  task automatic request_ok(input bit write, input logic [7:0] address, input logic [15:0] data);
    bit          answered;
    bit          error;
    logic [15:0] returned;
    ring_request(write, address, data, SPACING, answered, error, returned);
    if (!answered || error) begin
      fail($sformatf("ring: %s of %02h refused (answered %0d, ERR %0d)", write ? "write" : "read", address, answered, error));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    ring_acquire();
    request_ok(1'b1, address, data);
    ring_release();
  endtask

  // Two frames, the second returning what the first read
  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    bit          answered;
    bit          error;
    ring_acquire();
    request_ok(1'b0, address, 16'h0000);
    ring_request(1'b0, address, 16'h0000, SPACING, answered, error, value);
    ring_release();
    if (!answered || error) begin
      fail($sformatf("ring: read of %02h refused (answered %0d, ERR %0d)", address, answered, error));
    end else if (mirror_static[address] && value != mirror[address]) begin
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, mirror[address]));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] want, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value != want) begin
      fail($sformatf("register %02h (%s) reads %04h, expected %04h", address, what, value, want));
    end
  endtask

  task automatic check_static_registers();
    logic [15:0] value;
    for (int a = 0; a < 16; a++) begin
      if (mirror_static[a]) begin
        reg_read(8'(a), value);
      end
    end
  endtask

  function automatic bit frame_served(input logic [31:0] frame, input logic [63:0] reply, input logic [7:0] reply_valid);
    return reply_valid == 8'hF0 && reply[63:56] == {frame[31], 2'b10, 5'd0} && reply[55:48] == frame[23:16]
           && (!frame[31] || reply[47:32] == frame[15:0]);
  endfunction

  // A request whose H beat the node samples at ring edge 'edges' after
  // 'release_time'; returns whether it was served or refused
  task automatic request_after_release(input logic [31:0] frame, input int edges, output bit served, output bit refused,
                                       output logic [63:0] reply);
    logic [7:0] reply_valid;
    longint     h_edge;
    int         counted;
    @(posedge ring_clk);
    while ($realtime + RING_PERIOD_NS < release_time) begin
      @(posedge ring_clk);
    end
    for (counted = 1; counted < edges; counted++) begin
      @(posedge ring_clk);
    end
    ring_send_now({frame, 32'h0}, 4, 1'b1, reply, reply_valid, h_edge);
    served  = frame_served(frame, reply, reply_valid);
    refused = reply_valid == 8'hF0 && reply[63:56] == {frame[31], 7'b1100000};
    if (reply_valid == 8'hF0 && !reply[61] && !served) begin
      fail($sformatf("ring: request %08h after reset came back as %08h", frame, reply[63:32]));
    end
  endtask

  // ------------------------------------------------------------ east ready --
  int     ready_mode        = 0;
  int     ready_percent     = 100;
  longint ready_phase_end   = 0;
  longint stall_until       = -1;
  int     long_stall_cycles = 0;
  int     long_stall_slot   = 0;
  bit     long_stall_done   = 1'b0;
  bit     valid_while_stalled = 1'b0;

  // ready_mode 3 leaves llr_ready to the test
  always @(posedge clk) begin
    if (ready_mode == 0) begin
      llr_ready <= 1'b1;
    end else if (ready_mode != 3) begin
      // one long stall, early in the output of the case's last timeslot
      if (!long_stall_done && long_stall_cycles > 0 && slot_strobes.size() >= long_stall_slot
          && llr_valid && llr_ready && beat_in_burst == 2) begin
        long_stall_done = 1'b1;
        stall_until     = cycle + long_stall_cycles;
        $display("[%t] east stream stalled for %0d cycles", $realtime, long_stall_cycles);
      end
      if (ready_mode == 1 && cycle >= ready_phase_end) begin
        ready_phase_end = cycle + 200 + random_below(3000);
        case (random_below(5))
          0: ready_percent = 100;
          1: ready_percent = 90;
          2: ready_percent = 50;
          3: ready_percent = 10;
          default: begin
            ready_percent   = 0;
            ready_phase_end = cycle + 1 + random_below(400);
          end
        endcase
      end
      if (cycle < stall_until) begin
        llr_ready <= 1'b0;
        if (llr_valid === 1'b1) begin
          valid_while_stalled = 1'b1;
        end
      end else begin
        llr_ready <= (ready_mode == 2) || (random_below(100) < ready_percent);
      end
    end
  end

  // ----------------------------------------------------------- case replay --
  bit     replay_abort = 1'b0;
  bit     replay_done  = 1'b0;
  bit     writes_done  = 1'b0;

  task automatic case_ring_writes();
    wait_both_up();
    for (int i = 0; i < stim_count; i++) begin
      if (int'(stim[i][79:76]) == KIND_RING) begin
        reg_write(stim[i][23:16], stim[i][15:0]);
      end
    end
    writes_done = 1'b1;
  endtask

  // Event cycle n of the case is sampled at the n-th clock edge after the
  // core's reset ended, where the slot timer is 0; inputs change DRIVE_NS
  // after the edge before
  task automatic replay_events();
    longint edge_at;
    longint drive_cycle;
    longint at;
    bit     delayed;
    int     kind;
    replay_done = 1'b0;
    @(posedge clk);
    edge_at     = cycle - core_up_cycle;
    drive_cycle = -1;
    delayed     = 1'b0;
    at          = 0;
    for (int i = 0; i < stim_count && !replay_abort; i++) begin
      kind = int'(stim[i][79:76]);
      at   = at + longint'(stim[i][95:80]);
      if (kind == KIND_RING) begin
        continue;
      end
      if (at != drive_cycle) begin
        if (at <= edge_at) begin
          fail($sformatf("case %s: event %0d at cycle %0d lies before the replay could start (%0d)", case_name, i, at, edge_at));
          at = edge_at + 1;
        end
        while (edge_at < at - 1 && !replay_abort) begin
          @(posedge clk);
          edge_at++;
          delayed = 1'b0;
          if (edge_at == drive_cycle) begin
            #(DRIVE_NS);
            delayed    = 1'b1;
            smp_valid  = 1'b0;
            smp_start  = 1'b0;
            ts_strobe  = 1'b0;
            west_final = 1'b0;
          end
        end
        if (replay_abort) begin
          break;
        end
        if (!delayed) begin
          #(DRIVE_NS);
          delayed = 1'b1;
        end
        drive_cycle = at;
      end
      case (kind)
        KIND_SAMPLE: begin
          smp_valid   = 1'b1;
          smp_start   = stim[i][68];
          smp_carrier = stim[i][66:64];
          smp_data    = stim[i][47:0];
        end
        KIND_STROBE: begin
          ts_strobe = 1'b1;
          if (!writes_done) begin
            fail($sformatf("case %s: the ring writes were not done by the first strobe", case_name));
          end
        end
        KIND_FINAL: begin
          west_final = 1'b1;
        end
        default: begin
          fail($sformatf("case %s: event %0d has unknown kind %0d", case_name, i, kind));
        end
      endcase
    end
    @(posedge clk);
    #(DRIVE_NS);
    smp_valid  = 1'b0;
    smp_start  = 1'b0;
    ts_strobe  = 1'b0;
    west_final = 1'b0;
    replay_done = 1'b1;
  endtask

  // Replays the loaded case against the core reset that ended last
  task automatic start_case();
    scoreboard_clear();
    scoreboard_on = 1'b1;
    replay_abort  = 1'b0;
    writes_done   = 1'b0;
    fork
      case_ring_writes();
      replay_events();
    join_none
  endtask

  task automatic wait_case_done(input int limit_cycles);
    longint deadline;
    wait (replay_done);
    deadline = cycle + limit_cycles;
    while (expected_index < expected_count && cycle < deadline) begin
      @(posedge clk);
    end
    if (expected_index < expected_count) begin
      fail($sformatf("case %s: %0d of %0d east beats after %0d cycles", case_name, expected_index, expected_count, limit_cycles));
    end
    repeat (2000) begin
      @(posedge clk);
    end
    if (sequencer_busy) begin
      fail($sformatf("case %s: a timeslot is still in process at the end", case_name));
    end
  endtask

  // The bench's timeslots against the case's own account of them
  task automatic check_timeslots();
    string prefix;
    int    t;
    if (!meta.exists("timeslots") || slot_strobes.size() + lost_timeslots != meta["timeslots"]) begin
      fail($sformatf("case %s: %0d timeslots processed and %0d lost, the case expects %0d", case_name, slot_strobes.size(),
                     lost_timeslots, meta.exists("timeslots") ? meta["timeslots"] : -1));
      return;
    end
    t = 0;
    foreach (slot_strobes[i]) begin
      while (timeslot_lost[t]) begin
        t++;
      end
      prefix = $sformatf("timeslot_%0d_", t);
      t++;
      if (meta.exists({prefix, "strobe"}) && slot_strobes[i] != meta[{prefix, "strobe"}]) begin
        fail($sformatf("case %s: timeslot %0d began at cycle %0d, the case expects %0d", case_name, i, slot_strobes[i], meta[{prefix, "strobe"}]));
      end
      if (meta.exists({prefix, "final_sample"}) && slot_finals[i] != meta[{prefix, "final_sample"}]) begin
        fail($sformatf("case %s: timeslot %0d final sample at cycle %0d, the case expects %0d", case_name, i, slot_finals[i], meta[{prefix, "final_sample"}]));
      end
      if (meta.exists({prefix, "carriers"}) && slot_carriers[i] != meta[{prefix, "carriers"}]) begin
        fail($sformatf("case %s: timeslot %0d processes carriers %02h, the case expects %02h", case_name, i, slot_carriers[i], meta[{prefix, "carriers"}]));
      end
    end
  endtask

  // Counters against the case and against the bench's own count
  task automatic check_counters(input bit clear);
    logic [15:0] value;
    string       names [4];
    logic [7:0]  addresses [4];
    int          own [4];
    names     = '{"strobes_ignored", "samples_dropped", "bursts_dropped", "bursts_done"};
    addresses = '{ADDR_STROBES_IGNORED, ADDR_SAMPLES_DROPPED, ADDR_BURSTS_DROPPED, ADDR_BURSTS_DONE};
    own       = '{strobes_ignored, beats_dropped_west, -1, bursts_seen};
    for (int i = 0; i < 4; i++) begin
      int want;
      reg_read(addresses[i], value);
      want = meta.exists(names[i]) ? meta[names[i]] : -1;
      want += (i == 0) ? lost_timeslots : (i == 3) ? -lost_bursts : 0;
      if (!meta.exists(names[i])) begin
        fail($sformatf("case %s: the meta file gives no %s", case_name, names[i]));
      end else if (int'(value) != want) begin
        fail($sformatf("case %s: %s reads %0d, the case expects %0d", case_name, names[i], value, want));
      end
      if (own[i] >= 0 && int'(value) != own[i]) begin
        fail($sformatf("case %s: %s reads %0d, the bench counts %0d", case_name, names[i], value, own[i]));
      end
      if (clear) begin
        reg_write(addresses[i], random_word()[15:0]);
        reg_expect(addresses[i], 16'h0000, "count after a write");
      end
    end
  endtask

  // ---------------------------------------------------------- STATUS read --
  // The core samples STATUS between the request's D0 beat and its
  // completion; a field is judged only when the bench's bookkeeping held it
  // still over that window
  bit status_polling = 1'b0;

  task automatic status_check();
    logic [15:0] value;
    logic [15:0] returned;
    longint      window_start;
    longint      window_end;
    int          next_carrier;
    int          after_carrier;
    int          ran_last;
    bit          busy_then;
    bit          parity_then;
    bit          answered;
    bit          error;
    ring_acquire();
    ring_request(1'b0, ADDR_STATUS, 16'h0000, SPACING, answered, error, returned);
    window_start  = cycle - 12;
    window_end    = cycle + 48;
    busy_then     = sequencer_busy;
    parity_then   = write_parity;
    next_carrier  = processing_order.size() > 0 ? processing_order[0] : -1;
    after_carrier = processing_order.size() > 1 ? processing_order[1] : next_carrier;
    ran_last      = carrier_ran_last;
    ring_request(1'b0, ADDR_STATUS, 16'h0000, SPACING, answered, error, value);
    ring_release();
    if (!answered || error) begin
      fail("ring: STATUS read refused");
      return;
    end
    if (busy_changed < window_start || busy_changed > window_end) begin
      if (value[0] != busy_then) begin
        fail($sformatf("STATUS busy reads %0d, expected %0d", value[0], busy_then));
      end
      if (!busy_then && int'(value[4:2]) != ran_last) begin
        fail($sformatf("STATUS carrier reads %0d while idle, expected %0d", value[4:2], ran_last));
      end
      if (busy_then && int'(value[4:2]) != next_carrier && int'(value[4:2]) != after_carrier) begin
        fail($sformatf("STATUS carrier reads %0d, expected %0d or %0d", value[4:2], next_carrier, after_carrier));
      end
    end
    if ((parity_changed < window_start || parity_changed > window_end) && value[1] != parity_then) begin
      fail($sformatf("STATUS P reads %0d, expected %0d", value[1], parity_then));
    end
    if (value[15:5] != 0) begin
      fail($sformatf("STATUS unused bits read %04h", value));
    end
  endtask

  task automatic poll_status(input int every_cycles);
    while (status_polling) begin
      repeat (every_cycles) begin
        @(posedge clk);
      end
      if (status_polling) begin
        status_check();
      end
    end
  endtask

  // ------------------------------------------------------------ west beats --
  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic west_beats(input logic [2:0] carrier, input bit start, input int count);
    for (int i = 0; i < count; i++) begin
      clk_step();
      smp_valid   = 1'b1;
      smp_carrier = carrier;
      smp_start   = start && (i == 0);
      smp_data    = {random_word()[15:0], random_word()};
    end
    clk_step();
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  task automatic strobe_pulse();
    clk_step();
    ts_strobe = 1'b1;
    clk_step();
    ts_strobe = 1'b0;
  endtask

  // A beat offered from the last clock edge of a core reset until it is taken
  task automatic west_beat_at_release(input logic [2:0] carrier);
    @(posedge clk);
    while ($realtime + clk_high_ns + clk_low_ns < release_time) begin
      @(posedge clk);
    end
    #(DRIVE_NS);
    smp_valid   = 1'b1;
    smp_carrier = carrier;
    smp_start   = 1'b0;
    smp_data    = {random_word()[15:0], random_word()};
    do begin
      @(posedge clk);
    end while (!(rst_n && smp_ready === 1'b1));
    #(DRIVE_NS);
    smp_valid = 1'b0;
  endtask

  // ------------------------------------------------------------- figures --
  task automatic print_figures();
    if (east_always_ready && deadlines_checked > 0) begin
      $display("FIGURE burst_cycles %0d", burst_cycles_max);
      $display("FIGURE deadline_slack_cycles %0d", slack_min);
    end
  endtask

  // ------------------------------------------------------------ case runs --
  // Configuration written while the last timeslot is processed must not
  // reach it, because the sequencer works from the copy taken at its strobe
  task automatic rewrite_config();
    int last_slot;
    last_slot = meta.exists("timeslots") ? meta["timeslots"] : 1;
    while (!(slot_strobes.size() == last_slot && sequencer_busy)) begin
      @(posedge clk);
    end
    repeat (3000) begin
      @(posedge clk);
    end
    reg_write(ADDR_CARRIER_EN, 16'h0015);
    reg_write(ADDR_TSC_A, mirror[ADDR_TSC_A] ^ 16'h0FFF);
    reg_write(ADDR_TSC_B, mirror[ADDR_TSC_B] ^ 16'h003F);
    reg_write(ADDR_SCALE, 16'h0FF3);
    $display("[%t] configuration rewritten while timeslot %0d is processed", $realtime, slot_strobes.size() - 1);
  endtask

  // stalls: 0 none, 1 random with one long stall in the last timeslot,
  // 2 one stall in the first timeslot beyond what the timeslot can absorb
  task automatic case_test(input string name, input int stalls, input bit status, input bit rewrite = 1'b0);
    load_case(name);
    mirror_defaults();
    if (stalls == 1) begin
      ready_mode        = 1;
      long_stall_cycles = 20000;
      long_stall_slot   = meta.exists("timeslots") ? meta["timeslots"] : 1;
    end else if (stalls == 2) begin
      ready_mode        = 2;
      long_stall_cycles = 25000;
      long_stall_slot   = 1;
    end
    wait_core_up();
    start_case();
    if (status) begin
      status_polling = 1'b1;
      fork
        poll_status(4000);
      join_none
    end
    if (rewrite) begin
      fork
        rewrite_config();
      join_none
    end
    wait_case_done(250000);
    status_polling = 1'b0;
    check_timeslots();
    check_counters(1'b1);
    if (stalls != 0 && !long_stall_done) begin
      fail("the long east stall was never applied");
    end
    if (stalls != 0 && !valid_while_stalled) begin
      fail("llr_valid never rose while llr_ready was held at 0");
    end
    if (stalls == 2 && lost_timeslots == 0) begin
      fail("the stall beyond the timeslot's budget lost no timeslot");
    end
    $display("[%t] case %s: %0d beats checked, %0d bursts, %0d mismatching beats", $realtime, name, expected_index, bursts_seen, mismatches);
  endtask

  // ------------------------------------------------------ registers test --
  task automatic register_test();
    logic [15:0] value;
    logic [15:0] patterns [4];
    logic [7:0]  writable [4];
    logic [7:0]  unused [10];
    logic [7:0]  forwarded [6];
    logic [63:0] frame;
    logic [63:0] reply;
    logic [7:0]  reply_valid;
    longint      h_edge;
    bit          answered;
    bit          error;
    logic [15:0] returned;
    longint      count_before;
    longint      count_after;

    patterns  = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    writable  = '{ADDR_CARRIER_EN, ADDR_TSC_A, ADDR_TSC_B, ADDR_SCALE};
    unused    = '{8'h05, 8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hFF};
    forwarded = '{8'h40, 8'hC0, 8'h60, 8'hFF, 8'h5F, 8'hE1};
    scoreboard_clear();
    scoreboard_on = 1'b1;
    wait_both_up();

    // reset values
    for (int a = 0; a < 16; a++) begin
      reg_read(8'(a), value);
      if (!mirror_static[a] && value != 0) begin
        fail($sformatf("register %02h reads %04h after reset, expected 0", a, value));
      end
    end

    // read and write
    foreach (writable[i]) begin
      foreach (patterns[j]) begin
        reg_write(writable[i], patterns[j]);
        reg_read(writable[i], value);
      end
    end
    reg_write(ADDR_CARRIER_EN, 16'h003F);
    reg_write(ADDR_TSC_A, 16'h0000);
    reg_write(ADDR_TSC_B, 16'h0000);
    reg_write(ADDR_SCALE, 16'h0660);

    // read-only and unused addresses
    reg_write(ADDR_ID, 16'h1234);
    reg_write(ADDR_STATUS, 16'hFFFF);
    foreach (unused[i]) begin
      reg_write(unused[i], 16'hFFFF);
      reg_read(unused[i], value);
    end
    check_static_registers();
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after a write");

    // chained reads, each returning the one before
    ring_acquire();
    request_ok(1'b0, ADDR_ID, 16'h0000);
    request_ok(1'b0, ADDR_SCALE, 16'h0000);
    request_ok(1'b0, ADDR_CARRIER_EN, 16'h0000);
    request_ok(1'b0, 8'h07, 16'h0000);
    request_ok(1'b0, ADDR_ID, 16'h0000);

    // frames for other nodes, back to back
    foreach (forwarded[i]) begin
      frame = {forwarded[i], ADDR_TSC_A, random_word()[15:0], 32'h0};
      ring_send(frame, 4, 1'b0, 0, reply, reply_valid, h_edge);
      if (reply_valid != 8'hF0 || reply[63:32] != frame[63:32]) begin
        fail($sformatf("ring: frame %08h with DONE set came back as %08h (valid %b)", frame[63:32], reply[63:32], reply_valid));
      end
    end
    for (int hop = 1; hop < 32; hop += 5) begin
      frame = {random_word()[0], 1'b0, random_word()[0], 5'(hop), ADDR_TSC_A, random_word()[15:0], 32'h0};
      ring_send(frame, 4, 1'b0, 0, reply, reply_valid, h_edge);
      if (reply_valid != 8'hF0 || reply[63:32] != {frame[63:61], 5'(hop - 1), frame[55:32]}) begin
        fail($sformatf("ring: frame %08h for a later node came back as %08h (valid %b)", frame[63:32], reply[63:32], reply_valid));
      end
    end
    ring_release();
    check_static_registers();

    // spacing, counted from the last served D0 beat to the next H beat
    for (int gap = 2; gap <= SPACING + 1; gap++) begin
      ring_acquire();
      request_ok(1'b1, ADDR_TSC_A, 16'h0100 + 16'(gap));
      ring_request(1'b1, ADDR_TSC_A, 16'h0200 + 16'(gap), gap, answered, error, returned);
      if (!answered || error != (gap < SPACING)) begin
        fail($sformatf("ring: a write %0d ring cycles after the last D0 beat came back with ERR %0d (answered %0d), expected ERR %0d",
                       gap, error, answered, gap < SPACING));
      end

      // a refused frame restarts the count
      if (answered && error) begin
        ring_request(1'b1, ADDR_TSC_A, 16'h0300 + 16'(gap), gap, answered, error, returned);
        if (!answered || !error) begin
          fail($sformatf("ring: a write %0d ring cycles after a refused frame's D0 beat came back with ERR %0d (answered %0d), expected ERR 1",
                         gap, error, answered));
        end
      end
      ring_release();
      reg_read(ADDR_TSC_A, value);
    end

    // a refused read leaves RDATA as the read before it loaded it
    ring_acquire();
    request_ok(1'b0, ADDR_SCALE, 16'h0000);
    ring_request(1'b0, ADDR_ID, 16'h0000, SPACING - 1, answered, error, returned);
    if (!answered || !error) begin
      fail($sformatf("ring: a read %0d ring cycles after the last D0 beat came back with ERR %0d (answered %0d), expected ERR 1",
                     SPACING - 1, error, answered));
    end
    request_ok(1'b0, ADDR_TSC_B, 16'h0000);
    ring_release();

    // cut frames leave H served but launch nothing; long ones pass the extra beats
    for (int beats = 1; beats <= 3; beats++) begin
      ring_acquire();
      frame = {8'h80, ADDR_TSC_A, 16'h0ABC, 32'h0};
      ring_send(frame, beats, 1'b1, SPACING, reply, reply_valid, h_edge);
      ring_release();
      if (reply_valid != 8'(8'hFF << (8 - beats)) || reply[63:56] != 8'hC0
          || (beats > 1 && reply[55:48] != ADDR_TSC_A) || (beats > 2 && reply[47:40] != 8'h0A)) begin
        fail($sformatf("ring: a %0d-beat write came back as %016h (valid %b)", beats, reply, reply_valid));
      end
      reg_read(ADDR_TSC_A, value);
    end
    ring_acquire();
    frame = {8'h80, ADDR_TSC_B, 16'h0015, 8'h80, 8'h03, 16'h0000};
    ring_send(frame, 6, 1'b1, SPACING, reply, reply_valid, h_edge);
    if (reply_valid != 8'hFC || reply[63:16] != {8'hC0, frame[55:16]}) begin
      fail($sformatf("ring: a 6-beat write came back as %016h (valid %b)", reply, reply_valid));
    end
    mirror[ADDR_TSC_B] = 16'h0015;
    ring_release();
    reg_read(ADDR_TSC_B, value);
    reg_write(ADDR_TSC_B, 16'h0000);

    // dropped samples: carriers 6 and 7, and a carrier with no start yet
    west_beats(3'd7, 1'b0, 20);
    west_beats(3'd6, 1'b1, 10);
    west_beats(3'd2, 1'b0, 7);
    reg_expect(ADDR_SAMPLES_DROPPED, 16'd37, "SAMPLES_DROPPED");
    reg_write(ADDR_SAMPLES_DROPPED, 16'hBEEF);
    reg_expect(ADDR_SAMPLES_DROPPED, 16'd0, "SAMPLES_DROPPED after a write");

    // bursts of disabled carriers are not processed
    reg_write(ADDR_CARRIER_EN, 16'h0000);
    for (int c = 0; c < CARRIERS; c++) begin
      west_beats(3'(c), 1'b1, 3);
    end
    status_check();

    // saturation, then strobes that find nothing to process
    west_beats(3'd7, 1'b0, 65540);
    reg_expect(ADDR_SAMPLES_DROPPED, 16'hFFFF, "SAMPLES_DROPPED saturated");
    status_check();
    strobe_pulse();
    repeat (300) begin
      @(posedge clk);
    end
    status_check();
    reg_write(ADDR_CARRIER_EN, 16'h003F);
    strobe_pulse();
    strobe_pulse();
    repeat (3000) begin
      @(posedge clk);
    end
    status_check();
    reg_expect(ADDR_STROBES_IGNORED, 16'd0, "STROBES_IGNORED");
    reg_expect(ADDR_BURSTS_DONE, 16'd0, "BURSTS_DONE");
    reg_expect(ADDR_BURSTS_DROPPED, 16'd0, "BURSTS_DROPPED");

    // a clear among increments: the count restarts between D0 and completion
    fork
      west_beats(3'd7, 1'b0, 4000);
      begin
        repeat (1500) begin
          @(posedge clk);
        end
        ring_acquire();
        count_before = west_accepted;
        ring_request(1'b1, ADDR_SAMPLES_DROPPED, 16'h0001, SPACING, answered, error, returned);
        repeat (REQUEST_CYCLES) begin
          @(posedge ring_clk);
        end
        count_after = west_accepted;
        ring_release();
        if (!answered || error) begin
          fail("ring: counter clear refused");
        end
      end
    join
    reg_read(ADDR_SAMPLES_DROPPED, value);
    if (longint'(value) > west_accepted - count_before || longint'(value) < west_accepted - count_after) begin
      fail($sformatf("SAMPLES_DROPPED reads %0d after a clear among increments, expected %0d to %0d",
                     value, west_accepted - count_after, west_accepted - count_before));
    end
    check_static_registers();
  endtask

  // ------------------------------------------------------ core reset test --
  // A core reset in mid-traffic with a beat offered through its end, a
  // second one with a request at its end, then a fresh case from its start
  task automatic core_reset_test(input string interrupted, input string fresh);
    bit          served;
    bit          refused;
    logic [63:0] reply;
    logic [7:0]  reply_valid;
    longint      h_edge;
    load_case(interrupted);
    mirror_defaults();
    wait_core_up();
    start_case();
    while (beats_accepted < 40 && !replay_done) begin
      @(posedge clk);
    end
    if (replay_done) begin
      fail($sformatf("case %s ended before the reset", interrupted));
    end
    $display("[%t] core reset in mid-traffic: %0d beats out, %0d west beats in", $realtime, beats_accepted, west_accepted);
    replay_abort = 1'b1;
    wait (replay_done);
    scoreboard_on = 1'b0;
    ring_acquire();
    #(3.1);
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        repeat (3) begin
          @(posedge ring_clk);
        end
        ring_send_now({8'h80, ADDR_TSC_A, 16'h0123, 32'h0}, 4, 1'b1, reply, reply_valid, h_edge);
        if (reply_valid != 8'hF0 || reply[63:32] != {8'hE0, ADDR_TSC_A, 16'h0123}) begin
          fail($sformatf("ring: request during core reset came back as %08h (valid %b), expected ERR", reply[63:32], reply_valid));
        end
      end
      west_beat_at_release(3'd7);
    join
    ring_release();
    mirror_defaults();
    wait_both_up();
    check_static_registers();
    reg_expect(ADDR_SAMPLES_DROPPED, 16'd1, "SAMPLES_DROPPED after a beat in the first cycle");
    reg_expect(ADDR_STROBES_IGNORED, 16'd0, "STROBES_IGNORED after core reset");
    reg_expect(ADDR_BURSTS_DROPPED, 16'd0, "BURSTS_DROPPED after core reset");
    reg_expect(ADDR_BURSTS_DONE, 16'd0, "BURSTS_DONE after core reset");
    status_check();

    // frames pass during a core reset, and a request follows at its end
    ring_acquire();
    @(posedge ring_clk);
    #(3.1);
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        ring_send_now({8'h02, 8'h33, 16'h4455, 32'h0}, 4, 1'b0, reply, reply_valid, h_edge);
        if (reply_valid != 8'hF0 || reply[63:32] != {8'h01, 8'h33, 16'h4455}) begin
          fail($sformatf("ring: frame for a later node during core reset came back as %08h (valid %b)", reply[63:32], reply_valid));
        end
        request_after_release({8'h80, ADDR_TSC_B, 16'h002A}, 1, served, refused, reply);
        $display("[%t] request at the core reset's end: %s (%08h)", $realtime, served ? "served" : "not served", reply[63:32]);
      end
    join
    ring_release();
    mirror_defaults();
    if (served) begin
      mirror[ADDR_TSC_B] = 16'h002A;
    end
    wait_both_up();
    check_static_registers();
    reg_write(ADDR_TSC_B, 16'h0000);

    // fresh case, timed from the last reset's end
    load_case(fresh);
    start_case();
    wait_case_done(250000);
    check_timeslots();
    check_counters(1'b0);
  endtask

  // ---------------------------------------------------- reset in processing --
  // A core reset inside the first pass of carrier 0, before any east beat,
  // then the same case again from the start
  localparam int PROCESSING_RESET_AFTER = 300;

  task automatic processing_reset_test(input string name);
    // case events count from the end of a core reset
    ring_acquire();
    @(posedge clk);
    #(2.3);
    reset_pulse(1'b1, 1'b0);
    ring_release();
    mirror_defaults();
    wait_both_up();

    // reset while the timeslot is processed
    load_case(name);
    start_case();
    @(posedge clk);
    while (slot_strobes.size() == 0 && !replay_done) begin
      @(posedge clk);
    end
    // the case ends on the strobe's pin, which acts at the edge just passed
    #(DRIVE_NS);
    if (slot_strobes.size() == 0) begin
      fail($sformatf("case %s: no strobe was accepted before the reset", name));
    end
    repeat (PROCESSING_RESET_AFTER) begin
      @(posedge clk);
    end
    if (beats_accepted != 0) begin
      fail($sformatf("case %s: %0d east beats before the reset in processing", name, beats_accepted));
    end
    $display("[%t] core reset %0d cycles after the accepted strobe", $realtime, PROCESSING_RESET_AFTER);
    replay_abort = 1'b1;
    wait (replay_done);
    scoreboard_on = 1'b0;
    ring_acquire();
    @(posedge clk);
    #(2.3);
    reset_pulse(1'b1, 1'b0);
    ring_release();

    // nothing of the cut timeslot remains
    mirror_defaults();
    wait_both_up();
    check_static_registers();
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after a reset in processing");
    reg_expect(ADDR_BURSTS_DONE, 16'd0, "BURSTS_DONE after a reset in processing");

    // fresh replay, checked bit by bit
    load_case(name);
    start_case();
    wait_case_done(250000);
    check_timeslots();
    check_counters(1'b0);
  endtask

  // ------------------------------------------------------- test_mode reset --
  // With test_mode at 1 the reset synchronizers pass the pins straight
  // through, so smp_ready rises at the first clk edge after rst_n does and
  // the bench sees it at the second. Once test_mode is back at 0 the
  // synchronizer holds the core for two more edges.
  task automatic test_mode_reset_test();
    logic [15:0] value;
    wait_both_up();
    ring_acquire();
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;
    reset_pulse(1'b1, 1'b1);
    ring_release();
    mirror_defaults();
    rdata_known = 1'b1;
    rdata_value = 16'h0000;
    wait_core_up();
    #(DRIVE_NS);
    if (ready_delay_last != 2) begin
      fail($sformatf("test_mode: smp_ready seen %0d clk edges after rst_n rose, expected 2", ready_delay_last));
    end
    wait_both_up();
    check_static_registers();
    reg_write(ADDR_TSC_A, 16'h0A5C);
    reg_expect(ADDR_TSC_A, 16'h0A5C, "TSC_A with test_mode at 1");
    west_beats(3'd6, 1'b0, 5);
    reg_expect(ADDR_SAMPLES_DROPPED, 16'd5, "SAMPLES_DROPPED with test_mode at 1");

    // back to functional mode while both resets are high
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    reg_read(ADDR_ID, value);
    ring_acquire();
    @(posedge clk);
    #(DRIVE_NS);
    reset_pulse(1'b1, 1'b0);
    ring_release();
    mirror_defaults();
    wait_core_up();
    #(DRIVE_NS);
    if (ready_delay_last < 3) begin
      fail($sformatf("smp_ready seen %0d clk edges after rst_n rose with test_mode at 0, expected 3 or more", ready_delay_last));
    end
    wait_both_up();
    check_static_registers();
    reg_expect(ADDR_SAMPLES_DROPPED, 16'd0, "SAMPLES_DROPPED after core reset");
  endtask

  // ------------------------------------------------------ ring reset test --
  // A ring reset in mid-traffic cut into a request; processing carries on
  task automatic ring_reset_test(input string name);
    bit          served;
    bit          refused;
    logic [63:0] reply;
    logic [63:0] cut_reply;
    logic [7:0]  reply_valid;
    longint      h_edge;
    load_case(name);
    mirror_defaults();
    wait_core_up();
    start_case();
    wait (writes_done);
    while (beats_accepted < 10 && expected_index < expected_count) begin
      @(posedge clk);
    end
    if (expected_index == expected_count) begin
      fail($sformatf("case %s ended before the reset", name));
    end
    ring_acquire();
    $display("[%t] ring reset in mid-traffic: %0d beats out", $realtime, beats_accepted);
    fork
      ring_send({8'h00, ADDR_STATUS, 16'h0000, 32'h0}, 4, 1'b1, SPACING, cut_reply, reply_valid, h_edge);
      begin
        wait (ring_in_valid == 1'b1);
        #(RING_PERIOD_NS + 5.3);
        reset_pulse(1'b0, 1'b1);
      end
      begin
        wait (ring_rst_n == 1'b0);
        request_after_release({8'h00, ADDR_ID, 16'h0000}, 3, served, refused, reply);
        $display("[%t] request at the ring reset's end: %s (%08h)", $realtime, served ? "served" : "not served", reply[63:32]);
        if (served && reply[47:32] != 16'h0000) begin
          fail($sformatf("ring: the first read after ring reset returned %04h, expected 0", reply[47:32]));
        end
        if (refused) begin
          fail("ring: request refused after a ring reset alone, the core was not in reset");
        end
      end
    join
    rdata_known = 1'b1;
    rdata_value = served ? ID_VALUE : 16'h0000;
    ring_release();
    wait_both_up();
    check_static_registers();
    wait_case_done(250000);
    check_timeslots();
    check_counters(1'b0);
  endtask

  // ----------------------------------------------------------- reset sweep --
  // A request in flight, and a reset whose start steps one core cycle at a
  // time from its H beat to past the request's completion
  task automatic sweep_point(input bit core, input bit ring, input real offset_ns, input int step);
    bit          write;
    bit          served;
    bit          refused;
    bit          at_release;
    bit          served_h;
    bit          held;
    bit          may_hold;
    bit          pending;
    logic [31:0] frame;
    logic [63:0] reply;
    logic [63:0] swept_reply;
    logic [7:0]  reply_valid;
    longint      h_edge;
    logic [15:0] old_tsc_a;
    logic [15:0] new_tsc_a;
    logic [15:0] old_rdata;
    logic [15:0] first_rdata;
    logic [15:0] value;
    logic [15:0] marker;
    bit          answered;
    bit          error;
    int          first_edge;

    write      = (step % 2) == 0;
    old_tsc_a  = mirror[ADDR_TSC_A];
    new_tsc_a  = 16'((step * 37 + 5) & 16'h07FF) | 16'h0800;
    old_rdata  = rdata_value;
    marker     = 16'((step * 11 + 1) & 16'h003F);
    frame      = write ? {8'h80, ADDR_TSC_A, new_tsc_a} : {8'h00, ADDR_ID, 16'h0000};
    first_edge = ring ? 3 : 1;
    at_release = ring || (step % 3) != 2;
    served     = 1'b0;

    ring_acquire();
    fork
      ring_send({frame, 32'h0}, 4, 1'b1, SPACING, swept_reply, reply_valid, h_edge);
      begin
        wait (ring_in_valid == 1'b1);
        #(RING_PERIOD_NS - DRIVE_NS + offset_ns);
        reset_pulse(core, ring);
      end
      begin
        wait (core ? !rst_n : !ring_rst_n);
        if (at_release) begin
          request_after_release({8'h80, ADDR_TSC_B, marker}, first_edge, served, refused, reply);
          if (ring && !core && refused) begin
            fail($sformatf("sweep step %0d: request refused after a ring reset alone", step));
          end
        end
      end
    join

    // A request whose H was served before the ring side saw the core reset,
    // and whose D0 came after, is launched once the core runs again. The
    // ring side sees the reset at the second or third ring edge after rst_n
    // falls, so D0, three edges after H, comes later when rst_n falls before
    // H's edge, and may come on either side when it falls in the ring cycle
    // after. A later fall finds the request launched, and it is lost.
    served_h = core && !ring && reply_valid[7] && swept_reply[63:61] == {frame[31], 2'b10};
    held     = served_h && offset_ns < 0.0;
    may_hold = served_h && offset_ns >= 0.0 && offset_ns < RING_PERIOD_NS;
    pending  = held || may_hold;

    // with nothing in the crossing, a request is served from 153.3 ns after
    // rst_n rises, once the spacing allows
    if (core && !at_release && !pending) begin
      @(posedge ring_clk);
      while ($realtime + RING_PERIOD_NS < core_rise_time + RING_SEES_CORE_NS || ring_cycle + 1 - last_served_d0 < SPACING) begin
        @(posedge ring_clk);
      end
    end else begin
      if (core) begin
        wait_core_up();
      end
      wait_ring_up();
      while (pending && $realtime < core_rise_time + RING_SEES_CORE_NS + real'(REQUEST_CYCLES + 2) * RING_PERIOD_NS) begin
        @(posedge ring_clk);
      end
    end

    // the first read returns RDATA as the reset left it, or as a held read
    // loaded it
    rdata_known = 1'b0;
    if (core && !at_release && !pending) begin
      logic [63:0] early_reply;
      ring_send_now({8'h00, ADDR_TSC_B, 16'h0000, 32'h0}, 4, 1'b1, early_reply, reply_valid, h_edge);
      answered    = reply_valid == 8'hF0;
      error       = early_reply[61];
      first_rdata = early_reply[47:32];
    end else begin
      ring_request(1'b0, ADDR_TSC_B, 16'h0000, SPACING, answered, error, first_rdata);
    end
    if (!answered || error) begin
      fail($sformatf("sweep step %0d: request refused after the reset (answered %0d, ERR %0d)", step, answered, error));
    end
    if (ring && first_rdata != 16'h0000) begin
      fail($sformatf("sweep step %0d: the first read after ring reset returned %04h, expected 0", step, first_rdata));
    end
    if (held && !write && first_rdata != ID_VALUE) begin
      fail($sformatf("sweep step %0d: the first read after a read of the ID held over core reset returned %04h, expected %04h",
                     step, first_rdata, ID_VALUE));
    end else if (!ring && first_rdata != old_rdata && (write || first_rdata != ID_VALUE)) begin
      fail($sformatf("sweep step %0d: the first read after core reset returned %04h, expected %04h%s",
                     step, first_rdata, old_rdata, write ? "" : " or the ID"));
    end

    // the request at the reset's end took effect exactly when it was served
    if (core) begin
      mirror_defaults();
    end
    if (served) begin
      mirror[ADDR_TSC_B] = marker;
    end
    rdata_known = 1'b1;
    rdata_value = mirror[ADDR_TSC_B];
    request_ok(1'b0, ADDR_TSC_A, 16'h0000);
    rdata_known = 1'b0;
    ring_request(1'b0, ADDR_TSC_A, 16'h0000, SPACING, answered, error, value);
    if (!answered || error) begin
      fail($sformatf("sweep step %0d: read refused after the reset", step));
    end

    // a held write lands after a core reset, one that was launched leaves no
    // trace, and one cut by a ring reset lands whole or not at all
    if (core) begin
      if (held && write && value != new_tsc_a) begin
        fail($sformatf("sweep step %0d: TSC_A reads %04h after a write held over core reset, expected %04h", step, value, new_tsc_a));
      end else if (!(held && write) && value != 16'h0000 && !(may_hold && write && value == new_tsc_a)) begin
        fail($sformatf("sweep step %0d: TSC_A reads %04h after core reset, expected 0%s", step, value,
                       may_hold && write ? $sformatf(" or %04h", new_tsc_a) : ""));
      end
      mirror[ADDR_TSC_A] = value;
    end else if (write) begin
      if (offset_ns < 0.0 && value != old_tsc_a) begin
        fail($sformatf("sweep step %0d: TSC_A reads %04h, the write was cut before its H beat", step, value));
      end else if (offset_ns > RING_PERIOD_NS * real'(3 + REQUEST_CYCLES) && value != new_tsc_a) begin
        fail($sformatf("sweep step %0d: TSC_A reads %04h, the write had completed", step, value));
      end else if (value != old_tsc_a && value != new_tsc_a) begin
        fail($sformatf("sweep step %0d: TSC_A reads %04h, expected %04h or %04h", step, value, old_tsc_a, new_tsc_a));
      end
      mirror[ADDR_TSC_A] = value;
    end else if (value != old_tsc_a) begin
      fail($sformatf("sweep step %0d: TSC_A reads %04h, expected %04h", step, value, old_tsc_a));
    end
    rdata_known = 1'b1;
    rdata_value = mirror[ADDR_TSC_A];

    // and nothing arrives late
    request_ok(1'b1, ADDR_TSC_A, new_tsc_a ^ 16'h0555);
    request_ok(1'b0, ADDR_TSC_B, 16'h0000);
    request_ok(1'b0, ADDR_TSC_A, 16'h0000);
    request_ok(1'b0, ADDR_TSC_B, 16'h0000);
    ring_release();
  endtask

  task automatic reset_sweep_test(input int steps);
    real offset_ns;
    real clock_ns;
    clock_ns = clk_high_ns + clk_low_ns;
    wait_both_up();
    for (int domain = 0; domain < 3; domain++) begin
      for (int step = 0; step < steps; step++) begin
        offset_ns = -RING_PERIOD_NS + DRIVE_NS + 0.7 + real'(step) * clock_ns + real'(random_below(1000)) / 1000.0;
        sweep_point(domain != 1, domain != 0, offset_ns, step);
      end
      $display("[%t] reset sweep of %s: %0d steps", $realtime, domain == 0 ? "rst_n" : domain == 1 ? "ring_rst_n" : "both resets", steps);
    end
    check_static_registers();
  endtask

  // ------------------------------------------------------- planned traffic --
  // West beats and strobe pins by cycle, numbered from the end of the last
  // core reset: cycle 0 is the first in which smp_ready is 1
  logic [3:0] planned_beat [longint];
  bit         planned_strobe [longint];
  longint     plan_first = 0;

  function automatic void plan_clear();
    planned_beat.delete();
    planned_strobe.delete();
    plan_first = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void plan_beat(input longint at, input int carrier, input bit start);
    if (planned_beat.exists(at)) begin
      fail($sformatf("bench: two west beats planned for cycle %0d", at));
    end
    planned_beat[at] = {start, 3'(carrier)};
    if (at < plan_first) begin
      plan_first = at;
    end
  endfunction

  // Samples 'first' to 'last' of a burst, 'spacing' cycles apart from cycle 'at'
  function automatic void plan_burst(input int carrier, input longint at, input int spacing, input int first, input int last);
    for (int n = first; n <= last; n++) begin
      plan_beat(at + longint'(spacing) * longint'(n - first), carrier, n == 0);
    end
  endfunction

  function automatic void plan_strobe(input longint at);
    planned_strobe[at] = 1'b1;
    if (at < plan_first) begin
      plan_first = at;
    end
  endfunction

  // The cycle whose edge comes next, read between edges
  function automatic longint next_cycle();
    return cycle - core_up_cycle;
  endfunction

  // Drives the plan through cycle 'last_cycle' and returns just after its edge
  task automatic play_plan(input longint last_cycle);
    longint next;
    @(posedge clk);
    next = cycle + 1 - core_up_cycle;
    if (plan_first < next) begin
      fail($sformatf("bench: the plan starts in cycle %0d, the drive in cycle %0d", plan_first, next));
    end
    // idle cycles leave the inputs alone, which keeps the simulation fast
    while (next <= last_cycle) begin
      if (smp_valid || ts_strobe || planned_beat.exists(next) || planned_strobe.exists(next)) begin
        #(DRIVE_NS);
        smp_valid = planned_beat.exists(next);
        smp_start = 1'b0;
        if (smp_valid) begin
          {smp_start, smp_carrier} = planned_beat[next];
          smp_data = {random_word()[15:0], random_word()};
        end
        ts_strobe = planned_strobe.exists(next);
      end
      @(posedge clk);
      next++;
    end
    #(DRIVE_NS);
    smp_valid = 1'b0;
    smp_start = 1'b0;
    ts_strobe = 1'b0;
  endtask

  // ----------------------------------------------------------- slot edges --
  // The tests start from a core reset, one of them from the strobe of the
  // test before, and time their beats and strobes by the slot timer's
  // documented course: T is 1 in cycle 0, and after a strobe that acts in
  // cycle a, T is 0 in cycle a + 1, so P toggles in cycle 34,614 after the
  // reset and in cycle a + 34,616 after a strobe.
  // The samples are random, so a processed burst is judged by its beat
  // count, llr_last, carrier and order and by BURSTS_DONE, or by STATUS
  // naming its carrier in process.
  localparam longint RESET_TOGGLE  = 34614;
  localparam longint STROBE_TOGGLE = 34616;

  task automatic slot_reset();
    ring_acquire();
    @(posedge clk);
    #(DRIVE_NS);
    reset_pulse(1'b1, 1'b0);
    ring_release();
    mirror_defaults();
    plan_clear();
    tallied.delete();
    ready_mode  = 0;
    east_tally  = 1'b1;
    wait_both_up();
    #(DRIVE_NS);
  endtask

  function automatic string carrier_list();
    string text;
    text = "";
    foreach (tallied[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", tallied[i])};
    end
    return (text == "") ? "none" : text;
  endfunction

  // Waits for the bursts of 'want' for up to 'limit' cycles, and 'settle'
  // cycles more for any other; then the sequencer must be idle and
  // BURSTS_DONE must count them
  task automatic expect_processed(input string label, input logic [5:0] want, input int limit, input int settle);
    logic [5:0]  seen;
    logic [15:0] value;
    longint      deadline;
    bit          ordered;
    deadline = cycle + limit;
    while (tallied.size() < $countones(want) && cycle < deadline) begin
      @(posedge clk);
    end
    repeat (settle) begin
      @(posedge clk);
    end
    seen    = '0;
    ordered = 1'b1;
    foreach (tallied[i]) begin
      if (tallied[i] < CARRIERS) begin
        seen[tallied[i]] = 1'b1;
      end
      if (i > 0 && tallied[i] <= tallied[i - 1]) begin
        ordered = 1'b0;
      end
    end
    if (seen != want || tallied.size() != $countones(want) || !ordered) begin
      fail($sformatf("%s: carriers %s processed, expected mask %02h", label, carrier_list(), want));
    end
    reg_read(ADDR_STATUS, value);
    if (value[0]) begin
      fail($sformatf("%s: STATUS reads %04h, the sequencer is busy with carrier %0d", label, value, value[4:2]));
    end
    reg_read(ADDR_BURSTS_DONE, value);
    if (int'(value) != tallied.size()) begin
      fail($sformatf("%s: BURSTS_DONE reads %0d, %0d bursts came out", label, value, tallied.size()));
    end
    $display("[%t] %s: carriers %s processed", $realtime, label, carrier_list());
  endtask

  // Holds llr_ready at 0 from the last beat of the next burst; 'seen' tells
  // whether that beat arrived within 'limit' cycles
  task automatic hold_last_beat(input int limit, output bit seen);
    longint deadline;
    ready_mode = 3;
    llr_ready  = 1'b1;
    deadline   = cycle + limit;
    seen       = 1'b0;
    while (!seen && cycle < deadline) begin
      @(posedge clk);
      #(DRIVE_NS);
      if (tally_beats == BEATS_PER_BURST - 1) begin
        llr_ready = 1'b0;
      end
      seen = !llr_ready && llr_valid === 1'b1 && llr_last === 1'b1;
    end
  endtask

  // Takes the held beat in cycle 'at', with a strobe pin in cycle 'pin'
  task automatic take_last_beat(input longint at, input longint pin);
    longint next;
    @(posedge clk);
    next = cycle + 1 - core_up_cycle;
    if (pin < next || at < next) begin
      fail($sformatf("bench: cycle %0d and pin %0d lie before cycle %0d", at, pin, next));
    end
    while (next <= at || next <= pin) begin
      #(DRIVE_NS);
      llr_ready = (next >= at);
      ts_strobe = (next == pin);
      @(posedge clk);
      next++;
    end
    #(DRIVE_NS);
    ts_strobe = 1'b0;
    llr_ready = 1'b1;
  endtask

  // A restart into the half of a complete burst clears its present flag, so
  // the strobe finds nothing present; 'pin' returns its pin's cycle
  task automatic repeated_start_test(output longint pin);
    int samples;
    slot_reset();
    samples = 1 + random_below(140);
    pin     = RESET_TOGGLE + 102;
    plan_burst(2, 100, 5, 0, 151);
    plan_burst(2, 2855, 5, 0, samples - 1);
    plan_strobe(pin);
    play_plan(pin);
    $display("[%t] repeated start: carrier 2 restarts with %0d samples, strobe pin in cycle %0d", $realtime, samples, pin);
    expect_processed("repeated start", 6'h00, 0, BURST_BUDGET + 500);
  endtask

  // Sample 151 in the strobe pin's cycle, or in the cycle in which the strobe
  // acts, is written first and its burst is processed; one cycle later it
  // falls into the locked half and is discarded
  task automatic final_sample_test();
    longint      pin;
    logic [15:0] value;
    slot_reset();
    pin = 35000;
    plan_burst(0, pin - 151 * 7, 7, 0, 151);
    plan_burst(1, pin + 1 - 151 * 7, 7, 0, 151);
    plan_burst(2, pin + 2 - 151 * 7, 7, 0, 151);
    plan_strobe(pin);
    play_plan(pin + 2);
    expect_processed("sample 151 in cycles p, p+1, p+2 of carriers 0, 1, 2", 6'h03, 2 * BURST_BUDGET + 1000, 200);
    reg_read(ADDR_SAMPLES_DROPPED, value);
    if (value != 16'd1) begin
      fail($sformatf("sample 151 in cycles p, p+1, p+2: SAMPLES_DROPPED reads %0d, expected 1", value));
    end
  endtask

  // A start in the cycle in which P toggles takes P from before the toggle,
  // and one a cycle later takes the new P. Carriers go in increasing order,
  // so STATUS naming carrier 1 in process shows that carrier 1, started in
  // the toggle's cycle, is selected and carrier 0, started a cycle later, is
  // not. The toggle is the one after an accepted strobe whose pin came in
  // cycle 'strobe_pin', or with a negative 'strobe_pin' the first after a
  // fresh core reset.
  task automatic toggle_start_test(input longint strobe_pin);
    longint      toggle;
    longint      pin;
    string       label;
    logic [15:0] value;
    if (strobe_pin >= 0) begin
      plan_clear();
      toggle = strobe_pin + 1 + STROBE_TOGGLE;
      pin    = toggle + 2000;
      label  = "start in the toggle after a strobe";
    end else begin
      slot_reset();
      toggle = RESET_TOGGLE;
      pin    = toggle + 151 * 7 + 10 + random_below(401);
      label  = "start in the first toggle after reset";
    end
    plan_burst(1, toggle, 7, 0, 151);
    plan_burst(0, toggle + 1, 7, 0, 151);
    plan_strobe(pin);
    play_plan(pin + 20);
    reg_read(ADDR_STATUS, value);
    if (value[0] != 1'b1 || value[4:2] != 3'd1) begin
      fail($sformatf("%s: STATUS reads %04h (busy %0d, carrier %0d), expected carrier 1 in process", label, value, value[0], value[4:2]));
    end
    $display("[%t] %s: STATUS reads %04h", $realtime, label, value);
  endtask

  // A strobe that acts in the cycle after the last llr_last is accepted, and
  // one that acts in the cycle of the last llr_last is ignored. The first
  // strobe also finds carrier 5 with a beat in the cycle in which it acts,
  // which is written into the half that it locks, and one in the next
  // cycle, which is discarded.
  task automatic strobe_at_last_test();
    int          sample;
    longint      acting;
    longint      taken;
    bit          seen;
    logic [15:0] value;
    slot_reset();
    acting = RESET_TOGGLE + 87;

    // carrier 5 starts before the toggle, so its burst is in half 0 too
    sample = 13 + random_below(137);
    plan_burst(0, 100, 7, 0, 151);
    plan_burst(5, acting - 7 * sample, 7, 0, sample);
    plan_beat(acting + 1, 5, 1'b0);
    plan_strobe(acting - 1);
    plan_burst(1, acting + 300, 7, 0, 151);
    fork
      play_plan(acting + 300 + 151 * 7);
      begin
        while (next_cycle() < acting + 20) begin
          @(posedge clk);
        end
        reg_read(ADDR_STATUS, value);
        if (value[0] != 1'b1 || value[4:2] != 3'd0) begin
          fail($sformatf("lock edge: STATUS reads %04h, expected carrier 0 in process", value));
        end
        reg_read(ADDR_SAMPLES_DROPPED, value);
        if (value != 16'd1) begin
          fail($sformatf("lock edge: carrier 5 samples %0d and %0d in cycles a and a+1, SAMPLES_DROPPED reads %0d, expected 1",
                         sample, sample + 1, value));
        end
      end
    join

    // carrier 0's last beat waits until P is back at 0
    hold_last_beat(BURST_BUDGET + 1000, seen);
    if (!seen) begin
      fail("strobe at the last llr_last: carrier 0 was not processed");
      return;
    end
    taken = acting + STROBE_TOGGLE + 100;
    if (taken < next_cycle() + 2) begin
      taken = next_cycle() + 2;
    end
    take_last_beat(taken, taken);
    reg_read(ADDR_STROBES_IGNORED, value);
    if (value != 16'd0) begin
      fail($sformatf("strobe pin in the cycle of the last llr_last: STROBES_IGNORED reads %0d, expected 0", value));
    end

    // carrier 1's last beat taken in the cycle in which a strobe acts
    hold_last_beat(BURST_BUDGET + 1000, seen);
    if (!seen) begin
      fail($sformatf("strobe pin in the cycle of the last llr_last: carriers %s processed, carrier 1 never came", carrier_list()));
      return;
    end
    taken = next_cycle() + 2;
    take_last_beat(taken, taken - 1);
    ready_mode = 0;
    reg_read(ADDR_STROBES_IGNORED, value);
    if (value != 16'd1) begin
      fail($sformatf("strobe pin a cycle before the last llr_last: STROBES_IGNORED reads %0d, expected 1", value));
    end
    expect_processed("strobe at the last llr_last", 6'h03, 0, 200);
  endtask

  task automatic slot_edges_test();
    longint pin;
    repeated_start_test(pin);
    toggle_start_test(pin);
    final_sample_test();
    toggle_start_test(-1);
    strobe_at_last_test();
    east_tally = 1'b0;
  endtask

  // ------------------------------------------------------- held requests --
  // A frame whose H beat is served just before the ring side sees a core
  // reset, and whose D0 beat comes after it, is launched once the core runs
  task automatic held_request_test();
    logic [31:0] frame;
    logic [63:0] reply;
    logic [7:0]  reply_valid;
    longint      h_edge;
    logic [15:0] value;
    bit          answered;
    bit          error;
    wait_both_up();
    for (int write = 1; write >= 0; write--) begin
      frame = write ? {8'h80, ADDR_SCALE, 16'h0911} : {8'h00, ADDR_ID, 16'h0000};
      ring_acquire();
      fork
        ring_send({frame, 32'h0}, 4, 1'b1, SPACING, reply, reply_valid, h_edge);
        begin
          wait (ring_in_valid == 1'b1);
          #(RING_PERIOD_NS - DRIVE_NS - 10.0);
          reset_pulse(1'b1, 1'b0, 400.0);
        end
      join
      ring_release();
      if (reply_valid != 8'hF0 || reply[63:48] != {frame[31], 7'b1000000, frame[23:16]}
          || (write && reply[47:32] != frame[15:0])) begin
        fail($sformatf("held %s: frame %08h came back as %08h (valid %b)", write ? "write" : "read", frame, reply[63:32], reply_valid));
      end
      mirror_defaults();
      wait_core_up();
      repeat (300) begin
        @(posedge clk);
      end
      ring_acquire();
      if (write) begin
        mirror[ADDR_SCALE] = 16'h0911;
        request_ok(1'b0, ADDR_SCALE, 16'h0000);
        rdata_known = 1'b0;
        ring_request(1'b0, ADDR_SCALE, 16'h0000, SPACING, answered, error, value);
        if (!answered || error || value != 16'h0911) begin
          fail($sformatf("SCALE reads %04h after a write of 0911 held over a core reset (answered %0d, ERR %0d)", value, answered, error));
        end
        mirror[ADDR_SCALE] = value;
        rdata_value        = value;
      end else begin
        rdata_known = 1'b0;
        ring_request(1'b0, ADDR_TSC_B, 16'h0000, SPACING, answered, error, value);
        if (!answered || error || value != ID_VALUE) begin
          fail($sformatf("RDATA reads %04h after a read of the ID held over a core reset, expected %04h (answered %0d, ERR %0d)",
                         value, ID_VALUE, answered, error));
        end
      end
      ring_release();
    end
    check_static_registers();
  endtask

  // The watchdog counts from the test's start, and figures are the test's own
  task automatic run_test(input string name);
    burst_cycles_max  = 0;
    slack_min         = 1 << 30;
    deadlines_checked = 0;
    east_always_ready = 1'b1;
    case (name)
      "workload":    begin watchdog_ns = $realtime + 2.5e6; case_test("workload", 0, 1'b1, 1'b1); end
      "dense":       begin watchdog_ns = $realtime + 1.5e6; case_test("dense", 0, 1'b1); end
      "late_strobe": begin watchdog_ns = $realtime + 2.5e6; case_test("late_strobe", 0, 1'b0); end
      "errors":      begin watchdog_ns = $realtime + 2.0e6; case_test("errors", 0, 1'b1); end
      "zeros_sat":   begin watchdog_ns = $realtime + 1.5e6; case_test("zeros_sat", 0, 1'b0); end
      "extremes":    begin watchdog_ns = $realtime + 1.0e6; case_test("extremes", 0, 1'b0); end
      "pair":        begin watchdog_ns = $realtime + 1.0e6; case_test("pair", 0, 1'b0); end
      "stalls":      begin watchdog_ns = $realtime + 2.0e6; case_test("dense", 1, 1'b0); end
      "overrun":     begin watchdog_ns = $realtime + 2.5e6; case_test("workload", 2, 1'b1); end
      "registers":   begin watchdog_ns = $realtime + 1.5e6; register_test(); end
      "core_reset":  begin
        watchdog_ns = $realtime + 4.5e6;
        core_reset_test("late_strobe", "pair");
        processing_reset_test("weak");
        test_mode_reset_test();
      end
      "ring_reset":  begin watchdog_ns = $realtime + 1.2e6; ring_reset_test("pair"); end
      "reset_sweep": begin
        watchdog_ns = $realtime + 2.2e6;
        held_request_test();
        reset_sweep_test(68);
      end
      "slot_edges":  begin watchdog_ns = $realtime + 3.5e6; slot_edges_test(); end
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
    print_figures();
  endtask

  // ------------------------------------------------------------------ main --
  initial begin
    $timeformat(-9, 0, " ns", 12);
    mirror_defaults();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", reported_errors));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    #0;
    $display("[%t] test %s, seed %0d, ring clock phase %.3f ns", $realtime, test_name, seed, ring_phase_ns);

    // Both resets together start every run. They fall only after the
    // release synchronizers have clocked in the inactive level, so that the
    // reset nets inside fall too, as a zero or random start may hold them
    // low already.
    #(3.0 * RING_PERIOD_NS);
    reset_pulse(1'b1, 1'b1);

    // tests named in a comma-separated list run one after the other
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          run_test(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    $display("[%t] %0d core cycles, smp_ready rose %0d cycles after rst_n", $realtime, cycle, ready_delay_max);
    finish_run();
  end

  // -------------------------------------------------------------- watchdog --
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #(10000.0);
    end
    fail($sformatf("watchdog: test %s did not finish by %.0f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  end

endmodule
