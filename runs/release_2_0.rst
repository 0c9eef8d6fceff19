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

6 Refill after a new round (DR-50)
==================================

A partition held ports 0, 1, 2 and 5 backlogged at quanta 8, 4, 2 and 1,
and another partition's urgent stream took port 0 in every cycle. Ports 1, 2
and 5 then got 0.474, 0.350 and 0.175 of the partition's grants against
0.571, 0.286 and 0.143 (finding DR-50). Every new round refilled each queue,
capped at its quantum, with the pointer resting on the losing port 0, so the
queue next in the pointer's order still held that refill when the pointer
reached it and lost its arrival refill to the cap, while the queues further
on had been charged in between and kept theirs. Port 1 thus took two quanta
a round and ports 2 and 5 three each.

Commit 002be5f lets the pointer's arrival at a queue that a new round has
refilled since its last arrival add the quantum without the cap; the mark
is dropped when the queue runs out of beats, and a deficit stays within two
quanta. Suppressing the arrival refill instead gave 0.016 in the case above,
but the pointer still names the queue that it reaches, so with quanta 1, 4
and 2 the light port took a free first choice in every round and ran down to
the deficit floor (0.250 against 0.143). The reference model, the protocol
model (d9a9456) and the specification (sections 3.7 and 4.2) take the rule.
A partition alone never starts a new round and keeps its grant order.

The bench's ``+test=qos`` gained the case, with quanta 4, 2 and 1 in all six
orders on ports 1, 2 and 5 behind port 0 at quantum 8, each share within
0.08. The simulator gives the figures below, over 4,000 cycles after 1,800
of warm-up; the Verilator bench of run V13 gives the same shares.

.. table:: Largest share error behind a losing port 0 at quantum 8

   ==============  =================  =================
   Quanta, ports   RTL before         RTL of 002be5f
   1, 2 and 5      002be5f
   ==============  =================  =================
   4:2:1           0.097 (fails)      0.001
   4:1:2           0.071              0.021
   2:4:1           0.054              0.000
   2:1:4           0.021              0.002
   1:4:2           0.081 (fails)      0.004
   1:2:4           0.014              0.002
   ==============  =================  =================

On ``+test=shared_ports``, a listed miss outside the sign-off runs, the
bench of run V13 fails the same five of its 14 cases as run V12, with these
figures (V12 first): DR-29 share error 0.055 and 0.043, busy share 0.890 and
0.914; three partitions at 2:4:8:0, 0.087 and 0.087; the DR-32 cross 0.093
and 0.054, busy 0.920 and 0.914; the class hold 0.083 and 0.085, wait 1.02
and 1.02 of its bound; quantum 255, wait 14.3 and 8.6 times its bound. In the
simulator the quantum 255 case swings with the seed on both RTLs (share error
0.009 to 0.104 after the fix), and the others do not. The protocol model
then found the idle cycle of DR-49 in the steady state as well, and the RTL
keeps the three ports of that setting busy 0.921, 0.903 and 0.921 of the
cycles against 0.931, 0.914 and 0.931 before (design review, DR-49).

Both levels were rebuilt from that RTL by the committed flow on the release
1.2 floorplan. The first two tops each missed a partition budget in flat
timing, by 0.5 and by 0.4 ps: ``crd_ok[5]`` of partition 3 reached its pin at 300.5 ps
(budget 300), and in shift the wire from a top scan port to ``scan_in[2]``
of partition 2 took 250.4 ps (250). Neither shows in the flow, which times
the control inputs through the views, where they had 109 ps of slack, and
does not time shift. The top flow now bounds the arrival at every ``crd_ok``
and ``gnt_`` pin to the budget less 20 ps, and each scan port's wire to
245 ps, each bound raised by the view's setup time at the pin, which a
maximum delay to a view's pin keeps. The new placement also put a small
buffer into the scan enable's tree, which drove 40 crossbar flops at
0.377 ns against the 0.32 ns limit: behind its port that tree is constant
under func-mode case analysis, so the timer gave it no slew, and the routing
stage now repairs slew once more with the enable free (commits 6feb298 and
c7f2ba5).

The first whole sign-off of the partition (run S14, commit 69cc10e) passed
every group but bench, mutants, gatesim, power and drop, which stopped at the
one-hour time-out of their simulator builds: the bench's largest C++ file
(20 MB) took 47 minutes in the coverage build and over 60 in the others.
Both levels now set ``patience = 2``.

Run S15 judged commit c7f2ba5 from two clean checkouts with identical
layouts (equal final DEFs). In the first, ``make signoff`` ran the partition's
whole sign-off, and the project's own checks then ran by ``make -k`` on the
same build. In the second, the top's whole sign-off ran beside the
partition's, so that both could end in the time at hand: both spend most of
their time in single-threaded simulator builds, and the machine had eleven
cores idle. The partition's run ended SIGNOFF FAIL on the record group
alone, with its 28 other groups passed, among them the five that had timed
out in run S14. The top's run had passed 24 groups when this record was written,
among them bench (15 items), coverage, gate-level simulation, timing,
electrical, DRC, LVS, equivalence and the RTL check; its mutant and activity
builds, and so its mutant, power and drop groups and the record, had not
ended, so the top's whole sign-off was not complete. The top's slack below comes from sign-off's slack and
electrical groups run alone on the same layout.

.. table:: Run S15 against run L1 and release 1.2 (run S11)

   ===============================  =========================  =========================  =========================
   Figure                           Run S15                    Run L1                     Release 1.2
   ===============================  =========================  =========================  =========================
   Setup, partition / top / flat    +32.9 / +44.1 / +32.9 ps   +32.7 / +42.1 / +29.8 ps   +22.8 / +76.7 / +22.8 ps
   Hold, partition / top / flat     +5.9 / +11.8 / +5.9 ps     +8.7 / +9.8 / +8.7 ps      +8.5 / +11.5 / +8.5 ps
   Least budget margin              +4.2 ps                    +6.8 ps                    +7.3 ps
   Insertion, spread, skew (SS)     307.1 / 1.3 / 41.2 ps      298.6 / 0.7 / 37.3 ps      308.6 / 1.4 / 27.8 ps
   Plain channel                    1.032 um                   1.032 um                   1.032 um
   Hold buffers, partition / top    5.07% / 3.42%              4.80% / 3.49%              4.11% / 2.84%
   SLVT, partition / top            4.10% / 3.94%              3.15% / 5.89%              2.12% / 1.86%
   Static drop, partition / top     0.63% / not run            -- / 1.67% (flow)          0.68% / 1.62%
   Power, partition / top           30.7 mW / not run          --                         31.0 / 132.1 mW
   Cells, partition                 20,675                     --                         20,491
   Spares, partition / top          1.36% / 1.57%              1.39% / 1.61%              1.35% / 1.54%
   ===============================  =========================  =========================  =========================

The partition's floorplan check gives 55.65% utilization against its 53%
target, as before. The project's checks passed: four-state reset, scan shift
at both levels, flat timing in both modes and corners, cell shares, plain
channels, the H-tree, the floorplan and both proofs. Sign-off's partition
mutant draw caught 48 of 50, with the listed survivors 19 and 90.

Sign-off's record group fails at the partition: ``runs/signoff.csv`` holds
the figures that run S11 recorded for release 1.2, and the head's plain mix
error (0.001 against 0.007) and partition wire length (160,340 um against
165,030 um, 2.8% shorter) lie outside its 2%. Renewing the record takes a
run with ``--record`` of the bench and routing groups, which has not been
made, so the item stands in the pending list at both levels (run S16
renewed it, section 7).

The partition's run ended as below (excerpt of its output)::

    PASS  slack        36 of 36 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 127 s
    PASS  bench        14 of 14 items passed, 4581 s
    PASS  drc          3 of 3 items passed, 4617 s
    PASS  mutants      2 of 2 items passed, 4736 s
    PASS  gatesim      22 of 22 items passed, 7605 s
    PASS  power        3 of 3 items passed, 8999 s
    PASS  ir           2 of 2 items passed, 9035 s
    FAIL  record       15 of 17 items passed, 0 s
            fail bench_plain_mix_share_error: 0.001, recorded as 0.007 (within 0.00014)
            fail wire_length_um: 1.6034e+05, recorded as 1.6503e+05 (within 3.3e+03)
    SIGNOFF FAIL spica_chan (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

Flat timing of the slice in the project's check (run S15)::

    FIGURE flat_budget_margin_ns_func_FF 0.0075
    FIGURE flat_budget_margin_ns_func_SS 0.0042
    FIGURE flat_budget_margin_ns_shift_FF 0.0075
    FIGURE flat_budget_margin_ns_shift_SS 0.0128
    FIGURE flat_hold_ns_func_FF 0.0059
    FIGURE flat_hold_ns_func_SS 0.0166
    FIGURE flat_hold_ns_shift_FF 0.0059
    FIGURE flat_hold_ns_shift_SS 0.0166
    FIGURE flat_setup_ns_func_FF 0.3152
    FIGURE flat_setup_ns_func_SS 0.0329
    FIGURE flat_setup_ns_shift_FF 5.6922
    FIGURE flat_setup_ns_shift_SS 5.4106
    flat_timing: PASS, func FF
    flat_timing: PASS, func SS
    flat_timing: PASS, shift FF
    flat_timing: PASS, shift SS

7 Record renewed (runs S16 and S17)
===================================

Run S16 renewed ``runs/signoff.csv`` for the layouts of run S15 (equal final
DEFs; the commits after c7f2ba5 change only documents and the record). At
the partition, sign-off's bench and routing groups ran with ``--record`` on
commit f4cc85b and wrote the four figures that had moved (plain mix error
0.001, wire length 160,342 um); the other partition figures stay those of
run S11, each within 2% of run S15's. Its record group failed there only
because the pending row for the record was still listed, and commit a065dd2
removed both pending rows. On that commit the partition's bench, routing,
slack, size and electrical groups passed again, and a run of its record
group with the groups that give the layout's figures passed 9 of 9 items
against the committed file.

The top's whole sign-off of commit a065dd2 then ran alone with
``--record`` (137 minutes) and wrote the top's 16 figures (commit 6184973).
It passed 28 groups, among them the mutant, power and drop groups that run
S15 had not ended, and failed ``levels`` alone: that check reads the
partition's last whole report in the same build, which was run S15's, failed
on the record before the record was renewed.

.. table:: Run S16 at the top against release 1.2 (run S11)

   ===============================  =========================  =========================
   Figure                           Run S16                    Release 1.2
   ===============================  =========================  =========================
   Setup / hold                     +44.1 / +11.8 ps           +76.7 / +11.5 ps
   Power at the workload (TT)       130.8 mW                   132.1 mW
   Static drop, VDD / VSS           1.61% / 1.50%              1.62% / --
   Cells (synthesis)                12,765                     12,313
   Cell area                        2,871.5 um2                2,779.0 um2
   Wire length                      392,112 um                 374,328 um
   Mutants, all / control           26 of 30 / 19 of 20        --
   Lines / branches covered         100% / 99.2%               --
   ===============================  =========================  =========================

The top's mutant draw left survivors 0 (``lost`` stuck at 1 in the spine),
13 (a partition's port-6 grant taken without ``grant_valid``), 27
(``urgent_contest`` stuck at 0) and 28, and the control survivor 109
(``filled`` stuck at 0); all are in the list of section 5 and still have no
case. Survivor 13 changes nothing inside the slice, since the spine drives
``gnt_port`` to 0 whenever it grants nothing; only a partition bench with a
free ``gnt_port`` could catch it. Survivor 0 marks a queue losing after a
miss for a hold or a missing credit, which no share case arranges. Branches
not covered: ``rtl/chan_port_queue.sv`` line 225 and the test-mode branch of
``rtl/lib/spica_reset_sync.sv`` line 23.

The top's run ended as below (excerpt of its output)::

    PASS  bench        15 of 15 items passed, 4371 s
    PASS  coverage     3 of 3 items passed, 4555 s
    PASS  drc          3 of 3 items passed, 5184 s
    PASS  mutants      2 of 2 items passed, 5343 s
    PASS  gatesim      22 of 22 items passed, 6716 s
    PASS  power        4 of 4 items passed, 8178 s
    PASS  ir           2 of 2 items passed, 8250 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail spica_chan: build/signoff/spica_chan/report.json says FAIL
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL spica_qrs (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, faults, record

The partition's record group on commit a065dd2::

    PASS  slack        36 of 36 items passed, 104 s
    PASS  routing      5 of 5 items passed, 116 s
    PASS  record       9 of 9 items passed, 0 s
    SIGNOFF PARTIAL spica_chan (not signed off): 7 passed; not run: lock, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults

Run S17 is the partition's whole sign-off in the build of run S16, on
commit 6184973 (109 minutes, alone). It ended SIGNOFF PASS with 29 groups
passed and its record 17 of 17, with the figures of run S15: setup +32.9 ps,
hold +5.9 ps, 30.7 mW, 20,675 cells, mutant draw 48 of 50 (survivors 19 and
90, listed). The top's ``levels`` check, run alone after it in the same
build, then passed. Every group of the top has therefore passed on the
layouts of run S15, but in two runs (S16 and this check); a whole sign-off
of the top after run S17, which would give one SIGNOFF PASS line, was not
made.

::

    PASS  power        3 of 3 items passed, 6497 s
    PASS  ir           2 of 2 items passed, 6520 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS spica_chan: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    PASS  levels       1 of 1 items passed, 3 s

8 Refill behind two losing queues (DR-51) and run S18
=====================================================

With quanta 1, 2, 4 and 8 on ports 0 to 3 of a partition and urgent streams
of two other partitions on ports 0 and 1, ports 2 and 3 got 0.250 and 0.750
of the partition's grants against 1/3 and 2/3 (finding DR-51). The miss of
the second losing queue came back while only the losing queues held
deficit, so the pointer moved to port 2 in the cycle that started a new
round. The new round took precedence: port 2 got only the capped refill and
was marked renewed again, and so lost one quantum in every round. Commit
49ed5c4 gives such an arrival the round's capped refill and then the
quantum without the cap, and clears the queue's mark. The reference model,
the protocol model and the specification (sections 3.7 and 4.2) take the
same rule. The bench's ``+test=qos`` gained the case in both orders of
ports 2 and 3 (commit 2b8064f); on the former RTL it fails at 4:8, and on
the new one it gives 0.333 and 0.667 (verification record, section 19). The
DR-50 case's largest error fell from 0.021 to 0.002, since its 4:1:2 order
also met arrivals in a new round's cycle.

Both levels were rebuilt from that RTL by the committed flow (run L2). The
partition's timing views changed, and the top placed around them let the
path from partition 2's ``req_stored_valid`` to the spine's beat counters
take 737 ps of the 700 ps budget in flat timing, although the top's own
timing showed 145 ps of slack through the view. The top flow now bounds
those paths from the partition pins to the budget less the setup
uncertainty and 40 ps (commit 31fd247, run L3), after which flat timing
passed in every mode and corner with 59 to 140 ps of margin on those pins.

Run S18 is a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 2b8064f, beside the repository so that the locked limits
were compared. The partition ended SIGNOFF PASS with 29 groups (138
minutes), its lock group passing, and wrote its 15 figures to
``runs/signoff.csv``.

.. table:: Run S18 at the partition against run S17

   ===============================  =========================  =========================
   Figure                           Run S18                    Run S17
   ===============================  =========================  =========================
   Setup / hold                     +72.2 / +6.9 ps            +32.9 / +5.9 ps
   Power at the workload (TT)       30.7 mW                    30.7 mW
   Static drop, VDD / VSS           0.61% / 0.48%              --
   Cells (synthesis)                20,941                     20,675
   Cell area                        3,653.3 um2                3,668.2 um2
   Wire length                      161,036 um                 160,342 um
   Mutants, all / control           29 of 30 / 19 of 20        48 of 50 (both draws)
   Lines / branches covered         100% / 98.9%               --
   Plain mix share error            0.001                      0.001
   ===============================  =========================  =========================

The partition's draw left survivors 19 (an aging bit) and 90 (``keep_turn``
stuck at 0), both listed since run V12. Branches not covered:
``rtl/chan_port_queue.sv`` line 225 and the test-mode branch of
``rtl/lib/spica_reset_sync.sv`` line 23.

::

    PASS  mutants      2 of 2 items passed, 4732 s
    PASS  power        3 of 3 items passed, 6893 s
    PASS  ir           2 of 2 items passed, 6924 s
    PASS  gatesim      22 of 22 items passed, 8299 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spica_chan: 29 passed; not applicable: frozen, antenna, levels, faults, record

The top's run of S18 followed in the same build (133 minutes) and ended
SIGNOFF PASS with 30 groups, its ``levels`` check reading the partition's
passing report of the same run and its lock group passing. This is the
first whole sign-off of the head's top that ends SIGNOFF PASS; run S16 had
failed ``levels`` alone. It wrote the top's 16 figures to
``runs/signoff.csv``.

.. table:: Run S18 at the top against run S16

   ===============================  =========================  =========================
   Figure                           Run S18                    Run S16
   ===============================  =========================  =========================
   Setup / hold                     +30.7 / +8.9 ps            +44.1 / +11.8 ps
   Power at the workload (TT)       130.7 mW                   130.8 mW
   Static drop, VDD / VSS           1.61% / 1.50%              1.61% / 1.50%
   Cells (synthesis)                12,838                     12,765
   Cell area                        2,803.3 um2                2,871.5 um2
   Wire length                      380,010 um                 392,112 um
   Mutants, all / control           27 of 30 / 18 of 20        26 of 30 / 19 of 20
   Lines / branches covered         100% / 99.2%               100% / 99.2%
   ===============================  =========================  =========================

The top's draw left survivors 0 (``lost`` stuck at 1 in the spine), 13 (a
partition's port-6 grant taken without ``grant_valid``) and 28, and the
control survivors 94 and 109 (``filled`` stuck at 0). All five are in the
list of section 5 and still have no case; 27, a survivor of run S16, was
caught in this draw.

::

    PASS  gatesim      22 of 22 items passed, 6217 s
    PASS  mutants      2 of 2 items passed, 7962 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spica_qrs: 30 passed; not applicable: frozen, antenna, faults, record

The project's own checks then ran on the same build, and each passed: the
four-state reset simulation, flat timing in func and shift at SS and FF
(setup +23.4 ps, hold +7.5 ps, least budget margin 7.3 ps), cell shares
(hold buffers 3.74% of the partition's cell area and 2.70% of the top's,
SLVT cells 5.28% of the slice), both proofs, scan shift through every chain
of the partition and of the slice, the floorplan check, the channel widths
and the clock tree (tap spread 1.6 ps, insertion 299.5 ps, skew 33.0 ps).
``make signoff`` took 290 minutes from the layouts to the last check, and
ended without an error. The final DEFs of both levels have the sha256 of a
build of the same commit in the working repository, from which the pictures
were drawn.

9 Two-stage allocator (DR-52 to DR-54)
======================================

The spine gave a shared port to the first choices that named it, so what a
partition got of the port followed how often its own scheduler named it, not
the division of the interface specification (section 4.4). Three
partitions in a chain left the middle one at 0.600 beats per cycle, a port
shared with a partition that had no other port went 0.607 to 0.393, DR-29's
port 4 was busy 0.914, and with every partition on every port queues waited
past their bound (findings DR-52 to DR-54). A partition's first choice
cannot follow the division: it sees neither the other partitions' traffic
nor, until three cycles later, its own grants. Rules tried on the way showed
the same limit: a first pass that gives a contested port to the partition
that trails there, and a fill pass that prefers the least served flow, still
failed five cases while the grants followed the first choices. Moves after
the passes met every case, but in one cycle with the passes the allocator
needed 1.99 ns.

Commit 46b595a splits the allocator into two stages. The first makes the
first pass and the fill pass. The second, one cycle later, moves at most one
displaced, one steered and one traded grant, from each partition's lag on
each port (3 bits) and each flow's service in strides of 2048 divided by its
quantum. The allocation in the second stage counts as taken where it holds a
pair's last beat or a port's last credit (new flags of the beat and credit
counters), and a move onto a new pair needs a second of each. ``gnt_lost``
now marks only losses to urgent first choices. The partition keeps four
first choices in flight instead of three, and the first beat takes 10 cycles
(bound 11). Commit f094bec forms the moves of every partition side by side
and then picks among them. The function is the same (200,000 random cycles
compared in the simulator, and every bench figure equal), and the top went
from -128.6 ps to +46.8 ps of setup after the clock tree.

.. table:: The allocator's steps toward the top's timing (same layout flow)

   ==============================  ============  ===========  ============================
   Form                            Cells         Setup, CTS   Limit or failure
   ==============================  ============  ===========  ============================
   moves in the passes' cycle      29,086 top    -883.6 ps    lag to lag through the moves
   two stages, moves in series     28,340 top    -382.1 ps    14-bit service compares
   8-bit compares, series moves    about 24,400  -128.6 ps    credit flag to credit flag
   moves side by side (f094bec)    24,389 top    +46.8 ps     spares 0.94% of cell area
   ==============================  ============  ===========  ============================

The top's cell area rose from 2,803 to about 4,300 um2. The spare grid went
from 24.3 x 27.0 um to 19.44 x 21.6 um (28 groups, 1.15%, commit 58af287).
At the placement density of 0.30 the placer spread cells into the outer
strips and the channel between the west partitions, and global routing
failed (11% of the die over capacity). At 0.40 (commit f2bd5cb) the cells
stay in the spine, and the top routes with +31.8 ps of setup and +10.0 ps of
hold in the flow's own timing.

Run V15 ran the bench in the simulator (verification record, section 20):
all 25 shared-port windows pass on seeds 1 to 6, where 13 fail on the RTL of
2b8064f, and every other run passes with 57.606 GB/s and a first-beat
latency of 10 cycles. The protocol model runs the new allocator, and ``make
model`` passes, with the former DR-49 case (``shared_ports_three``) among the
passing runs and a must-fail run that still finds it on the release 2.0
allocator (Spica-QRS protocol model check). The grant-port proof now runs by
induction with the invariants it needs (commit 7d59a5a): both tasks pass.

Run F19 is sign-off's function groups (``make function-chan
function-qrs``, as CI runs them) from a clean checkout of 58af287, whose RTL
and bench are those of the head. Both levels passed lock, design, bench,
coverage and mutants in 69 minutes.

.. table:: Run F19

   ============================  ======================  ======================
   Figure                        Partition               Top
   ============================  ======================  ======================
   Bench runs                    15 of 15                16 of 16
   Simulation time of the runs   12.2 s                  13.4 s
   Lines / branches covered      100% / 98.9%            100% / 99.4%
   Mutants, all / control        29 of 30 / 18 of 20     27 of 30 / 18 of 20
   ============================  ======================  ======================

The Verilator bench gives the same kind of figures as the simulator: DR-29
at a share error of 0.000 and port 4 busy 1.000, the largest share error
0.062 (pair beside two others) and the longest wait 0.635 of its bound. The
partition's draw left survivors 19 (an aging bit, listed since V12), 103
(``pass`` with the pointer test stuck at 1) and 109 (an error flag bit of the
slot lists); the top's left 0 (a term of the fill order stuck at 1), 13
(listed since V12), 28 (``urgent_contest`` of port 0 stuck at 0), 95 (a
head-load condition of a port queue) and 97 (a new-round condition). None
has a case yet. The branches not covered are those of run S18. Run F20
repeated the function groups from a clean checkout of 8154d2c, whose bench
holds the reference model's change, in 67 minutes: both levels pass with the
same mutant counts and survivors, lines 100% and branches 98.9% and 99.4%.

Run L4 laid out both levels from a clean checkout of f2bd5cb by the
committed flow, in 7 minutes 40 seconds on 4 threads. Its final DEFs have the
sha256 prefixes ``410b525d3a808ca3`` (partition) and ``eb0fde604a3b5630``
(top), the same as a build in another working tree. The partition's views
went into ``views/`` (commit 89e4084). Run P19 judged those layouts with
sign-off's slack, electrical and drop groups, and then with every other
group but the function groups, ``levels``, ``goals`` and ``record``.

.. table:: Runs L4 and P19

   ============================  ======================  ======================
   Figure                        Partition               Top
   ============================  ======================  ======================
   Setup / hold (sign-off)       +43.7 / +7.4 ps         +51.0 / +9.3 ps
   Cells (synthesis)             20,513                  24,389
   Static drop, VDD / VSS        0.73% / 0.74%           0.48% / 0.45% (own cells)
   Power at the workload (TT)    30.9 mW                 11.2 mW (own cells)
   Cell area                     3,665.4 um2             4,652.2 um2
   Wire length                   163,102 um              491,843 um
   ============================  ======================  ======================

At the partition the second run passed 20 groups: size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, clocks, sdc, constrained, exceptions and gatesim (24 of
24 runs of the routed netlist). Its ``rebuilt`` group failed on f2bd5cb,
whose committed views were still the former partition's; on 7d59a5a, whose
views are this build's (commit 89e4084), it passes 4 of 4.

::

    PASS  gatesim      24 of 24 items passed, 4051 s
    PASS  power        3 of 3 items passed, 4133 s
    PASS  ir           2 of 2 items passed, 4169 s
    figures: synth_cells=20504 die_area_um2=9629.8 core_area_um2=9243.5 cell_area_um2=3665.4 wire_length_um=1.631e+05 power_mw=30.939
    SIGNOFF FAIL spica_chan (not signed off): 20 passed; failed: rebuilt; not applicable: frozen, antenna, faults

At the top the second run passed 22 groups: the same as the partition's and
slack and electrical, with gatesim 24 of 24 and drc on 36 of 98 windows.
``rebuilt`` failed there for the same stale views and passes 4 of 4 on
7d59a5a. The top's power and drop groups counted the top's own cells only
(macro power 0): 11.2 mW and 0.48% on VDD, where the whole run S18 counted
130.7 mW and 1.61% with the partitions' currents. The top's drop with the
partitions at the placement density of 0.40, which the top flow had lowered
to 0.30 for the drop at the spine centre (commit df7679d), was therefore not
measured on the head's layout, and stays for the whole sign-off.

::

    PASS  drc          3 of 3 items passed, 2758 s
    PASS  gatesim      24 of 24 items passed, 3992 s
    PASS  power        4 of 4 items passed, 4011 s
    PASS  ir           2 of 2 items passed, 4087 s
    SIGNOFF FAIL spica_qrs (not signed off): 22 passed; failed: rebuilt; not applicable: frozen, antenna, faults

The project's own checks ran on the same build, and each passed: the
four-state reset, flat timing in func and shift at SS and FF (setup +32.5 ps,
hold +8.0 ps, least budget margin 6.1 ps), cell shares (hold buffers 4.30%
of the partition's cell area and 2.26% of the top's, SLVT cells 8.25% of the
slice, 12.59% at the top), both proofs, scan shift through every chain of
the partition and of the slice, the floorplan check, the channel widths and
the clock tree (tap spread 1.3 ps, insertion 304.5 ps, skew 36.8 ps). Run C3
ran CI's layout part (``make ci-layouts``) on a clean checkout of 9eecff1:
the partition's placed netlist is equivalent to its RTL, and both early runs
and the floorplan check pass.

No whole ``make signoff`` of the head has run, so the head is not signed
off, and ``runs/signoff.csv`` still holds run S18's figures of commit
2b8064f. The pictures ``runs/spica_qrs_two_stage.png`` (routed top) and
``runs/spica_chan_two_stage.png`` are drawn from run L4's layouts.
