.. ============================================================================
.. README.rst  Host domain out-of-context and bridge pin runs
.. ============================================================================

=====================================
Host Domain Place and Route Record
=====================================

1 Runs
======

``run.sh`` synthesizes ``host_top`` with Yosys 0.69 (``read_slang``,
``synth_ecp5``) and places and routes it with nextpnr-ecp5 0.11.1 on the
LFE5U-85F-8 in CABGA756 in two ways:

* out of context (``--out-of-context``), with the clocks of ``clocks.py``.
  The host clock is set to 80 MHz, a third above the bridge's 60 MHz, and
  the other clocks to their own rates. The input delays are left out and the
  I/O register attributes removed, since there are no I/O cells.
* in context on the bridge pins of the pin plan (``usb_pin_check``, the host
  domain with every other unit absent), after which ``check_io.py`` checks
  that all thirteen bridge pins carry their I/O registers and the 99-step
  input delay.

Seeds 1 to 4 were run as ``SEED=n runs/ooc_host/run.sh build/host/ooc_seedn``.

2 Results
=========

Every clock passed on every seed. The maximum frequencies after routing are
listed below in MHz.

====  ========  =======  ========  =======  ============  ==================
Seed  usb_clk   dp_clk   coef_clk  tx_clk   rx_clk worst  usb_clk on the pins
====  ========  =======  ========  =======  ============  ==================
1     122.41    322.16   531.63    483.79   291.97        126.06
2     123.49    317.46   470.59    484.03   286.29        120.90
3     126.55    312.99   404.53    560.22   287.27        120.48
4     124.21    318.37   482.63    468.38   296.91        123.99
====  ========  =======  ========  =======  ============  ==================

The host clock's critical path runs from the profile memory's read port
through the register read multiplexer, and the block RAM's clock to output
is half of it.

.. code-block:: text

   Info:   clk-to-q  4.10  4.10 Source profiles.coef_copy.0.0.DOA0
   Info:    routing  1.53  5.63 Net pm_read_data[0] (53,22) -> (51,5)
   Info:      setup  0.00  8.17 Source registers.bus_read_data_TRELLIS_FF_Q.M
   Info: 4.96 ns logic, 3.21 ns routing

The out-of-context design uses the resources below (seed 1).

==============  ======
Resource        Used
==============  ======
LUT4            1,915
Flip-flops      1,747
DP16KD          3
==============  ======

The longest routed crossing paths into the host domain are listed below, in
ns, over the four seeds. They end at the snapshot load registers and the
sticky comparators. They must stay below two host periods (33.3 ns),
because the host loads a word at the second edge after its first
synchronizer flop has taken the toggle, which can happen just after the word
changed.

============  ==========
From          Max delay
============  ==========
dp_clk        5.69
coef_clk      4.42
tx_clk        4.15
rx_clk[i]     1.26
============  ==========

On the pins the packing check reads as follows.

.. code-block:: text

   Info:           TRELLIS_IO:      15/    365     4%
   Info:             SIOLOGIC:      13/    141     9%
   13 pins checked, 0 errors

3 Causes and Fixes
==================

The first pinned runs failed to pack. With synchronous resets, synthesis
folded the bridge state into the set and reset input of the bus release
flop and merged the eight release flops into one, which no pin register can
hold. The I/O flops now have only the asynchronous power-up reset and no
clock enable. An output register drives only its pin, so RD# and OE# also
have fabric copies for the logic. A keep attribute, tried to stop the
merge, stops the packing as well, and the tool packs a tristate register
only behind an instantiated I/O buffer, so the bus release stays a single
fabric flop.

The zero-hold input delay was first asked for by its mode name. The
synthesis front end fills in the default DEL_VALUE of 0, and the tool takes
any DEL_VALUE over the mode, so the inputs had no delay at all. The delay is
now given as 99 steps, 59 for the zero-hold setting and 40 for hold margin,
and ``check_io.py`` reads the step count back from the routed netlist. It
was run once on the earlier netlist and reported all ten inputs at 59 steps.

Out of context, the tool rejects I/O register attributes and the data bus
tristate buffer. The flow removes the attributes and turns the tristate into
logic for that run only.

The table below compares the first and last pinned runs.

==========================  =======================  ===================
Item                        First run                Last run
==========================  =======================  ===================
I/O registers packed        failed at RD#            13 pins, all
Input delay                 0 steps                  99 steps
Bus release register        8 merged, not packable   1 fabric flop
==========================  =======================  ===================

4 Snapshot Fields and Command Drop
==================================

The switch acknowledge and the active bank now travel in the datapath
status snapshot, and the parser gained the idle counter and the host
registers the snapshot and idle-limit registers. ``run.sh`` was run again
on seed 1 only. Every clock passed, and the pinned run reported
``13 pins checked, 0 errors``. The figures before and after are compared
below.

================================  ==========  ==========
Seed 1                            Before      After
================================  ==========  ==========
usb_clk out of context (MHz)      122.41      125.94
usb_clk on the pins (MHz)         126.06      134.17
dp_clk to usb_clk crossing (ns)   5.69        5.35
Flip-flops out of context         1,747       1,907
================================  ==========  ==========

The earlier crossing figure is the worst of four seeds. Seeds 2 to 4 were
not run again.

5 Unchecked Items
=================

The tool does not time paths through the pins and reports no hold figures,
so the bridge budget of the USB bridge timing document is not checked by
any tool. The crossing delays above are reported but not constrained.

6 Release 1.3 Switch Registers
==============================

SWITCH_AT, the TIMED, KEEP and CANCEL bits of CONTROL, the cancel toggle
and STICKY.SWITCH_LATE were added to the registers, and the datapath
snapshot gained the SWITCH_LATE event bit. ``run.sh`` had not been updated
since the LOS memory and the phase-step sequencer joined ``host_top`` and
failed to read the sources, so both now appear in its file list. It was run
on the sources before the change (commit ``61b6c61``) and after it (commit
``a353651``), seeds 1 and 2 each, as ``SEED=n runs/ooc_host/run.sh
<folder>``.

================================  ==================  ==================
Figure                            Before (61b6c61)    After (a353651)
================================  ==================  ==================
LUT4 (synthesis)                  2,991               3,231
TRELLIS_FF (synthesis)            3,335               3,373
usb_clk seed 1 (MHz)              109.81              112.63
usb_clk seed 2 (MHz)              115.14              108.40
usb_clk on the pins, seed 1       115.55              117.86
usb_clk on the pins, seed 2       119.01              114.03
dp_clk seed 1, seed 2 (MHz)       287.19, 307.60      279.10, 302.39
================================  ==================  ==================

Every clock passes on both seeds, and every bridge pin keeps its I/O
register and input delay (``13 pins checked, 0 errors``). The critical
path of seeds 1 (before and after) and 2 (after) runs from the LOS
memory's read port through the register read multiplexer, and of seed 2
before from the command parser's idle counter. The added flip-flops are
SWITCH_AT, the held TIMED and KEEP bits, the cancel toggle and the wider
sticky register, and most of the 240 LUTs are the read multiplexer of
SWITCH_AT and the wider sticky and snapshot words.

.. code-block:: text

   Info: Max frequency for clock   'usb_clk': 108.40 MHz (PASS at 80.00 MHz)    (after, seed 2)
   Info:   clk-to-q  4.10  4.10 Source los_matrices.words.0.0.DOA4
   Info: 5.64 ns logic, 3.59 ns routing

The host unit bench (``make -C tests/unit/host sim``) fails on the sources
before the change as after it, with the same 43,053 errors on seed 1, most
of them torn receive snapshots. Its receive status model predates the
release 1.2 snapshot fields, so it gives no result for this change.

7 SOFT_RESET Across a Host Reset
================================

SOFT_RESET bits 0 to 6 moved from the host reset to the power-up reset
(commit ``a3bdf17``). ``runs/ooc_host/run.sh`` was run on that commit with
seed 1 only. Every clock passes, with usb_clk at 109.84 MHz out of context
(112.63 MHz in section 6) and 105.20 MHz on the pins (117.86 MHz), and the
pin check gave ``13 pins checked, 0 errors``. Seed 2 was not run.
