// ============================================================================
// dp_control.sv  Datapath timing, profile control and coefficients
// ============================================================================

module dp_control
  import fce_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              anchor,
  output logic [2:0]        phase,
  output logic              tick,

  input  logic              switch_toggle,
  input  logic [31:0]       switch_at,
  input  logic              switch_timed,
  input  logic              switch_keep,
  input  logic              cancel_toggle,
  output logic              ack_toggle,
  output logic              active_bank,

  output logic              req_toggle,
  output logic [31:0]       req_index,
  output logic [2:0]        req_cmd,
  output logic              req_bank,
  input  logic              done_toggle,
  input  logic [31:0]       done_index,

  input  logic              cm_wr_clk,
  input  logic              cm_wr_en,
  input  logic [7:0]        cm_wr_addr,
  input  logic [75:0]       cm_wr_data,

  output logic [8:0]        pm_rd_addr,
  input  logic [31:0]       pm_rd_data,

  output logic [95:0][11:0] delay,
  output logic [19:0][33:0] coef_stream,
  output logic [3:0][17:0]  gain,
  output logic [3:0][17:0]  noise_level,
  output logic              noise_reseed,
  output logic [63:0]       seed,
  output logic              output_zero,

  output logic [31:0]       update_count,
  output logic [31:0]       overrun_count,
  output logic [31:0]       profile_start,
  output logic              restarting,
  output logic              anchor_fault,
  output logic              switch_cancelled_event,
  output logic              switch_late_event
);

  // Reset resampled so that every flop below, including the power-up-only
  // ones, sees its assertion on the same edge.
  logic sync_reset;

  cdc_sync #(.WIDTH(1), .STAGES(2)) reset_resync (
    .clk(clk), .d(rst), .q(sync_reset)
  );

  // Tick and counters
  logic        boundary_early;
  logic        window_early;
  logic        prefetch_start;
  logic [31:0] update_index;

  dp_timing timing (
    .clk(clk), .reset(sync_reset), .anchor(anchor),
    .phase(phase), .tick(tick),
    .boundary_early(boundary_early),
    .window_early(window_early),
    .prefetch_start(prefetch_start), .update_index(update_index), .anchor_fault(anchor_fault)
  );

  assign update_count = update_index;

  // Switch, restart and request schedule
  logic set_ready;
  logic prefetch_go;
  logic load_start;
  logic load_bank;
  logic profile_starting_early;

  switch_ctrl control (
    .clk(clk), .reset(sync_reset),
    .boundary_early(boundary_early), .prefetch_start(prefetch_start),
    .update_index(update_index),
    .switch_toggle(switch_toggle), .switch_at(switch_at), .switch_timed(switch_timed),
    .switch_keep(switch_keep), .cancel_toggle(cancel_toggle),
    .ack_toggle(ack_toggle), .active_bank(active_bank),
    .req_toggle(req_toggle), .req_index(req_index), .req_cmd(req_cmd), .req_bank(req_bank),
    .done_toggle(done_toggle), .done_index(done_index),
    .set_ready(set_ready), .prefetch_go(prefetch_go),
    .load_start(load_start), .load_bank(load_bank), .profile_starting_early(profile_starting_early),
    .noise_reseed(noise_reseed), .restarting(restarting),
    .profile_start(profile_start), .overrun_count(overrun_count),
    .switch_cancelled_event(switch_cancelled_event), .switch_late_event(switch_late_event)
  );

  assign output_zero = restarting;

  // Profile parameters
  param_regs parameters (
    .clk(clk), .reset(sync_reset),
    .load_start(load_start), .load_bank(load_bank), .apply_early(profile_starting_early),
    .pm_rd_addr(pm_rd_addr), .pm_rd_data(pm_rd_data),
    .delay(delay), .gain(gain), .noise_level(noise_level), .seed(seed)
  );

  // Coefficient set memory and interpolators
  coef_interp interpolators (
    .clk(clk), .reset(sync_reset), .phase(phase),
    .window_early(window_early), .set_ready(set_ready),
    .prefetch_go(prefetch_go), .prefetch_half(update_index[0]),
    .cm_wr_clk(cm_wr_clk), .cm_wr_en(cm_wr_en), .cm_wr_addr(cm_wr_addr), .cm_wr_data(cm_wr_data),
    .coef_stream(coef_stream)
  );

endmodule
