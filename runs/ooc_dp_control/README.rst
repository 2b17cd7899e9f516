.. ============================================================================
.. README.rst  Out-of-context place and route of dp_control
.. ============================================================================

=====================================
dp_control Out-of-Context Timing Runs
=====================================

1 Setup
=======

``run.sh`` synthesizes dp_control with ``synth_ecp5`` and places and routes it
with nextpnr-ecp5 for the LFE5U-85F-8 in CABGA756, out of context, with the
static placer and a 167 MHz target. The target keeps a third in hand over the
125 MHz datapath clock, because in the full design the outputs travel to
dp_core. Out of context there are no pins to constrain, so ``--freq`` applies
to both clocks, and the coefficient write clock is held to 167 MHz instead of
75 MHz. It has no internal paths. The arguments are the seeds, each placed
from the same netlist, and the outputs go to ``build/dp_control/ooc/``
(``./run.sh 1 2 3`` for the runs below).

2 Results
=========

The versions below were run in this order. LUT is the TRELLIS_COMB count,
which includes both halves of every carry cell. Fmax is the dp clock after
routing.

====  ====================================================  ======  ======  ======  =======================
Run   Design                                                LUT     FF      DP16KD  Fmax (MHz) by seed
====  ====================================================  ======  ======  ======  =======================
A     96 parallel interpolators, boundary decided in the    13,763  23,175  3       128.1
      cycle before the tick
B     40 time-shared lanes, boundary decided as in A        3,963   26,295  3       110.8
C     B with the boundary decision registered               3,952   26,308  3       171.3
D     C with the delay-load enable taken from a flop        3,954   26,309  3       170.6
E     D with every timing strobe registered                 3,968   26,314  3       185.8, 171.6
F     E, same netlist, run twice with other cell names      3,958   26,314  3       181.4, 192.3, 195.7,
                                                                                    177.4, 151.8, 192.5
G     Per-pair delay enables, shadow chain without enable   4,025   26,378  3       164.9, 155.9, 153.2
H     G with the boundary decided two cycles ahead          4,024   26,379  3       191.1, 190.0, 189.1
I     One unit per tap multiplier, state and sets in        10,125  7,179   0       140.5, 140.9
      distributed RAM, coefficients streamed
J     I with the slot decoded from the phase in flops       10,125  7,179   0       175.2, 169.9, 169.4
K     J with the profile words registered after the block   10,086  7,207   0       174.1, 172.8, 172.8
      RAM (commit ``5ebea6a``)
====  ====================================================  ======  ======  ======  =======================

Run K is the current design. It meets 167 MHz on seeds 1, 2 and 3, and its
worst path of 5.8 ns leaves 2.2 ns of the 8 ns datapath period. From run I on, the LUT column includes the 940 distributed
RAM blocks (TRELLIS_RAMW 940), each of which takes the logic cells of one
slice pair. Run I was synthesized from the same sources except the slot
decode, and its log was overwritten by run J, so its LUT and FF figures are
those of J.

3.1 Runs I and J
----------------

The full design of run H held 65,900 flip-flops and did not route (full
place and route record, run 1). Run I keeps the interpolator values and
slopes of each lane in distributed RAM, addressed by the slot, and the two
set halves of each multiplier's five coefficients in distributed RAM written
from the coefficient clock. Each unit streams slot c of sample n to its
multiplier in cycle 7 + c, so the shadow chains, the staged and parallel
output registers and the coefficient chains of the tap trees are gone.
dp_control fell from 26,379 to 7,179 flip-flops.

Run I failed on the slot count, which was computed from the phase with an
integer modulo. That became a carry chain whose result fanned out to every
unit.

.. code-block:: text

   Info: routing  2.41  7.12 Net timing.phase_TRELLIS_FF_Q_1_DI_CCU2C_B0_S1_CCU2C_A1_S1_LUT4_D_Z[1] (67,39) -> (38,54)
   ERROR: Max frequency for clock 'clk': 140.51 MHz (FAIL at 167.00 MHz)

Run J decodes the slot from the phase with a case table into two flops and
copies them once more in every unit. Its worst paths are the lanes' own
read, add and write of the value RAM.

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source interpolators.unit[12].slot_TRELLIS_FF_Q_1.Q
   Info:      setup  0.00  5.89 Source interpolators.unit[12].lane[1].values.0.5$DPRAM_COMB3.WD
   Info: 2.02 ns logic, 3.87 ns routing

3 Cause and Fix
===============

Run A met neither target. Its 96 parallel interpolators needed a 19-bit
reload multiplexer and a 17-bit clamp for each of the 192 parts, so the unit
took 13.8k LUTs against the estimate of 5.6k. Each of the 40 lanes of run B
instead serves five parts, one per cycle of the sample, with one adder, one
multiplexer and one clamp. That cut the LUTs to 4.0k. It cost 3.1k flops,
which hold the four staged outputs of every lane and its one idle slot.

Runs A and B failed on the same path. The boundary decision was taken in the
cycle before the tick and drove the enable of the 1,360 parameter flops
directly, with 6.5 to 7.9 ns of routing.

.. code-block:: text

   Info: routing  2.85  5.26 Net boundary_next (66,52) -> (28,35)
   Info: routing  3.59  9.02 Net profile_starting (28,35) -> (74,7)
   ERROR: Max frequency for clock 'clk': 110.83 MHz (FAIL at 167.00 MHz)

Runs C to E registered the decision and then every strobe of the timing
unit. The copies per lane and per port pair that were tried in run F were
merged back into one flop by Yosys, which merges identical flops even when
the wire carries a keep attribute. In F a single flop therefore drove the
enables of all 1,152 next-delay flops, and one seed failed.

.. code-block:: text

   Info: routing  6.19  6.59 Net parameters.shifting (85,20) -> (15,88)
   ERROR: Max frequency for clock 'clk': 151.79 MHz (FAIL at 167.00 MHz)

nextpnr-ecp5 promotes only clock nets to global routing, so such an enable
stays on general routing in the full design as well. Run G removed the wide
enables at their source. Each port pair loads its own six delays under its
own enable, and each pair applies them under a flop of its own. The shadow
chains of the interpolators shift every cycle and need no enable, because the
prefetch now starts at a fixed cycle. The per-pair apply flops were still
loaded from the combinational decision, which failed on every seed. Run H
takes the decision two cycles ahead of its edge, so those flops load from a
registered signal.

.. code-block:: text

   Info: routing  0.97  4.33 Net parameters.captured_LUT4_C_D_LUT4_D_Z_LUT4_D_Z[2] (18,35) -> (18,29)
   Info: setup    0.00  5.23 Source parameters.next_noise_TRELLIS_FF_Q_43.CE
   Info: Max frequency for clock 'clk': 191.09 MHz (PASS at 167.00 MHz)

The worst paths of run H are local: a parameter capture decode (5.2 ns) and
the block RAM's 4.3 ns clock-to-output into the prefetch register (5.3 ns).

4 Resources Against the Estimate
================================

The plan's estimate for the coefficient interpolators is 5,600 LUTs and
8 block RAMs. The synthesized units of run H compare as follows.

============================  ======  ======  ======
Unit                          LUT     FF      DP16KD
============================  ======  ======  ======
Interpolators (coef_interp)   3,497   23,369  0
Coefficient memory            0       0       3
Parameter registers           120     2,812   0
Switch and request control    150     143     0
Timing                        65      55      0
============================  ======  ======  ======

The estimate gives no flop figure. The 26.4k flops of dp_control are 32 % of
the device. They are made up of the lane rings (10,000), the shadow chains
(7,296), the output registers (3,264), the staged outputs (2,720) and the two
parameter copies (2,720). The shadow chains hold the next set, because the
memory delivers one entry a cycle and the reload needs all 96 at once.

Run J changes the balance, as the table below shows (``tools/unit_usage.py``
on the out-of-context netlist, a carry cell counted as two LUT4 and a
distributed RAM block as four).

============================  ======  ======  ======
Unit                          LUT4    FF      DP16KD
============================  ======  ======  ======
Interpolators and set memory  7,730   4,171   0
Parameter registers           94      2,812   0
Switch and request control    183     144     0
Timing                        28      51      0
============================  ======  ======  ======

The interpolators now exceed the LUT estimate by 2,100, mostly the 940
distributed RAM blocks (3,760 LUT4), and save the three block RAMs of the
estimate's eight that run H used.

5 Not Checked
=============

nextpnr-ecp5 reports no hold figures, so hold was not checked. The memory
crossing from the coefficient clock is not timed. It is safe only because the
coefficient domain writes a half completely before its completion toggle, and
dp_control reads that half only after the toggle. From run I on, the half is
read at the reload, 21 samples after the decision, and the protocol keeps it
unwritten until the boundary after that reload. Out of context the outputs
to dp_core and the parameter-memory port have no location, so those routes
are not represented here.

6 Release 1.3 Timed and Continuing Switch
=========================================

The switch control gained the fields of a timed or continuing request, the
cancel toggle, the half-range judgement of the timed boundary, the drop of
a refused or cancelled request and the LOAD and KEEP commands. The offset
k - b is formed in two registered steps, and the boundary flags are
registered a cycle ahead of the decision like the waiting and missing
flags, so the decision itself gained only a few terms. ``run.sh 1 2`` was
run on the sources before the change (commit ``61b6c61``) and after it
(commit ``a353651``), seeds 1 and 2 side by side,
each from its own netlist.

=====================  ==================  ==================
Figure                 Before (61b6c61)    After (a353651)
=====================  ==================  ==================
LUT4                   2,945               3,074
CCU2C                  657                 705
TRELLIS_FF             7,206               7,322
Fmax seed 1 (MHz)      166.97 (fail)       174.95
Fmax seed 2 (MHz)      171.79              173.22
=====================  ==================  ==================

The critical path is the interpolators' slot flop into a lane's value RAM
in every run, so the change did not reach the worst path. The netlist
before missed 167 MHz on seed 1 by 0.03 MHz on that path, which shows how
little the seed-to-seed spread leaves of the third held in hand. The 48
carry cells are the two 32-bit subtractions of the offset, and most of the
116 flip-flops are the offset, the boundary and the held fields.

.. code-block:: text

   ERROR: Max frequency for clock 'clk': 166.97 MHz (FAIL at 167.00 MHz)   (before, seed 1)
   Info: Max frequency for clock 'clk': 174.95 MHz (PASS at 167.00 MHz)    (after, seed 1)
   Info:   clk-to-q  0.40  0.40 Source interpolators.unit[2].slot_TRELLIS_FF_Q_1.Q
   Info: 2.02 ns logic, 3.70 ns routing

The unit bench ``tb_switch_timed`` (``make -C tests/unit/dp_control
sim_timed``) lands a timed plain, a timed continuing and a plain continuing
switch, refuses a request taken by the synchronizer 6 or 5 edges before
the UPDATE_COUNT change and accepts one taken 7 edges before, refuses a
boundary in the past, one half the range ahead, one inside a restart and
an accepted switch at an overrun, and cancels a request with a CANCEL taken
5 edges before its decision but not 4. It passes, and it failed on each of
the six planted faults that ``mutants.txt`` lists for it (judging one stage
early, reseeding at a continuing switch, no refusal at the overrun, a
cancel kept after its acknowledge, no half-range refusal and SWITCH in
place of KEEP). ``mutants.sh`` now takes the bench of a row from an
optional fifth field, and its whole list gave ``33 of 33 planted faults
caught``. The bench also binds the decision checks of the top-level
testbench, whose new check of the timed boundary flags stopped the run
when the timed request was judged straight from the synchronizer, planted
by hand in a copy of the sources. The existing bench ``tb_dp_control`` and
the four-state check pass unchanged except for the new ports.

The crossings of the new fields are not timed here, and the full design
was not placed and routed with the change.
