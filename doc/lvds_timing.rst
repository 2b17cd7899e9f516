.. ============================================================================
.. lvds_timing.rst  LVDS and reference clock timing budgets
.. ============================================================================

=====================================
Wobbegong FCE LVDS Interface Timing
=====================================

1 Interfaces
============

Each receive port takes a forwarded 200 MHz clock, a frame lane and two data
lanes at 400 Mb/s, one bit per clock edge. Ports 0 and 1 drive an edge clock
directly from the clock pin and capture each lane in an IDDRX2F behind a
DELAYF. Ports 2 and 3 regenerate the clock in their corner PLL and capture
each lane in an IDDRX1F on the PLL's 200 MHz output, again behind a DELAYF.
The training of the functional specification, section 15.1, places the
sampling point on the frame lane only. The data lanes take the frame lane's
delay setting less 14 steps plus their own static trim, and all three lanes
share one bit slip.

The four transmit ports leave bank 3 from ODDRX2F cells on one edge clock,
the clock lane included, so every clock edge sits on a data transition. The
25 MHz reference enters on B29 and feeds the two core PLLs.

The tolerances that a transmitter must meet at the receive pins are stated
once, in the functional specification, section 15.4. This note derives them.
Figures marked assumed were not found in a document that could be read in
full, or are board figures that are not yet known.

2 Receive Figures
=================

The figures below enter the receive window. Times are in picoseconds.

=============  ==========================================  ===========  ===========================
Symbol         Quantity                                    Value        Source
=============  ==========================================  ===========  ===========================
UI             bit time (400 Mb/s)                         2,500        interface specification
N              DELAYF settings                             0 to 127     DELAYF primitive
t_STEP         DELAYF step                                 25           assumed
e_STEP         step variation                              +-10 %       assumed
t_SU, t_H      capture setup and hold at the pins          320, 320     technical note, assumed
t_DRIFT        change of clock-to-data delay after         100          assumed
               training (voltage, temperature)
J_PLL          receive PLL output jitter, ports 2 and 3    100 p-p      assumed
e_PLL          receive PLL output duty-cycle error         50           assumed
=============  ==========================================  ===========  ===========================

The DELAYF step is the project's standing assumption, and its variation is
assumed here. The pages of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note that could be read do not give the step. The same
technical note, section 5.13.2, gives 0.32 ns setup and 0.32 ns hold at the
pins for a centred GDDRX2 receive interface at a 400 MHz edge clock. That
figure is used for both gearing modes, although ports 2 and 3 use X1
gearing on a primary clock, and it has not been checked against the table
of the ECP5 and ECP5-5G Family Data Sheet. The half-window

.. code-block:: text

   h = (t_SU + t_H) / 2 + (J + J_PLL) / 2

is the distance from a transition's mean position to the edge of the region
in which a sample may be wrong, for a lane whose transitions spread by J
peak to peak against the sampling clock. J_PLL is zero on ports 0 and 1.

3 Receive Window
================

3.1 Sampling point
------------------

Raising a lane's delay moves its data later, so the sampling point moves
toward the transition at the start of the bit. The training of the
functional specification, section 15.1, scans the frame lane through the
whole uncertain region around one transition, takes the middle of its
unclean steps as the transition and sets the frame lane 50 steps from it.
The middle does not depend on h, because the region is symmetric about the
transition's mean position. Each end of the region is resolved to one step,
so the middle is found to within half a step, and the floor in the
specification's rule adds up to half a step more. With 50 steps equal to
UI / 2 only when the step is exactly 25 ps, the frame lane's sampling point
p, measured from the transition that starts its bit, lies within

.. code-block:: text

   49.5 t_STEP(min)       <  p  <  51 t_STEP(max)               setting below the transition
   UI - 50.5 t_STEP(max)  <  p  <  UI - 49 t_STEP(min)          setting above the transition
   1,111.25               <  p  <  1,402.5                      (t_STEP 22.5 to 27.5 ps)

When the region still runs at step 127, only its seen part is used, and the
point can lie later by half the unseen part. With step 0 clean this cannot
happen, because the region then ends before step 111 (UI at 22.5 ps). When
step 0 lies in a region, the scan skips it and uses the next region, which
ends within the range while the region is 16 steps (400 ps) wide or less.

3.2 Data lanes
--------------

The data lanes are set DATA_LEAD = 14 steps below the frame lane, so that a
lane at the middle of the untrimmed skew range of the functional
specification, section 15.4 (r = +350 ps), is sampled in the middle of its
eye. A data lane whose transitions come r after the frame lane's (r is
negative for an early lane) is therefore sampled at q = p + 14 t_STEP - r
into its own bit. Both terms scale with the same step, so from the bounds of
section 3.1

.. code-block:: text

   63.5 t_STEP(min) - r  <  q  <  65 t_STEP(max) - r
   1,428.75 - r          <  q  <  1,787.5 - r

A duty-cycle error e of the sampling clock moves every second sample by e.
The margins on the two sides of the data eye are

.. code-block:: text

   late side   M_L = UI - q(max) - h - t_DRIFT - |e|  =  612.5 + r - h - |e|
   early side  M_E = q(min) - h - t_DRIFT - |e|       =  1,328.75 - r - h - |e|

with e the forwarded clock's duty-cycle error on ports 0 and 1 and e_PLL on
ports 2 and 3. The frame lane is checked only on the transitions before
bits 0 and 8, which one clock polarity samples. The scan measures the
region on the polarity at the transition, and a setting above the
transition moves the frame lane's transitions onto the other polarity, so e
enters the frame lane's margins too. They are

.. code-block:: text

   late side   UI - p(max) - h - t_DRIFT - |e|  =  997.5 - h - |e|
   early side  p(min) - h - t_DRIFT - |e|       =  1,011.25 - h - |e|

3.3 Budget
----------

The table below evaluates the margins at the limits of the functional
specification, section 15.4, with no trims. Every limit is applied at once,
and the data lane rows take the skew limit on the side named.

=================================  ===============  ===============
Term                               Ports 0 and 1    Ports 2 and 3
=================================  ===============  ===============
h                                  370              420
Frame lane, late side (r = 0)      527.5            527.5
Frame lane, early side (r = 0)     541.25           541.25
Data lane at r = -100, late side   42.5             42.5
Data lane at r = +800, early side  58.75            58.75
=================================  ===============  ===============

Every margin is positive, and the smallest (42.5 ps) is on the late side of
a data lane at the early skew limit, on every port. The ports come out
equal because h and the clock error add to 470 ps on both kinds. The data
lanes keep their window on the skew range instead of on h. The step
variation alone takes 162.5 ps from the late side (65 steps of 2.5 ps), so
a measured DELAYF step would move the skew limits more than any other
figure.

The table below compares the budget with the earlier training, which placed
the point 50 steps from the first unclean step, h later than the middle of
the eye, and set the data lanes at the frame lane's setting. Its frame lane
margins are recomputed here with e, which the earlier budget left out, and
were 285 and 185 ps without it.

=================================  ==================  ==================
Smallest margin                    Earlier training    Centred training
=================================  ==================  ==================
Frame lane, ports 0 and 1          185                 527.5
Frame lane, ports 2 and 3          135                 527.5
Data lanes, ports 0 and 1          85                  42.5
Data lanes, ports 2 and 3          35                  42.5
=================================  ==================  ==================

3.4 Trims
---------

A data trim of k steps adds k t_STEP to the lane's delay, which moves its r
by the same amount. With ``k = round(-s / 25 ps)`` for a lane whose static
skew s is negative, the remaining skew is at most 12.5 ps plus the step
variation over k steps, 82.5 ps at k = 28, which stays inside the -100 ps
limit. The frame lane's setting after training is 14 to 113 steps, so the
data lanes sit at 0 to 99 and a trim of up to 28 steps always stays within
the 127-step range. A negative trim can be clamped at step 0 when the frame
lane's setting is small, so late lanes are not trimmed. That gives the
trimmed skew range of the functional specification, section 15.4. The trims
cannot widen the window beyond one bit, because the bit slip is common to
the three lanes.

3.5 Beyond the window
---------------------

A data lane outside its window is sampled in the neighbouring bit, or at
random near a transition. The frame lane does not see it, so the port stays
locked, counts no frame error and does not mute, and the lane's bits reach
the datapath shifted by one bit. The receiver has no check on the data
lanes, so neither a skew beyond the limits nor a wrong trim can be detected
by the design. A frame lane outside its window counts frame errors, and four
within 256 samples drop lock, mute the input and restart training. A frame
lane with no clean step in the whole scan never locks.

4 Trim Bring-up
===============

A board whose data lanes all lie within the untrimmed skew range of the
functional specification, section 15.4, runs with RX_TRIM at zero, which is
its reset value. Otherwise the trims are set for each port as below before
the port carries traffic.

1. The static skew s of each data lane against the frame lane is taken from
   the board's routed lengths and the transmitter's lane-to-lane skew, at
   the receive pins.
2. A lane outside the trimmed skew range cannot be received, and the board
   must be changed.
3. For s below zero the data field of RX_TRIM is set to ``round(-s / 25 ps)``
   (1 to 28). For s of zero or more it stays zero. The frame field stays
   zero.
4. The port is trained again, because a trim takes effect only at the next
   training. SOFT_RESET bit i is set for at least 2 us and cleared, and the
   port must report LOCKED and ENABLED within 300 us.
5. Because the design cannot see a wrong data trim, the link is checked end
   to end with known input data and an output compared with the bit-exact
   model, as the top-level testbench does.

5 Transmit Budget
=================

5.1 Figures
-----------

Every transmit lane, the four clock lanes included, is an ODDRX2F on bank
3's edge clock ECLK0 and a CLKDIVF word clock, and each port sits in one DQS
group (pin and bank plan). The figures below set the skew at the pins.

=============  =============================================  ========  ===================
Symbol         Quantity                                       Value     Source
=============  =============================================  ========  ===================
t_DIA, t_DIB   data after and before the clock edge, aligned  160 ps    technical note,
               GDDRX2 transmit at 400 MHz                               assumed
t_ECLK         edge-clock skew across bank 3, rows 47 to 92   100 ps    assumed
t_BOARD        trace mismatch of a pair against its port's    50 ps     assumed
               clock pair, and between ports
J_TX           core PLL A output jitter, peak to peak         100 ps    assumed
=============  =============================================  ========  ===================

The ECP5 and ECP5-5G High-Speed I/O Interface technical note, section
5.13.3, gives t_DIA = t_DIB = 0.16 ns for an aligned GDDRX2 transmit
interface at a 400 MHz edge clock. At the 200 MHz edge clock used here the
same figure is taken.

5.2 Lanes and ports
-------------------

Within a port, every data and frame transition lies within t_DIA of the
clock edge, plus t_BOARD at the far end. Between ports the four clock lanes
differ by t_ECLK plus t_BOARD. J_TX moves the clock and the data of every
port together, so a source-synchronous receiver sees it only through the
skew. The table below gives what the receiving converter board must accept.

=========================================  ==============  ================================
Quantity at the receiving board's pins     Value           Derivation
=========================================  ==============  ================================
Clock to data                              edge-aligned    every clock edge at a transition
Data transition against its clock edge     +-210 ps        t_DIA + t_BOARD
Data valid window per bit                  2,080 ps        UI - 2 (t_DIA + t_BOARD)
Clock to clock, port to port               +-150 ps        t_ECLK + t_BOARD
Sample alignment between ports             same sample     one edge clock, one frame counter
=========================================  ==============  ================================

The receiving board must therefore delay its clock or train its sampling
point, and must hold its own capture window, jitter and skew within 2,080 ps
centred 1,250 ps after each clock edge. The inter-port figure matters to it
only below one sample (40 ns), since all four ports carry the same sample in
the same frame.

5.3 Check in simulation
-----------------------

The testbench sinks sample each bit 1.25 ns after its clock edge, fail when
data changes 250 ps or more after a clock edge, and fail at an inter-port
skew above 100 ps. The behavioural ODDRX2F has no output skew, so these
checks only show the logic's alignment. The ci and link cases all report
``inter-port skew 0 ps``.

6 Reference Clock
=================

The 25 MHz reference reaches core PLL A on its dedicated input and core PLL
B over 25 fabric pips (pin and bank plan). The routed figures below are from
seed 1 of the full place-and-route record, run 4.

===================================  ===============
Route                                Routed delay
===================================  ===============
reference to core PLL A CLKI         0.25 ns
reference to core PLL B CLKI         4.77 to 5.48 ns
===================================  ===============

The jitter at each PLL input is the oscillator's plus what the route adds.
The terms below are all assumed, because the PLL input jitter tolerance was
not found in the documents that could be read.

=======================================  ===========  ===========  ========
Term                                     Core PLL A   Core PLL B   Source
=======================================  ===========  ===========  ========
Oscillator period jitter, peak to peak   50 ps        50 ps        assumed
General routing, peak to peak            0            200 ps       assumed
Total at CLKI                            50 ps        250 ps
PLL input jitter tolerance               500 ps       500 ps       assumed
Margin                                   450 ps       250 ps
=======================================  ===========  ===========  ========

The 200 ps routing term is the clock and reset plan's, section 7.1, which
charges it against the datapath's setup margin. Half of the 250 ps total
also comes off the 1 ns margin of the datapath anchor against the datapath
clock edges (clock and reset plan, section 4.1), leaving 875 ps. The static
route delay and its 0.71 ns range in the delay file shift the datapath
against the transmit domain by far less than the two-cycle margin of the
transmit read cycle, and are set against the anchor phase parameters, which
are still open.

The receive ports do not use the reference. Their clocks come from the
transmitters, which derive them from the same reference, and reach them
through the receive budget of section 3.

7 Link-Impairment Tests
=======================

The testbench's transmitter model (``tests/top/tb_link_source.sv``) adds,
per port, a static skew of each data lane against the frame lane
(``+skew_iP``, ``+skew_qP`` in ps), a uniform random jitter of every frame
and data transition against the clock (``+jitterP``, peak to peak, from a
seeded generator per lane, ``+jitter_seed``), and a duty-cycle error of the
forwarded clock (``+clock_dutyP``, added to its high time). All are zero by
default, which leaves the lanes as they were. The testbench writes
``+rx_trimP`` into RX_TRIM and retrains the port, as section 4 does. The
``link`` set of the top-level cases holds the cases below, each run on all
four ports at once unless it names one.

Every top-level case also reports each port's sampling point
(``tests/top/tb_sampling_point.sv``). The transitions of each lane at the
DELAYF output are timed against the port's capture clock, and the mean
distance to the following capture edge is given against the middle of the
bit, positive when late. With ``+sampling_limit_ps`` a case fails when the
frame lane's mean lies further from the middle than the limit, plus the
source's clock duty-cycle error on ports 0 and 1 (section 3.2). The link
cases that must pass use 30 ps, one delay step plus 5 ps for the rounding of
the sources' wander. The data lanes are reported 350 ps late plus their
skew, by design (section 3.2).

=======================  ==================================================  ============================
Case                     Impairment                                          Expected
=======================  ==================================================  ============================
link_skew_early          both data lanes -100 ps, no trim                    pass, bit-exact
link_skew_late           both data lanes +800 ps, no trim                    pass, bit-exact
link_skew_trimmed        one data lane -700 ps with a trim of 28, the        pass, bit-exact
                         other +800 ps (I against Q 1,500 ps)
link_jitter              100 ps peak to peak on every lane                   pass, bit-exact
link_duty_long           clock high 100 ps long                              pass, bit-exact
link_duty_short          clock high 100 ps short                             pass, bit-exact
link_corner              I -100 ps, Q +800 ps, 100 ps jitter, duty +100 ps   pass, bit-exact
link_corner_trimmed      I -700 ps trimmed, Q +800 ps, 100 ps jitter,        pass, bit-exact
                         duty -100 ps
link_skew_beyond         port 0 data_i -1,300 ps, no trim                    no offset matches input 0
link_trim_wrong_sign     port 0 data_i -700 ps with a trim of -28            no offset matches input 0
link_frame_trim          port 0 frame lane trimmed by 5 steps                frame lane sampled beyond
                                                                             the 30 ps limit
=======================  ==================================================  ============================

The cases were run with

.. code-block:: text

   make top-build TOP_BUILD=build/link TOP_JOBS=4
   python3 tests/top/run_top.py --jobs 2 --binary build/link/obj/tb_top \
       --logs build/link/logs --set link

on an uncommitted working tree based on commit ``eca607e`` that holds the
centred training. All ten cases gave their expected result (``10 passed,
0 failed``, 3 minutes 14 seconds with two cases at a time). In the two
beyond-the-limit cases port 0 stayed locked with no frame error and no
mute, and only the bit-exact comparison found the fault. The frame lane's
mean sampling points, in ps from the middle of the bit, were as below.

=======================  ======  ======  ======  ======
Case                     rx0     rx1     rx2     rx3
=======================  ======  ======  ======  ======
link_skew_early          25.0    0.0     0.0     -0.1
link_skew_late           25.0    0.0     0.0     -0.1
link_skew_trimmed        0.0     0.0     25.0    -0.1
link_jitter              0.1     0.2     0.0     -0.1
link_duty_long           0.0     100.0   0.0     -0.1
link_duty_short          0.0     -100.0  0.0     -0.1
link_corner              0.1     100.2   0.0     -0.1
link_frame_trim          -125.0  0.0     0.0     -0.1
=======================  ======  ======  ======  ======

The points of 25 ps are the one step of the scan's resolution and floor
(section 3.1), and those of 100 ps come from the frame lane ending on the
clock polarity that the scan did not measure (section 3.2). A scratch bench of the four receive ports alone, with the same
sources, capture models and sampling point monitor and not kept in the
repository, compared the two trainings. The earlier training placed the
frame lanes 0, 25, 50 and 50 ps late without jitter and 0, 76, 75 and 75 ps
late with 100 ps of jitter, that is h of the model (50 ps, and 100 ps with
the jitter) less the scan's resolution. The centred training placed them
within 1 ps of the middle, and 25 ps late on port 2 with jitter.

The behavioural IDDRX2F and IDDRX1F models take a sample as random only
within 50 ps of a transition, and the models of the DELAYF and the PLLs have
no step error, drift or jitter. The simulated window is therefore far wider
than the budget's. Before this change the 50 ps window did not act at all
in the plain Verilator build, because the process that records the time of
D's last change never reads D, and Verilator ran it as logic without inputs
only at time zero. Captures were then ideal, and a transition that met a
clock edge in the same time step went either way with the order of the
processes, which is how the line-coverage build came to train the ports
differently. The single-lane runs of the earlier note, which passed on
port 0 from -1,200 ps to +1,150 ps and failed at -1,300 ps and +1,300 ps,
were made with that ideal capture and with the data lanes at the frame
lane's setting. Single runs of this build with port 0's data_i skewed
(``build/link/obj/tb_top +test=switch +run_samples=300 +skew_i0=-825``, and
so on) passed from -825 ps to +1,550 ps and failed at -850 ps and at
+1,575, +1,600 and +1,650 ps, with port 0's frame lane sampled 25 ps late.
That is the model's 50 ps window on either side of the data lane's sampling
point, 1,625 ps - r after its transition, so link_skew_beyond (-1,300 ps)
now lies 450 ps beyond the model's window. The cases at the limits of
section 3.3 therefore show the mechanism (lane timing, trims, shared slip,
comparison), not the budget's margins. Jitter of 2,400 ps peak to peak on
port 1 closed the eye and the port never locked in the earlier note's runs.

8 Unchecked Items
=================

No tool times the LVDS pins. Every device figure in this note is assumed or
read from a worked example of the technical note, and the board figures are
not known. The DELAYF step has not been measured. The model's capture
aperture is smaller than the device's, so the tests do not reach the
budget's margins. Jitter in the tests is uniform and independent from bit
to bit and lane to lane, with no low-frequency part apart from the common
wander, and the forwarded clock carries no jitter of its own. In a single
run with a clock duty-cycle error of +1,000 ps on port 0 the port did not
lock, while port 1 locked with -1,000 ps in the same run, and runs with
-1,000 ps and +500 ps on port 0 passed. The cause was not analysed, and the
limit of 100 ps is far inside it.
