.. ===========================================================================
.. release_1_3.rst
.. Record of the release 1.3 attempts on finding DR-29
.. ===========================================================================

==========================
Release 1.3 run record
==========================

Release 1.3 is to fix finding DR-29, two partitions backlogged on the same
ports, as a functional ECO on the release 1.2 partition. It is not released:
release 1.2 stays the release. This record gives the two rules tried, the
layout of the first, the review and simulations that rejected it, and the
second, which is the candidate.

1 Rules tried
=============

Both rules change only how the partition's scheduler treats a first choice
that the spine did not grant (``chan_sched.sv``, the ``pass`` term). In
release 1.2 every such miss passes the pointer on to the next queue. With two
partitions on one port the loser leaves the port, the cap at one quantum
drops the turn it lost, and the port idles while both pointers are elsewhere.

.. table:: Rules tried for DR-29

   =======  ================================================  ==================================
   Attempt  Rule after a missed first choice                  Outcome
   =======  ================================================  ==================================
   A1       the queue keeps its turn: the pointer stays       layout closed; rejected by the
            while the queue takes part and holds deficit      review (section 3)
   A2       the queue keeps its turn across one miss; a miss  passes the whole bench; made as a
            of a queue already marked losing passes the       metal-only ECO with nine spares
            pointer on, as in release 1.2                     (section 4)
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
It showed the faults below (design review, DR-30 to DR-34), and the sign-off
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
  pointer rests on it, not max-min (8:1 against 1:1 on port 4 gives 0.667
  and 0.333 where max-min gives 0.5 each).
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
class or three other partitions, passes the pointer on as in release 1.2.

The review's cycle model gave the figures below for the cases that rejected
A1 (20,000 cycles after warm-up, shares of each partition's own grants).

.. table:: Cases of the review on releases 1.2, A1 and A2

   ==============================================  ================  ================  ================
   Case                                            1.2               A1                A2
   ==============================================  ================  ================  ================
   DR-29, port 4 busy, largest error against the   0.750, 0.125      0.958, 0.023      0.958, 0.023
   expected shares
   DR-30, grants per cycle of the partition        0.333             0                 0.500
   behind the urgent stream
   DR-31, longest gap on ports 1 to 7              36 cycles         2,090 cycles      45 cycles
   DR-20 case (ports 5 and 6 at 1:8, port 4 lost)  0.131, 0.869      0.111, 0.889      0.132, 0.868
   1:8 against 8:1 on one pair of ports            0.250, 0.750      0.154, 0.846      0.154, 0.846
   DR-32, 8:1 against 1:1 on port 4                0.500, 0.500      0.667, 0.333      0.667, 0.333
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
(partition 1) on ports 0, 2, 4 and 5. It still fails, because it asserts the
nominal shares of a port that is not shared (0.533 on port 4, error 0.055);
against an even division of port 4 the largest error is 0.021.

A2 removes both serious faults and keeps the gains of A1 on DR-29 and on the
1:8 against 8:1 pair, where release 1.2 misses the plain tolerance (0.139).
DR-32 to DR-34 stay, so the specification must state the port's division as
the rules give it (in turn while several partitions send it) rather than
max-min, and judge the busy share only while the port holds credit and no
class hold masks a sender. The protocol model of shared ports passes with
A2's rule and finds DR-29 on release 1.2's (Spica-QRS protocol model check,
section 3.2).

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

Sign-off judged the layout with ``--only
frozen,goals,slack,electrical,structure,routing,placement,equiv,rtl``, and
every check passed, ``frozen`` keeping the outline, placement, base layers,
pins, pin order and clock tree against the release 1.2 partition. The other
checks wait for the whole runs.

5 Open
======

* A design review of A2 by a reviewer who had no part in it.
* The specification's statement of the shared-port outcome for A2, with its
  tolerances, and the bench cases that assert it.
* The release runs: a recorded whole sign-off from a clean checkout, the
  release run and the hand-off.
