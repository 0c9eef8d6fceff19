.. ===========================================================================
.. spica_qrs_clock_route.rst
.. Slice top H-tree, spine trees and routing
.. ===========================================================================

=======================================
Slice top H-tree, clock trees and route
=======================================

1 Run
=====

``make route-qrs gds-qrs check-channels check-htree`` ran from the top's
synthesized netlist with the partition's hand-off views (abstract, SS and FF
Liberty) and its GDS. The partition's views had grown to 69.120 x 137.700 um,
and the floorplan followed them without a change of script.

.. table:: Floorplan of the run

   ========================  ==========================================
   Item                      Value
   ========================  ==========================================
   Die                       192.928 x 276.750 um
   Partitions                NW u_chan0 (3.456, 138.816) R0,
                             SW u_chan1 (3.456, 0) R0,
                             NE u_chan2 (120.352, 138.816) MY,
                             SE u_chan3 (120.352, 0) MY
   Plain channel N to S      1.116 um, both columns
   Spine                     47.776 um, centre x = 96.464 um
   Channel port strips       3.456 um
   Pins                      698 north, 604 south, 162 per channel edge,
                             core_clk on M7 at (96.464, 138.375)
   ========================  ==========================================

The stages take 8 s (floorplan), 9 s (placement), 8 s (clock) and 138 s
(routing and extraction) on 4 threads; the GDS merge takes about 2 minutes.

2 Findings
==========

**Trunk off centre.** The first tree was one net from the root buffer to all
eight tap and spine buffers. Every vertical trunk between the two columns of
taps gives the same wire length, and the router put it at x = 114.9 um beside
the east taps, so the west branches were 36 um longer. The tree is now cut
at a trunk buffer at the height of each row of partition clock pins. The root
net and each trunk net are straight lines, and the routed trunk runs on M7 at
x = 95.888 um from y = 69.136 to 207.568 um, 69.3 um north and 69.1 um south.

**Double width.** The router wrote every wire of the double-width rule as
taper (DRT-9973): the width tables of M6 and M7 allow 0.032 um and then 0.160
um, and the router's own vias do not reach the wider metal. The trunk and
jogs now keep the least width at double spacing.

**Gated spine registers.** With the spine trees built from the four quadrant
nets and the gated nets listed apart (``-clk_nets``), the gated registers
arrived 156 ps after the others, and the flat skew was 156.4 ps against 100.
The tree builder now starts from the clock ports with the H-tree's nets held
(``set_dont_touch``). It keeps the H-tree and balances gated branches, and the
spine registers then lay within 32 ps of each other. A chain of two or three
buffers behind each spine buffer brings each quadrant to the partition's
registers, whose late latency the partition's Liberty gives (188 ps at the
slew of the tap).

.. table:: Clock figures before and after

   ==========================  ===========  ===========  ===========
   Figure (SS, flat, ps)       Limit        One net,     Trunk
                                            -clk_nets    buffers,
                                                         held H-tree
   ==========================  ===========  ===========  ===========
   Tap spread                  20           0.6          0.5
   Insertion delay             590          329.9        299.0
   Skew through hierarchy      100          156.4        47.1
   ==========================  ===========  ===========  ===========

The check's lines of the last run:

.. code-block:: text

   tap      u_chan0         107.4 ps
   tap      u_chan3         106.9 ps
   latest   u_chan1/g_desc[2].u_desc.u_store.u_macro/rclk    299.0 ps
   earliest u_reset.chan_stage1_n[3]$_DFF_P_/CLK        251.9 ps
   sinks    19286
   FIGURE htree_tap_spread_ps 0.5 (limit 20) ok
   FIGURE htree_insertion_ps 299.0 (limit 590) ok
   FIGURE htree_skew_ps 47.1 (limit 100) ok

3 Timing, routing and supply
============================

Each stage loads SS and FF. The table gives the worst slack over both.

.. table:: Timing by stage

   ==========================  ===========  ===========  ===========
   Stage                       Setup (ps)   TNS (ps)     Hold (ps)
   ==========================  ===========  ===========  ===========
   Placed, ideal clocks        +50.8        0            +6.2
   Clock trees                 +55.2        0            +10.6
   Global route                +28.6        0            +13.8
   Routed, extracted           +55.5        0            +11.5
   ==========================  ===========  ===========  ===========

Detailed routing ends with no violation. The top has 18,797 cells (2,262
um2), 214 of them in clock trees, besides 6,663 tap and end cells.

The SoC grid feeds the M9 straps through 16 um pads on a 30 um checkerboard,
67 points for each rail; ``build/spica_qrs/reports/5_route.feeds.toml`` lists
them in the sign-off form. With 50 mW in each partition, the plan's estimate,
the static drop at 0.63 V was 1.18% on VDD and 1.29% on VSS against the top's
2%. A 35 um checkerboard read 1.56% and 2.52%, and 40 um 3.49%.

4 Not checked
=============

The partition's parasitics in the flat check come from an extraction of its
routed database made outside both flows, and the top's from the route stage,
not from sign-off. The check ran at SS only. The drop rests on the planned
partition power, not on a simulated workload. Sign-off has not judged this
layout yet, the spine's scan chains are not stitched, and the GDS has not seen
the DRC deck.
