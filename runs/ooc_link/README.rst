.. ============================================================================
.. README.rst  Link timing and placement runs
.. ============================================================================

=========================
Link Timing and Placement
=========================

1 Out-of-context timing
=======================

The receive fabric (training, framing, ring and release of one port) and the
transmit fabric (output ring and frame logic) were placed and routed out of
context with ``run.sh``, with the word clocks at 133 MHz and the datapath
clock at 167 MHz, a third above their 100 MHz and 125 MHz targets. The I/O
primitives and the 200 MHz gearbox of ports 2 and 3 cannot be packed out of
context and are covered by the placement run of section 2. The commands per
top and seed were the following.

.. code-block:: sh

   yosys -p "read_slang <rtl> --top ooc_rx; synth_ecp5 -top ooc_rx -json ooc_rx.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed N \
       --json ooc_rx.json --lpf ooc.lpf --lpf-allow-unconstrained

The first run failed on both receive clocks:

.. code-block:: text

   ERROR: Max frequency for clock   'dp_clk': 151.47 MHz (FAIL at 167.00 MHz)
   ERROR: Max frequency for clock 'word_clk': 123.96 MHz (FAIL at 133.01 MHz)

On the word clock the training computed the sampling point and added the
lane trim in one cycle with 32-bit arithmetic. The centre point is now
registered when the edge is found and the trim added in 9-bit arithmetic in
the following state. On the datapath clock the release check subtracted the
pointers, compared, built the enable and selected the sample from the ring's
read port in one cycle. The check cycle, the expected pointer and the enable
and count limits are now registered a cycle ahead, and the ring entry is
registered together with the pointer it belongs to, with the arrival
measured on that registered pointer so the margin rule is unchanged. A
second run reached 164.2 MHz on the datapath clock before the entry was
registered. The results before and after are below (seed 1).

==========  ===========  ==========  ============
Top         Clock        First run   Final
==========  ===========  ==========  ============
ooc_rx      word_clk     123.96 MHz  157.88 MHz
ooc_rx      dp_clk       151.47 MHz  199.32 MHz
ooc_tx      word_clk     not run     241.72 MHz
ooc_tx      dp_clk       not run     483.56 MHz
==========  ===========  ==========  ============

All four seeds meet both targets on both tops.

=====  ==================  ==================  ==================  ==================
Seed   ooc_rx word_clk     ooc_rx dp_clk       ooc_tx word_clk     ooc_tx dp_clk
=====  ==================  ==================  ==================  ==================
1      157.88 MHz          199.32 MHz          241.72 MHz          483.56 MHz
2      155.16 MHz          214.64 MHz          224.92 MHz          380.52 MHz
3      162.81 MHz          203.29 MHz          228.73 MHz          383.29 MHz
4      159.64 MHz          219.68 MHz          223.76 MHz          431.97 MHz
=====  ==================  ==================  ==================  ==================


2 Link placement with the pin plan
==================================

``tests/unit/link/place.sh`` synthesizes the core PLLs, four receive ports
with their release logic and the transmit path under a test top, places and
routes them with the committed pin constraints and packs a bitstream. It
fails unless every PLL, edge-clock synchronizer, bridge and divider lands on
its bel of the clock and reset plan.

2.1 PLL-clocked IDDRX2F
-----------------------

In the first version ports 2 and 3 fed an IDDRX2F with the receive PLL's
200 MHz output as edge clock and its 100 MHz output as system clock. It
placed and routed with every clock met (the slowest receive word clock at
134.35 MHz against 100 MHz) and passed the link testbench at ten clock
phases. Its correctness was nevertheless not shown. The device timing data
holds a check of the IDDRX2F's edge clock against its system clock::

   IOLOGIC:MODE=IDDRX2F  SetupHold  clock posedge CLK  pin posedge ECLK  setup 0  hold 0

nextpnr does not analyse it, and its delay file gives every global and edge
clock connection zero delay::

   (INTERCONNECT \$gbuf\$rx_d.word_clk/CLKO rx_frame\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
   (INTERCONNECT transmit.eclk\$eclk3_0\$buffer/ECLKO tx_clk\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))

The skew between the edge-clock tree and the primary tree at the receive
IOLOGIC can therefore not be bounded, so ports 2 and 3 were moved to X1
gearing on the PLL's 200 MHz output with a gearbox into the 100 MHz word
clock, as the plan prescribes for this case.

2.2 Edge-clock allocation after the change
------------------------------------------

With ports 2 and 3 off the edge clocks, nextpnr gave ports 0 and 1 ECLK0 of
their banks, both dividers asked for CLKDIV0 and packing stopped::

   Info: Promoted 'rx0.receive.divided.eclk' to bank 7 ECLK0.
   Info: Promoted 'rx1.receive.divided.eclk' to bank 6 ECLK0.
   ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI

nextpnr takes the lowest free edge-clock index unless the synchronizer is fed
by an edge-clock bridge, in which case a left-side bridge selects ECLK1.
Port 1's clock now passes through the left bridge, and the run binds as
planned::

   Info: Promoted 'rx0.receive.divided.eclk' to bank 7 ECLK0.
   Info: Promoted 'rx1.receive.divided.eclk' to bank 6 ECLK1.
   Info: Promoted 'transmit.eclk' to bank 3 ECLK0.
   binding as planned

2.3 Final placement (seed 1)
----------------------------

==========================  =============  =========
Clock                       Max frequency  Target
==========================  =============  =========
dp_clk                      140.11 MHz     125 MHz
rx0 word clock              145.22 MHz     100 MHz
rx1 word clock              141.80 MHz     100 MHz
rx2 word clock              140.23 MHz     100 MHz
rx3 word clock              148.57 MHz     100 MHz
rx2 200 MHz gearbox clock   371.75 MHz     200 MHz
rx3 200 MHz gearbox clock   266.67 MHz     200 MHz
tx word clock               165.51 MHz     100 MHz
==========================  =============  =========

The datapath figure is set by the release logic of the test top, where the
four ports' release checks were merged into one flop because the test top
ties every release cycle to the same constant; its path has 5.7 ns of 7.1 ns
in routing. nextpnr lists the gearbox crossings as cross-domain paths, which
it does not check. Their reported delays are 1.40 to 1.42 ns for the words
into the word clock (4.5 ns allowed) and 0.94 to 1.14 ns for the toggle into
the falling 200 MHz edge (2.0 ns allowed). The bitstream packed.


2.4 Receive training after the centred scan
--------------------------------------------

The centred training of release 1.1 (functional specification, section
15.1) lengthened the receive word-clock paths. ``run.sh`` was run again with
its four seeds on the RTL of commit ``859b98f`` and on the training with the
rotation match and the sampling point registered (the commit that carries
this section). The word-clock figures of ``ooc_rx`` are the last that each
seed's log printed.

=====  ========================  ========================
Seed   ``859b98f``               Registered match and point
=====  ========================  ========================
1      122.22 MHz (fail at 133)  170.77 MHz
2      121.40 MHz (fail at 133)  167.70 MHz
3      122.53 MHz (fail at 133)  166.75 MHz
4      118.88 MHz (fail at 133)  167.59 MHz
=====  ========================  ========================

On ``859b98f`` the worst path ran from the sampling point's edge sum
through the centre, the data-lane offset and the trim clamp into the lane
counters (8.2 ns, 3.5 ns of it logic, seed 1). In the full design the
release run's seeds showed a longer one, from the frame lane's input
register through the 16-way rotation match into the search state and the
edge sum (10.2 ns on seed 2, 2.3 ns of it logic), which failed the receive
word clock of port 0 at 98.08 MHz. The rotation is now registered, with the
scan's timer started one cycle late so that every check sees the same block
as before, and the sampling point is registered from the edge sum, which
holds still from the end of the scan, with LOAD waiting one cycle for it.
The wait before each scan is one word shorter (15 words), so a step stays
52 word cycles, a whole number of samples. A first version that kept the
16-word wait made the step 53 cycles, which moved every scan's blocks by
one word against the frame, so the rotation changed by four bits from step
to step and no transition was found at some clock phases. It passed the
link unit bench and failed four top-level CI cases (``link_centre``,
``resets``, ``clock_loss_pll_port``, ``age_rx_reset_35_short``), which pass
with the final version. The bench passed it because the ports still
trained, only later (first lock after 110 to 200 us against 51 to 63 us),
within the bench's 800 us limit, and no check looked at the scan itself.
The bench now times each scan step and fails that version on every port. The transmit figures and the datapath clock of both
tops stayed above 167 MHz.

3 Not checked
=============

* Clock insertion delays: nextpnr models every clock tree with zero delay, so
  no figure here includes them, neither for the gearbox crossings nor for the
  anchors.
* The anchor sampling margins: the routed anchor delays (3.13 to 3.55 ns for
  the transmit anchor, 3.58 to 3.90 ns for the datapath anchor at the test
  top's flop) use up the nominal 2.5 ns and 4 ns margins, so the default
  TX_EDGE_PHASE and DP_EDGE_PHASE do not hold for this placement. They must
  be set from the integrated design's routing.
* The edge-clock to system-clock relation of the IDDRX2F and ODDRX2F cells
  fed by CLKDIVF relies on the device's documented configuration.
* The PLL's dynamic phase step: step size, active edge and direction are
  assumed and only modelled.
* The gearbox and hard-cell control paths are not in the out-of-context runs.
