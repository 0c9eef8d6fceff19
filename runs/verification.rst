.. ===========================================================================
.. verification.rst
.. Testbench coverage and mutant runs at both levels
.. ===========================================================================

==========================================
Testbench coverage and mutants
==========================================

1 Runs
======

Coverage and mutants were judged by sign-off at both levels, with the ten
runs of ``designs/spica_qrs.json`` and, for the partition, the same runs with
``dut.u_chan0`` as the instance under test. The commands were the ones below,
each alone on four threads.

.. code-block:: text

   signoff run signoff/spica_chan.toml --only coverage -j 4 --out build/signoff/cov_chan
   signoff run signoff/spica_chan.toml --only mutants -j 4 --out build/signoff/mut_chan
   signoff run signoff/spica_qrs.toml --only coverage -j 4 --out build/signoff/cov_qrs
   signoff run signoff/spica_qrs.toml --only mutants -j 4 --out build/signoff/mut_qrs

The first figures were taken while the ``credit`` run still failed on the
scheduler fault, which stops sign-off from judging either check. They come
from a scratch configuration that left that run out, on the RTL before
commit d1ebe18, and are marked as nine runs below. The final figures are
sign-off's own, with all ten runs passing, on the RTL of commit d1ebe18
(settings taken into flops at the partition pins) and the bench of commit
814ee3b.

.. table:: Coverage and mutants before and after

   ==========  =================  ======  ========  ===========  ===========  ========
   Level       Bench              Lines   Branches  Mutants,     Mutants,     Bench
                                  (%)     (%)       all          control      CPU (s)
   ==========  =================  ======  ========  ===========  ===========  ========
   spica_chan  before (9 runs)    97.9    94.5      24 of 30     16 of 20     10.8
   spica_chan  after              99.5    98.2      27 of 30     17 of 20     11.7
   spica_qrs   before (9 runs)    98.8    96.2      21 of 30     16 of 20     10.6
   spica_qrs   after              99.7    98.7      26 of 30     17 of 20     13.5
   ==========  =================  ======  ========  ===========  ===========  ========

The bars are 90% of lines and of branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic. Bench CPU is the sum over the ten runs as
built for coverage, on a shared machine. Built plainly, as the bench check
builds it, the ten runs simulate in 3.6 s together against the limit of 40 s
(``rtl_simulation_s`` 3.637), and the bench check passes at both levels with
57.606 GB/s and 9 cycles of first-beat latency.

2 Cause and fix
===============

The partition passed coverage from the start. Its mutants missed by two, on
a quantum decoder of port 6, on the overdue flag of a reused descriptor and
on port 5's overdue urgency. At the slice each mutant sits in one copy of the
partition and often in one port queue, while the weights, escalation and
descriptor cases ran in partition 0 on ports 0, 2, 4 and 5 only. Most of the
slice's nine survivors lay in copies or ports that those cases never
reached, so the cases were spread over every copy and port rather than
sharpened for one draw.

.. code-block:: text

   survivor 19 (all): rtl/chan_sched.sv:60: 'quantum[p*QUANTUM_W +: QUANTUM_W] == '0' stuck at 1 ... u_sched.share
   survivor 3 (all): rtl/chan_sched.sv:91: bit 7 of 'charged[p] + deficit_t'({1'b0, share[p]})' stuck at 0 ... u_chan3.u_sched.arrived
   survivor 26 (all): rtl/chan_desc_class.sv:142: u_chan2.g_desc[1].u_desc.link[56] stuck at 0
   survivor 24 (all): rtl/lib/spica_reset_sync.sv:23: u_apb_slave.u_apb_reset_sync.test_mode inverted ...

The runs gained the checks below. Each was seen to fail on the mutant it
answers, the one-beat check on an allocator that takes a first beat only
every other cycle (1,600 of 3,200 beats), and the four-beat checks on a fill
pass that was cut (4,800 of 12,000 beats) or lost its rotating rank (10,945
of 12,000 and 3,102 of 3,200).

.. table:: New checks and the survivors they catch

   =========  =================================================  ===========================================
   Run        Check                                              Survivor caught
   =========  =================================================  ===========================================
   qos        weights 2:4:8:0 in all four partitions, on both    partition 19 (port 6 quantum); slice 16
              port sets                                          (rotation in ``u_chan1``)
   qos        quanta 136:8 on a port pair per partition, each    slice 3 (refill bit 7 in ``u_chan3``)
              port large in one round
   qos        escalation on every port of every partition, with  slice 0 (count completion in the prefetch
              the same offset in all 96 cases, also for a burst  register of ``u_chan3`` port 7)
              that completes in the prefetch register
   qos        a burst that is not due, in a descriptor that an   partition 24 (overdue flag kept at
              overdue burst has left, stays behind a stream;     allocation of descriptor 1)
              descriptors 0 to 7 of each class
   timebase   bursts held 33,800 cycles overdue in every         partition 29 (overdue urgency of port 5)
              partition and on seven ports, with the scrubbed
              burst at even and odd descriptors
   banks      each fill pattern on each channel                  slice 26 (descriptor link in ``u_chan2``)
   apb_reset  ``apb_prdata`` holds until the APB reset acts two  slice 24 (APB reset synchronizer bypassed)
              ``apb_pclk`` edges after ``apb_presetn`` falls
   workload   one-beat bursts move four beats per cycle          none drawn; covers the delayed prefetch
   workload   four beats per cycle with every port backlogged,   none drawn
              and with every first choice held on port 0
   qos        a losing first choice in every partition, at       second draw 91 (pointer never passed on in
              quanta 8:1 and 1:8                                 ``u_chan2``)
   =========  =================================================  ===========================================

3 Survivors
===========

The survivors below are left. Each changes no output that the interface
defines in any reachable state, or only the order or the cycle of an internal
event that another path already covers.

This is the record of the first draw (run V1). Sections 6 to 9 supersede it:
partition survivor 1 does change the order of grants after an idle spell,
and a case added in run V4 catches it (section 8).

.. table:: Survivors left

   ======  ========  ====================================  ======================================================
   Level   Number    Change                                Reason
   ======  ========  ====================================  ======================================================
   chan    1         ``urgent_found`` stuck at 1 in the    Only raises ``req_first_valid`` when no queue takes
                     first-choice valid                    part; the spine grants no port without a stored beat
   chan    3         overdue flag of a new burst cleared   The slack compare makes an overdue head urgent at once,
                     instead of set from its stamp         and the scrubber flags a waiting one within 8,192
                                                           cycles, long before its difference wraps
   chan    27        bit 1 of the largest quantum of       Only moves the deficit floor by two beats when a
                     ports 0 to 3 stuck at 0               display or camera quantum is the largest
   slice   1         descriptor store read every cycle     Only sets overdue flags earlier from reads of the
                     in ``u_chan0`` class 1                scrub pointer's entry; costs power, not function
   slice   13        ``grant_valid`` stuck at 1 in the     Equivalent: the grant port register holds port 6 only
                     grant of ``u_chan0`` port 6           in a cycle after a valid grant of port 6
   slice   27        ``head_late`` compares against        Flag already set by the slack path, the allocation
                     WAITING, a state a head never holds   stamp and the scrubber
   slice   28        scrub pointer bit 0 inverted in       The pointer still visits every entry, in another
                     ``u_chan1``                           order
   ======  ========  ====================================  ======================================================

The control survivors are partition 90, 98 and 109 and slice 94, 102 and 108.
Partition 90 and 98 change only when the scrubber reads, and slice 94 acts on
a head in the waiting state, which no head reaches. Slice 108 forces the
select of a prefetch register's index field, whose two inputs hold the same
index in every reachable state. Slice 102 makes port 3's quantum in
``u_chan3`` odd (8 becomes 9), which moves its share by 0.03, inside the
weights tolerance.

4 Second draw
=============

To see how far the bench reaches beyond the draw that sign-off judges, the
slice was also judged with ``--seed 2``. It caught 24 of 30 mutants (18 of 20
in control) before the losing-first-choice case was spread over the
partitions, and 24 of 30 (19 of 20) after it. The six survivors are listed
below. Only the two in the fill pass's ranking change a grant, and both
leave every partition granted in every cycle of both four-beat checks.

.. table:: Survivors of the second draw

   ======  ===========================================  ================================================
   Number  Change                                       Reason
   ======  ===========================================  ================================================
   5, 28   one term of the fill pass's turn order       Moves a free port's offer to the next waiting
           lost                                         partition in some cycles; throughput and the
                                                        shares that the bench checks stay the same
   6       descriptor store read every cycle in         As slice survivor 1 of the first draw
           ``u_chan0`` class 0
   22      test enable of a descriptor store's write    The write clock runs every cycle, and the macro
           clock gate inverted                          still writes only on its enable
   25      deadline bit of an empty prefetch register   Every load of the register writes the field again
   29      scrub spacing compare misread                Changes only when the scrubber reads
   ======  ===========================================  ================================================

5 Coverage exclusions
=====================

No exclusion is needed at either level. Three points stay uncovered, and the
first two are proposed as exclusions should the figures ever need them.

* ``rtl/chan_port_queue.sv:225``, the head branch of ``wait_index``. A head
  enters the waiting state only from a prefetch register that is waiting and
  not issued, but a waiting register always issues in that cycle, so the
  branch is unreachable.
* ``rtl/lib/spica_reset_sync.sv:23``, the ``test_mode`` branch. Functional
  operation holds ``test_mode`` at 0, and the scan shift simulation runs it.
* ``rtl/chan_port_queue.sv:115``, a delayed prefetch that meets the
  completion write of its own burst. It is reachable, but needs a two-beat
  burst to complete in the cycle of a forced scrub, which no run arranges.

6 Bench after the review fixes
==============================

The RTL changed for findings DR-20 and DR-21 (commit da17cc6), and the bench
grew the weight, scrub, threshold and register-file clock checks (commits
1a9ef02 and 94f2e00, run V2 of the run table). Each new check was seen to
fail once:

.. table:: New checks against a bad input

   ============================  ==========================================  ==============================================
   Check                         Bad input                                   Failing line
   ============================  ==========================================  ==============================================
   shares, losing first choice   RTL before da17cc6                          share 0.361 of 1000 beats, expected 0.111
                                                                             within 0.080
   scrub interval                RTL before da17cc6                          entry 0 not read for 40582 cycles, bound 16384
   held bursts urgent            RTL before da17cc6                          4 beats of port 0 from partition 0 came between
                                                                             its overdue held bursts
   thresholds 0x8000, 0xFFFF     model reading the threshold signed          expected the 32 beats of urgent channels 0001
                                                                             first (threshold 0x8000)
   register-file clocks          write gate's enable tied to 1               wclk pulsed with the write enable at 0
   grant hold per partition      hold held 8 cycles                          774 one-beat bursts from partition 0 in 800
                                                                             cycles, expected 776 to 800
   ============================  ==========================================  ==============================================

The mutant and coverage draws on the bench of commit 94f2e00 gave the figures
below (run V2).

.. table:: Draws of run V2

   ==========  =========  =========  ========  ========
   Level       Mutants    Control    Lines     Branches
   ==========  =========  =========  ========  ========
   partition   26 of 30   19 of 20   99.50%    98.20%
   slice       26 of 30   17 of 20   99.70%    98.76%
   ==========  =========  =========  ========  ========

The clock-gate survivor of the earlier draw (a store's write clock running
every cycle) is now caught by the register-file clock check. The survivors
left are listed with their state.

.. table:: Survivors of run V2

   ======  =========  =======================================================  ======================================================
   Level   No.        Mutation                                                 State
   ======  =========  =======================================================  ======================================================
   chan    1          ``urgent_found`` stuck at 1 in ``first_valid``           open: a first choice with no beat behind it reaches no
                                                                               slice port in the runs; no port-level test yet
   chan    3          overdue flag of a new burst not set at allocation        a stamp arrives at most 16,384 cycles behind, and the
                                                                               scrubber reads every entry within 8,448 (longest wait
                                                                               8,272, ``+test=scrub``) before the difference wraps
   chan    25         ``losing[2]`` stuck at 0                                 open: changes grants while port 2 keeps losing; no
                                                                               test yet
   chan    28         bit 1 of the largest quantum of ports 0 to 3 stuck at 0  open: changes the deficit floor and ``req_deficit``; no
                                                                               port-level test yet
   slice   1          class-1 store read every cycle                           extra deadline checks of the scrub entry only; no
                                                                               output changes
   slice   13         ``grant_valid`` stuck at 1 for port 6 in the egress      reason of the earlier draw, not run again
   slice   27         ``head_late`` against a state no head holds              the flag is also set by the slack path, the stamp
                                                                               and the scrubber
   slice   28         scrub index bit 0 inverted                               every entry is still visited, in another order
   ======  =========  =======================================================  ======================================================

Slice mutants 94, 103 and 109 (control) also survived. Mutant 94 sits in an
unreachable state (its branch is uncovered), and 109 selects between two equal
indices. Mutant 103 (quantum 8 read as 9 on port 3 of ``u_chan3``) changes
the weights and needs a case with a small quantum on port 3.

7 Tests for the survivors
=========================

Three cases joined ``+test=qos`` (run V3 of the run table): the shares of
ports 5 and 6 while port 2 is the losing first choice, in every partition in
turn; the order of a partition's grants after an overdue burst has charged
its port to the deficit floor, with quanta 2 on ports 0 to 3; and quanta 2:4
on ports 3 and 6 in every partition. Each failed on its mutant in a scratch
copy of the scheduler:

.. code-block:: text

   (25)  quanta 8:1 beside a losing port 2, partition 0, port 5 at quantum 8:
         share 0.800 of 1000 beats, expected 0.889 within 0.080
   (28)  m0_valid: 7 of the first 12 beats of partition 0 after the overdue
         burst went to port 0, expected 8 to 8
   (103) quanta 2:4 on ports 3 and 6, partition 3, port 3 at quantum 2:
         share 0.431 of 1000 beats, expected 0.333 within 0.050

The floor case expects exactly 8 of 12 beats, the count measured on the RTL
(2:1 from the first beat), since any allowance lets the mutant through. The
count is not derived from the specification's rules, which is a weakness of
the case. The new draws gave the partition 28 of 30 (19 of 20 in control),
with survivors 1 and 3, and the slice 26 of 30 (18 of 20 in control), with
survivors 1, 13, 27 and 28 of the table above, whose reasons stand. Gate
simulation of the partition passed all 22 items with the new bench.

8 Test for partition survivor 1
===============================

Partition survivor 1 (``urgent_found`` stuck at 1 in ``first_valid``) sends
a first choice in cycles in which no queue takes part. Its port is then
port 0, the pick of an empty request, and the spine misses it, so after an
idle spell the pointer is passed on from port 0 and port 0 is marked
losing. The specification (section 3.7) now states that no first choice is
sent while no queue takes part, so an idle spell passes no pointer on.

A case opens ``+test=qos`` (commit b6fa594, run V4 of the run table), right
after the reset, in every partition in turn while the others still hold
their reset state. Port 0 at quantum 255 takes 8 beats alone, which leaves
the pointer resting on it with a deficit of 247. Both ports are then
disabled for about 70 cycles while 16 beats for port 0 and 8 for port 4 are
stored, and enabled again together. By the rules the deficit is still
positive, nothing has passed the pointer on, and the partition's first 8
grants must all go to port 0. The expected order follows from the rules
alone and holds whatever the pipeline depth, since 247 beats of deficit
outlast the 16 that port 0 holds. The RTL gives ``00000000`` in all four
partitions. A scratch copy of the scheduler with the mutation failed the
case in every partition:

.. code-block:: text

   ports of partition 0's first grants after the idle spell: 00444440
   MISMATCH cycle 554 m4_valid: grant 3 of partition 0 after the idle spell
   went to port 4 (00444440), expected port 0, whose deficit stayed positive

Sign-off's draws on this bench (run S4, clean checkout of b6fa594) caught 29
of 30 mutants in the partition (19 of 20 in control) and 26 of 30 at the
slice (18 of 20 in control):

.. code-block:: text

   partition  survivor 3 (all): rtl/chan_desc_class.sv:223: 'opened_late ||
              late_hot[d]' stuck at 0, in the logic of g_desc[1].u_desc.overdue
              survivor 98 (control): rtl/chan_desc_class.sv:165
   slice      survivors 1, 13, 27 and 28 (all), 94 and 109 (control), as in
              run V3

Survivor 3 keeps the reason of the table in section 6, and the slice
survivors keep theirs. Gate simulation passed all 22 items at both levels
with this bench in run S4.

9 Idle clock check for slice survivor 1
=======================================

Slice survivor 1 (``issue_old || issue_new`` stuck at 1 in the read enable
of ``u_chan0``'s class-1 descriptor store) reads that store in every cycle.
The extra reads only repeat deadline checks, so no port output changes, but
the store's read clock, which the read enable gates, then runs in every
cycle. The specification promises gated macro clocks and bases its power
estimate on them (section 9.1), and now states the scrubber's spacing: it
reads at most once in every 32 cycles, so a store whose port lists load
nothing is read once in every 32 cycles and no bank or write clock runs
(section 3.7).

The macro checks now count each macro's clock edges by partition and store.
After the latency runs, once the slice has drained, the bench waits 16
cycles and then counts over an idle spell of 320 cycles: every descriptor
store's read clock must run 9 or 10 times, and no bank read clock or write
clock at all. Commit daeb873 (run V5 of the run table) also ended the
workload run with the check; commit 8682dd8 took it out of that run again,
because sign-off's power figures come from the workload run's activity, and
the idle spell had lowered them from 31.0 to 30.6 mW in the partition and
from 132.1 to 130.4 mW at the top (run S6). A
slice that still holds traffic, or a macro whose instance path names no
partition or store, fails the check rather than skipping it. The RTL gives
10 reads at each of the twelve stores and no other edge. Sign-off's draw
at the slice failed the check on the mutant:

.. code-block:: text

   MISMATCH cycle 1099 u_chan0 descriptor store 1: read clock ran 320 times
     in 320 idle cycles after the latency runs, expected 9 to 10
   idle macro clocks after the latency runs: partition 0, store reads 10 320
     10, bank reads 0, writes 0 in 320 cycles

The draws on the bench of daeb873 (``signoff run --only mutants -j 4``, each
with its own output folder) caught 29 of 30 mutants in the partition (20 of
20 in control) and 27 of 30 at the slice (18 of 20 in control), and the
latency run was the one that failed on both new catches:

.. code-block:: text

   partition  survivor 3 (all): rtl/chan_desc_class.sv:223: 'opened_late ||
              late_hot[d]' stuck at 0, in the logic of g_desc[1].u_desc.overdue
   slice      survivors 13, 27 and 28 (all), 94 and 109 (control), as in
              run V3

Partition control survivor 98 (``rtl/chan_desc_class.sv:165``, which changes
only when the scrubber reads) is caught as well. The survivors left keep the
reasons of the table in section 6. Sign-off's own draws in run S7 (a whole
``make signoff`` from a clean checkout of 8682dd8, whose bench runs the
check after the latency runs only) gave the same figures and survivors at
both levels, with the latency run failing on slice mutant 1 and on control
mutant 98 at both levels. Gate simulation passed all 22 items at both
levels with this bench in runs S6 and S7.

10 Open points
==============

The slice catches 27 of 30, one above the bar, so an RTL change that moves
the draw can still bring it to the bar. Slice survivor 13 rests on an
argument, not a run: the spine's grant port register follows the one-hot
grant, which is empty while no grant is given, so the partition's grant port
is 6 only in a cycle whose grant is valid. The floor case's count of 8 in 12
was measured on the RTL, not derived from the rules (section 7). The bench's
one-beat corner can show a grant hold only where the hold costs a beat.
