.. ===========================================================================
.. release_2_0.rst
.. Record of release 2.0, the shared-port rule
.. ===========================================================================

=========================
Release 2.0 run record
=========================

Release 2.0 is to fix finding DR-29 and the findings of the release 1.3
attempts (DR-30 to DR-37) by a change of both levels: the spine returns the outcome of
each partition's first choice with the grant, and the partition's scheduler
uses it. The statement that the grants must meet where partitions share a
master port is section 4.4 of the Spica-QRS interface specification (shared
master ports). It was written before the rule was chosen, as the weighted
max-min fair division that an integrator would compute for the backlogged
queues, and it is not met by release 1.2 in any of the shared-port cases
below. Release 2.0 is not made yet: the rule of the head improves DR-29 and
most shared-port cases, but two reviews of it show cases that it makes worse
than release 1.2, so release 1.2 stays the release.

1 Rule
======

Release 1.3 showed that the partition alone cannot tell a port lost to an
equal, which will serve it within a few cycles, from a port lost to an urgent
stream, a hold or missing credit, which may never serve it (release 1.3
record, section 6). The spine knows the outcome when it decides the first
pass, so it now returns two bits with each grant:

* ``gnt_lost``: another partition's first choice took the port.
* ``gnt_keep``: that first choice was not urgent, so the port's round-robin
  pointer serves this partition within the next three wins of the port.

The scheduler keeps its turn on a first choice lost to an equal and passes it
on at any other miss, as release 1.2 did. After the first review the turn is
kept only while it costs the partition nothing, that is while the spine
granted it another port in that cycle or no other sendable queue holds
deficit, and a losing mark that two new rounds find ungranted is dropped
(section 4). Only a loss to another partition
marks a queue losing, which removes the three residual cases of weakness W7.
The fill pass ranks only the waiting partitions when it offers free ports,
and its turn advances with a period of nine cycles instead of four. The
specification gives the rule in sections 3.7 and 4.2.

2 Rules compared in the cycle model
===================================

The rule was chosen in a cycle model of the four schedulers around the
allocator: the RTL of ``chan_sched``, ``spine_alloc``, ``spine_beat_count``
and ``spine_credit`` of each variant, with the slice's pipeline registers
between them, sources that keep every backlogged queue filled and masters
that return credit at a set rate. Each case ran 20,000 cycles after 2,000
cycles of warm-up, and the model computed the statement's division. The
table below gives the largest share error, the largest error of a
partition's grants per cycle and the least busy share of a port that the
division fills, against 0.08, 0.05 and 0.95.

.. table:: Cycle model: share error / rate error / least busy share

   ======================================  ===============  ===============  ===============  ===============
   Case                                    Release 1.2      Keep on equal    Keep, ranked     Rule of 2.0
                                                                             fill, turn of 9
   ======================================  ===============  ===============  ===============  ===============
   DR-29, two partitions at 2:4:8:0        0.125/0/0.750    0.023/0/0.958    0.023/0/0.958    0.023/0/0.958
   four partitions at 2:4:8:0              0.141/0.083/     0.125/0.125/     0.031/0/1.000    0.031/0/1.000
                                           0.875            0.625
   three partitions at 2:4:8:0             0.146/0/0.812    0.069/0.083/     0.087/0/0.993    0.087/0/0.993
                                                            0.925
   DR-35, three partitions on port 4       0.115/0/0.664    0/0/1.000        0/0/1.000        0/0/1.000
   DR-35, four partitions on port 4        0.216/0/0.928    0/0/1.000        0/0/1.000        0/0/1.000
   DR-31, quantum 255 on port 0, four      0.125/0/0.767    0.253/0/0.999    0.070/0/1.000    0.070/0/1.000
   partitions on every port
   DR-30, urgent stream on port 4          0/0.167/1.000    0/0/1.000        0/0/1.000        0/0/1.000
   DR-33, master at one credit in two      0.074/0/1.000    0.036/0/1.000    0.030/0/1.000    0.030/0/1.000
   cycles
   DR-34, class hold 6 cycles in 264       0.153/0/0.710    0.061/0/0.894    0.061/0/0.894    0.045/0/0.926
   urgent stream on port 4, ports 5 and 6  0/0.571/1.000    0.313/0.529/     0.313/0.529/     0.313/0.529/
   shared with single-port partitions                       1.000            1.000            1.000
   one partition alone at 2:4:8:0          0/0/1.000        0/0/1.000        0/0/1.000        0/0/1.000
   ======================================  ===============  ===============  ===============  ===============

Keeping the turn on a loss to an equal closes DR-29, DR-30 and DR-35. With
four partitions on four ports a partition then went without a grant in one
cycle in eight, because the fill offers were ranked over all four partitions and the one
that had won the shared port took an offer that a waiting partition needed.
Ranking only the waiting partitions restored a grant in every cycle. The
ports of DR-31 still got 0.008 to 0.36 of a partition's grants, with gaps
of up to 2,090 cycles, until the fill turn was put out of step with the
first pass: with a period of four, the partition that won port 0 and the
fill turn advanced together, and each partition met the same offers in every
rotation. Marking losing only on ``gnt_lost`` changed no case but the class
hold, which it improved.

The rule of 2.0 still misses the statement in three cases of the table. The
class hold leaves the shared port busy in 0.926 of the cycles without a hold
(0.95 asked): the held partition passes its turn on, and the other partition
spends its quantum alone and leaves as well. Three partitions at 2:4:8:0 give
port 5 up to 0.146 of a partition's grants against 0.111: port 2 is
oversubscribed in the fill pass too, and its positive deficit delays the new
round, so the fill grants that no positive-deficit port can take fall on
ports 0 and 5 in rotating order. The case with ports 5 and 6 each shared with
a partition that has no other port is beyond any rule of one first choice a
cycle: the statement gives the partition half of each port, one beat a cycle
in all, but while its first choice waits on one port the other is held by
its neighbour's first choice, so no free port is left for the fill pass.
Release 1.2 gives that partition 0.429 beats a cycle and 2.0 gives 0.471,
with its grants split by its quanta instead of evenly.

The table's figures come from run K1 (``runs/runs.rst``), with windows of
20,000 cycles, on the first form of the rule.

3 Layout
========

Both levels were built from the RTL of commit 2ae7985 by the committed flow
on the release 1.2 floorplan (run L1): synthesis, scan, floorplan, placement,
clock trees, routing, fill and GDS, with spare cells. Each level takes about
1.5 minutes to lay out on 4 threads. Sign-off's slack, electrical,
structure, routing and placement groups passed at both levels, and the
project's flat timing, H-tree, channel and cell-share checks passed. The
top's static drop rose from 1.53% to 2.16% with the new allocator logic,
concentrated beside the H-tree root, and came back to 1.70% with the spine's
placement density lowered from 0.40 to 0.30. Spreading that logic then
lengthened a status path of partition 3 past its flat budget, so the top
flow now holds the status pins to their budget as it holds the settings.

.. table:: Run L1 against release 1.2 (run S11)

   ===============================  =========================  =========================
   Figure                           Run L1                     Release 1.2
   ===============================  =========================  =========================
   Setup, partition / top / flat    +32.7 / +42.1 / +29.8 ps   +22.8 / +76.7 / +22.8 ps
   Hold, partition / top / flat     +8.7 / +9.8 / +8.7 ps      +8.5 / +11.5 / +8.5 ps
   Least budget margin              +6.8 ps                    +7.3 ps
   Insertion, spread, skew (SS)     298.6 / 0.7 / 37.3 ps      308.6 / 1.4 / 27.8 ps
   Utilization, floorplan / final   53.16% / 58.73%            53.59% / 58.95%
   Hold buffers, partition / top    4.80% / 3.49%              4.11% / 2.84%
   SLVT, partition / top            3.15% / 5.89%              2.12% / 1.86%
   Static drop, top                 1.67% (flow estimate)      1.62% (sign-off)
   Spares, partition / top          1.39% / 1.61%              1.35% / 1.54%
   ===============================  =========================  =========================

Sign-off's drop, power, DRC, LVS and function groups were not run on these
layouts, so the partition's drop is not measured and the top's figure is the
flow's own estimate at 50 mW a partition.

4 Reviews
=========

Two reviews worked the rule through the cycle model (runs J1 and J2) and the
protocol model of shared ports checked it. The first review (79 cases and a
sweep of start phases) confirmed DR-29, DR-30, DR-35 and the sustained
workload from reset, and found a queue starved behind a kept turn that every
new round refilled (DR-38), cases that no rule of one first choice a cycle
can meet (DR-39), failures after an idle spell (DR-40, DR-41) and several
moderate faults. The keep condition and the aging of losing marks closed its
starvation case and the protocol model's, but the second review (86 cases,
800 random configurations) still found 46 starving configurations and three
new serious faults (DR-46), and 30 figures in 21 cases that are worse than
release 1.2 beyond a tolerance. The design review gives each finding.

5 Status
========

* The bench of the head passes its eleven sign-off runs (run V12): 57.606
  GB/s, first beat in 9 cycles, plain mix error 0.002 (release 1.2: 0.007),
  the reference model's grant order matched in every partition, scrub wait
  8,272 cycles. ``+test=shared_ports`` asserts the division of the interface
  specification on 14 review cases and is a listed miss outside the
  sign-off runs (``make bench-open``). It fails five: DR-29 (port 4 busy
  0.890 against 0.95; share error 0.055), three partitions at 2:4:8:0
  (share error 0.087), the DR-32 cross (0.093, busy 0.920), the class hold
  (share error 0.083, wait 1.02 of its bound) and the sustained workload at
  quantum 255 (wait 14.3 times its bound). Release 1.2 fails ten of the 14.
* ``make model`` fails on the three-partition run, for a port idle one cycle
  after a turn is given up (DR-49).
* The rules tried so far are of one kind, the outcome returned with the
  grant. The next are a fill pass that follows the deficits, and a weighted
  arbiter per port in the spine, which the cases of DR-39 need.
* Sign-off's lock, design, bench, coverage and mutant groups passed at both
  levels on the head of commit 948df5b. Survivors: partition 19 (an aging
  bit) and 90 (``keep_turn`` stuck at 0); slice 0 (``lost`` stuck at 1), 13,
  27 (``urgent_contest`` stuck at 0), 28, 94 and 109 (``filled`` stuck at
  0). Each new survivor needs a case, which the bench does not have yet.
