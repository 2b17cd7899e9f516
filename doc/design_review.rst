.. ============================================================================
.. design_review.rst  Review findings, fixes and their coverage
.. ============================================================================

==========================
Wobbegong FCE Review Table
==========================

1 Findings
==========

The plan was reviewed by readers who had no part in it and worked concrete
cases through it. A second reading added cases C1 to C5, and the reset-edge
cases found C6. Every finding that held is listed below with its failing
case, severity, fix and the test or run that covers it. The top-level cases
are described in the test plan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pair (0,0) with taps at d = 0 and d = 2,048. Both address slot n mod
       2048, so with the write last in the sample the d = 0 tap reads
       x[n-2048].
     - serious
     - Write last in the sample, memory reads serve d = 1 to 2,048, d = 0
       from the write-data register, no read of the write address on the
       other port in the write cycle (specification section 8).
     - top-level ``switch_short`` (taps at d = 0, 1, 2,047 and 2,048 on pair
       (0,0), bit-exact against the model) and ``host_reset_at_switch``
       (the same on pair (1,1)); dp_core unit bench checks that port B never
       reads in the write cycle
   * - R2
     - A divide-by-two can start on either edge, moving a port's word by
       5 ns. A port arriving within 5 ns of the tick decision changes
       latency by one sample after a relock.
     - serious
     - Word clock aligned to the frame after bit slip, transmit divider
       aligned to the anchor, release at a fixed cycle R with a two-cycle
       margin rule (specification sections 14, 15.1).
     - top-level sweep set, ``arrival_0`` to ``arrival_39`` (resets at 40
       arrival phases 1 ns apart), outside CI
   * - R3
     - A profile switch needs H_new[S] and H_new[S+1] in one update, 768
       product cycles against 600 allowed.
     - serious
     - Shadow oscillator parameters prepared in the background, engines
       changed at S-2, set S-1 keeps the slope of set S-2, P = 8
       (specification section 13.2).
     - top-level ``switch_short``, bit-exact across the switch with no
       overrun; COEF_MAX_CYCLES read back (530 of 600 in the coefficient
       unit bench)
   * - R4
     - Writing set k+2 during interval k puts it live at k+1, so new
       coefficients lead the new delays and gains by 250 samples.
     - serious
     - Update k writes set k+1 from the kept H[k+1] and the new H[k+2]
       (specification section 12.1).
     - top-level ``switch_short`` and ``host_reset_at_switch``, bit-exact
       from sample 250 S on every output; dp_control unit bench checks the
       parameters, set and reseed change on one sample
   * - R5
     - After an odd number of switches a datapath soft reset clears the
       receiver's last-seen flop and shows a switch that was never
       requested.
     - serious
     - Senders' toggles reset only at power-up, receivers track the
       synchronizer in reset and for the synchronizer depth after
       (``toggle_rx``), the datapath owns the active bank.
     - top-level ``resets`` (each domain alone, mid-traffic, after one
       switch, with a register access first after release) and the long set
       ``host_reset`` to ``dp_reset``
   * - R6
     - Framing is lost while the clock runs and 64 misframed samples enter
       the delay line. After relock a tap at d = 1,000 plays them.
     - serious
     - Count of samples since enable, a tap contributes only while the
       count exceeds its delay (specification section 8).
     - top-level ``link_loss`` and ``clock_loss_pll_port``
   * - R7
     - The lower-right PLL takes the reference over general routing.
     - minor
     - The clock and reset plan budgets that path.
     - clock and reset plan, section 7.1 (link placement run); the full
       place and route record
   * - R8
     - CLKDIV0 accepts only ECLK0 of bank 6 or 7, CLKDIV1 only ECLK1.
     - minor
     - Port 0 on bank 7 ECLK0, port 1 on bank 6 ECLK1, ports 2 and 3 on the
       remaining edge clocks; recorded in the pin and bank plan.
     - full place and route record (edge-clock promotions)
   * - C1
     - Bank 0 active, switch to bank 1 pending. At S-2 the engines change to
       profile 1, then a host reset at S-1 cancels the switch, and from S
       the outputs mix profile 1's fading with profile 0's delays and gains.
     - serious
     - A host reset never cancels a requested switch. A datapath reset
       cancels it and restarts the active profile, so every output follows
       one profile (specification section 13.4).
     - top-level ``host_reset_at_switch`` and ``dp_reset_at_switch``
   * - C2
     - A transmit-domain reset clears the read pointer while the write
       pointer runs on, so the output ring keeps three extra samples and
       the latency changes.
     - serious
     - The transmit domain keeps no read pointer. It takes the newest
       complete entry at a fixed anchored frame cycle with a two-cycle
       margin (specification section 14).
     - top-level ``resets`` and ``tx_reset``, latency compared after each
       reset
   * - C3
     - A release offset chosen at the first lock lands on either side of a
       tick border from one power-up to the next.
     - serious
     - R is a board constant in force from power-up. The measured arrival
       only reports the margin (specification section 14).
     - top-level power_up set (16 power-ups at eight arrival phases),
       outside CI
   * - C4
     - With a centred transmitter clock the eye edges are 1.25 ns and
       3.75 ns away, and the 3.2 ns delay range finds only the first.
     - serious
     - Training from a single edge, sampling half a bit to whichever side
       lies in range (specification section 15.1).
     - top-level input 1 (clock centred in the eye) in every case, and the
       link unit bench over ten phases
   * - C5
     - A switch request and the next profile write in one transfer. The
       write lands before the datapath's pending flag reaches the host and
       corrupts the incoming profile.
     - serious
     - SWITCH_BUSY is set in the host domain in the cycle of the request
       and cleared only by the datapath's acknowledge (interface section 6).
     - top-level ``switch_short``

   * - C6
     - A coefficient reset spans a completion and the next request. The
       restart's PREPARE reaches the coefficient domain within two cycles of
       the release, the toggle receiver masks it, and a second overrun and
       restart follow.
     - serious
     - The toggle receiver takes an event in the first cycle after its reset
       ends. Its synchronizer and last-seen flop are never reset, so no
       phantom event can appear.
     - top-level ``reset_edge_coef_prepare``

2 Sign-off Findings
===================

Reading the design and its records before release gave the findings below.
They are held to the same table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``flow/pnr.sh`` passed ``--timing-allow-fail``, so a run with a
       missed clock still wrote a bitstream and a figure.
     - serious
     - The option is gone, and ``check-flow`` refuses it and the other
       waiver options in every nextpnr call of the flow.
     - ``make check-flow`` in CI, failing on
       ``tests/cases/flow_waiver_bad.sh``
   * - S2
     - Hold was recorded as not checked. nextpnr-ecp5 prints hold only when
       it finds a violation, so a clean log carries no hold line and a cut
       log looks clean too.
     - serious
     - ``tools/pnr_report.py`` fails on any hold line and on a log without
       the routing-complete line, a final figure for every constrained clock
       or a normal end. What the analysis leaves out is given in the clock
       and reset plan, section 6.2.
     - ``make check-tools`` cases ``pnr_report_hold.log`` and
       ``pnr_report_cut.log``; hold per seed in run record 5
   * - S3
     - Router1 spent most of its time on a few hundred arcs, and seed 2 of
       run 4 stopped with 134 left after 5,777 s. The routed wire use
       peaked between Y52 and Y70, where every tap tree had packed its
       fifteen multipliers into row Y58, and one flop addressed all twenty
       coefficient set memories (1,520 loads).
     - serious
     - Each tree's multipliers and block RAMs split over two rows each
       (floorplan, section 2), and every interpolator unit keeps its own
       copy of the set half.
     - run record 5 (router times and wire use against run 4)
   * - S4
     - Crossings through the receive rings, the output ring, the
       coefficient set memory and the profile memories were not timed,
       because nextpnr has no arc from a memory's write clock to its read
       data.
     - serious
     - ``tools/memory_crossings.py`` sums the write leg, the memory time and
       the read leg from the delay file against each publication rule's
       separation (clock and reset plan, section 6.1).
     - ``make sdf`` on every routed seed; ``make check-tools`` cases
       ``memory_crossings_slow.sdf`` and ``memory_crossings_bad.sdf``
   * - S5
     - Reads of distributed RAM in its own write clock (interpolator values
       and slopes, bridge receive store) have no arc either.
     - minor
     - The same tool bounds them by one period.
     - ``make sdf``, run record 5
   * - S6
     - The anchor phases and the read cycle were set with zero routes. The
       routed anchors fell inside the 1 ns keep-out, and the 4.8 to 5.5 ns
       reference route to core PLL B made read cycle 1 a margin fault.
     - serious
     - Phases 21 and 35 and read cycle 2 from the routed routes (clock and
       reset plan, section 4), PLL models whose routes the top-level
       testbench sets to the routed ones.
     - top-level ``anchor_max_short`` (ci) and the anchor set; ``make sdf``
       on every routed seed against the anchor and reference-lag windows,
       with the ``make check-tools`` cases ``sdf_routes_outside.sdf`` and
       ``sdf_routes_inside.sdf``
   * - S7
     - The calibration rule R = a + 2 per port released inputs whose
       arrivals span a tick border into different ticks, one sample apart.
     - serious
     - A shared-tick rule (interface specification, section 8.3).
     - the anchor set
   * - S8
     - For inputs that reach the pins together, ports 2 and 3 arrive one or
       two cycles after ports 0 and 1. With a two-cycle spread and the
       earliest arrival in cycle 1 no legal release set shares a tick.
     - serious
     - A sample age d of 0 or 1 per port beside R, with the host rule of the
       interface specification, section 8.3, and ``tools/release_rule.py``
       (specification section 14.2).
     - top-level ``anchor_equal_arrival_35000``, which failed before the
       fix and passes now, and the arrival set (40 phases)
   * - S9
     - On the floorplanned diagnosis runs the datapath's worst path was the
       switch decision, seven LUT levels, and it missed 125 MHz on one seed.
     - serious
     - The waiting and missing terms are registered a cycle ahead. Their
       inputs hold for over a hundred cycles before every boundary.
     - ``tests/top/tb_switch_check.sv`` in every top-level case, failing on
       a copy that drops ``set_ready`` from the registered term
   * - S10
     - The placer moved the gearbox flops of port 2 to mid-die on two
       diagnosis runs, and the half-cycle path at 200 MHz failed.
     - serious
     - The gearbox flops of ports 2 and 3 have a region beside their pins.
     - run record 5

3 Verification Findings
=======================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The transmitter models had no skew, jitter or duty-cycle error, so
       training and deskew ran only on ideal lanes.
     - serious
     - The specification states the receive tolerance (section 15.4) and
       the transmitter models take skew, jitter and duty-cycle error.
     - top-level link set and ``link_corner_trimmed`` (ci)
   * - V2
     - Port 2 with a data lane 150 ps early and 100 ps jitter. Single-edge
       training samples about 420 ps after the eye centre, inside the early
       lane's next transition.
     - serious
     - Tolerance limits in the specification and positive trims for early
       lanes (LVDS timing budget, section 3).
     - ``link_skew_early``, ``link_corner``, ``link_corner_trimmed``
   * - V3
     - A wrong data-lane trim or a skew beyond the window corrupts one lane
       with the port locked and no flag.
     - minor
     - None, the data lanes carry no check. Listed as a known issue, and the
       bring-up procedure checks the link end to end.
     - ``link_skew_beyond``, ``link_trim_wrong_sign`` (expected failures)
   * - V4
     - Saturation was never provoked at the top level.
     - minor
     - Two profiles that saturate the outputs and reach the coefficient
       clamp, every counter compared with the model's count.
     - ``saturate_outputs`` (ci), ``clamp_coefficients``
   * - V5
     - The first cycle after each reset was tested only for the host domain.
     - serious
     - Each domain's release is placed to the cycle and its access served in
       the first cycle after it. This found C6.
     - top-level reset_edge set and ``reset_edge_host`` (ci)
   * - V6
     - The coefficient set half read at the reload rested on an argument.
     - minor
     - A testbench guard fails any write into the half being read between
       its completion and its reload.
     - every top-level case; ``bad_coef_write`` (selftest)
   * - V7
     - A SWITCH while SWITCH_BUSY, NOP and unknown opcodes had no top-level
       test.
     - minor
     - A case written from the interface specification.
     - ``host_protocol``
   * - V8
     - Seven flops that power-up-only state samples at the first edge relied
       on the configuration zero without an RTL initial value, and the
       CLKDIVF model clocked the fabric at time zero.
     - minor
     - Initial values of zero (the netlist is unchanged) and a model fix.
     - ``make fourstate`` with the RTL-only start
   * - V9
     - A datapath reset restarts the update grid at its release, so the
       restart's PREPARE can reach the coefficient domain while the last
       update from before the reset is still running. It waited up to about
       530 cycles; above about 150 the set missed its decision and a
       datapath reset alone counted an overrun and moved the profile start
       by one update. Found from COEF_MAX_CYCLES 630 in the coverage build.
     - serious
     - A request that meets a running update drops it without a completion,
       and the coefficient domain waits for the PREPARE as after its own
       reset (specification section 13.4).
     - top-level ``dp_reset_early`` and ``dp_reset_late_grid`` (long set),
       which failed on the RTL before the fix
   * - V10
     - The plain and the line-coverage builds of the top-level testbench
       trained rx1 to delay 1 and 99 on the same plusargs. The capture
       models recorded data changes in a block that reads no signal, which
       Verilator ran only at time zero, so the plain build had no capture
       window and a transition on a clock edge went either way by process
       order. All models also shared one random stream.
     - serious
     - Data changes are recorded on their edges, a change in the time step
       of the clock edge counts as uncertain, and every model instance has
       its own random stream.
     - ``make build-agreement`` (both builds, one case, trained delays,
       slips, arrivals and sampling points compared), failing on the logs
       of the old models; the capture-window check of the link unit bench's
       primitive test, failing 3 checks on the old models
   * - V11
     - Training stopped at the first step inside the frame lane's uncertain
       region and placed the sampling point half a bit from it, 370 to
       420 ps late in the eye, leaving 35 ps in the receive budget of ports
       2 and 3.
     - serious
     - The scan steps through the region, takes its middle as the
       transition and places the point half a bit from it, with the data
       lanes 14 steps below (specification section 15.1).
     - top-level ``link_centre`` (ci) and the link set with the sampling
       point checked against the eye centre; LVDS timing note, section 3

4 Release 1.1 Findings
======================

The change for release 1.1 (line of sight, sample age and anchor
calibration) was reviewed in the same way before its RTL was written. Its
findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - Port 0 runs with R = 3 and d = 1 and has a delay-0 tap to output 0.
       The last entry written before its lock dropped is corrupt. After the
       relock the first good entry is the newest, so d = 1 takes the corrupt
       one and it reaches the output. A receive reset does the same.
     - serious
     - Only entries written after the relock count towards the since-relock
       count and the enable run, at the age taken (specification section
       15.3).
     - top-level ``age_link_loss_35`` and ``age_rx_reset_35`` (arrival set)
       and ``age_rx_reset_35_short`` (ci), each corrupting the samples
       before the loss, bit-exact, with the testbench's check that an input
       is first enabled after a lock with the 16th entry written since it; a
       planted copy that takes the raw entry of the previous check fails
       ``age_rx_reset_35`` with a one-entry enable run and
       ``age_rx_reset_35_short`` on that check with the 16-entry run
   * - R10
     - At the profile start every oscillator re-anchors and the cos/sin
       table ports are busy until about cycle 480, so LOS phasors formed in
       that update end near cycle 780, past the 600-cycle limit, on every
       switch.
     - serious
     - Release 1.1 formed the phasor of the next update in the idle table
       cycles after the products and cs(psi) in the preparation. Release 1.2
       forms the phasors as six more oscillators of engine 0, lane 0, in
       the update itself, so the step-zero update re-anchors them from psi
       like every other oscillator (specification section 12.4).
     - ``make top-rates-switch``: 1,139 updates with seven switches, 582
       busy cycles at worst against 600 (532 in release 1.1), no overrun
       (``runs/rates_switch/``); top-level ``los_switches``
   * - R11
     - With 2.1 ns of insertion delay the transmit divider and frame counter
       load at power-up from an anchor inside the keep-out. Stepping the
       phase afterwards does not move the counters, so the pin latency
       differs between power-ups.
     - serious
     - The restore steps the phases with the datapath and transmit domains
       held in reset, releases them to re-anchor, checks the anchor fault
       bits and only then writes R and d (interface specification, section
       8.4). The phase controls are a listed crossing (clock and reset plan,
       section 6).
     - top-level ``anchor_restore_2100`` (ci), four power-ups
       ``anchor_restore_2100_p1`` to ``_p4`` with one latency, and the
       ``anchor_cal`` sweep of 0 to 5 ns on each anchor;
       ``anchor_restore_unstepped`` shows the fault without the steps
   * - R12
     - The Doppler engines hold 16 multipliers, so a tenth allows one more.
       Counting the Doppler engine alone out of context would miss logic
       placed beside the correlation product.
     - minor
     - The line-of-sight logic is counted as the growth of the whole
       coefficient domain plus the LOS memory. Release 1.1 used one
       MULT18X18D, and release 1.2 none (finding R15).
     - out-of-context record of the coefficient domain, section 7: 349
       LUTs with distributed RAM, 203 flip-flops, one DP16KD and no
       multiplier against the tenth (407, 503, 2.8, 1.6); release 1.1's 993
       LUTs are recorded in section 6
   * - R13
     - LOS phases taken from draws that release 1.0 already uses would equal
       other parameters of the same profile. Drawn earlier, they would move
       every later draw and Rayleigh profiles would lose their release 1.0
       output.
     - minor
     - psi_l takes the six draws after the last draw of release 1.0
       (specification section 4).
     - ``make model-digest`` against release 1.0's model output
       (``tests/cases/rayleigh_digests.txt``), model tests of the draw index
       and of distinct draws over 32 seeds, every release 1.0 top-level case
       with L = 0
   * - R14
     - A retrain that finds the frame transition on the other side of step
       64 moves the frame point by about a bit (14 to 113). A data-lane
       result stored as an offset from the frame point is then clamped
       inside the old eye, and the lane is read one bit off with the port
       locked and no flag.
     - serious
     - Each data lane keeps its skew against the frame lane's transition in
       half steps, whole bits included (RX_SKEW). Every training places the
       lane from the new transition plus that skew, with the point in 0 to
       127 and the bit offset (-1 to +2) that go with the sum, and a
       training that cannot place a lane does not lock and counts
       RX_PLACE_FAILURES (specification sections 15.6 and 15.7).
     - top-level ``lanes_frame_move_down`` and ``lanes_frame_move_up``
       (frame point 14 to 113 and back, lanes at both ends of the trained
       skew limit, bit-exact with no host action) and
       ``lanes_frame_move_short`` in CI; a build with the old frame centre
       kept after the relock fails ``lanes_frame_move_down`` (test plan,
       section 4.9)
   * - R15
     - Schedule A reads two complex L words (72 bits) a cycle, but the L
       memory must stay true dual-port for the host's read-back, with 18
       bits a port. Two blocks give 16 cycles a tap (628 > 600 cycles), and
       four exceed the tenth's 2.8 blocks.
     - serious
     - One L block. Each tap's 32 words are read at 18 bits a cycle during
       its A segment into two distributed RAMs by column parity, two taps
       deep (specification section 12.4).
     - out-of-context growth table (``runs/ooc_coef/``, section 7) and the
       switch rate run's busy cycles (``runs/rates_switch/``)
   * - R16
     - With one LOS multiplier the H stage reads a row of four sums a cycle
       while an entry finishes every four cycles, so at least 15 rounded
       sums are held (144 LUTs), about 580 LUTs in all against 407.
     - medium
     - The one-multiplier schedule is estimated and not built. The built
       schedule interleaves the LOS operations with the H rows, so one row
       of sums is held in flip-flops (specification section 12.4).
     - estimate table and measured growth table (``runs/ooc_coef/``,
       section 7)
   * - R17
     - With lane I one bit late and the fixed word 0xAAAA, offsets of -1
       and +1 match equally, and a stored -1 leaves I two bits off in
       traffic. With 0x0000 the scan finds no transition and training never
       ends.
     - medium
     - Only the ramp or a fixed word unequal to each of its fifteen
       rotations (``word[15:8] != word[7:0]``) trains. Any other word is
       refused with RX_PATTERN.REFUSED and STICKY.PATTERN_REFUSED, the port
       stays in pattern mode and counts errors only (specification section
       15.5).
     - ``lanes_refused`` (0xAAAA and 0x0000 refused and flagged, no lock
       change); ``lanes_ramp_a``, ``lanes_ramp_b``, ``lanes_word_a``,
       ``lanes_word_b``, ``lanes_ramp_plus2`` and ``lanes_word_plus2``
       (each data lane at -1, +1 and +2 bit times, trained from the ramp and
       from a trainable word, bit-exact after training; -1 and +2 bit times
       lie 0.15 ns beyond the trained limit of the functional
       specification, section 15.4)
   * - R18
     - The bring-up waits 4 us before reading an anchor fault bit and
       watches TX_SLIPS for one second. The simulated top level runs about
       19 us of device time per wall second, so a wait in host time covers
       almost no device time, and a wait in device time makes the watch
       take hours.
     - medium
     - Every wait and observation window of the host package goes through
       its transport in device time (a sleep on hardware, reference-clock
       cycles in simulation). Windows longer than 50 us take 50 us in
       simulation, and the log names each cut (user guide, section 12).
     - ``make host-bringup``: the bring-up at 0, 2.1 and 4 ns with the
       anchor in the keep-out passes, and the same bring-up with the
       transport's wait replaced by a sleep of the host fails; ``make
       host-anchor``: the keep-out search with planted host-time waits is
       caught; ``make host-procedures`` in CI: a 100 us wait must advance
       UPDATE_COUNT by 10

5 Release 1.3 Findings
======================

The change for release 1.3 (timed and continuing switches, scenario
playback and closure hardening) was reviewed in the same way before its RTL
was written. Its findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The decision of boundary k is latched a few datapath cycles before
       UPDATE_COUNT leaves k. A timed request that reaches the datapath in
       those cycles still sees UPDATE_COUNT = k, so a test on arrival finds
       it in time, but no decision accepts it. SWITCH_BUSY stays set and
       the switch lands 11.93 hours later.
     - serious
     - A timed request is judged at every boundary decision. The decision
       of k accepts it, and the first later decision that finds it pending
       refuses it with SWITCH_LATE. The deadline is stated in cycles
       (functional specification, section 13.5).
     - top-level ``timed_deadline`` (switch set): the request taken by
       the first synchronizer flop 10 to 4 edges before UPDATE_COUNT
       leaves k (plain) and 9 to 5 (continuing), landing at S from 7 edges
       on and refused with SWITCH_LATE and SWITCH_BUSY clear by the
       decision of k + 1 below, never later; ``timed_short`` in CI with 7
       and 6 edges
   * - R20
     - SWITCH_AT = 1000 is accepted at 992. A coefficient reset at 995
       starts a restart from 996 to 1004, and the release 1.2 rule accepts
       the switch again at 1004, so it lands at 1012 with no flag.
     - medium
     - An overrun or a coefficient reset between the acceptance of a timed
       switch and its S restarts the active profile and refuses the switch
       with SWITCH_LATE, bank unchanged.
     - top-level ``timed_overrun`` (an overrun forced by holding the
       update's completion) and ``timed_coef_reset``, each on a plain and
       a continuing timed switch, both refused by the overrun's own
       decision, and on a plain continuing switch, accepted again at the
       restart's profile start;
       ``timed_restart`` for k inside a restart and at its profile start
   * - R21
     - An overrun at k = 992 starts a restart whose profile start is 1000,
       so the timed request is refused, yet every later snapshot shows
       PROFILE_START = 1000 with RESTARTING and SWITCH_BUSY clear, and a
       scenario takes the step as played.
     - medium
     - Acceptance is confirmed from a snapshot with SWITCH_BUSY set,
       RESTARTING clear and PROFILE_START = S, completion from ACTIVE_BANK
       changed with SWITCH_LATE and SWITCH_CANCELLED clear and
       COEF_OVERRUNS unchanged (interface specification, section 6.3).
     - host scenario case ``overrun_at_k`` and its planted naive
       confirmation (test plan, section 7.8)
   * - R22
     - A scenario whose first step continues the fading inherits the
       oscillator and noise state of however long the previous profile
       ran, so two runs differ from the first S on.
     - medium
     - The first step, and the first step of every repeat, is a plain
       switch. The host package refuses a continuing one there.
     - the scenario file refusals of the host package's unit tests and
       the host scenario case ``replay`` (test plan, section 7.8)
   * - R23
     - A previous S of 4,294,967,000 plus 1,000 updates gives a value that
       does not fit SWITCH_AT, while PROFILE_START reads 704, so a
       scenario stops on a false refusal, and the snapshot rule of
       PROFILE_START above UPDATE_COUNT fails the same way.
     - medium
     - Every boundary in the RTL, the interface rules and the host package
       is compared modulo 2^32 over half the range (interface
       specification, section 6).
     - top-level ``timed_wrap`` (switch set): UPDATE_COUNT moved by a
       testbench probe to 42 before the wrap, timed steps landing at
       4,294,967,282, at that S plus 20 (k before the wrap, S = 6) and a
       continuing one at 16, and a request whose k passed before the wrap
       refused; the host scenario case ``wrap`` and the package's unit
       tests of the boundary arithmetic (test plan, section 7.8)

6 Budgets Found to Hold
=======================

The budgets below were recomputed and hold with the fixes above.

=====================================  ======================  =========================
Budget                                 Figure                  Where derived
=====================================  ======================  =========================
Tap multiply slots per output          72 of 80                specification section 9
Multiplier input widths                17 x 17, 16 x 18        specification section 9
Delay-line port cycles per sample      7 of 10                 specification section 8
Delay-line block RAMs                  64                      specification section 8
Coefficient cycles per update          about 500 of 600        specification section 12.3
Link cycles per sample                 4                       specification section 2
Oscillator error before re-anchor      5.5e-4                  specification section 5.5
Switch lead P                          8 (7 needed)            specification section 13.2
Largest LOS increment                  under 2^26              specification section 6.2
Sample age and ring depth              d of 0 or 1, 16 deep    specification section 14.2
LOS memory                             one DP16KD, both banks  specification section 12.4
=====================================  ======================  =========================

The 60 MHz bridge timing has its own budget in the USB bridge timing note.
