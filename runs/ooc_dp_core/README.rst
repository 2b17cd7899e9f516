.. ============================================================================
.. README.rst  Out-of-context timing record of the datapath core
.. ============================================================================

==========================================
Datapath Core Out-of-Context Timing Record
==========================================

1 Setup
=======

The datapath core (``dp_core``) and one tap tree (``tap_tree``, one output's
four delay-line copies, fifteen multipliers and the sum) were placed and
routed out of context by ``flow/ooc_tap_tree.sh``. Synthesis is
``synth_ecp5 -nowidelut`` in Yosys 0.69, whose LUT mapping already runs abc9,
so no further option was given. Placement and routing is nextpnr 0.11.1 with
``--85k --package CABGA756 --speed 8 --out-of-context --placer static`` and a
167 MHz target, a third above the 125 MHz datapath clock. Seeds 1, 2 and 3
were run for each top.

2 Results
=========

Every routed run of the final RTL meets 167 MHz, as the table below shows.

===========  ====  ============  ========================================
Top          Seed  Fmax (MHz)    Limiting path
===========  ====  ============  ========================================
tap_tree     1     194.36        block RAM output to its first register
tap_tree     2     187.62        block RAM output to its first register
tap_tree     3     196.97        block RAM output to its first register
dp_core      1     181.72        block RAM output to its first register
dp_core      2     180.57        noise seed register to seed mixing
dp_core      3     174.40        noise seed register to seed mixing
===========  ====  ============  ========================================

These lines are from the dp_core run with seed 1 and the tap tree run with
seed 3.

The tap tree now takes each coefficient from the interpolators' stream
instead of loading all 24 in parallel (commit ``7c52393``). Seed 1 of both
tops was run again on that commit: dp_core reached 181.13 MHz (a path ending
at the reset input of a noise start register) and the tap tree 194.74 MHz
(block RAM output to its first register), both above 167 MHz.

.. code-block:: text

   Info: Max frequency for clock 'clk': 181.72 MHz (PASS at 167.00 MHz)
   Info:   clk-to-q  4.26  4.26 Source port[0].tree.copy[1].history.words.0.2.DOB1
   Info:      setup  0.00  5.50 Source port[0].tree.copy[1].history.near_b_TRELLIS_FF_Q_19.M
   Info: Max frequency for clock 'clk': 196.97 MHz (PASS at 167.00 MHz)
   Info: 4.26 ns logic, 0.81 ns routing

The block RAM's clock-to-output of 4.26 ns bounds the tap tree near
200 MHz, because Yosys does not infer the block's own output register.

3 Utilization
=============

The counts below are from synthesis of the final RTL. LUT4 counts a carry
cell as two LUTs. The tap-tree figures include their delay-line copies,
because the address and gating logic of the copies lives in the tree, so they
are compared with the sum of the two estimates.

==============================  ========  ========  ======  ===========
Unit                            LUT4      FF        RAMs    Multipliers
==============================  ========  ========  ======  ===========
One tap tree with its copies    2,816     4,477     16      15
Four tap trees, built           11,264    17,908    64      60
Four tap trees, estimate        20,800              68      64
Noise and output, built         1,741     2,752     2       8
Noise and output, estimate      3,600               8       8
dp_core, built                  13,005    20,660    66      68
==============================  ========  ========  ======  ===========

Synthesis maps the sixteen delay-line copies to 64 DP16KD in 2048 x 9 mode
and the shared noise table to two more.

.. code-block:: text

   16 mapping memory dp_core.port[j].tree.copy[i].history.words via $__DP16KD_
    1 mapping memory dp_core.noise.gauss_table via $__DP16KD_
   Info:               DP16KD:      66/    208    31%
   Info:           MULT18X18D:      68/    156    43%

The estimate's four tap-tree RAMs and six of the noise RAMs are not used.
The coefficient chains hold each sample's coefficients for the multiplier
slots in registers, and one copy of the inverse-CDF table serves all four
outputs through its two ports. Registers outnumber LUTs by about 1.6 to 1,
mostly the coefficient chains (5,440) and the read and write pipelines.

4 Closure Steps
===============

The core missed the target four times before the final RTL. Each row below is
one change and the runs that followed it. Seeds that were stopped before
routing finished are left out.

====  ===========================================  ==============  =========================================
Step  Change                                       dp_core MHz     Limiting path afterwards
====  ===========================================  ==============  =========================================
1     first complete core                          129.8 (s1)      noise index, leading-zero count, subtract
                                                                   and barrel shift in one cycle, 7.70 ns
2     index formed by a four-step normalizer       156.9 (s2)      block RAM output, 4.26 ns, then 2.11 ns
                                                                   of routing to the read register
3     one fabric register after each RAM port      149.3 (s2),     RAM register placed 44 columns from its
                                                   113.5 (s3)      block; output-stage product to adder
                                                                   routed 6.48 ns across the die
4     two registers after each RAM port, products  144.1 (s1),     synthesis merged the identical tick delay
      registered before the output adder           164.3 (s3)      lines of all units into one register set
                                                                   with die-wide fanout
5     a kept tick line per group, tick-only        181.7, 180.6,
      inputs registered before any wide enable,    174.4
      noise registered again at each output
      stage, noise table output registered
====  ===========================================  ==============  =========================================

Steps 2 to 5 added pipeline stages, which moved the core latency from 27 to
31 cycles. The last step matters beyond this run, because the merged tick
line and a directly used ``tick`` would fan out to several thousand loads in
the full chip. Each tick line is now marked ``keep``, and ``tick`` drives one
register per group.

5 Not Checked
=============

Out of context the input ports are not timed, so the paths from the frozen
interface into the core (coefficients into the coefficient chains, delays
into the read-order chains) are checked only in the full-chip run. nextpnr
times a registered MULT18X18D at its pins only, and the input, pipeline and
output registers are all used so that its internal paths stay short. Hold
time was not reported by this flow. The full-chip placement differs from this
one, so the floorplan must still keep each tree's RAMs near its multipliers.
