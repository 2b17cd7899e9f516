.. ============================================================================
.. README.rst  First full run of release 1.1, before the receive timing fix
.. ============================================================================

====================================
Full Place and Route Record, Run 7
====================================

1 Run
=====

This is the first full run of the release 1.1 RTL (line of sight, sample
age, anchor calibration, centred training, status snapshot and command
recovery). ``make release`` was run in a clean clone of commit ``859b98f``
with an empty ``build/`` and an empty ``HOME``, from 09:34 to 10:34 UTC on
2026-12-21, on a machine with nothing else running for its first part.

.. code-block:: text

   make release

The flow is that of run 6: the static placer with the regions of
``flow/floorplan.py``, router1, no timing waiver, every log read by
``tools/pnr_report.py`` and the seeds summarised by
``tools/seed_summary.py``. ``constraints/pins.lpf`` is unchanged from
release 1.0 (``git diff eca607e 859b98f -- constraints/pins.lpf`` is
empty).

Run 7 is superseded by run 8 (``runs/pnr_full_8/``), which is made on the
RTL with the fix that this run led to. Its figures are kept here because
they show the failing seed and its cause.

2 Results
=========

The table is the output of ``tools/seed_summary.py`` at the end of
``make pnr-seeds``, in MHz.

========================  =========================  =========================  =========================  =========================
Clock                     Seed 1 (committed)         Seed 2                     Seed 3                     Seed 4
========================  =========================  =========================  =========================  =========================
coef_clk                  94.9                       93.1                       91.5                       87.1
dp_clk                    149.5                      139.5                      148.0                      137.4
rx_port2.looped.fast_clk  295.2                      404.5                      309.0                      425.5
rx_port3.looped.fast_clk  401.9                      402.9                      517.6                      342.5
rx_word_clk[0]            103.7                      98.1 (fail)                105.7                      104.4
rx_word_clk[1]            113.0                      112.1                      115.1                      104.2
rx_word_clk[2]            104.2                      113.1                      113.6                      116.9
rx_word_clk[3]            128.3                      124.1                      126.5                      126.4
tx_word_clk               136.9                      128.6                      138.1                      117.0
usb_clk$TRELLIS_IO_IN     92.4                       92.6                       100.7                      98.1
Hold violations           0 (no violation reported)  0 (no violation reported)  0 (no violation reported)  0 (no violation reported)
Router1 time (s)          2,068                      958                        1,074                      779
Result                    pass                       fail                       pass                       pass
========================  =========================  =========================  =========================  =========================

Seeds 1, 3 and 4 met every clock and seed 2 failed (the summary prints
``-`` for its failing clock; the figure above is from its log):

.. code-block:: text

   ERROR: Max frequency for clock           '$glbnet$rx_word_clk[0]': 98.08 MHz (FAIL at 100.00 MHz)
   seed_summary: seeds 1, 3, 4 pass, committed seed 1 among them

3 Cause of the Failing Seed
===========================

The worst path of every receive word clock on every seed was the same
path of the centred training: from the frame lane's input register
through the 16-way rotation match of ``rx_train`` into the search state
and the edge sum. On seed 2 it took 10.20 ns, 2.30 ns of it logic.

.. code-block:: text

   Info:   clk-to-q  0.50  0.50 Source rx_frame[0]$tr_io$IOL.RXDATA1
   Info:    routing  1.68  2.18 Net rx_port0.lane_word[1] (0,41) -> (2,57)
   Info:      logic  0.18  5.53 Source rx_port0.train.block_rotation_LUT4_Z_4.F
   Info:      logic  0.18  6.85 Source rx_port0.train.search_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
   Info:      setup  0.00 10.20 Source rx_port0.train.edge_sum_TRELLIS_FF_Q_3.CE
   Info: 2.30 ns logic, 7.90 ns routing

The receive word clocks of the passing seeds had 3.7 to 5.7 % in hand on
ports 0 to 2. Out of context on the same RTL the receive fabric reached
118.9 to 122.5 MHz, under the 133 MHz that leaves a third for the full
device (``runs/ooc_link/``, section 2.4). Commit ``c4b2bfd`` registers the
rotation match and the sampling point.

4 Other Results of the Release Run
==================================

* Line coverage: 97.3 % (1,999 of 2,055 lines), 248 of 257 cases passed.
  The misses were the eight one_reading cases of the arrival set (margin
  faults of the one-reading calibration, listed) and ``host_protocol``,
  whose check word for an unlisted address went to 0x1100, a
  line-of-sight word since release 1.1; the testbench now uses 0x1200.
* ``make top-rates`` and ``make top-rates-switch`` passed: 532 coefficient
  busy cycles at worst against 600 over 1,019 and 1,139 measured updates,
  the latter with seven prepare and seven switch updates, and no overrun.
* ``make build-agreement``: ``PASS  12 link lines agree between the
  builds``.
* ``make netlist-smoke``: ``run passed, planted fault reported``.
* ``make fourstate``: ``unknown: 0 pin events, 0 status samples, 0
  register words``.
* ``make link-unit``: 890 checks passed over ten phases, planted faults
  reported.

``make release`` exited with status 2 because of the coverage misses.

5 Utilization
=============

Seed 1 uses 42,544 TRELLIS_COMB (51 %), 42,983 TRELLIS_FF (51 %), 1,123
TRELLIS_RAMW, 103 DP16KD and 97 MULT18X18D, against release 1.0's run 6
seed 1 with 40,200, 42,107, 1,010, 102 and 96. The edge clocks bind as in
the pin and bank plan.

6 Routes and Crossings
======================

Every bounded crossing of the clock and reset plan, section 6, was met on
seed 1, the closest being the datapath to host status (6.44 ns against
16.7 ns) and the coefficient to datapath completion (4.71 ns against
8.0 ns). The anchor routes of seed 1 read from its delay file were
1.71 to 2.72 ns for the transmit anchor and 3.27 to 3.56 ns for the
datapath anchor. Run 8 gives the anchor arithmetic for the sign-off image.

7 Placement Picture
===================

``placement_seed1.png`` was drawn from the routed netlist of seed 1 with
``tools/placement_png.py``, four pixels per tile, row 0 at the top: the
coefficient domain (yellow) in the upper band, the tap trees (orange) and
interpolators (blue) below it, the host (cyan) and the receive release
(magenta) at the left of the middle, the receive ports at the left edge
and the transmit path (pale yellow) at the right.
