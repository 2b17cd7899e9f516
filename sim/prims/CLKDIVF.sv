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

  // Random stream of this instance alone, seeded from its name and
  // +prims_seed, so that draws of other models in the same time step, whose
  // order differs between builds, cannot change it
  longint unsigned random_state = 64'd1;

  initial begin : seed_stream
    longint unsigned seed;
    string           name;
    seed = 0;
    name = $sformatf("%m");
    void'($value$plusargs("prims_seed=%d", seed));
    random_state = 64'hCBF29CE484222325;
    for (int k = 0; k < name.len(); k++)
      random_state = (random_state ^ 64'(name[k])) * 64'h0000_0100_0000_01B3;
    random_state = random_state ^ (seed * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 64'd1;
  end

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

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
