.. ============================================================================
.. README.rst  Rate run with profile switches
.. ============================================================================

==============================
Rate Run with Profile Switches
==============================

1 Run
=====

The case ``rates_switch`` runs the main sequence of the top-level testbench
on the short profile and then switches six more times, every 130 updates,
to ``profile_rician_a.txt``, ``profile_rician_b.txt``, the short profile
and the same three again. A switch waits for the acknowledge of the one
before, so each change of engines, each LOS preparation and each step-zero
update of a new profile falls inside the measurement window. After the last
switch the run goes on for 250 updates past the 2,048-sample taps. Every
output sample is compared with the bit-exact model. The monitors and their
limits are those of the rate run of release 1.0 (``runs/rates/``), and each
busy count is also filed under the command of its request (normal,
PREPARE or SWITCH) with the boundary index that the request carries.

.. code-block:: text

   make top-rates-switch TOP_BUILD=build/los_test

The run was made on the release 1.1 working tree while the line-of-sight
RTL and model were uncommitted, from a binary copied out of
``build/los_test/obj`` and run as ``run_top.py --jobs 2 --set rates_switch``.
``rates_switch`` took 827 s of wall time for 11,624 us of simulated time,
and the set ended with ``2 passed, 0 failed``.

The release 1.1 run (``make release`` in a clean clone of commit
``c4b2bfd``, run 8) repeated the set through ``make top-rates-switch`` with
the committed RTL: 1,139 requests and 1,139 completions, 532 busy cycles at
worst over 1,125 normal, 7 prepare and 7 switch updates, 282,647 samples
per output compared, COEF_OVERRUNS 0 and STICKY clear, and
``rates_switch_too_few`` failed as required.

2 Results
=========

The measured figures are listed below with their limits.

==========================================  ===============  ================
Figure                                      Measured         Limit
==========================================  ===============  ================
Profile switches in the window              7                4 or more
Update requests in the window               1,139            1,000 or more
Completions                                 1,139            one per request
Coefficient cycles per update               750 (750.000)    750
Busy cycles, worst and mean                 532, 532.0       600
Busy cycles, worst of 1,125 normal updates  532              600
Busy cycles, worst of 7 PREPARE updates     532              600
Busy cycles, worst of 7 SWITCH updates      532              600
COEF_MAX_CYCLES                             530              600
Datapath cycles per sample                  5 to 5           5
Ticks per update                            250 to 250       250
Round trip, worst (dp_clk cycles)           885              1,145
Samples compared with data on every input   282,647          250,000 or more
Mismatches on any output                    0                0
COEF_OVERRUNS, overrun bit of STICKY        0, clear         0, clear
==========================================  ===============  ================

Every update took 532 busy cycles, as in release 1.0, so neither the LOS
products nor the switches move the completion. The rate lines of the log
are below.

.. code-block:: text

   rates: 1139 update requests and 1139 completions in the coefficient domain, 1000 required
   rates: coef cycles per update 750.000 mean, 750 to 750, specification 750
   rates: coef busy cycles per update 532 worst, 532.0 mean, limit 600, COEF_MAX_CYCLES 530
   rates: dp cycles per sample 5 to 5 over 284923 ticks, specification 5
   rates: ticks per update 250 to 250, completion seen at dp 885 cycles after its request, worst, decision at 1145
   rates: 282647 samples compared per output with data on every input, 250000 required
   rates: COEF_OVERRUNS 0, STICKY 00000000, UPDATE_COUNT 1163
   rates: coef busy cycles worst by command: normal 532 over 1125 updates (boundary 22), prepare 532 over 7 (boundary 21), switch 532 over 7 (boundary 27)

3 Release 1.2
=============

The set was repeated on commit ``f12d3b9``, whose line-of-sight products
run on the correlation product's multipliers and whose phasors are
oscillators of engine 0, lane 0 (functional specification, section 12.4),
from the testbench built by ``make top-build TOP_JOBS=2`` with

.. code-block:: text

   make top-rates-switch TOP_RUN_JOBS=1

``rates_switch`` took 645 s of wall time for 11,624 us of simulated time,
and the set ended with ``2 passed, 0 failed``. The figures are below beside
release 1.1's.

==========================================  ===========  ===========  ================
Figure                                      Release 1.1  Release 1.2  Limit
==========================================  ===========  ===========  ================
Profile switches in the window              7            7            4 or more
Update requests in the window               1,139        1,139        1,000 or more
Completions                                 1,139        1,139        one per request
Coefficient cycles per update               750          750          750
Busy cycles, worst and mean                 532, 532.0   582, 582.0   600
Busy cycles, worst of 1,125 normal updates  532          582          600
Busy cycles, worst of 7 PREPARE updates     532          582          600
Busy cycles, worst of 7 SWITCH updates      532          582          600
COEF_MAX_CYCLES                             530          580          600
Round trip, worst (dp_clk cycles)           885          968          1,145
Samples compared with data on every input   282,647      282,647      250,000 or more
Mismatches on any output                    0            0            0
COEF_OVERRUNS, overrun bit of STICKY        0, clear     0, clear     0, clear
==========================================  ===========  ===========  ================

Every update took 582 busy cycles, 50 more than in release 1.1, which are
the LOS rows of section 12.3 of the functional specification. Switches,
preparations and step-zero updates take the same count, because the LOS
phasors are formed in the update like every oscillator. The margin to the
limit is 18 cycles. ``rates_switch_too_few`` failed as required. The rate
lines of the log are below.

.. code-block:: text

   rates: 1139 update requests and 1139 completions in the coefficient domain, 1000 required
   rates: coef cycles per update 750.000 mean, 750 to 750, specification 750
   rates: coef busy cycles per update 582 worst, 582.0 mean, limit 600, COEF_MAX_CYCLES 580
   rates: dp cycles per sample 5 to 5 over 284869 ticks, specification 5
   rates: ticks per update 250 to 250, completion seen at dp 968 cycles after its request, worst, decision at 1145
   rates: 282647 samples compared per output with data on every input, 250000 required
   rates: COEF_OVERRUNS 0, STICKY 00000000, UPDATE_COUNT 1163
   rates: coef busy cycles worst by command: normal 582 over 1125 updates (boundary 22), prepare 582 over 7 (boundary 21), switch 582 over 7 (boundary 27)

The release 1.2 run of ``make release-runs`` in a clean clone of commit
``cf404b3``, whose RTL equals that of the sign-off image ``7adfe49``, gave
the same figures: 1,139 completions with seven prepare and seven switch updates, 282,647 samples compared per output, 582 busy
cycles at worst and 582.0 mean against 600, no overrun and STICKY clear.
The release 1.2 run of ``make release`` in a clean clone of commit
``3c9e7e4``, the RTL of the sign-off image of run 10, gave them again:
1,139 completions, 582 busy cycles at worst for normal, prepare and switch
updates alike (1,125, 7 and 7 updates), 282,647 samples compared per
output, COEF_OVERRUNS 0 and STICKY clear; ``rates_switch_too_few`` failed
as required.

4 Failure Check
===============

The second case of the set, ``rates_switch_too_few``, runs one switch with
``+rate_switches=4`` and passes only when it fails with the switch count. In
the run above it printed the line below.

.. code-block:: text

   FAIL: 1 prepare and 1 switch updates measured, 4 switches required

5 Not Run or Not Checked
========================

The clocks are the behavioural PLL models' with no jitter. The run used two
Rician profiles and one Rayleigh profile, one data seed and the default
transmitter phases, with no reset or fault in the window, and did not load
the clamp profile, whose COEF_SATURATION sticky bit the traffic monitor
would report. The busy count starts at the request toggle before the
coefficient domain's synchronizer, so a request held back by the phasor
step would show in it, but no such hold occurred (release 1.2 has no such
step). The runs were made in shared working trees and not from a clean
clone.
