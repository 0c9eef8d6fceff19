.. ===========================================================================
.. release_notes.rst
.. Spica-QRS release 1.0 notes, draft
.. ===========================================================================

==============================
Spica-QRS release 1.0 notes
==============================

1 Release
=========

Release 1.0 of Spica-QRS is the read-return scheduler of one memory slice,
built in ASAP7 at 900 MHz: four placements of the hardened channel partition
``spica_chan`` around the spine of the top ``spica_qrs``, with 36
register-file macros. The release run is a whole ``make signoff`` from a
clean checkout, recorded as run R1 in the run table. Every entry marked
"R1: to fill" below is taken from that run.

.. table:: Release identity

   ===================================  ==============================================
   Item                                 Value
   ===================================  ==============================================
   commit of the release                R1: to fill
   sign-off verdict, ``spica_chan``     R1: to fill
   sign-off verdict, ``spica_qrs``      R1: to fill
   project checks (scan shift, reset,   R1: to fill
   flat timing, floorplan, channels,
   clock tree, cell shares)
   ===================================  ==============================================

1.1 Contents
------------

The release contains the items below. Make builds every view from a clean
checkout and the installed tools.

.. table:: Contents

   ==============================  ===============================================================
   Item                            Content
   ==============================  ===============================================================
   RTL                             partition and spine in SystemVerilog, macros, clock gates and
                                   synchronizers behind wrappers
   verification                    self-checking slice testbench with its reference model and ten
                                   runs, Murphi models of the credit and grant protocol
   constraints                     SDC of both levels for ``func`` and ``shift``, partition port
                                   budgets by group
   flow                            synthesis, scan, floorplan, power grid, placement, H-tree and
                                   clock trees, routing and ECO scripts of both levels
   sign-off                        configurations of both levels, locked limits, open items
   hand-off views                  assembled GDS, LEF, Liberty (SS, FF, TT), routed netlists,
                                   SPEF of both levels, SDC, partition abstract with budgets,
                                   H-tree script
   documents                       specification, interface, design review, protocol check,
                                   integration notes, run records
   ==============================  ===============================================================

1.2 Changes since run S1
------------------------

The RTL of 1.0 differs from the one frozen at commit d1ebe18 and signed off
in run S1 by three fixes, so every figure of run S1 is superseded by run R1.

* Each partition sends the mask of its queues with a positive deficit
  (``req_deficit[7:0]``) to the spine, and the fill pass uses it. The new
  port belongs to the partition's beat outputs and takes their budget.
* A forced scrub read now displaces a waiting prefetch once the scrubber has
  been starved for 511 cycles. The specification, section 3.7, gives the
  bound on a late overdue flag.
* The urgency threshold reads as unsigned, as the Spica-QRS interface,
  section 4.1, states.

2 Targets
=========

The table gives each target of the specification with the latest figure
before the release run, its run, and a column for run R1. Figures that rest
on the register files' typical-only views are marked as estimates.

.. table:: Targets

   ==================================  ====================  ===============================  ======  ============
   Target                              Limit                 Latest figure                    Run     R1
   ==================================  ====================  ===============================  ======  ============
   setup, func, SS, 5% OCV             slack >= 0            +34.9 ps partition,              S1      R1: to fill
                                                             +95.9 ps top, +34.9 ps flat
   hold, SS and FF                     slack >= 0            +8.1 ps partition, +9.0 ps       S1      R1: to fill
                                                             top, +8.1 ps flat
   flat timing, shift                  slack >= 0            +5,482 ps setup, +8.1 ps hold    S1      R1: to fill
   setup and hold uncertainty          35 ps, 10 ps          35 ps, 10 ps                     S1      R1: to fill
   partition budgets, four copies      margin >= 0           +1.5 ps least                    S1      R1: to fill
   partition utilization               53%                   53.05% at the floorplan          S1      R1: to fill
   plain channel between partitions    <= 10 um              1.032 um                         S1      R1: to fill
   insertion delay, every sink         <= 590 ps             302.9 ps (estimate)              S1      R1: to fill
   tap spread                          <= 20 ps              0.5 ps                           S1      R1: to fill
   skew through the hierarchy          <= 100 ps             34.0 ps                          S1      R1: to fill
   hold buffers                        < 8% of cell area     4.47% partition, 3.35% top       S1      R1: to fill
   SLVT cells                          <= 28%                2.99% partition, 4.97% top       S1      R1: to fill
   static drop, partition              <= 1% per rail        0.86% VDD, 0.60% VSS             P7      R1: to fill
                                                             (estimate)
   static drop, top at feed points     <= 2% per rail        1.58% VDD, 1.47% VSS             T4      R1: to fill
                                                             (estimate)
   static drop, slice stacked          <= 3% per rail        2.43% VDD, 2.06% VSS             T4, P7  R1: to fill
                                                             (estimate)
   first beat, channel to master       <= 11 cycles          9 cycles                         S1      R1: to fill
   slice throughput                    57.6 GB/s             57.606 GB/s                      S1      R1: to fill
   cells per partition                 about 21,000          20,495                           S1      R1: to fill
   cells at the top                    about 15,000          11,847                           S1      R1: to fill
   cells of the slice                  about 99,000          93,798                           S1      R1: to fill
   power at the workload, TT           none                  28.6 mW partition, 122.3 mW      S1      R1: to fill
                                                             slice (estimate)
   coverage, lines and branches        90%, 90%              99.5%, 98.2% partition,          V1      R1: to fill
                                                             99.7%, 98.7% slice
   mutants caught                      26 of 30, 14 of 20    27 of 30 (17) partition,         V1      R1: to fill
                                       in control            26 of 30 (17) slice
   DRC and LVS                         no class beyond a     pass at both levels              S1      R1: to fill
                                       stock block's
   ==================================  ====================  ===============================  ======  ============

Run S1 is the first whole sign-off from a clean checkout, P7 the partition
rebuilt with its ports buffered again, T4 the final top on the partition of
P7 and V1 the bench's coverage and mutant run. ``req_deficit`` has no
budget margin before run R1.

3 Known weaknesses
==================

The design review lists the weaknesses below. None breaks a rule of the
specification. The table gives what each costs and its state in 1.0.

.. table:: Known weaknesses

   ====  ==============================================  ==============================================  ==========================
   No.   Weakness                                        Cost                                            State in 1.0
   ====  ==============================================  ==============================================  ==========================
   W1    The fill pass makes one round of offers and     About 1% of cycles in random traffic leave a    open
         does not always find the largest matching.      partition without a grant that a free port
                                                         could give. None with every port backlogged.
   W2    A forced scrub never delayed a waiting          Under a long run of single-beat bursts a        fixed, to be confirmed
         prefetch.                                       stored descriptor could go unchecked past       in R1
                                                         8,192 cycles. The fix can delay a waiting
                                                         prefetch by one cycle after 511 starved
                                                         cycles.
   W3    The APB slave restarts after an APB reset once  None at 900 and 100 MHz. Clocks much closer in  open
         the acknowledge has fallen.                     frequency would need a longer wait.
   W4    The cycle-level protocol model abstracts the    Starvation of one partition by another on a     open
         partition's pick and lets one partition send    shared port is checked by the testbench only.
         first choices.
   W5    While a first choice keeps losing its port,     At quanta 1:8 the light port took 0.36 of the   fixed, to be confirmed
         the fill pass picked the partition's other      pair against a nominal 0.11. The fill pass now  in R1
         ports by its own rotation, not by deficit.      sees the deficit mask.
   W6    The reference model read the urgency            No run covered thresholds of 0x8000 and more.   fixed, to be confirmed
         threshold as signed.                                                                            in R1
   ====  ==============================================  ==============================================  ==========================

4 Open items
============

The items below stay open in 1.0, each with its reason.

.. table:: Open items

   ==================================================  ================================================================
   Item                                                Reason
   ==================================================  ================================================================
   W1, one round of offers in the fill pass            The offers are computed in parallel to keep the pass in one
                                                       cycle, and the throughput target holds with every port
                                                       backlogged.
   W3, APB restart wait                                Holds at the specified clocks.
   W4, protocol model of the pick                      With both partitions sending first choices the pipeline model
                                                       ran past five minutes (the Spica-QRS protocol model check,
                                                       section 5).
   estimates on the register files                     The register files have typical-only views, so every timing
                                                       figure through them, the power and the static drop are
                                                       estimates.
   H-tree figures in the router's timer                The clock check runs in the router's session, which timed
                                                       identical copies apart in flat timing. Its figures have not
                                                       been read against OpenSTA.
   layout repeatability                                Two top layout runs from the same inputs placed differently
                                                       (+97.4 and +58.1 ps), so every layout figure belongs to its
                                                       own run. Pin order at the spine's ends also differs between
                                                       runs and is read from the release LEF.
   partition drop per rail in the run records          The figures of run P7 (0.86% VDD, 0.60% VSS) come from its
                                                       sign-off report and are not yet in a run record.
   mutants of the slice at the bar                     26 of 30 with four survivors that cannot be caught, so an RTL
                                                       change that moves the draw can fall below the bar.
   three uncovered points                              One unreachable branch, one test-mode branch run by the scan
                                                       simulation, and one reachable case that no run arranges.
   ``record`` and ``levels`` at sign-off               Wait for the recorded whole run R1.
   ==================================================  ================================================================
