.. ============================================================================
.. README.rst  Place and route of the current design on four seeds
.. ============================================================================

====================================
Full Place and Route Record, Run 4
====================================

1 Run
=====

The netlist of commit ``5ebea6a`` was synthesized with ``make synth`` and
each seed was placed and routed by ``flow/pnr.sh`` as in run 3 (static
placer, block regions of ``flow/floorplan.py``, router1, then ecppack and
``tools/pnr_report.py``), into a build folder of its own so that run 3's
results were kept. Against run 3 the netlist takes the release check's
entry test from one flop and registers the profile words after the block
RAM. The delay file of seed 1 was written afterwards by loading its routed
netlist into nextpnr with ``--no-pack --no-place --no-route --sdf`` and read
with ``tools/sdf_routes.py``.

2 Results
=========

The table below gives every clock's routed maximum frequency in MHz. On
every routed seed each clock meets its constraint and
``tools/pnr_report.py`` passed, so every bounded crossing is met as well.

======================  ==========  ======  ======  ======
Clock                   Constraint  Seed 1  Seed 3  Seed 4
======================  ==========  ======  ======  ======
dp_clk                  125         139.0   142.0   135.4 
coef_clk                75          91.1    98.1    93.0  
rx_word_clk[0]          100         124.9   118.1   121.8 
rx_word_clk[1]          100         114.0   119.7   116.7 
rx_word_clk[2]          100         127.6   135.5   135.5 
rx_word_clk[3]          100         122.7   123.2   120.3 
rx_port2 gearbox clock  200         251.1   248.1   227.9 
rx_port3 gearbox clock  200         246.8   353.6   247.0 
tx_word_clk             100         141.9   133.4   115.1 
usb_clk                 60          111.9   111.1   118.4 
Router1 time (s)                    1,796   2,976   2,738 
======================  ==========  ======  ======  ======

Seed 2 stayed in router1's last arcs and was stopped after 5,777 s with 134
arcs still to route, so it has no figures here.

On the same seeds the datapath gained 3.1 to 14.5 MHz over run 3. Its worst path on seed 1 is the
profile word decode into the enables of the gain registers, mostly routing.

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source control.parameters.word_step_TRELLIS_FF_Q_3.Q
   Info:      setup  0.00  7.19 Source control.parameters.next_gain_TRELLIS_FF_Q_63.CE
   Info: 1.49 ns logic, 5.70 ns routing
   Info: Max frequency for clock '$glbnet$dp_clk': 139.00 MHz (PASS at 125.00 MHz)

3 Utilization and Clock Structure
=================================

The routed design of seed 1 uses 40,172 TRELLIS_COMB (48 %), 42,113
TRELLIS_FF (50 %), 1,010 TRELLIS_RAMW (10 %), 102 DP16KD (49 %) and 96
MULT18X18D (62 %), and the clock structure of runs 2 and 3: the R8 binding
(``Promoted 'transmit.eclk' to bank 3 ECLK0``, ``Promoted
'rx_port0.divided.eclk' to bank 7 ECLK0``, ``Promoted
'rx_port1.divided.eclk' to bank 6 ECLK1``), the four PLLs on their bels and
the fallback gearing of ports 2 and 3. The per-unit figures of run 2 hold
to within a few cells (``tools/unit_usage.py``: 35,874 LUT4 and 42,134
flip-flops in all).

4 Crossings and Untimed Routes
==============================

``tools/pnr_report.py`` compared the worst routed path of every domain pair
of seed 1 with the bounds of the clock and reset plan, section 6.

==============  =====  =====  =========  ============================================================
Crossing        Delay  Bound  Result     Sink cell                                                   
==============  =====  =====  =========  ============================================================
coef to dp      4.71   8.0    met        control.control.done_ok_TRELLIS_FF_Q                        
coef to host    4.81   16.7   met        host.registers.sticky_TRELLIS_FF_Q_4                        
dp to coef      1.16   13.3   met        coefficients.sequence_control.pending_index_TRELLIS_FF_Q_7  
dp to rx0       2.59   none   unbounded  rx_port0.rst_TRELLIS_FF_Q                                   
dp to rx1       2.14   none   unbounded  rx_port1.sync_reset.chain_TRELLIS_FF_Q_1                    
dp to rx2       2.36   none   unbounded  rx_port2.sync_reset.chain_TRELLIS_FF_Q_1                    
dp to rx3       2.15   none   unbounded  rx_port3.sync_reset.chain_TRELLIS_FF_Q                      
dp to tx        0.94   10.0   met        transmit.core.sync_pointer.stage_TRELLIS_FF_Q_9             
dp to host      6.36   16.7   met        host.registers.sticky_TRELLIS_FF_Q_5                        
rx2fast to rx2  1.19   4.5    met        rx_port2.lane_word_TRELLIS_FF_Q                             
rx3fast to rx3  1.43   4.5    met        rx_port3.lane_word_TRELLIS_FF_Q_5                           
rx0 to async    1.21   none   unbounded  rx_port0.divided.word_divider                               
rx0 to dp       1.54   8.0    met        receive_release[0].release_port.sync_pointer.stage_TRELLIS_F
rx0 to host     1.40   16.7   met        host.g_rx[0].rx_snapshot.status_q_TRELLIS_FF_Q_11           
rx1 to async    1.38   none   unbounded  rx_port1.divided.word_divider                               
rx1 to dp       2.10   8.0    met        receive_release[1].release_port.sync_locked.stage_TRELLIS_FF
rx1 to host     1.49   16.7   met        host.g_rx[1].rx_snapshot.receive.sync_toggle.stage_TRELLIS_F
rx2 to dp       1.63   8.0    met        receive_release[2].release_port.sync_locked.stage_TRELLIS_FF
rx2 to rx2fast  3.55   none   unbounded  rx_frame[2]$tr_io$IOL                                       
rx2 to rx2fast  1.10   2.0    met        rx_port2.looped.toggle_changed_TRELLIS_FF_Q                 
rx2 to host     1.25   16.7   met        host.g_rx[2].rx_snapshot.status_q_TRELLIS_FF_Q_52           
rx3 to dp       1.47   8.0    met        receive_release[3].release_port.sync_locked.stage_TRELLIS_FF
rx3 to rx3fast  3.71   none   unbounded  rx_frame[3]$tr_io$IOL                                       
rx3 to rx3fast  1.06   2.0    met        rx_port3.looped.toggle_changed_TRELLIS_FF_Q                 
rx3 to host     1.36   16.7   met        host.g_rx[3].rx_snapshot.status_q_TRELLIS_FF_Q_40           
tx to async     1.64   none   unbounded  transmit.word_divider                                       
tx to host      4.52   16.7   met        host.registers.sticky_TRELLIS_FF_Q_6                        
host to async   4.04   none   unbounded  usb_data[6]$tr_io                                           
host to coef    1.83   13.3   met        coef_reset.rst_TRELLIS_FF_Q                                 
host to dp      2.53   8.0    met        control.reset_resync.d_TRELLIS_FF_Q                         
host to rx0     2.78   10.0   met        rx_port0.rst_TRELLIS_FF_Q                                   
host to rx1     2.73   10.0   met        rx_port1.sync_reset.chain_TRELLIS_FF_Q_1                    
host to rx2     2.51   10.0   met        rx_port2.sync_reset.chain_TRELLIS_FF_Q_1                    
host to rx3     3.06   10.0   met        rx_port3.sync_reset.chain_TRELLIS_FF_Q                      
host to tx      1.64   10.0   met        transmit.sync_reset.chain_TRELLIS_FF_Q_1                    
==============  =====  =====  =========  ============================================================

The routes below have clocks as their sources, so nextpnr does not time
them. They come from the delay file of seed 1.

=========================================  ===============  =====
Route                                      Routed delay     Sinks
=========================================  ===============  =====
reference to core PLL A CLKI               0.25 to 0.25 ns  1    
reference to core PLL B CLKI               4.77 to 5.48 ns  1    
PLL A CLKOS2 to the transmit anchor flops  2.61 to 3.05 ns  2    
PLL B CLKOS to the datapath anchor flop    3.72 to 4.13 ns  1    
=========================================  ===============  =====

5 Placement Picture
===================

``placement_seed1.png`` was drawn from the routed netlist of seed 1 with
``tools/placement_png.py``, four pixels per tile, row 0 at the top, in the
colours of run 2: the coefficient domain (yellow) in the upper band, the
tap trees (orange) and interpolators (blue) in the lower die, the host
(cyan), the receive units on the left and the transmit path on the right
edge.

6 Not Checked
=============

nextpnr-ecp5 reports no hold figures, so hold was not checked. nextpnr has
no timing arc from a memory's write clock to its read data, so the
crossings through the receive and output rings, the coefficient set memory
and the profile memories are not timed and rest on their publication
rules. The bitstreams were not loaded on a board, and no netlist simulation
of the routed design was run.
