.. ===========================================================================
.. spica_qrs_scan_grid.rst
.. Slice top scan chains, port buffers and spine grid
.. ===========================================================================

=============================================
Slice top scan chains, port buffers and grid
=============================================

1 Run
=====

The layout of the H-tree run went to sign-off's electrical, slack and routing
checks (``--only``), and the spine's flops were then made scan flops and
stitched. Each change below was followed by ``make gds-qrs check-htree
check-channels`` on the same netlist and partition views.

2 Findings
==========

**Test nets too slow.** Sign-off's electrical check failed on slew: ten pins
over 320 ps at SS, worst ``u_chan3/test_mode`` at 629 ps. ``test_mode`` and
``scan_en`` are under case analysis, which ``repair_design`` leaves alone
(RSZ-9702). The placement now repairs with ``-case_ports`` and a slew margin
of 40%, and the route stage repairs slew again on its global routes. The
flow's own extraction read this net at 371 ps where sign-off read 629, so the
margin is wide on purpose.

**A port buffer taken out.** The next run lost the buffer of
``apb_paddr[4]`` to timing repair, and sign-off's port check failed on it.
Every port buffer is now held with ``set_dont_touch``; repairs still buffer
the nets behind them. The electrical check then passed 13 of 13.

**Scan.** 2,506 spine flops became ``SDFH`` flops, all but the four stages of
the two reset synchronizers. The scan ports that meet no partition
(``scan_in[16]`` to ``[19]``) take the spine's chains: 813, 813 and 814
``core_clk`` flops in chains 16 to 18 and the 66 ``apb_pclk`` flops in chain
19, each strung by location in 5.4 um bands. No chain ends on a
synchronizer's first stage. The scan inputs of the flops stay timed in func
mode, so hold repair at FF covers the shift paths too. A trial with
``scan_en`` free in the flow put func-period budgets on the partitions'
``scan_en`` pins (-97 ps routed) and was dropped.

**Drop in the spine.** With scan flops the spine drew 14 mW at default
activity, and the drop estimate rose over the top's 2%. The worst cells sat
in the dense allocator and crossbar areas, 5 um or more from an M5 strap. A
feed pitch of 10 um still read 1.98%, so the lower grid and not the feeds
held the drop. The spine's M5 pairs now stand every 5.4 um, and the spine
widens to 51.104 um to keep the north-end pins clear of them.

.. table:: Static drop estimate, 50 mW a partition, 0.63 V

   ================================  ==========  ==========  ==========
   Grid and feeds                    VDD         VSS         Spine (um)
   ================================  ==========  ==========  ==========
   M5 10.8 um, no scan, feeds 30 um  1.15%       1.18%       47.776
   M5 10.8 um, scan                  2.31%       2.23%       47.776
   M5 10.8 um, pair at each edge     2.22%       2.26%       48.160
   Same, feeds 10 um                 1.98%       1.93%       48.160
   M5 5.4 um, feeds 30 um            1.39%       1.37%       51.104
   ================================  ==========  ==========  ==========

3 Results
=========

The die is now 196.256 x 276.750 um, with the east partitions at x = 123.680
um and ``core_clk`` at (98.128, 138.375). The top has 22,358 cells (2,761
um2) besides 6,663 tap and end cells. Routing ends with no violation, and the
routed and extracted slack over SS and FF is +47.4 ps for setup and +9.2 ps
for hold.

.. code-block:: text

   FIGURE htree_tap_spread_ps 0.9 (limit 20) ok        SS
   FIGURE htree_insertion_ps 305.8 (limit 590) ok
   FIGURE htree_skew_ps 41.1 (limit 100) ok
   FIGURE htree_tap_spread_ps 0.8 (limit 20) ok        FF
   FIGURE htree_insertion_ps 181.5 (limit 590) ok
   FIGURE htree_skew_ps 24.7 (limit 100) ok
   channel u_chan0  u_chan1  plain    1.116 um

4 Not checked
=============

The flat clock figures use the partition's hand-off netlist and SPEF and the
top's own extraction. The drop rests on the planned partition power and on
default activity in the spine, not on the workload. The chains have not been
shifted in simulation, and the GDS has not seen the DRC deck.
