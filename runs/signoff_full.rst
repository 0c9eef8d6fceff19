.. ===========================================================================
.. signoff_full.rst
.. First whole sign-off of both levels
.. ===========================================================================

===================================
First whole sign-off of both levels
===================================

1 Run
=====

``make signoff`` ran from a clean checkout of commit 6ff365c (RTL frozen at
d1ebe18, partition outline frozen at ccbe4ff) in a folder of its own. It
synthesized and laid out both levels to GDS, ran the sign-off command in full
at each level and then the project's own checks. It took 44 minutes. The
clone had no locked limits beside it, so the ``lock`` check was not judged in
this run. It is judged in CI.

The sign-off verdicts were as below.

.. code-block:: text

   SIGNOFF FAIL spica_chan (not signed off): 24 passed; failed: mutants,
     electrical, record; not applicable: lock, frozen, antenna, rebuilt,
     levels, goals, faults
   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught

   SIGNOFF FAIL spica_qrs (not signed off): 25 passed; failed: mutants, ir,
     levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  ir           2 of 3 items passed
     fail pending/*: nothing fails under the pending row spica_qrs:ir: remove the row
   FAIL  mutants      1 of 2 items passed
     fail all: 70 % (at least 85), 21 of 30 caught
   FAIL  levels       0 of 1 items passed
     fail spica_chan: build/signoff/spica_chan/report.json says FAIL

Every other check passed at both levels: bench, coverage, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir (partition), drc, lvs, corners, parasitics, slack, clocks, electrical
(top), sdc, constrained, exceptions and goals. ``record`` failed at both
levels because ``runs/signoff.csv`` holds no recorded run yet.

The main figures of the run are in the table.

.. table:: Sign-off figures

   ===============================  ============  ============
   Figure                           spica_chan    spica_qrs
   ===============================  ============  ============
   Setup slack, worst (SS)          +34.9 ps      +95.9 ps
   Hold slack, worst (FF)           +8.1 ps       +9.0 ps
   Clock latency (SS)               180.5 ps      263.3 ps
   Clock skew                       14.4 ps       30.3 ps
   Clock slew at registers (TT)     42.0 ps       32.9 ps
   Synthesized cells                20,495        11,847
   Cells of all levels              --            93,798
   Placed cells                     24,743        22,832
   Cell area                        3,543.6 um2   2,769.9 um2
   Die                              69.120 x      196.256 x
                                    139.320 um    279.720 um
   Utilization (placed, with taps)  57.5%         --
   Power (workload, TT)             28.6 mW       122.3 mW
   Static drop, worst rail          0.85%         0.43%
   Router violations                0             0
   DRC violations                   0             0
   Slice throughput (bench)         57.606 GB/s   57.606 GB/s
   First-beat latency (bench)       9 cycles      9 cycles
   Lines, branches covered          97.9%, 94.5%  98.8%, 96.2%
   Mutants caught                   24 of 30      21 of 30
   ===============================  ============  ============

The top's static drop was judged with every M9 strap fed, because the
configuration names no feed points yet. The top flow's own estimate with
the 30 um checkerboard of feeds and the planned partition power reads 1.38%.
The power figures rest on the register files' typical-only views and are
estimates.

The project's own checks all passed on this run.

.. code-block:: text

   reset-x: pass
   flat_timing: PASS, func SS    setup +34.9 ps  hold +24.0 ps  budget margin +1.5 ps
   flat_timing: PASS, func FF    setup +310.6 ps hold +8.1 ps   budget margin +7.8 ps
   flat_timing: PASS, shift SS   setup +5482 ps  hold +24.0 ps  budget margin +12.1 ps
   flat_timing: PASS, shift FF   setup +5729 ps  hold +8.1 ps   budget margin +8.0 ps
   cell_shares: PASS  hold buffers 4.47% / 3.35% / 4.28% of area, SLVT 2.99% / 4.97% / 3.36%
                      of cells (partition / top / slice)
   scan_shift spica_chan: PASS  4 chains of 1094
   scan_shift spica_qrs: PASS   20 chains (16 of 1094, 813, 813, 814, 66 on apb_pclk)
   check_floorplan: all checks passed  (53.05% at the floorplan)
   check_channels: PASS  plain channel 1.032 um
   check_htree: PASS  tap spread 0.5 ps, insertion 302.9 ps, skew 34.0 ps (SS)

The floorplan, channel and clock tree checks were run on the same build
after the make target, since they joined its list of checks later.

2 Fixes that followed
=====================

The partition's ``core_rst_n`` had lost its port buffer: setup repair at the
clock tree removed the buffer that the port met after placement. The
partition flow now buffers the ports again after the repairs of the clock
and global-route stages (commit 5163ba5). The rebuilt partition passes
``electrical`` with +30.5 ps of setup and +8.2 ps of hold in the flow.

The mutant survivors got better tests (runs/verification.rst). The stale
``spica_qrs:ir`` row was removed. ``record`` and ``levels`` stay open until
a whole run passes and is recorded.
