// ============================================================================
// tb_top.sv  Top-level testbench for fce_top against the channel model
// ============================================================================

`timescale 1ps/1ps

module tb_top;

  import "DPI-C" function int tb_open(input string tables, input string profile, input longint data_seed);
  import "DPI-C" function int tb_load_profile(input string path);
  import "DPI-C" function int unsigned tb_profile_word(input int id, input int index);
  import "DPI-C" function void tb_set_corruption(input int word_index, input int unsigned value,
                                                 input int expected_offset);
  import "DPI-C" function void tb_bank_loaded(input int bank, input int id);
  import "DPI-C" function void tb_switch_started(input int start, input int bank, input longint time_ps);
  import "DPI-C" function void tb_source_data(input int port);
  import "DPI-C" function void tb_blank(input longint from_ps, input longint to_ps);
  import "DPI-C" function void tb_overrun(input int boundary, input longint time_ps);
  import "DPI-C" function void tb_datapath_reset(input longint asserted_ps, input longint released_ps);
  import "DPI-C" function void tb_source_zero(input int port);
  import "DPI-C" function void tb_fault(input int port, input longint from_ps, input longint to_ps,
                                        input string kind);
  import "DPI-C" function void tb_release_change(input int port, input longint time_ps, input int shift,
                                                 input int length);
  import "DPI-C" function longint tb_source_index(input int port, input int unsigned word, input longint hint);
  import "DPI-C" function longint tb_first_nonzero_ps();
  import "DPI-C" function int tb_check(input int equal_arrival);
  import "DPI-C" function longint tb_model_output_saturations(input int port);
  import "DPI-C" function longint tb_model_coef_saturations();
  import "DPI-C" function longint tb_model_coef_saturations_at(input int boundary);
  import "DPI-C" function longint tb_compared_with_data(input int port);
  import "DPI-C" function void tb_keep_switch_started(input int start, input int bank, input longint time_ps);
  import "DPI-C" function void tb_step_check_plain();

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID                  = 16'h0000;
  localparam logic [15:0] REG_CONTROL             = 16'h0001;
  localparam logic [15:0] REG_SOFT_RESET          = 16'h0002;
  localparam logic [15:0] REG_STATUS              = 16'h0003;
  localparam logic [15:0] REG_STICKY              = 16'h0004;
  localparam logic [15:0] REG_RX_RELEASE          = 16'h0008;
  localparam logic [15:0] REG_RX_TRIM             = 16'h000C;
  localparam logic [15:0] REG_RX_STATE            = 16'h0010;
  localparam logic [15:0] REG_RX_FRAME_ERRORS     = 16'h0014;
  localparam logic [15:0] REG_OUT_SATURATIONS     = 16'h0018;
  localparam logic [15:0] REG_COEF_OVERRUNS       = 16'h001C;
  localparam logic [15:0] REG_UPDATE_COUNT        = 16'h001D;
  localparam logic [15:0] REG_PROFILE_START       = 16'h001E;
  localparam logic [15:0] REG_REFUSED_WRITES      = 16'h001F;
  localparam logic [15:0] REG_COEF_SATURATIONS    = 16'h0020;
  localparam logic [15:0] REG_TX_SLIPS            = 16'h0021;
  localparam logic [15:0] REG_COEF_MAX_CYCLES     = 16'h0022;
  localparam logic [15:0] REG_PHASE_STEP          = 16'h0028;
  localparam logic [15:0] REG_PHASE_OFFSET        = 16'h0029;
  localparam logic [15:0] REG_COMMAND_TIMEOUTS    = 16'h0023;
  localparam logic [15:0] REG_COMMAND_IDLE_LIMIT  = 16'h0024;
  localparam logic [15:0] REG_SNAP_STATUS         = 16'h0025;
  localparam logic [15:0] REG_SNAP_UPDATE_COUNT   = 16'h0026;
  localparam logic [15:0] REG_SNAP_PROFILE_START  = 16'h0027;
  localparam logic [15:0] REG_RX_PATTERN          = 16'h0030;
  localparam logic [15:0] REG_RX_PATTERN_WORD     = 16'h0034;
  localparam logic [15:0] REG_RX_SKEW             = 16'h0038;
  localparam logic [15:0] REG_RX_LANE_ERRORS      = 16'h0040;
  localparam logic [15:0] REG_RX_PLACE_FAILURES   = 16'h0048;
  localparam logic [15:0] REG_TX_PATTERN          = 16'h0050;
  localparam logic [15:0] REG_TX_PATTERN_WORD     = 16'h0054;
  localparam logic [15:0] REG_PROFILE             = 16'h1000;

  localparam logic [7:0]  OP_WRITE                = 8'hA1;
  localparam logic [7:0]  OP_READ                 = 8'hA2;
  localparam logic [7:0]  OP_BURST                = 8'hA3;

  localparam int unsigned ID_VALUE                = 32'h46434531;
  localparam int          STATUS_ACTIVE_BANK      = 0;
  localparam int          STATUS_SWITCH_BUSY      = 1;
  localparam int          STATUS_TX_MARGIN        = 16;
  localparam int          STATUS_RESTARTING       = 17;
  localparam int          STATUS_PREPARING        = 18;
  localparam int          STATUS_PHASE_BUSY       = 19;
  localparam int          STICKY_WRITE_REFUSED    = 0;
  localparam int          STICKY_SWITCH_REFUSED   = 1;
  localparam int          STICKY_SWITCH_CANCELLED = 2;
  localparam int          STICKY_COEF_OVERRUN     = 3;
  localparam int          STICKY_TX_SLIP          = 6;
  localparam int          STICKY_DP_ANCHOR        = 7;
  localparam int          STICKY_TX_ANCHOR        = 8;
  localparam int          STICKY_PROTOCOL_ERROR   = 9;
  localparam int          STICKY_PHASE_REFUSED    = 11;
  localparam int          STICKY_COMMAND_TIMEOUT  = 10;
  localparam int          STICKY_MUTE_EVENT       = 12;
  localparam int          STICKY_PATTERN_REFUSED  = 16;
  localparam int          STICKY_PLACE_FAILED     = 20;
  localparam int          STICKY_LANE_ERROR       = 24;
  localparam int          PATTERN_TRAINING        = 8;
  localparam int          PATTERN_TRAINED         = 9;
  localparam int          PATTERN_REFUSED         = 10;
  localparam int          PATTERN_PLACE_FAILED    = 11;
  localparam int          SKEW_VALID              = 31;
  localparam logic [7:0]  RESET_TX                = 8'h10;
  localparam logic [7:0]  RESET_DP                = 8'h20;
  localparam logic [7:0]  RESET_COEF              = 8'h40;
  localparam logic [7:0]  RESET_HOST              = 8'h80;
  localparam logic [31:0] CONTROL_SWITCH          = 32'h1;
  localparam logic [31:0] CONTROL_SNAPSHOT        = 32'h2;
  localparam int unsigned IDLE_LIMIT_DEFAULT      = 1048576;

  // Sticky bits that the power-up sequence may leave set: the inputs start
  // muted and the transmit ring may slip once before the datapath writes.
  localparam logic [31:0] STICKY_POWER_UP         = 32'h0000_F040;

  localparam int          SWITCH_LEAD             = 8;
  localparam longint      SAMPLE_PS               = 40000;
  localparam longint      US                      = 1000000;
  localparam int          COEF_CYCLE_LIMIT        = 600;
  localparam int          GAIN_WORD_2             = 'h52;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic ref_clk = 1'b0;
  logic usb_clk = 1'b0;
  always #20000 ref_clk = ~ref_clk;

  // The host clock can be held low once for usb_stretch_ps, which moves
  // every later host edge against the reference
  localparam longint USB_HALF_PS = 8333;
  longint usb_stretch_ps = 0;

  always begin
    #(USB_HALF_PS) usb_clk = 1'b1;
    #(USB_HALF_PS) usb_clk = 1'b0;
    if (usb_stretch_ps > 0) begin
      #(usb_stretch_ps);
      usb_stretch_ps = 0;
    end
  end

  // Reference and anchor routes of the routed image, midway in the delay
  // file's range (run 4, seed 1). The core PLL models take them before lock.
  // Insertion delays are not in the delay file, so they default to zero.
  initial begin : clock_routes
    int ref_route_a       = 250;
    int ref_route_b       = 5125;
    int tx_anchor_route   = 2830;
    int dp_anchor_route   = 3925;
    int tx_insertion      = 0;
    int dp_insertion      = 0;
    int keepout           = 0;

    void'($value$plusargs("ref_route_a_ps=%d", ref_route_a));
    void'($value$plusargs("ref_route_b_ps=%d", ref_route_b));
    void'($value$plusargs("tx_anchor_route_ps=%d", tx_anchor_route));
    void'($value$plusargs("dp_anchor_route_ps=%d", dp_anchor_route));
    void'($value$plusargs("tx_insertion_ps=%d", tx_insertion));
    void'($value$plusargs("dp_insertion_ps=%d", dp_insertion));
    void'($value$plusargs("anchor_keepout_ps=%d", keepout));

`ifdef NETLIST
    // The synthesized netlist is flat, so the PLLs go by escaped names
    dut.\clocks.pll_a .input_route     = real'(ref_route_a);
    dut.\clocks.pll_a .output_route[0] = real'(tx_insertion);
    dut.\clocks.pll_a .output_route[2] = real'(tx_anchor_route);
    dut.\clocks.pll_b .input_route     = real'(ref_route_b);
    dut.\clocks.pll_b .output_route[0] = real'(dp_insertion);
    dut.\clocks.pll_b .output_route[1] = real'(dp_anchor_route);
    dut.\clocks.pll_a .keepout_ps      = real'(keepout);
    dut.\clocks.pll_a .keepout_output  = 2;
    dut.\clocks.pll_b .keepout_ps      = real'(keepout);
    dut.\clocks.pll_b .keepout_output  = 1;
`else
    dut.clocks.pll_a.input_route     = real'(ref_route_a);
    dut.clocks.pll_a.output_route[0] = real'(tx_insertion);
    dut.clocks.pll_a.output_route[2] = real'(tx_anchor_route);
    dut.clocks.pll_b.input_route     = real'(ref_route_b);
    dut.clocks.pll_b.output_route[0] = real'(dp_insertion);
    dut.clocks.pll_b.output_route[1] = real'(dp_anchor_route);
    dut.clocks.pll_a.keepout_ps      = real'(keepout);
    dut.clocks.pll_a.keepout_output  = 2;
    dut.clocks.pll_b.keepout_ps      = real'(keepout);
    dut.clocks.pll_b.keepout_output  = 1;
`endif
    $display("clock routes: reference %0d and %0d ps, anchors %0d and %0d ps, insertion %0d and %0d ps, keep-out %0d ps",
             ref_route_a, ref_route_b, tx_anchor_route, dp_anchor_route, tx_insertion, dp_insertion, keepout);
  end

  wire  [7:0] usb_data;
  logic       usb_rxf_n, usb_txe_n;
  logic       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [3:0] rx_clk, rx_frame, rx_data_i, rx_data_q;
  logic [3:0] tx_clk, tx_frame, tx_data_i, tx_data_q;

  logic [3:0] source_start = '0;
  logic [3:0] clock_stop   = '0;
  logic [3:0] frame_break  = '0;
  logic [3:0] corrupt      = '0;
  logic       sinks_armed  = 1'b0;

  fce_top dut (
    .ref_clk    (ref_clk),
    .usb_clk    (usb_clk),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n),
    .rx_clk     (rx_clk),
    .rx_frame   (rx_frame),
    .rx_data_i  (rx_data_i),
    .rx_data_q  (rx_data_q),
    .tx_clk     (tx_clk),
    .tx_frame   (tx_frame),
    .tx_data_i  (tx_data_i),
    .tx_data_q  (tx_data_q)
  );

  tb_usb_fifo fifo (
    .clk    (usb_clk),
    .data   (usb_data),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n)
  );

  // Test patterns sent by each source and expected by each sink
  int          source_pattern [4] = '{default: 0};
  logic [31:0] source_word    [4] = '{default: '0};
  int          sink_pattern   [4] = '{default: 0};
  logic [31:0] sink_word      [4] = '{default: '0};

  // With +loopback every output is cabled to the input of the same number
  bit         loopback = $test$plusargs("loopback");
  logic [3:0] source_clk, source_frame, source_data_i, source_data_q;
  logic [3:0] loop_clk, loop_frame, loop_data_i, loop_data_q;

  assign rx_clk    = loopback ? loop_clk    : source_clk;
  assign rx_frame  = loopback ? loop_frame  : source_frame;
  assign rx_data_i = loopback ? loop_data_i : source_data_i;
  assign rx_data_q = loopback ? loop_data_q : source_data_q;

  for (genvar p = 0; p < 4; p++) begin : port
    tb_link_source #(.PORT(p)) source (
      .start        (source_start[p]),
      .clock_stop   (clock_stop[p]),
      .frame_break  (frame_break[p]),
      .corrupt      (corrupt[p]),
      .pattern      (source_pattern[p]),
      .pattern_word (source_word[p]),
      .clk          (source_clk[p]),
      .frame        (source_frame[p]),
      .data_i       (source_data_i[p]),
      .data_q       (source_data_q[p])
    );

    tb_link_sink #(.PORT(p)) sink (
      .armed        (sinks_armed),
      .pattern      (sink_pattern[p]),
      .pattern_word (sink_word[p]),
      .clk          (tx_clk[p]),
      .frame        (tx_frame[p]),
      .data_i       (tx_data_i[p]),
      .data_q       (tx_data_q[p])
    );

    tb_link_loop #(.PORT(p)) loop (
      .enable    (loopback),
      .tx_clk    (tx_clk[p]),
      .tx_frame  (tx_frame[p]),
      .tx_data_i (tx_data_i[p]),
      .tx_data_q (tx_data_q[p]),
      .clk       (loop_clk[p]),
      .frame     (loop_frame[p]),
      .data_i    (loop_data_i[p]),
      .data_q    (loop_data_q[p])
    );
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  string test_name   = "switch";
  int    failures    = 0;
  bit    finishing   = 1'b0;

  function automatic void fail(input string text);
    failures++;
    $display("FAIL: %s (at %0d ns)", text, $time / 1000);
  endfunction

  function automatic void note(input string text);
    $display("%0d ns: %s", $time / 1000, text);
  endfunction

  task automatic finish_test();
    if (finishing) return;
    finishing = 1'b1;
    if (fifo.protocol_errors != 0) fail($sformatf("%0d bridge protocol errors", fifo.protocol_errors));
`ifdef NETLIST
    if (dut.\clocks.pll_a .phase_violations + dut.\clocks.pll_b .phase_violations != 0)
`else
    if (dut.clocks.pll_a.phase_violations + dut.clocks.pll_b.phase_violations != 0)
`endif
      fail("dynamic phase control timing violated at a core PLL");
    $display("RESULT %s: %s, %0d failures, %0d us simulated", test_name,
             failures == 0 ? "PASS" : "FAIL", failures, $time / US);
    if (failures != 0) $fatal(1, "test %s failed", test_name);
    $finish;
  endtask

  // ==========================================================================
  // Host driver
  // ==========================================================================

  int reply_timeout_cycles = 3000;

  task automatic send_word(input logic [31:0] value);
    for (int b = 3; b >= 0; b--) fifo.send(value[8*b +: 8]);
  endtask

  task automatic send_write(input logic [15:0] address, input logic [31:0] value);
    fifo.send(OP_WRITE);
    fifo.send(address[15:8]);
    fifo.send(address[7:0]);
    send_word(value);
  endtask

  task automatic send_read(input logic [15:0] address);
    fifo.send(OP_READ);
    fifo.send(address[15:8]);
    fifo.send(address[7:0]);
  endtask

  // The time-out starts once every queued byte has been taken by the emulator
  task automatic take_reply(output logic [31:0] value);
    int waited = 0;
    int queued = 0;
    while (fifo.received() < 4 && waited < reply_timeout_cycles && queued < 50 * reply_timeout_cycles) begin
      @(posedge usb_clk);
      if (fifo.to_device.size() == 0) waited++;
      else queued++;
    end
    if (fifo.received() < 4) begin
      fail($sformatf("time-out waiting for a read reply (%0d bytes queued, %0d received)",
                     fifo.to_device.size(), fifo.received()));
      finish_test();
    end
    value = '0;
    for (int b = 0; b < 4; b++) value = {value[23:0], fifo.take()};
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    send_write(address, value);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    if (fifo.received() != 0) fail($sformatf("%0d reply bytes nobody asked for", fifo.received()));
    while (fifo.received() != 0) void'(fifo.take());
    send_read(address);
    take_reply(value);
  endtask

  // Profile words from the bench, a count of 0 sends 256
  task automatic burst_write(input int profile_id, input int first, input int count);
    int words = (count == 0) ? 256 : count;
    fifo.send(OP_BURST);
    fifo.send(8'h10);
    fifo.send(8'(first));
    fifo.send(8'(count));
    for (int w = first; w < first + words; w++) send_word(tb_profile_word(profile_id, w % 256));
  endtask

  task automatic check_profile_window(input int profile_id);
    logic [31:0] value;
    int          wrong = 0;
    for (int group = 0; group < 256; group += 16) begin
      for (int w = group; w < group + 16; w++) send_read(REG_PROFILE + 16'(w));
      for (int w = group; w < group + 16; w++) begin
        take_reply(value);
        if (value != tb_profile_word(profile_id, w)) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("profile word %02h reads %08h, %08h written", w, value,
                           tb_profile_word(profile_id, w)));
        end
      end
    end
    if (wrong == 0) note("profile window reads back as written");
    if (profile_has_los(profile_id)) check_los_window(profile_id);
  endtask

  // ==========================================================================
  // LOS memory
  // ==========================================================================

  // The LOS words of a profile go to a bank when the profile has any or the
  // bank held a LOS profile before, so that a Rayleigh profile never runs
  // on an older L. Rayleigh-only runs keep their release 1.0 timing.
  bit los_loaded [2] = '{1'b0, 1'b0};

  localparam int LOS_FIRST = 'h100;
  localparam int LOS_WORDS = 'hC0;

  function automatic bit profile_has_los(input int profile_id);
    for (int w = LOS_FIRST; w < LOS_FIRST + LOS_WORDS; w++)
      if (tb_profile_word(profile_id, w) != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic write_los(input int profile_id, input int bank);
    if (!profile_has_los(profile_id) && !los_loaded[bank]) return;
    fifo.send(OP_BURST);
    fifo.send(8'h11);
    fifo.send(8'h00);
    fifo.send(8'(LOS_WORDS));
    for (int w = LOS_FIRST; w < LOS_FIRST + LOS_WORDS; w++) send_word(tb_profile_word(profile_id, w));
    los_loaded[bank] = profile_has_los(profile_id);
  endtask

  // A read returns the 18 bits of a word in bits 17:0, and words 0x1C0 to
  // 0x1FF read as zero
  task automatic check_los_window(input int profile_id);
    logic [31:0] value, expected;
    int          wrong = 0;
    for (int group = LOS_FIRST; group < 'h200; group += 16) begin
      for (int w = group; w < group + 16; w++) send_read(REG_PROFILE + 16'(w));
      for (int w = group; w < group + 16; w++) begin
        take_reply(value);
        expected = w < LOS_FIRST + LOS_WORDS ? tb_profile_word(profile_id, w) & 32'h3_FFFF : 32'h0;
        if (value != expected) begin
          wrong++;
          if (wrong <= 4) fail($sformatf("LOS word %03h reads %08h, %08h expected", w, value, expected));
        end
      end
    end
    if (wrong == 0) note("LOS window reads back as written");
  endtask

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  logic [31:0] status;
  logic [3:0]  margin_mask = 4'hF;       // receive margin faults that fail
  bit          calibrate   = 1'b1;
  logic [31:0] frame_errors [4];
  logic [2:0]  arrival_cycle [4];
  logic [2:0]  release_cycle [4];
  logic [3:0]  release_age;
  logic [3:0]  release_fault;
  logic [31:0] tx_slips;
  logic [31:0] coef_overruns = 0;

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic wait_ready(input longint limit_us);
    longint deadline = $time + limit_us * US;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[27:24] == 4'hF && !sinks_armed) begin
        #(2 * SAMPLE_PS);
        sinks_armed = 1'b1;
        note("PLLs locked, transmit pins armed");
      end
      if (status[27:24] == 4'hF && status[7:4] == 4'hF && status[11:8] == 4'hF &&
          !status[STATUS_RESTARTING])
        break;
      if ($time > deadline) begin
        fail($sformatf("not ready after %0d us, STATUS %08h", limit_us, status));
        finish_test();
      end
      #(2 * US);
    end
    note($sformatf("ready, STATUS %08h", status));
  endtask

  // Receive trims from +rx_trimP=<hex RX_TRIM word>. A trim takes effect at
  // the next training, so every trimmed port is reset once after the write.
  task automatic apply_trims();
    logic [31:0] trim;
    logic [7:0]  retrain = '0;
    for (int i = 0; i < 4; i++)
      if ($value$plusargs($sformatf("rx_trim%0d=%%h", i), trim)) begin
        reg_write(REG_RX_TRIM + 16'(i), trim);
        expect_register(REG_RX_TRIM + 16'(i), trim & 32'h007F_7F7F, $sformatf("RX_TRIM[%0d]", i));
        retrain[i] = 1'b1;
      end
    if (retrain == '0) return;
    reg_write(REG_SOFT_RESET, 32'(retrain));
    #(2 * US);
    reg_write(REG_SOFT_RESET, 32'h0);
    note($sformatf("receive trims written, ports %04b trained again", retrain[3:0]));
  endtask

  task automatic check_power_up_sticky();
    logic [31:0] sticky;
    reg_read(REG_STICKY, sticky);
    note($sformatf("STICKY after power-up %08h", sticky));
    if ((sticky & ~STICKY_POWER_UP) != 0)
      fail($sformatf("STICKY %08h after power-up", sticky));
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    expect_register(REG_STICKY, 32'h0, "STICKY after clearing");
  endtask

  // Release cycles that do not suit the measured arrivals are set as a host
  // calibration would set them, unless the board defaults are kept on purpose.
  task automatic record_link_state();
    logic [31:0] release_word, state;
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_RX_RELEASE + 16'(i), release_word);
      reg_read(REG_RX_STATE + 16'(i), state);
      reg_read(REG_RX_FRAME_ERRORS + 16'(i), frame_errors[i]);
      note($sformatf("rx%0d: release %0d, age %0d, arrival %0d, delay %0d, slip %0d, locks %0d, frame errors %0d",
                     i, release_word[2:0], release_word[4], release_word[10:8], state[6:0], state[9:8],
                     state[31:16], frame_errors[i]));
      arrival_cycle[i] = release_word[10:8];
      release_fault[i] = release_word[16];
      if (!release_word[17]) fail($sformatf("rx%0d arrival not measured", i));
      if (!state[12] || !state[13]) fail($sformatf("rx%0d not locked and enabled", i));
    end

    if (release_fault != '0 && calibrate) begin
      choose_releases(release_cycle, release_age);
      for (int i = 0; i < 4; i++)
        reg_write(REG_RX_RELEASE + 16'(i), {27'd0, release_age[i], 1'b0, release_cycle[i]});
      note($sformatf("arrivals %0d %0d %0d %0d do not suit the releases, releases set to %0d %0d %0d %0d, ages %0d %0d %0d %0d",
                     arrival_cycle[0], arrival_cycle[1], arrival_cycle[2], arrival_cycle[3],
                     release_cycle[0], release_cycle[1], release_cycle[2], release_cycle[3],
                     release_age[0], release_age[1], release_age[2], release_age[3]));
      #(1 * US);
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_RX_RELEASE + 16'(i), release_word);
        release_fault[i] = release_word[16];
      end
    end

    for (int i = 0; i < 4; i++)
      if (release_fault[i]) begin
        if (margin_mask[i]) fail($sformatf("rx%0d release margin fault", i));
        else note($sformatf("rx%0d: release margin fault", i));
      end
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // Release rule of the bring-up procedure, with one arrival reading per
  // port. Ports 2 and 3 are referred back to the pins by their one-cycle
  // gearing offset, the readings are ordered from the one after the widest
  // gap, and every port reaches the first tick that the latest port reaches
  // with age 0, taking age 1 where its own release falls a tick early.
  task automatic choose_releases(output logic [2:0] release_cycle [4], output logic [3:0] release_age);
    int  offset [4] = '{0, 0, 1, 1};
    int  referred [4];
    int  position [4];
    int  first = 0, widest = 0, gap, target = 0, taken;
    bit  placed;

    for (int i = 0; i < 4; i++) referred[i] = (int'(arrival_cycle[i]) - offset[i] + 5) % 5;
    for (int i = 0; i < 4; i++) begin
      gap = 5;
      for (int j = 0; j < 4; j++)
        if ((referred[j] - referred[i] + 5) % 5 != 0 && (referred[j] - referred[i] + 5) % 5 < gap)
          gap = (referred[j] - referred[i] + 5) % 5;
      if (gap > widest) begin
        widest = gap;
        first  = (referred[i] + gap) % 5;
      end
    end

    release_age = '0;
    if (5 - widest > 2) begin
      for (int i = 0; i < 4; i++) release_cycle[i] = 3'((arrival_cycle[i] + 3) % 5);
      note("arrivals spread beyond the accepted skew, no common tick");
      return;
    end

    for (int i = 0; i < 4; i++) begin
      position[i] = first + (referred[i] - first + 5) % 5 + offset[i];
      if ((position[i] + 2) / 5 > target) target = (position[i] + 2) / 5;
    end

    for (int i = 0; i < 4; i++) begin
      placed = 1'b0;
      for (int margin = 3; margin >= 2 && !placed; margin--) begin
        taken = position[i] + margin;
        if (target - taken / 5 inside {[0:1]}) begin
          release_cycle[i] = 3'(taken % 5);
          release_age[i]   = 1'(target - taken / 5);
          placed           = 1'b1;
        end
      end
      if (!placed) begin
        release_cycle[i] = 3'((position[i] + 3) % 5);
        note($sformatf("rx%0d cannot reach the common tick", i));
      end
    end
  endtask

  // Bring-up procedure of the interface specification (+calibration=procedure).
  // The arrivals are read 20 times over 80 us instead of across 16 relocks,
  // which spans the wander of every source. A port that reads two adjacent
  // cycles is on a cycle border, and either reading is accepted after it.
  logic [4:0] arrival_seen [4] = '{default: '0};
  logic [3:0] margin_mask_procedure;

  function automatic bit procedure_calibration();
    string calibration;
    return $value$plusargs("calibration=%s", calibration) && calibration == "procedure";
  endfunction

  task automatic calibrate_procedure();
    int          offset [4] = '{0, 0, 1, 1};
    int          low [4], border [4], position [4], latest [4];
    int          first = 0, widest = 0, gap, target = 0, taken, age;
    logic [4:0]  referred = '0;
    logic [31:0] release_word;
    bit          placed;

    if (!procedure_calibration()) return;

    // Readings
    for (int k = 0; k < 20; k++) begin
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_RX_RELEASE + 16'(i), release_word);
        if (release_word[10:8] < 3'd5) arrival_seen[i][release_word[10:8]] = 1'b1;
        else fail($sformatf("rx%0d arrival cycle %0d", i, release_word[10:8]));
      end
      #(4 * US);
    end

    // Border ports
    for (int i = 0; i < 4; i++) begin
      low[i] = -1;
      for (int a = 0; a < 5; a++) begin
        if (arrival_seen[i] == 5'(1 << a)) begin
          low[i]    = a;
          border[i] = 0;
        end else if (arrival_seen[i] == 5'((1 << a) | (1 << ((a + 1) % 5)))) begin
          low[i]    = a;
          border[i] = 1;
        end
      end
      if (low[i] < 0) begin
        fail($sformatf("rx%0d arrival readings %05b are neither one cycle nor two adjacent ones", i, arrival_seen[i]));
        return;
      end
    end

    // Pin-referred readings, counted from the one after the widest gap
    for (int i = 0; i < 4; i++)
      for (int step = 0; step <= border[i]; step++) referred[(low[i] - offset[i] + step + 5) % 5] = 1'b1;
    for (int v = 0; v < 5; v++)
      if (referred[v]) begin
        gap = 1;
        while (!referred[(v + gap) % 5]) gap++;
        if (gap > widest) begin
          widest = gap;
          first  = (v + gap) % 5;
        end
      end
    if (5 - widest > 2) begin
      fail($sformatf("pin-referred arrivals %05b span beyond the accepted skew", referred));
      return;
    end

    // Target tick, then R and d per port
    for (int i = 0; i < 4; i++) begin
      position[i] = first + (low[i] - offset[i] - first + 10) % 5 + offset[i];
      latest[i]   = position[i] + border[i];
      if ((latest[i] + 2) / 5 > target) target = (latest[i] + 2) / 5;
    end
    for (int i = 0; i < 4; i++) begin
      placed = 1'b0;
      for (int margin = 3; margin >= 2 && !placed; margin--) begin
        taken = (margin == 3) ? position[i] + 3 : latest[i] + 2;
        age   = target - taken / 5;
        if (taken - latest[i] >= 2 && taken - position[i] <= 3 && age inside {[0:1]}) begin
          release_cycle[i] = 3'(taken % 5);
          release_age[i]   = 1'(age);
          placed           = 1'b1;
        end
      end
      if (!placed) begin
        fail($sformatf("rx%0d: no release cycle and age reach tick %0d", i, target));
        return;
      end
    end

    for (int i = 0; i < 4; i++)
      reg_write(REG_RX_RELEASE + 16'(i), {27'd0, release_age[i], 1'b0, release_cycle[i]});
    margin_mask = margin_mask_procedure;
    note($sformatf("procedure: readings %05b %05b %05b %05b, releases %0d %0d %0d %0d, ages %0d %0d %0d %0d",
                   arrival_seen[0], arrival_seen[1], arrival_seen[2], arrival_seen[3],
                   release_cycle[0], release_cycle[1], release_cycle[2], release_cycle[3],
                   release_age[0], release_age[1], release_age[2], release_age[3]));
    #(2 * US);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_RX_RELEASE + 16'(i), release_word);
      if (release_word[16]) fail($sformatf("rx%0d release margin fault after the procedure", i));
    end
  endtask

  // +sample_age gives the ages that the calibration must choose, port 3
  // first. +wrong_age inverts one port's age afterwards, so that the latency
  // check can be seen to fail.
  task automatic check_release_ages();
    logic [31:0] release_word;
    logic [3:0]  ages, expected;
    int          wrong;

    for (int i = 0; i < 4; i++) begin
      reg_read(REG_RX_RELEASE + 16'(i), release_word);
      ages[i] = release_word[4];
    end
    note($sformatf("sample ages %04b", ages));
    if ($value$plusargs("sample_age=%b", expected) && ages != expected)
      fail($sformatf("sample ages %04b, %04b expected", ages, expected));

    if ($value$plusargs("wrong_age=%d", wrong)) begin
      reg_read(REG_RX_RELEASE + 16'(wrong), release_word);
      reg_write(REG_RX_RELEASE + 16'(wrong), {27'd0, ~release_word[4], 1'b0, release_word[2:0]});
      note($sformatf("rx%0d: sample age set to %0d against the calibration", wrong, !release_word[4]));
      #(2 * US);
    end
  endtask

  // A profile write in the same transfer as the switch request must be refused,
  // and it targets the bank that goes live, so a write that slipped through
  // shows as a mismatch on output 2.
  task automatic switch_with_refused_write(input int new_bank, output int start);
    logic [31:0] update_count, value;
    longint      deadline;

    reg_read(REG_UPDATE_COUNT, update_count);
    send_write(REG_CONTROL, 32'h1);
    send_write(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0000_1234);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_SWITCH_BUSY]) fail("SWITCH_BUSY clear right after the request");

    deadline = $time + 150 * US;
    while (status[STATUS_SWITCH_BUSY]) begin
      if ($time > deadline) begin
        fail("switch not acknowledged within 150 us");
        finish_test();
      end
      #(1 * US);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_ACTIVE_BANK] != new_bank[0])
      fail($sformatf("ACTIVE_BANK %0d after the switch", status[STATUS_ACTIVE_BANK]));

    reg_read(REG_PROFILE_START, value);
    start = int'(value);
    note($sformatf("switch to bank %0d, update count %0d at the request, PROFILE_START %0d",
                   new_bank, update_count, start));
    if (start < int'(update_count) + 8 || start > int'(update_count) + 10)
      fail($sformatf("PROFILE_START %0d for a request near boundary %0d", start, update_count));

    reg_read(REG_STICKY, value);
    if ((value & ~sticky_allowed) != 32'h1 << STICKY_WRITE_REFUSED)
      fail($sformatf("STICKY after the refused write reads %08h", value));
    expect_register(REG_REFUSED_WRITES, 32'h1, "REFUSED_WRITES");
    expect_register(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0, "new shadow bank word");
    reg_write(REG_STICKY, 32'h1 << STICKY_WRITE_REFUSED);
    expect_sticky_clear("STICKY after clearing");
    tb_switch_started(start, new_bank, $time);
  endtask

  // Sticky bits that a case provokes throughout, such as the saturation bits
  logic [31:0] sticky_allowed = '0;

  task automatic monitor(input longint duration_ps);
    logic [31:0] sticky;
    longint      deadline = $time + duration_ps;
    bit          reported = 1'b0;
    while ($time < deadline) begin
      #(deadline - $time > 20 * US ? 20 * US : deadline - $time);
      reg_read(REG_STICKY, sticky);
      reg_read(REG_STATUS, status);
      if (!reported && ((sticky & ~sticky_allowed) != 0 || status[7:4] != 4'hF || status[11:8] != 4'hF ||
                        (status[15:12] & margin_mask) != 0 || status[STATUS_TX_MARGIN])) begin
        reported = 1'b1;
        fail($sformatf("during traffic STICKY %08h STATUS %08h", sticky, status));
      end
    end
  endtask

  // Sticky bits an event may set, then cleared
  task automatic expect_sticky(input logic [31:0] allowed, input string event_name);
    logic [31:0] sticky;
    reg_read(REG_STICKY, sticky);
    note($sformatf("STICKY after %s %08h", event_name, sticky));
    if ((sticky & ~(allowed | sticky_allowed)) != 0) fail($sformatf("STICKY %08h after %s", sticky, event_name));
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    expect_sticky_clear("STICKY after clearing");
  endtask

  task automatic expect_sticky_clear(input string name);
    logic [31:0] sticky;
    reg_read(REG_STICKY, sticky);
    if ((sticky & ~sticky_allowed) != 0) fail($sformatf("%s reads %08h", name, sticky));
  endtask

  task automatic wait_enabled(input int port_index, input longint limit_us, input string event_name);
    logic [31:0] state;
    longint      start = $time;
    forever begin
      reg_read(REG_RX_STATE + 16'(port_index), state);
      if (state[12] && state[13]) break;
      if ($time - start > limit_us * US) begin
        fail($sformatf("rx%0d not enabled %0d us after %s", port_index, limit_us, event_name));
        finish_test();
      end
      #(1 * US);
    end
    note($sformatf("rx%0d enabled again %0d ns after %s, delay %0d, slip %0d", port_index,
                   ($time - start) / 1000, event_name, state[6:0], state[9:8]));
    check_arrival(port_index, event_name);
  endtask

  // The arrival cycle is fixed by the board, so a relock must find it again.
  // Within the wander of a cycle border it may read one cycle off, which is
  // only noted when margin faults are.
  task automatic check_arrival(input int port_index, input string event_name);
    logic [31:0] release_word;
    string       text;
    reg_read(REG_RX_RELEASE + 16'(port_index), release_word);
    text = $sformatf("rx%0d after %s: arrival %0d (%0d at power-up), margin fault %0d", port_index,
                     event_name, release_word[10:8], arrival_cycle[port_index], release_word[16]);
    if ((release_word[10:8] == arrival_cycle[port_index] || arrival_seen[port_index][release_word[10:8]]) &&
        !release_word[16])
      return;
    if (margin_mask[port_index] || ((release_word[10:8] + 5 - arrival_cycle[port_index]) % 5 inside {[2:3]}))
      fail(text);
    else
      note(text);
  endtask

  // Saturation counters at the end, compared with the model's counts once the
  // model has run
  logic [31:0] out_saturations [4];
  logic [31:0] coef_saturations;
  int          coef_saturation_boundary = -1;

  task automatic final_checks();
    logic [31:0] value;
    expect_sticky_clear("STICKY at the end");
    expect_register(REG_COEF_OVERRUNS, coef_overruns, "COEF_OVERRUNS");
    expect_register(REG_TX_SLIPS, tx_slips, "TX_SLIPS");
    for (int i = 0; i < 4; i++)
      expect_register(REG_RX_FRAME_ERRORS + 16'(i), frame_errors[i], $sformatf("RX_FRAME_ERRORS[%0d]", i));
    reg_read(REG_COEF_MAX_CYCLES, value);
    note($sformatf("COEF_MAX_CYCLES %0d", value));
    if (value > COEF_CYCLE_LIMIT || value == 0) fail($sformatf("COEF_MAX_CYCLES %0d", value));
    reg_read(REG_STATUS, status);
    if ((status[15:12] & margin_mask) != 0 || status[STATUS_TX_MARGIN])
      fail($sformatf("margin fault, STATUS %08h", status));

    for (int j = 0; j < 4; j++) reg_read(REG_OUT_SATURATIONS + 16'(j), out_saturations[j]);
    read_coef_saturations(coef_saturation_boundary, coef_saturations);
  endtask

  // The coefficient domain finishes update k well within 8 us of boundary k,
  // so COEF_SATURATIONS read from 8.5 us after the boundary until the next
  // one holds every clamp up to update k and none of update k + 1
  task automatic read_coef_saturations(output int boundary, output logic [31:0] count);
    logic [31:0] first, seen, last;
    boundary = -1;
    count    = '0;
    for (int attempt = 0; attempt < 4 && boundary < 0; attempt++) begin
      reg_read(REG_UPDATE_COUNT, first);
      do reg_read(REG_UPDATE_COUNT, seen); while (seen == first);
      #(8500000);
      reg_read(REG_COEF_SATURATIONS, count);
      reg_read(REG_UPDATE_COUNT, last);
      if (last == seen) boundary = int'(seen - count_shift) - 1;
    end
    if (boundary < 0) fail("COEF_SATURATIONS not read within one update interval");
  endtask

  // Every saturation counter must equal the model's count of the same events
  task automatic check_saturations();
    longint model_count;
    for (int j = 0; j < 4; j++) begin
      model_count = tb_model_output_saturations(j);
      note($sformatf("OUT_SATURATIONS[%0d] %0d, model %0d", j, out_saturations[j], model_count));
      if (longint'(out_saturations[j]) != model_count)
        fail($sformatf("OUT_SATURATIONS[%0d] reads %0d, the model counts %0d", j, out_saturations[j], model_count));
    end
    model_count = tb_model_coef_saturations_at(coef_saturation_boundary);
    note($sformatf("COEF_SATURATIONS %0d up to update %0d, model %0d", coef_saturations,
                   coef_saturation_boundary, model_count));
    if (model_count < 0)
      fail($sformatf("the model has no coefficient clamp count for update %0d", coef_saturation_boundary));
    else if (longint'(coef_saturations) != model_count)
      fail($sformatf("COEF_SATURATIONS reads %0d up to update %0d, the model counts %0d", coef_saturations,
                     coef_saturation_boundary, model_count));
  endtask

  task automatic check_sinks();
    if (port[0].sink.frame_errors + port[1].sink.frame_errors + port[2].sink.frame_errors +
        port[3].sink.frame_errors != 0)
      fail("frame pattern errors on the transmit pins");
    if (port[0].sink.edge_errors + port[1].sink.edge_errors + port[2].sink.edge_errors +
        port[3].sink.edge_errors != 0)
      fail("transmit data not edge-aligned to its clock");
    if (port[0].sink.polarity_errors + port[1].sink.polarity_errors + port[2].sink.polarity_errors +
        port[3].sink.polarity_errors != 0)
      fail("transmit clock low in the first bit of a sample");
    if (port[0].sink.pattern_errors + port[1].sink.pattern_errors + port[2].sink.pattern_errors +
        port[3].sink.pattern_errors != 0)
      fail("transmit test pattern broken on the pins");
    if (port[0].sink.period_errors + port[1].sink.period_errors + port[2].sink.period_errors +
        port[3].sink.period_errors != 0)
      fail("transmit sample period changed around a test pattern");
  endtask

  // The first nonzero output is a noise sample, then the inputs start their
  // data one after another so that each input's offset is found alone
  task automatic start_data(input int stagger);
    longint deadline = $time + 200 * US;
    while (tb_first_nonzero_ps() < 0) begin
      if ($time > deadline) begin
        fail("no nonzero output sample after the profile start");
        finish_test();
      end
      #(SAMPLE_PS);
    end
    note($sformatf("first nonzero output sample at %0d ns", tb_first_nonzero_ps() / 1000));

    #(16 * SAMPLE_PS);
    for (int i = 0; i < 4; i++) begin
      tb_source_data(i);
      if (i < 3) #(longint'(stagger) * SAMPLE_PS);
    end
    note("all inputs sending data");
  endtask

  // ==========================================================================
  // Anchor calibration
  // ==========================================================================

  // Steps per sampling period of each anchor: the transmit anchor is sampled
  // every 5 ns in steps of 208.3 ps, the datapath anchor every 8 ns in steps
  // of 200 ps. The datapath search takes every other step.
  localparam int PHASE_PERIOD_A = 24;
  localparam int PHASE_PERIOD_B = 40;
  localparam int PHASE_STRIDE_B = 2;

  // Wait of each trial after the reset, 4 us by the procedure, changed with
  // +anchor_trial_us=N to show searches whose trials miss faults
  int anchor_trial_us = 4;

  // Net steps on one PLL, positive later, in requests of at most 31 steps
  task automatic phase_step(input int pll, input int steps);
    int     left = steps < 0 ? -steps : steps;
    int     count;
    longint deadline;
    while (left > 0) begin
      count = left > 31 ? 31 : left;
      reg_write(REG_PHASE_STEP, {19'd0, 5'(count), 6'd0, 1'(steps < 0), 1'(pll)});
      deadline = $time + 20 * US;
      do begin
        reg_read(REG_STATUS, status);
        if ($time > deadline) begin
          fail($sformatf("PHASE_STEP_BUSY still set 20 us after a request, STATUS %08h", status));
          finish_test();
        end
      end while (status[STATUS_PHASE_BUSY]);
      left -= count;
    end
  endtask

  // A second request in the same transfer is refused while the first runs,
  // and PHASE_OFFSET counts only the first
  task automatic check_phase_registers();
    logic [31:0] value, offset_before;
    reg_read(REG_PHASE_OFFSET, offset_before);
    send_write(REG_PHASE_STEP, 32'h0000_1F00);
    send_write(REG_PHASE_STEP, 32'h0000_0302);
    reg_read(REG_PHASE_STEP, value);
    if (value != 32'h8000_1F00) fail($sformatf("PHASE_STEP reads %08h during a 31-step request", value));
    do reg_read(REG_STATUS, status); while (status[STATUS_PHASE_BUSY]);
    expect_register(REG_PHASE_STEP, 32'h0000_1F00, "PHASE_STEP after the request");
    expect_register(REG_PHASE_OFFSET, offset_before + 32'd31, "PHASE_OFFSET after 31 steps of PLL A");
    reg_read(REG_STICKY, value);
    if (!value[STICKY_PHASE_REFUSED]) fail($sformatf("STICKY %08h after a PHASE_STEP write while busy", value));
    reg_write(REG_STICKY, 32'h1 << STICKY_PHASE_REFUSED);
    phase_step(0, -31);
    expect_register(REG_PHASE_OFFSET, offset_before, "PHASE_OFFSET after 31 steps back");
    note("PHASE_STEP refused while busy, PHASE_OFFSET counted");
  endtask

  // One trial of the search. The domain is held in reset while its PLL
  // steps, then runs with its anchor fault bit cleared.
  task automatic anchor_trial(input int pll, input int steps, output bit fault);
    logic [31:0] sticky;
    int          fault_bit = pll ? STICKY_DP_ANCHOR : STICKY_TX_ANCHOR;
    reg_write(REG_SOFT_RESET, pll ? 32'(RESET_DP) : 32'(RESET_TX));
    phase_step(pll, steps);
    #(1 * US);
    reg_write(REG_STICKY, 32'h1 << fault_bit);
    reg_write(REG_SOFT_RESET, 32'h0);
    #(longint'(anchor_trial_us) * US);
    reg_read(REG_STICKY, sticky);
    fault = sticky[fault_bit];
  endtask

  // Bring-up search over one sampling period. The phase is left at the
  // middle of the longest circular run of trials without a fault.
  task automatic anchor_search(input int pll);
    int    period = pll ? PHASE_PERIOD_B : PHASE_PERIOD_A;
    int    stride = pll ? PHASE_STRIDE_B : 1;
    int    trials = period / stride;
    bit    good [PHASE_PERIOD_A + PHASE_PERIOD_B];
    bit    fault;
    int    best_start = -1, best_length = 0, length, good_count = 0;
    int    here, middle, move;
    string map = "";

    for (int t = 0; t < trials; t++) begin
      anchor_trial(pll, t == 0 ? 0 : stride, fault);
      good[t] = !fault;
      good_count += int'(good[t]);
      map = {map, fault ? "x" : "."};
    end
    here = (trials - 1) * stride;

    for (int t = 0; t < trials; t++) begin
      if (!good[t] || (good[(t + trials - 1) % trials] && good_count != trials)) continue;
      length = 0;
      while (length < trials && good[(t + length) % trials]) length++;
      if (length > best_length) begin
        best_length = length;
        best_start  = t;
      end
    end
    note($sformatf("anchor search PLL %s, one trial per %0d steps from the present phase: %s",
                   pll ? "B" : "A", stride, map));
    if (best_length == 0) begin
      fail($sformatf("no phase of PLL %s clears its anchor fault", pll ? "B" : "A"));
      finish_test();
    end

    // The stored offset is kept within half a period of the search start
    middle = ((2 * best_start + best_length - 1) * stride) / 2;
    if (middle > period / 2) middle -= period;
    move = middle - here;
    phase_step(pll, move);
    note($sformatf("PLL %s: %0d good trials from trial %0d, phase moved %0d steps to the middle",
                   pll ? "B" : "A", best_length, best_start, move));
  endtask

  // Both domains reset together, so the tick and the frame load on anchors
  // that are clear of the keep-out, then the fault bits must stay clear
  task automatic anchor_reanchor();
    logic [31:0] sticky;
    reg_write(REG_SOFT_RESET, 32'(RESET_TX | RESET_DP));
    #(2 * US);
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    reg_write(REG_SOFT_RESET, 32'h0);
    wait_ready(200);
    #(10 * US);
    reg_read(REG_STICKY, sticky);
    reg_read(REG_STATUS, status);
    note($sformatf("after the re-anchor STICKY %08h STATUS %08h", sticky, status));
    if (sticky[STICKY_TX_ANCHOR]) fail("TX_ANCHOR_FAULT after the re-anchor");
    if (sticky[STICKY_DP_ANCHOR]) fail("DP_ANCHOR_FAULT after the re-anchor");
    if (status[STATUS_TX_MARGIN]) fail("TX_MARGIN_FAULT after the re-anchor");
  endtask

  // Bring-up (+test=anchor_cal) or restore (+test=anchor_restore) as the host
  // runs them before it uses the outputs. The release cycles are written
  // last, by record_link_state or from +restore_release, because a datapath
  // phase step moves the receive arrivals.
  task automatic anchor_calibration();
    logic [31:0] offset;
    longint      quiet_from;
    int          restore_a = 0, restore_b = 0;
    logic [15:0] restore_release;

    if (test_name != "anchor_cal" && test_name != "anchor_restore") return;
    sinks_armed = 1'b0;
    quiet_from  = $time;

    if (test_name == "anchor_cal") begin
      void'($value$plusargs("anchor_trial_us=%d", anchor_trial_us));
      reg_write(REG_SOFT_RESET, 32'(RESET_TX));
      check_phase_registers();
      anchor_search(0);
      anchor_search(1);
    end else begin
      void'($value$plusargs("restore_offset_a=%d", restore_a));
      void'($value$plusargs("restore_offset_b=%d", restore_b));
      reg_write(REG_SOFT_RESET, 32'(RESET_TX | RESET_DP));
      phase_step(0, restore_a);
      phase_step(1, restore_b);
    end
    anchor_reanchor();

    reg_read(REG_PHASE_OFFSET, offset);
    note($sformatf("PHASE_OFFSET %08h: PLL A %0d steps, PLL B %0d steps", offset,
                   $signed(offset[15:0]), $signed(offset[31:16])));
    if (test_name == "anchor_restore" &&
        ($signed(offset[15:0]) != restore_a || $signed(offset[31:16]) != restore_b))
      fail($sformatf("PHASE_OFFSET %08h after restoring %0d and %0d steps", offset, restore_a, restore_b));

    if ($value$plusargs("restore_release=%h", restore_release)) begin
      for (int i = 0; i < 4; i++) reg_write(REG_RX_RELEASE + 16'(i), 32'(restore_release[4 * i +: 3]));
      note($sformatf("release cycles %0d %0d %0d %0d restored", restore_release[2:0], restore_release[6:4],
                     restore_release[10:8], restore_release[14:12]));
      #(1 * US);
    end

    #(2 * SAMPLE_PS);
    sinks_armed = 1'b1;
    tb_blank(quiet_from, $time);
  endtask

  // ==========================================================================
  // Disturbances in mid-traffic
  // ==========================================================================

  // After an odd number of switches a datapath reset must not show a switch.
  // The inputs send zeros around it, so the alignment after the restart is
  // found afresh and compared with the latency before it.
  task automatic datapath_reset(input int stagger, input int bank = 1);
    logic [31:0] count;
    longint      asserted, released, deadline;
    int          shift_ns = 0;
    #(400 * SAMPLE_PS);
    for (int i = 0; i < 4; i++) tb_source_zero(i);
    #(100 * SAMPLE_PS);

    // Moves the reset against the update grid, so that the restart request
    // can meet an update still running in the coefficient domain
    void'($value$plusargs("dp_reset_shift_ns=%d", shift_ns));
    #(longint'(shift_ns) * 1000);

    asserted = $time;
    send_write(REG_SOFT_RESET, 32'(RESET_DP));
    #(2 * US);
    send_write(REG_SOFT_RESET, 32'h0);
    send_read(REG_UPDATE_COUNT);
    take_reply(count);
    released = $time;
    tb_datapath_reset(asserted, released + 2 * US);
    note($sformatf("datapath reset, UPDATE_COUNT %0d in the first read after it", count));
    if (count > 1) fail($sformatf("UPDATE_COUNT %0d right after the datapath reset", count));

    reg_read(REG_STATUS, status);
    if (status[STATUS_ACTIVE_BANK] != bank[0] || status[STATUS_SWITCH_BUSY])
      fail($sformatf("STATUS %08h after the datapath reset", status));
    deadline = $time + 150 * US;
    do begin
      #(2 * US);
      reg_read(REG_STATUS, status);
      if ($time > deadline) begin
        fail($sformatf("restart not finished 150 us after the datapath reset, STATUS %08h", status));
        finish_test();
      end
    end while (status[STATUS_RESTARTING] || status[11:8] != 4'hF);
    if (status[STATUS_ACTIVE_BANK] != bank[0]) fail("active bank changed by the datapath reset");
    expect_register(REG_PROFILE_START, 32'd8, "PROFILE_START after the datapath reset");
    expect_sticky(32'h0000_F040, "the datapath reset");
    reg_read(REG_TX_SLIPS, tx_slips);
    start_data(stagger);
  endtask

  // The soft reset and a READ travel in one transfer, so the READ is the first
  // command after the reset and its reply must be the ID.
  task automatic host_reset();
    logic [31:0] value;
    #(100 * SAMPLE_PS);
    send_write(REG_SOFT_RESET, 32'(RESET_HOST));
    send_read(REG_ID);
    take_reply(value);
    if (value != ID_VALUE) fail($sformatf("first READ after the host reset returns %08h", value));
    reg_read(REG_SOFT_RESET, value);
    if (value != 0) fail($sformatf("SOFT_RESET reads %08h after the host reset", value));
    expect_sticky(32'h0, "the host reset");
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'hF || status[11:8] != 4'hF || status[STATUS_ACTIVE_BANK] != 1'b1)
      fail($sformatf("STATUS %08h after the host reset", status));
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // The transmit pins are not checked while the domain is held and restarts,
  // then the output alignment must be the one found before.
  task automatic tx_reset();
    longint quiet_from, quiet_to;
    #(100 * SAMPLE_PS);
    sinks_armed = 1'b0;
    quiet_from  = $time;
    reg_write(REG_SOFT_RESET, 32'(RESET_TX));
    #(2 * US);
    reg_write(REG_SOFT_RESET, 32'h0);
    reg_read(REG_TX_SLIPS, tx_slips);
    #(5 * US);
    sinks_armed = 1'b1;
    quiet_to    = $time;
    tb_blank(quiet_from, quiet_to);
    note($sformatf("transmit domain reset, pins ignored from %0d to %0d ns", quiet_from / 1000,
                   quiet_to / 1000));
    expect_sticky(32'h1 << STICKY_TX_SLIP, "the transmit reset");
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // Domains that SOFT_RESET holds, watched edge by edge while a hold is
  // armed: receive port 2, transmit and datapath resets, then the transmit
  // lanes, which must stay low. The first loss of each is kept.
  bit     hold_armed       = 1'b0;
  longint hold_lost_ps [4] = '{default: -1};

  function automatic string hold_name(input int item);
    case (item)
      0:       return "receive port 2 left its reset";
      1:       return "transmit domain left its reset";
      2:       return "datapath left its reset";
      default: return "a transmit lane went high";
    endcase
  endfunction

  function automatic void hold_lost(input int item);
    if (hold_armed && hold_lost_ps[item] < 0) hold_lost_ps[item] = $time;
  endfunction

  function automatic logic [3:0] hold_levels();
    logic [3:0] levels;
`ifdef TB_RTL_PROBES
    levels[0] = dut.rx_port2.rst;
    levels[1] = dut.transmit.rst;
    levels[2] = dut.dp_rst && dut.control.sync_reset;
`else
    levels[2:0] = 3'b111;
`endif
    levels[3] = (tx_clk | tx_frame | tx_data_i | tx_data_q) == '0;
    return levels;
  endfunction

`ifdef TB_RTL_PROBES
  always @(dut.rx_port2.rst) if (!dut.rx_port2.rst) hold_lost(0);
  always @(dut.transmit.rst) if (!dut.transmit.rst) hold_lost(1);
  always @(dut.dp_rst or dut.control.sync_reset) if (!dut.dp_rst || !dut.control.sync_reset) hold_lost(2);
`endif
  always @(tx_clk or tx_frame or tx_data_i or tx_data_q)
    if ((tx_clk | tx_frame | tx_data_i | tx_data_q) != '0) hold_lost(3);

  task automatic arm_hold();
    logic [3:0] levels = hold_levels();
    hold_armed = 1'b1;
    for (int item = 0; item < 4; item++) if (!levels[item]) hold_lost(item);
  endtask

  task automatic end_hold(input longint host_reset_ps);
    hold_armed = 1'b0;
`ifndef TB_RTL_PROBES
    fail("held domain resets are not watched without TB_RTL_PROBES");
`endif
    for (int item = 0; item < 4; item++)
      if (hold_lost_ps[item] >= 0)
        fail($sformatf("%s at %0d ns while SOFT_RESET held it, %0d ns after the host reset", hold_name(item),
                       hold_lost_ps[item] / 1000, (hold_lost_ps[item] - host_reset_ps) / 1000));
  endtask

  // SOFT_RESET = 0x34 holds receive port 2, the transmit domain and the
  // datapath while core PLL A takes 31 steps, and a host reset written with
  // the held bits while the steps run. The holds must last until the host
  // clears them and the request must complete. The inputs send zeros around
  // the hold, as around a datapath reset.
  task automatic host_reset_held(input int stagger);
    logic [31:0] value, offset_before, count;
    longint      asserted, released, host_reset_ps, quiet_from, deadline;

    #(400 * SAMPLE_PS);
    for (int i = 0; i < 4; i++) tb_source_zero(i);
    #(100 * SAMPLE_PS);
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'hF || status[11:8] != 4'hF)
      fail($sformatf("STATUS %08h before the hold, every port locked and enabled expected", status));
    reg_read(REG_PHASE_OFFSET, offset_before);

    // Hold
    sinks_armed = 1'b0;
    quiet_from  = $time;
    asserted    = $time;
    reg_write(REG_SOFT_RESET, 32'h0000_0034);
    expect_register(REG_SOFT_RESET, 32'h0000_0034, "SOFT_RESET after the hold write");
    arm_hold();

    // Host reset while PLL A steps
    reg_write(REG_PHASE_STEP, 32'h0000_1F00);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_PHASE_BUSY]) fail($sformatf("STATUS %08h after the PHASE_STEP write, busy expected", status));
    host_reset_ps = $time;
    send_write(REG_SOFT_RESET, 32'h0000_00B4);
    send_read(REG_STATUS);
    take_reply(status);
    if (!status[STATUS_PHASE_BUSY])
      fail($sformatf("STATUS %08h in the first read after the host reset, PHASE_STEP_BUSY expected", status));
    expect_register(REG_SOFT_RESET, 32'h0000_0034, "SOFT_RESET after the host reset");
    note($sformatf("host reset written with SOFT_RESET bits 0x34 while PLL A steps, STATUS %08h", status));

    // Request completes and is counted
    deadline = $time + 20 * US;
    do begin
      reg_read(REG_STATUS, status);
      if ($time > deadline) begin
        fail($sformatf("PHASE_STEP_BUSY still set 20 us after the request, STATUS %08h", status));
        finish_test();
      end
    end while (status[STATUS_PHASE_BUSY]);
    expect_register(REG_PHASE_STEP, 32'h0000_1F00, "PHASE_STEP after the request");
    expect_register(REG_PHASE_OFFSET, {offset_before[31:16], offset_before[15:0] + 16'd31},
                    "PHASE_OFFSET after 31 steps of PLL A through the host reset");
    reg_read(REG_STICKY, value);
    if (value[STICKY_PHASE_REFUSED]) fail($sformatf("STICKY %08h after the request", value));

    #(2 * US);
    expect_register(REG_SOFT_RESET, 32'h0000_0034, "SOFT_RESET at the end of the hold");
    reg_read(REG_RX_STATE + 16'd2, value);
    if (value[12] || value[13]) fail($sformatf("rx2 reads RX_STATE %08h while SOFT_RESET holds it", value));
    end_hold(host_reset_ps);
    note($sformatf("holds watched from %0d to %0d ns, host reset at %0d ns", asserted / 1000, $time / 1000,
                   host_reset_ps / 1000));

    // Release, then the restart as after a datapath reset
    send_write(REG_SOFT_RESET, 32'h0);
    send_read(REG_UPDATE_COUNT);
    take_reply(count);
    released = $time;
    tb_datapath_reset(asserted, released + 2 * US);
    if (count > 1) fail($sformatf("UPDATE_COUNT %0d right after the release", count));
    #(5 * US);
    sinks_armed = 1'b1;
    tb_blank(quiet_from, $time);
    note($sformatf("held domains released, transmit pins ignored from %0d to %0d ns", quiet_from / 1000,
                   $time / 1000));

    wait_restart(1'b0);
    wait_enabled(2, 300, "the held receive reset");
    expect_register(REG_PROFILE_START, 32'd8, "PROFILE_START after the release");
    expect_sticky(32'h0000_F040, "the held resets");
    reg_read(REG_TX_SLIPS, tx_slips);
    start_data(stagger);
  endtask

  // With +corrupt_loss an input sends every sample inverted from 16 samples
  // before a loss until the loss ends, and the model takes the same words.
  // The last entry written before the loss is then corrupt, so an entry from
  // before a relock that is released after it shows on the outputs.
  task automatic corrupt_before_loss(input int port_index);
    if (!$test$plusargs("corrupt_loss")) return;
    corrupt[port_index] = 1'b1;
    note($sformatf("rx%0d: samples sent inverted until the loss ends", port_index));
    #(16 * SAMPLE_PS);
  endtask

  task automatic record_fault(input int port_index, input longint from_ps, input string kind);
    tb_fault(port_index, from_ps, $time, kind);
    note($sformatf("rx%0d %s from %0d to %0d ns", port_index, kind, from_ps / 1000, $time / 1000));
  endtask

  // Framing lost for 200 samples while the clock runs
  task automatic link_loss(input int port_index);
    longint from_ps;
    #(400 * SAMPLE_PS);
    corrupt_before_loss(port_index);
    frame_break[port_index] = 1'b1;
    from_ps = $time;
    #(200 * SAMPLE_PS);
    frame_break[port_index] = 1'b0;
    corrupt[port_index]     = 1'b0;
    record_fault(port_index, from_ps, "framing loss");
    wait_enabled(port_index, 300, "framing loss");
    expect_sticky(32'h1 << (STICKY_MUTE_EVENT + port_index), "framing loss");
    reg_read(REG_RX_FRAME_ERRORS + 16'(port_index), frame_errors[port_index]);
    monitor(2300 * SAMPLE_PS);
    clock_loss(port_index);
  endtask

  // Forwarded clock stopped for 200 samples
  task automatic clock_loss(input int port_index);
    longint from_ps;
    #(400 * SAMPLE_PS);
    corrupt_before_loss(port_index);
    clock_stop[port_index] = 1'b1;
    from_ps = $time;
    #(200 * SAMPLE_PS);
    clock_stop[port_index] = 1'b0;
    corrupt[port_index]    = 1'b0;
    record_fault(port_index, from_ps, "clock loss");
    wait_enabled(port_index, 300, "clock loss");
    expect_sticky(32'h1 << (STICKY_MUTE_EVENT + port_index), "clock loss");
    reg_read(REG_RX_FRAME_ERRORS + 16'(port_index), frame_errors[port_index]);
  endtask

  // The release and a RX_STATE read travel in one transfer, so the read is
  // the first access after the reset and the port cannot be locked yet.
  task automatic rx_reset(input int port_index);
    logic [31:0] state;
    longint      from_ps;
    #(400 * SAMPLE_PS);
    corrupt_before_loss(port_index);
    from_ps = $time;
    send_write(REG_SOFT_RESET, 32'h1 << port_index);
    #(2 * US);
    send_write(REG_SOFT_RESET, 32'h0);
    corrupt[port_index] = 1'b0;
    send_read(REG_RX_STATE + 16'(port_index));
    take_reply(state);
    if (state[12] || state[13]) fail($sformatf("rx%0d reads RX_STATE %08h right after its reset", port_index, state));
    record_fault(port_index, from_ps, "receive reset");
    wait_enabled(port_index, 300, "receive reset");
    expect_sticky(32'h1 << (STICKY_MUTE_EVENT + port_index), "the receive reset");
    reg_read(REG_RX_FRAME_ERRORS + 16'(port_index), frame_errors[port_index]);
  endtask

  // The coefficient state is lost, so the next boundary overruns and the
  // active profile restarts from it. A timed reset (1 or 2) is driven at its
  // synchronizer input and released so that an update request arrives in the
  // first cycle after it. Both start after a completion. Reset 1 ends at the
  // next request, a normal update. Reset 2 spans that request, so the set of
  // the boundary after it is missing and the request in the first cycle is
  // the PREPARE of the restart.
  task automatic coef_reset(input int timed = 0);
    logic [31:0] overruns, start, previous_start;
    longint      deadline;
    bit          seen;
    int          releases_seen = coef_monitor.releases;
    #(400 * SAMPLE_PS);
    reg_read(REG_PROFILE_START, previous_start);
    if (timed == 1) begin
`ifdef TB_RTL_PROBES
      @(posedge dut.dp_clk iff dut.control.boundary_early);
      #(8 * US);
      force dut.coef_reset.arst = 1'b1;
`endif
      release_coef_at_request();
    end else if (timed == 2) begin
`ifdef TB_RTL_PROBES
      @(posedge dut.dp_clk iff dut.control.boundary_early);
      #(8 * US);
      force dut.coef_reset.arst = 1'b1;
      @(posedge dut.dp_clk iff dut.control.boundary_early);
      #(1 * US);
`endif
      release_coef_at_request();
    end else begin
      send_write(REG_SOFT_RESET, 32'(RESET_COEF));
      #(2 * US);
      send_write(REG_SOFT_RESET, 32'h0);
    end
    send_read(REG_COEF_OVERRUNS);
    take_reply(overruns);
    note($sformatf("coefficient reset, COEF_OVERRUNS %0d in the first read after it", overruns));
    if (timed != 0)
      check_first_cycle("update request after the coefficient reset", releases_seen, coef_monitor.releases,
                        coef_monitor.first_cycle);

    // PROFILE_START moves when the restart is accepted, RESTARTING clears at
    // its profile start
    deadline = $time + 150 * US;
    do begin
      #(1 * US);
      reg_read(REG_PROFILE_START, start);
      reg_read(REG_STATUS, status);
      if ($time > deadline) begin
        reg_read(REG_COEF_OVERRUNS, overruns);
        fail($sformatf("no restart within 150 us of the coefficient reset, STATUS %08h, PROFILE_START %0d, COEF_OVERRUNS %0d",
                       status, start, overruns));
        return;
      end
    end while (start == previous_start);
    seen = status[STATUS_RESTARTING];
    while (!seen || status[STATUS_RESTARTING]) begin
      #(1 * US);
      reg_read(REG_STATUS, status);
      seen |= status[STATUS_RESTARTING];
      if ($time > deadline) begin
        fail($sformatf("restart after the coefficient reset not seen to finish, STATUS %08h", status));
        return;
      end
    end
    coef_overruns++;
    expect_register(REG_COEF_OVERRUNS, coef_overruns, "COEF_OVERRUNS after the coefficient reset");
    note($sformatf("restart after the coefficient reset, profile start %0d", start));
    tb_overrun(int'(start) - 8, $time);
    expect_sticky(32'h1 << STICKY_COEF_OVERRUN, "the coefficient reset");
  endtask

  // ==========================================================================
  // Second switch and resets around it
  // ==========================================================================

  // The second profile goes into bank 0, the shadow bank after the first switch
  task automatic load_alternate(output int id);
    string alternate = "tests/cases/profile_alt.txt";
    void'($value$plusargs("alternate=%s", alternate));
    id = tb_load_profile(alternate);
    if (id < 0) begin
      fail($sformatf("profile %s did not load", alternate));
      finish_test();
    end
    burst_write(id, 0, 0);
    write_los(id, 0);
    tb_bank_loaded(0, id);

    // The read waits for the burst, so the caller's timing starts after it
    expect_register(REG_PROFILE + 16'(GAIN_WORD_2), tb_profile_word(id, GAIN_WORD_2), "second profile word");
  endtask

  // STATUS, UPDATE_COUNT and PROFILE_START of one datapath cycle
  task automatic take_snapshot(output logic [31:0] snap_status, output logic [31:0] count,
                               output logic [31:0] start);
    send_write(REG_CONTROL, CONTROL_SNAPSHOT);
    reg_read(REG_SNAP_STATUS, snap_status);
    reg_read(REG_SNAP_UPDATE_COUNT, count);
    reg_read(REG_SNAP_PROFILE_START, start);
  endtask

  // The boundary S is the first new profile start in a snapshot without
  // RESTARTING, as the host procedure of the interface specification finds it
  task automatic request_second_switch(output logic [31:0] start);
    logic [31:0] previous_start, count_before, count, value;
    longint      deadline;

    take_snapshot(status, count, previous_start);
    send_write(REG_CONTROL, CONTROL_SWITCH);
    deadline = $time + 40 * US;
    forever begin
      take_snapshot(status, count, value);
      if (status[STATUS_RESTARTING]) begin
        previous_start = value;
      end else if (value != previous_start) begin
        start = value;
        break;
      end
      if (!status[STATUS_SWITCH_BUSY]) begin
        fail($sformatf("SWITCH_BUSY clear before the second switch was accepted, SNAP_STATUS %08h", status));
        finish_test();
      end
      if ($time > deadline) begin
        fail("second switch not accepted within 40 us");
        finish_test();
      end
    end
    note($sformatf("second switch accepted in update %0d, profile start %0d expected", count, start));
    if (!status[STATUS_SWITCH_BUSY] || start <= count || start > count + SWITCH_LEAD)
      fail($sformatf("snapshot of the accepted switch: SNAP_STATUS %08h, count %0d, start %0d",
                     status, count, start));
  endtask

  // Returns early in update S-1, once UPDATE_COUNT shows boundary S-1
  task automatic wait_last_update(input logic [31:0] start, output logic [31:0] count);
    do begin
      #(500000);
      reg_read(REG_UPDATE_COUNT, count);
    end while (count < start);
    if (count != start) fail($sformatf("update count %0d passed boundary %0d - 1", count, start));
  endtask

  // A host reset in update S-1 of a pending switch must not cancel it
  task automatic host_reset_at_switch();
    int          id;
    logic [31:0] start, count, value;
    longint      deadline;

    #(400 * SAMPLE_PS);
    load_alternate(id);
    request_second_switch(start);
    wait_last_update(start, count);
    send_write(REG_SOFT_RESET, 32'(RESET_HOST));
    note($sformatf("host reset in update %0d", count - 1));

    // A write while SWITCH_BUSY is still set must be refused
    reg_read(REG_STATUS, status);
    if (status[STATUS_SWITCH_BUSY]) begin
      send_write(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0000_1234);
      reg_read(REG_STATUS, status);
      if (status[STATUS_SWITCH_BUSY]) begin
        reg_read(REG_STICKY, value);
        if (!value[STICKY_WRITE_REFUSED]) fail("write during the switch not refused after the host reset");
      end
    end

    deadline = $time + 40 * US;
    while (status[STATUS_SWITCH_BUSY]) begin
      if ($time > deadline) begin
        fail("switch not acknowledged after the host reset");
        finish_test();
      end
      #(1 * US);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_ACTIVE_BANK] != 1'b0) fail("bank 1 still active after the second switch");
    expect_register(REG_PROFILE_START, start, "PROFILE_START after the second switch");
    expect_sticky(32'h1 << STICKY_WRITE_REFUSED, "the second switch");
    tb_switch_started(int'(start), 0, $time);
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // A WRITE cut after its first data byte and a READ cut after its first
  // address byte under a limit of 100 cycles, each followed by a command
  // that must execute on its own. Bridge stalls last at most 6 cycles, so
  // no whole command is cut.
  task automatic command_timeout();
    localparam logic [15:0] TARGET = REG_PROFILE + 16'(GAIN_WORD_2);
    logic [31:0] value;

    reg_write(REG_COMMAND_IDLE_LIMIT, 32'd100);
    expect_register(REG_COMMAND_IDLE_LIMIT, 32'd100, "COMMAND_IDLE_LIMIT");
    expect_register(REG_COMMAND_TIMEOUTS, 32'd0, "COMMAND_TIMEOUTS before the cut");

    fifo.send(OP_WRITE);
    fifo.send(TARGET[15:8]);
    fifo.send(TARGET[7:0]);
    fifo.send(8'h5A);
    #(10 * US);
    send_write(TARGET, 32'h0001_2345);
    expect_register(TARGET, 32'h0001_2345, "WRITE after a cut WRITE");
    expect_register(REG_COMMAND_TIMEOUTS, 32'd1, "COMMAND_TIMEOUTS after a cut WRITE");

    fifo.send(OP_READ);
    fifo.send(8'h00);
    #(10 * US);
    if (fifo.received() != 0) fail($sformatf("%0d reply bytes from a cut READ", fifo.received()));
    expect_register(REG_ID, ID_VALUE, "READ after a cut READ");
    expect_register(REG_COMMAND_TIMEOUTS, 32'd2, "COMMAND_TIMEOUTS after a cut READ");
    reg_read(REG_STICKY, value);
    if ((value & ~sticky_allowed) != 32'h1 << STICKY_COMMAND_TIMEOUT)
      fail($sformatf("STICKY after the cut commands reads %08h", value));
    reg_write(REG_STICKY, 32'h1 << STICKY_COMMAND_TIMEOUT);

    reg_write(REG_COMMAND_IDLE_LIMIT, IDLE_LIMIT_DEFAULT);
    expect_register(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0001_2345, "shadow word after the cut commands");
    note("cut WRITE and READ dropped, the commands after them executed");
  endtask

  // ==========================================================================
  // Command recovery
  // ==========================================================================

  // Byte transfers at the bridge pins, sampled as the bridge model samples them
  longint usb_cycle      = 0;
  longint transfer_cycle = -1;
  longint transfers      = 0;

  always @(posedge usb_clk) begin
    usb_cycle++;
    if (!usb_rd_n && !usb_rxf_n) begin
      transfer_cycle = usb_cycle;
      transfers++;
    end
  end

  // Scratch words are unused profile words of the shadow bank
  localparam logic [15:0] CHECK_WORD   = REG_PROFILE + 16'h0066;
  localparam logic [15:0] CUT_WORD     = REG_PROFILE + 16'h0068;
  localparam logic [15:0] BURST_WORD   = REG_PROFILE + 16'h0070;
  localparam int          BURST_WORDS  = 4;
  localparam int          SCRATCH_LOW  = 'h66;
  localparam int          SCRATCH_HIGH = 'h7F;

  typedef byte unsigned byte_list_t [$];

  int          idle_limit        = 40;
  int          limit_offset      = 0;
  int          bridge_latency    = -1;
  logic [31:0] expected_timeouts = '0;
  logic [31:0] scratch [SCRATCH_LOW:SCRATCH_HIGH];

  function automatic byte_list_t command_bytes(input logic [7:0] opcode, input logic [15:0] address,
                                               input logic [31:0] words [$], input bit with_count);
    byte_list_t bytes;
    bytes.push_back(opcode);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    if (with_count) bytes.push_back(8'(words.size()));
    foreach (words[k])
      for (int b = 3; b >= 0; b--) bytes.push_back(words[k][8*b +: 8]);
    return bytes;
  endfunction

  task automatic usb_step();
    @(posedge usb_clk);
    #1;
  endtask

  // No byte queued, no reply outstanding, and the bridge idle for a while
  task automatic bridge_quiet();
    while (fifo.to_device.size() != 0) usb_step();
    repeat (8) usb_step();
    if (fifo.received() != 0) fail($sformatf("%0d reply bytes nobody asked for", fifo.received()));
  endtask

  // Queues one byte so that it crosses the pins exactly gap cycles after the
  // previous byte. The bridge's delay from a queued byte to its transfer was
  // measured on NOPs, and every placement is checked at the pins.
  task automatic send_spaced(input byte unsigned value, input int gap);
    int unsigned saved = fifo.rxf_stall_percent;
    longint      previous, count;

    fifo.rxf_stall_percent = 0;
    while (fifo.to_device.size() != 0 || fifo.rxf_stall != 0) usb_step();
    previous = transfer_cycle;
    count    = transfers;
    while (usb_cycle < previous + longint'(gap - bridge_latency)) usb_step();
    fifo.send(value);
    while (transfers == count) usb_step();
    fifo.rxf_stall_percent = saved;
    if (transfer_cycle - previous != longint'(gap))
      fail($sformatf("byte %02h crossed the pins %0d cycles after the one before, %0d intended",
                     value, transfer_cycle - previous, gap));
  endtask

  task automatic measure_bridge_latency();
    int unsigned saved = fifo.rxf_stall_percent;
    int          measured [2];
    longint      queued, count;

    fifo.rxf_stall_percent = 0;
    for (int k = 0; k < 2; k++) begin
      bridge_quiet();
      while (fifo.rxf_stall != 0) usb_step();
      queued = usb_cycle;
      count  = transfers;
      fifo.send(8'h00);
      while (transfers == count) usb_step();
      measured[k] = int'(transfer_cycle - queued);
    end
    fifo.rxf_stall_percent = saved;
    bridge_latency = measured[1];
    note($sformatf("bridge takes a queued byte after %0d and %0d cycles", measured[0], measured[1]));
    if (measured[0] != measured[1] || bridge_latency < 1 || bridge_latency >= idle_limit)
      fail("bridge delay from a queued byte to its transfer is not fixed");
  endtask

  // First byte after an idle bridge, every later byte gap cycles after the
  // one before
  task automatic send_with_gaps(input byte_list_t bytes, input int gap);
    bridge_quiet();
    fifo.send(bytes[0]);
    for (int b = 1; b < bytes.size(); b++) send_spaced(bytes[b], gap);
  endtask

  // The first bytes of a command, then the next command one cycle past the
  // idle limit
  task automatic send_cut(input byte_list_t bytes, input int sent, input byte_list_t next);
    bridge_quiet();
    for (int b = 0; b < sent; b++) fifo.send(bytes[b]);
    send_spaced(next[0], idle_limit + 1);
    for (int b = 1; b < next.size(); b++) fifo.send(next[b]);
  endtask

  task automatic expect_drops(input bit dropped, input string what);
    logic [31:0] value;
    if (dropped) expected_timeouts++;
    expect_register(REG_COMMAND_TIMEOUTS, expected_timeouts, $sformatf("COMMAND_TIMEOUTS after %s", what));
    reg_read(REG_STICKY, value);
    if ((value & ~sticky_allowed) != 32'(dropped) << STICKY_COMMAND_TIMEOUT)
      fail($sformatf("STICKY after %s reads %08h", what, value));
    if (value[STICKY_COMMAND_TIMEOUT]) begin
      reg_write(REG_STICKY, 32'h1 << STICKY_COMMAND_TIMEOUT);
      expect_sticky_clear($sformatf("STICKY after clearing, %s", what));
    end
  endtask

  task automatic check_scratch(input int first, input int last, input string what);
    for (int w = first; w <= last; w++)
      expect_register(REG_PROFILE + 16'(w), scratch[w], $sformatf("profile word %02h after %s", w, what));
  endtask

  // A WRITE of the check word, read back, follows every cut
  task automatic write_after_cut(input byte_list_t bytes, input int sent, input logic [31:0] value,
                                 input string what);
    logic [31:0] words [$] = '{value};
    send_cut(bytes, sent, command_bytes(OP_WRITE, CHECK_WORD, words, 1'b0));
    scratch[SCRATCH_LOW] = value;
    expect_register(CHECK_WORD, value, $sformatf("WRITE after %s", what));
  endtask

  task automatic recovery_write();
    logic [31:0] words [$];
    byte_list_t  bytes;
    string       what;

    words = '{32'h5A5A_0001};
    send_with_gaps(command_bytes(OP_WRITE, CUT_WORD, words, 1'b0), idle_limit);
    scratch[CUT_WORD[7:0]] = words[0];
    check_scratch(CUT_WORD[7:0], CUT_WORD[7:0], "a WRITE with every gap at the limit");
    expect_drops(1'b0, "a WRITE with every gap at the limit");

    for (int sent = 1; sent <= 6; sent++) begin
      what  = $sformatf("a WRITE cut after %0d bytes", sent);
      words = '{32'h3C3C_3C00 | 32'(sent)};
      bytes = command_bytes(OP_WRITE, CUT_WORD, words, 1'b0);
      write_after_cut(bytes, sent, 32'hC0DE_0100 | 32'(sent), what);
      check_scratch(CUT_WORD[7:0], CUT_WORD[7:0], what);
      expect_drops(1'b1, what);
    end
    note("WRITE cut after every byte, each dropped and the next command executed");
  endtask

  task automatic recovery_read();
    logic [31:0] value;
    logic [31:0] words [$];
    int unsigned saved;
    string       what;

    bridge_quiet();
    send_with_gaps(command_bytes(OP_READ, CHECK_WORD, words, 1'b0), idle_limit);
    take_reply(value);
    if (value !== scratch[SCRATCH_LOW])
      fail($sformatf("READ with every gap at the limit returns %08h, expected %08h", value, scratch[SCRATCH_LOW]));
    expect_drops(1'b0, "a READ with every gap at the limit");

    // A complete READ waits for its reply, whatever the bridge's delay
    bridge_quiet();
    saved = fifo.txe_stall_percent;
    fifo.txe_stall_percent = 0;
    fifo.txe_stall = 10 * idle_limit;
    send_read(REG_ID);
    take_reply(value);
    fifo.txe_stall_percent = saved;
    if (value !== ID_VALUE) fail($sformatf("READ with its reply held returns %08h", value));
    expect_drops(1'b0, "a READ whose reply was held");

    for (int sent = 1; sent <= 2; sent++) begin
      what = $sformatf("a READ cut after %0d bytes", sent);
      send_cut(command_bytes(OP_READ, REG_ID, words, 1'b0), sent,
               command_bytes(OP_READ, CHECK_WORD, words, 1'b0));
      take_reply(value);
      if (value !== scratch[SCRATCH_LOW])
        fail($sformatf("READ after %s returns %08h, expected %08h", what, value, scratch[SCRATCH_LOW]));
      repeat (4 * idle_limit) usb_step();
      if (fifo.received() != 0) fail($sformatf("%0d reply bytes after %s", fifo.received(), what));
      expect_drops(1'b1, what);
    end
    note("READ cut after every address byte, each dropped and the next READ answered");
  endtask

  // A dropped BURST keeps its whole words only
  task automatic recovery_burst();
    logic [31:0] words [$];
    string       what;
    int          sent_limit = 4 + 4 * BURST_WORDS;

    words = {};
    for (int w = 0; w < BURST_WORDS; w++) words.push_back(32'hB1B1_0000 | 32'(w));
    send_with_gaps(command_bytes(OP_BURST, BURST_WORD, words, 1'b1), idle_limit);
    for (int w = 0; w < BURST_WORDS; w++) scratch[BURST_WORD[7:0] + w] = words[w];
    check_scratch(BURST_WORD[7:0], BURST_WORD[7:0] + BURST_WORDS, "a BURST with every gap at the limit");
    expect_drops(1'b0, "a BURST with every gap at the limit");

    for (int sent = 1; sent < sent_limit; sent++) begin
      what  = $sformatf("a BURST cut after %0d bytes", sent);
      words = {};
      for (int w = 0; w < BURST_WORDS; w++) words.push_back(32'hB000_0000 | 32'(sent) << 8 | 32'(w));
      write_after_cut(command_bytes(OP_BURST, BURST_WORD, words, 1'b1), sent, 32'hC0DE_0200 | 32'(sent), what);
      for (int w = 0; w < BURST_WORDS; w++)
        if (4 + 4 * (w + 1) <= sent) scratch[BURST_WORD[7:0] + w] = words[w];
      check_scratch(BURST_WORD[7:0], BURST_WORD[7:0] + BURST_WORDS, what);
      expect_drops(1'b1, what);
    end
    note("BURST cut after every header and data byte, whole words kept");
  endtask

  // A limit of zero keeps every command, however long its gaps. A host
  // reset restores the default limit.
  task automatic recovery_limits();
    localparam int LONG_GAP = 3000;
    logic [31:0] value, snap_status, count, start;
    logic [31:0] words [$];
    byte_list_t  bytes;

    reg_write(REG_COMMAND_IDLE_LIMIT, 32'd0);
    expect_register(REG_COMMAND_IDLE_LIMIT, 32'd0, "COMMAND_IDLE_LIMIT");

    words = '{32'h0BAD_CAFE};
    bytes = command_bytes(OP_WRITE, CUT_WORD, words, 1'b0);
    bridge_quiet();
    for (int b = 0; b < 3; b++) fifo.send(bytes[b]);
    send_spaced(bytes[3], LONG_GAP);
    for (int b = 4; b < bytes.size(); b++) fifo.send(bytes[b]);
    scratch[CUT_WORD[7:0]] = words[0];
    check_scratch(CUT_WORD[7:0], CUT_WORD[7:0], "a WRITE with a long gap at limit 0");

    words = {};
    bytes = command_bytes(OP_READ, CUT_WORD, words, 1'b0);
    bridge_quiet();
    fifo.send(bytes[0]);
    send_spaced(bytes[1], LONG_GAP);
    send_spaced(bytes[2], LONG_GAP);
    take_reply(value);
    if (value !== scratch[CUT_WORD[7:0]]) fail($sformatf("READ with long gaps at limit 0 returns %08h", value));

    for (int w = 0; w < 2; w++) words.push_back(32'hD00D_0000 | 32'(w));
    bytes = command_bytes(OP_BURST, BURST_WORD, words, 1'b1);
    bridge_quiet();
    for (int b = 0; b < 6; b++) fifo.send(bytes[b]);
    send_spaced(bytes[6], LONG_GAP);
    for (int b = 7; b < 10; b++) fifo.send(bytes[b]);
    send_spaced(bytes[10], LONG_GAP);
    for (int b = 11; b < bytes.size(); b++) fifo.send(bytes[b]);
    for (int w = 0; w < 2; w++) scratch[BURST_WORD[7:0] + w] = words[w];
    check_scratch(BURST_WORD[7:0], BURST_WORD[7:0] + 2, "a BURST with long gaps at limit 0");
    expect_drops(1'b0, "commands with long gaps at limit 0");

    // The limit takes effect again once written
    reg_write(REG_COMMAND_IDLE_LIMIT, 32'(idle_limit + limit_offset));
    expect_register(REG_COMMAND_IDLE_LIMIT, 32'(idle_limit + limit_offset), "COMMAND_IDLE_LIMIT");
    words = '{32'h3C3C_3CFF};
    write_after_cut(command_bytes(OP_WRITE, CUT_WORD, words, 1'b0), 4, 32'hC0DE_0300, "a cut after limit 0");
    check_scratch(CUT_WORD[7:0], CUT_WORD[7:0], "a WRITE cut after limit 0");
    expect_drops(1'b1, "a WRITE cut after limit 0");

    // Host reset: default limit, counter and snapshot registers cleared
    take_snapshot(snap_status, count, start);
    if (count == 0) fail("SNAP_UPDATE_COUNT reads 0 before the host reset");
    host_reset();
    expect_register(REG_COMMAND_IDLE_LIMIT, IDLE_LIMIT_DEFAULT, "COMMAND_IDLE_LIMIT after the host reset");
    expect_register(REG_COMMAND_TIMEOUTS, 32'h0, "COMMAND_TIMEOUTS after the host reset");
    expect_register(REG_SNAP_STATUS, 32'h0, "SNAP_STATUS after the host reset");
    expect_register(REG_SNAP_UPDATE_COUNT, 32'h0, "SNAP_UPDATE_COUNT after the host reset");
    expect_register(REG_SNAP_PROFILE_START, 32'h0, "SNAP_PROFILE_START after the host reset");
    expected_timeouts = '0;
    note("limit 0 kept every command, the host reset restored the default limit");
  endtask

  task automatic command_recovery();
    string       parts = "all";
    logic [31:0] words [$];

    void'($value$plusargs("recovery=%s", parts));
    void'($value$plusargs("idle_limit=%d", idle_limit));
    void'($value$plusargs("limit_offset=%d", limit_offset));
    #(100 * SAMPLE_PS);

    // A planted limit offset leaves the gaps on the intended limit
    reg_write(REG_COMMAND_IDLE_LIMIT, 32'(idle_limit + limit_offset));
    expect_register(REG_COMMAND_IDLE_LIMIT, 32'(idle_limit + limit_offset), "COMMAND_IDLE_LIMIT");
    expect_register(REG_COMMAND_TIMEOUTS, expected_timeouts, "COMMAND_TIMEOUTS before the cuts");
    measure_bridge_latency();

    // Known scratch words
    for (int w = SCRATCH_LOW; w <= SCRATCH_HIGH; w++) words.push_back(32'h5C00_0000 | 32'(w));
    fifo.send(OP_BURST);
    fifo.send(8'h10);
    fifo.send(8'(SCRATCH_LOW));
    fifo.send(8'(words.size()));
    foreach (words[k]) send_word(words[k]);
    for (int w = SCRATCH_LOW; w <= SCRATCH_HIGH; w++) scratch[w] = words[w - SCRATCH_LOW];
    check_scratch(SCRATCH_LOW, SCRATCH_HIGH, "the scratch BURST");

    if (parts == "all" || parts == "write")  recovery_write();
    if (parts == "all" || parts == "read")   recovery_read();
    if (parts == "all" || parts == "burst")  recovery_burst();
    if (parts == "all" || parts == "limits") recovery_limits();
    reg_write(REG_COMMAND_IDLE_LIMIT, IDLE_LIMIT_DEFAULT);
    if (transfers != fifo.bytes_in)
      fail($sformatf("%0d transfers seen at the pins, the bridge model counts %0d", transfers, fifo.bytes_in));
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  int          snapshots_taken = 0;
  int          snapshots_kind [4] = '{0, 0, 0, 0};
  logic [31:0] snap_count_last = '0;

  // Snapshots with no switch outstanding show the last profile start, the
  // bank in use from it and an update count at or past it
  task automatic settled_snapshot(input int bank, input logic [31:0] start, input string when,
                                  input bit take = 1'b1);
    logic [31:0] snap_status, count, value;
    if (take) send_write(REG_CONTROL, CONTROL_SNAPSHOT);
    reg_read(REG_SNAP_STATUS, snap_status);
    reg_read(REG_SNAP_UPDATE_COUNT, count);
    reg_read(REG_SNAP_PROFILE_START, value);
    snapshots_taken++;
    if (snap_status[STATUS_SWITCH_BUSY] || snap_status[STATUS_RESTARTING] ||
        snap_status[STATUS_ACTIVE_BANK] != bank[0] || value != start || count < start ||
        count < snap_count_last)
      fail($sformatf("snapshot %s: SNAP_STATUS %08h, count %0d, start %0d, bank %0d and start %0d expected, count was %0d",
                     when, snap_status, count, value, bank, start, snap_count_last));
    snap_count_last = count;
  endtask

  // Switches followed by the host procedure of the interface specification,
  // every snapshot on the way checked against the rules it relies on
  task automatic snapshot_switches(input int first_start);
    string       profiles [2] = '{"tests/cases/profile_alt.txt", "tests/cases/profile_short.txt"};
    int          switches = 4;
    int          id, bank, next_bank, first_count;
    logic [31:0] snap_status, count, value, start, previous_start, request_count;
    bit          accepted;
    longint      deadline, quiet_until;

    void'($value$plusargs("snapshot_switches=%d", switches));
    reg_read(REG_STATUS, status);
    bank  = int'(status[STATUS_ACTIVE_BANK]);
    start = 32'(first_start);
    settled_snapshot(bank, start, "after power-up");
    first_count = int'(snap_count_last);

    for (int n = 0; n < switches; n++) begin
      quiet_until = $time + 25 * US;
      while ($time < quiet_until) begin
        settled_snapshot(bank, start, "between switches");
        #($urandom_range(0, 800) * 1000);
      end

      next_bank = 1 - bank;
      id = tb_load_profile(profiles[n % 2]);
      if (id < 0) begin
        fail($sformatf("profile %s did not load", profiles[n % 2]));
        finish_test();
      end
      burst_write(id, 0, 0);
      write_los(id, next_bank);
      tb_bank_loaded(next_bank, id);
      expect_register(REG_PROFILE + 16'(GAIN_WORD_2), tb_profile_word(id, GAIN_WORD_2), "shadow bank word");

      // Steps 1 and 2, every other switch with the snapshot in the request's own write
      if (n % 2 == 0) begin
        settled_snapshot(bank, start, "before the request");
        send_write(REG_CONTROL, CONTROL_SWITCH);
      end else begin
        send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_SNAPSHOT);
        settled_snapshot(bank, start, "in the request's write", 1'b0);
      end
      // Boundary k is the one that takes UPDATE_COUNT from k to k + 1, so a
      // request after a snapshot of count c is accepted at boundary c, or at
      // c + 1 or c + 2 when boundaries pass before it reaches the datapath
      previous_start = start;
      request_count  = snap_count_last;

      // Steps 3 and 4
      accepted = 1'b0;
      deadline = $time + 200 * US;
      forever begin
        take_snapshot(snap_status, count, value);
        snapshots_taken++;
        if (count < snap_count_last)
          fail($sformatf("SNAP_UPDATE_COUNT %0d after %0d", count, snap_count_last));
        snap_count_last = count;
        if (snap_status[STATUS_RESTARTING]) fail($sformatf("SNAP_STATUS %08h with no reset", snap_status));
        if (!snap_status[STATUS_SWITCH_BUSY]) break;

        if (snap_status[STATUS_ACTIVE_BANK] != bank[0])
          fail($sformatf("SNAP_STATUS %08h, bank changed while SWITCH_BUSY is set", snap_status));
        if (value == previous_start) snapshots_kind[0]++;
        else if (count < value)      snapshots_kind[1]++;
        else                         snapshots_kind[2]++;
        if (!accepted && value != previous_start) begin
          accepted = 1'b1;
          start    = value;
          note($sformatf("switch %0d accepted, count %0d, profile start %0d", n + 1, count, start));
          if (start <= count || start > count + SWITCH_LEAD ||
              start < request_count + SWITCH_LEAD || start > request_count + SWITCH_LEAD + 2)
            fail($sformatf("first snapshot with a new start: count %0d, start %0d, count %0d before the request",
                           count, start, request_count));
        end else if (accepted && value != start) begin
          fail($sformatf("SNAP_PROFILE_START %0d after %0d while SWITCH_BUSY is set", value, start));
        end else if (!accepted && count > request_count + 2) begin
          fail($sformatf("switch not accepted by boundary %0d, request after %0d", count, request_count));
        end
        if ($time > deadline) begin
          fail($sformatf("switch %0d not acknowledged within 200 us", n + 1));
          finish_test();
        end
        #($urandom_range(0, 400) * 1000);
      end

      // The acknowledging snapshot
      snapshots_kind[3]++;
      if (!accepted) begin
        fail($sformatf("SWITCH_BUSY clear before any snapshot showed the switch accepted, start %0d", value));
        start = value;
      end
      if (snap_status[STATUS_ACTIVE_BANK] != next_bank[0] || value != start || count < start)
        fail($sformatf("acknowledge snapshot: SNAP_STATUS %08h, count %0d, start %0d, bank %0d and start %0d expected",
                       snap_status, count, value, next_bank, start));
      bank = next_bank;
      tb_switch_started(int'(start), bank, $time);
      expect_register(REG_PROFILE_START, start, "PROFILE_START after the switch");
      note($sformatf("switch %0d to bank %0d from boundary %0d, acknowledged by count %0d", n + 1, bank, start, count));
    end

    quiet_until = $time + 25 * US;
    while ($time < quiet_until) begin
      settled_snapshot(bank, start, "after the last switch");
      #($urandom_range(0, 800) * 1000);
    end
    note($sformatf("%0d snapshots over updates %0d to %0d", snapshots_taken, first_count, snap_count_last));
    note($sformatf("with SWITCH_BUSY set: %0d before the acceptance, %0d accepted before S, %0d at or after S; %0d acknowledging",
                   snapshots_kind[0], snapshots_kind[1], snapshots_kind[2], snapshots_kind[3]));
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // Bytes the parser must skip, unlisted and read-only addresses, then a
  // SWITCH while the second switch is outstanding, which must be refused
  task automatic host_protocol();
    logic [15:0] unlisted [7] = '{16'h0006, 16'h0007, 16'h002F, 16'h00FF, 16'h0FFF, 16'h1200, 16'hFFFF};
    logic [15:0] read_only [4] = '{REG_ID, REG_PROFILE_START, REG_REFUSED_WRITES, REG_COEF_OVERRUNS};
    logic [31:0] value, previous, start;
    longint      deadline;
    int          id;

    #(400 * SAMPLE_PS);

    // NOP and unknown opcode, each followed by a READ in the same transfer
    fifo.send(8'h00);
    fifo.send(8'h00);
    send_read(REG_ID);
    take_reply(value);
    if (value != ID_VALUE) fail($sformatf("READ after two NOPs returns %08h", value));
    expect_register(REG_STICKY, 32'h0, "STICKY after two NOPs");

    fifo.send(8'h5A);
    send_read(REG_ID);
    take_reply(value);
    if (value != ID_VALUE) fail($sformatf("READ after an unknown opcode returns %08h", value));
    expect_register(REG_STICKY, 32'h1 << STICKY_PROTOCOL_ERROR, "STICKY after an unknown opcode");
    reg_write(REG_STICKY, 32'h1 << STICKY_PROTOCOL_ERROR);
    expect_register(REG_STICKY, 32'h0, "STICKY after clearing");

    // Ignored writes
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 32'hA5A5_5A5A);
      expect_register(unlisted[k], 32'h0, $sformatf("unlisted address %04h", unlisted[k]));
    end
    foreach (read_only[k]) begin
      reg_read(read_only[k], previous);
      reg_write(read_only[k], ~previous);
      expect_register(read_only[k], previous, $sformatf("read-only address %04h after a write", read_only[k]));
    end
    note("protocol bytes, unlisted and read-only addresses checked");

    // Two SWITCH writes in one transfer, the second refused
    load_alternate(id);
    reg_read(REG_PROFILE_START, previous);
    send_write(REG_CONTROL, 32'h1);
    send_write(REG_CONTROL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_SWITCH_BUSY]) fail($sformatf("STATUS %08h right after two SWITCH writes", status));
    expect_register(REG_STICKY, 32'h1 << STICKY_SWITCH_REFUSED, "STICKY after a SWITCH while busy");
    reg_write(REG_STICKY, 32'h1 << STICKY_SWITCH_REFUSED);

    await_acceptance(previous, SWITCH_LEAD, "second switch", start);
    note($sformatf("second switch accepted, profile start %0d expected", start));

    deadline = $time + 120 * US;
    while (status[STATUS_SWITCH_BUSY]) begin
      if ($time > deadline) begin
        fail("second switch not acknowledged within 120 us");
        finish_test();
      end
      #(1 * US);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_ACTIVE_BANK] != 1'b0) fail("bank 1 still active after the second switch");
    expect_register(REG_PROFILE_START, start, "PROFILE_START after the second switch");
    tb_switch_started(int'(start), 0, $time);

    // A refused request that slipped through would switch back within P updates
    #(120 * US);
    reg_read(REG_STATUS, status);
    if (status[STATUS_ACTIVE_BANK] != 1'b0 || status[STATUS_SWITCH_BUSY])
      fail($sformatf("STATUS %08h after the refused SWITCH", status));
    expect_register(REG_PROFILE_START, start, "PROFILE_START after the refused SWITCH");
    expect_sticky(32'h0, "the refused SWITCH");
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // The restart's profile start must pass with bank 1 active and no
  // acknowledge, so every read on the way is checked
  task automatic wait_restart(input bit switch_expected);
    longint deadline = $time + 150 * US;
    bit     reported = 1'b0;
    do begin
      #(2 * US);
      reg_read(REG_STATUS, status);
      if (!reported && (status[STATUS_ACTIVE_BANK] != 1'b1 || status[STATUS_SWITCH_BUSY] != switch_expected)) begin
        reported = 1'b1;
        fail($sformatf("during the restart STATUS %08h, bank 1 active and SWITCH_BUSY %0d expected", status,
                       switch_expected));
      end
      if ($time > deadline) begin
        fail($sformatf("restart not finished 150 us after the datapath reset, STATUS %08h", status));
        finish_test();
      end
    end while (status[STATUS_RESTARTING] || status[11:8] != 4'hF);
  endtask

  // A datapath reset in update S-1 of a pending switch, after the coefficient
  // domain has changed engines at S-2, must cancel the switch and restart
  // bank 1. The model accepts the switch as well, so that the bridge set of
  // update S-1 is compared, and its own datapath reset cancels it.
  task automatic datapath_reset_at_switch(input int stagger);
    int          id;
    logic [31:0] start, count, value;
    longint      asserted, released, deadline;

    #(400 * SAMPLE_PS);
    load_alternate(id);
    request_second_switch(start);
    tb_switch_started(int'(start), 0, $time);
    wait_last_update(start, count);

    for (int i = 0; i < 4; i++) tb_source_zero(i);
    #(100 * SAMPLE_PS);
    reg_read(REG_UPDATE_COUNT, count);
    if (count != start) fail($sformatf("update count %0d at the datapath reset, %0d expected", count, start));
    asserted = $time;
    send_write(REG_SOFT_RESET, 32'(RESET_DP));
    #(2 * US);
    send_write(REG_SOFT_RESET, 32'h0);
    send_read(REG_STATUS);
    take_reply(status);
    released = $time;
    tb_datapath_reset(asserted, released + 2 * US);
    note($sformatf("datapath reset in update %0d, STATUS %08h in the first read after it", count - 1, status));

    // No time is given for the acknowledge, so SWITCH_BUSY gets 5 us
    deadline = $time + 5 * US;
    while (status[STATUS_SWITCH_BUSY] && $time < deadline) begin
      #(200000);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_SWITCH_BUSY])
      fail($sformatf("SWITCH_BUSY set 5 us after the datapath reset, STATUS %08h", status));
    if (status[STATUS_ACTIVE_BANK] != 1'b1)
      fail($sformatf("ACTIVE_BANK 0 after the datapath reset cancelled the switch, STATUS %08h", status));

    wait_restart(1'b0);
    expect_register(REG_PROFILE_START, SWITCH_LEAD, "PROFILE_START after the datapath reset");
    reg_read(REG_STICKY, value);
    if (!value[STICKY_SWITCH_CANCELLED])
      fail($sformatf("SWITCH_CANCELLED not set after the datapath reset, STICKY %08h", value));

    // The shadow bank takes writes again
    reg_write(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0000_1234);
    expect_register(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0000_1234, "shadow word after the cancelled switch");
    reg_write(REG_PROFILE + 16'(GAIN_WORD_2), tb_profile_word(id, GAIN_WORD_2));
    expect_register(REG_REFUSED_WRITES, 32'h1, "REFUSED_WRITES after the cancelled switch");
    expect_sticky(STICKY_POWER_UP | (32'h1 << STICKY_SWITCH_CANCELLED), "the cancelled switch");

    reg_read(REG_TX_SLIPS, tx_slips);
    start_data(stagger);
  endtask

  // A switch written as the first command after the datapath reset is
  // released meets the restart, so it must be accepted at the restart's
  // profile start and land P updates later.
  // A timed reset is driven at its synchronizer input, which the host does
  // not see, so that the request can be written during it and reach the
  // switch control in the first cycle after the release.
  task automatic switch_after_datapath_reset(input int stagger, input bit timed = 1'b0);
    int          id;
    logic [31:0] start, value;
    longint      asserted, released, deadline;
    int          releases_seen = dp_monitor.releases;
    int          stall  = fifo.rxf_stall_percent;

    #(400 * SAMPLE_PS);
    load_alternate(id);
    for (int i = 0; i < 4; i++) tb_source_zero(i);
    #(100 * SAMPLE_PS);

    asserted = $time;
    if (timed) begin
`ifdef TB_RTL_PROBES
      force dut.dp_reset.arst = 1'b1;
`endif
      #(2 * US);
      fifo.rxf_stall_percent = 0;
      send_write(REG_CONTROL, 32'h1);
      release_dp_at_switch();
      fifo.rxf_stall_percent = stall;
    end else begin
      send_write(REG_SOFT_RESET, 32'(RESET_DP));
      #(2 * US);
      send_write(REG_SOFT_RESET, 32'h0);
      send_write(REG_CONTROL, 32'h1);
    end
    send_read(REG_STATUS);
    take_reply(status);
    released = $time;
    tb_datapath_reset(asserted, released + 2 * US);
    note($sformatf("datapath reset, switch requested in the first command after it, STATUS %08h", status));
    if (timed)
      check_first_cycle("switch request after the datapath reset", releases_seen, dp_monitor.releases,
                        dp_monitor.first_cycle);
    if (!status[STATUS_SWITCH_BUSY] || status[STATUS_ACTIVE_BANK] != 1'b1)
      fail($sformatf("STATUS %08h after the switch request", status));
    reg_read(REG_STICKY, value);
    if (value[STICKY_SWITCH_REFUSED] || value[STICKY_SWITCH_CANCELLED])
      fail($sformatf("STICKY %08h after the switch request", value));
    expect_register(REG_PROFILE_START, SWITCH_LEAD, "PROFILE_START during the restart");

    // PROFILE_START and RESTARTING come from one datapath snapshot, and the
    // acceptance falls on the boundary that ends the restart
    wait_restart(1'b1);
    reg_read(REG_PROFILE_START, start);
    note($sformatf("restart finished, PROFILE_START %0d", start));
    if (start != 2 * SWITCH_LEAD)
      fail($sformatf("PROFILE_START %0d once the restart has finished, switch not accepted at boundary %0d",
                     start, SWITCH_LEAD));
    start_data(stagger);

    deadline = $time + 150 * US;
    reg_read(REG_STATUS, status);
    while (status[STATUS_SWITCH_BUSY]) begin
      if ($time > deadline) begin
        fail("switch after the datapath reset not acknowledged");
        finish_test();
      end
      #(1 * US);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_ACTIVE_BANK] != 1'b0)
      fail($sformatf("switch after the datapath reset lost, STATUS %08h", status));
    expect_register(REG_PROFILE_START, 2 * SWITCH_LEAD, "PROFILE_START after the switch");
    expect_sticky(STICKY_POWER_UP, "the switch after the datapath reset");
    tb_switch_started(2 * SWITCH_LEAD, 0, $time);
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // ==========================================================================
  // Timed and continuing switches
  // ==========================================================================

  localparam logic [15:0] REG_SWITCH_AT        = 16'h0005;
  localparam logic [31:0] CONTROL_TIMED        = 32'h4;
  localparam logic [31:0] CONTROL_KEEP         = 32'h8;
  localparam logic [31:0] CONTROL_CANCEL       = 32'h10;
  localparam int          STICKY_SWITCH_LATE   = 28;
  localparam int          KEEP_LEAD            = 3;
  localparam int          DP_CYCLES_PER_UPDATE = 1250;

  localparam int          LANDED               = 0;
  localparam int          LATE                 = 1;
  localparam int          CANCELLED            = 2;

  // UPDATE_COUNT less the model's boundary number, changed only by the probe
  // that moves the count towards its wrap
  logic [31:0] count_shift   = '0;
  int          timed_landed  = 0;
  int          keep_landed   = 0;

  // String literals of unequal length in a conditional are padded to the
  // longer one, so names are chosen here
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) return chosen;
    return other;
  endfunction

  function automatic string outcome_name(input int outcome);
    if (outcome == LANDED)    return "landed at S";
    if (outcome == LATE)      return "refused with SWITCH_LATE";
    if (outcome == CANCELLED) return "cancelled";
    return "neither landed nor refused";
  endfunction

  // The model takes S from the case
  function automatic void model_switch(input logic [31:0] start, input int bank, input bit keep);
    if (keep) tb_keep_switch_started(int'(start - count_shift), bank, $time);
    else      tb_switch_started(int'(start - count_shift), bank, $time);
  endfunction

  task automatic load_shadow(input string path, output int bank);
    int id = tb_load_profile(path);
    if (id < 0) begin
      fail($sformatf("profile %s did not load", path));
      finish_test();
    end
    reg_read(REG_STATUS, status);
    bank = 1 - int'(status[STATUS_ACTIVE_BANK]);
    burst_write(id, 0, 0);
    write_los(id, bank);
    tb_bank_loaded(bank, id);
    expect_register(REG_PROFILE + 16'(GAIN_WORD_2), tb_profile_word(id, GAIN_WORD_2), "shadow bank word");
  endtask

  task automatic request_timed(input logic [31:0] start, input bit keep);
    reg_write(REG_SWITCH_AT, start);
    send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_TIMED | (keep ? CONTROL_KEEP : 32'h0));
  endtask

  // +corrupt_check=outcome expects the other outcome of the first switch
  // judged, so that the outcome check can be seen to fail
  bit outcome_corrupted = 1'b0;

  // Boundary whose decision must refuse or cancel the next switch judged,
  // where the case knows it
  logic [31:0] dropped_at    = '0;
  bit          dropped_known = 1'b0;

  task automatic expect_dropped_at(input logic [31:0] boundary);
    dropped_at    = boundary;
    dropped_known = 1'b1;
  endtask

  // Waits for SWITCH_BUSY to clear and checks the outcome. A switch that
  // did not land leaves the bank and PROFILE_START (previous) as they were.
  // The first snapshot with SWITCH_BUSY clear, a few microseconds after the
  // acknowledge, gives the decision that acknowledged it: S for a switch
  // that landed.
  task automatic expect_outcome(input int expected, input logic [31:0] start, input int bank, input bit keep,
                                input bit timed, input logic [31:0] previous, input string what);
    logic [31:0] sticky, value, count, snap_start;
    longint      deadline = $time + 600 * US;
    int          outcome;
    bit          known = dropped_known;

    dropped_known = 1'b0;
    if (!outcome_corrupted && corrupted("outcome")) begin
      outcome_corrupted = 1'b1;
      expected = expected == LANDED ? LATE : LANDED;
    end
    take_snapshot(status, count, snap_start);
    while (status[STATUS_SWITCH_BUSY]) begin
      if ($time > deadline) begin
        fail($sformatf("%s: SWITCH_BUSY still set 600 us after the request, STATUS %08h", what, status));
        finish_test();
      end
      #(1 * US);
      take_snapshot(status, count, snap_start);
    end
    if (expected == LANDED && count != start + 1 + 32'(corrupted("ack")))
      fail($sformatf("%s acknowledged in the snapshot of UPDATE_COUNT %0d, S + 1 = %0d expected", what, count,
                     start + 1 + 32'(corrupted("ack"))));
    if (expected != LANDED && known && count != dropped_at + 1)
      fail($sformatf("%s acknowledged by the decision of %0d, of %0d expected", what, count - 1, dropped_at));
    reg_read(REG_STICKY, sticky);
    reg_read(REG_PROFILE_START, value);
    reg_read(REG_UPDATE_COUNT, count);
    outcome = status[STATUS_ACTIVE_BANK] == bank[0] ? LANDED : sticky[STICKY_SWITCH_LATE] ? LATE :
              sticky[STICKY_SWITCH_CANCELLED] ? CANCELLED : -1;
    note($sformatf("%s: %s, PROFILE_START %0d, UPDATE_COUNT %0d, STICKY %08h", what, outcome_name(outcome),
                   value, count, sticky));

    if (outcome != expected)
      fail($sformatf("%s %s, %s expected (S %0d)", what, outcome_name(outcome), outcome_name(expected), start));
    else if (expected == LANDED && (value != start || sticky[STICKY_SWITCH_LATE] || sticky[STICKY_SWITCH_CANCELLED] ||
                                    count - start == 0 || (count - start) >> 31 != 0))
      fail($sformatf("%s landed with PROFILE_START %0d, UPDATE_COUNT %0d, STICKY %08h, S %0d expected", what,
                     value, count, sticky, start));
    else if (expected != LANDED && (value != previous ||
                                    sticky[expected == LATE ? STICKY_SWITCH_CANCELLED : STICKY_SWITCH_LATE]))
      fail($sformatf("%s %s with PROFILE_START %0d and STICKY %08h, PROFILE_START %0d expected", what,
                     outcome_name(outcome), value, sticky, previous));

    if (outcome == LANDED) begin
      model_switch(start, bank, keep);
      keep_landed  += keep;
      timed_landed += timed;
    end
    reg_write(REG_STICKY, (32'h1 << STICKY_SWITCH_LATE) | (32'h1 << STICKY_SWITCH_CANCELLED));
  endtask

  // ==========================================================================
  // Switch crossing probes
  // ==========================================================================

  // The switch and cancel toggles are held at the first flop of their
  // datapath synchronizer and let through at a chosen edge. Each offset is
  // counted in dp_clk edges from the edge at which that flop takes the
  // toggle to the edge at which UPDATE_COUNT leaves the boundary judged.
`ifdef TB_RTL_PROBES
  longint      probe_cycle    = 0;
  longint      switch_taken   = -1;
  longint      cancel_taken   = -1;
  longint      count_changed  = -1;
  logic        switch_last    = 1'b0;
  logic        cancel_last    = 1'b0;
  logic [31:0] count_last     = '0;
  logic [1:0]  switch_held    = '0;
  logic [1:0]  cancel_held    = '0;
  logic [1:0]  done_held      = '0;

  always @(posedge dut.dp_clk) begin
    probe_cycle++;
    if (dut.control.control.switch_rx.sync_toggle.stage[0] != switch_last) switch_taken = probe_cycle;
    if (dut.control.control.cancel_rx.sync_toggle.stage[0] != cancel_last) cancel_taken = probe_cycle;
    if (dut.control.update_index != count_last) count_changed = probe_cycle;
    switch_last = dut.control.control.switch_rx.sync_toggle.stage[0];
    cancel_last = dut.control.control.cancel_rx.sync_toggle.stage[0];
    count_last  = dut.control.update_index;
  end

  task automatic hold_toggle(input bit cancel);
    if (cancel) begin
      cancel_held = dut.control.control.cancel_rx.sync_toggle.stage;
      force dut.control.control.cancel_rx.sync_toggle.stage = cancel_held;
    end else begin
      switch_held = dut.control.control.switch_rx.sync_toggle.stage;
      force dut.control.control.switch_rx.sync_toggle.stage = switch_held;
    end
  endtask

  // The held toggle reaches the first flop "edges" edges before UPDATE_COUNT
  // changes from "boundary" to boundary + 1, then the placement is measured
  task automatic release_toggle(input bit cancel, input logic [31:0] boundary, input int edges);
    longint change, target;
    int     shift = corrupted("placement") ? 1 : 0;
    string  name  = pick(cancel, "cancel", "request");

    if (count_last - boundary == 0 || (count_last - boundary) >> 31 == 0) begin
      fail($sformatf("%s placed at boundary %0d with UPDATE_COUNT already %0d", name, boundary, count_last));
      finish_test();
    end
    change = count_changed + longint'(boundary + 1 - count_last) * DP_CYCLES_PER_UPDATE;
    target = change - edges - 2 + shift;
    if (probe_cycle >= target) begin
      fail($sformatf("%s for boundary %0d written too late to be placed", name, boundary));
      finish_test();
    end
    wait (probe_cycle == target);
    #1000;
    if (cancel) release dut.control.control.cancel_rx.sync_toggle.stage;
    else        release dut.control.control.switch_rx.sync_toggle.stage;
    wait (count_last == boundary + 1);
    #1000;
    if (count_changed - (cancel ? cancel_taken : switch_taken) != edges)
      fail($sformatf("%s taken %0d edges before UPDATE_COUNT left %0d, placed for %0d", name,
                     count_changed - (cancel ? cancel_taken : switch_taken), boundary, edges));
    else
      note($sformatf("%s taken %0d edges before UPDATE_COUNT left %0d", name, edges, boundary));
  endtask

  // The completion of the update under way is held from the datapath until
  // after the prefetch sample, so the next boundary overruns although the
  // coefficient domain has finished. Returns that boundary.
  task automatic force_overrun(output logic [31:0] boundary);
    @(posedge dut.dp_clk iff dut.control.control.request_flip);
    #1000;
    done_held = dut.control.control.done_rx.sync_toggle.stage;
    force dut.control.control.done_rx.sync_toggle.stage = done_held;
    @(posedge dut.dp_clk iff dut.control.prefetch_start);
    repeat (2) @(posedge dut.dp_clk);
    #1000;
    release dut.control.control.done_rx.sync_toggle.stage;
    boundary = dut.control.update_index;
    note($sformatf("update completion held past the prefetch, overrun at boundary %0d", boundary));
  endtask

  // UPDATE_COUNT and PROFILE_START move together by a multiple of 16, just
  // after a boundary, so that the count is within "remaining" of the wrap and
  // the coefficient halves keep their parity
  task automatic move_count(input int remaining);
    logic [31:0] count, shift;
    @(posedge dut.dp_clk iff dut.control.control.request_flip);
    #1000;
    count = dut.control.update_index;
    shift = (32'(-remaining) & ~32'hF) + (count & 32'hF) - count;
    dut.control.timing.update_index   = count + shift;
    dut.control.control.profile_start = dut.control.control.profile_start + shift;
    count_shift += shift;
    note($sformatf("UPDATE_COUNT moved from %0d to %0d", count, count + shift));
  endtask
`else
  task automatic hold_toggle(input bit cancel);
    fail("switch crossing not probed, TB_RTL_PROBES undefined");
    finish_test();
  endtask

  task automatic release_toggle(input bit cancel, input logic [31:0] boundary, input int edges);
  endtask

  task automatic force_overrun(output logic [31:0] boundary);
    fail("overrun not forced, TB_RTL_PROBES undefined");
    finish_test();
  endtask

  task automatic move_count(input int remaining);
    fail("UPDATE_COUNT not moved, TB_RTL_PROBES undefined");
    finish_test();
  endtask
`endif

  // Comma-separated integers of a plusarg
  function automatic void plusarg_list(input string name, ref int values [$]);
    string text, item;
    values.delete();
    if (!$value$plusargs({name, "=%s"}, text)) return;
    while (text != "") begin
      int comma = -1;
      for (int c = 0; c < text.len() && comma < 0; c++) if (text[c] == ",") comma = c;
      item = comma < 0 ? text : text.substr(0, comma - 1);
      text = comma < 0 ? "" : text.substr(comma + 1, text.len() - 1);
      values.push_back(item.atoi());
    end
  endfunction

  // ==========================================================================
  // Timed switch cases
  // ==========================================================================

  // One timed switch to the shadow bank whose request reaches the datapath
  // "edges" edges before the change of boundary k = S - P. It must land
  // exactly at S from the deadline of the functional specification on, and
  // be refused with SWITCH_LATE from one edge later.
  task automatic timed_at_edge(input int edges, input bit keep, input int deadline);
    logic [31:0] count, start, previous;
    int          bank;
    int          lead = keep ? KEEP_LEAD : SWITCH_LEAD;

    reg_read(REG_STATUS, status);
    bank = 1 - int'(status[STATUS_ACTIVE_BANK]);
    reg_read(REG_PROFILE_START, previous);
    reg_read(REG_UPDATE_COUNT, count);
    start = count + 2 + 32'(lead);
    hold_toggle(1'b0);
    request_timed(start, keep);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_SWITCH_BUSY]) fail("SWITCH_BUSY clear after a timed request");
    release_toggle(1'b0, start - 32'(lead), edges);
    expect_dropped_at(start - 32'(lead) + 1);
    expect_outcome(edges >= deadline ? LANDED : LATE, start, bank, keep, 1'b1, previous,
                   $sformatf("%s timed switch to bank %0d taken %0d edges before k",
                             pick(keep, "continuing", "plain"), bank, edges));
  endtask

  // A timed switch armed 20 updates ahead, then the request placed at each
  // edge of +plain_edges and +keep_edges
  task automatic timed_switches();
    int          plain_edges [$], keep_edges [$];
    int          deadline = 7;
    int          bank;
    logic [31:0] count, start, previous;

    void'($value$plusargs("deadline=%d", deadline));
    plusarg_list("plain_edges", plain_edges);
    plusarg_list("keep_edges", keep_edges);
    #(100 * SAMPLE_PS);
    load_shadow(alternate_path(), bank);

    reg_read(REG_PROFILE_START, previous);
    reg_read(REG_UPDATE_COUNT, count);
    start = count + 20;
    request_timed(start, 1'b0);
    expect_register(REG_SWITCH_AT, start, "SWITCH_AT after the timed request");
    expect_outcome(LANDED, start, bank, 1'b0, 1'b1, previous, "timed switch armed 20 updates ahead");

    foreach (plain_edges[n]) timed_at_edge(plain_edges[n], 1'b0, deadline);
    foreach (keep_edges[n])  timed_at_edge(keep_edges[n], 1'b1, deadline);
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  function automatic string alternate_path();
    string path = "tests/cases/profile_alt.txt";
    void'($value$plusargs("alternate=%s", path));
    return path;
  endfunction

  // A coefficient reset through SOFT_RESET, returning the restart's profile
  // start once PROFILE_START shows it
  task automatic coef_restart(input logic [31:0] previous, output logic [31:0] restart_start);
    longint deadline = $time + 60 * US;
    send_write(REG_SOFT_RESET, 32'(RESET_COEF));
    #(2 * US);
    send_write(REG_SOFT_RESET, 32'h0);
    do begin
      #(500000);
      reg_read(REG_PROFILE_START, restart_start);
      if ($time > deadline) begin
        fail("no restart within 60 us of the coefficient reset");
        finish_test();
      end
    end while (restart_start == previous);
    record_restart(restart_start, "coefficient reset");
  endtask

  // The restart's PROFILE_START after a forced overrun
  task automatic overrun_restart(input logic [31:0] previous, output logic [31:0] boundary,
                                 output logic [31:0] restart_start);
    longint deadline;
    force_overrun(boundary);
    deadline = $time + 30 * US;
    do begin
      #(500000);
      reg_read(REG_PROFILE_START, restart_start);
      if ($time > deadline) begin
        fail($sformatf("no restart within 20 us of the overrun at %0d", boundary));
        finish_test();
      end
    end while (restart_start == previous);
    if (restart_start != boundary + SWITCH_LEAD)
      fail($sformatf("restart after the overrun at %0d starts at %0d", boundary, restart_start));
    record_restart(restart_start, "overrun");
  endtask

  function automatic void record_restart(input logic [31:0] restart_start, input string cause);
    coef_overruns++;
    tb_overrun(int'(restart_start - count_shift) - SWITCH_LEAD, $time);
    note($sformatf("restart after the %s from boundary %0d, profile start %0d", cause,
                   restart_start - SWITCH_LEAD, restart_start));
  endfunction

  task automatic wait_restarted();
    longint deadline = $time + 120 * US;
    do begin
      #(1 * US);
      reg_read(REG_STATUS, status);
      if ($time > deadline) begin
        fail($sformatf("restart not finished within 120 us, STATUS %08h", status));
        finish_test();
      end
    end while (status[STATUS_RESTARTING]);
  endtask

  // Restarts around a timed switch: k one boundary before the restart's
  // profile start R, k at R, and timed switches armed before a restart that
  // ends before their k, which are judged at k as usual
  task automatic timed_restart();
    logic [31:0] previous, restart_start, start, count;
    int          bank;

    #(100 * SAMPLE_PS);
    load_shadow(alternate_path(), bank);

    reg_read(REG_PROFILE_START, previous);
    coef_restart(previous, restart_start);
    start = restart_start - 1 + SWITCH_LEAD;
    request_timed(start, 1'b0);
    expect_dropped_at(restart_start - 1);
    expect_outcome(LATE, start, bank, 1'b0, 1'b1, restart_start, "timed switch with k = R - 1");
    wait_restarted();

    previous = restart_start;
    coef_restart(previous, restart_start);
    start = restart_start + SWITCH_LEAD;
    request_timed(start, 1'b0);
    expect_outcome(LANDED, start, bank, 1'b0, 1'b1, restart_start, "timed switch with k = R");
    bank = 1 - bank;

    coef_restart(start, restart_start);
    start = restart_start - 1 + KEEP_LEAD;
    request_timed(start, 1'b1);
    expect_dropped_at(restart_start - 1);
    expect_outcome(LATE, start, bank, 1'b1, 1'b1, restart_start, "timed continuing switch with k = R - 1");
    wait_restarted();

    previous = restart_start;
    coef_restart(previous, restart_start);
    start = restart_start + KEEP_LEAD;
    request_timed(start, 1'b1);
    expect_outcome(LANDED, start, bank, 1'b1, 1'b1, restart_start, "timed continuing switch with k = R");
    bank = 1 - bank;

    for (int keep = 0; keep < 2; keep++) begin
      reg_read(REG_UPDATE_COUNT, count);
      previous = start;
      start    = count + 12 + (keep ? KEEP_LEAD : SWITCH_LEAD);
      request_timed(start, keep[0]);
      coef_restart(previous, restart_start);
      expect_outcome(((start - (keep ? KEEP_LEAD : SWITCH_LEAD)) - restart_start) >> 31 == 0 ? LANDED : LATE, start, bank,
                     keep[0], 1'b1, restart_start,
                     $sformatf("%s timed switch armed before a restart to %0d", pick(keep, "continuing", "plain"),
                               restart_start));
      reg_read(REG_STATUS, status);
      if (status[STATUS_ACTIVE_BANK] == bank[0]) bank = 1 - bank;
      wait_restarted();
    end
    expect_sticky(32'h1 << STICKY_COEF_OVERRUN, "the restarts");
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // Switches accepted and then met by an overrun (+disturbance=overrun) or a
  // coefficient reset before S. A timed switch is refused with SWITCH_LATE,
  // and a plain continuing switch is accepted again at the restart's
  // profile start.
  task automatic accepted_then_restart(input bit timed, input bit keep, input bit by_reset, inout int bank);
    logic [31:0] previous, count, start, accepted, boundary, restart_start;
    int          lead = keep ? KEEP_LEAD : SWITCH_LEAD;
    string       what = $sformatf("%s %s switch", pick(timed, "timed", "plain"), pick(keep, "continuing", "plain"));

    reg_read(REG_PROFILE_START, previous);
    reg_read(REG_UPDATE_COUNT, count);
    start = count + 3 + 32'(lead);
    if (timed) request_timed(start, keep);
    else       send_write(REG_CONTROL, CONTROL_SWITCH | (keep ? CONTROL_KEEP : 32'h0));
    await_acceptance(previous, lead, what, accepted);
    if (timed && accepted != start) fail($sformatf("%s accepted for %0d, S %0d", what, accepted, start));
    start = accepted;
    model_switch(start, bank, keep);
    note($sformatf("%s accepted at boundary %0d, S %0d", what, start - lead, start));

    if (by_reset) begin
      coef_restart(start, restart_start);
      boundary = restart_start - SWITCH_LEAD;
    end else begin
      overrun_restart(start, boundary, restart_start);
    end
    if ((boundary - (start - 32'(lead))) - 1 >> 31 != 0 || (start - boundary) >> 31 != 0 || boundary == start)
      fail($sformatf("%s: overrun at %0d, not between the acceptance at %0d and S %0d", what, boundary,
                     start - lead, start));
    expect_dropped_at(boundary);
    if (timed)
      expect_outcome(LATE, start, bank, keep, 1'b1, restart_start, $sformatf("%s met by %s", what,
                     pick(by_reset, "a coefficient reset", "an overrun")));
    else begin
      expect_outcome(LANDED, restart_start + 32'(lead), bank, keep, 1'b0, restart_start,
                     $sformatf("%s met by %s", what, pick(by_reset, "a coefficient reset", "an overrun")));
      bank = 1 - bank;
    end
    wait_restarted();
  endtask

  task automatic timed_overrun();
    string disturbance = "overrun";
    bit    by_reset;
    int    bank;

    void'($value$plusargs("disturbance=%s", disturbance));
    by_reset = disturbance == "coef_reset";
    #(100 * SAMPLE_PS);
    load_shadow(alternate_path(), bank);
    accepted_then_restart(1'b1, 1'b0, by_reset, bank);
    accepted_then_restart(1'b1, 1'b1, by_reset, bank);
    accepted_then_restart(1'b0, 1'b1, by_reset, bank);
    expect_sticky(32'h1 << STICKY_COEF_OVERRUN, $sformatf("the %ss", disturbance));
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // CANCEL well before k, with nothing or a plain switch outstanding, in a
  // write that also sets SWITCH, and placed at each edge of +cancel_edges
  // around the decision of k; SWITCH_AT written while busy, and a SWITCH
  // while a timed switch is outstanding
  task automatic timed_cancel();
    int          cancel_edges [$], keep_edges [$];
    int          deadline = 5;
    int          bank;
    logic [31:0] previous, count, start, refused, value;

    void'($value$plusargs("cancel_deadline=%d", deadline));
    plusarg_list("cancel_edges", cancel_edges);
    plusarg_list("cancel_keep_edges", keep_edges);
    #(100 * SAMPLE_PS);
    load_shadow(alternate_path(), bank);

    reg_read(REG_PROFILE_START, previous);
    reg_read(REG_UPDATE_COUNT, count);
    start = count + 20;
    request_timed(start, 1'b0);
    #(20 * US);
    send_write(REG_CONTROL, CONTROL_CANCEL);
    expect_outcome(CANCELLED, start, bank, 1'b0, 1'b1, previous, "timed switch cancelled 18 updates ahead");

    send_write(REG_CONTROL, CONTROL_CANCEL);
    send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_TIMED | CONTROL_CANCEL);
    send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_CANCEL);
    reg_read(REG_STATUS, status);
    if (status[STATUS_SWITCH_BUSY]) fail($sformatf("STATUS %08h after writes with CANCEL set", status));
    #(30 * US);
    reg_read(REG_STATUS, status);
    if (status[STATUS_SWITCH_BUSY] || status[STATUS_ACTIVE_BANK] == bank[0])
      fail($sformatf("STATUS %08h 30 us after writes with CANCEL set", status));
    expect_register(REG_PROFILE_START, previous, "PROFILE_START after writes with CANCEL set");
    expect_sticky_clear("STICKY after writes with CANCEL set");

    send_write(REG_CONTROL, CONTROL_SWITCH);
    send_write(REG_CONTROL, CONTROL_CANCEL);
    await_acceptance(previous, SWITCH_LEAD, "plain switch with a CANCEL", start);
    expect_outcome(LANDED, start, bank, 1'b0, 1'b0, previous, "plain switch with a CANCEL after it");
    bank = 1 - bank;

    reg_read(REG_REFUSED_WRITES, refused);
    reg_read(REG_UPDATE_COUNT, count);
    previous = start;
    start    = count + 16;
    reg_write(REG_SWITCH_AT, start);
    send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_TIMED);
    send_write(REG_SWITCH_AT, start + 2);
    reg_write(REG_SWITCH_AT, start + 3);
    send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_TIMED);
    expect_register(REG_SWITCH_AT, start, "SWITCH_AT after writes while busy");
    expect_register(REG_REFUSED_WRITES, refused + 2, "REFUSED_WRITES after two SWITCH_AT writes while busy");
    reg_read(REG_STICKY, value);
    if (value[STICKY_WRITE_REFUSED] != 1'b1 || value[STICKY_SWITCH_REFUSED] != 1'b1)
      fail($sformatf("STICKY %08h after SWITCH_AT and SWITCH written while a timed switch is outstanding", value));
    reg_write(REG_STICKY, (32'h1 << STICKY_WRITE_REFUSED) | (32'h1 << STICKY_SWITCH_REFUSED));
    expect_outcome(LANDED, start, bank, 1'b0, 1'b1, previous, "timed switch with writes refused while busy");
    bank = 1 - bank;

    for (int n = 0; n < cancel_edges.size() + keep_edges.size(); n++) begin
      bit keep  = n >= cancel_edges.size();
      int edges = keep ? keep_edges[n - cancel_edges.size()] : cancel_edges[n];
      int lead  = keep ? KEEP_LEAD : SWITCH_LEAD;
      reg_read(REG_PROFILE_START, previous);
      reg_read(REG_UPDATE_COUNT, count);
      start = count + 2 + 32'(lead);
      request_timed(start, keep);
      hold_toggle(1'b1);
      send_write(REG_CONTROL, CONTROL_CANCEL);
      reg_read(REG_STATUS, status);
      release_toggle(1'b1, start - 32'(lead), edges);
      expect_dropped_at(start - 32'(lead));
      expect_outcome(edges >= deadline ? CANCELLED : LANDED, start, bank, keep, 1'b1, previous,
                     $sformatf("%s timed switch with CANCEL taken %0d edges before k", pick(keep, "continuing", "plain"),
                               edges));
      if (edges < deadline) bank = 1 - bank;
    end
    expect_sticky(32'h0, "the cancelled switches");
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // A host reset with a timed and a continuing switch, each pending and
  // accepted. Every switch goes ahead, SWITCH_AT holds, the shadow bank
  // stays closed.
  task automatic host_reset_switches();
    logic [31:0] previous, count, start, value, switch_at;
    int          bank;
    bit          keep, accepted, timed;
    string       what;

    #(100 * SAMPLE_PS);
    load_shadow(alternate_path(), bank);
    reg_read(REG_SWITCH_AT, switch_at);

    for (int n = 0; n < 4; n++) begin
      keep     = n >= 2;
      accepted = n % 2;
      timed    = !(keep && accepted);
      what     = $sformatf("%s %s switch %s", pick(timed, "timed", "plain"), pick(keep, "continuing", "plain"),
                           pick(accepted, "accepted", "pending"));
      reg_read(REG_PROFILE_START, previous);
      reg_read(REG_UPDATE_COUNT, count);
      start = count + (accepted ? 3 : 16) + (keep ? KEEP_LEAD : SWITCH_LEAD);
      if (timed) begin
        request_timed(start, keep);
        switch_at = start;
      end else begin
        send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_KEEP);
      end
      if (accepted) begin
        await_acceptance(previous, keep ? KEEP_LEAD : SWITCH_LEAD, what, value);
        if (timed && value != start) fail($sformatf("%s for %0d, S %0d", what, value, start));
        start = value;
      end

      send_write(REG_SOFT_RESET, 32'(RESET_HOST));
      send_read(REG_ID);
      take_reply(value);
      if (value != ID_VALUE) fail($sformatf("first READ after the host reset returns %08h", value));
      note($sformatf("host reset with the %s", what));
      expect_register(REG_SWITCH_AT, switch_at, "SWITCH_AT after the host reset");
      reg_read(REG_STATUS, status);
      if (!status[STATUS_SWITCH_BUSY]) fail($sformatf("SWITCH_BUSY clear after the host reset with the %s", what));
      send_write(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0000_1234);
      reg_read(REG_STICKY, value);
      if (!value[STICKY_WRITE_REFUSED]) fail($sformatf("profile write not refused after the host reset with the %s", what));
      reg_write(REG_STICKY, 32'h1 << STICKY_WRITE_REFUSED);
      expect_outcome(LANDED, start, bank, keep, timed, previous, what);
      bank = 1 - bank;
    end
    expect_sticky(32'h0, "the host resets");
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // A datapath reset with one switch outstanding, given by +switch_timed,
  // +switch_keep and +switch_accepted: cancelled, bank unchanged, restart
  // of bank 1 at boundary 0
  task automatic datapath_reset_with_switch(input int stagger);
    bit          timed    = $test$plusargs("switch_timed");
    bit          keep     = $test$plusargs("switch_keep");
    bit          accepted = $test$plusargs("switch_accepted");
    int          lead     = keep ? KEEP_LEAD : SWITCH_LEAD;
    int          bank;
    logic [31:0] previous, count, start, value;
    longint      asserted, released, deadline;
    string       what = $sformatf("%s %s switch %s", pick(timed, "timed", "plain"), pick(keep, "continuing", "plain"),
                                  pick(accepted, "accepted", "pending"));

    #(100 * SAMPLE_PS);
    load_shadow(alternate_path(), bank);
    for (int i = 0; i < 4; i++) tb_source_zero(i);
    reg_read(REG_PROFILE_START, previous);
    reg_read(REG_UPDATE_COUNT, count);
    start = count + (accepted ? 2 : 20) + lead;
    if (timed) request_timed(start, keep);
    else       send_write(REG_CONTROL, CONTROL_SWITCH | (keep ? CONTROL_KEEP : 32'h0));
    if (accepted) begin
      await_acceptance(previous, lead, what, value);
      if (timed && value != start) fail($sformatf("%s for %0d, S %0d", what, value, start));
      start = value;
      model_switch(start, bank, keep);
    end
    #(100 * SAMPLE_PS);

    reg_read(REG_UPDATE_COUNT, count);
    asserted = $time;
    send_write(REG_SOFT_RESET, 32'(RESET_DP));
    #(2 * US);
    send_write(REG_SOFT_RESET, 32'h0);
    send_read(REG_STATUS);
    take_reply(status);
    released = $time;
    tb_datapath_reset(asserted, released + 2 * US);
    note($sformatf("datapath reset with the %s (S %0d), UPDATE_COUNT %0d before it", what, start, count));
    if (accepted && (start - count) >> 31 != 0) fail($sformatf("datapath reset after S %0d", start));

    deadline = $time + 5 * US;
    while (status[STATUS_SWITCH_BUSY] && $time < deadline) begin
      #(200000);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_SWITCH_BUSY] || status[STATUS_ACTIVE_BANK] == bank[0])
      fail($sformatf("STATUS %08h 5 us after the datapath reset cancelled the %s", status, what));
    wait_restart(1'b0);
    expect_register(REG_PROFILE_START, SWITCH_LEAD, "PROFILE_START after the datapath reset");
    if (timed) expect_register(REG_SWITCH_AT, start, "SWITCH_AT after the datapath reset");
    reg_read(REG_STICKY, value);
    if (!value[STICKY_SWITCH_CANCELLED] || value[STICKY_SWITCH_LATE])
      fail($sformatf("STICKY %08h after the datapath reset cancelled the %s", value, what));
    expect_sticky(STICKY_POWER_UP | (32'h1 << STICKY_SWITCH_CANCELLED), "the cancelled switch");
    reg_read(REG_TX_SLIPS, tx_slips);
    start_data(stagger);
  endtask

  // UPDATE_COUNT moved close to 2^32, then a scenario of timed steps: one
  // before the wrap, one at the previous S plus 20 updates whose k and S lie
  // on either side of the wrap, a continuing one after it, and one whose
  // boundary has just passed across the wrap
  task automatic timed_wrap();
    logic [31:0] previous, start, count;
    int          bank;

    #(100 * SAMPLE_PS);
    load_shadow(alternate_path(), bank);
    move_count(40);
    reg_read(REG_PROFILE_START, previous);
    reg_read(REG_UPDATE_COUNT, count);
    note($sformatf("UPDATE_COUNT %0d, PROFILE_START %0d after the move", count, previous));

    start = 32'hFFFF_FFF2;
    request_timed(start, 1'b0);
    expect_outcome(LANDED, start, bank, 1'b0, 1'b1, previous, "timed step before the wrap");
    bank = 1 - bank;

    previous = start;
    start    = previous + 20;
    request_timed(start, 1'b0);
    expect_outcome(LANDED, start, bank, 1'b0, 1'b1, previous, "timed step across the wrap");
    bank = 1 - bank;

    previous = start;
    start    = previous + 10;
    request_timed(start, 1'b1);
    expect_outcome(LANDED, start, bank, 1'b1, 1'b1, previous, "continuing timed step after the wrap");
    bank = 1 - bank;

    reg_read(REG_UPDATE_COUNT, count);
    if (count > 32'd1000) fail($sformatf("UPDATE_COUNT %0d, no wrap seen", count));
    previous = start;
    start    = 32'hFFFF_FFFD;
    request_timed(start, 1'b0);
    expect_outcome(LATE, start, bank, 1'b0, 1'b1, previous, "timed step whose k passed before the wrap");
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // ==========================================================================
  // Continuing switch cases
  // ==========================================================================

  // +keep_switches continuing switches between the case profile and
  // +alternate, plain and timed in turn, +keep_gap updates apart; then
  // +keep_after=overrun, coef_reset or dp_reset restarts the active bank
  task automatic keep_switches(input int stagger);
    int          switches = 4;
    int          gap      = 3;
    string       after    = "";
    int          bank;
    logic [31:0] previous, count, start, boundary, restart_start;

    void'($value$plusargs("keep_switches=%d", switches));
    void'($value$plusargs("keep_gap=%d", gap));
    void'($value$plusargs("keep_after=%s", after));
    #(100 * SAMPLE_PS);
    load_shadow(alternate_path(), bank);

    for (int n = 0; n < switches; n++) begin
      monitor(longint'(gap) * 250 * SAMPLE_PS);
      reg_read(REG_PROFILE_START, previous);
      reg_read(REG_UPDATE_COUNT, count);
      if (n % 2 == 0) begin
        send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_KEEP);
        await_acceptance(previous, KEEP_LEAD, "continuing switch", start);
        if (start - count > 32'(KEEP_LEAD) + 2 || start - count < 32'(KEEP_LEAD))
          fail($sformatf("continuing switch requested at count %0d lands at %0d", count, start));
        expect_outcome(LANDED, start, bank, 1'b1, 1'b0, previous, "plain continuing switch");
      end else begin
        start = count + 2 + KEEP_LEAD;
        request_timed(start, 1'b1);
        expect_outcome(LANDED, start, bank, 1'b1, 1'b1, previous, "timed continuing switch");
      end
      bank = 1 - bank;
    end

    monitor(longint'(gap) * 250 * SAMPLE_PS);
    case (after)
      "overrun": begin
        overrun_restart(start, boundary, restart_start);
        wait_restarted();
        expect_sticky(32'h1 << STICKY_COEF_OVERRUN, "the overrun");
      end
      "coef_reset": begin
        coef_restart(start, restart_start);
        wait_restarted();
        expect_sticky(32'h1 << STICKY_COEF_OVERRUN, "the coefficient reset");
      end
      "dp_reset": datapath_reset(stagger, 1 - bank);
      "": ;
      default: fail($sformatf("+keep_after=%s unknown", after));
    endcase
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // ==========================================================================
  // Switch sequence
  // ==========================================================================

  // The profile start of an accepted switch is taken only from reads between
  // two equal UPDATE_COUNT values, so that no boundary falls between them. A
  // switch whose S equals the previous start shows as PREPARING instead,
  // which a continuing switch never sets.
  task automatic await_acceptance(input logic [31:0] previous, input int lead, input string what,
                                  output logic [31:0] start);
    logic [31:0] value, count_before, count_after;
    longint      deadline = $time + 40 * US;
    forever begin
      reg_read(REG_UPDATE_COUNT, count_before);
      reg_read(REG_PROFILE_START, value);
      reg_read(REG_STATUS, status);
      reg_read(REG_UPDATE_COUNT, count_after);
      if (count_before == count_after && value != previous) begin
        start = value;
        break;
      end
      if (count_before == count_after && status[STATUS_PREPARING]) begin
        start = count_before - 1 + 32'(lead);
        break;
      end
      if ($time > deadline) begin
        fail($sformatf("%s not accepted within 40 us", what));
        finish_test();
      end
    end
  endtask

  // Acceptance, then the acknowledge
  task automatic request_switch(input int bank, output logic [31:0] start);
    logic [31:0] previous;
    longint      deadline;

    reg_read(REG_PROFILE_START, previous);
    send_write(REG_CONTROL, 32'h1);
    await_acceptance(previous, SWITCH_LEAD, $sformatf("switch to bank %0d", bank), start);

    deadline = $time + 150 * US;
    while (status[STATUS_SWITCH_BUSY]) begin
      if ($time > deadline) begin
        fail($sformatf("switch to bank %0d not acknowledged within 150 us", bank));
        finish_test();
      end
      #(1 * US);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_ACTIVE_BANK] != bank[0])
      fail($sformatf("ACTIVE_BANK %0d after the switch to bank %0d", status[STATUS_ACTIVE_BANK], bank));
    expect_register(REG_PROFILE_START, start, "PROFILE_START after the switch");
    tb_switch_started(int'(start), bank, $time);
  endtask

  // Each profile of +switch_profiles (comma-separated) goes into the shadow
  // bank and is switched in +switch_gap_updates updates after the last one.
  // +switch_kinds gives each switch as p (plain), t (timed), k (continuing)
  // or tk (timed continuing), plain where it gives none.
  int switches_done = 0;

  task automatic switch_sequence();
    string       list = "";
    string       kinds = "";
    string       path, kind;
    int          gap_updates = 4;
    int          comma, id, bank;
    logic [31:0] start, previous, count;

    void'($value$plusargs("switch_profiles=%s", list));
    void'($value$plusargs("switch_kinds=%s", kinds));
    void'($value$plusargs("switch_gap_updates=%d", gap_updates));
    if (list == "") begin
      fail("+switch_profiles names no profile");
      finish_test();
    end

    while (list != "") begin
      comma = -1;
      for (int c = 0; c < list.len() && comma < 0; c++) if (list[c] == ",") comma = c;
      path = comma < 0 ? list : list.substr(0, comma - 1);
      list = comma < 0 ? "" : list.substr(comma + 1, list.len() - 1);

      monitor(longint'(gap_updates) * 250 * SAMPLE_PS);
      reg_read(REG_STATUS, status);
      bank = 1 - int'(status[STATUS_ACTIVE_BANK]);
      id = tb_load_profile(path);
      if (id < 0) begin
        fail($sformatf("profile %s did not load", path));
        finish_test();
      end
      burst_write(id, 0, 0);
      write_los(id, bank);
      tb_bank_loaded(bank, id);
      expect_register(REG_PROFILE + 16'(GAIN_WORD_2), tb_profile_word(id, GAIN_WORD_2), "shadow bank word");

      comma = -1;
      for (int c = 0; c < kinds.len() && comma < 0; c++) if (kinds[c] == ",") comma = c;
      kind  = comma < 0 ? kinds : kinds.substr(0, comma - 1);
      kinds = comma < 0 ? "" : kinds.substr(comma + 1, kinds.len() - 1);

      reg_read(REG_PROFILE_START, previous);
      reg_read(REG_UPDATE_COUNT, count);
      case (kind)
        "", "p": request_switch(bank, start);
        "t", "tk": begin
          start = count + 3 + (kind == "tk" ? KEEP_LEAD : SWITCH_LEAD);
          request_timed(start, kind == "tk");
          expect_outcome(LANDED, start, bank, kind == "tk", 1'b1, previous, $sformatf("switch %0d", switches_done + 1));
        end
        "k": begin
          send_write(REG_CONTROL, CONTROL_SWITCH | CONTROL_KEEP);
          await_acceptance(previous, KEEP_LEAD, "continuing switch", start);
          expect_outcome(LANDED, start, bank, 1'b1, 1'b0, previous, $sformatf("switch %0d", switches_done + 1));
        end
        default: begin
          fail($sformatf("switch kind %s unknown", kind));
          finish_test();
        end
      endcase
      switches_done++;
      note($sformatf("switch %0d (%s): %s in bank %0d from boundary %0d", switches_done, kind == "" ? "p" : kind,
                     path, bank, start));
    end
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // ==========================================================================
  // Saturation
  // ==========================================================================

  // The inputs stop sending data before the end, so that every saturated
  // output sample lies in the compared stretch when OUT_SATURATIONS is read.
  // Both sticky bits must follow their counters.
  task automatic saturation_run(input int data_samples);
    logic [31:0] sticky, coef_before, coef_after;
    logic [31:0] out_before [4];
    logic [31:0] out_after [4];
    bit          out_changed = 1'b0;

    monitor(longint'(data_samples) * SAMPLE_PS);
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    for (int j = 0; j < 4; j++) reg_read(REG_OUT_SATURATIONS + 16'(j), out_before[j]);
    reg_read(REG_COEF_SATURATIONS, coef_before);
    monitor(250 * SAMPLE_PS);
    for (int j = 0; j < 4; j++) begin
      reg_read(REG_OUT_SATURATIONS + 16'(j), out_after[j]);
      out_changed |= out_after[j] != out_before[j];
    end
    reg_read(REG_COEF_SATURATIONS, coef_after);
    reg_read(REG_STICKY, sticky);
    note($sformatf("saturation: STICKY %08h, OUT_SATURATIONS change %0d, COEF_SATURATIONS change %0d", sticky,
                   out_changed, coef_after - coef_before));
    if (sticky[5] != out_changed) fail($sformatf("OUT_SATURATION sticky %0d, counters changed %0d", sticky[5], out_changed));
    if (sticky[4] != (coef_after != coef_before))
      fail($sformatf("COEF_SATURATION sticky %0d, counter changed by %0d", sticky[4], coef_after - coef_before));

    for (int i = 0; i < 4; i++) tb_source_zero(i);
    note("inputs send zeros until the end");
  endtask

  // A saturation case must provoke the events that it is named for, in the
  // design and in the model alike
  task automatic check_saturation_provoked();
    string  expected = "";
    longint total    = 0;
    void'($value$plusargs("saturates=%s", expected));
    if (expected == "outputs") begin
      for (int j = 0; j < 4; j++) total += longint'(out_saturations[j]);
      if (total == 0) fail("no output saturated");
    end else if (expected == "coefficients") begin
      if (coef_saturations == 0) fail("no coefficient clamped");
    end else begin
      fail($sformatf("+saturates=%s names no counter", expected));
    end
  endtask

  // The guard and the reset-edge monitors read and force nets inside the RTL
  // top level, which a synthesized netlist need not keep.
`ifdef TB_RTL_PROBES

  // ==========================================================================
  // Coefficient set guard
  // ==========================================================================

  // The datapath decides at sample 229 that the set for the next boundary is
  // complete and reads its half only at the reload, 21 samples later. No write
  // may reach that half from the completion until the reload has read it.
  localparam int COEF_COMPLETE = 5;

  longint guard_completed [2] = '{-1, -1};
  longint guard_written [2]   = '{-1, -1};
  bit     guard_open [2]      = '{1'b0, 1'b0};
  bit     guard_half          = 1'b0;
  bit     reload_last         = 1'b0;
  int     guard_reloads       = 0;
  int     guard_violations    = 0;

  always @(posedge dut.coef_clk) begin
    if (dut.cm_wr_en) begin
      guard_written[dut.cm_wr_addr[7]] = $time;
      if (guard_open[dut.cm_wr_addr[7]]) begin
        guard_violations++;
        if (guard_violations <= 4)
          fail($sformatf("coefficient memory half %0d written at entry %0d while the datapath reads it",
                         dut.cm_wr_addr[7], dut.cm_wr_addr[6:0]));
      end
    end
    if (!dut.coef_rst && int'(dut.coefficients.sequence_control.state) == COEF_COMPLETE)
      guard_completed[dut.coefficients.sequence_control.set_half] = $time;
  end

  always @(posedge dut.dp_clk) begin
    if (dut.control.sync_reset) begin
      guard_open = '{1'b0, 1'b0};
    end else if (dut.control.prefetch_go) begin
      guard_half = dut.control.update_index[0];
      if (guard_completed[guard_half] < 0)
        fail($sformatf("coefficient memory half %0d taken as complete without a completion", guard_half));
      else if (guard_written[guard_half] > guard_completed[guard_half])
        fail($sformatf("coefficient memory half %0d written after its completion", guard_half));
      guard_open[guard_half] = 1'b1;
    end

    if (reload_last && !dut.control.interpolators.unit[0].unit_reload && guard_open[guard_half]) begin
      guard_open[guard_half] = 1'b0;
      guard_reloads++;
    end
    reload_last = dut.control.interpolators.unit[0].unit_reload;
  end

  // +guard_probe writes one word into the half being read, to show that the
  // guard catches it
  task automatic probe_guard();
    wait (guard_open[0] || guard_open[1]);
    @(posedge dut.coef_clk);
    #1000;
    force dut.cm_wr_addr = {guard_half, 7'd0};
    force dut.cm_wr_data = '1;
    force dut.cm_wr_en   = 1'b1;
    @(posedge dut.coef_clk);
    #1000;
    release dut.cm_wr_en;
    release dut.cm_wr_addr;
    release dut.cm_wr_data;
    note($sformatf("one word written into coefficient memory half %0d during its reload window", guard_half));
  endtask

  task automatic check_guard();
    note($sformatf("coefficient set guard: %0d reloads checked, %0d writes into a half being read",
                   guard_reloads, guard_violations));
    if (guard_reloads == 0) fail("the coefficient set guard saw no reload");
  endtask

  // ==========================================================================
  // Reset edges
  // ==========================================================================

  // Each monitor counts the cycles from the end of its domain's reset to the
  // first access that the domain serves. A receive link delivers a word in
  // every word cycle while its transmitter runs.
  tb_reset_edge #(.NAME("host")) host_monitor (
    .clk(usb_clk), .rst(dut.host.host_rst), .strobe(dut.host.rx_valid && dut.host.rx_ready),
    .value(1'b0), .forbidden(1'b0), .settled(1'b1)
  );
  tb_reset_edge #(.NAME("dp")) dp_monitor (
    .clk(dut.dp_clk), .rst(dut.control.sync_reset), .strobe(1'b0),
    .value(dut.control.control.switch_level), .forbidden(1'b0), .settled(1'b1)
  );
  tb_reset_edge #(.NAME("coef")) coef_monitor (
    .clk(dut.coef_clk), .rst(dut.coef_rst), .strobe(1'b0),
    .value(dut.coefficients.sequence_control.request_rx.synced), .forbidden(1'b0), .settled(1'b1)
  );
  tb_reset_edge #(.NAME("tx"), .WIDTH(5)) tx_monitor (
    .clk(dut.transmit.word_clk), .rst(dut.transmit.rst), .strobe(1'b0),
    .value(dut.transmit.core.pointer_gray), .forbidden(1'b0), .settled(1'b1)
  );
  tb_reset_edge #(.NAME("rx0")) rx0_monitor (
    .clk(dut.rx_port0.word_clk), .rst(dut.rx_port0.rst), .strobe(!clock_stop[0] && !frame_break[0]),
    .value(1'b0), .forbidden(dut.rx_port0.sample_valid), .settled(dut.rx_port0.locked)
  );
  tb_reset_edge #(.NAME("rx1")) rx1_monitor (
    .clk(dut.rx_port1.word_clk), .rst(dut.rx_port1.rst), .strobe(!clock_stop[1] && !frame_break[1]),
    .value(1'b0), .forbidden(dut.rx_port1.sample_valid), .settled(dut.rx_port1.locked)
  );
  tb_reset_edge #(.NAME("rx2")) rx2_monitor (
    .clk(dut.rx_port2.word_clk), .rst(dut.rx_port2.rst), .strobe(!clock_stop[2] && !frame_break[2]),
    .value(1'b0), .forbidden(dut.rx_port2.sample_valid), .settled(dut.rx_port2.locked)
  );
  tb_reset_edge #(.NAME("rx3")) rx3_monitor (
    .clk(dut.rx_port3.word_clk), .rst(dut.rx_port3.rst), .strobe(!clock_stop[3] && !frame_break[3]),
    .value(1'b0), .forbidden(dut.rx_port3.sample_valid), .settled(dut.rx_port3.locked)
  );

  function automatic void check_first_cycle(input string access, input int releases_before, input int releases,
                                            input int first_cycle);
    if (releases == releases_before)
      fail($sformatf("%s: no reset release seen", access));
    else if (first_cycle < 0)
      fail($sformatf("%s: no access after the reset ended", access));
    else if (first_cycle != 0)
      fail($sformatf("%s: first access %0d cycles after the reset ended, not in the first cycle", access,
                     first_cycle));
    else
      note($sformatf("%s: served in the first cycle after the reset ended", access));
  endfunction

  task automatic check_reset_edges();
    int ring_writes = rx0_monitor.violations + rx1_monitor.violations + rx2_monitor.violations +
                      rx3_monitor.violations;
    if (ring_writes != 0) fail($sformatf("%0d receive ring writes between a reset and the next lock", ring_writes));
  endtask

  // Edge times of the datapath and coefficient clocks, for placing a release.
  // +edge_shift_ps moves every placed release later, to show the check fail.
  longint edge_shift_ps = 0;
  longint dp_edge_ps   = 0;
  longint coef_edge_ps = 0;
  longint coef_period_ps = 13333;

  always @(posedge dut.dp_clk) dp_edge_ps = $time;

  always @(posedge dut.coef_clk) begin
    if (coef_edge_ps > 0) coef_period_ps = $time - coef_edge_ps;
    coef_edge_ps = $time;
  end

  // First coefficient edge after time t
  function automatic longint next_coef_edge(input longint t);
    return coef_edge_ps + ((t - coef_edge_ps) / coef_period_ps + 1) * coef_period_ps;
  endfunction

  // Register read, register write and profile write, each in the transfer of
  // a host reset. The bridge does not stall, so the parser takes the command
  // in the first cycle after the release.
  task automatic host_reset_edge();
    logic [31:0] value;
    int          releases_seen;
    int          stall = fifo.rxf_stall_percent;
    #(100 * SAMPLE_PS);
    fifo.rxf_stall_percent = 0;

    releases_seen = host_monitor.releases;
    send_write(REG_SOFT_RESET, 32'(RESET_HOST));
    send_read(REG_ID);
    take_reply(value);
    check_first_cycle("READ after the host reset", releases_seen, host_monitor.releases, host_monitor.first_cycle);
    if (value != ID_VALUE) fail($sformatf("first READ after the host reset returns %08h", value));

    // RX_TRIM returns to zero at a host reset, so the write must come after it
    releases_seen = host_monitor.releases;
    send_write(REG_SOFT_RESET, 32'(RESET_HOST));
    send_write(REG_RX_TRIM + 16'd3, 32'h0002_0103);
    expect_register(REG_RX_TRIM + 16'd3, 32'h0002_0103, "RX_TRIM[3] written first after the host reset");
    check_first_cycle("WRITE after the host reset", releases_seen, host_monitor.releases, host_monitor.first_cycle);
    reg_write(REG_RX_TRIM + 16'd3, 32'h0);

    // The shadow bank (bank 0, all zero) takes the write, as no switch is pending
    releases_seen = host_monitor.releases;
    send_write(REG_SOFT_RESET, 32'(RESET_HOST));
    send_write(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0000_1234);
    expect_register(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0000_1234, "shadow word written first after the host reset");
    check_first_cycle("profile write after the host reset", releases_seen, host_monitor.releases, host_monitor.first_cycle);
    reg_write(REG_PROFILE + 16'(GAIN_WORD_2), 32'h0);

    fifo.rxf_stall_percent = stall;
    expect_sticky(32'h0, "the host resets");
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // The release is placed from the output ring pointer's own update times,
  // which come every four word cycles, so that an update lands in the first
  // cycle. The reset is driven at its synchronizer input, as a register
  // write cannot place its release to the cycle.
  task automatic tx_reset_edge();
    longint quiet_from, quiet_to;
    int     releases_seen;
    #(100 * SAMPLE_PS);
    sinks_armed = 1'b0;
    quiet_from  = $time;
    force dut.transmit.sync_reset.arst = 1'b1;
    #(2 * US);
    releases_seen = tx_monitor.releases;
    @(dut.transmit.core.pointer_gray);
    @(posedge dut.transmit.word_clk);
    #(45000 + edge_shift_ps);
    release dut.transmit.sync_reset.arst;
    #(1 * US);
    check_first_cycle("output ring word after the transmit reset", releases_seen, tx_monitor.releases,
                      tx_monitor.first_cycle);
    #(4 * US);
    sinks_armed = 1'b1;
    quiet_to    = $time;
    tb_blank(quiet_from, quiet_to);
    note($sformatf("transmit domain reset, pins ignored from %0d to %0d ns", quiet_from / 1000, quiet_to / 1000));
    expect_sticky(32'h1 << STICKY_TX_SLIP, "the transmit reset");
    reg_read(REG_TX_SLIPS, tx_slips);
  endtask

  // Every port in turn. The link runs through the reset, so a word arrives in
  // the first cycle, and the port must write nothing into its ring before
  // it has locked again.
  task automatic rx_reset_edge();
    int releases_seen;
    for (int i = 0; i < 4; i++) begin
      case (i)
        0: releases_seen = rx0_monitor.releases;
        1: releases_seen = rx1_monitor.releases;
        2: releases_seen = rx2_monitor.releases;
        default: releases_seen = rx3_monitor.releases;
      endcase
      rx_reset(i);
      case (i)
        0: check_first_cycle("link word after the rx0 reset", releases_seen, rx0_monitor.releases, rx0_monitor.first_cycle);
        1: check_first_cycle("link word after the rx1 reset", releases_seen, rx1_monitor.releases, rx1_monitor.first_cycle);
        2: check_first_cycle("link word after the rx2 reset", releases_seen, rx2_monitor.releases, rx2_monitor.first_cycle);
        default: check_first_cycle("link word after the rx3 reset", releases_seen, rx3_monitor.releases,
                                   rx3_monitor.first_cycle);
      endcase
    end
  endtask

  // The update request of a boundary is sent three datapath cycles after
  // boundary_early. The coefficient reset is released so that the request
  // reaches the end of its synchronizer in the first cycle after the release.
  task automatic release_coef_at_request();
    longint request_ps, release_ps;
    @(posedge dut.dp_clk iff dut.control.boundary_early);
    request_ps = $time + 3 * 8000;
    release_ps = next_coef_edge(request_ps) - coef_period_ps - coef_period_ps / 2 + edge_shift_ps;
    #(release_ps - $time);
    release dut.coef_reset.arst;
  endtask

  // The switch toggle flips four bridge cycles after the parser takes the
  // first data byte of the CONTROL write. The datapath reset passes three
  // synchronizer stages and the datapath control's two, so it is released
  // 3.5 datapath cycles before the first edge after the flip.
  task automatic release_dp_at_switch();
    longint toggle_ps, edge_ps;
    @(posedge usb_clk iff (int'(dut.host.parser.state) == 4 && dut.host.parser.byte_index == 2'd0 &&
                           dut.host.parser.take && dut.host.parser.bus_address == REG_CONTROL));
    toggle_ps = $time + 4 * 16666;
    edge_ps   = dp_edge_ps + ((toggle_ps - dp_edge_ps) / 8000 + 1) * 8000;
    #(edge_ps - 28000 + edge_shift_ps - $time);
    release dut.dp_reset.arst;
  endtask

`else
  // Idle monitors, so that a case that needs them fails
  longint edge_shift_ps = 0;

  tb_reset_edge #(.NAME("dp")) dp_monitor (
    .clk(1'b0), .rst(1'b0), .strobe(1'b0), .value(1'b0), .forbidden(1'b0), .settled(1'b1)
  );
  tb_reset_edge #(.NAME("coef")) coef_monitor (
    .clk(1'b0), .rst(1'b0), .strobe(1'b0), .value(1'b0), .forbidden(1'b0), .settled(1'b1)
  );

  function automatic void check_first_cycle(input string access, input int releases_before, input int releases,
                                            input int first_cycle);
    fail($sformatf("%s: reset edges are not monitored without TB_RTL_PROBES", access));
  endfunction

  task automatic probe_guard();
    fail("coefficient set guard not built in, TB_RTL_PROBES undefined");
  endtask

  task automatic host_reset_edge();
    check_first_cycle("host reset", 0, 0, 0);
  endtask

  task automatic tx_reset_edge();
    check_first_cycle("transmit reset", 0, 0, 0);
  endtask

  task automatic rx_reset_edge();
    check_first_cycle("receive reset", 0, 0, 0);
  endtask

  task automatic release_coef_at_request();
  endtask

  task automatic release_dp_at_switch();
  endtask

  task automatic check_guard();
  endtask

  task automatic check_reset_edges();
  endtask
`endif

  // ==========================================================================
  // Training steps
  // ==========================================================================

  // Each port's training state is watched in the RTL, one word cycle
  // (10 ns) at a time: the restarts at step 1, the failed placements, the
  // data-lane trainings and the last pattern or skew setting that reached
  // the port. The fields are zero in a build without TB_RTL_PROBES.
  localparam logic [3:0] TRAIN_CLEAR       = 4'd0;
  localparam logic [3:0] TRAIN_SETTLE      = 4'd1;
  localparam logic [3:0] TRAIN_SCAN        = 4'd2;
  localparam logic [3:0] TRAIN_STEP        = 4'd3;
  localparam logic [3:0] TRAIN_LOAD        = 4'd4;
  localparam logic [3:0] TRAIN_SET         = 4'd5;
  localparam logic [3:0] TRAIN_SLIP_SETTLE = 4'd6;
  localparam logic [3:0] TRAIN_SLIP_SCAN   = 4'd7;
  localparam logic [3:0] TRAIN_MOVE_CLOCK  = 4'd8;
  localparam logic [3:0] TRAIN_FRAMING     = 4'd9;
  localparam logic [3:0] TRAIN_PLACE       = 4'd11;
  localparam logic [3:0] TRAIN_LANE_DONE   = 4'd10;

  // Step of the data-lane training (D1 to D6 of the functional
  // specification, section 15.6), 0 outside one
  function automatic int lane_step(input logic [3:0] state, input bit training, input bit reload, input bit locked,
                                   input bit searching, input bit computing);
    if (!training)  return 0;
    if (computing)  return 6;
    if (searching || (state == TRAIN_FRAMING && locked)) return 5;
    if (state inside {TRAIN_SLIP_SETTLE, TRAIN_SLIP_SCAN, TRAIN_MOVE_CLOCK, TRAIN_FRAMING}) return 4;
    if (reload)     return 3;
    if (state inside {TRAIN_SETTLE, TRAIN_SCAN, TRAIN_STEP, TRAIN_LANE_DONE}) return 2;
    return 1;
  endfunction

  logic [3:0] train_state          [4] = '{default: '0};
  int         train_clears         [4] = '{default: 0};
  longint     train_clear_ps       [4] = '{default: -1};
  int         train_places         [4] = '{default: 0};
  int         train_place_restarts [4] = '{default: 0};
  longint     train_place_ps       [4] = '{default: -1};
  int         train_results        [4] = '{default: 0};
  longint     train_lane_rise_ps   [4] = '{default: -1};
  longint     train_lane_ps        [4] = '{default: -1};
  longint     train_total_ps       [4] = '{default: -1};
  int         train_write_kind     [4] = '{default: 0};   // 1 pattern or word, 2 skew
  longint     train_write_ps       [4] = '{default: -1};
  logic [3:0] train_write_state    [4] = '{default: '0};
  bit         train_write_training [4] = '{default: 1'b0};
  bit         train_write_locked   [4] = '{default: 1'b0};
  int         train_write_step     [4] = '{default: 0};
  int         train_restart_cycles [4] = '{default: -1};
  int         train_step           [4] = '{default: 0};
  int         train_scan_lane      [4] = '{default: 0};
  int         train_scan_step      [4] = '{default: 0};
  int         train_steps_taken    [4] = '{default: 0};   // STEP entries of a data-lane scan
  int         train_unlocks        [4] = '{default: 0};
  int         train_result_clears  [4] = '{default: 0};
  int         train_result_unlocks [4] = '{default: 0};
  longint     train_result_ps      [4] = '{default: -1};
  int         train_loads          [4] = '{default: 0};   // results taken back from RX_SKEW
  longint     train_load_ps        [4] = '{default: -1};
  int         train_slip_restarts  [4] = '{default: 0};
  int         train_search_restarts [4] = '{default: 0};
  int         train_eye_restarts   [4] = '{default: 0};   // data-lane scan at step 127 in the eye
  int         train_range_ends     [4] = '{default: 0};   // data-lane region still open at step 127
  int         train_range_starts   [4] = '{default: 0};   // data-lane region first seen at step 127
  int         train_moves          [4] = '{default: 0};
  int         checker_unlocks      [8] = '{default: 0};
  int         checker_relocks      [8] = '{default: 0};

`ifdef TB_RTL_PROBES
  localparam bit TRAIN_PROBED = 1'b1;

  logic [3:0]      probe_clk, probe_training, probe_trained, probe_locked, probe_pattern_written, probe_skew_written;
  logic [3:0]      probe_reload, probe_searching, probe_computing, probe_result_taken, probe_found_clean;
  logic [3:0][3:0] probe_state;
  logic [3:0][1:0] probe_scan_lane, probe_lane_locked, probe_search;
  logic [3:0][6:0] probe_step;

  assign probe_clk   = {dut.rx_port3.train.clk, dut.rx_port2.train.clk, dut.rx_port1.train.clk, dut.rx_port0.train.clk};
  assign probe_state = {4'(dut.rx_port3.train.state), 4'(dut.rx_port2.train.state), 4'(dut.rx_port1.train.state),
                        4'(dut.rx_port0.train.state)};
  assign probe_training = {dut.rx_port3.train.lane_training, dut.rx_port2.train.lane_training,
                           dut.rx_port1.train.lane_training, dut.rx_port0.train.lane_training};
  assign probe_trained  = {dut.rx_port3.train.trained, dut.rx_port2.train.trained, dut.rx_port1.train.trained,
                           dut.rx_port0.train.trained};
  assign probe_locked   = {dut.rx_port3.train.locked, dut.rx_port2.train.locked, dut.rx_port1.train.locked,
                           dut.rx_port0.train.locked};
  assign probe_pattern_written = {dut.rx_port3.train.pattern_written, dut.rx_port2.train.pattern_written,
                                  dut.rx_port1.train.pattern_written, dut.rx_port0.train.pattern_written};
  assign probe_skew_written    = {dut.rx_port3.train.skew_written, dut.rx_port2.train.skew_written,
                                  dut.rx_port1.train.skew_written, dut.rx_port0.train.skew_written};
  assign probe_result_taken    = {dut.rx_port3.train.result_taken, dut.rx_port2.train.result_taken,
                                  dut.rx_port1.train.result_taken, dut.rx_port0.train.result_taken};
  assign probe_found_clean = {dut.rx_port3.train.found_clean, dut.rx_port2.train.found_clean,
                              dut.rx_port1.train.found_clean, dut.rx_port0.train.found_clean};
  assign probe_reload    = {dut.rx_port3.train.reload, dut.rx_port2.train.reload, dut.rx_port1.train.reload,
                            dut.rx_port0.train.reload};
  assign probe_searching = {dut.rx_port3.train.searching, dut.rx_port2.train.searching,
                            dut.rx_port1.train.searching, dut.rx_port0.train.searching};
  assign probe_computing = {dut.rx_port3.train.computing, dut.rx_port2.train.computing,
                            dut.rx_port1.train.computing, dut.rx_port0.train.computing};
  assign probe_scan_lane = {dut.rx_port3.train.scan_lane, dut.rx_port2.train.scan_lane,
                            dut.rx_port1.train.scan_lane, dut.rx_port0.train.scan_lane};
  assign probe_search    = {dut.rx_port3.train.search, dut.rx_port2.train.search, dut.rx_port1.train.search,
                            dut.rx_port0.train.search};
  assign probe_step      = {dut.rx_port3.train.step, dut.rx_port2.train.step, dut.rx_port1.train.step,
                            dut.rx_port0.train.step};
  assign probe_lane_locked = {dut.rx_port3.train.lane_locked, dut.rx_port2.train.lane_locked,
                              dut.rx_port1.train.lane_locked, dut.rx_port0.train.lane_locked};

  for (genvar i = 0; i < 4; i++) begin : train_watch
    logic [3:0] state_last     = TRAIN_CLEAR;
    logic       training_last  = 1'b0;
    logic       locked_last    = 1'b0;
    logic       searching_last = 1'b0;
    logic [1:0] scan_lane_last = '0;
    logic [1:0] search_last    = '0;
    logic       clean_last     = 1'b0;
    logic [6:0] step_last      = '0;
    logic [1:0] checkers_last  = '0;
    int         since_write    = 0;

    always @(posedge probe_clk[i]) begin
      train_state[i]     = probe_state[i];
      train_scan_lane[i] = int'(probe_scan_lane[i]);
      train_scan_step[i] = int'(probe_step[i]);
      train_step[i]      = lane_step(probe_state[i], probe_training[i], probe_reload[i], probe_locked[i],
                                     probe_searching[i], probe_computing[i]);
      if (probe_state[i] == TRAIN_CLEAR && state_last != TRAIN_CLEAR) begin
        train_clears[i]++;
        train_clear_ps[i] = $time;
        if (train_write_kind[i] != 0 && train_restart_cycles[i] < 0) train_restart_cycles[i] = since_write;
        if (state_last == TRAIN_SLIP_SCAN) train_slip_restarts[i]++;
        if (state_last == TRAIN_FRAMING && searching_last) train_search_restarts[i]++;
        if (state_last == TRAIN_SCAN && scan_lane_last != 0 && step_last == 7'd127 && search_last == 2'd1)
          train_eye_restarts[i]++;
      end
      if (probe_state[i] == TRAIN_LANE_DONE && state_last == TRAIN_SCAN && step_last == 7'd127) begin
        if (search_last == 2'd2 && !clean_last)      train_range_ends[i]++;
        else if (search_last == 2'd1 && !clean_last) train_range_starts[i]++;
      end
      if (probe_state[i] == TRAIN_STEP && state_last != TRAIN_STEP && probe_scan_lane[i] != 0) train_steps_taken[i]++;
      if (probe_state[i] == TRAIN_MOVE_CLOCK && state_last != TRAIN_MOVE_CLOCK) train_moves[i]++;
      if (probe_state[i] == TRAIN_PLACE && state_last != TRAIN_PLACE) train_places[i]++;
      if (probe_state[i] == TRAIN_CLEAR && state_last == TRAIN_PLACE) begin
        train_place_restarts[i]++;
        train_place_ps[i] = $time;
      end
      if (!probe_locked[i] && locked_last) train_unlocks[i]++;

      if (probe_training[i] && !training_last) train_lane_rise_ps[i] = $time;
      if (!probe_training[i] && training_last && probe_trained[i]) begin
        train_results[i]++;
        train_lane_ps[i]        = $time - train_lane_rise_ps[i];
        train_total_ps[i]       = $time - train_clear_ps[i];
        train_result_ps[i]      = $time;
        train_result_clears[i]  = train_clears[i];
        train_result_unlocks[i] = train_unlocks[i];
      end
      if (probe_result_taken[i]) begin
        train_loads[i]++;
        train_load_ps[i] = $time;
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (!probe_lane_locked[i][lane] && checkers_last[lane]) checker_unlocks[2 * i + lane]++;
        if (probe_lane_locked[i][lane] && !checkers_last[lane]) checker_relocks[2 * i + lane]++;
      end

      since_write++;
      if (probe_pattern_written[i] || probe_skew_written[i]) begin
        train_write_kind[i]     = probe_skew_written[i] ? 2 : 1;
        train_write_ps[i]       = $time;
        train_write_state[i]    = probe_state[i];
        train_write_training[i] = probe_training[i];
        train_write_locked[i]   = probe_locked[i];
        train_write_step[i]     = train_step[i];
        train_restart_cycles[i] = -1;
        since_write             = 0;
      end

      state_last     = probe_state[i];
      training_last  = probe_training[i];
      locked_last    = probe_locked[i];
      searching_last = probe_searching[i];
      scan_lane_last = probe_scan_lane[i];
      search_last    = probe_search[i];
      clean_last     = probe_found_clean[i];
      step_last      = probe_step[i];
      checkers_last  = probe_lane_locked[i];
    end
  end
`else
  localparam bit TRAIN_PROBED = 1'b0;
`endif

  // Host-domain writes of TX_PATTERN_WORD, for the latency at the pins
  localparam longint TX_WORD_LATENCY_PS = 150_000;

  longint tx_word_bus_ps [4] = '{default: -1};

`ifdef TB_RTL_PROBES
  always @(posedge dut.host.registers.clk)
    if (dut.host.registers.write_tx_word) tx_word_bus_ps[dut.host.registers.bus_address[1:0]] = $time;
`endif

  // A host reset driven at the moment a training result is on its way to
  // the host, as SOFT_RESET bit 7 makes it (one bridge cycle at the
  // synchronizer input), so that the snapshot that carries the result
  // arrives while the host domain is held. The load must then come with the
  // first snapshot after the reset.
  logic [3:0] result_reset_armed  = '0;
  int         result_resets       [4] = '{default: 0};
  int         result_masked       [4] = '{default: 0};
  int         result_first_loads  [4] = '{default: 0};
  int         result_later_loads  [4] = '{default: 0};
  bit         result_after_reset  [4] = '{default: 1'b0};

`ifdef TB_RTL_PROBES
  logic [3:0] result_incoming, result_now, snapshot_event;

  assign result_incoming = {dut.host.rx_incoming[3].result_toggle, dut.host.rx_incoming[2].result_toggle,
                            dut.host.rx_incoming[1].result_toggle, dut.host.rx_incoming[0].result_toggle};
  assign result_now      = {dut.host.rx_now[3].result_toggle, dut.host.rx_now[2].result_toggle,
                            dut.host.rx_now[1].result_toggle, dut.host.rx_now[0].result_toggle};
  assign snapshot_event  = {dut.host.g_rx[3].rx_snapshot.receive.synced != dut.host.g_rx[3].rx_snapshot.receive.last_seen,
                            dut.host.g_rx[2].rx_snapshot.receive.synced != dut.host.g_rx[2].rx_snapshot.receive.last_seen,
                            dut.host.g_rx[1].rx_snapshot.receive.synced != dut.host.g_rx[1].rx_snapshot.receive.last_seen,
                            dut.host.g_rx[0].rx_snapshot.receive.synced != dut.host.g_rx[0].rx_snapshot.receive.last_seen};

  always @(posedge usb_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (dut.host.host_rst && snapshot_event[i] && result_incoming[i] != result_now[i]) result_masked[i]++;
      if (!dut.host.host_rst && result_after_reset[i] && dut.host.rx_load[i]) begin
        result_after_reset[i] = 1'b0;
        if (dut.host.result_load[i]) result_first_loads[i]++;
      end else if (dut.host.result_load[i]) result_later_loads[i]++;

      if (result_reset_armed[i] && result_incoming[i] != result_now[i] && !dut.host.host_rst) begin
        result_reset_armed[i] = 1'b0;
        result_resets[i]++;
        result_after_reset[i] = 1'b1;
        force dut.host.host_reset_pulse = 1'b1;
        fork
          begin
            @(posedge usb_clk);
            release dut.host.host_reset_pulse;
          end
        join_none
      end
    end
  end
`endif

  // Transmit pins from a transmit reset to the first frame after it. While
  // the domain is held every lane, the clock included, must be low (clock
  // and reset plan, section 5.2), and from the release to the first frame
  // the frame and data lanes must stay low. The pins settle within one edge
  // clock of the reset, so the first 3 ns are not checked.
  bit     tx_gap_armed                = 1'b0;
  int     tx_gap_held_high        [4] = '{default: 0};
  int     tx_gap_data_high        [4] = '{default: 0};
  int     tx_gap_clock_edges      [4] = '{default: 0};
  longint tx_gap_reset_ps             = -1;
  longint tx_gap_release_ps           = -1;
  longint tx_gap_frame_ps         [4] = '{default: -1};

`ifdef TB_RTL_PROBES
  initial begin : tx_gap_watch
    logic [3:0] clock_last = '0;
    bit         open [4];
    forever begin
      wait (tx_gap_armed);
      @(posedge dut.transmit.rst);
      tx_gap_reset_ps   = $time;
      tx_gap_release_ps = -1;
      for (int j = 0; j < 4; j++) begin
        open[j]               = 1'b1;
        tx_gap_held_high[j]   = 0;
        tx_gap_data_high[j]   = 0;
        tx_gap_clock_edges[j] = 0;
        tx_gap_frame_ps[j]    = -1;
      end
      #(3000);
      clock_last = tx_clk;
      while (open[0] || open[1] || open[2] || open[3]) begin
        #(250);
        if (!dut.transmit.rst && tx_gap_release_ps < 0) tx_gap_release_ps = $time;
        for (int j = 0; j < 4; j++)
          if (open[j]) begin
            if (dut.transmit.rst) begin
              if (tx_clk[j] || tx_frame[j] || tx_data_i[j] || tx_data_q[j]) tx_gap_held_high[j]++;
            end else if (tx_frame[j]) begin
              open[j]            = 1'b0;
              tx_gap_frame_ps[j] = $time;
            end else begin
              if (tx_data_i[j] || tx_data_q[j]) tx_gap_data_high[j]++;
              if (tx_clk[j] != clock_last[j]) tx_gap_clock_edges[j]++;
            end
          end
        clock_last = tx_clk;
      end
      tx_gap_armed = 1'b0;
    end
  end
`endif

  // A setting must restart the training at step 1 within two word cycles of
  // reaching the port
  localparam int RESTART_CYCLES = 2;

  function automatic bit rtl_probes(input string check);
    if (!TRAIN_PROBED) fail($sformatf("%s not measured, TB_RTL_PROBES undefined", check));
    return TRAIN_PROBED;
  endfunction

  // +corrupt_check=NAME turns the expectation of that check wrong, so that
  // it can be seen to fail
  function automatic bit corrupted(input string check);
    string name;
    return $value$plusargs("corrupt_check=%s", name) && name == check;
  endfunction

  // ==========================================================================
  // Data-lane patterns
  // ==========================================================================

  localparam int PATTERN_TRAFFIC = 0;
  localparam int PATTERN_WORD    = 1;
  localparam int PATTERN_RAMP    = 2;
  localparam int PATTERN_PRBS    = 3;

  // A trained skew may differ from the stimulus by the rounding of two
  // transition centres, each held in half steps. The RX_SKEW write of the
  // training procedure starts a frame training (79 us) before the data-lane
  // training (230 us), and one round of polls takes up to 6 us.
  localparam int SKEW_TOLERANCE    = 4;
  localparam int TRAINING_LIMIT_US = 315;

  logic [31:0] trained_skew [4];
  logic [3:0]  trained_ports  = '0;
  logic [31:0] place_failures [4] = '{default: '0};
  logic [3:0]  unplaced       = '0;

  function automatic int pattern_code(input string name);
    case (name)
      "word":  return PATTERN_WORD;
      "ramp":  return PATTERN_RAMP;
      "prbs":  return PATTERN_PRBS;
      default: return -1;
    endcase
  endfunction

  function automatic bit trainable(input logic [15:0] word);
    logic [15:0] rotated;
    for (int r = 1; r < 16; r++) begin
      rotated = 16'((word << r) | (word >> (16 - r)));
      if (rotated == word) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Skew of a data lane (1 data_i, 2 data_q) after the frame lane at the pins
  function automatic longint lane_skew_ps(input int port_index, input int lane);
    case (port_index)
      0:       return loopback ? (lane == 1 ? port[0].loop.skew_i_ps : port[0].loop.skew_q_ps)
                               : (lane == 1 ? port[0].source.skew_i_ps : port[0].source.skew_q_ps);
      1:       return loopback ? (lane == 1 ? port[1].loop.skew_i_ps : port[1].loop.skew_q_ps)
                               : (lane == 1 ? port[1].source.skew_i_ps : port[1].source.skew_q_ps);
      2:       return loopback ? (lane == 1 ? port[2].loop.skew_i_ps : port[2].loop.skew_q_ps)
                               : (lane == 1 ? port[2].source.skew_i_ps : port[2].source.skew_q_ps);
      default: return loopback ? (lane == 1 ? port[3].loop.skew_i_ps : port[3].loop.skew_q_ps)
                               : (lane == 1 ? port[3].source.skew_i_ps : port[3].source.skew_q_ps);
    endcase
  endfunction

  // Bit errors on one data lane of a source or, with +loopback, of a cable
  task automatic inject_lane_errors(input int port_index, input int lane, input int count,
                                    input int spacing, input int position);
    case (port_index)
      0: if (loopback) port[0].loop.inject_errors(lane, count, spacing, position);
         else port[0].source.inject_errors(lane, count, spacing, position);
      1: if (loopback) port[1].loop.inject_errors(lane, count, spacing, position);
         else port[1].source.inject_errors(lane, count, spacing, position);
      2: if (loopback) port[2].loop.inject_errors(lane, count, spacing, position);
         else port[2].source.inject_errors(lane, count, spacing, position);
      default: if (loopback) port[3].loop.inject_errors(lane, count, spacing, position);
               else port[3].source.inject_errors(lane, count, spacing, position);
    endcase
  endtask

  function automatic int lane_errors_sent(input int port_index, input int lane);
    case (port_index)
      0:       return loopback ? port[0].loop.errors_sent[lane] : port[0].source.errors_sent[lane];
      1:       return loopback ? port[1].loop.errors_sent[lane] : port[1].source.errors_sent[lane];
      2:       return loopback ? port[2].loop.errors_sent[lane] : port[2].source.errors_sent[lane];
      default: return loopback ? port[3].loop.errors_sent[lane] : port[3].source.errors_sent[lane];
    endcase
  endfunction

  task automatic move_clock(input int port_index, input longint move_ps);
    case (port_index)
      0:       port[0].source.clock_phase_ps += move_ps;
      1:       port[1].source.clock_phase_ps += move_ps;
      2:       port[2].source.clock_phase_ps += move_ps;
      default: port[3].source.clock_phase_ps += move_ps;
    endcase
  endtask

  // The sources return to traffic first, so that no pattern sample follows
  // the port's return to traffic
  task automatic leave_patterns(input logic [3:0] ports, output longint written_ps);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) if (ports[i]) source_pattern[i] = PATTERN_TRAFFIC;
    #(16 * SAMPLE_PS);
    written_ps = $time;
    for (int i = 0; i < 4; i++) if (ports[i]) reg_write(REG_RX_PATTERN + 16'(i), 32'(PATTERN_TRAFFIC));
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        reg_read(REG_RX_PATTERN + 16'(i), value);
        if (value[1:0] != 2'(PATTERN_TRAFFIC)) fail($sformatf("RX_PATTERN[%0d] reads %08h after leaving", i, value));
      end
    note($sformatf("ports %04b back to traffic", ports));
  endtask

  // Waits for the trainings of several ports to end in TRAINED or REFUSED,
  // and notes when each was first seen to end. PLACE_FAILED stays set from
  // an earlier training until a training places the lanes, so it does not
  // end the wait.
  logic [31:0] ended_state [4];

  task automatic wait_patterns(input logic [3:0] ports, input longint limit_us, output logic [31:0] value [4],
                               output longint took_us [4]);
    longint     start = $time;
    logic [3:0] open  = ports;
    while (open != '0) begin
      #(2 * US);
      for (int i = 0; i < 4; i++)
        if (open[i]) begin
          reg_read(REG_RX_PATTERN + 16'(i), value[i]);
          if (!value[i][PATTERN_TRAINING] && (value[i][PATTERN_TRAINED] || value[i][PATTERN_REFUSED])) begin
            reg_read(REG_RX_STATE + 16'(i), ended_state[i]);
            open[i]    = 1'b0;
            took_us[i] = ($time - start) / US;
            note($sformatf("rx%0d training ended after %0d us, RX_PATTERN %08h", i, took_us[i], value[i]));
          end
        end
      if (open != '0 && $time - start > limit_us * US) begin
        for (int i = 0; i < 4; i++)
          if (open[i]) begin
            fail($sformatf("rx%0d training not ended %0d us after it started, RX_PATTERN %08h", i, limit_us,
                           value[i]));
            took_us[i] = limit_us;
          end
        break;
      end
    end
  endtask

  // RX_SKEW holds S in half delay steps of 12.5 ps, and the skew at the pins
  // is -S / 2 steps
  task automatic check_skews(input int port_index, output logic [31:0] value);
    int measured, expected;
    reg_read(REG_RX_SKEW + 16'(port_index), value);
    for (int lane = 1; lane <= 2; lane++) begin
      measured = lane == 1 ? int'($signed(value[13:0])) : int'($signed(value[29:16]));
      expected = -int'(real'(lane_skew_ps(port_index, lane)) / 12.5);
      note($sformatf("rx%0d %s: trained skew %0d half steps, %0d expected from %0d ps at the pins", port_index,
                     lane == 1 ? "data_i" : "data_q", measured, expected, lane_skew_ps(port_index, lane)));
      if (measured > expected + SKEW_TOLERANCE || measured < expected - SKEW_TOLERANCE)
        fail($sformatf("rx%0d %s trained skew %0d half steps, %0d expected", port_index,
                       lane == 1 ? "data_i" : "data_q", measured, expected));
    end
    if (!value[SKEW_VALID]) fail($sformatf("rx%0d RX_SKEW %08h not valid after training", port_index, value));
  endtask

  // Both checkers of every port locked and no bit error over 20 us, from a
  // write of RX_PATTERN that clears the counters
  task automatic check_clean(input logic [3:0] ports, input int mode, input bit sender_first);
    logic [31:0] value;
    if (sender_first) begin
      if (loopback) set_tx_patterns(mode);
      for (int i = 0; i < 4; i++) if (ports[i]) source_pattern[i] = mode;
      #(16 * SAMPLE_PS);
    end
    for (int i = 0; i < 4; i++) if (ports[i]) reg_write(REG_RX_PATTERN + 16'(i), 32'(mode));
    for (int i = 0; i < 4; i++) if (ports[i] && !sender_first) source_pattern[i] = mode;
    #(20 * US);
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        reg_read(REG_RX_PATTERN + 16'(i), value);
        if (!value[12] || !value[13]) fail($sformatf("rx%0d checkers not locked, RX_PATTERN %08h", i, value));
        for (int k = 2 * i; k < 2 * i + 2; k++) begin
          reg_read(REG_RX_LANE_ERRORS + 16'(k), value);
          if (value != 0) fail($sformatf("RX_LANE_ERRORS[%0d] reads %0d after 20 us of pattern %0d", k, value, mode));
        end
      end
  endtask

  // Pattern training of the interface specification, section 8.5, with the
  // error test of its step 6 on PRBS-15. Before traffic the sources send the
  // pattern first, as the procedure has it. In traffic the port is put in
  // pattern mode first, so that no pattern sample reaches the datapath.
  task automatic train_ports(input logic [3:0] ports, input int mode, input logic [31:0] word,
                             input bit sender_first);
    logic [31:0] value, second;
    logic [31:0] results [4];
    longint      took_us [4];
    int          lane_results [4];
    bit          rewritten     = 1'b0;
    int          rewrite_step  = 2;
    int          sent_mode     = mode;
    logic [31:0] sent_word     = word;
    bit          wrong_sender;
    string       drift;

    // A sender on another pattern or word than the one chosen
    wrong_sender = $value$plusargs("sender_pattern=%d", sent_mode) | $value$plusargs("sender_word=%h", sent_word);

    wait_locked(ports, 300);
    for (int i = 0; i < 4; i++)
      if (ports[i] && sender_first) begin
        source_word[i]    = sent_word;
        source_pattern[i] = sent_mode;
      end
    if (sender_first) #(16 * SAMPLE_PS);
    if (mode == PATTERN_RAMP && $value$plusargs("repattern_word=%h", second))
      for (int i = 0; i < 4; i++)
        if (ports[i]) begin
          reg_write(REG_RX_PATTERN_WORD + 16'(i), second);
          expect_register(REG_RX_PATTERN_WORD + 16'(i), second, $sformatf("RX_PATTERN_WORD[%0d]", i));
        end
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        if (mode == PATTERN_WORD) reg_write(REG_RX_PATTERN_WORD + 16'(i), word);
        reg_write(REG_RX_SKEW + 16'(i), 32'h0);
        reg_write(REG_RX_PATTERN + 16'(i), 32'(mode));
      end
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        reg_read(REG_RX_PATTERN + 16'(i), value);
        if (value[1:0] != 2'(mode)) fail($sformatf("RX_PATTERN[%0d] reads %08h after writing %0d", i, value, mode));
        if (mode == PATTERN_WORD) begin
          reg_read(REG_RX_PATTERN_WORD + 16'(i), value);
          if (value != word) fail($sformatf("RX_PATTERN_WORD[%0d] reads %08h after writing %08h", i, value, word));
        end
      end
    note($sformatf("ports %04b in pattern %0d, word %08h, skews cleared", ports, mode, word));
    if (!sender_first) wait_muted(ports);
    for (int i = 0; i < 4; i++)
      if (ports[i] && !sender_first) begin
        source_word[i]    = sent_word;
        source_pattern[i] = sent_mode;
      end

    for (int i = 0; i < 4; i++) lane_results[i] = train_results[i];
    if (wrong_sender) wrong_pattern_sent(ports, mode, word, sent_mode, sent_word);
    if ($test$plusargs("result_host_reset")) result_during_host_reset(ports);
    if ($value$plusargs("scan_drift=%s", drift)) scan_drift(drift);
    void'($value$plusargs("rewrite_step=%d", rewrite_step));
    if (mode == PATTERN_WORD && $value$plusargs("rewrite_word=%h", second)) begin
      change_setting(ports, second, 1'b0, rewrite_step);
      rewritten = 1'b1;
    end
    if (mode == PATTERN_RAMP && $value$plusargs("repattern_word=%h", second)) begin
      change_setting(ports, second, 1'b1, 2);
      rewritten = 1'b1;
    end

    wait_patterns(ports, 1000, results, took_us);
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        if (!results[i][PATTERN_TRAINED] || results[i][PATTERN_REFUSED] || results[i][PATTERN_PLACE_FAILED])
          fail($sformatf("rx%0d not trained by pattern %0d, RX_PATTERN %08h", i, mode, results[i]));
        else if (took_us[i] > TRAINING_LIMIT_US)
          fail($sformatf("rx%0d trained %0d us after the pattern was set, limit %0d us", i, took_us[i],
                         TRAINING_LIMIT_US));
        check_lane_time(i, lane_results[i]);
        check_skews(i, value);
        if (trained_ports[i] && value != trained_skew[i])
          note($sformatf("rx%0d trained again to RX_SKEW %08h from %08h", i, value, trained_skew[i]));
        trained_skew[i]  = value;
        trained_ports[i] = 1'b1;
      end
    own_result_kept(ports);
    if (rewritten) check_clean(ports, PATTERN_WORD, sender_first);
    check_clean(ports, PATTERN_PRBS, sender_first);
  endtask

  // A port keeps its lock through the load of its own result into RX_SKEW
  // (functional specification, section 15.7). From D6 to 12 us after it the
  // RTL shows no restart and no unlock, and the load reaches the port within
  // 10.24 us. RX_STATE must show the port locked with one lock count when
  // TRAINED is first read and 12 us after D6.
  localparam longint RESULT_WAIT_PS = 10_240_000;

  task automatic own_result_kept(input logic [3:0] ports);
    logic [31:0] first [4];
    logic [31:0] second, value;
    longint      latest = 0;
    longint      load_ns;
    if (!rtl_probes("lock through the load of the own result")) return;
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        first[i] = ended_state[i];
        if (train_result_ps[i] > latest) latest = train_result_ps[i];
      end
    if ($time < latest + 12 * US) #(latest + 12 * US - $time);
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        reg_read(REG_RX_STATE + 16'(i), second);
        reg_read(REG_RX_PATTERN + 16'(i), value);
        load_ns = (train_load_ps[i] - train_result_ps[i]) / 1000;
        note($sformatf("rx%0d own result taken back %0d ns after D6, lock count %0d and %0d, %0d restarts and %0d unlocks since",
                       i, load_ns, first[i][31:16], second[31:16], train_clears[i] - train_result_clears[i],
                       train_unlocks[i] - train_result_unlocks[i]));
        if (train_load_ps[i] < train_result_ps[i] || train_load_ps[i] - train_result_ps[i] > RESULT_WAIT_PS)
          fail($sformatf("rx%0d: own result not taken back within 10.24 us of D6", i));
        if (train_clears[i] != train_result_clears[i] || train_unlocks[i] != train_result_unlocks[i])
          fail($sformatf("rx%0d dropped its lock after its own result: %0d restarts, %0d unlocks", i,
                         train_clears[i] - train_result_clears[i], train_unlocks[i] - train_result_unlocks[i]));
        if (!first[i][12] || !second[12] || first[i][31:16] != second[31:16] || !value[PATTERN_TRAINED])
          fail($sformatf("rx%0d RX_STATE %08h when TRAINED was read and %08h 12 us after D6, RX_PATTERN %08h", i,
                         first[i], second, value));
      end
  endtask

  // Data-lane training time of the functional specification, section 15.6,
  // from the RTL's training state: TRAINED within 230 us of step 1. From
  // TRAINING, which rises in step 4, the frame lane's load and the lanes'
  // load (508 word cycles each), two scans (2 x 66.6 us), steps 5 and 6
  // (7 us) and the search (2.56 us) take at most 152.9 us.
  localparam longint TRAINING_TOTAL_PS = 230 * US;
  localparam longint TRAINING_LANES_PS = 152_900_000;

  task automatic check_lane_time(input int port_index, input int results_before);
    longint total_limit = TRAINING_TOTAL_PS;
    longint lane_limit  = TRAINING_LANES_PS;
    if (!rtl_probes("data-lane training time")) return;
    if (corrupted("lane_time")) begin
      total_limit = 10 * US;
      lane_limit  = 10 * US;
    end
    if (train_results[port_index] != results_before + 1) begin
      fail($sformatf("rx%0d: %0d data-lane results in the RTL during one training, 1 expected", port_index,
                     train_results[port_index] - results_before));
      return;
    end
    note($sformatf("rx%0d data-lane training time %0d ns from TRAINING, %0d ns from step 1", port_index,
                   train_lane_ps[port_index] / 1000, train_total_ps[port_index] / 1000));
    if (train_total_ps[port_index] > total_limit)
      fail($sformatf("rx%0d TRAINED %0d ns after step 1, limit %0d ns", port_index, train_total_ps[port_index] / 1000,
                     total_limit / 1000));
    if (train_lane_ps[port_index] > lane_limit)
      fail($sformatf("rx%0d TRAINED %0d ns after TRAINING, limit %0d ns", port_index, train_lane_ps[port_index] / 1000,
                     lane_limit / 1000));
  endtask

  // While every port trains its data lanes, a new setting: RX_PATTERN_WORD
  // with a second trainable word, or RX_PATTERN with the fixed word in
  // place of the ramp (to_word). In D2 the sources change 16 samples before
  // the write, 5 us after the port reads TRAINING. For D3 to D5 the RTL's
  // training step triggers the write, which comes first, and the sources
  // follow at once, because the restart goes back to the frame scan. Each
  // port must take the write in that step and restart at step 1.
  task automatic change_setting(input logic [3:0] ports, input logic [31:0] second, input bit to_word,
                                input int lane_step_due);
    logic [31:0] value;
    logic [3:0]  open     = ports;
    longint      deadline = $time + 400 * US;
    longint      seen_ps  [4] = '{default: -1};
    longint      moved_ps [4] = '{default: -1};
    bit          moved    [4] = '{default: 1'b0};
    int          restart_limit = corrupted("rewrite") ? -1 : RESTART_CYCLES;
    logic [15:0] address  = to_word ? REG_RX_PATTERN : REG_RX_PATTERN_WORD;
    string       what     = to_word ? "RX_PATTERN" : "RX_PATTERN_WORD";
    int          step_expected = lane_step_due + int'(corrupted("rewrite_step"));

    if (!trainable(second[15:0]) || !trainable(second[31:16]))
      fail($sformatf("second training word %08h equals one of its rotations", second));

    if (lane_step_due > 2) begin
      if (!rtl_probes($sformatf("%s write in D%0d", what, lane_step_due))) return;
      while (open != '0) begin
        #(10_000);
        for (int i = 0; i < 4; i++)
          if (open[i] && train_step[i] == lane_step_due) begin
            reg_write(address + 16'(i), to_word ? 32'(PATTERN_WORD) : second);
            source_word[i] = second;
            if (to_word) source_pattern[i] = PATTERN_WORD;
            open[i] = 1'b0;
          end
        if (open != '0 && $time > deadline) begin
          fail($sformatf("ports %04b never reached D%0d before the setting was to change", open, lane_step_due));
          return;
        end
      end
    end else begin
      while (open != '0) begin
        #(1 * US);
        for (int i = 0; i < 4; i++)
          if (open[i] && seen_ps[i] < 0) begin
            reg_read(REG_RX_PATTERN + 16'(i), value);
            if (value[PATTERN_TRAINING]) seen_ps[i] = $time;
          end
        for (int i = 0; i < 4; i++)
          if (open[i] && seen_ps[i] >= 0 && $time - seen_ps[i] >= 5 * US - 16 * SAMPLE_PS && !moved[i]) begin
            source_word[i] = second;
            if (to_word) source_pattern[i] = PATTERN_WORD;
            moved[i]       = 1'b1;
            moved_ps[i]    = $time;
          end
        for (int i = 0; i < 4; i++)
          if (open[i] && moved[i] && $time - moved_ps[i] >= 16 * SAMPLE_PS) begin
            reg_write(address + 16'(i), to_word ? 32'(PATTERN_WORD) : second);
            open[i] = 1'b0;
          end
        if (open != '0 && $time > deadline) begin
          fail($sformatf("ports %04b never read TRAINING before the setting was to change", open));
          return;
        end
      end
    end
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        reg_read(address + 16'(i), value);
        if (to_word ? value[1:0] != 2'(PATTERN_WORD) : value != second)
          fail($sformatf("%s[%0d] reads %08h after the change", what, i, value));
      end
    #(1 * US);

    if (!rtl_probes($sformatf("restart after %s", what))) return;
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        note($sformatf("rx%0d %s taken at %0d ns in state %0d (D%0d), TRAINING %0d, restart %0d cycles later", i,
                       what, train_write_ps[i] / 1000, train_write_state[i], train_write_step[i],
                       train_write_training[i], train_restart_cycles[i]));
        if (train_write_kind[i] != 1 || !train_write_training[i])
          fail($sformatf("rx%0d: the %s write did not reach the port while it trained its data lanes", i, what));
        else if (lane_step_due > 2 && train_write_step[i] != step_expected)
          fail($sformatf("rx%0d: the %s write reached the port in D%0d, not D%0d", i, what, train_write_step[i],
                         step_expected));
        else if (train_restart_cycles[i] < 0 || train_restart_cycles[i] > restart_limit)
          fail($sformatf("rx%0d: no restart at step 1 within %0d word cycles of the new setting, %0d cycles", i,
                         restart_limit, train_restart_cycles[i]));
      end
  endtask

  // The sources send another pattern or word than the one chosen
  // (+sender_pattern, +sender_word). D5 must reject every training: over
  // 400 us TRAINED never reads set, TRAINING does, RX_SKEW stays not valid
  // and the RTL restarts at step 1 without a result. The sources then send
  // the chosen pattern, and the training that follows must succeed.
  localparam longint WRONG_SENDER_US = 400;

  task automatic wrong_pattern_sent(input logic [3:0] ports, input int mode, input logic [31:0] word,
                                    input int sent_mode, input logic [31:0] sent_word);
    logic [31:0] value;
    longint      start = $time;
    bit          training_seen [4] = '{default: 1'b0};
    bit          unlocked_seen [4] = '{default: 1'b0};
    int          clears [4], searches [4], scans [4], results [4];

    if (!rtl_probes("training with another pattern sent")) return;
    for (int i = 0; i < 4; i++) begin
      clears[i]   = train_clears[i];
      searches[i] = train_search_restarts[i];
      scans[i]    = train_eye_restarts[i];
      results[i]  = train_results[i];
    end
    while ($time - start < WRONG_SENDER_US * US) begin
      #(2 * US);
      reg_read(REG_STATUS, status);
      for (int i = 0; i < 4; i++)
        if (ports[i]) begin
          reg_read(REG_RX_PATTERN + 16'(i), value);
          if (value[PATTERN_TRAINING]) training_seen[i] = 1'b1;
          if (!status[4 + i]) unlocked_seen[i] = 1'b1;
          if (value[PATTERN_TRAINED]) begin
            fail($sformatf("rx%0d RX_PATTERN %08h with pattern %0d (word %08h) sent for pattern %0d (word %08h)", i,
                           value, sent_mode, sent_word, mode, word));
            ports[i] = 1'b0;
          end
        end
    end
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        reg_read(REG_RX_SKEW + 16'(i), value);
        note($sformatf("rx%0d with pattern %0d sent for %0d: %0d restarts in %0d us, %0d after D5, %0d after a lane scan, TRAINING seen %0d, LOCKED clear seen %0d, RX_SKEW %08h",
                       i, sent_mode, mode, train_clears[i] - clears[i], WRONG_SENDER_US, train_search_restarts[i] - searches[i],
                       train_eye_restarts[i] - scans[i], training_seen[i], unlocked_seen[i], value));
        if (value[SKEW_VALID] || train_results[i] != results[i] || train_clears[i] == clears[i] || !training_seen[i] ||
            !unlocked_seen[i])
          fail($sformatf("rx%0d not rejecting the wrong sender: RX_SKEW %08h, %0d results, %0d restarts", i, value,
                         train_results[i] - results[i], train_clears[i] - clears[i]));
        source_word[i]    = word;
        source_pattern[i] = mode;
      end
  endtask

  // A host reset that holds the host domain while the snapshot with a
  // training result arrives (see result_reset_armed). The load must come
  // with the first snapshot after the reset, so RX_SKEW still takes the
  // result within the 10.24 us in which the port waits for it.
  task automatic result_during_host_reset(input logic [3:0] ports);
    longint deadline = $time + 400 * US;
    int     resets [4], masked [4], firsts [4];
    int     releases;
    if (!rtl_probes("training result during a host reset")) return;
`ifdef TB_RTL_PROBES
    releases = host_monitor.releases;
`endif
    for (int i = 0; i < 4; i++) begin
      resets[i] = result_resets[i];
      masked[i] = result_masked[i];
      firsts[i] = result_first_loads[i];
    end
    result_reset_armed = ports;
    while (result_reset_armed != '0) begin
      #(1 * US);
      if ($time > deadline) begin
        fail($sformatf("ports %04b sent no training result within 400 us", result_reset_armed));
        result_reset_armed = '0;
        return;
      end
    end
    #(3 * US);
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        note($sformatf("rx%0d result during a host reset: %0d snapshots held off, %0d loaded with the first snapshot after it",
                       i, result_masked[i] - masked[i], result_first_loads[i] - firsts[i]));
        if (result_resets[i] != resets[i] + 1 || result_masked[i] == masked[i])
          fail($sformatf("rx%0d: the training result did not arrive during the host reset", i));
        else if (result_first_loads[i] != firsts[i] + 1)
          fail($sformatf("rx%0d: the training result was not loaded with the first snapshot after the host reset", i));
      end
`ifdef TB_RTL_PROBES
    if (host_monitor.releases == releases) fail("no host reset seen around the training result");
`endif
  endtask

  // A data-lane scan that reaches step 127 of the delay range inside the
  // eye (+scan_drift=eye) or inside a transition (edge, edge_start). The
  // source moves data_i of port +drift_port 25 ps earlier at every step of
  // its scan, so that the lane holds still against the sampling point. With
  // eye the lane stays in the eye to step 127, which restarts the training
  // at step 1 (functional specification, section 15.6, D2). With edge or
  // edge_start the lane stops after +drift_steps steps (76), which puts its
  // next transition just past step 127. With 100 ps of jitter on the port
  // (edge) the region starts before step 127 and still runs there, and
  // without (edge_start) it starts at step 127. Either region ends at step
  // 127 (section 15.1, step 3), and the port must train to the skew at
  // which the lane stopped. The steps were found by trial on the
  // behavioural capture models.
  task automatic scan_drift(input string kind);
    int     port_index  = 0;
    int     moves       = 0;
    int     drift_steps = kind == "eye" ? 128 : 76;
    int     taken, eye_before, range_before, start_before;
    longint deadline    = $time + 400 * US;
    bit     eye         = kind == "eye";

    void'($value$plusargs("drift_port=%d", port_index));
    void'($value$plusargs("drift_steps=%d", drift_steps));
    if (kind != "eye" && kind != "edge" && kind != "edge_start") begin
      fail($sformatf("+scan_drift=%s is not eye, edge or edge_start", kind));
      return;
    end
    if (!rtl_probes("data-lane scan to the end of the range")) return;
    eye_before   = train_eye_restarts[port_index];
    range_before = train_range_ends[port_index];
    start_before = train_range_starts[port_index];
    while (!(train_scan_lane[port_index] == 1 && train_scan_step[port_index] == 0 &&
             train_state[port_index] inside {TRAIN_SETTLE, TRAIN_SCAN})) begin
      #(10_000);
      if ($time > deadline) begin
        fail($sformatf("rx%0d never started its data_i scan", port_index));
        return;
      end
    end
    taken = train_steps_taken[port_index];
    note($sformatf("rx%0d data_i scan started, data_i at %0d ps", port_index, lane_skew_ps(port_index, 1)));
    while (train_scan_lane[port_index] == 1) begin
      #(10_000);
      if (train_steps_taken[port_index] != taken) begin
        taken = train_steps_taken[port_index];
        if (moves < drift_steps) begin
          case (port_index)
            0:       port[0].source.skew_i_ps -= 25;
            1:       port[1].source.skew_i_ps -= 25;
            2:       port[2].source.skew_i_ps -= 25;
            default: port[3].source.skew_i_ps -= 25;
          endcase
          moves++;
        end
      end
      if ($time > deadline) begin
        fail($sformatf("rx%0d data_i scan did not end", port_index));
        return;
      end
    end
    note($sformatf("rx%0d data_i scan ended in state %0d after %0d moves, data_i at %0d ps, %0d restarts in the eye, %0d regions still open and %0d starting at step 127",
                   port_index, train_state[port_index], moves, lane_skew_ps(port_index, 1),
                   train_eye_restarts[port_index] - eye_before, train_range_ends[port_index] - range_before,
                   train_range_starts[port_index] - start_before));
    if (eye && train_eye_restarts[port_index] != eye_before + 1)
      fail($sformatf("rx%0d: no restart at step 1 from a data_i scan in the eye at step 127", port_index));
    if (kind == "edge" && train_range_ends[port_index] != range_before + 1)
      fail($sformatf("rx%0d: the data_i region did not run on past step 127", port_index));
    if (kind == "edge_start" && train_range_starts[port_index] != start_before + 1)
      fail($sformatf("rx%0d: the data_i region did not start at step 127", port_index));
  endtask

  // Bit errors on lane +unlock_lane in every sample for 8 us of PRBS-15. The
  // checker must count the first 16 errored samples, unlock after them
  // (functional specification, section 15.8), show I_LOCKED or Q_LOCKED
  // clear while the errors go on, and lock again once they stop, while the
  // other lane of the port stays locked.
  localparam int UNLOCK_SAMPLES = 16;

  task automatic prbs_unlock(input int lane_index);
    int          port_index = lane_index / 2;
    int          lane       = lane_index % 2;
    int          expected   = corrupted("prbs_unlock") ? UNLOCK_SAMPLES - 1 : UNLOCK_SAMPLES;
    int          unlocks, relocks, other_unlocks;
    logic [31:0] value, errors, other;

    if (!rtl_probes("PRBS-15 checker unlock")) return;
    reg_write(REG_RX_PATTERN + 16'(port_index), 32'(PATTERN_PRBS));
    #(2 * US);
    unlocks       = checker_unlocks[lane_index];
    relocks       = checker_relocks[lane_index];
    other_unlocks = checker_unlocks[lane_index ^ 1];
    inject_lane_errors(port_index, lane + 1, 200, 1, 5);
    #(4 * US);
    reg_read(REG_RX_PATTERN + 16'(port_index), value);
    if (value[12 + lane] || !value[13 - lane])
      fail($sformatf("rx%0d RX_PATTERN %08h with bit errors in every sample on %s", port_index, value,
                     lane == 0 ? "data_i" : "data_q"));
    #(6 * US);
    reg_read(REG_RX_PATTERN + 16'(port_index), value);
    reg_read(REG_RX_LANE_ERRORS + 16'(lane_index), errors);
    reg_read(REG_RX_LANE_ERRORS + 16'(lane_index ^ 1), other);
    note($sformatf("rx%0d %s: 200 errored samples, RX_LANE_ERRORS %0d, checker unlocked %0d and relocked %0d times, RX_PATTERN %08h",
                   port_index, lane == 0 ? "data_i" : "data_q", errors, checker_unlocks[lane_index] - unlocks,
                   checker_relocks[lane_index] - relocks, value));
    if (!value[12] || !value[13]) fail($sformatf("rx%0d RX_PATTERN %08h after the errored samples", port_index, value));
    if (errors != 32'(expected))
      fail($sformatf("RX_LANE_ERRORS[%0d] reads %0d after the checker unlocked, %0d expected", lane_index, errors,
                     expected));
    if (other != 0) fail($sformatf("RX_LANE_ERRORS[%0d] reads %0d, 0 expected", lane_index ^ 1, other));
    if (checker_unlocks[lane_index] != unlocks + 1 || checker_relocks[lane_index] != relocks + 1 ||
        checker_unlocks[lane_index ^ 1] != other_unlocks)
      fail($sformatf("rx%0d checkers unlocked %0d and relocked %0d times, the other %0d times", port_index,
                     checker_unlocks[lane_index] - unlocks, checker_relocks[lane_index] - relocks,
                     checker_unlocks[lane_index ^ 1] - other_unlocks));
  endtask

  // RX_LANE_ERRORS of lane +saturate_lane brought to 0xFFFFFFF0 in the RTL,
  // then six errors of four bits and six of one bit. An addition that would
  // pass 0xFFFFFFFF must be dropped (functional specification, section
  // 15.8): the four-bit errors stop the count at 0xFFFFFFFC and the single
  // ones at 0xFFFFFFFF.
  task automatic deposit_lane_errors(input int lane_index, input logic [31:0] value);
`ifdef TB_RTL_PROBES
    case (lane_index)
      0: begin @(negedge dut.rx_port0.train.clk); force dut.rx_port0.train.checkers[1].lane_checker.total = value;
               @(negedge dut.rx_port0.train.clk); release dut.rx_port0.train.checkers[1].lane_checker.total; end
      1: begin @(negedge dut.rx_port0.train.clk); force dut.rx_port0.train.checkers[2].lane_checker.total = value;
               @(negedge dut.rx_port0.train.clk); release dut.rx_port0.train.checkers[2].lane_checker.total; end
      2: begin @(negedge dut.rx_port1.train.clk); force dut.rx_port1.train.checkers[1].lane_checker.total = value;
               @(negedge dut.rx_port1.train.clk); release dut.rx_port1.train.checkers[1].lane_checker.total; end
      3: begin @(negedge dut.rx_port1.train.clk); force dut.rx_port1.train.checkers[2].lane_checker.total = value;
               @(negedge dut.rx_port1.train.clk); release dut.rx_port1.train.checkers[2].lane_checker.total; end
      4: begin @(negedge dut.rx_port2.train.clk); force dut.rx_port2.train.checkers[1].lane_checker.total = value;
               @(negedge dut.rx_port2.train.clk); release dut.rx_port2.train.checkers[1].lane_checker.total; end
      5: begin @(negedge dut.rx_port2.train.clk); force dut.rx_port2.train.checkers[2].lane_checker.total = value;
               @(negedge dut.rx_port2.train.clk); release dut.rx_port2.train.checkers[2].lane_checker.total; end
      6: begin @(negedge dut.rx_port3.train.clk); force dut.rx_port3.train.checkers[1].lane_checker.total = value;
               @(negedge dut.rx_port3.train.clk); release dut.rx_port3.train.checkers[1].lane_checker.total; end
      default: begin @(negedge dut.rx_port3.train.clk); force dut.rx_port3.train.checkers[2].lane_checker.total = value;
                     @(negedge dut.rx_port3.train.clk); release dut.rx_port3.train.checkers[2].lane_checker.total; end
    endcase
`else
    fail("lane error counter not reachable, TB_RTL_PROBES undefined");
`endif
  endtask

  task automatic lane_error_saturation(input int lane_index);
    int          port_index = lane_index / 2;
    int          lane       = lane_index % 2 + 1;
    logic [31:0] top_four   = corrupted("saturation") ? 32'h0000_0000 : 32'hFFFF_FFFC;
    logic [31:0] value;
    logic [31:0] earlier [8];

    for (int k = 0; k < 8; k++) reg_read(REG_RX_LANE_ERRORS + 16'(k), earlier[k]);
    deposit_lane_errors(lane_index, 32'hFFFF_FFF0);
    #(1 * US);
    expect_register(REG_RX_LANE_ERRORS + 16'(lane_index), 32'hFFFF_FFF0,
                    $sformatf("RX_LANE_ERRORS[%0d] brought near its top", lane_index));

    case (port_index)
      0:       port[0].source.inject_errors(lane, 6, 7, 4, 4);
      1:       port[1].source.inject_errors(lane, 6, 7, 4, 4);
      2:       port[2].source.inject_errors(lane, 6, 7, 4, 4);
      default: port[3].source.inject_errors(lane, 6, 7, 4, 4);
    endcase
    #((6 * 7 + 32) * SAMPLE_PS + 4 * US);
    reg_read(REG_RX_LANE_ERRORS + 16'(lane_index), value);
    note($sformatf("RX_LANE_ERRORS[%0d] %08h after six errors of four bits from fffffff0", lane_index, value));
    if (value != top_four)
      fail($sformatf("RX_LANE_ERRORS[%0d] reads %08h after six errors of four bits, %08h expected", lane_index, value,
                     top_four));

    inject_lane_errors(port_index, lane, 6, 7, 5);
    #((6 * 7 + 32) * SAMPLE_PS + 4 * US);
    reg_read(REG_RX_LANE_ERRORS + 16'(lane_index), value);
    note($sformatf("RX_LANE_ERRORS[%0d] %08h after six single errors more", lane_index, value));
    if (value != 32'hFFFF_FFFF)
      fail($sformatf("RX_LANE_ERRORS[%0d] reads %08h after six single errors more, ffffffff expected", lane_index,
                     value));
    for (int k = 0; k < 8; k++)
      if (k != lane_index) begin
        reg_read(REG_RX_LANE_ERRORS + 16'(k), value);
        if (value != earlier[k])
          fail($sformatf("RX_LANE_ERRORS[%0d] reads %0d, %0d before the errors on lane %0d", k, value, earlier[k],
                         lane_index));
      end
  endtask

  task automatic wait_muted(input logic [3:0] ports);
    longint deadline = $time + 4 * US;
    do begin
      reg_read(REG_STATUS, status);
      if ($time > deadline) begin
        fail($sformatf("ports %04b not muted 4 us after entering pattern mode, STATUS %08h", ports, status));
        break;
      end
    end while ((status[11:8] & ports) != 0);
  endtask

  // A word equal to its rotation by eight bits is refused with a flag, and
  // the port stays locked, in pattern mode and on its present placement,
  // counting errors against the word
  task automatic refuse_words(input logic [3:0] ports);
    logic [31:0] words [2] = '{32'hAAAA_AAAA, 32'h0000_0000};
    logic [31:0] value, sticky;
    logic [31:0] errors [8];
    logic [15:0] locks [4];
    longint      left_ps;

    wait_locked(ports, 300);
    foreach (words[w]) begin
      for (int i = 0; i < 4; i++)
        if (ports[i]) begin
          reg_read(REG_RX_STATE + 16'(i), value);
          locks[i]          = value[31:16];
          source_word[i]    = words[w];
          source_pattern[i] = PATTERN_WORD;
        end
      #(16 * SAMPLE_PS);
      for (int i = 0; i < 4; i++)
        if (ports[i]) begin
          reg_write(REG_RX_PATTERN_WORD + 16'(i), words[w]);
          reg_write(REG_RX_PATTERN + 16'(i), 32'(PATTERN_WORD));
        end
      for (int i = 0; i < 4; i++)
        if (ports[i]) begin
          reg_read(REG_RX_PATTERN_WORD + 16'(i), value);
          if (value != words[w])
            fail($sformatf("RX_PATTERN_WORD[%0d] reads %08h after writing %08h", i, value, words[w]));
        end

      // No retraining while the word stays in place
      #(40 * US);
      reg_read(REG_STICKY, sticky);
      reg_read(REG_STATUS, status);
      for (int i = 0; i < 4; i++)
        if (ports[i]) begin
          reg_read(REG_RX_PATTERN + 16'(i), value);
          if (value[1:0] != 2'(PATTERN_WORD) || !value[PATTERN_REFUSED] || value[PATTERN_TRAINING] ||
              value[PATTERN_TRAINED])
            fail($sformatf("rx%0d RX_PATTERN %08h 40 us after word %08h", i, value, words[w]));
          reg_read(REG_RX_STATE + 16'(i), value);
          if (!value[12] || value[13] || value[31:16] != locks[i])
            fail($sformatf("rx%0d RX_STATE %08h 40 us after word %08h, lock count %0d before it", i, value,
                           words[w], locks[i]));
          if (status[4 + i] != 1'b1 || status[8 + i] != 1'b0)
            fail($sformatf("rx%0d not locked and muted with word %08h, STATUS %08h", i, words[w], status));
          if (!sticky[STICKY_PATTERN_REFUSED + i])
            fail($sformatf("STICKY %08h without PATTERN_REFUSED of rx%0d after word %08h", sticky, i, words[w]));
          reg_read(REG_RX_SKEW + 16'(i), value);
          if (value[SKEW_VALID]) fail($sformatf("rx%0d RX_SKEW %08h valid after word %08h", i, value, words[w]));
          for (int k = 2 * i; k < 2 * i + 2; k++) begin
            reg_read(REG_RX_LANE_ERRORS + 16'(k), errors[k]);
            if ((errors[k] != 0) != (lane_skew_ps(i, k % 2 + 1) != 0 && words[w] != 0))
              fail($sformatf("RX_LANE_ERRORS[%0d] reads %0d with word %08h and %0d ps of skew", k, errors[k],
                             words[w], lane_skew_ps(i, k % 2 + 1)));
          end
        end
      note($sformatf("word %08h refused on ports %04b, STICKY %08h, errors %0d %0d %0d %0d %0d %0d %0d %0d",
                     words[w], ports, sticky, errors[0], errors[1], errors[2], errors[3], errors[4], errors[5],
                     errors[6], errors[7]));

      // Back to traffic, so that REFUSED falls and rises again with the next word
      leave_patterns(ports, left_ps);
      reg_write(REG_STICKY, 32'h0FFF_F000);
    end
  endtask

  task automatic wait_locked(input logic [3:0] ports, input longint limit_us);
    longint deadline = $time + limit_us * US;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status[7:4] & ports) == ports) break;
      if ($time > deadline) begin
        fail($sformatf("ports %04b not locked after %0d us, STATUS %08h", ports, limit_us, status));
        finish_test();
      end
      #(2 * US);
    end
  endtask

  // Errors counted per lane from a write of RX_PATTERN, then a burst on one
  // lane, which must count once per bit. +expect_offset adds to the
  // expected count, so that the check can be seen to fail.
  task automatic prbs_errors(input logic [3:0] ports, input int count, input bit sender_first);
    int          lane_index = 0;
    int          spacing    = 7;
    int          position   = 5;
    int          offset     = 0;
    int          sent;
    logic [31:0] value, sticky;
    logic [31:0] errors [8];

    void'($value$plusargs("error_lane=%d", lane_index));
    void'($value$plusargs("error_spacing=%d", spacing));
    void'($value$plusargs("error_position=%d", position));
    void'($value$plusargs("expect_offset=%d", offset));

    for (int i = 0; i < 4; i++) if (ports[i] && sender_first) source_pattern[i] = PATTERN_PRBS;
    #(16 * SAMPLE_PS);
    for (int i = 0; i < 4; i++) if (ports[i]) reg_write(REG_RX_PATTERN + 16'(i), 32'(PATTERN_PRBS));
    for (int i = 0; i < 4; i++) if (ports[i] && !sender_first) source_pattern[i] = PATTERN_PRBS;
    #(20 * US);
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        reg_read(REG_RX_PATTERN + 16'(i), value);
        if (value[1:0] != 2'(PATTERN_PRBS) || !value[12] || !value[13] || value[PATTERN_TRAINING])
          fail($sformatf("rx%0d RX_PATTERN %08h in PRBS-15", i, value));
      end
    for (int k = 0; k < 8; k++)
      if (ports[k / 2]) begin
        reg_read(REG_RX_LANE_ERRORS + 16'(k), errors[k]);
        if (errors[k] != 0) fail($sformatf("RX_LANE_ERRORS[%0d] counted %0d errors in 20 us of clean PRBS-15", k, errors[k]));
      end
    reg_write(REG_STICKY, 32'h0F00_0000);

    inject_lane_errors(lane_index / 2, lane_index % 2 + 1, count, spacing, position);
    #((longint'(count) * spacing + 32) * SAMPLE_PS + 4 * US);
    sent = lane_errors_sent(lane_index / 2, lane_index % 2 + 1);
    if (sent != count) fail($sformatf("%0d bit errors sent, %0d requested", sent, count));
    for (int k = 0; k < 8; k++)
      if (ports[k / 2]) begin
        reg_read(REG_RX_LANE_ERRORS + 16'(k), errors[k]);
        if (errors[k] != (k == lane_index ? 32'(sent + offset) : 32'd0))
          fail($sformatf("RX_LANE_ERRORS[%0d] reads %0d, %0d expected", k, errors[k], k == lane_index ? sent + offset : 0));
      end
    note($sformatf("%0d bit errors sent on lane %0d, RX_LANE_ERRORS %0d %0d %0d %0d %0d %0d %0d %0d", sent, lane_index,
                   errors[0], errors[1], errors[2], errors[3], errors[4], errors[5], errors[6], errors[7]));
    reg_read(REG_STICKY, sticky);
    if (sticky[27:24] != 4'(1 << (lane_index / 2)))
      fail($sformatf("STICKY %08h after errors on port %0d", sticky, lane_index / 2));
  endtask

  // Pattern training before the profile load from +train=ramp or +train=word
  // (+train_word, data_q in bits 31:16) on the ports of +train_ports
  task automatic train_patterns();
    string       train = "";
    logic [31:0] word  = 32'h3A5C_0F1D;
    logic [3:0]  ports = 4'hF;
    logic [31:0] sticky;
    longint      left_ps;
    int          mode, count;

    if (!$value$plusargs("train=%s", train)) return;
    void'($value$plusargs("train_word=%h", word));
    void'($value$plusargs("train_ports=%b", ports));
    mode = pattern_code(train);
    if (mode != PATTERN_WORD && mode != PATTERN_RAMP) begin
      fail($sformatf("+train=%s is neither ramp nor word", train));
      finish_test();
    end
    if (mode == PATTERN_WORD && (!trainable(word[15:0]) || !trainable(word[31:16])))
      fail($sformatf("training word %08h equals one of its rotations", word));

    if ($test$plusargs("refuse")) refuse_words(ports);
    train_ports(ports, mode, word, 1'b1);
    if ($value$plusargs("prbs_errors=%d", count)) prbs_errors(ports, count, 1'b1);
    if ($value$plusargs("unlock_lane=%d", count)) prbs_unlock(count);
    if ($value$plusargs("saturate_lane=%d", count)) lane_error_saturation(count);
    leave_patterns(ports, left_ps);

    reg_read(REG_STICKY, sticky);
    note($sformatf("STICKY after pattern training %08h", sticky));
    if ((sticky & 32'h00FF_0000) != 0) fail($sformatf("STICKY %08h after pattern training", sticky));
    reg_write(REG_STICKY, sticky & 32'h0F00_F000);
    for (int i = 0; i < 4; i++)
      expect_register(REG_RX_PLACE_FAILURES + 16'(i), 32'h0, $sformatf("RX_PLACE_FAILURES[%0d]", i));
  endtask

  // Skews that no frame transition can place, from +bad_skewP=<hex RX_SKEW
  // word>: every training must fail without lock and count once
  task automatic unplaceable_skews();
    logic [31:0] skew, value, sticky;
    logic [3:0]  ports = '0;
    for (int i = 0; i < 4; i++)
      if ($test$plusargs($sformatf("bad_skew%0d=", i))) ports[i] = 1'b1;
    if (ports == '0) return;

    wait_locked(ports, 300);
    for (int i = 0; i < 4; i++)
      if (ports[i] && $value$plusargs($sformatf("bad_skew%0d=%%h", i), skew)) begin
        unplaced[i] = 1'b1;
        reg_write(REG_RX_SKEW + 16'(i), skew);
      end

    #(200 * US);
    reg_read(REG_STATUS, status);
    reg_read(REG_STICKY, sticky);
    for (int i = 0; i < 4; i++)
      if (ports[i]) begin
        reg_read(REG_RX_PATTERN + 16'(i), value);
        read_place_failures(i, 2, "200 us after the unplaceable skews");
        note($sformatf("rx%0d unplaceable skews: RX_PATTERN %08h, RX_PLACE_FAILURES %0d, STATUS %08h, STICKY %08h",
                       i, value, place_failures[i], status, sticky));
        if (!value[PATTERN_PLACE_FAILED] || value[PATTERN_TRAINED] || status[4 + i] || status[8 + i] ||
            !sticky[STICKY_PLACE_FAILED + i] || place_failures[i] == 0)
          fail($sformatf("rx%0d with unplaceable skews: RX_PATTERN %08h, RX_PLACE_FAILURES %0d, STATUS %08h, STICKY %08h",
                         i, value, place_failures[i], status, sticky));
      end
    reg_write(REG_STICKY, sticky & 32'h00F0_F000);
  endtask

  // RX_PLACE_FAILURES must equal the trainings whose placement failed, seen
  // in the RTL as restarts at step 1 straight from the placement, and every
  // placement with the unplaceable skews must fail. The register is read
  // from a snapshot up to 200 ns old, so the read is repeated while a
  // failure falls within 1 us of it.
  task automatic read_place_failures(input int port_index, input int fewest, input string when);
    int     seen_first, seen_last, offset;
    longint issued;
    if (!rtl_probes("RX_PLACE_FAILURES per training")) return;
    offset = corrupted("place_count") ? 1 : 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if ($time - train_place_ps[port_index] < 1 * US) #(2 * US);
      seen_first = train_place_restarts[port_index];
      issued = $time;
      reg_read(REG_RX_PLACE_FAILURES + 16'(port_index), place_failures[port_index]);
      seen_last = train_place_restarts[port_index];
      if (seen_first == seen_last && issued - train_place_ps[port_index] >= 1 * US) break;
    end
    note($sformatf("rx%0d %s: RX_PLACE_FAILURES %0d, failed placements %0d of %0d, %0d trainings", port_index, when,
                   place_failures[port_index], seen_last, train_places[port_index], train_clears[port_index]));
    if (seen_first != seen_last)
      fail($sformatf("rx%0d RX_PLACE_FAILURES not read apart from a failed placement", port_index));
    else if (place_failures[port_index] != 32'(seen_last + offset))
      fail($sformatf("rx%0d RX_PLACE_FAILURES reads %0d %s, %0d trainings failed their placement", port_index,
                     place_failures[port_index], when, seen_last + offset));
    if (seen_last < fewest)
      fail($sformatf("rx%0d: %0d failed placements %s, at least %0d expected", port_index, seen_last, when, fewest));
    if (fewest > 0 && train_places[port_index] - seen_last != int'(train_state[port_index] == TRAIN_PLACE))
      fail($sformatf("rx%0d: %0d placements with unplaceable skews, %0d failed", port_index, train_places[port_index],
                     seen_last));
  endtask

  // A training that places the lanes clears PLACE_FAILED as it sets TRAINED,
  // so the two are never read together
  task automatic place_failed_cleared(input int port_index, input logic [31:0] first);
    logic [31:0] value = first;
    longint      start = $time;
    while (value[PATTERN_PLACE_FAILED] && $time - start < 200 * US) begin
      #(1 * US);
      reg_read(REG_RX_PATTERN + 16'(port_index), value);
    end
    if (value[PATTERN_PLACE_FAILED])
      fail($sformatf("rx%0d RX_PATTERN %08h, TRAINED with PLACE_FAILED set, still set 200 us later", port_index, first));
    else
      fail($sformatf("rx%0d RX_PATTERN %08h, TRAINED with PLACE_FAILED set, clear %0d us later", port_index, first,
                     ($time - start) / US));
  endtask

  // Stored skews restored as in the interface specification, section 8.4
  // step 6, from +rx_skewP=<hex RX_SKEW word>, before the profile load
  task automatic restore_skews();
    logic [31:0] skew;
    logic [31:0] results [4];
    longint      took_us [4];
    logic [3:0]  restored = '0;
    for (int i = 0; i < 4; i++)
      if ($value$plusargs($sformatf("rx_skew%0d=%%h", i), skew)) begin
        trained_skew[i] = skew;
        restored[i]     = 1'b1;
      end
    if (restored == '0) return;

    // A port that fails its placement is not locked, so the write comes first
    wait_locked(restored & ~unplaced, 300);
    for (int i = 0; i < 4; i++) if (restored[i]) reg_write(REG_RX_SKEW + 16'(i), trained_skew[i]);
    for (int i = 0; i < 4; i++)
      if (restored[i]) expect_register(REG_RX_SKEW + 16'(i), trained_skew[i], $sformatf("RX_SKEW[%0d]", i));
    wait_patterns(restored, 300, results, took_us);
    for (int i = 0; i < 4; i++)
      if (restored[i]) begin
        if (!results[i][PATTERN_TRAINED])
          fail($sformatf("rx%0d not placed from its stored skews, RX_PATTERN %08h", i, results[i]));
        else if (results[i][PATTERN_PLACE_FAILED])
          place_failed_cleared(i, results[i]);
        trained_ports[i] = 1'b1;
        if (unplaced[i]) read_place_failures(i, 0, "after the restore");
      end
    note($sformatf("stored skews written to ports %04b", restored));
  endtask

  // Trained or restored skews must survive every reset and relock, and each
  // later training must have placed the lanes from them
  task automatic check_skews_kept();
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      if (trained_ports[i]) begin
        reg_read(REG_RX_SKEW + 16'(i), value);
        if (value != trained_skew[i]) fail($sformatf("RX_SKEW[%0d] reads %08h, %08h after training", i, value, trained_skew[i]));
        reg_read(REG_RX_PATTERN + 16'(i), value);
        if (!value[PATTERN_TRAINED] || value[PATTERN_PLACE_FAILED] || value[1:0] != 2'(PATTERN_TRAFFIC))
          fail($sformatf("RX_PATTERN[%0d] reads %08h at the end", i, value));
        expect_register(REG_RX_PLACE_FAILURES + 16'(i), place_failures[i], $sformatf("RX_PLACE_FAILURES[%0d]", i));
        if (unplaced[i]) read_place_failures(i, 0, "at the end");
      end
  endtask

  // The training procedure run again in mid-traffic on a trained port:
  // muted, trained to the same skews, enabled and bit-exact
  // The port may be enabled 16 samples after its return to traffic, so the
  // fault ends at that write and not when the write has been read back.
  task automatic pattern_mid(input int port_index);
    longint from_ps, to_ps;
    #(400 * SAMPLE_PS);
    from_ps = $time;
    train_ports(4'(1 << port_index), PATTERN_RAMP, 32'h0, 1'b0);
    leave_patterns(4'(1 << port_index), to_ps);
    tb_fault(port_index, from_ps, to_ps, "pattern mode");
    note($sformatf("rx%0d pattern mode from %0d to %0d ns", port_index, from_ps / 1000, to_ps / 1000));
    wait_enabled(port_index, 300, "pattern mode");
    expect_sticky(32'h1 << (STICKY_MUTE_EVENT + port_index) | 32'h1 << (STICKY_LANE_ERROR + port_index),
                  "pattern mode");
    reg_read(REG_RX_FRAME_ERRORS + 16'(port_index), frame_errors[port_index]);
  endtask

  // RX_SKEW of a port written with VALID between step 4 and the lock of a
  // frame training. A first write with both skews zero, one bit off for
  // lanes at +-2.5 ns, starts the training, and +late_skewP=H is written as
  // soon as that training enters the state +late_state (9, framing, unless
  // given) of rx_train after step 4. The port must restart at
  // step 1 and place its lanes from the second value, whose skews must match
  // those at the pins. The port is +late_port (0 unless given). With
  // +late_move_ps=N the training is started instead by moving the port's
  // forwarded clock by N ps, two bits, so that it needs a word-clock move
  // (state 8). With +late_training it is a data-lane training from the
  // ramp, and the write comes in D2. Either must be taken in that state.
  task automatic skew_before_lock(input int port_index);
    logic [31:0] skew, value;
    logic [31:0] results [4];
    longint      took_us [4];
    longint      deadline, left_ps;
    longint      move_ps = 0;
    int          clears, places;
    int          restart_limit = corrupted("skew_restart") ? -1 : RESTART_CYCLES;
    int          late_state    = TRAIN_FRAMING;
    bit          moved         = $value$plusargs("late_move_ps=%d", move_ps);
    bit          lane_training = $test$plusargs("late_training");
    int          places_due    = (moved || lane_training) ? 1 : 2;

    if (!$value$plusargs($sformatf("late_skew%0d=%%h", port_index), skew)) begin
      fail($sformatf("+late_skew%0d not given", port_index));
      return;
    end
    if (!rtl_probes("RX_SKEW write between step 4 and lock")) return;
    wait_locked(4'(1 << port_index), 300);
    clears = train_clears[port_index];
    places = train_places[port_index];
    void'($value$plusargs("late_state=%d", late_state));
    if (moved) begin
      late_state = TRAIN_MOVE_CLOCK;
      move_clock(port_index, move_ps);
      note($sformatf("rx%0d forwarded clock moved by %0d ps", port_index, move_ps));
    end else if (lane_training) begin
      source_pattern[port_index] = PATTERN_RAMP;
      #(16 * SAMPLE_PS);
      reg_write(REG_RX_SKEW + 16'(port_index), 32'h0);
      reg_write(REG_RX_PATTERN + 16'(port_index), 32'(PATTERN_RAMP));
    end else
      reg_write(REG_RX_SKEW + 16'(port_index), 32'h8000_0000);

    deadline = $time + 200 * US;
    while (!(train_clears[port_index] > clears &&
             (lane_training ? train_step[port_index] == 2 : train_state[port_index] == 4'(late_state)))) begin
      #(10_000);
      if ($time > deadline) begin
        fail($sformatf("rx%0d never reached %s after the start of the training", port_index,
                       lane_training ? "D2" : $sformatf("state %0d", late_state)));
        return;
      end
    end
    note($sformatf("rx%0d in state %0d (D%0d) of the training at %0d ns, writing %08h", port_index,
                   train_state[port_index], train_step[port_index], $time / 1000, skew));
    reg_write(REG_RX_SKEW + 16'(port_index), skew);
    expect_register(REG_RX_SKEW + 16'(port_index), skew, $sformatf("RX_SKEW[%0d]", port_index));
    note($sformatf("rx%0d RX_SKEW taken at %0d ns in state %0d (D%0d), locked %0d, restart %0d cycles later",
                   port_index, train_write_ps[port_index] / 1000, train_write_state[port_index],
                   train_write_step[port_index], train_write_locked[port_index], train_restart_cycles[port_index]));
    if (train_write_kind[port_index] != 2 || train_write_locked[port_index] ||
        !(train_write_state[port_index] inside {TRAIN_PLACE, TRAIN_SET, TRAIN_SLIP_SETTLE, TRAIN_SLIP_SCAN,
                                                TRAIN_MOVE_CLOCK, TRAIN_FRAMING} || lane_training))
      fail($sformatf("rx%0d: the second RX_SKEW write did not reach the port between step 4 and lock", port_index));
    else if (moved && train_write_state[port_index] != TRAIN_MOVE_CLOCK)
      fail($sformatf("rx%0d: the second RX_SKEW write reached the port in state %0d, not during the word-clock move",
                     port_index, train_write_state[port_index]));
    else if (lane_training && (train_write_step[port_index] != 2 || !train_write_training[port_index]))
      fail($sformatf("rx%0d: the second RX_SKEW write reached the port in D%0d, not in the data-lane scan",
                     port_index, train_write_step[port_index]));
    else if (train_restart_cycles[port_index] < 0 || train_restart_cycles[port_index] > restart_limit)
      fail($sformatf("rx%0d: no restart at step 1 within %0d word cycles of the RX_SKEW write, %0d cycles",
                     port_index, restart_limit, train_restart_cycles[port_index]));

    wait_patterns(4'(1 << port_index), 300, results, took_us);
    if (!results[port_index][PATTERN_TRAINED] || results[port_index][PATTERN_PLACE_FAILED])
      fail($sformatf("rx%0d not placed from the late RX_SKEW, RX_PATTERN %08h", port_index, results[port_index]));
    if (train_places[port_index] != places + places_due)
      fail($sformatf("rx%0d placed its lanes %0d times after the first write, %0d expected", port_index,
                     train_places[port_index] - places, places_due));
    if (moved) note($sformatf("rx%0d word-clock moves %0d", port_index, train_moves[port_index]));
    check_skews(port_index, value);
    trained_skew[port_index]  = skew;
    trained_ports[port_index] = 1'b1;
    if (lane_training) leave_patterns(4'(1 << port_index), left_ps);
  endtask

  // The frame lane moved half a bit (+slip_move_ps, 1,250 ps) at the start
  // of step 5 of a training, so that it is sampled in its transition and no
  // bit slip gives whole frame words. The training must restart at step 1
  // from the slip scan (functional specification, section 15.1, step 5),
  // and after the move back it must place its lanes from RX_SKEW and lock.
  task automatic slip_unusable(input int port_index);
    logic [31:0] value;
    logic [31:0] results [4];
    longint      took_us [4];
    longint      deadline;
    longint      move_ps = 1250;
    int          clears, slips;

    void'($value$plusargs("slip_move_ps=%d", move_ps));
    if (!rtl_probes("restart for an unusable bit slip")) return;
    wait_locked(4'(1 << port_index), 300);
    clears = train_clears[port_index];
    slips  = train_slip_restarts[port_index];
    reg_write(REG_RX_SKEW + 16'(port_index), 32'h8000_0000);

    deadline = $time + 200 * US;
    while (!(train_clears[port_index] > clears && train_state[port_index] == TRAIN_SLIP_SETTLE)) begin
      #(10_000);
      if ($time > deadline) begin
        fail($sformatf("rx%0d never reached the bit slip after the RX_SKEW write", port_index));
        return;
      end
    end
    move_clock(port_index, move_ps);
    note($sformatf("rx%0d forwarded clock moved by %0d ps at the bit slip, %0d ns", port_index, move_ps, $time / 1000));
    deadline = $time + 2 * US;
    while (train_slip_restarts[port_index] == slips && $time < deadline) #(10_000);
    move_clock(port_index, -move_ps);
    note($sformatf("rx%0d clock moved back at %0d ns in state %0d, %0d restarts from the slip scan", port_index,
                   $time / 1000, train_state[port_index], train_slip_restarts[port_index] - slips));
    if (train_slip_restarts[port_index] != slips + 1)
      fail($sformatf("rx%0d: %0d restarts at step 1 from the slip scan with the frame lane in its transition, 1 expected",
                     port_index, train_slip_restarts[port_index] - slips));

    wait_patterns(4'(1 << port_index), 300, results, took_us);
    if (!results[port_index][PATTERN_TRAINED] || results[port_index][PATTERN_PLACE_FAILED])
      fail($sformatf("rx%0d not placed after the unusable slip, RX_PATTERN %08h", port_index, results[port_index]));
    check_skews(port_index, value);
    trained_skew[port_index]  = value;
    trained_ports[port_index] = 1'b1;
  endtask

  // Relock with the frame transition moved by +frame_move_ps (the forwarded
  // clock moves against all three lanes), which must carry the frame lane's
  // point across step 64 and leave every data lane on its own bit
  task automatic frame_move(input int port_index);
    logic [31:0] locked_state, relocked_state;
    longint      move_ps = -5;
    longint      from_ps;
    int          jump;
    void'($value$plusargs("frame_move_ps=%d", move_ps));
    #(400 * SAMPLE_PS);
    reg_read(REG_RX_STATE + 16'(port_index), locked_state);
    move_clock(port_index, move_ps);
    frame_break[port_index] = 1'b1;
    from_ps = $time;
    #(200 * SAMPLE_PS);
    frame_break[port_index] = 1'b0;
    record_fault(port_index, from_ps, "framing loss");
    wait_enabled(port_index, 300, "framing loss");
    reg_read(REG_RX_STATE + 16'(port_index), relocked_state);
    jump = int'(relocked_state[6:0]) - int'(locked_state[6:0]);
    note($sformatf("rx%0d frame lane point %0d before the move of %0d ps, %0d after the relock", port_index,
                   locked_state[6:0], move_ps, relocked_state[6:0]));
    if (jump < 90 && jump > -90)
      fail($sformatf("rx%0d frame lane point moved from %0d to %0d, not across step 64", port_index,
                     locked_state[6:0], relocked_state[6:0]));
    expect_sticky(32'h1 << (STICKY_MUTE_EVENT + port_index), "framing loss");
    reg_read(REG_RX_FRAME_ERRORS + 16'(port_index), frame_errors[port_index]);
  endtask

  // ==========================================================================
  // Transmit test patterns
  // ==========================================================================

  int tx_wrong_word = -1;

  function automatic logic [31:0] tx_word(input int output_index);
    return 32'h5A3C_1E87 ^ {8'(output_index), 8'(output_index), 8'(output_index), 8'(output_index)};
  endfunction

  function automatic int sink_shown(input int output_index);
    case (output_index)
      0:       return port[0].sink.shown;
      1:       return port[1].sink.shown;
      2:       return port[2].sink.shown;
      default: return port[3].sink.shown;
    endcase
  endfunction

  // Every output switched to one pattern, which must be on all four pins
  // within 4 us. +tx_wrong_word gives one sink a word that differs in one
  // bit, so that the pattern check can be seen to fail.
  task automatic set_tx_patterns(input int mode);
    logic [31:0] value;
    for (int j = 0; j < 4; j++) begin
      sink_word[j]    = tx_word(j) ^ (j == tx_wrong_word ? 32'h1 : 32'h0);
      sink_pattern[j] = mode;
      if (mode == PATTERN_WORD) reg_write(REG_TX_PATTERN_WORD + 16'(j), tx_word(j));
      reg_write(REG_TX_PATTERN + 16'(j), 32'(mode));
    end
    for (int j = 0; j < 4; j++) begin
      reg_read(REG_TX_PATTERN + 16'(j), value);
      if (value[1:0] != 2'(mode)) fail($sformatf("TX_PATTERN[%0d] reads %08h after writing %0d", j, value, mode));
      if (mode == PATTERN_WORD) begin
        reg_read(REG_TX_PATTERN_WORD + 16'(j), value);
        if (value != tx_word(j)) fail($sformatf("TX_PATTERN_WORD[%0d] reads %08h after writing %08h", j, value, tx_word(j)));
      end
    end
    #(4 * US);
    for (int j = 0; j < 4; j++)
      if (sink_shown(j) != mode) fail($sformatf("tx%0d: pattern %0d not on the pins 4 us after TX_PATTERN", j, mode));
    note($sformatf("outputs in pattern %0d", mode));
  endtask

  task automatic sink_word_change(input int output_index, input logic [31:0] previous);
    case (output_index)
      0:       begin port[0].sink.previous_word = previous; port[0].sink.word_change_due = 1'b1; end
      1:       begin port[1].sink.previous_word = previous; port[1].sink.word_change_due = 1'b1; end
      2:       begin port[2].sink.previous_word = previous; port[2].sink.word_change_due = 1'b1; end
      default: begin port[3].sink.previous_word = previous; port[3].sink.word_change_due = 1'b1; end
    endcase
  endtask

  function automatic longint sink_word_change_ps(input int output_index, output int changes, output int old_words);
    case (output_index)
      0:       begin changes = port[0].sink.word_changes; old_words = port[0].sink.old_words; return port[0].sink.word_change_ps; end
      1:       begin changes = port[1].sink.word_changes; old_words = port[1].sink.old_words; return port[1].sink.word_change_ps; end
      2:       begin changes = port[2].sink.word_changes; old_words = port[2].sink.old_words; return port[2].sink.word_change_ps; end
      default: begin changes = port[3].sink.word_changes; old_words = port[3].sink.old_words; return port[3].sink.word_change_ps; end
    endcase
  endfunction

  task automatic sink_expect_restart(input int output_index);
    case (output_index)
      0:       port[0].sink.restart_expected = 1'b1;
      1:       port[1].sink.restart_expected = 1'b1;
      2:       port[2].sink.restart_expected = 1'b1;
      default: port[3].sink.restart_expected = 1'b1;
    endcase
  endtask

  function automatic void sink_restarts(input int output_index, output int gaps, output int restarts,
                                        output int errors);
    case (output_index)
      0:       begin gaps = port[0].sink.framing_gaps; restarts = port[0].sink.restarts; errors = port[0].sink.restart_errors; end
      1:       begin gaps = port[1].sink.framing_gaps; restarts = port[1].sink.restarts; errors = port[1].sink.restart_errors; end
      2:       begin gaps = port[2].sink.framing_gaps; restarts = port[2].sink.restarts; errors = port[2].sink.restart_errors; end
      default: begin gaps = port[3].sink.framing_gaps; restarts = port[3].sink.restarts; errors = port[3].sink.restart_errors; end
    endcase
  endfunction

  // A new TX_PATTERN_WORD while every output sends its fixed word: each sink
  // must see the old word up to one sample boundary and the new word from
  // it on, within 4 us of the write task and 150 ns of the host register
  // write, with TX_SLIPS unchanged. Then outputs
  // 0 and 1 send the ramp and outputs 2 and 3 PRBS-15 through a transmit
  // reset, after which each must send nothing until its frame is aligned
  // and then start its pattern from the beginning (functional
  // specification, section 16).
  task automatic tx_word_change();
    logic [31:0] value, slips, second;
    longint      from_ps, change_ps, reset_ps;
    longint      written_ps [4];
    int          changes, old_words, gaps, restarts, errors;
    int          modes [4] = '{PATTERN_RAMP, PATTERN_RAMP, PATTERN_PRBS, PATTERN_PRBS};
    longint      latency_limit = corrupted("tx_latency") ? 50_000 : TX_WORD_LATENCY_PS;

    #(200 * SAMPLE_PS);
    from_ps = $time;
    reg_read(REG_TX_SLIPS, slips);
    set_tx_patterns(PATTERN_WORD);
    #(100 * SAMPLE_PS);

    for (int j = 0; j < 4; j++) begin
      second = tx_word(j) ^ 32'h0F0F_3C3C;
      sink_word_change(j, tx_word(j));
      sink_word[j] = second ^ ((j == 0 && corrupted("tx_word")) ? 32'h1 : 32'h0);
      reg_write(REG_TX_PATTERN_WORD + 16'(j), second);
      written_ps[j] = $time;
    end
    for (int j = 0; j < 4; j++) begin
      reg_read(REG_TX_PATTERN_WORD + 16'(j), value);
      if (value != (tx_word(j) ^ 32'h0F0F_3C3C))
        fail($sformatf("TX_PATTERN_WORD[%0d] reads %08h after writing %08h", j, value, tx_word(j) ^ 32'h0F0F_3C3C));
    end
    #(4 * US);
    for (int j = 0; j < 4; j++) begin
      change_ps = sink_word_change_ps(j, changes, old_words);
      if (changes != 1)
        fail($sformatf("tx%0d: word %08h not on the pins 4 us after TX_PATTERN_WORD", j, sink_word[j]));
      else begin
        note($sformatf("tx%0d: new word from the sample at %0d ps, %0d ns after the write task, %0d ns after the register write, %0d samples of the old word",
                       j, change_ps, (change_ps - written_ps[j]) / 1000, (change_ps - tx_word_bus_ps[j]) / 1000,
                       old_words));
        if (change_ps - written_ps[j] > 4 * US)
          fail($sformatf("tx%0d: new word %0d ns after TX_PATTERN_WORD", j, (change_ps - written_ps[j]) / 1000));
        if (rtl_probes("TX_PATTERN_WORD latency") && change_ps - tx_word_bus_ps[j] > latency_limit)
          fail($sformatf("tx%0d: new word at the pins %0d ns after the register write, limit %0d ns", j,
                         (change_ps - tx_word_bus_ps[j]) / 1000, latency_limit / 1000));
      end
    end
    #(100 * SAMPLE_PS);
    expect_register(REG_TX_SLIPS, slips, "TX_SLIPS after the word change");

    // Patterns through a transmit reset
    for (int j = 0; j < 4; j++) begin
      sink_pattern[j] = modes[j];
      reg_write(REG_TX_PATTERN + 16'(j), 32'(modes[j]));
    end
    #(4 * US);
    for (int j = 0; j < 4; j++)
      if (sink_shown(j) != modes[j]) fail($sformatf("tx%0d: pattern %0d not on the pins 4 us after TX_PATTERN", j, modes[j]));
    #(100 * SAMPLE_PS);
    for (int j = 0; j < 4; j++) if (!(j == 0 && corrupted("tx_restart"))) sink_expect_restart(j);
    tx_gap_armed = 1'b1;
    reset_ps = $time;
    reg_write(REG_SOFT_RESET, 32'(RESET_TX));
    #(2 * US);
    reg_write(REG_SOFT_RESET, 32'h0);
    #(10 * US);
    for (int j = 0; j < 4; j++) begin
      sink_restarts(j, gaps, restarts, errors);
      if (gaps != 1 || restarts != 1 || errors != 0)
        fail($sformatf("tx%0d: pattern %0d not started again after the transmit reset: %0d framing gaps, %0d restarts, %0d wrong first samples",
                       j, modes[j], gaps, restarts, errors));
    end
    check_tx_gap();
    note($sformatf("transmit reset at %0d ns inside the ramp and PRBS-15", reset_ps / 1000));
    #(100 * SAMPLE_PS);
    expect_sticky(32'h1 << STICKY_TX_SLIP, "the transmit reset");
    reg_read(REG_TX_SLIPS, tx_slips);

    set_tx_patterns(PATTERN_TRAFFIC);
    tb_blank(from_ps, $time);
    note($sformatf("transmit patterns from %0d to %0d ns", from_ps / 1000, $time / 1000));
  endtask

  // Pins from the transmit reset to the first frame after it, from the
  // watch above. +corrupt_check=tx_quiet also requires the clock lane to
  // stay low after the release, which it does not.
  task automatic check_tx_gap();
    if (!rtl_probes("transmit pins in the framing gap")) return;
    if (tx_gap_reset_ps < 0 || tx_gap_release_ps < 0) begin
      fail("transmit reset not seen by the pin watch");
      return;
    end
    for (int j = 0; j < 4; j++) begin
      note($sformatf("tx%0d: reset at %0d ns, released at %0d ns, first frame at %0d ns, %0d lane samples high in reset, %0d data samples high and %0d clock edges before the first frame",
                     j, tx_gap_reset_ps / 1000, tx_gap_release_ps / 1000, tx_gap_frame_ps[j] / 1000,
                     tx_gap_held_high[j], tx_gap_data_high[j], tx_gap_clock_edges[j]));
      if (tx_gap_frame_ps[j] < 0)
        fail($sformatf("tx%0d: no frame after the transmit reset", j));
      else if (tx_gap_held_high[j] != 0)
        fail($sformatf("tx%0d: a lane high while the transmit domain was held in reset", j));
      else if (tx_gap_data_high[j] != 0)
        fail($sformatf("tx%0d: a data lane not low between the release and the first frame", j));
      else if (corrupted("tx_quiet") && tx_gap_clock_edges[j] != 0)
        fail($sformatf("tx%0d: the clock lane not low between the release and the first frame", j));
    end
  endtask

  task automatic tx_patterns();
    longint from_ps;
    void'($value$plusargs("tx_wrong_word=%d", tx_wrong_word));
    #(200 * SAMPLE_PS);
    from_ps = $time;
    for (int mode = PATTERN_WORD; mode <= PATTERN_PRBS; mode++) begin
      set_tx_patterns(mode);
      #(100 * SAMPLE_PS);
    end
    set_tx_patterns(PATTERN_TRAFFIC);
    tb_blank(from_ps, $time);
    note($sformatf("transmit patterns from %0d to %0d ns, samples per output %0d %0d %0d %0d", from_ps / 1000,
                   $time / 1000, port[0].sink.pattern_samples[1] + port[0].sink.pattern_samples[2] +
                   port[0].sink.pattern_samples[3], port[1].sink.pattern_samples[1] +
                   port[1].sink.pattern_samples[2] + port[1].sink.pattern_samples[3],
                   port[2].sink.pattern_samples[1] + port[2].sink.pattern_samples[2] +
                   port[2].sink.pattern_samples[3], port[3].sink.pattern_samples[1] +
                   port[3].sink.pattern_samples[2] + port[3].sink.pattern_samples[3]));
    expect_sticky(32'h0, "the transmit patterns");
  endtask

  // ==========================================================================
  // Loopback
  // ==========================================================================

  // Every output is cabled to the input of the same number. The inputs
  // train from the outputs' ramp, then count PRBS-15 errors with and
  // without a burst on one lane. The outputs carry patterns only, so no
  // sample is compared with the model.
  task automatic run_loopback();
    logic [31:0] value;
    int          count = 20;

    void'($value$plusargs("prbs_errors=%d", count));
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
    wait_ready(400);
    reg_write(REG_STICKY, 32'hFFFF_FFFF);
    reg_read(REG_TX_SLIPS, tx_slips);

    set_tx_patterns(PATTERN_RAMP);
    train_ports(4'hF, PATTERN_RAMP, 32'h0, 1'b1);
    prbs_errors(4'hF, count, 1'b1);
    reg_read(REG_STICKY, value);
    note($sformatf("STICKY at the end %08h", value));
    if ((value & 32'h00FF_0000) != 0) fail($sformatf("STICKY %08h in the loopback", value));
    for (int i = 0; i < 4; i++) expect_register(REG_RX_PLACE_FAILURES + 16'(i), 32'h0, $sformatf("RX_PLACE_FAILURES[%0d]", i));
    expect_register(REG_TX_SLIPS, tx_slips, "TX_SLIPS");
    check_sinks();
  endtask

  // ==========================================================================
  // Receive release change
  // ==========================================================================

  // Board constants other than the image's, +release=R:d,R:d,R:d,R:d with
  // port 0 first, are written at bring-up as a board's host restores them
  task automatic write_board_release();
    string text;
    int    cycle [4], age [4];

    if (!$value$plusargs("release=%s", text) || text == "default" || text == "calibrate") return;
    if ($sscanf(text, "%d:%d,%d:%d,%d:%d,%d:%d", cycle[0], age[0], cycle[1], age[1], cycle[2], age[2],
                cycle[3], age[3]) != 8) begin
      fail($sformatf("+release=%s is not four R:d pairs", text));
      finish_test();
    end
    for (int i = 0; i < 4; i++) begin
      if (cycle[i] < 0 || cycle[i] > 4 || age[i] < 0 || age[i] > 1) begin
        fail($sformatf("+release=%s: R %0d, d %0d for port %0d", text, cycle[i], age[i], i));
        finish_test();
      end
      reg_write(REG_RX_RELEASE + 16'(i), {27'd0, 1'(age[i]), 1'b0, 3'(cycle[i])});
    end
    note($sformatf("board release settings written: R %0d %0d %0d %0d, d %0d %0d %0d %0d",
                   cycle[0], cycle[1], cycle[2], cycle[3], age[0], age[1], age[2], age[3]));
    #(2 * US);
  endtask

  // Ticks from a sample's arrival cycle a to its delay-line write: the check
  // falls in the same sample when R comes after a and in the next one
  // otherwise, and d adds one
  function automatic int release_ticks(input int cycle, input int age, input int arrival);
    return (cycle > arrival ? 1 : 2) + age;
  endfunction

`ifdef TB_RTL_PROBES
  localparam int MUTE_SAMPLES = 16;
  localparam int COUNT_LIMIT  = 2049;

  typedef struct {
    longint      time_ps;
    logic        enabled;
    logic [11:0] count;
    logic [31:0] word;
    longint      sample;        // source sample that sent word, -1 for none
  } tick_entry_t;

  // Input state at every tick, read at the falling edge of the tick cycle.
  // Data words are distinct, so an enabled tick's word names the source
  // sample that it carries, which is looked up among the latest ones sent.
  tick_entry_t tick_log [4][$];
  bit          tick_logging     = 1'b0;
  longint      dp_rise_ps       = 0;
  longint      tick_rise_ps     = -1;

  always @(posedge dut.dp_clk) dp_rise_ps = $time;

  always @(negedge dut.dp_clk)
    if (dut.tick) begin
      tick_rise_ps = dp_rise_ps;
      if (tick_logging)
        for (int i = 0; i < 4; i++)
          tick_log[i].push_back('{dp_rise_ps, dut.enabled[i], dut.in_count[i], dut.in_sample[i],
                                  dut.enabled[i] ? tb_source_index(i, dut.in_sample[i], -1) : -1});
    end

  // Host register writes, as they leave the host domain
  int     release_writes   = 0;
  longint release_write_ps = -1;
  int     switch_at_writes = 0;
  longint switch_at_ps     = -1;

  always @(dut.release_cycle or dut.release_age) begin
    release_writes++;
    release_write_ps = $time;
  end

  always @(dut.switch_at) begin
    switch_at_writes++;
    switch_at_ps = $time;
  end

  // ------------------------------------------------------------------------
  // Write placement
  // ------------------------------------------------------------------------

  // All bytes of a write but the last are taken first, with the bridge's
  // stalls off, so that the last byte's hand-over on a host edge fixes the
  // cycle in which the register changes. With phase_ps given, the host clock
  // is held low first so that the register changes phase_ps after a tick.
  // The caller turns the stalls on again once the write has landed.
  longint bridge_delay_ps = -1;

  task automatic hand_over(input logic [15:0] address, input logic [31:0] value, input longint phase_ps,
                           output longint handed_ps);
    byte unsigned bytes [7];
    longint       landing_ps;

    bytes = '{OP_WRITE, address[15:8], address[7:0], value[31:24], value[23:16], value[15:8], value[7:0]};
    fifo.rxf_stall_percent = 0;
    do @(posedge usb_clk); while (fifo.to_device.size() != 0 || fifo.rxf_stall != 0);
    for (int b = 0; b < 6; b++) fifo.send(bytes[b]);
    do @(posedge usb_clk); while (fifo.to_device.size() != 0);
    repeat (4) @(posedge usb_clk);

    if (phase_ps >= 0) begin
      landing_ps     = $time + 2 * USB_HALF_PS + bridge_delay_ps;
      usb_stretch_ps = ((tick_rise_ps + phase_ps - landing_ps) % SAMPLE_PS + SAMPLE_PS) % SAMPLE_PS;
    end
    @(posedge usb_clk);
    handed_ps = $time;
    fifo.send(bytes[6]);
  endtask

  // The bridge's delay from the last byte to the register, measured on
  // SWITCH_AT, which nothing reads while no timed switch is outstanding
  task automatic measure_bridge_delay();
    logic [31:0] value;
    longint      handed_ps;
    int          writes;
    int unsigned stalls = fifo.rxf_stall_percent;

    reg_read(REG_SWITCH_AT, value);
    writes = switch_at_writes;
    hand_over(REG_SWITCH_AT, value + 1, -1, handed_ps);
    for (int waited = 0; switch_at_writes == writes && waited < 5000; waited++) #1000;
    fifo.rxf_stall_percent = stalls;
    if (switch_at_writes == writes) begin
      fail("SWITCH_AT write not seen within 5 us");
      finish_test();
    end
    bridge_delay_ps = switch_at_ps - handed_ps;
    note($sformatf("a write lands %0d ps after its last byte is handed over", bridge_delay_ps));
    reg_write(REG_SWITCH_AT, value);
  endtask

  // ------------------------------------------------------------------------
  // Change and checks
  // ------------------------------------------------------------------------

  // +release_write=P:WORD writes RX_RELEASE[P] once every input has sent data
  // for 100 samples, +write_phase_ps places it in the sample and
  // +arrival_cycle gives the arrival that the case needs on port P
  task automatic release_change();
    string       text;
    int          changed, arrival, wanted, shift, length, writes;
    int          old_cycle, old_age, new_cycle, new_age;
    logic [31:0] word, setting, sticky;
    longint      phase_ps = -1;
    longint      handed_ps, landed_ps, landed_phase;
    int unsigned stalls = fifo.rxf_stall_percent;

    if (!$value$plusargs("release_write=%s", text) || $sscanf(text, "%d:%h", changed, word) != 2 ||
        changed < 0 || changed > 3) begin
      fail("+release_write=P:WORD missing or malformed");
      return;
    end
    void'($value$plusargs("write_phase_ps=%d", phase_ps));
    if (phase_ps >= SAMPLE_PS) begin
      fail($sformatf("+write_phase_ps=%0d outside the sample", phase_ps));
      return;
    end

    #(100 * SAMPLE_PS);
    expect_sticky_clear("STICKY before the release write");
    reg_read(REG_RX_RELEASE + 16'(changed), setting);
    arrival   = int'(setting[10:8]);
    old_cycle = int'(setting[2:0]);
    old_age   = int'(setting[4]);
    new_cycle = int'(word[2:0]);
    new_age   = int'(word[4]);
    if ($value$plusargs("arrival_cycle=%d", wanted) && wanted != arrival)
      fail($sformatf("rx%0d arrives in cycle %0d, the case needs %0d", changed, arrival, wanted));

    // A failed check and then 16 good ones, one sample more with d = 1
    shift  = release_ticks(old_cycle, old_age, arrival) - release_ticks(new_cycle, new_age, arrival);
    length = MUTE_SAMPLES + new_age;
    if (corrupted("change_shift")) shift++;
    if (corrupted("mute_length"))  length--;
    note($sformatf("rx%0d: arrival %0d, R %0d -> %0d, d %0d -> %0d: mute of %0d samples, latency change %0d samples (offset change %0d)",
                   changed, arrival, old_cycle, new_cycle, old_age, new_age, length, -shift, shift));

    if (phase_ps >= 0) measure_bridge_delay();
    foreach (tick_log[i]) tick_log[i].delete();
    tick_logging = 1'b1;
    #(8 * SAMPLE_PS);

    writes = release_writes;
    if (phase_ps >= 0) hand_over(REG_RX_RELEASE + 16'(changed), word, phase_ps, handed_ps);
    else reg_write(REG_RX_RELEASE + 16'(changed), word);
    for (int waited = 0; release_writes == writes && waited < 5000; waited++) #1000;
    fifo.rxf_stall_percent = stalls;
    if (release_writes == writes) begin
      fail($sformatf("RX_RELEASE[%0d] write not seen within 5 us", changed));
      finish_test();
    end
    landed_ps    = release_write_ps;
    landed_phase = ((landed_ps - tick_rise_ps) % SAMPLE_PS + SAMPLE_PS) % SAMPLE_PS;
    note($sformatf("RX_RELEASE[%0d] = %08h landed %0d.%03d ns after a tick", changed, word,
                   landed_phase / 1000, landed_phase % 1000));
    if (phase_ps >= 0 && (landed_phase - phase_ps > 250 || phase_ps - landed_phase > 250))
      fail($sformatf("write landed %0d ps after a tick, %0d ps wanted", landed_phase, phase_ps));

    #(60 * SAMPLE_PS);
    tick_logging = 1'b0;
    check_change_ticks(changed, landed_ps, shift, length);

    // MUTE_EVENT of the changed input alone, which the host then clears
    reg_read(REG_STICKY, sticky);
    note($sformatf("STICKY after the release write %08h", sticky));
    if ((sticky & ~sticky_allowed) != 32'h1 << (STICKY_MUTE_EVENT + changed))
      fail($sformatf("STICKY %08h after the release write, only MUTE_EVENT of rx%0d expected", sticky, changed));
    reg_write(REG_STICKY, 32'h1 << (STICKY_MUTE_EVENT + changed));
    expect_sticky_clear("STICKY after clearing MUTE_EVENT");

    reg_read(REG_RX_RELEASE + 16'(changed), setting);
    if (int'(setting[2:0]) != new_cycle || int'(setting[4]) != new_age || int'(setting[10:8]) != arrival ||
        setting[16] || !setting[17])
      fail($sformatf("RX_RELEASE[%0d] reads %08h after writing %08h", changed, setting, word));
    reg_read(REG_STATUS, status);
    if (status[11:8] != 4'hF || (status[15:12] & margin_mask) != 0)
      fail($sformatf("STATUS %08h after the release write", status));
    tb_release_change(changed, landed_ps, shift, length);
  endtask

  // x_i[n] tick by tick around the write. The changed input must be muted
  // for exactly its enable run from the tick after the first check made with
  // the new setting, and come back with its latency moved by the change,
  // while every other input runs on.
  task automatic check_change_ticks(input int changed, input longint landed_ps, input int shift,
                                    input int length);
    longint      next_ps = -1;
    longint      first_ps, last_ps;
    tick_entry_t entry;
    string       trace;

    foreach (tick_log[changed][t])
      if (next_ps < 0 && tick_log[changed][t].time_ps > landed_ps) next_ps = tick_log[changed][t].time_ps;
    if (next_ps < 0) begin
      fail("no tick recorded after the release write");
      return;
    end

    // The setting crosses from the host through two flops and a comparison
    // of two samples, within three datapath cycles here because the
    // simulation has no skew, and is taken in cycle 2 of a sample for the
    // next one. Its first check therefore falls in the sample that begins at
    // the first tick after the write or in the next one, and the mute starts
    // a tick later.
    first_ps = next_ps + SAMPLE_PS;
    last_ps  = next_ps + 2 * SAMPLE_PS;

    for (int i = 0; i < 4; i++) begin
      longint sample      = -1;
      longint found;
      longint before_mute = -1;
      longint muted_ps    = -1;
      int     count       = -1;
      int     muted       = 0;
      int     state       = 0;      // 0 before the mute, 1 muted, 2 enabled again

      trace = "";
      for (int t = 0; t < tick_log[i].size(); t++) begin
        entry = tick_log[i][t];
        if (!entry.enabled) begin
          if (entry.word != '0 || entry.count != '0)
            fail($sformatf("rx%0d muted at the tick at %0d ns with sample %08h, count %0d", i,
                           entry.time_ps / 1000, entry.word, entry.count));
          if (state != 1 && (i != changed || state == 2))
            fail($sformatf("rx%0d muted at the tick at %0d ns", i, entry.time_ps / 1000));
          if (state == 0) begin
            muted_ps    = entry.time_ps;
            before_mute = sample;
          end
          state = 1;
          muted++;
          count = 0;
          if (i == changed) trace = {trace, " -"};
          continue;
        end

        found = entry.sample;
        if (i == changed) trace = {trace, $sformatf(" %0d", found)};
        if (found < 0) begin
          fail($sformatf("rx%0d: the tick at %0d ns carries %08h, which no source sent", i, entry.time_ps / 1000,
                         entry.word));
        end else if (state == 1) begin
          state = 2;
          if (before_mute >= 0 && found != before_mute + muted + 1 + (i == changed ? shift : 0))
            fail($sformatf("rx%0d: the first tick after the mute carries source sample %0d, %0d expected", i,
                           found, before_mute + muted + 1 + (i == changed ? shift : 0)));
          if (entry.count != 12'd1)
            fail($sformatf("rx%0d: count %0d at the first tick after the mute, 1 expected", i, entry.count));
        end else if (sample >= 0) begin
          if (found == sample)
            fail($sformatf("rx%0d: source sample %0d written twice, again at the tick at %0d ns", i, found,
                           entry.time_ps / 1000));
          else if (found > sample + 1)
            fail($sformatf("rx%0d: source samples %0d to %0d skipped before the tick at %0d ns", i, sample + 1,
                           found - 1, entry.time_ps / 1000));
          else if (found < sample)
            fail($sformatf("rx%0d: the tick at %0d ns carries source sample %0d after %0d", i,
                           entry.time_ps / 1000, found, sample));
          if (count >= 0 && int'(entry.count) != (count + 1 < COUNT_LIMIT ? count + 1 : COUNT_LIMIT))
            fail($sformatf("rx%0d: count %0d at the tick at %0d ns after %0d", i, entry.count,
                           entry.time_ps / 1000, count));
        end
        sample = found;
        count  = int'(entry.count);
      end

      if (i != changed) continue;
      note($sformatf("rx%0d source samples by tick from %0d ns (- muted):%s", i, tick_log[i][0].time_ps / 1000,
                     trace));
      if (state == 0) begin
        fail($sformatf("rx%0d not muted after the release write, %0d samples from the tick at %0d or %0d ns expected",
                       i, length, first_ps / 1000, last_ps / 1000));
        continue;
      end
      note($sformatf("rx%0d muted for %0d samples from the tick at %0d ns, %0d ns after the write", i, muted,
                     muted_ps / 1000, (muted_ps - landed_ps) / 1000));
      if (muted_ps != first_ps && muted_ps != last_ps)
        fail($sformatf("rx%0d muted from the tick at %0d ns, the sample after the write gives %0d or %0d ns", i,
                       muted_ps / 1000, first_ps / 1000, last_ps / 1000));
      if (state == 1)
        fail($sformatf("rx%0d not enabled again within %0d samples", i, muted));
      else if (muted != length)
        fail($sformatf("rx%0d muted for %0d samples, %0d expected", i, muted, length));
    end
  endtask
`else
  task automatic release_change();
    fail("release change cases need the tick monitor, TB_RTL_PROBES undefined");
  endtask
`endif

  // ==========================================================================
  // Profile switch against the model
  // ==========================================================================

  task automatic run_switch();
    logic [31:0] value;
    int          start;
    int          stagger     = 160;
    int          tail        = 3;
    int          run_samples = -1;
    int          data_samples = 1000;
    int          late_port;

    void'($value$plusargs("stagger=%d", stagger));
    void'($value$plusargs("tail_updates=%d", tail));
    void'($value$plusargs("run_samples=%d", run_samples));
    void'($value$plusargs("data_samples=%d", data_samples));
    void'($value$plusargs("edge_shift_ps=%d", edge_shift_ps));
    if (test_name == "saturation") sticky_allowed = 32'h1 << 4 | 32'h1 << 5;

    // Bring-up and profile load under stalls
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
    reg_read(REG_STATUS, status);
    if (status[STATUS_ACTIVE_BANK] != 1'b0) fail("bank 1 active after power-up");
    apply_trims();
    unplaceable_skews();
    restore_skews();
    train_patterns();
    if (test_name == "skew_before_lock") begin
      late_port = 0;
      void'($value$plusargs("late_port=%d", late_port));
      skew_before_lock(late_port);
    end
    if (test_name == "slip_unusable") slip_unusable(0);

    burst_write(0, 0, 1);
    burst_write(0, 1, 37);
    burst_write(0, 38, 90);
    burst_write(0, 128, 128);
    burst_write(0, 0, 0);
    write_los(0, 1);
    tb_bank_loaded(1, 0);
    check_profile_window(0);

    wait_ready(400);
    anchor_calibration();
    write_board_release();
    // The board constants may break the margin rule until the procedure has
    // written its settings, so margin faults before that are only noted
    if (procedure_calibration()) begin
      margin_mask_procedure = margin_mask;
      margin_mask           = 4'h0;
      calibrate             = 1'b0;
    end
    record_link_state();
    calibrate_procedure();
    check_release_ages();
    check_power_up_sticky();

    // Switch, then the noise start marks the output alignment. A rate run
    // measures from before the switch, so its update is in the worst case.
    rates_armed = $test$plusargs("rate_updates");
    switch_with_refused_write(1, start);
    start_data(stagger);
    if ($test$plusargs("guard_probe")) probe_guard();
    if (run_samples < 0) run_samples = 2048 + 250 * tail + 128;

    case (test_name)
      "switch":     ;
      "anchor_cal", "anchor_restore": ;
      "host_reset": host_reset();
      "tx_reset":   tx_reset();
      "host_reset_held": host_reset_held(stagger);
      "link_loss":  link_loss(1);
      "clock_loss": clock_loss(2);
      "host_reset_at_switch": host_reset_at_switch();
      "dp_reset_at_switch": datapath_reset_at_switch(stagger);
      "switch_after_dp_reset": switch_after_datapath_reset(stagger);
      "rx_reset":   for (int i = 0; i < 4; i++) rx_reset(i);
      "saturation": saturation_run(data_samples);
      "reset_edge_host": host_reset_edge();
      "reset_edge_tx": tx_reset_edge();
      "reset_edge_rx": rx_reset_edge();
      "reset_edge_coef": coef_reset(1);
      "reset_edge_coef_prepare": coef_reset(2);
      "reset_edge_dp": switch_after_datapath_reset(stagger, 1'b1);
      "host_protocol": host_protocol();
      "switches":   switch_sequence();
      "command_timeout": command_timeout();
      "command_recovery": command_recovery();
      "snapshot":   snapshot_switches(start);
      "coef_reset": coef_reset();
      "dp_reset":   datapath_reset(stagger);
      "pattern_mid": pattern_mid(1);
      "frame_move": frame_move(0);
      "tx_patterns": tx_patterns();
      "tx_word_change": tx_word_change();
      "timed":      timed_switches();
      "timed_restart": timed_restart();
      "timed_overrun": timed_overrun();
      "timed_cancel": timed_cancel();
      "timed_wrap": timed_wrap();
      "host_reset_switches": host_reset_switches();
      "dp_reset_switch": datapath_reset_with_switch(stagger);
      "keep":       keep_switches(stagger);
      "release_change": release_change();
      "skew_before_lock", "slip_unusable": ;
      "resets": begin
        host_reset();
        monitor(250 * SAMPLE_PS);
        tx_reset();
        monitor(250 * SAMPLE_PS);
        for (int i = 0; i < 4; i++) rx_reset(i);
        monitor(250 * SAMPLE_PS);
        coef_reset();
        monitor(250 * SAMPLE_PS);
        datapath_reset(stagger);
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    monitor(longint'(run_samples) * SAMPLE_PS);
    rates_armed = 1'b0;

    check_sampling_points();
    final_checks();
    check_skews_kept();
    check_sinks();
    failures += tb_check(int'($test$plusargs("equal_latency") ||
                              port[0].source.arrival_ps == port[1].source.arrival_ps &&
                              port[0].source.arrival_ps == port[2].source.arrival_ps &&
                              port[0].source.arrival_ps == port[3].source.arrival_ps));
    if ($test$plusargs("rate_updates")) check_rates();

    check_saturations();
    if (test_name == "saturation") check_saturation_provoked();
    check_guard();
    check_reset_edges();
  endtask

  // ==========================================================================
  // Sampling points
  // ==========================================================================

  // Each lane's transitions after its DELAYF are timed against the capture
  // clock of its port. +sampling_limit_ps=N fails a frame lane whose mean
  // sampling point lies more than N ps from the middle of its bit. The frame
  // lane can end on the clock polarity that its scan did not measure, so the
  // source's clock duty-cycle error is allowed on top on ports 0 and 1.
  task automatic sampling_result(input int port_index, input string text, input bit measured,
                                 input real frame_ps, input longint duty_ps);
    int limit = -1;
    void'($value$plusargs("sampling_limit_ps=%d", limit));
    note(text);
    if (limit < 0) return;
    if (port_index < 2) limit += int'(duty_ps < 0 ? -duty_ps : duty_ps);
    if (!measured) fail($sformatf("rx%0d sampling point not measured", port_index));
    else if (frame_ps > real'(limit) || frame_ps < -real'(limit))
      fail($sformatf("rx%0d frame lane sampled %0.1f ps from the eye centre, limit %0d ps",
                     port_index, frame_ps, limit));
  endtask

`ifdef TB_RTL_PROBES
  tb_sampling_point #(.PORT(0)) sampling0 (
    .capture_clk(dut.rx_port0.divided.eclk), .lane(dut.rx_port0.lane_delayed), .locked(dut.rx_port0.locked)
  );
  tb_sampling_point #(.PORT(1)) sampling1 (
    .capture_clk(dut.rx_port1.divided.eclk), .lane(dut.rx_port1.lane_delayed), .locked(dut.rx_port1.locked)
  );
  tb_sampling_point #(.PORT(2)) sampling2 (
    .capture_clk(dut.rx_port2.looped.fast_clk), .lane(dut.rx_port2.lane_delayed), .locked(dut.rx_port2.locked)
  );
  tb_sampling_point #(.PORT(3)) sampling3 (
    .capture_clk(dut.rx_port3.looped.fast_clk), .lane(dut.rx_port3.lane_delayed), .locked(dut.rx_port3.locked)
  );

  task automatic check_sampling_points();
    sampling_result(0, sampling0.report(), sampling0.measured(), sampling0.from_centre(0),
                    port[0].source.clock_duty_ps);
    sampling_result(1, sampling1.report(), sampling1.measured(), sampling1.from_centre(0),
                    port[1].source.clock_duty_ps);
    sampling_result(2, sampling2.report(), sampling2.measured(), sampling2.from_centre(0),
                    port[2].source.clock_duty_ps);
    sampling_result(3, sampling3.report(), sampling3.measured(), sampling3.from_centre(0),
                    port[3].source.clock_duty_ps);
  endtask
`else
  task automatic check_sampling_points();
    if ($test$plusargs("sampling_limit_ps")) fail("sampling points not measured, TB_RTL_PROBES undefined");
  endtask
`endif

  // ==========================================================================
  // Rates
  // ==========================================================================

  // The monitors read nets inside the RTL top level, which a synthesized
  // netlist need not keep, so only the RTL build defines TB_RTL_PROBES.
`ifdef TB_RTL_PROBES
  localparam int DP_CYCLES_PER_SAMPLE   = 5;
  localparam int COEF_CYCLES_PER_UPDATE = 750;
  localparam int SAMPLES_PER_UPDATE     = 250;
  localparam int DECISION_SAMPLE        = 229;

  bit rates_armed = 1'b0;

  // Datapath side, in dp_clk cycles
  logic    dp_request_seen = 1'b0;
  logic    dp_done_seen    = 1'b0;
  longint  dp_cycle        = 0;
  longint  ticks           = 0;
  longint  last_tick       = -1;
  longint  first_tick      = -1;
  realtime first_tick_time, last_tick_time;
  int      tick_gap_min    = 1 << 30;
  int      tick_gap_max    = 0;
  longint  dp_requests     = 0;
  int      update_ticks    = 0;
  int      update_ticks_min = 1 << 30;
  int      update_ticks_max = 0;
  longint  dp_request_cycle = 0;
  bit      round_trip_open = 1'b0;
  int      round_trip_max  = 0;

  always @(posedge dut.dp_clk) begin
    if (rates_armed) begin
      dp_cycle++;
      if (dut.tick) begin
        if (last_tick >= 0) begin
          tick_gap_min = int'(dp_cycle - last_tick) < tick_gap_min ? int'(dp_cycle - last_tick) : tick_gap_min;
          tick_gap_max = int'(dp_cycle - last_tick) > tick_gap_max ? int'(dp_cycle - last_tick) : tick_gap_max;
        end else begin
          first_tick      = dp_cycle;
          first_tick_time = $realtime;
        end
        last_tick      = dp_cycle;
        last_tick_time = $realtime;
        ticks++;
        update_ticks++;
      end

      if (dut.req_toggle != dp_request_seen) begin
        if (dp_requests > 0) begin
          update_ticks_min = update_ticks < update_ticks_min ? update_ticks : update_ticks_min;
          update_ticks_max = update_ticks > update_ticks_max ? update_ticks : update_ticks_max;
        end
        update_ticks     = 0;
        dp_requests++;
        dp_request_cycle = dp_cycle;
        round_trip_open  = 1'b1;
      end

      if (dut.done_toggle != dp_done_seen && round_trip_open) begin
        round_trip_open = 1'b0;
        if (int'(dp_cycle - dp_request_cycle) > round_trip_max) round_trip_max = int'(dp_cycle - dp_request_cycle);
      end
    end
    dp_request_seen = dut.req_toggle;
    dp_done_seen    = dut.done_toggle;
  end

  // Coefficient side, in coef_clk cycles. The request toggle is taken
  // before the coefficient domain's synchronizer, so the busy count holds
  // the request crossing as well.
  logic    coef_request_seen = 1'b0;
  logic    coef_done_seen    = 1'b0;
  longint  coef_cycle        = 0;
  realtime coef_first_time, coef_last_time;
  longint  coef_requests     = 0;
  longint  first_request     = 0;
  longint  last_request      = 0;
  int      update_gap_min    = 1 << 30;
  int      update_gap_max    = 0;
  bit      coef_busy         = 1'b0;
  longint  completions       = 0;
  longint  busy_total        = 0;
  int      busy_max          = 0;
  longint  late_requests     = 0;
  logic [2:0]  busy_command      = '0;
  logic [31:0] busy_index        = '0;
  int          busy_max_by_command [5] = '{0, 0, 0, 0, 0};
  int          commands_seen [5]       = '{0, 0, 0, 0, 0};
  int          busy_worst_index [5]    = '{-1, -1, -1, -1, -1};

  always @(posedge dut.coef_clk) begin
    if (rates_armed) begin
      if (coef_cycle == 0) coef_first_time = $realtime;
      coef_last_time = $realtime;
      coef_cycle++;

      if (dut.req_toggle != coef_request_seen) begin
        if (coef_busy) late_requests++;
        if (coef_requests > 0) begin
          update_gap_min = int'(coef_cycle - last_request) < update_gap_min ? int'(coef_cycle - last_request) : update_gap_min;
          update_gap_max = int'(coef_cycle - last_request) > update_gap_max ? int'(coef_cycle - last_request) : update_gap_max;
        end else begin
          first_request = coef_cycle;
        end
        last_request = coef_cycle;
        coef_requests++;
        coef_busy = 1'b1;
        busy_command = dut.req_cmd;
        busy_index   = dut.req_index;
      end

      if (dut.done_toggle != coef_done_seen && coef_busy) begin
        coef_busy = 1'b0;
        completions++;
        busy_total += coef_cycle - last_request;
        if (int'(coef_cycle - last_request) > busy_max) busy_max = int'(coef_cycle - last_request);
        if (busy_command <= 3'd4) begin
          commands_seen[busy_command]++;
          if (int'(coef_cycle - last_request) > busy_max_by_command[busy_command]) begin
            busy_max_by_command[busy_command] = int'(coef_cycle - last_request);
            busy_worst_index[busy_command]    = int'(busy_index);
          end
        end
      end
    end
    coef_request_seen = dut.req_toggle;
    coef_done_seen    = dut.done_toggle;
  end

  // A rate run passes on its measured figures alone. +busy_limit lowers the
  // coefficient limit so that the check can be seen to fail.
  task automatic check_rates();
    int          updates_required = 0;
    int          busy_limit       = COEF_CYCLE_LIMIT;
    int          switches_required;
    int          timed_required   = 0;
    int          keep_required    = 0;
    longint      samples_required;
    longint      compared_min     = -1;
    real         update_mean, sample_ps, dp_ps, coef_ps;
    logic [31:0] overruns, sticky, count, max_cycles;

    void'($value$plusargs("rate_updates=%d", updates_required));
    void'($value$plusargs("busy_limit=%d", busy_limit));
    samples_required = longint'(updates_required) * SAMPLES_PER_UPDATE;

    for (int j = 0; j < 4; j++)
      if (compared_min < 0 || tb_compared_with_data(j) < compared_min) compared_min = tb_compared_with_data(j);
    reg_read(REG_COEF_OVERRUNS, overruns);
    reg_read(REG_STICKY, sticky);
    reg_read(REG_UPDATE_COUNT, count);
    reg_read(REG_COEF_MAX_CYCLES, max_cycles);

    update_mean = coef_requests > 1 ? real'(last_request - first_request) / real'(coef_requests - 1) : 0.0;
    sample_ps   = ticks > 1 ? (last_tick_time - first_tick_time) / real'(ticks - 1) : 0.0;
    dp_ps       = ticks > 1 ? (last_tick_time - first_tick_time) / real'(last_tick - first_tick) : 0.0;
    coef_ps     = coef_cycle > 1 ? (coef_last_time - coef_first_time) / real'(coef_cycle - 1) : 0.0;

    $display("rates: %0d update requests and %0d completions in the coefficient domain, %0d required",
             coef_requests, completions, updates_required);
    $display("rates: coef cycles per update %.3f mean, %0d to %0d, specification %0d",
             update_mean, update_gap_min, update_gap_max, COEF_CYCLES_PER_UPDATE);
    $display("rates: coef busy cycles per update %0d worst, %.1f mean, limit %0d, COEF_MAX_CYCLES %0d",
             busy_max, completions > 0 ? real'(busy_total) / real'(completions) : 0.0, busy_limit, max_cycles);
    $display("rates: dp cycles per sample %0d to %0d over %0d ticks, specification %0d",
             tick_gap_min, tick_gap_max, ticks, DP_CYCLES_PER_SAMPLE);
    $display("rates: ticks per update %0d to %0d, completion seen at dp %0d cycles after its request, worst, decision at %0d",
             update_ticks_min, update_ticks_max, round_trip_max, DECISION_SAMPLE * DP_CYCLES_PER_SAMPLE);
    $display("rates: sample period %.3f ps, dp_clk %.3f ps, coef_clk %.3f ps", sample_ps, dp_ps, coef_ps);
    $display("rates: %0d samples compared per output with data on every input, %0d required",
             compared_min, samples_required);
    $display("rates: COEF_OVERRUNS %0d, STICKY %08h, UPDATE_COUNT %0d", overruns, sticky, count);
    $display("rates: coef busy cycles worst by command: normal %0d over %0d updates (boundary %0d), prepare %0d over %0d (boundary %0d), switch %0d over %0d (boundary %0d)",
             busy_max_by_command[0], commands_seen[0], busy_worst_index[0],
             busy_max_by_command[1], commands_seen[1], busy_worst_index[1],
             busy_max_by_command[2], commands_seen[2], busy_worst_index[2]);
    $display("rates: coef busy cycles worst by command: load %0d over %0d (boundary %0d), keep %0d over %0d (boundary %0d); %0d timed and %0d continuing switches landed",
             busy_max_by_command[3], commands_seen[3], busy_worst_index[3],
             busy_max_by_command[4], commands_seen[4], busy_worst_index[4], timed_landed, keep_landed);

    // Timed and continuing switches as required, each continuing one with
    // its LOAD and KEEP updates measured
    void'($value$plusargs("rate_timed=%d", timed_required));
    void'($value$plusargs("rate_keep=%d", keep_required));
    if (timed_landed < timed_required || keep_landed < keep_required ||
        commands_seen[3] < keep_required || commands_seen[4] < keep_required)
      fail($sformatf("%0d timed and %0d continuing switches (%0d LOAD and %0d KEEP updates) measured, %0d and %0d required",
                     timed_landed, keep_landed, commands_seen[3], commands_seen[4], timed_required, keep_required));

    // A run with switches must have measured the updates around each of them
    if ($value$plusargs("rate_switches=%d", switches_required) &&
        (commands_seen[1] < switches_required || commands_seen[2] < switches_required))
      fail($sformatf("%0d prepare and %0d switch updates measured, %0d switches required",
                     commands_seen[1], commands_seen[2], switches_required));

    if (coef_requests < updates_required || dp_requests < updates_required)
      fail($sformatf("%0d update requests, %0d required", coef_requests, updates_required));
    if (late_requests != 0 || completions < coef_requests - 1)
      fail($sformatf("%0d completions for %0d requests, %0d requests while busy",
                     completions, coef_requests, late_requests));
    if (busy_max > busy_limit || completions == 0)
      fail($sformatf("coefficient busy cycles %0d above the limit %0d", busy_max, busy_limit));
    if (update_gap_min < COEF_CYCLES_PER_UPDATE - 1 || update_gap_max > COEF_CYCLES_PER_UPDATE + 1 ||
        last_request - first_request < longint'(COEF_CYCLES_PER_UPDATE) * (coef_requests - 1) - 1 ||
        last_request - first_request > longint'(COEF_CYCLES_PER_UPDATE) * (coef_requests - 1) + 1)
      fail($sformatf("coef cycles per update %.3f, %0d to %0d", update_mean, update_gap_min, update_gap_max));
    if (tick_gap_min != DP_CYCLES_PER_SAMPLE || tick_gap_max != DP_CYCLES_PER_SAMPLE)
      fail($sformatf("dp cycles per sample %0d to %0d", tick_gap_min, tick_gap_max));
    if (update_ticks_min != SAMPLES_PER_UPDATE || update_ticks_max != SAMPLES_PER_UPDATE)
      fail($sformatf("ticks per update %0d to %0d", update_ticks_min, update_ticks_max));
    if (sample_ps < real'(SAMPLE_PS) - 1.0 || sample_ps > real'(SAMPLE_PS) + 1.0)
      fail($sformatf("sample period %.3f ps", sample_ps));
    if (compared_min < samples_required)
      fail($sformatf("%0d samples compared with data on every input, %0d required", compared_min, samples_required));
    if (overruns != 0 || sticky[STICKY_COEF_OVERRUN])
      fail($sformatf("COEF_OVERRUNS %0d, STICKY %08h", overruns, sticky));
  endtask
`else
  bit rates_armed = 1'b0;

  task automatic check_rates();
    fail("rate monitors not built in, TB_RTL_PROBES undefined");
  endtask
`endif

  `include "tests/top/tb_host_link.sv"

  // ==========================================================================
  // Enable after a relock
  // ==========================================================================

  // After a port locks, its input may be enabled only with the 16th or a
  // later good entry written since the lock (functional specification,
  // section 15.3). The entries each port writes after its lock are recorded,
  // and the sample presented when the input is next enabled must be the 16th
  // of them or a later one. Zero samples repeat, so the latest copy is taken,
  // which can only move the match later.
`ifdef TB_RTL_PROBES
  localparam int RELOCK_ENTRIES = 64;
  localparam int RELOCK_RUN     = 16;

  logic [3:0]       relock_clk, relock_write, relock_locked;
  logic [3:0][31:0] relock_data;

  assign relock_clk    = {dut.rx_port3.word_clk, dut.rx_port2.word_clk, dut.rx_port1.word_clk,
                          dut.rx_port0.word_clk};
  assign relock_write  = {dut.rx_port3.ring.wr_en, dut.rx_port2.ring.wr_en, dut.rx_port1.ring.wr_en,
                          dut.rx_port0.ring.wr_en};
  assign relock_data   = {dut.rx_port3.ring.wr_data[31:0], dut.rx_port2.ring.wr_data[31:0],
                          dut.rx_port1.ring.wr_data[31:0], dut.rx_port0.ring.wr_data[31:0]};
  assign relock_locked = {dut.rx_port3.locked, dut.rx_port2.locked, dut.rx_port1.locked,
                          dut.rx_port0.locked};

  for (genvar i = 0; i < 4; i++) begin : relock
    logic [31:0] written [RELOCK_ENTRIES];
    int          count        = 0;
    bit          pending      = 1'b0;
    logic        locked_last  = 1'b0;
    logic        enabled_last = 1'b0;

    always @(posedge relock_clk[i]) begin
      if (relock_locked[i] && !locked_last) begin
        count   = 0;
        pending = 1'b1;
      end
      if (relock_write[i]) begin
        if (count < RELOCK_ENTRIES) written[count] = relock_data[i];
        count++;
      end
      locked_last = relock_locked[i];
    end

    always @(posedge dut.dp_clk) begin
      if (dut.enabled[i] && !enabled_last && pending) begin : first_enable
        int index;
        index   = -1;
        pending = 1'b0;
        for (int k = (count < RELOCK_ENTRIES ? count : RELOCK_ENTRIES) - 1; k >= 0 && index < 0; k--)
          if (written[k] == dut.in_sample[i]) index = k;
        if (index >= 0)
          note($sformatf("rx%0d enabled with entry %0d of %0d written since its lock", i, index + 1, count));
        if (index >= 0 && index < RELOCK_RUN - 1)
          fail($sformatf("rx%0d enabled with entry %0d written since its lock, not the %0dth or later", i,
                         index + 1, RELOCK_RUN));
        else if (index < 0 && count <= RELOCK_ENTRIES)
          fail($sformatf("rx%0d enabled with a sample not written since its lock", i));
      end
      enabled_last = dut.enabled[i];
    end
  end
`endif

  // ==========================================================================
  // Main
  // ==========================================================================

  // Transmitters start after a settable delay, which moves their first lock
  initial begin : sources
    longint delay_ns = 0;
    void'($value$plusargs("source_delay_ns=%d", delay_ns));
    #(delay_ns * 1000);
    if (!loopback) source_start = '1;
  end

  initial begin : watchdog
    longint timeout_us = 1500;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(timeout_us * US);
    fail($sformatf("time-out after %0d us", timeout_us));
    finish_test();
  end

  initial begin : main_sequence
    string  tables       = "rtl/tables";
    string  profile      = "tests/cases/profile_short.txt";
    longint data_seed    = 64'h5EED_0000_0000_0001;
    int     corrupt_word = -1;
    int     corrupt_value = 0;
    int     corrupt_expected = -1;
    int     stall;
    string  release_mode = "calibrate";
    string  margin_mode  = "fail";

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("tables=%s", tables));
    void'($value$plusargs("profile=%s", profile));
    void'($value$plusargs("data_seed=%d", data_seed));
    void'($value$plusargs("corrupt_word=%h", corrupt_word));
    void'($value$plusargs("corrupt_value=%h", corrupt_value));
    void'($value$plusargs("corrupt_expected=%d", corrupt_expected));
    void'($value$plusargs("release=%s", release_mode));
    void'($value$plusargs("margin=%s", margin_mode));
    calibrate = release_mode == "calibrate";
    if (margin_mode == "note") margin_mask = 4'h0;
    if ($value$plusargs("rxf_stall=%d", stall)) fifo.rxf_stall_percent = stall;
    if ($value$plusargs("txe_stall=%d", stall)) fifo.txe_stall_percent = stall;

    if (tb_open(tables, profile, data_seed) != 0) begin
      fail("model or profile did not load");
      finish_test();
    end
    tb_set_corruption(corrupt_word, corrupt_value, corrupt_expected);
    if ($test$plusargs("step_check_plain")) tb_step_check_plain();
    if (corrupt_word >= 0)
      note($sformatf("profile word %02h sent as %08h", corrupt_word, corrupt_value));

    if (test_name == "loopback") run_loopback();
    else if (test_name == "host_link") host_link();
    else run_switch();
    finish_test();
  end

endmodule

// ============================================================================
// Reset edge monitor
// ============================================================================

// Counts the cycles from each release of a domain's reset to the domain's
// first access, which is a strobe or a change of a watched value, and the
// cycles in which a forbidden signal is high between the release and the
// settled signal.
module tb_reset_edge #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             rst,
  input logic             strobe,
  input logic [WIDTH-1:0] value,
  input logic             forbidden,
  input logic             settled
);

  int               releases    = 0;
  int               first_cycle = -1;
  int               violations  = 0;
  longint           released_ps = -1;
  bit               counting    = 1'b0;
  bit               guarding    = 1'b0;
  int               cycles      = 0;
  logic             rst_last    = 1'b1;
  logic [WIDTH-1:0] value_last  = '0;

  always @(posedge clk) begin
    if (rst_last && !rst) begin
      releases++;
      released_ps = $time;
      counting    = 1'b1;
      guarding    = 1'b1;
      cycles      = 0;
      first_cycle = -1;
    end
    if (rst) begin
      counting = 1'b0;
      guarding = 1'b0;
    end

    if (counting && (strobe || value != value_last)) begin
      first_cycle = cycles;
      counting    = 1'b0;
      $display("%0d ns: %s reset ended at %0d ns, first access %0d cycles later", $time / 1000, NAME,
               released_ps / 1000, first_cycle);
    end else if (counting) begin
      cycles++;
    end

    if (guarding && settled) guarding = 1'b0;
    if (guarding && forbidden) violations++;

    rst_last   = rst;
    value_last = value;
  end

endmodule
