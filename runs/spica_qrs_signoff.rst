.. ===========================================================================
.. spica_qrs_signoff.rst
.. Slice top layout before sign-off's partial run
.. ===========================================================================

=====================================
Slice top layout under sign-off
=====================================

1 Run
=====

``make gds-qrs`` rebuilt the top from the same synthesized netlist and the
partition's latest hand-off, which had grown to 69.120 x 139.320 um and now
carries its GDS in its views folder. The floorplan followed without a change:
the die is 196.256 x 279.720 um, the plain channel 1.032 um, and the north
partitions stand at y = 140.352 um. Two changes of this run decided the
result. Hold is repaired once more on the extracted wires when routing
leaves under 10 ps, since short scan links between quadrant trees lost up to
10 ps from the global routes' estimate; a global-route margin of 20 ps had
done the same with 1,667 hold buffers against 1,292 now (113 um2, 4.1% of the
cell area). Sign-off then ran every layout, logic and timing check that needs
neither the bench nor a whole partition run:

.. code-block:: text

   signoff run signoff/spica_qrs.toml --only structure,crossings,equiv,placement,
     macros,grid,routing,slack,clocks,electrical,constrained,sdc,exceptions,
     corners,parasitics,lvs --out build/qrs_pnr/signoff_qrs

All sixteen checks passed, LVS of the merged GDS among them, in five minutes.
The table gives the main figures with the flow's own.

.. table:: Sign-off figures and the flow's

   ==============================  ============  ============
   Figure                          Sign-off      Flow
   ==============================  ============  ============
   Setup slack, worst corner       +63.3 ps SS   +52.0 ps
   Hold slack, worst corner        +9.6 ps FF    +10.0 ps
   Clock latency, top registers    268 ps SS     --
   Clock skew, top registers       28.3 ps       --
   Clock slew at registers         31.9 ps       --
   Port skew                       14.4 ps       --
   Cells placed                    22,698        --
   Cell area                       2,764.0 um2   --
   Wire length                     366,676 um    --
   Router violations               0             0
   ==============================  ============  ============

The flat clock check then read sign-off's SS and FF parasitics of the top
with the partition's own netlist and SPEF.

.. code-block:: text

   tap      u_chan0         108.0 ps
   tap      u_chan2         107.7 ps
   latest   u_xbar5.m_last$_DFF_P_/CLK                  303.0 ps
   earliest u_xbar1.m_data[40]$_DFF_P_/CLK              273.7 ps
   sinks    20054
   FIGURE htree_tap_spread_ps 0.8 (limit 20) ok        SS
   FIGURE htree_insertion_ps 303.0 (limit 590) ok
   FIGURE htree_skew_ps 29.3 (limit 100) ok
   FIGURE htree_tap_spread_ps 0.8 (limit 20) ok        FF
   FIGURE htree_insertion_ps 182.7 (limit 590) ok
   FIGURE htree_skew_ps 20.5 (limit 100) ok

The spine's units settled as the table shows, by the mean place of their
registers. Only the crossbar registers and their last gates are held to
regions; the rest follow their pins and partitions.

.. table:: Spine units in the final layout

   ==============  =========  ==========  ==============  =========================
   Unit            Registers  Mean x um   Mean y um       Place
   ==============  =========  ==========  ==============  =========================
   u_station0      150        84.1        181.3           beside u_chan0 (NW)
   u_station1      150        83.5        43.2            beside u_chan1 (SW)
   u_station2      150        107.6       181.1           beside u_chan2 (NE)
   u_station3      150        114.0       42.8            beside u_chan3 (SE)
   u_alloc         106        98.4        144.2           centre
   u_beat_count    256        97.2        141.9           centre
   u_credit        64         93.3        157.0           centre
   u_timebase      16         92.1        173.0           centre
   u_regs          240        83.4        185.3           north half
   u_apb_slave     68         88.8        217.6           north half
   u_xbar0/2/4/6   4 x 145    97.4-98.3   268.9-269.9     north end
   u_xbar1/3/5/7   4 x 145    97.4-98.1   9.4-10.2        south end
   ==============  =========  ==========  ==============  =========================


2 Other checks
===============

A first sign-off run on the layout before this one stopped in ``lvs``: the
configuration reads the partition's layout from its views folder, which held
no GDS until the partition's hand-off began to copy it there. ``power`` and
``ir`` need the bench's workload on the final netlist and the feed points in
the configuration, so the static drop stands only as the flow's estimate
(1.53% on VDD and 1.39% on VSS). ``levels`` waits for a whole sign-off run of
the partition.

``drc`` then ran alone on the same GDS in 16 minutes and passed: the kit's
deck ran on 112 of the die's 560 windows, and its 105,243 markers lie in 14
rules that stock blocks break too, which sign-off does not judge.

Before that, as a preview on the layout before this one, the kit's DRC deck
ran on the top's own layout (the partition cells emptied) with its M4 to M9
and via rules only, in 4 minutes. It found no spacing fault on any cut layer, so the
cut pitches of the grid hold. It marked 2,386 M4.S.5 and 966 M5.S.5 (parallel
run on adjacent tracks), 51 M4.S.3 and 11 M4.S.4 on the spine's signal wires,
and the rule that a cut be as wide as its upper metal (V4.M5.AUX.2 to
V7.M8.AUX.2) in the via arrays of the grid's wide straps: 2, 6, 28 and 196
cuts of the via cells.

The repair round of ``eco.tcl`` ran once, on the layout before this one,
against sign-off's SS and FF parasitics. It added 80 hold buffers, routed them with no violation
and ended at +47.4 ps setup and +12.1 ps hold by its own extraction. Its
database is not the hand-off.
