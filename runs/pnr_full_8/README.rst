.. ============================================================================
.. README.rst  Sign-off place and route of release 1.1
.. ============================================================================

====================================
Full Place and Route Record, Run 8
====================================

1 Run
=====

This is the sign-off run of release 1.1. ``make release`` was run once in a
clean clone of commit ``c4b2bfd``, in a folder of its own with an empty
``build/`` and an empty ``HOME``, starting at 11:13 UTC on 2026-12-21. It
synthesized the design, placed and routed the four seeds side by side
beside the rate runs, the line coverage run, the netlist smoke test, the
four-state run, the build agreement check and the link unit bench, and
wrote the delay file of the committed seed.

.. code-block:: text

   make release

The flow is that of runs 6 and 7: the static placer with the regions of
``flow/floorplan.py``, router1, no timing waiver, every log read by
``tools/pnr_report.py`` and the seeds summarised by
``tools/seed_summary.py``, which requires the committed seed 1 and one
other to pass. Against run 7 (``runs/pnr_full_7/``) the RTL registers the
receive training's rotation match and sampling point (commit
``c4b2bfd``). ``constraints/pins.lpf`` is the frozen pin plan of release
1.0: ``git diff eca607e c4b2bfd -- constraints/pins.lpf`` prints nothing.

2 Results
=========

The table gives every clock's routed maximum frequency in MHz, the hold
result and the router time per seed, as ``tools/seed_summary.py`` printed it at the end of ``make pnr-seeds``.

========================  =========================  =========================  =========================  =========================
Clock                     Seed 1 (committed)         Seed 2                     Seed 3                     Seed 4
========================  =========================  =========================  =========================  =========================
coef_clk                  90.5                       91.2                       92.8                       93.3
dp_clk                    143.9                      144.3                      134.4                      144.5
rx_port2.looped.fast_clk  342.9                      289.4                      405.8                      305.8
rx_port3.looped.fast_clk  442.1                      344.1                      425.5                      431.0
rx_word_clk[0]            139.9                      133.7                      137.0                      136.1
rx_word_clk[1]            119.9                      119.7                      127.8                      127.4
rx_word_clk[2]            121.6                      121.0                      122.5                      122.4
rx_word_clk[3]            148.8                      128.8                      140.9                      147.7
tx_word_clk               127.9                      131.9                      132.8                      124.5
usb_clk$TRELLIS_IO_IN     89.5                       94.7                       101.4                      97.4
Hold violations           0 (no violation reported)  0 (no violation reported)  0 (no violation reported)  0 (no violation reported)
Router1 time (s)          867                        1,273                      5,838                      1,930
Result                    pass                       pass                       pass                       pass
========================  =========================  =========================  =========================  =========================

Every clock meets its constraint on all four seeds, with no hold violation
reported, and every bounded crossing of the clock and reset plan is met, so
``make pnr-seeds`` passed:

.. code-block:: text

   seed_summary: seeds 1, 2, 3, 4 pass, committed seed 1 among them

``make release`` itself ended with status 2, because its coverage run
counts the eight one_reading cases, listed misses, as failed cases (line
coverage record). Router1 took 867 to 1,930 s on seeds 1, 2 and 4 and
5,838 s on seed 3, whose last 3,953 iterations, on its last 380 unrouted
arcs, took 3,397 s (known issue 7 of the README):

.. code-block:: text

   Info:     320000 |    59368     253657 |  639   361 |       380|     313.46    2441.30|
   Info:     323000 |    61327     254698 |  725   275 |       115|    1103.50    4672.72|
   Info:     323953 |    62004     254969 |  677   271 |         0|    1164.93    5837.65|

The receive word clocks rose from 103.7 to 128.3 MHz on run 7's seed 1 to
119.7 to 148.8 MHz on the four seeds above; the datapath clock is 134.4 to
144.5 MHz. The datapath's worst path on seed 1
runs from the receive release's clock-lost flag into the released sample,
mostly routing.

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source receive_release[0].release_port.clock_lost_TRELLIS_FF_Q.Q
   Info:    routing  1.56  1.96 Net clock_lost[0] (31,77) -> (22,61)
   Info:      setup  0.00  6.95 Source receive_release[0].release_port.sample_TRELLIS_FF_Q_4.DI
   Info: 1.48 ns logic, 5.47 ns routing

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
coef to dp      6.00   8.0    met
dp to host      5.31   16.7   met
tx to host      4.92   16.7   met
host to rx3     2.77   10.0   met
rx2fast to rx2  1.12   4.5    met
rx3fast to rx3  1.20   4.5    met
rx2 to rx2fast  1.07   2.0    met
rx3 to rx3fast  1.23   2.0    met
==============  =====  =====  ======

``make sdf SEED=1`` wrote the delay file of seed 1, and
``tools/sdf_routes.py`` and ``tools/memory_crossings.py`` read it. The
routes below have clocks as their sources, so nextpnr does not time them.

=========================================  ===============
Route                                      Routed delay
=========================================  ===============
reference to core PLL A CLKI               0.25 to 0.25 ns
reference to core PLL B CLKI               4.46 to 5.04 ns
PLL A CLKOS2 to the transmit anchor flops  2.46 to 3.04 ns
PLL B CLKOS to the datapath anchor flop    3.77 to 4.14 ns
=========================================  ===============

The clock and reset plan, section 4.1, checks the anchors against their
keep-out with these figures: 1.08 ns to spare for the transmit anchor and
2.77 ns for the datapath anchor at the assumed 1.0 ns insertion delay, and
the transmit keep-out holds for insertion delays from -0.34 to 2.09 ns. A
board outside that window is calibrated with the PLL phase steps of the
interface specification, section 8.

Every crossing through a memory, the line-of-sight memory and the six
line-of-sight distributed RAMs included, is within its separation, and
every read of a distributed RAM in its own write clock within one period.
The table is in the clock and reset plan, section 6.1. The largest totals
are 3.86 ns for the receive rings against 44 ns, 2.22 ns for the output
ring against 46 ns, 5.88 ns for the interpolator values against one 8 ns
period and 5.58 ns for the line-of-sight start phases against one
13.3 ns period.

.. code-block:: text

   line-of-sight matrices                                 1      host to coef  5.30       3.68    in block  3.68   48.0   met
   coefficients.line_of_sight.columns[N].products (coef)  272    coef to coef  4.28       0.72    3.52      4.24   13.3   met
   coefficients.line_of_sight.psi (coef)                  32     coef to coef  1.81       0.72    4.86      5.58   13.3   met

4 Utilization
=============

Seed 1 uses 42,503 TRELLIS_COMB (51 %), 43,035 TRELLIS_FF (51 %), 1,123
TRELLIS_RAMW (11 %), 103 DP16KD (50 %) and 97 MULT18X18D (62 %). Against
release 1.0 (run 6, seed 1) that is 2,303 more TRELLIS_COMB (5.7 %), 928
more flip-flops, 113 more RAMW cells, one more DP16KD (the line-of-sight
memory) and one more multiplier (the line-of-sight product).

======================  ================  ================  =======
Resource                Run 6 (rel. 1.0)  Run 8 (rel. 1.1)  Added
======================  ================  ================  =======
TRELLIS_COMB            40,200            42,503            2,303
TRELLIS_FF              42,107            43,035            928
TRELLIS_RAMW            1,010             1,123             113
DP16KD                  102               103               1
MULT18X18D              96                97                1
======================  ================  ================  =======

The four PLLs sit on their bels and the edge clocks bind as in the pin and
bank plan (``Promoted 'transmit.eclk' to bank 3 ECLK0``, ``Promoted
'rx_port0.divided.eclk' to bank 7 ECLK0``, ``Promoted
'rx_port1.divided.eclk' to bank 6 ECLK1``). Every seed that routed wrote
its bitstream with ecppack.

5 Placement Picture
===================

``placement_seed1.png`` was drawn from the routed netlist of seed 1 with
``tools/placement_png.py``, four pixels per tile, row 0 at the top: the
coefficient domain (yellow) in the upper band, the tap trees (orange) and
interpolators (blue) below it, the host (cyan) and the receive release
(magenta) at the left of the middle, the receive ports at the left edge
and the transmit path (pale yellow) at the right edge.

6 Not Checked
=============

Hold between unrelated clocks and between the two edges of one clock is not
analysed by nextpnr, and clock trees have no delay in its model. The memory
write-to-read times are assumed figures (clock and reset plan, section
6.1). The PLL phase-control nets are routed but not read from the delay
file. The bitstreams were not loaded on a board.
