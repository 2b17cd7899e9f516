.. ============================================================================
.. README.rst  Sign-off place and route of release 1.2, second image
.. ============================================================================

=====================================
Full Place and Route Record, Run 10
=====================================

1 Run
=====

This is the sign-off run of release 1.2. ``make release`` was run once in a
clean clone of commit ``3c9e7e4``, with an empty ``build/`` and an empty
``HOME``, from 22:03 to 23:12 UTC on 2026-12-21 (68 min 33 s). Its
place-and-route half (``make pnr-seeds``, then ``make sdf SEED=1``)
synthesized the design, placed and routed the four seeds side by side and
wrote the delay file of the committed seed; the simulation runs beside it
have their own records. ``make release`` ended with status 2, and the only
target that failed was ``coverage``: its eight one_reading cases are listed
misses (known issue 21 of the README) and leave no coverage data, which the
coverage report counts as a failure. Every place-and-route stage passed.

.. code-block:: text

   make release        (pnr-seeds beside the simulation runs, then make sdf SEED=1)

The flow is that of runs 6 to 9: the static placer with the regions of
``flow/floorplan.py``, router1, no timing waiver, every log read by
``tools/pnr_report.py`` and the seeds summarised by
``tools/seed_summary.py``, which requires the committed seed 1 and one
other to pass. Against run 9 (``runs/pnr_full_9/``, commit ``7adfe49``) the
only change is in ``rtl/link/rx_train.sv``: a placement from stored skews
clears PLACE_FAILED, and the wait after a port's own training result ends a
cycle after the result's load (functional specification, section 15.7),
which adds one flop per receive port. ``git diff 7adfe49 3c9e7e4 -- rtl
flow constraints`` lists that file alone. The floorplan and
``constraints/pins.lpf`` are unchanged (``git diff 7adfe49 3c9e7e4 --
flow/floorplan.py constraints/pins.lpf flow/pnr.sh`` prints nothing), and
the pins are the frozen pin plan of release 1.0 (``git diff eca607e 3c9e7e4
-- constraints/pins.lpf`` prints nothing).

2 Results
=========

The table gives every clock's routed maximum frequency in MHz, the hold
result and the router time per seed, as ``tools/seed_summary.py`` printed
it at the end of ``make pnr-seeds``.

========================  =========================  =========================  =========================  =========================
Clock                     Seed 1 (committed)         Seed 2                     Seed 3                     Seed 4
========================  =========================  =========================  =========================  =========================
coef_clk                  93.6                       86.1                       87.6                       83.7
dp_clk                    142.9                      144.1                      142.5                      142.6
rx_port2.looped.fast_clk  308.8                      304.3                      289.2                      311.3
rx_port3.looped.fast_clk  425.5                      505.1                      434.4                      506.6
rx_word_clk[0]            110.9                      118.7                      112.7                      117.9
rx_word_clk[1]            114.3                      116.7                      121.0                      127.1
rx_word_clk[2]            107.9                      117.5                      115.0                      119.4
rx_word_clk[3]            118.0                      123.3                      123.5                      121.0
tx_word_clk               169.1                      172.5                      168.0                      158.9
usb_clk$TRELLIS_IO_IN     85.2                       86.2                       89.5                       88.3
Hold violations           0 (no violation reported)  0 (no violation reported)  0 (no violation reported)  0 (no violation reported)
Router1 time (s)          2,548                      950                        863                        734
Result                    pass                       pass                       pass                       pass
========================  =========================  =========================  =========================  =========================

Every clock meets its constraint on all four seeds, with no hold violation
reported, and every bounded crossing of the clock and reset plan is met, so
``make pnr-seeds`` passed:

.. code-block:: text

   seed_summary: seeds 1, 2, 3, 4 pass, committed seed 1 among them

The table below compares the range of each clock over the four seeds with
run 9.

===================================  ===================  ===================
Clock                                Run 9 (7adfe49)      Run 10 (3c9e7e4)
===================================  ===================  ===================
Receive word clocks (100 MHz)        108.9 to 126.3 MHz   107.9 to 127.1 MHz
Datapath clock (125 MHz)             136.3 to 144.1 MHz   142.5 to 144.1 MHz
Coefficient clock (75 MHz)           84.5 to 91.3 MHz     83.7 to 93.6 MHz
Transmit word clock (100 MHz)        159.5 to 177.0 MHz   158.9 to 172.5 MHz
===================================  ===================  ===================

The closest clock is again a receive word clock, port 2 of seed 1 at
107.9 MHz. Its worst path runs from the training's registered pattern
setting through the data-lane scan's consistency check and next-step logic
into the training state, 9.27 ns, 7.61 ns of it routing, with two routes
across a third of the die:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source rx_port2.train.setting_used_TRELLIS_FF_Q.Q
   Info:    routing  2.75  4.33 Net rx_port2.train.consistent_LUT4_C_D_LUT4_D_B_LUT4_D_Z[0] (27,75) -> (10,42)
   Info:    routing  1.83  6.97 Net rx_port2.train.lane_next_LUT4_B_Z[1] (10,42) -> (42,41)
   Info:      setup  0.00  9.27 Source rx_port2.train.state_TRELLIS_FF_Q_4.DI
   Info: 1.65 ns logic, 7.61 ns routing

Port 0 has a path of the same kind, from the registered lane block into the
training state (9.02 ns, 7.18 ns routing). The datapath's worst path on
seed 1 starts, as on runs 8 and 9, at a receive release's clock-lost flag,
and ends in the released sample, 7.00 ns:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source receive_release[1].release_port.clock_lost_TRELLIS_FF_Q.Q
   Info:    routing  2.10  2.49 Net clock_lost[1] (33,89) -> (28,57)
   Info:      setup  0.00  7.00 Source receive_release[1].release_port.sample_TRELLIS_FF_Q_20.DI
   Info: 1.48 ns logic, 5.52 ns routing

Router1 took 734 to 950 s on seeds 2 to 4 and 2,548 s on seed 1, whose
last 1,784 unrouted arcs took 1,734 s and whose last 146 took 1,411 s
(known issue 7 of the README):

.. code-block:: text

   Info:     371000 |    73963     290047 |  224   731 |      1784|      10.56     814.22|
   Info:     375000 |    75113     292763 |  340   630 |       146|     247.35    1137.08|
   Info:     377472 |    76015     294322 |  190   281 |         0|     416.84    2548.07|

nextpnr-ecp5 prints hold figures only for violations, so "no violation
reported" is the whole hold result of a routed seed. Its hold analysis
covers paths within one clock and between related clocks, with zero
clock-tree delay (clock and reset plan, section 6.2).

3 Crossings
===========

``tools/pnr_report.py`` compared the worst routed path of every domain pair
of seed 1 with the bounds of the clock and reset plan, section 6, and every
bounded pair is met. The closest are listed below against their bounds.

==============  =====  =====  ======
Crossing        Delay  Bound  Result
==============  =====  =====  ======
coef to dp      4.88   8.0    met
dp to host      6.05   16.7   met
tx to host      4.81   16.7   met
rx0 to host     3.62   16.7   met
host to rx0     2.80   10.0   met
host to tx      1.67   10.0   met
rx2fast to rx2  1.18   4.5    met
rx3fast to rx3  1.12   4.5    met
rx2 to rx2fast  1.06   2.0    met
rx3 to rx3fast  1.23   2.0    met
==============  =====  =====  ======

The worst receive to host path of every port ends in the RX_SKEW register
(``host.registers.rx_skew``), which a training result loads, as on run 9.
The unbounded pairs are the same as in runs 8 and 9: the resets from the
datapath to the receive ports, the receive ports' hard-cell controls and
the asynchronous outputs.

``make sdf SEED=1`` wrote the delay file of seed 1, and
``tools/sdf_routes.py`` and ``tools/memory_crossings.py`` read it. The
routes below have clocks as their sources, so nextpnr does not time them.

=========================================  ===============
Route                                      Routed delay
=========================================  ===============
reference to core PLL A CLKI               0.25 to 0.25 ns
reference to core PLL B CLKI               4.46 to 5.08 ns
PLL A CLKOS2 to the transmit anchor flops  2.19 to 2.75 ns
PLL B CLKOS to the datapath anchor flop    2.90 to 3.24 ns
=========================================  ===============

The clock and reset plan, section 4.1, checks the anchors against their
keep-out with these figures: 0.81 ns to spare for the transmit anchor and
1.89 ns for the datapath anchor at the assumed 1.0 ns insertion delay, and
the transmit keep-out holds for insertion delays from -0.62 to 1.81 ns
(-0.27 to 2.13 ns on run 9). Both anchors' routes are shorter than on run
9, by about 0.3 ns for the transmit anchor and 0.5 ns for the datapath
anchor, from the new placement alone: no anchor logic, region or
constraint changed, and where the routes moved was not traced. A board outside that window is calibrated with the PLL
phase steps of the interface specification, section 8. READ_CYCLE keeps
2.7 ns below and 6.4 ns above the reference route to core PLL B (clock and
reset plan, section 4.4).

Every crossing through a memory is within its separation, and every read of
a distributed RAM in its own write clock within one period. The table is in
the clock and reset plan, section 6.1. The largest totals are 4.40 ns for
the receive rings against 44 ns, 2.21 ns for the output ring against 46 ns,
6.04 ns for the interpolator slopes against one 8 ns period and 5.20 ns for
the bridge receive store against one 16.7 ns period.

.. code-block:: text

   control.interpolators.unit[N].lane[N].slopes (dp)    840    dp to dp      4.32       0.72    5.32      6.04   8.0    met
   control.interpolators.unit[N].lane[N].values (dp)    1160   dp to dp      7.27       0.72    5.29      6.01   8.0    met
   host.bridge.rx_store (host)                          8      host to host  4.46       0.72    4.48      5.20   16.7   met

4 Utilization
=============

Seed 1 uses 45,862 TRELLIS_COMB (55 %), 46,990 TRELLIS_FF (56 %), 1,036
TRELLIS_RAMW (10 %), 103 DP16KD (50 %) and 96 MULT18X18D (62 %). The
following table gives the cell counts of seed 1 of runs 8, 9 and 10.

======================  ================  ================  =================
Resource                Run 8 (rel. 1.1)  Run 9 (7adfe49)   Run 10 (3c9e7e4)
======================  ================  ================  =================
TRELLIS_COMB            42,503            45,996            45,862
TRELLIS_FF              43,035            46,986            46,990
TRELLIS_RAMW            1,123             1,036             1,036
DP16KD                  103               103               103
MULT18X18D              97                96                96
======================  ================  ================  =================

Against run 9 the design has four more flip-flops, one per receive port for
the own-result wait. The 134 fewer TRELLIS_COMB come from synthesis and
packing of the changed port; no other RTL changed. Against release 1.1
(run 8) release 1.2 adds 3,359 TRELLIS_COMB and 3,955 flip-flops, mostly
the pattern logic of the receive and transmit ports (about 4,100 LUTs,
``runs/ooc_link/``, section 2.6), less what the new line-of-sight unit
saves: 87 fewer RAMW cells and one multiplier fewer.

The four PLLs sit on their bels and the edge clocks bind as in the pin and
bank plan (``Promoted 'transmit.eclk' to bank 3 ECLK0``, ``Promoted
'rx_port0.divided.eclk' to bank 7 ECLK0``, ``Promoted
'rx_port1.divided.eclk' to bank 6 ECLK1``). Every seed wrote its bitstream
with ecppack.

5 Placement Picture
===================

``placement_seed1.png`` was drawn from the routed netlist of seed 1 with
``tools/placement_png.py``, four pixels per tile, row 0 at the top:

.. code-block:: text

   python3 tools/placement_png.py build/pnr/seed1/routed.json runs/pnr_full_10/placement_seed1.png

The coefficient domain (yellow) is in the upper band, the tap trees
(orange) and interpolators (blue) below it, the host (cyan) and the receive
release (magenta) at the left of the middle and the transmit path (pale
yellow) right of the middle. The receive ports (ports 0 to 3 in lime,
pink, teal and lilac) fill the lower left quarter, as on run 9.

6 Not Checked
=============

Hold between unrelated clocks and between the two edges of one clock is not
analysed by nextpnr, and clock trees have no delay in its model. The memory
write-to-read times are assumed figures (clock and reset plan, section
6.1). The PLL phase-control nets are routed but not read from the delay
file. The bitstreams were not loaded on a board.
