.. ============================================================================
.. README.rst  Host package against the simulated top level
.. ============================================================================

==================================
Host Package Simulation Record
==================================

1 Runs
======

The host package drove the top-level testbench in host link mode
(``+test=host_link``) on commit ``adebf97`` and its successor, with the
testbench built at -O1. The simulated top level ran at 18 to 21 us of
device time per second of wall time, as review finding R18 assumes. The
runs below were made.

==============================  ====================================================  ===========  ========
Target or command               What ran                                              Wall time    Result
==============================  ====================================================  ===========  ========
``make check-regmap``           interface, package and RTL maps, and the two moved    under 1 s    pass
                                addresses (RTL and interface)
``make host-test``              22 unit tests of the package                          under 1 s    pass
``make host-sim``               the bad guide, then 14 guide commands, three at a     65 s         pass
                                time
load with comparison            profile_short.txt built from channel_short.txt,       29 s         pass
                                loaded, switched, compared (``--compare``)
load with a bad expectation     the same with one expected sample corrupted           29 s         fails as
                                (``+corrupt_expected=40``)                                         it must
``make host-anchor``            keep-out bring-up in device time and with host-time   2 min 19 s   pass
                                waits, restore of the stored and of no calibration
``make host-guide``             every command of the guide                            3 min 33 s   fails,
                                                                                                   3 of 17
``make host-guide``, on         every command of the guide, one at a time, the        5 min 17 s   pass,
``388ffde``                     training through the transmitter side channel                      19 of 19
``make host-sim``, on           the bad guide, then 14 guide commands, two at a       59 s         pass
``388ffde``                     time
==============================  ====================================================  ===========  ========

The comparison run compared 12,673 samples per output, 2,911 of them with
data on every input, with no mismatch, and found a latency of 571.92 ns on
every input. The model took the profile that the testbench decoded from
the package's BURST commands and the switch that it saw at the datapath's
active bank (boundary 37). With one expected sample corrupted it reported
``FAIL: output 0: 1 mismatches`` and the command exited with status 1.

2 Anchor in the Keep-Out
========================

The keep-out run gives the core PLL models a 1 ns keep-out with the
transmit anchor route at 2.25 ns and a transmit insertion delay of 2.1 ns,
the testbench's own anchor_cal_tx_2100 case, whose search stepped PLL A by
-9 and PLL B by 4 (Wobbegong FCE Top-Level Test Plan, section 4.4). The
package's bring-up found the same offsets. With every wait replaced by a
sleep of the host (the planted fault of review finding R18) it read other
maps and left PLL B at 8.

===========================  ==============================  ==========  ==========
Run                          Trials with a fault (x)         PLL A       PLL B
===========================  ==============================  ==========  ==========
device time                  A ``xxxxxxxxx..............x``  -9          4
                             B ``..........xxxxx.....``
host-time waits, first       A ``x.x.x.xxx..............x``  -9          4
version                      B ``..........xxxxx.....``
host-time waits              A ``...xx...................``  -9          8
                             B ``..............x.....``
===========================  ==============================  ==========  ==========

In the first version of the search the write that released the domain was
followed by a read of STICKY for protocol errors, which let about a
microsecond of device time pass before the fault read, so the planted run
still found most faults and the same offsets. The release write is now
checked through the fault read itself, so only the trial's wait separates
the release from the read. The planted run then differs in both maps and in
the PLL B offset, and ``make host-anchor`` fails it. The restore of the
stored calibration in a fresh power-up passed, and the restore of no
calibration stopped with ``restore: anchors: STICKY.TX_ANCHOR_FAULT set``.

3 Windows Cut in Simulation
===========================

Every observation window longer than 50 us is cut to 50 us in simulation,
and the simulation log names each cut (for example ``TX_SLIPS watch:
window of 1 s cut to 5e-05 s in simulation``).

==============================  ==============  ==============
Window                          Board           Simulation
==============================  ==============  ==============
TX_SLIPS watch                  1 s             50 us
lane error check of training    10 ms           50 us
pattern error test              as chosen       at most 50 us
==============================  ==============  ==============

4 Misses and What Was Not Run
=============================

On the first commits ``make host-guide`` failed on three commands. The
bring-up stopped with ``bringup: training: port 0 RX_PATTERN reads pattern
0 after writing 2, the image has no pattern training``, because the RTL did
not yet decode RX_PATTERN, and the restore that reads its constants file
and the PRBS pattern test failed with it. On commit ``388ffde`` the RTL
trains, and the package sets the testbench's link sources through the
simulation transport's side channel (Wobbegong FCE User Guide, section 12).
The guide's bring-up then trained every port in 182 s of wall time with
the default timing of the sources (no lane skew), the restore of its
constants passed, and the three pattern error tests counted 0 errors, 0
errors and the 24 injected errors on data_i.

The FT232H transport was not run, because no board was used. The
prompt and the command of the transmitter control were run only by the
unit tests, without a board. The profile words that the testbench decodes
follow whole commands only, and writes refused while SWITCH_BUSY is set are
not modelled, because the package never writes while a switch is pending.
