.. ============================================================================
.. README.rst  Four-state Icarus run of the top level
.. ============================================================================

===========================
Four-State Run Record
===========================

1 Run
=====

The four-state run simulates the whole top level in Icarus Verilog 13,
applies the power-up and PLL lock resets, and then checks that no control
output carries an unknown value. The netlist starts as the device does
after configuration: every register and RAM word takes the RTL's initial
value, and one without an initial value starts at zero, which is the ECP5's
configuration value. It was run on commit ``0527121`` with the command
below, and with the two other starting states named in section 3.

.. code-block:: text

   make fourstate

The target took about 2 minutes and passed. It first runs the bad input of
section 3 and requires it to fail. The target is not part of ``make ci``.
Earlier runs of this record, on commit ``c47f161``, started from an
all-unknown netlist and failed, and section 4 gives what that reading
leaves unknown.

2 Method
========

Yosys reads the RTL with ``read_slang`` as in synthesis but without
``SYNTHESIS`` defined, so the multipliers and the bridge input delays take
the behavioural branches that the top-level testbench also uses. After
``proc`` the multiplexers are expanded (``pmuxtree``, ``bwmuxmap``), so an
unknown select gives an unknown result instead of the first branch.
``tests/fourstate/drop_init.py --configuration`` then gives every register
without an initial value, and every unknown bit of a RAM or initial value,
the value zero in the RTLIL (1,426 registers), and ``write_verilog`` writes
the netlist that Icarus runs with the primitive models of ``sim/prims/``.
Without options the script drops every initial value and clears every
RAM, and ``--keep-registers --keep-rams`` keeps only the RTL's own.

The testbench ``tests/fourstate/tb_fourstate.sv`` loads zero into the host
power-up counter, which is the host domain's power-up reset, after the
netlist's own initial values. The behavioural PLLs start unlocked, so the
datapath, coefficient and transmit resets are asserted until lock. The
stimulus is listed below.

===============  ==============================================================
Input            Stimulus
===============  ==============================================================
ref_clk          25 MHz
usb_clk          60 MHz, first edge at 3.1 ns
rx ports 0-3     framed traffic, a sample counter on I and its complement on Q,
                 forwarded clock 0, 1250, 2400 and 150 ps after the data edge
USB bridge       31 READ commands once the checks start, replies taken at once
===============  ==============================================================

The checks start 2 us after the host, datapath and coefficient resets have
been released and last 20 us. They are listed below. A check that finds an
unknown value fails the run, and so does a missing reply.

===================  ===================================  ========================================
Group                Signals                              Sampled
===================  ===================================  ========================================
LVDS outputs         clock, frame, I and Q of all ports   every change and every bridge clock
Bridge control       RD#, WR#, OE#, SIWU, ``data_hiz``    every bridge clock
Status words         ``dp``, ``coef``, ``tx``, ``rx``     every bridge clock, at the snapshot inputs
Register reads       0x0000, 0x0002 to 0x0004, 0x0008     once each, over the bridge
                     to 0x0022
===================  ===================================  ========================================

3 Results
=========

The runs on commit ``0527121`` are listed below. The configuration start is
the target. The RTL-only start keeps the RTL's initial values and leaves
every other register and RAM word unknown, so it shows whether the design
relies on a zero that the RTL does not state. The bare start drops every
initial value. Each ran in its own build folder with ``FOURSTATE_BUILD``
and ``FOURSTATE_KEEP`` set as shown.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 14 14

   * - Start (``FOURSTATE_KEEP``)
     - Bridge pins
     - LVDS outputs
     - Unknown status samples
     - Unknown register words
     - Outcome
   * - configuration (``--configuration``, the target)
     - defined
     - defined
     - 0 of 1,200
     - 0 of 31
     - pass
   * - RTL initial values only (``--keep-registers --keep-rams``)
     - defined
     - defined
     - 0 of 1,200
     - 0 of 31
     - pass
   * - bare (empty)
     - defined
     - frame and data unknown
     - 1,200 of 1,200
     - 24 of 31
     - fail, listed miss
   * - bare, host power-up left out (``+skip_power_up``)
     - unknown
     - unknown
     - all
     - no reply
     - fail, as the target requires

The end of the target's log reads:

.. code-block:: text

   status words at the end: dp 080390901000000080000000000000003 coef 1006400000000 tx 100000003
                            rx 8dc0004000000003200000000000001400000000000233000100000000
   checked 1200 bridge clocks from 6244597 ps to 26244597 ps, 31 register reads
   unknown: 0 pin events, 0 status samples, 0 register words
   PASS tb_fourstate

The run with the host power-up left out, on the bare netlist, shows the
check failing on a bad input. The host domain never leaves reset, and the
bridge pins are reported unknown from the first checked clock. It runs on
the bare netlist because Icarus takes an unknown asynchronous reset as
released, so with the configuration start the same run reports nothing.

``drop_init.py`` was seen to stop on a file that is not RTLIL
(``tests/cases/link_lint_bad.sv``), on a memory cell without ``INIT`` and,
with ``--configuration``, on an initial value it cannot parse.

The release run (``make release`` in a clean clone of commit ``18df830``)
repeated the target with the same outcome: the bare netlist with the host
power-up skipped failed as required, and the configuration start reported
0 unknown pin events, status samples and register words.

The release 1.1 run (``make release`` in a clean clone of commit
``c4b2bfd``, run 8) repeated the target on the release 1.1 RTL with the
same outcome: ``skip_power_up: failed as expected`` and ``unknown: 0 pin
events, 0 status samples, 0 register words``.

The release 1.2 run (``make release`` in a clean clone of commit
``3c9e7e4``, the RTL of the sign-off image of run 10) repeated the target
on the release 1.2 RTL, with the pattern logic, with the same outcome: the
bare netlist with the host power-up skipped failed as required (``unknown:
10400 pin events, 1200 status samples``), and the configuration start
checked 1,200 bridge clocks and 31 register reads and printed ``unknown: 0
pin events, 0 status samples, 0 register words`` and ``PASS tb_fourstate``.

4 Causes
========

The bare start fails because the design keeps its power-up-only state in
configuration initial values and gives it no reset, as section 5.5 of the
clock and reset plan states for toggle senders and ring pointers. The
device can never start in that state, so the bare reading is kept as a
listed miss and not as the check. Traced from a value dump of the whole
design, the unknown values fall into the groups below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Group
     - Registers
     - Reaches
   * - power-up-only state
     - status snapshot toggles, toggle receivers, switch control toggles,
       ring pointers, frame-error and lock counters, saturation counters,
       datapath timing until anchored, transmit alignment and frame cycle
     - status words, most registers, LVDS frame
   * - datapath state without a reset
     - tap trees, delay lines, interpolators, Doppler memories, noise seed
     - LVDS data, until a profile start
   * - first-edge flops without an RTL initial value
     - ``clock_lost``, ``soft_reset_q``, the parser strobes, the framing and
       lock flags, the coefficient issue and valid pipeline, ``out_valid``
     - receive reset, counters, coefficient status
   * - simulation model
     - CLKDIVF raised its output at time zero, clocking the fabric before
       the initial values had settled
     - transmit status, STATUS, STICKY

The third group failed the RTL-only start with 19 of 31 registers unknown,
and commit ``0527121`` gave those flops their configuration value of zero
in the RTL. The synthesized netlist of that commit is identical in cells,
parameters, connections and nets to the one of ``3abde35``. The fourth
group failed the configuration start with three registers unknown until
the model was fixed in the same commit.

5 Icarus Elaboration
====================

Icarus 13 could not elaborate the top level before this run. The table
below lists what stopped it and the change made, each with the function
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Icarus limitation
     - Change
   * - ``corr_product.sv``
     - select within a packed element at a variable index
     - size cast of the shifted element
   * - ``corr_product.sv``
     - member of an element of an unpacked struct array
     - copies of stages 4 to 6, the op field reset as a part-select
   * - ``corr_product.sv``
     - enum value from a conditional operator
     - if and else
   * - ``coef_top.sv``
     - select within a packed element at a variable index
     - local copy of the row's clamp flags
   * - ``noise_gen.sv``
     - select within a packed element at a variable index
     - the two parts as a generate loop
   * - ``noise_gen.sv``
     - string parameter bound to the caller's string parameter
     - ``TABLE_FILE`` untyped
   * - ``fce_top.sv``, ``host_top.sv``, ``host_regs.sv``
     - packed array parameter
     - ``RELEASE_DEFAULT`` as 12 bits

After the changes ``iverilog -g2012`` elaborates ``fce_top`` with
``sim/prims/*.sv`` without an error. On the working tree of that moment
(based on ``02aff7c``) ``make lint`` passed, and the top-level testbench's
``ci`` and ``selftest`` sets passed bit-exact with 13 passed, 0 failed:

.. code-block:: text

   make top-build TOP_BUILD=build/h1_tb TOP_JOBS=2
   python3 tests/top/run_top.py --jobs 2 --binary build/h1_tb/obj/tb_top \
       --logs build/h1_tb/logs --set ci --set selftest

The coefficient unit bench (``tests/unit/coef``, built with two jobs)
passed with 85 updates and 7,296 slope checks. Two Yosys equivalence
attempts on ``corr_product`` against its previous text (``equiv_simple``
and ``equiv_induct``, then ``equiv_struct`` and ``equiv_simple``) were
stopped after 35 and 5 minutes without a result, so the function rests on
these tests. ``synth_ecp5`` of ``noise_gen`` alone gives 1,252 flip-flops
before and after and 1,176 LUT4 against 1,171 before. The coarse cell
counts of ``coef_top`` (``synth -run begin:fine``) are unchanged.

6 Not Checked
=============

The run leaves the following unchecked.

* The ECP5-mapped netlist, the MULT18X18D and DELAYG cells and the routed
  design. The netlist is Yosys's generic one after ``proc``.
* The primitive models of ``sim/prims/``, which keep their own initial
  state, and the six ROM tables.
* Flip-flops with an asynchronous reset are written as ``if (reset)``, so
  an unknown reset takes the other branch and an unknown reset source
  goes unseen.
* The datapath state without a reset stays unknown until a profile start.
  Its output enables keep it off the pins, and no profile is loaded.
* Soft resets, resets in mid-traffic, profile loads and switches, link
  faults, drifting transmitter clocks and the profile window (0x1000 to
  0x10FF).
* The ODDRX2F model's 16 messages that no system clock edge was aligned to
  the edge clock, all at 1,344,375 ps before the resets ended, are not
  counted as failures.
