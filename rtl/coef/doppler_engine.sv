// ============================================================================
// doppler_engine.sv  Two oscillator lanes, one receive row each
// ============================================================================

module doppler_engine #(
  parameter TABLE_FILE = "rtl/tables/sine_quarter.mem",
  parameter bit LOS_PHASORS = 1'b0
) (
  input  logic                    clk,

  input  logic                    issue,
  input  logic [8:0]              oscillator,
  input  logic                    step_zero,
  input  logic                    anchor,
  input  logic                    active_half,

  input  logic [1:0]              param_wr_en,
  input  logic [9:0]              param_wr_addr,
  input  logic [67:0]             param_wr_data,

  output logic [1:0]              gain_valid,
  output logic [1:0][4:0]         gain_index,
  output logic [1:0][17:0]        gain_re,
  output logic [1:0][17:0]        gain_im,
  output logic [1:0][1:0]         gain_clamps,

  // Line-of-sight phasors of lane 0
  output logic                    los_valid,
  output logic [2:0]              los_tap,
  output logic [17:0]             los_cosine,
  output logic [17:0]             los_sine
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       lane_valid;
  logic [1:0][2:0]  lane_tap;
  logic [1:0][17:0] lane_cosine, lane_sine;
  /* verilator lint_on UNUSEDSIGNAL */

  assign los_valid  = lane_valid[0];
  assign los_tap    = lane_tap[0];
  assign los_cosine = lane_cosine[0];
  assign los_sine   = lane_sine[0];

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    osc_lane #(.TABLE_FILE(TABLE_FILE), .LOS_PHASORS(LOS_PHASORS && lane == 0)) row (
      .clk(clk),
      .issue(issue), .oscillator(oscillator), .step_zero(step_zero),
      .anchor(anchor), .active_half(active_half),
      .param_wr_en(param_wr_en[lane]), .param_wr_addr(param_wr_addr),
      .param_wr_data(param_wr_data),
      .gain_valid(gain_valid[lane]), .gain_index(gain_index[lane]),
      .gain_re(gain_re[lane]), .gain_im(gain_im[lane]),
      .gain_clamps(gain_clamps[lane]),
      .los_valid(lane_valid[lane]), .los_tap(lane_tap[lane]),
      .los_cosine(lane_cosine[lane]), .los_sine(lane_sine[lane])
    );
  end

endmodule
