.. ============================================================================
.. clock_reset_plan.rst  Clock domains, PLLs, resets and crossings
.. ============================================================================

==================================
Wobbegong FCE Clock and Reset Plan
==================================

1 Clock Domains
===============

The emulator runs in eight clock domains. Every domain except the host
derives from the board's 25 MHz reference, either through a core PLL or
through a transmitter's forwarded clock, so the receive, datapath and
transmit clocks are mesochronous. No crossing relies on that, and each one
is synchronized as if the clocks were unrelated. The domains are listed
below.

======  =========  ==============================================  ============================================
Domain  Frequency  Source                                          Reset sources
======  =========  ==============================================  ============================================
rx0     100 MHz    port 0 forwarded clock through CLKDIVF          power-up, SOFT_RESET bit 0, clock monitor
rx1     100 MHz    port 1 forwarded clock through CLKDIVF          power-up, SOFT_RESET bit 1, clock monitor
rx2     100 MHz    port 2 forwarded clock, upper-left PLL CLKOS    power-up, SOFT_RESET bit 2, clock monitor,
                                                                   PLL lock
rx3     100 MHz    port 3 forwarded clock, lower-left PLL CLKOS    power-up, SOFT_RESET bit 3, clock monitor,
                                                                   PLL lock
tx      100 MHz    core PLL A CLKOP through CLKDIVF                power-up, SOFT_RESET bit 4, PLL A lock
dp      125 MHz    core PLL B CLKOP                                power-up, SOFT_RESET bit 5, PLL B lock
coef    75 MHz     core PLL A CLKOS                                power-up, SOFT_RESET bit 6, PLL A lock
host    60 MHz     USB bridge clock, PCLK pin in bank 1            power-up, host reset command
======  =========  ==============================================  ============================================

Ports 2 and 3 also run a 200 MHz gearbox clock (the receive PLL's CLKOP),
which belongs to the port's receive domain and is reset with it.

Every domain has one active-high reset, asserted asynchronously and released
through a three-stage synchronizer on the domain's own clock. Flops that hold
a toggle sender, a ring pointer or a counter that must survive a domain reset
have no reset and take their value from configuration.


2 PLLs
======

2.1 Settings
------------

The four PLLs are set as below. Phase is given at the PLL pins, after the
feedback output, in eighths of a VCO period (CPHASE counts whole VCO periods
above DIV - 1, FPHASE eighths).

==========  ==================  =====  ========  ======  ===================  ===========================
PLL         Bel                 Input  Feedback  VCO     Output               Phase after feedback output
==========  ==================  =====  ========  ======  ===================  ===========================
core A      X125/Y4/EHXPLL_UR   25     CLKOS2    600     CLKOP 200 (/3)       TX_EDGE_PHASE, default 21
                                                                              plus dynamic steps
                                                         CLKOS 75 (/8)        0
                                                         CLKOS2 25 (/24)      feedback
core B      X124/Y94/EHXPLL_LR  25     CLKOS     625     CLKOP 125 (/5)       DP_EDGE_PHASE, default 35
                                                                              plus dynamic steps
                                                         CLKOS 25 (/25)       feedback
rx2         X1/Y4/EHXPLL_UL     200    CLKOP     600     CLKOP 200 (/3)       feedback
                                                         CLKOS 100 (/6)       0, plus dynamic steps
rx3         X2/Y94/EHXPLL_LL    200    CLKOP     600     CLKOP 200 (/3)       feedback
                                                         CLKOS 100 (/6)       0, plus dynamic steps
==========  ==================  =====  ========  ======  ===================  ===========================

All frequencies are in MHz. CLKI_DIV and CLKFB_DIV are 1 throughout, so the
VCO runs at the input frequency times the feedback output's divider, inside
the 400 to 800 MHz range. Because each core PLL is fed back from its 25 MHz
output, that output is locked in phase to the reference, and the 25 MHz
anchors of the two core PLLs keep a fixed relation after every lock.

The reference enters on the upper-right PLL's dedicated input (B29). The
lower-right PLL has no dedicated input outside bank 3, so it takes the
reference over general routing (section 7.1).

2.2 Receive PLL phase steps
---------------------------

Ports 2 and 3 move their word clock by one edge-clock period (5 ns) with 24
dynamic phase steps on CLKOS (PHASESEL 00, PHASEDIR 0). Each step is a
PHASESTEP pulse, four word cycles low and four high, and moves CLKOS by an
eighth of the 600 MHz VCO period (208 ps). PHASELOADREG is held high. The
step size, the edge that takes a step and the direction of PHASEDIR are
assumed from the vendor's PLL usage guide, and the simulation model follows
these assumptions. The feedback output is never stepped, because that loses
lock.


3 Edge Clocks, Dividers and Gearing
===================================

3.1 Binding
-----------

The link gearing uses the resources below. The names are nextpnr-ecp5 bel
names for the LFE5U-85F.

======  ============  ==============================  ================  ================
Domain  Edge clock    ECLKSYNCB bel                   CLKDIVF bel       Gearing
======  ============  ==============================  ================  ================
rx0     bank 7 ECLK0  X0/Y46/ECLKSYNC0_BK7            X0/Y46/CLKDIV0    IDDRX2F
rx1     bank 6 ECLK1  X0/Y46/BRGECLKSYNC1, fed by     X0/Y46/CLKDIV1    IDDRX2F
                      X0/Y46/ECLKBRIDGECS1
rx2     none          none                            none              IDDRX1F, gearbox
rx3     none          none                            none              IDDRX1F, gearbox
tx      bank 3 ECLK0  X126/Y47/ECLKSYNC0_BK3          X126/Y46/CLKDIV0  ODDRX2F
======  ============  ==============================  ================  ================

The left CLKDIV0 takes only ECLK0 of bank 6 or 7 and CLKDIV1 only ECLK1, so
ports 0 and 1 must sit on different edge-clock indices. nextpnr gives each
edge clock the lowest free index of its bank and then places the divider to
match, overriding any bel attribute. Port 1's clock therefore passes through
the left edge-clock bridge (both inputs on the forwarded clock, SEL low),
which makes nextpnr choose ECLK1 and CLKDIV1. Without it both dividers ask
for CLKDIV0 and packing stops.

3.2 Gearing of the PLL-clocked ports
------------------------------------

Ports 2 and 3 have no divider left, so their clocks come from their corner
PLL. An IDDRX2F clocked by a PLL's 200 MHz and 100 MHz outputs places and
routes, but the device timing data holds a check of the IDDRX2F's edge clock
against its system clock (0 ps setup and hold at speed grade 8) that nextpnr
does not analyse, and the open database gives the edge-clock and primary
clock trees no delay. The relation can therefore not be shown to hold, and
no documented configuration takes the system clock from anything but
CLKDIVF. These ports use X1 gearing instead.

Each lane of ports 2 and 3 is captured by an IDDRX1F on the PLL's 200 MHz
CLKOP, which is a primary clock. Two bit pairs form a 4-bit word in a 2:1
gearbox that runs on the same clock. The word clock's toggle is sampled on
the falling 200 MHz edge, 2.5 ns from its change, which tells the gearbox
which 200 MHz edges coincide with word-clock edges. Words are updated on the
other edges, midway between word-clock edges, and held for 10 ns, so the
word clock takes them with 5 ns of setup and hold before skew. Capture at
200 MHz in X1 mode is within the device's generic DDR limits.


4 Sample Tick and Divider Phase
===============================

4.1 Anchors
-----------

Core PLL B gives the datapath a 25 MHz anchor and core PLL A gives the
transmit domain one, both locked in phase to the reference. The datapath
derives its tick (one cycle in five) from the anchor's rising edge, so a
datapath reset brings the tick back on the same reference edge. The
transmit frame counter (four word cycles per sample) loads on the anchor's
rising edge in the same way.

The anchor is a clock used as data, so nextpnr does not time its route.
Every anchor edge must reach its sampling flops at least 1 ns away from
every edge of the sampling clock. The datapath anchor is sampled every 8 ns,
and the transmit anchor on both word-clock edges, which come every 5 ns.
The 1 ns keep-out holds the flop's setup and hold window (0.3 ns), the static
phase error between two outputs of one PLL (0.2 ns) and output jitter
(0.1 ns), all three assumed figures.

TX_EDGE_PHASE and DP_EDGE_PHASE of ``fce_clocks`` set how far each core
PLL's CLKOP follows its anchor output, in eighths of a VCO period. With t_A
the routed anchor delay to the sampling flops and t_W the insertion delay of
the sampling clock, the values that place the anchor midway between sampling
edges are

.. code-block:: text

   TX_EDGE_PHASE = round( ((t_A - t_W - 2.5 ns) mod 5 ns) / 208.3 ps )
   DP_EDGE_PHASE = round( ((t_A - t_W - 4.0 ns) mod 8 ns) / 200.0 ps )

The routed anchor delays come from the delay file of run 4, seed 1, on
commit ``5ebea6a`` (``make sdf SEED=1``, read by ``tools/sdf_routes.py``).
nextpnr gives every clock tree zero delay, so t_W is an assumed figure. The
table below gives the arithmetic. Times are measured from the anchor edge at
the PLL pins.

==================================================  ===================  ===================
Quantity                                            Transmit anchor      Datapath anchor
==================================================  ===================  ===================
Routed anchor delay t_A (run 4, seed 1)             2.61 to 3.05 ns      3.72 to 4.13 ns
Clock insertion delay t_W (assumed)                 1.0 ns               1.0 ns
Phase step (assumed, an eighth of the VCO period)   208.3 ps             200.0 ps
Sampling edge spacing                               5 ns                 8 ns
Phase value                                         21 (4.375 ns)        35 (7.000 ns)
Sampling edges at the flops                         0.375 and 5.375 ns   0 and 8 ns
Anchor after the earlier edge                       2.24 to 2.68 ns      3.72 to 4.13 ns
Anchor before the later edge                        2.33 to 2.77 ns      3.87 to 4.28 ns
Margin over the 1 ns keep-out                       1.24 ns              2.72 ns
t_W for which the keep-out holds                    -0.32 to 2.23 ns     -1.87 to 3.72 ns
t_A for which the keep-out holds (t_W 1.0 ns)       1.38 to 4.37 ns      1.00 to 7.00 ns
Routed t_A, run 5, seed 1                           2.25 to 2.63 ns      3.90 to 4.29 ns
Margin over the keep-out, run 5, seed 1             0.88 ns              2.71 ns
Routed t_A, sign-off run 6, seed 1                  2.25 to 2.84 ns      3.55 to 3.93 ns
Margin over the keep-out, run 6, seed 1             0.88 ns              2.55 ns
t_W for which the keep-out holds, run 6, seed 1     -0.54 to 1.88 ns     -2.07 to 3.55 ns
Routed t_A, sign-off run 8, seed 1                  2.46 to 3.04 ns      3.77 to 4.14 ns
Margin over the keep-out, run 8, seed 1             1.08 ns              2.77 ns
t_W for which the keep-out holds, run 8, seed 1     -0.34 to 2.09 ns     -1.86 to 3.77 ns
Routed t_A, sign-off run 9, seed 1                  2.51 to 3.10 ns      3.42 to 3.82 ns
Margin over the keep-out, run 9, seed 1             1.13 ns              2.42 ns
t_W for which the keep-out holds, run 9, seed 1     -0.27 to 2.13 ns     -2.18 to 3.42 ns
Routed t_A, sign-off run 10, seed 1                 2.19 to 2.75 ns      2.90 to 3.24 ns
Margin over the keep-out, run 10, seed 1            0.81 ns              1.89 ns
t_W for which the keep-out holds, run 10, seed 1    -0.62 to 1.81 ns     -2.76 to 2.89 ns
Routed t_A, sign-off run 11, seed 1                 2.87 to 3.32 ns      3.02 to 3.32 ns
Margin over the keep-out, run 11, seed 1            1.05 ns              2.02 ns
t_W for which the keep-out holds, run 11, seed 1    -0.05 to 2.49 ns     -2.68 to 3.02 ns
Routed t_A, sign-off run 12, seed 1                 2.24 to 2.76 ns      2.84 to 3.13 ns
Margin over the keep-out, run 12, seed 1            0.86 ns              1.84 ns
t_W for which the keep-out holds, run 12, seed 1    -0.61 to 1.86 ns     -2.87 to 2.84 ns
==================================================  ===================  ===================

The phase values were set from run 4 and kept for runs 5, 6 and 8 to 12,
whose routes fall inside the windows of the table, so the keep-out holds on
the sign-off image of release 1.3.1 (run 12, commit ``a3bdf17``, read from
its delay file by ``make sdf``) with the assumed insertion delay. The delay
file gives the transmit anchor's two sinks as 2.242 to 2.763 ns and the
datapath anchor's as 2.842 to 3.128 ns; the table rounds each window and
margin towards the narrower side. The transmit anchor is the tighter of
the two. Its word clock passes through the edge-clock synchronizer and
CLKDIVF before the primary network, so its insertion delay can exceed the
datapath clock's, and on run 12, seed 1 the value holds while that delay
lies between -0.61 and 1.86 ns. The window moves by up to 0.6 ns from one
placement to the next with no change to the anchor logic (-0.05 to 2.49 ns
on run 11, -0.62 to 1.81 ns on run 10), so a board with an insertion delay
outside it is calibrated with the phase steps. The anchor fault bits show
an anchor that crosses a sampling edge on the board, and the host then
moves the sampling clock with dynamic phase steps (section 4.5), so a board
outside the window needs no new image.
Every routed image must have its anchor delays read from its own delay file
and checked against the t_A window of the table (t_W 1.0 ns), because the
static values remain the power-up defaults. ``make sdf`` reads them with
``tools/sdf_routes.py``, which fails on a route outside its window, and the
release runs it on every seed.

The behavioural PLL models give every route zero. The top-level testbench
sets the reference and anchor routes of run 4, seed 1, midway in each range,
and the insertion delays (zero by default). With no routes set the transmit
read margin faults (section 4.4). For any anchor route inside the table's t_A
window they capture the anchor on the same edge as with no route at all,
so the anchor set of the testbench runs both ends of the range and the
assumed insertion delay, and expects the same latency. A testbench flop
samples without a setup or hold window, so the models can also be given a
capture keep-out (``+anchor_keepout_ps``). An anchor edge that reaches its
flops within the keep-out of a sampling edge is then moved to one side of
that edge at random, edge by edge, which makes the anchor fault bits behave
as on a board whose anchor sits in the keep-out. The anchor calibration
cases use 1 ns.

4.2 Receive word clock
----------------------

Each divide-by-two can start on either edge-clock edge, which moves a word by
5 ns. After the bit slip b (0 to 3) is found, a slip of 2 or 3 moves the word
clock one edge-clock period later (CLKDIVF ALIGNWD on ports 0 and 1, 24 PLL
phase steps on ports 2 and 3), so the final slip is 0 or 1. The sample
boundary then meets the same word-clock edge, and its write time at the ring
is fixed by the board within one edge-clock period, whichever divider phase
a lock starts with.

4.3 Transmit word clock
-----------------------

The transmit anchor is sampled on both edges of the transmit word clock. In
the wanted divider phase the rising word-clock edge sees the anchor rise
first. In the other phase the falling edge sees it first, and one ALIGNWD
pulse moves the divider by one edge-clock cycle. The frame counter then
loads on the anchor, and an anchor rise seen off frame cycle 0, or by the
falling edge first, sets the anchor fault and repeats the alignment.

4.4 Release points
------------------

The receive release cycle R and the transmit read cycle (READ_CYCLE of
tx_path) must be two or three datapath cycles, and exactly two transmit
cycles, after the measured arrival, and the margin fault outputs flag a
wrong choice. A receive port with sample age d = 1 releases in cycle R the
entry one sample older than the newest, so its samples join the datapath one
tick later. The top level passes the board constants as parameters of
``fce_top`` (RELEASE_DEFAULT and AGE_DEFAULT for R and d of each port, and
TX_READ_CYCLE).

The reference reaches core PLL A after 0.25 ns and core PLL B after 4.77 to
5.48 ns on run 4, seed 1 (4.47 to 5.09 ns on run 6, 4.46 to 5.04 ns on
seed 1 of run 9, as on run 8, 4.46 to 5.08 ns on seed 1 of the release
1.2 sign-off run 10, 4.58 to 5.15 ns on seed 1 of the release 1.3
sign-off run 11 and 4.47 to 5.09 ns on seed 1 of the release 1.3.1
sign-off run 12), so every clock of
core PLL B lags core PLL A by the difference. That lag sets the cycle in
which the output ring pointer reaches the transmit domain, and with the
board it sets each receive arrival. The top-level testbench was run on the
RTL that sets the values below, with every route but the reference route to
core PLL B at its run 4 figure (``tb_top +test=switch +run_samples=300
+release=default +margin=note +ref_route_b_ps=N``, for N of 0, 1.5, 1.75, 2,
2.5, 3, 4, 4.5, 6, 7, 8, 10, 11, 11.5, 12 and 12.5 ns). The table below
gives the arrivals and margins that it showed for R = 0, 0, 1 and 1 and
READ_CYCLE = 2.

===================  ================  ===================  ==================
Route to core PLL B  Transmit margin   Arrivals, ports 0-3  Receive margin
===================  ================  ===================  ==================
0 to 1.50 ns         fault             3, 3, 4, 4           met
1.75 to 2.00 ns      met               3, 3, 4, 4           met
2.50 ns              met               2, 3, 4, 4           met
3.00 to 4.00 ns      met               2, 2, 4, 4           met
4.50 to 6.00 ns      met               2, 2, 4, 3           met
7.00 to 10.00 ns     met               2, 2, 3, 3           met
11.00 to 11.50 ns    met               1, 1, 3, 3           fault, ports 0, 1
12.00 ns             fault             1, 1, 3, 3           fault, ports 0, 1
12.50 ns             fault             1, 1, 3, 2           fault, ports 0, 1, 3
===================  ================  ===================  ==================

The flow checks the lag of core PLL B's reference route behind core PLL
A's against 1.50 to 9.75 ns, the rows above that are met with core PLL A's
route at 0.25 ns, and fails outside it (``tools/sdf_routes.py``).

READ_CYCLE = 2 holds for the routed range of run 4 with at least 3.0 ns to
spare below it and 6.0 ns above it, for those of run 6, run 9 and the
release 1.2 sign-off run 10 with 2.7 ns below and 6.4 ns above, for that
of the release 1.3 sign-off run 11 with 2.8 ns below and 6.3 ns above, and
for that of the release 1.3.1 sign-off run 12 with 2.7 ns below and 6.4 ns
above. A
difference between the two PLLs' clock insertion delays moves this window
by the same amount, and the simulation has no synchronizer uncertainty, so the spare
time is the margin for both. The anchor set of the top-level testbench runs
both ends of the window.

The receive arrivals are those of the testbench's sources, which present a
sample at the four ports' pins together. Ports 2 and 3 reach the datapath
one or two cycles after ports 0 and 1. The rows above place the change of
each port's arrival at a route between 2.0 and 2.5 ns for port 0, 2.5 and
3.0 ns for port 1, 6.0 and 7.0 ns for port 2 and 4.0 and 4.5 ns for port 3,
so beyond their whole-cycle gearing offset ports 1 to 3 trail port 0 by 0
to 1.0 ns, 3.5 to 5.0 ns and 1.5 to 2.5 ns. At the routed figures of run 6
(arrivals 2, 2, 4, 3), both R = 0, 0, 1, 1 and the set that the calibration
rule of the interface specification gives, R = 0, 0, 2, 1, are legal with
d = 0 on every port and release every port into the same tick. The first
stays legal for a route from 0 to 10 ns and is the board constant, with
d = 0, 0, 0, 0. The second would fault on port 2 from 7 ns, where port 2
arrives in cycle 3. From 11 to 12 ns, where the board constants fault on
ports 0 and 1, the rule gives R = 4, 4, 1, 1 with d = 1, 1, 0, 0, which
shares one tick. A board's own arrivals are found and its R and d stored by
the bring-up procedure (Wobbegong FCE Interface Specification, section 8).


4.5 Anchor Phase Steps
----------------------

The CLKOP output of each core PLL can be moved by dynamic phase steps,
which move the sampling clock of that PLL's anchor (the transmit edge clock
and word clock for PLL A, the datapath clock for PLL B). The anchor output
itself is the feedback output and is never stepped, so the anchors stay
locked to the reference and only the sampling edges move. The host requests
steps through PHASE_STEP, and PHASE_OFFSET counts them (Wobbegong FCE
Interface Specification, sections 4 and 8). The feedback output and the
75 MHz CLKOS of PLL A are never selected.

The inputs are described in the Lattice ECP5 and ECP5-5G sysCLOCK PLL/DLL
Design and Usage Guide, section Dynamic Phase Adjustment. Its text could not
be read for this release. The readings below come from the port descriptions
that the Project Trellis PLL tool (``ecppll``) writes into its generated
modules, which summarise the guide, and each is an assumption. The table
gives each open point, the reading that the design and the simulation model
take, and how the design stays safe if the reading is wrong.

=====================  ================================  ================================================
Open point             Reading taken                     Protection
=====================  ================================  ================================================
PHASESEL code of each  output index minus one, so 11 is  11 is CLKOP, or the unused CLKOS3 under a direct
output                 CLKOP                             reading. It never selects the feedback output
                                                         (CLKOS2 of PLL A, CLKOS of PLL B) or the
                                                         75 MHz CLKOS. A wrong reading shows in the
                                                         bring-up as a fault pattern that does not move.
Edge that takes a      falling edge                      PHASESTEP idles high from configuration, and
step                                                     each pulse has one falling and one rising edge
                                                         with select and direction held across both, so
                                                         either reading gives one step per pulse.
Step size              an eighth of the VCO period       The search covers one sampling period and takes
                       (208.3 ps for PLL A, 200 ps for   the window from the fault bits, so another size
                       PLL B)                            changes the count of good steps, not the result.
PHASEDIR               0 later, 1 earlier                The search counts in steps and moves back by the
                                                         same count, so a reversed reading mirrors the
                                                         pattern and lands on the same window.
Pulse width and setup  5 ns high and low, select and     133.3 ns for each (section 6), over 26 times the
                       direction 5 ns before the step    assumed figures.
Output during a step   not stated                        Steps are made only while the domain of the
                                                         stepped clock is held in soft reset, and the
                                                         host re-anchors after the last one.
PHASELOADREG           a falling edge loads a phase      Held high and never pulsed, so it cannot undo
                       setting, 10 ns minimum            counted steps. If the device needs a load edge
                                                         before steps take effect, the fault pattern does
                                                         not move and a new image is needed.
Steps after a loss of  not stated, the model returns to  PHASE_OFFSET then no longer gives the phase. The
lock                   the static phase                  host repeats the bring-up search after a core
                                                         PLL's PLL_LOCK bit has dropped.
=====================  ================================  ================================================

The sequencer (``phase_step``) runs in the host domain at 60 MHz from the
power-up reset alone, so a host reset neither cuts a pulse short nor loses
the count. On a request it loads PHASESEL (11) and PHASEDIR, waits 8 host
cycles, then drives the selected PLL's PHASESTEP low for 8 cycles and high
for 8 cycles once per step. PHASESEL and PHASEDIR hold until a new request,
which is accepted only after the high time of the last pulse. All four
controls come straight from flops (PHASELOADREG from a constant), so no
decode glitch reaches a PLL pin. A request of 31 steps takes 504 host cycles
(8.4 us).

The search that the host runs covers one sampling period, 24 steps for
PLL A and 40 steps for PLL B, and takes the middle of the longest run of
phases without a fault. With a 1 ns keep-out the good run spans 3 ns of
the transmit anchor's 5 ns and 6 ns of the datapath anchor's 8 ns, so the
middle lies 1.5 ns and 3.0 ns from the keep-out, less one step for the
rounding of the middle, whatever the insertion delay. The frame and the
tick then load at the same time against the reference on every board, so
the pin latency is the same to within one step and the rounding of the
middle (0.42 ns at most for the transmit side).


5 Resets
========

5.1 Receive domain
------------------

A reset of one receive domain restarts its training from step 1. Its ring
pointer, frame error count, lock count, lane error counts, place failure
count and the pattern settings it has taken survive, and a data-lane
training in progress starts again. The datapath sees no new
ring entry at the next release check, mutes that input within one sample
and raises MUTE_EVENT. The input is enabled again after 16 good samples,
with its count starting from 1. Because the word clock is realigned (section
4.2), the port's latency is the same after the reset. The other ports, the
datapath and the transmit path are not disturbed.

The clock monitor in the datapath holds a receive domain in reset when its
word-clock toggle has not changed for 32 datapath cycles, and releases it
after the toggle has changed in 256 consecutive checks of 4 datapath cycles
each (8.2 us). Ports 2 and 3 are also held in reset while their PLL is out of
lock.

5.2 Transmit domain
-------------------

During a transmit reset every transmit lane, the clock lane included, is
held low. After release the divider is aligned to the anchor and the frame
counter loads on it, so the frames leave at the same reference phase as
before and the output latency is unchanged. The output ring pointer written
by the datapath survives, and the first frames may be counted in TX_SLIPS
until the first read after alignment. A test pattern starts from its
beginning at the first whole frame after the alignment.

5.3 Datapath domain
-------------------

A datapath reset restarts the active profile and cancels an outstanding
switch, as the functional specification describes. The tick returns on the
same reference edge. The clock monitors restart (a port whose clock is still
missing is held in reset again after 32 cycles), and the receive domains
keep their lock.

Every receive input is muted by the reset and enabled again with its 16th
good entry, the first good one being the first entry that arrives after the
reset. With samples counted from n = 0 at the first tick after the release,
an input's first enabled sample is 15 + w + d - e. Here w is 1 when R is
less than the arrival cycle a and 0 otherwise, and e is 1 when the release
logic's first cycle out of reset falls in cycles 1 to a of its sample
(cycles counted from the tick, as for a and R) and 0 otherwise. The release
settings of the interface specification, section 8.3, give sample 14, 15 or
16. The input's count is 1 there, so a tap of delay D carries the input
from sample n + D, and taps of 1,984 samples or more show it in the first
samples of the restarted profile. The cycle in which the reset is released
follows the host's write, so e is not known to the host.

While the datapath is in reset it writes nothing into the output ring,
so the transmit path sends zeros and counts a slip in every frame, and it
resumes on the first sample written after the reset.

5.4 Coefficient and host domains
--------------------------------

A coefficient reset loses the oscillator state, which the datapath sees as an
overrun at the next boundary and answers with a restart, which refuses a
timed switch that was accepted before it. A host reset never cancels a
requested switch. SWITCH_AT, the TIMED and KEEP bits of the request and
the cancel toggle are power-up-only flops, so a host reset keeps them too.
It keeps RX_RELEASE and RX_TRIM. A new release cycle takes effect at the next sample, and a
new trim at the next training.

5.5 Transfers across a reset
----------------------------

Toggle senders reset only at power-up, and each receiver follows its
synchronizer while in reset and for two cycles after, so a reset on either
side shows no event that was not sent. Ring pointers have no reset, so the
reader never sees a pointer jump, and a side in reset neither writes nor
counts.


6 Clock Crossings
=================

Every crossing is listed below with its synchronizer and the bound on routed
delay and skew that it needs. nextpnr times each clock alone, so every bound
is checked from the routed design. The last column is filled from the routed
design of each release by ``tools/pnr_report.py``, which gives the worst
routed path of each domain pair. That path bounds the delay and the skew of
every signal of the pair, so one figure stands for all rows of a pair.
nextpnr has no timing arc from a memory's write clock to its read data, so
the memory rows are summed from the delay file by
``tools/memory_crossings.py`` (section 6.1). The
present figures are from seed 1 of the release 1.3.1 sign-off run, the full
place and route record of run 12 on commit ``a3bdf17`` (delay file written
by ``make release-pnr``). The anchor routes have clocks
as their sources and come from its delay file (``tools/sdf_routes.py``),
and section 4.1 checks them against the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 12 24 26 22 16

   * - From, to
     - Signal
     - Method
     - Bound
     - Routed figure
   * - rx_i, dp
     - ring write pointer, 5 bits
     - Gray code, two flops, then registered
     - max delay 8 ns, bit skew 4 ns
     - 1.97 ns
   * - rx_i, dp
     - ring entries, 33 bits
     - published two word cycles after the write, read after the pointer
     - write to capture 44 ns
     - 2.13 to 3.86 ns (delay file)
   * - rx_i, dp
     - locked level, word-clock toggle
     - two flops
     - max delay 8 ns
     - 1.97 ns
   * - dp, rx_i
     - clock lost
     - asynchronous reset assert, synchronized release
     - none (reset, see below)
     - 3.61 ns, not bounded
   * - dp, rx_i
     - ring read address
     - a datapath path through the ring's read port
     - timed as dp
     - nextpnr
   * - host, rx_i
     - trims, 21 bits
     - two flops, used once two samples agree
     - bit skew 10 ns
     - 3.35 ns
   * - host, dp
     - release cycles, 3 bits per port
     - two flops, used once two samples agree
     - bit skew 8 ns
     - 3.18 ns
   * - host, all
     - soft resets, PLL lock
     - asynchronous assert, synchronized release
     - none (reset, see below)
     - not bounded
   * - host, core PLL A and B
     - PHASESEL, PHASEDIR, PHASESTEP
     - host-domain flops, select and direction 133.3 ns before each falling
       step edge and after each rising one, step 133.3 ns low and high
     - skew between the three nets under 128 ns, against an assumed 5 ns
       (section 4.5)
     - routed in run 12, not read from the delay file
   * - rx_i, host
     - frame errors, lock count, delay, slip, lock
     - handshake snapshot
     - bus skew 16.7 ns
     - 3.36 ns
   * - host, rx_i
     - pattern write, skew write, result load and lane error clear toggles
     - two flops each
     - max delay 10 ns
     - 3.35 ns
   * - host, rx_i
     - pattern, fixed words and stored skews, 63 bits
     - taken two word cycles after a toggle is seen through its two flops,
       a write at most every 67 ns per toggle
     - bus skew and delay 20 ns
     - 3.35 ns
   * - rx_i, host
     - pattern status, trained skews, result toggle, lane errors, place
       failures, and two event bits
     - fields of the receive status snapshot
     - bus skew 16.7 ns
     - 3.36 ns, the worst receive to host path
   * - host, tx
     - test pattern toggle, patterns and fixed words, 136 bits
     - toggle through two flops, fields taken one word cycle after it is seen
     - bus skew and delay 10 ns
     - 1.84 ns
   * - rx2, rx3 200 MHz, word clock
     - gearbox words
     - updated midway between word edges, held 10 ns
     - delay plus clock skew 4.5 ns, clock skew 4.5 ns
     - 1.12 ns
   * - rx2, rx3 word clock, 200 MHz
     - word-clock toggle to the falling-edge detector
     - one flop, 2.5 ns from the change
     - delay plus clock skew 2.0 ns
     - 1.25 ns
   * - rx_i word clock, hard cells
     - ALIGNWD, PHASESTEP, LOADN, MOVE, IDDR reset
     - asynchronous controls, results ignored for 15 word cycles or more
     - none (see below)
     - 4.10 ns, not bounded
   * - edge clock, word clock
     - IDDRX2F and ODDRX2F transfer (rx0, rx1, tx)
     - CLKDIVF system clock, device configuration
     - vendor check, not analysed by nextpnr
     - none
   * - dp, tx
     - output ring pointer, 5 bits
     - Gray code, two flops, then registered
     - max delay 10 ns, bit skew 5 ns
     - 1.12 ns
   * - dp, tx
     - output ring entries, 128 bits
     - published two datapath cycles after the write
     - write to capture 46 ns
     - 2.28 ns (delay file)
   * - PLL A, tx
     - transmit anchor
     - sampled on both word-clock edges
     - 1 ns from every word-clock edge at the flops
     - route 2.24 to 2.76 ns, 0.86 ns beyond the keep-out (section 4.1)
   * - PLL B, dp
     - datapath anchor
     - sampled by the tick logic
     - 1 ns from every datapath edge at the flop
     - route 2.84 to 3.13 ns, 1.84 ns beyond the keep-out (section 4.1)
   * - host, dp
     - switch request toggle
     - toggle receiver
     - max delay 8 ns
     - 3.18 ns
   * - host, dp
     - SWITCH_AT, TIMED and KEEP, 34 bits
     - held from the request toggle to the acknowledge, taken with the
       toggle's second synchronizer flop
     - field to toggle skew 8 ns
     - 3.18 ns
   * - host, dp
     - cancel toggle
     - toggle receiver
     - max delay 8 ns
     - 3.18 ns
   * - dp, host
     - timed switch refused (SWITCH_LATE)
     - event bit of the datapath status snapshot
     - bus skew 16.7 ns
     - 5.76 ns
   * - dp, host
     - acknowledge toggle, active bank
     - fields of the datapath status snapshot
     - bus skew 16.7 ns
     - 5.76 ns, the worst datapath to host path
   * - dp, coef
     - update request toggle, index, command, bank
     - toggle receiver, fields stable before the toggle flips
     - field to toggle skew 13.3 ns
     - 1.86 ns
   * - coef, dp
     - completion toggle and index
     - toggle receiver, index stable before the toggle flips
     - field to toggle skew 8 ns
     - 5.54 ns
   * - coef, dp
     - coefficient memory
     - inactive half written before the completion toggle, complete 21 samples before the reload
     - write to capture 840 ns
     - 0.84 ns (delay file)
   * - host, coef and dp
     - profile memories and the line-of-sight memory
     - only the inactive bank is written, then the switch request
     - write to block RAM read 48 ns
     - 3.68 ns (assumed block RAM time)
   * - all, host
     - status and counters
     - handshake snapshots
     - bus skew 16.7 ns
     - 5.76 ns

The PLL phase controls have no clock at the PLL. Each of their edges is 8
host cycles (133.3 ns) from the nearest edge of the others, so the nets may
differ in routed delay by up to 128 ns before the assumed 5 ns setup and
pulse width are lost. A net across the die is a few nanoseconds long, so
the bound is expected to hold by a wide margin. The nets are routed in the
images of releases 1.1 to 1.3.1, but ``tools/sdf_routes.py`` does not read them, so
the bound is not checked from a delay file.

The rows without a bound are resets and asynchronous controls. A reset is
asserted asynchronously and released through the receiving domain's own
synchronizer, so its routed delay moves only the cycle in which the release
is seen, which the reset behaviour of section 5 already allows for. The
hard-cell controls of the receive ports are asynchronous inputs whose
results the training ignores for 15 word cycles or more (15 before each
scan, 16 before the bit slip). Their routed delays are
listed for completeness.

The pattern settings follow the project's toggle handshake in a form
without a reset on either side. The host flips a power-up-only toggle with
every write (and, for RX_SKEW, every training result that it loads), and
the receiving domain follows the synchronized toggle at all times, so a
write made while that domain is in reset or its clock is stopped is taken
when the clock runs again. The value is taken two word cycles after the
toggle is seen, when every bit launched with the toggle has arrived. Each
toggle flips at most once per 67 ns (one BURST word), which the two
synchronizer flops and the taking cycle resolve one by one.

The fields of a switch request follow the same rule in a shorter form.
TIMED and KEEP change in the host cycle of the request, with the toggle,
and SWITCH_AT changes only while no switch is outstanding, because a write
to it while SWITCH_BUSY is set is refused. The datapath registers all 34
bits every cycle and uses them only while the synchronized toggle differs
from its acknowledge. The first use is at the edge at which the toggle
passes the second synchronizer flop, one datapath period after the first
flop took it, so a field may arrive up to 8 ns after the toggle. A timed
request is judged two registers later still (Wobbegong FCE Functional
Specification, section 13.5). The
cancel toggle is power-up-only like the request toggle and is flipped only
while a timed switch is outstanding. The datapath keeps a cancel only while
a timed request waits and drops it at the acknowledge, so a cancel whose
switch was acknowledged before it arrived reaches no later request. The
refusal of a timed switch travels to the host as an event bit of the
datapath snapshot, as the cancel event does.

The bounds follow from the receiver's period and synchronizer depth. A Gray
pointer changes once per 40 ns sample, so its bits may spread by far more
than the bound, which is kept to one receiving period so that the measured
arrival cycle is exact to the synchronizer's own uncertainty.

6.1 Crossings Through Memories
------------------------------

A memory crossing is safe when the entry has settled at the read side's
capture flops before the first capture edge that can use it. Its delay runs
from the write clock edge through the memory's own write-to-read time and
the read path to the capture flop, with that flop's setup time. The bound is
the least time that the publication rule leaves between the write edge and
that capture edge. Clock insertion delays are left out, because the rule
counts edges at the flops of each tree. The separations are derived below.

* Receive ring. The pointer that covers an entry changes two word cycles
  (20 ns) after its write. The datapath cannot sample it earlier, and the
  entry register takes the read data three datapath cycles after the first
  synchronizer stage (second stage, read address, entry), so the separation
  is at least 20 ns plus 24 ns, or 44 ns.
* Output ring. The pointer changes two datapath cycles (16 ns) after the
  write, and the transmit side needs three word cycles after its first
  synchronizer stage before it captures the entry, so the separation is at
  least 46 ns.
* Coefficient set memory. The completion toggle follows the last write by
  two coefficient cycles, and a set counts only if its completion is seen
  before the prefetch sample. The set register is overwritten every cycle,
  and only its value at the reload, 21 samples later, is used, so the
  separation is at least 21 samples (840 ns).
* Profile memories. The switch request is a later bus write than the last
  profile word, at least one host cycle (16.7 ns) after it. The datapath
  reads the new bank first at the block RAM edge four datapath cycles after
  its first synchronizer stage (second stage, decision, load start, bank
  register), which gives 48.7 ns, taken as 48 ns. The coefficient domain
  reads the bank, and the line-of-sight memory's bank, only after the
  request that the datapath sends later.

The memory's own write-to-read time is not part of the delay file, because
nextpnr has no arc from a write clock to read data. The figures below are
used. Neither was found in the Lattice data sheet with the search tool, so
both are marked as assumed.

===============  ==========  ===========================================================
Memory           Time        Source
===============  ==========  ===========================================================
TRELLIS_DPR16X4  0.72 ns     assumed, WCK to F of cell SDPRAME, maximum, in the Trellis
                             speed grade 8 timing database (0.706 to 0.717 ns)
DP16KD           3.68 ns     assumed, one minimum clock period of the block (twice its
                             1.842 ns minimum pulse width in the same database)
===============  ==========  ===========================================================

A block RAM samples its read address at its own read clock edge, so for the
profile memories the crossing ends at that edge and its delay is the block's
write-to-read time. Their data outputs feed flops of the read clock, which
nextpnr times.

``tools/memory_crossings.py`` finds every distributed RAM and block RAM in
the delay file and every clock that captures its read data, and sums the
write leg, the memory time and the read leg from the file's interconnect and
cell delays (maximum values). It fails on a crossing over its separation, a
memory crossing that has no bound, a listed crossing that is missing, a
write leg longer than its clock period and a line it cannot parse. A
distributed RAM read in its own write clock has the same untimed arc, so it
is checked against one period, the least separation possible. The table
below gives its result for seed 1 of the release 1.3.1 sign-off run 12
(commit ``a3bdf17``, delay file written by ``flow/sdf.sh`` through ``make
release-pnr``). All figures are in ns.

=================================  ============  =========  ======  ========  =====  =====
Memory                             Clocks        Write leg  Memory  Read leg  Total  Bound
=================================  ============  =========  ======  ========  =====  =====
receive ring 0                     rx0 to dp     2.71       0.72    2.69      3.41   44.0
receive ring 1                     rx1 to dp     2.20       0.72    1.41      2.13   44.0
receive ring 2                     rx2 to dp     2.18       0.72    3.13      3.85   44.0
receive ring 3                     rx3 to dp     2.22       0.72    3.14      3.86   44.0
output ring                        dp to tx      4.89       0.72    1.56      2.28   46.0
coefficient sets                   coef to dp    10.73      0.72    0.12      0.84   840.0
profile copy, datapath             host to dp    4.82       3.68    in block  3.68   48.0
profile copy, coefficients         host to coef  5.52       3.68    in block  3.68   48.0
line-of-sight matrices             host to coef  5.25       3.68    in block  3.68   48.0
interpolator slopes                dp to dp      4.48       0.72    5.13      5.85   8.0
interpolator values                dp to dp      7.59       0.72    5.17      5.89   8.0
bridge receive store               host to host  4.82       0.72    3.87      4.59   16.7
line-of-sight words by parity      coef to coef  7.27       0.72    3.94      4.66   13.3
fixed pattern word copy            host to host  8.18       0.72    3.84      4.56   16.7
=================================  ============  =========  ======  ========  =====  =====

Run 5 on commit ``3abde35`` gave totals of 3.80 to 4.12 ns for the receive
rings, 2.17 ns for the output ring and 0.84 ns for the coefficient sets on
seed 1, and 4.11 to 4.87 ns, 2.17 ns and 0.84 ns on seed 4. Run 6 on commit
``18df830`` gave 3.74 to 4.78 ns, 2.33 ns and 0.84 ns on seed 1, and run 8
on commit ``c4b2bfd`` 3.69 to 3.86 ns, 2.22 ns and 0.84 ns on seed 1. Run 9
on commit ``7adfe49``, the first sign-off image of release 1.2, gave 3.90
to 4.65 ns, 2.25 ns and 0.84 ns on seed 1, with the interpolator slopes at
5.93 ns against 8 ns. Run 10 on commit ``3c9e7e4``, the sign-off image of
release 1.2, gave 3.62 to 4.40 ns, 2.21 ns and 0.84 ns on seed 1, with the
interpolator slopes at 6.04 ns and values at 6.01 ns. Run 11 on commit
``b959052``, the sign-off image of release 1.3, gave 3.81 to 4.00 ns,
2.27 ns and 0.84 ns on seed 1, with the interpolator slopes at 6.06 ns.

6.2 Hold Across Clocks
----------------------

nextpnr-ecp5 0.11.1 checks hold at every register input against launches
from the same clock net and edge, and from a related clock (one that shares
a single driver through logic). It uses the minimum cell and routing delays
and the hold times of the speed grade's database, and prints hold figures
only for violations. Its global clock trees have no delay, so the clock skew
of every promoted clock is zero. Paths between unrelated clocks, which
include every crossing above, and between the two edges of one clock are not
checked for hold. ``tools/pnr_report.py`` fails on any hold violation that
the log reports and on a log whose final timing report is missing or cut
short.


7 Budgets
=========

7.1 Reference route to core PLL B
---------------------------------

The reference reaches core PLL B over general routing. Its delay shifts the
datapath's clocks and anchor against the transmit domain's and is fixed for
one routed design, so it moves the transmit arrival and is absorbed by
READ_CYCLE (section 4.4). The budget for the jitter that the route adds is
200 ps peak to peak, an assumed figure, which the PLL passes to the
125 MHz clock and which is charged against the datapath's setup margin
(2.5 % of 8 ns).

7.2 Figures from the link placement run
---------------------------------------

The link alone was placed and routed with the pin plan (seed 1). The figures
below come from its timing report and delay file.

=========================================  ================  ========
Path                                       Routed delay      Bound
=========================================  ================  ========
reference to core PLL A CLKI               0.25 ns           none
reference to core PLL B CLKI               4.47 to 5.05 ns   none
PLL A CLKOS2 to the anchor flops           3.13 to 3.55 ns   see 4.1
PLL B CLKOS to the test top's anchor flop  3.58 to 3.90 ns   see 4.1
rx pointer to the datapath synchronizer    0.94 to 1.11 ns   8 ns
output pointer to the tx synchronizer      0.92 ns           10 ns
gearbox words, 200 MHz to word clock       1.40 to 1.42 ns   4.5 ns
word toggle to the falling-edge detector   0.94 to 1.14 ns   2.0 ns
=========================================  ================  ========

The transmit anchor delay is larger than its nominal margin of section 4.1,
and the datapath anchor delay nearly equals its own, so the default phase
parameters do not hold for this placement. For that run the typical delays
give TX_EDGE_PHASE 4 and DP_EDGE_PHASE 39 with t_W taken as 0. Clock insertion
delays are not part of any figure.
