// ============================================================================
// osc_lane.sv  One oscillator per cycle, rotation or re-anchor
// ============================================================================

module osc_lane #(
  parameter TABLE_FILE = "rtl/tables/sine_quarter.mem",
  parameter bit LOS_PHASORS = 1'b0
) (
  input  logic               clk,

  input  logic               issue,
  input  logic [8:0]         oscillator,      // {tap, column, member}
  input  logic               step_zero,
  input  logic               anchor,
  input  logic               active_half,

  input  logic               param_wr_en,
  input  logic [9:0]         param_wr_addr,
  input  logic [67:0]        param_wr_data,

  output logic               gain_valid,
  output logic [4:0]         gain_index,      // {tap, column}
  output logic signed [17:0] gain_re,
  output logic signed [17:0] gain_im,
  output logic [1:0]         gain_clamps,

  // Line-of-sight phasors, oscillators 504 to 509 of the lane with LOS_PHASORS
  output logic               los_valid,
  output logic [2:0]         los_tap,
  output logic signed [17:0] los_cosine,
  output logic signed [17:0] los_sine
);

  localparam int LAST = 10;

  // Control pipeline
  logic       valid_d  [LAST+1];
  logic [8:0] oscillator_d    [LAST+1];
  logic       anchor_d [LAST+1];
  logic       zero_d   [3];

  // Configuration values, because the coefficient reset ends before an issue
  // of zero has flushed this pipeline and the saturation counter adds from it
  initial
    for (int s = 1; s <= LAST; s++) valid_d[s] = 1'b0;

  always_comb begin
    valid_d[0]  = issue;
    oscillator_d[0]    = oscillator;
    anchor_d[0] = anchor;
    zero_d[0]   = step_zero;
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s <= LAST; s++) begin
      valid_d[s]  <= valid_d[s-1];
      oscillator_d[s]    <= oscillator_d[s-1];
      anchor_d[s] <= anchor_d[s-1];
    end
    zero_d[1] <= zero_d[0];
    zero_d[2] <= zero_d[1];
  end

  // Parameter memory
  // Words {half, tap, column, member} hold {Delta, r}. Taps 6 and 7 of the
  // address space hold the initial phases in pairs, one copy only, because
  // they are read once, in the step-zero update after the switch. The LOS
  // oscillators 504 + l find psi_l in pairs 252 to 254 and Phi_l of each
  // half in pair 192 + 8 half + l, which no other oscillator uses.
  logic [9:0]  param_rd_addr;
  logic [67:0] param_word;
  logic [7:0]  phase_pair;
  logic        line_of_sight;

  assign phase_pair    = oscillator[8:1];
  assign line_of_sight = LOS_PHASORS && oscillator[8:3] == 6'b111111;
  assign param_rd_addr = step_zero     ? {phase_pair[7], 2'b11, phase_pair[6:0]}
                       : line_of_sight ? {6'b111100, active_half, oscillator[2:0]}
                       :                 {active_half, oscillator};

  coef_ram #(.WIDTH(68), .DEPTH(1024)) params (
    .clk(clk),
    .wr_en(param_wr_en), .wr_addr(param_wr_addr), .wr_data(param_wr_data),
    .rd_addr(param_rd_addr), .rd_data(param_word)
  );

  // State memory {p, zr, zi}
  logic        state_wr_en;
  logic [67:0] state_wr_data, state_word;

  coef_ram #(.WIDTH(68), .DEPTH(512)) state (
    .clk(clk),
    .wr_en(state_wr_en), .wr_addr(oscillator_d[9]), .wr_data(state_wr_data),
    .rd_addr(oscillator), .rd_data(state_word)
  );

  // Stage 2: registered memory words
  logic [67:0] param_2;
  logic [67:0] state_2;

  always_ff @(posedge clk) begin
    param_2 <= param_word;
    state_2 <= state_word;
  end

  // Stage 3: phase accumulator
  logic [31:0] phase_d [3:9];
  logic [31:0] first_phase;

  assign first_phase = oscillator_d[2][0] ? param_2[63:32] : param_2[31:0];

  always_ff @(posedge clk) begin
    phase_d[3] <= zero_d[2] ? first_phase : state_2[67:36] + param_2[67:36];
    for (int s = 4; s <= 9; s++) phase_d[s] <= phase_d[s-1];
  end

  // Rotation operands, aligned with the table path
  logic signed [17:0] zr_d [3:7], zi_d [3:7], rr_d [3:7], ri_d [3:7];

  always_ff @(posedge clk) begin
    zr_d[3] <= $signed(state_2[35:18]);
    zi_d[3] <= $signed(state_2[17:0]);
    rr_d[3] <= $signed(param_2[35:18]);
    ri_d[3] <= $signed(param_2[17:0]);
    for (int s = 4; s <= 7; s++) begin
      zr_d[s] <= zr_d[s-1];
      zi_d[s] <= zi_d[s-1];
      rr_d[s] <= rr_d[s-1];
      ri_d[s] <= ri_d[s-1];
    end
  end

  // Anchor table path, stages 4 to 9
  logic signed [17:0] mul_offset, mul_sine, mul_cosine, anchor_re, anchor_im;
  logic signed [35:0] product [4];

  cs_unit #(.TABLE_FILE(TABLE_FILE)) table_path (
    .clk(clk), .phase(phase_d[3]),
    .mul_offset(mul_offset), .mul_sine(mul_sine), .mul_cosine(mul_cosine),
    .product_sine(product[0]), .product_cosine(product[1]),
    .cosine(anchor_re), .sine(anchor_im)
  );

  // Stage 8: four multipliers, two lent to the anchor correction
  logic signed [17:0] mul_a [4], mul_b [4];

  always_comb begin
    mul_a[0] = anchor_d[7] ? mul_offset : zr_d[7];
    mul_b[0] = anchor_d[7] ? mul_sine   : rr_d[7];
    mul_a[1] = anchor_d[7] ? mul_offset : zi_d[7];
    mul_b[1] = anchor_d[7] ? mul_cosine : ri_d[7];
    mul_a[2] = zr_d[7];
    mul_b[2] = ri_d[7];
    mul_a[3] = zi_d[7];
    mul_b[3] = rr_d[7];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) product[k] <= mul_a[k] * mul_b[k];
  end

  // Stage 9: rotation
  logic signed [36:0] rotate_re, rotate_im;
  logic signed [17:0] rotated_re, rotated_im;

  assign rotate_re = (37'(product[0]) - 37'(product[1]) + 37'sd32768) >>> 16;
  assign rotate_im = (37'(product[2]) + 37'(product[3]) + 37'sd32768) >>> 16;

  function automatic logic signed [17:0] sat18(input logic signed [36:0] x);
    if (x > 37'sd131071)       return 18'sd131071;
    else if (x < -37'sd131072) return -18'sd131072;
    else                       return 18'(x);
  endfunction

  always_ff @(posedge clk) begin
    rotated_re <= sat18(rotate_re);
    rotated_im <= sat18(rotate_im);
  end

  // An LOS oscillator always re-anchors, so its phasor is the table's
  assign los_valid  = LOS_PHASORS && valid_d[9] && oscillator_d[9][8:3] == 6'b111111;
  assign los_tap    = oscillator_d[9][2:0];
  assign los_cosine = anchor_re;
  assign los_sine   = anchor_im;

  // Stage 10: new rotation state, write back, gain sum
  logic signed [17:0] z_re, z_im;
  logic signed [21:0] sum_re, sum_im;

  assign z_re          = anchor_d[9] ? anchor_re : rotated_re;
  assign z_im          = anchor_d[9] ? anchor_im : rotated_im;
  assign state_wr_en   = valid_d[9];
  assign state_wr_data = {phase_d[9], z_re, z_im};

  always_ff @(posedge clk) begin
    if (valid_d[9]) begin
      sum_re <= (oscillator_d[9][3:0] == 4'd0 ? 22'sd0 : sum_re) + 22'(z_re);
      sum_im <= (oscillator_d[9][3:0] == 4'd0 ? 22'sd0 : sum_im) + 22'(z_im);
    end
  end

  // Stage 11: gain G = sat18(rnd(sum, 4))
  logic signed [36:0] gain_sum_re, gain_sum_im;

  assign gain_sum_re = (37'(sum_re) + 37'sd8) >>> 4;
  assign gain_sum_im = (37'(sum_im) + 37'sd8) >>> 4;

  always_ff @(posedge clk) begin
    gain_valid  <= valid_d[LAST] && (oscillator_d[LAST][3:0] == 4'd15);
    gain_index  <= oscillator_d[LAST][8:4];
    gain_re     <= sat18(gain_sum_re);
    gain_im     <= sat18(gain_sum_im);
    gain_clamps <= {gain_sum_re > 37'sd131071 || gain_sum_re < -37'sd131072,
                    gain_sum_im > 37'sd131071 || gain_sum_im < -37'sd131072};
  end

endmodule
