// ============================================================================
// host_regs.sv  Host register map, switch request and sticky bits
// ============================================================================

module host_regs #(
  parameter logic [11:0]     RELEASE_DEFAULT = {4{3'd2}},  // board constants, port 3 to 0
  parameter logic [3:0]      AGE_DEFAULT     = 4'b0000
) (
  input  logic             clk,
  input  logic             rst,               // host domain reset
  input  logic             por_rst,           // power-up reset only

  // Register bus
  input  logic             bus_write,
  input  logic             bus_read,
  input  logic [15:0]      bus_address,
  input  logic [31:0]      bus_write_data,
  output logic [31:0]      bus_read_data,
  output logic             bus_read_valid,
  input  logic             protocol_error,
  input  logic             command_timeout,
  input  logic             command_done,
  output logic             host_reset_request,
  output logic [23:0]      idle_limit,

  // Controls
  output logic [6:0]       soft_reset,
  output logic [3:0][2:0]  release_cycle,
  output logic [3:0]       release_age,
  output logic [3:0][20:0] trim,

  // Anchor phase steps
  output logic             phase_step_start,
  output logic             phase_step_pll,
  output logic             phase_step_direction,
  output logic [4:0]       phase_step_count,
  input  logic             phase_step_busy,
  input  logic [1:0][15:0] phase_offset,

  // Profile switch
  output logic             switch_toggle,
  output logic [31:0]      switch_at,
  output logic             switch_timed,
  output logic             switch_keep,
  output logic             cancel_toggle,
  input  logic             dp_ack_toggle,     // from the datapath snapshot
  input  logic             dp_active_bank,    // from the datapath snapshot

  // Profile memory, host port
  output logic             pm_write,
  output logic [9:0]       pm_address,        // {bank, word}
  output logic [31:0]      pm_write_data,
  input  logic [31:0]      pm_read_data,
  output logic             los_write,
  input  logic [17:0]      los_read_data,

  // Read-only status
  input  logic [3:0]       locked,
  input  logic [3:0]       enabled,
  input  logic [3:0]       margin_fault,
  input  logic             tx_margin_fault,
  input  logic             restarting,
  input  logic             preparing,
  input  logic [3:0]       pll_lock,
  input  logic [3:0][2:0]  arrival,
  input  logic [3:0]       arrival_valid,
  input  logic [3:0][6:0]  delay_setting,
  input  logic [3:0][1:0]  slip,
  input  logic [3:0][15:0] lock_count,
  input  logic [3:0][31:0] frame_errors,
  input  logic [3:0][31:0] out_saturations,
  input  logic [31:0]      coef_overruns,
  input  logic [31:0]      update_count,
  input  logic [31:0]      profile_start,
  input  logic [31:0]      coef_saturations,
  input  logic [31:0]      tx_slips,
  input  logic [15:0]      coef_max_cycles,
  input  logic [28:0]      sticky_set,        // events from the snapshots

  // Test patterns
  output logic [3:0][62:0] rx_pattern_setting,  // {skew, word, pattern}
  output logic [3:0][2:0]  rx_setting_toggles,  // {result load, skew write, pattern write}
  output logic [3:0]       rx_error_clear,      // toggles
  output logic [3:0][33:0] tx_pattern_setting,  // {word, pattern}
  output logic             tx_setting_toggle,
  input  logic [3:0]       result_load,
  input  logic [3:0][27:0] result_value,
  input  logic [3:0][4:0]  pattern_status,      // {q locked, i locked, place failed, trained, training}
  input  logic [3:0][1:0][31:0] lane_errors,
  input  logic [3:0][31:0] place_failures
);

  // Register addresses
  localparam logic [15:0] A_ID               = 16'h0000;
  localparam logic [15:0] A_CONTROL          = 16'h0001;
  localparam logic [15:0] A_SOFT_RESET       = 16'h0002;
  localparam logic [15:0] A_STATUS           = 16'h0003;
  localparam logic [15:0] A_STICKY           = 16'h0004;
  localparam logic [15:0] A_SWITCH_AT        = 16'h0005;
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
  localparam logic [15:0] A_PHASE_STEP       = 16'h0028;
  localparam logic [15:0] A_PHASE_OFFSET     = 16'h0029;

  localparam logic [13:0] A_RX_RELEASE       = 14'h0002;   // 0x0008 to 0x000B
  localparam logic [13:0] A_RX_TRIM          = 14'h0003;   // 0x000C to 0x000F
  localparam logic [13:0] A_RX_STATE         = 14'h0004;   // 0x0010 to 0x0013
  localparam logic [13:0] A_RX_FRAME_ERRORS  = 14'h0005;   // 0x0014 to 0x0017
  localparam logic [13:0] A_OUT_SATURATIONS  = 14'h0006;   // 0x0018 to 0x001B
  localparam logic [13:0] A_RX_PATTERN       = 14'h000C;   // 0x0030 to 0x0033
  localparam logic [13:0] A_RX_PATTERN_WORD  = 14'h000D;   // 0x0034 to 0x0037
  localparam logic [13:0] A_RX_SKEW          = 14'h000E;   // 0x0038 to 0x003B
  localparam logic [13:0] A_RX_PLACE_FAILS   = 14'h0012;   // 0x0048 to 0x004B
  localparam logic [13:0] A_TX_PATTERN       = 14'h0014;   // 0x0050 to 0x0053
  localparam logic [13:0] A_TX_PATTERN_WORD  = 14'h0015;   // 0x0054 to 0x0057
  localparam logic [12:0] A_RX_LANE_ERRORS   = 13'h0008;   // 0x0040 to 0x0047
  localparam logic [6:0]  A_PROFILE          = 7'h08;      // 0x1000 to 0x11FF

  localparam logic [31:0] ID_VALUE           = 32'h46434531;
  localparam int          SOFT_RESET_DP      = 5;
  localparam int          RELEASE_AGE_BIT    = 4;
  localparam int          HOST_RESET_BIT     = 7;
  localparam logic [23:0] IDLE_LIMIT_DEFAULT = 24'd1048576;   // 17.5 ms

  // Sticky bit positions
  localparam int S_WRITE_REFUSED    = 0;
  localparam int S_SWITCH_REFUSED   = 1;
  localparam int S_PROTOCOL_ERROR   = 9;
  localparam int S_COMMAND_TIMEOUT  = 10;
  localparam int S_PHASE_REFUSED    = 11;
  localparam int S_PATTERN_REFUSED  = 16;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [1:0] port;
  logic       profile_window;
  logic       write_control, write_soft_reset, write_sticky, write_idle_limit, write_switch_at;
  logic       write_release, write_trim, write_profile;
  logic       write_rx_pattern, write_rx_word, write_rx_skew, write_tx_pattern, write_tx_word;
  logic       write_phase_step, phase_refused;

  assign port             = bus_address[1:0];
  assign profile_window   = (bus_address[15:9] == A_PROFILE);
  assign write_control    = bus_write && (bus_address == A_CONTROL);
  assign write_soft_reset = bus_write && (bus_address == A_SOFT_RESET);
  assign write_sticky     = bus_write && (bus_address == A_STICKY);
  assign write_idle_limit = bus_write && (bus_address == A_COMMAND_IDLE);
  assign write_switch_at  = bus_write && (bus_address == A_SWITCH_AT);
  assign write_release    = bus_write && (bus_address[15:2] == A_RX_RELEASE);
  assign write_trim       = bus_write && (bus_address[15:2] == A_RX_TRIM);
  assign write_profile    = bus_write && profile_window;
  assign write_rx_pattern = bus_write && (bus_address[15:2] == A_RX_PATTERN);
  assign write_rx_word    = bus_write && (bus_address[15:2] == A_RX_PATTERN_WORD);
  assign write_rx_skew    = bus_write && (bus_address[15:2] == A_RX_SKEW);
  assign write_tx_pattern = bus_write && (bus_address[15:2] == A_TX_PATTERN);
  assign write_tx_word    = bus_write && (bus_address[15:2] == A_TX_PATTERN_WORD);

  // ==========================================================================
  // Profile switch
  // ==========================================================================

  // Power-up-only state, so that a host reset neither cancels an outstanding
  // switch nor reopens the shadow bank before the acknowledge
  logic        toggle_q      = 1'b0;
  logic        bank_held     = 1'b0;
  logic [31:0] switch_at_q   = '0;
  logic        timed_q       = 1'b0;
  logic        keep_q        = 1'b0;
  logic        cancel_q      = 1'b0;
  logic        switch_busy, active_bank;
  logic        switch_request, switch_refused, cancel_request;

  // A write with CANCEL set requests no switch
  assign switch_request = write_control && bus_write_data[0] && !bus_write_data[4];
  assign switch_refused = switch_request && (switch_busy || soft_reset[SOFT_RESET_DP]);
  assign cancel_request = write_control && bus_write_data[4] && switch_busy && timed_q;

  // The acknowledge and the bank are read from the datapath snapshot that
  // also carries UPDATE_COUNT and PROFILE_START, so SWITCH_BUSY clears in the
  // same cycle as those show the new start. The bank is held while busy
  // because it changes a few cycles ahead of the acknowledge.
  assign switch_busy = (dp_ack_toggle != toggle_q);
  assign active_bank = switch_busy ? bank_held : dp_active_bank;

  // TIMED and KEEP change with the toggle and SWITCH_AT only while idle, so
  // all three hold from the request to the acknowledge
  always_ff @(posedge clk) begin
    if (switch_request && !switch_refused) begin
      toggle_q <= ~toggle_q;
      timed_q  <= bus_write_data[2];
      keep_q   <= bus_write_data[3];
    end
    if (write_switch_at && !switch_busy) switch_at_q <= bus_write_data;
    if (cancel_request) cancel_q <= ~cancel_q;
    bank_held <= active_bank;
  end

  assign switch_toggle = toggle_q;
  assign switch_at     = switch_at_q;
  assign switch_timed  = timed_q;
  assign switch_keep   = keep_q;
  assign cancel_toggle = cancel_q;

  // ==========================================================================
  // Profile memory port
  // ==========================================================================

  // Reads and writes both see the shadow bank. Words 0x100 to 0x1BF go to
  // the LOS memory, and writes to 0x1C0 to 0x1FF are dropped.
  logic write_refused, los_word;

  assign los_word      = bus_address[8] && (bus_address[7:6] != 2'b11);
  assign write_refused = (write_profile || write_switch_at) && switch_busy;
  assign pm_write      = write_profile && !switch_busy && !bus_address[8];
  assign los_write     = write_profile && !switch_busy && los_word;
  assign pm_address    = {~active_bank, bus_address[8:0]};
  assign pm_write_data = bus_write_data;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [6:0]  soft_reset_q = '0;
  logic [28:0] sticky;
  logic [3:0]  refused;
  logic [3:0]  refused_last;
  logic [31:0] refused_writes;
  logic [31:0] timeout_count;
  logic [23:0] idle_limit_q;
  logic        reset_pending;
  logic        host_reset_now;

  assign soft_reset     = soft_reset_q;
  assign idle_limit     = idle_limit_q;
  assign host_reset_now = write_soft_reset && bus_write_data[HOST_RESET_BIT];

  // The host reset waits for the end of the command that asked for it
  assign host_reset_request = command_done && (reset_pending || host_reset_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky         <= '0;
      refused_writes <= '0;
      timeout_count  <= '0;
      idle_limit_q   <= IDLE_LIMIT_DEFAULT;
      reset_pending  <= 1'b0;
      refused_last   <= '0;
    end else begin
      refused_last <= refused;

      if (write_idle_limit) idle_limit_q <= bus_write_data[23:0];

      if (command_done)        reset_pending <= 1'b0;
      else if (host_reset_now) reset_pending <= 1'b1;

      if (write_refused)   refused_writes   <= refused_writes + 1'b1;
      if (command_timeout) timeout_count    <= timeout_count + 1'b1;

      // A set in the same cycle as the clear wins
      sticky <= (sticky & ~(write_sticky ? bus_write_data[28:0] : 29'h0))
              | sticky_set
              | (29'(write_refused)   << S_WRITE_REFUSED)
              | (29'(switch_refused)  << S_SWITCH_REFUSED)
              | (29'(protocol_error)  << S_PROTOCOL_ERROR)
              | (29'(command_timeout) << S_COMMAND_TIMEOUT)
              | (29'(phase_refused)   << S_PHASE_REFUSED)
              | ({25'd0, refused & ~refused_last} << S_PATTERN_REFUSED);
    end
  end

  // Receive settings hold from power-up through every later reset, because
  // the input latency depends on them. The domain resets hold too, because a
  // held domain must stay held while a phase step moves its clock.
  always_ff @(posedge clk or posedge por_rst) begin
    if (por_rst) begin
      release_cycle <= RELEASE_DEFAULT;
      release_age   <= AGE_DEFAULT;
      trim          <= '0;
      soft_reset_q  <= '0;
    end else begin
      if (write_soft_reset) soft_reset_q <= bus_write_data[6:0];
      if (write_release) release_cycle[port] <= bus_write_data[2:0];
      if (write_release) release_age[port]   <= bus_write_data[RELEASE_AGE_BIT];
      if (write_trim)    trim[port] <= {bus_write_data[22:16], bus_write_data[14:8], bus_write_data[6:0]};
    end
  end

  // ==========================================================================
  // Test patterns
  // ==========================================================================

  // Board constants and host choices, held from power-up through every
  // later reset. A training result reaching the host loads RX_SKEW with
  // VALID, unless the host writes that RX_SKEW in the same cycle.
  logic [3:0][1:0]  rx_pattern;
  logic [3:0][31:0] rx_word;
  logic [3:0][28:0] rx_skew;
  logic [3:0][1:0]  tx_pattern;
  logic [3:0][31:0] tx_word;
  logic [3:0]       clear_toggle = '0;
  logic [3:0][2:0]  setting_toggle = '0;
  logic             tx_toggle = 1'b0;
  logic [3:0]       loaded;

  always_ff @(posedge clk or posedge por_rst) begin
    if (por_rst) begin
      rx_pattern <= '0;
      rx_word    <= '0;
      rx_skew    <= '0;
      tx_pattern <= '0;
      tx_word    <= '0;
    end else begin
      if (write_rx_pattern) rx_pattern[port] <= bus_write_data[1:0];
      if (write_rx_word)    rx_word[port]    <= bus_write_data;
      if (write_tx_pattern) tx_pattern[port] <= bus_write_data[1:0];
      if (write_tx_word)    tx_word[port]    <= bus_write_data;
      for (int i = 0; i < 4; i++)
        if (loaded[i]) rx_skew[i] <= {1'b1, result_value[i]};
      if (write_rx_skew) rx_skew[port] <= {bus_write_data[31], bus_write_data[29:16], bus_write_data[13:0]};
    end
  end

  // Every change flips a toggle, which the other domain follows with the
  // value; a write to RX_PATTERN also clears the port's lane error counters
  always_comb
    for (int i = 0; i < 4; i++) loaded[i] = result_load[i] && !(write_rx_skew && port == 2'(i));

  always_ff @(posedge clk) begin
    if (write_rx_pattern)                  clear_toggle[port]      <= !clear_toggle[port];
    if (write_rx_pattern || write_rx_word) setting_toggle[port][0] <= !setting_toggle[port][0];
    if (write_rx_skew)                     setting_toggle[port][1] <= !setting_toggle[port][1];
    for (int i = 0; i < 4; i++)
      if (loaded[i]) setting_toggle[i][2] <= !setting_toggle[i][2];
    if (write_tx_pattern || write_tx_word) tx_toggle <= !tx_toggle;
  end

  assign rx_setting_toggles = setting_toggle;
  assign tx_setting_toggle  = tx_toggle;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rx_pattern_setting[i] = {rx_skew[i], rx_word[i], rx_pattern[i]};
      tx_pattern_setting[i] = {tx_word[i], tx_pattern[i]};
      refused[i]            = rx_pattern[i] == 2'd1 && (rx_word[i][15:8] == rx_word[i][7:0] ||
                                                        rx_word[i][31:24] == rx_word[i][23:16]);
    end
  end

  assign rx_error_clear = clear_toggle;

  // ==========================================================================
  // Anchor phase steps
  // ==========================================================================

  // The last request and the offsets hold through a host reset, because the
  // PLL phases do
  logic [6:0] phase_request = '0;

  assign write_phase_step     = bus_write && (bus_address == A_PHASE_STEP);
  assign phase_refused        = write_phase_step && phase_step_busy;
  assign phase_step_start     = write_phase_step && !phase_step_busy;
  assign phase_step_pll       = bus_write_data[0];
  assign phase_step_direction = bus_write_data[1];
  assign phase_step_count     = bus_write_data[12:8];

  always_ff @(posedge clk or posedge por_rst) begin
    if (por_rst)               phase_request <= '0;
    else if (phase_step_start) phase_request <= {bus_write_data[12:8], bus_write_data[1:0]};
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  // Every datapath field of STATUS, UPDATE_COUNT and PROFILE_START comes from
  // the same datapath snapshot word, so one copy of all three is consistent
  logic [31:0] status_word;
  logic [31:0] snap_status, snap_update_count, snap_profile_start;
  logic        snapshot_request;

  assign snapshot_request = write_control && bus_write_data[1];
  assign status_word      = {4'd0, pll_lock, 4'd0, phase_step_busy, preparing, restarting, tx_margin_fault,
                             margin_fault, enabled, locked, 2'd0, switch_busy, active_bank};

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_status        <= '0;
      snap_update_count  <= '0;
      snap_profile_start <= '0;
    end else if (snapshot_request) begin
      snap_status        <= status_word;
      snap_update_count  <= update_count;
      snap_profile_start <= profile_start;
    end
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  // Every read answers two cycles after its strobe, the profile memory's
  // one-cycle latency included
  logic        read_stage;
  logic [15:0] read_address;
  logic [31:0] read_value;
  logic [1:0]  read_port;
  logic [20:0] read_trim;
  logic [4:0]  read_status;
  logic [28:0] read_skew;

  // The fixed words are read back from a distributed RAM copy written with
  // the registers, which saves the read multiplexer of 256 register bits
  logic [31:0] word_copy [8] = '{default: '0};
  logic [31:0] word_read;

  always_ff @(posedge clk)
    if (write_rx_word || write_tx_word) word_copy[{write_tx_word, port}] <= bus_write_data;

  assign word_read = word_copy[{!read_address[5], read_address[1:0]}];

  assign read_port   = read_address[1:0];
  assign read_trim   = trim[read_port];
  assign read_status = pattern_status[read_port];
  assign read_skew   = rx_skew[read_port];

  always_comb begin
    read_value = '0;
    if (read_address[15:9] == A_PROFILE) begin
      if (!read_address[8])                read_value = pm_read_data;
      else if (read_address[7:6] != 2'b11) read_value = {14'd0, los_read_data};
    end else if (read_address[15:3] == A_RX_LANE_ERRORS) begin
      read_value = lane_errors[read_address[2:1]][read_address[0]];
    end else begin
      case (read_address[15:2])
        A_RX_RELEASE:      read_value = {14'd0, arrival_valid[read_port], margin_fault[read_port],
                                         5'd0, arrival[read_port], 3'd0, release_age[read_port], 1'b0,
                                         release_cycle[read_port]};
        A_RX_TRIM:         read_value = {9'd0, read_trim[20:14], 1'b0, read_trim[13:7], 1'b0, read_trim[6:0]};
        A_RX_STATE:        read_value = {lock_count[read_port], 2'd0, enabled[read_port], locked[read_port],
                                         2'd0, slip[read_port], 1'b0, delay_setting[read_port]};
        A_RX_FRAME_ERRORS: read_value = frame_errors[read_port];
        A_OUT_SATURATIONS: read_value = out_saturations[read_port];
        A_RX_PATTERN:      read_value = {18'd0, read_status[4:2], refused[read_port], read_status[1:0],
                                         6'd0, rx_pattern[read_port]};
        A_RX_PATTERN_WORD: read_value = word_read;
        A_RX_SKEW:         read_value = {read_skew[28], 1'b0, read_skew[27:14], 2'd0, read_skew[13:0]};
        A_RX_PLACE_FAILS:  read_value = place_failures[read_port];
        A_TX_PATTERN:      read_value = {30'd0, tx_pattern[read_port]};
        A_TX_PATTERN_WORD: read_value = word_read;
        default: begin
          case (read_address)
            A_ID:               read_value = ID_VALUE;
            A_SOFT_RESET:       read_value = {25'd0, soft_reset_q};
            A_STATUS:           read_value = status_word;
            A_STICKY:           read_value = {3'd0, sticky};
            A_SWITCH_AT:        read_value = switch_at_q;
            A_COEF_OVERRUNS:    read_value = coef_overruns;
            A_UPDATE_COUNT:     read_value = update_count;
            A_PROFILE_START:    read_value = profile_start;
            A_REFUSED_WRITES:   read_value = refused_writes;
            A_COEF_SATURATIONS: read_value = coef_saturations;
            A_TX_SLIPS:         read_value = tx_slips;
            A_COEF_MAX_CYCLES:  read_value = {16'd0, coef_max_cycles};
            A_PHASE_STEP:       read_value = {phase_step_busy, 18'd0, phase_request[6:2], 6'd0, phase_request[1:0]};
            A_PHASE_OFFSET:     read_value = phase_offset;
            A_COMMAND_TIMEOUTS: read_value = timeout_count;
            A_COMMAND_IDLE:     read_value = {8'd0, idle_limit_q};
            A_SNAP_STATUS:      read_value = snap_status;
            A_SNAP_UPDATES:     read_value = snap_update_count;
            A_SNAP_START:       read_value = snap_profile_start;
            default:            read_value = '0;
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage     <= 1'b0;
      read_address   <= '0;
      bus_read_data  <= '0;
      bus_read_valid <= 1'b0;
    end else begin
      read_stage     <= bus_read;
      bus_read_valid <= read_stage;
      if (bus_read)   read_address  <= bus_address;
      if (read_stage) bus_read_data <= read_value;
    end
  end

endmodule
