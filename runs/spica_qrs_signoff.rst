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
partition's hand-off views after the floorplan found its clock port and the
partitions' clock pins by query and spaced the M6 pairs to both rows of jogs.
Sign-off then ran every layout, logic and timing check that needs neither the
bench nor the partition's GDS, with the partition timed by its own Liberty
views:

.. code-block:: text

   signoff run signoff/spica_qrs.toml --only structure,crossings,equiv,placement,
     macros,grid,routing,slack,clocks,electrical,constrained,sdc,exceptions,
     corners,parasitics --out build/qrs_pnr/signoff_qrs

All fifteen checks passed, and the run took six minutes. The table gives its
main figures with the flow's own.

.. table:: Sign-off figures and the flow's

   ==============================  ============  ============
   Figure                          Sign-off      Flow
   ==============================  ============  ============
   Setup slack, worst corner       +46.6 ps SS   +38.1 ps
   Hold slack, worst corner        +7.3 ps FF    +8.0 ps
   Clock latency, top registers    270 ps SS     --
   Clock skew, top registers       31.5 ps       --
   Clock slew at registers         28.4 ps       --
   Port skew                       17.6 ps       --
   Cells placed                    22,894        --
   Cell area                       2,806.9 um2   --
   Wire length                     366,970 um    --
   Router violations               0             0
   ==============================  ============  ============

The flat clock check then read sign-off's SS and FF parasitics of the top
with the partition's own netlist and SPEF. The tap spread was 0.5 ps before
the M6 pairs moved and is now about 1 ps, because the two trunk buffers sit in
rows 0.27 um apart relative to their jogs.

.. code-block:: text

   tap      u_chan0         109.2 ps
   tap      u_chan3         108.1 ps
   latest   u_chan0/g_bank[2].u_bank.u_low.u_macro/wclk    308.4 ps
   earliest u_station1.data[15]$_DFF_P_/CLK             272.1 ps
   FIGURE htree_tap_spread_ps 1.1 (limit 20) ok        SS
   FIGURE htree_insertion_ps 308.4 (limit 590) ok
   FIGURE htree_skew_ps 36.3 (limit 100) ok
   FIGURE htree_tap_spread_ps 0.9 (limit 20) ok        FF
   FIGURE htree_insertion_ps 186.0 (limit 590) ok
   FIGURE htree_skew_ps 27.0 (limit 100) ok

The spine's units settled as the table shows, by the mean place of their
registers. Only the crossbar registers and their last gates are held to
regions; the rest follow their pins and partitions.

.. table:: Spine units in the final layout

   ==============  =========  ==========  ==============  =========================
   Unit            Registers  Mean x um   Mean y um       Place
   ==============  =========  ==========  ==============  =========================
   u_station0      150        85.0        178.7           beside u_chan0 (NW)
   u_station1      150        82.1        42.1            beside u_chan1 (SW)
   u_station2      150        108.9       179.4           beside u_chan2 (NE)
   u_station3      150        113.0       41.9            beside u_chan3 (SE)
   u_alloc         106        99.8        139.4           centre
   u_beat_count    256        99.1        135.7           centre
   u_credit        64         101.0       151.7           centre
   u_timebase      16         96.7        167.4           centre
   u_regs          240        103.4       180.4           north half
   u_apb_slave     68         94.8        210.5           north half
   u_xbar0/2/4/6   4 x 145    97.1-98.1   266.5-266.7     north end
   u_xbar1/3/5/7   4 x 145    97.1-97.9   9.1-10.2        south end
   ==============  =========  ==========  ==============  =========================


2 Not run
=========

``lvs`` stopped at once: the configuration takes the partition's layout from
``build/spica_chan/views/spica_chan.gds``, which the partition's hand-off does
not write yet (its GDS is in ``build/spica_chan/final``, and the top's merge
reads it there). ``drc`` was not run for the same reason.

As a preview, the kit's DRC deck ran on the top's own layout (the partition
cells emptied) with its M4 to M9 and via rules only, in 4 minutes. It found
no spacing fault on any cut layer, so the cut pitches of the grid hold. It
marked 2,386 M4.S.5 and 966 M5.S.5 (parallel run on adjacent tracks), 51
M4.S.3 and 11 M4.S.4 on the spine's signal wires, and the rule that a cut be
as wide as its upper metal (V4.M5.AUX.2 to V7.M8.AUX.2) in the via arrays of
the grid's wide straps: 2, 6, 28 and 196 cuts of the via cells. Whether these
classes lie beyond a stock block's is for sign-off's own run to tell. ``power`` and
``ir`` need the bench's workload on the final netlist and the feed points in
the configuration, so the static drop stands only as the flow's estimate
(1.38% on VDD and 1.37% on VSS). ``levels`` waits for a whole sign-off run of
the partition.

The repair round of ``eco.tcl`` ran once on the routed top against sign-off's
SS and FF parasitics. It added 80 hold buffers, routed them with no violation
and ended at +47.4 ps setup and +12.1 ps hold by its own extraction. Its
database is not the hand-off.
