.. ============================================================================
.. interface.rst  Pins, link format, host protocol and register map
.. ============================================================================

=====================================
Wobbegong FCE Interface Specification
=====================================

1 Overview
==========

The emulator has four LVDS receive ports on the left side, four LVDS
transmit ports on the right side, a 25 MHz reference input and a synchronous
FIFO bridge to a USB host. Every package pin is given in the pin and bank
plan. The host reaches a 32-bit register bus and the profile memory through
a byte protocol over the bridge.

2 LVDS Link Format
==================

2.1 Lanes
---------

Each port, receive or transmit, uses four LVDS pairs.

==============  ==========================================================
Lane            Content
==============  ==========================================================
clk             forwarded 200 MHz clock, one bit per edge (DDR)
data_i          I component, 16 bits per sample, most significant bit first
data_q          Q component, 16 bits per sample, most significant bit first
frame           high during the first 8 bit times of a sample, low during the last 8
==============  ==========================================================

A lane runs at 400 Mb/s, so a sample takes 16 bit times (40 ns) and the four
ports together carry 25 Msps each. Bit 15 of I and of Q is sent in the bit
time in which frame rises.

2.2 Transmitted clock
---------------------

The emulator's transmit ports send the clock edge-aligned, with every clock
edge at a data transition, and the clock high during the first bit time of
each sample. All four transmit ports leave the same 200 MHz edge clock, so
they are sample-aligned at the pins.

While the transmit domain is held in reset, every lane of every output is
low, the clock lane included. From the release the clock lane runs, and
the frame and data lanes stay low until the first frame, about 50 ns
later.

2.3 Received clock
------------------

A receive port accepts any fixed phase between its clock and its data,
because it trains its sampling point. Its data must hold the 16-bit frame
pattern, and its clock must run at 200 MHz within 100 ppm and be derived from
the same 25 MHz reference as the emulator's (mesochronous). The training is
automatic after power-up, after the port's reset and after every loss of
lock, and needs no host action. Section 15 of the functional specification
gives its steps. A port that loses its clock or its framing is muted within
one sample of the loss being seen, and its contributions stay off until it
has relocked and each tap's delay has been refilled.

2.4 Test patterns
-----------------

Every receive port and every transmit port has a pattern mode, set by the
host in RX_PATTERN and TX_PATTERN (section 4). A pattern fills the data
lanes only; the clock and the frame lane are unchanged.

==========  ====================================================================
Pattern     Data lanes, for sample n counted from the start of the pattern
==========  ====================================================================
fixed word  data_i carries bits 15:0 of the PATTERN_WORD register in every
            sample, data_q bits 31:16
ramp        data_i carries n mod 2^16 and data_q its complement
PRBS-15     data_i carries the sequence of x^15 + x^14 + 1 continuously, most
            significant bit first, and data_q its complement
==========  ====================================================================

A transmit port changes pattern at a sample boundary. A receive port in
pattern mode is muted (not enabled), trains its frame lane as in section 15
of the functional specification, and compares each data lane with the
pattern, counting bit errors in RX_LANE_ERRORS with a fixed word or
PRBS-15. A ramp, or a fixed word that
differs from each of its fifteen rotations, also trains the bit alignment of
each data lane; any other fixed word is refused for training (STICKY bit
PATTERN_REFUSED) and used for error counting only. The functional
specification, section 15, gives the training and the skew that it keeps.

3 USB FIFO Bridge
=================

3.1 Signals
-----------

The bridge is a 245-style synchronous FIFO at 60 MHz, clocked by the
bridge's own clock output.

==============  =====  ==============================================================
Signal          Dir    Use
==============  =====  ==============================================================
usb_clk         in     60 MHz clock from the bridge
usb_data[7:0]   inout  data, driven by the bridge while usb_oe_n is low
usb_rxf_n       in     low when the bridge holds a byte for the emulator
usb_txe_n       in     low when the bridge can take a byte from the emulator
usb_rd_n        out    low to take a byte, one byte per clock while usb_rxf_n is low
usb_wr_n        out    low to give a byte, one byte per clock while usb_txe_n is low
usb_oe_n        out    low to turn the bus around for reading, one clock before usb_rd_n
usb_siwu_n      out    held high (send-immediate is not used)
==============  =====  ==============================================================

The emulator drives usb_data only while usb_oe_n is high and it has a byte
to send. A byte is transferred on a rising edge of usb_clk on which both the
strobe and the bridge's ready line are low, so either side may stall on any
clock.

3.2 Byte protocol
-----------------

The host sends commands as bytes. Multi-byte fields are sent most
significant byte first. Addresses are 16-bit word addresses on the register
bus.

=======  ===========  ======================================  ===================
Opcode   Command      Following bytes                         Reply
=======  ===========  ======================================  ===================
0x00     NOP          none                                    none
0xA1     WRITE        address (2), data (4)                   none
0xA2     READ         address (2)                             data (4)
0xA3     BURST        address (2), count N (1), N words (4N)  none
=======  ===========  ======================================  ===================

A BURST with N = 0 writes 256 words. Its address increments after each word.
Any other opcode is discarded with the protocol-error sticky bit. Commands
are executed in order, and a READ's reply is sent before the next command is
taken, so a READ after a WRITE returns the written value. Writes report no
result. The host checks the sticky register for refusals.

A command that stops part-way is dropped, so that the parser cannot stay
out of step with the host. While the parser holds part of a WRITE, READ or
BURST, from its opcode to its last byte, it counts the usb_clk cycles in
which it takes no byte, and every byte taken restarts the count. When the
count reaches COMMAND_IDLE_LIMIT, the partial command is discarded,
COMMAND_TIMEOUTS counts it, STICKY.COMMAND_TIMEOUT is set and the next byte
is parsed as an opcode. In other words, two bytes of one command that are
taken N cycles apart (N = 1 in consecutive cycles) continue the command when
N is at most the limit, and the command is dropped when N exceeds it. A
dropped WRITE writes nothing and a dropped READ sends no reply. A dropped
BURST keeps the words whose four data bytes had all arrived, and loses the
partial word. A READ whose address is complete is never dropped, however
long the host takes to read the reply. A limit of zero turns the drop off.

The count is kept where the parser takes the bytes, behind a 16-byte
receive buffer. A byte waits in that buffer only while a READ is being
answered, in the cycle after a command ends and during a host reset.
Otherwise the parser takes every byte a fixed two cycles after its transfer
at the pins (the usb_clk edge with usb_rd_n and usb_rxf_n low), so the gap
between two bytes at the parser equals their gap at the pins. A gap at the
parser is never longer than at the pins.

The host must send every command whole in one USB transfer, and may put
several commands in one transfer. The bridge then receives the command in
packets that follow each other within about a millisecond, far inside the
default limit of 1,048,576 cycles (17.5 ms). A command split over two
transfers can be cut if the host pauses between them, and a host that
programs a lower limit must keep every gap inside a command below it. To
resynchronize after an error of its own, the host waits for longer than the
limit before it sends the next command.

4 Register Map
==============

4.1 Map
-------

The register bus holds the registers below and the profile window.

=============  ==================  ======  ================================================
Address        Name                Access  Content
=============  ==================  ======  ================================================
0x0000         ID                  RO      0x46434531
0x0001         CONTROL             WO      bit 0 SWITCH: request a profile switch. Bit 1
                                           SNAPSHOT: copy STATUS, UPDATE_COUNT and
                                           PROFILE_START to the SNAP registers. Bit 2
                                           TIMED: the switch of this write lands at
                                           SWITCH_AT. Bit 3 KEEP: the switch of this write
                                           continues the fading (section 6.2). Bit 4
                                           CANCEL: withdraw a timed switch that the
                                           datapath has not accepted (section 6.1)
0x0002         SOFT_RESET          RW      bits 0-3 rx0-rx3, bit 4 tx, bit 5 dp, bit 6 coef:
                                           the domain is held in reset while the bit is 1.
                                           Bit 7 host: writing 1 resets the host domain once
0x0003         STATUS              RO      section 4.2
0x0004         STICKY              R/W1C   section 4.3
0x0005         SWITCH_AT           RW      boundary S at which the next timed switch lands
0x0008-0x000B  RX_RELEASE[i]       RW      bits 2:0 release cycle R (RW), bit 4 sample age
                                           d (RW), bits 10:8 arrival cycle a (RO), bit 16
                                           margin fault (RO), bit 17 arrival measured (RO)
0x000C-0x000F  RX_TRIM[i]          RW      signed delay trims in steps: bits 6:0 frame,
                                           bits 14:8 data_i, bits 22:16 data_q
0x0010-0x0013  RX_STATE[i]         RO      bits 6:0 frame-lane delay, bits 9:8 bit slip,
                                           bit 12 locked, bit 13 enabled, bits 31:16 lock
                                           count
0x0014-0x0017  RX_FRAME_ERRORS     RO      frame errors of port i
0x0018-0x001B  OUT_SATURATIONS     RO      saturated samples of output j
0x001C         COEF_OVERRUNS       RO      coefficient sets missed at their boundary
0x001D         UPDATE_COUNT        RO      update boundaries since the datapath reset
0x001E         PROFILE_START       RO      boundary S of the last switch or restart
0x001F         REFUSED_WRITES      RO      profile writes refused
0x0020         COEF_SATURATIONS    RO      coefficient clamps
0x0021         TX_SLIPS            RO      transmit frames without exactly one new sample
0x0022         COEF_MAX_CYCLES     RO      most coefficient cycles used by one update
0x0023         COMMAND_TIMEOUTS    RO      partial commands dropped by the idle limit
0x0024         COMMAND_IDLE_LIMIT  RW      bits 23:0, usb_clk cycles without a byte after
                                           which a partial command is dropped (section 3.2),
                                           0 for never
0x0025         SNAP_STATUS         RO      STATUS at the last CONTROL.SNAPSHOT
0x0026         SNAP_UPDATE_COUNT   RO      UPDATE_COUNT at the last CONTROL.SNAPSHOT
0x0027         SNAP_PROFILE_START  RO      PROFILE_START at the last CONTROL.SNAPSHOT
0x0028         PHASE_STEP          RW      bit 0 PLL (0 core PLL A, transmit anchor; 1 core
                                           PLL B, datapath anchor), bit 1 direction (0
                                           later, 1 earlier), bits 12:8 step count N (1 to
                                           31). A write starts N steps of that PLL's CLKOP.
                                           A read returns the last accepted request, with
                                           bit 31 set while the steps run
0x0029         PHASE_OFFSET        RO      net steps since power-up, signed: bits 15:0 core
                                           PLL A, bits 31:16 core PLL B
0x0030-0x0033  RX_PATTERN[i]       RW      bits 1:0 pattern of port i (0 traffic, 1 fixed
                                           word, 2 ramp, 3 PRBS-15), section 2.4. Read-only
                                           status: bit 8 TRAINING, bit 9 TRAINED, bit 10
                                           REFUSED, bit 11 PLACE_FAILED, bit 12 I_LOCKED and
                                           bit 13 Q_LOCKED (the lane's checker is locked). A
                                           write clears both RX_LANE_ERRORS of the port
0x0034-0x0037  RX_PATTERN_WORD[i]  RW      fixed word of port i: bits 15:0 data_i, bits
                                           31:16 data_q
0x0038-0x003B  RX_SKEW[i]          RW      trained skew of each data lane against the frame
                                           lane's transition, signed, in half delay steps,
                                           whole bits included: bits 13:0 data_i, bits
                                           29:16 data_q. Bit 31 VALID: the skews place the
                                           data lanes at every training
0x0040-0x0047  RX_LANE_ERRORS[k]   RO      bit errors against the pattern of port i = k / 2,
                                           data_i for even k and data_q for odd k, counted
                                           with a fixed word or PRBS-15. An addition past
                                           0xFFFFFFFF is dropped, so it never wraps
0x0048-0x004B  RX_PLACE_FAILURES   RO      trainings of port i that could not place a
                                           trained data lane in the delay range
0x0050-0x0053  TX_PATTERN[j]       RW      bits 1:0 pattern of output j (0 traffic, 1 fixed
                                           word, 2 ramp, 3 PRBS-15), taken at a sample
                                           boundary, section 2.4
0x0054-0x0057  TX_PATTERN_WORD[j]  RW      fixed word of output j: bits 15:0 data_i, bits
                                           31:16 data_q
0x1000-0x11FF  PROFILE             RW      the shadow bank, word by word (section 5)
=============  ==================  ======  ================================================

Every counter is 32 bits and wraps. A coefficient reset clears
COEF_SATURATIONS and COEF_MAX_CYCLES, and a datapath reset clears
UPDATE_COUNT. No other domain reset clears a counter. Unlisted addresses read as zero and
ignore writes. A step moves CLKOP by an eighth of the VCO period (208.3 ps
for core PLL A, 200 ps for core PLL B), later for direction 0, as the clock
and reset plan assumes (Wobbegong FCE Clock and Reset Plan, section 4.5). A
PHASE_STEP write with N = 0 is stored and steps nothing. A write while
PHASE_STEP_BUSY is set is ignored and sets PHASE_STEP_REFUSED. PHASE_STEP
and PHASE_OFFSET hold through every reset but power-up, as the PLL phases
do. RX_RELEASE bits 2:0 and bit 4 take the board constants of the port at
power-up only (R of 0, 0, 1 and 1 and d of 0 for ports 0 to 3, section 8.3),
and RX_TRIM is zero; both hold through every later reset, the host reset
included. SOFT_RESET bits 0 to 6 are zero at power-up and hold through a
host reset, so a domain held in reset stays held until the host writes its
bit to 0. A host reset sets COMMAND_IDLE_LIMIT to 1,048,576 (17.5 ms) and
clears STICKY, REFUSED_WRITES, COMMAND_TIMEOUTS and the three SNAP
registers.

SWITCH_AT is zero at power-up. It, and the TIMED and KEEP bits of an
outstanding switch, hold through every later reset, the host reset
included, as the switch request does (section 6.1). A write to SWITCH_AT
while SWITCH_BUSY is set is refused like a profile write (WRITE_REFUSED set,
REFUSED_WRITES counts).

RX_PATTERN bits 1:0, RX_PATTERN_WORD, RX_SKEW, TX_PATTERN and
TX_PATTERN_WORD are zero at power-up and hold through every later reset, the
host reset included, so a port leaves a pattern only by a host write.
RX_LANE_ERRORS and RX_PLACE_FAILURES are zero at power-up and keep counting
through every later reset. RX_LANE_ERRORS is cleared only by a write to
RX_PATTERN of its port, and RX_PLACE_FAILURES wraps. REFUSED is set while
the port's pattern is the fixed word and either half of RX_PATTERN_WORD
equals its own rotation by eight bits (bits 15:8 equal to bits 7:0, or
bits 31:24 equal to bits 23:16). TRAINING, TRAINED, PLACE_FAILED,
I_LOCKED and Q_LOCKED come from the port's status snapshot, read as clear
while the port's clock is stopped, and are cleared by a receive reset. In
traffic I_LOCKED and Q_LOCKED have no defined value.
RX_SKEW also takes each result of a data-lane training with VALID set, when
the result reaches the host domain (Wobbegong FCE Functional Specification,
sections 15.6 and 15.7).

4.2 Status
----------

STATUS shows levels, each at most 200 ns old. ACTIVE_BANK, SWITCH_BUSY,
ENABLED, MARGIN_FAULT and RESTARTING come from the same datapath snapshot
as UPDATE_COUNT and PROFILE_START, except that SWITCH_BUSY is set in the
cycle of the request.

=====  ==================  ========================================================
Bit    Name                Meaning
=====  ==================  ========================================================
0      ACTIVE_BANK         bank in use, as last acknowledged by the datapath
1      SWITCH_BUSY         a switch is requested and not yet acknowledged
7:4    LOCKED              receive port has trained and is framed
11:8   ENABLED             input contributes to the taps (not muted)
15:12  MARGIN_FAULT        release margin rule of the specification not met
16     TX_MARGIN_FAULT     transmit read margin rule not met
17     RESTARTING          outputs held at zero by a restart
18     PREPARING           coefficient domain is preparing a profile
19     PHASE_STEP_BUSY     a PHASE_STEP request is running
27:24  PLL_LOCK            core PLL A, core PLL B, upper-left PLL, lower-left PLL
=====  ==================  ========================================================

4.3 Sticky bits
---------------

STICKY bits are set by events and cleared by writing 1. An event in another
domain reaches the host as a change of its counter or level in the status
snapshot, so a bit can be set up to 200 ns after its event.

=====  ==================  ========================================================
Bit    Name                Set when
=====  ==================  ========================================================
0      WRITE_REFUSED       a profile write arrived while SWITCH_BUSY was set
1      SWITCH_REFUSED      a switch was requested while busy or while dp is held in reset
2      SWITCH_CANCELLED    a datapath reset or CONTROL.CANCEL cancelled an outstanding switch
3      COEF_OVERRUN        COEF_OVERRUNS changed
4      COEF_SATURATION     COEF_SATURATIONS changed
5      OUT_SATURATION      any OUT_SATURATIONS changed
6      TX_SLIP             TX_SLIPS changed
7      DP_ANCHOR_FAULT     the datapath tick disagreed with the reference anchor
8      TX_ANCHOR_FAULT     the transmit frame disagreed with the reference anchor
9      PROTOCOL_ERROR      an unknown opcode was discarded
10     COMMAND_TIMEOUT     COMMAND_TIMEOUTS counted a dropped command
11     PHASE_STEP_REFUSED  a PHASE_STEP write arrived while PHASE_STEP_BUSY was set
15:12  MUTE_EVENT          input i was muted
19:16  PATTERN_REFUSED     port i's fixed word cannot train a data lane (section 2.4)
23:20  PLACE_FAILED        a training of port i could not place a trained data lane
27:24  LANE_ERROR          bit errors of port i were counted in RX_LANE_ERRORS
28     SWITCH_LATE         a timed switch was refused without a bank change (section 6.1)
=====  ==================  ========================================================

5 Profile Format
================

5.1 Words
---------

A profile bank is 512 words. The host writes the shadow bank through the
profile window, and a read of the window returns the shadow bank. Window
address 0x1000 + w reaches word w, and the profile memories take
{bank, w[8:0]} as their address. Words 0x000 to 0x0FF are held in the
profile memory, 32 bits wide, and words 0x100 to 0x1FF in the LOS memory,
18 bits wide, which only the coefficient domain reads. Fields sit in the low
bits of their word. In the profile memory the upper bits are stored but
unused. A read of the LOS memory returns bits 17:0 with bits 31:18 zero.
Formats are those of the functional specification, section 3.

=================================  ======  ================================================
Word                               Bits    Field
=================================  ======  ================================================
0x00 + l                           17:0    a_l, tap amplitude (unsigned, 2^-16)
0x08 + l                           25:0    D_l, Doppler increment, round(fd x 2^32 / 100 kHz)
0x10 + 2 (4 r + c), + 1            17:0    Rrx[r][c] real, imaginary (2^-16)
0x30 + 2 (4 r + c), + 1            17:0    Rtx[r][c] real, imaginary (2^-16)
0x50 + j                           17:0    g_j, output gain (2^-14)
0x54 + j                           17:0    s_j, noise level (unsigned, 2^-16)
0x58, 0x59                         31:0    seed bits 31:0, 63:32
0x60 + l                           26:0    Phi_l, LOS increment (signed),
                                           round(f_los x 2^32 / 100 kHz)
0x80 + 8 (4 j + i) + l             11:0    d_jil, delay of tap l from input i to output j
0x100 + 2 (16 l + 4 r + t), + 1    17:0    L_l[r][t] real, imaginary (2^-16)
=================================  ======  ================================================

Here l = 0 to 5, r and c = 0 to 3, and j and i = 0 to 3. In L_l[r][t], r is
the receive port (output j) and t the transmit port (input i), as for the
coefficient H_l[j][i]. Words of the profile memory not listed are stored
and unused. Words 0x1C0 to 0x1FF are unused and read as zero. Both banks
are zero after power-up, which is a valid Rayleigh profile (L = 0, Phi = 0)
whose outputs are zero. The profile memories keep their contents through
every reset but power-up. A profile that leaves L_l and Phi_l at zero gives
the outputs of release 1.0 bit for bit.

5.2 Line-of-Sight Fields
------------------------

The host sets the amplitude and the LOS fields of a Rician tap from its
power P per port pair, its K-factor and the array phases. For a LOS
Doppler frequency f_los (at most 1 kHz in magnitude), a receive array phase
theta_r of output r and a transmit array phase phi_t of input t, the fields
are

.. code-block:: text

   a_l          = round( 2^16 sqrt( P / (K + 1) ) )
   |L|          = sqrt( P K / (K + 1) )
   L_l[r][t]    = round( 2^16 |L| cos(theta_r + phi_t) ) + j round( 2^16 |L| sin(theta_r + phi_t) )
   Phi_l        = round( f_los x 2^32 / 100 kHz ),  written as 27-bit two's complement

so the diffuse part carries P / (K + 1) of the power of every pair and the
LOS part P K / (K + 1). This split holds when Rrx Rrx^H and Rtx^H Rtx have
unit diagonals, as correlation-matrix square roots do. For half-wavelength
linear arrays ``theta_r = pi r sin(AoA)`` and ``phi_t = pi t sin(AoD)``. K = 0
gives L = 0, a Rayleigh tap. Each part of L must lie in [-131072, 131071],
so ``|L|`` stays below 2. The coefficient saturates at 4 in each part,
which bounds the sum of the diffuse and the LOS part.

The example below is tap 2 with P = 0.25, K = 3, f_los = -250 Hz and an
arrival and departure angle of +30 and -30 degrees, so that
``theta_r + phi_t = (r - t) pi / 2``. Then a_2 = 0.25 and ``|L|`` = 0.43301
(28,378 at 2^-16), and the entries of L_2 take four values by ``(r - t) mod 4``.

========================  ===============  ==========  ================
Field                     Word             Value       Word contents
========================  ===============  ==========  ================
a_2                       0x002            16,384      0x00004000
Phi_2                     0x062            -10737418   0x075C28F6
L_2[0][0] real, imag      0x140, 0x141     28,378, 0   0x6EDA, 0x0
L_2[1][0] real, imag      0x148, 0x149     0, 28,378   0x0, 0x6EDA
L_2[0][1] real, imag      0x142, 0x143     0, -28,378  0x0, 0x39126
L_2[2][0] real, imag      0x150, 0x151     -28,378, 0  0x39126, 0x0
========================  ===============  ==========  ================

Phi_2 gives -249.999994 Hz. The LOS power per pair is ``(28378 / 2^16)^2``
= 0.18750 and the diffuse power a_2^2 = 0.0625, so K is 3.0000.

5.3 Profile Text Files
----------------------

The top-level testbench reads profiles from text files in ``tests/cases/``,
one field group per line, with ``#`` starting a comment, and loads each
into the profile window and into the model. The two LOS line kinds are
below. A file without them is a Rayleigh profile.

================================  =====================================================
Line                              Fields
================================  =====================================================
``los l f_los_hz``                Phi_l = round(f_los x 2^32 / 100 kHz), signed,
                                  at most 1 kHz in magnitude
``lmat l r t re im``              L_l[r][t], each part an integer at 2^-16 in
                                  [-131072, 131071]
================================  =====================================================

A line out of range, with a missing or extra field or a field that does
not parse is refused with its line number, and the case fails.

6 Switching a Profile
=====================

The host loads the shadow bank, reads STATUS until SWITCH_BUSY is clear, and
writes CONTROL.SWITCH. The host domain sets SWITCH_BUSY in the cycle of the
request and refuses profile writes from then on. The datapath accepts the
request at its next update boundary k and makes the bank active at boundary
S = k + 8, on the same sample for every port. It then acknowledges with the
new active bank, and SWITCH_BUSY clears. PROFILE_START reads S from the
acceptance on. UPDATE_COUNT counts boundaries, so the accepting boundary k
is the one that takes UPDATE_COUNT from k to k + 1, and the acknowledge is
first seen with UPDATE_COUNT at S + 1 or later.

Registers read one after another come from different datapath snapshots, so
an update boundary or the acknowledge can fall between two reads. A host
that needs S, or needs to know how far a switch has gone, writes
CONTROL.SNAPSHOT and then reads SNAP_STATUS, SNAP_UPDATE_COUNT and
SNAP_PROFILE_START. All three describe one datapath cycle, and the rules
below hold in every snapshot.

* With SWITCH_BUSY clear, SNAP_PROFILE_START is the boundary S of the last
  switch or restart and ACTIVE_BANK is the bank in use from it. After a
  completed switch, SNAP_UPDATE_COUNT is S or more.
* With SWITCH_BUSY set, RESTARTING clear and SNAP_PROFILE_START after
  SNAP_UPDATE_COUNT, the switch has been accepted and SNAP_PROFILE_START is
  its boundary S.
* With RESTARTING set, SNAP_PROFILE_START is the start of a restart, and an
  outstanding switch is accepted at that start.

The host follows a switch as follows.

1. Take a snapshot and keep SNAP_PROFILE_START as P.
2. Write CONTROL.SWITCH. A write that sets SNAPSHOT and SWITCH together
   takes the snapshot before the request.
3. Take snapshots. A snapshot with RESTARTING set replaces P by its
   SNAP_PROFILE_START. The first snapshot with RESTARTING clear and
   SNAP_PROFILE_START different from P gives S.
4. Take snapshots until SWITCH_BUSY is clear. ACTIVE_BANK is then the new
   bank, unless a datapath reset cancelled the switch (STICKY.SWITCH_CANCELLED).

UPDATE_COUNT wraps after 2^32 boundaries (11.93 hours). Boundaries are
therefore compared modulo 2^32 over half the range, in the rules of this
section and in the datapath alike: boundary a is after boundary b when
(a - b) mod 2^32 lies in 1 to 2^31 - 1, and at or after b when it lies in
0 to 2^31 - 1. "Before" is the converse.

6.1 Timed Switch
----------------

A timed switch lands at a boundary chosen by the host. The host writes S
into SWITCH_AT and then writes CONTROL with SWITCH and TIMED set, in that
command order. SWITCH_AT is held from the request until SWITCH_BUSY clears,
because a write to it while busy is refused. The datapath accepts a timed
switch only at the decision of boundary k = S - P, with P = 8 for a plain
and P = 3 for a continuing switch (section 6.2), so the bank goes live at
exactly S on every port. The datapath judges the request at every boundary
decision while it is outstanding, not on its arrival:

* At the decision of boundary k, with no restart running, the switch is
  accepted. PROFILE_START reads S from the acceptance on.
* At a decision of a boundary before k the request waits. A request can be
  armed up to 2^31 - 1 boundaries (5.96 hours) ahead.
* At the decision of k while a restart runs, and at the first decision after
  k that finds the request outstanding, the switch is refused. STICKY.
  SWITCH_LATE is set, SWITCH_BUSY clears and the active bank is unchanged.

The decision of boundary k is taken before UPDATE_COUNT changes from k to
k + 1. A timed request is judged at boundary k when its write reaches the
host domain at least the deadline of the functional specification, section
13.5, before that change. A timed switch never lands on another boundary
than S. An overrun or a coefficient reset between its acceptance and S
restarts the active profile as usual, and the timed switch is then refused
with SWITCH_LATE instead of being accepted again after the restart.

CONTROL.CANCEL withdraws an outstanding timed switch that the datapath has
not accepted. SWITCH_CANCELLED is set and SWITCH_BUSY clears. A CANCEL that
reaches the datapath after the acceptance has no effect, and the switch
goes ahead. CANCEL has no effect on a plain switch or with no switch
outstanding, and a write with CANCEL set requests no switch, whatever its
other bits.

6.2 Continuing Switch
---------------------

A switch requested with KEEP set, plain or timed, continues the fading
process across S. The coefficient domain runs no preparation. The
oscillators and the LOS phasors go on stepping from the active profile's
parameters, and the noise generators are not reseeded. From boundary S the
new bank supplies the tap amplitudes a_l, both correlation matrices, the LOS
matrices L, the output gains, the noise levels and the delays. Its Doppler
increments D_l, LOS increments Phi_l, LOS phases psi_l and seed are not
read. A continuing switch lands at S = k + 3 for the accepting boundary k,
and the coefficients move from the old fields to the new over update
interval S - 1 (functional specification, section 13.6).

A later restart (an overrun or a datapath reset) starts the active bank at
step 0 with every field of that bank, its D_l, Phi_l, psi_l and seed
included. A host that wants the restarted profile to match the one that has
been running therefore copies those fields from the active profile into
every continuation profile, as the host package does.

6.3 Following a Timed Switch
----------------------------

The host confirms a timed switch from snapshots, because a refused switch
and a restart can both leave PROFILE_START at S.

1. Accepted: a snapshot with SWITCH_BUSY set, RESTARTING clear and
   SNAP_PROFILE_START equal to S.
2. Completed: a later snapshot with SWITCH_BUSY clear and ACTIVE_BANK
   changed, with STICKY.SWITCH_LATE and STICKY.SWITCH_CANCELLED clear and
   COEF_OVERRUNS unchanged since the request.

Any other outcome means the switch did not land at S. The host package
then stops the scenario that armed it (user guide, scenario section).

7 Concurrent Requests
=====================

Where two requests can meet on one address or resource, the outcome is
fixed as below.

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
Profile write while SWITCH_BUSY                        refused, WRITE_REFUSED set, REFUSED_WRITES counts
Profile write in the cycle of a SWITCH request         the request is earlier in command order, so refused
SWITCH while SWITCH_BUSY (two in quick succession)     second refused, SWITCH_REFUSED set
SWITCH while SOFT_RESET.dp is 1                        refused, SWITCH_REFUSED set
Datapath reset while a switch is outstanding           switch cancelled, active bank unchanged, restart of
                                                       the active profile, SWITCH_CANCELLED set,
                                                       SWITCH_BUSY clears
Host reset while a switch is outstanding               switch goes ahead, SWITCH_BUSY stays set until
                                                       the acknowledge, shadow writes still refused
Coefficient reset at any time                          overrun at the next boundary, or the one after
                                                       when the reset follows a completion, then a
                                                       restart of the active profile
Overrun while a switch is outstanding                  restart of the active profile, then the switch is
                                                       accepted again at the restart's profile start,
                                                       SWITCH_BUSY stays set until it completes
SWITCH while a restart runs                            accepted at the first boundary at or after the
                                                       restart's profile start
Timed SWITCH whose boundary k = S - P falls inside a   refused at the decision of k, SWITCH_LATE set,
restart                                                SWITCH_BUSY clears, active bank unchanged
Timed SWITCH reaching the datapath after the decision  refused at the next decision, SWITCH_LATE set,
of its boundary k                                      SWITCH_BUSY clears, active bank unchanged
Overrun or coefficient reset between the acceptance    restart of the active profile, the timed switch is
of a timed switch and its S                            refused with SWITCH_LATE, SWITCH_BUSY clears,
                                                       active bank unchanged
Overrun while a timed switch waits for its boundary    restart of the active profile, the switch is then
                                                       judged at k as usual
Plain or timed SWITCH while a timed switch is          refused, SWITCH_REFUSED set (SWITCH_BUSY is set)
outstanding
SWITCH_AT write while SWITCH_BUSY                      refused, WRITE_REFUSED set, REFUSED_WRITES counts
SWITCH_AT write in the cycle of a SWITCH request       the request is earlier in command order, so refused
CANCEL reaching the datapath before the decision of    switch cancelled, SWITCH_CANCELLED set,
the timed switch's boundary k                          SWITCH_BUSY clears, active bank unchanged
CANCEL reaching the datapath at or after that          no effect, the switch lands at S
decision
CANCEL with a plain switch or no switch outstanding    no effect
Datapath reset with a timed or continuing switch       as for a plain switch: cancelled, SWITCH_CANCELLED
outstanding, accepted or not                           set, restart of the active profile at boundary 0
Host reset with a timed or continuing switch           switch goes ahead, SWITCH_AT, TIMED and KEEP are
outstanding                                            kept, SWITCH_BUSY stays set until it completes
Overrun or coefficient reset between the acceptance    restart of the active profile, then the switch is
of a plain continuing switch and its S                 accepted again at the restart's profile start
Restart after a completed continuing switch            the active bank starts at step 0 with every one of
                                                       its fields
Read of a counter while it changes                     the value of one snapshot, all fields of a
                                                       domain from the same cycle, at most 200 ns old
Read of STATUS during a switch                         ACTIVE_BANK and SWITCH_BUSY change together,
                                                       in the cycle in which UPDATE_COUNT and
                                                       PROFILE_START show the acknowledging datapath
                                                       cycle
STATUS, UPDATE_COUNT and PROFILE_START read one        each from its own snapshot, so a boundary or the
after another                                          acknowledge can fall between the reads. The SNAP
                                                       registers of one CONTROL.SNAPSHOT are consistent
CONTROL.SNAPSHOT and SWITCH in one write               the snapshot shows the state before the request
Byte gap inside a command reaches COMMAND_IDLE_LIMIT   command dropped, COMMAND_TIMEOUTS counts,
                                                       COMMAND_TIMEOUT set, next byte is an opcode
Byte taken in the cycle in which the gap reaches       the byte belongs to the command, which goes on
the limit
BURST dropped after a word that requests a host        the host reset takes effect at the drop
reset
RX_RELEASE or RX_TRIM write while the port runs        R takes effect at the next sample, trims at the
                                                       next training
RX_SKEW write while the port is locked                 the port retrains and places its data lanes from
                                                       the new value, or trains them when VALID is clear
                                                       in a trainable pattern
RX_PATTERN, RX_PATTERN_WORD or RX_SKEW write while     the training restarts at step 1 with the new
the port trains its data lanes                         setting
Training result reaches the host in the cycle of a     the write is kept and the result dropped, so the
write to that port's RX_SKEW                           port retrains from the written value
RX_SKEW write before a training's result reaches the   the result replaces the written value
host domain
Training result reaches the host during a host reset   loaded at the first status snapshot after the
                                                       reset, or the port trains again 10.24 us after
                                                       its result when that is later
RX_PATTERN write in the cycle of a lane error          the clear wins, the error of that sample is lost
RX_PATTERN or TX_PATTERN write while the domain is     taken in reset, or when a stopped clock runs
in reset                                               again, with a lane error clear; the pattern is
                                                       used after the training or frame alignment
Host soft reset written inside a transfer              takes effect after that command completes, and
                                                       the next byte is parsed as an opcode
Write to a read-only or unlisted address               ignored
PHASE_STEP write while PHASE_STEP_BUSY                 refused, PHASE_STEP_REFUSED set, the running
                                                       request completes
Host reset while PHASE_STEP_BUSY                       the request completes, PHASE_OFFSET counts it
Soft reset of tx or dp while PHASE_STEP_BUSY           both go ahead, and the reset holds the domain
                                                       while its clock moves
=====================================================  ==================================================

8 Board Bring-Up
================

The image anchors the datapath tick and the transmit frame to the 25 MHz
reference, but where each anchor falls against its sampling clock depends
on the device's clock insertion delays, and the arrival cycle of each
receive port depends on the transmitter board's clocks and traces. Each
board is therefore calibrated once per image. The host stores the two phase
offsets and the four release cycles and sample ages that result, and
restores them after every power-up.

8.1 Registers
-------------

The procedure uses the registers below.

==============  ==========================  ==================================================
Register        Field                       Use
==============  ==========================  ==================================================
STATUS          27:24 PLL_LOCK              all four PLLs locked before any other step
STATUS          7:4 LOCKED, 11:8 ENABLED    every port trained and contributing
STATUS          15:12 MARGIN_FAULT          release rule of each port, after the write
STATUS          16 TX_MARGIN_FAULT          transmit read point of the image
STICKY          7 DP_ANCHOR_FAULT           datapath tick against the reference
STICKY          8 TX_ANCHOR_FAULT           transmit frame against the reference
SOFT_RESET      bits 0-3, 4, 5              relocks and domain resets of the checks
RX_RELEASE[i]   17 arrival measured         the arrival below is valid
RX_RELEASE[i]   10:8 arrival cycle a        measured arrival of port i
RX_RELEASE[i]   2:0 release cycle R         written by the host
RX_RELEASE[i]   4 sample age d              written by the host
RX_RELEASE[i]   16 margin fault             R is not 2 or 3 cycles after a
TX_SLIPS        count                       constant while traffic runs
STATUS          19 PHASE_STEP_BUSY          clear before the next PHASE_STEP write
PHASE_STEP      0 PLL, 1 direction, 12:8 N  steps of one anchor's sampling clock
PHASE_OFFSET    15:0 PLL A, 31:16 PLL B     offsets to store
==============  ==========================  ==================================================

8.2 Anchor Phases and Transmit Check
------------------------------------

The anchor phases (TX_EDGE_PHASE and DP_EDGE_PHASE) and the transmit read
cycle (TX_READ_CYCLE) are fixed in the image from its routed delays and an
assumed clock insertion delay. The host moves each anchor's sampling clock
to the middle of the phases that the anchor fault bits accept, searching
one sampling period of each core PLL. The two searches use the figures
below.

=======================  =========================  =========================
Quantity                 Core PLL A                 Core PLL B
=======================  =========================  =========================
Anchor                   transmit, TX_ANCHOR_FAULT  datapath, DP_ANCHOR_FAULT
Domain held in reset     SOFT_RESET bit 4 (tx)      SOFT_RESET bit 5 (dp)
Steps per period         24 (5 ns)                  40 (8 ns)
Steps per trial          1                          2
Trials                   24                         20
=======================  =========================  =========================

1. Wait until STATUS.PLL_LOCK reads 0xF.
2. For core PLL A, then core PLL B, run every trial in turn. A trial holds
   the domain in reset, writes PHASE_STEP with the steps per trial (no
   write in the first trial), waits until PHASE_STEP_BUSY is clear and then
   1 us, clears the anchor fault bit in STICKY, releases the reset, waits
   4 us and reads the fault bit. The steps are made only in reset, because
   the clock's behaviour during a step is not known.
3. Find the longest run of trials without a fault, where the first trial
   follows the last. If every trial faults, no phase suits the device and
   the procedure stops.
4. Step to the middle of that run, counted from the phase before step 2 and
   taken within half a period of it, in writes of at most 31 steps.
5. Reset the datapath and the transmit domain together (SOFT_RESET bits 5
   and 4 written 1, then 0), clear STICKY, and wait until STATUS.RESTARTING
   is clear and every port reads LOCKED and ENABLED.
6. Reset the datapath and the transmit domain 16 times each (SOFT_RESET bit
   5, then bit 4, written 1 and then 0), and wait after each datapath reset
   until STATUS.RESTARTING is clear.
7. STICKY.DP_ANCHOR_FAULT and STICKY.TX_ANCHOR_FAULT must stay clear,
   STATUS.TX_MARGIN_FAULT must read 0, and with the inputs running TX_SLIPS
   must not change over one second.
8. Read PHASE_OFFSET and store it.

The search moves each sampling clock by the device's insertion delay, so
the frame and the tick load at the same time against the reference on every
board, and the pin latency is the same to within about 0.4 ns. A failure in
step 7 with the anchor faults clear means that the transmit read cycle does
not suit the device, and the image is rebuilt with a new value (Wobbegong
FCE Clock and Reset Plan, section 4).

8.3 Receive Release Settings
----------------------------

A sample that a port releases in cycle R joins the datapath at the next
tick, or one tick later with sample age d = 1. For a fixed latency, R must be
two or three cycles after the port's arrival cycle a. For equal latency on
every input, the samples that reach the four ports' pins together, within
the accepted skew of the Wobbegong FCE Functional Specification, section
14.2, must also join the datapath at the same tick. The host finds R and d
for every port as follows, after section 8.2, because a step of core PLL B
moves the arrivals.

1. Connect the transmitter board and wait until STATUS.LOCKED and
   STATUS.ENABLED read 0xF.
2. Read RX_RELEASE of every port. Bit 17 must be set, and bits 10:8 give a.
3. Relock every port 16 times (SOFT_RESET bit i written 1 and then 0, then
   wait for LOCKED and ENABLED) and read a after each relock. A port whose
   readings hold two adjacent values x and x + 1 (modulo 5) sits on a cycle
   border. A port with one value x does not. In both cases x is the port's
   arrival. A port with any other set of readings is not locked to the
   reference, and the procedure stops.
4. Refer every reading to the pins as ``(a - q) mod 5``, with the gearing
   offset q of 0, 0, 1 and 1 cycles for ports 0 to 3.
5. Place the referred readings of all ports on the circle of five cycles.
   Let f be the reading that follows the widest gap between neighbouring
   readings. If that gap is shorter than three cycles, the readings span
   more than three adjacent cycles, the skew at the pins exceeds the
   accepted skew, and the procedure stops.
6. Give each port the position ``p = f + ((x - q - f) mod 5) + q`` and the
   latest position h, which is p + 1 on a cycle border and p otherwise.
7. Let the target tick be ``T = max over the ports of floor((h + 2) / 5)``,
   the first tick that the latest port reaches with d = 0.
8. For each port, take r = p + 3, or, if the port is not on a cycle border
   and ``T - floor((p + 3) / 5)`` is not 0 or 1, r = p + 2. Then R = r mod 5
   and ``d = T - floor(r / 5)``, which is 0 or 1.
9. Write RX_RELEASE[i] with R in bits 2:0 and d in bit 4. Bit 16 of each
   port and STATUS.MARGIN_FAULT must then read 0. A new R or d takes effect
   at the next sample and mutes the input for 16 samples, so MUTE_EVENT is
   cleared after the write.

Step 8 gives a border port R = (x + 3) mod 5, the only cycle that is legal
for both of its readings. Steps 4 to 8 are implemented by
``tools/release_rule.py``, which takes the readings of the four ports (a
border port as x,x+1) and prints R and d.

The first example below applies the procedure to arrivals that release 1.0
could not serve, with port 2 on a cycle border. Here f = 1 and T = 1.

=========================  ======  ======  ======  ======
Quantity                   Port 0  Port 1  Port 2  Port 3
=========================  ======  ======  ======  ======
Readings a                 1       1       3, 4    3
Referred readings          1       1       2, 3    2
Position p (h)             1       1       3 (4)   3
r                          4       4       6       6
Release R                  4       4       1       1
Sample age d               1       1       0       0
=========================  ======  ======  ======  ======

Ports 0 and 1 release in cycle 4 and hold the sample for one more tick, and
ports 2 and 3 release the same pin sample in cycle 1 of the next sample, so
all four join the datapath at the same tick.

The second example applies the procedure to the arrivals of the top-level
testbench's sources on the routed design, for which f = 2 and T = 1.

=======================  ======  ======  ======  ======
Quantity                 Port 0  Port 1  Port 2  Port 3
=======================  ======  ======  ======  ======
Arrival a                2       2       4       3
Position p               2       2       4       3
Release R, step 8        0       0       2       1
Sample age d, step 8     0       0       0       0
Board constant R         0       0       1       1
Board constant d         0       0       0       0
=======================  ======  ======  ======  ======

Both sets are legal and release every port into the same tick. The board
constants were chosen from the legal sets because they stay legal over the
widest range of the reference route to core PLL B (Wobbegong FCE Clock and
Reset Plan, section 4.4).

Any inter-port phase calibration that the user makes on the outputs is made
after this step, because a new R or d moves that input's latency by one
sample.

8.4 Storing and Restoring a Calibration
---------------------------------------

The host stores PHASE_OFFSET, the release cycles and sample ages of the
four ports and the RX_SKEW word of each port from section 8.5 together with
its own identifier of the image and the board. At
power-up the tick and the frame load from the static phases, which may lie
in the keep-out, so that they can land on either of two edges. After every power-up the host
therefore restores the calibration as follows before it uses the outputs.

1. Wait until STATUS.PLL_LOCK reads 0xF, then hold the datapath and the
   transmit domain in reset (SOFT_RESET bits 5 and 4).
2. Step core PLL A by the stored bits 15:0 and core PLL B by the stored
   bits 31:16, with direction 0 for a positive count and 1 for a negative
   one, in writes of at most 31 steps, each after PHASE_STEP_BUSY has
   cleared. PHASE_OFFSET must then read the stored value.
3. Clear STICKY and release both resets, which anchors the tick and the
   frame again on the stepped phases. Wait until STATUS.RESTARTING is clear
   and every port reads LOCKED and ENABLED.
4. STICKY.DP_ANCHOR_FAULT and STICKY.TX_ANCHOR_FAULT must stay clear for
   10 us and STATUS.TX_MARGIN_FAULT must read 0. Otherwise the stored
   offsets do not suit this device and image, and sections 8.2 and 8.3 are
   repeated.
5. Only then write the stored R and d of each port in one write to
   RX_RELEASE[i], because the arrivals depend on the datapath phase. Wait
   until STATUS.ENABLED reads 0xF, and check that bit 16 of each RX_RELEASE
   and STATUS.MARGIN_FAULT read 0.
6. Write the stored RX_SKEW of each port, with VALID set. Each port
   retrains once and places its data lanes from the skews. Wait until every
   RX_PATTERN reads TRAINED set and PLACE_FAILED clear and STATUS.ENABLED
   reads 0xF.

A host reset keeps the PLL phases, R and d, so nothing need be restored
after it. Receive, transmit, datapath and coefficient resets keep the
phases, R and d as well, and the tick and the frame load on the stepped
phases again. A core PLL that loses lock may
return to its static phase, so after its PLL_LOCK bit has dropped the host
repeats section 8.2. A new image can move the anchors, the arrivals and the
transmit read point, so a stored calibration is used only with the image it
was made on, and sections 8.2 and 8.3 are repeated for every new image.

8.5 Data-Lane Pattern Training
------------------------------

Only the frame lane is checked in traffic, so the bit alignment of the data
lanes is trained once per board and image from a pattern that the
transmitter board sends in its test mode, with its clock and frame as in
traffic. The ramp suits every board. A fixed word serves when both of its
halves differ from their own rotation by eight bits (for instance 0x1234
on data_i and 0x5678 on data_q), and words such as 0xAAAA or 0x0000 are
refused. The procedure runs on every port, and the ports may run it
together.

1. Wait until STATUS.LOCKED reads 0xF, after sections 8.2 and 8.3.
2. Set the transmitter board to send the ramp on port i (I = n, Q = not n).
3. Write RX_SKEW[i] with 0, then RX_PATTERN[i] with 2. The input is muted
   and the port trains its data lanes, with TRAINING set.
4. Wait until RX_PATTERN[i] reads TRAINED set, for at most 1 ms. A port
   that does not set it does not receive the ramp on its data lanes, or
   receives it beyond the trained skew of the functional specification,
   section 15.4.
5. Read RX_SKEW[i]. VALID must be set. Store the word.
6. Set the transmitter board to PRBS-15 and write RX_PATTERN[i] with 3,
   which also clears both RX_LANE_ERRORS of the port. After the chosen test
   time, I_LOCKED and Q_LOCKED must read 1 and both RX_LANE_ERRORS of the
   port must read 0. The ramp is not counted.
7. Set the transmitter board to the fixed word, 0x1234 on data_i and 0x5678
   on data_q after a ramp training, or the training word after a fixed-word
   training. Read the lock count in RX_STATE[i], then write
   RX_PATTERN_WORD[i] with the word (0x56781234) and RX_PATTERN[i] with 1.
   RX_SKEW is valid, so the word starts no training. After 1 ms,
   RX_STATE[i] must show LOCKED with the same lock count, and both
   RX_LANE_ERRORS of the port must read 0.
8. Return the transmitter board to traffic, then write RX_PATTERN[i] with
   0 and wait until STATUS.ENABLED shows the port. In the other order the
   port would take pattern samples as traffic and pass them to the outputs
   once the input is enabled.

Step 6 measures bit errors but cannot show a lane whose bits are taken a
whole bit early or late, because the PRBS-15 checker locks to the sequence
at any bit offset and then counts nothing. Step 7 shows it. Every sample
of such a lane carries the word rotated by one bit or more, which differs
from the word in 6 to 10 of its 16 bits for the words above, so 1 ms gives
at least 150,000 errors on that lane. Errors in step 7 mean that the port
does not take that lane's bits on the bit that the frame marks, and its
stored skew must not be used. The host checks that the transmitter board
sends the word and repeats steps 2 to 7 for the port. A lane that fails
again lies beyond the trained skew of the functional specification,
section 15.4.

The stored skews are board constants like the release settings. After every
power-up section 8.4 step 6 writes them back, and no pattern is needed
again until the image or the board changes. A cable from output j to input
i with TX_PATTERN[j] and RX_PATTERN[i] both set to the ramp trains input i
in the same way, and both set to PRBS-15 (3) measures the link's bit errors
with the emulator alone.
