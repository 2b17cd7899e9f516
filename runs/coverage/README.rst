.. ============================================================================
.. README.rst  Line coverage of the RTL by the top-level testbench
.. ============================================================================

==========================
Line Coverage Record
==========================

1 Measurement
=============

``make coverage`` builds the top-level testbench with Verilator line
coverage (``--coverage-line``, no toggle coverage) into
``build/coverage/obj``, with the same sources and flags as ``make tb``. It
runs every case of every set in ``tests/top/top_cases.txt`` except the
planted faults of the selftest set, three cases at a time, each case writing
its own data file. ``verilator_coverage`` merges the files and writes an
lcov file and annotated sources, and ``tools/coverage_table.py`` writes the
per-file table of the files under ``rtl/``.

A counted line is a line of ``rtl/`` that carries at least one Verilator
line or branch point, and it is covered when any point on it was hit in any
case. Continuous assignments, instances and declarations carry no points,
so the four structural files below have no counted lines and 177
``assign`` statements are outside the figure.

The target fails when the total is below the threshold, when a case fails,
when a case that must pass left no data, when a line of the lcov file cannot
be parsed, or when the RTL has changed since the build. Verilator writes the
data only at ``$finish``, so a failing case, which ends in ``$fatal``, adds
nothing to the figure. Its settings are listed below.

======================  ===========  ==================================================
Variable                Default      Use
======================  ===========  ==================================================
``COVERAGE_SETS``       every set    case sets run, read from the case list
``COVERAGE_SKIP``       selftest     sets left out of the default
``COVERAGE_THRESHOLD``  90           lowest passing total in percent
``COVERAGE_RUN_JOBS``   3            cases run at once
``COVERAGE_JOBS``       3            Verilator build jobs
``COVERAGE_LIMIT``      3600         wall seconds per case
======================  ===========  ==================================================

2 Run
=====

The release 1.1 run was made by ``make release`` in a clean clone of commit
``c4b2bfd`` with an empty ``HOME``, so the coverage build, its cases and its
report started from the committed files beside the place and route, the
rate runs, the netlist smoke test and the four-state run. Four cases ran at
a time (``COVERAGE_RUN_JOBS=4``). The case runner ended with ``249 passed,
8 failed``. The eight failures are the one_reading cases of the arrival
set, listed misses that show the margin faults of a one-reading
calibration (test plan, section 4.5; README known issue 21), and they left
no data. The report step therefore exits with an error after writing the
table, as the target requires.

.. code-block:: text

   make release

The total is 97.5 % (2,007 of 2,059 lines) from the 222 cases that wrote
data, above the 90 % that the requirements set. The figures of every full
run are below. Runs 1 and 2 were made on working trees of this record's
first version.

=====  =========================================  =====  ===========  ======
Run    Tree                                       Cases  With data    Total
=====  =========================================  =====  ===========  ======
1      ``f3eb6ed`` and working tree, stale bench  93     29           97.2 %
2      ``f3eb6ed`` and working tree               95     49           97.8 %
3      ``18df830``, clean clone, release 1.0       97     96           97.8 %
4      ``859b98f``, clean clone                   230    221          97.3 %
5      ``c4b2bfd``, clean clone, release 1.1       230    222          97.5 %
6      ``cf404b3``, clean clone                   231    223          92.2 %
7      ``3c9e7e4``, clean clone, release 1.2       257    249          97.7 %
8      ``324d690``, clean clone, release 1.3       293    285          98.1 %
9      ``0d0a87a``, clean clone, release 1.3.1     311    303          98.1 %
=====  =========================================  =====  ===========  ======

In runs 1 and 2 the cases with a coefficient reset and a later datapath
reset failed on COEF_MAX_CYCLES 630, the fault that commit ``18df830``
removed, and in run 1 the testbench binary was older than the case list.
In run 4, ``host_protocol`` also failed, because its check word for an
unlisted address went to 0x1100, which release 1.1 made a line-of-sight
word; commit ``c4b2bfd`` moved it to 0x1200.

Run 6 was made by ``make release-runs`` in a clean clone of commit
``cf404b3``, whose RTL equals that of the release 1.2 sign-off image
(``7adfe49``). The case runner ended with ``250 passed, 8 failed``, the
eight one_reading cases again. The lines grew from 2,059 to 2,485 with the
lane training, the lane checkers and the transmit patterns, and 92.2 %
(2,292) were covered. The lanes set was added after ``cf404b3``, so the
pattern logic was exercised only in traffic mode, and most of the 193 uncovered lines are in ``rx_train`` (the
data-lane scan, offset search and placement), ``rx_checker`` and
``tx_pattern``.

Run 7 was made by ``make release`` in a clean clone of commit ``3c9e7e4``
with an empty ``HOME``, the RTL of the release 1.2 sign-off image (run 10),
beside its place and route, four cases at a time. It is the first run with
the lanes set. The case runner ended with ``278 passed, 8 failed``, the
eight one_reading cases again, so 249 of the 257 cases wrote data. 97.7 %
of the lines were covered (2,431 of 2,487):

.. code-block:: text

   Line coverage 97.7 % (2431 of 2487 lines), threshold 90 %
   FAIL  8 of 257 cases left no coverage data: one_reading_equal_arrival_14, ...

Run 8 covers the RTL of the release 1.3 sign-off image (run 11, commit
``b959052``). The coverage build of ``make release`` on ``b959052`` spent
over 50 minutes compiling the testbench's main process at -O2, whose file
had grown to 26 MB, and was stopped by hand. Commit ``324d690`` builds that
file at -O0 through ``tests/top/compile.sh``, as the plain testbench
already was, and changes no RTL. ``make coverage`` then ran in a clean clone
of ``324d690`` with an empty ``HOME``, six cases at a time, from 06:24 to
07:31 UTC. The case runner ended with ``338 passed, 8 failed``: the eight
failures are the one_reading cases again, and the passes include the
expected failures, which write no data. Of the 293 cases that expect to
pass, 285 wrote data, and 98.1 % of the lines were covered (2,518 of
2,567):

.. code-block:: text

   Line coverage 98.1 % (2518 of 2567 lines), threshold 90 %
   FAIL  8 of 293 cases left no coverage data: one_reading_equal_arrival_14, ...

The lanes cases of release 1.3 reach every pattern line that run 7 left,
except ``rx_train.sv`` 465-466, the start of a region at step 127, for
which no stimulus was found (``lanes_scan_edge_start``, a listed miss). The
new switch logic adds no uncovered line. ``switch_ctrl.sv`` 317 is the line
that run 7 listed as 226, and ``coef_seq.sv`` 243 the one it listed as 221,
moved by the new code, and ``rx_train.sv`` 680 is the default branch of its
state machine.

Run 9 covers the RTL of the release 1.3.1 sign-off image (run 12, commit
``a3bdf17``). ``make release-runs`` ran in a clean clone of ``0d0a87a``,
which has that RTL, with an empty ``HOME``, four cases at a time, from
23:48 UTC on 2026-12-22 to 01:23 UTC. The case runner ended with ``358
passed, 8 failed``, the eight one_reading cases again, so 303 of the 311
cases that expect to pass wrote data. 98.1 % of the lines were covered
(2,524 of 2,573):

.. code-block:: text

   Line coverage 98.1 % (2524 of 2573 lines), threshold 90 %
   FAIL  8 of 311 cases left no coverage data: one_reading_equal_arrival_14, ...

The new release_change set and the held-reset case add no uncovered line.
The release's uncovered lines 258-265 are the mute of a port whose release
cycle is 5 to 7, which section 4 lists at its earlier place. The run
leaves 49 lines uncovered, as many as run 8, and the release's file has 8
of them in both runs.

The uncovered lines of run 7 that run 5 did not have were read in the
sources of ``3c9e7e4``. No case of the run reaches them, for the reasons
below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - File
     - Lines
     - Block
     - Reason
   * - ``link/rx_train.sv``
     - 459-461, 478-480
     - a scan that reaches step 127 inside a transition or inside the eye
     - needs a lane whose transition or eye ends at the end of the delay
       range, which no case's skews give
   * - ``link/rx_train.sv``
     - 614
     - no usable bit slip, training restarts
     - needs a frame lane that gives no constant nibble at any slip
   * - ``link/rx_train.sv``
     - 645-647
     - no D5 candidate passes, training restarts
     - needs a sender of another pattern than the one chosen; the host
       bring-up's planted silent transmitter has one, outside this run
   * - ``link/rx_train.sv``
     - 675
     - ``default`` of the training state
     - unreachable by design
   * - ``link/rx_checker.sv``
     - 197-201
     - ``ones`` of the error weight
     - not counted by the tool (``return`` branches, README known issue 26)
   * - ``host/host_regs.sv``
     - 434, 438
     - read of RX_PATTERN_WORD and TX_PATTERN_WORD
     - no top-level case of the run reads either fixed word back (the
       testbench reads both back since; README known
       issue 40)

Sections 3 and 4 describe run 5.

3 Results
=========

The table below was written by ``tools/coverage_table.py`` from the merged
data of run 5.

.. code-block:: text

   =============================  =====  =======  =========
   File                           Lines  Covered  Percent
   =============================  =====  =======  =========
   rtl/clocking/fce_clocks.sv     0      0        no points
   rtl/clocking/phase_step.sv     39     38       97.4
   rtl/coef/coef_ram.sv           3      3        100.0
   rtl/coef/coef_seq.sv           100    99       99.0
   rtl/coef/coef_top.sv           15     15       100.0
   rtl/coef/corr_product.sv       214    207      96.7
   rtl/coef/cs_unit.sv            30     30       100.0
   rtl/coef/doppler_engine.sv     0      0        no points
   rtl/coef/los_unit.sv           57     57       100.0
   rtl/coef/osc_lane.sv           67     64       95.5
   rtl/coef/osc_prep.sv           110    110      100.0
   rtl/common/cdc_sync.sv         4      4        100.0
   rtl/common/fce_pkg.sv          0      0        no points
   rtl/common/reset_sync.sv       4      4        100.0
   rtl/common/status_snapshot.sv  19     19       100.0
   rtl/common/toggle_rx.sv        2      2        100.0
   rtl/dp/coef_interp.sv          73     61       83.6
   rtl/dp/complex_mult3.sv        3      3        100.0
   rtl/dp/delay_line.sv           10     10       100.0
   rtl/dp/dp_control.sv           0      0        no points
   rtl/dp/dp_core.sv              19     19       100.0
   rtl/dp/dp_timing.sv            44     44       100.0
   rtl/dp/mult18.sv               5      5        100.0
   rtl/dp/noise_gen.sv            84     84       100.0
   rtl/dp/output_stage.sv         33     33       100.0
   rtl/dp/param_regs.sv           89     89       100.0
   rtl/dp/switch_ctrl.sv          132    131      99.2
   rtl/dp/tap_tree.sv             98     92       93.9
   rtl/fce_top.sv                 23     23       100.0
   rtl/host/cmd_parser.sv         85     84       98.8
   rtl/host/host_regs.sv          94     94       100.0
   rtl/host/host_top.sv           40     40       100.0
   rtl/host/los_mem.sv            6      6        100.0
   rtl/host/profile_mem.sv        11     11       100.0
   rtl/host/usb_bridge.sv         93     92       98.9
   rtl/link/link_pkg.sv           0      0        no points
   rtl/link/out_ring.sv           10     10       100.0
   rtl/link/rx_port.sv            47     47       100.0
   rtl/link/rx_release.sv         99     91       91.9
   rtl/link/rx_ring.sv            10     10       100.0
   rtl/link/rx_train.sv           224    213      95.1
   rtl/link/tx_core.sv            63     63       100.0
   rtl/link/tx_path.sv            0      0        no points
   =============================  =====  =======  =========
   Total                          2059   2007     97.5
   =============================  =====  =======  =========

The uncovered lines of run 5 are listed below.

.. code-block:: text

   ==========================  ============================================
   File                        Uncovered lines
   ==========================  ============================================
   rtl/clocking/phase_step.sv  90
   rtl/coef/coef_seq.sv        221
   rtl/coef/corr_product.sv    157, 328-330, 334-336
   rtl/coef/osc_lane.sv        171-173
   rtl/dp/coef_interp.sv       50-56, 59-62, 99
   rtl/dp/switch_ctrl.sv       226
   rtl/dp/tap_tree.sv          212-214, 326-328
   rtl/host/cmd_parser.sv      177
   rtl/host/usb_bridge.sv      213
   rtl/link/rx_release.sv      233-240
   rtl/link/rx_train.sv        232-233, 236-237, 245-247, 249-250, 319, 338
   ==========================  ============================================

4 Uncovered Blocks
==================

Every uncovered block of run 2, read in the annotated sources, is listed
below with its reason. Line numbers are those of run 2's sources. Run 3
leaves the same blocks uncovered. Run 5 leaves them uncovered at the lines
of section 3, and the rows marked release 1.1 below were read in run 5's
annotated sources at run 5's line numbers.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 30

   * - File
     - Lines
     - Block
     - Reason
   * - ``coef/coef_seq.sv``
     - 199
     - ``default`` of the sequencer state
     - unreachable by design, six states in three bits
   * - ``host/cmd_parser.sv``
     - 150
     - ``default`` of the parser state
     - unreachable by design, seven states in three bits
   * - ``host/usb_bridge.sv``
     - 213
     - ``default`` of the bridge state
     - unreachable by design, six states in three bits
   * - ``link/rx_train.sv``
     - 275
     - ``default`` of the training state
     - unreachable by design, ten states in four bits
   * - ``dp/coef_interp.sv``
     - 50-56, 59-62
     - ``place_of`` and ``place_table``, which form the constant ``PLACE``
     - unreachable by design, evaluated at elaboration only
   * - ``coef/osc_lane.sv``
     - 153-155
     - ``sat18`` of the rotation and gain sums
     - not counted by the tool (``return`` branches), and the clamp itself
       cannot act because every z component stays within 65,586
   * - ``coef/corr_product.sv``
     - 301-303, 307-309
     - ``sat18`` and ``sat17`` of A, B and H
     - not counted by the tool (``return`` branches); clamps provoked in
       ``clamp_coefficients``
   * - ``dp/tap_tree.sv``
     - 212-214, 326-328
     - ``gate`` of the multiplier operands and ``saturate18`` of the tap sum
     - not counted by the tool (``return`` branches); every output sample
       depends on ``gate``
   * - ``dp/coef_interp.sv``
     - 99
     - in-range branch of ``clamp17``
     - not counted by the tool (``return`` branch)
   * - ``coef/corr_product.sv``
     - 151
     - wait after the last segment of a tap when the next tap's gains are
       not yet written
     - not exercised, the Doppler engines stayed ahead of the correlation
       product in every update of every case
   * - ``dp/switch_ctrl.sv``
     - 212
     - datapath reset while an applied switch waits for its acknowledge
     - not exercised, the window is a few datapath cycles after the
       boundary and no case aims a reset into it
   * - ``link/rx_release.sv``
     - 199-203
     - mute of a port whose release cycle is 5 to 7
     - not exercised, the specification gives R only as 0 to 4 and does
       not say what a larger value does
   * - ``link/rx_train.sv``
     - 188
     - restart when 128 delay steps show no frame edge
     - not exercised, the 3.2 ns delay range is longer than a 2.5 ns bit,
       so a transmitter at the lane rate always shows an edge
   * - ``link/rx_train.sv``
     - 256
     - restart when no bit slip gives clean frame words after the clock
       move
     - not exercised, needs a frame lane that matches at the sampling point
       and then fails every slip
   * - ``clocking/phase_step.sv`` (release 1.1)
     - 90
     - ``default`` of the sequencer state
     - unreachable by design, every state value is named
   * - ``link/rx_train.sv`` (release 1.1)
     - 232-233, 249-250
     - a transition region that is still open at delay step 127
     - not exercised, no case places the frame lane's transition at the
       end of the delay range
   * - ``link/rx_train.sv`` (release 1.1)
     - 236-237
     - rotation one bit on with no unclean step between (t_c = t_s)
     - not exercised, the capture models give every transition at least
       one unclean step
   * - ``link/rx_train.sv`` (release 1.1)
     - 245-247
     - a clean step with the reference rotation, or with another rotation,
       inside a region (false region or moved frame)
     - not exercised, no case makes the frame lane clean in the middle of
       its transition region or moves the frame during a scan

Verilator 5.046 does not count a function branch that ends in ``return``.
A probe function with ``if (x > 100) return 100; else return x;``, called
40 times with values on both sides, showed zero on both branches, and the
same function written with assignments to its name showed both branches
hit. The clamp functions above are written in the first style, so their
lines stay at zero whatever the cases do. Their results are still compared
bit for bit. In ``clamp_coefficients`` COEF_SATURATIONS reached 412,
equal to the model, and in ``saturate_outputs`` OUT_SATURATIONS moved.

5 Added Case
============

One case was added in the set ``coverage``, written from the interface
specification (sections 3.2, 4.1 and 7). ``host_protocol`` runs the main
sequence and, in mid-traffic, sends two NOPs and then an unknown opcode,
each followed by a READ of ID in the same transfer. It checks the replies,
that STICKY stays clear after the NOPs and shows only PROTOCOL_ERROR after
the unknown opcode. It then writes seven unlisted addresses (0x0005,
0x0007, 0x002F, 0x00FF, 0x0FFF, 0x1200, 0xFFFF) and four read-only
registers, and reads each back unchanged. Last, it loads the second profile
and sends two SWITCH writes in one transfer. The second must set
SWITCH_REFUSED, and the first must land at its boundary with no further
switch 120 us later. Outputs are compared with the model throughout.

The case first used the shared task that finds the acceptance boundary
from PROFILE_START, UPDATE_COUNT and STATUS read one after another. A
boundary fell between the reads, the task gave S = 46 against the 47 that
PROFILE_START showed after the acknowledge, and the model then mismatched
from sample 11,256. The case now takes the boundary only from reads
between two equal UPDATE_COUNT values. The task itself is unchanged.

6 Check Failure
===============

The check failed as it must on the ``coverage`` set alone with a raised
threshold (first command, exit 2 from make), and on the merged data of run 2
with a threshold of 99 (second command, exit 1).

.. code-block:: text

   make coverage-report COVERAGE_SETS=coverage COVERAGE_THRESHOLD=97
   FAIL  line coverage 96.1 % below the threshold of 97 %

   tools/coverage_table.py --info merged.info --source rtl --threshold 99
   Line coverage 97.8 % (1790 of 1830 lines), threshold 99 %
   FAIL  line coverage 97.8 % below the threshold of 99 %

``make check-coverage-table`` runs the table on
``tests/cases/coverage_low.info`` (two of four lines hit) and passes only
when the table reports 50.0 % below the threshold. A copy of the lcov file
with one line replaced by ``DA:garbage`` gave ``cannot parse`` and exit 1,
and the first full run reported each case without data by name.

7 Not Run
=========

The planted faults of the selftest set are left out, because their cases
end in ``$fatal`` and write no data. Toggle, branch-expression and
functional coverage were not measured, and the unit benches were not
counted. The figure covers the RTL under the behavioural primitive models,
not the synthesized netlist.
