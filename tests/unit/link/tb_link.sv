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
  // The source's clock wanders by 60 ps against its data (+wander), so the
  // frame lane's sampling point is held to the wander plus two delay steps of
  // the centre, one for the scan's resolution and one for the wander during
  // the scan of the region
  localparam int     CENTRE_PS   = 110;

  // A stopped clock also stops the port's own gearing, framing and ring
  // write, so the bits received in the last word cycles before the stop never
  // reach the ring. Up to two whole samples are lost, against one for a frame
  // loss, where the clock keeps running.
  localparam int     CLOCK_LOSS_SAMPLES = 2;

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int mutes_before [4];

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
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
      .pattern_setting(63'd0), .setting_toggles(3'd0), .error_clear(1'b0), .skew_result(), .result_toggle(),
      .pattern_status(), .lane_errors(), .place_failures()
    );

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

  // Waits for every port to be enabled, up to limit_us
  task automatic wait_enabled(input logic [3:0] ports, input int limit_us, output bit ok);
    longint deadline;
    deadline = $time + longint'(limit_us) * 1000000;
    ok = 1'b0;
    while (!ok && $time < deadline) begin
      @(posedge dp_clk);
      ok = ((enabled & ports) == ports);
    end
    $display("ports %b enabled %b at %0t ps", ports, enabled, $time);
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

  initial begin
    void'($value$plusargs("phase=%d", base_phase_ps));
    void'($value$plusargs("skip_at_us=%d", skip_at_us));
    void'($value$plusargs("drop_at_us=%d", drop_at_us));
    $display("clock-to-data phase %0d ps on rx0, ports spaced by 625 ps", base_phase_ps);

    for (int p = 0; p < PORTS_USED; p++)
      set_source(p, longint'((base_phase_ps + 625 * p) % 2500), 3000 + 9700 * p);
    start = '1;

    // Lock from power-up
    wait_enabled(4'hF, 800, ok);
    check(ok, "all ports trained and enabled after power-up");
    // A new release cycle can mute its input for up to 16 samples
    wait (port[0].calibrated && port[1].calibrated && port[2].calibrated && port[3].calibrated);
    #(20 * SAMPLE_PS);
    wait_enabled(4'hF, 100, ok);
    check(ok, "all ports enabled with their calibrated release cycles");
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
    wait_enabled(4'b0010, 800, ok);
    check(ok, "rx1 relocks after frame loss");

    // Clock loss on rx2 (PLL-clocked) and rx0 (divider-clocked)
    for (int p = 0; p < 4; p++) mutes_before[p] = mutes_of(p);
    @(negedge pin_clk[2]);
    fault_ps      = $time;
    first_bad     = wire_index[2];
    clock_stop[2] = 1'b1;
    #(10000000);
    check(clock_lost[2] && !pll_locked[2], "rx2 clock loss seen by the monitor and the PLL");
    clock_stop[2] = 1'b0;
    fault_check(2, "clock loss", first_bad, fault_ps, CLOCK_LOSS_SAMPLES);
    wait_enabled(4'b0100, 800, ok);
    check(ok, "rx2 relocks after clock loss");

    for (int p = 0; p < 4; p++) mutes_before[p] = mutes_of(p);
    @(negedge pin_clk[0]);
    fault_ps      = $time;
    first_bad     = wire_index[0];
    clock_stop[0] = 1'b1;
    #(10000000);
    check(clock_lost[0], "rx0 clock loss seen by the monitor");
    clock_stop[0] = 1'b0;
    fault_check(0, "clock loss", first_bad, fault_ps, CLOCK_LOSS_SAMPLES);
    wait_enabled(4'b0001, 800, ok);
    check(ok, "rx0 relocks after clock loss");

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
    wait_enabled(4'b1000, 800, ok);
    check(ok, "rx3 relocks after its reset");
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
    wait_enabled(4'hF, 100, ok);
    check(ok, "inputs enabled again after a datapath reset");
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
      $display("%s", sampling_of(p));
      frame_offset = centre_of(p) + 25.0 * real'($signed(trim[p][6:0]));
      check(frame_offset <= CENTRE_PS && frame_offset >= -CENTRE_PS,
            $sformatf("rx%0d frame lane sampled within %0d ps of the eye centre and its trim", p,
                      CENTRE_PS));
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
