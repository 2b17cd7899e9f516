// ============================================================================
// fce_clocks.sv  Core PLLs from the 25 MHz reference
// ============================================================================

module fce_clocks #(
  parameter int TX_EDGE_PHASE = 21,    // CLKOP after the tx anchor, eighths of 1.667 ns
  parameter int DP_EDGE_PHASE = 35     // CLKOP after the dp anchor, eighths of 1.6 ns
) (
  input  logic ref_clk,        // 25 MHz on the upper-right PLL's dedicated input
  output logic tx_eclk,        // 200 MHz, transmit edge clock
  output logic coef_clk,       // 75 MHz
  output logic tx_anchor,      // 25 MHz, in phase with the reference
  output logic pll_a_locked,
  output logic dp_clk,         // 125 MHz
  output logic dp_anchor,      // 25 MHz, in phase with the reference
  output logic pll_b_locked,

  // Dynamic phase controls from the host domain's sequencer
  input  logic [1:0] phase_select,
  input  logic       phase_direction,
  input  logic [1:0] phase_step_n,     // core PLL A, core PLL B
  input  logic       phase_load_n
);

  logic [3:0] unused_a;
  logic [4:0] unused_b;

  // ==========================================================================
  // Core PLL A: VCO 600 MHz
  // ==========================================================================

  // The 25 MHz output is the feedback, so it is locked in phase to the
  // reference. CLKOP follows it by 4.375 ns, which puts the routed anchor
  // (2.61 to 3.05 ns) midway between edge-clock edges for an assumed 1 ns
  // clock insertion delay, so the transmit domain can tell the two divider
  // phases apart. A board with another insertion delay moves CLKOP with
  // dynamic phase steps. PHASESEL 11 is taken as CLKOP. If the device reads
  // the code as CLKOS3 instead, the steps move an unused output, and neither
  // reading reaches the feedback output or the 75 MHz CLKOS.
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS2"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_DIV(3),   .CLKOP_CPHASE(2 + TX_EDGE_PHASE / 8), .CLKOP_FPHASE(TX_EDGE_PHASE % 8),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(8),   .CLKOS_CPHASE(7),   .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(24), .CLKOS2_CPHASE(23), .CLKOS2_FPHASE(0), .CLKOS2_ENABLE("ENABLED")
  ) pll_a (
    .CLKI(ref_clk), .CLKFB(tx_anchor), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(phase_select[1]), .PHASESEL0(phase_select[0]), .PHASEDIR(phase_direction),
    .PHASESTEP(phase_step_n[0]), .PHASELOADREG(phase_load_n),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_eclk), .CLKOS(coef_clk), .CLKOS2(tx_anchor), .CLKOS3(unused_a[0]),
    .LOCK(pll_a_locked), .INTLOCK(unused_a[1]), .REFCLK(unused_a[2]), .CLKINTFB(unused_a[3])
  );

  // ==========================================================================
  // Core PLL B: VCO 625 MHz
  // ==========================================================================

  // The 25 MHz output is the feedback. CLKOP follows it by 7.0 ns, which puts
  // the routed anchor (3.72 to 4.13 ns) midway between datapath edges for the
  // same assumed insertion delay, and is moved by dynamic steps like PLL A's.
  // The reference reaches this PLL over general routing.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_DIV(5),  .CLKOP_CPHASE(4 + DP_EDGE_PHASE / 8), .CLKOP_FPHASE(DP_EDGE_PHASE % 8),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(25), .CLKOS_CPHASE(24), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) pll_b (
    .CLKI(ref_clk), .CLKFB(dp_anchor), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(phase_select[1]), .PHASESEL0(phase_select[0]), .PHASEDIR(phase_direction),
    .PHASESTEP(phase_step_n[1]), .PHASELOADREG(phase_load_n),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(dp_clk), .CLKOS(dp_anchor), .CLKOS2(unused_b[0]), .CLKOS3(unused_b[1]),
    .LOCK(pll_b_locked), .INTLOCK(unused_b[2]), .REFCLK(unused_b[3]), .CLKINTFB(unused_b[4])
  );

endmodule
