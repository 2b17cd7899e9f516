// ============================================================================
// IDDRX1F.sv  Behavioural model of the ECP5 IDDRX1F input register
// ============================================================================

`timescale 1ps/1ps

// Timing model for simulation only, never synthesized
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSED */

module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  // Model assumptions, not datasheet figures
  // A sample is random when D moves within SETUP_PS before or HOLD_PS after
  // its SCLK edge.
  localparam realtime SETUP_PS = 50;
  localparam realtime HOLD_PS  = 50;

  realtime d_change = -1.0e9;
  reg      rise_bit = 1'b0;
  reg      fall_bit = 1'b0;

  `include "sim/prims/random_stream.svh"

  initial {Q1, Q0} = 2'b0;

  // Edge-triggered, because Verilator takes a level-sensitive block that
  // never reads D for logic without inputs and runs it only at time zero
  always @(posedge D or negedge D) d_change = $realtime;

  // Q0 holds the rising-edge sample and Q1 the falling-edge sample that
  // follows it; both change at the next rising edge
  always @(SCLK) begin : capture
    realtime edge_time;
    reg      level;
    reg      rise;

    if (SCLK === 1'b0 || SCLK === 1'b1) begin
      edge_time = $realtime;
      rise      = SCLK;
      level     = D;
      if (edge_time - d_change < SETUP_PS) level = 1'(draw());
      if (rise) begin
        if (RST === 1'b1) {Q1, Q0} <= 2'b0;
        else              {Q1, Q0} <= {fall_bit, rise_bit};
      end
      #(HOLD_PS);
      // A change in the same time step as the edge counts whichever process
      // runs first, and one exactly HOLD_PS later never does
      if (d_change >= edge_time && d_change < edge_time + HOLD_PS) level = 1'(draw());
      if (rise) rise_bit = level;
      else      fall_bit = level;
    end
  end

endmodule
