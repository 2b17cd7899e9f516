// ============================================================================
// fce_top.sv  Wobbegong FCE top level for the LFE5U-85F
// ============================================================================

module fce_top
  import fce_pkg::*;
#(
  // Receive release cycles and sample ages, port 3 to 0, and the transmit
  // read cycle, from the arrivals of the testbench's sources with the routed
  // reference and anchor routes. Of the settings that release every port
  // into one tick, these stay legal over the widest range of the reference
  // route to core PLL B. A board overwrites the release settings with its own.
  parameter logic [11:0]     RELEASE_DEFAULT = {3'd1, 3'd1, 3'd0, 3'd0},
  parameter logic [3:0]      AGE_DEFAULT     = 4'b0000,
  parameter int              TX_READ_CYCLE   = 2
) (
  input  logic       ref_clk,

  input  logic       usb_clk,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  input  logic [3:0] rx_clk,
  input  logic [3:0] rx_frame,
  input  logic [3:0] rx_data_i,
  input  logic [3:0] rx_data_q,

  output logic [3:0] tx_clk,
  output logic [3:0] tx_frame,
  output logic [3:0] tx_data_i,
  output logic [3:0] tx_data_q
);

  // ==========================================================================
  // Core clocks
  // ==========================================================================

  logic tx_eclk, coef_clk, tx_anchor, pll_a_locked;
  logic dp_clk, dp_anchor, pll_b_locked;
  logic [1:0] phase_select, phase_step_n;
  logic       phase_direction, phase_load_n;

  fce_clocks clocks (
    .ref_clk         (ref_clk),
    .tx_eclk         (tx_eclk),
    .coef_clk        (coef_clk),
    .tx_anchor       (tx_anchor),
    .pll_a_locked    (pll_a_locked),
    .dp_clk          (dp_clk),
    .dp_anchor       (dp_anchor),
    .pll_b_locked    (pll_b_locked),
    .phase_select    (phase_select),
    .phase_direction (phase_direction),
    .phase_step_n    (phase_step_n),
    .phase_load_n    (phase_load_n)
  );

  // ==========================================================================
  // Host power-up reset
  // ==========================================================================

  // The bridge clock is the only one that runs without a PLL, so the host
  // domain counts its own power-up delay from the configuration init value.
  logic [7:0] host_por_count = '0;
  logic       host_por;

  always_ff @(posedge usb_clk)
    if (host_por_count != '1) host_por_count <= host_por_count + 1'b1;

  assign host_por = (host_por_count != '1);

  // ==========================================================================
  // Host bridge, registers, profile memory
  // ==========================================================================

  logic [6:0]       soft_reset;
  logic [3:0][2:0]  release_cycle;
  logic [3:0]       release_age;
  logic [3:0][20:0] trim;
  logic             switch_toggle, ack_toggle, active_bank;
  logic [31:0]      switch_at;
  logic             switch_timed, switch_keep, cancel_toggle;

  logic [8:0]       coef_pm_addr, dp_pm_addr;
  logic [31:0]      coef_pm_data, dp_pm_data;
  logic [8:0]       coef_lm_addr;
  logic [17:0]      coef_lm_data;

  logic [132:0]     dp_status;
  logic [48:0]      coef_status;
  logic [33:0]      tx_status;
  logic [3:0][189:0] rx_status;
  logic [3:0][62:0] rx_pattern_setting;
  logic [3:0][2:0]  rx_setting_toggles;
  logic [3:0]       rx_error_clear;
  logic [3:0][33:0] tx_pattern_setting;
  logic             tx_setting_toggle;
  logic [3:0]       pll_lock;
  logic             tx_word_clk;
  logic [3:0]       rx_word_clk;

  host_top #(.RELEASE_DEFAULT(RELEASE_DEFAULT), .AGE_DEFAULT(AGE_DEFAULT)) host (
    .usb_clk       (usb_clk),
    .por           (host_por),
    .usb_data      (usb_data),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .soft_reset    (soft_reset),
    .release_cycle (release_cycle),
    .release_age   (release_age),
    .trim          (trim),
    .rx_pattern_setting (rx_pattern_setting),
    .rx_setting_toggles (rx_setting_toggles),
    .rx_error_clear     (rx_error_clear),
    .tx_pattern_setting (tx_pattern_setting),
    .tx_setting_toggle  (tx_setting_toggle),
    .phase_select    (phase_select),
    .phase_direction (phase_direction),
    .phase_step_n    (phase_step_n),
    .phase_load_n    (phase_load_n),
    .switch_toggle (switch_toggle),
    .switch_at     (switch_at),
    .switch_timed  (switch_timed),
    .switch_keep   (switch_keep),
    .cancel_toggle (cancel_toggle),
    .ack_toggle    (ack_toggle),
    .active_bank   (active_bank),
    .coef_clk      (coef_clk),
    .coef_pm_addr  (coef_pm_addr),
    .coef_pm_data  (coef_pm_data),
    .coef_lm_addr  (coef_lm_addr),
    .coef_lm_data  (coef_lm_data),
    .dp_clk        (dp_clk),
    .dp_pm_addr    (dp_pm_addr),
    .dp_pm_data    (dp_pm_data),
    .dp_status     (dp_status),
    .coef_status   (coef_status),
    .tx_clk        (tx_word_clk),
    .tx_status     (tx_status),
    .rx_clk        (rx_word_clk),
    .rx_status     (rx_status),
    .pll_lock      (pll_lock)
  );

  // ==========================================================================
  // Domain resets
  // ==========================================================================

  logic dp_rst, coef_rst;

  reset_sync dp_reset (
    .clk (dp_clk),
    .arst(soft_reset[5] || !pll_b_locked),
    .rst (dp_rst)
  );

  reset_sync coef_reset (
    .clk (coef_clk),
    .arst(soft_reset[6] || !pll_a_locked),
    .rst (coef_rst)
  );

  // ==========================================================================
  // Receive ports
  // ==========================================================================

  logic [3:0]        clock_lost;
  logic [3:0]        clock_toggle;
  logic [3:0][4:0]   wr_ptr_gray;
  logic [3:0][3:0]   rd_addr;
  logic [3:0][32:0]  rd_data;
  logic [3:0]        locked;
  logic [3:0][31:0]  frame_errors;
  logic [3:0][15:0]  lock_count;
  logic [3:0][6:0]   delay_setting;
  logic [3:0][1:0]   slip;
  logic [3:0][27:0]  skew_result;
  logic [3:0]        result_toggle;
  logic [3:0][4:0]   pattern_status;
  logic [3:0][1:0]   pattern_events;
  logic [3:0][1:0][31:0] lane_errors;
  logic [3:0][31:0]  place_failures;
  // Ports 0 and 1 have no PLL and tie their lock high
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        rx_pll_locked;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_port #(.PORT(0)) rx_port0 (
    .pin_clk(rx_clk[0]), .pin_frame(rx_frame[0]), .pin_data_i(rx_data_i[0]), .pin_data_q(rx_data_q[0]),
    .arst(soft_reset[0] || clock_lost[0]), .trim(trim[0]),
    .word_clk(rx_word_clk[0]), .clock_toggle(clock_toggle[0]), .wr_ptr_gray(wr_ptr_gray[0]),
    .rd_addr(rd_addr[0]), .rd_data(rd_data[0]), .locked(locked[0]), .frame_errors(frame_errors[0]),
    .lock_count(lock_count[0]), .delay_setting(delay_setting[0]), .slip(slip[0]),
    .pll_locked(rx_pll_locked[0]),
    .pattern_setting(rx_pattern_setting[0]), .setting_toggles(rx_setting_toggles[0]),
    .error_clear(rx_error_clear[0]),
    .skew_result(skew_result[0]), .result_toggle(result_toggle[0]),
    .pattern_status(pattern_status[0]), .pattern_events(pattern_events[0]), .lane_errors(lane_errors[0]),
    .place_failures(place_failures[0])
  );

  rx_port #(.PORT(1)) rx_port1 (
    .pin_clk(rx_clk[1]), .pin_frame(rx_frame[1]), .pin_data_i(rx_data_i[1]), .pin_data_q(rx_data_q[1]),
    .arst(soft_reset[1] || clock_lost[1]), .trim(trim[1]),
    .word_clk(rx_word_clk[1]), .clock_toggle(clock_toggle[1]), .wr_ptr_gray(wr_ptr_gray[1]),
    .rd_addr(rd_addr[1]), .rd_data(rd_data[1]), .locked(locked[1]), .frame_errors(frame_errors[1]),
    .lock_count(lock_count[1]), .delay_setting(delay_setting[1]), .slip(slip[1]),
    .pll_locked(rx_pll_locked[1]),
    .pattern_setting(rx_pattern_setting[1]), .setting_toggles(rx_setting_toggles[1]),
    .error_clear(rx_error_clear[1]),
    .skew_result(skew_result[1]), .result_toggle(result_toggle[1]),
    .pattern_status(pattern_status[1]), .pattern_events(pattern_events[1]), .lane_errors(lane_errors[1]),
    .place_failures(place_failures[1])
  );

  rx_port #(.PORT(2)) rx_port2 (
    .pin_clk(rx_clk[2]), .pin_frame(rx_frame[2]), .pin_data_i(rx_data_i[2]), .pin_data_q(rx_data_q[2]),
    .arst(soft_reset[2] || clock_lost[2]), .trim(trim[2]),
    .word_clk(rx_word_clk[2]), .clock_toggle(clock_toggle[2]), .wr_ptr_gray(wr_ptr_gray[2]),
    .rd_addr(rd_addr[2]), .rd_data(rd_data[2]), .locked(locked[2]), .frame_errors(frame_errors[2]),
    .lock_count(lock_count[2]), .delay_setting(delay_setting[2]), .slip(slip[2]),
    .pll_locked(rx_pll_locked[2]),
    .pattern_setting(rx_pattern_setting[2]), .setting_toggles(rx_setting_toggles[2]),
    .error_clear(rx_error_clear[2]),
    .skew_result(skew_result[2]), .result_toggle(result_toggle[2]),
    .pattern_status(pattern_status[2]), .pattern_events(pattern_events[2]), .lane_errors(lane_errors[2]),
    .place_failures(place_failures[2])
  );

  rx_port #(.PORT(3)) rx_port3 (
    .pin_clk(rx_clk[3]), .pin_frame(rx_frame[3]), .pin_data_i(rx_data_i[3]), .pin_data_q(rx_data_q[3]),
    .arst(soft_reset[3] || clock_lost[3]), .trim(trim[3]),
    .word_clk(rx_word_clk[3]), .clock_toggle(clock_toggle[3]), .wr_ptr_gray(wr_ptr_gray[3]),
    .rd_addr(rd_addr[3]), .rd_data(rd_data[3]), .locked(locked[3]), .frame_errors(frame_errors[3]),
    .lock_count(lock_count[3]), .delay_setting(delay_setting[3]), .slip(slip[3]),
    .pll_locked(rx_pll_locked[3]),
    .pattern_setting(rx_pattern_setting[3]), .setting_toggles(rx_setting_toggles[3]),
    .error_clear(rx_error_clear[3]),
    .skew_result(skew_result[3]), .result_toggle(result_toggle[3]),
    .pattern_status(pattern_status[3]), .pattern_events(pattern_events[3]), .lane_errors(lane_errors[3]),
    .place_failures(place_failures[3])
  );

  for (genvar port = 0; port < PORTS; port++) begin : rx_status_words
    assign rx_status[port] = {lane_errors[port], place_failures[port], skew_result[port], result_toggle[port],
                              pattern_status[port], locked[port], slip[port], delay_setting[port], lock_count[port],
                              frame_errors[port], pattern_events[port]};
  end

  assign pll_lock = {rx_pll_locked[3], rx_pll_locked[2], pll_b_locked, pll_a_locked};

  // ==========================================================================
  // Datapath domain
  // ==========================================================================

  logic [2:0]        phase;
  logic              tick;

  logic [3:0][31:0]  in_sample;
  logic [3:0][11:0]  in_count;
  logic [3:0]        enabled;
  logic [3:0][2:0]   arrival;
  logic [3:0]        arrival_valid;
  logic [3:0]        margin_fault;
  logic [3:0]        mute_event;

  for (genvar port = 0; port < PORTS; port++) begin : receive_release
    rx_release release_port (
      .clk          (dp_clk),
      .rst          (dp_rst),
      .phase        (phase),
      .tick         (tick),
      .release_cycle(release_cycle[port]),
      .release_age  (release_age[port]),
      .wr_ptr_gray  (wr_ptr_gray[port]),
      .rd_addr      (rd_addr[port]),
      .rd_data      (rd_data[port]),
      .locked       (locked[port]),
      .clock_toggle (clock_toggle[port]),
      .clock_lost   (clock_lost[port]),
      .sample       (in_sample[port]),
      .count        (in_count[port]),
      .enabled      (enabled[port]),
      .arrival      (arrival[port]),
      .arrival_valid(arrival_valid[port]),
      .margin_fault (margin_fault[port]),
      .mute_event   (mute_event[port])
    );
  end

  // Coefficient handshake and memory
  logic        req_toggle, req_bank, done_toggle;
  logic [31:0] req_index, done_index;
  logic [2:0]  req_cmd;
  logic        cm_wr_en;
  logic [7:0]  cm_wr_addr;
  logic [75:0] cm_wr_data;

  // Parameters of the active profile
  logic [95:0][11:0] delay;
  logic [19:0][33:0] coef_stream;
  logic [3:0][17:0]  gain, noise_level;
  logic              noise_reseed, output_zero;
  logic [63:0]       seed;

  logic [31:0] update_count, overrun_count, profile_start;
  logic        restarting, dp_anchor_fault, switch_cancelled_event, switch_late_event;

  dp_control control (
    .clk                   (dp_clk),
    .rst                   (dp_rst),
    .anchor                (dp_anchor),
    .phase                 (phase),
    .tick                  (tick),
    .switch_toggle         (switch_toggle),
    .switch_at             (switch_at),
    .switch_timed          (switch_timed),
    .switch_keep           (switch_keep),
    .cancel_toggle         (cancel_toggle),
    .ack_toggle            (ack_toggle),
    .active_bank           (active_bank),
    .req_toggle            (req_toggle),
    .req_index             (req_index),
    .req_cmd               (req_cmd),
    .req_bank              (req_bank),
    .done_toggle           (done_toggle),
    .done_index            (done_index),
    .cm_wr_clk             (coef_clk),
    .cm_wr_en              (cm_wr_en),
    .cm_wr_addr            (cm_wr_addr),
    .cm_wr_data            (cm_wr_data),
    .pm_rd_addr            (dp_pm_addr),
    .pm_rd_data            (dp_pm_data),
    .delay                 (delay),
    .coef_stream           (coef_stream),
    .gain                  (gain),
    .noise_level           (noise_level),
    .noise_reseed          (noise_reseed),
    .seed                  (seed),
    .output_zero           (output_zero),
    .update_count          (update_count),
    .overrun_count         (overrun_count),
    .profile_start         (profile_start),
    .restarting            (restarting),
    .anchor_fault          (dp_anchor_fault),
    .switch_cancelled_event(switch_cancelled_event),
    .switch_late_event     (switch_late_event)
  );

  logic [3:0][31:0] out_sample;
  logic             out_valid;
  logic [3:0]       out_saturated;

  dp_core core (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .phase        (phase),
    .tick         (tick),
    .in_sample    (in_sample),
    .in_count     (in_count),
    .delay        (delay),
    .coef_stream  (coef_stream),
    .gain         (gain),
    .noise_level  (noise_level),
    .noise_reseed (noise_reseed),
    .seed         (seed),
    .output_zero  (output_zero),
    .out_sample   (out_sample),
    .out_valid    (out_valid),
    .out_saturated(out_saturated)
  );

  always_comb begin
    dp_status             = '0;
    dp_status[31:0]       = update_count;
    dp_status[63:32]      = overrun_count;
    dp_status[95:64]      = profile_start;
    dp_status[96]         = restarting;
    dp_status[97]         = dp_anchor_fault;
    dp_status[98]         = switch_cancelled_event;
    dp_status[99]         = out_valid;
    dp_status[103:100]    = out_saturated;
    dp_status[107:104]    = enabled;
    dp_status[111:108]    = margin_fault;
    dp_status[115:112]    = arrival_valid;
    dp_status[127:116]    = arrival;
    dp_status[131:128]    = mute_event;
    dp_status[132]        = switch_late_event;
  end

  // ==========================================================================
  // Coefficient domain
  // ==========================================================================

  logic [31:0] coef_saturations;
  logic [15:0] max_cycles;
  logic        preparing;

  coef_top coefficients (
    .clk             (coef_clk),
    .rst             (coef_rst),
    .req_toggle      (req_toggle),
    .req_index       (req_index),
    .req_cmd         (req_cmd),
    .req_bank        (req_bank),
    .done_toggle     (done_toggle),
    .done_index      (done_index),
    .pm_rd_addr      (coef_pm_addr),
    .pm_rd_data      (coef_pm_data),
    .cm_wr_en        (cm_wr_en),
    .cm_wr_addr      (cm_wr_addr),
    .cm_wr_data      (cm_wr_data),
    .saturation_count(coef_saturations),
    .max_cycles      (max_cycles),
    .preparing       (preparing),
    .lm_rd_addr      (coef_lm_addr),
    .lm_rd_data      (coef_lm_data)
  );

  assign coef_status = {preparing, max_cycles, coef_saturations};

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  // The ring write waits for the tick after the core's output, so the pointer
  // arrives in the transmit domain at a time set by the two anchors alone and
  // never by the core's pipeline depth.
  logic [3:0][31:0] ring_sample;
  logic             ring_pending;
  logic             ring_write;

  always_ff @(posedge dp_clk) begin
    if (out_valid) ring_sample <= out_sample;

    if (dp_rst)         ring_pending <= 1'b0;
    else if (out_valid) ring_pending <= 1'b1;
    else if (tick)      ring_pending <= 1'b0;
  end

  assign ring_write = tick && ring_pending;

  logic [31:0] tx_slips;
  logic        tx_margin_fault, tx_anchor_fault;

  tx_path #(.READ_CYCLE(TX_READ_CYCLE)) transmit (
    .dp_clk      (dp_clk),
    .dp_rst      (dp_rst),
    .out_sample  (ring_sample),
    .out_valid   (ring_write),
    .tx_eclk     (tx_eclk),
    .tx_arst     (soft_reset[4] || !pll_a_locked),
    .anchor      (tx_anchor),
    .pin_clk     (tx_clk),
    .pin_frame   (tx_frame),
    .pin_data_i  (tx_data_i),
    .pin_data_q  (tx_data_q),
    .tx_clk_out  (tx_word_clk),
    .slip_count  (tx_slips),
    .margin_fault(tx_margin_fault),
    .anchor_fault(tx_anchor_fault),
    .pattern_setting(tx_pattern_setting),
    .setting_toggle (tx_setting_toggle)
  );

  assign tx_status = {tx_anchor_fault, tx_margin_fault, tx_slips};

endmodule
