.. ============================================================================
.. test_plan.rst  Top-level testbench and its cases
.. ============================================================================

=================================
Wobbegong FCE Top-Level Test Plan
=================================

1 Testbench
===========

The top-level testbench drives ``fce_top`` at its pins only and compares
every output sample with the bit-exact channel model. It runs on Verilator
with timing (time unit 1 ps) and the behavioural primitive models in
``sim/prims/``. The model (``model/fce_model.cpp``) is compiled into the
same binary and called from the testbench through DPI.

The testbench contains the parts below.

=====================  ==================================================================
Part                   Function
=====================  ==================================================================
``tb_link_source``     one transmitter per receive port, 16-bit I/Q per the link format,
                       own forwarded 200 MHz DDR clock, fixed clock-to-data phase, a
                       slow sinusoidal wander of clock and data together, and per-lane
                       skew, per-transition jitter and clock duty-cycle error; the
                       fixed word, ramp and PRBS-15 test patterns with bit errors on
                       one data lane
``tb_usb_fifo``        245-style synchronous FIFO bridge on its own 60 MHz clock, random
                       stalls on ``usb_rxf_n`` and ``usb_txe_n``, protocol checks on the
                       strobes
``tb_link_sink``       one receiver per transmit port, samples each bit 1.25 ns after
                       its clock edge, checks the frame pattern, the clock polarity in
                       the first bit and that data changes only at clock edges, and
                       checks the transmit test patterns
``tb_link_loop``       with ``+loopback``, a cable from each transmit port to the
                       receive port of the same number, with per-lane skew and bit
                       errors on the data lanes
``tb_top``             host driver (WRITE, READ, BURST), register checks, sequences
``tb_bench.cpp``       sample records, model runs, alignment search, comparison, latency
``tb_switch_check``    bound into the switch control, checks its registered missing flag
                       at every boundary
``tb_host_link``       host link mode (``+test=host_link``): the host bytes come from the
                       host package through pipes, the profile window writes are decoded
                       for the model, and every switch is taken from the datapath's
                       active bank
=====================  ==================================================================

Every transmitter is mesochronous with ``ref_clk``. Its bits fall on a
2.5 ns grid that is offset from the reference grid by the arrival phase and
moves with the wander. The default timing of the four transmitters is given
below.

====  ===============  ===================  ==========  ==============
Port  Arrival (ps)     Clock after data     Wander      Wander period
====  ===============  ===================  ==========  ==============
0     3,000            0 ps (edge-aligned)  250 ps      37 us
1     3,000            1,250 ps (centred)   300 ps      53 us
2     3,000            2,400 ps             200 ps      29 us
3     3,000            150 ps               350 ps      61 us
====  ===============  ===================  ==========  ==============

The wander slopes stay below 40 ppm, inside the 100 ppm that the interface
specification allows. Each value can be changed per run with the plusargs
``+arrivalP``, ``+clock_phaseP``, ``+wanderP`` and ``+wander_periodP``. The
impairments are zero by default and set by ``+skew_iP`` and ``+skew_qP``
(data lane against the frame lane, ps), ``+jitterP`` (uniform peak to peak,
seeded by ``+jitter_seed``) and ``+clock_dutyP`` (added to the clock's high
time). ``+rx_trimP`` writes RX_TRIM and retrains the port before the
profile load. With ``+corrupt_loss`` an input sends every sample with its
bits inverted from 16 samples before each loss (framing loss, clock loss or
receive reset) until the loss ends, and the model takes the same words, so
the last entries written before the loss are corrupt.

The behavioural PLLs take the routed clock routes of the reference and the
anchors (``+ref_route_a_ps``, ``+ref_route_b_ps``, ``+tx_anchor_route_ps``,
``+dp_anchor_route_ps``) and the assumed insertion delays
(``+tx_insertion_ps``, ``+dp_insertion_ps``). The defaults are the middle of
the routed ranges of run 4, seed 1. ``+anchor_keepout_ps`` gives both core
PLL models a capture keep-out around the anchors' sampling edges, inside
which the captured edge is drawn at random (Wobbegong FCE Clock and Reset
Plan, section 4.1). It is zero unless a case sets it.

Each transmitter sends zero samples until the sequence enables its data.
From then on it sends full-scale pseudo-random I and Q, a fixed function of
the data seed, the port and the sample index.

2 Alignment
===========

No signal inside the design is read. The alignment between pins and model
is found once per run from the pins and the registers, and every later
sample must match with it.

Output alignment
  The profile is switched in while every input sends zeros, so the first
  nonzero output of each port is its first noise sample, drawn for sample
  250 S (PROFILE_START S). The model gives the exact sample of the first
  nonzero value, which fixes the pin slot of model sample n. The four
  outputs must give the same slot, or they are not sample-aligned.

Input alignment
  The inputs enable their data one after another, 160 samples apart. For
  each input in turn, 64 candidate offsets (pin-to-pin latency of 1 to 64
  samples, taken from the recorded pin times) are run through the model
  over the window in which that input's first data reaches the outputs.
  Exactly one candidate must match every output in the window.

Faults on an input
  After a framing fault, a clock fault or a receive reset the model is run
  with the input muted from each candidate sample, from 4 before to 110
  after the first faulty one, and the candidate that matches longest is
  taken. The enable sample is the first sample after it at which the input
  contributes again, and the model with that mute window must match the
  outputs from then on with the offset found before the fault. A stopped
  clock leaves the last complete samples in the receive pipeline, so the
  mute may start one or two samples before the first faulty one.

Datapath reset
  A datapath reset starts a new sample count. The model takes its datapath
  reset at the last sample compared before it, and the output and input
  alignment are found again from the restart's first noise sample and a
  second staggered data start. The input offsets must equal those found
  before the reset, shifted by the change of output slot, or the latency
  has changed. From the reset until the comparison resumes, every output
  sample must be zero or, within the first 64 samples, the one that the
  model before the reset gives for its slot.

Overrun
  After a coefficient reset the model takes an overrun at boundary
  PROFILE_START - 8 of the restart that follows.

3 Checks
========

A case fails on any of the events below, and the runner counts a case as
passed only when its log ends in a pass line and the binary exits with zero.

========================================  ==============================================
Check                                     Fails when
========================================  ==============================================
Model and files                           the tables, the profile or a case file cannot
                                          be read, or the model throws
Output samples                            any sample of any port after the datapath's
                                          first tick differs from the model, with the
                                          stretch before any input data also reported
                                          on its own
Datapath reset gap                        an output sample between a datapath reset
                                          and the resumed comparison is neither zero
                                          nor a sample from before the reset
Output alignment                          the outputs start on different slots
Input alignment                           no offset or more than one matches an input
Latency                                   the input latencies differ by more than half
                                          a sample when the arrivals are equal or the
                                          case gives ``+equal_latency``, or the output
                                          latency moves after a gap
Sample age                                the ages chosen by the calibration differ
                                          from ``+sample_age``
Transmit pins                             skew between ports above 100 ps, a sample
                                          period off by more than 100 ps, a missing
                                          sample, a wrong frame pattern, the clock low
                                          in the first bit, data changing 250 ps or
                                          more after a clock edge
Mute                                      an input is muted more than 100 samples after
                                          its first faulty sample, contributes again
                                          before its taps have refilled, or is not
                                          enabled again without host action
Enable after a lock                       the first sample that an input presents after
                                          its port locked is not the 16th or a later
                                          entry written since the lock, or was not
                                          written since it (RTL build only)
Arrival                                   the arrival cycle of a port after a relock
                                          differs from its value at power-up, or a
                                          receive or transmit margin fault is shown
Registers                                 ID, profile read-back, SWITCH_BUSY and
                                          ACTIVE_BANK, PROFILE_START, UPDATE_COUNT
                                          after a datapath reset, REFUSED_WRITES,
                                          COEF_OVERRUNS, TX_SLIPS, RX_FRAME_ERRORS,
                                          RX_STATE right after a receive reset,
                                          OUT_SATURATIONS, COEF_SATURATIONS,
                                          COEF_MAX_CYCLES above 600, margin faults
STICKY                                    a bit that the sequence did not provoke, or
                                          SWITCH_CANCELLED missing after a datapath
                                          reset cancelled a switch
Bridge                                    a read strobe without the output enable one
                                          clock ahead, a write strobe with the bus
                                          turned, ``usb_siwu_n`` asserted
Time-out                                  a reply, a lock, a switch or the whole run
                                          takes longer than its limit
Saturation counters                       OUT_SATURATIONS or COEF_SATURATIONS differs
                                          from the model's count
Coefficient set guard                     a write reaches the set half taken as complete
                                          between its completion and the end of its
                                          reload, or a run sees no reload
Switch decision                           the switch control's registered missing flag
                                          differs from its inputs at a boundary
========================================  ==============================================

At power-up the sequence accepts only the MUTE_EVENT bits (the inputs
start muted) and TX_SLIP (the transmit ring may slip before the datapath
writes) in STICKY, and clears them.

The release cycle R of the reference board does not suit every arrival
phase, and a port whose arrival cycle a gives ``(R - a) mod 5`` outside 2
and 3 can slip as its phase wanders. After power-up the sequence therefore
acts as a calibrating host: a port with a margin fault gets
``R = (a + 2) mod 5`` before STICKY is cleared, and from then on any
receive margin fault fails. With ``+release=default`` the board constants
are kept. With ``+margin=note`` receive margin faults, and an arrival
cycle one off its power-up value after a relock, are reported without
failing, because within the wander of a cycle border the measured arrival
moves by one cycle while the latency stays the same. Mutes and latency
changes fail in every mode.

With ``+calibration=procedure`` the sequence then follows the host
procedure of the interface specification, section 8.3, whatever the
margin faults. It reads every port's arrival 20 times over 80 us, which
spans the wander of every source, in place of the procedure's 16 relocks,
takes a port that reads two adjacent cycles as a border port, and writes
R and d of every port by steps 4 to 8. After a relock such a port may read
either of its two cycles. The rule was checked against
``tools/release_rule.py`` over all 10,000 combinations of one or two
adjacent readings per port through a Python transcription of the
testbench code, not through the SystemVerilog itself.

For staggered inputs (``+equal_latency``) the half-sample limit is exact as
long as the stagger stays below half a sample. Inputs released into one
tick then differ by the stagger alone, and inputs one tick apart by at
least half a sample.

4 Cases
=======

4.1 Stimulus
------------

Every case loads ``tests/cases/profile_short.txt`` into the shadow bank.
The profile has six taps with Doppler frequencies from 40 Hz to 1 kHz,
non-identity correlation square roots on both sides, a different gain and
noise level on each output, and the taps at d = 0, 1, 2,047 and 2,048 on
pair (0,0). Every input has a tap at d = 0 on some pair, input 1 has taps at
d = 1,000 and 2,048 on pair (0,1), input 2 at d = 1,000 on pair (3,2) and
2,048 on pair (1,2), and tap 5 of pair (3,2) is disabled by a delay of
4,095. The profile peaks at 0.46 of full scale with full-scale inputs, so
no output saturates.

The cases host_reset_at_switch, dp_reset_at_switch and
switch_after_dp_reset load ``tests/cases/profile_alt.txt`` into bank 0 for
a second switch. It has its own seed, taps,
gains and noise levels, and the taps at d = 0, 1, 2,047 and 2,048 on pair
(1,1).

The saturation cases load ``tests/cases/profile_saturate.txt`` (output
gains 3 to 5, so a few percent of the samples saturate) and
``tests/cases/profile_clamp.txt`` (correlation rows at 1.9 and a tap
amplitude of 4.0, which reach the coefficient clamps).

The line-of-sight cases load Rician profiles written by
``tools/rician_profile.py`` from the short and the alternate profile. Each
tap of total amplitude A and K-factor K gets a_l = A / sqrt(K + 1) and
L_l[r][t] = A sqrt(K / (K + 1)) exp(j pi (r sin(aoa) + t sin(aod))), so
every port pair of a tap has its own phase and every tap its own angles.
The profiles below are used.

============================  ==================================================
Profile                       Content
============================  ==================================================
``profile_rician_a.txt``      fields of the short profile, own seed, K of 10, 1,
                              10, 1, 10, 1 and f_los of +1 kHz, -500 Hz, 0,
                              +1 kHz, -500 Hz, 0 on taps 0 to 5
``profile_rician_b.txt``      fields of the alternate profile, own seed, K and
                              f_los moved one tap on
``profile_rician_clamp.txt``  taps 0 and 1 at a total amplitude of 2.8 and
                              K = 1, so a_l and every LOS entry are 1.98, and
                              output gains of 0.06. The model counts 86 H clamps
                              in 13,000 samples, and none with L set to zero
============================  ==================================================

A profile with LOS words also sends words 0x100 to 0x1BF as one BURST to
0x1100, and the LOS window is read back up to 0x1FF (18 bits in bits 17:0,
zero above 0x1BF). A Rayleigh profile sends them only into a bank that held
a LOS profile before, so every release 1.0 case keeps its command timing.

The profile is sent as five BURST commands (1, 37, 90, 128 and 256 words,
the last with a count of zero) while both bridge ready lines stall a
quarter of the time, and the whole window is read back.

4.2 Case list
-------------

The cases are listed below. Each runs the main sequence: power-up, profile
load, switch, staggered data, then its own disturbances, then a run until
the data of the last input has passed the 2,048-sample taps and three
coefficient updates more. Every disturbance comes in mid-traffic with all
four inputs sending data, after one switch, so after an odd number of
switches. Status "run" means the case has been executed against
``fce_top``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 9 9

   * - Case
     - Checks
     - Covers
     - Set
     - Status
   * - switch_short
     - main sequence, every sample, latency and skew, all registers; a
       profile write in the same transfer as the switch request is refused
     - R1, R3, R4, C4 (input 1 centred), C5; interface sections 2 to 7
     - ci
     - run
   * - link_loss
     - framing loss (frame lane held low, clock running) for 200 samples on
       input 1, then clock loss for 200 samples; mute within 100 samples,
       no contribution from before the relock through the taps at d = 1,000
       and 2,048, relock without host action, other inputs unchanged, same
       latency and arrival after relock
     - R6, C4
     - ci
     - run
   * - clock_loss_pll_port
     - clock loss on input 2, whose word clock comes from a left PLL
     - R6
     - ci
     - run
   * - host_reset_at_switch
     - second switch to a second profile in bank 0, S found from
       CONTROL.SNAPSHOT by the host procedure of the interface
       specification, host reset in update S-1; the switch goes ahead, a
       shadow write while SWITCH_BUSY is still set is refused, the outputs
       follow one profile from sample 250 S
     - C1 (host reset), R3 and R4 for a switch between two loaded profiles
     - ci
     - run
   * - resets
     - in turn: host reset with a READ as the first command after it,
       transmit reset, each receive reset with a RX_STATE read as the first
       command after it, coefficient reset, datapath reset with an
       UPDATE_COUNT read as the first command after it; no phantom switch,
       restart of the active profile, outputs and latency as the model says
       throughout
     - R5, C2
     - ci
     - run
   * - dp_reset_at_switch
     - second switch to the second profile, S found from CONTROL.SNAPSHOT,
       datapath reset in update S-1
       after the coefficient domain has changed engines; SWITCH_BUSY clear
       within 5 us, bank 1 still active, SWITCH_CANCELLED set,
       PROFILE_START 8, the shadow bank takes writes again, outputs zero or
       in flight during the reset, then zero until sample 2,000 and bank 1
       after it; the samples of update S-1 before the reset use the bridge
       set of the switch
     - C1 (datapath reset)
     - ci
     - run
   * - switch_after_dp_reset
     - a switch to the second profile as the first command after a
       datapath reset is released; SWITCH_BUSY set and SWITCH_REFUSED clear
       at once, PROFILE_START 8 during the restart and 16 once RESTARTING
       has cleared, bank 0 active after the acknowledge, outputs of bank 1
       from sample 2,000 and of bank 0 from sample 4,000
     - R5; interface section 7
     - ci
     - run
   * - command_timeout
     - COMMAND_IDLE_LIMIT of 100 cycles, a WRITE cut after its first data
       byte and a READ cut after its first address byte, each followed
       10 us later by a command that must execute on its own;
       COMMAND_TIMEOUTS 1 and then 2, no reply from the cut READ,
       COMMAND_TIMEOUT the only new sticky bit
     - interface sections 3.2 and 7
     - ci
     - run
   * - bad_expected_value
     - one expected sample corrupted, the case must fail with exactly one
       mismatch
     - the comparison
     - selftest
     - run
   * - bad_profile_word
     - noise level of output 1 sent one LSB high, the case must fail before
       any input data arrives
     - the comparison
     - selftest
     - run
   * - switch_long
     - as switch_short with 24 updates after the longest taps
     - R1, R3, R4, re-anchoring over more than one period K
     - long
     - run
   * - host_reset, tx_reset, rx_reset, coef_reset, dp_reset
     - each disturbance of resets alone
     - R5, C2
     - long
     - run
   * - host_reset_held
     - SOFT_RESET = 0x34 (receive port 2, transmit and datapath held), then
       PHASE_STEP = 0x00001F00 (31 steps of core PLL A, later), then
       SOFT_RESET = 0xB4 while PHASE_STEP_BUSY is set; SOFT_RESET reads
       0x34 after the host reset, the three domain resets and the transmit
       lanes low are watched edge by edge until the host writes 0,
       PHASE_OFFSET counts 31, then the restart, the relock of port 2 and
       every sample against the model with the latency in samples found
       before
     - interface sections 4.1, 7 and 8.2; clock and reset plan section 4.5
     - long
     - run
   * - power_up (16 runs)
     - two power-ups with different transmitter start times at each of eight
       arrival phases 1 ns apart (one dp cycle), with the board's release
       cycles; latency identical within 1 ns in each pair
     - C3
     - power_up
     - run
   * - arrival_0 to arrival_39
     - resets at arrival phases 0.5 ns to 39.5 ns in 1 ns steps, inputs
       10 ns apart, so every input sees every phase; margin faults noted
     - R2
     - sweep
     - run
   * - dp_reset_early, dp_reset_late_grid
     - a datapath reset placed so that the restart's PREPARE meets an update
       still running in the coefficient domain, with a long and a short
       wait; no overrun, PROFILE_START 8, COEF_MAX_CYCLES at or below 600
     - V9, specification section 13.4
     - long
     - run
   * - link_skew_early, link_skew_late
     - data lanes 100 ps early and 800 ps late against the frame lane on
       every port, no trim
     - specification section 15.4, V1, V2
     - link
     - run
   * - link_skew_trimmed
     - one lane 700 ps early with the trim of the bring-up procedure, the
       other 800 ps late
     - specification section 15.4, LVDS timing budget section 4
     - link
     - run
   * - link_jitter, link_duty_long, link_duty_short
     - 100 ps jitter, clock high time 100 ps long and short
     - specification section 15.4
     - link
     - run
   * - link_corner
     - skews, jitter and duty error together at the limits
     - specification section 15.4
     - link
     - run
   * - link_corner_trimmed
     - link_corner with the early lanes trimmed
     - specification section 15.4
     - ci
     - run
   * - link_centre
     - every clock 5 ps off the 25 ps delay grid, so that each uncertain
       region is four steps wide; every frame lane sampled within 15 ps of
       the middle of its bit
     - specification section 15.1, planted fault m009
     - ci
     - run
   * - link_skew_beyond, link_trim_wrong_sign
     - a lane 1,300 ps early, a trim of the wrong sign; the input must fail
       to match, as the specification says for a lane outside its window
     - V3
     - link
     - run (expected failures)
   * - link_frame_trim
     - port 0's frame lane trimmed by 5 steps; the case must fail on the
       sampling point check (125 ps from the middle against 30 ps)
     - specification section 15.1
     - link
     - run (expected failure)
   * - saturate_outputs
     - outputs saturated by the gains, every OUT_SATURATIONS equal to the
       model's count, OUT_SATURATION sticky bit
     - V4, specification section 11, planted fault m010
     - ci
     - run
   * - clamp_coefficients
     - A, B, H and tap-sum clamps, COEF_SATURATIONS read 8.5 us after a
       boundary equal to the model's count up to that update
     - V4, specification section 6
     - saturation
     - run
   * - reset_edge_host
     - host reset in mid-traffic; READ of ID, a register write and a shadow
       profile write in the first cycle after the release
     - V5, interface section 4.1
     - ci
     - run
   * - reset_edge_tx, reset_edge_rx, reset_edge_coef, reset_edge_dp
     - each domain's release placed to the cycle in mid-traffic, and its
       access (output ring pointer, link word, update request, switch
       request) in the first cycle after it, with the outcome the
       specification states
     - V5, C6
     - reset_edge
     - run
   * - reset_edge_coef_prepare
     - a restart's PREPARE in the first cycle after a coefficient reset; one
       overrun and one restart
     - C6
     - reset_edge
     - run
   * - bad_coef_write
     - one word forced into the coefficient set half being read; the guard
       must report it
     - V6
     - selftest
     - run
   * - anchor_max_short
     - reference and anchor routes at the top of their routed ranges with
       the board constants; no margin fault, equal latency
     - S6
     - ci
     - run
   * - anchor_typical, anchor_min, anchor_max, anchor_insertion
     - resets with routes at the middle, bottom and top of their ranges and
       with the assumed insertion delay, in one latency group
     - S6
     - anchor
     - run
   * - anchor_no_routes, anchor_route_b_1500, anchor_route_b_12000
     - routes outside the read cycle's window; the transmit margin fault
       must be shown
     - S6
     - anchor
     - run (expected failures)
   * - anchor_route_b_1750, anchor_route_b_11500
     - the read cycle's window edges
     - S6
     - anchor
     - run
   * - anchor_restore_2100
     - power-up with 2.1 ns transmit insertion delay and the transmit anchor
       route at the low end of the sign-off run (2.25 ns), inside the 1 ns
       keep-out; the host restores the stored phase offsets (PLL A -9,
       PLL B 4), re-anchors, checks both anchor fault bits and
       TX_MARGIN_FAULT, then writes the stored release cycles
     - R11
     - ci
     - run
   * - anchor_cal_tx_0000 to anchor_cal_tx_5000, anchor_cal_dp_0500 to
       anchor_cal_dp_5000, anchor_cal_tx_2100
     - bring-up of interface section 8.2 through the bridge: PHASE_STEP
       refused while busy and PHASE_OFFSET counted, the search over one
       period of each core PLL, the re-anchor with both fault bits clear,
       then the release cycles; transmit or datapath insertion delay 0 to
       5 ns in 0.5 ns steps, 1 ns keep-out; one latency group with the four
       power-ups below
     - R11
     - anchor_cal
     - run
   * - anchor_restore_2100_p1 to _p4
     - anchor_restore_2100 with four simulator seeds and transmitter start
       times, in the latency group of the sweep
     - R11
     - anchor_cal
     - run
   * - anchor_restore_unstepped
     - the restore at 2.1 ns with no steps; TX_ANCHOR_FAULT must be shown
     - R11, the restore check
     - anchor_cal
     - run (expected failure)
   * - anchor_step_setup_short
     - the restore with the PLL models' setup requirement raised to 200 ns;
       the phase control timing check must fail the case
     - the PLL model's step timing check
     - anchor_cal
     - run (expected failure)
   * - anchor_cal_tx_1500_trial_1us
     - the bring-up at 1.5 ns with each trial's wait cut from 4 us to 1 us,
       so that trials in the keep-out miss their fault; the search must
       still land clear of the keep-out, in the latency group of the sweep
     - R11, the search's margin against missed faults
     - anchor_cal
     - run
   * - anchor_equal_arrival_35000
     - all four inputs at the pins together at 35 ns; equal latency
     - S8
     - anchor
     - run (failed before the sample age, passes with it)
   * - equal_arrival_00 to equal_arrival_39
     - all four inputs together at the pins at 0 to 39 ns in 1 ns steps,
       R and d by the host procedure, margin faults fail, equal latency
     - specification section 14.2, S8
     - arrival
     - run
   * - skew_late23, skew_late01, skew_late13 at 0 to 35 ns
     - two inputs 7.0 ns after the other two (ports 2 and 3, ports 0 and 1,
       ports 1 and 3), the accepted pin skew, at eight phases 5 ns apart;
       equal latency
     - specification section 14.2
     - arrival
     - run
   * - resets_arrival_35, _03, _12, _26 and their power_up_arrival cases
     - at four phases, every domain's reset in one run and two more
       power-ups with the transmitters starting 1,237 and 2,473 ns late, one
       latency group per phase, latency identical within 1 ns
     - R2, requirements on latency
     - arrival
     - run
   * - resets_skew_late23_35, power_up_skew_late23_35
     - the same with ports 2 and 3 7.0 ns late
     - R2, specification section 14.2
     - arrival
     - run
   * - age_link_loss_35, age_rx_reset_35
     - ports 0 and 1 at d = 1 (checked), framing loss and clock loss on
       input 1 and a receive reset of every input, the last entries before
       each loss inverted; bit-exact with the mute and enable search
     - R9
     - arrival
     - run
   * - one_reading_equal_arrival_14, _22, _30, _38, one_reading_skew_late23_30,
       _late01_15, _late13_30, one_reading_resets_arrival_12
     - the same phases with the testbench's own calibration, which takes one
       arrival reading per port
     - the border step of the host procedure
     - arrival
     - run, fail (listed misses)
   * - skew_late23_35_short, age_rx_reset_35_short
     - short forms of the stagger and receive-reset cases at 35 ns
     - R9, specification section 14.2
     - ci
     - run
   * - bad_sample_age
     - d of port 2 inverted after the calibration; the case must fail on
       the latency check
     - the latency check
     - selftest
     - run
   * - host_protocol
     - NOPs and an unknown opcode followed by a READ in one transfer, writes
       to unlisted and read-only addresses, two SWITCH writes in one
       transfer
     - V7, interface sections 3.2, 4.1 and 7
     - coverage
     - run
   * - rates_full
     - all four ports at 25 Msps for 1,000 coefficient updates, bit-exact,
       no overrun, coefficient busy cycles per update and datapath cycles
       per sample measured
     - specification rates
     - rates
     - run
   * - rates_bad_busy_limit
     - a busy-cycle limit of 400; the case must fail
     - the rate check
     - rates
     - run (expected failure)

The new host checks were each run once on a copy of the design with a
planted fault, outside CI, and failed as they must. The copies and their
first failure are listed below.

=========================================  ======================  ==========================================================
Fault in the copy                          Case                    First failure
=========================================  ======================  ==========================================================
parser never drops a partial command       command_timeout         WRITE after a cut WRITE reads 5aa11052, expected 00012345
SNAPSHOT decoded from CONTROL bit 2        host_reset_at_switch,   SWITCH_BUSY clear before the second switch was accepted
                                           dp_reset_at_switch
SNAP_UPDATE_COUNT and SNAP_PROFILE_START   host_reset_at_switch    snapshot of the accepted switch: SNAP_STATUS 0f040ff3,
swapped                                                            count 45, start 38
=========================================  ======================  ==========================================================

4.3 Switch and datapath reset results
-------------------------------------

The two cases that combine a switch with a datapath reset gave the results
below, run as part of the ci set with four cases at a time. In
dp_reset_at_switch the switch was accepted for S = 45 and the reset was
asserted in update 44, so the 133 samples of update 44 before the reset ran
on the bridge set of the switch.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Case
     - Result
     - Wall
     - Observed
   * - dp_reset_at_switch
     - pass
     - 27 s
     - STATUS 0x0F0200F1 in the first read after the release (bank 1,
       SWITCH_BUSY clear, RESTARTING), STICKY 0x44, PROFILE_START 8.
       Across the reset 432 pin samples were zero and 44 were in flight
       from before it. 6,309 samples per output matched before the reset
       and 5,739 after it.
   * - switch_after_dp_reset
     - pass
     - 25 s
     - STATUS 0x0F0600F3 right after the request (SWITCH_BUSY set,
       RESTARTING), no SWITCH_REFUSED, PROFILE_START 8 during the restart
       and 16 once RESTARTING had cleared, bank 0 active after the
       acknowledge. 7,202 samples per output matched after the reset.

4.4 Anchor calibration results
------------------------------

``make top-anchor-cal`` ran the anchor_cal set with four cases at a time in
8 min 43 s and gave ``29 passed, 0 failed``, the latency group over 26 runs
included. Every case used the transmit anchor route at the low end of the
sign-off run (2.25 ns) and a 1 ns keep-out, so that without calibration the
transmit anchor is in the keep-out for insertion delays from 1.88 to 3.88 ns
and the datapath anchor from 3.93 to 5.93 ns. The table below gives the
offsets that the search stored and the latency of input 0. The spread
between the four inputs was at most 0.024 ns in every case.

Case                        tx insert  dp insert  PLL A step  PLL B step  Latency
anchor_cal_tx_0000          0 ns       0 ns       2           4           572.336 ns
anchor_cal_tx_0500          0.5 ns     0 ns       -1          4           572.211 ns
anchor_cal_tx_1000          1.0 ns     0 ns       -3          4           572.294 ns
anchor_cal_tx_1500          1.5 ns     0 ns       -6          4           572.169 ns
anchor_cal_tx_2000          2.0 ns     0 ns       -8          4           572.252 ns
anchor_cal_tx_2100          2.1 ns     0 ns       -9          4           572.149 ns
anchor_cal_tx_2500          2.5 ns     0 ns       -10         4           572.341 ns
anchor_cal_tx_3000          3.0 ns     0 ns       11          4           572.209 ns
anchor_cal_tx_3500          3.5 ns     0 ns       9           4           572.296 ns
anchor_cal_tx_4000          4.0 ns     0 ns       6           4           572.171 ns
anchor_cal_tx_4500          4.5 ns     0 ns       4           4           572.252 ns
anchor_cal_tx_5000          5.0 ns     0 ns       2           4           572.336 ns
anchor_cal_dp_0500          0 ns       0.5 ns     2           2           572.337 ns
anchor_cal_dp_1000          0 ns       1.0 ns     2           0           572.341 ns
anchor_cal_dp_1500          0 ns       1.5 ns     2           -2          572.338 ns
anchor_cal_dp_2000          0 ns       2.0 ns     2           -6          572.340 ns
anchor_cal_dp_2500          0 ns       2.5 ns     2           -8          572.341 ns
anchor_cal_dp_3000          0 ns       3.0 ns     2           -10         572.341 ns
anchor_cal_dp_3500          0 ns       3.5 ns     2           -12         572.334 ns
anchor_cal_dp_4000          0 ns       4.0 ns     2           -16         572.344 ns
anchor_cal_dp_4500          0 ns       4.5 ns     2           -18         572.334 ns
anchor_cal_dp_5000          0 ns       5.0 ns     2           20          572.341 ns
anchor_restore_2100_p1-p4   2.1 ns     0 ns       -9          4           572.156 ns
anchor_restore_unstepped    2.1 ns     0 ns       0           0           fails

The latency of every calibrated case lies between 572.149 and 572.344 ns,
within one PLL A step (208 ps) of the others, and the four power-ups with
the restore gave 572.156 ns each. Without the steps the restore case
reported TX_ANCHOR_FAULT after the re-anchor, frame pattern errors and a
transmit sample period 5 ns off, which is the fault of review finding R11.
With the PLL models' setup requirement raised to 200 ns the sequencer's
133.3 ns setup was reported at both core PLLs and the case failed.

The ci set with anchor_restore_2100 gave ``15 passed, 0 failed``, the new
case in 25 s. In the release 1.1 coverage run (commit ``c4b2bfd``) the 28
cases of the set and its latency group over 26 runs passed again.

In anchor_cal_tx_1500 on commit ``eb7cbc6`` the fourth trial of PLL A read
no fault although the anchor lay 0.25 ns inside the keep-out, while its
neighbours faulted (``..x.xxxxxxxx............``). The build of that commit
gives the same map again. With trace prints added to a copy of its
``tx_core`` and PLL model, the trial showed the cause. The transmit frame
logic examined 19 anchor rises in turn and the falling word-clock edge saw
each one first, so each one moved the divider and none was accepted. The
first accepted rise came 3.48 us after the reset and the fault 3.60 us after
it, and the trial's STICKY read, sent 4 us after the release was written,
returned the bit clear. Neither the RTL nor
the model is wrong. After each divider move the frame logic ignores rises
for 15 word cycles. Whether it next examines the fourth or the fifth rise
then depends on the side of the sampling edge to which the keep-out model
moved the fourth, and the side that gets it examined is the one that moves
the divider again. A fault needs an accepted rise followed by a late one,
so in the keep-out the time to the first fault has a long tail and a trial
can outlast the 4 us wait. The anchor_cal run above had one such trial
among about 220 PLL A trials in the keep-out. Since then the PLL and divider
models draw their start phases from their own random streams, while the
keep-out sides still come from the simulator's shared stream, so the sides
fall differently and the current build gives the expected map for this
case. The datapath anchor logic has no hold-off, so PLL B is not affected.

A missed fault cannot move the calibration into the keep-out. With the
1 ns keep-out, 9 or 10 of the 24 trials of PLL A lie in the keep-out, and in
anchor_cal_tx_1500 the clear run spans the other 14, with its middle 7
steps (1.46 ns) from the keep-out. A missed fault next to the run lengthens
it by one trial and moves the middle by half a step (0.10 ns). Missed faults
elsewhere give runs of a few trials, shorter than the clear run. The middle
therefore reaches the keep-out only if every keep-out trial of PLL A (or
all 5 of PLL B) misses its fault. anchor_cal_tx_1500_trial_1us shows the
margin with each trial's wait cut to 1 us. Four of the ten keep-out trials
of PLL A read no fault (``..xx.xxx.x..............``), the run grew to 16
trials, the stored offset moved by one step (-7 against -6), the re-anchor
showed no fault, and the latency of input 0 was 571.973 ns against
572.169 ns with the 4 us wait. Single runs with 2 us and 3 us missed one
keep-out trial and none.

With the new case the anchor_cal set gave ``30 passed, 0 failed`` on the
testbench of this section's commit (``tests/top/run_top.py --set
anchor_cal``, three cases at a time, 5 min 44 s), the latency group over 27
runs included. Every other map of the set showed one unbroken run of
faults.

The testbench runs steps 1 to 5, 7 (without the one-second TX_SLIPS watch)
and 8 of the bring-up, not the 16 resets of step 6. No case steps a PLL
while its domain carries traffic.

4.5 Arrival results
-------------------

The arrival set was first run in full with the testbench's one-reading
calibration (80 cases and 5 latency groups, 77 passed). Every equal-arrival
phase released all four inputs into one tick. The latency of input 0 falls
by 1 ns per 1 ns of phase, from 580.9 ns at 34 ns to 541.9 ns at 33 ns, so
it wraps once per sample, and ports 0 and 1 take d = 1 from 34 to 37 ns.
The eight failures were margin faults on a border port (rx0 at 14, 22, 30
and 38 ns, rx3 in resets_arrival_12), because one reading per port cannot
find a cycle border. These cases are kept as the one_reading cases.

With ``+calibration=procedure`` the cases below were run on the final
testbench. The whole set then ran in the release 1.1 coverage run (commit
``c4b2bfd``, four cases at a time): the 80 cases with the procedure and
their five latency groups passed, and the eight one_reading cases failed
with margin faults as before.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 10 22

   * - Case
     - Readings (port 0 to 3)
     - R
     - d
     - Result
   * - equal_arrival_14
     - 3 or 4, 4, 0, 0
     - 1 2 3 3
     - 0 0 0 0
     - pass
   * - equal_arrival_22
     - 0 or 4, 0, 1, 1
     - 2 3 4 4
     - 0 0 0 0
     - pass
   * - equal_arrival_30
     - 0 or 1, 1, 2, 2
     - 3 4 4 4
     - 0 0 0 0
     - pass
   * - equal_arrival_35
     - 1, 1, 3, 2
     - 4 4 1 0
     - 1 1 0 0
     - pass
   * - equal_arrival_38
     - 1 or 2, 2, 3, 3
     - 4 0 1 1
     - 1 0 0 0
     - pass
   * - skew_late23_30, skew_late01_15, skew_late13_30, skew_late23_35_short
     - a border port on rx0 in the first three, and on rx1 too in skew_late13_30
     - by the procedure
     - by the procedure
     - pass
   * - age_link_loss_35, age_rx_reset_35_short
     - 1, 1, 3, 2
     - 4 4 1 0
     - 1 1 0 0
     - pass

Two bad inputs were shown to fail. In bad_sample_age port 2 takes d = 1
against the calibration, and the case fails with ``latency differs between
inputs by 39.994 ns``. For R9, a
copy of ``rx_release`` that releases, at d = 1, the raw entry that was
newest at the previous check, with the enable of the current check and an
enable run of one entry, fails age_rx_reset_35 with ``input 0: no enable
point after the receive reset matches`` and mismatches on output 0 from the
first sample after the enable. The design's own rx_release with a run of
one entry was not run.

With the design's enable run of 16 entries the same copy
(``tests/cases/rx_release_r9.patch``) releases only entries written after
the relock, but enables the input one check early, with the 15th entry
since the lock. Every entry is released with the design's latency and the
count runs from the enable as in the design, so the outputs and the mute
search cannot tell it from the design.
The testbench therefore records the entries that each port writes after it
locks and fails a first enable with an entry before the 16th. On the design,
age_rx_reset_35_short enabled every input with the 16th entry after its
receive reset. On a build with the copy it failed with ``rx0 enabled with
entry 15 written since its lock, not the 16th or later`` and the same for
rx1, the two inputs at d = 1, while every output sample still matched the
model. With the check in place the ci and selftest sets (``22 passed, 0
failed``), the link set (10 of 10), the anchor_cal set (30 of 30) and the
long and power_up sets (32 of 32, latency groups included), the sweep and
anchor sets (51 of 51) and the los, host_recovery, reset_edge, saturation
and coverage sets (20 of 20) passed. The rates sets were not run. The
arrival set gave ``85 passed, 8 failed``, the failures being
the eight one_reading cases as before and the five latency groups passing.
Every first enable after a lock with data on the input came with the 16th
entry, in age_link_loss_35 and age_rx_reset_35 too.

4.6 Line-of-sight cases
-----------------------

The cases below add the line-of-sight term of the specification, section 6,
to the main sequence. Each compares every output sample with the model, so
a LOS phase, product or rounding that differs from the model, or a profile
field that changes on another sample than the rest, shows as a mismatch.
The switches case loads each profile into the shadow bank, waits four
updates after the previous acknowledge and takes the profile start from
reads between two equal UPDATE_COUNT values.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 9 9

   * - Case
     - Checks
     - Covers
     - Set
     - Status
   * - los_rician_short
     - main sequence on ``profile_rician_a.txt``, LOS window read back
     - specification section 6, interface section 5
     - ci
     - run
   * - los_rician_a, los_rician_b
     - each Rician profile bit-exact, ``profile_rician_a.txt`` for 24
       updates after the longest taps
     - specification section 6
     - los
     - run
   * - los_switches
     - switches from the short profile to ``profile_rician_a.txt``, to
       ``profile_rician_b.txt`` and back to the short profile, whose bank
       gets zero LOS words; every switch lands on one sample on all four
       outputs
     - R13, specification section 13
     - los
     - run
   * - los_clamp
     - ``profile_rician_clamp.txt``, COEF_SATURATIONS equal to the model's
       count up to the update read
     - specification section 6
     - los
     - run
   * - los_dp_reset, los_coef_reset
     - a Rician profile restarted by a datapath reset and by a coefficient
       reset, so the LOS phase starts again at psi_l
     - specification section 6
     - los
     - run
   * - los_alternate_reset
     - dp_reset_at_switch from ``profile_rician_a.txt`` to
       ``profile_rician_b.txt``; the bridge set of update S-1 and the
       restart of bank 1
     - R5, specification section 6
     - los
     - run
   * - los_bad_lmat_word
     - L_0[0][0] sent as -1 in 2^-16 while the model keeps the profile's
       value; the input alignment must fail
     - the LOS comparison
     - los
     - run (expected failure)
   * - rates_switch
     - rate run of at least 1,000 updates with twelve switches (Rayleigh,
       two Rician profiles and a continuation), five of them timed and five
       continuing (section 4.10), the coefficient busy cycles of every
       update against 600, worst by command (normal, PREPARE, SWITCH, LOAD,
       KEEP), no overrun, bit-exact
     - R10
     - rates_switch
     - run
   * - rates_switch_too_few
     - a rate run with one switch that requires four; the case must fail
     - the rate check
     - rates_switch
     - run (expected failure)

The line-of-sight and ci sets passed on the working tree with the
uncommitted line-of-sight RTL and model, four cases at a time (23 of 23 with
the selftest set, 3 min 52 s). los_switches compared 20,675 samples per
output over switches at boundaries 50, 69 and 88 with no mismatch.
los_clamp read COEF_SATURATIONS 60 up to update 60, equal to the model.
los_bad_lmat_word failed with ``input 0: 0 offsets match`` as required. On
release 1.0's RTL, los_rician_short failed with ``LOS word 100 reads
00000000, 00000ea5 expected``, so the read-back check is seen to fail. In
the release 1.1 coverage run (commit ``c4b2bfd``) the eight cases of the
set passed, los_bad_lmat_word with its expected failure.

Before the task that requests a second switch bracketed its reads with two
equal UPDATE_COUNT values, los_alternate_reset failed with 120 mismatches
per output in update S-1, because a boundary between its reads gave a
profile start one update low (61 for 62). The same request with
host_reset_at_switch on the two Rician profiles failed on PROFILE_START.
Both passed after the change.

The model's Rayleigh output is compared with that of release 1.0 by
``make model-digest`` in CI. ``tests/model/digest/model_digest.cpp`` runs the
model for 13,000 samples on each Rayleigh case profile and on a sequence of
three, with full-scale pseudo-random inputs, and compares a 64-bit FNV-1a
digest of each output, of the matrices of every update and the saturation
counts with ``tests/cases/rayleigh_digests.txt``. That file was written by
the same program built against the model and tables of commit ``eca607e``
(``make model-digest-release``). Together with the release 1.0 cases, which
compare the RTL with the current model, it shows that a Rayleigh profile
keeps its release 1.0 output bit for bit. The target first checks a copy
with one digest changed, which must fail.

4.7 Command recovery and status snapshot cases
----------------------------------------------

The cases below cut host commands at every byte position and follow
profile switches with CONTROL.SNAPSHOT (interface specification, sections
3.2, 4.1, 4.3, 6 and 7). The testbench counts usb_clk cycles and records
the cycle of every byte transfer at the bridge pins, sampled as the bridge
model samples it. A byte that must cross the pins a given number of cycles
after the one before is queued with the bridge model's stalls off, at the
cycle given by the bridge's delay from a queued byte to its transfer. That
delay is measured on two NOPs first and must be the same both times. Every
such gap is then checked at the pins, and a gap other than the intended one
fails the case. At the end, the testbench's count of transfers must equal
the bridge model's.

Each recovery case sets COMMAND_IDLE_LIMIT to 40 cycles. A cut command
stops after its n-th byte on an idle bridge, and the first byte of the next
command crosses the pins 41 cycles after the last byte of the cut one, one
cycle past the limit. The next command is a WRITE of a check word that must
read back, or, after a cut READ, a READ of the check word that must return
it with no further reply byte. After every command COMMAND_TIMEOUTS must
equal the number of cuts so far, and STICKY must hold COMMAND_TIMEOUT alone
after a cut and no bit otherwise. The bit is then cleared. The cut commands
write unused words of the shadow bank (0x66 to 0x7F), which are loaded with
known values first, so a cut command that goes on with the next command's
bytes changes a word that is read back.

The recovery cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 9 9

   * - Case
     - Checks
     - Covers
     - Set
     - Status
   * - recovery_write
     - a WRITE with all six gaps at exactly 40 cycles executes with no
       drop; a WRITE cut after each of bytes 1 to 6 writes nothing
     - interface sections 3.2 and 7
     - host_recovery
     - run
   * - recovery_read
     - a READ with both gaps at 40 cycles is answered; a READ whose reply
       the bridge holds off for 400 cycles is answered and not dropped; a
       READ cut after byte 1 or 2 sends no reply
     - interface section 3.2
     - host_recovery
     - run
   * - recovery_burst
     - a BURST of four words with all 19 gaps at 40 cycles writes every
       word; a BURST cut after each of bytes 1 to 19 (address, count and
       16 data bytes) keeps exactly the words whose four data bytes had
       arrived, and leaves the partial word and the word after the burst
     - interface section 3.2
     - ci
     - run
   * - recovery_limits
     - at limit 0, a WRITE, a READ and a BURST with gaps of 3,000 cycles
       inside them execute with no drop; limit 40 written again, a WRITE
       cut after byte 4 is dropped; a host reset then sets
       COMMAND_IDLE_LIMIT to 1,048,576 and clears COMMAND_TIMEOUTS and
       the three SNAP registers
     - interface sections 3.2 and 4.1
     - host_recovery
     - run
   * - recovery_limit_low
     - recovery_write with a limit of 39 written while the gaps stay at
       40 cycles, as a parser that drops one cycle early would behave; the
       case must fail on the WRITE with every gap at the limit
     - the recovery checks
     - host_recovery
     - run (expected failure)
   * - snapshot_switches
     - four switches followed by snapshots alone, every snapshot checked
       against the rules below, S given to the model
     - interface sections 4.1 and 6
     - host_recovery
     - run

The snapshot case switches four times between ``profile_alt.txt`` and
``profile_short.txt`` after the main sequence's switch, and follows each
switch by the host procedure of the interface specification, section 6.
Snapshots follow each other with random pauses of up to 0.4 us while a
switch is outstanding, and of up to 0.8 us for 25 us before each request
and after the last switch, so boundaries pass between and during them.
Every other request sets SNAPSHOT and SWITCH in one write. The S found by
the procedure is given to the model, so a wrong S shows as output
mismatches as well. Each snapshot must meet the rule of its kind below,
where c is SNAP_UPDATE_COUNT of the snapshot taken before the request or
in the request's own write.

=====================================  ==================================================
Snapshot                               Rule
=====================================  ==================================================
no switch outstanding, and the         SWITCH_BUSY and RESTARTING clear, ACTIVE_BANK and
snapshot of a SNAPSHOT and SWITCH      SNAP_PROFILE_START those of the last switch,
write                                  SNAP_UPDATE_COUNT at or above that start
every snapshot                         SNAP_UPDATE_COUNT never below the previous one,
                                       RESTARTING clear
SWITCH_BUSY set                        ACTIVE_BANK unchanged, SNAP_PROFILE_START either
                                       the start before the request or S
first with a new SNAP_PROFILE_START    S from 1 to 8 above SNAP_UPDATE_COUNT, and from
                                       c + 8 to c + 10
SWITCH_BUSY set, start unchanged       SNAP_UPDATE_COUNT at most c + 2
first with SWITCH_BUSY clear           new ACTIVE_BANK, SNAP_PROFILE_START S,
                                       SNAP_UPDATE_COUNT at or above S, and a snapshot
                                       with S seen before it
=====================================  ==================================================

The interface specification does not say how boundary k is numbered
against UPDATE_COUNT. The case takes boundary k as the one that takes
UPDATE_COUNT from k to k + 1, as the switch check of the main sequence
does, so a request after a snapshot of count c is accepted at boundary c,
or at c + 1 or c + 2 when boundaries pass before the request reaches the
datapath. A first version of the rule that placed the acceptance at
boundary c + 1 or later failed on every request written together with its
snapshot (count 54 in the request's write, S = 62).

With the RTL of commit ``bee68dd``, the host_recovery set passed (5 of 5,
47 s with four cases at a time, and again in the release 1.1 coverage run
on commit ``c4b2bfd``, where snapshot_switches took 227 snapshots over
updates 32 to 94) and recovery_burst passed on its own in
25 s of wall time (521 us simulated). The bridge took a queued byte one
cycle after it was queued, on both NOPs, and every spaced byte crossed the
pins at its intended gap. The snapshot case took 232 snapshots over
updates 32 to 95. With SWITCH_BUSY set, 15 snapshots came before the
acceptance, 131 after it and before boundary S, and 19 at or after S with
the old bank still shown. The switches had S = 47, 62, 77 and 92, each
acknowledged in the first snapshot showing count S + 1, and every output
sample matched the model.

The checks were each run once on a copy of the RTL with a planted fault,
or with a testbench setting that breaks the limit, and failed as they must.
The faults and their first failures are listed below.

=========================================  ==================  ==========================================================
Fault                                      Case                First failure
=========================================  ==================  ==========================================================
parser drops a partial command one cycle   recovery_write      WRITE after a WRITE cut after 1 bytes reads 5c000066,
late (gap of limit + 1 kept), copy of                          expected c0de0101
the RTL
same copy                                  recovery_read       READ after a READ cut after 1 bytes returns 00000000,
                                                               expected 5c000066
same copy                                  recovery_burst      time-out waiting for a read reply (0 bytes queued,
                                                               0 received)
same copy                                  recovery_limits     WRITE after a cut after limit 0 reads 5c000066,
                                                               expected c0de0300
SNAPSHOT taken one cycle after the         snapshot_switches   snapshot in the request's write: SNAP_STATUS 0f000ff2,
CONTROL write, copy of the RTL                                 count 54, start 47
limit written as 39 with gaps of 40        recovery_limit_low  COMMAND_TIMEOUTS after a WRITE with every gap at the
                                                               limit reads 00000001
=========================================  ==================  ==========================================================

On the copy with the late drop, recovery_limit_low passed, because its
limit one below the gaps cancels the fault. The late snapshot was caught
only by the two requests written together with SNAPSHOT, because a
snapshot taken one cycle late is otherwise consistent.

The cases leave the following untested. A cut command always starts on an
idle bridge, so none of its bytes waits in the receive buffer, and a gap
that is shorter at the parser than at the pins is not shown. The bridge
model's stalls on usb_rxf_n are off for every spaced byte. Limit 0 is run
with gaps of 3,000 cycles only. The rows of section 7 on a BURST dropped
after a word that requests a host reset and on a host reset written inside
a transfer are not tested. The snapshot case has no restart, so the rules
for a snapshot with RESTARTING set are exercised only by the request in
dp_reset_at_switch, and a snapshot whose fields come from cycles a few
cycles apart is caught only where one of the rules changes between them.

4.8 Host link mode
------------------

In host link mode the testbench runs no sequence of its own. The host
package sends its commands through a pipe, which the testbench gives to its
bridge model byte for byte, and asks for waits in reference-clock cycles.
The testbench decodes every WRITE and BURST to the profile window into its
copy of the shadow bank, takes each switch from the datapath's active bank
and profile start, and starts the inputs' data after the first switch as in
the other cases. When the package ends the run with a comparison, the
outputs are compared with the model as in section 2. A transmit, datapath
or coefficient reset asserted at or after the first switch fails the run.
The data start at that switch and the model at the profile switch, so a
reset released before it, as in a restore or a bring-up, reaches no
compared sample.

Two more request lines of the pipe act on the link sources, the
transmitters of the converter boards, which lie outside the bridge on the
board as well. ``P port pattern word`` sets the pattern of one source
(0 traffic, 1 fixed word, 2 ramp, 3 PRBS-15) and is answered once 16
samples have gone out in it, and ``E port lane count spacing`` starts bit
errors on one data lane (1 data_i, 2 data_q) of PRBS-15, as the lanes
cases inject them. Lane skews of the sources come from the plusargs of
section 1. A malformed line of either kind closes the link and fails the
run.

``make host-sim`` runs the user guide's commands that need no trained link,
the load with ``--compare`` among them, and ``make host-anchor`` runs the
bring-up and restore with the transmit anchor in the keep-out. The Host
Package Simulation Record in ``runs/host_sim/`` gives their results. The
bring-up with data-lane training and the pattern error test run in ``make
host-bringup`` (section 7.5).

4.9 Data-lane training, transmit pattern and loopback cases
-----------------------------------------------------------

The cases below cover the pattern mode, the data-lane training, the
placement from stored skews and the bit-error checkers of the functional
specification, sections 15.4 to 15.8, and the transmit test patterns of
section 16. With ``+train=ramp`` or ``+train=word`` the main sequence runs
the pattern training of the interface specification, section 8.5, on every
port before the profile load. It waits for LOCKED, lets the sources send
the pattern, writes RX_SKEW with 0 and then RX_PATTERN, and waits for
TRAINED. The RX_SKEW write starts a frame training of its own (79 us,
section 15.1), which the data-lane training follows (230 us, section 15.6),
so TRAINED must come within 309 us of the writes. RX_SKEW must then be
valid and hold -s / 12.5 ps half steps, within 4, for a data lane s ps
after the frame lane at the pins. The error test of step 6 follows on
PRBS-15, with both checkers of every port locked and both RX_LANE_ERRORS at
zero over 20 us. The sources return to traffic 16 samples before the ports
do, so that no pattern sample is taken as traffic. From then on no link
register is written, and every output sample is compared with the model, so
a data lane taken one bit off fails the input alignment as link_skew_beyond
does. At the end RX_SKEW must read as trained, RX_PATTERN must show traffic
with TRAINED set and PLACE_FAILED clear, and RX_PLACE_FAILURES must not
have counted since the training.

The testbench also follows the training state of each port's ``rx_train``
in the RTL (``TB_RTL_PROBES``), one word cycle (10 ns) at a time. It counts
every restart at step 1, every placement from stored skews and every
restart straight from a placement, which is a failed one, and it times each
data-lane training that ends in D6. Every pattern training must set TRAINED
within 230 us of its step 1 (functional specification, section 15.6) and
within 152.9 us of TRAINING, which rises in step 4. The second figure is
the sum of the limits that the specification gives for the steps after
TRAINING rises, as the table below shows.

==============================================  ==========
Steps after TRAINING rises                      Limit (us)
==============================================  ==========
frame lane load of step 4 (508 word cycles)     5.08
two data-lane scans of D2 (2 x 66.6 us)         133.2
data-lane loads of D3 (508 word cycles)         5.08
steps 5 and 6 in D4                             7.0
bit-offset search of D5 (64 samples)            2.56
total                                           152.92
==============================================  ==========

A setting that reaches a port, which is the cycle in which its toggle is
taken, is recorded with the training state of that cycle and the step of
the data-lane training (D1 to D6) that it falls in, and the restart that it
causes must follow within two word cycles.

After every pattern training the port must keep its lock through the load
of its own result into RX_SKEW (functional specification, section 15.7).
The probes must show the result taken back by the port within 10.24 us of
D6 and no restart and no unlock from D6 until 12 us after it, and RX_STATE
must read locked with the same lock count when TRAINED is first read and
12 us after D6. The link unit bench makes the same check at two of its
phases, and this one runs in every pattern training of the lanes and ci
sets.

The plusargs of these cases are listed below.

===========================  ===========================================================
Plusarg                      Effect
===========================  ===========================================================
``+train=ramp|word``         pattern training of ``+train_ports`` (default 1111) before
                             the profile load, with the fixed word ``+train_word``
                             (data_i in bits 15:0, default 0x3A5C0F1D)
``+refuse``                  0xAAAAAAAA and 0x00000000 set before the training, each of
                             which must be refused
``+prbs_errors=N``           after the training, N bit errors on RX_LANE_ERRORS lane
                             ``+error_lane``, one every ``+error_spacing`` samples (7)
                             at bit ``+error_position`` (5), counted on PRBS-15
``+expect_offset=N``         N added to the count expected on that lane
``+rx_skewP=H``              RX_SKEW restored by section 8.4 step 6 before the profile
                             load
``+bad_skewP=H``             an RX_SKEW that no training can place, written first
``+frame_move_ps=N``         the forwarded clock of port 0 moved by N ps, then 200
                             samples of framing loss
``+tx_wrong_word=J``         the sink of output J expects a word one bit off
``+rewrite_word=H``          with ``+train=word``, the sources and then RX_PATTERN_WORD
                             of each port changed to H 5 us after the port reads
                             TRAINING, or with ``+rewrite_step=N`` (3 to 5) the register
                             written as the RTL enters step DN, and the sources after it
``+repattern_word=H``        with ``+train=ramp``, RX_PATTERN_WORD set to H before the
                             training, then the sources and RX_PATTERN changed to the
                             fixed word 5 us after the port reads TRAINING
``+late_skewP=H``            RX_SKEW of port ``+late_port`` (0) written with H while the
                             training that a first write (0x80000000) started is in
                             ``rx_train`` state ``+late_state`` (9, framing, unless given)
``+late_move_ps=N``          the training above started by moving the forwarded clock by
                             N ps instead, and H written in the word-clock move (state 8)
``+late_training``           the training above a data-lane training from the ramp, and H
                             written in D2
``+result_host_reset``       a one-cycle host reset at the synchronizer input, as
                             SOFT_RESET bit 7 makes it, as soon as the snapshot with a
                             training result leaves the receive domain
``+sender_pattern=N``,       the sources send pattern N or word H in place of the chosen
``+sender_word=H``           one for 400 us, then the chosen one
``+scan_drift=KIND``         data_i of port ``+drift_port`` (0) moved 25 ps earlier at each
                             of the first ``+drift_steps`` steps of its scan: ``eye``
                             (every step), ``edge`` or ``edge_start`` (76 each)
``+unlock_lane=K``           after the error test, 200 errored samples in a row on lane K
``+saturate_lane=K``         after the error test, RX_LANE_ERRORS[K] set to 0xFFFFFFF0 in
                             the RTL, then six errors of four bits and six of one bit
``+slip_move_ps=N``          the forwarded clock move of lanes_slip_unusable (1,250)
``+corrupt_check=NAME``      the expectation of one new check made wrong (``rewrite``,
                             ``skew_restart``, ``place_count``, ``tx_word``,
                             ``tx_latency``, ``tx_restart``, ``lane_time``,
                             ``rewrite_step``, ``saturation``, ``prbs_unlock``,
                             ``tx_quiet``)
``+loopback``                every output cabled to the input of the same number, with
                             ``+loop_skew_iP`` and ``+loop_skew_qP`` (ps)
===========================  ===========================================================

Every data lane takes -1 and +1 bit time (-2.5 and +2.5 ns) in one of two
cases, a and b, from the ramp and from a fixed word, and +2 bit times
(+5.0 ns) in the plus2 cases. The skews of -1 and +2 bit times lie at the
ends of the stored skew range (S of +200 and -400 half steps), 0.15 ns
beyond the trained limits of -2.35 and +4.85 ns of the functional
specification, section 15.4, which keeps six steps inside the range for
the error of a stored skew. The specification promises nothing for them. A
lane there trains, and a later placement fails when its stored skew lies
beyond the range and the frame lane's centre lies near the matching end of
its own range. Their cases pass and are expected to, because the top-level
source wanders its clock and data together and the behavioural DELAYF
steps by exactly 25.0 ps, so each stored skew stays within the bench's 4
half steps of its injected value, and no placement in these cases met such
a centre. They show the offset search at -1 and +2 and placements at the
ends of the range, not the trained limit. The ends cases put every lane at
-2.35 or +4.85 ns, the trained limits of section 15.4. The behavioural DELAYF steps by 25.0 ps, so
half steps and skews at the pins convert exactly. With no wander on port 0, a forwarded clock 1,600
ps after the data edge puts the frame transition at e = 64.0 (point 14,
sampled 0 ps from the eye centre), and 1,595 ps at e = 63.5 (point 113), so
a move of 5 ps carries the frame point across step 64.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 9 9

   * - Case
     - Checks
     - Covers
     - Set
     - Status
   * - lanes_ramp_a, lanes_ramp_b
     - training from the ramp, data lanes at -2.5 and +2.5 ns, alternating
       by lane and port, then the main sequence bit-exact
     - R17, specification sections 15.6 and 15.7
     - lanes
     - run
   * - lanes_word_a, lanes_word_b
     - the same from the fixed words 0x3A5C0F1D and 0x56781234, each
       read back from RX_PATTERN_WORD after the write
     - R17, specification section 15.6
     - lanes
     - run
   * - lanes_ramp_plus2, lanes_word_plus2
     - every data lane at +5.0 ns, from the ramp and from 0x3A5C0F1D
     - R17
     - lanes
     - run
   * - lanes_ends_ramp, lanes_ends_word
     - every data lane at -2.35 or +4.85 ns, the trained limits
     - specification section 15.4
     - lanes
     - run
   * - lanes_fraction_ramp
     - data lanes at fractions of a bit from -0.75 to +1.75 bit times
     - specification section 15.6
     - lanes
     - run
   * - link_skew_beyond_trained, link_trim_wrong_sign_trained
     - link_skew_beyond and link_trim_wrong_sign with the ramp training
       first; both must pass, because valid skews replace the trims
     - V3, specification section 15.4
     - lanes
     - run
   * - lanes_refused
     - data_i of every port one bit late, 0xAAAAAAAA and then 0x00000000
       set; each refused with REFUSED and PATTERN_REFUSED, no lock change
       over 40 us, the port muted and left in pattern mode, RX_SKEW not
       valid, errors counted on data_i with 0xAAAA only; then trained from
       0x3A5C0F1D and bit-exact; every word read back from RX_PATTERN_WORD
     - R17, specification section 15.5
     - lanes
     - run
   * - lanes_frame_move_down, lanes_frame_move_up, lanes_frame_move_short
     - port 0 trained at e = 64.0 (or 63.5) with data_i and data_q at
       -2.35 and +4.85 ns, the clock moved by 5 ps and 200 samples of framing
       loss; the relock must move the frame point by at least 90 steps and
       every output must stay bit-exact with no host action
     - R14, specification section 15.7
     - lanes, ci
     - run
   * - lanes_frame_move_64_5
     - a move from 1,605 to 1,600 ps, which leaves the frame point at 14;
       the case must fail on its crossing check
     - the crossing check
     - lanes
     - run (expected failure)
   * - lanes_rx_reset, lanes_clock_loss, lanes_resets
     - a receive reset of every port, a clock loss on port 2, and every
       domain's reset in turn, after training; RX_SKEW kept, each
       relock placed from it, bit-exact
     - specification section 15.7, interface section 4.1
     - lanes
     - run
   * - lanes_pattern_mid
     - the training procedure on port 1 in mid-traffic, with RX_SKEW
       cleared and RX_PATTERN set before the source sends the ramp; the
       port muted, trained, enabled again and bit-exact
     - specification section 15.5
     - lanes
     - run
   * - lanes_prbs_errors
     - PRBS-15 after the training, 25 bit errors on data_q of port 2;
       that counter 25, the other seven 0, LANE_ERROR of port 2 alone
     - specification section 15.8
     - lanes
     - run
   * - lanes_place_failed
     - RX_SKEW of port 0 with data_i at +500 half steps, which no training
       can place; no lock, PLACE_FAILED, STICKY.PLACE_FAILED and
       RX_PLACE_FAILURES counting; then RX_SKEW restored, TRAINED never
       read with PLACE_FAILED, and bit-exact
     - R14, specification section 15.7
     - ci
     - run
   * - lanes_place_count
     - lanes_place_failed on ports 0 and 2, with data_i at +500 and data_q
       at -700 half steps; RX_PLACE_FAILURES equal to the failed
       placements seen in the RTL after 200 us (at least 2, every
       placement failed), after the restore and at the end
     - specification section 15.7
     - lanes
     - run
   * - lanes_word_rewrite
     - lanes_word_a with the sources and RX_PATTERN_WORD changed to
       0x56781234 while each port trains its data lanes; the write taken
       with TRAINING set and a restart at step 1 within two word cycles,
       TRAINED within 309 us, RX_SKEW valid and matching the pins, both
       checkers locked with no bit error over 20 us of the second word,
       then bit-exact
     - interface section 7, specification section 15.6
     - lanes
     - run
   * - lanes_skew_before_lock, lanes_skew_before_lock_set,
       lanes_skew_before_lock_place
     - port 0 with lanes at -2.5 and +2.5 ns and no pattern; RX_SKEW
       0x80000000 starts a training, and 0xBF3800C8 is written when that
       training enters framing (state 9), the lane loads (5) or the
       placement (11); taken before lock, a restart at step 1 within two
       word cycles, two placements in all, TRAINED, RX_SKEW matching the
       pins, bit-exact
     - interface section 7, specification section 15.7
     - lanes
     - run
   * - lanes_tx_word_change
     - in mid-traffic every output on its fixed word, then a new
       TX_PATTERN_WORD; each sink sees the old word up to one sample and
       the new word from the next, within 4 us of the write and 150 ns of
       the host register write (seen in the RTL), TX_SLIPS unchanged; then
       the ramp on outputs 0 and 1 and PRBS-15 on 2 and 3 through a
       transmit reset, after which each sink sees exactly one framing gap
       and a first sample that starts the pattern again, every lane low
       while the domain is held and the frame and data lanes low from the
       release to the first frame; bit-exact after the return to traffic
     - specification section 16, clock and reset plan section 5.2
     - lanes
     - run
   * - lanes_word_rewrite_bad, lanes_skew_lock_restart_bad,
       lanes_skew_lock_value_bad, lanes_place_count_bad,
       lanes_tx_word_bad, lanes_tx_latency_bad, lanes_tx_restart_bad,
       lanes_lane_time_bad
     - each new check given a wrong expectation or a wrong input (a late
       RX_SKEW with data_i at 0); each case must fail on that check
     - the new checks
     - lanes
     - run (expected failure)
   * - lanes_restore
     - the skews of lanes_ramp_a written with VALID after power-up by the
       restore step, no pattern at all, bit-exact
     - specification section 15.7, interface section 8.4
     - lanes
     - run
   * - lanes_tx_patterns
     - in mid-traffic every output switched to its fixed word, the ramp,
       PRBS-15 and back to traffic, each checked by the sink from its first
       sample and within 4 us of the write, the fixed word read back from
       TX_PATTERN_WORD; sample period unchanged, TX_SLIPS unchanged,
       bit-exact after the return
     - specification section 16
     - lanes
     - run
   * - lanes_tx_wrong_word
     - the sink of output 2 expects a word one bit off; the case must fail
       on the pattern check
     - the sink's pattern check
     - lanes
     - run (expected failure)
   * - lanes_loopback, lanes_loopback_b
     - each output cabled to its input with data lanes from -2.5 to
       +5.0 ns, every input trained from the outputs' ramp, PRBS-15 with
       no error over 20 us, then 30 (60) bit errors on one lane counted
       exactly, every other counter 0
     - specification sections 15.8 and 16
     - ci, lanes
     - run
   * - lanes_ramp_short
     - lanes_ramp_a over 300 samples
     - R17
     - ci
     - run
   * - lanes_bad_error_count
     - 5 bit errors with 6 expected; the case must fail on the count
     - the lane error check
     - selftest
     - run (expected failure)
   * - lanes_error_limits
     - lanes_ramp_short with 200 errored samples in a row on data_i of port
       2, exactly 16 counted, Q_LOCKED set and I_LOCKED clear during them,
       one unlock and one relock in the RTL; then RX_LANE_ERRORS[3] set to
       0xFFFFFFF0 in the RTL, 0xFFFFFFFC after six errors of four bits,
       0xFFFFFFFF after six single errors, every other counter unchanged
     - specification section 15.8
     - ci
     - run
   * - lanes_pattern_rewrite
     - ramp training with RX_PATTERN changed to the fixed word 0x3A5C0F1D in
       D2; restart at step 1 within two word cycles, trained from the word,
       skews matching the pins, bit-exact
     - interface section 7, specification section 15.6
     - lanes
     - run
   * - lanes_word_rewrite_d3, lanes_word_rewrite_d4, lanes_word_rewrite_d5
     - lanes_word_rewrite with the new word written as each port enters D3,
       D4 or D5; taken in that step, restart at step 1 within two word
       cycles, trained from the second word, bit-exact
     - interface section 7, specification section 15.6
     - lanes
     - run
   * - lanes_result_host_reset
     - ramp training of port 0 with a host reset while the snapshot carrying
       its result arrives; the snapshot held off, the result loaded with the
       first snapshot after the reset, the lock kept, RX_SKEW matching the
       pins, bit-exact
     - interface section 7
     - lanes
     - run
   * - lanes_skew_move, lanes_skew_lane_training
     - lanes_skew_before_lock on port 2 with the training started by a
       clock move of two bits and RX_SKEW written during the word-clock move
       (state 8), and on port 0 with RX_SKEW written in D2 of a ramp
       training; taken in that state, restart at step 1 within two word
       cycles, one placement, skews matching the pins, bit-exact
     - interface section 7, specification sections 15.6 and 15.7
     - lanes
     - run
   * - lanes_scan_eye, lanes_scan_edge
     - data_i of port 0 moved with its scan so that the scan reaches step
       127 in the eye (restart at step 1, then trained) or, with 100 ps of
       jitter on the port, in a region that started earlier and still runs
       there (t_c = 128); skew at the pins where the lane stopped,
       bit-exact
     - specification sections 15.1 and 15.6
     - lanes
     - run
   * - lanes_scan_edge_start
     - the same without jitter, meant to start the region at step 127; the
       region ends at step 127 instead, with no unclean step, so the case
       fails its check
     - specification section 15.1
     - lanes
     - listed miss (stimulus)
   * - lanes_slip_unusable
     - port 0 retrained from RX_SKEW 0x80000000 with its clock moved half a
       bit at step 5, so that the frame lane is sampled in its transition;
       one restart at step 1 from the slip scan, then placed and bit-exact
     - specification section 15.1
     - lanes
     - run
   * - lanes_wrong_sender_word, lanes_wrong_sender_prbs
     - the fixed word 0x3A5C0F1D chosen with 0x56781234 sent, and the ramp
       chosen with PRBS-15 sent, for 400 us; TRAINED never read, TRAINING
       and LOCKED clear both read, restarts at step 1 and no result in the
       RTL, RX_SKEW not valid; then the chosen pattern sent and trained
     - specification section 15.6
     - lanes
     - run
   * - lanes_pattern_rewrite_bad, lanes_word_rewrite_step_bad,
       lanes_skew_move_bad, lanes_skew_lane_training_bad,
       lanes_tx_quiet_bad, lanes_scan_eye_bad, lanes_slip_unusable_bad,
       lanes_wrong_sender_bad, lanes_saturation_bad, lanes_unlock_bad
     - each check above given a wrong expectation or a wrong input (no
       clock move, a drift that starts in a transition, no slip move, the
       chosen word sent); each case must fail on that check
     - the checks above
     - lanes
     - run (expected failure)

The cases were run on the RTL of commit ``698473f``, which trains
bit offsets of -1 to +2, merged with main as ``b078180``. The lanes set ran
with four cases at a time in 4 min 4 s and gave ``25 passed, 0 failed``,
three of them with their expected failure, and the ci and selftest sets
gave ``26 passed, 0 failed`` in 2 min 56 s. The four cases added to CI took
15 s (lanes_loopback), 27 s (lanes_ramp_short), 34 s
(lanes_frame_move_short) and 32 s (lanes_bad_error_count) in that run,
built at -O2 beside other jobs on the machine. Every training ended
between 12 and 265 us after RX_PATTERN was written, the longest on port 0
of lanes_frame_move_up, within the 309 us above. Every trained skew was
within 4 half steps of the skew at the pins, the worst being 196 half
steps for data_i of port 0, 2.5 ns early, in lanes_ramp_short. In
lanes_frame_move_down the frame point moved from 14 to 113 at the relock,
input 0 was muted one sample after the first faulty one and enabled again
898 samples after the loss ended, and 8,421 samples per output matched the
model. lanes_frame_move_up moved the point from 113 to 14 with the same
result. The PRBS-15 cases counted 25, 30 and 60 errors on the lane that
carried them and 0 on every other lane. With 0xAAAAAAAA and data_i one bit
late, lanes_refused counted 16,872 to 19,868 errors on data_i and none on
data_q, and none on either lane with 0x00000000, with the lock counts
unchanged.

In lanes_place_failed every training with the unplaceable skew failed as
required (RX_PLACE_FAILURES 3 after 200 us, no lock, STICKY.PLACE_FAILED).
On the RTL of release 1.2's first sign-off image (run 9), after the valid
skew was restored and the port had trained from it, RX_PATTERN read
0x00003A00, TRAINED with PLACE_FAILED still set, and 0x00000A00 at the end
of the run: a training that placed the lanes from stored skews did not
clear PLACE_FAILED, against section 15.7 of the functional specification,
so the restore of the interface specification, section 8.4 step 6, which
waits for PLACE_FAILED clear, never ended on a port that had once failed a
placement. The case was a listed miss there. ``rx_train`` now clears
PLACE_FAILED when a placement from stored skews ends (commit ``3c9e7e4``,
the RTL of sign-off run 10). In ``make top-lanes`` on that RTL the port
read RX_PATTERN 0x00000800 with the unplaceable skew and 0x00003200
(TRAINED, PLACE_FAILED clear) 20 us after the restore, and the case passed
bit-exact; the lanes set gave ``25 passed, 0 failed`` there and again in
the release run in a clean clone of ``3c9e7e4``.

The coverage run of ``3c9e7e4`` showed that no case read RX_PATTERN_WORD
or TX_PATTERN_WORD back. The testbench now reads every fixed word back
after writing it, in the training task, in the refused-word steps and in
the transmit pattern task, and fails on a word that differs. With that
testbench the lanes set gave ``25 passed, 0 failed`` on the RTL of
``3c9e7e4`` in the working tree. A copy of that RTL whose host registers
returned RX_PATTERN_WORD with bit 0 inverted and TX_PATTERN_WORD with
bit 8 inverted was built outside CI, and lanes_word_a, lanes_refused and
lanes_tx_patterns failed on it with ``RX_PATTERN_WORD[0] reads 3a5c0f1c
after writing 3a5c0f1d``, ``RX_PATTERN_WORD[0] reads aaaaaaab after
writing aaaaaaaa`` and ``TX_PATTERN_WORD[0] reads 5a3c1f87 after writing
5a3c1e87``. The checks were added after the release run, so the coverage
figure of that run does not count them.

The checks were each seen to fail once. Built against the RTL of release
1.1, which has none of the pattern registers, every new case failed on them
(for instance ``TX_PATTERN[0] reads 00000000 after writing 1``). On the
pattern RTL, lanes_bad_error_count failed with ``RX_LANE_ERRORS[2] reads 5,
6 expected``, lanes_tx_wrong_word with ``tx2: pattern 1 not on the pins``
and lanes_frame_move_64_5 with ``rx0 frame lane point moved from 14 to 14,
not across step 64``. Two copies of the RTL with a planted fault were built
outside CI. In the first, ``rx_train`` placed every lane from stored skews
at bit offset 0; lanes_ramp_short and lanes_frame_move_down failed at the
input alignment (``input 0: 0 offsets match``). In the second it kept the
frame lane's centre of the data-lane training for every later placement,
which is the fault of review finding R14; lanes_ramp_short passed, and
lanes_frame_move_down failed after the relock with ``input 0: no enable
point after the framing loss matches`` and about 3,800 mismatches on each
output.

The training probes, the exact placement count, the word rewrite, the late
RX_SKEW write and the transmit word change and reset were added later and
run on the RTL of ``3c9e7e4``, which no later commit changes. After they
were merged (commit ``15f0b43``), ``make top-lanes`` gave ``39 passed, 0
failed`` and ``make top-ci`` ``26 passed, 0 failed`` again in the working
tree. Before that,
``make top-lanes TOP_RUN_JOBS=6`` gave ``39 passed, 0 failed`` in 4 min
28 s, ten of them with their expected failure, and ``make top-ci
TOP_RUN_JOBS=6`` gave ``26 passed, 0 failed`` in 2 min 33 s, both six cases
at a time on a shared machine. The new passing cases took 47 s
(lanes_word_rewrite), 35 s, 35 s and 36 s (lanes_skew_before_lock and its
set and place variants), 33 s (lanes_place_count) and 33 s
(lanes_tx_word_change) in that run. The training time check also runs in
the two pattern cases of CI, lanes_loopback and lanes_ramp_short, which
passed. The results are below.

* Training time. The 113 data-lane trainings of the two runs set TRAINED
  17.0 to 118.3 us after TRAINING and 22.2 to 172.4 us after step 1, the
  longest on port 0 of lanes_ramp_plus2, within 152.9 and 230 us.
* Word rewrite. Every port took 0x56781234 with TRAINING set, inside a
  data-lane scan of D2, and was at step 1 in the next word cycle. It
  trained again 4 to 169 us after the writes, with every skew within 1
  half step of the pins, and counted no bit error on the second word over
  20 us.
* Late RX_SKEW. The second write reached port 0 0.27 to 0.38 us after the
  training entered framing, the lane loads or the placement, before lock,
  and the port was at step 1 in the next word cycle. It placed its lanes
  twice in all, trained in 60 to 61 us and read 200 and -200 half steps,
  the skews at the pins.
* Placement failures. In lanes_place_failed and on both ports of
  lanes_place_count, RX_PLACE_FAILURES read 3 after 200 us, and the RTL
  showed three placements, all failed, in the four trainings since the
  write, the fourth still scanning. The counter read 3 again after the restore, whose placement
  was the fourth and succeeded, and at the end.
* Transmit word. Each sink saw 8 to 22 samples of the old word, then only
  the new one, from a sample that began at the pins 76 to 90 ns after the
  host register write (150 ns allowed, functional specification, section
  16) and 316 to 876 ns after the write task returned, which includes the
  bridge transfer. TX_SLIPS and the sample period did not change.
* Transmit reset. Section 16 requires that a transmit reset sends nothing
  until the frame is aligned and then starts the pattern from its
  beginning (n = 0 for the ramp, fifteen ones for PRBS-15). Each sink saw
  exactly one framing gap, after which the first sample read 0000 FFFF on
  the ramp outputs and FFFE 0001 on the PRBS-15 outputs, and the pattern
  ran on unbroken.

Every new check was seen to fail. With ``+corrupt_check`` or a wrong input
the cases of the expected failures reported ``rx0: no restart at step 1
within -1 word cycles`` (rewrite and skew_restart), ``rx0 data_i trained skew 0 half
steps, 200 expected`` (a late RX_SKEW with data_i at 0), ``rx0
RX_PLACE_FAILURES reads 3 200 us after the unplaceable skews, 4 trainings
failed their placement``, ``tx0: word 553322ba not on the pins 4 us after
TX_PATTERN_WORD``, ``tx0: new word at the pins 83 ns after the register
write, limit 50 ns``, ``tx0: pattern 2 not started again after the transmit
reset`` and ``rx0 TRAINED 169360 ns after step 1, limit 10000 ns``. A copy
of the RTL with four planted faults was built outside the repository
with the testbench of ``dcd3689``:
``rx_train`` counted each failed placement twice, restarted for a new
skew only while locked and never for a pattern or word write, and
``tx_pattern`` kept its pattern through the transmit reset. On it
lanes_place_count failed with ``rx0 RX_PLACE_FAILURES reads 6 200 us after
the unplaceable skews, 3 trainings failed their placement``,
lanes_word_rewrite with ``no restart at step 1 within 2 word cycles of the
new word`` on every port, lanes_skew_before_lock and its set variant with
``no restart at step 1 within 2 word cycles of the RX_SKEW write``,
followed by ``placed its lanes 1 times after the first write`` and ``input
0: 0 offsets match``, and lanes_tx_word_change with ``tx0: pattern 2 not
started again after the transmit reset: 1 framing gaps, 0 restarts, 1
wrong first samples`` on every output. Without the restart for the word,
lanes_word_rewrite still trained to the right skews and stayed bit-exact,
so only the probe shows a missing restart there.

The own-result check, the remaining rows of the concurrent-request table,
the checker limits, the scans that end at step 127, the unusable bit slip,
the wrong sender and the transmit pins in the framing gap were added later
and run on the same RTL of ``3c9e7e4``. ``make top-lanes
TOP_RUN_JOBS=3`` on commit ``0979869`` gave ``62 passed, 0 failed`` in
12 min 44 s on a shared machine, 21 of them with their expected failure,
one of which is the listed miss lanes_scan_edge_start. The new passing
cases took 28 to 51 s each in that run. ``make top-ci TOP_RUN_JOBS=3`` on
the same commit gave ``27 passed, 0 failed`` in 4 min 24 s, and
lanes_error_limits, the case added to the ci set, took 32 s. The results
are below.

* Training time. The 146 data-lane trainings of the run set TRAINED 17.0
  to 118.3 us after TRAINING and 22.2 to 172.4 us after step 1, within
  152.9 and 230 us. The longest are still those of lanes_ramp_plus2 and
  lanes_word_plus2.
* Own result. After each of these 146 trainings the port took its result
  back from RX_SKEW 79 to 150 ns after D6, with no restart, no unlock and
  an unchanged lock count 12 us later.
* Checker limits. With 200 errored samples in a row on data_i of port 2,
  RX_LANE_ERRORS[4] counted exactly 16, RX_PATTERN showed I_LOCKED clear
  and Q_LOCKED set during the errors and both set after them, and the RTL
  showed one unlock and one relock. RX_LANE_ERRORS[3], set to 0xFFFFFFF0,
  read 0xFFFFFFFC after six errors of four bits and 0xFFFFFFFF after six
  single errors, so three additions of each kind were dropped.
* Settings in a data-lane training. Every port took RX_PATTERN in D2 and
  RX_PATTERN_WORD in D3 (state 5), D4 (state 7) or D5 (state 9), as
  intended, and was at step 1 in the same word cycle. It trained again from
  the new word 4 to 169 us later, with every skew within 2 half steps of
  the pins.
* RX_SKEW in a move or a scan. After its clock moved by two bits, port 2
  needed a word-clock move in its next training and took the new RX_SKEW
  in state 8. Port 0 took it in D2 of a ramp training. Both restarted in
  the same word cycle, placed their lanes once and read 200 and -200 half
  steps, the skews at the pins.
* Result during a host reset. The snapshot with the result of port 0
  arrived while the host domain was held and was not taken. The next
  snapshot loaded the result, 149 ns after D6 against 79 to 150 ns in the
  other trainings, and the port kept its lock.
* Scans to step 127. Held in the eye, data_i of port 0 reached step 127
  with its reference rotation and the training restarted at step 1, then
  trained to +26 half steps with the lane at -325 ps. Stopped after 76
  steps with 100 ps of jitter on the port, the region was still unclean at
  step 127 and ended there (t_c = 128), and the lane trained to -77 half
  steps at 950 ps (-76 expected); 77 steps gave the same branch. Without
  jitter, 75 and 76 steps ended the region at step 127 with a clean step,
  77 steps left it open there and 78 ended it earlier, so no stimulus
  started a region exactly at step 127, and lanes_scan_edge_start stays a
  listed miss of the stimulus. The branch of section 15.1, step 3, for a
  region that starts at step 127 is not run. The numbers of steps were
  found by trial, because they depend on where the behavioural capture
  models place the transition.
* Unusable slip. With the frame lane sampled in its transition, the slip
  scan found no slip and the training restarted at step 1 once. After the
  clock moved back, port 0 placed its lanes from 0x80000000 and stayed
  bit-exact.
* Wrong sender. With 0x56781234 sent for 0x3A5C0F1D, the scans found
  regions on the sent word and D5 rejected every training (2 to 16
  restarts per port in 400 us, each after D5). With PRBS-15 sent for the
  ramp, the scans themselves failed (3 to 5 restarts, none after D5).
  TRAINED was never read, RX_SKEW stayed not valid, and each port trained
  once the sources sent the chosen pattern.
* Transmit pins. From the transmit reset to its release (1.79 us) every
  lane of every output, the clock included, was low. The frame and data
  lanes stayed low until the first frame, 50 ns after the release, while
  the clock lane ran (20 edges). The interface specification does not
  state what the pins carry there; the check follows the clock and reset
  plan, section 5.2, and the functional specification, section 16.

Each new check was seen to fail. The expected-failure rows reported
``rx0: no restart at step 1 within -1 word cycles of the new setting``
(lanes_pattern_rewrite_bad), ``the RX_PATTERN_WORD write reached the port
in D5, not D6``, ``rx2 never reached state 8 after the start of the
training`` (no clock move), ``no restart at step 1 within -1 word cycles
of the RX_SKEW write`` (in D2), ``tx0: the clock lane not low between the
release and the first frame``, ``rx0: no restart at step 1 from a data_i
scan in the eye at step 127`` (a drift that holds the lane at a
transition), ``rx0: 0 restarts at step 1 from the slip scan`` (no clock
move), ``rx3 RX_PATTERN 00003201 with pattern 1 (word 3a5c0f1d) sent for
pattern 1`` (the chosen word sent), ``RX_LANE_ERRORS[3] reads fffffffc
after six errors of four bits, 00000000 expected`` and ``RX_LANE_ERRORS[4]
reads 16 after the checker unlocked, 15 expected``.

A copy of the RTL with eleven planted faults was also built outside the
repository with the testbench of commit ``0979869``. In it ``rx_train``
ended its wait for the own result with the load itself, the fault of
release 1.2's first sign-off image (run 9), went on to framing with slip 0
when no slip fitted, took a data lane still in the eye at step 127 as an
edge there, restarted for a region still open at step 127, accepted lanes
that had no offset after +2, restarted for a pattern or word write only in
D2, and did not restart for an RX_SKEW write during a word-clock move or a
data-lane training. ``rx_checker`` added past 0xFFFFFFFF and unlocked after
15 errored samples, ``status_snapshot`` took snapshots while the host
domain was held, and ``tx_core`` drove data_i high until its frame was
aligned. Each fault was caught by the case written for it, which reported
the messages below, and the own-result fault also by every pattern
training.
                                              
============================================  =================================================================
Case                                          First failure on the faulted copy
============================================  =================================================================
lanes_error_limits                            ``rx0 dropped its lock after its own result: 1 restarts, 1
                                              unlocks``, ``RX_LANE_ERRORS[4] reads 15 after the checker
                                              unlocked, 16 expected``, ``RX_LANE_ERRORS[3] reads 00000008 after
                                              six errors of four bits, fffffffc expected``
lanes_result_host_reset                       ``rx0: the training result was not loaded with the first snapshot
                                              after the host reset``
lanes_tx_word_change                          ``tx0: a data lane not low between the release and the first
                                              frame``, on every output
lanes_slip_unusable                           ``rx0: 0 restarts at step 1 from the slip scan with the frame lane
                                              in its transition, 1 expected``
lanes_scan_eye                                ``rx0: no restart at step 1 from a data_i scan in the eye at step
                                              127``
lanes_scan_edge                               ``rx0: the data_i region did not run on past step 127``
lanes_wrong_sender_word                       ``rx3 RX_PATTERN 00003201 with pattern 1 (word 56781234) sent for
                                              pattern 1 (word 3a5c0f1d)``, on every port
lanes_word_rewrite_d3, _d4, _d5               ``rx0: no restart at step 1 within 2 word cycles of the new
                                              setting``, on every port
lanes_skew_move, lanes_skew_lane_training     ``no restart at step 1 within 2 word cycles of the RX_SKEW
                                              write``
============================================  =================================================================

On a first copy with the testbench of ``8c6047a``, whose probes did not
yet tell a region still open at step 127 from one that ends there with a
clean step, lanes_scan_edge missed the fault of the open region: without
jitter its region ended at step 127 with a clean step and never reached
the faulted branch. The case now adds 100 ps of jitter to widen the
region.

The cases leave the following untested. The sources leave pattern mode
before the port does, and the interface specification, section 8.5 step
8, has the opposite order, in which the pattern reaches the datapath
until the sender changes; that order was not run. RX_LANE_ERRORS reaches
its top only from a value set in the RTL, never by counting, and
RX_PLACE_FAILURES, which wraps, is not run near its top. The host reset
around a result is one bridge cycle at the synchronizer input, as
SOFT_RESET bit 7 makes it, not a write through the bridge, and a host
reset longer than the 10.24 us wait, after which the port trains again,
is not run. RX_PATTERN is changed only in D2 and RX_PATTERN_WORD in D2 to
D5. The RX_SKEW write during a word-clock move is run on port 2, whose
move takes about 2.5 us; on ports 0 and 1 the move takes 15 word cycles
and no write was placed in it. The scans that reach step 127 are those of
data_i of port 0, moved with its scan, which is a stimulus outside the
receive tolerance of the functional specification, section 15.4. A frame
lane cannot reach step 127 without a region with the nominal 25 ps step,
because 128 steps span more than a bit, so that part of step 3 is not
run. The unusable slip comes only from a half-bit clock move. I_LOCKED
and Q_LOCKED read 1 in traffic after a restore, which the specification
does not cover.

4.10 Timed and continuing switch cases
--------------------------------------

The cases below cover the timed and continuing switches of the interface
specification, sections 6.1 to 6.3, and the rows of section 7 in which a
timed or continuing switch meets a restart, an overrun, a cancel, a
register write or a reset. Every output sample is compared with the model,
which takes each switch's S from the case: SWITCH_AT for a timed switch,
and for a plain one the PROFILE_START read between two equal UPDATE_COUNT
values (section 4.6). A continuing switch goes to the model's
``accept_continuing()``, every other one to ``accept_switch()``, and a
switch that the RTL lands on another boundary or with other fields shows as
mismatches.

After each request the testbench takes snapshots (CONTROL.SNAPSHOT) until
SWITCH_BUSY is clear and classifies the outcome, which must be the one that
the case expects. The snapshots come a few microseconds apart, so the first
one with SWITCH_BUSY clear shows the update after the decision that
acknowledged the switch. A switch that landed must be acknowledged in
update S (SNAP_UPDATE_COUNT = S + 1). Where the functional specification,
section 13.5, names the deciding boundary, a refusal or cancel must come
from it: k + 1 for a request that missed its deadline, k for a cancel or
for k inside a restart, and the overrun's own boundary after an
acceptance.

==========  ===================================================================
Outcome     Registers when SWITCH_BUSY has cleared
==========  ===================================================================
landed      ACTIVE_BANK changed, PROFILE_START equal to S, UPDATE_COUNT after
            S, SWITCH_LATE and SWITCH_CANCELLED clear
refused     ACTIVE_BANK unchanged, SWITCH_LATE set, SWITCH_CANCELLED clear,
            PROFILE_START that of the last switch or of the restart
cancelled   ACTIVE_BANK unchanged, SWITCH_CANCELLED set, SWITCH_LATE clear,
            PROFILE_START unchanged
==========  ===================================================================

The cases use the RTL probes below (``TB_RTL_PROBES``). A placement is
counted in dp_clk edges from the edge at which the first synchronizer flop
takes the toggle to the edge at which UPDATE_COUNT leaves the boundary k
judged, as the functional specification, section 13.5, counts the
deadline. Every placed arrival is measured after the boundary and fails
unless it equals the one chosen.

=====================  ============================================================================
Probe                  Use
=====================  ============================================================================
request placement      the first two flops of ``switch_rx`` in ``switch_ctrl`` are forced to
                       their value before the CONTROL write and released one cycle before the
                       chosen edge
cancel placement       the same on ``cancel_rx``, for CONTROL.CANCEL
forced overrun         ``done_rx`` is held from the request of an update until two cycles after
                       the prefetch sample, so the next boundary overruns although the
                       coefficient domain has finished, with no coefficient reset
count move             ``update_index`` and ``profile_start`` move by the same multiple of 16
                       just after a boundary, so the coefficient halves keep their parity, and
                       the model's boundaries are the RTL's less the move
=====================  ============================================================================

The functional specification, section 13.5, gives the deadlines that the
cases expect. A timed request taken 7 or more edges before UPDATE_COUNT
leaves k is judged at k, and a CANCEL taken 5 or more edges before it
withdraws the switch.

At every continuing switch the testbench also checks that the fading goes
on across S. It steps the model of the case over updates S - 3 to S and
takes the largest change of any coefficient part from one sample to the
next. The change into sample 250 S must not exceed the largest change
inside updates S - 1 and S by more than 1, because a continuing switch
moves the coefficients to the new fields by interpolation over update
S - 1 (functional specification, section 13.6), while a plain switch
restarts the oscillators and jumps at S. The check reads the model's
coefficients, which the RTL is not probed for, and relies on the
comparison of every output sample for the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 9 9

   * - Case
     - Checks
     - Covers
     - Set
     - Status
   * - timed_deadline
     - a plain timed switch armed 20 updates ahead lands at S; requests
       taken 10 to 4 edges before UPDATE_COUNT leaves k (plain) and 9 to
       5 (continuing), each landing at S from 7 edges on and refused below
     - R19, interface sections 6.1 and 6.2
     - switch
     - run
   * - timed_short
     - timed_deadline with 7 and 6 edges only
     - R19
     - ci
     - run
   * - timed_restart
     - coefficient resets, each followed by a plain or a continuing timed
       switch with k one boundary before the restart's profile start R
       (refused) or with k = R (lands at S); plain and continuing timed
       switches armed before a restart that ends before their k (judged at
       k)
     - interface section 7
     - switch
     - run
   * - timed_overrun, timed_coef_reset
     - a plain and a continuing timed switch, each accepted and then met by
       a forced overrun or a coefficient reset before S, refused; a plain
       continuing switch met the same way, accepted again at the restart's
       profile start and landing 3 updates later
     - R20, interface section 7
     - switch
     - run
   * - timed_cancel
     - CANCEL 18 updates before k; CANCEL alone, with SWITCH and TIMED and
       with SWITCH, none of which requests a switch; CANCEL behind a plain
       switch, which lands; SWITCH_AT written in the request's transfer and
       after it, both refused and counted, and a second timed SWITCH,
       refused, while the switch still lands at S; CANCEL taken 7 to 2
       edges before UPDATE_COUNT leaves k of a plain timed switch and 6 to
       4 edges before that of a continuing one
     - interface sections 4.1, 6.1 and 7
     - switch
     - run
   * - timed_wrap
     - UPDATE_COUNT moved to 42 before the wrap; timed steps at
       4,294,967,282, 20 updates later (k before the wrap, S = 6) and 10
       updates after that (continuing); a request whose k passed before
       the wrap refused
     - R23, interface section 6
     - switch
     - run
   * - host_reset_switches
     - a host reset with a timed switch pending and accepted, a timed
       continuing switch pending and a plain continuing switch accepted;
       SWITCH_AT reads back, SWITCH_BUSY stays set, a profile write is
       refused, and each switch lands at S
     - interface sections 4.1 and 7
     - switch
     - run
   * - dp_reset_timed_pending, dp_reset_timed_accepted,
       dp_reset_keep_pending, dp_reset_keep_accepted
     - a datapath reset with a timed switch pending or accepted, a timed
       continuing switch pending or a plain continuing switch accepted;
       cancelled, bank unchanged, restart at boundary 0, SWITCH_AT kept,
       bit-exact before and after the reset
     - interface section 7
     - switch
     - run
   * - keep_switches
     - four continuing switches, plain and timed in turn, between
       ``profile_rician_a.txt`` and its continuation
       ``profile_rician_keep.txt``, in which a_l, Rrx, Rtx, L, the gains,
       noise levels and delays differ; the continuity at each S
     - interface section 6.2
     - switch
     - run
   * - keep_switches_alt
     - three continuing switches to ``profile_rician_keep_alt.txt``,
       whose seed, D_l and Phi_l also differ and must not be read
     - interface section 6.2
     - switch
     - run
   * - keep_overrun, keep_dp_reset
     - a continuing switch to ``profile_rician_keep_alt.txt``, then a
       forced overrun or a datapath reset, which restart the active bank
       with every one of its fields
     - interface sections 6.2 and 7
     - switch
     - run
   * - keep_overrun_short
     - keep_overrun
     - interface section 6.2
     - ci
     - run
   * - timed_deadline_bad
     - timed_deadline with the expected outcome of the first switch turned
       (``+corrupt_check=outcome``)
     - the outcome check
     - switch
     - run (expected failure)
   * - timed_placement_bad
     - a request released one edge late (``+corrupt_check=placement``)
     - the placement check
     - switch
     - run (expected failure)
   * - timed_ack_bad
     - the acknowledge of a landed switch expected one update late
       (``+corrupt_check=ack``)
     - the acknowledge check
     - switch
     - run (expected failure)
   * - keep_step_bad
     - the continuity check applied to a plain timed switch between the
       same two profiles (``+step_check_plain``)
     - the continuity check
     - switch
     - run (expected failure)
   * - rates_switch
     - see section 4.6, now eleven switches of which five are timed and
       five continuing
     - interface sections 6.1 and 6.2
     - rates_switch
     - run
   * - rates_keep_too_few
     - a rate run with one plain switch that requires four timed and four
       continuing ones
     - the rate check
     - rates_switch
     - run (expected failure)

The profiles ``profile_rician_keep.txt`` and
``profile_rician_keep_alt.txt`` are written by ``tools/rician_profile.py``
from ``profile_keep_base.txt`` and ``profile_alt.txt`` and checked by
``make check-profiles``.

The switch set passed on commit ``626b402`` (``19 passed, 0 failed`` in
about 6 minutes, three cases at a time, the four expected failures with
their messages), and on ``d33dee2`` and, as 18 cases before the acknowledge
checks were added, on ``f6b2f90``. ``make top-ci`` gave ``28 passed, 0
failed`` on ``d33dee2`` and ``626b402``, and the long, coverage and line-of-sight sets,
whose shared tasks the change touched, ``17 passed, 0 failed`` on
``cb8a6be`` and on ``d33dee2``. The figures below are those of the switch
set.

* Deadline. Plain requests taken 10, 9, 8 and 7 edges before UPDATE_COUNT
  left k landed at 84, 95, 106 and 117, and those taken 6, 5 and 4 edges
  before were refused with SWITCH_LATE at the next decision, PROFILE_START
  unchanged. Continuing requests landed from 9, 8 and 7 edges and were
  refused from 6 and 5. The deadline is therefore exactly 7 edges for both.
* Cancel. Taken 7, 6 and 5 edges before UPDATE_COUNT left k, CANCEL
  withdrew the plain timed switch. Taken 4, 3 and 2 edges before, it had no
  effect and the switch landed at S. For a continuing timed switch it
  withdrew the switch from 6 and 5 edges and had no effect from 4.
* Restarts. After a coefficient reset with its restart from boundary 36
  (R = 44), a timed switch with k = 43 was refused. With R = 53, one with
  k = 53 landed at 61. A continuing one with k = 69 was refused inside the
  restart to R = 70, and one with k = R = 79 landed at 82. Timed switches
  armed before restarts ending at 91 and 113 were judged at k = 95 and 116
  and landed.
* Overruns. A plain timed switch accepted at 56 for S = 64 and a
  continuing one accepted at 70 for S = 73 were refused by the decisions
  of the forced overruns at 58 and 72. A plain continuing switch accepted at 81 and
  interrupted at 83 was accepted again at the restart's profile start 91
  and landed at 94. With coefficient resets the overruns fell at 57, 70
  and 80 with the same outcomes.
* Wrap. UPDATE_COUNT moved from 54 to 4,294,967,254. Timed steps landed at
  4,294,967,282, at 6 (k = 4,294,967,294) and at 16 (continuing), and a
  request for 4,294,967,293 was refused at the next decision.
* Resets. The host reset kept each of the four switches, SWITCH_AT read
  back and every switch landed at S. The datapath reset cancelled each of
  the four switches with SWITCH_CANCELLED and restarted bank 1 at boundary
  0, bit-exact over 4,113 to 4,891 samples per output before the reset and
  6,193 to 7,195 after it.
* Continuity. At the 17 continuing switches between
  ``profile_rician_a.txt`` and its continuations, the coefficient step into
  sample 250 S was 7 or 8 LSB against 7 to 9 inside updates S - 1 and S,
  and at the three between ``profile_short.txt`` and ``profile_alt.txt`` 1
  against 2. Updates S - 3 and S - 2 stepped at most 1 LSB, except where
  they held a restart's profile start (482, 686 and 2,338). The plain
  switch of keep_step_bad stepped 2,238 LSB at S against 1 around it.

The rate run on ``29056a8`` (698 s) measured 1,305 update requests with
eleven switches after the bring-up, five timed and five continuing. Every
command took 582 busy cycles at worst (normal, PREPARE, SWITCH, LOAD and
KEEP), against 600, COEF_MAX_CYCLES read 580, COEF_OVERRUNS 0, and 323,886
samples per output were compared with data on every input, bit-exact.
rates_switch_too_few and rates_keep_too_few failed as required.

Every new check was seen to fail. The expected failures of the set report
``timed switch armed 20 updates ahead landed at S, refused with SWITCH_LATE
expected``, ``request taken 6 edges before UPDATE_COUNT left 59, placed for
7``, ``timed switch armed 20 updates ahead acknowledged in the snapshot of
UPDATE_COUNT 57, S + 1 = 58 expected`` and ``coefficient step 2238 at S = 73 above the 1 of the interpolation
around it``, and rates_keep_too_few ``0 timed and 0 continuing switches (0
LOAD and 0 KEEP updates) measured, 4 and 4 required``. Copies of the RTL
with planted faults were built outside the repository with the testbench
of ``506d2e4``, for all but the R20 fault without its check for a request
written too late, which no case reached, and again with that of
``29056a8`` for the last fault below. The results are below.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Planted fault
     - Case
     - Result
   * - no refusal after k (R19)
     - timed_deadline
     - ``plain timed switch to bank 1 taken 6 edges before k: SWITCH_BUSY
       still set 600 us after the request``
   * - an accepted timed switch accepted again after a restart, the
       release 1.2 rule (R20)
     - timed_overrun, timed_coef_reset
     - ``timed plain switch met by an overrun landed at S, refused with
       SWITCH_LATE expected``, and the same with the coefficient reset
   * - unsigned boundary compare (R23)
     - timed_wrap
     - ``timed step whose k passed before the wrap: SWITCH_BUSY still set
       600 us after the request``
   * - noise reseeded at a continuing switch
     - keep_switches
     - 10,997 mismatches on every output
   * - SWITCH_AT cleared by a host reset
     - host_reset_switches
     - ``SWITCH_AT after the host reset reads 00000000, expected 0000004d``
   * - a CONTROL write with SWITCH and CANCEL requests a switch
     - timed_cancel
     - ``STATUS 0f000ff3 after writes with CANCEL set``
   * - no refusal term for an overrun after the acceptance, so that the
       next decision refuses the switch instead
     - timed_overrun, timed_coef_reset
     - passed with the testbench of ``506d2e4``; with that of ``29056a8``
       ``timed plain switch met by an overrun acknowledged by the decision
       of 59, of 58 expected``, and the same with the coefficient reset

For the unsigned compare the testbench's assertion on the timed boundary
flags was taken out of the copy, because it stops the case first. Without
the overrun term the decision after the overrun still refuses the switch,
because k has passed, so the outcome alone does not show the fault. The
functional specification, section 13.5, requires the refusal in the
overrun's own decision, which the acknowledge check now takes from the
snapshots.

The cases leave the following untested. Requests and cancels are placed
by holding the synchronizer of ``switch_ctrl``, so the host path and the
crossing of SWITCH_AT, TIMED and KEEP as data beside the toggle always see
the data long settled. CANCEL is never placed around a refusal inside a
restart, and never sent during a restart. The overruns fall one or two updates
after the acceptance, never at S - 2 after the SWITCH request of a plain
timed switch, nor at S. A datapath reset with a plain continuing switch
pending and a host reset with a CANCEL in flight are not run. UPDATE_COUNT
reaches the wrap only by the probe, and the snapshot rules are not checked
across it in these cases. The testbench's own checks that an overrun falls
between the acceptance and S, that a forced overrun restarts at its
boundary plus 8, that a request is not written too late for its edge and
that the count wrapped did not fail in any run.

4.11 Receive release change cases
---------------------------------

The cases write RX_RELEASE of one port while all four inputs send data,
every port is locked and enabled and ``profile_short.txt`` runs, whose
pairs (0, 0) to (3, 3) each have a delay-0 tap. The board constants are
given as ``+release=R:d,R:d,R:d,R:d`` (port 0 first) and written at
bring-up, as a board's host restores them (Wobbegong FCE Interface
Specification, section 8.4). The sources keep their arrival of 3 ns, which
gives arrival cycles 2, 2, 4 and 3 with the testbench's routes, and
``+arrival_cycle`` fails a case whose changed port arrives in another
cycle. The write comes 100 samples after the last input started its data.

A new R or d takes effect at the next sample, and the first check with it
fails (interface specification, sections 7 and 8.3, and Wobbegong FCE
Functional Specification, section 15.3). The input is then muted for 16
samples, 17 when the new d is 1, because the released entry must be the
16th good one and with d = 1 it is released a check later. The documents do
not give the tick at which the mute begins as a time after the write. The
setting crosses to the datapath through two flops and a comparison of two
samples (Wobbegong FCE Clock and Reset Plan, section 6), within three
datapath cycles in the simulation, which has no skew, and a new pair is
taken in cycle 2 of a sample for the next one (functional specification,
section 15.3). The first check with the new setting therefore lies in the
sample that begins at the first tick after the write or in the next one,
and the mute must begin at the second or third tick after the write. The
latency change follows from the arrival cycle a. A sample arriving in cycle
a reaches the delay lines one tick after its arrival sample when R lies
after a, two ticks after it otherwise, and d adds one tick.

Each case is checked as below.

=================  ============================================================================
Check              Requirement
=================  ============================================================================
tick monitor       at every tick from 8 samples before the write to 60 after it, the enable,
                   count and sample of each input (``TB_RTL_PROBES``); the sample is named by
                   the source sample that sent it, because every data word is distinct. The
                   changed input is muted from the second or third tick after the write for
                   exactly 16 or 17 ticks with zero and a count of 0, comes back with count 1
                   and the sample that the latency change gives, and every other tick carries
                   the next source sample with the count one higher (at most 2,049). The other
                   inputs run on without a gap
model              every output sample bit-exact against the model with the input muted for
                   the case's length and its offset moved by the latency change, from a start
                   searched over 8 samples either side of the write. Where no start matches,
                   the mute of up to 20 samples and the move of one sample either way, at the
                   mute's start or one sample before it, that the outputs follow furthest are
                   printed
registers          STICKY holds MUTE_EVENT of the changed port alone and reads zero after the
                   host clears it. RX_RELEASE reads the new R and d with the arrival unchanged,
                   measured and without a margin fault. STATUS.ENABLED reads 0xF and no margin
                   fault is set
=================  ============================================================================

Case c places the write in the sample. All bytes of the write but the last
are taken with the bridge's stalls off, and the host clock is held low once
so that the last byte is handed over on an edge from which the register
changes the wanted time after a tick. The delay from that edge to the
register, 4 host cycles (66.664 ns), is measured first on SWITCH_AT, which
nothing reads while no timed switch is outstanding. The phase reached is
read from the register change and must lie within 250 ps of the one asked
for. The writes of cases a and b are not placed and landed 31.4 ns after
a tick.

The cases of the release_change set are listed below.

=============================  ===========  ===============  =====================================
Case                           Board R:d    Write            Expected
=============================  ===========  ===============  =====================================
release_change_a               0:0, 0:0,    RX_RELEASE[1] =  R 0 to 4 with a = 2, muted 16
                               1:0, 1:0     0x00000004       samples, latency one sample shorter
release_change_b               4:1, 4:1,    RX_RELEASE[1] =  R 4 to 0 with a = 2 and d = 1, muted
                               1:0, 1:0     0x00000010       17 samples, one sample longer
release_change_c_PPPPP         0:0, 0:0,    RX_RELEASE[3] =  R 1 to 0 and d 0 to 1 with a = 3,
                               1:0, 1:0     0x00000010       muted 17 samples, one sample longer,
                                                             write 0.5 to 39.5 ns after a tick in
                                                             steps of 3 ns (PPPPP in ps)
release_change_length_bad      as a         as a             mute length expected one short
                                                             (``+corrupt_check=mute_length``),
                                                             must fail
release_change_offset_bad      as a         as a             offset change expected one sample
                                                             more (``+corrupt_check=change_shift``),
                                                             must fail
release_change_a_short (ci)    as a         as a             release_change_a over 300 samples
=============================  ===========  ===============  =====================================

The results on the RTL before and after the receive release change rule of
the functional specification, section 15.3 (commit ``2d677cd``), are below.
The set ran with six cases at a time, and the times are those of the
case itself.

=======================  ==========================================================  ============
Case                     ``eadc62d``                                                 ``751f482``
=======================  ==========================================================  ============
release_change_a         failed, 46 s: no mute, source sample 8024 skipped at the    passed, 56 s
                         second tick after the write, STICKY 00000000, the outputs
                         follow no mute with an offset change of +1
release_change_b         failed, 46 s: no mute, source sample 8023 written twice,    passed, 61 s
                         STICKY 00000000, the outputs follow no mute with an offset
                         change of -1
release_change_c, 0.5,   failed, 44 s each: source sample 8055 written twice at the  passed, 51 to
3.5 and 6.5 ns           second tick after the write, then a 17-sample mute from     72 s
                         the third; 7 mismatches per output
release_change_c, 9.5    passed, 44 to 71 s                                          passed, 49 to
to 39.5 ns                                                                           56 s
release_change_a_short   failed, 41 s, as release_change_a                           passed, 39 s
=======================  ==========================================================  ============

The same failures, each with the same first line, were seen with the
testbench of ``b49e527`` built on ``rx_release.sv`` of ``eadc62d``, which
also gave the ``eadc62d`` figure of release_change_a_short. On ``751f482``
every change muted the input from the third tick after the write, 80 to 119
ns after it, and release_change_length_bad and release_change_offset_bad
failed with ``rx1 muted for 16 samples, 15 expected`` and ``no mute of 16
samples with an offset change of +2``. The set took 2 min 47 s, and ``make
top-ci`` gave ``31 passed, 0 failed``.

The cases leave the following untested. The simulated crossing has no skew.
With the 8 ns of the clock and reset plan a write that lands late in a
sample can be taken a sample later, so that the mute begins at the fourth
tick, which the cases would report as a fault. Each case writes once, on
port 1 or 3, with every input enabled, so a write while the port is muted or
relocking, two writes within one mute, a change of d alone and a write that
keeps R and d are not run. The phase of cases a and b is not swept.

5 Running
=========

The targets below are defined in ``tests/top/top.mk`` and run from the
repository root.

===========================  ==================================================================================
Target                       Runs
===========================  ==================================================================================
``make tb``                  the ci and selftest sets, as called by ``make ci``
``make top-ci``              the ci and selftest sets, about 3 minutes
``make top-selftest``        the selftest set, which passes only when each case fails with its expected message
``make top-long``            the long set, about 3 minutes with four cases at a time, in the release
``make top-sweep``           the power_up and sweep sets, about 25 minutes, outside CI
``make top-arrival``         the arrival set, about 12 minutes with four cases at a time, outside CI
``make top-anchor-cal``      the anchor_cal set, about 10 minutes, outside CI
``make top-los``             the line-of-sight set, outside CI
``make top-host-recovery``   the host_recovery set, under a minute with four cases at a time, outside CI
``make top-lanes``           the lanes set, in the release, outside CI
``make top-build``           the Verilator build into ``build/tb/obj``
``make top-rates``           the rates set, about 10 minutes, outside CI
``make top-rates-switch``    the rates_switch set, outside CI
``make top-switch``          the switch set, about 8 minutes with three cases at a time, in the release
``make top-release-change``  the release_change set, about 3 minutes with six cases at a time, in the release
``make model-digest``        the model's Rayleigh digests against release 1.0, in CI
``make model-test``          the model's unit tests, in CI (section 8)
``make model-switches``      the model's plain switches against release 1.2, in the release target (section 8.2)
``make model-faults``        the model's planted faults, in CI (section 8.3)
``make coverage``            line coverage over every set but selftest, outside CI
``make fourstate``           the four-state Icarus run of the whole top level, outside CI
``make netlist-smoke``       the short case on the synthesized netlist, outside CI
``make mutants``             the planted faults, in CI
``make host-sim``            the user guide's commands that need no trained link, in host link mode, in CI
``make host-guide``          every command of the user guide in host link mode, in the release
``make host-anchor``         bring-up and restore with the anchor in the keep-out, about 3 minutes, in the release
``make host-builder``        the host package's builder and profile load against the reference words, in CI
``make host-procedures``     load, switch, registers and restore in host link mode with planted faults, in CI
``make host-stats``          Rice statistics of the built K = 1 and K = 10 profiles, in the release
``make host-bringup``        the trained bring-up at three insertion delays, pattern tests and planted faults, in the release
``make host-scenario``       the scenario staircase, bit-exact, in CI, and with ``-release`` the other scenario cases
===========================  ==================================================================================

The testbench build is a stage of ``tools/stage.py``. It runs again when a
source file or its command changes, so a change of ``TOP_OPT`` alone
rebuilds the testbench, and it clears the object folder first. The job
count (``TOP_JOBS``) is kept out of the command and rebuilds nothing. After
a build at -O1, ``make top-build TOP_OPT=-O1`` with another job count
printed ``stage.py: build/tb/stamp up to date, skipped``, and ``make
top-build TOP_OPT=-O2`` rebuilt the testbench with -O2 in its flags
(274 s with two jobs).

``tests/top/compile.sh`` compiles at -O0, without the precompiled header,
the one output file that holds the testbench's main process. That is the
coroutine of an initial block that holds the inlined locals of
``run_switch``, found by its content, whatever the file's size or number.
After the build the script checks that exactly one output file holds it,
and the build fails otherwise. On a copy of the output in which those
locals were renamed, the check failed with ``compile.sh: 0 output files in
/tmp/tb_obj_renamed hold the testbench's main process, one expected``.

``make build-agreement`` runs in the release, outside CI, because the
line-coverage build takes about 6 minutes. It runs one receive reset case
with 100 ps of jitter on every input on the plain and the line-coverage
builds side by side (about 45 s), and fails unless the trained delays, bit
slips, arrivals and sampling points of the two logs are identical.
``make check-agreement-tool``, in CI, shows that the comparison rejects two
logs that trained the ports differently. ``make link-unit`` runs in CI and
in the release. It holds the link lint, the primitive model checks in
Verilator and Icarus, the link unit bench at ten clock phases, each with
the data-lane training, and the planted faults of the lint and the bench.
``LINK_PHASES`` names the phases and ``LINK_TRAINING_PHASES`` those of them
that also train, both all ten by default, and CI keeps the defaults. The
release runs ``make link-unit-full``, which sets both to all ten whatever
the environment gives. From an empty build folder with three jobs the
target took 3 min 50 s on a machine shared with other work (load average 13
on 15 cores), against about 125 s with four jobs when two phases trained.
The eight added trainings and the slowed-scan self-test below add about 3
min of CPU time to a CI run of about 650 s on 15 cores, in a target that
runs in the background, so CI keeps every phase. A phase left out of
``LINK_TRAINING_PHASES`` saves about 8 s of simulation.

The link unit bench also times every step of each port's frame-lane
training scan at the frame lane's DELAYF. A step must last 52 word cycles
(13 samples) and start within 1 ns of the same place in the sample as the
first step of its scan, so that every scan checks its blocks at one
alignment to the frame. Moves 4 word cycles apart, which set the sampling
point, and a delay load, which starts a new scan, are not steps. With the
check the bench makes 930 checks over its ten phases, all passed. On the
first version of the registered pattern match, whose steps were 53 word
cycles, the check failed on all four ports at all ten phases (``890 passed,
40 failed``). That version still trained every port, but took 110 to 200 us
to the first lock against 51 to 63 us, and the bench then allowed 800 us,
so it had passed the bench before. Planted fault m017 keeps the fault with
the bench as its check.

Every wait of the bench for a lock, an enable or a training ends at the
limit listed below, from the functional specification, sections 15.1 to
15.6. A port counts from the later of the end of the fault and the end of
its own receive reset, which the bench probes in ``rx_port``, so the PLL
lock of ports 2 and 3, a device figure, does not count against its 79 us.
The wait ends when a port has passed its limit, and every check names its
limit.

=====================================  ============  ==================================================
Wait                                   Limit         Derivation
=====================================  ============  ==================================================
lock after power-up, a frame loss, a   79 us         section 15.1, from the end of the port's reset or
clock loss or a receive reset                        of the fault
enable after that lock                 800 ns        16 good entries (section 15.3) over 15 samples,
                                                     up to 3 samples for the first entry to be
                                                     written, cross the ring and meet cycle R, and 1
                                                     for the tick that releases the 16th, 19 samples,
                                                     and one more for the word cycles of the gearing
                                                     and the ring
receive reset of port 0 after its      8.3 us        256 checks of four datapath cycles (8.192 us,
clock returns                                        section 15.2) and the reset synchronizer
enable after a calibrated release      800 ns        the new cycle fails one check, then as above
cycle
enable after a datapath reset          824 ns        three cycles of its synchronizer, then as above
TRAINED after the RX_SKEW write        309.1 us      a frame training (79 us), the data-lane training
                                                     (230 us, section 15.6) and the setting (100 ns,
                                                     section 15.5)
locked with TRAINED after the last     79.1 us       a training from stored skews is a frame training
result load
enable after RX_PATTERN 0              900 ns        the setting (100 ns), then as after a lock
=====================================  ============  ==================================================

Section 15.1 of the functional specification gave the enable as 16
samples (0.64 us) after the lock, which counts the good entries alone, and
now gives 20 samples (0.8 us), the figure this bench checks. In every run
the ports were enabled 726 to 759 ns after their lock.

The link unit bench trains the data lanes of every port at each of its ten
phases after the checks above, which makes a run last about 520 us of
simulated time against 330 us without them. The bench's source sends the
ramp or a fixed word on the data lanes, each lane skewed after the frame
lane by whole bits and a fraction, and the bench drives each port's
RX_PATTERN, RX_PATTERN_WORD and RX_SKEW inputs and their three toggles as
the host registers do. The host's load of RX_SKEW with VALID follows every
change of the port's result toggle within 200 ns. The skews of each port
are one row of the table below, rotated by the phase (row (i + phase / 250)
mod 4 for port i). A skew of k ps is stored as -2k / 25 half steps.

=====  ============  ============  ===================
Row    data_i (ps)   data_q (ps)   stored (half steps)
=====  ============  ============  ===================
0      -2,200        +2,650        +176, -212
1      +4,650        -1,900        -372, +152
2      +3,400        +4,700        -272, -376
3      -2,300        +1,200        +184, -96
=====  ============  ============  ===================

The training sequence and its checks are listed below, each made on every
port.

=================================  ===================================================================
Step                               Check
=================================  ===================================================================
RX_PATTERN_WORD 0x5678AAAA, then   input muted; for 20 us the port keeps its lock count, TRAINING and
RX_PATTERN 1, RX_SKEW not valid    TRAINED stay clear and no result is sent
RX_SKEW 0, then RX_PATTERN 2       TRAINED within 309.1 us of the RX_SKEW write; one result loaded
1 us later, ramp on skewed lanes   with VALID; TRAINING and PLACE_FAILED clear; each lane's stored
                                   skew within 12 half steps (six delay steps) of the injected skew
12 us after TRAINED                the port keeps its lock and TRAINED through the load of its own
                                   result
after the load                     every port locked with TRAINED, within 79.1 us of the last load
source back to traffic, then       every port enabled within 900 ns; over 400 samples no stream or
RX_PATTERN 0                       latency error, so every sample matches the source's index and its
                                   data_q value bit for bit; lock count unchanged and TRAINED set
=================================  ===================================================================

REFUSED is formed in the host registers from RX_PATTERN and
RX_PATTERN_WORD and is not an output of the port, so the link unit bench
shows only that the port does not train on the refused word. The
top-level case lanes_refused reads the bit and PATTERN_REFUSED.

On commit f2130c4 ``make link-unit`` passed with ``1006 passed, 0 failed,
8 listed misses`` over the ten phases, against 930 checks before. From an
empty build folder with four jobs it took 127 s against 123 s on the
commit before it, on a machine shared with other work (load average 14 on
15 cores), and a single training run took about 22 s against 16 s. Each training phase adds 38 checks and the 4 listed
misses. The ports set TRAINED 78 to 150 us after the RX_PATTERN write, and
the largest error of a stored skew was 8 half steps (port 3 at 500 ps,
data_q +160 against +152).

The listed miss was the load of the port's own result. About 70 ns after
RX_SKEW took the result, each port dropped its lock and trained again from
the stored skews, where the functional specification, section 15.7, keeps
the lock for 10.24 us after the result: the wait for the result ended with
the load itself, one cycle before the registered restart request had taken
the new RX_SKEW. The wait now ends a cycle after the load (commit
``3c9e7e4``), and on that RTL ``make link-unit`` passed with ``1014
passed, 0 failed, 0 listed misses``, in the working tree and again in the
release run in a clean clone of ``3c9e7e4``; the own-result check, a listed miss before, is a plain check
again (its 8 failures on the earlier RTL are its seen failure). The bench
keeps its wait for every port locked with TRAINED before the traffic check.

With the limits above and the lane training at every phase, ``make
link-unit`` passed in the working tree of commit ``1db3534`` with ``1470
passed, 0 failed, 0 listed misses`` (147 checks a phase), and again with
the same figures from an empty build folder in 4 min 3 s after the planted
faults and ``link-unit-full`` were added. The ports locked
10.6 to 61.1 us after the end of their reset at power-up, 13.4 to 61.2 us
after it after a clock loss, 10.2 to 55.6 us after it after a receive
reset, and 9.6 to 56.0 us after the end of a frame loss. Port 0's receive
reset ended 8.21 to 8.24 us after its clock returned, and port 2's 8.38 to
8.41 us after, its PLL lock included. The ports set TRAINED 46.7 to 209.9
us after the RX_PATTERN write.

The two corrections of ``rx_train`` in ``3c9e7e4`` each have a planted
fault. Fault m024, which sets PLACE_FAILED at every placement from stored
skews, is caught by lanes_place_failed, the only case that checks that
such a placement clears it. That case now runs in the ci set. It took
28 s in ``make top-ci TOP_RUN_JOBS=3``, which gave ``27 passed, 0 failed``
in 5 min 37 s on a shared machine. Fault m025, which ends the wait after a
port's own result in its first cycle, is caught by the own-result check of
the link unit bench on every port (``tests/mutants/README.rst``, section
6).

Each new check was seen to fail once on a bad input on commit f2130c4.
The planted fault that expects the skews with the wrong sign runs in
``make link-selftest`` at 600 ps, and the others were run once by hand at
500 ps. The lock limits were added on commit ``1db3534``, and ``make link-
selftest`` runs a copy of ``rx_train`` whose scan waits 48 word cycles
instead of 16 before each capture (84 word cycles a step) at 600 ps, where
port 3 had not locked 79 us after its power-up reset or after its receive
reset. The 53-cycle step of m017, run by hand at 0, 1,250 and 2,250 ps,
failed the lock limit on one to three ports at power-up and after a clock
loss. Each planted fault of the bench must now fail on its own check, so a
crash or a time-out of a faulted run fails the self-test. They are listed
below.

==========================  ===============================================  ====================
Plusarg                     Check that failed                                Result
==========================  ===============================================  ====================
``+expect_sign=-1``         stored skew, every lane of every port            123 passed, 8 failed
``+refused_word=56781234``  keeps its lock and does not train, every port    126 passed, 5 failed
``+train_limit_us=50``      TRAINED time, result loaded, TRAINING clear,     106 passed, 25 failed
                            skews, second training, enable and lock in
                            traffic
``+late_bit=1``             traffic intact (data_i one bit late), every      127 passed, 4 failed
                            port
``+refused_in_traffic``     muted in pattern mode, every port                127 passed, 4 failed
slowed scan (84 word        lock within 79 us and enable within 800 ns,      94 passed, 11 failed
cycles a step) in a copy    port 3 at power-up and after its receive reset
``+wander=100``             stored skew within 12 half steps, 11 lanes of    1,459 passed, 11
                            the ten phases                                   failed
==========================  ===============================================  ====================

A stored skew is the difference between two transitions measured in scans
up to 200 us apart, so a slow wander of the clock against the data enters
it whole, while faster jitter widens the uncertain region about its
middle. The bench's source moves its clock against the data by a sinusoid
of 100 ps peak to peak over 30 us (``+wander=50``, its default), the jitter
limit of the functional specification, section 15.4. That can move the two
transitions by four delay steps against each other (8 half steps), and
locating each transition to within a step adds up to 4 half steps more,
so the stored-skew check allows 12 half steps. Section 15.4 of the
functional specification keeps the same six steps at each end of the
placement range, so its trained limit is now -2.35 ns to +4.85 ns. It kept
four steps (-2.4 ns to +4.9 ns) before, which the runs below exceed at the
jitter limit. Each row below covers the 80 lanes of the ten phases.

=======================  ==========  ============  ===========  ============  ==========================
Wander, peak to peak     Period      Largest       Lanes above  Lanes above   Run
                                     error         8            12
=======================  ==========  ============  ===========  ============  ==========================
0                                    3             0            0             bench of ``34f584f``
100 ps                   30 us       10            3            0             ``make link-unit``
100 ps                   60 us       9             4            0             ``+wander_period=60.0e6``
120 ps                   30 us       10            4            0             ``+wander=60``
200 ps                   30 us       15            26           11            ``+wander=100``
=======================  ==========  ============  ===========  ============  ==========================

The errors are in half steps. At the jitter limit the largest error was 10
half steps, so 2 half steps (one delay step) of the 12 remain between the
measured skew and the trained limit. The 200 ps run is beyond the jitter
limit and is the bad input on which the check was seen to fail. Apart from
the bench of ``34f584f`` for the run without wander, which differs only in
its waits, every run used the bench of ``1db3534``.

``tests/top/run_top.py`` reads the cases from ``tests/top/top_cases.txt``,
writes one log per case into ``build/tb/logs/``, prints the latency and
skew lines of each case and ends with a line of the form
``N passed, M failed``. It exits with a nonzero status when any case fails,
including a case that produced no result line or ran past its wall-time
limit.
The power_up cases carry a ``+latency_group`` plusarg, and the runner
compares the latency of every input across the runs of each group.
The arrival cases are generated by ``tests/top/arrival_cases.py`` into a
marked block of the case list, and ``make top-ci`` and ``make top-arrival``
fail unless the block matches the generator.

``duplicates --change --base c4b2bfd`` was run over ``tests/top``,
``tests/host``, ``host`` and ``rtl``, the code changed since release 1.1.
Four repeats were removed, each with every case keeping its result: the
primitive models' random stream (``sim/prims/random_stream.svh``), the
stimulus hash of the benches (``tests/common/stimulus_hash.h``), the
testbench's UPDATE_COUNT-bracketed acceptance loop (``await_acceptance``)
and the argument parsing of the two host simulation runners. What it still
lists was left: the per-port instance blocks of the testbench, the port
lists and declaration blocks of the RTL, which share a shape but no
signal, and the rows of the scenario unit tests' table.

6 Limits
========

The link impairments are static skew, uniform jitter per transition and
clock duty-cycle error. The forwarded clock itself has no jitter, and the
behavioural capture models treat a sample as uncertain only within 50 ps of
a transition with an ideal DELAYF, so the link cases show that training,
trims and bit slip cover the stated tolerance, not the margins of the LVDS
timing budget. The transmit sinks sample in the middle of the bit, so they
check edge alignment to 250 ps and not the receiver's setup and hold. A run
covers at most one datapath reset. The mute search assumes that a fault is
followed by one mute window and one enable. COEF_SATURATIONS is cleared by a
coefficient reset while the model's count runs on, so it is compared only
in cases without a coefficient reset or without clamps.

7 Host Package
==============

The host package ``wobbegong`` is tested from the outside, through its
command and its Python interface, against the Wobbegong FCE User Guide and
the Wobbegong FCE Interface Specification. The expected profile words are
computed again by ``tests/host/reference.py``, which reads the channel
description format of the user guide, section 6, and forms every field
with the formulas of the interface specification, section 5, including its
own Hermitian square root (Jacobi rotations) and headroom rule. It shares no
code with the package. The model reads every built profile through
``tests/host/profile_model.cpp``, which takes the line kinds of the profile
text as the testbench does and prints the 512 words of the bank.

7.1 Inputs
----------

The test inputs are in ``tests/cases/``.

=================================  =================================================================
File                               Content
=================================  =================================================================
``host_rayleigh.txt``              Rayleigh description: per-pair delay and power lines over
                                   ``*`` lines, a disabled path, a pair with its own delays,
                                   receive correlation by upper entries, transmit exponential
                                   correlation, a negative output gain, Dopplers of 0, 47.3,
                                   123.456 and 1,000 Hz, delays of 0 and 2,048
``host_rician_k1.txt``             K = 1 on every path, LOS Dopplers of +-1 kHz, -500, 0, 733.37
                                   and -412.77 Hz, array phases on four taps, one pair with its
                                   own phase and delay
``host_rician_k10.txt``            K = 10 on every path, LOS Dopplers of 0, +1 kHz, -250,
                                   -999.99, 500 and 91.123 Hz, array phases on three taps
``host_interface_example.txt``     the Rician tap of the interface specification, section 5.2
``host_refusals.txt``              builder cases, each a few lines appended to the Rayleigh
                                   description, with the field that a refusal must name
``host_profile_lines.txt``         profile text lines appended to ``profile_short.txt`` for the
                                   load checks
``host_constants_arrival_35.txt``  board constants of the 35 ns arrival case: R of 4, 4, 1, 0,
                                   d of 1, 1, 0, 0, core PLL A at -9 steps
``host_constants_unstepped.txt``   the same without the PLL A step
=================================  =================================================================

7.2 Builder and load checks
---------------------------

``make host-builder`` runs in CI in about 20 s. ``tests/host/check_builder.py``
builds every case with ``wobbegong build DESCRIPTION -o PROFILE --words
FILE`` and checks the outcome below. A case of ``host_refusals.txt`` is
first decided by the reference reading, which must agree with the table.

==========================  ======================================================================
Case                        Passes when
==========================  ======================================================================
refusal (29 cases)          the exit status is not zero, neither the profile nor the words file
                            exists, and the message names the file, the appended line's number
                            and the field (DELAY, D5, DOPPLER, LOS_DOPPLER, K, POWER, GAIN,
                            NOISE, rxcorr, txcorr, seed or crest)
accepted limit (9 cases)    the profile and the words are written, and the 512 words of the
                            words file and of the model's reading of the profile text equal the
                            reference words
description (4 files)       as an accepted case; the interface example's words must also equal
                            the values listed in the interface specification, section 5.2
hand-written profile        ``Device.load_profile_file`` on a register model of an idle
(7 files)                   emulator (``tests/host/bus.py``): every word written to the profile
                            window, decoded from the bytes of the interface specification,
                            section 3.2, equals the model's reading of the same text
profile line (9 cases)      a line that the model refuses is refused by the load with its line
                            number, and an accepted one loads the words that the model reads
==========================  ======================================================================

The refusals cover a delay of 2,049, of 20.5 and of 2,049 in a ``delay``
line, Dopplers of 1,000.01 Hz and -1 Hz, a LOS Doppler of 1,000.5 Hz, K of
-0.5 and -1, a negative power, Dopplers, LOS Dopplers and diffuse powers
that differ within a tap, a receive correlation that is not positive
semidefinite, not Hermitian or has a diagonal entry of 0.9, a transmit
correlation with RHO of 1.05 and one whose entries are not positive
semidefinite, seeds of 2^64 and -1, a crest factor of 0.9, the products A
and B at a crest factor of 8, an output gain of 1.3 and 1.22577, a noise
level of 0.2, a coefficient at P = 1.02, a tap sum over 8, and three
malformed lines. The accepted limits are a delay of 2,048, a LOS Doppler
of -1,000 Hz, K of 0 and 3 on one tap with equal diffuse power, a singular
transmit correlation (RHO 1), a crest factor of 1, an output gain of 1.2
and of 1.225738 (which rounds to the largest field that the output rule
accepts, while the unrounded value is above it), a coefficient at P = 0.98
and a tap sum of 7.84. With the package of commit ``3e9f838`` all 58
checks passed, and again with the package of ``5daab21`` on commit
``7afc58d``.

7.3 Procedures in simulation
----------------------------

``make host-procedures`` runs the cases below in CI, three testbench runs at
a time, through ``tests/host/check_sim.py``. Each run starts the testbench
binary of ``make top-build`` from power-up in host link mode. A case whose
expectation starts with ``fail:`` has a planted fault and passes only when
the named failure is reported. A listed miss passes while its named failure
is reported (or the case passes outright) and fails on any other problem.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Case
     - Checks
     - Expectation
   * - reference_arrival_35
     - the testbench's own power_up_arrival_35_1237 case of the arrival
       set, run as listed; gives the latency and the arrival readings of
       every input
     - pass
   * - cli_load_switch
     - ``wobbegong --sim ... --compare load PROFILE --switch`` of the built
       K = 1 profile; exit status 0, ``RESULT host_link: PASS``, at least
       1,000 samples compared on every output with no mismatch
     - pass
   * - api_load_switch
     - the same through ``SimTransport``, ``Device.load_profile_file`` and
       ``Device.switch``; every byte sent is decoded, words 0x000 to 0x1BF
       of the profile window must equal the reference words of the
       description, words 0x1C0 to 0x1FF zero, and CONTROL.SWITCH must
       follow the last profile write; the start returned by the switch
       must equal the boundary at which the testbench saw the bank change
     - pass
   * - api_load_switch_k10
     - api_load_switch on the K = 10 profile, whose output 0 has no noise
     - listed miss, ``no first nonzero sample``
   * - registers
     - ``wobbegong --sim ... read ID``, ``status`` and ``write
       COMMAND_IDLE_LIMIT 0x40`` exit with status 0 and the expected lines;
       ``write ID 1`` and ``read NO_SUCH_REGISTER`` exit with status 1 and
       name the register; through the Python interface, ID,
       COMMAND_IDLE_LIMIT and RX_RELEASE[2].R written and read by name, and
       a wait of 100 us must advance UPDATE_COUNT by 10 or 11 updates
     - pass
   * - cli_restore
     - ``wobbegong --sim ... restore host_constants_arrival_35.txt`` with
       the plusargs of restore_arrival_35 exits with status 0
     - pass
   * - restore_arrival_35
     - inputs at 35 ns, a power-up 1,237 ns after the sources start, a
       transmit insertion delay of 2.1 ns with a 1 ns keep-out, and
       ``host_constants_arrival_35.txt`` restored by
       ``procedures.restore``; every wait of the restore must cover its
       device time; then over 20 us the anchor faults, mute, place and lane
       error bits stay clear, TX_MARGIN_FAULT and MARGIN_FAULT read 0,
       LOCKED, ENABLED and PLL_LOCK read 0xF, TX_SLIPS is constant,
       PHASE_OFFSET and every R and d read as stored, and every port's
       arrival is among the arrival set's readings of it; last, a profile
       loaded and switched and compared over 2,000 samples must be
       bit-exact on every output and give the arrival set's latency on
       every input within 1 ns, the tolerance of the testbench's latency
       groups
     - pass
   * - planted_word
     - api_load_switch with bit 0 of profile word 0x105 flipped on the bus
     - ``fail:written 0x``
   * - planted_expected
     - cli_load_switch with ``+corrupt_expected=40``
     - ``fail:output 0: 1 mismatches``
   * - planted_registers_host_time
     - registers with the transport's wait replaced by a sleep of the host
     - ``fail:UPDATE_COUNT advanced``
   * - planted_cli_unstepped
     - cli_restore with ``host_constants_unstepped.txt``
     - ``fail:TX_ANCHOR_FAULT``
   * - planted_no_restore
     - restore_arrival_35 with the restore left out, so the harness's
       checks after it meet the power-up state
     - ``fail:PHASE_OFFSET 0x00000000, stored 0x0000fff7``
   * - planted_unstepped
     - restore_arrival_35 with ``host_constants_unstepped.txt``
     - ``fail:ANCHOR_FAULT``
   * - planted_restore_late
     - restore_arrival_35 with sample age 1 in place of 0 for port 2, so
       that input 2 joins the datapath one tick (40 ns) late
     - ``fail:input 2: latency``

On commit ``7afc58d`` (package and testbench of ``5daab21``, RTL of
``7adfe49``), the ci and planted rows gave ``13 passed, 0 failed`` in 82 s
of wall time on three jobs, the two listed misses included, and again on
commit ``388ffde`` on one job. The K = 1 profile was loaded as 448
words in two bursts, every word on the bus equal to the description's,
switched at boundary 37, and compared on all four outputs with no
mismatch. The restore
stepped core PLL A to -9, and every port read the arrival of the arrival
set (1, 1, 3 and 2) with the stored R and d and no fault. Its latency was
not measured then, because the host link mode refused the model comparison
in any run with a transmit or datapath reset, which the restore must
assert (user guide, section 12). With the comparison of section 4.8, on the
branch after commit ``68d8b82``, restore_arrival_35 passed on one job in
41 s, bit-exact on every output at 580.150 ns on input 0 with a spread of
0.008 ns, against the arrival set's 579.930 ns. The restore first used the
Rayleigh profile, whose output 1 has no noise, and could not be compared
(section 2), so it loads the K = 1 profile. The same run of ``make
host-procedures`` gave ``14 passed, 0 failed`` in 5 min 27 s on one job
beside three bring-up runs, and planted_restore_late took 39 s. The K = 10 profile has no noise on output 0, so the testbench cannot
align that output (section 2) and compares nothing.

7.4 Statistics of built profiles
--------------------------------

``make host-stats`` runs outside CI, in the release. It builds
``host_rician_k1.txt`` and ``host_rician_k10.txt`` with the package and runs
the model's coefficient engine on each built profile for 40 seeds (the
profile's seed plus 0 to 39) of 131,072 updates. Every entry of a tap,
divided by the square root of the tap's power per pair P in the
description, goes into one envelope histogram, which is compared with the
Rice CDF of the tap's K (Simpson integration, as ``model/stats.cpp`` forms
it). The limits are those of the model's own statistics run, 0.010 for the
KS distance and 0.01 for ``|E|H|^2 / P - 1|``, and no coefficient may
clamp. The first step judges the K = 1 profile against K = 10 over 4 seeds
of 16,384 updates, which must miss. The record is ``runs/host_stats/``.

7.5 Bring-up in simulation
--------------------------

``make host-bringup`` runs outside CI, in the release, three cases at a
time. Each case runs ``procedures.bringup`` on the simulated top level with
the 1 ns keep-out and transmit anchor route of the anchor calibration set,
both insertion delays set to the case's value, the inputs staggered to the
accepted 7 ns and data-lane skews of -2.0 to +2.6 ns against the frame
lane, a little over one bit at most.

============  =========  ===========================  ================================================
Case          Insertion  Arrivals (ns)                Lane skews (ps), I and Q of ports 0 to 3
============  =========  ===========================  ================================================
bringup_0000  0          35, 35, 42, 42               -1300, 600, 1500, -400, 2600, 0, -900, 2000
bringup_2100  2.1 ns     12, 12, 5, 5                 2600, -1300, 0, 1800, -700, 800, 1300, -2000
bringup_4000  4.0 ns     30, 37, 30, 37               800, 2300, -1600, 600, 1900, -1000, 0, 2600
============  =========  ===========================  ================================================

After the bring-up the harness audits every wait of the procedure,
compares every trained skew with the stimulus by the figure derived below,
and checks as after the restore over 20 us. After a trained bring-up it
then runs a word check of its own. Every link source sends the fixed word
0x56781234 through the side channel, every port's RX_PATTERN_WORD and then
RX_PATTERN are written with that word and 1, and after 20 us every port
must be locked with TRAINING, REFUSED and PLACE_FAILED clear and all eight
RX_LANE_ERRORS counters must read zero. The sources then return to
traffic, RX_PATTERN is written with 0, and every port must be locked and
enabled within 400 us. RX_SKEW is valid, so the fixed word starts no
training. The bring-up makes the same check itself (interface
specification, section 8.5, step 7), and the harness repeats it so that a
lane moved after the bring-up is still seen. Until this check was added
the harness read the eight counters before and after its 20 us window, a
check that could not fail, because the bring-up's last write of RX_PATTERN
clears both counters of every port and a port in traffic counts nothing.

The harness then relocks every port 16 times itself, requires the R and d
of ``tools/release_rule.py`` on those readings to equal the constants,
which is the equal-latency rule of the interface specification, section
8.3, and checks again. Last, the K = 1 profile is loaded and switched and
compared with the model over 2,000 samples under ``+equal_latency``. Every
output must be bit-exact and the four input latencies may differ by at
most half a sample, which with the stagger of up to 7 ns holds only when
all four inputs join the datapath at the same tick (section 3).

Each case also runs without the lane training (``_untrained``), with the
same lane skews, which lie beyond the receive tolerance without pattern
training, so its outputs must differ from the model (README known issue
47). Each runs a third time untrained with every data lane within that
tolerance, -100 to +800 ps after the frame lane with RX_TRIM zero
(functional specification, section 15.4), and must pass as the trained
case does, bit-exact at equal latency. These ``_untrained_within`` cases
keep the insertion delay and arrivals of their trained case and put both
ends of the tolerance on some lane, with the skews below.

==============================  ================================================
Case                            Lane skews (ps), I and Q of ports 0 to 3
==============================  ================================================
bringup_0000_untrained_within   -100, 800, 350, 0, 600, -50, 200, 700
bringup_2100_untrained_within   800, -100, 100, 500, -100, 800, 450, 250
bringup_4000_untrained_within   0, 400, 800, -100, 300, 650, -100, 800
==============================  ================================================

The planted host-time case runs the untrained bring-up at insertion delays
of 0.5 ns (transmit) and 1.0 ns (datapath) with the transport's wait
replaced by a sleep of the host.

A trained skew S is read from RX_SKEW in half delay steps and compared
with ``S_pins = -s / 12.5 ps`` for a data lane s ps after the frame lane at
the pins. A lane fails when ``S - S_pins`` lies outside the open interval
from -6 to +5 half steps. The figure follows from the training's rules of
the functional specification, sections 15.1 and 15.6, on the behavioural
models. The input register models take a random bit when their input
moves within 50 ps before or after the clock edge, so a scan step is
unclean while a transition lies in that 100 ps window. A frame-lane step
inside the window passes as clean only if all 16 of its random transitions
agree, about once in 32,768, so the frame region is the whole window and
its middle lies within half a step of the transition. The ramp's clean
test reads few bits of each block, and a step inside the window can pass
it with the reference rotation, which restarts the region, or with the
next rotation, which ends it. The data lane's middle can then lie anywhere
from half a step before the window's first step to its last step. The
terms are listed in the table below.

=====================================  ==========================  ==============================================
Term                                   Half steps of 12.5 ps       Source
=====================================  ==========================  ==============================================
Delay step                             2 (25 ps)                   behavioural DELAYF
Capture window                         8 (4 steps)                 behavioural IDDRX2F and IDDRX1F, 50 ps each side
Frame lane, middle less transition     above -1, below +1          the whole window seen, held in half steps
Data lane, middle less transition      -5 to +4                    half a step before the window to its last step
Centre rule                            0                           the 100 half steps of each lane taken up by o
Stimulus jitter J (ps peak to peak)    0 in every case             J / 25 on each end for the data lane and
                                                                   J / 50 for the frame lane
S - S_pins                             above -6, below +5          data lane less frame lane
=====================================  ==========================  ==============================================

The cases' skews are multiples of 12.5 ps, so ``S - S_pins`` may take the
whole values from -5 to +4. The testbench's own tolerance of 4 half steps
(section 4.9) is tighter on the early side than these rules allow. The
harness takes J from each port's ``+jitterP`` plusarg.

The trained cases set the link sources through the simulation transport's
side channel (user guide, section 12), which the bring-up takes when no
other transmitter control is given. The training follows the interface
specification, section 8.5: every source sends the ramp, RX_SKEW and
RX_PATTERN are written, TRAINED is awaited for at most 1 ms, RX_SKEW is
read, every source sends PRBS-15, RX_PATTERN is written with 3, and after
the lane error window I_LOCKED and Q_LOCKED must be set and all eight
RX_LANE_ERRORS counters must read zero. Every source then sends the fixed
word 0x56781234, the lock count of every port is read, RX_PATTERN_WORD and
RX_PATTERN are written with the word and 1, and after the word window every
port must be locked with the same lock count and all eight counters must
read zero. The sources then return to traffic before the ports leave pattern
mode. bringup_2100_fixed runs the bring-up of bringup_2100 trained from the
fixed word 0x56781234 in place of the ramp, so the word check uses the
training word. Eight further cases run in the same target.
planted_silent_transmitter runs the bring-up of bringup_2100 with a
transmitter control that accepts every request and changes nothing.
planted_lane_errors runs the same bring-up and has the link source of input
1 send 24 bit errors on data_q, one every 8 samples, 5 us into the
bring-up's lane error window, after every checker has locked.
planted_bit_off runs it to the end and then writes RX_SKEW[2] with data_i
200 half steps lower than trained, so that the port's retraining places that
lane one bit late, before the word check. planted_bit_off_prbs makes the
same move inside the bring-up, after it has read RX_SKEW and before it sets
the sources to PRBS-15, and waits until port 2 has relocked in pattern mode
with TRAINED set, so that the bring-up's own PRBS-15 test and word check
meet the lane one bit late. planted_skew_figure runs no simulation. It waits
for bringup_2100 and judges that case's RX_SKEW words against its stimulus
with data_q of port 3 moved from -2,000 to -2,075 ps, 6 half steps, just
outside the figure. cli_pattern_prbs runs ``wobbegong --sim ... pattern-test
--port 2 --pattern prbs --seconds 20e-6``, which must count no error, and
cli_pattern_injected the same with ``--inject-lane data_q --inject-errors
24``, which must count 24 errors on data_q and none on data_i, with the
testbench log showing exactly that injection. planted_pattern_count sends
one error more than the package asked for, which the package's count check
must report.

On commit ``388ffde`` (testbench built at -O1), ``make host-bringup`` gave
``11 passed, 0 failed`` in 15 min 46 s with three cases at a time. Every
trained case passed, with the same PLL offsets, readings and R and d as its
untrained case below, no lane error and the release rule met on fresh
readings. From the ramp request to the PRBS-15 request took 237, 214 and
177 us of device time. The 24 trained skews were compared with the stimulus
after the run, outside the harness, and each lay within 4 half steps of
``-skew / 12.5 ps``, the testbench's own tolerance. Before the side channel
existed, each trained case stopped with ``bringup: training: port 0 not
trained within 2000 us``, because in host link mode the link sources kept
sending traffic when a port entered pattern mode. cli_pattern_prbs counted
0 and 0 errors over 20 us, and cli_pattern_injected 0 on data_i and 24 on
data_q. The untrained cases gave the offsets below, which equal the anchor
calibration results of section 4.4 at the same insertion delays where the
set has them (PLL B at 2.1 ns lies between its -6 and -8 at 2.0 and 2.5
ns).

=======================  ==========  ==========  ====================  ===============================
Case                     PLL A step  PLL B step  Readings              R and d of ports 0 to 3
=======================  ==========  ==========  ====================  ===============================
bringup_0000_untrained   2           4           1, 1, 3, 3            4/1, 4/1, 1/0, 1/0
bringup_2100_untrained   -9          -6          3, 3, 4, 3 or 4       1/0, 1/0, 2/0, 1/0
bringup_4000_untrained   6           -16         0, 1, 2, 2 or 3       3/1, 4/1, 0/0, 0/0
=======================  ==========  ==========  ====================  ===============================

With the compared load after each bring-up (branch after commit
``68d8b82``), the three trained cases passed in 475 to 490 s on three jobs,
with the offsets and R and d above, 127,011 to 128,760 samples compared on
every output with no mismatch and a latency spread of 7.000 to 7.001 ns,
which is the stagger of the arrivals. The untrained cases were not run
again there.

In the release 1.2 run (``make release`` in a clean clone of commit
``3c9e7e4``), ``make host-bringup`` gave ``11 passed, 0 failed``. The three
trained cases passed in 579 to 603 s with the offsets, readings and R and d
of the table above. The three untrained cases, whose lanes carry the same
skews beyond the untrained tolerance, failed their output comparison as
they now expect (``0 offsets match``, README known issue 47), and the three
planted cases failed as required.

Each untrained case took 5 to 6.5 minutes of wall time for about 3.1 ms of
device time, and each trained case about 6 to 6.5 minutes. The planted
silent transmitter stopped with ``bringup: training: port 0 not trained
within 1000 us``. With the waits in host time the search of both PLLs saw
no fault at all, stepped PLL B to the middle of its period, where the
datapath anchor's keep-out lies at this insertion delay, and the bring-up
stopped with ``bringup: anchors: STICKY.DP_ANCHOR_FAULT set after the
resets of the datapath and transmit domains``. The audit reported ``2445
of 2448 waits covered less than they asked, a wait of 5 us covered 0.4
us``. With the package of commit ``3e9f838``, whose search read STICKY
between the release and the fault read, the same planted run had found
PLL A at -1 and PLL B at 0, the right offsets, and only the audit of the
waits failed it.

With the skew figure, the word check and the new cases (harness of commit
``762d4fd``, RTL of ``3c9e7e4``, testbench built at -O2), ``make
host-bringup`` gave ``17 passed, 0 failed`` in 28 min 47 s with three
cases at a time in the working tree of commit ``b494561``. Every trained
and untrained case gave the offsets, readings and R and d of the table
above. The trained cases took 391 to 596 s, compared 126,761 to 128,260
samples on every output with no mismatch and passed the word check. The
untrained cases within tolerance took 354 to 463 s and compared 118,510 to
119,011 samples on every output with no mismatch. All six gave a latency
spread of 7.000 ns, the stagger of the arrivals. The untrained cases beyond
tolerance failed with ``0 offsets match`` as expected, and every planted
row failed with the message of section 7.6. The trained skews differed
from the stimulus by the half steps below.

============  ==========================================================
Case          S - S_pins, data_i and data_q of ports 0 to 3
============  ==========================================================
bringup_0000  0, 0, -1, -3, 0, -4, +1, -1
bringup_2100  0, 0, 0, -3, +2, +1, 0, 0
bringup_4000  0, 0, 0, 0, -4, -1, 0, 0
============  ==========================================================

The first run of the harness used a figure of 2 half steps, the
quantization of the two transitions alone, and failed every trained case
on these skews. A copy of the RTL that printed every scan step (not
committed) gave the same skews for bringup_0000 and showed the cause. On
port 2 the frame region ran from step 95 to 97 (e = 96), and data_q, at 0
ps, was unclean at step 94 only before step 95 passed the ramp's test at
the next rotation, so e_d = 94 and S = -4. Data_q of port 1, at -400 ps,
passed at the next rotation at step 65 with no unclean step before it, so
e_d = 64.5 against a transition at 66 (S = 29 against 32). The figure
above takes that in.

A second copy of the harness (not committed) wrote RX_SKEW[2] of
bringup_2100 as trained and with data_i 200 half steps lower on a
simulated top level without a bring-up and ran ``procedures.pattern_test``
on port 2 for 20 us after each. PRBS-15 counted 0 errors on both lanes
both times, while the fixed word 0x56781234 counted 0 and then 4,226
errors on data_i.

The bring-up has made the word check itself since commit ``9d6a507``. On
commit ``f0bd17e`` (RTL of ``3c9e7e4``, testbench built at -O2), ``make
host-bringup`` gave ``18 passed, 0 failed`` in 20 min 20 s with three cases
at a time, and ``make host-procedures`` gave ``14 passed, 0 failed``. Every
trained and untrained case gave the offsets, readings and R and d of the
first table above, and the trained skews the half steps of the second. The
trained cases passed both word checks, took 289 to 358 s and compared
128,511 to 129,760 samples on every output with no mismatch. The untrained
cases within tolerance compared 118,510 to 119,011. All six gave a latency
spread of 7.000 ns. The word check added about 67 us of device time to each
trained bring-up. In planted_bit_off_prbs the bring-up's PRBS-15 test
counted no error on the lane one bit late, and the word check then stopped
the bring-up with 10,830 errors on that lane over its 50 us window, about 8
a sample, the distance of 0x1234 from its rotation by one bit. Every other
row failed or passed as in the run before, and planted_bit_off counted 4,796
errors in the harness's word check, against the 4,802 of section 7.6.
bringup_2100_fixed was added after that run and run alone on commit
``ba57dbd``. It passed in 350 s with the offsets, readings and R and d of
bringup_2100, skews off the stimulus by +2, +1, 0, 0, +1, +1, 0 and 0 half
steps, 129,270 samples compared on every output with no mismatch and a
latency spread of 7.000 ns.

7.6 Checks seen failing
-----------------------

Every check of the host tests was run on a bad input and failed. The first
five rows run in every ``make host-builder``, the next six in every ``make
host-procedures``, the statistics row in every ``make host-stats`` and the
last eight in every ``make host-bringup``.

================================  ===========================================  =================================================
Check                             Bad input                                    Failure seen
================================  ===========================================  =================================================
refusal                           ``tests/host/planted_builder.py silent``, a  ``FAIL  build gain_clamps  accepted``, "a profile
                                  builder that hands back a valid profile for  or words file was written", four of four cases
                                  every refused description
message names line and field      ``planted_builder.py unnamed``, which        ``message names none of POWER`` and ``does not
                                  removes field names and line numbers         name amplitude_clamps.txt:``, four of four
fields through the model          each built profile's first ``tap`` line      ``model: word 0x000 (a_0) 0x00000b74,
                                  moved by one LSB before the model reads it   description gives 0x00000b73`` and the same
                                                                               on the hand-written load of profile_rician_a
table against the reference       delay_limit marked as a DELAY refusal        ``table says DELAY, the reference reading of the
                                                                               user guide accept``
profile line refusal              lmat_limit marked as refused                 ``the model reads the line, the table says refuse``
words on the bus                  bit 0 of word 0x105 flipped in the BURST     ``profile word 0x105 (L_0[0][2] im) written
                                                                               0x0003f66b, description gives 0x0003f66a``
model comparison                  ``+corrupt_expected=40``                     ``FAIL: output 0: 1 mismatches``
wait in device time               the transport's wait replaced by a sleep     ``UPDATE_COUNT advanced 1 over a wait of 100 us``
                                  of the host
restore anchors                   constants without the PLL A step             ``restore: anchors: STICKY.TX_ANCHOR_FAULT set``
checks after a restore            the restore left out                         PHASE_OFFSET, R and d of ports 0, 1 and 3,
                                                                               TX_ANCHOR_FAULT over 20 us, MARGIN_FAULT,
                                                                               LOCKED and ENABLED all reported
latency after a restore           sample age 1 for port 2 in the restored      ``input 2: latency 620.152 ns, arrival set
                                  constants (planted_restore_late)             579.923 ns`` and the testbench's ``latency
                                                                               differs between inputs by 40.003 ns``
Rice statistics                   the K = 1 profile judged as K = 10           KS distance 0.21 to 0.36 and power errors of 0.09
                                                                               to 0.81 on all six taps, 12 misses
bring-up outcome (R18)            the bring-up with waits in host time         ``bringup: anchors: STICKY.DP_ANCHOR_FAULT set
                                                                               after the resets of the datapath and transmit
                                                                               domains``
audit of the bring-up's waits     the same run                                 ``2445 of 2448 waits covered less than they asked``
lane training                     bringup_2100 with a transmitter control      ``bringup: training: port 0 not trained within
                                  that changes nothing                         1000 us``
injected error count              one error more sent than the package asked   ``pattern-test: count: 24 errors injected on
                                  for                                          data_i, counted data_i 25, data_q 0``
bring-up lane errors              24 bit errors sent on data_q of input 1 in   ``bringup: lane errors: port 1 data_q 24 lane
                                  the bring-up's lane error window             errors``
                                  (planted_lane_errors)
harness word check                RX_SKEW[2] data_i moved by 200 half steps    ``word check: port 2 data_i 4802 bit errors over
                                  after the bring-up (planted_bit_off)         20 us``, then the model comparison's ``input 2:
                                                                               0 offsets match``
bring-up word check               the same move inside the bring-up, before    ``bringup: word errors: port 2 data_i 10830 bit
                                  its PRBS-15 test (planted_bit_off_prbs)      errors on the fixed word 0x56781234 over 50 us``,
                                                                               after PRBS-15 had counted no error on the lane
trained skew figure               bringup_2100's RX_SKEW words against data_q  ``port 3 data_q trained skew 160 half steps, 166
                                  of port 3 at -2,075 ps in place of -2,000    from -2075 ps at the pins, -6 outside -6 to +5``
                                  ps (planted_skew_figure)
================================  ===========================================  =================================================

The release-rule check of the bring-up and the arrival check of the
restore were not seen failing. The first needs a bring-up that writes
other R or d than the rule gives, and the second a restore with another
PLL B offset than the arrival set's. The skew figure was seen failing at
its early end only.

7.7 Not checked
---------------

The figure for the trained skews holds for the models' capture window of 100
ps and a sampling point that no wander moves against the data. The data
lane's part of it grows with the window, because the ramp's clean test can
end or restart the region at any step inside it. With the 0.64 ns window
that the LVDS timing note assumes for the device, about 26 steps, the same
rules would let a data lane's middle lie up to about 13 steps early, beyond
the four steps that the trained limit of the functional specification,
section 15.4, keeps for the error of the measured transitions. No case runs
a wider window or jitter on the sources. The bring-up's word check was seen
failing on one lane placed one bit late (data_i of port 2), not on a lane
placed early or two bits off and not on data_q. No bring-up case has a
transmitter that sends another word than the one asked for. The untrained
cases within tolerance have no jitter and no trims, and the trimmed
tolerance of -700 ps is not run. The latency after a bring-up is checked for
equality between the inputs, not against a testbench case of the same
arrivals. A profile with a noiseless output cannot be compared (section 2).
The ``--ftdi`` transport, the one-second TX_SLIPS watch, the 10 ms
lane-error window and the 1 ms word window on the board were not run, and
the simulation cuts the last two to 50 us. The builder's refusals are
checked one field at a time on one base description, and mixing an
exponential correlation with entries written after it is left out, because
the user guide does not say whether the mirror of such an entry keeps its
exponential value (the builder keeps it and refuses the matrix as not
Hermitian).

7.8 Scenarios
-------------

The scenario playback of the user guide, section 13, is tested at two
levels. ``make host-test`` runs ``host/tests/test_scenario.py`` on a
register model of the emulator in Python, in CI, and ``make host-scenario``
(CI) and ``make host-scenario-release`` (release) play scenario files on the
simulated top level through ``tests/host/check_scenario.py``.

The register model holds the registers of the interface specification,
section 4, both banks and the timed switch of section 6.1 in device time.
Each byte takes 20 ns and each transfer 500 ns, a boundary k is decided
just before UPDATE_COUNT leaves k, and an overrun can be placed at any
decision. Its 22 cases cover the items below.

==================  ============================================================================
Group               Cases
==================  ============================================================================
boundaries          addition and distance modulo 2^32 across the wrap, the half-range compare
                    at 2^31 - 1 and 2^31, at and after
scenario file       each refusal names its line and field: a continuing first step, D_0,
                    Phi_2 and the seed against the step continued, 0.125 ms, 0 updates, an
                    unknown unit, kind and line, a missing file, a repeated ``repeat``, no
                    step, a start outside 2^32 and a description that the builder refuses;
                    a tap without power has its D_0 copied
playback            the five steps of the staircase land 40, 16, 16 and 16 updates apart
                    with the package's bank copies equal to the model's banks, a fixed
                    start, a start too close, a scenario across the wrap from 2^32 - 60,
                    two repeats of three steps with one from profile text
timing              a link whose snapshot does not fit a continuing switch's acceptance,
                    one on which the 448-word load does not fit the first step, and a 60 us
                    round trip, longer than a continuing switch's acceptance
stops               an overrun at the decision of step 3's k, after the acceptance of step 4
                    and while step 2 waits for its k, and during the last step; step 3's
                    request held back by 20 updates; a bank that goes live at its decision
==================  ============================================================================

Every step on the simulated top level is compared with the bank change
that the testbench sees in the RTL. The testbench's host link mode
(section 4.8) gives the model a continuing switch wherever the host's last
request had KEEP set, so the model follows the host's request and not the
RTL's reading of it. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Case
     - Checks
     - Expectation
   * - cli_staircase (CI)
     - ``wobbegong --sim ... --compare scenario scenario_staircase.txt``
       exits with status 0 and prints five steps 80, 24, 24 and 24
       updates apart; each step's boundary and bank equal the testbench's
       bank change, and every output is bit-exact against the model over
       the whole scenario and 2,000 samples after it
     - pass
   * - replay
     - ``scenario_replay.txt`` from boundary 160, once without added host
       latency and once with 5 us before every transfer; both land every
       step at the same boundaries and are bit-exact against the model, and
       the output samples that leave the datapath from boundary 160 on
       (``+link_dump``) are identical, at least 25,000 of them
     - pass
   * - planted_replay_shifted
     - replay with step 2 of the second run one update longer
     - ``fail:outputs differ from sample``
   * - overrun_at_k
     - the staircase with a coefficient reset early in update k of step 4,
       a plain switch, so that the overrun of the decision of k restarts
       the active profile with its profile start at the planned S (the
       case of R21); the package must stop naming step 4 and its S, the
       testbench must see three bank changes, and PROFILE_START must read
       the planned S after the stop
     - pass
   * - planted_overrun_naive
     - overrun_at_k with the confirmation that R21 broke: a step counts as
       played once SWITCH_BUSY is clear and PROFILE_START reads S, without
       the overrun check
     - ``fail:the scenario went on``
   * - late_arm_stops
     - the staircase with step 3's timed request held back until
       UPDATE_COUNT has passed its k; the package must stop naming step 3
       and STICKY.SWITCH_LATE, the testbench must see two bank changes, and
       the outputs must be bit-exact against the model
     - pass
   * - wrap
     - the staircase after the testbench probe ``U`` has moved
       UPDATE_COUNT and PROFILE_START to 60 updates before the wrap; every
       step lands at its planned boundary modulo 2^32, equal to the
       testbench's bank change, and one step crosses the wrap
     - pass
   * - planted_wrap_linear
     - wrap with every boundary of the package compared as a plain integer
     - ``fail:``

The wrap probe moves UPDATE_COUNT and PROFILE_START by a multiple of 16
just after a boundary, so the coefficient halves and the re-anchoring keep
their phase, and the testbench gives the model every later start less the
shift. The replay uses a fixed start, because the testbench's input data
are indexed from power-up, so two runs that started their first step at
different boundaries would feed different samples. ``make host-sim`` runs
the guide's ``scenario --check``, and ``make host-guide`` also the guide's
playback, which is the CI case without the comparison.

``make host-test`` ran the 22 cases of the register model with the other
tests of the package, 48 of 48, in 1.1 s on commit ``6cee1f1``. On commit
``e31e411`` (testbench built at -O1), ``make host-scenario`` gave ``1 passed, 0 failed`` in 2 min 41 s on
one job. The staircase landed at boundaries 49, 129, 153, 177 and 201,
each equal to the testbench's bank change, and 59,224 samples of every
output were bit-exact against the model with 46,462 of them carrying input
data. The testbench's continuity check of the two continuing switches gave
a coefficient step into sample 250 S of 0 and 4 against at most 1 and 4
inside updates S - 1 and S. ``make host-scenario-release`` gave ``8
passed, 0 failed`` in 10 min 18 s on two jobs. Both replay runs landed at
160, 280, 316, 352 and 388, compared 107,840 and 108,218 samples per
output with no mismatch, and gave 68,100 identical output samples from
boundary 160. overrun_at_k stopped with ``scenario: step 4 (repeat 1,
scenario_other.txt): planned S 177, UPDATE_COUNT 169: COEF_OVERRUNS
changed from 0 to 1``, and PROFILE_START read 177 after the stop, so the
restart started exactly at the planned S, with three bank changes seen.
late_arm_stops stopped with ``planned S 153, UPDATE_COUNT 151:
STICKY.SWITCH_LATE set`` after two bank changes, bit-exact over 45,705
samples per output. The wrap case moved UPDATE_COUNT from 2 to 4,294,967,234
and landed at 4,294,967,293, 77, 101, 125 and 149, bit-exact over 61,053
samples per output. After the merge of commit ``35182d1`` the testbench was built again, and
``make host-scenario`` passed in 139 s, ``make host-sim`` gave ``15
passed, 0 failed`` with the guide's ``scenario --check`` among them, the
guide's playback command passed in 121 s through ``run_guide.py``, and
``make host-procedures`` gave ``14 passed, 0 failed``. ``make
host-scenario-release`` gave ``8 passed, 0 failed`` again in 9 min 19 s on
two jobs, with the boundaries, stops and planted failures above. On
commit ``226c05b``, with the register stages of the receive release and
training merged and the testbench built at -O2, ``make host-scenario``
passed again in 173 s. The release set was not run on that commit. A simulated scenario runs at about 15 us of device
time per second, and the simulated bridge took about 70 ns per byte, so
the second step's load of 448 words and its read-back need 76 updates and
the first step of the staircase lasts 80.

The checks below were seen failing on a bad input.

============================  =============================================  =================================================
Check                         Bad input                                      Failure seen
============================  =============================================  =================================================
half-range compare            ``boundary_after`` as ``a > b``                test_wrap and test_half_range of the boundaries,
                                                                             and the playback across the wrap
acceptance snapshot           every snapshot taken as the acceptance         test_landed_at_k and test_late_arm
overrun while following       the check left out                             test_overrun_while_waiting
overrun in the last step      the check left out                             test_overrun_while_running
snapshots back to back        round-trip snapshots alone                     test_long_round_trip
SWITCH_LATE check             the check left out                             test_late_arm (stopped as not accepted instead)
continuing first step         the refusal left out                           test_first_step_keep
unread fields                 the comparison with the step continued left    test_continuing_fields and
                              out                                            test_unpowered_tap_copied
step duration                 the duration check left out                    test_slow_link_refused
words written                 no word found to differ                        test_staircase_lands and test_start_at
CONTROL bits in the map       KEEP moved to bit 5 in the interface row       ``CONTROL.KEEP: interface bit 5, package bits
                                                                             3:3``, in every ``make check-regmap``
step boundaries               every printed boundary one update later, and   planted_cli_boundaries: ``testbench saw bank 1
                              the replay's durations                         from 49, the package reports bank 1 from 50``
                                                                             and four intervals unlike the replay's
replay comparison             step 2 of the second run one update longer     planted_replay_shifted: ``outputs differ from
                                                                             sample 39008 after boundary 160 (update 316)``
stop on an overrun at k       the confirmation that R21 broke                planted_overrun_naive: ``the scenario went on
                                                                             after the overrun at step 4's k, 4 switches
                                                                             seen``
boundaries across the wrap    every compare of the package as a plain        planted_wrap_linear: ``WRITE 0x0005
                              integer                                        (SWITCH_AT): value 4294967373 does not fit 32
                                                                             bits``
============================  =============================================  =================================================

The completion checks for an unchanged ACTIVE_BANK and for another
SNAP_PROFILE_START after the acknowledge, the SWITCH_CANCELLED check and the
read-back of the written words and of SWITCH_AT were not seen failing,
because neither the register model nor the simulated top level gives them
a bad input. A scenario with ``repeat`` above 1 and a step from profile
text run only on the register model. The board transport was not run. A
round trip through a USB 2.0 bridge takes at least a 125 us microframe,
longer than the 30 us and 80 us in which a continuing and a plain switch
can be seen accepted, so on the board the acceptance is seen only through
the snapshots back to back. They were shown with a 60 us round trip on
the register model, not on a board, and the minimum step of a board with
its measured round trip is not known.

8 Channel Model
===============

``make model-test`` builds the unit tests of ``tests/model`` against the
model and runs them in CI. They compare the model with
``tests/model/reference.cpp``, which writes the arithmetic of the functional
specification out again and shares no code with the model, and they check
the tables, the operators, the oscillators, the line-of-sight term, the
datapath and the switch schedules. Before the real run the target runs the
suite on a sine table one entry short, which must fail.

8.1 Continuing switch
---------------------

The tests of ``tests/model/test_continuing.cpp`` start a profile at
boundary 8 with fading, line of sight, noise and delays on every tap, accept
a continuing switch at boundary 17 (S = 20) and run 7,500 samples with
random inputs on every port. Each field group of the continuation is taken
from another profile in turn, and the run is compared at every sample with
the run without the switch. The oscillator phases and rotations and the LOS
phases are compared after every boundary. The outcomes that the tests
require are listed below.

=========================  ========================  ====================  ==============  ==========================
Continuation differs in    Outputs                   Coefficients          Tap sums        Noise, oscillators, phasors
=========================  ========================  ====================  ==============  ==========================
nothing                    equal                     equal                 equal           equal
D_l, Phi_l and seed        equal                     equal                 equal           equal
g_j                        y from sample 250 S with  equal                 equal           equal
                           the new g_j
s_j                        y from sample 250 S with  equal                 equal           equal
                           the new s_j
d_jil                      first differ at 250 S     equal                 first differ    equal
                                                                           at 250 S
a_l, Rrx and Rtx, or L,    first differ in           first differ in       not compared    equal
or all four                interval S - 1            interval S - 1, H[S]
                                                     as the continued
                                                     engine gives
=========================  ========================  ====================  ==============  ==========================

The reference channel takes a kept segment, which continues the
oscillators and the noise of the last segment that is not kept and takes
its other fields from its own bank. It runs in lockstep with the model,
comparing outputs, tap sums, counts, noise and coefficients at every sample,
through a continuation with every field changed, a second continuation 13
updates later, an overrun 6 updates after a continuation (the restart
starts the new bank from step 0 with its own oscillators), an overrun at
S - 2 and at S - 1 with the switch accepted again at the restart's profile
start, a datapath reset after the acceptance, and a plain and a continuing
switch each accepted at the other's S. Set S - 1 must hold
H_old[S - 1] with the slope toward H_new[S]. The request rules (S = k + 3,
a plain switch accepted at a continuing switch's S and the converse, and
the refusal of a switch while one is outstanding) have their own test. A
timed switch is the same call at k = S - P, so the model has no test of
its own for it. ``make model-test`` at commit 517319a gave ``74 passed, 0
failed``, ten of the tests being new, in 15 s with three jobs.

8.2 Plain switches against release 1.2
--------------------------------------

``make model-switches`` builds ``tests/model/digest/switch_digest.cpp``
against the model and tables of commit 3c9e7e4, the release run of release
1.2, and against the current ones. It runs four scenarios of 12,000 samples
on Rician profiles with full-scale inputs (three plain switches in a row, an
overrun inside a switch with the switch accepted again, an overrun after a
switch, a datapath reset that cancels a switch) and compares the 64-bit
FNV-1a digests of the outputs, the noise values and the matrices of every
update, with the output saturation, interpolator clamp and coefficient
saturation counts. The current model is first run with another stimulus,
whose digests must differ. At commit 517319a all 24 streams were equal, in
10 s. With the slope of a plain switch's set S - 1 set to zero in the
model, the target failed on 12 of the 24 streams (the outputs of the first
three scenarios). It needs the repository's history, so it runs in the
release target, which starts from a full clone, and not in CI. The Rayleigh digests of release 1.0 stay in CI (section 4.6).

8.3 Planted faults
------------------

``make model-faults`` plants each fault of ``tests/cases/model_faults.txt``
in a copy of the model, links the suite against it and fails unless the
suite fails in every test that the fault's row names. A row whose line is
not found in the model fails the run. A first run that read the lines one
to four columns off failed so on all seven rows (``0 passed, 7 failed``).
At commit 517319a the target gave
``7 passed, 0 failed`` in 16 s with three jobs. The faults and the new tests
that failed on them are listed below.

=======================================  ===============================================  ============
Fault                                    Change                                           Tests failed
=======================================  ===============================================  ============
reseed_at_continuing_start               noise generators reseeded at S                   8 of 10
oscillators_restart_at_continuing_start  engines prepared from the new bank at S - 2      8 of 10
step_index_restarts                      oscillators set to step 0 at S - 2               8 of 10
fields_one_update_late                   new a_l, Rrx, Rtx and L taken in update S - 1    5 of 10
los_matrix_not_taken                     L of the old bank kept                           5 of 10
los_increment_taken                      Phi_l of the new bank taken                      5 of 10
delays_kept_at_continuing_start          delays of the old bank kept after S              5 of 10
=======================================  ===============================================  ============

8.4 Not checked
---------------

The kept segment of the reference channel follows the same reading of the
functional specification, section 13.6, as the model, so a misreading that
both share would not show here. The bit-exact comparison of the RTL with the
model in the top-level cases is the independent check. The model takes the
accepting boundary from its caller and has no deadline, refusal or cancel of
its own. The statistics runs of the model (``make stats``) were not repeated
across continuing switches. The reference channel counts no coefficient
clamps, so COEF_SATURATIONS across a continuing switch, and in the updates
of a restart that follows an overrun at S - 1 (functional specification,
section 13.7), is not checked in the model tests.
