.. ===========================================================================
.. spica_qrs_signoff.rst
.. Slice top layout under sign-off's checks
.. ===========================================================================

=====================================
Slice top layout under sign-off
=====================================

1 Run
=====

``make gds-qrs`` rebuilt the top from the synthesized netlist and the
partition's latest hand-off, which had grown to 69.120 x 139.320 um and now
carries its GDS in its views folder. The floorplan followed without a change:
the die is 196.256 x 279.720 um, the plain channel 1.032 um, and the north
partitions stand at y = 140.352 um.

One change of this run decided the result. Short scan links between quadrant
trees lost up to 10 ps of hold from the global routes' estimate to the
extracted wires, and the first sign-off of this layout read +2.4 ps. Hold is
now repaired once more on the extracted wires wherever routing leaves under
10 ps. A global-route margin of 20 ps had reached the same end with 1,667 hold
buffers; the final layout has 1,366 (112.8 um2, 4.2% of the cell area).

Sign-off then ran every check that needs neither the bench nor a whole run of
the partition:

.. code-block:: text

   signoff run signoff/spica_qrs.toml --only structure,crossings,equiv,placement,
     macros,grid,routing,slack,clocks,electrical,constrained,sdc,exceptions,
     corners,parasitics,lvs,drc --out build/qrs_pnr/signoff_qrs

All seventeen passed in 16 minutes, DRC and LVS of the merged GDS among them.
The deck ran on 112 of the die's 560 windows, and its 105,436 markers lie in
14 rules that stock blocks break too, which sign-off does not judge. The table
gives the main figures with the flow's own.

.. table:: Sign-off figures and the flow's

   ==============================  ============  ============
   Figure                          Sign-off      Flow
   ==============================  ============  ============
   Setup slack, worst corner       +53.6 ps SS   +42.7 ps
   Hold slack, worst corner        +9.3 ps FF    +10.3 ps
   Clock latency, top registers    255 ps SS     --
   Clock skew, top registers       21.3 ps       --
   Clock slew at registers         28.6 ps       --
   Port skew                       11.6 ps       --
   Cells placed                    22,311        --
   Cell area                       2,709.7 um2   --
   Wire length                     358,288 um    --
   Router violations               0             0
   ==============================  ============  ============

The flat clock check read sign-off's SS and FF parasitics of the top with the
partition's own netlist and SPEF.

.. code-block:: text

   tap      u_chan0         107.2 ps
   tap      u_chan3         106.5 ps
   latest   u_chan0/g_bank[2].u_bank.u_low.u_macro/rclk    299.2 ps
   earliest u_xbar5.m_data[100]$_DFF_P_/CLK             265.7 ps
   sinks    20054
   FIGURE htree_tap_spread_ps 0.7 (limit 20) ok        SS
   FIGURE htree_insertion_ps 299.2 (limit 590) ok
   FIGURE htree_skew_ps 33.5 (limit 100) ok
   FIGURE htree_tap_spread_ps 0.6 (limit 20) ok        FF
   FIGURE htree_insertion_ps 180.2 (limit 590) ok
   FIGURE htree_skew_ps 26.5 (limit 100) ok

The spine's units settled as the table shows, by the mean place of their
registers. Only the crossbar registers and their last gates are held to
regions; the rest follow their pins and partitions.

.. table:: Spine units in the final layout

   ==============  =========  ==========  ==============  =========================
   Unit            Registers  Mean x um   Mean y um       Place
   ==============  =========  ==========  ==============  =========================
   u_station0      150        83.9        181.4           beside u_chan0 (NW)
   u_station1      150        83.5        43.2            beside u_chan1 (SW)
   u_station2      150        107.7       181.2           beside u_chan2 (NE)
   u_station3      150        114.0       42.8            beside u_chan3 (SE)
   u_alloc         106        98.3        144.3           centre
   u_beat_count    256        97.3        141.8           centre
   u_credit        64         93.3        157.2           centre
   u_timebase      16         91.6        172.9           centre
   u_regs          240        83.4        185.4           north half
   u_apb_slave     68         88.6        219.4           north half
   u_xbar0/2/4/6   4 x 145    97.3-98.3   268.1-269.2     north end
   u_xbar1/3/5/7   4 x 145    97.3-98.1   10.4-10.6       south end
   ==============  =========  ==========  ==============  =========================

2 Other checks
==============

A whole sign-off of the top, run by another package on the layout before
this one, gave 128.4 mW for the slice on the workload at TT (30.1 mW for each
partition) and passed ``power``. Its ``ir`` read 0.44% on VDD and 0.42% on
VSS, but fed over all 30 and 32 M9 pin shapes, since the configuration lists
no feed points yet. With the feed points of the flow, 50 mW in each partition
and 0.63 V, the flow's own estimate reads 1.53% on VDD and 1.28% on VSS.

Sign-off's ``power`` and ``ir`` then ran on this layout from a scratch
configuration that includes the project's and adds the flow's 63 VDD and 72
VSS feed points as ``power.sources``. Power was 128.2 mW, and the drop 1.58%
on VDD (11.0 mV at ``u_chan2``) and 1.47% on VSS (10.3 mV at ``u_chan1``),
against the top's 2%.
That run failed ``levels`` on the partition's own sign-off, and ``record``
on a missing row in the runs' table.

Before that, as a preview on an earlier layout, the kit's DRC deck ran on the
top's own layout (the partition cells emptied) with its M4 to M9 and via
rules only, in 4 minutes. It found no spacing fault on any cut layer, so the
cut pitches of the grid hold. Its markers were 2,386 M4.S.5 and 966 M5.S.5
(parallel run on adjacent tracks), 51 M4.S.3 and 11 M4.S.4 on the spine's
signal wires, and the rule that a cut be as wide as its upper metal
(V4.M5.AUX.2 to V7.M8.AUX.2) in the via arrays of the grid's wide straps: 2,
6, 28 and 196 cuts of the via cells. Sign-off's run counts these among the
classes that stock blocks break too.

The repair round of ``eco.tcl`` ran once, on an earlier layout, against
sign-off's SS and FF parasitics. It added 80 hold buffers, routed them with
no violation and ended at +47.4 ps setup and +12.1 ps hold by its own
extraction. Its database is not the hand-off.

Two layout runs from the same inputs gave different placements (placed setup
slack +97.4 and +58.1 ps), so the figures above belong to this run's
databases.
