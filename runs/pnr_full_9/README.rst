.. ============================================================================
.. README.rst  Sign-off place and route of release 1.2
.. ============================================================================

====================================
Full Place and Route Record, Run 9
====================================

1 Run
=====

This is the sign-off run of release 1.2. ``make release-pnr`` was run once
in a clean clone of commit ``7adfe49``, with an empty ``build/`` and an
empty ``HOME``, from 18:46 to 19:30 UTC on 2026-12-21, and ended with
status 0. It synthesized the design, placed and routed the four seeds side
by side and wrote the delay file of the committed seed. The other release
runs are made by ``make release-runs`` and have their own records.

.. code-block:: text

   make release-pnr        (make pnr-seeds, then make sdf SEED=1)

The flow is that of runs 6 to 8: the static placer with the regions of
``flow/floorplan.py``, router1, no timing waiver, every log read by
``tools/pnr_report.py`` and the seeds summarised by
``tools/seed_summary.py``, which requires the committed seed 1 and one
other to pass. Against run 8 (``runs/pnr_full_8/``) the RTL adds the
receive pattern mode with data-lane training and lane checkers, the
transmit test patterns, and the line-of-sight term computed on the
correlation product's multipliers. The floorplan is that of run 8
(``git diff c4b2bfd 7adfe49 -- flow/floorplan.py`` prints nothing), and
``constraints/pins.lpf`` is the frozen pin plan of release 1.0 (``git diff
eca607e 7adfe49 -- constraints/pins.lpf`` prints nothing).

2 Results
=========

The table gives every clock's routed maximum frequency in MHz, the hold
result and the router time per seed, as ``tools/seed_summary.py`` printed
it at the end of ``make pnr-seeds``.

========================  =========================  =========================  =========================  =========================
Clock                     Seed 1 (committed)         Seed 2                     Seed 3                     Seed 4
========================  =========================  =========================  =========================  =========================
coef_clk                  91.3                       87.9                       84.5                       84.5
dp_clk                    136.3                      144.1                      139.3                      137.4
rx_port2.looped.fast_clk  407.5                      497.0                      332.0                      400.6
rx_port3.looped.fast_clk  508.6                      425.5                      508.1                      431.0
rx_word_clk[0]            122.6                      117.0                      126.3                      121.5
rx_word_clk[1]            108.9                      113.8                      112.0                      110.6
rx_word_clk[2]            111.6                      113.3                      117.4                      125.3
rx_word_clk[3]            122.6                      123.5                      121.1                      126.0
tx_word_clk               159.5                      177.0                      166.8                      162.7
usb_clk$TRELLIS_IO_IN     88.7                       94.8                       90.7                       96.5
Hold violations           0 (no violation reported)  0 (no violation reported)  0 (no violation reported)  0 (no violation reported)
Router1 time (s)          1,426                      760                        844                        860
Result                    pass                       pass                       pass                       pass
========================  =========================  =========================  =========================  =========================

Every clock meets its constraint on all four seeds, with no hold violation
reported, and every bounded crossing of the clock and reset plan is met, so
``make pnr-seeds`` passed:

.. code-block:: text

   seed_summary: seeds 1, 2, 3, 4 pass, committed seed 1 among them

The table below compares the range of each clock over the four seeds with
run 8.

===================================  ===================  ===================
Clock                                Run 8 (rel. 1.1)     Run 9 (rel. 1.2)
===================================  ===================  ===================
Receive word clocks (100 MHz)        119.7 to 148.8 MHz   108.9 to 126.3 MHz
Datapath clock (125 MHz)             134.4 to 144.5 MHz   136.3 to 144.1 MHz
Coefficient clock (75 MHz)           90.5 to 93.3 MHz     84.5 to 91.3 MHz
Transmit word clock (100 MHz)        124.5 to 132.8 MHz   159.5 to 177.0 MHz
===================================  ===================  ===================

With the pattern logic the slowest receive word clock fell from 119.7 to
108.9 MHz, on port 1 of seed 1, the closest clock of the run. Its worst
path runs from the training's registered lane block through its
consistency check and search logic into the enable of a data lane's
reference, 9.18 ns, 7.35 ns of it routing:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source rx_port1.train.lane_block_q_TRELLIS_FF_Q_12.Q
   Info:    routing  1.76  2.15 Net rx_port1.train.consistent_LUT4_B_Z_LUT4_Z_1_D_LUT4_B_C[0] (25,55) -> (4,60)
   Info:    routing  1.82  8.39 Net rx_port1.train.search_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z[1] (18,81) -> (5,64)
   Info:      setup  0.00  9.18 Source rx_port1.train.lane_reference_TRELLIS_FF_Q_7.CE
   Info: 1.84 ns logic, 7.35 ns routing

Port 2 has the same path (8.96 ns, 7.31 ns routing). The datapath's worst
path on seed 1 starts, as on run 8, at the receive release's clock-lost
flag and ends in the release's count register, 7.34 ns, with one route of
2.94 ns across the die:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source receive_release[0].release_port.clock_lost_TRELLIS_FF_Q.Q
   Info:    routing  2.94  3.34 Net clock_lost[0] (29,90) -> (33,49)
   Info:      setup  0.00  7.34 Source receive_release[0].release_port.count_TRELLIS_FF_Q_4.DI
   Info: 1.48 ns logic, 5.86 ns routing

Router1 took 760 to 860 s on seeds 2 to 4 and 1,426 s on seed 1, whose
last 2,184 iterations, on its last 966 unrouted arcs, took 536 s (known
issue 7 of the README):

.. code-block:: text

   Info:     347000 |    64184     275711 |  294   673 |       966|      78.51     889.91|
   Info:     349184 |    64793     277220 |   25   151 |         0|      16.52    1425.54|

nextpnr-ecp5 prints hold figures only for violations, so "no violation
reported" is the whole hold result of a routed seed. Its hold analysis
covers paths within one clock and between related clocks, with zero
clock-tree delay (clock and reset plan, section 6.2).

3 Cause and Fix Before Sign-Off
===============================

Two full-device diagnosis runs came before this one. They are not sign-off
runs and have no record of their own, so their figures below are not
results of this record. The first, on commit ``391cc0f`` (seed 1), failed
the word clock of receive port 2 at 95.1 MHz. The placer had pulled the
lane checkers to the middle of the die, and the path from the port's input
word register to a checker's run of good samples took 8.68 ns of routing.
The second, on commit ``fda71e9`` with the same checker, failed the
datapath clock at 119.9 MHz on seed 1 (a receive release path) and the word
clock of port 2 at 99.2 MHz on seed 2, through the same checker cone and
the training request, which reached the checker weight through the count
enable. It also showed the transmit reset reaching the slip counter through
the fanout of the four pattern generators. Commit ``9dd7eca`` then
registered each lane checker in four stages, and commit ``609b14c``
registers the training request for the lane count and the transmit slip,
and takes the pattern generators off the domain reset. The paths and the
out-of-context figures are in ``runs/ooc_link/``, section 2.6. No region
was added, and nothing was changed for the datapath path, which starts in
the receive release as on run 8 and meets 125 MHz on all four seeds of
this run.

4 Crossings
===========

``tools/pnr_report.py`` compared the worst routed path of every domain pair
of seed 1 with the bounds of the clock and reset plan, section 6, and every
bounded pair is met. The closest are listed below against their bounds.

==============  =====  =====  ======
Crossing        Delay  Bound  Result
==============  =====  =====  ======
coef to dp      4.31   8.0    met
dp to host      5.77   16.7   met
tx to host      4.59   16.7   met
rx2 to host     3.33   16.7   met
host to rx0     2.68   10.0   met
host to tx      1.82   10.0   met
rx2fast to rx2  1.20   4.5    met
rx3fast to rx3  0.97   4.5    met
rx2 to rx2fast  1.10   2.0    met
rx3 to rx3fast  1.06   2.0    met
==============  =====  =====  ======

The host to receive and host to transmit pairs now carry the pattern
settings and their toggles, and the receive to host pairs the pattern
status and trained skews. The worst receive to host path of every port
ends in the RX_SKEW register (``host.registers.rx_skew``), which a
training result loads. The
unbounded pairs are the same as in run 8: the resets from the datapath to
the receive ports, the receive ports' hard-cell controls and the asynchronous
outputs.

``make sdf SEED=1`` wrote the delay file of seed 1, and
``tools/sdf_routes.py`` and ``tools/memory_crossings.py`` read it. The
routes below have clocks as their sources, so nextpnr does not time them.

=========================================  ===============
Route                                      Routed delay
=========================================  ===============
reference to core PLL A CLKI               0.25 to 0.25 ns
reference to core PLL B CLKI               4.46 to 5.04 ns
PLL A CLKOS2 to the transmit anchor flops  2.51 to 3.10 ns
PLL B CLKOS to the datapath anchor flop    3.42 to 3.82 ns
=========================================  ===============

The clock and reset plan, section 4.1, checks the anchors against their
keep-out with these figures: 1.13 ns to spare for the transmit anchor and
2.42 ns for the datapath anchor at the assumed 1.0 ns insertion delay, and
the transmit keep-out holds for insertion delays from -0.27 to 2.13 ns. A
board outside that window is calibrated with the PLL phase steps of the
interface specification, section 8. The reference route to core PLL B is
unchanged from run 8.

Every crossing through a memory is within its separation, and every read of
a distributed RAM in its own write clock within one period. The
line-of-sight unit of release 1.2 has one distributed RAM per column parity
(72 cells in all) in place of release 1.1's six, and the host reads the
fixed pattern words back from a copy in distributed RAM (32 cells). The
table is in the clock and reset plan, section 6.1. The largest totals are
4.65 ns for the receive rings against 44 ns, 2.25 ns for the output ring
against 46 ns, 5.93 ns for the interpolator slopes against one 8 ns period
and 4.88 ns for the word copy against one 16.7 ns period.

.. code-block:: text

   coefficients.line_of_sight.parities[N].words (coef)  72     coef to coef  6.86       0.72    4.13      4.85   13.3   met
   control.interpolators.unit[N].lane[N].slopes (dp)    840    dp to dp      4.24       0.72    5.21      5.93   8.0    met
   host.registers.word_copy (host)                      32     host to host  8.12       0.72    4.16      4.88   16.7   met

5 Utilization
=============

Seed 1 uses 45,996 TRELLIS_COMB (55 %), 46,986 TRELLIS_FF (56 %), 1,036
TRELLIS_RAMW (10 %), 103 DP16KD (50 %) and 96 MULT18X18D (62 %). Against
run 8 that is 3,493 more TRELLIS_COMB (8.2 %) and 3,951 more flip-flops,
mostly the pattern logic of the receive and transmit ports (about 4,100
LUTs, ``runs/ooc_link/``, section 2.6) less what the new line-of-sight
unit saves, 87 fewer RAMW cells and one multiplier fewer (the line-of-sight
product, now on the correlation multipliers).

The following table gives the cell counts of seed 1 of both runs.

======================  ================  ================  =======
Resource                Run 8 (rel. 1.1)  Run 9 (rel. 1.2)  Change
======================  ================  ================  =======
TRELLIS_COMB            42,503            45,996            +3,493
TRELLIS_FF              43,035            46,986            +3,951
TRELLIS_RAMW            1,123             1,036             -87
DP16KD                  103               103               0
MULT18X18D              97                96                -1
======================  ================  ================  =======

The four PLLs sit on their bels and the edge clocks bind as in the pin and
bank plan (``Promoted 'transmit.eclk' to bank 3 ECLK0``, ``Promoted
'rx_port0.divided.eclk' to bank 7 ECLK0``, ``Promoted
'rx_port1.divided.eclk' to bank 6 ECLK1``). Every seed wrote its bitstream
with ecppack.

6 Placement Picture
===================

``placement_seed1.png`` was drawn from the routed netlist of seed 1 with
``tools/placement_png.py``, four pixels per tile, row 0 at the top:

.. code-block:: text

   python3 tools/placement_png.py build/pnr/seed1/routed.json runs/pnr_full_9/placement_seed1.png

The coefficient domain (yellow) is in the upper band, the tap trees
(orange) and interpolators (blue) below it, the host (cyan) and the receive
release (magenta) at the left of the middle and the transmit path (pale
yellow) right of the middle. The receive ports (ports 0 to 3 in lime,
pink, teal and lilac), each grown by its pattern logic, fill the lower left quarter and
reach further into the die than on run 8.

7 Not Checked
=============

Hold between unrelated clocks and between the two edges of one clock is not
analysed by nextpnr, and clock trees have no delay in its model. The memory
write-to-read times are assumed figures (clock and reset plan, section
6.1). The PLL phase-control nets are routed but not read from the delay
file. The bitstreams were not loaded on a board.
