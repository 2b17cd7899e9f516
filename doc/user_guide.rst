.. ============================================================================
.. user_guide.rst  Host package, channel descriptions and board procedures
.. ============================================================================

=============================
Wobbegong FCE User Guide
=============================

1 Host Package
==============

The emulator is driven from a test computer through the Python package
``wobbegong`` and its command-line tool of the same name. The package talks
to the emulator's register bus with the byte protocol of the Wobbegong FCE
Interface Specification, section 3.2, over one of two transports, and every
procedure in it is written against the registers of section 4 of that
document.

==========================  ==================================================================
Module                      Content
==========================  ==================================================================
``wobbegong.transport``     ``FtdiTransport`` (FT232H-class synchronous 245 FIFO through
                            pyftdi) and ``SimTransport`` (the top-level Verilator testbench)
``wobbegong.regmap``        every register, field, status bit and sticky bit by name
``wobbegong.device``        ``Device``: ``read(name)``, ``write(name, value)``,
                            ``wait(seconds)``, profile loading and switching
``wobbegong.profile``       ``build(description_text)``: channel description to profile
``wobbegong.procedures``    bring-up, restore, pattern error test
``wobbegong.scenario``      scenario files and their playback through timed switches
``wobbegong.cli``           the ``wobbegong`` command
==========================  ==================================================================

Every wait and every observation window of a procedure is a wait in device
time, made by the transport. On the board it is a sleep of the host. In
simulation it is a run of the stated number of 25 MHz reference-clock
cycles, because the simulated top level runs only about 19 us of device time
per second of wall time.

2 Installing
============

The package needs Python 3.9 or later and pyftdi, which pip installs with
it. From a checkout of the repository:

.. code-block:: text

   $ pip install ./host

``make host-install`` does the same with the Python of the build. The
simulation transport also needs the top-level testbench binary, which
``make top-build`` builds into ``build/tb/obj/tb_top``.

3 Connecting the Board
======================

The bridge is an FT232H-class device in synchronous 245 FIFO mode, with its
EEPROM set to the 245 FIFO interface and its 60 MHz clock output driving
``usb_clk``. pyftdi names the device by a URL, such as
``ftdi://ftdi:232h/1`` for the first FT232H on the bus. On Linux the user
needs read and write access to the USB device (a udev rule for vendor 0403).

Every device command takes its transport before the command name:

=================================  ============================================================
Option                             Transport
=================================  ============================================================
``--ftdi URL``                     the board behind the FT232H at URL
``--sim BINARY``                   the top-level testbench, started afresh from power-up
``--plusargs "ARGS"``              testbench plusargs for ``--sim`` (may be repeated), for
                                   example ``"+tx_insertion_ps=1500 +rxf_stall=40"``
``--sim-log FILE``                 testbench output and the run record of ``--sim``
                                   (``wobbegong_sim.log`` by default)
``--compare``                      with ``--sim``, the testbench compares every output
                                   sample with the model after the command (section 12)
=================================  ============================================================

A first read shows that the link works:

.. code-block:: text

   $ wobbegong --ftdi ftdi://ftdi:232h/1 read ID
   ID = 0x46434531

A short or missing reply, a reply time-out and a protocol error each stop
the command with a message that names the command and the address, and the
tool exits with status 1. No value is ever assumed for a read that did not
complete.

4 Commands
==========

The tool has the commands below. Commands that build files need no device.

==============================================================  ====================================================
Command                                                         Action
==============================================================  ====================================================
``wobbegong build DESCRIPTION -o PROFILE``                      channel description (section 6) to profile text,
                                                                with ``--words FILE`` also the 512 profile words
``wobbegong T load PROFILE [--switch]``                         profile text into the shadow bank, read back, and
                                                                with ``--switch`` switched in (section 8)
``wobbegong T switch``                                          switch to the shadow bank as loaded
``wobbegong T status``                                          STATUS, STICKY and every counter by name
``wobbegong T read NAME``                                       one register or field by name
``wobbegong T write NAME VALUE``                                one register or field by name
``wobbegong T bringup -o CONSTANTS``                            board bring-up (section 5), board constants to a
                                                                file
``wobbegong T restore CONSTANTS``                               board constants after a power-up (section 5.6)
``wobbegong T pattern-test --port N --pattern P --seconds T``   bit errors of one receive port against a pattern
                                                                over a time in device time (section 11)
``wobbegong T scenario FILE``                                   a scenario of timed switches (section 13), or with
                                                                ``--check`` and no transport its plan
==============================================================  ====================================================

Here ``T`` stands for the transport options of section 3. A register name is
written as in the Wobbegong FCE Interface Specification, section 4, with the
port or output of a register group in brackets (``RX_RELEASE[2]``, quoted in
the shell) and a field after a dot (``STATUS.LOCKED``, ``STICKY.TX_SLIP``,
``RX_RELEASE[2].R``). Values may be decimal or hexadecimal (``0x``).

5 Board Bring-Up
================

5.1 Procedure
-------------

Every board is calibrated once per image, with the transmitter board
connected and sending. The bring-up runs the procedure of the Wobbegong FCE
Interface Specification, section 8, and then trains the data lanes of every
receive port from a test pattern:

.. code-block:: text

   $ wobbegong --ftdi ftdi://ftdi:232h/1 bringup -o board7.constants --board board7 --image 1.2

============  ========================================================================
Step          Action
============  ========================================================================
locks         STATUS.PLL_LOCK reads 0xF
anchors       anchor phase search of core PLL A, then core PLL B, the move to the
              middle of the longest clear run and the 16 resets of each domain
              (interface section 8.2)
transmit      anchor faults clear, TX_MARGIN_FAULT clear, TX_SLIPS constant over the
              watch window
releases      16 relocks per port, arrivals read, R and d chosen and written
              (interface section 8.3), MARGIN_FAULT clear
training      every transmitter on the training pattern, every port in pattern mode
              and its data lanes trained, RX_SKEW read with VALID set
lane errors   every transmitter on PRBS-15, both lane checkers locked and no lane
              error over the check window (interface section 8.5, step 6)
word errors   every transmitter on a fixed word, every port locked throughout and
              no lane error over the word window (interface section 8.5, step 7)
traffic       every transmitter and then every port back to traffic, every port
              enabled
constants     PHASE_OFFSET, R and d and RX_SKEW of every port written to the file
============  ========================================================================

The training follows the Wobbegong FCE Interface Specification, section
8.5. Every input first sends the pattern that ``--pattern`` names, ``ramp``
(the default) or ``fixed`` with ``--word``, and every port is trained from
it with RX_SKEW cleared beforehand. Every input then sends PRBS-15 for the
lane error check and a fixed word for the word check, and last returns to
traffic before the ports leave pattern mode, so that no pattern sample is
taken as traffic. The word is 0x56781234 (0x1234 on data_i) after a ramp
training and the ``--word`` value after a fixed-word training. PRBS-15
finds bit errors but passes a lane that is taken a whole bit off, and the
word check fails it. ``--no-training`` leaves the training and both checks
out, and the constants file then holds no RX_SKEW lines. ``--relocks N``
sets the number of relocks of the release step (16 by default).

5.2 Transmitter Control
-----------------------

The transmitters sit on the converter boards, outside the emulator, so the
tool sets their test mode through a transmitter control. The options below
precede the command name, and ``pattern-test`` uses the same control.

==================================  ==============================================================
Option                              Transmitter control
==================================  ==============================================================
(none, on the board)                the operator is asked on the terminal once per change, for
                                    every input together, and confirms with Enter
``--transmitter-prompt``            the operator is asked, also with ``--sim``
``--transmitter-command "CMD"``     CMD runs once per input and change, with ``{port}``,
                                    ``{pattern}`` (``ramp``, ``fixed``, ``prbs`` or ``traffic``)
                                    and ``{word}`` (``0x`` and eight digits) replaced, and must
                                    exit with status 0 once the board sends the pattern
(none, with ``--sim``)              the testbench's link sources, set through the simulation
                                    transport (section 12)
==================================  ==============================================================

A command is split into words as the shell would split it, but no shell
runs it, for example ``--transmitter-command "adc-board --input {port}
--pattern {pattern}"``. Without a terminal on the board and without a
command, the bring-up stops before its first step with ``bringup: training:
no way to set the transmitters to a test pattern``. From Python, the
``transmitter`` argument of ``bringup`` and ``pattern_test`` takes an object
of ``wobbegong.transmitter`` with a method ``set(port, pattern, word)``.
After a stop of the training the transmitters may remain in their test
mode.

5.3 Stops
---------

The bring-up stops at the first step that fails and names it. It writes no
constants file then.

===================================================================  ============================================
Message                                                              Cause
===================================================================  ============================================
``bringup: locks: PLL_LOCK reads 0x7``                               a PLL has not locked
``bringup: anchors: no phase of core PLL B clears DP_ANCHOR_FAULT``  the anchor faults at every trial, so the
                                                                     image does not suit the device
``bringup: transmit: TX_SLIPS changed by 3``                         the transmit read cycle does not suit the
                                                                     device, and the image is rebuilt
``bringup: releases: port 2 not locked and enabled``                 an input is not locked or not enabled
``bringup: releases: port 1 readings 0, 2``                          the input is not locked to the reference
``bringup: training: port 3 REFUSED``                                the pattern cannot train a data lane
``bringup: training: port 1 not trained within 1000 us``             the input does not send the pattern, or
                                                                     sends it beyond the trained skew
``bringup: lane errors: port 0 data_q 12 lane errors``               a lane has bit errors on PRBS-15
``bringup: word errors: port 2 data_i 10830 bit errors on ...``      a lane is not placed on its bit, most
                                                                     often a whole bit off, and the training
                                                                     is repeated
``bringup: traffic: transmitter command '...' exited with 2``        the transmitter control failed
===================================================================  ============================================

5.4 Watch windows
-----------------

The windows below are waits in device time. In simulation every window
longer than 50 us is cut to 50 us, because a second of device time takes
about 14 hours of wall time, and the simulation log names each window that
was cut.

==============================  ==============  ==============
Window                          Board           Simulation
==============================  ==============  ==============
after a phase step              1 us            1 us
anchor trial after release      4 us            4 us
anchor faults after restore     10 us           10 us
TX_SLIPS watch                  1 s             50 us
lane error check of training    10 ms           50 us
word check of training          1 ms            50 us
pattern error test              as chosen       at most 50 us
==============================  ==============  ==============

5.5 Constants file
------------------

The constants file is text, one item per line, ``#`` starting a comment.

======================  ==================================================================
Line                    Content
======================  ==================================================================
``board NAME``          identifier of the board, from ``--board``
``image NAME``          identifier of the image, from ``--image``
``phase_offset V``      PHASE_OFFSET as read after the search (bits 15:0 core PLL A,
                        bits 31:16 core PLL B, each signed)
``release I R D``       release cycle R and sample age d of port I
``skew I V``            RX_SKEW of port I as read after training, VALID set
======================  ==================================================================

5.6 Restore after power-up
--------------------------

The PLL phases and the release settings return to the image's static values
at every power-up, so the constants are restored before the outputs are
used:

.. code-block:: text

   $ wobbegong --ftdi ftdi://ftdi:232h/1 restore board7.constants

The restore follows the Wobbegong FCE Interface Specification, section 8.4:
it waits for the PLLs, holds the datapath and the transmit domain in reset,
steps both core PLLs to the stored offset, checks PHASE_OFFSET, releases the
resets and checks that the anchor faults stay clear for 10 us. It then
writes RX_SKEW of every port and relocks the port, so that the next training
places the data lanes from the stored skews, and last writes R and d of
every port and checks that every input is enabled without a margin fault.
A stop names the step as in section 5.3. A host reset keeps every constant,
and a core PLL that has lost lock needs a new bring-up.

6 Channel Descriptions
======================

6.1 Format
----------

A channel description is a text file from which ``wobbegong build`` makes a
profile. One item is given per line, fields are separated by blanks and
``#`` starts a comment. Lines are applied in file order, and a later line
replaces what an earlier one set. Angles are in degrees and frequencies in
hertz. Powers and gains are linear, with 1.0 for full scale.

=========================================================  ==================================================
Line                                                       Content
=========================================================  ==================================================
``seed S``                                                 64-bit seed of the profile, required
``path J I L DELAY POWER DOPPLER K LOS_DOPPLER PHASE``     tap L (0 to 5) from input I to output J (0 to 3):
                                                           delay in samples, power, maximum Doppler
                                                           frequency, K factor, Doppler frequency of the
                                                           line-of-sight part and its array phase. J and I
                                                           may be ``*`` for every port
``delay J I D0 D1 D2 D3 D4 D5``                            delays of the six taps of one port pair
``array L AOA AOD``                                        adds the phases ``pi r sin(AOA) + pi t sin(AOD)``
                                                           of half-wavelength linear arrays to the
                                                           line-of-sight phase of pair (r, t) of tap L
``rxcorr R C RE IM``                                       entry (R, C) of the receive correlation matrix
``txcorr R C RE IM``                                       entry (R, C) of the transmit correlation matrix
``rxcorr exp RHO PHI``, ``txcorr exp RHO PHI``             exponential correlation,
                                                           ``C[r][c] = RHO^|c-r| exp(j PHI (c - r))``
``output J GAIN NOISE``                                    output gain and noise level of output J, which
                                                           may be ``*`` for every output
``crest F``                                                crest factor of the headroom rule (section 6.3),
                                                           4.0 by default
=========================================================  ==================================================

A path's power P is the mean power of the tap's coefficient, so a
full-scale input reaches output J through that path at power P times the
square of the output gain. Its diffuse part carries P / (K + 1) and its
line-of-sight part P K / (K + 1), rotating at LOS_DOPPLER with the array
phase PHASE (plus the ``array`` phases). K = 0 is a Rayleigh path. A pair
and tap without a ``path`` line, or with power 0, is disabled. The noise
level is the standard deviation of the added noise in each of I and Q,
relative to full scale.

A correlation matrix is given by its entries. An entry not given is the
conjugate of its mirror entry when that is given, 1 on the diagonal and 0
otherwise, so a description without ``rxcorr`` lines has no receive
correlation. Outputs without an ``output`` line have gain 1.0 and no noise.

6.2 Profile fields
------------------

The builder writes the profile text of the Wobbegong FCE Interface
Specification, section 5.3, which the testbench and the model read, and
with ``--words`` the 512 words of section 5.1 (one ``address value`` pair
per line, in hexadecimal, address 0 being window word 0x1000). The fields
follow from the description as below, where ``rnd`` rounds half up and
``round`` rounds halves away from zero, as the model converts the
frequencies of the profile text.

====================  ======================================================================
Field                 Value
====================  ======================================================================
a_l                   ``rnd(2^16 sqrt(P / (K + 1)))`` of any enabled path of tap l
D_l                   ``round(DOPPLER x 2^32 / 100 kHz)``
Phi_l                 ``round(LOS_DOPPLER x 2^32 / 100 kHz)``, 27-bit two's complement
L_l[j][i]             ``rnd(2^16 |L| cos p)`` and ``rnd(2^16 |L| sin p)`` with
                      ``|L| = sqrt(P K / (K + 1))`` and p the pair's phase
d_jil                 DELAY, or 4095 for a disabled path
Rrx, Rtx              ``rnd(2^16 x)`` of each entry of the Hermitian square root of the
                      correlation matrix, ``Rrx Rrx^H = Crx`` and ``Rtx^H Rtx = Ctx``
g_j, s_j              ``rnd(2^14 GAIN)``, ``rnd(2^16 NOISE)``
====================  ======================================================================

Because one amplitude, one Doppler increment and one LOS increment serve
every pair of a tap, all enabled paths of a tap must have the same DOPPLER,
the same LOS_DOPPLER and the same diffuse power P / (K + 1). The pairs may
differ in delay, in line-of-sight power and in phase.

6.3 Refusals
------------

The builder refuses a description that the emulator cannot run as written.
It never clamps a value. Each refusal names the line and the field, for
example ``channel.txt:12: path 0 1 3: DELAY 2100 over 2048 samples``, and
no profile is written.

==============================================  ============================================
Refused                                         Limit
==============================================  ============================================
delay                                           an integer from 0 to 2,048 samples
maximum Doppler frequency                       0 to 1,000 Hz
line-of-sight Doppler frequency                 -1,000 to 1,000 Hz
K factor                                        0 or more
power                                           0 or more
correlation matrix                              Hermitian, unit diagonal, positive
                                                semidefinite (smallest eigenvalue -1e-9 or
                                                more)
tap fields                                      equal over the enabled paths of a tap
seed                                            an integer from 0 to 2^64 - 1
crest factor                                    1 or more
a line or field                                 known kind, field count and number format
==============================================  ============================================

The headroom rule refuses a gain or an amplitude that would clamp at a
full-scale input, which is a complex sample of magnitude 1 on every input,
the inputs independent. Each value that the emulator clamps is random, so
the rule bounds its root-mean-square value at full-scale input, times the
crest factor F, by the level at which it clamps. F = 4 is the largest
magnitude that one sum-of-sinusoids gain reaches against its
root-mean-square value of 1. The rules use the rounded fields. In the table
below, rx_r is the norm of row r of Rrx, tx_t the norm of column t of Rtx,
and ``P_jil = (a_l rx_j tx_i)^2 + |L_l[j][i]|^2`` the power of an enabled
path.

=========================================  ========================================================
Rule                                       Condition, for every output j, input i and tap l
=========================================  ========================================================
correlation product A                      ``F x rx_r < 8``
correlation product B                      ``F x rx_r x tx_t < 8``
coefficient H                              ``F x a_l x rx_j x tx_i + |L_l[j][i]| < 4``
tap sum S                                  ``F x sqrt(sum over enabled i, l of P_jil) < 8``
output y                                   ``F x sqrt(g_j^2 x sum of P_jil + 2 s_j^2) < 1``
=========================================  ========================================================

A peak beyond F times the root-mean-square value is counted by
OUT_SATURATIONS or COEF_SATURATIONS and shown by ``wobbegong status``.

6.4 Example
-----------

The description below is the Rician tap of the Wobbegong FCE Interface
Specification, section 5.2, beside a Rayleigh tap.

.. code-block:: text

   seed    0x5EED000000000042
   path    *  *  0   0    0.125  300   0  0     0
   path    *  *  2   40   0.25   100   3  -250  0
   array   2  30  -30
   rxcorr  exp  0.6  17.2
   output  *  0.125  0.01

This file is ``tests/cases/channel_example.txt``, and
``tests/cases/channel_short.txt`` describes the testbench's short profile,
``tests/cases/profile_short.txt``. They are built as below.

.. code-block:: text

   $ wobbegong build tests/cases/channel_example.txt -o example.profile --words example.words
   $ wobbegong build tests/cases/channel_short.txt -o short.profile

7 Profile Text
==============

``wobbegong load`` reads the profile text of the Wobbegong FCE Interface
Specification, section 5.3, with the line kinds ``seed``, ``tap``, ``rrx``,
``rtx``, ``output``, ``delay``, ``los``, ``lmat`` and ``word``, exactly as
the testbench reads them. A profile written by hand is therefore loaded as
it is, without the builder's checks.

8 Running a Channel
===================

A profile is written into the shadow bank, read back word by word and, with
``--switch``, switched in:

.. code-block:: text

   $ wobbegong --ftdi ftdi://ftdi:232h/1 load example.profile --switch
   profile example.profile: 448 words written and read back
   switch: bank 1 active from update boundary 4711

The load waits until no switch is pending, because the shadow bank refuses
writes while SWITCH_BUSY is set, and stops if STICKY.WRITE_REFUSED is set
after the writes. The switch follows the Wobbegong FCE Interface
Specification, section 6, through CONTROL.SNAPSHOT only: it keeps the
profile start before the request, takes snapshots until a new start S is
seen outside a restart, and then until SWITCH_BUSY clears, and checks that
ACTIVE_BANK names the new bank. It stops on STICKY.SWITCH_REFUSED or
STICKY.SWITCH_CANCELLED. The new profile runs from sample 250 S, on the same
sample for every output.

9 Switching
===========

A second profile goes into the shadow bank while the first one runs, and the
switch changes every delay, coefficient, gain, noise level and seed on the
same sample. A profile can be loaded without a switch and switched in later:

.. code-block:: text

   $ wobbegong --ftdi ftdi://ftdi:232h/1 load short.profile
   $ wobbegong --ftdi ftdi://ftdi:232h/1 switch

From Python, a sequence runs in one session, which also keeps one simulated
power-up for all of its steps:

.. code-block:: python

   from wobbegong.device import Device
   from wobbegong.transport import SimTransport

   with SimTransport("build/tb/obj/tb_top") as transport:
       device = Device(transport)
       device.load_profile_file("short.profile")
       start = device.switch()
       device.wait(100e-6)
       print(start, device.read("UPDATE_COUNT"))

10 Reading Status
=================

``wobbegong status`` prints STATUS field by field, the names of the STICKY
bits that are set and every counter:

.. code-block:: text

   $ wobbegong --ftdi ftdi://ftdi:232h/1 status
   $ wobbegong --ftdi ftdi://ftdi:232h/1 read STATUS.LOCKED
   $ wobbegong --ftdi ftdi://ftdi:232h/1 read "OUT_SATURATIONS[2]"
   $ wobbegong --ftdi ftdi://ftdi:232h/1 write STICKY 0xFFFFFFFF

STICKY bits are cleared by writing 1. The registers are read one after
another, so they come from different snapshots of the datapath (interface
section 6).

11 Pattern Error Test
=====================

A pattern error test counts the bit errors of the data lanes of one receive
port while its sender sends a test pattern. The transmitter of the port is
set to the pattern through the transmitter control of section 5.2, and the
port is then put in pattern mode, which mutes it. The tool waits until the
port is locked (and, for ``ramp`` and a trainable fixed word, trained),
reads RX_LANE_ERRORS of both lanes, waits the chosen time in device time and
reads them again. The transmitter and then the port are returned to traffic
at the end, also after a stop.

.. code-block:: text

   $ wobbegong --ftdi ftdi://ftdi:232h/1 pattern-test --port 1 --pattern prbs --seconds 10
   port 1 prbs over 10 s: data_i 0 errors, data_q 0 errors, 4.0e9 bits per lane

``--pattern fixed`` takes the word with ``--word`` (bits 15:0 data_i, bits
31:16 data_q). A counter that reaches its saturation value is reported as
at least that value. PRBS-15 counts errors and trains nothing, so a PRBS
test is run after the bring-up's training. A fixed word that cannot train a
lane is used for counting only, and the tool notes it. The test stops if the
port does not lock within 1 ms or if the port's PLACE_FAILED bit is set.

In simulation ``--inject-errors N`` makes the link source send N bit errors
on one data lane of PRBS-15 (``--inject-lane``, ``data_i`` by default), one
every 8 samples from the start of the count. The errors must fit in the
first half of the window. The test then stops unless exactly N errors are
counted on that lane and none on the other:

.. code-block:: text

   $ wobbegong --sim build/tb/obj/tb_top pattern-test --port 2 --pattern prbs --seconds 20e-6
   port 2 prbs over 2e-05 s: data_i 0 errors, data_q 0 errors, 8.0e3 bits per lane
   $ wobbegong --sim build/tb/obj/tb_top pattern-test --port 2 --pattern prbs --seconds 20e-6 --inject-errors 24
   port 2 prbs over 2e-05 s: data_i 24 errors, data_q 0 errors, 8.0e3 bits per lane
   24 bit errors injected on data_i

12 Simulation
=============

``--sim BINARY`` runs the command against the top-level testbench in mode
``+test=host_link``. The testbench takes every byte from the package through
a pipe, gives it to its bridge model, and returns the reply bytes, so the
RTL sees exactly the byte stream that the board would see. A wait is a run
of reference-clock cycles. The testbench's transmitter models send from
power-up, with the arrivals, data-lane skews (``+skew_iN``, ``+skew_qN`` in
ps) and impairments that ``--plusargs`` sets (Wobbegong FCE Top-Level Test
Plan, section 1).

The test mode of the transmitter models is set beside the byte stream,
because on the board it is not behind the bridge either. The transport's
``set_pattern(port, pattern, word)`` sets the pattern of one input
(``traffic``, ``fixed``, ``ramp`` or ``prbs``) and returns once 16 samples
of it have been sent, and ``inject_errors(port, lane, count, spacing)``
sends bit errors on one data lane of PRBS-15. The bring-up and the pattern
error test use them when no other transmitter control is given.

Each ``--sim`` command starts from power-up. The testbench decodes the
profile words that the package writes, follows every switch in the RTL, and
with ``--compare`` runs traffic after the command and compares every output
sample with the model, bit for bit, as its own cases do:

.. code-block:: text

   $ wobbegong --sim build/tb/obj/tb_top --compare load short.profile --switch
   $ wobbegong --sim build/tb/obj/tb_top status

The comparison needs a switch and no datapath, coefficient or transmit
reset in the run, so it is not made after a bring-up. From Python,
``SimTransport.finish(compare_samples=N)`` ends the run with the comparison
over N samples of traffic after the inputs' data start, and raises
``TransportError`` with the first failure of the log. ``close()`` ends it
without a comparison.

13 Scenarios
============

A scenario plays a sequence of channel states, each for an exact number of
updates, such as a level staircase for an AGC test, an SNR staircase for a
bit-error waterfall or a handover between two channels. Every step goes
live through a timed switch (Wobbegong FCE Interface Specification, section
6.1) at the boundary that the step before it planned, so the steps keep
their durations whatever the latency of the host, and two runs of one
scenario give the same outputs from the first step's boundary on.

13.1 Scenario Files
-------------------

A scenario file is text, one item per line, with ``#`` starting a comment.
The lines are listed below, and file names are taken relative to the
scenario file's folder.

======================================  ================================================================
Line                                    Content
======================================  ================================================================
``start now``                           the first step as soon as it is loaded and armed (the default)
``start at S``                          the first step at update boundary S, 0 to 2^32 - 1
``repeat N``                            the steps played N times in turn (1 by default)
``step KIND FILE updates N [keep]``     a step of N updates (10 us each) from FILE, a channel
                                        description (KIND ``channel``, section 6) that the package
                                        builds, or profile text (KIND ``profile``, section 7)
``step KIND FILE ms T [keep]``          a step of T milliseconds, a whole number of updates
======================================  ================================================================

A step with ``keep`` continues the fading of the step before it
(interface specification, section 6.2), and any other step is a plain
switch, which starts its profile from step 0 with a fresh noise seed. The
file ``tests/cases/scenario_staircase.txt`` below lowers every output gain
by 6 dB in its second step, adds a line-of-sight component on tap 2,
lowers the receive correlation, moves three delays and doubles the noise
in its third, and then hands over to a channel with its own seed before it
returns to the first channel.

.. code-block:: text

   start   now
   step    channel  scenario_level_a.txt  updates 80
   step    channel  scenario_level_b.txt  updates 24  keep
   step    channel  scenario_level_c.txt  ms 0.24     keep
   step    channel  scenario_other.txt    updates 24
   step    channel  scenario_level_a.txt  updates 24

``--check`` reads and plans a scenario without a device. It lists each
step's boundary after the first step's S, its duration and the number of
words that its load writes at most:

.. code-block:: text

   $ wobbegong scenario --check tests/cases/scenario_staircase.txt
   scenario tests/cases/scenario_staircase.txt: 5 steps, 176 updates, start now
   step 1 (repeat 1, plain, scenario_level_a.txt): S + 0, 80 updates, 448 words at most
   step 2 (repeat 1, continuing, scenario_level_b.txt): S + 80, 24 updates, 448 words at most
   step 3 (repeat 1, continuing, scenario_level_c.txt): S + 104, 24 updates, 67 words at most
   step 4 (repeat 1, plain, scenario_other.txt): S + 128, 24 updates, 8 words at most
   step 5 (repeat 1, plain, scenario_level_a.txt): S + 152, 24 updates, 67 words at most

13.2 Continuing Steps
---------------------

A continuing switch does not read the new bank's Doppler increments D_l,
LOS increments Phi_l and seed, nor therefore the LOS phases psi_l drawn
from the seed. The package refuses a ``keep`` step whose profile differs
from the step before it in any of these fields and names the field, so
that a later restart (an overrun or a datapath reset), which starts the
active bank's own fields at step 0, restarts the channel that the host
sees in the active bank. A tap without power in a ``keep`` step (a_l of 0
and every L_l entry 0) takes D_l and Phi_l from the step before it
instead, and ``--check`` lists them as copied.

The first step, which also begins every repeat, must be a plain switch. A
continuing first step would carry on the fading of whatever ran before the
scenario, so two runs would differ from the first step on.

13.3 Playback
-------------

The ``scenario`` command plays the file and prints each step's boundary:

.. code-block:: text

   $ wobbegong --ftdi ftdi://ftdi:232h/1 scenario tests/cases/scenario_staircase.txt
   scenario tests/cases/scenario_staircase.txt: 5 steps from boundary 49 to 225
   step 1 (repeat 1, plain, scenario_level_a.txt): 171 words, bank 1 active from boundary 49
   step 2 (repeat 1, continuing, scenario_level_b.txt): 448 words, bank 0 active from boundary 129
   step 3 (repeat 1, continuing, scenario_level_c.txt): 67 words, bank 1 active from boundary 153
   step 4 (repeat 1, plain, scenario_other.txt): 8 words, bank 0 active from boundary 177
   step 5 (repeat 1, plain, scenario_level_a.txt): 67 words, bank 1 active from boundary 201
   scenario ended at boundary 225, the last step still running

The package keeps its own copy of both banks. The profile window reaches
only the shadow bank, so before the first step the package reads the
shadow bank, and the copy of the active bank is the read-back of its words
before it went live. The second step therefore writes all 448 words. Each
step is then played as follows.

1. The words in which the step differs from the copy of the shadow bank are
   written in bursts of consecutive words, STICKY.WRITE_REFUSED must stay
   clear and every written word must read back as written.
2. SWITCH_AT is written with the step's boundary S and read back, and
   CONTROL is written with SWITCH, TIMED and, for a continuing step, KEEP.
   STICKY.WRITE_REFUSED and SWITCH_REFUSED must stay clear.
3. The switch is followed by snapshots as the interface specification,
   section 6.3, states. A snapshot with SWITCH_BUSY set, RESTARTING clear
   and SNAP_PROFILE_START equal to S confirms the acceptance, and a later
   one with SWITCH_BUSY clear, ACTIVE_BANK changed and SNAP_PROFILE_START
   equal to S confirms the completion. STICKY.SWITCH_LATE and
   SWITCH_CANCELLED must stay clear and COEF_OVERRUNS must keep the value
   that it had when the first step was loaded.
4. The next step's S is this S plus this step's duration, modulo 2^32.

After the last step the package waits until UPDATE_COUNT reaches the end
of the scenario, and the last step's bank stays active. With ``start now``
the first S is UPDATE_COUNT after the first load plus the arm time of
section 13.4. ``start at S`` is refused unless S lies that far ahead and
less than 2^31 boundaries ahead. Every boundary is compared over half the
range modulo 2^32 (interface specification, section 6), so a scenario runs
across the wrap of UPDATE_COUNT after 11.93 hours.

``--compare`` with ``--sim`` compares the outputs of the whole scenario
with the model (section 12). From Python, ``scenario.read_scenario(path)``
reads a file and ``scenario.play(device, scenario)`` plays it and returns
the boundary and bank of every step.

13.4 Timing
-----------

Before the start the package times one READ and a group of 16 READs on its
transport, which give a round-trip time and a time per byte. From them it
takes the time t of one snapshot and of the next step's load, read-back
and arm, and requires every step to last at least

.. code-block:: text

   N = 1 + P + 1 + ceil(2 t / 10 us)   updates

where P is the lead of the next step, 8 updates for a plain and 3 for a
continuing switch. The first update covers the acknowledge of the step,
which is seen at S + 1, the second the deadline before the decision of the
next k and the age of a snapshot, and the factor 2 leaves room for the
host's own delays. A step that is shorter is refused before the start,
naming the step and the load after it. The first step needs N updates
after the first load without the load itself.

A switch can be seen accepted only in the P updates between its decision
and its acknowledge, which can be shorter than a round trip of the
transport. From a few updates before the decision the package therefore
sends its snapshots back to back, with a train of them always queued
behind the one that it reads, so that the bridge takes each snapshot right
after the one before. One snapshot's bytes, doubled as above, must then
take less than P updates (30 us for a continuing and 80 us for a plain
switch). On a slower transport the scenario is refused before the start,
naming the first step that it concerns.

13.5 Stops
----------

A scenario never goes on with a step that did not land at its S. The
package stops at the first failed step and names it, its planned S and the
UPDATE_COUNT of the last snapshot, for example ``scenario: step 3 (repeat
1, scenario_level_c.txt): planned S 153, UPDATE_COUNT 151:
STICKY.SWITCH_LATE set, the timed switch was refused without a bank
change``. Before it stops, it withdraws a timed switch that the datapath
has not accepted (CONTROL.CANCEL), waits until SWITCH_BUSY is clear, and
reads ACTIVE_BANK and the shadow bank back into its copy. The message ends
with the state of both banks. The causes are listed below.

=================================================  ============================================
Message                                            Cause
=================================================  ============================================
``STICKY.SWITCH_LATE set``                         the request reached the datapath after the
                                                   decision of k, k fell inside a restart, or
                                                   an overrun came between acceptance and S
``COEF_OVERRUNS changed``                          an overrun restarted the active profile
``not accepted at boundary k``                     no snapshot showed the acceptance or a
                                                   refusal within two updates of k
``SWITCH_BUSY clear without a snapshot``           the acknowledge came before any snapshot
                                                   showed the acceptance
``STICKY.WRITE_REFUSED set``                       a switch was outstanding during the load
``STICKY.SWITCH_REFUSED set``                      a switch was outstanding at the request
``profile word 0x... reads``                       a word did not read back as written
=================================================  ============================================

A stopped scenario is run again from its start. The refusals before the
start name the line and the field, as the builder's do, for example
``staircase.txt:3: step 2: keep: seed 0x5EED0123456789AC differs from
0x5EED0123456789AB of step 1``.

14 Limits
=========

The emulator checks the frame lane of every input continuously, but a data
lane carries no redundancy in traffic. A data lane that is sampled a bit off
after its training gives wrong I or Q samples on every output while the port
stays locked and raises no flag. Only the word check of the bring-up and a
pattern error test on a trainable fixed word find it, because the PRBS-15
checker locks at any bit offset. Both are repeated after any change of
cables or converter boards, and a fixed-word test is run before a long
measurement.

The builder's headroom rule bounds the tap sum and the output by their
root-mean-square values, so rare fading peaks can still clamp. They are
counted, never hidden. The builder checks a description against the limits
of the hardware and not against the intent of the user, and a profile text
written by hand is loaded without any check.
