// ============================================================================
// coef_top.sv  Coefficient domain: Doppler engines and correlation
// ============================================================================

module coef_top #(
  parameter TABLE_FILE = "rtl/tables/sine_quarter.mem"
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         req_toggle,
  input  logic [31:0]  req_index,
  input  logic [2:0]   req_cmd,
  input  logic         req_bank,
  output logic         done_toggle,
  output logic [31:0]  done_index,
  output logic [8:0]   pm_rd_addr,
  input  logic [31:0]  pm_rd_data,
  output logic         cm_wr_en,
  output logic [7:0]   cm_wr_addr,
  output logic [75:0]  cm_wr_data,
  output logic [31:0]  saturation_count,
  output logic [15:0]  max_cycles,
  output logic         preparing,
  output logic [8:0]   lm_rd_addr,
  input  logic [17:0]  lm_rd_data
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic       prepare_start, load_start, prepare_bank, shadow_half, prepare_finished;
  logic       issue, step_zero, anchor, active_half;
  logic [8:0] oscillator;
  logic       product_start, switch_mode, kept_valid, set_half, matrix_load, product_finished;
  logic       zero_wr_en;
  logic [7:0] zero_wr_addr;
  logic       product_abort;

  coef_seq sequence_control (
    .clk(clk), .rst(rst),
    .req_toggle(req_toggle), .req_index(req_index), .req_cmd(req_cmd), .req_bank(req_bank),
    .done_toggle(done_toggle), .done_index(done_index),
    .prepare_start(prepare_start), .load_start(load_start), .prepare_bank(prepare_bank),
    .shadow_half(shadow_half), .prepare_finished(prepare_finished),
    .issue(issue), .oscillator(oscillator), .step_zero(step_zero), .anchor(anchor),
    .active_half(active_half),
    .product_start(product_start), .switch_mode(switch_mode), .kept_valid(kept_valid),
    .set_half(set_half), .matrix_load(matrix_load), .product_finished(product_finished),
    .zero_wr_en(zero_wr_en), .zero_wr_addr(zero_wr_addr), .product_abort(product_abort),
    .max_cycles(max_cycles)
  );

  // ==========================================================================
  // Preparation
  // ==========================================================================

  logic [3:0]        param_wr_en;
  logic [9:0]        param_wr_addr;
  logic [67:0]       param_wr_data;
  logic [15:0][35:0] rrx_shadow, rtx_shadow;
  logic [5:0][17:0]  amplitude_shadow;

  osc_prep #(.TABLE_FILE(TABLE_FILE)) preparation (
    .clk(clk), .rst(rst),
    .start(prepare_start), .load(load_start), .bank(prepare_bank), .shadow_half(shadow_half),
    .busy(preparing), .finished(prepare_finished),
    .pm_rd_addr(pm_rd_addr), .pm_rd_data(pm_rd_data),
    .param_wr_en(param_wr_en), .param_wr_addr(param_wr_addr), .param_wr_data(param_wr_data),
    .rrx(rrx_shadow), .rtx(rtx_shadow), .amplitude(amplitude_shadow)
  );

  // ==========================================================================
  // Doppler engines, rows 0-1 and 2-3
  // ==========================================================================

  logic [3:0]       gain_valid;
  logic [3:0][4:0]  gain_index;
  logic [3:0][17:0] gain_re, gain_im;
  logic [3:0][1:0]  gain_clamps;

  // Engine 0, lane 0 forms the LOS phasors
  logic [1:0]       phasor_valid;
  logic [1:0][2:0]  phasor_tap;
  logic [1:0][17:0] phasor_cosine, phasor_sine;

  /* verilator lint_off UNUSEDSIGNAL */
  logic             unused_valid;
  logic [2:0]       unused_tap;
  logic [17:0]      unused_cosine, unused_sine;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_valid  = phasor_valid[1];
  assign unused_tap    = phasor_tap[1];
  assign unused_cosine = phasor_cosine[1];
  assign unused_sine   = phasor_sine[1];

  for (genvar e = 0; e < 2; e++) begin : engines
    doppler_engine #(.TABLE_FILE(TABLE_FILE), .LOS_PHASORS(e == 0)) engine (
      .clk(clk),
      .issue(issue), .oscillator(oscillator), .step_zero(step_zero), .anchor(anchor),
      .active_half(active_half),
      .param_wr_en(param_wr_en[2*e +: 2]), .param_wr_addr(param_wr_addr),
      .param_wr_data(param_wr_data),
      .gain_valid(gain_valid[2*e +: 2]), .gain_index(gain_index[2*e +: 2]),
      .gain_re(gain_re[2*e +: 2]), .gain_im(gain_im[2*e +: 2]),
      .gain_clamps(gain_clamps[2*e +: 2]),
      .los_valid(phasor_valid[e]), .los_tap(phasor_tap[e]),
      .los_cosine(phasor_cosine[e]), .los_sine(phasor_sine[e])
    );
  end

  // ==========================================================================
  // Correlation product and set writes
  // ==========================================================================

  logic        product_wr_en;
  logic [7:0]  product_wr_addr;
  logic [75:0] product_wr_data;
  logic [3:0]  product_clamps;
  logic        los_fill;
  logic [2:0]  los_fill_tap;
  logic [3:0]  los_word_addr;
  logic [1:0][35:0] los_word_data;

  corr_product correlation (
    .clk(clk), .rst(rst || product_abort),
    .start(product_start), .switch_mode(switch_mode), .kept_valid(kept_valid),
    .set_half(set_half), .finished(product_finished),
    .gain_valid(gain_valid), .gain_index(gain_index), .gain_re(gain_re), .gain_im(gain_im),
    .matrix_load(matrix_load), .rrx_shadow(rrx_shadow), .rtx_shadow(rtx_shadow),
    .amplitude_shadow(amplitude_shadow),
    .cm_wr_en(product_wr_en), .cm_wr_addr(product_wr_addr), .cm_wr_data(product_wr_data),
    .clamp_count(product_clamps),
    .phasor_valid(phasor_valid[0]), .phasor_tap(phasor_tap[0]),
    .phasor_cosine(phasor_cosine[0]), .phasor_sine(phasor_sine[0]),
    .los_fill(los_fill), .los_fill_tap(los_fill_tap),
    .los_word_addr(los_word_addr), .los_word_data(los_word_data)
  );

  // ==========================================================================
  // Line of sight
  // ==========================================================================

  los_unit line_of_sight (
    .clk(clk), .rst(rst || product_abort),
    .shadow_load(prepare_start || load_start), .shadow_bank_in(prepare_bank), .switch_load(matrix_load),
    .fill_begin(los_fill), .fill_tap(los_fill_tap),
    .lm_addr(lm_rd_addr), .lm_data(lm_rd_data),
    .word_addr(los_word_addr), .word_data(los_word_data)
  );

  assign cm_wr_en   = product_wr_en || zero_wr_en;
  assign cm_wr_addr = zero_wr_en ? zero_wr_addr : product_wr_addr;
  assign cm_wr_data = zero_wr_en ? 76'd0 : product_wr_data;

  // ==========================================================================
  // Saturation counter
  // ==========================================================================

  // The clamp flags come from all over the die, so their sum is registered
  // before the counter adds it.
  logic [3:0] gain_clamp_count;
  logic [4:0] clamp_total;

  always_comb begin
    gain_clamp_count = 4'd0;
    for (int r = 0; r < 4; r++) begin
      logic [1:0] row_clamps;
      row_clamps = gain_clamps[r];
      if (gain_valid[r]) gain_clamp_count = gain_clamp_count + 4'(row_clamps[0]) + 4'(row_clamps[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_total      <= 5'd0;
      saturation_count <= 32'd0;
    end else begin
      clamp_total      <= 5'(gain_clamp_count) + 5'(product_clamps);
      saturation_count <= saturation_count + 32'(clamp_total);
    end
  end

endmodule
