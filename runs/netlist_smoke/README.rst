.. ============================================================================
.. README.rst  Netlist smoke test record
.. ============================================================================

=========================
Netlist Smoke Test Record
=========================

1 Setup
=======

The synthesized netlist of ``fce_top`` runs in place of the RTL under the
top-level testbench and its model, on the ``switch_short`` case of the ci
set. ``flow/synth.sh`` (``synth_ecp5 -nowidelut``) writes the JSON netlist
into ``build/netlist/synth/``. A second yosys call reads it back, maps the
eight ``$_TBUF_`` cells of the bridge data pins to conditional assigns and
writes the flat netlist with ``write_verilog -noattr``. Verilator builds the
netlist with the testbench, ``tests/top/tb_bench.cpp`` and the model, with
``NETLIST`` defined and ``TB_RTL_PROBES`` left undefined. The testbench
therefore sets the PLL model routes by the netlist's escaped instance names
(``dut.\clocks.pll_a``), and the rate monitors, the coefficient set guard and
the reset-edge monitors, which read nets inside the RTL, are left out.

Every cell of the netlist takes one of the simulation models listed below.

=====================================  =======================  ============================================
Cells                                  Count                    Model
=====================================  =======================  ============================================
LUT4, TRELLIS_FF, CCU2C                20,756, 42,127, 5,566    yosys install, ``common_sim.vh``,
                                                                ``ccu2c_sim.vh``
TRELLIS_DPR16X4                        1,010                    yosys install, ``common_sim.vh``
EHXPLLL, CLKDIVF, DELAYF, IDDRX1F,     4, 3, 12, 6,             ``sim/prims/``, as in the RTL simulation
IDDRX2F, ODDRX2F, ECLKSYNCB,           6, 16, 3, 1
ECLKBRIDGECS
DP16KD, MULT18X18D, DELAYG             102, 96, 10              ``tests/netlist/cells/``
=====================================  =======================  ============================================

``cells_sim.v`` itself is not read. Its DP16KD has parameters only, with no
array and undriven outputs, and MULT18X18D and DELAYG exist in yosys only as
black boxes. The two files that ``cells_sim.v`` includes for the logic cells
are read from ``$(yosys-config --datdir)/ecp5`` instead, and the three
missing cells have models in ``tests/netlist/cells/``. The DP16KD model
follows the packing of yosys's block RAM mapping (``brams_map_16kd.v`` in
the yosys install). It holds 1,024 words of 18 bits, a 9-bit word sits in
the half given by address bit 3, a 36-bit word spans two words with its
upper half on the B data pins, byte enables come on the low address bits,
and each INITVAL row holds sixteen 18-bit words in 20-bit slots. It models
the widths 9, 18 and 36, the three write modes and the output register, and
stops the run on any other width. The MULT18X18D model has the input,
pipeline and output registers selected by the REG parameters. DELAYG
delays by 25 ps per step, the step of the DELAYF model, so the bridge inputs
arrive 2.475 ns after the pins (99 steps), where the RTL simulation takes
them without delay.

The flip-flops start at the value of their REGSET parameter, which synthesis
sets from each register's initial value (1,092 flip-flops start at 1), and
the memories start from their INITVAL parameters, which hold the sine and
inverse-CDF tables read by ``$readmemh`` in the RTL.

2 Run
=====

The target was run twice from the commands below. Run A started from an
empty ``build/netlist/`` on the RTL and testbench of commit ``c47f161``. Run
B was made on commit ``d884b9e``, whose RTL gives seven more flip-flops an
explicit initial value and whose CLKDIVF model no longer raises its output
at time zero. Synthesis of run B gave a netlist identical in text to that of
run A, with the cell counts of section 1, so the two runs differ only in the
CLKDIVF model and the testbench build. Run B was made in two invocations.
The first, with a corrupted expected value in the pass run, synthesized and
built and had to fail (section 4). The second, with the default case,
reused its build. Neither ``tests/netlist/`` nor the include line of the
Makefile was committed at either run.

.. code-block:: text

   make netlist-smoke NETLIST_JOBS=3
   make netlist-smoke NETLIST_CASE="+test=switch +tail_updates=3 +corrupt_expected=40"

Each passing invocation ended with the lines below. The failure line is the
planted fault of the second case, which must be reported.

.. code-block:: text

   FAIL: output 0: 1 mismatches
   netlist-smoke: pass run passed, planted fault reported

The steps took the wall times below, with other builds and place-and-route
runs sharing the machine.

=========================================  ==========  ==========
Step                                       Run A       Run B
=========================================  ==========  ==========
Synthesis, ``flow/synth.sh``               244 s       227 s
Netlist read back and written              9 s         8 s
Verilator build, three jobs                946 s       977 s
``switch_short`` on the netlist            152 s       138 s
``bad_expected_value`` on the netlist      116 s       104 s
Whole target                               1,469 s     1,454 s
=========================================  ==========  ==========

The target runs outside CI, because the Verilator build of the 69,727-cell
netlist alone takes about a quarter of an hour.

3 Result
========

The netlist passed ``switch_short`` bit-exact on all four outputs in both
runs. The summary lines of the log of run B are below.

.. code-block:: text

   transmit pins: inter-port skew 0 ps, period deviation 0 ps
   epoch 0 output 0: 7421 samples compared from n = 4824, 0 mismatches
   epoch 0 output 1: 7421 samples compared from n = 4824, 0 mismatches
   epoch 0 output 2: 7421 samples compared from n = 4824, 0 mismatches
   epoch 0 output 3: 7421 samples compared from n = 4824, 0 mismatches
   input 0: offset 31, latency 571.924 ns (14.298 samples), range 571.675 to 572.175 ns
   RESULT switch: PASS, 0 failures, 491 us simulated

The same case was run on the RTL build of each tree
(``make top-build TOP_BUILD=build/netlist/rtl``), and every figure that the
log gives agrees with the netlist, in run A and in run B. The table
compares the two simulations of run B.

=============================  ==========================  ==========================
Figure                         RTL                         Netlist
=============================  ==========================  ==========================
Result                         pass                        pass
Samples compared per output    7,421, no mismatch          7,421, no mismatch
Latency, inputs 0 to 3 (ns)    571.924, 571.929, 571.929,  571.924, 571.929, 571.929,
                               571.931                     571.931
Transmit pin skew              0 ps                        0 ps
Arrival cycles, rx0 to rx3     2, 2, 4, 3                  2, 2, 4, 3
PROFILE_START of the switch    29                          29
COEF_MAX_CYCLES                530                         530
Simulated time                 491 us                      491 us
Build time                     284 s, two jobs             977 s, three jobs
Run time                       20 s                        138 s
=============================  ==========================  ==========================

In run A the RTL and the netlist both printed sixteen ODDRX2F model notes
(no SCLK edge aligned to ECLK) at 1.42 us, before the transmit pins are
armed. With the CLKDIVF model of run B neither prints them.

The release run (``make release`` in a clean clone of commit ``18df830``)
synthesized the netlist again and repeated both runs: ``switch_short``
compared 7,421 samples per output with no mismatch, with a latency of
571.93 to 571.95 ns on the four inputs, and ``bad_expected_value`` failed
with ``output 0: 1 mismatches``, so the target printed
``netlist-smoke: pass run passed, planted fault reported``.

The release 1.1 run (``make release`` in a clean clone of commit
``c4b2bfd``, run 8) synthesized the netlist with the line-of-sight unit
and repeated both runs with the same outcome: ``switch_short`` compared
7,421 samples per output with no mismatch, with a latency of 571.92 to
571.93 ns on the four inputs, and ``bad_expected_value`` failed with
``output 0: 1 mismatches``.

The release 1.2 run (``make release`` in a clean clone of commit
``3c9e7e4``, the RTL of the sign-off image of run 10) synthesized the
netlist with the pattern logic and the line-of-sight unit of release 1.2
and repeated both runs with the same outcome: ``switch_short`` compared
7,421 samples per output with no mismatch, with a latency of 571.92 to
571.93 ns on the four inputs, and ``bad_expected_value`` failed with
``output 0: 1 mismatches``, so the target printed ``netlist-smoke: pass run
passed, planted fault reported``.

4 Fault Cases
=============

The target runs ``bad_expected_value`` on the netlist after the pass run
and fails unless that case fails with exactly one mismatch on output 0. The
case flips the LSB of one expected sample. Its lines in run B are below.

.. code-block:: text

   expected value of output 0 at n = 9208 corrupted
   output 0 n = 9208: got (-1195, -740) expected (-1195, -739)
   FAIL: output 0: 1 mismatches

One netlist with an altered cell was built and run once by hand, to show
that a netlist fault reaches the comparison. The LUT4
``\core.port[1].scale.mult_signal.b_LUT4_Z`` selects bit 4 of the I or Q
tap sum into the gain multiplier of output 1. Its INIT was changed from
``16'hf0cc`` to ``16'hccf0`` in a copy of the netlist, which swaps I and Q in
that bit. The copy was built with the same rule into
``build/netlist/fault/`` and run on ``switch_short``. The commands were

.. code-block:: text

   make build/netlist/fault/obj/tb_netlist NETLIST_BUILD=build/netlist/fault \
        NETLIST_JOBS=3 -o build/netlist/fault/fce_top_netlist.v
   build/netlist/fault/obj/tb_netlist +case=netlist_switch +test=switch +tail_updates=3

The outcome of both fault cases is listed below.

=======================  ==============================  =======================================  ======
Case                     Fault                           Outcome                                  Wall
=======================  ==============================  =======================================  ======
``bad_expected_value``   one expected LSB flipped        fail, 1 mismatch on output 0 as planted  104 s
altered LUT4             I and Q swapped in one bit of   fail, no offset of input 0 matches over  150 s
                         output 1's multiplier input     samples 7,362 to 7,472 (best candidate
                                                         51 misses)
=======================  ==============================  =======================================  ======

The target itself was also seen to fail. The first invocation of run B
passed ``+corrupt_expected=40`` to the pass run, which then reported
``FAIL: output 0: 1 mismatches`` and ``RESULT switch: FAIL``, and make
stopped with ``netlist.mk:74: netlist-smoke] Error 1`` before the second
case.

The altered netlist fails at the input alignment, which already compares
every output against the model, so the case stops before its per-sample
count. Its noise-only stretch (samples 4,824 to 7,361) matched, as the tap
sums are zero there. A second failure line follows from the saturation
check, which found no model count for update 48 once the comparison had
stopped. The altered netlist is a copy of the netlist of run A, which equals that
of run B, and was built before the DP16KD model
had its final declaration order, which does not change its function.

5 Not Checked
=============

The run is a zero-delay simulation of the netlist before placement. Routed
delays, clock insertion and setup or hold are not simulated, so the test
shows that synthesis kept the function, not that the routed design meets
timing. Only ``switch_short`` and the planted comparison fault are run on the
netlist. The resets, link faults and the arrival sweep are run on the RTL
only.

The DP16KD, MULT18X18D and DELAYG models were written from yosys's own
mapping files and parameter lists, not from the vendor's simulation library.
A misreading that the models share with yosys's mapping would pass here and
show only on the device. The clocking and I/O primitives use the same
behavioural models as the RTL simulation, so the test does not check those
models either. Verilator is a two-state simulator, so unknown values after
reset are not seen here, and flip-flops without an initial value start at
zero in both simulations. Verilator reports combinational loops
(UNOPTFLAT) through the multi-bit nets of the correlation product, the noise
start and the soft-reset decode, which are false loops at the bit level and
cost only speed.
