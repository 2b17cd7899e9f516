// ============================================================================
// EHXPLLL.sv  Behavioural model of the ECP5 EHXPLLL
// ============================================================================

`timescale 1ps/1ps

// Timing model for simulation only, never synthesized
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSED */
/* verilator lint_off LATCH */
/* verilator lint_off ZERODLY */

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter string  CLKOP_ENABLE     = "ENABLED",
  parameter string  CLKOS_ENABLE     = "DISABLED",
  parameter string  CLKOS2_ENABLE    = "DISABLED",
  parameter string  CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter string  FEEDBK_PATH      = "CLKOP",
  parameter string  DPHASE_SOURCE    = "DISABLED",
  parameter string  PLLRST_ENA       = "DISABLED",
  parameter string  STDBY_ENABLE     = "DISABLED",
  parameter string  INTFB_WAKE       = "DISABLED",
  parameter string  OUTDIVIDER_MUXA  = "DIVA",
  parameter string  OUTDIVIDER_MUXB  = "DIVB",
  parameter string  OUTDIVIDER_MUXC  = "DIVC",
  parameter string  OUTDIVIDER_MUXD  = "DIVD",
  parameter string  CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter string  CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter string  REFIN_RESET      = "DISABLED",
  parameter string  SYNC_ENABLE      = "DISABLED",
  parameter string  INT_LOCK_STICKY  = "ENABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Time base
  // Every edge is placed on a grid of eighths of a VCO period ("ticks"). The
  // grid is re-anchored on every CLKI_DIV-th CLKI rising edge, so the outputs
  // follow slow wander of the reference exactly, as an ideal loop would. The
  // feedback output is aligned to CLKI. The other outputs keep their static
  // phase relative to it, and a lock starts the output dividers on a random
  // feedback period, as the divider phases of a real lock are not known.
  // Lock is declared after LOCK_WINDOWS stable windows (the datasheet lock
  // time is far longer) and may be changed with +pll_lock_windows=N.
  localparam integer OUTPUTS = 4;

  function automatic integer feedback_index(input string path);
    if (path == "CLKOP"  || path == "INT_OP")  return 0;
    if (path == "CLKOS"  || path == "INT_OS")  return 1;
    if (path == "CLKOS2" || path == "INT_OS2") return 2;
    if (path == "CLKOS3" || path == "INT_OS3") return 3;
    return -1;
  endfunction

  function automatic longint floor_mod(input longint value, input longint modulus);
    longint r;
    r = value % modulus;
    return (r < 0) ? r + modulus : r;
  endfunction

  integer  feedback;
  integer  divider [OUTPUTS];
  integer  offset  [OUTPUTS];
  integer  dynamic [OUTPUTS];
  reg      enabled [OUTPUTS];
  reg [OUTPUTS-1:0] level = '0;

  longint  window_ticks;
  integer  lock_windows = 32;
  reg      locked       = 1'b0;
  integer  generation   = 0;
  integer  stable       = 0;
  integer  edges        = 0;
  longint  window_count = 0;
  realtime anchor_time  = 0;
  realtime last_anchor  = -1.0;
  realtime tick_ps      = 0;
  realtime last_edge    = -1.0;
  realtime input_period = 0;

  // Route delays in ps, written by the testbench before lock
  // They shift the input edge and each output, to apply a routed clock route
  // or an insertion delay. The feedback route is taken as compensated.
  realtime input_route = 0;
  realtime output_route [OUTPUTS] = '{0.0, 0.0, 0.0, 0.0};

  // Capture keep-out, written by the testbench
  // An edge of output keepout_output that reaches its flops within
  // keepout_ps of a rising edge of output keepout_sampler is moved to
  // keepout_ps before or after that edge at random, so that a flop sampling
  // it in the keep-out takes either value. Routes apply to both outputs.
  realtime keepout_ps      = 0;
  integer  keepout_output  = -1;
  integer  keepout_sampler = 0;
  realtime last_rise [OUTPUTS] = '{-1.0, -1.0, -1.0, -1.0};

  initial begin
    feedback = feedback_index(FEEDBK_PATH);
    if (feedback < 0) $fatal(1, "%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    divider[0] = CLKOP_DIV;
    divider[1] = CLKOS_DIV;
    divider[2] = CLKOS2_DIV;
    divider[3] = CLKOS3_DIV;
    enabled[0] = (CLKOP_ENABLE  == "ENABLED");
    enabled[1] = (CLKOS_ENABLE  == "ENABLED");
    enabled[2] = (CLKOS2_ENABLE == "ENABLED");
    enabled[3] = (CLKOS3_ENABLE == "ENABLED");
    offset[0]  = 8 * (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) + CLKOP_FPHASE;
    offset[1]  = 8 * (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) + CLKOS_FPHASE;
    offset[2]  = 8 * (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE;
    offset[3]  = 8 * (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE;
    for (int k = 0; k < OUTPUTS; k++) dynamic[k] = 0;
    window_ticks = 64'(8 * CLKFB_DIV * divider[feedback]);
    void'($value$plusargs("pll_lock_windows=%d", lock_windows));
  end

  `include "sim/prims/random_stream.svh"

  // Reference tracking and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      locked    = 1'b0;
      stable    = 0;
      edges     = 0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0) input_period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges % CLKI_DIV == 0) begin
        if (last_anchor >= 0) begin : measure
          realtime measured;
          measured = ($realtime - last_anchor) / real'(window_ticks);
          if (tick_ps > 0 && measured > 0.99 * tick_ps && measured < 1.01 * tick_ps)
            stable = stable + 1;
          else
            stable = 0;
          tick_ps = measured;
        end
        last_anchor  = $realtime;
        anchor_time  = $realtime + input_route;
        window_count = window_count + 1;
        if (!locked && stable >= lock_windows) begin : lock_start
          longint start;
          locked     = 1'b1;
          generation = generation + 1;
          start      = 64'(8 * divider[feedback]) * 64'(draw() % 8);
          for (int k = 0; k < OUTPUTS; k++) begin
            dynamic[k] = 0;
            if (k != feedback) offset[k] = offset[k] + int'(start);
          end
        end
      end
      edges = edges + 1;
    end
  end

  // Loss of reference
  initial forever begin
    #(input_period > 0 ? 2.0 * input_period : 10000.0);
    if (locked && input_period > 0 && $realtime - last_edge > 4.0 * input_period) begin
      locked = 1'b0;
      stable = 0;
      edges  = 0;
      last_anchor = -1.0;
    end
  end

  // Dynamic phase
  // A falling edge of PHASESTEP moves the output chosen by PHASESEL by one
  // tick, later when PHASEDIR is 0 and earlier when it is 1 (Lattice ECP5
  // and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, section Dynamic
  // Phase Adjustment, as summarised by the Project Trellis ecppll tool).
  // Because the acting edge is not settled, PHASESTEP must be high and low for
  // step_width_ps each, and PHASESEL and PHASEDIR must be stable from
  // step_setup_ps before the falling edge to step_setup_ps after the rising
  // one. A violation prints a FAIL line and counts in phase_violations, which
  // the top-level testbench fails on.
  realtime step_width_ps    = 5000;
  realtime step_setup_ps    = 5000;
  realtime control_change   = -1.0;
  realtime step_fall        = -1.0;
  realtime step_rise        = -1.0;
  integer  phase_violations = 0;

  initial begin
    void'($value$plusargs("pll_step_width_ps=%f", step_width_ps));
    void'($value$plusargs("pll_step_setup_ps=%f", step_setup_ps));
  end

  function automatic void phase_violation(input string text);
    phase_violations = phase_violations + 1;
    $display("FAIL: %m: %s (at %0d ns)", text, $time / 1000);
  endfunction

  always @(PHASESEL1 or PHASESEL0 or PHASEDIR) begin
    if (DPHASE_SOURCE == "ENABLED" && locked) begin
      if (PHASESTEP === 1'b0)
        phase_violation("PHASESEL or PHASEDIR changed during a PHASESTEP pulse");
      else if (step_rise >= 0 && $realtime - step_rise < step_setup_ps)
        phase_violation($sformatf("PHASESEL or PHASEDIR changed %0.0f ps after a PHASESTEP pulse",
                                  $realtime - step_rise));
    end
    control_change = $realtime;
  end

  always @(posedge PHASESTEP) begin
    if (DPHASE_SOURCE == "ENABLED" && locked && step_fall >= 0 && $realtime - step_fall < step_width_ps)
      phase_violation($sformatf("PHASESTEP low for %0.0f ps", $realtime - step_fall));
    step_rise = $realtime;
  end

  always @(negedge PHASESTEP) begin
    if (DPHASE_SOURCE == "ENABLED" && locked) begin
      if (step_rise >= 0 && $realtime - step_rise < step_width_ps)
        phase_violation($sformatf("PHASESTEP high for %0.0f ps before its falling edge", $realtime - step_rise));
      if (control_change >= 0 && $realtime - control_change < step_setup_ps)
        phase_violation($sformatf("PHASESEL or PHASEDIR set up %0.0f ps before PHASESTEP fell",
                                  $realtime - control_change));
    end
    step_fall = $realtime;
  end

  always @(negedge PHASESTEP) begin
    if (DPHASE_SOURCE == "ENABLED" && locked) begin : step
      integer target;
      case ({PHASESEL1, PHASESEL0})
        2'b00:   target = 1;
        2'b01:   target = 2;
        2'b10:   target = 3;
        default: target = 0;
      endcase
      if (target == feedback) begin
        $display("%m: phase step on the feedback output, lock lost");
        locked = 1'b0;
        stable = 0;
      end else begin
        dynamic[target] = dynamic[target] + (PHASEDIR ? -1 : 1);
      end
    end
  end

  always @(negedge PHASELOADREG)
    if ($realtime > 0) $display("%m: PHASELOADREG is not modelled");

  // Output dividers
  for (genvar k = 0; k < OUTPUTS; k++) begin : divide
    initial forever begin : run
      integer  mine;
      longint  tick;
      longint  next;
      longint  half;
      longint  shift;
      longint  shift_last;
      realtime due;

      level[k] = 1'b0;
      wait (locked);
      mine       = generation;
      half       = 64'(4 * divider[k]);
      tick       = longint'(window_count - 1) * window_ticks;
      shift      = 64'(offset[k] + dynamic[k]);
      shift_last = shift;
      next       = tick + half - floor_mod(tick - shift, half);
      while (locked && mine == generation) begin
        due = anchor_time + real'(next - (window_count - 1) * window_ticks) * tick_ps + output_route[k];
        if (k == keepout_output && keepout_ps > 0 && last_rise[keepout_sampler] >= 0) begin : keepout
          realtime period;
          realtime after;
          realtime sampling_edge;
          period = 8.0 * real'(divider[keepout_sampler]) * tick_ps;
          after  = due - last_rise[keepout_sampler];
          after  = after - period * real'(longint'($floor(after / period)));
          if (after < keepout_ps || period - after < keepout_ps) begin
            sampling_edge = (after < keepout_ps) ? due - after : due + period - after;
            due = ($urandom % 2 == 0) ? sampling_edge - keepout_ps : sampling_edge + keepout_ps;
          end
        end
        if (due > $realtime) #(due - $realtime);
        if (!locked || mine != generation) break;
        level[k] = enabled[k] && (floor_mod(next - shift, 2 * half) == 0);
        if (level[k]) last_rise[k] = $realtime;
        tick       = next;
        shift      = 64'(offset[k] + dynamic[k]);
        next       = tick + half + (shift - shift_last);
        shift_last = shift;
      end
      level[k] = 1'b0;
    end
  end

  assign CLKOP    = level[0];
  assign CLKOS    = level[1];
  assign CLKOS2   = level[2];
  assign CLKOS3   = level[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = level[feedback];

endmodule
