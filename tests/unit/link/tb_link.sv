// ============================================================================
// tb_link.sv  Link unit testbench: four receive ports, release, transmit
// ============================================================================

`timescale 1ps/1ps

module tb_link;

  import fce_pkg::*;

  localparam int     PORTS_USED  = 4;
  localparam longint SAMPLE_PS   = 40000;
  localparam int     TX_READ     = 2;           // the top level's TX_READ_CYCLE
  localparam int     DATA_LEAD   = 14;          // data lanes below the frame lane, steps
  localparam int     CALIBRATION_CYCLES = 3750; // 30 us of dp_clk, one wander period
  // The frame lane's sampling point is held to the source's wander against
  // its data plus two delay steps of the centre, one for the scan's
  // resolution and one for the wander during the scan of the region
  localparam int     CENTRE_STEPS_PS = 50;

  // A stopped clock also stops the port's own gearing, framing and ring
  // write, so the bits received in the last word cycles before the stop never
  // reach the ring. Up to two whole samples are lost, against one for a frame
  // loss, where the clock keeps running.
  localparam int     CLOCK_LOSS_SAMPLES = 2;

  // A training scan step is 13 samples of word cycles. The place of each
  // step in the sample may move only by the source's wander and jitter.
  localparam int     SCAN_STEP_WORDS = 52;
  localparam int     SET_WORDS       = 8;
  localparam longint SCAN_PLACE_PS   = 1000;

  // Lock and enable
  // A port locks within 79 us of the end of its reset or of a fault, and
  // the clock monitor holds a port whose clock stopped in reset for 256
  // checks of four datapath cycles (functional specification, sections 15.1
  // and 15.2). The enable follows the 16th good entry. The first entry is
  // the sample after the lock, written, crossed and checked in cycle R
  // within three samples of the lock, and the 16th entry's enable reaches
  // the tick after its check, so 3 + 15 + 1 = 19 samples, and one more
  // covers the word cycles of the gearing and the ring.
  localparam longint LOCK_PS      = 79000000;
  localparam longint MONITOR_PS   = 8300000;          // 8.192 us and the reset synchronizer
  localparam longint ENABLE_PS    = 20 * SAMPLE_PS;
  localparam longint SETTING_PS   = 100000;           // a host setting reaches the port
  localparam longint DP_RESET_PS  = 24000;            // the datapath reset's synchronizer

  // Data-lane training
  // Skews of data_i and data_q after the frame lane, one row per port,
  // rotated by the clock phase. They hold whole bits of -1, 0, +1 and +2
  // with a fraction, inside the trained limit of -2.35 ns to +4.85 ns.
  localparam longint LANE_SKEW_PS [4][2] = '{'{-2200, 2650}, '{4650, -1900},
                                             '{3400, 4700}, '{-2300, 1200}};
  localparam logic [31:0] REFUSED_WORD  = 32'h5678_AAAA;
  // The trained limit keeps six delay steps at each end of the placement
  // range for the error of a stored skew: four for a jitter of 100 ps peak
  // to peak between the frame lane's scan and the data lane's, and two for
  // locating the two transitions to a step each
  localparam int     SKEW_MARGIN    = 12;              // half steps
  // The RX_SKEW write of the procedure starts a frame training (79 us), and
  // the data-lane training (230 us) may follow it, each setting taken
  // within 100 ns
  localparam longint TRAIN_LIMIT_PS = LOCK_PS + 230000000 + SETTING_PS;
  localparam longint OWN_RESULT_PS  = 12000000;        // past the 10.24 us load window

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int missed = 0;
  int mutes_before [4];

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // A check that the receive port is known to fail is kept as a listed miss.
  // Should it pass, it counts as a failure, so that the list is kept true.
  task automatic listed_miss(input bit condition, input string what);
    if (condition) begin
      failed++;
      $display("FAIL: listed miss passes: %s", what);
    end else begin
      missed++;
      $display("MISS: %s", what);
    end
  endtask

  // ==========================================================================
  // Reference and core clocks
  // ==========================================================================

  logic ref_clk = 1'b0;
  always #20000 ref_clk = !ref_clk;

  logic tx_eclk;
  logic coef_clk;
  logic tx_anchor;
  logic pll_a_locked;
  logic dp_clk;
  logic dp_anchor;
  logic pll_b_locked;

  fce_clocks clocks (
    .ref_clk(ref_clk), .tx_eclk(tx_eclk), .coef_clk(coef_clk), .tx_anchor(tx_anchor),
    .pll_a_locked(pll_a_locked), .dp_clk(dp_clk), .dp_anchor(dp_anchor),
    .pll_b_locked(pll_b_locked)
  );

  // Routed reference and anchor routes, as in the top-level testbench, which
  // the anchor phases and the transmit read cycle were chosen for
  initial begin
    clocks.pll_a.input_route     = 250.0;
    clocks.pll_a.output_route[2] = 2830.0;
    clocks.pll_b.input_route     = 5125.0;
    clocks.pll_b.output_route[1] = 3925.0;
  end

  // ==========================================================================
  // Datapath timing model: reset, phase and tick from the anchor
  // ==========================================================================

  logic       power_on = 1'b1;
  logic       dp_rst;
  logic [2:0] dp_anchor_sync = '0;
  logic [2:0] phase = '0;
  logic       tick;

  initial #2000000 power_on = 1'b0;

  logic       dp_soft_reset = 1'b0;
  logic       tx_soft_reset = 1'b0;

  reset_sync #(.STAGES(3)) dp_reset (
    .clk(dp_clk), .arst(power_on || !pll_b_locked || dp_soft_reset), .rst(dp_rst)
  );

  // Phase 3 in the cycle after the synchronized anchor edge, as dp_timing
  always @(posedge dp_clk) begin
    dp_anchor_sync <= {dp_anchor_sync[1:0], dp_anchor};
    if (dp_anchor_sync[1] && !dp_anchor_sync[2]) phase <= 3'd3;
    else phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  end

  assign tick = (phase == 3'd0);

  // ==========================================================================
  // Receive ports
  // ==========================================================================

  function automatic logic [15:0] q_of(input logic [15:0] i_value, input int p);
    return 16'(32'(i_value) * 32'd40503 + 32'(p) * 32'd4099);
  endfunction

  logic [3:0]        start = '0;
  logic [3:0]        clock_stop = '0;
  logic [3:0]        frame_break = '0;
  logic [3:0]        skip = '0;
  logic [3:0]        soft_reset = '0;
  logic [3:0]        pin_clk, pin_frame, pin_data_i, pin_data_q;
  longint            wire_index [4];

  logic [3:0]        word_clk;
  logic [3:0]        clock_toggle;
  logic [3:0][4:0]   wr_ptr_gray;
  logic [3:0][3:0]   rd_addr;
  logic [3:0][32:0]  rd_data;
  logic [3:0]        locked;
  logic [3:0][31:0]  frame_errors;
  logic [3:0][15:0]  lock_count;
  logic [3:0][6:0]   delay_setting;
  logic [3:0][1:0]   slip;
  logic [3:0]        pll_locked;
  logic [3:0]        clock_lost;
  logic [3:0][31:0]  sample;
  logic [3:0][11:0]  count;
  logic [3:0]        enabled;
  logic [3:0][2:0]   arrival;
  logic [3:0]        arrival_valid;
  logic [3:0]        margin_fault;
  logic [3:0]        mute_event;
  logic [3:0][2:0]   release_cycle = {4{3'd2}};
  logic [3:0][20:0]  trim = '0;

  // Pattern registers of each port as the host holds them: RX_SKEW with
  // VALID, RX_PATTERN_WORD and RX_PATTERN, and the toggles flipped by a
  // pattern or word write, a skew write and a result load
  logic [3:0][28:0]  rx_skew = '0;
  logic [3:0][31:0]  rx_word = '0;
  logic [3:0][1:0]   rx_pattern = '0;
  logic [3:0][2:0]   setting_toggles = '0;
  logic [3:0]        error_clear = '0;
  logic [3:0][27:0]  skew_result;
  logic [3:0]        result_toggle;
  logic [3:0][4:0]   pattern_status;
  logic [3:0][1:0]   pattern_events;
  logic [3:0][31:0]  place_failures;
  int                result_loads [4] = '{default: 0};
  longint            result_load_ps [4] = '{default: 0};

  for (genvar p = 0; p < PORTS_USED; p++) begin : port

    tb_link_tx #(.PORT(p)) source (
      .start(start[p]), .clock_stop(clock_stop[p]), .frame_break(frame_break[p]), .skip(skip[p]),
      .clk(pin_clk[p]), .frame(pin_frame[p]), .data_i(pin_data_i[p]), .data_q(pin_data_q[p]),
      .sample_index(wire_index[p])
    );

    rx_port #(.PORT(p)) receive (
      .pin_clk(pin_clk[p]), .pin_frame(pin_frame[p]), .pin_data_i(pin_data_i[p]),
      .pin_data_q(pin_data_q[p]), .arst(power_on || clock_lost[p] || soft_reset[p]),
      .trim(trim[p]), .word_clk(word_clk[p]), .clock_toggle(clock_toggle[p]),
      .wr_ptr_gray(wr_ptr_gray[p]), .rd_addr(rd_addr[p]), .rd_data(rd_data[p]),
      .locked(locked[p]), .frame_errors(frame_errors[p]), .lock_count(lock_count[p]),
      .delay_setting(delay_setting[p]), .slip(slip[p]), .pll_locked(pll_locked[p]),
      .pattern_setting({rx_skew[p], rx_word[p], rx_pattern[p]}), .setting_toggles(setting_toggles[p]),
      .error_clear(error_clear[p]), .skew_result(skew_result[p]), .result_toggle(result_toggle[p]),
      .pattern_status(pattern_status[p]), .pattern_events(pattern_events[p]), .lane_errors(),
      .place_failures(place_failures[p])
    );

    // Result load
    // The host sees the port's status through a snapshot at most 200 ns
    // old, and loads RX_SKEW with VALID on every change of the result toggle
    logic seen_toggle = 1'b0;

    always #200000 begin
      if (!$isunknown(result_toggle[p]) && result_toggle[p] != seen_toggle) begin
        rx_skew[p]            = {1'b1, skew_result[p]};
        setting_toggles[p][2] = !setting_toggles[p][2];
        result_loads[p]++;
        result_load_ps[p]     = $time;
      end
      if (!$isunknown(result_toggle[p])) seen_toggle = result_toggle[p];
    end

    if (p < 2) begin : capture
      tb_sampling_point #(.PORT(p)) sampling (
        .capture_clk(receive.divided.eclk), .lane(receive.lane_delayed), .locked(locked[p])
      );
    end else begin : capture
      tb_sampling_point #(.PORT(p)) sampling (
        .capture_clk(receive.looped.fast_clk), .lane(receive.lane_delayed), .locked(locked[p])
      );
    end

    rx_release release_ring (
      .clk(dp_clk), .rst(dp_rst), .phase(phase), .tick(tick), .release_cycle(release_cycle[p]), .release_age(1'b0),
      .wr_ptr_gray(wr_ptr_gray[p]), .rd_addr(rd_addr[p]), .rd_data(rd_data[p]),
      .locked(locked[p]), .clock_toggle(clock_toggle[p]), .clock_lost(clock_lost[p]),
      .sample(sample[p]), .count(count[p]), .enabled(enabled[p]), .arrival(arrival[p]),
      .arrival_valid(arrival_valid[p]), .margin_fault(margin_fault[p]),
      .mute_event(mute_event[p])
    );

    // Board calibration as in the interface's bring-up procedure. The arrival
    // is watched over one period of the source's wander, and a port that
    // shows two adjacent values a and a + 1 sits on a cycle border and
    // releases three cycles after a, any other two cycles after its arrival.
    bit calibrated = 1'b0;

    initial begin
      logic [4:0] seen = '0;
      wait (arrival_valid[p]);
      repeat (20) @(posedge dp_clk);
      repeat (CALIBRATION_CYCLES) begin
        @(posedge dp_clk);
        seen[arrival[p]] = 1'b1;
      end
      release_cycle[p] = 3'((arrival[p] + 3'd2) % 3'd5);
      for (int a = 0; a < 5; a++)
        if (seen[a] && seen[(a + 1) % 5]) release_cycle[p] = 3'((a + 3) % 5);
      calibrated = 1'b1;
    end

    // Stream check at every tick
    // While enabled, every presented sample follows the previous one and its
    // count goes up by one; while muted, sample and count are zero.
    int          stream_errors = 0;
    int          mutes         = 0;
    logic        was_enabled   = 1'b0;
    logic [15:0] last_i        = '0;
    logic [11:0] last_count    = '0;
    longint      mute_ps       = 0;
    longint      enable_ps     = 0;
    int          latency       = -1;
    int          clock_moves   = 0;
    int          latency_errors = 0;

    always @(posedge word_clk[p]) if (receive.clock_move) clock_moves++;

    // End of the receive reset, start of the latest lock and the first
    // enable after it, which a later change of the release cycle would hide
    longint reset_end_ps   = 0;
    longint lock_ps        = -1;
    longint lock_enable_ps = -1;

    always @(negedge receive.rst) reset_end_ps = $time;

    always @(posedge locked[p]) begin
      lock_ps        = $time;
      lock_enable_ps = -1;
    end

    // Frame-lane scan steps
    // A scan moves the frame lane's delay once per step, and each step must
    // last a whole number of samples (52 word cycles), so that every scan
    // checks its blocks at the same place in the frame. A delay load starts
    // a new scan, and moves 4 word cycles apart set the sampling point.
    int     scan_steps       = 0;
    int     scan_step_errors = 0;
    int     words_since_move = -1;
    longint scan_place_ps    = -1;
    logic   move_last        = 1'b0;

    always @(posedge word_clk[p]) begin
      if (receive.lanes[0].delay.LOADN !== 1'b1) begin
        words_since_move = -1;
        scan_place_ps    = -1;
      end else begin
        if (words_since_move >= 0) words_since_move++;
        if (receive.lanes[0].delay.MOVE && !move_last) begin
          if (words_since_move > SET_WORDS) begin : scan_step
            longint place_ps;
            longint shift_ps;
            place_ps = ($time - source.arrival_ps) % SAMPLE_PS;
            if (scan_place_ps < 0) scan_place_ps = place_ps;
            scan_steps++;
            shift_ps = (place_ps - scan_place_ps + SAMPLE_PS) % SAMPLE_PS;
            if (words_since_move != SCAN_STEP_WORDS ||
                (shift_ps > SCAN_PLACE_PS && shift_ps < SAMPLE_PS - SCAN_PLACE_PS)) begin
              scan_step_errors++;
              if (scan_step_errors <= 4)
                $display("rx%0d: scan step of %0d word cycles, %0d ps into the sample against %0d ps at %0t",
                         p, words_since_move, place_ps, scan_place_ps, $time);
            end
          end
          words_since_move = 0;
        end
      end
      move_last = receive.lanes[0].delay.MOVE;
    end

    always @(posedge dp_clk) begin
      if (mute_event[p]) mutes++;
      if (tick && !dp_rst) begin
        if (enabled[p]) begin
          logic [15:0] value_i;
          logic [15:0] value_q;
          value_i = sample[p][31:16];
          value_q = sample[p][15:0];
          if (value_q != q_of(value_i, p) ||
              (was_enabled && value_i != last_i + 16'd1) ||
              (was_enabled ? count[p] != ((last_count == 12'(COUNT_MAX)) ? last_count : last_count + 12'd1)
                           : count[p] != 12'd1)) begin
            stream_errors++;
            if (stream_errors <= 4)
              $display("rx%0d: sample %h count %0d after %h count %0d at %0t", p, sample[p],
                       count[p], last_i, last_count, $time);
          end
          if (!was_enabled) enable_ps = $time;
          if (lock_enable_ps < 0) lock_enable_ps = $time;
          if (latency < 0) latency = int'(16'(wire_index[p]) - value_i);
          else if (latency != int'(16'(wire_index[p]) - value_i)) begin
            latency_errors++;
            if (latency_errors <= 4)
              $display("rx%0d: latency %0d samples, was %0d, at %0t", p,
                       int'(16'(wire_index[p]) - value_i), latency, $time);
          end
          last_i     = value_i;
          last_count = count[p];
        end else begin
          if (sample[p] != '0 || count[p] != '0) begin
            stream_errors++;
            if (stream_errors <= 4) $display("rx%0d: muted sample not zero at %0t", p, $time);
          end
          if (was_enabled) mute_ps = $time;
        end
        was_enabled = enabled[p];
      end
    end

  end

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic [3:0][31:0] out_sample = '0;
  logic             out_valid  = 1'b0;
  logic [15:0]      dp_index   = '0;
  logic             tx_arst;
  logic [3:0]       tx_pin_clk, tx_pin_frame, tx_pin_i, tx_pin_q;
  logic             tx_clk;
  logic [31:0]      tx_slips;
  logic             tx_margin_fault;
  logic             tx_anchor_fault;
  logic             sink_armed = 1'b0;
  logic             drop_out   = 1'b0;

  assign tx_arst = power_on || !pll_a_locked || tx_soft_reset;

  // Output samples carry a running index, so the sink can check the stream
  // The index counts every tick, so it keeps its relation to the reference
  // through a datapath reset, during which nothing is written. The top level
  // writes the transmit ring in the tick cycle, whatever the core's depth,
  // so the bench does too.
  always @(posedge dp_clk) begin
    out_valid <= (phase == 3'd4) && !drop_out && !dp_rst;
    if (phase == 3'd4) begin
      dp_index <= dp_index + 16'd1;
      for (int j = 0; j < 4; j++)
        out_sample[j] <= {dp_index, 16'(32'(dp_index) * 32'd31 + 32'(j))};
    end
  end

  tx_path #(.READ_CYCLE(TX_READ)) transmit (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .out_sample(out_sample), .out_valid(out_valid),
    .tx_eclk(tx_eclk), .tx_arst(tx_arst), .anchor(tx_anchor),
    .pin_clk(tx_pin_clk), .pin_frame(tx_pin_frame), .pin_data_i(tx_pin_i), .pin_data_q(tx_pin_q),
    .tx_clk_out(tx_clk), .slip_count(tx_slips), .margin_fault(tx_margin_fault),
    .anchor_fault(tx_anchor_fault), .pattern_setting('0), .setting_toggle(1'b0)
  );

  for (genvar j = 0; j < 4; j++) begin : sink
    tb_link_sink #(.PORT(j)) check_tx (
      .armed(sink_armed), .clk(tx_pin_clk[j]), .frame(tx_pin_frame[j]),
      .data_i(tx_pin_i[j]), .data_q(tx_pin_q[j])
    );
  end

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  function automatic int mutes_of(input int p);
    case (p)
      0: return port[0].mutes;
      1: return port[1].mutes;
      2: return port[2].mutes;
      default: return port[3].mutes;
    endcase
  endfunction

  function automatic int stream_errors_of(input int p);
    case (p)
      0: return port[0].stream_errors;
      1: return port[1].stream_errors;
      2: return port[2].stream_errors;
      default: return port[3].stream_errors;
    endcase
  endfunction

  function automatic int latency_errors_of(input int p);
    case (p)
      0: return port[0].latency_errors;
      1: return port[1].latency_errors;
      2: return port[2].latency_errors;
      default: return port[3].latency_errors;
    endcase
  endfunction

  function automatic int clock_moves_of(input int p);
    case (p)
      0: return port[0].clock_moves;
      1: return port[1].clock_moves;
      2: return port[2].clock_moves;
      default: return port[3].clock_moves;
    endcase
  endfunction

  function automatic int scan_steps_of(input int p);
    case (p)
      0: return port[0].scan_steps;
      1: return port[1].scan_steps;
      2: return port[2].scan_steps;
      default: return port[3].scan_steps;
    endcase
  endfunction

  function automatic int scan_step_errors_of(input int p);
    case (p)
      0: return port[0].scan_step_errors;
      1: return port[1].scan_step_errors;
      2: return port[2].scan_step_errors;
      default: return port[3].scan_step_errors;
    endcase
  endfunction

  function automatic string sampling_of(input int p);
    case (p)
      0: return port[0].capture.sampling.report();
      1: return port[1].capture.sampling.report();
      2: return port[2].capture.sampling.report();
      default: return port[3].capture.sampling.report();
    endcase
  endfunction

  function automatic real centre_of(input int p);
    case (p)
      0: return port[0].capture.sampling.from_centre(0);
      1: return port[1].capture.sampling.from_centre(0);
      2: return port[2].capture.sampling.from_centre(0);
      default: return port[3].capture.sampling.from_centre(0);
    endcase
  endfunction

  function automatic int latency_of(input int p);
    case (p)
      0: return port[0].latency;
      1: return port[1].latency;
      2: return port[2].latency;
      default: return port[3].latency;
    endcase
  endfunction

  function automatic logic [15:0] last_i_of(input int p);
    case (p)
      0: return port[0].last_i;
      1: return port[1].last_i;
      2: return port[2].last_i;
      default: return port[3].last_i;
    endcase
  endfunction

  function automatic longint reset_end_of(input int p);
    case (p)
      0: return port[0].reset_end_ps;
      1: return port[1].reset_end_ps;
      2: return port[2].reset_end_ps;
      default: return port[3].reset_end_ps;
    endcase
  endfunction

  function automatic bit in_reset_of(input int p);
    case (p)
      0: return port[0].receive.rst;
      1: return port[1].receive.rst;
      2: return port[2].receive.rst;
      default: return port[3].receive.rst;
    endcase
  endfunction

  function automatic longint lock_ps_of(input int p);
    case (p)
      0: return port[0].lock_ps;
      1: return port[1].lock_ps;
      2: return port[2].lock_ps;
      default: return port[3].lock_ps;
    endcase
  endfunction

  function automatic longint lock_enable_of(input int p);
    case (p)
      0: return port[0].lock_enable_ps;
      1: return port[1].lock_enable_ps;
      2: return port[2].lock_enable_ps;
      default: return port[3].lock_enable_ps;
    endcase
  endfunction

  function automatic longint mute_ps_of(input int p);
    case (p)
      0: return port[0].mute_ps;
      1: return port[1].mute_ps;
      2: return port[2].mute_ps;
      default: return port[3].mute_ps;
    endcase
  endfunction

  task automatic set_source(input int p, input longint phase_ps, input longint arrival_ps);
    case (p)
      0: begin port[0].source.clock_phase_ps = phase_ps; port[0].source.arrival_ps = arrival_ps; end
      1: begin port[1].source.clock_phase_ps = phase_ps; port[1].source.arrival_ps = arrival_ps; end
      2: begin port[2].source.clock_phase_ps = phase_ps; port[2].source.arrival_ps = arrival_ps; end
      default: begin port[3].source.clock_phase_ps = phase_ps; port[3].source.arrival_ps = arrival_ps; end
    endcase
  endtask

  // Waits for every port to be enabled, up to the deadline
  task automatic wait_enabled(input logic [3:0] ports, input longint deadline_ps, output bit ok);
    ok = 1'b0;
    while (!ok && $time <= deadline_ps) begin
      @(posedge dp_clk);
      ok = ((enabled & ports) == ports);
    end
    $display("ports %b enabled %b at %0t ps", ports, enabled, $time);
  endtask

  // Relock after a fault or reset that ended at from_ps
  // Each port counts from the later of from_ps and the end of its own
  // reset, and must lock within LOCK_PS and be enabled within ENABLE_PS of
  // its lock. A port still held in reset has no deadline yet, so a reset
  // that never ends is left to the bench's time-out.
  task automatic wait_relock(input logic [3:0] ports, input longint from_ps, input string what);
    longint start_ps;
    bit     done;
    bit     late;
    done = 1'b0;
    late = 1'b0;
    while (!done && !late) begin
      @(posedge dp_clk);
      done = ((enabled & ports) == ports);
      for (int p = 0; p < PORTS_USED; p++)
        if (ports[p] && !enabled[p] && !in_reset_of(p)) begin
          start_ps = (reset_end_of(p) > from_ps) ? reset_end_of(p) : from_ps;
          if ($time > start_ps + LOCK_PS + ENABLE_PS) late = 1'b1;
        end
    end
    $display("ports %b enabled %b at %0t ps", ports, enabled, $time);
    @(negedge dp_clk);

    for (int p = 0; p < PORTS_USED; p++)
      if (ports[p]) begin
        start_ps = (reset_end_of(p) > from_ps) ? reset_end_of(p) : from_ps;
        if (lock_ps_of(p) < start_ps)
          $display("%s: rx%0d not locked %0d ns after the fault", what, p, ($time - from_ps) / 1000);
        else
          $display("%s: rx%0d locked %0d ns after %s, enabled %0d ns after the lock", what, p,
                   (lock_ps_of(p) - start_ps) / 1000,
                   (reset_end_of(p) > from_ps) ? $sformatf("its reset ended, %0d ns after the fault",
                                                           (reset_end_of(p) - from_ps) / 1000) : "the fault",
                   (lock_enable_of(p) - lock_ps_of(p)) / 1000);
        check(locked[p] && lock_ps_of(p) >= start_ps && lock_ps_of(p) - start_ps <= LOCK_PS,
              $sformatf("%s: rx%0d locks within %0d us", what, p, LOCK_PS / 1000000));
        check(enabled[p] && lock_enable_of(p) >= lock_ps_of(p) && lock_enable_of(p) - lock_ps_of(p) <= ENABLE_PS,
              $sformatf("%s: rx%0d enabled within %0d ns of its lock", what, p, ENABLE_PS / 1000));
      end
  endtask

  // Waits for every port to be locked with TRAINED, up to the deadline
  task automatic wait_trained(input longint deadline, output bit ok);
    ok = 1'b0;
    while (!ok && $time < deadline) begin
      @(posedge dp_clk);
      ok = locked == 4'hF && pattern_status[0][1] && pattern_status[1][1] && pattern_status[2][1] &&
           pattern_status[3][1];
    end
    $display("ports locked %b and TRAINED at %0t ps", locked, $time);
  endtask

  // Time of a transmitted sample's first bit less its index times 40 ns
  function automatic longint tx_offset(input int j);
    case (j)
      0: return sink[0].check_tx.start_ps - 40000 * longint'(sink[0].check_tx.last_i);
      1: return sink[1].check_tx.start_ps - 40000 * longint'(sink[1].check_tx.last_i);
      2: return sink[2].check_tx.start_ps - 40000 * longint'(sink[2].check_tx.last_i);
      default: return sink[3].check_tx.start_ps - 40000 * longint'(sink[3].check_tx.last_i);
    endcase
  endfunction

  task automatic report_ports(input string when);
    for (int p = 0; p < PORTS_USED; p++)
      $display("%s: rx%0d locked %0d delay %0d slip %0d arrival %0d release %0d lock_count %0d errors %0d",
               when, p, locked[p], delay_setting[p], slip[p], arrival[p], release_cycle[p],
               lock_count[p], frame_errors[p]);
  endtask

  // Mute after a fault on one port: the last sample presented before the
  // mute is at most lost samples before the last whole sample sent before the
  // fault, and the other ports see no mute
  task automatic fault_check(input int p, input string what, input longint first_bad,
                             input longint fault_ps, input int lost);
    longint last_good;
    longint last_shown;
    longint delay_ps;
    last_good  = first_bad - 1;
    last_shown = longint'(last_i_of(p));
    delay_ps   = mute_ps_of(p) - fault_ps;
    $display("%s on rx%0d: last sample shown %0d, last sent whole %0d, mute %0d ps after the fault",
             what, p, last_shown, last_good, delay_ps);
    check(mutes_of(p) > mutes_before[p], $sformatf("%s mutes rx%0d", what, p));
    check(((last_good - last_shown) & 16'hFFFF) <= lost,
          $sformatf("%s on rx%0d muted within %0d samples", what, p, lost));
    for (int q = 0; q < PORTS_USED; q++)
      if (q != p) check(mutes_of(q) == mutes_before[q],
                        $sformatf("%s on rx%0d leaves rx%0d running", what, p, q));
  endtask

  // Source content of one port
  task automatic set_lanes(input int p, input int pattern, input logic [31:0] word,
                           input longint skew_i, input longint skew_q);
    case (p)
      0: begin port[0].source.pattern = pattern; port[0].source.pattern_word = word;
               port[0].source.skew_ps = '{skew_i, skew_q}; end
      1: begin port[1].source.pattern = pattern; port[1].source.pattern_word = word;
               port[1].source.skew_ps = '{skew_i, skew_q}; end
      2: begin port[2].source.pattern = pattern; port[2].source.pattern_word = word;
               port[2].source.skew_ps = '{skew_i, skew_q}; end
      default: begin port[3].source.pattern = pattern; port[3].source.pattern_word = word;
                     port[3].source.skew_ps = '{skew_i, skew_q}; end
    endcase
  endtask

  // Host register writes
  task automatic write_rx_pattern(input int p, input logic [1:0] value);
    rx_pattern[p]         = value;
    setting_toggles[p][0] = !setting_toggles[p][0];
    error_clear[p]        = !error_clear[p];
  endtask

  task automatic write_rx_word(input int p, input logic [31:0] value);
    rx_word[p]            = value;
    setting_toggles[p][0] = !setting_toggles[p][0];
  endtask

  task automatic write_rx_skew(input int p, input logic [31:0] value);
    rx_skew[p]            = {value[31], value[29:16], value[13:0]};
    setting_toggles[p][1] = !setting_toggles[p][1];
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  int     base_phase_ps = 0;
  int     skip_at_us    = 0;
  int     drop_at_us    = 0;
  bit     ok;
  longint first_bad;
  longint fault_ps;
  int     tx_samples_before;
  logic [31:0] tx_slips_armed;
  longint tx_offset_before;
  int     lock_before [4];
  int     frame_setting;
  real    frame_offset;
  int     data_i_setting;
  int     data_q_setting;
  bit     training      = 0;
  int     expect_sign   = 1;
  int     train_limit_us = 0;
  logic [31:0] refused_word = REFUSED_WORD;
  int     late_bit      = 0;
  bit     refused_in_traffic = 0;
  longint train_limit_ps;
  longint lane_skew_ps [4][2];
  longint skew_write_ps;
  longint pattern_ps;
  longint trained_ps [4];
  int     trained_locks [4];
  int     loads_before [4];
  int     errors_before [4];
  int     latency_before [4];
  logic [3:0] result_before;
  logic [3:0] seen_training;
  logic [3:0] lost_lock;
  int     measured;
  int     expected;
  int     error;
  int     largest_error = 0;
  int     centre_limit;
  longint restart_ps;
  longint last_load_ps;

  initial begin
    void'($value$plusargs("phase=%d", base_phase_ps));
    void'($value$plusargs("skip_at_us=%d", skip_at_us));
    void'($value$plusargs("drop_at_us=%d", drop_at_us));
    training = $test$plusargs("training");
    void'($value$plusargs("expect_sign=%d", expect_sign));
    void'($value$plusargs("train_limit_us=%d", train_limit_us));
    void'($value$plusargs("refused_word=%h", refused_word));
    void'($value$plusargs("late_bit=%d", late_bit));
    refused_in_traffic = $test$plusargs("refused_in_traffic");
    $display("clock-to-data phase %0d ps on rx0, ports spaced by 625 ps", base_phase_ps);

    for (int p = 0; p < PORTS_USED; p++)
      set_source(p, longint'((base_phase_ps + 625 * p) % 2500), 3000 + 9700 * p);
    start = '1;

    // Lock from power-up
    wait_relock(4'hF, 0, "power-up");
    // A new release cycle fails one check, and 16 good entries follow
    wait (port[0].calibrated && port[1].calibrated && port[2].calibrated && port[3].calibrated);
    #(ENABLE_PS);
    check(enabled == 4'hF, $sformatf("all ports enabled %0d ns after their calibrated release cycles",
                                     ENABLE_PS / 1000));
    report_ports("locked");
    for (int p = 0; p < PORTS_USED; p++) begin
      check(!margin_fault[p], $sformatf("rx%0d release margin", p));
      check(pll_locked[p], $sformatf("rx%0d PLL locked", p));
      check(slip[p] < 2'd2, $sformatf("rx%0d final slip 0 or 1", p));
    end

    // Intact stream
    sink_armed     = 1'b1;
    tx_slips_armed = tx_slips;
    for (int p = 0; p < 4; p++) mutes_before[p] = mutes_of(p);
    // Faults the checks must catch: a sample dropped at a source, or one
    // output sample never written
    if (skip_at_us > 0) begin
      #(longint'(skip_at_us) * 1000000);
      skip[0] = 1'b1;
    end
    if (drop_at_us > 0) begin
      #(longint'(drop_at_us) * 1000000);
      @(posedge dp_clk) drop_out = 1'b1;
      #(SAMPLE_PS);
      @(posedge dp_clk) drop_out = 1'b0;
    end
    #(400 * SAMPLE_PS);
    for (int p = 0; p < PORTS_USED; p++) begin
      check(mutes_of(p) == mutes_before[p], $sformatf("rx%0d no mute in 400 samples", p));
      check(stream_errors_of(p) == 0, $sformatf("rx%0d stream intact", p));
    end
    check(!tx_margin_fault, "transmit read margin");
    check(!tx_anchor_fault, "transmit frame agrees with the anchor");

    // Frame loss on rx1
    for (int p = 0; p < 4; p++) mutes_before[p] = mutes_of(p);
    @(posedge pin_clk[1]);
    fault_ps       = $time;
    first_bad      = wire_index[1];
    frame_break[1] = 1'b1;
    #(30 * SAMPLE_PS);
    frame_break[1] = 1'b0;
    fault_check(1, "frame loss", first_bad, fault_ps, 1);
    check(frame_errors[1] == 32'd4, "four bad frames in 256 drop the rx1 lock");
    wait_relock(4'b0010, $time, "frame loss");

    // Clock loss on rx2 (PLL-clocked) and rx0 (divider-clocked)
    for (int p = 0; p < 4; p++) mutes_before[p] = mutes_of(p);
    @(negedge pin_clk[2]);
    fault_ps      = $time;
    first_bad     = wire_index[2];
    clock_stop[2] = 1'b1;
    #(10000000);
    check(clock_lost[2] && !pll_locked[2], "rx2 clock loss seen by the monitor and the PLL");
    clock_stop[2] = 1'b0;
    restart_ps    = $time;
    fault_check(2, "clock loss", first_bad, fault_ps, CLOCK_LOSS_SAMPLES);
    wait_relock(4'b0100, restart_ps, "clock loss");

    for (int p = 0; p < 4; p++) mutes_before[p] = mutes_of(p);
    @(negedge pin_clk[0]);
    fault_ps      = $time;
    first_bad     = wire_index[0];
    clock_stop[0] = 1'b1;
    #(10000000);
    check(clock_lost[0], "rx0 clock loss seen by the monitor");
    clock_stop[0] = 1'b0;
    restart_ps    = $time;
    fault_check(0, "clock loss", first_bad, fault_ps, CLOCK_LOSS_SAMPLES);
    wait_relock(4'b0001, restart_ps, "clock loss");
    check(reset_end_of(0) - restart_ps <= MONITOR_PS,
          $sformatf("rx0 receive reset ends within %0d ns of its clock's return", MONITOR_PS / 1000));

    // Soft reset of rx3 alone, with new trims that take effect at the
    // training that follows
    for (int p = 0; p < 4; p++) mutes_before[p] = mutes_of(p);
    trim[3]       = {7'(-20), 7'(20), 7'(5)};
    soft_reset[3] = 1'b1;
    #(1000000);
    soft_reset[3] = 1'b0;
    check(mutes_of(3) > mutes_before[3], "rx3 soft reset mutes rx3");
    for (int q = 0; q < 3; q++)
      check(mutes_of(q) == mutes_before[q], $sformatf("rx3 soft reset leaves rx%0d running", q));
    wait_relock(4'b1000, $time, "soft reset");
    frame_setting  = port[3].receive.lanes[0].delay.setting;
    data_i_setting = port[3].receive.lanes[1].delay.setting;
    data_q_setting = port[3].receive.lanes[2].delay.setting;
    $display("rx3 trimmed delays: frame %0d, data_i %0d, data_q %0d",
             frame_setting, data_i_setting, data_q_setting);
    check((data_i_setting == 127 || data_i_setting - frame_setting == 15 - DATA_LEAD) &&
          (data_q_setting == 0 || frame_setting - data_q_setting == 25 + DATA_LEAD) &&
          delay_setting[3] == 7'(frame_setting),
          "rx3 lanes set to the centre plus their trims");

    // Datapath reset alone: every input mutes and comes back with the same
    // latency, the receive ports keep their lock, and the transmit frames
    // keep their phase
    for (int p = 0; p < 4; p++) begin
      mutes_before[p] = mutes_of(p);
      lock_before[p]  = int'(lock_count[p]);
    end
    tx_offset_before = tx_offset(0);
    sink_armed       = 1'b0;
    dp_soft_reset    = 1'b1;
    #(1000000);
    dp_soft_reset    = 1'b0;
    wait_enabled(4'hF, $time + DP_RESET_PS + ENABLE_PS, ok);
    check(ok, $sformatf("inputs enabled again within %0d ns of a datapath reset",
                        (DP_RESET_PS + ENABLE_PS) / 1000));
    for (int p = 0; p < PORTS_USED; p++)
      check(int'(lock_count[p]) == lock_before[p] && locked[p],
            $sformatf("rx%0d keeps its lock through a datapath reset", p));
    #(40 * SAMPLE_PS);
    sink_armed     = 1'b1;
    tx_slips_armed = tx_slips;
    #(40 * SAMPLE_PS);
    check(tx_offset(0) == tx_offset_before, "transmit latency unchanged by a datapath reset");

    // Transmit reset alone
    tx_offset_before = tx_offset(0);
    for (int p = 0; p < 4; p++) mutes_before[p] = mutes_of(p);
    sink_armed    = 1'b0;
    tx_soft_reset = 1'b1;
    #(1000000);
    tx_soft_reset = 1'b0;
    #(40 * SAMPLE_PS);
    sink_armed     = 1'b1;
    tx_slips_armed = tx_slips;
    #(40 * SAMPLE_PS);
    check(tx_offset(0) == tx_offset_before, "transmit latency unchanged by a transmit reset");
    check(!tx_anchor_fault, "no anchor fault after a transmit reset");
    for (int p = 0; p < 4; p++)
      check(mutes_of(p) == mutes_before[p], $sformatf("transmit reset leaves rx%0d running", p));

    // Final state
    #(200 * SAMPLE_PS);
    report_ports("final");
    for (int p = 0; p < PORTS_USED; p++) begin
      check(enabled[p], $sformatf("rx%0d enabled at the end", p));
      check(!margin_fault[p], $sformatf("rx%0d release margin at the end", p));
      check(stream_errors_of(p) == 0, $sformatf("rx%0d stream intact through the faults", p));
      check(latency_errors_of(p) == 0, $sformatf("rx%0d latency identical after every relock", p));
      $display("rx%0d latency %0d samples from the pins to the tick", p, latency_of(p));
      $display("rx%0d word clock moves %0d", p, clock_moves_of(p));
      $display("rx%0d frame-lane scan steps %0d, %0d off", p, scan_steps_of(p), scan_step_errors_of(p));
      check(scan_steps_of(p) > 0 && scan_step_errors_of(p) == 0,
            $sformatf("rx%0d frame-lane scan steps of %0d word cycles at one place in the frame", p,
                      SCAN_STEP_WORDS));
      $display("%s", sampling_of(p));
      frame_offset = centre_of(p) + 25.0 * real'($signed(trim[p][6:0]));
      centre_limit = int'(port[0].source.wander_ps) + CENTRE_STEPS_PS;
      check(frame_offset <= centre_limit && frame_offset >= -centre_limit,
            $sformatf("rx%0d frame lane sampled within %0d ps of the eye centre and its trim", p,
                      centre_limit));
    end

    // Transmit format and alignment
    tx_samples_before = sink[0].check_tx.samples;
    #(20 * SAMPLE_PS);
    check(sink[0].check_tx.samples - tx_samples_before >= 19, "transmit sends one sample per 40 ns");
    check(sink[0].check_tx.format_errors == 0 && sink[1].check_tx.format_errors == 0 &&
          sink[2].check_tx.format_errors == 0 && sink[3].check_tx.format_errors == 0,
          "transmit link format");
    check(sink[0].check_tx.value_errors == 0 && sink[1].check_tx.value_errors == 0 &&
          sink[2].check_tx.value_errors == 0 && sink[3].check_tx.value_errors == 0,
          "transmit samples intact, MSB first");
    check(sink[0].check_tx.start_ps == sink[1].check_tx.start_ps &&
          sink[0].check_tx.start_ps == sink[2].check_tx.start_ps &&
          sink[0].check_tx.start_ps == sink[3].check_tx.start_ps &&
          sink[0].check_tx.last_i == sink[3].check_tx.last_i,
          "transmit ports sample-aligned");
    check(tx_slips == tx_slips_armed, "no transmit slip once running");
    check(!tx_margin_fault && !tx_anchor_fault, "transmit margin and anchor");
    $display("transmit arrival %0d, read cycle %0d, slips %0d, %0d before the check",
             transmit.core.arrival, TX_READ, tx_slips, tx_slips_armed);

    // Data-lane training
    // Host writes come first on the way into a pattern and the source's
    // change first on the way out, so that no pattern sample is ever taken
    // as traffic.
    if (training) begin
      train_limit_ps = (train_limit_us > 0) ? longint'(train_limit_us) * 1000000 : TRAIN_LIMIT_PS;
      for (int p = 0; p < PORTS_USED; p++)
        for (int lane = 0; lane < 2; lane++)
          lane_skew_ps[p][lane] = LANE_SKEW_PS[(p + base_phase_ps / 250) % 4][lane];

      // Refused fixed word, with RX_SKEW not valid
      for (int p = 0; p < PORTS_USED; p++) begin
        mutes_before[p]  = mutes_of(p);
        lock_before[p]   = int'(lock_count[p]);
        result_before[p] = result_toggle[p];
        write_rx_word(p, refused_word);
      end
      #(1000000);
      if (!refused_in_traffic)
        for (int p = 0; p < PORTS_USED; p++) write_rx_pattern(p, 2'd1);
      #(1000000);
      for (int p = 0; p < PORTS_USED; p++) set_lanes(p, 1, refused_word, 0, 0);
      seen_training = '0;
      lost_lock     = '0;
      repeat (2500) begin
        @(posedge dp_clk);
        seen_training = seen_training | {pattern_status[3][0], pattern_status[2][0],
                                         pattern_status[1][0], pattern_status[0][0]};
        lost_lock     = lost_lock | ~locked;
      end
      for (int p = 0; p < PORTS_USED; p++) begin
        check(!enabled[p] && mutes_of(p) > mutes_before[p], $sformatf("rx%0d muted in pattern mode", p));
        check(!seen_training[p] && !pattern_status[p][1] && result_toggle[p] == result_before[p] &&
              !lost_lock[p] && int'(lock_count[p]) == lock_before[p],
              $sformatf("rx%0d keeps its lock and does not train on the fixed word %h", p, refused_word));
      end

      // Ramp on skewed data lanes, as in the data-lane bring-up procedure
      for (int p = 0; p < PORTS_USED; p++) begin
        set_lanes(p, 2, '0, lane_skew_ps[p][0], lane_skew_ps[p][1]);
        loads_before[p] = result_loads[p];
        trained_ps[p]   = -1;
      end
      #(2 * SAMPLE_PS);
      for (int p = 0; p < PORTS_USED; p++) write_rx_skew(p, 32'd0);
      skew_write_ps = $time;
      #(1000000);
      for (int p = 0; p < PORTS_USED; p++) write_rx_pattern(p, 2'd2);
      pattern_ps = $time;
      while ($time - skew_write_ps < train_limit_ps + 20000000 &&
             (trained_ps[0] < 0 || trained_ps[1] < 0 || trained_ps[2] < 0 || trained_ps[3] < 0)) begin
        @(posedge dp_clk);
        for (int p = 0; p < PORTS_USED; p++)
          if (trained_ps[p] < 0 && pattern_status[p][1]) begin
            trained_ps[p]    = $time;
            trained_locks[p] = int'(lock_count[p]);
          end
      end
      #(1000000);
      for (int p = 0; p < PORTS_USED; p++) begin
        $display("rx%0d TRAINED %0d ns after RX_PATTERN, skews %0d and %0d ps, RX_SKEW %h, %0d loads",
                 p, (trained_ps[p] - pattern_ps) / 1000, lane_skew_ps[p][0], lane_skew_ps[p][1],
                 rx_skew[p], result_loads[p] - loads_before[p]);
        check(trained_ps[p] >= 0 && trained_ps[p] - skew_write_ps <= train_limit_ps,
              $sformatf("rx%0d TRAINED within %0d us of the RX_SKEW write", p, train_limit_ps / 1000000));
        check(result_loads[p] == loads_before[p] + 1 && rx_skew[p][28],
              $sformatf("rx%0d one result loaded into RX_SKEW with VALID", p));
        check(!pattern_status[p][2] && !pattern_status[p][0],
              $sformatf("rx%0d TRAINING and PLACE_FAILED clear after training", p));
        // A skew of k ps at the pins is stored as -2 k / 25 half steps
        for (int lane = 0; lane < 2; lane++) begin
          measured = int'($signed(lane ? rx_skew[p][27:14] : rx_skew[p][13:0]));
          expected = int'(-2 * expect_sign * lane_skew_ps[p][lane] / 25);
          error = (measured > expected) ? measured - expected : expected - measured;
          if (error > largest_error) largest_error = error;
          $display("rx%0d %s skew %0d half steps, %0d expected, %0d off", p, lane ? "data_q" : "data_i",
                   measured, expected, error);
          check(error <= SKEW_MARGIN,
                $sformatf("rx%0d %s skew within %0d half steps of %0d ps", p,
                          lane ? "data_q" : "data_i", SKEW_MARGIN, lane_skew_ps[p][lane]));
        end
      end

      // The port keeps its lock through the load of its own result
      // (functional specification, section 15.7)
      #(OWN_RESULT_PS);
      for (int p = 0; p < PORTS_USED; p++) begin
        $display("rx%0d after the load: locked %0d, lock count %0d, %0d at TRAINED, pattern status %b",
                 p, locked[p], lock_count[p], trained_locks[p], pattern_status[p]);
        check(locked[p] && int'(lock_count[p]) == trained_locks[p] && pattern_status[p][1],
              $sformatf("rx%0d keeps its lock and TRAINED after its result is loaded", p));
      end

      // A port that trained again from its stored skews has to finish
      // before the traffic check, as a frame training from the load
      last_load_ps = 0;
      for (int p = 0; p < PORTS_USED; p++)
        if (result_load_ps[p] > last_load_ps) last_load_ps = result_load_ps[p];
      wait_trained(last_load_ps + SETTING_PS + LOCK_PS, ok);
      check(ok, $sformatf("all ports locked and TRAINED within %0d us of the last result load",
                          (SETTING_PS + LOCK_PS) / 1000000));

      // Traffic on the skewed lanes, bit-exact against the source
      for (int p = 0; p < PORTS_USED; p++)
        set_lanes(p, 0, '0, lane_skew_ps[p][0] + longint'(late_bit) * 2500, lane_skew_ps[p][1]);
      #(4 * SAMPLE_PS);
      for (int p = 0; p < PORTS_USED; p++) begin
        errors_before[p]  = stream_errors_of(p);
        latency_before[p] = latency_errors_of(p);
        lock_before[p]    = int'(lock_count[p]);
        write_rx_pattern(p, 2'd0);
      end
      wait_enabled(4'hF, $time + SETTING_PS + ENABLE_PS, ok);
      check(ok, $sformatf("all ports enabled in traffic within %0d ns of RX_PATTERN 0",
                          (SETTING_PS + ENABLE_PS) / 1000));
      #(400 * SAMPLE_PS);
      for (int p = 0; p < PORTS_USED; p++) begin
        check(enabled[p] && stream_errors_of(p) == errors_before[p] && latency_errors_of(p) == latency_before[p],
              $sformatf("rx%0d traffic intact with data lanes %0d and %0d ps from the frame", p,
                        lane_skew_ps[p][0], lane_skew_ps[p][1]));
        check(int'(lock_count[p]) == lock_before[p] && pattern_status[p][1],
              $sformatf("rx%0d keeps its lock and TRAINED back in traffic", p));
      end
    end

    if (training)
      $display("largest stored-skew error %0d half steps, %0d of the %0d that the trained limit keeps in hand",
               largest_error, SKEW_MARGIN - largest_error, SKEW_MARGIN);
    $display("%0d listed misses", missed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(longint'(5000) * 1000000);
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
