.. ============================================================================
.. README.rst  Sign-off place and route of the whole design
.. ============================================================================

====================================
Full Place and Route Record, Run 3
====================================

1 Run
=====

The netlist of commit ``d97ed59`` was synthesized with ``make synth`` and
placed and routed with ``make pnr-seeds SEEDS="1 2 3 4"``, four seeds side by
side. Each seed runs ``flow/pnr.sh``: nextpnr-ecp5 0.11.1 with ``--85k
--package CABGA756 --speed 8 --placer static --router router1 --pre-place
flow/floorplan.py --timing-allow-fail`` and the pin constraints, then
ecppack and ``tools/pnr_report.py``, whose verdict decides the stage. No
allow-unconstrained option was given, and every clock is constrained.
Against run 2, the netlist decides the gearbox change of ports 2 and 3 on
the falling edge and decodes the receive release cycle two cycles ahead.
The delay file of seed 2 was written afterwards by loading its routed
netlist into nextpnr with ``--no-pack --no-place --no-route --sdf`` and read
with ``tools/sdf_routes.py``.

2 Results
=========

Every clock meets its constraint on all four seeds, as the table below
shows (routed maximum frequency in MHz), and ``tools/pnr_report.py`` passed
on each, so every bounded crossing is met as well. Seed 1, the committed
seed of the Makefile, took longest in router1's last few hundred arcs.

======================  ==========  ======  ======  ======  ======
Clock                   Constraint  Seed 1  Seed 2  Seed 3  Seed 4
======================  ==========  ======  ======  ======  ======
dp_clk                  125         127.0   128.5   127.5   132.3 
coef_clk                75          96.1    95.2    98.5    92.8  
rx_word_clk[0]          100         118.3   114.5   112.0   120.8 
rx_word_clk[1]          100         121.2   123.1   110.9   122.8 
rx_word_clk[2]          100         128.1   131.4   132.2   130.4 
rx_word_clk[3]          100         120.2   114.6   137.8   125.2 
rx_port2 gearbox clock  200         284.9   302.7   289.2   251.9 
rx_port3 gearbox clock  200         421.2   508.6   396.8   544.1 
tx_word_clk             100         113.8   118.1   107.2   107.7 
usb_clk                 60          109.3   102.0   110.1   108.1 
Router1 time (s)                    4,554   1,302   2,828   1,606 
======================  ==========  ======  ======  ======  ======

On seed 2 the datapath is still limited by the release logic of receive
port 2, now with its check flop beside the registers it enables, and has
0.22 ns of slack on that path. On seed 4 the worst datapath path is the
profile memory's read into the parameter registers (7.56 ns).

.. code-block:: text

   Info: clk-to-q  0.40  0.40 Source receive_release[2].release_port.check_TRELLIS_FF_Q.Q
   Info: routing   2.22  6.65 Net ...held_count_TRELLIS_FF_Q_7_DI_LUT4_Z_C_... (20,55) -> (7,78)
   Info: Max frequency for clock '$glbnet$dp_clk': 128.54 MHz (PASS at 125.00 MHz)

3 Utilization
=============

The routed design of seed 2 uses the resources below. The per-unit figures
are those of run 2 to within a few cells (``tools/unit_usage.py``: 35,897
LUT4 and 42,126 flip-flops in all).

===============  ======  =========  =====
Resource         Used    Available  Share
===============  ======  =========  =====
TRELLIS_COMB     40,199  83,640     48 %
TRELLIS_FF       42,105  83,640     50 %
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

4 Clock Structure
=================

Every seed reports the R8 binding (``Promoted 'transmit.eclk' to bank 3
ECLK0``, ``Promoted 'rx_port0.divided.eclk' to bank 7 ECLK0``, ``Promoted
'rx_port1.divided.eclk' to bank 6 ECLK1``). The four PLLs sit on their
locked bels and the ten fabric clocks are on global routing, as in run 2.
Ports 2 and 3 use the fallback gearing for the reason given there.

5 Crossings and Untimed Routes
==============================

``tools/pnr_report.py`` compared the worst routed path of every domain pair
of seed 2 with the bounds of the clock and reset plan, section 6. Every
bounded crossing is met, on the other three seeds as well.

==============  =====  =====  =========  ============================================================
Crossing        Delay  Bound  Result     Sink cell                                                   
==============  =====  =====  =========  ============================================================
coef to dp      5.03   8.0    met        control.control.done_ok_TRELLIS_FF_Q                        
coef to host    4.59   16.7   met        host.registers.sticky_TRELLIS_FF_Q_4                        
dp to coef      1.35   13.3   met        coefficients.sequence_control.pending_index_TRELLIS_FF_Q_16 
dp to rx0       2.59   none   unbounded  rx_port0.sync_reset.chain_TRELLIS_FF_Q_1                    
dp to rx1       2.05   none   unbounded  rx_port1.sync_reset.chain_TRELLIS_FF_Q_1                    
dp to rx2       1.95   none   unbounded  rx_port2.rst_TRELLIS_FF_Q                                   
dp to rx3       2.55   none   unbounded  rx_port3.sync_reset.chain_TRELLIS_FF_Q                      
dp to tx        0.94   10.0   met        transmit.core.sync_pointer.stage_TRELLIS_FF_Q_6             
dp to host      5.86   16.7   met        host.registers.sticky_TRELLIS_FF_Q_5                        
rx2fast to rx2  1.25   4.5    met        rx_port2.lane_word_TRELLIS_FF_Q_8                           
rx3fast to rx3  1.65   4.5    met        rx_port3.lane_word_TRELLIS_FF_Q                             
rx0 to async    1.41   none   unbounded  rx_port0.divided.word_divider                               
rx0 to dp       1.14   8.0    met        receive_release[0].release_port.sync_pointer.stage_TRELLIS_F
rx0 to host     1.65   16.7   met        host.g_rx[0].rx_snapshot.status_q_TRELLIS_FF_Q_51           
rx1 to async    1.42   none   unbounded  rx_port1.divided.word_divider                               
rx1 to dp       0.94   8.0    met        receive_release[1].release_port.sync_pointer.stage_TRELLIS_F
rx1 to host     1.42   16.7   met        host.g_rx[1].rx_snapshot.status_q_TRELLIS_FF_Q_1            
rx2 to dp       1.70   8.0    met        receive_release[2].release_port.sync_locked.stage_TRELLIS_FF
rx2 to rx2fast  2.32   none   unbounded  rx_frame[2]$tr_io$IOL                                       
rx2 to rx2fast  1.42   2.0    met        rx_port2.looped.toggle_changed_TRELLIS_FF_Q                 
rx2 to host     1.22   16.7   met        host.g_rx[2].rx_snapshot.status_q_TRELLIS_FF_Q_39           
rx3 to dp       1.06   8.0    met        receive_release[3].release_port.sync_pointer.stage_TRELLIS_F
rx3 to rx3fast  3.43   none   unbounded  rx_frame[3]$tr_io$IOL                                       
rx3 to rx3fast  1.23   2.0    met        rx_port3.looped.toggle_changed_TRELLIS_FF_Q                 
rx3 to host     1.27   16.7   met        host.g_rx[3].rx_snapshot.status_q_TRELLIS_FF_Q_52           
tx to async     1.56   none   unbounded  transmit.word_divider                                       
tx to host      5.21   16.7   met        host.registers.sticky_TRELLIS_FF_Q_6                        
host to async   2.75   none   unbounded  usb_data[4]$tr_io                                           
host to coef    2.14   13.3   met        coef_reset.rst_TRELLIS_FF_Q                                 
host to dp      1.74   8.0    met        dp_reset.chain_TRELLIS_FF_Q_1                               
host to rx0     2.17   10.0   met        rx_port0.sync_reset.chain_TRELLIS_FF_Q_1                    
host to rx1     1.90   10.0   met        rx_port1.sync_reset.chain_TRELLIS_FF_Q_1                    
host to rx2     3.00   10.0   met        rx_port2.rst_TRELLIS_FF_Q                                   
host to rx3     2.95   10.0   met        rx_port3.sync_reset.chain_TRELLIS_FF_Q                      
host to tx      1.39   10.0   met        transmit.sync_reset.chain_TRELLIS_FF_Q                      
==============  =====  =====  =========  ============================================================

The routes below have clocks as their sources, so nextpnr does not time
them. They come from the delay file of seed 2.

=========================================  ===============  =====
Route                                      Routed delay     Sinks
=========================================  ===============  =====
reference to core PLL A CLKI               0.25 to 0.25 ns  1    
reference to core PLL B CLKI               4.46 to 5.07 ns  1    
PLL A CLKOS2 to the transmit anchor flops  2.28 to 3.04 ns  2    
PLL B CLKOS to the datapath anchor flop    4.26 to 4.72 ns  1    
=========================================  ===============  =====

The reference route to core PLL B (review finding R7) matches the link
placement run. The anchor routes are 0.4 to 0.8 ns longer than there, so
the anchor phase parameters and the release and read cycles remain to be
set from this routed design and the board.

6 Placement Picture
===================

``placement_seed2.png`` was drawn from the routed netlist of seed 2 with
``tools/placement_png.py``, four pixels per tile, row 0 at the top, in the
colours of run 2. The layout is that of run 2: the coefficient domain in
the upper band, the four tap trees with their interpolators in the lower
die, the receive units on the left and the transmit path on the right edge.

7 Not Checked
=============

nextpnr-ecp5 reports no hold figures, so hold was not checked. nextpnr has
no timing arc from a memory's write clock to its read data (the delay file
holds no such path), so the crossings through the receive and output rings,
the coefficient set memory and the profile memories are not timed and rest
on their publication rules. The
bitstreams were not loaded on a board, and no netlist simulation of the
routed design was run.
