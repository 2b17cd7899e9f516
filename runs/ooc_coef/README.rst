.. ============================================================================
.. README.rst  Out-of-context implementation record of coef_top
.. ============================================================================

=====================================
Coefficient Domain Out-of-Context Run
=====================================

1 Setup
=======

``coef_top`` was synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed out of context for the LFE5U-85F-8 in the CABGA756 package with the
static placer. The single clock was constrained to 100 MHz, a third above the
75 MHz of the coefficient domain. ``flow/ooc_coef.sh`` holds the commands and
takes the output folder and the placer seed.

.. code-block:: text

   bash flow/ooc_coef.sh build/coef/ooc_s1 1

2 Timing
========

Every seed meets 100 MHz after routing. The table lists the routed figures of
the final sources.

====  ==========  ================================================================
Seed  Fmax (MHz)  Critical path
====  ==========  ================================================================
1     125.83      gain clamp flags of four lanes to the registered clamp sum
2     125.94      lane anchor select through the multiplier to its product register
3     126.63      correlation accumulator through rounding and clamp to the B entry
====  ==========  ================================================================

The report lines of seed 1 are below. The first is the placer's estimate
before routing.

.. code-block:: text

   Info: Max frequency for clock 'clk': 105.43 MHz (PASS at 100.00 MHz)    (placed)
   Info: Max frequency for clock 'clk': 125.83 MHz (PASS at 100.00 MHz)    (routed)
   Info:   clk-to-q  0.40  0.40 Source engines[0].engine.lanes[0].row.gain_clamps_TRELLIS_FF_Q.Q
   Info: 2.34 ns logic, 5.61 ns routing

3 Resources
===========

The flat netlist uses the resources below. LUTs count logic LUT4s plus two per
CCU2C carry cell, as nextpnr reports them before packing. The estimates are
the engine and correlation lines of the requirement table, which leave out
the preparation unit and the shadow memories.

================  ======  ======  ======  ==========
Resource          Used    Device  Share   Estimate
================  ======  ======  ======  ==========
LUT4              12,429  83,640  15 %    12,000
TRELLIS_FF        14,305  83,640  17 %
DP16KD            33      208     16 %    24 + shadow
MULT18X18D        28      156     18 %    24 + preparation
================  ======  ======  ======  ==========

Each unit was also synthesized on its own to compare it with its line of the
requirement table. Synthesis of the flat design shares a little logic across
the boundaries, so the sum is slightly above the flat count.

===================  ==========  ======  ==========  =============  ===============
Unit                 LUT4        FF      DP16KD      MULT18X18D     Estimate
===================  ==========  ======  ==========  =============  ===============
Two Doppler engines  4,054       5,146   28          16             7,000, 16, 16
Correlation product  7,459       6,563   4           8              5,000, 8, 8
Preparation          1,016       2,469   1           4              not listed
Sequence             158         222     0           0              not listed
===================  ==========  ======  ==========  =============  ===============

The engines and the correlation unit together take 11,513 LUTs against the
12,000 budgeted for both. The correlation unit alone is 2,459 over its line,
mostly in the read multiplexers of its register files (A, B, H, kept H and
slopes) and in the 40-bit rounding and clamp logic. Holding those files in
distributed RAM, four banks by group, is the known way to recover most of it.

Each engine lane has seven blocks: two for the oscillator state (p, z), four
for the parameters and one for the quarter-wave table. The parameter blocks
hold the active half, the shadow half and the initial phases of a prepared
profile, so the shadow copy costs eight of the 28 engine blocks. The four
tables are the other excess over the estimate, because every oscillator
re-anchors in the step-zero update and each lane then needs both table ports
every cycle. The correlation unit uses one block for the gains and three for
the kept coefficients and slopes. The preparation unit has its own table and
four multipliers (two for the table correction, two for D times cos alpha).

4 Update Cycle Count
====================

One update takes 530 coefficient cycles from the request event to the cycle
in which ``done_toggle`` flips, the largest ``max_cycles`` of the smoke test
over its 83 completed updates (step-zero and normal updates alike), against
the limit of 600. The preparation of a profile takes 3,091 cycles. The
schedule is below.

===========================================  ======  ======================================
Step                                         Cycles  Note
===========================================  ======  ======================================
Request event to the first oscillator issue  3
Engines to three gain columns of tap 0       65      correlation may start here
Correlation, six taps                        432     72 per tap on eight multipliers
Gap, H and S of the last tap                 10
Set writes of the last tap                   16      start with the first slope group
Completion                                   4
Total                                        530     limit 600
===========================================  ======  ======================================

5 Runs and Fixes
================

The first netlist used 30 multipliers and reached 109.75 MHz. Synthesis had
mapped the two constant products of the coefficient index (24 j and 6 i) to
MULT18X18D blocks, and the critical path ran from the gain clamp flags of all
four lanes through a popcount into the 32-bit saturation counter. The index is
now formed from shifts, and the clamp sum is registered before the counter
adds it. The schedule was then shortened by nine cycles: B of one tap goes
straight to A of the next when its gains are ready, and the set writes start
with the first slope group.

==================  ==========  ==========  ==========  =============
Run                 MULT18X18D  Fmax (MHz)  Cycles      Critical path
==================  ==========  ==========  ==========  =============
First netlist       30          109.75      539         clamp popcount into the 32-bit counter
Fixes, seed 1       28          126.29      539         clamp flags into the registered sum
Final, seeds 1-3    28          125.83 min  530         clamp flags, anchor select, B clamp
==================  ==========  ==========  ==========  =============

6 Line-of-Sight Units
=====================

The line-of-sight unit (``los_unit``), its use of lane 0's table path and
the joined H rounding were added to the coefficient domain, and the LOS
memory (one DP16KD) to the host domain. Both netlists below come from
``flow/ooc_coef.sh`` with the tools of this run, on the sources before and
after the change, seed 1.

.. code-block:: text

   bash flow/ooc_coef.sh build/los_rtl/ooc_before 1     (sources before the change)
   bash flow/ooc_coef.sh build/los_rtl/ooc_after 1

The synthesized cells of ``coef_top`` are listed below. LUTs count logic
LUT4s plus two per CCU2C, as in section 3. The LOS memory sits in the host
domain and is counted in its own row. The limit is a tenth of the Doppler
engines' release 1.0 figures (4,068 LUTs, 5,033 flip-flops, 28 DP16KD and
16 MULT18X18D, from ``tools/unit_usage.py`` on the netlist before the
change).

==================  ========  ========  ======  ==============  ========
Resource            Before    After     Added   Limit           Result
==================  ========  ========  ======  ==============  ========
LUT4 + 2 CCU2C      12,419    12,960    541
TRELLIS_DPR16X4     0         113       113
LUTs with RAM       12,419    13,412    993     under 407       missed
TRELLIS_FF          14,303    14,717    414     under 503       met
DP16KD              33        33 + 1    1       under 2.8       met
MULT18X18D          28        29        1       under 1.6       met
==================  ========  ========  ======  ==============  ========

The row "LUTs with RAM" counts each DPR16X4 as four LUT4s, as
``tools/unit_usage.py`` does, because each takes four LUTs in RAM mode.
The added LUTs are the growth of the whole coefficient domain, so logic
added beside the correlation product is counted with the LOS unit itself
(``line_of_sight`` alone reads 1,210 LUTs and 163 flip-flops, and the
correlation unit 212 LUTs fewer than before).

Every DPR16X4 takes a TRELLIS_RAMW cell and RAM-mode LUTs, and nextpnr
reports 13,077 TRELLIS_COMB before and 14,336 after (1,259 more), so the
LUT growth misses the plan's tenth of the engines by a wide margin. Most of
it is the storage of the sums ``E + 2^17``. The H stage rounds four entries
per cycle, and one multiplier finishes an entry every four cycles, so all 16
sums of a tap (1,152 bits) must be held at once, and the memories hold two
taps. Held in flip-flops instead, the sums alone would exceed the flip-flop
tenth. The eight side adders of the H stage account for most of the CCU2C
growth (1,641 to 1,775).

The busy cycles did not change. The coefficient unit bench gives 530 cycles
from the request event to the completion flip over its 85 updates, with a
line-of-sight profile switched in at update 26, and every top-level CI case reads
COEF_MAX_CYCLES as 530. The preparation takes 3,095 cycles, four more than
before.

Both netlists meet 100 MHz after routing on seed 1, 122.91 MHz before and
121.71 MHz after. The critical path after the change is the existing one
from a correlation operand register through its multiplier to the product
register (3.46 ns logic, 4.76 ns routing). nextpnr reports only the
critical path, so the line-of-sight paths were not ranked. Only seed 1 was
run, and the full design was not placed and routed with the change.

.. code-block:: text

   Info: Max frequency for clock 'clk': 122.91 MHz (PASS at 100.00 MHz)    (before, routed)
   Info: Max frequency for clock 'clk': 121.71 MHz (PASS at 100.00 MHz)    (after, routed)

7 Release 1.2 Line-of-Sight Schedule
====================================

7.1 Estimate
------------

The limits are a tenth of the Doppler engines' release 1.0 figures of
section 6: 407 LUTs (distributed RAM at four LUTs per DPR16X4 cell), 503
flip-flops, 2.8 DP16KD and 1.6 MULT18X18D, counted over the whole
coefficient domain and the LOS memory. The three schedules below were
estimated before any RTL was written. Every schedule keeps the one L block
(true dual-port, 18 bits a cycle on the coefficient port) and the cycle
count of release 1.1, 530.

Schedule A puts an LOS segment of eight cycles per tap after B on the
correlation product's eight multipliers, in B's complex-product pattern,
with lane x the L word and lane y the phasor. Two entries close per cycle
in the existing accumulators and are rounded at stage 7. The 16 rounded
sums of a tap are held until H, which reads a row of four per cycle, so
they need four column memories. The phasor memories and the step of
release 1.1 stay.

Schedule A' is A with two changes. The LOS operations of a tap are
interleaved with its H rows (two LOS operations, then the H row that uses
them), so only one row of rounded sums is held, in flip-flops, and it
enters H through the rounding adder that release 1.0's H stage already has
(its constant 2^15 becomes the held sum). The phasors are formed as six
more oscillators of engine 0, lane 0, which keeps their phase and phasor
in its state block and their increments and initial phases in free words
of its parameter block, and each phasor is written into a free word of the
gain block, from which the LOS operation reads it as A reads a gain.

Schedule B keeps the one LOS multiplier and stores the rounded sums of a
tap for the H stage (review finding R16).

The line items below are LUT4 (with distributed RAM) per schedule.

=======================================  =======  =======  =======
Item                                     A        A'       B
=======================================  =======  =======  =======
L words, two parity RAMs, 18 cells       72       72       0
L fill (address, re holding, write)      15       15       0
Lane x source L (2 x 36 bits)            72       72       0
Phasor to lane y (gain_2 or gain block)  36       52       0
Rounded sums, 4 column RAMs, 36 cells    144      0        144
H join (side adders or rounding adder)   16       16       268
Segment control and decode               20       25       0
Phasor memories, 41 cells                164      0        164
Phasor step, lane 0 phase injection      70       0        70
LOS oscillators (lane, sequence, prep)   0        65       0
LOS unit sums, multiplier control        0        0        100
Total LUT4 with RAM                      609      317      746
=======================================  =======  =======  =======

The remaining figures follow from the same items.

==========================  ==========  ==========  ==========  ==========
Figure                      A           A'          B           Limit
==========================  ==========  ==========  ==========  ==========
LUT4 with RAM               609         317         746         407
DPR16X4 cells               95          18          77
Flip-flops                  120         210         180         503
DP16KD                      1           1           1           2.8
MULT18X18D                  0           0           1           1.6
Cycles per update           578         582         530         600
==========================  ==========  ==========  ==========  ==========

A' adds 52 cycles: each of taps 1 to 5 takes 17 cycles for its LOS
operations, H and S rows instead of eight, and the last tap 17 instead of
the gap, H and S (10). The LOS oscillators are issued between the
oscillators of taps 1 and 2, where the engines are ahead of the
correlation product, so they add none. A and B miss the LUT limit on their
estimates, so A' is the design built. Its flip-flops are the held row (2 x
4 x 19 bits) and the L holding register.

7.2 Measured growth
-------------------

Schedule A' was built (commit ``f12d3b9``) and measured as in section 6,
with ``flow/ooc_coef.sh`` unchanged and the sources of release 1.0 (commit
``b6de09c``) as the netlist before.

.. code-block:: text

   bash flow/ooc_coef.sh build/ooc_before 1         (sources of b6de09c)
   bash flow/ooc_coef.sh build/ooc_after_s1 1

The synthesized cells of ``coef_top`` are below, counted as in section 6.
The netlist before gives the figures of section 6 again.

==================  ========  ========  ======  ==============  ========
Resource            Before    After     Added   Limit           Result
==================  ========  ========  ======  ==============  ========
LUT4 + 2 CCU2C      12,419    12,696    277
TRELLIS_DPR16X4     0         18        18
LUTs with RAM       12,419    12,768    349     under 407       met
TRELLIS_FF          14,303    14,506    203     under 503       met
DP16KD              33        33 + 1    1       under 2.8       met
MULT18X18D          28        28        0       under 1.6       met
==================  ========  ========  ======  ==============  ========

The LOS memory is the one DP16KD of the host domain, as in release 1.1.
nextpnr reports 13,077 TRELLIS_COMB before and 13,470 after (393 more) with
18 TRELLIS_RAMW cells, so the count of the packer is also within the tenth.
``tools/unit_usage.py`` splits the growth as below.

=====================  ========  ========  ======
Unit                   Before    After     Added
=====================  ========  ========  ======
Correlation            6,970     5,988     -982
Line of sight          0         1,233     1,233
Engines                4,068     4,105     37
Preparation            1,026     1,075     49
Sequence               238       250       12
Top level and unnamed  117       117       0
Total                  12,419    12,768    349
=====================  ========  ========  ======

The split between the correlation unit and ``line_of_sight`` is not
meaningful on its own. The L word RAMs feed lane x of the correlation
product, and abc merges that operand selection into LUTs named after the
RAMs, so the two together grew by 251 LUTs, against the 252 of the
estimate's first seven items. The engines' growth is the parameter address
of the LOS oscillators in lane 0, and the preparation's the increment and
phase writes into lane 0's parameter block. The estimate of 317 LUTs was
32 low, and the flip-flops came within 7 of it.

The first netlist, before the LOS rounding flag was decoded a stage early,
measured 12,743 LUTs with RAM (324 added) and 14,505 flip-flops. The flag
added one flip-flop, and abc placed 25 LUTs differently.

7.3 Timing
----------

The three seeds were placed and routed side by side on the same netlist,
and the release 1.0 netlist on the same seeds for comparison. Every seed
meets 100 MHz.

====  ===============  ===============  ====================================================
Seed  Before (MHz)     After (MHz)      Critical path after
====  ===============  ===============  ====================================================
1     122.91           114.47           LOS rounding flag through the rounding adder and
                                        clamp to a B entry (6.41 ns routing of 8.73 ns)
2     122.62           117.70           operand control through the lane x selection to a
                                        multiplier operand register
3     127.05           119.57           the same path to another operand register
====  ===============  ===============  ====================================================

The change costs 4 to 8 % of Fmax on every seed and leaves at least 14 %
over the 100 MHz target. The first netlist reached 113.58 MHz on seed 1
with the op compare of stage
7 in front of the four rounding adders (2.1 ns before the carry chain), so
the flag was moved into a flip-flop. The report lines of seed 1 are below.

.. code-block:: text

   Info: Max frequency for clock 'clk': 92.93 MHz (FAIL at 100.00 MHz)    (placed)
   Info: Max frequency for clock 'clk': 114.47 MHz (PASS at 100.00 MHz)   (routed)
   Info:   clk-to-q  0.40  0.40 Source correlation.los_round_TRELLIS_FF_Q.Q
   Info: 2.32 ns logic, 6.41 ns routing

7.4 Update cycles
-----------------

The coefficient unit bench gives 580 cycles from the request event to the
completion flip over its 85 updates, with an LOS profile switched in at
update 26, and every case of the top-level los and ci sets reads
COEF_MAX_CYCLES as 580, against 530 in release 1.1 and the limit of 600.
The preparation takes 3,095 cycles as before. The estimate was 582.

8 Not Checked
=============

The run is out of context with one clock, so the crossings to the datapath
(request, completion and the coefficient memory write port) are not timed
here. No second corner or derated analysis was run, and no run of the
synthesized netlist in simulation was made.

9 Release 1.3 Continuing Switch
===============================

A continuing switch adds two requests to the sequence. LOAD runs a normal
update and starts a read of the new bank's amplitudes and matrices on the
preparation unit's profile port, and KEEP runs a normal update that first
takes those shadow matrices and moves the LOS memory to the new bank. The
request command grew to three bits. ``flow/ooc_coef.sh`` was run on the
sources before the change (commit ``61b6c61``) and after it (commit
``a353651``), seeds 1 and 2 side by side, each netlist placed on both.

=====================  ==================  ==================
Figure                 Before (61b6c61)    After (a353651)
=====================  ==================  ==================
LUT4                   9,388               9,399
CCU2C                  1,654               1,654
TRELLIS_FF             14,506              14,509
DP16KD, MULT18X18D     33, 28              33, 28
Fmax seed 1 (MHz)      114.47              117.16
Fmax seed 2 (MHz)      117.70              111.82
=====================  ==================  ==================

The netlist before gives the figures of section 7.3 again on both seeds.
Every run meets 100 MHz, and no critical path passes through the changed
logic. After the change seed 1 ends on the correlation operand control into
a multiplier operand register, as seed 2 did before, and seed 2 on the gain
clamp flags of the engines into the registered clamp sum, the path of
section 5. The change of up to 6 MHz on one seed is placement, since the
netlist grew by 11 LUTs and 3 flip-flops.

.. code-block:: text

   Info: Max frequency for clock 'clk': 111.82 MHz (PASS at 100.00 MHz)    (after, seed 2)
   Info:   clk-to-q  0.40  0.40 Source engines[0].engine.lanes[1].row.gain_clamps_TRELLIS_FF_Q_1.Q
   Info: 2.34 ns logic, 6.61 ns routing

The coefficient unit bench gives 580 busy cycles as before. The new bench
``tb_coef_keep`` (``make -C tests/unit/coef keep``) runs four copies of the
unit. A continuing switch to a bank that differs only in D_l, Phi_l and the
seed leaves every set unchanged, and one to a bank with new a_l, matrices
and L gives the sets of an unswitched run of those fields from S on, with
set S - 1 holding the old H and the slope toward the new H[S]. It passes
with 580 busy cycles in every run, and it failed with KEEP not taking the
shadow matrices and with the LOS memory left on the old bank (2,785 and
2,759 mismatches), each planted by hand in a copy of the sources. The model
does not yet take a continuing switch, so no set was compared with it.
