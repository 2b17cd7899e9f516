// ============================================================================
// host_top.sv  Host domain: USB bridge, registers, profile memory
// ============================================================================

module host_top #(
  parameter bit               USB_INPUT_DELAY = 1'b1,          // zero-hold input delay on the bridge pins
  parameter logic [11:0]      RELEASE_DEFAULT = {4{3'd2}},     // board constants, port 3 to 0
  parameter logic [3:0]       AGE_DEFAULT     = 4'b0000
) (
  // USB bridge
  input  logic             usb_clk,
  input  logic             por,             // asynchronous power-up reset
  inout  wire  [7:0]       usb_data,
  input  logic             usb_rxf_n,
  input  logic             usb_txe_n,
  output logic             usb_rd_n,
  output logic             usb_wr_n,
  output logic             usb_oe_n,
  output logic             usb_siwu_n,

  // Quasi-static controls
  output logic [6:0]       soft_reset,      // rx0 to rx3, tx, dp, coef
  output logic [3:0][2:0]  release_cycle,
  output logic [3:0]       release_age,
  output logic [3:0][20:0] trim,
  output logic [3:0][62:0] rx_pattern_setting,  // {skew, word, pattern}, quasi-static
  output logic [3:0][2:0]  rx_setting_toggles,  // {result load, skew write, pattern write}
  output logic [3:0]       rx_error_clear,      // toggles, power-up-only flops
  output logic [3:0][33:0] tx_pattern_setting,  // {word, pattern}, quasi-static
  output logic             tx_setting_toggle,

  // Core PLL phase controls, registered, PHASESTEP per PLL (A, B)
  output logic [1:0]       phase_select,
  output logic             phase_direction,
  output logic [1:0]       phase_step_n,
  output logic             phase_load_n,

  // Profile switch
  output logic             switch_toggle,   // power-up-only flop
  output logic [31:0]      switch_at,       // held while the switch is busy
  output logic             switch_timed,
  output logic             switch_keep,
  output logic             cancel_toggle,   // power-up-only flop
  input  logic             ack_toggle,
  input  logic             active_bank,

  // Profile memory read ports
  input  logic             coef_clk,
  input  logic [8:0]       coef_pm_addr,
  output logic [31:0]      coef_pm_data,
  input  logic [8:0]       coef_lm_addr,
  output logic [17:0]      coef_lm_data,
  input  logic             dp_clk,
  input  logic [8:0]       dp_pm_addr,
  output logic [31:0]      dp_pm_data,

  // Status buses, each sampled whole in one cycle of its own clock. An event
  // bit counts if it is high in any cycle between two samples.
  //
  //   Bus                Clock       Bits     Field
  //   -----------------  ----------  -------  ----------------------------------
  //   dp_status          dp_clk      31:0     update_count
  //                                  63:32    overrun_count
  //                                  95:64    profile_start
  //                                  96       restarting
  //                                  97       anchor_fault (event)
  //                                  98       switch_cancelled_event (event)
  //                                  99       out_valid
  //                                  103:100  out_saturated[3:0], with out_valid
  //                                  107:104  enabled[3:0]
  //                                  111:108  margin_fault[3:0]
  //                                  115:112  arrival_valid[3:0]
  //                                  127:116  arrival[i] at 116 + 3i
  //                                  131:128  mute_event[3:0] (events)
  //                                  132      switch_late_event (event)
  //   coef_status        coef_clk    31:0     saturation_count
  //                                  47:32    max_cycles
  //                                  48       preparing
  //   tx_status          tx_clk      31:0     slip_count
  //                                  32       margin_fault
  //                                  33       anchor_fault (event)
  //   rx_status[i]       rx_clk[i]   0        lane errors counted (event)
  //                                  1        place failure (event)
  //                                  33:2     frame_errors
  //                                  49:34    lock_count
  //                                  56:50    delay_setting
  //                                  58:57    slip
  //                                  59       locked
  //                                  64:60    pattern status {q locked, i locked,
  //                                           place failed, trained, training}
  //                                  65       result toggle
  //                                  93:66    trained skews {data_q, data_i}
  //                                  125:94   place failures
  //                                  189:126  lane errors {data_q, data_i}
  //   pll_lock           none        3:0      core A, core B, upper left, lower left

  input  logic [132:0]     dp_status,
  input  logic [48:0]      coef_status,
  input  logic             tx_clk,
  input  logic [33:0]      tx_status,
  input  logic [3:0]       rx_clk,
  input  logic [3:0][189:0] rx_status,
  input  logic [3:0]       pll_lock
);

  // ==========================================================================
  // Snapshot words, event bits lowest
  // ==========================================================================

  typedef struct packed {
    logic             ack_toggle;
    logic             active_bank;
    logic [3:0][31:0] out_saturations;
    logic [31:0]      profile_start;
    logic [31:0]      overrun_count;
    logic [31:0]      update_count;
    logic [3:0][2:0]  arrival;
    logic [3:0]       arrival_valid;
    logic [3:0]       margin_fault;
    logic [3:0]       enabled;
    logic             restarting;
    logic             anchor_fault;
    logic             switch_cancelled;
    logic             switch_late;
    logic [3:0]       mute_event;
  } dp_word_t;

  typedef struct packed {
    logic        preparing;
    logic [15:0] max_cycles;
    logic [31:0] saturation_count;
  } coef_word_t;

  typedef struct packed {
    logic [31:0] slip_count;
    logic        margin_fault;
    logic        anchor_fault;
  } tx_word_t;

  typedef struct packed {
    logic [1:0][31:0] lane_errors;
    logic [31:0] place_failures;
    logic [27:0] skew_result;
    logic        result_toggle;
    logic [4:0]  pattern_status;
    logic        locked;
    logic [1:0]  slip;
    logic [6:0]  delay_setting;
    logic [15:0] lock_count;
    logic [31:0] frame_errors;
    logic        place_failure;
    logic        lane_error;
  } rx_word_t;

  localparam int DP_EVENTS = 7;
  localparam int TX_EVENTS = 1;
  localparam int RX_EVENTS = 2;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The request flop is outside the host reset, so the reset it starts is
  // a full cycle wide
  logic por_rst, host_rst;
  logic host_reset_request;
  logic host_reset_pulse = 1'b0;

  always_ff @(posedge usb_clk) host_reset_pulse <= host_reset_request;

  reset_sync por_sync  (.clk(usb_clk), .arst(por),                    .rst(por_rst));
  reset_sync host_sync (.clk(usb_clk), .arst(por || host_reset_pulse), .rst(host_rst));

  // ==========================================================================
  // Bridge pins
  // ==========================================================================

  logic [7:0] data_in, data_in_pin, data_out;
  logic       data_hiz;
  logic       rxf_n_pin, txe_n_pin;

  for (genvar b = 0; b < 8; b++) begin : g_data
    assign usb_data[b] = data_hiz ? 1'bz : data_out[b];
  end

  assign data_in_pin = usb_data;
  assign usb_siwu_n  = 1'b1;

  // The bridge's outputs may change as early as its clock edge, so the
  // inputs pass the zero-hold delay (59 steps, the SCLK_ZEROHOLD preset) and
  // 40 steps more for hold margin. The count is given as a value because
  // any DEL_VALUE, the default included, overrides a named mode in the
  // place-and-route tool.
  if (USB_INPUT_DELAY) begin : g_input_delay
`ifdef SYNTHESIS
    localparam int INPUT_DELAY_STEPS = 59 + 40;

    for (genvar b = 0; b < 8; b++) begin : g_data_delay
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_STEPS)) data_delay (
        .A(data_in_pin[b]), .Z(data_in[b])
      );
    end
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_STEPS)) rxf_delay (.A(usb_rxf_n), .Z(rxf_n_pin));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_STEPS)) txe_delay (.A(usb_txe_n), .Z(txe_n_pin));
`else
    assign data_in   = data_in_pin;
    assign rxf_n_pin = usb_rxf_n;
    assign txe_n_pin = usb_txe_n;
`endif
  end else begin : g_no_input_delay
    assign data_in   = data_in_pin;
    assign rxf_n_pin = usb_rxf_n;
    assign txe_n_pin = usb_txe_n;
  end

  // ==========================================================================
  // Bridge, parser, registers
  // ==========================================================================

  logic        rx_valid, rx_ready, tx_valid, tx_ready;
  logic [7:0]  rx_data, tx_data;
  logic        bus_write, bus_read, bus_read_valid;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic        protocol_error, command_timeout, command_done;
  logic [23:0] idle_limit;
  logic        pm_write, los_write;
  // Bit 8 of the word selects the memory and is decoded in the registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  pm_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] pm_write_data, pm_read_data;
  logic [17:0] los_read_data;

  // Reading stops one cycle ahead of a host reset, so that no byte moves
  // while the parser is held
  usb_bridge bridge (
    .clk(usb_clk), .rst(por_rst), .hold(host_rst || host_reset_request),
    .usb_data_in(data_in), .usb_data_out(data_out), .usb_data_hiz(data_hiz),
    .usb_rxf_n(rxf_n_pin), .usb_txe_n(txe_n_pin),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_ready(rx_ready),
    .tx_valid(tx_valid), .tx_data(tx_data), .tx_ready(tx_ready)
  );

  cmd_parser parser (
    .clk(usb_clk), .rst(host_rst),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_ready(rx_ready),
    .tx_valid(tx_valid), .tx_data(tx_data), .tx_ready(tx_ready),
    .bus_write(bus_write), .bus_read(bus_read), .bus_address(bus_address),
    .bus_write_data(bus_write_data), .bus_read_data(bus_read_data),
    .bus_read_valid(bus_read_valid), .idle_limit(idle_limit),
    .protocol_error(protocol_error), .command_timeout(command_timeout), .command_done(command_done)
  );

  profile_mem profiles (
    .host_clk(usb_clk), .host_write(pm_write), .host_address({pm_address[9], pm_address[7:0]}),
    .host_write_data(pm_write_data), .host_read_data(pm_read_data),
    .coef_clk(coef_clk), .coef_address(coef_pm_addr), .coef_read_data(coef_pm_data),
    .dp_clk(dp_clk), .dp_address(dp_pm_addr), .dp_read_data(dp_pm_data)
  );

  los_mem los_matrices (
    .host_clk(usb_clk), .host_write(los_write), .host_address({pm_address[9], pm_address[7:0]}),
    .host_write_data(pm_write_data[17:0]), .host_read_data(los_read_data),
    .coef_clk(coef_clk), .coef_address(coef_lm_addr), .coef_read_data(coef_lm_data)
  );

  // ==========================================================================
  // Datapath status
  // ==========================================================================

  // Saturated samples are counted here in the datapath domain from power-up,
  // so a datapath reset does not clear them
  logic [3:0][31:0] saturation_counts = '0;
  dp_word_t         dp_source;

  always_ff @(posedge dp_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (dp_status[99] && dp_status[100+j]) saturation_counts[j] <= saturation_counts[j] + 1'b1;
    end
  end

  // The switch acknowledge and the bank travel in the status word, so that
  // the host sees them in step with the update count and profile start
  always_comb begin
    dp_source.ack_toggle       = ack_toggle;
    dp_source.active_bank      = active_bank;
    dp_source.out_saturations  = saturation_counts;
    dp_source.profile_start    = dp_status[95:64];
    dp_source.overrun_count    = dp_status[63:32];
    dp_source.update_count     = dp_status[31:0];
    dp_source.arrival          = dp_status[127:116];
    dp_source.arrival_valid    = dp_status[115:112];
    dp_source.margin_fault     = dp_status[111:108];
    dp_source.enabled          = dp_status[107:104];
    dp_source.restarting       = dp_status[96];
    dp_source.anchor_fault     = dp_status[97];
    dp_source.switch_cancelled = dp_status[98];
    dp_source.switch_late      = dp_status[132];
    dp_source.mute_event       = dp_status[131:128];
  end

  // ==========================================================================
  // Snapshots
  // ==========================================================================

  // Only the fields that set sticky bits are read from the incoming words,
  // and the event bits are not kept after the load
  /* verilator lint_off UNUSEDSIGNAL */
  dp_word_t        dp_now, dp_incoming;
  coef_word_t      coef_now, coef_incoming;
  tx_word_t        tx_now, tx_incoming;
  /* verilator lint_on UNUSEDSIGNAL */
  rx_word_t [3:0]  rx_now, rx_incoming;
  logic            dp_load, coef_load, tx_load;
  logic [3:0]      rx_load;
  logic [3:0]      rx_stale;

  /* verilator lint_off PINCONNECTEMPTY */
  status_snapshot #(.WIDTH($bits(dp_word_t)), .EVENTS(DP_EVENTS)) dp_snapshot (
    .src_clk(dp_clk), .src_status(dp_source),
    .dst_clk(usb_clk), .dst_rst(host_rst), .dst_status(dp_now),
    .dst_load(dp_load), .dst_incoming(dp_incoming), .dst_stale()
  );

  status_snapshot #(.WIDTH($bits(coef_word_t))) coef_snapshot (
    .src_clk(coef_clk), .src_status(coef_status),
    .dst_clk(usb_clk), .dst_rst(host_rst), .dst_status(coef_now),
    .dst_load(coef_load), .dst_incoming(coef_incoming), .dst_stale()
  );

  status_snapshot #(.WIDTH($bits(tx_word_t)), .EVENTS(TX_EVENTS)) tx_snapshot (
    .src_clk(tx_clk), .src_status({tx_status[31:0], tx_status[32], tx_status[33]}),
    .dst_clk(usb_clk), .dst_rst(host_rst), .dst_status(tx_now),
    .dst_load(tx_load), .dst_incoming(tx_incoming), .dst_stale()
  );

  // A receive port whose clock has stopped sends no snapshots, and its stale
  // LOCKED bit is then shown as clear
  for (genvar i = 0; i < 4; i++) begin : g_rx
    status_snapshot #(.WIDTH($bits(rx_word_t)), .EVENTS(RX_EVENTS)) rx_snapshot (
      .src_clk(rx_clk[i]), .src_status(rx_status[i]),
      .dst_clk(usb_clk), .dst_rst(host_rst), .dst_status(rx_now[i]),
      .dst_load(rx_load[i]), .dst_incoming(rx_incoming[i]), .dst_stale(rx_stale[i])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  logic [3:0] pll_lock_level;

  cdc_sync #(.WIDTH(4), .STAGES(2)) pll_sync (
    .clk(usb_clk), .d(pll_lock), .q(pll_lock_level)
  );

  // ==========================================================================
  // Sticky events
  // ==========================================================================

  logic [28:0] sticky_set;
  logic [3:0]  result_load;

  always_comb begin
    sticky_set        = '0;
    sticky_set[2]     = dp_load && dp_incoming.switch_cancelled;
    sticky_set[3]     = dp_load && (dp_incoming.overrun_count != dp_now.overrun_count);
    sticky_set[4]     = coef_load && (coef_incoming.saturation_count != coef_now.saturation_count);
    sticky_set[5]     = dp_load && (dp_incoming.out_saturations != dp_now.out_saturations);
    sticky_set[6]     = tx_load && (tx_incoming.slip_count != tx_now.slip_count);
    sticky_set[7]     = dp_load && dp_incoming.anchor_fault;
    sticky_set[8]     = tx_load && tx_incoming.anchor_fault;
    sticky_set[15:12] = dp_load ? dp_incoming.mute_event : 4'd0;
    sticky_set[28]    = dp_load && dp_incoming.switch_late;
    for (int i = 0; i < 4; i++) begin
      sticky_set[20+i] = rx_load[i] && rx_incoming[i].place_failure;
      sticky_set[24+i] = rx_load[i] && rx_incoming[i].lane_error;
      result_load[i]   = !host_rst && rx_load[i] && (rx_incoming[i].result_toggle != rx_now[i].result_toggle);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0]       locked_shown;
  logic [3:0][6:0]  delay_setting;
  logic [3:0][1:0]  slip;
  logic [3:0][15:0] lock_count;
  logic [3:0][31:0] frame_errors;
  logic [3:0][4:0]  pattern_status;
  logic [3:0][1:0][31:0] lane_errors;
  logic [3:0][31:0] place_failures;
  logic [3:0][27:0] result_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      locked_shown[i]  = rx_now[i].locked && !rx_stale[i];
      pattern_status[i] = rx_stale[i] ? 5'd0 : rx_now[i].pattern_status;
      lane_errors[i]    = rx_now[i].lane_errors;
      place_failures[i] = rx_now[i].place_failures;
      result_value[i]   = rx_incoming[i].skew_result;
      delay_setting[i] = rx_now[i].delay_setting;
      slip[i]          = rx_now[i].slip;
      lock_count[i]    = rx_now[i].lock_count;
      frame_errors[i]  = rx_now[i].frame_errors;
    end
  end

  // ==========================================================================
  // Anchor phase sequencer
  // ==========================================================================

  // Power-up reset only, so that a host reset neither cuts a step pulse nor
  // loses the offsets
  logic             phase_step_start, phase_step_pll, phase_step_direction, phase_step_busy;
  logic [4:0]       phase_step_count;
  logic [1:0][15:0] phase_offset;

  phase_step sequencer (
    .clk(usb_clk), .rst(por_rst),
    .start(phase_step_start), .pll(phase_step_pll), .direction(phase_step_direction),
    .count(phase_step_count), .busy(phase_step_busy), .offset(phase_offset),
    .phase_select(phase_select), .phase_direction(phase_direction),
    .phase_step_n(phase_step_n), .phase_load_n(phase_load_n)
  );

  host_regs #(.RELEASE_DEFAULT(RELEASE_DEFAULT), .AGE_DEFAULT(AGE_DEFAULT)) registers (
    .clk(usb_clk), .rst(host_rst), .por_rst(por_rst),
    .bus_write(bus_write), .bus_read(bus_read), .bus_address(bus_address),
    .bus_write_data(bus_write_data), .bus_read_data(bus_read_data),
    .bus_read_valid(bus_read_valid),
    .protocol_error(protocol_error), .command_timeout(command_timeout), .command_done(command_done),
    .host_reset_request(host_reset_request), .idle_limit(idle_limit),
    .soft_reset(soft_reset), .release_cycle(release_cycle), .release_age(release_age), .trim(trim),
    .phase_step_start(phase_step_start), .phase_step_pll(phase_step_pll),
    .phase_step_direction(phase_step_direction), .phase_step_count(phase_step_count),
    .phase_step_busy(phase_step_busy), .phase_offset(phase_offset),
    .switch_toggle(switch_toggle), .switch_at(switch_at), .switch_timed(switch_timed),
    .switch_keep(switch_keep), .cancel_toggle(cancel_toggle),
    .dp_ack_toggle(dp_now.ack_toggle), .dp_active_bank(dp_now.active_bank),
    .pm_write(pm_write), .pm_address(pm_address), .pm_write_data(pm_write_data),
    .pm_read_data(pm_read_data), .los_write(los_write), .los_read_data(los_read_data),
    .locked(locked_shown), .enabled(dp_now.enabled), .margin_fault(dp_now.margin_fault),
    .tx_margin_fault(tx_now.margin_fault), .restarting(dp_now.restarting),
    .preparing(coef_now.preparing), .pll_lock(pll_lock_level),
    .arrival(dp_now.arrival), .arrival_valid(dp_now.arrival_valid),
    .delay_setting(delay_setting), .slip(slip), .lock_count(lock_count),
    .frame_errors(frame_errors), .out_saturations(dp_now.out_saturations),
    .coef_overruns(dp_now.overrun_count), .update_count(dp_now.update_count),
    .profile_start(dp_now.profile_start), .coef_saturations(coef_now.saturation_count),
    .tx_slips(tx_now.slip_count), .coef_max_cycles(coef_now.max_cycles),
    .sticky_set(sticky_set),
    .rx_pattern_setting(rx_pattern_setting), .rx_setting_toggles(rx_setting_toggles),
    .rx_error_clear(rx_error_clear), .tx_pattern_setting(tx_pattern_setting),
    .tx_setting_toggle(tx_setting_toggle), .result_load(result_load), .result_value(result_value),
    .pattern_status(pattern_status), .lane_errors(lane_errors), .place_failures(place_failures)
  );

endmodule
