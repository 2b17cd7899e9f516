.. ============================================================================
.. README.rst  First routed place and route of the whole design
.. ============================================================================

====================================
Full Place and Route Record, Run 2
====================================

1 Run
=====

The netlist of commit ``7c52393`` (interpolator state in distributed RAM,
coefficients streamed to the tap multipliers) was synthesized with
``make synth`` and placed and routed with the block regions of
``flow/floorplan.py`` as committed in ``52becd9``, seed 1. The nextpnr-ecp5
0.11.1 call was that of ``flow/pnr.sh`` with ``--router router1``, which the
script uses from ``d97ed59`` on: ``--85k --package CABGA756 --speed 8
--placer static --pre-place flow/floorplan.py --timing-allow-fail`` and the
pin constraints. No allow-unconstrained option was given, and every clock is
constrained as in run 1. Placement took about 10 minutes and router1
routed 202,658 arcs in 1,198 s. ecppack wrote the bitstream without error.

2 Cause and Fix
===============

Run 1 did not route. A router2 heat map of its placement put most of the
overuse in a band around the multiplier row at Y58, which held 52 of its 52
multipliers, and the tap trees spread over the whole die width. Two changes
followed. The interpolators keep their values, slopes and set halves in
distributed RAM and stream each coefficient to its multiplier, which cut
the flip-flops from 65,925 to 42,116. Each tap tree takes its block RAMs and
multipliers from one quarter of the lower die, and the coefficient domain
from the upper band. The logic cells are left free, because the static
placer's strict legalisation did not finish when they carried regions.

The table below gives the router's state on each attempt.

==========================================  =====================================
Attempt                                     Router state
==========================================  =====================================
Run 1 (65,925 FF, no regions), router2      20,455 overused wires at iteration 10
42,116 FF, no regions, router2, 4 seeds     15,602 to 18,743 at iteration 9
42,116 FF, block regions, router2, seed 1   258 at iteration 38, 1,100 at 77
42,116 FF, block regions, router2, seed 2   1,224 at iteration 22, 3,004 at 38
42,116 FF, block regions, router1, seed 1   routed, 1,198 s
==========================================  =====================================

3 Utilization
=============

The routed design uses the resources below.

===============  ======  =========  =====
Resource         Used    Available  Share
===============  ======  =========  =====
TRELLIS_COMB     40,223  83,640     48 %
TRELLIS_FF       42,095  83,640     50 %
TRELLIS_RAMW     1,010   10,455     10 %
DP16KD           102     208        49 %
MULT18X18D       96      156        62 %
EHXPLLL          4       4          100 %
CLKDIVF          3       4          75 %
ECLKSYNCB        3       10         30 %
ECLKBRIDGECS     1       2          50 %
DCCA             10      56         18 %
TRELLIS_IO       48      365        13 %
===============  ======  =========  =====

Per unit, from the synthesized netlist (``tools/unit_usage.py``, a carry
cell as two LUT4 and a distributed RAM block as four), against the estimate
of the requirements, the use is as follows.

=============================================  ======  ======  ======  =====  ===================
Unit (instances)                               LUT4    FF      DP16KD  MULT   Estimate LUT/RAM/MULT
=============================================  ======  ======  ======  =====  ===================
Receive ports and release (rx_port, release)   3,273   2,332   0       0      3,600 / 4 / 0
Oscillators and correlation (coefficients)     12,312  14,305  33      28     12,000 / 24 / 24
Interpolators and control (control)            8,077   7,174   0       0      5,600 / 8 / 0
Delay lines, taps, noise, output (core)        10,451  16,036  66      68     24,400 / 76 / 72
Transmit (transmit)                            439     387     0       0      2,000 / 4 / 0
Host, registers, profiles (host)               1,356   1,737   3       0      3,500 / 8 / 0
Total                                          35,921  42,116  102     96     51,100 / 124 / 96
=============================================  ======  ======  ======  =====  ===================

The interpolators exceed their LUT estimate by 2,500 because 940 distributed
RAM blocks replaced 19,200 flip-flops. The other units stay within their
estimates except the coefficient domain, which uses four more multipliers
and nine more block RAMs (out-of-context record of the coefficient domain).

4 Clock Structure
=================

Packing and routing placed the clock structure as planned.

* nextpnr reports ``Promoted 'transmit.eclk' to bank 3 ECLK0``, ``Promoted
  'rx_port0.divided.eclk' to bank 7 ECLK0`` and ``Promoted
  'rx_port1.divided.eclk' to bank 6 ECLK1``, the R8 binding, with port 1
  through the left edge-clock bridge.
* The four PLLs sit on their locked bels (core PLL A at X125/Y4, core PLL B
  at X124/Y94, the receive PLLs of ports 2 and 3 at X1/Y4 and X2/Y94), and
  the ten fabric clocks (the eight domains and the two gearbox clocks) are
  on global routing.
* Ports 2 and 3 use the fallback gearing (IDDRX1F and a fabric gearbox),
  because the PLL-clocked IDDRX2F transfer cannot be shown correct with
  these tools (pin and bank plan, section 4.1).

5 Timing
========

Every clock's routed maximum frequency is below, in MHz, with the placer's
estimate for comparison. Two clocks miss.

==========================  ==========  =========  ======  ======
Clock                       Constraint  Estimate   Routed  Result
==========================  ==========  =========  ======  ======
dp_clk                      125         89.2       118.3   missed
coef_clk                    75          77.9       94.9    met
rx_word_clk[0]              100         108.8      109.6   met
rx_word_clk[1]              100         97.1       109.5   met
rx_word_clk[2]              100         118.2      131.0   met
rx_word_clk[3]              100         115.6      129.4   met
rx_port2 gearbox clock      200         133.8      184.1   missed
rx_port3 gearbox clock      200         257.9      281.8   met
tx_word_clk                 100         85.3       114.5   met
usb_clk                     60          91.5       103.9   met
==========================  ==========  =========  ======  ======

The datapath path runs from the release check of receive port 2 through its
good-sample logic into the sample presented at the tick. The check flop sat
beside the phase counter, 35 columns from the registers it enables.

.. code-block:: text

   Info: clk-to-q  0.40  0.40 Source receive_release[2].release_port.check_TRELLIS_FF_Q.Q
   Info: routing   2.16  2.56 Net receive_release[2].release_port.check (37,57) -> (3,64)
   Info: routing   2.49  7.62 Net ...held_count_TRELLIS_FF_Q_2_DI_LUT4_Z_C_CCU2C... (15,57) -> (4,85)
   Warning: Max frequency for clock '$glbnet$dp_clk': 118.29 MHz (FAIL at 125.00 MHz)

The gearbox of port 2 missed on its half-cycle path from the falling-edge
toggle flop through a compare into the word enables (2.72 ns against
2.5 ns).

.. code-block:: text

   Info: routing   0.81  1.21 Net rx_port2.looped.toggle_seen (4,42) -> (2,36)
   Info: routing   1.33  2.72 Net rx_port2.looped.toggle_last_LUT4_D (2,36) -> (2,18)
   Warning: Max frequency for clock '$glbnet$rx_port2.looped.fast_clk': 184.09 MHz (FAIL at 200.00 MHz)

Commit ``d97ed59`` decides the gearbox change on the falling edge, so only a
flop output crosses the half cycle, and decodes the release cycle two cycles
ahead with a second flop beside the enabled registers. Run 3 routes that
netlist.

6 Crossings
===========

``tools/pnr_report.py`` compared the worst routed path of every domain pair
with the bounds of the clock and reset plan, section 6. Every bounded
crossing is met. The unbounded rows are reset assertions, I/O logic and
divider controls, which the plan does not bound.

==============  =====  =====  =========  ============================================================
Crossing        Delay  Bound  Result     Sink cell                                                   
==============  =====  =====  =========  ============================================================
coef to dp      4.57   8.0    met        control.control.done_ok_TRELLIS_FF_Q                        
coef to host    4.10   16.7   met        host.registers.sticky_TRELLIS_FF_Q_4                        
dp to coef      1.37   13.3   met        coefficients.sequence_control.pending_index_TRELLIS_FF_Q_15 
dp to rx0       1.83   none   unbounded  rx_port0.sync_reset.chain_TRELLIS_FF_Q_1                    
dp to rx1       2.27   none   unbounded  rx_port1.sync_reset.chain_TRELLIS_FF_Q_1                    
dp to rx2       2.00   none   unbounded  rx_port2.rst_TRELLIS_FF_Q                                   
dp to rx3       2.58   none   unbounded  rx_port3.sync_reset.chain_TRELLIS_FF_Q_1                    
dp to tx        0.92   10.0   met        transmit.core.sync_pointer.stage_TRELLIS_FF_Q_6             
dp to host      6.34   16.7   met        host.registers.sticky_TRELLIS_FF_Q_5                        
rx2fast to rx2  0.94   4.5    met        rx_port2.lane_word_TRELLIS_FF_Q_1                           
rx3fast to rx3  1.80   4.5    met        rx_port3.lane_word_TRELLIS_FF_Q_5                           
rx0 to async    1.23   none   unbounded  rx_port0.divided.word_divider                               
rx0 to dp       1.34   8.0    met        receive_release[0].release_port.sync_locked.stage_TRELLIS_FF
rx0 to host     1.42   16.7   met        host.g_rx[0].rx_snapshot.status_q_TRELLIS_FF_Q_3            
rx1 to async    1.38   none   unbounded  rx_port1.divided.word_divider                               
rx1 to dp       1.14   8.0    met        receive_release[1].release_port.sync_locked.stage_TRELLIS_FF
rx1 to host     1.61   16.7   met        host.g_rx[1].rx_snapshot.status_q_TRELLIS_FF_Q_8            
rx2 to dp       1.66   8.0    met        receive_release[2].release_port.sync_locked.stage_TRELLIS_FF
rx2 to rx2fast  2.33   none   unbounded  rx_frame[2]$tr_io$IOL                                       
rx2 to rx2fast  0.94   2.0    met        rx_port2.looped.toggle_seen_TRELLIS_FF_Q                    
rx2 to host     1.39   16.7   met        host.g_rx[2].rx_snapshot.status_q_TRELLIS_FF_Q_13           
rx3 to dp       1.15   8.0    met        receive_release[3].release_port.sync_pointer.stage_TRELLIS_F
rx3 to rx3fast  3.30   none   unbounded  rx_frame[3]$tr_io$IOL                                       
rx3 to rx3fast  0.76   2.0    met        rx_port3.looped.toggle_seen_TRELLIS_FF_Q                    
rx3 to host     1.37   16.7   met        host.g_rx[3].rx_snapshot.status_q_TRELLIS_FF_Q_37           
tx to async     1.59   none   unbounded  transmit.word_divider                                       
tx to host      5.16   16.7   met        host.registers.sticky_TRELLIS_FF_Q_6                        
host to async   2.91   none   unbounded  usb_data[2]$tr_io                                           
host to coef    2.10   13.3   met        coef_reset.chain_TRELLIS_FF_Q_1                             
host to dp      2.65   8.0    met        control.reset_resync.d_TRELLIS_FF_Q                         
host to rx0     2.13   10.0   met        rx_port0.sync_reset.chain_TRELLIS_FF_Q_1                    
host to rx1     1.90   10.0   met        rx_port1.sync_reset.chain_TRELLIS_FF_Q_1                    
host to rx2     3.59   10.0   met        rx_port2.rst_TRELLIS_FF_Q                                   
host to rx3     2.91   10.0   met        rx_port3.sync_reset.chain_TRELLIS_FF_Q_1                    
host to tx      1.51   10.0   met        transmit.sync_reset.chain_TRELLIS_FF_Q                      
==============  =====  =====  =========  ============================================================

7 Placement Picture
===================

``placement_seed1.png`` was drawn from the routed netlist with
``tools/placement_png.py``, four pixels per tile, row 0 at the top. The
coefficient domain (yellow) fills the upper band, the four tap trees
(orange) the lower die, the interpolators (blue) lie between and among the
trees, and the host (cyan) and the receive units (pink, magenta, green) sit
on the left, the transmit path (cream) on the right edge.

8 Not Checked
=============

nextpnr-ecp5 reports no hold figures, so hold was not checked. nextpnr has
no timing arc from a memory's write clock to its read data (the delay file
holds no such path), so the crossings through the receive and output rings,
the coefficient set memory and the profile memories are not timed and rest
on their publication rules. The bitstream was not loaded
on a board.
