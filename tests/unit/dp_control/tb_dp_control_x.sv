// ============================================================================
// tb_dp_control_x.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tb_dp_control_x;

  import fce_pkg::*;

  logic clk     = 1'b0;
  logic cm_clk  = 1'b0;
  logic anchor  = 1'b0;
  logic dp_arst = 1'b1;
  logic rst;

  always #4     clk    = ~clk;
  always #6.667 cm_clk = ~cm_clk;

  initial begin
    #8;
    forever begin
      anchor = 1'b1;
      #19 anchor = 1'b0;
      #21;
    end
  end

  reset_sync dp_reset_sync (.clk(clk), .arst(dp_arst), .rst(rst));

  // Inputs left at their idle values, so only the reset path is exercised
  logic [2:0]        phase;
  logic              tick, ack_toggle, active_bank, req_toggle, req_bank;
  logic [31:0]       req_index;
  logic [2:0]        req_cmd;
  logic [8:0]        pm_rd_addr;
  logic [95:0][11:0] delay;
  logic [19:0][33:0] coef_stream;
  logic [3:0][17:0]  gain, noise_level;
  logic              noise_reseed, output_zero, restarting, anchor_fault, switch_cancelled_event;
  logic              switch_late_event;
  logic [63:0]       seed;
  logic [31:0]       update_count, overrun_count, profile_start;

  dp_control dut (
    .clk(clk), .rst(rst), .anchor(anchor), .phase(phase), .tick(tick),
    .switch_toggle(1'b0), .switch_at(32'd0), .switch_timed(1'b0), .switch_keep(1'b0),
    .cancel_toggle(1'b0), .ack_toggle(ack_toggle), .active_bank(active_bank),
    .req_toggle(req_toggle), .req_index(req_index), .req_cmd(req_cmd), .req_bank(req_bank),
    .done_toggle(1'b0), .done_index(32'd0),
    .cm_wr_clk(cm_clk), .cm_wr_en(1'b0), .cm_wr_addr(8'd0), .cm_wr_data(76'd0),
    .pm_rd_addr(pm_rd_addr), .pm_rd_data(32'd0),
    .delay(delay), .coef_stream(coef_stream), .gain(gain), .noise_level(noise_level),
    .noise_reseed(noise_reseed), .seed(seed), .output_zero(output_zero),
    .update_count(update_count), .overrun_count(overrun_count), .profile_start(profile_start),
    .restarting(restarting), .anchor_fault(anchor_fault),
    .switch_cancelled_event(switch_cancelled_event), .switch_late_event(switch_late_event)
  );

  int unknown = 0;
  int checked = 0;

  always @(negedge clk) begin
    if (!rst) begin
      checked++;
      // Checked in groups, because Icarus misreports one concatenation this wide
      if ($isunknown({phase, tick, ack_toggle, active_bank, req_toggle, req_index, req_cmd, req_bank,
                      pm_rd_addr, noise_reseed, output_zero, restarting, anchor_fault,
                      switch_cancelled_event, update_count, overrun_count, profile_start}) ||
          $isunknown(delay) || $isunknown(coef_stream) || $isunknown({gain, noise_level, seed})) begin
        unknown++;
        if (unknown <= 5) $display("%t unknown control output", $realtime);
      end
    end
  end

  initial begin
    repeat (10) @(posedge clk);
    #1.3 dp_arst = 1'b0;
    repeat (3 * SAMPLES_PER_UPD * DP_CYCLES) @(posedge clk);
    if (unknown == 0 && checked > 0 && update_count == 32'd3) begin
      $display("PASS tb_dp_control_x: %0d cycles without an unknown output", checked);
    end else begin
      $display("FAIL tb_dp_control_x: %0d cycles with unknowns, update_count %0d", unknown, update_count);
      $fatal(1);
    end
    $finish;
  end

endmodule
