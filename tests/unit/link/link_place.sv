// ============================================================================
// link_place.sv  Placement test top: clocks, four receive ports, transmit
// ============================================================================

module link_place (
  input  logic       ref_clk,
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
  // Core clocks and datapath timing
  // ==========================================================================

  logic tx_eclk;
  logic coef_clk;
  logic tx_anchor;
  logic pll_a_locked;
  logic dp_clk;
  logic dp_anchor;
  logic pll_b_locked;
  logic dp_rst;
  logic [2:0] anchor_sync;
  logic [2:0] phase;
  logic       tick;

  fce_clocks clocks (
    .ref_clk(ref_clk), .tx_eclk(tx_eclk), .coef_clk(coef_clk), .tx_anchor(tx_anchor),
    .pll_a_locked(pll_a_locked), .dp_clk(dp_clk), .dp_anchor(dp_anchor),
    .pll_b_locked(pll_b_locked)
  );

  reset_sync #(.STAGES(3)) dp_reset (.clk(dp_clk), .arst(!pll_b_locked), .rst(dp_rst));

  always_ff @(posedge dp_clk) begin
    anchor_sync <= {anchor_sync[1:0], dp_anchor};
    if (anchor_sync[1] && !anchor_sync[2]) phase <= 3'd1;
    else phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  end

  assign tick = (phase == 3'd0);

  // ==========================================================================
  // Receive ports
  // ==========================================================================

  logic [3:0][31:0] sample;
  logic [3:0]       enabled;

  rx_link #(.PORT(0)) rx0 (
    .pin_clk(rx_clk[0]), .pin_frame(rx_frame[0]), .pin_data_i(rx_data_i[0]),
    .pin_data_q(rx_data_q[0]), .dp_clk(dp_clk), .dp_rst(dp_rst), .phase(phase), .tick(tick),
    .sample(sample[0]), .enabled(enabled[0])
  );
  rx_link #(.PORT(3)) rx3 (
    .pin_clk(rx_clk[3]), .pin_frame(rx_frame[3]), .pin_data_i(rx_data_i[3]),
    .pin_data_q(rx_data_q[3]), .dp_clk(dp_clk), .dp_rst(dp_rst), .phase(phase), .tick(tick),
    .sample(sample[3]), .enabled(enabled[3])
  );
  rx_link #(.PORT(1)) rx1 (
    .pin_clk(rx_clk[1]), .pin_frame(rx_frame[1]), .pin_data_i(rx_data_i[1]),
    .pin_data_q(rx_data_q[1]), .dp_clk(dp_clk), .dp_rst(dp_rst), .phase(phase), .tick(tick),
    .sample(sample[1]), .enabled(enabled[1])
  );
  rx_link #(.PORT(2)) rx2 (
    .pin_clk(rx_clk[2]), .pin_frame(rx_frame[2]), .pin_data_i(rx_data_i[2]),
    .pin_data_q(rx_data_q[2]), .dp_clk(dp_clk), .dp_rst(dp_rst), .phase(phase), .tick(tick),
    .sample(sample[2]), .enabled(enabled[2])
  );

  // ==========================================================================
  // Transmit: each input looped to its output at the tick
  // ==========================================================================

  logic [3:0][31:0] out_sample;
  logic             out_valid;
  logic             tx_clk_out;
  logic [31:0]      slip_count;
  logic             margin_fault;
  logic             anchor_fault;

  always_ff @(posedge dp_clk) begin
    out_valid <= tick;
    for (int j = 0; j < 4; j++) out_sample[j] <= enabled[j] ? sample[j] : 32'd0;
  end

  tx_path transmit (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .out_sample(out_sample), .out_valid(out_valid),
    .tx_eclk(tx_eclk), .tx_arst(!pll_a_locked), .anchor(tx_anchor),
    .pin_clk(tx_clk), .pin_frame(tx_frame), .pin_data_i(tx_data_i), .pin_data_q(tx_data_q),
    .tx_clk_out(tx_clk_out), .slip_count(slip_count), .margin_fault(margin_fault),
    .anchor_fault(anchor_fault), .pattern_setting('0), .setting_toggle(1'b0)
  );

endmodule

// ============================================================================
// Receive port with its release, as the top level wires them
// ============================================================================

module rx_link #(
  parameter int PORT = 0
) (
  input  logic        pin_clk,
  input  logic        pin_frame,
  input  logic        pin_data_i,
  input  logic        pin_data_q,
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic [2:0]  phase,
  input  logic        tick,
  output logic [31:0] sample,
  output logic        enabled
);

  logic        word_clk;
  logic        clock_toggle;
  logic [4:0]  wr_ptr_gray;
  logic [3:0]  rd_addr;
  logic [32:0] rd_data;
  logic        locked;
  logic [31:0] frame_errors;
  logic [15:0] lock_count;
  logic [6:0]  delay_setting;
  logic [1:0]  slip;
  logic        pll_locked;
  logic        clock_lost;
  logic [11:0] count;
  logic [2:0]  arrival;
  logic        arrival_valid;
  logic        margin_fault;
  logic        mute_event;

  rx_port #(.PORT(PORT)) receive (
    .pin_clk(pin_clk), .pin_frame(pin_frame), .pin_data_i(pin_data_i), .pin_data_q(pin_data_q),
    .arst(clock_lost || dp_rst), .trim(21'd0), .word_clk(word_clk), .clock_toggle(clock_toggle),
    .wr_ptr_gray(wr_ptr_gray), .rd_addr(rd_addr), .rd_data(rd_data), .locked(locked),
    .frame_errors(frame_errors), .lock_count(lock_count), .delay_setting(delay_setting),
    .slip(slip), .pll_locked(pll_locked), .pattern_setting(63'd0), .setting_toggles(3'd0), .error_clear(1'b0),
    .skew_result(), .result_toggle(), .pattern_status(), .lane_errors(), .place_failures()
  );

  rx_release release_ring (
    .clk(dp_clk), .rst(dp_rst), .phase(phase), .tick(tick), .release_cycle(3'd2), .release_age(1'b0),
    .wr_ptr_gray(wr_ptr_gray), .rd_addr(rd_addr), .rd_data(rd_data), .locked(locked),
    .clock_toggle(clock_toggle), .clock_lost(clock_lost), .sample(sample), .count(count),
    .enabled(enabled), .arrival(arrival), .arrival_valid(arrival_valid),
    .margin_fault(margin_fault), .mute_event(mute_event)
  );

endmodule
