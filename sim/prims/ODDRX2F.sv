// ============================================================================
// ODDRX2F.sv  Behavioural model of the ECP5 ODDRX2F output gearing
// ============================================================================

`timescale 1ps/1ps

// Timing model for simulation only, never synthesized
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSED */
/* verilator lint_off LATCH */
/* verilator lint_off ZERODLY */

module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  wire D0,
  input  wire D1,
  input  wire D2,
  input  wire D3,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  output reg  Q
);

  // Model assumptions, not datasheet figures
  // An SCLK rising edge must fall within ALIGN_PS of an ECLK rising edge.
  // Q follows its ECLK edge by CLOCK_TO_OUT_PS.
  localparam realtime ALIGN_PS        = 250;
  localparam realtime CLOCK_TO_OUT_PS = 300;

  realtime  sclk_time  = -1.0e9;
  reg [3:0] taken      = 4'b0;
  reg [3:0] shifting   = 4'b0;
  integer   position   = 4;
  integer   misaligned = 0;

  initial Q = 1'b0;

  `include "sim/prims/random_stream.svh"

  // D is taken at the SCLK edge, before the fabric updates it
  always @(posedge SCLK) begin
    sclk_time = $realtime;
    taken     = {D3, D2, D1, D0};
  end

  // Serialise on both ECLK edges, D0 first
  always @(ECLK) begin : serialise
    realtime edge_time;
    reg      rise;

    if (ECLK === 1'b0 || ECLK === 1'b1) begin
      edge_time = $realtime;
      rise      = ECLK;
      #(CLOCK_TO_OUT_PS);
      if (rise && sclk_time >= edge_time - ALIGN_PS && sclk_time <= edge_time + ALIGN_PS) begin
        shifting = taken;
        position = 0;
      end else begin
        position = position + 1;
      end

      if (RST === 1'b1)
        Q = 1'b0;
      else if (position < 4)
        Q = shifting[position];
      else begin
        Q = 1'(draw());
        misaligned = misaligned + 1;
        if (misaligned == 1)
          $display("%m: no SCLK edge aligned to ECLK near %0t ps", edge_time);
      end
    end
  end

endmodule
