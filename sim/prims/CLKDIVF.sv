// ============================================================================
// CLKDIVF.sv  Behavioural model of the ECP5 CLKDIVF
// ============================================================================

`timescale 1ps/1ps

// Timing model for simulation only, never synthesized
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSED */
/* verilator lint_off LATCH */
/* verilator lint_off ZERODLY */

module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  reg align_last = 1'b0;
  reg slip       = 1'b0;
  reg started    = 1'b0;

  // The divider starts in either phase, as it does after configuration. The
  // phase is drawn at the first CLKI edge, because a rising CDIVX at time zero
  // clocks the fabric flops before their initial values have settled.
  initial begin
    if (DIV != "2.0") $fatal(1, "%m: DIV %s is not modelled", DIV);
    CDIVX = 1'b0;
  end

  `include "sim/prims/random_stream.svh"

  // Divide by two
  // A rising ALIGNWD, seen at a CLKI rising edge, holds the output for one
  // extra CLKI cycle, so the next CDIVX rising edge comes one CLKI period late.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX      = 1'b0;
      slip       = 1'b0;
      align_last = 1'b0;
      started    = 1'b1;
    end else begin
      if (ALIGNWD === 1'b1 && !align_last) slip = 1'b1;
      align_last = (ALIGNWD === 1'b1);
      if (slip)          slip  = 1'b0;
      else if (!started) CDIVX = 1'(draw());
      else               CDIVX = !CDIVX;
      started = 1'b1;
    end
  end

endmodule
