// ============================================================================
// IDDRX2F.sv  Behavioural model of the ECP5 IDDRX2F input gearing
// ============================================================================

`timescale 1ps/1ps

// Timing model for simulation only, never synthesized
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSED */
/* verilator lint_off LATCH */
/* verilator lint_off ZERODLY */

module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,
  output reg  Q1,
  output reg  Q2,
  output reg  Q3
);

  // Model assumptions, not datasheet figures
  // A sample is random when D moves within SETUP_PS before or HOLD_PS after
  // its ECLK edge. An SCLK rising edge must fall within ALIGN_PS of an ECLK
  // rising edge, as the CLKDIVF output does; otherwise the word is random.
  localparam realtime SETUP_PS = 50;
  localparam realtime HOLD_PS  = 50;
  localparam realtime ALIGN_PS = 250;
  localparam integer  DEPTH    = 16;

  realtime d_change = -1.0e9;
  realtime sample_time [DEPTH];
  reg      sample_bit  [DEPTH];
  reg      sample_rise [DEPTH];
  integer  samples     = 0;
  integer  misaligned  = 0;

  `include "sim/prims/random_stream.svh"

  initial begin
    {Q3, Q2, Q1, Q0} = 4'b0;
    for (int k = 0; k < DEPTH; k++) sample_time[k] = -1.0e9;
  end

  // Edge-triggered, because Verilator takes a level-sensitive block that
  // never reads D for logic without inputs and runs it only at time zero
  always @(posedge D or negedge D) d_change = $realtime;

  // Capture on both ECLK edges
  always @(ECLK) begin : capture
    realtime edge_time;
    reg      level;
    reg      rise;

    if (ECLK === 1'b0 || ECLK === 1'b1) begin
      edge_time = $realtime;
      rise      = ECLK;
      level     = D;
      if (edge_time - d_change < SETUP_PS) level = 1'(draw());
      #(HOLD_PS);
      // A change in the same time step as the edge counts whichever process
      // runs first, and one exactly HOLD_PS later never does
      if (d_change >= edge_time && d_change < edge_time + HOLD_PS) level = 1'(draw());
      sample_time[samples % DEPTH] = edge_time;
      sample_bit[samples % DEPTH]  = level;
      sample_rise[samples % DEPTH] = rise;
      samples = samples + 1;
    end
  end

  // Word transfer
  // The word boundary is the ECLK rising edge that coincides with the SCLK
  // rising edge. The word holds the four samples taken before that boundary,
  // Q0 the oldest, and appears on Q shortly after the SCLK edge.
  always @(posedge SCLK) begin : transfer
    realtime sclk_time;
    integer  boundary;
    reg [3:0] word;

    sclk_time = $realtime;
    #(ALIGN_PS + HOLD_PS + 1);

    boundary = -1;
    for (int k = 1; k <= DEPTH && k <= samples; k++) begin
      int index;
      index = (samples - k) % DEPTH;
      if (sample_rise[index] &&
          sample_time[index] >= sclk_time - ALIGN_PS &&
          sample_time[index] <= sclk_time + ALIGN_PS)
        boundary = samples - k;
    end

    if (boundary >= 4) begin
      for (int k = 0; k < 4; k++) word[k] = sample_bit[(boundary - 4 + k) % DEPTH];
    end else begin
      word = 4'(draw());
      if (samples > 8) begin
        misaligned = misaligned + 1;
        if (misaligned == 1)
          $display("%m: SCLK edge at %0t ps is not aligned to ECLK", sclk_time);
      end
    end

    if (RST === 1'b1) word = 4'b0;
    {Q3, Q2, Q1, Q0} = word;
  end

  always @(posedge ALIGNWD)
    $display("%m: ALIGNWD on IDDRX2F is not modelled");

endmodule
