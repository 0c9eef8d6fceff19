.. ===========================================================================
.. release_1_3.rst
.. Record of the release 1.3 attempts on finding DR-29
.. ===========================================================================

==========================
Release 1.3 run record
==========================

Release 1.3 was to fix finding DR-29, two partitions backlogged on the same
ports, as a functional ECO on the release 1.2 partition. Three rules were
tried, two of them built as ECOs on the release 1.2 layout, and each was
rejected by a design review or a cycle model for a case that it makes worse
than release 1.2. Release 1.2 stays the release and DR-29 stays open. This
record gives each attempt with its figures and its limiting cause.

1 Rules tried
=============

Every rule changes only how the partition's scheduler treats a first choice
that the spine did not grant (``chan_sched.sv``, the ``pass`` term). In
release 1.2 every such miss passes the pointer on to the next queue. With two
partitions on one port the loser leaves the port, the cap at one quantum
drops the turn it lost, and the port idles while both pointers are elsewhere.

.. table:: Rules tried for DR-29

   =======  ================================================  ==================================
   Attempt  Rule after a missed first choice                  Outcome
   =======  ================================================  ==================================
   A1       the queue keeps its turn: the pointer stays       layout closed; rejected, a
            while the queue takes part and holds deficit      partition starves behind an urgent
                                                              stream (section 3)
   A2       the queue keeps its turn across one miss; a miss  layout closed with nine spares;
            of a queue already marked losing passes the       rejected, three or four partitions
            pointer on, as in release 1.2                     on a port leave it idle (section 4)
   A3       the queue keeps its turn across two misses in a   cycle model only; rejected,
            row and passes the pointer on at the third        partitions left on fill grants
                                                              starve ports (section 5)
   =======  ================================================  ==================================

2 Attempt A1: layout
====================

The rule drops the ``pass`` term. In the release 1.2 netlist that term enters
only the C pair of one OA222 (``_23355_``), whose output feeds the pointer and
deficit logic. ``scripts/eco_spares.py`` with ``--constants --shared`` found
that tying that pair to 1 makes all 44 changed registers (35 deficit bits,
three ``deficit_positive``, three ``first_port`` and three ``pointer`` bits)
take the patched RTL's next state. One spare inverter with its input on the
tie (``spare_g20_inv_1``) drives both C pins. The gates that drove only the
tied pin were swept: ``_23348_`` (AO32), ``_23349_`` and ``_23350_`` (AO221)
and ``rebuffer1399`` (INV), whose 31 sites took 12 fill cells. The stage
``flow/spica_chan/eco_spare.tcl`` routed the 13 touched nets without a
violation.

A first edit tied only C1 and left C2 on its net. The stage's own check then
stopped on ``unconstrained: _23355_/C2``, since a constant C1 blocks every
arc from C2. The generator now ties every input that the constant leaves
without effect on the gate's output.

.. table:: Attempt A1 on the release 1.2 partition

   ====================================  =================================
   Figure                                Value
   ====================================  =================================
   registers whose next state changed    44
   spares used                           1 (INV)
   cells removed (swept), added          4, 0 (12 fill cells not counted)
   cells resized, moved                  0, 0
   nets touched, rerouted                13, 17
   setup, SS func                        +22.8 ps (1.2: +22.8 ps)
   hold, worst corner                    +8.5 ps (1.2: +8.5 ps)
   equivalence with the patched RTL      EQUIVALENT
   ====================================  =================================

The timing, cell and net figures are sign-off's (``--only
frozen,goals,slack,electrical,structure,routing,placement``); every group
run passed but ``frozen``, whose placement item listed the four swept gates
before they were given as exceptions. No DRC, LVS, power or bench check ran
on this layout.

3 Attempt A1: function
======================

On the bench, the case of DR-29 met its aim. Port 4 was busy in 0.959 of the
cycles, against 0.625 in release 1.2, and each partition's shares of ports
0, 2, 4 and 5 were 0.152, 0.295, 0.479 and 0.074, within 0.023 of the
expected 0.143, 0.286, 0.500 and 0.071 (the port divided evenly, the rest by
quanta 2:4:0). ``+test=qos`` passed, the plain mix with a largest error of
0.005.

The design review of the rule, made on the specification as changed for it,
worked nine cases through a cycle model of four schedulers around the
spine's allocator, which reproduces the bench's DR-29 figures within 0.002.
The cycle model gives each partition its own quanta, whereas the design's
``QUANTUM`` registers are shared by all partitions; where a case below sets
them differently, the fault does not rest on the difference. It showed the
faults below (design review, DR-30 to DR-34), and the sign-off
bench's ``+test=workload`` failed on the rule (1,598 of 1,600 beats in 400
cycles with every first choice on port 0), where release 1.2 passes.

* DR-30, serious: a partition whose first choice loses every cycle to
  another partition's urgent stream, and whose other port is a third
  partition's first choice, keeps its pointer on the lost port for ever and
  is never granted (0 grants in 20,000 cycles; release 1.2: one in three).
* DR-31, serious: when every partition's pointer rests on a port that it
  mostly loses, all other grants come from the fill pass, whose one round of
  offers follows its rotation, not the quanta. With quantum 255 on port 0 in
  all four partitions, the other ports got 0.008 to 0.359 of a partition's
  grants, with gaps of up to 3,141 cycles in the review's run.
* DR-32, moderate: partitions of unequal need divide a port by how long each
  pointer rests on it. With port 5 heavy in one partition and light in the
  other, needing exactly one beat per cycle together, the heavy partition's
  other port got 0.206 of its grants against 0.111 on the bench.
* DR-33, moderate: on a port whose credits run out the pointers move off with
  the credit flag, and the port's busy share falls to 0.70 with a master
  that frees an entry every second cycle.
* DR-34, minor: a class hold masks the held partition's first choice, and
  the contended port idles for the hold's six cycles (busy 0.924 over
  100,000 cycles).

4 Attempt A2
============

A miss passes the pointer on only if its queue was already marked losing, so
a queue keeps its turn across one miss and passes it at the second miss in a
row. Two partitions that meet on one port miss and win in turn and keep
their turns; a first choice that keeps losing, to an urgent stream, a held
class or other partitions, passes the pointer on as in release 1.2.

4.1 Function
------------

The review's cycle model gave the figures below for the cases that rejected
A1 (20,000 cycles after warm-up, shares of each partition's own grants).

.. table:: Cases of the first review on releases 1.2, A1 and A2

   ==============================================  ================  ================  ================
   Case                                            1.2               A1                A2
   ==============================================  ================  ================  ================
   DR-29, port 4 busy, largest error against an    0.750, 0.125      0.958, 0.023      0.958, 0.023
   even division of port 4
   DR-30, grants per cycle of the partition        0.333             0                 0.500
   behind the urgent stream
   DR-31, longest gap on ports 1 to 7              36 cycles         2,090 cycles      45 cycles
   DR-20 case (ports 5 and 6 at 1:8, port 4 lost)  0.131, 0.869      0.111, 0.889      0.132, 0.868
   DR-33, port 4 busy, master every second cycle   0.774             0.702             0.702
   DR-34, port 4 busy with the class hold          0.710             0.924             0.917
   one partition alone at 2:4:8:0                  0.133 to 0.533,   same              same
                                                   exact
   ==============================================  ================  ================  ================

The whole bench of release 1.2 with A2's rule in the RTL and in the
reference model's scheduler (run V10, Verilator, the twelve runs of
sign-off's list and ``+test=shared_ports``) passed every sign-off run:
57.606 GB/s slice throughput, a first-beat latency of 9 cycles, the plain mix
with a largest share error of 0.007 and every share case of ``+test=qos``.
``+test=shared_ports`` gave port 4 busy in 0.959 of the cycles and shares of
0.152, 0.295, 0.479 and 0.074 (partition 0) and 0.148, 0.297, 0.480 and 0.074
(partition 1) on ports 0, 2, 4 and 5. The protocol model of shared ports
passes with A2's rule and finds DR-29 on release 1.2's (Spica-QRS protocol
model check, section 3.2).

4.2 ECO
-------

A2's ``pass`` term needs ``losing[pointer]``, the mark of the queue under the
pointer, which neither the release 1.2 netlist nor the patched RTL's
synthesis carries as a net (checked on 6,144 random values for the function
and its inverse), so the search of one or two spare cells stops on the first
changed register. ``scripts/eco_select.py`` builds the selection from spares
instead (integration notes, section 10) and joins it into pin C1 of the
OA222 that takes the pass term. The stage ``flow/spica_chan/eco_spare.tcl``
joined the nine spares, swept nothing and routed the 28 touched nets
without a violation.

.. table:: Attempt A2 on the release 1.2 partition (run A2)

   ====================================  =================================
   Figure                                Value
   ====================================  =================================
   registers whose next state changed    22
   spares used                           9 (3 AOI22, 4 OAI22, INV, NAND2)
   cells added, removed                  0, 0
   cells resized, moved                  0, 0
   nets touched, rerouted                28, 29 (ceiling 41)
   setup, SS func                        +22.9 ps (1.2: +22.8 ps)
   hold, worst corner                    +8.5 ps (1.2: +8.5 ps)
   equivalence with the patched RTL      EQUIVALENT
   ====================================  =================================

The picture (``make picture-chan-1.3``) shows the partition with its spare
groups in orange, the cells of the 1.1 ECO in yellow and the nine spares
that A2 took in green, in groups ``g19``, ``g20``, ``sched1`` and ``sched2``
beside the scheduler.

.. image:: spica_chan_release_1_3.png
   :width: 160
   :alt: Partition with the spares of attempt A2

Sign-off judged the layout with ``--only
frozen,goals,slack,electrical,structure,routing,placement,equiv,rtl``, and
every check passed, ``frozen`` keeping the outline, placement, base layers,
pins, pin order and clock tree against the release 1.2 partition. The review
had feared the joining gate on the pass term's path, whose cone reaches the
merge with the stay logic only about 50 ps ahead of the worst path there; the
extracted timing of the ECO layout shows no loss. A further run with
``--only drc,lvs,antenna,grid,macros`` passed on the candidate's GDS: the DRC
deck ran on 36 of the die's 98 windows (default seed) and found nothing
beyond the 12 rules that stock blocks break too, and LVS traced every pin to
its net. No whole sign-off, power run or mutant draw ran on it.

4.3 Review
----------

A second review, by a reviewer who had no part in A2, worked ten cases
through the specification as drafted for it, on the same cycle model with
ten more scenarios (100,000 cycles each). The DR-29, DR-30 and DR-31 gap
cases held, and so did the idle spell, reset, a partition alone and the
DR-18 and DR-20 cases. It showed these faults (design review, DR-35 to
DR-37):

* DR-35, serious: with three partitions on one port, each is granted it one
  cycle in three, so every grant is followed by two misses and the second
  passes the pointer on. All three pointers leave the port within about six
  cycles, each partition is granted its private ports as first choices, and
  the fill pass hands the port to nobody. Three partitions sharing port 4
  (quantum 8) with two private ports each left it busy in 0.581 of the
  cycles, against 0.664 in release 1.2 and 1.000 with A3, and the DR-31 case
  of four partitions left port 0 busy in 0.667 (release 1.2: 0.767).
* DR-36, moderate: the drafted target of a busy share of 0.93 cannot hold on
  a credit-limited port (0.702, 0.545 and 0.435 with a master that frees an
  entry every 2, 3 and 4 cycles, although the port carries the master's
  whole rate) or beside a class hold (0.915 with held cycles left out).
* DR-37, moderate: the drafted expected shares (the contended port divided
  evenly, the rest by quanta) ask for more than a port carries with three or
  four partitions at 2:4:8:0 on the same ports, where port 2 would need 1.14
  and 1.71 grants per cycle.

5 Attempt A3
============

A queue keeps its turn across two misses in a row and passes the pointer on
at the third, counted by a two-bit register of the pointer's queue that a
grant of the queue or a move of the pointer clears. Three partitions on one
port then keep their turns, which removes DR-35. The rule was run in the
second review's cycle model only; it was not synthesized or built.

.. table:: Cycle model of A3 against release 1.2 and A2 (20,000 cycles)

   ==============================================  ==========  ==========  ==========
   Case                                            1.2         A2          A3
   ==============================================  ==========  ==========  ==========
   DR-29, port 4 busy                              0.750       0.958       0.958
   DR-30, grants per cycle behind the urgent       0.333       0.500       0.500
   stream
   three partitions share port 4, two private      0.664       0.581       1.000
   ports each, port 4 busy
   four partitions share port 4 with unequal       0.829       0.814       0.704
   needs, port 4 busy
   DR-31 with three partitions (quantum 255 on     36 cycles   41 cycles   781 cycles
   port 0), longest gap on another port
   DR-31 with four partitions, longest gap         36 cycles   45 cycles   99 cycles
   three partitions at 2:4:8:0 on the same ports,  1.000       0.977       0.917
   least grants per cycle of a partition
   class hold beside DR-29, port 4 busy            0.710       0.917       0.901
   ==============================================  ==========  ==========  ==========

A3 gives the three-partition case its full share but brings back the fault
of A1 one partition later: with three partitions kept on port 0, every other
grant comes from the fill pass, whose single round of offers follows its
rotation rather than the quanta, and a port went 781 cycles without a grant.
It also costs grant cycles where three partitions share every port.

6 Outcome
=========

Each rule moves the same trade. A missed first choice that keeps its turn
keeps a port busy while the partitions that meet on it take it in turn, but a
partition whose turn is kept while it mostly loses takes its other grants
from the fill pass, which does not follow the quanta and can starve a port.
A turn passed on early loses the port's share, as in DR-29. The partition
cannot tell the two apart: it sees only that its first choice missed, not
whether the spine gave the port to an equal that will yield, to an urgent
stream or to a hold, nor how many partitions contend. That outcome is
decided in the spine, so the fix needs the spine to return it with the grant
(as weakness W7 already proposes) or a fill pass that follows the deficits.
Either changes the spine's logic and the partition's pins, which is a
functional ECO of both levels with a new partition abstract, not a change
on the release 1.2 layouts, and this release was not to make a new
floorplan.

Release 1.2 therefore stays the release. DR-29 stays open with the best
figure of the attempts, port 4 busy in 0.958 of the cycles and shares within
0.023 of an even division of it (A2 and A3, cycle model; 0.959 and 0.021 on
the bench with A2), against 0.750 and 0.125 in release 1.2 (cycle model) and
0.625 and 0.221 on the bench.

7 Candidate bench and model
===========================

The A2 candidate is kept buildable: ``make judge-1.3`` applies
``eco/release-1.3`` after release 1.2's patches, builds the ECO layout and
runs sign-off's configurations of ``signoff/release-1.3``, and ``make
bench-1.3`` runs the bench of sign-off's list on the candidate. The candidate
bench (``eco/release-1.3/20_keep_turn_bench.patch``) adds:

* the shared-port cases of ``+test=shared_ports``, run at the end of
  ``+test=qos``: a partition alone, DR-29, four partitions on port 4, two
  partitions at 1:8 on one pair, an urgent stream on the contended port, a
  credit-limited contended port, an idle spell and a core reset between two
  DR-29 phases, and a port heavy in one partition and light in another;
* a case at the end of ``+test=scrub`` that kills slice survivor 28 (scrub
  index bit 0 inverted in partition 1's class-0 store): with one idle read
  cycle in every 33, scrub reads come at odd spacing, the mutant reads only
  odd entries, and an overdue held burst on a disabled port loses its
  urgency (verification record, section 16);
* a case at the end of ``+test=class_hold`` that reaches the delayed
  prefetch completion at ``chan_port_queue.sv:115`` (finding F3);
* the proof ``tb/head_wait.sby``, which shows that a port's head register
  never waits, so slice control survivor 94 is equivalent.

On A2's RTL (run V11) every run of sign-off's list passed but ``+test=qos``,
which failed on the four-partition case (DR-35: port 4 shares 0.136 to
0.167 against 0.25, busy 0.922) and on one DR-29 window that starts straight
after an idle-spell phase (port 4 shares 0.445 and 0.448 against 0.500,
error 0.055). The other DR-29 windows held within 0.025 with port 4 busy in
0.955 to 0.960 of the cycles (verification record, section 16).

8 Open
======

* DR-29, DR-35 to DR-37 and the faults of A1 (DR-30 to DR-34) stay open
  with the candidate; none applies to release 1.2 beyond DR-29 itself.
* The whole sign-off runs of the candidate, its DRC and its mutant draws
  were not made, since the candidate is not released.
