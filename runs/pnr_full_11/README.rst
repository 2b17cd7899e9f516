.. ============================================================================
.. README.rst  Sign-off place and route of release 1.3
.. ============================================================================

=====================================
Full Place and Route Record, Run 11
=====================================

1 Run
=====

This is the sign-off run of release 1.3. ``make release`` was run once in a
clean clone of commit ``b959052``, with an empty ``build/`` and an empty
``HOME``, from 05:23 UTC on 2026-12-22. Its place-and-route half (``make
pnr-seeds``, then ``make sdf SEED=1``) synthesized the design, placed and
routed the four seeds side by side and wrote the delay file of the
committed seed; the simulation runs beside it have their own records and
the README gives their results.

.. code-block:: text

   make release        (pnr-seeds beside the simulation runs, then make sdf SEED=1)

The flow is that of runs 6 to 10: the static placer with the regions of
``flow/floorplan.py``, router1, no timing waiver, every log read by
``tools/pnr_report.py`` and the seeds summarised by
``tools/seed_summary.py``, which requires the committed seed 1 and one
other to pass. Against run 10 (``runs/pnr_full_10/``, commit ``3c9e7e4``)
the RTL adds the timed, continuing and cancelled switch (host registers,
switch control, coefficient sequence and LOS bank) and three register
stages on control paths: the receive release's clock-lost flag
(``lost_seen``), the data-lane scan's verdict (``lane_clean``) and the
frame-error event before its counter (``frame_error``). The floorplan, the
flow scripts and the pins are unchanged (``git diff 3c9e7e4 b959052 --
flow/floorplan.py flow/pnr.sh constraints/pins.lpf`` prints nothing), and
the pins are the frozen pin plan of release 1.0 (``git diff eca607e
b959052 -- constraints/pins.lpf`` prints nothing).

A trial of all four seeds on the RTL before the frame-error stage (commit
``70f548b``, a diagnosis run, not a sign-off figure) met every clock, but
put the worst path of the receive word clock of every port into the enable
of the frame-error counter, which the placer keeps beside the host
registers: 9.58 ns of 10 ns on port 2 of seed 4, 8.29 ns of it routing
(104.3 MHz). That path is the third stage above (Link Out-of-Context
Record, section 2.10).

2 Results
=========

The table gives every clock's routed maximum frequency in MHz, the hold
result and the router time per seed, as ``tools/seed_summary.py`` printed
it at the end of ``make pnr-seeds``.

========================  =========================  =========================  =========================  =========================
Clock                     Seed 1 (committed)         Seed 2                     Seed 3                     Seed 4
========================  =========================  =========================  =========================  =========================
coef_clk                  91.7                       93.6                       92.9                       90.7
dp_clk                    145.8                      146.4                      155.4                      139.9
rx_port2.looped.fast_clk  358.7                      359.7                      410.8                      391.5
rx_port3.looped.fast_clk  499.5                      421.2                      502.0                      421.2
rx_word_clk[0]            131.6                      121.6                      143.2                      135.2
rx_word_clk[1]            127.5                      126.2                      135.4                      130.4
rx_word_clk[2]            123.9                      122.7                      123.1                      112.7
rx_word_clk[3]            126.4                      137.9                      123.2                      143.3
tx_word_clk               177.2                      172.1                      170.7                      158.7
usb_clk$TRELLIS_IO_IN     102.2                      91.6                       95.9                       98.8
Hold violations           0 (no violation reported)  0 (no violation reported)  0 (no violation reported)  0 (no violation reported)
Router1 time (s)          1,880                      1,692                      1,987                      4,157
Result                    pass                       pass                       pass                       pass
========================  =========================  =========================  =========================  =========================

Every clock meets its constraint on all four seeds, with no hold violation reported,
and every bounded crossing of the clock and reset plan is met, so ``make
pnr-seeds`` passed:

.. code-block:: text

   seed_summary: seeds 1, 2, 3, 4 pass, committed seed 1 among them

The table below compares the range of each clock over the four seeds with
run 10.

===================================  ===================  ===================
Clock                                Run 10 (3c9e7e4)     Run 11 (b959052)
===================================  ===================  ===================
Receive word clocks (100 MHz)        107.9 to 127.1 MHz   112.7 to 143.3 MHz
Datapath clock (125 MHz)             142.5 to 144.1 MHz   139.9 to 155.4 MHz
Coefficient clock (75 MHz)           83.7 to 93.6 MHz     90.7 to 93.6 MHz
Transmit word clock (100 MHz)        158.9 to 172.5 MHz   158.7 to 177.2 MHz
===================================  ===================  ===================

The worst receive word clock is port 2 of seed 4 at 112.7 MHz, against
107.9 MHz on run 10, and the other three seeds reach 121.6 MHz or more. On
seed 4 that path runs from the port's input register through the frame
lane's rotation match into the rotation register (8.88 ns, 6.76 ns of it
routing), and on seed 1 from the registered pattern setting into the
training's request logic (8.07 ns, 6.06 ns of it routing). The datapath's
worst path on seed 4 runs from a receive release's sample-age setting into
the released sample (7.15 ns). The datapath's
worst path on seed 1 is in the new switch control, from the lead counter
into the registered command, 6.86 ns:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source rx_port2.train.setting_used_TRELLIS_FF_Q_29.Q
   Info:    routing  1.81  5.85 Net rx_port2.train.train_request_LUT4_Z_D[2] (38,76) -> (41,51)
   Info:      setup  0.00  8.07 Source rx_port2.train.remaining_TRELLIS_FF_Q_13.DI
   Info: 2.02 ns logic, 6.06 ns routing

   Info:   clk-to-q  0.40  0.40 Source control.control.lead_TRELLIS_FF_Q_2.Q
   Info:      setup  0.29  6.86 Source control.control.decided_command_TRELLIS_FF_Q_2.LSR
   Info: 2.12 ns logic, 4.74 ns routing

Router1 took 1,880, 1,692, 1,987 and 4,157 s; seed 4 spent about 1,500 s on its last 185 arcs (known issue 7 of the README) s. nextpnr-ecp5 prints hold figures only for
violations, so "no violation reported" is the whole hold result of a
routed seed. Its hold analysis covers paths within one clock and between
related clocks, with zero clock-tree delay (clock and reset plan, section
6.2).

3 Closure Hardening
===================

The table gives, per seed, the worst of the four ports on each of the
three control paths, in ns with the slack against the clock period in
parentheses. Run 10 has one stage per path; run 11 has two, and its figure
is the worse stage. The figures were read from each seed's delay file by
``runs/ooc_link/paths.py`` (the delay files of seeds 2 to 4 of both runs
were written with ``flow/sdf.sh`` from their routed netlists after the
runs). The flag path is a datapath path (8 ns); the other two are receive
word clock paths (10 ns). The count path runs from any flop into the
frame-error counter before the stage, and from any flop into
``frame_error`` or from it into the counter after.

=====  =================  =================  =================  =================  =================  =================
Seed   Flag, run 10       Flag, run 11       Setting, run 10    Setting, run 11    Count, run 10      Count, run 11
=====  =================  =================  =================  =================  =================  =================
1      7.00 ns (1.00)     5.81 ns (2.19)     9.27 ns (0.73)     7.71 ns (2.29)     8.47 ns (1.53)     7.34 ns (2.66)
2      6.94 ns (1.06)     6.21 ns (1.79)     8.29 ns (1.71)     7.19 ns (2.81)     8.11 ns (1.89)     6.95 ns (3.05)
3      7.00 ns (1.00)     6.26 ns (1.74)     8.87 ns (1.13)     7.90 ns (2.10)     8.32 ns (1.68)     6.36 ns (3.64)
4      6.99 ns (1.01)     6.98 ns (1.02)     7.86 ns (2.14)     7.25 ns (2.75)     8.38 ns (1.62)     7.91 ns (2.09)
=====  =================  =================  =================  =================  =================  =================

Each seed of run 11 is a new placement, so a row compares the same seed
number, not the same placement. The routes that the stages were meant to
cut are gone: the flag reaches ``lost_seen`` in 1.12 to 2.92 ns, the
verdict ``lane_clean`` reaches the training state in at most 6.46 ns and
``frame_error`` the counter in at most 3.41 ns. What is left of each path
is the logic before or after its new flop. On seeds 1 to 3 the flag path
gains 0.7 to 1.2 ns, but on seed 4 its stage from ``lost_seen`` into the
released sample (port 3) takes 6.98 ns, as long as run 10's whole path,
because that stage is the release check itself, which the release settings
also reach (the datapath's worst path on seed 4, from the sample-age
setting, is of the same kind). The setting path gains 0.6 to 1.6 ns and
the count path 0.5 to 2.0 ns; the first stage of the count path is now the
frame check from the port's input register (7.91 ns on port 2 of seed 4).

No mute, enable or training figure of the functional specification
moves: the flag and verdict stages are cycle-neutral (Link Out-of-Context
Record, section 2.8), and the frame-error count, read through the status
snapshot, moves one word cycle.

4 Crossings
===========

``tools/pnr_report.py`` compared the worst routed path of every domain pair
of seed 1 with the bounds of the clock and reset plan, section 6, and every
bounded pair is met. The closest are listed below against their bounds.

==============  =====  =====  ======
Crossing        Delay  Bound  Result
==============  =====  =====  ======
coef to dp      5.86   8.0    met
dp to host      6.20   16.7   met
tx to host      4.48   16.7   met
coef to host    4.46   16.7   met
host to rx3     4.15   10.0   met
rx3 to host     3.34   16.7   met
host to dp      1.68   8.0    met
rx2fast to rx2  1.19   4.5    met
rx3fast to rx3  1.37   4.5    met
rx2 to rx2fast  1.36   2.0    met
rx3 to rx3fast  1.23   2.0    met
==============  =====  =====  ======

The new crossings of the timed switch (SWITCH_AT, TIMED and KEEP and the
cancel toggle into the datapath, SWITCH_LATE back through the status
snapshot) belong to the host to dp and dp to host pairs, whose worst paths
bound them. The unbounded pairs are the same as in runs 8 to 10: the resets
from the datapath to the receive ports, the receive ports' hard-cell
controls and the asynchronous outputs.

``make sdf SEED=1`` wrote the delay file of seed 1, and
``tools/sdf_routes.py`` and ``tools/memory_crossings.py`` read it. The
routes below have clocks as their sources, so nextpnr does not time them.

=========================================  ===============
Route                                      Routed delay
=========================================  ===============
reference to core PLL A CLKI               0.25 to 0.25 ns
reference to core PLL B CLKI               4.58 to 5.15 ns
PLL A CLKOS2 to the transmit anchor flops  2.87 to 3.32 ns
PLL B CLKOS to the datapath anchor flop    3.02 to 3.32 ns
=========================================  ===============

The clock and reset plan, section 4.1, checks the anchors against their
keep-out with these figures: 1.05 ns to spare for the transmit anchor and
2.02 ns for the datapath anchor at the assumed 1.0 ns insertion delay, and
the transmit keep-out holds for insertion delays from -0.05 to 2.49 ns
(-0.62 to 1.81 ns on run 10). The transmit anchor's routes are about 0.6 ns
longer than on run 10 from the new placement alone: no anchor logic,
region or constraint changed. READ_CYCLE keeps 2.8 ns below and 6.3 ns
above the reference route to core PLL B (clock and reset plan, section
4.4).

Every crossing through a memory is within its separation, and every read of
a distributed RAM in its own write clock within one period. The largest
totals are 4.00 ns for the receive rings against 44 ns, 2.27 ns for the
output ring against 46 ns, 6.06 ns for the interpolator slopes against one
8 ns period and 5.59 ns for the host's fixed pattern word copy against one
16.7 ns period.

.. code-block:: text

   control.interpolators.unit[N].lane[N].slopes (dp)    840    dp to dp      4.28       0.72    5.34      6.06   8.0    met
   host.registers.word_copy (host)                      32     host to host  7.72       0.72    4.87      5.59   16.7   met
   receive ring 2                                       33     rx2 to dp     2.45       0.72    3.28      4.00   44.0   met

5 Utilization
=============

Seed 1 uses 46,284 TRELLIS_COMB (55 %), 47,159 TRELLIS_FF (56 %), 1,036
TRELLIS_RAMW (10 %), 103 DP16KD (50 %) and 96 MULT18X18D (62 %). The
following table gives the cell counts of seed 1 of runs 8, 10 and 11.

======================  ================  ================  =================
Resource                Run 8 (rel. 1.1)  Run 10 (3c9e7e4)  Run 11 (b959052)
======================  ================  ================  =================
TRELLIS_COMB            42,503            45,862            46,284
TRELLIS_FF              43,035            46,990            47,159
TRELLIS_RAMW            1,123             1,036             1,036
DP16KD                  103               103               103
MULT18X18D              97                96                96
======================  ================  ================  =================

Against run 10 release 1.3 adds 422 TRELLIS_COMB and 169 flip-flops: the
switch registers and their crossing (SWITCH_AT, TIMED, KEEP, the cancel
toggle), the timed boundary's offset and flags in the switch control, the
wider command and the load sequence in the coefficient domain, and the
three register stages (twelve flops). The four PLLs sit on their bels and the
edge clocks bind as in the pin and bank plan (``transmit.eclk`` in bank 3
ECLK0, ``rx_port0.divided.eclk`` in bank 7 ECLK0, ``rx_port1.divided.eclk``
in bank 6 ECLK1). Every seed wrote its bitstream with ecppack.

6 Placement Picture
===================

``placement_seed1.png`` was drawn from the routed netlist of seed 1 with
``tools/placement_png.py``, four pixels per tile, row 0 at the top:

.. code-block:: text

   python3 tools/placement_png.py build/pnr/seed1/routed.json runs/pnr_full_11/placement_seed1.png

The coefficient domain (yellow) is in the upper band, the tap trees
(orange) and interpolators (blue) below it, the host (cyan) in the middle,
the receive release (magenta) and the receive ports (ports 0 to 3 in lime,
pink, teal and lilac) at the left and the lower left, and the transmit path
(pale yellow) right of the middle, as on run 10.

7 Not Checked
=============

Hold between unrelated clocks and between the two edges of one clock is not
analysed by nextpnr, and clock trees have no delay in its model. The memory
write-to-read times are assumed figures (clock and reset plan, section
6.1). The PLL phase-control nets are routed but not read from the delay
file. The bitstreams were not loaded on a board.
