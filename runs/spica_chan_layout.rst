.. ===========================================================================
.. spica_chan_layout.rst
.. Channel partition placement, clock tree and routing runs
.. ===========================================================================

=========================================
Channel partition placement to routing
=========================================

1 Runs
======

The table gives one row per run that decided something, on the netlist of
20,461 cells and with ``constraints/spica_chan.sdc``. Slacks are the flow's at
SS and FF with 5% OCV, estimates up to global routing and extracted after it,
and the sign-off figures where that check ran. Area is standard-cell area
without fill.

.. table:: Partition runs

   ======================  ==========  =========  ========  ========  ==========  ======  ========
   Run                     Stage       WNS (ps)   TNS (ps)  Hold      Overflow    DRC     Area
                                                            (ps)                          (um2)
   ======================  ==========  =========  ========  ========  ==========  ======  ========
   First placement         3_place     +86.5      0         -5.0      -           -       -
   In-place extraction     6_route     +52.8      0         -29.5     0           0       3,397
   Extraction by SPEF      6_route     +5.5       0         +11.2     0           0       3,397
   Sign-off, same layout   final       +14.8      0         +10.7     -           -       3,397
   Port buffers            3_place     +51.6      0         -1.4      -           -       3,289
   Port buffers            6_final     +22.1      0         +9.3      0           0       3,444
   Sign-off, same layout   final       +28.3      0         +9.1      -           -       3,444
   Macro grid              3_place     +74.3      0         -1.2      -           -       3,296
   Macro grid              6_final     +17.1      0         +11.6     0           0       3,439
   Sign-off, same layout   final       +25.0      0         +11.9     -           -       3,439
   ======================  ==========  =========  ========  ========  ==========  ======  ========

2 Placement
===========

Global placement is timing- and routability-driven at a target density of
0.62. Without the routability pass the top 1% of the routing estimate stood
at 1.04 of its target, at the macros' pin edges; with it 0.94, for 2 ps of
slack. Placed timing at SS is +74.3 ps of worst slack with no negative
slack, against the floor of -56 ps. The worst placed path runs from the
``cfg_threshold`` port, with its 300 ps budget, through the slack compare to
a port queue's urgent flag, all within the spine-side logic.

The 4,184 flops were swapped to ``SDFH`` scan flops at the floorplan and
stitched after global placement into four chains of 1,046, along bands of
5.4 um swept east and west in turn. The functional mode holds ``scan_en`` by
case analysis, so the flow frees it: the scan enable then gets its buffer
tree from ``repair_design``, and the shift paths into SI are repaired for
hold too. At the first placement the floorplan check failed its keep-out
item on 187 cells inside the halos, all of them global placement's and none
after legalization, so the check now reads the detailed placement.

3 Clock tree
============

The tree runs from ``core_clk`` with a skew bound of 30 ps and clock wires
priced on M5. The nine macros' clocks come from their own clock gates, whose
CLK pins are sinks of the register tree, so no separate macro tree arises.
The tree has 89 buffers in up to four levels, and the builder reports 194 to
223 ps of latency with 28 ps of skew. Extracted at SS, the register clock
pins are reached between 154 and 202 ps and the macro clock pins by 215 ps;
the clock gates see the clock about 70 ps before the last register. The
1,418 hold buffers take 120 um2, 3.5% of the cell area, most of them on the
shift paths between neighbouring flops. SLVT cells are 1.7% of the count.
The worst routed path runs from the egress grant register to a port
queue's head pointer, +17.1 ps in the flow and +25.0 ps at sign-off.

4 Routing
=========

Global routing on M2 to M6 with a 25% capacity cut ends without overflow
against the real capacity; one gcell edge at the east column's pin edge is
one track over the reduced capacity. Detailed routing is clean after two
iterations.

The first routed run read 52.8 ps of setup slack and a hold miss of 29.5 ps
at ``scan_in[3]``, where the global route had read +9.5 ps. The same layout
passed sign-off's slack check with +14.8 and +10.7 ps. The cause was the
parasitics: extracted and annotated in the router's session they left the
clock network about 40% faster than the same extraction written as SPEF and
read back, as sign-off does. The stages now extract, write the SPEF and read
it, and the first routed figures come within 10 ps of sign-off's.

Sign-off's electrical check then failed on 170 ports that met logic with no
buffer between. Every port now gets its own buffer before ``repair_design``;
the check passes, and setup at sign-off rose to +28.3 ps.

5 Stage checks
==============

Each stage stops with a nonzero status on a constraint query that matches
nothing, an unconstrained endpoint, a macro that is not fixed, outside the
core, off grid, turned other than R0 or MY or inside another's halo, and a
supply pin or grid piece that is not joined. Each was seen to fail once on a
scratch input: an SDC with a false path to a missing pin stopped the
floorplan (``1 constraint queries match nothing``), an SDC without the
spine outputs' maximum delay stopped global placement (``204 unconstrained
endpoints``), a bank macro set movable and shifted by 3 um failed the macro
check, and a flop with its VDD pin taken off failed the supply check.

6 Run times
===========

The flow from the synthesized netlist to GDS and views takes under 90 s of
wall time at four threads, as the table shows.

.. table:: Stage run times, four threads

   ==============================  ==========
   Stage                           Wall (s)
   ==============================  ==========
   Floorplan, grid, scan swap      1.6
   Global placement and stitch     7.6
   Repair and detailed placement   10.1
   Clock tree and repair           13.9
   Global route, repair, fill      11.4
   Detailed route, routed repair   11.1
   Final database                  4.2
   Views, three corners            17.7
   GDS merge                       5.7
   ==============================  ==========

7 Sign-off checks on the routed layout
======================================

``signoff run signoff/spica_chan.toml --only`` with placement, macros, grid,
routing, antenna, electrical, parasitics, slack, constrained and clocks
passed (antenna not applicable on ASAP7). DRC passed on 36 of the die's 98
windows, with 16,724 markers in the 12 rules that stock blocks break too, and
LVS passed with the macros as their LEF pins. Power and static drop are in
the floorplan record: 1.62% at first, 0.52% after the macro grid.
