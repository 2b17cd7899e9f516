.. ============================================================================
.. README.rst  Sign-off place and route of release 1.3.1
.. ============================================================================

=====================================
Full Place and Route Record, Run 12
=====================================

1 Run
=====

This is the sign-off run of release 1.3.1. ``make release-pnr`` was run in
a clean clone of commit ``a3bdf17`` with an empty ``build/``, from 21:59 to
22:56 UTC on 2026-12-22. It synthesized the design, placed and routed the
four seeds side by side and wrote the delay file of the committed seed.
The same clone was then moved to commit ``949f6cb``, which changes no RTL,
constraint or flow script (``git diff a3bdf17 949f6cb --stat -- rtl flow
constraints tools/pnr_report.py`` prints nothing), and ``make release-pnr``
was run again. Its synthesis and place-and-route stages were skipped
because the content of their inputs had not changed, and it ran the new
delay-file check of every seed.

.. code-block:: text

   make release-pnr    (pnr-seeds, then make sdf on every seed that routed)

The flow is that of runs 6 to 11: the static placer with the regions of
``flow/floorplan.py``, router1, no timing waiver, every log read by
``tools/pnr_report.py`` and the seeds summarised by
``tools/seed_summary.py``, which requires the committed seed 1 and one
other to pass. Against run 11 (``runs/pnr_full_11/``, commit ``b959052``)
the RTL changes in two places. The receive release takes a new R and d in
cycle 2 of a sample only and registers the pair of each sample at the tick
with a flag for a changed pair, which fails the first check after a change
(``rtl/link/rx_release.sv``). The SOFT_RESET bits 0 to 6 clear on the
power-up reset only (``rtl/host/host_regs.sv``). The floorplan, the flow
scripts and the pins are unchanged (``git diff b959052 a3bdf17 --
flow/floorplan.py flow/pnr.sh constraints/pins.lpf`` prints nothing).

2 Results
=========

The table gives every clock's routed maximum frequency in MHz, the hold
result and the router time per seed, as ``tools/seed_summary.py`` printed
it at the end of ``make pnr-seeds``.

========================  =========================  =========================  =========================  =========================
Clock                     Seed 1 (committed)         Seed 2                     Seed 3                     Seed 4
========================  =========================  =========================  =========================  =========================
coef_clk                  93.2                       86.9                       88.6                       91.1
dp_clk                    145.6                      152.2                      153.4                      150.2
rx_port2.looped.fast_clk  367.6                      359.7                      332.2                      506.6
rx_port3.looped.fast_clk  431.0                      429.9                      431.0                      502.0
rx_word_clk[0]            123.6                      133.5                      122.8                      120.4
rx_word_clk[1]            111.5                      125.8                      123.5                      115.2
rx_word_clk[2]            120.9                      116.6                      126.1                      123.3
rx_word_clk[3]            123.8                      120.2                      133.8                      134.2
tx_word_clk               175.5                      182.7                      176.6                      182.9
usb_clk$TRELLIS_IO_IN     94.1                       101.1                      95.4                       95.0
Hold violations           0 (no violation reported)  0 (no violation reported)  0 (no violation reported)  0 (no violation reported)
Router1 time (s)          1,143                      1,330                      991                        1,618
Result                    pass                       pass                       pass                       pass
========================  =========================  =========================  =========================  =========================

Every clock meets its constraint on all four seeds with no hold violation
reported, and every bounded crossing of the clock and reset plan is met:

.. code-block:: text

   seed_summary: seeds 1, 2, 3, 4 pass, committed seed 1 among them

The table below compares the range of each clock over the four seeds with
run 11.

===================================  ===================  ===================
Clock                                Run 11 (b959052)     Run 12 (a3bdf17)
===================================  ===================  ===================
Receive word clocks (100 MHz)        112.7 to 143.3 MHz   111.5 to 134.2 MHz
Datapath clock (125 MHz)             139.9 to 155.4 MHz   145.6 to 153.4 MHz
Coefficient clock (75 MHz)           90.7 to 93.6 MHz     86.9 to 93.2 MHz
Transmit word clock (100 MHz)        158.7 to 177.2 MHz   175.5 to 182.9 MHz
===================================  ===================  ===================

The worst receive word clock is port 1 of seed 1 at 111.5 MHz, from the
training's point flag into the enable of its step counter (8.97 ns, 7.13 ns
of it routing). The datapath's worst path on seeds 1 and 4 runs from an
interpolator's slot counter into its value memory (6.87 and 6.66 ns), and
on seed 3 in the switch control (6.52 ns). No release path is the worst
path of the datapath on any seed.

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source rx_port1.train.point_ready_TRELLIS_FF_Q.Q
   Info:      setup  0.00  8.97 Source rx_port1.train.remaining_TRELLIS_FF_Q_19.CE
   Info: 1.84 ns logic, 7.13 ns routing

   Info:   clk-to-q  0.40  0.40 Source control.interpolators.unit[9].slot_TRELLIS_FF_Q_2.Q
   Info:      setup  0.00  6.87 Source control.interpolators.unit[9].lane[0].values.0.7$DPRAM_COMB0.WD
   Info: 2.11 ns logic, 4.76 ns routing

Router1 took 1,143, 1,330, 991 and 1,618 s. nextpnr-ecp5 prints hold
figures only for violations, so "no violation reported" is the whole hold
result of a routed seed. Its hold analysis covers paths within one clock
and between related clocks, with zero clock-tree delay (clock and reset
plan, section 6.2).

3 Release Check Paths
=====================

The release check now takes the changed-pair flag and the sample's age from
registers of its own. ``runs/ooc_link/paths.py`` read the worst path of
each group below from every seed's delay file, in ns against the 8 ns
datapath period.

=====  ==========================  ==========================  ==========================
Seed   Clock-lost flag into the    Changed-pair flag and age   Release setting into the
       released sample             into the released sample    changed-pair flag
=====  ==========================  ==========================  ==========================
1      5.47 ns                     5.74 ns                     3.31 ns
2      5.69 ns                     5.51 ns                     3.21 ns
3      5.22 ns                     5.61 ns                     3.15 ns
4      5.87 ns                     5.89 ns                     3.68 ns
=====  ==========================  ==========================  ==========================

On run 11 the flag stage took 5.81 to 6.98 ns and the datapath's worst path
on seed 4 ran from the sample-age setting into the released sample
(7.15 ns). Both now stay under 5.9 ns, but each seed is a new placement,
so the gain is not shown to come from the change.

The two receive word clock stages of release 1.3 were read in the same way
(10 ns period). The setting path's worse stage, from the pattern setting
into the scan verdict, takes 6.84, 6.77, 7.09 and 6.97 ns on seeds 1 to 4
(7.19 to 7.90 ns on run 11). The count path's worse stage, from a port's
input register into the frame-error event, takes 6.88, 7.48, 7.37 and
6.91 ns (6.36 to 7.91 ns on run 11).

4 Crossings and Delay File
==========================

``tools/pnr_report.py`` compared the worst routed path of every domain pair
of each seed with the bounds of the clock and reset plan, section 6, and
every bounded pair is met. The closest pairs of seed 1 are listed below.

==============  =====  =====  ======
Crossing        Delay  Bound  Result
==============  =====  =====  ======
coef to dp      5.54   8.0    met
dp to host      5.76   16.7   met
tx to host      4.60   16.7   met
coef to host    4.27   16.7   met
host to rx3     3.35   10.0   met
host to dp      3.18   8.0    met
rx2fast to rx2  1.12   4.5    met
rx3fast to rx3  1.11   4.5    met
rx2 to rx2fast  1.25   2.0    met
rx3 to rx3fast  1.23   2.0    met
==============  =====  =====  ======

The unbounded pairs are those of runs 8 to 11: the resets from the
datapath to the receive ports, the receive ports' hard-cell controls and
the asynchronous outputs.

``make release-pnr`` on ``949f6cb`` wrote each seed's delay file, and
``tools/sdf_routes.py`` checked the anchor routes and the reference lag
against the windows of the clock and reset plan, sections 4.1 and 4.4, and
``tools/memory_crossings.py`` the memory crossings. Every seed passed:

.. code-block:: text

   seed 1: routes and memory crossings inside their windows
   seed 2: routes and memory crossings inside their windows
   seed 3: routes and memory crossings inside their windows
   seed 4: routes and memory crossings inside their windows

The routes of each seed are given below in ns, with the windows.

==============================  ============  ============  ============  ============  =============
Route                           Seed 1        Seed 2        Seed 3        Seed 4        Window
==============================  ============  ============  ============  ============  =============
Reference to core PLL B         4.47 to 5.09  4.46 to 5.04  4.46 to 5.04  4.48 to 5.07  by the lag
Lag of B behind A               4.22 to 4.84  4.21 to 4.79  4.21 to 4.79  4.23 to 4.82  1.50 to 9.75
Transmit anchor                 2.24 to 2.76  2.44 to 2.81  2.47 to 3.00  2.27 to 2.83  1.38 to 4.37
Datapath anchor                 2.84 to 3.13  3.03 to 3.32  2.91 to 3.27  3.91 to 4.38  1.00 to 7.00
==============================  ============  ============  ============  ============  =============

The reference reaches core PLL A after 0.25 ns on every seed. On seed 1
the delay file gives the transmit anchor's two sinks as 2.242 to 2.763 ns
and the datapath anchor's as 2.842 to 3.128 ns. With the arithmetic of the
clock and reset plan, section 4.1, the transmit anchor is 0.86 ns clear of
its keep-out at the assumed 1.0 ns insertion delay and holds for insertion
delays from -0.61 to 1.86 ns (run 11: 1.05 ns, -0.05 to 2.49 ns), and the
datapath anchor is 1.84 ns clear and holds from -2.87 to 2.84 ns. READ_CYCLE
keeps 2.7 ns below and 6.4 ns above the reference route to core PLL B
(section 4.4).

Every crossing through a memory is within its separation, and every read of
a distributed RAM in its own write clock within one period. On seed 1 the
largest totals are 3.86 ns for the receive rings against 44 ns, 2.28 ns
for the output ring against 46 ns, 5.89 ns for the interpolator values
against one 8 ns period and 4.59 ns for the bridge's receive store against
one 16.7 ns period.

.. code-block:: text

   control.interpolators.unit[N].lane[N].values (dp)    1160   dp to dp      7.59       0.72    5.17      5.89   8.0    met
   host.bridge.rx_store (host)                          8      host to host  4.82       0.72    3.87      4.59   16.7   met
   receive ring 3                                       33     rx3 to dp     2.22       0.72    3.14      3.86   44.0   met

5 Utilization
=============

Seed 1 uses 46,327 TRELLIS_COMB (55 %), 47,175 TRELLIS_FF (56 %), 1,036
TRELLIS_RAMW (10 %), 103 DP16KD (50 %) and 96 MULT18X18D (62 %), against
run 11's 46,284, 47,159, 1,036, 103 and 96. The two RTL changes add 16
flip-flops and 43 TRELLIS_COMB. The placement of
seed 1 is in ``placement_seed1.png``.

6 Not Checked
=============

* Clock insertion delays: nextpnr gives every clock tree zero delay, so the
  anchor windows hold at the assumed 1.0 ns and other boards rely on the
  calibration of the interface specification, section 8.2.
* Hold between unrelated clocks and between the edges of one clock, which
  nextpnr does not analyse (README, known issue 3).
* The bitstreams were written by ``ecppack`` for every seed and were not
  loaded into a device.
