.. ===========================================================================
.. release_notes.rst
.. Spica-QRS release notes, 1.0 to 1.2
.. ===========================================================================

==============================
Spica-QRS release notes
==============================

1 Release
=========

Release 1.0 of Spica-QRS is the read-return scheduler of one memory slice,
built in ASAP7 at 900 MHz: four placements of the hardened channel partition
``spica_chan`` around the spine of the top ``spica_qrs``, with 36
register-file macros. The figures below come from run S2, a whole
``make signoff`` from a clean checkout of commit 38e9a41, which gave SIGNOFF
PASS at both levels. The release run S3 is a whole ``make signoff`` from a
clean checkout of commit abdffae with the release bars, which also gave
SIGNOFF PASS at both levels. Every figure of run S3 but the simulation time
equals that of run S2, and the S3 column says so.

.. table:: Release identity

   ===================================  ====================  ====================
   Item                                 Run S2                Run S3
   ===================================  ====================  ====================
   commit of the clean checkout         38e9a41               abdffae
   sign-off verdict, ``spica_chan``     PASS                  PASS, release bars
   sign-off verdict, ``spica_qrs``      PASS                  PASS, release bars
   flat timing, both modes, SS and FF   pass                  pass
   reset four-state simulation          pass                  pass
   cell shares                          pass                  pass
   scan shift, floorplan, channels,     pass                  pass
   clock tree
   ===================================  ====================  ====================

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
   verification                    self-checking slice testbench with its reference model and
                                   eleven runs, Murphi models of the credit and grant protocol
   constraints                     SDC of both levels for ``func`` and ``shift``, partition port
                                   budgets by group
   flow                            synthesis, scan, floorplan, power grid, placement, H-tree and
                                   clock trees, routing and ECO scripts of both levels
   sign-off                        configurations of both levels, locked limits
   hand-off views                  assembled GDS, LEF, Liberty (SS, FF, TT), routed netlists,
                                   SPEF of both levels, SDC, partition abstract with budgets,
                                   H-tree script
   documents                       specification, interface, design review, protocol check,
                                   integration notes, run records
   ==============================  ===============================================================

1.2 Changes since the RTL freeze
--------------------------------

The RTL was frozen at commit d1ebe18 and signed off in run S1. Two review
findings then changed it (commit da17cc6), and a third changed the reference
model, so every figure of run S1 is superseded by run S2. The changes and
their reasons are given below.

.. table:: RTL and model changes after the freeze

   ======  ==================================================  ==================================================
   Ref.    Change                                              Reason
   ======  ==================================================  ==================================================
   DR-20   Each partition sends the mask of its queues with    While a first choice kept losing its port, the
           a positive deficit (``req_deficit[7:0]``). The      fill pass gave the partition's other ports grants
           fill pass takes urgent ports first, then ports      in its own rotating order. At quanta 1:8 the
           with a positive deficit, then its rotating order.   light port took 0.361 of the grants against a
           A queue whose first choice was not granted is       nominal 0.111. The shares now hold within 0.05
           marked losing, and a new round starts when only     (0.026 measured) and, with a losing first
           losing queues hold deficit.                         choice, within 0.08 (0.043 measured).
   DR-21   A class that has waited 256 cycles for a scrub      Under single-beat bursts at full rate a delayed
           slot behind a delayed list load raises the          list load waited in every cycle, so the forced
           partition's ``req_hold``, and the spine grants      scrub never got the read port. Held descriptors
           the partition nothing until the scrub read is       went unread for 40,583 cycles. Every descriptor
           done.                                               is now read within 8,448 cycles (8,272 measured).
   DR-22   The reference model reads the urgency threshold     The model read it as signed, so thresholds of
           unsigned, as the RTL does and as the Spica-QRS      0x8000 and more were checked against the wrong
           interface, section 4.1, states.                     outcome. The RTL did not change.
   ======  ==================================================  ==================================================

The new pins ``req_deficit`` and ``req_hold`` lie on the partition's spine
edge and take the beat-output budgets. The beat outputs now have a minimum
output delay of -60 ps in both modes (shift had -20 ps), because the request
registers of the deficit mask capture them up to 45 ps after the copy's mean
clock edge in shift as well. The top flow holds the settings nets to the
partition's 500 ps budget and leaves the channel pins out of its hold repair.
Flat timing carries the partition's 10% derate of the register files
(finding DR-23).

2 Targets
=========

The table gives each target of the specification with its figure from run S2
and a column for the release run S3. Figures that rest on the register
files' typical-only views are marked as estimates.

.. table:: Targets

   ==================================  ====================  ===============================  ======  ============
   Target                              Limit                 Figure                           Run     S3
   ==================================  ====================  ===============================  ======  ============
   setup, func, SS, 5% OCV             slack >= 0            +22.5 ps partition,              S2      same
                                                             +76.6 ps top, +22.6 ps flat
   hold, SS and FF                     slack >= 0            +8.3 ps partition, +11.5 ps      S2      same
                                                             top, +8.5 ps flat
   flat timing, shift                  slack >= 0            +5,420.7 ps setup, +8.5 ps hold  S2      same
   setup and hold uncertainty          35 ps, 10 ps          35 ps, 10 ps                     S2      same
   partition budgets, four copies      margin >= 0           +7.3 ps least (shift, FF)        S2      same
   partition utilization               53%                   53.59% at the floorplan          S2      same
   plain channel between partitions    <= 10 um              1.032 um                         S2      same
   insertion delay, every sink         <= 590 ps             308.6 ps (estimate)              S2      same
   tap spread                          <= 20 ps              1.4 ps                           S2      same
   skew through the hierarchy          <= 100 ps             27.8 ps                          S2      same
   hold buffers                        < 8% of cell area     4.09% partition, 2.84% top       S2      same
   SLVT cells                          <= 28%                2.13% partition, 1.87% top       S2      same
   static drop, partition              <= 1% per rail        0.62% VDD, 0.68% VSS             S2      same
                                                             (estimate)
   static drop, top at feed points     <= 2% per rail        1.62% VDD, 1.51% VSS             S2      same
                                                             (estimate)
   static drop, slice stacked          <= 3% per rail        2.25% VDD, 2.20% VSS             S2      same
                                                             (estimate)
   first beat, channel to master       <= 11 cycles          9 cycles                         S2      same
   slice throughput                    57.6 GB/s             57.606 GB/s                      S2      same
   cells per partition                 about 21,000          21,092                           S2      same
   cells at the top                    about 15,000          12,215                           S2      same
   cells of the slice                  about 99,000          96,529, buffers and ties aside   S2      same
   power at the workload, TT           none                  31.0 mW partition, 132.1 mW      S2      same
                                                             slice (estimate)
   coverage, lines and branches        90%, 90%              99.50%, 98.20% partition,        S2      same
                                                             99.70%, 98.76% slice
   mutants caught                      85%, 70% in control   26 of 30 (19 of 20) partition,   S2      same
                                                             26 of 30 (17 of 20) slice
   DRC and LVS                         no class beyond a     pass at both levels              S2      same
                                       stock block's
   ==================================  ====================  ===============================  ======  ============

The slice's cell count is four partitions and the top, buffers and ties
aside, as sign-off's size check counts them (21,081 and 12,205). The DRC deck
ran on 36 of the partition's 98 windows and on 112 of the slice's 560
windows, as sign-off draws them. The clock check ran at SS only.

3 Known weaknesses
==================

The design review lists the weaknesses below. None breaks a rule of the
specification. The table gives what each costs. Every one is open in 1.0.

.. table:: Known weaknesses

   ====  ==============================================  ==============================================
   No.   Weakness                                        Cost
   ====  ==============================================  ==============================================
   W1    The fill pass makes one round of offers and     In random traffic about 1% of cycles leave a
         does not always find the largest matching of    waiting partition without a grant that a free
         waiting partitions to free ports.               port could give. None with every port
                                                         backlogged (57.6 GB/s).
   W3    The APB slave restarts after an APB reset once  None at 900 and 100 MHz. Clocks much closer in
         the core side's acknowledge has fallen.         frequency would need a longer wait.
   W4    The cycle-level protocol model abstracts the    Starvation of one partition by another on a
         partition's pick and sends first choices from   shared port is checked by the testbench only.
         one partition only.
   W7    A first choice that misses on a port whose      In the plain mix of bursts of 1 to 16 beats at
         last beat is already granted marks its queue    2:4:8:0 the largest share error rose from 0.009
         losing, although no other partition took the    to 0.026, within the 0.05 of the
         port.                                           specification.
   W8    The grant hold of DR-21 stops the whole         Only in the starved corner: up to 6 grant
         partition, not only the starved class.          cycles in 264 (1% of the slice in
                                                         ``+test=scrub``). The other partitions can take
                                                         the free ports meanwhile.
   ====  ==============================================  ==============================================

4 Open items
============

The items below stay open in 1.0, each with its reason.

.. table:: Open items

   ==================================================  ================================================================
   Item                                                Reason
   ==================================================  ================================================================
   partition mutant 1 survives                         A first choice raised with no beat behind it changes the order
                                                       of grants after an idle spell, and the 1.0 bench asserts no such
                                                       order. Closed after the release (section 5).
   slice mutant figure at the bar                      The slice catches exactly 26 of 30 (the partition 29 of 30), so
                                                       an RTL change that moves the draw can bring it below the bar.
                                                       Eased after the release: 27 of 30 (section 5).
   three uncovered points                              One unreachable branch, one test-mode branch run by the scan
                                                       simulation, and one reachable case that no run arranges.
   estimates on the register files                     The register files have typical-only views, so every timing
                                                       figure through them, the power and the static drop are
                                                       estimates.
   H-tree figures in the router's timer                The clock check runs in the router's session, and in 1.0 its
                                                       figures had not been read against OpenSTA. Closed after the
                                                       release (section 5).
   GDS checksums                                       The GDS files carry the date they were written, so their
                                                       checksums differ from one build to the next. Every other file
                                                       of the hand-off, and every sign-off figure, repeated exactly
                                                       between runs S2 and S3.
   ==================================================  ================================================================

5 Changes after 1.0
===================

The bench, the H-tree check and the specification's text changed after the
release. The RTL, constraints, layout flow and hand-off views did not.

* Cases for partition survivors 25 and 28 and slice survivor 103 (commit
  8dae5b2, run V3).
* The pointer across an idle spell, in every partition (commit b6fa594, run
  V4): a partition's first 8 grants after a spell with its ports disabled go
  to the port whose deficit stayed positive. It catches partition survivor
  1, a first choice sent while no queue takes part. The specification
  (section 3.7) and the interface now state that no first choice is sent
  then.
* The idle macro clocks, after the latency runs (commits daeb873 and
  8682dd8, run V5): once the slice has drained, each descriptor store's read
  clock runs 9 or 10 times in 320 cycles and no bank or write clock runs. It
  catches slice survivor 1, a store read in every cycle, and the slice's
  draw rises to 27 of 30. The specification (sections 3.7 and 9.1) now
  states the scrubber's spacing of one read in 32 cycles and that idle
  macros are not clocked.
* The H-tree check tells a clock gate by its output, so that the same script
  runs in OpenSTA (commit b858eab). Run H1 read it there on the build of run
  S5: both timers give the same figures at SS and FF (``runs/release.rst``,
  section 5).

Run S4, a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of b6fa594, ended SIGNOFF PASS at both levels with every project check
passing. It caught 29 of 30 mutants in the partition and 26 of 30 at the
slice, gate simulation passed 22 of 22 items at both levels on the new bench,
and every recorded figure equals run S2's, so ``runs/signoff.csv`` did not
change. Run S5, a plain ``make signoff`` from another clean checkout of the
same commit, ended SIGNOFF PASS at both levels with ``record`` comparing
every figure (16 of 16 and 17 of 17) and every project check passing.

Run S6, a plain ``make signoff`` from a clean checkout of daeb873, ended
SIGNOFF PASS at both levels, but its power figures fell to 30.6 and 130.4
mW, since that commit also ended the workload run, whose activity gives
them, with the idle spell. Commit 8682dd8 keeps the check after the latency
runs only. Run S7, a plain ``make signoff`` from a clean checkout of
8682dd8, ended SIGNOFF PASS at both levels with every figure equal to run
S2's and every project check passing, and caught 29 of 30 mutants in the
partition and 27 of 30 at the slice (``runs/release.rst``, section 6).

6 Release 1.1
=============

6.1 Change
----------

Release 1.1 changes one rule of the scheduler. In 1.0 a partition whose
class was starved, with its forced descriptor scrub waiting for the store's
read port, held all eight of its ports, so a best-effort class could take up
to 6 grant cycles in 264 from the display and camera ports although their
own stores were free (weakness W8, finding DR-27). In 1.1 the partition sends
one hold bit per class (``req_hold[2:0]``) and the spine masks only the
ports of the held class: a scrub hold of one class never withholds a grant
from a port of another class (specification, section 3.7). The scrub bound,
the share tolerances, the throughput and the first-beat latency are
unchanged, and the bench shows each again (``runs/verification.rst``,
sections 11 to 14).

The RTL changed in three files (commit 7dcf769). The partition gained two
output pins, ``req_hold[1]`` and ``req_hold[2]``, on free M4 tracks below
the released ``req_hold`` pin, which became ``req_hold[0]``. Every other pin,
the partition outline and the slice floorplan are as in 1.0.

6.2 ECO
-------

The change was made as a functional ECO on the final layouts of release 1.0,
which make rebuilds from commit abdffae and checks against their recorded
checksums (README, section on the release 1.1 flow). No stage before the ECO
ran on the new netlist. Sign-off's ``[frozen]`` judged each level against its
1.0 start with the outline, placement, pins, pin order and clock tree kept,
and every exception listed with its reason in the level's configuration.

.. table:: ECO figures (run S8, sign-off's ``frozen`` check)

   =====================================  ===============  ===============
   Figure                                 ``spica_chan``   ``spica_qrs``
   =====================================  ===============  ===============
   registers removed, added               1, 3             4, 12
   loads moved to the new registers       0                103
   gates added by the netlist edits       4                12
   port buffers added                     3                0
   cells added by the routed repair       16               18
   spare cells added                      392              336
   cells added, in all                    418              378
   cells removed (old register and the    9                22
   gates it alone fed)
   cells resized                          0                0
   cells moved                            0                0
   nets rerouted                          147              190
   =====================================  ===============  ===============

.. table:: Timing before and after the ECO (sign-off, SS setup and worst hold)

   ==================  =================  =================
   Level               1.0 (run S2)       1.1 (run S8)
   ==================  =================  =================
   ``spica_chan``      +22.5 / +8.3 ps    +22.6 / +8.5 ps
   ``spica_qrs``       +76.6 / +11.5 ps   +76.7 / +11.5 ps
   flat slice          +22.6 / +8.5 ps    +22.6 / +8.5 ps
   ==================  =================  =================

The partition's new hold outputs missed their -60 ps minimum output delay by
up to 18.2 ps before the repair, which added 16 hold buffers on those paths
alone. The top's class hold registers are SDFHx4 cells with an LVT inverter
each, as the released hold registers were.

6.3 Spares
----------

Spare groups were placed in the same ECO, in free sites and without moving a
placed cell: 28 groups (392 cells, 49.0 um2, 1.35% of the partition's cell
area) and 24 groups (336 cells, 42.0 um2, 1.54% of the top's). The
integration notes (section 10) give the groups, where they lie and the steps
of a metal-only fix. The hold-buffer and SLVT shares count the spares in
neither part, and their leakage is in the power figures.

6.4 Targets
-----------

The table gives each target with its figure from run S8, the recorded whole
sign-off from a clean checkout of commit 92caef9, and the release run S9.

.. table:: Targets in release 1.1

   ==================================  ====================  ===============================  ======
   Target                              Limit                 Figure                           Run
   ==================================  ====================  ===============================  ======
   setup, func, SS, 5% OCV             slack >= 0            +22.6 ps partition,              S8
                                                             +76.7 ps top, +22.6 ps flat
   hold, SS and FF                     slack >= 0            +8.5 ps partition, +11.5 ps      S8
                                                             top, +8.5 ps flat
   flat timing, shift                  slack >= 0            +5,420.7 ps setup, +8.5 ps hold  S8
   partition budgets, four copies      margin >= 0           +7.2 ps least (shift, FF)        S8
   partition utilization               53%                   53.59% at the floorplan (1.0,    S2, S8
                                                             kept); 56.10% by the floorplan
                                                             check of the placement;
                                                             58.95% in sign-off's final
                                                             count, spares included
   plain channel between partitions    <= 10 um              1.032 um                         S8
   insertion delay, every sink         <= 590 ps             308.6 ps (estimate)              S8
   tap spread                          <= 20 ps              1.4 ps                           S8
   skew through the hierarchy          <= 100 ps             27.8 ps                          S8
   hold buffers                        < 8% of cell area     4.11% partition, 2.84% top       S8
   SLVT cells                          <= 28%                2.12% partition, 1.86% top       S8
   static drop, partition              <= 1% per rail        0.68% (estimate)                 S8
   static drop, top at feed points     <= 2% per rail        1.62% (estimate)                 S8
   first beat, channel to master       <= 11 cycles          9 cycles                         S8
   slice throughput                    57.6 GB/s             57.606 GB/s                      S8
   scrub interval                      <= 16,384 cycles      8,272 cycles longest wait        V7
   weighted shares                     +/- 0.05, 0.08 when   0.003 and 0.024 largest error    V7
                                       first choice loses
   cells per partition                 about 21,000          21,044 synthesized, buffers and  S8
                                                             ties aside
   cells at the top                    about 15,000          12,308 synthesized, buffers and  S8
                                                             ties aside
   cells of the slice                  about 99,000          96,484                           S8
   power at the workload, TT           none                  31.0 mW partition, 132.1 mW      S8
                                                             slice (estimate)
   coverage, lines and branches        90%, 90%              99.50%, 98.20% partition,        S8
                                                             99.70%, 98.76% slice
   mutants caught                      85%, 70% in control   30 of 30 (20 of 20) partition,   S8
                                                             27 of 30 (18 of 20) slice
   DRC and LVS                         no class beyond a     pass at both levels              S8
                                       stock block's
   ==================================  ====================  ===============================  ======

The cell counts are sign-off's count of the netlist synthesized from the 1.1
RTL. The layouts hold the release 1.0 netlists with the ECO's cells, since
no stage before the ECO ran on the new netlist. The power and drop figures
count the register files' Liberty power and the assumed power that sign-off
adds to each of them, and are pessimistic by about 11.4 mW per partition
(integration notes, section 8.2).

6.5 Review findings of release 1.0
----------------------------------

.. table:: Findings of the review of release 1.0

   ====  ==============================================  ==================================================
   No.   Finding                                         Outcome
   ====  ==============================================  ==================================================
   F1    Run records list checks that were not           Closed. The release record (section 7) gives each
         applicable without the reason.                  with the reason that the report prints.
   F2    Slice survivor 13 rests on an argument.         Closed by a proof that a partition's grant port
                                                         is 0 without a valid grant (``make
                                                         proof-grant-port``, with a failing case).
   F3    ``chan_port_queue.sv:115`` is reachable and     Open, listed as a miss: two paced-stream cases
         no run arranges it.                             did not reach it, because it needs a starved
                                                         class and a list short enough to fetch a burst
                                                         while its last beat arrives.
   F4    The floor case expects a count measured on      Open: the specification's rules leave the count
         the RTL.                                        open (7 or 8 of 12 depending on two unstated
                                                         points), so the case keeps the measured 8.
   F5    DRC ran on a share of the windows.              Listed: seeds 1 to 4 at the partition and 1 and
                                                         2 at the top ran on the layouts of run S10, all
                                                         passing; with the default draw they cover at
                                                         least 73.5% and 36.2% of the windows. The runs
                                                         stopped for time (release record, section 7.5).
   F6    The utilization row gave the floorplan figure   Closed: both figures are given above, each with
         only.                                           its run.
   F7    The register files' power is counted twice.     Closed: the integration notes (section 8.2) say
                                                         so and by how much.
   ====  ==============================================  ==================================================

6.6 Open items
--------------

* F3 and F4 above, and the DRC windows that no run drew (F5): at least
  26.5% of the partition's and 63.8% of the top's.
* Slice survivors 27, 28, 94 and 109. Survivor 28, a changed order of the
  scrubber's visits, could change one cycle of urgency in a corner that no
  run arranges and has no test.
* The bench judges the class holds at the slice's ports only, since it has no
  probes inside the design.
* Weaknesses W1, W3, W4 and W7 stand; W8 is closed by this release.
* Every figure through the register files is an estimate.

7 Release 1.2
=============

7.1 Change
----------

Release 1.2 changes one rule of the scheduler. In 1.1 a first choice that
the spine did not grant marked its queue losing even when the miss came only
because the queue's last beat had already been granted by an earlier first
choice in flight, so no other partition had taken the port (weakness W7).
The stale mark started a new round when the pointer next reached the queue
and moved grants to other ports. In 1.2 a miss marks its queue losing only
if the queue still holds a beat that the spine has not granted and its
credit flag is set when the grant would have arrived (finding DR-28,
specification section 3.7). The specification also states the two points
that fix the floor case's count (finding F4): the pointer and the deficits
follow their rules while urgent queues take the first choice, and the queue
that the pointer reaches is sent even when its deficit after the refill is 0
or less.

The RTL change is one line of ``chan_sched.sv``, kept as the patch
``eco/10_first_miss_rtl.patch``; the bench change is
``eco/20_first_miss_bench.patch``. ``rtl/``, ``tb/``, the constraints and the
release 1.1 flow and sign-off configurations are unchanged, and make applies
both patches to copies in ``build/release-1.2/src``. Pins, the abstract, the
outline and the slice floorplan are as in 1.1.

7.2 ECO
-------

The change was made in the metal layers of the release 1.1 partition, with
its spare cells. ``scripts/eco_spares.py`` writes the edits from the release
1.1 netlist and the patched RTL's synthesis, and make checks the committed
edits against it. Each of the eight ``losing`` registers takes
``D & (losing | eligible)`` at its data pin from a NAND2 (or an AOI22 used as
one) and an AO22 used as an AND2. The stage reroutes only the touched nets,
runs no repair and fails on any cell added, removed, moved or resized. Two
earlier edit sets were rejected, one for timing and one that the equivalence
check refused (release 1.2 record, section 1). The top keeps release 1.1's
layout and takes the partition's new views and GDS.

.. table:: ECO figures (run S11, sign-off's ``frozen`` and ``goals``)

   =====================================  ===============  ===============
   Figure                                 ``spica_chan``   ``spica_qrs``
   =====================================  ===============  ===============
   registers whose logic changed          8                0
   spares used                            16               0
   cells added, removed                   0, 0             0, 0
   cells resized, moved                   0, 0             0, --
   nets rerouted                          53 (ceiling 70)  --
   =====================================  ===============  ===============

At the partition ``[frozen]`` kept the outline, placement, base layers (fill
included), pins, pin order and clock tree against release 1.1's final DEF,
with no exception. Sign-off refuses a start that is the final layout itself,
and the top's DEF is release 1.1's file unchanged, so the top's ``[frozen]``
starts from release 1.1's routed netlist and kept its ports, netlist, clock
tree and logic; the top has no moved or rerouted figure for that reason.

.. table:: Timing before and after the ECO (sign-off, SS setup and worst hold)

   ==================  =================  =================
   Level               1.1 (run S8)       1.2 (run S11)
   ==================  =================  =================
   ``spica_chan``      +22.6 / +8.5 ps    +22.8 / +8.5 ps
   ``spica_qrs``       +76.7 / +11.5 ps   +76.7 / +11.5 ps
   flat slice          +22.6 / +8.5 ps    +22.8 / +8.5 ps
   ==================  =================  =================

7.3 Spares
----------

Sixteen spares of eight groups near the scheduler were used: five NAND2,
three AOI22 and eight AO22 (integration notes, section 10). Of the
partition's 336 spare gates and flip-flops 320 are left, all 56 flip-flops
among them; the top's 288 are untouched.

7.4 Targets
-----------

The table gives each target with its figure from run S11, the recorded whole
sign-off from a clean checkout of commit af55dde, and from the draws of run
S12; the release run S13 (commit 56cedaa) judged the same layouts.

.. table:: Targets in release 1.2

   ==================================  ====================  ===============================  ======
   Target                              Limit                 Figure                           Run
   ==================================  ====================  ===============================  ======
   setup, func, SS, 5% OCV             slack >= 0            +22.8 ps partition,              S11
                                                             +76.7 ps top, +22.8 ps flat
   hold, SS and FF                     slack >= 0            +8.5 ps partition, +11.5 ps      S11
                                                             top, +8.5 ps flat
   flat timing, shift                  slack >= 0            +5,420.7 ps setup, +8.5 ps hold  S11
   partition budgets, four copies      margin >= 0           +7.3 ps least (func and shift,   S11
                                                             FF)
   partition utilization               53%                   53.59% at the floorplan (1.0,    S2, S11
                                                             kept); 56.10% by the floorplan
                                                             check; 58.95% in sign-off's
                                                             final count, spares included
   plain channel between partitions    <= 10 um              1.032 um                         S11
   insertion delay, every sink         <= 590 ps             308.6 ps (estimate)              S11
   tap spread                          <= 20 ps              1.4 ps                           S11
   skew through the hierarchy          <= 100 ps             27.8 ps                          S11
   hold buffers                        < 8% of cell area     4.11% partition, 2.84% top       S11
   SLVT cells                          <= 28%                2.12% partition, 1.86% top       S11
   static drop, partition              <= 1% per rail        0.68% (estimate)                 S11
   static drop, top at feed points     <= 2% per rail        1.62% (estimate)                 S11
   first beat, channel to master       <= 11 cycles          9 cycles                         S11
   slice throughput                    57.6 GB/s             57.606 GB/s                      S11
   scrub interval                      <= 16,384 cycles      8,272 cycles longest wait        V9
   weighted shares                     +/- 0.05, 0.08 when   0.003 and 0.024 largest error,   V9
                                       first choice loses    0.002 in the plain mix; not
                                                             met with two partitions on the
                                                             same ports (DR-29, 0.221)
   cells per partition                 about 21,000          20,491 synthesized from the      S11
                                                             patched RTL
   cells at the top                    about 15,000          12,313 synthesized               S11
   power at the workload, TT           none                  30.98 mW partition, 132.06 mW    S11
                                                             slice (estimate)
   coverage, lines and branches        90%, 90%              99.50%, 98.20% partition,        S12
                                                             99.70%, 98.76% slice
   mutants caught                      85%, 70% in control   30 of 30 (20 of 20) partition,   S12
                                                             27 of 30 (18 of 20) slice
   DRC and LVS                         no class beyond a     pass at both levels              S11
                                       stock block's
   ==================================  ====================  ===============================  ======

The layouts hold the release 1.0 netlists with the ECO cells of 1.1 and the
spares joined by 1.2; the synthesized cell counts are sign-off's count of the
patched RTL's synthesis, which no layout stage read. The power and drop
figures count the register files twice, as in 1.1, and are pessimistic by
about 11.4 mW per partition.

7.5 Review findings
-------------------

.. table:: Findings closed or opened by release 1.2

   ======  ==============================================  ==================================================
   No.     Finding                                         Outcome
   ======  ==============================================  ==================================================
   DR-28   Weakness W7, a stale losing mark after a        Closed by the rule above; residual cases stay
           queue's last beat was granted.                  listed under W7 (design review).
   F4      The floor case expects a count measured on      Closed: the specification states both points and
           the RTL.                                        the case takes 6 of 12 and the whole grant order
                                                           from the reference model.
   DR-29   Two partitions backlogged on the same ports     Open, serious: the fix changes the scheduler
           get shares 0.221 away from nominal.             beyond what spares can build. ``+test=shared_ports``
                                                           is a listed miss (``make bench-open-1.2``).
   ======  ==============================================  ==================================================

The release 1.1 sign-off configurations carried no targets of their own
beyond the locked limits. Those of release 1.2 add goals on the ECO's
figures: no cell added, removed, resized or moved at the partition, with a
ceiling of 70 rerouted nets that the integration notes derive, and no cell
added, removed or resized at the top.

7.6 Open items
--------------

* Finding DR-29, with its listed miss.
* F3: ``chan_port_queue.sv:115`` is still not arranged by any run, and slice
  survivor 94 lies on it.
* The DRC windows that no run drew: 13 draws on the release 1.2 partition
  covered at least 83.7% of its windows, the rest lying mostly over the
  register files (release 1.2 record, section 3), and the top's stay at
  least 63.8% undrawn, as in 1.1.
* Slice survivors 27, 28, 94 and 109, as in 1.1; survivor 28 can change one
  cycle of urgency in a corner that no run arranges, and no new test was
  written for it.
* Weaknesses W1, W3, W4 and the narrowed W7.
* The bench judges the class holds at the slice's ports only.
* Every figure through the register files is an estimate.

8 Release 1.3, not made
=======================

Release 1.3 was to fix finding DR-29, two partitions backlogged on the same
ports, as a functional ECO on the release 1.2 layouts. Three rules for a
first choice that the spine does not grant were tried, and each made another
case worse than release 1.2, so release 1.2 stays the release and DR-29
stays open. The release 1.3 record gives each attempt with its figures and
limiting cause; the table sums them up (cycle model of four schedulers
around the spine's allocator, 20,000 cycles).

.. table:: Attempts on DR-29

   =======  =====================================  ===========================  ===============================
   Attempt  Rule after a missed first choice       DR-29 port busy, error       Limiting case
   =======  =====================================  ===========================  ===============================
   1.2      pass the pointer on                    0.750, 0.125                 --
   A1       keep the turn                          0.958, 0.023                 a partition behind an urgent
                                                                                stream gets no grant (DR-30)
   A2       keep it across one miss                0.958, 0.023                 three partitions on one port
                                                                                leave it busy 0.581 (DR-35)
   A3       keep it across two misses              0.958, 0.023                 a port 781 cycles without a
                                                                                grant (DR-31 again)
   =======  =====================================  ===========================  ===============================

A1 and A2 were built as metal-only ECOs on the release 1.2 partition (one
spare and four swept gates, and nine spares), and both layouts closed timing
at +22.8 and +22.9 ps with their netlists proved equal to the patched RTL.
The partition cannot tell a loss to an equal that will yield from a loss to
an urgent stream, a hold or several partitions, because the spine decides
it; the fix needs that outcome returned with the grant, which changes the
spine and the partition's pins. A2 stays buildable as a candidate
(``make judge-1.3``).

Beside the attempts, the release 1.3 work left these results for release
1.2 or a later release:

* The protocol model of two partitions on shared ports finds DR-29 on the
  release 1.2 rule (Spica-QRS protocol model check, section 3.2), which
  narrows weakness W4.
* The candidate bench kills slice survivor 28 and reaches
  ``chan_port_queue.sv:115`` (finding F3), each shown on a scratch copy of
  the RTL, and a proof shows slice control survivor 94 equivalent
  (verification record, section 16). Sign-off's draw and coverage were not
  run on the candidate, and the released bench of 1.2 is unchanged, so its
  sign-off still lists both survivors and the line.
* CI was measured alone on a clean checkout at 27 minutes, and a whole
  ``make signoff`` took 107 minutes in run S13 (README).
* The README's plain-mix figure is now the signed-off 0.007, with 0.002
  from run V9's own window beside it.

9 Release 2.0, in progress
==========================

Release 2.0 is not made, and release 1.2 stays the release. The head holds
its RTL, bench, models and a flow that builds both levels from RTL on the
release 1.2 floorplan; the release 2.0 record gives the rule, its reviews,
the layouts of run L1 and the bench of run V12. The targets that sections 7
and 8 name for the ECO chains and the candidate (``make bench-open-1.2``,
``make judge-1.3`` and the like) live in their release commits, 56cedaa and
61b0130, and ``make release-1.2`` rebuilds release 1.2 from its commit. For
integrators the partition gains two inputs on its spine edge, ``gnt_lost``
and ``gnt_keep`` (the Spica-QRS interface specification, section 7); the
committed partition views under ``views/`` carry them.

The head's partition scheduler also fixes findings DR-50 and DR-51: while one
or two of a partition's ports keep losing to other partitions' urgent
streams, the shares of its other ports followed their order after the lost
ports, not their quanta (0.474 against 0.571 at quanta 8, 4, 2 and 1 behind
one lost port, 0.250 against 0.333 at quanta 1, 2, 4 and 8 behind two). The
pointer's arrival at a queue that a new round has refilled adds the quantum
without the cap, and an arrival in a cycle that starts a new round takes
the round's capped refill and then that quantum. No pin or register
changes. Both levels are built from that RTL, and the top flow holds the
partitions' control, scan and stored-beat pins to their budgets (release 2.0
record, sections 6 and 8).

The head's spine divides shared master ports by a two-stage allocator
(findings DR-52 to DR-54; release 2.0 record, section 9). For integrators,
the first beat of a reply now leaves its master port 10 cycles after it
moved on the channel link, against 9 before and a bound of 11, a port's
credit loop is one cycle longer, and a partition's first choice meets its
outcome one cycle later (``gnt_lost`` and ``gnt_keep`` three cycles after
``req_first_port``). No pin or register changes. ``gnt_lost`` now reports
only losses to urgent first choices.
