// ============================================================================
// tb_host_top.sv  Host domain testbench with bridge and datapath models
// ============================================================================

`timescale 1ns/1ps

module tb_host_top;

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [15:0] A_ID               = 16'h0000;
  localparam logic [15:0] A_CONTROL          = 16'h0001;
  localparam logic [15:0] A_SOFT_RESET       = 16'h0002;
  localparam logic [15:0] A_STATUS           = 16'h0003;
  localparam logic [15:0] A_STICKY           = 16'h0004;
  localparam logic [15:0] A_RX_RELEASE       = 16'h0008;
  localparam logic [15:0] A_RX_TRIM          = 16'h000C;
  localparam logic [15:0] A_RX_STATE         = 16'h0010;
  localparam logic [15:0] A_RX_FRAME_ERRORS  = 16'h0014;
  localparam logic [15:0] A_OUT_SATURATIONS  = 16'h0018;
  localparam logic [15:0] A_COEF_OVERRUNS    = 16'h001C;
  localparam logic [15:0] A_UPDATE_COUNT     = 16'h001D;
  localparam logic [15:0] A_PROFILE_START    = 16'h001E;
  localparam logic [15:0] A_REFUSED_WRITES   = 16'h001F;
  localparam logic [15:0] A_COEF_SATURATIONS = 16'h0020;
  localparam logic [15:0] A_TX_SLIPS         = 16'h0021;
  localparam logic [15:0] A_COEF_MAX_CYCLES  = 16'h0022;
  localparam logic [15:0] A_COMMAND_TIMEOUTS = 16'h0023;
  localparam logic [15:0] A_COMMAND_IDLE     = 16'h0024;
  localparam logic [15:0] A_SNAP_STATUS      = 16'h0025;
  localparam logic [15:0] A_SNAP_UPDATES     = 16'h0026;
  localparam logic [15:0] A_SNAP_START       = 16'h0027;
  localparam logic [15:0] A_PROFILE          = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h46434531;
  localparam logic [31:0] IDLE_LIMIT_DEFAULT = 32'd1048576;
  localparam int          STICKY_TIMEOUT     = 10;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       usb_clk  = 1'b0;
  logic       dp_clk   = 1'b0;
  logic       coef_clk = 1'b0;
  logic       tx_clk   = 1'b0;
  logic [3:0] rx_clk   = '0;
  logic [3:0] rx_run   = '1;

  always #8.333 usb_clk  = ~usb_clk;
  always #4.000 dp_clk   = ~dp_clk;
  always #6.667 coef_clk = ~coef_clk;
  always #5.000 tx_clk   = ~tx_clk;
  always #4.999 if (rx_run[0]) rx_clk[0] = ~rx_clk[0];
  always #5.001 if (rx_run[1]) rx_clk[1] = ~rx_clk[1];
  always #5.003 if (rx_run[2]) rx_clk[2] = ~rx_clk[2];
  always #4.997 if (rx_run[3]) rx_clk[3] = ~rx_clk[3];

  // ==========================================================================
  // Device under test and bridge model
  // ==========================================================================

  logic             por = 1'b1;
  wire  [7:0]       usb_data;
  logic             usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [6:0]       soft_reset;
  logic [3:0][2:0]  release_cycle;
  logic [3:0]       release_age;
  logic [3:0][20:0] trim;
  logic [1:0]       phase_select;
  logic             phase_direction;
  logic [1:0]       phase_step_n;
  logic             phase_load_n;
  logic             switch_toggle;
  logic             ack_toggle  = 1'b0;
  logic             active_bank = 1'b0;
  logic [8:0]       coef_pm_addr = '0, dp_pm_addr = '0;
  logic [31:0]      coef_pm_data, dp_pm_data;
  logic [8:0]       coef_lm_addr = '0;
  logic [17:0]      coef_lm_data;
  logic [131:0]     dp_status;
  logic [48:0]      coef_status;
  logic [33:0]      tx_status;
  logic [3:0][189:0] rx_status;
  logic [3:0]       pll_lock = 4'b0000;

  host_top dut (
    .usb_clk(usb_clk), .por(por), .usb_data(usb_data),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .soft_reset(soft_reset), .release_cycle(release_cycle), .release_age(release_age), .trim(trim),
    .phase_select(phase_select), .phase_direction(phase_direction),
    .phase_step_n(phase_step_n), .phase_load_n(phase_load_n),
    .switch_toggle(switch_toggle), .ack_toggle(ack_toggle), .active_bank(active_bank),
    .coef_clk(coef_clk), .coef_pm_addr(coef_pm_addr), .coef_pm_data(coef_pm_data),
    .coef_lm_addr(coef_lm_addr), .coef_lm_data(coef_lm_data),
    .dp_clk(dp_clk), .dp_pm_addr(dp_pm_addr), .dp_pm_data(dp_pm_data),
    .dp_status(dp_status), .coef_status(coef_status),
    .tx_clk(tx_clk), .tx_status(tx_status),
    .rx_clk(rx_clk), .rx_status(rx_status), .pll_lock(pll_lock)
  );

  ft_fifo_model ft (
    .clk(usb_clk), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
  );

  int unsigned errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("%t ERROR: %s", $time, message);
      errors++;
    end
  endtask

  // ==========================================================================
  // Datapath model: switch handshake and status
  // ==========================================================================

  // The model takes a request, flips the active bank after switch_delay
  // cycles and acknowledges three cycles later. A datapath reset cancels an
  // outstanding request and acknowledges it without a bank change.
  logic [31:0] update_count     = '0;
  logic [31:0] profile_start    = '0;
  logic [31:0] accepted_start   = '0;
  int unsigned switch_delay     = 60;
  bit          model_start      = 1'b0;
  bit          track_start      = 1'b0;
  int unsigned requests_taken   = 0;
  int unsigned switches_done    = 0;
  int unsigned switches_cancelled = 0;
  logic [1:0]  request_sync     = '0;
  logic [1:0]  dp_reset_sync    = '0;
  logic        dp_pending       = 1'b0;
  int unsigned dp_countdown     = 0;
  logic        cancel_event     = 1'b0;

  always @(posedge dp_clk) begin
    request_sync  <= {request_sync[0], switch_toggle};
    dp_reset_sync <= {dp_reset_sync[0], soft_reset[5]};
    cancel_event  <= 1'b0;

    if (dp_reset_sync[1]) begin
      if (dp_pending) begin
        dp_pending   <= 1'b0;
        cancel_event <= 1'b1;
        switches_cancelled++;
      end
      ack_toggle <= request_sync[1];
    end else if (!dp_pending && (request_sync[1] != ack_toggle)) begin
      dp_pending   <= 1'b1;
      dp_countdown <= switch_delay;
      requests_taken++;
      if (model_start) begin
        profile_start  <= update_count + switch_delay + 2;
        accepted_start <= update_count + switch_delay + 2;
      end
    end else if (dp_pending) begin
      dp_countdown <= dp_countdown - 1;
      if (dp_countdown == 3) active_bank <= ~active_bank;
      if (dp_countdown == 0) begin
        ack_toggle <= request_sync[1];
        dp_pending <= 1'b0;
        switches_done++;
      end
    end
  end

  logic [31:0]     overrun_count = '0;
  logic            restarting    = 1'b0;
  logic            dp_anchor     = 1'b0;
  logic            out_valid     = 1'b0;
  logic [3:0]      out_saturated = '0;
  logic [3:0]      enabled       = '0;
  logic [3:0]      margin_fault  = '0;
  logic [3:0]      arrival_valid = '0;
  logic [3:0][2:0] arrival       = '0;
  logic [3:0]      mute_event    = '0;

  always @(posedge dp_clk) update_count <= update_count + 1;

  // With model_start set, an accepted switch shows its start S at once, and
  // S is the update count from the acknowledge on. With track_start set, the
  // start follows the count with a fixed offset.
  always @(posedge dp_clk) begin
    if (track_start) profile_start <= update_count + 32'd1000;
  end

  assign dp_status = {mute_event, arrival, arrival_valid, margin_fault, enabled, out_saturated,
                      out_valid, cancel_event, dp_anchor, restarting, profile_start,
                      overrun_count, update_count};

  logic [31:0] coef_saturations = '0;
  logic [15:0] coef_max_cycles  = '0;
  logic        preparing        = 1'b0;

  assign coef_status = {preparing, coef_max_cycles, coef_saturations};

  logic [31:0] tx_slips        = '0;
  logic        tx_margin_fault = 1'b0;
  logic        tx_anchor       = 1'b0;

  assign tx_status = {tx_anchor, tx_margin_fault, tx_slips};

  // Port 0 counts frame errors on every cycle and repeats the low half as
  // its lock count, so any torn snapshot shows as a mismatch
  logic [3:0][31:0] frame_errors  = '0;
  logic [3:0]       locked        = '0;
  logic [3:0][1:0]  slip          = '0;
  logic [3:0][6:0]  delay_setting = '0;

  always @(posedge rx_clk[0]) frame_errors[0] <= frame_errors[0] + 1;

  for (genvar i = 0; i < 4; i++) begin : g_rx_status
    if (i == 0) begin : g_counting
      assign rx_status[i] = {locked[i], slip[i], delay_setting[i], frame_errors[i][15:0], frame_errors[i]};
    end else begin : g_fixed
      assign rx_status[i] = {locked[i], slip[i], delay_setting[i], 16'(100 * i), frame_errors[i]};
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Bus contention, snapshot age and coherence, and the first cycle after a
  // host reset
  bit          monitor_age      = 1'b0;
  real         last_host_reset  = 0.0;
  real         worst_rx_age     = 0.0;
  real         worst_dp_age     = 0.0;
  logic        host_rst_before  = 1'b1;
  int unsigned first_cycle_takes = 0;
  int unsigned host_resets_seen  = 0;

  always @(posedge usb_clk) begin
    real age;

    if (!usb_oe_n && !dut.data_hiz) begin
      $display("%t ERROR: bus driven by both sides", $time);
      errors++;
    end

    if (soft_reset != dut.registers.soft_reset_q) begin
      $display("%t ERROR: soft_reset output differs from SOFT_RESET", $time);
      errors++;
    end

    if (dut.host_rst) last_host_reset = $realtime;

    if (host_rst_before && !dut.host_rst) begin
      host_resets_seen++;
      if (dut.parser.take) first_cycle_takes++;
    end
    host_rst_before = dut.host_rst;

    if (monitor_age && ($realtime - last_host_reset > 300.0)) begin
      age = 10.0 * real'(frame_errors[0] - dut.g_rx[0].rx_snapshot.dst_status[31:0]);
      if (age > worst_rx_age) worst_rx_age = age;
      if (age > 200.0) begin
        $display("%t ERROR: receive snapshot %0.1f ns old", $time, age);
        errors++;
      end
      if (dut.g_rx[0].rx_snapshot.dst_status[47:32] != dut.g_rx[0].rx_snapshot.dst_status[15:0]) begin
        $display("%t ERROR: receive snapshot torn", $time);
        errors++;
      end
      age = 8.0 * real'(update_count - dut.dp_now.update_count);
      if (age > worst_dp_age) worst_dp_age = age;
      if (age > 200.0) begin
        $display("%t ERROR: datapath snapshot %0.1f ns old", $time, age);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Host commands
  // ==========================================================================

  task automatic send(input byte unsigned value);
    ft.push(value);
  endtask

  task automatic send_word(input logic [31:0] value);
    for (int b = 3; b >= 0; b--) send(value[8*b +: 8]);
  endtask

  task automatic send_write(input logic [15:0] address, input logic [31:0] value);
    send(8'hA1);
    send(address[15:8]);
    send(address[7:0]);
    send_word(value);
  endtask

  task automatic send_read(input logic [15:0] address);
    send(8'hA2);
    send(address[15:8]);
    send(address[7:0]);
  endtask

  task automatic get_reply(output logic [31:0] value);
    int unsigned waited = 0;
    while (ft.from_device.size() < 4 && waited < 20000) begin
      @(posedge usb_clk);
      waited++;
    end
    value = '0;
    if (ft.from_device.size() < 4) begin
      $display("%t ERROR: no reply", $time);
      errors++;
    end else begin
      for (int b = 0; b < 4; b++) value = {value[23:0], ft.from_device.pop_front()};
    end
  endtask

  task automatic wait_sent;
    int unsigned waited = 0;
    while (ft.to_device.size() != 0 && waited < 20000) begin
      @(posedge usb_clk);
      waited++;
    end
    check(ft.to_device.size() == 0, "bridge stopped taking bytes");
    repeat (20) @(posedge usb_clk);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    send_write(address, value);
    wait_sent();
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    send_read(address);
    get_reply(value);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string message);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) != (expected & mask)) begin
      $display("%t ERROR: %s: read %08x from %04x, expected %08x (mask %08x)",
               $time, message, value, address, expected, mask);
      errors++;
    end
  endtask

  task automatic wait_switch_done(output logic [31:0] status);
    int unsigned polls = 0;
    do begin
      read_reg(A_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    check(!status[1], "SWITCH_BUSY never cleared");
  endtask

  // Both copies at {bank, word} through the reader ports
  task automatic check_copies(input bit bank, input logic [7:0] word, input logic [31:0] expected,
                              input string message);
    @(negedge dp_clk) dp_pm_addr = {bank, word};
    @(posedge dp_clk);
    @(negedge dp_clk);
    if (dp_pm_data !== expected) begin
      $display("%t ERROR: %s: datapath copy bank %0d word %02x is %08x, expected %08x",
               $time, message, bank, word, dp_pm_data, expected);
      errors++;
    end
    @(negedge coef_clk) coef_pm_addr = {bank, word};
    @(posedge coef_clk);
    @(negedge coef_clk);
    if (coef_pm_data !== expected) begin
      $display("%t ERROR: %s: coefficient copy bank %0d word %02x is %08x, expected %08x",
               $time, message, bank, word, coef_pm_data, expected);
      errors++;
    end
  endtask

  function automatic logic [31:0] pattern(input int seed, input int word);
    return 32'(seed) * 32'h9E3779B1 ^ 32'(word) * 32'h01000193;
  endfunction

  // ==========================================================================
  // Partial commands
  // ==========================================================================

  // Transfers at the pins, numbered by usb_clk edge
  longint unsigned usb_cycle     = 0;
  longint unsigned last_transfer = 0;

  always @(posedge usb_clk) begin
    usb_cycle++;
    if (!usb_rxf_n && !usb_rd_n) last_transfer = usb_cycle;
  end

  task automatic next_edge;
    @(posedge usb_clk);
    #1;
  endtask

  // Returns just after the edge that moved the last queued byte
  task automatic wait_transferred;
    int unsigned waited = 0;
    while (ft.to_device.size() != 0 && waited < 20000) begin
      next_edge();
      waited++;
    end
    check(ft.to_device.size() == 0 && last_transfer == usb_cycle, "bridge stopped taking bytes");
  endtask

  // The model lowers RXF# 3 ns after the edge that follows the push, so a
  // byte pushed after edge T-2 moves at edge T. The bridge must have no
  // byte queued and RXF# stalls must be off.
  task automatic send_after_gap(input byte unsigned value, input longint unsigned gap, input string message);
    longint unsigned target = last_transfer + gap;
    while (usb_cycle + 2 < target) next_edge();
    check(usb_cycle + 2 == target, $sformatf("%s: gap of %0d cycles already passed", message, gap));
    #4;
    ft.push(value);
    next_edge();
    next_edge();
    check(last_transfer == target, $sformatf("%s: byte moved at edge %0d, planned %0d", message,
                                             last_transfer, target));
  endtask

  // WRITE to RX_TRIM[2], READ of ID, BURST of two words to profile words
  // 0x40 and 0x41
  function automatic void command_bytes(input int kind, output byte unsigned bytes[$]);
    logic [31:0] word0 = pattern(7, 64), word1 = pattern(7, 65);
    bytes = {};
    case (kind)
      0: bytes = {8'hA1, 8'h00, 8'h0E, 8'h00, 8'h55, 8'h66, 8'h77};
      1: bytes = {8'hA2, 8'h00, 8'h00};
      default: bytes = {8'hA3, 8'h10, 8'h40, 8'h02, word0[31:24], word0[23:16], word0[15:8], word0[7:0],
                        word1[31:24], word1[23:16], word1[15:8], word1[7:0]};
    endcase
  endfunction

  function automatic string command_name(input int kind);
    return (kind == 0) ? "WRITE" : (kind == 1) ? "READ" : "BURST";
  endfunction

  // The effect of the command with its first 'sent' bytes delivered, and
  // all of them when sent is the length
  task automatic check_command_effect(input int kind, input int sent, input string message);
    byte unsigned bytes[$];
    logic [31:0]  value;
    command_bytes(kind, bytes);
    case (kind)
      0: expect_reg(A_RX_TRIM + 2, (sent == bytes.size()) ? 32'h0055_6677 : 32'h0000_0000, '1,
                    $sformatf("%s: RX_TRIM 2", message));
      1: begin
        if (sent == bytes.size()) begin
          get_reply(value);
          check(value == ID_VALUE, $sformatf("%s: reply of the READ", message));
        end
      end
      default: begin
        expect_reg(A_PROFILE + 16'h40, (sent >= 8) ? pattern(7, 64) : 32'h0, '1,
                   $sformatf("%s: profile word 0x40", message));
        expect_reg(A_PROFILE + 16'h41, (sent == bytes.size()) ? pattern(7, 65) : 32'h0, '1,
                   $sformatf("%s: profile word 0x41", message));
      end
    endcase
    check(ft.from_device.size() == 0, $sformatf("%s: stray reply bytes", message));
  endtask

  task automatic clear_targets;
    write_reg(A_RX_TRIM + 2, 32'h0);
    write_reg(A_PROFILE + 16'h40, 32'h0);
    write_reg(A_PROFILE + 16'h41, 32'h0);
  endtask

  // The first 'sent' bytes, then the rest of the command after a gap that
  // must not drop it, the limit itself when one is set. A gap of one cycle
  // is bytes in consecutive cycles.
  task automatic continue_command(input int kind, input int sent, input longint unsigned gap);
    byte unsigned bytes[$];
    logic [31:0]  timeouts_before, value;
    string        message = $sformatf("%s continued after byte %0d and a gap of %0d cycles", command_name(kind),
                                          sent, gap);
    command_bytes(kind, bytes);
    clear_targets();
    read_reg(A_COMMAND_TIMEOUTS, timeouts_before);
    if (gap == 1) begin
      for (int b = 0; b < bytes.size(); b++) send(bytes[b]);
    end else begin
      for (int b = 0; b < sent; b++) send(bytes[b]);
      wait_transferred();
      send_after_gap(bytes[sent], gap, message);
      for (int b = sent + 1; b < bytes.size(); b++) send(bytes[b]);
    end
    wait_transferred();
    check_command_effect(kind, bytes.size(), message);
    read_reg(A_COMMAND_TIMEOUTS, value);
    check(value == timeouts_before, $sformatf("%s: COMMAND_TIMEOUTS %0d, was %0d", message, value, timeouts_before));
  endtask

  // The first 'sent' bytes, then a gap of one cycle over the limit and a
  // good WRITE, which must execute as a command of its own
  task automatic cut_command(input int kind, input int sent, input longint unsigned limit);
    byte unsigned bytes[$];
    logic [31:0]  timeouts_before, value;
    logic [31:0]  good = 32'h0001_0100 + 32'(16 * kind + sent);
    string        message = $sformatf("%s cut after byte %0d, limit %0d", command_name(kind), sent, limit);
    command_bytes(kind, bytes);
    clear_targets();
    read_reg(A_COMMAND_TIMEOUTS, timeouts_before);
    write_reg(A_STICKY, 32'h0000_FFFF);
    for (int b = 0; b < sent; b++) send(bytes[b]);
    wait_transferred();
    send_after_gap(8'hA1, limit + 1, message);
    send(8'h00);
    send(8'h0D);
    send_word(good);
    send_read(A_RX_TRIM + 1);
    get_reply(value);
    check(value == good, $sformatf("%s: good WRITE after the cut reads %08x", message, value));
    check_command_effect(kind, sent, message);
    read_reg(A_COMMAND_TIMEOUTS, value);
    check(value == timeouts_before + 1, $sformatf("%s: COMMAND_TIMEOUTS %0d, was %0d", message, value, timeouts_before));
    read_reg(A_STICKY, value);
    check(value == 32'h1 << STICKY_TIMEOUT, $sformatf("%s: STICKY %08x", message, value));
  endtask

  // Every byte position of the three commands
  task automatic cut_every_position(input longint unsigned limit, input bit with_continue);
    byte unsigned bytes[$];
    for (int kind = 0; kind < 3; kind++) begin
      command_bytes(kind, bytes);
      for (int sent = 1; sent < bytes.size(); sent++) begin
        if (with_continue) continue_command(kind, sent, limit);
        cut_command(kind, sent, limit);
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] value, status;
  int unsigned toggles = 0;
  logic        toggle_before = 1'b0;

  always @(posedge usb_clk) begin
    if (switch_toggle != toggle_before) toggles++;
    toggle_before <= switch_toggle;
  end

  initial begin
    int unsigned base_toggles, base_requests, base_first_takes, base_resets;
    logic        bank;

    if ($test$plusargs("nostall")) begin
      ft.rxf_stall = 0;
      ft.txe_stall = 0;
    end

    repeat (10) @(posedge usb_clk);
    por = 1'b0;
    repeat (20) @(posedge usb_clk);
    monitor_age = 1'b1;

    // ------------------------------------------------------------------------
    $display("%t reset values and identification", $time);
    expect_reg(A_ID, ID_VALUE, '1, "ID");
    expect_reg(A_SOFT_RESET, 32'h0, '1, "SOFT_RESET after power-up");
    expect_reg(A_STICKY, 32'h0, '1, "STICKY after power-up");
    expect_reg(A_STATUS, 32'h0, 32'h3, "STATUS bank and busy after power-up");
    for (int i = 0; i < 4; i++) begin
      expect_reg(A_RX_RELEASE + 16'(i), 32'h2, 32'h7, "RX_RELEASE default");
      expect_reg(A_RX_TRIM + 16'(i), 32'h0, '1, "RX_TRIM default");
      check(release_cycle[i] == 3'd2, "release_cycle output default");
    end
    expect_reg(16'h0005, 32'h0, '1, "unlisted address");
    expect_reg(16'h0FFF, 32'h0, '1, "unlisted address");
    expect_reg(16'h1100, 32'h0, '1, "address above the profile window");
    expect_reg(A_REFUSED_WRITES, 32'h0, '1, "REFUSED_WRITES after power-up");

    // ------------------------------------------------------------------------
    $display("%t register writes and reads", $time);
    write_reg(A_RX_TRIM + 1, 32'hFFFF_FFFF);
    expect_reg(A_RX_TRIM + 1, 32'h007F_7F7F, '1, "RX_TRIM unused bits");
    write_reg(A_RX_TRIM + 1, 32'h0012_3456);
    expect_reg(A_RX_TRIM + 1, 32'h0012_3456 & 32'h007F_7F7F, '1, "RX_TRIM");
    check(trim[1] == {7'h12, 7'h34, 7'h56}, "trim output fields");

    // A read after a write in one stream returns the written value
    send_write(A_RX_RELEASE + 2, 32'h0000_0003);
    send_read(A_RX_RELEASE + 2);
    get_reply(value);
    check(value[2:0] == 3'd3, "read after write in one stream");
    check(release_cycle[2] == 3'd3, "release_cycle output");

    write_reg(A_ID, 32'h1234_5678);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    write_reg(16'h0007, 32'hFFFF_FFFF);
    expect_reg(A_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(A_STATUS, 32'h0, 32'h3, "STATUS after a write");
    expect_reg(16'h0007, 32'h0, '1, "unlisted address after a write");

    // ------------------------------------------------------------------------
    $display("%t NOP and unknown opcodes", $time);
    send(8'h00);
    send(8'h00);
    send(8'h55);
    send_read(A_ID);
    send(8'hFF);
    send(8'h00);
    send_read(A_STICKY);
    get_reply(value);
    check(value == ID_VALUE, "command after an unknown opcode");
    get_reply(value);
    check(value[9], "PROTOCOL_ERROR after an unknown opcode");
    write_reg(A_STICKY, 32'h0000_FFFF);
    expect_reg(A_STICKY, 32'h0, '1, "STICKY cleared by writing ones");

    // ------------------------------------------------------------------------
    $display("%t profile burst of five words", $time);
    send(8'hA3);
    send(8'h10);
    send(8'h10);
    send(8'd5);
    for (int w = 0; w < 5; w++) send_word(pattern(1, 16 + w));
    for (int w = 0; w < 5; w++) send_read(A_PROFILE + 16'(16 + w));
    for (int w = 0; w < 5; w++) begin
      get_reply(value);
      check(value == pattern(1, 16 + w), "profile read-back after a short burst");
    end
    for (int w = 0; w < 5; w++) check_copies(1'b1, 8'(16 + w), pattern(1, 16 + w), "short burst");
    check_copies(1'b0, 8'd16, 32'h0, "active bank untouched");

    // ------------------------------------------------------------------------
    $display("%t profile burst of 256 words (count zero)", $time);
    send(8'hA3);
    send(8'h10);
    send(8'h00);
    send(8'd0);
    for (int w = 0; w < 256; w++) send_word(pattern(2, w));
    send_write(A_PROFILE + 16'h0003, 32'hCAFE_0003);
    for (int w = 0; w < 256; w++) send_read(A_PROFILE + 16'(w));
    for (int w = 0; w < 256; w++) begin
      get_reply(value);
      check(value == ((w == 3) ? 32'hCAFE_0003 : pattern(2, w)), "profile read-back after a full burst");
    end
    for (int w = 0; w < 256; w += 17) check_copies(1'b1, 8'(w), pattern(2, w), "full burst");
    check_copies(1'b1, 8'hFF, pattern(2, 255), "full burst last word");
    for (int w = 0; w < 256; w += 51) check_copies(1'b0, 8'(w), 32'h0, "active bank untouched");
    expect_reg(A_SOFT_RESET, 32'h0, '1, "burst stays inside the window");

    // ------------------------------------------------------------------------
    $display("%t switch with a refused write and a refused second switch", $time);
    base_toggles  = toggles;
    base_requests = requests_taken;
    switch_delay  = 400;
    send_write(A_CONTROL, 32'h1);
    send_write(A_PROFILE + 16'h0007, 32'hDEAD_BEEF);
    send_read(A_STATUS);
    send_write(A_CONTROL, 32'h1);
    send_read(A_STICKY);
    send_read(A_REFUSED_WRITES);
    get_reply(status);
    check(status[1], "SWITCH_BUSY set after the request");
    check(status[0] == 1'b0, "ACTIVE_BANK unchanged while busy");
    get_reply(value);
    check(value[0] && value[1], "WRITE_REFUSED and SWITCH_REFUSED set");
    get_reply(value);
    check(value == 32'd1, "REFUSED_WRITES counts the refused write");
    wait_switch_done(status);
    check(status[0] == 1'b1, "ACTIVE_BANK after the switch");
    check(toggles == base_toggles + 1, "one request toggle for two switch writes");
    check(requests_taken == base_requests + 1, "datapath saw one request");
    check_copies(1'b1, 8'h07, pattern(2, 7), "refused write left the bank alone");
    write_reg(A_STICKY, 32'h0000_FFFF);

    // The shadow bank is now bank 0
    write_reg(A_PROFILE + 16'h0020, 32'h0BAD_F00D);
    check_copies(1'b0, 8'h20, 32'h0BAD_F00D, "write after the switch lands in the new shadow bank");
    check_copies(1'b1, 8'h20, pattern(2, 32), "new active bank untouched");
    expect_reg(A_PROFILE + 16'h0020, 32'h0BAD_F00D, '1, "window reads the new shadow bank");

    // ------------------------------------------------------------------------
    $display("%t switch refused while the datapath is held in reset", $time);
    base_toggles = toggles;
    write_reg(A_SOFT_RESET, 32'h20);
    check(soft_reset == 7'h20, "soft_reset output");
    send_write(A_CONTROL, 32'h1);
    send_read(A_STATUS);
    send_read(A_STICKY);
    get_reply(status);
    get_reply(value);
    check(!status[1], "no switch while the datapath is held");
    check(value[1], "SWITCH_REFUSED while the datapath is held");
    check(toggles == base_toggles, "no request toggle while the datapath is held");
    write_reg(A_SOFT_RESET, 32'h0);
    write_reg(A_STICKY, 32'h0000_FFFF);

    // ------------------------------------------------------------------------
    $display("%t datapath reset cancels an outstanding switch", $time);
    base_requests = requests_taken;
    switch_delay  = 5000;
    write_reg(A_CONTROL, 32'h1);
    repeat (50) @(posedge usb_clk);
    check(requests_taken == base_requests + 1, "datapath took the request");
    send_write(A_SOFT_RESET, 32'h20);
    send_write(A_SOFT_RESET, 32'h00);
    wait_sent();
    wait_switch_done(status);
    check(status[0] == 1'b1, "ACTIVE_BANK unchanged by a cancelled switch");
    repeat (20) @(posedge usb_clk);
    expect_reg(A_STICKY, 32'h4, 32'h4, "SWITCH_CANCELLED");
    check(switches_cancelled == 1, "datapath model cancelled once");
    write_reg(A_STICKY, 32'h0000_FFFF);

    // ------------------------------------------------------------------------
    $display("%t host reset in mid-stream with a switch outstanding", $time);
    ft.rxf_stall = 0;
    ft.txe_stall = 0;
    write_reg(A_SOFT_RESET, 32'h11);
    write_reg(A_RX_RELEASE + 0, 32'h4);
    write_reg(A_RX_TRIM + 3, 32'h0001_0203);
    base_first_takes = first_cycle_takes;
    base_resets      = host_resets_seen;
    base_requests    = requests_taken;
    switch_delay     = 3000;
    send_write(A_CONTROL, 32'h1);
    send(8'h55);
    send_write(A_SOFT_RESET, 32'h91);
    send_read(A_STATUS);
    send_write(A_PROFILE + 16'h0030, 32'h1111_2222);
    send_read(A_SOFT_RESET);
    send_read(A_STICKY);
    send_read(A_REFUSED_WRITES);
    send_read(A_RX_RELEASE + 0);
    send_read(A_RX_TRIM + 3);
    send_read(A_ID);
    get_reply(status);
    check(status[1], "SWITCH_BUSY survives the host reset");
    get_reply(value);
    check(value == 32'h0, "SOFT_RESET cleared by the host reset");
    get_reply(value);
    check(value == 32'h1, "STICKY holds only the write refused after the host reset");
    get_reply(value);
    check(value == 32'd1, "REFUSED_WRITES restarted by the host reset");
    get_reply(value);
    check(value[2:0] == 3'd4, "RX_RELEASE survives the host reset");
    get_reply(value);
    check(value == 32'h0001_0203, "RX_TRIM survives the host reset");
    get_reply(value);
    check(value == ID_VALUE, "ID after the host reset");
    check(host_resets_seen == base_resets + 1, "one host reset");
    check(first_cycle_takes == base_first_takes + 1, "byte taken in the first cycle after the host reset");
    check(soft_reset == 7'h00, "soft_reset output cleared by the host reset");
    wait_switch_done(status);
    check(status[0] == 1'b0, "switch completed across the host reset");
    check(requests_taken == base_requests + 1, "one request across the host reset");
    check_copies(1'b0, 8'h30, 32'h0, "write refused after the host reset");
    write_reg(A_STICKY, 32'h0000_FFFF);

    // Host reset asked for inside a burst waits for the end of the burst
    base_first_takes = first_cycle_takes;
    send(8'hA3);
    send(8'h00);
    send(8'h02);
    send(8'd3);
    send_word(32'h0000_0080);
    send_word(32'h0000_0000);
    send_word(32'h0000_0000);
    send_write(A_RX_TRIM + 0, 32'h0000_0011);
    send_read(A_RX_TRIM + 0);
    get_reply(value);
    check(value == 32'h11, "write in the first command after a host reset");
    check(host_resets_seen == base_resets + 2, "host reset after the burst");
    check(first_cycle_takes == base_first_takes + 1, "byte taken in the first cycle after the second host reset");
    ft.rxf_stall = 25;
    ft.txe_stall = 25;
    if ($test$plusargs("nostall")) begin
      ft.rxf_stall = 0;
      ft.txe_stall = 0;
    end

    // ------------------------------------------------------------------------
    $display("%t status, counters and sticky events", $time);
    locked        = 4'b1011;
    slip          = {2'd3, 2'd2, 2'd1, 2'd0};
    delay_setting = {7'd40, 7'd30, 7'd20, 7'd10};
    frame_errors[2] = 32'd777;
    @(negedge dp_clk);
    enabled       = 4'b0110;
    margin_fault  = 4'b1000;
    arrival       = {3'd4, 3'd3, 3'd2, 3'd1};
    arrival_valid = 4'b1111;
    restarting    = 1'b1;
    profile_start = 32'd1234;
    tx_margin_fault = 1'b1;
    preparing       = 1'b1;
    coef_max_cycles = 16'd600;
    pll_lock        = 4'b1010;
    repeat (20) @(posedge usb_clk);
    expect_reg(A_STATUS, {4'd0, 4'b1010, 5'd0, 1'b1, 1'b1, 1'b1, 4'b1000, 4'b0110, 4'b1011, 4'd0},
               32'hFFFF_FFFC, "STATUS levels");
    expect_reg(A_RX_STATE + 2, {16'd200, 2'd0, 1'b1, 1'b0, 2'd0, 2'd2, 1'b0, 7'd30}, '1, "RX_STATE 2");
    expect_reg(A_RX_STATE + 3, {16'd300, 2'd0, 1'b0, 1'b1, 2'd0, 2'd3, 1'b0, 7'd40}, '1, "RX_STATE 3");
    expect_reg(A_RX_FRAME_ERRORS + 2, 32'd777, '1, "RX_FRAME_ERRORS 2");
    expect_reg(A_RX_RELEASE + 3, {14'd0, 1'b1, 1'b1, 5'd0, 3'd4, 5'd0, 3'd2}, '1, "RX_RELEASE 3 read-only fields");
    expect_reg(A_PROFILE_START, 32'd1234, '1, "PROFILE_START");
    expect_reg(A_COEF_MAX_CYCLES, 32'd600, '1, "COEF_MAX_CYCLES");
    expect_reg(A_STICKY, 32'h0, '1, "no sticky events from levels");

    @(negedge dp_clk) overrun_count = overrun_count + 1;
    @(negedge coef_clk) coef_saturations = coef_saturations + 5;
    @(negedge tx_clk) tx_slips = tx_slips + 1;
    repeat (3) begin
      @(negedge dp_clk);
      out_valid     = 1'b1;
      out_saturated = 4'b0100;
      @(negedge dp_clk);
      out_valid     = 1'b0;
      out_saturated = 4'b1111;
    end
    @(negedge dp_clk) out_saturated = 4'b0000;
    @(negedge dp_clk) dp_anchor = 1'b1;
    @(negedge dp_clk) dp_anchor = 1'b0;
    @(negedge tx_clk) tx_anchor = 1'b1;
    @(negedge tx_clk) tx_anchor = 1'b0;
    @(negedge dp_clk) mute_event = 4'b0100;
    @(negedge dp_clk) mute_event = 4'b0000;
    repeat (20) @(posedge usb_clk);
    expect_reg(A_STICKY, 32'h0000_41F8, '1, "sticky events");
    expect_reg(A_COEF_OVERRUNS, 32'd1, '1, "COEF_OVERRUNS");
    expect_reg(A_COEF_SATURATIONS, 32'd5, '1, "COEF_SATURATIONS");
    expect_reg(A_TX_SLIPS, 32'd1, '1, "TX_SLIPS");
    expect_reg(A_OUT_SATURATIONS + 2, 32'd3, '1, "OUT_SATURATIONS 2");
    expect_reg(A_OUT_SATURATIONS + 0, 32'd0, '1, "OUT_SATURATIONS 0 counts only with out_valid");
    write_reg(A_STICKY, 32'h0000_0108);
    expect_reg(A_STICKY, 32'h0000_40F0, '1, "STICKY partial clear");
    write_reg(A_STICKY, 32'h0000_FFFF);

    // A stopped receive clock shows its port as not locked
    rx_run[3] = 1'b0;
    repeat (100) @(posedge usb_clk);
    expect_reg(A_STATUS, {24'd0, 4'b0011, 4'd0}, 32'h0000_00F0, "LOCKED clear for a stopped clock");
    rx_run[3] = 1'b1;
    repeat (20) @(posedge usb_clk);
    expect_reg(A_STATUS, {24'd0, 4'b1011, 4'd0}, 32'h0000_00F0, "LOCKED back with the clock");

    // ------------------------------------------------------------------------
    $display("%t switch back and a second full load", $time);
    bank = 1'b0;
    read_reg(A_STATUS, status);
    bank = ~status[0];
    for (int w = 0; w < 8; w++) send_write(A_PROFILE + 16'(w), pattern(3, w));
    switch_delay = 100;
    send_write(A_CONTROL, 32'h1);
    wait_sent();
    wait_switch_done(status);
    check(status[0] == bank, "ACTIVE_BANK after the second switch");
    for (int w = 0; w < 8; w++) check_copies(bank, 8'(w), pattern(3, w), "second load");

    // ------------------------------------------------------------------------
    $display("%t status snapshot in one datapath cycle", $time);
    restarting = 1'b0;
    expect_reg(A_SNAP_STATUS, 32'h0, '1, "SNAP_STATUS before any snapshot");
    expect_reg(A_SNAP_UPDATES, 32'h0, '1, "SNAP_UPDATE_COUNT before any snapshot");
    expect_reg(A_SNAP_START, 32'h0, '1, "SNAP_PROFILE_START before any snapshot");
    track_start = 1'b1;
    repeat (20) @(posedge usb_clk);
    for (int k = 0; k < 40; k++) begin
      logic [31:0] snap_count, snap_start, live_status;
      send_write(A_CONTROL, 32'h2);
      send_read(A_SNAP_UPDATES);
      send_read(A_SNAP_START);
      send_read(A_SNAP_STATUS);
      send_read(A_STATUS);
      get_reply(snap_count);
      get_reply(snap_start);
      get_reply(status);
      get_reply(live_status);
      check(snap_start - snap_count == 32'd999,
            $sformatf("snapshot %0d: SNAP_PROFILE_START %0d and SNAP_UPDATE_COUNT %0d not from one cycle",
                      k, snap_start, snap_count));
      check((status & 32'hFFFF_FFF0) == (live_status & 32'hFFFF_FFF0),
            $sformatf("snapshot %0d: SNAP_STATUS %08x, STATUS %08x", k, status, live_status));
      repeat (k % 7) @(posedge usb_clk);
    end
    track_start = 1'b0;
    @(negedge dp_clk) profile_start = 32'd8;

    // Switches acknowledged at many phases against the snapshots. In every
    // snapshot with SWITCH_BUSY clear the start is that of the last switch,
    // the count has reached it and the bank is the new one. While busy the
    // bank is the old one, and a start above the count is the new S.
    begin
      logic [31:0] snap_count, snap_start, last_start;
      logic        old_bank;
      int unsigned busy_seen, clear_seen;
      model_start = 1'b1;
      read_reg(A_STATUS, status);
      check(!status[1], "SWITCH_BUSY before the snapshot switches");
      for (int n = 0; n < 40; n++) begin
        send_write(A_CONTROL, 32'h2);
        send_read(A_SNAP_START);
        get_reply(last_start);
        old_bank     = status[0];
        switch_delay = 150 + 23 * n;
        busy_seen    = 0;
        clear_seen   = 0;
        send_write(A_CONTROL, 32'h1);
        do begin
          send_write(A_CONTROL, 32'h2);
          send_read(A_SNAP_STATUS);
          send_read(A_SNAP_UPDATES);
          send_read(A_SNAP_START);
          get_reply(status);
          get_reply(snap_count);
          get_reply(snap_start);
          if (status[1]) begin
            busy_seen++;
            check(status[0] == old_bank, $sformatf("switch %0d: ACTIVE_BANK changed while busy", n));
            if (snap_start > snap_count)
              check(snap_start == accepted_start,
                    $sformatf("switch %0d: busy, start %0d above count %0d, S is %0d", n, snap_start,
                              snap_count, accepted_start));
          end else begin
            clear_seen++;
            check(status[0] != old_bank, $sformatf("switch %0d: SWITCH_BUSY clear with the old bank", n));
            check(snap_start == accepted_start && snap_start != last_start,
                  $sformatf("switch %0d: SWITCH_BUSY clear with start %0d, S is %0d", n, snap_start, accepted_start));
            check(snap_count >= snap_start,
                  $sformatf("switch %0d: SWITCH_BUSY clear at count %0d before start %0d", n, snap_count, snap_start));
          end
        end while (status[1] && busy_seen < 500);
        check(busy_seen > 0 && clear_seen == 1, $sformatf("switch %0d: %0d busy snapshots", n, busy_seen));
        read_reg(A_STATUS, status);
      end
      model_start = 1'b0;
    end

    // A snapshot taken in the same write as a request shows the state before it
    begin
      logic [31:0] snap_status;
      switch_delay = 200;
      send_write(A_CONTROL, 32'h3);
      send_read(A_SNAP_STATUS);
      send_read(A_STATUS);
      get_reply(snap_status);
      get_reply(status);
      check(!snap_status[1] && status[1], $sformatf("SNAPSHOT with SWITCH: SNAP_STATUS %08x, STATUS %08x",
                                                    snap_status, status));
      wait_switch_done(status);
    end

    // ------------------------------------------------------------------------
    $display("%t command idle limit, register and host reset", $time);
    ft.rxf_stall = 0;
    expect_reg(A_COMMAND_IDLE, IDLE_LIMIT_DEFAULT, '1, "COMMAND_IDLE_LIMIT after power-up");
    expect_reg(A_COMMAND_TIMEOUTS, 32'h0, '1, "COMMAND_TIMEOUTS after power-up");
    write_reg(A_COMMAND_IDLE, 32'hFFFF_FFFF);
    expect_reg(A_COMMAND_IDLE, 32'h00FF_FFFF, '1, "COMMAND_IDLE_LIMIT unused bits");
    write_reg(A_COMMAND_IDLE, 32'd40);
    write_reg(A_SOFT_RESET, 32'h80);
    expect_reg(A_COMMAND_IDLE, IDLE_LIMIT_DEFAULT, '1, "COMMAND_IDLE_LIMIT after a host reset");
    expect_reg(A_SNAP_STATUS, 32'h0, '1, "SNAP_STATUS after a host reset");

    // ------------------------------------------------------------------------
    $display("%t commands cut at every byte position, limit 40", $time);
    write_reg(A_COMMAND_IDLE, 32'd40);
    cut_every_position(40, 1'b1);

    $display("%t limit 1", $time);
    write_reg(A_COMMAND_IDLE, 32'd1);
    continue_command(0, 3, 1);
    cut_command(0, 3, 1);
    cut_command(2, 9, 1);

    $display("%t limit 0 never drops", $time);
    write_reg(A_COMMAND_IDLE, 32'd0);
    continue_command(2, 5, 5000);
    continue_command(1, 2, 5000);

    // Counters after a host reset that a dropped BURST asked for: the
    // reset takes effect at the drop
    $display("%t host reset asked for by a dropped burst", $time);
    write_reg(A_COMMAND_IDLE, 32'd40);
    base_resets = host_resets_seen;
    send(8'hA3);
    send(8'h00);
    send(8'h02);
    send(8'd2);
    send_word(32'h0000_0080);
    send(8'h00);
    wait_transferred();
    repeat (60) next_edge();
    check(host_resets_seen == base_resets + 1, "host reset at the drop of the burst");
    expect_reg(A_COMMAND_TIMEOUTS, 32'h0, '1, "COMMAND_TIMEOUTS cleared by the host reset");
    expect_reg(A_COMMAND_IDLE, IDLE_LIMIT_DEFAULT, '1, "COMMAND_IDLE_LIMIT after the host reset");

    // ------------------------------------------------------------------------
    if (!$test$plusargs("short")) begin
      $display("%t commands cut at every byte position, default limit", $time);
      continue_command(0, 4, IDLE_LIMIT_DEFAULT);
      cut_every_position(IDLE_LIMIT_DEFAULT, 1'b0);
    end
    ft.rxf_stall = 25;
    if ($test$plusargs("nostall")) ft.rxf_stall = 0;

    repeat (50) @(posedge usb_clk);
    check(ft.from_device.size() == 0, "no stray reply bytes");
    check(ft.to_device.size() == 0, "all bytes taken");

    $display("bytes to the device %0d, bytes from the device %0d", ft.bytes_read, ft.bytes_written);
    $display("worst snapshot age: receive %0.1f ns, datapath %0.1f ns", worst_rx_age, worst_dp_age);
    errors += ft.errors;
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #800ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
