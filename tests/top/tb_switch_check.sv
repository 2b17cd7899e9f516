// ============================================================================
// tb_switch_check.sv  Boundary decision inputs of the switch control
// ============================================================================

module tb_switch_check
  import fce_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic        boundary_early,
  input logic        started,
  input logic        set_ready,
  input logic        missing,
  input logic        timed,
  input logic [31:0] request_at,
  input logic        request_keep,
  input logic [31:0] update_index,
  input logic        at_boundary,
  input logic        past_boundary
);

  logic [31:0] offset;

  assign offset = request_at - (request_keep ? 32'(KEEP_LEAD) : 32'(SWITCH_LEAD)) - update_index;

  // The registered missing flag must equal its inputs at every boundary
  always_ff @(posedge clk) begin
    if (!reset && boundary_early && missing != (started && !set_ready))
      $fatal(1, "FAIL: switch control decided on a stale missing flag at %0t", $time);
  end

  // So must the boundary flags of a timed request that the decision judges
  always_ff @(posedge clk) begin
    if (!reset && boundary_early && timed &&
        (at_boundary != (offset == '0) || past_boundary != offset[31]))
      $fatal(1, "FAIL: switch control judged a timed request on stale boundary flags at %0t", $time);
  end

endmodule

`ifdef TB_RTL_PROBES
bind switch_ctrl tb_switch_check switch_check (.*);
`endif
