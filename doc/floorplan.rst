.. ============================================================================
.. floorplan.rst  Block regions and placement of the whole design
.. ============================================================================

==============================
Wobbegong FCE Floorplan
==============================

1 Die and Fixed Blocks
======================

The LFE5U-85F has 126 columns and 95 rows of tiles. Its multipliers and block
RAMs stand in rows that cross the whole die, with thirteen blocks in each
row, and each block holds four MULT18X18D or four DP16KD. The spine columns
between X63 and X69 carry no block. The rows are listed below.

=========  ==========  ======================  ===================================
Row        Blocks      Sites                   Used by
=========  ==========  ======================  ===================================
Y10        DSP         52 MULT18X18D           coefficient domain
Y22        EBR         52 DP16KD               coefficient domain
Y34        DSP         52 MULT18X18D           tap trees, complex multipliers 0, 1, output scaling
Y46        EBR         52 DP16KD               delay line copies 0, 1, profile and noise tables
Y58        DSP         52 MULT18X18D           tap trees, complex multipliers 2 to 4
Y70        EBR         52 DP16KD               delay line copies 2, 3
Y82        EBR         52 DP16KD               free
=========  ==========  ======================  ===================================

The pins fix the rest. The receive ports enter on the left side (banks 6 and
7), the transmit ports leave on the right side (bank 3), and the USB bridge
and the reference clock use bank 1 at the top right. The pin and bank plan
gives every pin.

2 Regions
=========

``flow/floorplan.py`` runs before placement. It constrains the multipliers
and block RAMs and the gearbox flops of two receive ports, and the rest of
the logic follows them, because regions on whole units of logic stopped the
static placer in its strict legalisation. The
regions are listed below, with the block columns of each output's tap tree.

=====================  ==========================================  =====================
Cells                  Region                                      Blocks
=====================  ==========================================  =====================
Coefficient domain     X1 to X125, Y1 to Y29                       61 (28 DSP, 33 EBR)
Output 0 tap tree      DSP and EBR blocks at X4, X13, X22          17 DSP, 16 EBR
Output 1 tap tree      DSP and EBR blocks at X40, X49, X58         17 DSP, 16 EBR
Output 2 tap tree      DSP and EBR blocks at X69, X78, X87         17 DSP, 16 EBR
Output 3 tap tree      DSP and EBR blocks at X96, X105, X114       17 DSP, 16 EBR
Port 2 gearbox         X1 to X10, Y6 to Y24                        35 flops and LUTs
Port 3 gearbox         X1 to X10, Y80 to Y94                       35 flops and LUTs
=====================  ==========================================  =====================

Inside its column set, every complex multiplier of a tap tree (three
MULT18X18D) takes one DSP block, and every delay line copy (four DP16KD) one
EBR block, as the table below shows by block index from left to right.

==========================  =====  ===========
Unit of a tap tree          Row    Block index
==========================  =====  ===========
Complex multiplier 0        Y34    0
Complex multiplier 1        Y34    1
Output scaling (2 MULT)     Y34    2
Complex multiplier 2        Y58    0
Complex multiplier 3        Y58    1
Complex multiplier 4        Y58    2
Delay line copy 0           Y46    1
Delay line copy 1           Y46    2
Delay line copy 2           Y70    1
Delay line copy 3           Y70    2
==========================  =====  ===========

3 Reasons
=========

Left free, the placer spread every tap tree's multipliers and block RAMs
across the die, and the four trees met in row Y58, which was full and held
most of the router's overuse (run records 2 and 3). Quarter regions for each
tree then let the design route, but each tree still packed its multipliers
into row Y58, so the tiles between Y52 and Y70 used the most wires in the
die (run 4). One block per complex
multiplier and per delay line copy puts a tree's pins on two multiplier rows
and two block RAM rows, so the tree's logic spreads between Y30 and Y75 and
each complex multiplier keeps its three multipliers and its pre-adders
together.

The gearbox of receive ports 2 and 3 moves each lane's bits from the
200 MHz PLL clock into the word clock, and the falling-edge flop that finds
the word boundary feeds the word registers' enables within half a cycle,
2.5 ns. On two diagnosis runs the placer pulled these flops to the middle
of the die with the port's training logic, and that path failed. Their own
small regions beside the pins hold them there. They are the only logic
cells with a region.

The coefficient domain takes the upper band, where its Doppler engines and
correlation product sit beside their own multiplier and block RAM rows, away
from the tap trees. The receive ports, the transmit path and the host are
left free. Their I/O cells fix them near their banks, and the placement
pictures show them there.

4 Placement
===========

The placement picture of the release 1.3 sign-off seed is in the Full
Place and Route Record, Run 11, section 6 (that of release 1.2's sign-off
image in Run 10, section 5, of its first image in Run 9, section 6,
release 1.1's in that of Run 8, section 5, and release 1.0's in that of
Run 6, section 6), drawn by ``tools/placement_png.py`` from the routed
netlist of seed 1. The floorplan is that of releases 1.0 and 1.1, unchanged
for releases 1.2 and 1.3 (``git diff c4b2bfd b959052 -- flow/floorplan.py``
prints nothing). The coefficient
domain fills the upper band, the tap trees and their interpolators the rows
between Y30 and Y80, the host sits left of the middle and the transmit path
right of the middle, towards the right edge. The receive ports start at the
left edge, and on runs 9 to 11 their pattern logic spreads them into the
lower left quarter of the die. Against the earlier floorplan of run 4 the general
routing wires of seed 1 fell from 318,828 to 293,379 on run 6 and the tiles
using 90 % or more of their wires from 27 to 6 (Run 6 record, section 3).
