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

2.5 Pattern mode, data-lane training and test patterns
-------------------------------------------------------

Release 1.2 adds the receive pattern mode, the data-lane training with
stored skews, the two lane checkers per port and the transmit test patterns
(functional specification, sections 15.5 to 16). ``run.sh`` now reads the
new files and gives the pattern settings, toggles and results as ports of
the two tops, so that nothing is trimmed away. It was run with its four
seeds on commit ``fb148bc``. Every seed meets both clocks on both tops.

=====  ==================  ==================  ==================  ==================
Seed   ooc_rx word_clk     ooc_rx dp_clk       ooc_tx word_clk     ooc_tx dp_clk
=====  ==================  ==================  ==================  ==================
1      147.62 MHz          232.34 MHz          181.88 MHz          475.06 MHz
2      147.12 MHz          231.80 MHz          215.89 MHz          421.76 MHz
3      151.58 MHz          232.23 MHz          184.43 MHz          463.39 MHz
4      151.84 MHz          256.28 MHz          191.17 MHz          426.26 MHz
=====  ==================  ==================  ==================  ==================

The receive word clock lost 20 MHz against section 2.4 (147.1 MHz at worst
against 166.8 MHz) and keeps 14 MHz over the 133 MHz target. Its worst path
on seed 2 is still the training's own step 4, from the registered centre
through the data-lane offset and the trim clamp into the lane counters
(6.79 ns, 3.90 ns of it routing), which the pattern logic has lengthened by
making the port larger and spreading it. The skew arithmetic is formed one bit a cycle,
the window position of the data lanes and the checkers' error weights are
registered, and the ramp and fixed-word signatures are registered before the
scan's decision, so none of the new logic is on the path. The datapath clock
of ``ooc_rx`` is unchanged, because the release logic did not change.

The new logic is larger than its budget of 2,000 LUTs for the whole change.
The table below gives ``synth_ecp5 -nowidelut`` cell counts before and after
(the base is commit ``42db991``). A CCU2C counts as two LUTs.

=================================  ==============  ==============  ===========
Top                                Before          After           Growth
=================================  ==============  ==============  ===========
ooc_rx, one port: LUT4, CCU2C      553, 131        1,141, 186      698 LUTs
ooc_rx, one port: flip-flops       582             1,082           500
ooc_tx, four ports: LUT4, CCU2C    269, 22         507, 54         302 LUTs
fce_top, ``flow/synth.sh``: LUT4   21,795          25,364          3,569
fce_top: CCU2C                     5,784           6,056           272
fce_top: TRELLIS_DPR16X4           1,123           1,131           8
fce_top: flip-flops                43,056          46,761          3,705
=================================  ==============  ==============  ===========

The whole change grows the design by 4,113 LUTs and 8 distributed RAM cells,
2,792 in the four receive ports, 302 in the transmit patterns and about
1,020 in the host registers, most of the last in the read multiplexer of
the new 32-bit registers. Within a receive port the two checkers with their
32-bit counters take about 200 LUTs, the data-lane scan, bit-offset search,
placement and restarts the rest. Two changes were measured on the way: the
host's comparison of 96 counter bits per port for the sticky bits was
replaced by event bits in the receive snapshot (325 LUT4 fewer), and the
fixed words are read back from a distributed RAM copy (207 LUT4 fewer). The
one-bit-a-cycle arithmetic took 8 CCU2C but no LUT4 off a port.

2.6 Registered lane checkers and offsets to +2
----------------------------------------------

A full-device place and route of the integrated design with this logic at
commit ``391cc0f`` (a diagnosis run, seed 1, not a sign-off run) failed the
word clock of receive port 2 at 95.1 MHz, with ports 0 and 1 at 103.2 and
105.5 MHz. The worst path left the port's input word register beside the
pins, crossed the lane window and the checker's nibble compare, and ended
in the checker's run of good samples, with most of its delay in routing::

   rx_port2.lane_word (X4/Y19) -> checkers[2].lane_checker nibble logic (X20/Y49)
   -> sample_zero, lsb_last, sample_error -> clean_run (X45/Y76)
   1.84 ns logic, 8.68 ns routing, 10.5 ns

The placer had pulled the checkers towards the middle of the die, so the
path from the pins reached them through two long routes with the checker's
whole decision between. Each checker now registers its nibble, position, pattern and
restart at its input and is split into compare, sample and lock stages, so
the lane words reach it flop to flop and its decision logic stays local.
The PRBS-15 generator is fed at the lock stage and predicts from the bits
11 to 15 places back, so it follows the lock decision exactly as before,
three cycles later. The checker alone, synthesized with ``synth_ecp5
-nowidelut``, has at most three LUT4 levels between flops against six
before, counted on the netlist from flop to flop. A pass is held off while
a restart runs down the stages, so that a D5 candidate never takes the run
of the one before it. The single-stage checker let a lane whose eighth good
sample was the last of a candidate keep the next candidate. The trimmed settings of step 4 are also
registered a cycle before LOAD, which takes the trim clamp off the path
into the lane counters that section 2.5 found worst. No region was added.

The bit offsets were extended to -1 to +2 at the same time (functional
specification, section 15.7). The lane window keeps 12 bits, because those
offsets with a slip of 0 or 1 use window bits 3 to 10.

``run.sh`` was run with its four seeds on commit ``7fe3062``. Every seed
meets both clocks on both tops. The transmit figures
are those of section 2.5, because the transmit logic did not change.

=====  ==================  ==================  ==================  ==================
Seed   ooc_rx word_clk     ooc_rx dp_clk       ooc_tx word_clk     ooc_tx dp_clk
=====  ==================  ==================  ==================  ==================
1      161.58 MHz          231.59 MHz          181.88 MHz          475.06 MHz
2      165.76 MHz          249.31 MHz          215.89 MHz          421.76 MHz
3      167.76 MHz          263.71 MHz          184.43 MHz          463.39 MHz
4      173.58 MHz          248.51 MHz          191.17 MHz          426.26 MHz
=====  ==================  ==================  ==================  ==================

The receive word clock gains 14 to 22 MHz on every seed against section
2.5. Its worst paths no longer touch the checkers. On seeds 2 and 3 they run
from the registered pattern settings through the LOAD choice into the lane
counters (5.96 to 6.03 ns, 4.47 to 4.60 ns of it routing), and on seed 1
from the training state into the reset of the sample register (6.19 ns).

The table below gives the ``synth_ecp5 -nowidelut`` cell counts of
``ooc_rx`` (one port) on commit ``569e1b1`` and after the change.

=================  ==============  ==============  ===========
Cell               Before          After           Growth
=================  ==============  ==============  ===========
LUT4               1,141           1,153           12
CCU2C              186             186             0
TRELLIS_FF         1,082           1,195           113
TRELLIS_DPR16X4    9               9               0
=================  ==============  ==============  ===========

The flops are the checker stages and the registered settings. The pattern
logic of release 1.2 is still about 4,100 LUTs against its budget of 2,000,
and no further cut was made.

A second full-device diagnosis run on the same checker at commit ``fda71e9``
(seeds 1 and 2, not sign-off runs) showed the same checker cone as the worst path of
ports 0 and 2, and two more paths. In port 2 the word comparisons of the
training request reached the checker's error weight through the count
enable (2.12 ns logic, 7.59 ns routing). The request is now registered for
the count and the restart, which take it one word cycle after the setting,
while LOAD, which waits for settled settings, uses it directly. In the
transmit fabric the domain reset reached the slip counter's enable through
the read and primed logic (0.94 ns logic, 8.42 ns routing), because the
reset's fanout had grown with the four pattern generators. The generators
now clear their pattern from aligned alone, which every reset clears, and
the slip is registered before the count. ``run.sh`` with seed 1 on commit
``609b14c`` gave 180.60 MHz (word clock) and 263.23 MHz (datapath) on
``ooc_rx`` and 187.34 and 474.83 MHz on ``ooc_tx``. Seeds 2 to 4 were not
run on that commit, and neither change has been placed in the full design.

2.7 PLACE_FAILED and the own-result wait; clocks without an LPF
---------------------------------------------------------------

Commit ``3c9e7e4`` clears PLACE_FAILED when a placement from stored skews
ends and ends the wait after a port's own result a cycle after its load
(functional specification, section 15.7), which adds one flop per port.
``run.sh`` now gives the two clock targets in ``clocks.py``, a pre-pack
script, instead of an LPF with ``--lpf-allow-unconstrained``: nextpnr
refuses an LPF that leaves a port without a LOCATE unless that option is
given, and the option is one of the waivers that ``make check-flow``
refuses, which now also reads the scripts in ``runs/`` and the unit
benches' folders. On the unchanged script it failed with
``runs/ooc_link/run.sh:32: --lpf-allow-unconstrained is not allowed``. The
figures of sections 1 to 2.6 came from runs with that option, which waives
only the missing pin locations of these pinless tops. Both ways of giving
the clocks constrain the same two nets: ``ooc_tx`` seed 1, whose RTL did
not change since commit ``609b14c``, gave the same 187.34 MHz and
474.83 MHz as in section 2.6.

``run.sh`` was run with its four seeds on the RTL of commit ``3c9e7e4``.
Every seed meets both clocks on both tops.

=====  ==================  ==================  ==================  ==================
Seed   ooc_rx word_clk     ooc_rx dp_clk       ooc_tx word_clk     ooc_tx dp_clk
=====  ==================  ==================  ==================  ==================
1      177.24 MHz          259.20 MHz          187.34 MHz          474.83 MHz
2      163.32 MHz          236.35 MHz          198.89 MHz          462.32 MHz
3      175.13 MHz          256.94 MHz          193.01 MHz          386.85 MHz
4      171.50 MHz          250.44 MHz          188.43 MHz          435.35 MHz
=====  ==================  ==================  ==================  ==================

The receive word clock keeps 30 MHz over its 133 MHz target at worst
(seed 2), where the worst path runs from the data-lane scan's signature
through the consistency check and the next-step decision into the edge sum
(6.12 ns, 4.61 ns of it routing). ``ooc_rx`` has 1,197 flip-flops against
1,195 in section 2.6. Its LUT4 count, 1,351, comes from ``run.sh``'s
``synth_ecp5`` with wide multiplexers and is not comparable with the
``-nowidelut`` counts above.

2.8 Register stages on the closest control paths
-------------------------------------------------

The sign-off run of release 1.2 (Full Place and Route Record, Run 10,
section 2) ended with two control paths closest to their clocks. In the
datapath, a receive release's clock-lost flag reached the released sample
in 7.00 ns of 8.0 ns, 2.10 ns of it on one route from the flag, which the
placer keeps beside the receive port whose reset it drives, to the release
logic. In the receive word clock of port 2, the registered pattern setting
reached the training state through the data-lane scan's verdict in
9.27 ns of 10 ns, 7.61 ns of it routing. Commit ``de18cb5`` takes the flag
into the release check through a flop of its own (``lost_seen``), and
commit ``48f296f`` registers the data-lane verdict (``lane_clean``) a cycle
ahead, from the block before its register. Neither stage moves a cycle at
the ports. A stopped clock fails the release check on its stalled ring
pointer some 25 datapath cycles before the flag rises, and the port stays
unlocked through its whole training after the flag falls, so the flag's
extra cycle never decides a check. The verdict is read only at the end of
a scan, and its pattern, signature and flags hold still from the last check
before it, so the registered value equals the one that it replaces.

On the new RTL ``make top-ci`` gave ``26 passed, 0 failed``, ``make
top-lanes`` gave ``39 passed, 0 failed`` (ten of them with their expected
failure) and ``make link-unit`` gave ``1014 passed, 0 failed, 0 listed
misses`` with its planted faults caught. Twelve top-level cases that stop a
clock, lose a link or train the data lanes (link_loss,
clock_loss_pll_port, lanes_clock_loss, age_link_loss_35, lanes_ramp_short,
lanes_frame_move_short, resets, link_centre, age_rx_reset_35_short,
lanes_word_a, lanes_ramp_a and lanes_resets) were also run on a testbench
built from ``34f584f``. Each log gives every enable, training end and
trained skew with its time in ns, and each equals its log on the new RTL
line for line except for Verilator's closing lines of run time. The mute
and training figures of the functional specification therefore stand
unchanged.

``run.sh`` now also writes a delay file per top and seed, and ``paths.py``
reads from it the worst path between two groups of flops, named by regular
expressions on their instances. On the RTL of ``34f584f``, seed 2, it gave
the 6.12 ns of the word clock's critical path and the 4.23 ns of the
datapath's exactly as nextpnr printed them. It fails when a group matches
no flop or no path joins a pair. On the new RTL the old datapath pair
printed ``paths: no path from release_ring\.clock_lost to
release_ring\.sample_`` and exited with status 1. The commands were the
following, with the setting group ``train\.(setting_used|skew_valid)_``,
because synthesis names the flop of bit 62 after ``skew_valid``.

.. code-block:: sh

   SEEDS=N bash runs/ooc_link/run.sh OUT
   python3 runs/ooc_link/paths.py OUT/ooc_rx.seedN.sdf 'release_ring\.clock_lost' 'release_ring\.lost_seen' \
       'release_ring\.lost_seen' 'release_ring\.sample_' ...

``run.sh`` was run on seeds 1 to 4 on the RTL of ``34f584f`` (before) and
of ``48f296f`` (after), two runs at a time. Every seed meets both clocks on
both tops. The table below gives the delay of each path and, in
parentheses, its slack against the out-of-context periods of 5.99 ns
(167 MHz) and 7.52 ns (133 MHz). After the change each path is two stages,
and the later figure is the worse stage's.

=====  ==================  ==================  ==================  ==================
Seed   Flag to sample,     Flag path, after    Setting to state,   Setting path,
       before                                  before              after
=====  ==================  ==================  ==================  ==================
1      3.25 ns (2.74)      3.72 ns (2.27)      4.56 ns (2.96)      4.21 ns (3.31)
2      4.16 ns (1.83)      4.04 ns (1.95)      4.63 ns (2.89)      4.10 ns (3.42)
3      3.77 ns (2.22)      3.49 ns (2.50)      4.60 ns (2.92)      4.54 ns (2.98)
4      3.39 ns (2.60)      3.76 ns (2.23)      4.66 ns (2.86)      4.39 ns (3.13)
=====  ==================  ==================  ==================  ==================

The stages after the change are listed below with their range over the four
seeds.

==============================================  ==================
Stage                                           Delay, seeds 1 to 4
==============================================  ==================
``clock_lost`` to ``lost_seen``                 1.38 to 2.17 ns
``lost_seen`` to ``sample``                     3.49 to 4.04 ns
``setting_used`` to ``lane_clean``              4.02 to 4.54 ns
``lane_clean`` to ``state``                     3.89 to 4.39 ns
``skew_valid`` to ``state``                     1.60 to 2.28 ns
``lane_clean`` to ``edge_sum``                  3.94 to 4.67 ns
==============================================  ==================

Out of context the flag path gains nothing, because ``ooc_rx`` has no
receive port reset to pull the flag away, so its stage after the flag is
the same release logic as before (3.49 to 4.04 ns against 3.25 to
4.16 ns). The setting path gains 0.06 to 0.53 ns. The data-lane scan's
paths into the edge sum (``lane_signature`` or ``lane_block_q`` to
``edge_sum``, 5.27 to 6.12 ns), which set the word clock on seed 2 before,
now start at ``lane_clean`` (3.94 to 4.67 ns). After the change the word
clock's worst path runs on seeds 1 and 4 from the frame lane's registered
rotation through the frame scan's verdict into the edge sum (5.79 and
5.53 ns), which is the next path of this kind, and on seeds 2 and 3 through
the frame lane's history into the rotation register and through the lane
counters into the step (5.64 and 5.71 ns). The figures per seed are below.

=====  ==================  ==================  ==================  ==================
Seed   ooc_rx word_clk,    ooc_rx dp_clk,      ooc_rx word_clk,    ooc_rx dp_clk,
       before              before              after               after
=====  ==================  ==================  ==================  ==================
1      177.24 MHz          259.20 MHz          172.83 MHz          250.50 MHz
2      163.32 MHz          236.35 MHz          177.15 MHz          247.65 MHz
3      175.13 MHz          256.94 MHz          175.04 MHz          260.08 MHz
4      171.50 MHz          250.44 MHz          180.96 MHz          256.94 MHz
=====  ==================  ==================  ==================  ==================

The new verdict flop takes the data lane's newest word straight from the
port's input register, through a 16-bit comparison, which is the same kind
of path as the frame lane's registered rotation match from the same
register. ``ooc_rx`` takes its words from pins and does not time it. The
transmit figures equal those of section 2.7, because the transmit logic did
not change.


2.9 Full-device diagnosis run of the two stages
-----------------------------------------------

``make pnr SEED=1`` and ``make sdf SEED=1`` were run once on the RTL of
commit ``48f296f``, which differs from that of run 10 (commit ``3c9e7e4``) by
the two stages of section 2.8 alone. It is a diagnosis run on seed 1, not
a sign-off run, and seeds 2 to 4 were not run. Every clock and every
bounded crossing was met, with no hold violation reported, and router1
took 1,252 s. The receive word clocks reached 126.5, 143.1, 116.3 and
135.9 MHz (run 10, seed 1: 110.9, 114.3, 107.9 and 118.0 MHz), the
datapath 143.6 MHz (142.9 MHz) and the coefficient clock 91.3 MHz
(93.6 MHz).

``paths.py`` read the same pairs from this run's delay file and from the
delay file of run 10, seed 1. On the latter it gave the two paths of run
10's report, 7.00 ns on port 1 and 9.27 ns on port 2. The table gives, per
port, the old path on run 10 and its two stages on this run.

====  ================  ===================  ================  ======================  ====================
Port  Flag to sample,   Flag to lost_seen,   Setting to        Setting to lane_clean,  Input word to
      run 10            lost_seen to sample  state, run 10     lane_clean to state     lane_clean
====  ================  ===================  ================  ======================  ====================
0     6.95 ns           3.13, 5.95 ns        8.61 ns           6.00, 5.50 ns           not a flop
1     7.00 ns           3.71, 5.69 ns        8.17 ns           5.12, 5.88 ns           not a flop
2     6.13 ns           3.02, 5.85 ns        9.27 ns           6.94, 5.06 ns           4.55 ns
3     5.20 ns           0.98, 5.55 ns        7.32 ns           5.15, 4.53 ns           5.11 ns
====  ================  ===================  ================  ======================  ====================

The worst stage leaves 2.05 ns of the datapath's 8 ns (1.00 ns on run 10)
and 3.06 ns of the word clock's 10 ns (0.73 ns on run 10). The input word
of ports 0 and 1 comes from the IDDRX2F, whose output register is not a
flop cell of the delay file, so their path into ``lane_clean`` was not
read. Run 10 took that word into ``lane_block_q`` in 2.91 and 3.13 ns on
ports 2 and 3.

The closest paths of this run are elsewhere. On the datapath a receive
release's quasi-static release cycle reaches the mute event through the
release check (6.96 ns, 5.85 ns of it routing, port 0):

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source receive_release[0].release_port.release_used_TRELLIS_FF_Q.Q
   Info:    routing  3.02  4.26 Net receive_release[0].release_port.margin_fault_LUT4_Z_B[1] (55,79) -> (32,41)
   Info:      setup  0.00  6.96 Source receive_release[0].release_port.mute_event_TRELLIS_FF_Q.DI

On the word clock of port 2 the input word reaches the frame error count
through the frame check and the error window (8.60 ns, 7.30 ns of it
routing), a path from the input word register like the one of section 2.6:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source rx_port2.lane_word_TRELLIS_FF_Q_3.Q
   Info:    routing  2.69  3.09 Net rx_port2.lane_word[0] (5,19) -> (37,41)
   Info:      setup  0.00  8.60 Source rx_port2.train.error_count_TRELLIS_FF_Q.CE

The commands for the full design, which a sign-off run can repeat on each
seed, name each port's stages as below (port 2 shown).

.. code-block:: sh

   python3 runs/ooc_link/paths.py build/pnr/seedN/routed.sdf \
       'receive_release\[2\]\.release_port\.clock_lost_' 'receive_release\[2\]\.release_port\.lost_seen_' \
       'receive_release\[2\]\.release_port\.lost_seen_' 'receive_release\[2\]\.release_port\.sample_' \
       'rx_port2\.train\.(setting_used|skew_valid)_' 'rx_port2\.train\.lane_clean_' \
       'rx_port2\.train\.lane_clean_' 'rx_port2\.train\.state_' \
       'rx_port2\.lane_word_' 'rx_port2\.train\.lane_clean_'


2.10 Frame-error count a word cycle later
-----------------------------------------

A trial place and route of the full design on the RTL of the section 2.8
stages and the release 1.3 switch (all four seeds, not a sign-off run) put
the worst path of the receive word clock of every port into the enable of
the frame-error counter, whose 32 flops the placer keeps beside the host
registers that read it. On seed 4 the path ran from ``rx_port2.lane_word``
through the frame check and ``sample_good`` into
``rx_port2.train.error_count`` in 9.58 ns of 10 ns (8.29 ns routing,
104.34 MHz), and on seed 1 port 2 reached 105.13 MHz. Commit ``668b347``
registers the error event (``frame_error``) before the count, so the count
moves a word cycle after its sample. RX_FRAME_ERRORS is read through the
status snapshot, at most 200 ns old, and no other logic reads the count, so
no figure of the specifications moves. ``make link-unit`` on the new RTL
gave ``1470 passed, 0 failed, 0 listed misses``.

Out of context (``SEEDS="1 2" bash runs/ooc_link/run.sh``) both tops meet
both clocks on both seeds, as the table below gives against section 2.8's
figures after its stages.

=====  ==================  ==================  ==================  ==================
Seed   ooc_rx word_clk,    ooc_rx dp_clk,      ooc_rx word_clk,    ooc_rx dp_clk,
       section 2.8         section 2.8         after               after
=====  ==================  ==================  ==================  ==================
1      172.83 MHz          250.50 MHz          181.59 MHz          269.03 MHz
2      177.15 MHz          247.65 MHz          182.38 MHz          267.59 MHz
=====  ==================  ==================  ==================  ==================

The counter's far placement exists only in the full design, so the
full-device figures of the sign-off run are the ones that show the stage.

2.11 Release change rule
------------------------

The receive release now takes a new R and d in cycle 2 of a sample only,
registers the pair of each sample at the tick together with a flag for a
changed pair, and fails the first check with a changed pair (commit
``2d677cd``). Out of context (``SEEDS="1 2" bash runs/ooc_link/run.sh``)
both tops meet both clocks on both seeds. The table below compares
``ooc_rx`` with section 2.10.

=====  ==================  ==================  ==================  ==================
Seed   ooc_rx word_clk,    ooc_rx dp_clk,      ooc_rx word_clk,    ooc_rx dp_clk,
       section 2.10        section 2.10        after               after
=====  ==================  ==================  ==================  ==================
1      181.59 MHz          269.03 MHz          177.18 MHz          237.70 MHz
2      182.38 MHz          267.59 MHz          187.23 MHz          239.23 MHz
=====  ==================  ==================  ==================  ==================

The datapath clock keeps 70 MHz over its 167 MHz target. Its worst path on
seed 1 runs from the check flop through the good-entry, enable-run and
count logic into the presented count (4.21 ns), the path that the release
had before the change. ``ooc_tx`` gave 187.34 and 198.89 MHz (word clock)
and 474.83 and 462.32 MHz (datapath), as in section 2.7.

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
* The flag's long route of section 2.8 exists only in the full design, and
  ``ooc_rx`` takes its words from pins, so the out-of-context runs show
  neither the gain on the flag path nor the path from a port's input
  register into ``lane_clean``.
* The pattern logic has not been placed with the pin plan (section 2), and
  the registered checkers of section 2.6 have not been placed in the full
  design, so their figures are out of context only.
