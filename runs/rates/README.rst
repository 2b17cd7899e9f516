.. ============================================================================
.. README.rst  Full-length rate run of the top-level testbench
.. ============================================================================

====================
Full-Length Rate Run
====================

1 Run
=====

The case ``rates_full`` runs the main sequence of the top-level testbench
(power-up, profile load under bridge stalls, switch, staggered data on all
four inputs) and then 1,000 coefficient updates after the 2,048-sample taps
have filled. Every output sample is compared with the bit-exact model, as in
every other case. The run below was made on commit ``d884b9e``, whose
uncommitted changes at the time touched only ``Makefile`` and two documents.

.. code-block:: text

   make top-rates TOP_BUILD=build/h6_tb TOP_JOBS=2 TOP_RUN_JOBS=2

The target rebuilt the testbench (292 s), ran the ``rates`` set of
``tests/top/top_cases.txt`` two cases at a time and printed the rate lines of
the full run. ``rates_full`` took 540 s of wall time for 10,424 us of
simulated time (19.4 us/s, one process, on a shared machine with a load of
about 10), and the whole target 13 min 53 s. It ended with
``2 passed, 0 failed``.

2 Measurement
=============

The figures are counted from clock edges of the design. Monitors in
``tb_top`` watch the nets ``dp_clk``, ``tick``, ``coef_clk``,
``req_toggle`` and ``done_toggle`` of ``fce_top`` from just before the
profile switch to the end of the traffic, so the switch's updates are in the
window. Each figure is defined below.

=================  ============================================================
Figure             Counted as
=================  ============================================================
Cycles per update  ``coef_clk`` edges between successive changes of the request
                   toggle, as seen at ``coef_clk``
Busy cycles        ``coef_clk`` edges from a change of the request toggle to the
                   change of the completion toggle, request crossing included
Cycles per sample  ``dp_clk`` edges between successive ``tick`` pulses
Ticks per update   ``tick`` pulses between successive requests
Round trip         ``dp_clk`` edges from a request to its completion toggle,
                   before the datapath's synchronizer
Samples with data  samples compared on an output while the model has data from
                   every input, counted in ``tb_bench.cpp``
=================  ============================================================

The case fails when any figure misses its limit. The coefficient limits are
the functional specification's (750 cycles per update in section 2, the
600-cycle limit in section 12.3 and the overrun rule in section 12.2). Each
update interval must be within one cycle of 750 and their sum within one
cycle of 750 per interval. Every sample must take exactly 5 ``dp_clk``
cycles and every update exactly 250 ticks, and the mean sample period must be
within 1 ps of 40 ns. At least 1,000 requests and 250,000 samples with data
per output are required, and COEF_OVERRUNS must read zero with the overrun
bit of STICKY clear. The plusarg ``+busy_limit`` replaces the 600-cycle limit.

3 Results
=========

The measured figures of ``rates_full`` are listed below with their limits.

==========================================  ===============  ================
Figure                                      Measured         Limit
==========================================  ===============  ================
Update requests in the window               1,020            1,000 or more
Completions                                 1,019            one per request
Coefficient cycles per update               750 (750.000)    750
Busy cycles, worst and mean                 532, 532.0       600
COEF_MAX_CYCLES                             530              600
Datapath cycles per sample                  5 to 5           5
Ticks per update                            250 to 250       250
Round trip, worst (dp_clk cycles)           885              1,145
Mean sample period                          40,000.000 ps    40,000 ps
Samples compared per output                 255,673          none
Samples compared with data on every input   252,641          250,000 or more
Mismatches on any output                    0                0
COEF_OVERRUNS, overrun bit of STICKY        0, clear         0, clear
==========================================  ===============  ================

The last request of the window has no completion because the window closes
first. Every update of the window, the switch's included, took 532 busy
cycles, so the count does not depend on the profile or the step. The round
trip of 885 cycles (7.08 us) leaves 260 datapath cycles before the overrun
decision 229 samples after the request. The rate lines of the log are below.

.. code-block:: text

   rates: 1020 update requests and 1019 completions in the coefficient domain, 1000 required
   rates: coef cycles per update 750.000 mean, 750 to 750, specification 750
   rates: coef busy cycles per update 532 worst, 532.0 mean, limit 600, COEF_MAX_CYCLES 530
   rates: dp cycles per sample 5 to 5 over 254968 ticks, specification 5
   rates: ticks per update 250 to 250, completion seen at dp 885 cycles after its request, worst, decision at 1145
   rates: sample period 40000.000 ps, dp_clk 8000.000 ps, coef_clk 13333.333 ps
   rates: 252641 samples compared per output with data on every input, 250000 required
   rates: COEF_OVERRUNS 0, STICKY 00000000, UPDATE_COUNT 1043

The comparison and latency lines of the same log are below.

.. code-block:: text

   transmit pins: inter-port skew 0 ps, period deviation 0 ps
   epoch 0 output 0: 255673 samples compared from n = 4824, 0 mismatches
   epoch 0: 252641, 252641, 252641 and 252641 samples compared with data on every input
   input 0: offset 31, latency 571.925 ns (14.298 samples), range 571.675 to 572.175 ns
   RESULT switch: PASS, 0 failures, 10424 us simulated

The release run (``make release`` in a clean clone of commit ``18df830``)
repeated the rates set with the same figures: 1,020 requests, 750 cycles
per update, 532 busy cycles at worst, 5 datapath cycles per sample, 252,641
samples per output with data on every input, COEF_OVERRUNS 0 and STICKY
clear, and ``rates_bad_busy_limit`` failed as required.

The release 1.1 run (``make release`` in a clean clone of commit
``c4b2bfd``, run 8) repeated the rates set with the line-of-sight RTL and
the same figures: 1,020 requests and 1,019 completions, 750 cycles per
update, 532 busy cycles at worst, 5 datapath cycles per sample, 252,641
samples per output with data on every input, COEF_OVERRUNS 0 and STICKY
clear, and ``rates_bad_busy_limit`` failed as required.

The rates set was run for release 1.2 on commit ``f12d3b9``, whose
line-of-sight products run on the correlation product's multipliers, from
the testbench of ``make top-build TOP_JOBS=2`` with

.. code-block:: text

   python3 tests/top/run_top.py --jobs 1 --limit 3600 --binary build/tb/obj/tb_top \
       --logs build/tb/logs_rates --set rates

which is ``make top-rates`` with its own log folder, so that it could run
beside the switch rate run. ``rates_full`` took 558 s. The figures are those
of the table above but for the busy count and the round trip: 1,020
requests and 1,019 completions, 750 cycles per update, 582 busy cycles at
worst and 582.0 mean against 600, COEF_MAX_CYCLES 580, a round trip of 968
datapath cycles against 1,145, 5 datapath cycles per sample, 252,641
samples per output with data on every input and 0 mismatches,
COEF_OVERRUNS 0 and STICKY clear. ``rates_bad_busy_limit`` failed as
required, with ``coefficient busy cycles 582 above the limit 400``. The
busy line of the log reads

.. code-block:: text

   rates: coef busy cycles per update 582 worst, 582.0 mean, limit 600, COEF_MAX_CYCLES 580

The release 1.2 run of ``make release-runs`` in a clean clone of commit
``cf404b3``, whose RTL equals that of the sign-off image ``7adfe49``, gave
the same figures: 1,019 completions, 252,641 samples compared per output, 582 busy
cycles at worst and 582.0 mean against 600, no overrun and STICKY clear.
The release 1.2 run of ``make release`` in a clean clone of commit
``3c9e7e4``, the RTL of the sign-off image of run 10, gave them again: 1,020
update requests and 1,019 completions, 750 coefficient cycles per update,
582 busy cycles at worst and 582.0 mean, 5 datapath cycles per sample,
252,641 samples compared per output with data on every input, COEF_OVERRUNS
0 and STICKY clear; ``rates_bad_busy_limit`` failed as required.

4 Failure Check
===============

The second case of the set, ``rates_bad_busy_limit``, runs 600 samples with
``+busy_limit=400`` and passes only when it fails with the busy message. In
the run above it printed the line below and was counted as passed.

.. code-block:: text

   FAIL: coefficient busy cycles 532 above the limit 400 (at 363877 ns)

A single run of 600 samples with ``+rate_updates=100``, made by hand on an
earlier build, failed with ``13 update requests, 100 required`` and
``1134 samples compared with data on every input, 25000 required``.

5 Earlier Run and Speed
=======================

A first run on commit ``f3eb6ed`` with the uncommitted changes of that time
opened the window only after the last input had started its data, so the
switch's updates were outside it. The window was moved to before the
switch and the monitors were left out of netlist builds. The table compares
the two runs.

===============================  ==================  ==================
Figure                           First run           Run of section 1
===============================  ==================  ==================
Window starts                    after data start    before the switch
Update requests                  1,009               1,020
Busy cycles, worst               532                 532
Cycles per update, per sample    750, 5              750, 5
Samples with data per output     252,368             252,641
Overruns                         0                   0
Wall time of ``rates_full``      481 s               540 s
===============================  ==================  ==================

A short case (441 us simulated, ``+test=switch +tail_updates=3``) ran at
27.4 us/s on a lightly loaded machine, and cases of about 820 us ran at 17.8
to 22.9 us/s under load. The model took 3.05 us per sample in a separate
timing program built with ``-Os`` as in the testbench, so its passes over
the record add an estimated 1 to 2 s to a full run. A build with
``OPT_FAST=-O2`` ran an 824-us case at 17.8 us/s against 20.6 us/s for the
default ``-Os`` build side by side, so the default build is kept.

6 Not Run or Not Checked
========================

The clocks come from the behavioural PLL models, locked to an exact 25 MHz
reference with no jitter or frequency offset, so the cycle counts show the
RTL's schedule against ideal clocks. The run uses one profile, one data seed,
the default transmitter phases and one switch, with no reset or fault in the
window. An overrun did not occur, so the overrun path is not exercised here.
The monitors read nets inside ``fce_top``, which the netlist build does not
keep, so the rate run was not made on the synthesized netlist, where
``+rate_updates`` fails with ``rate monitors not built in``. The run was made
in a shared working tree and not from a clean clone.
