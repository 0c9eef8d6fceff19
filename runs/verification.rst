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
Sections 11 to 14 take up these points after the change to a hold per class.

11 Grant hold per class
=======================

Release 1.1 holds grants per class. While the forced scrub of one class waits
for its descriptor store, the partition raises that class's bit of
``req_hold[2:0]``, and the spine withholds grants from that partition on the
ports of that class only (finding DR-27). In release 1.0 one hold bit stopped
every port of the partition, so a starved compute class took up to 6 grant
cycles from the display and camera ports (weakness W8). The runs of sections
11 to 14 ran on the bench that commit 89c53dd holds, with the RTL of release
1.1 (commit 7dcf769), before that commit was made. Run S8 repeated the
coverage and draws on the committed bench (30 of 30 in the partition, 27 of
30 at the slice).

11.1 Case ``+test=class_hold`` (run V6)
---------------------------------------

The case runs two partitions at a time. Each streams urgent one-beat bursts
on a port of one class, which reads its descriptor store in every cycle, and
holds a backlog of 48 beats on a port of each other class. No other
partition holds beats for those ports. The urgent stream is the first choice
in every cycle, so the other classes are granted only while the stream's
class is held. In six rounds every class is starved in every partition, over
a window of 1,600 cycles each. The case judges at the slice's ports:

* the stream has at least 2 gaps (the case shows holds) and at most 4, none
  longer than 6 cycles, so the other classes get beats only in the holds,
* the partition delivers a beat in every cycle of the window, so no grant of
  another class is withheld while the hold stands,
* the reference model finds no idle cycle of the partition that the rule of
  section 11.2 does not allow.

The case was built with the bench and the 1.0 RTL (``git archive abdffae
rtl``, unpacked outside the repository) and with the current RTL:

.. table:: Case ``+test=class_hold`` on both releases

   ==================================================  ===================  ===================
   Figure, each of 12 partition rounds                 1.0 (abdffae)        1.1 (7dcf769)    
   ==================================================  ===================  ===================
   holds of the urgent stream in 1,600 cycles          3                    3
   longest hold                                        5 cycles             5 cycles
   beats of the other two classes                      0                    15
   partition idle cycles                               15                   0
   idle cycles that the model's rule does not allow    15 (two classes)     0
   verdict                                             BENCH FAIL (372      BENCH PASS
                                                       checks: bench 12,
                                                       model 360)
   ==================================================  ===================  ===================

On release 1.0 every hold leaves the partition idle, the model reports the
withheld grants of both other classes, and the run fails:

.. code-block:: text

   class hold: partition 0, class 2 stream on port 4 held 3 times (longest 5
     cycles), ports 0 and 2 took 0 beats, idle cycles 15
   MISMATCH cycle 1135 m0_valid: partition 0 delivered nothing while port 0 of
     class 0 held beats, which no hold of that class explains
   MISMATCH cycle 1135 m2_valid: partition 0 delivered nothing while port 2 of
     class 1 held beats, which no hold of that class explains
   MISMATCH cycle 2281 m0_valid, m2_valid: partition 0 delivered nothing in 15
     cycles while these ports held beats; the hold of class 2 withheld their
     grants
   MISMATCH cycle 11425 m2_valid, m4_valid: partition 0 delivered nothing in 15
     cycles while these ports held beats; the hold of class 0 withheld their
     grants
   372 checks failed (bench 12, model 360, masters 0, APB 0, macro clocks 0)
   BENCH FAIL

On release 1.1 the other classes fill every hold cycle:

.. code-block:: text

   class hold: partition 0, class 2 stream on port 4 held 3 times (longest 5
     cycles), ports 0 and 2 took 15 beats, idle cycles 0
   class hold: partition 3, class 0 stream on port 1 held 3 times (longest 5
     cycles), ports 3 and 7 took 15 beats, idle cycles 0
   grant hold rule: 60960 partition and class cycles judged with a backlog
   BENCH PASS

11.2 Reference model
--------------------

The reference model now states the hold rule at the ports. A class of a
partition can be held only after the partition has delivered a last beat of
that class in each of at least 250 cycles in a row (a store read in every
cycle for 256 cycles, less the pipeline), and then for at most 6 cycles. A
partition that holds beats for a port of a class that cannot be held, where
no other partition holds beats for that port, the port has been enabled
throughout and its outstanding count is at least 8 below ``PORT_CREDIT``,
must deliver a beat in every cycle. The model checks this in every run and
reports each idle cycle that the rule does not allow. The bench passes it the
ports that are surely enabled (``port_open``), which a port enable write
clears before it starts and sets only once it is done. In the whole bench the
rule was judged in 353,139 partition and class cycles, most of them in the
``qos``, ``scrub`` and ``class_hold`` runs, and found nothing on release 1.1.

The protocol models (the Spica-QRS protocol model check) do not describe the
hold: the pipeline model's allocator takes no hold input and the message
model has no scrub. They were left unchanged.

11.3 Whole bench (run V7)
-------------------------

``make bench TB_BUILD=build/tb_h/bench`` built the bench as sign-off builds
it and passed all twelve runs of ``designs/spica_qrs.json``. The same runs
serve the partition, with ``dut.u_chan0`` to ``dut.u_chan3`` as its
instances, and both levels' mutant runs of section 12 passed them with no
mutant on. The runs took the CPU times below, 19.8 s together against the
40 s of the design files. The model's hold rule, judged in every cycle,
added about a tenth to the runs that stream longest (``qos`` 6.4 s before).

.. table:: Runs of the whole bench

   ==============  ======  ========  ====================================================
   Run             Result  CPU (s)   Figure or check
   ==============  ======  ========  ====================================================
   workload        pass    0.680     57.606 GB/s (4 beats per cycle for 3,000 cycles)
   latency         pass    0.089     9 cycles to the first beat in every case
   qos             pass    7.086     96 shares within 0.003 of nominal (bar 0.05), 48
                                     beside a losing first choice within 0.024 (bar 0.08)
   credit          pass    0.425
   banks           pass    0.611
   apb             pass    0.495
   disable         pass    0.585
   timebase        pass    4.369
   scrub           pass    2.998     longest wait of a held descriptor 8,272 cycles
                                     (bound 16,384); holds of 5 cycles, 517 apart
   class_hold      pass    0.861     section 11.1
   core_reset      pass    1.341
   apb_reset       pass    0.275
   ==============  ======  ========  ====================================================

.. code-block:: text

   FIGURE slice_gbps 57.606
   FIGURE first_beat_latency_cycles 9
   scrub: longest wait of a held descriptor 8272 cycles
   one-beat bursts: partition 0 stream on port 4, 2 gaps, longest 5 cycles,
     at most 5 in 264 cycles, closest 517 apart

Sign-off's own bench check passed at both levels on the final bench:

.. code-block:: text

   signoff run signoff/spica_chan.toml --only design,bench --out build/signoff/h_bench_chan
   PASS  bench        15 of 15 items passed, 609 s
   figures: bench_slice_gbps=57.606 bench_first_beat_latency_cycles=9
   signoff run signoff/spica_qrs.toml --only design,bench --out build/signoff/h_bench_qrs
   PASS  bench        16 of 16 items passed, 600 s
   figures: bench_slice_gbps=57.606 bench_first_beat_latency_cycles=9

Its ``rtl_simulation_s`` is 8.06 s in the partition and 6.73 s at the slice,
against 3.64 s for the ten runs of run V1, on a machine shared with other
runs.

After these runs an unused idle counter was taken out of the model, and
``make bench`` passed all twelve runs again on the final files (20.6 s of CPU
together).

12 Draws (run V8)
=================

Coverage and mutants were judged by sign-off at both levels on the final
bench, side by side with four threads each:

.. code-block:: text

   signoff run signoff/spica_chan.toml --only coverage,mutants -j 4 --out build/signoff/h_mut_chan
   signoff run signoff/spica_qrs.toml --only coverage,mutants -j 4 --out build/signoff/h_mut_qrs

The table gives the figures against those of run V5.

.. table:: Draws of run V8

   ==========  ==========  =========  =========  ========  ========  ==================
   Level       Run         Mutants    Control    Lines     Branches  Time (coverage,
                                                                     mutants)
   ==========  ==========  =========  =========  ========  ========  ==================
   partition   V5          29 of 30   20 of 20   99.50%    98.20%    --
   partition   V8          30 of 30   20 of 20   99.50%    98.20%    1,215 s, 1,305 s
   slice       V5          27 of 30   18 of 20   99.70%    98.76%    --
   slice       V8          27 of 30   18 of 20   99.70%    98.76%    570 s, 1,563 s
   ==========  ==========  =========  =========  ========  ========  ==================

Both levels pass their bars (90% of lines and branches, 26 of 30 and 14 of
20). The survivors keep their numbers from run V5, and no drawn mutant sits
in the new hold logic of either level, so the draw does not test it; the
case of section 11.1 and the scrub bound do.

Partition survivor 3 (``'opened_late || late_hot[d]'`` stuck at 0 in the
overdue flags of the class-1 store) is now caught, by ``+test=class_hold``.
The reason kept for it since run V2 was wrong in one point: in the starved
corner every load is delayed, so each new head spends one cycle loading, and
in that cycle its urgency comes from the overdue flag alone. With the flag
not set at allocation, an urgent camera stream loses its urgency in those
cycles, the other classes take first choices between the holds, and the
stream is interrupted more often than its holds allow. A scratch copy of the
RTL with the mutation in every partition's class-1 store failed the case:

.. code-block:: text

   class hold: partition 3, class 1 stream on port 3 held 8 times (longest 6
     cycles), ports 1 and 7 took 34 beats, idle cycles 0
   (6 gaps in partitions 0 to 2; the RTL gives 3 in every partition)

The case now bounds the interruptions by the spacing of the holds (at most
4 in 1,600 cycles), so the mutant fails in all four partitions. In the draw
the partition's survivors are none, and the slice keeps the five of run V5:

.. table:: Survivors of run V8

   =====  =====  ========================================================  ==============================================================
   Level  No.    Mutation                                                  State
   =====  =====  ========================================================  ==============================================================
   slice  13     ``grant_valid`` stuck at 1 in the grant of port 6 of      equivalent, proved (section 13.1)
                 ``u_chan0``
   slice  27     ``head_late`` compares against WAITING, a state that no   equivalent: a head that is due is urgent by its slack, and the
                 head holds                                                scrubber sets the flag within 8,448 cycles, long before the
                                                                           difference wraps
   slice  28     scrub index bit 0 inverted in ``u_chan1`` class 0         open: every entry is still read once in 32 scrub reads, but a
                                                                           flag set one read earlier or later can change the urgency of a
                                                                           head that became overdue while it waited and is promoted
                                                                           through a delayed load in between; no run arranges that
   slice  94     ``entry.state == WAITING && issued`` stuck at 0 for the   equivalent: no head enters the waiting state (the branch at
                 head of ``u_chan0`` port 6 (control)                      ``chan_port_queue.sv:225`` is uncovered for that reason)
   slice  109    the select of the prefetch register's index field in      equivalent: both inputs of the select hold the same index
                 ``u_chan0`` port 3 forced (control)                       in every state
   =====  =====  ========================================================  ==============================================================

Coverage lists the same three points as before at both levels:
``chan_port_queue.sv:115`` (section 13.2), ``chan_port_queue.sv:225`` and
the ``test_mode`` branch of ``spica_reset_sync.sv``, whose reasons stand
(section 5).

13 Review points F2 to F4
=========================

13.1 F2: slice survivor 13 by a proof
-------------------------------------

Slice survivor 13 sets ``grant_valid`` to 1 in the grant of port 6 of
``u_chan0``, so the port queue sees a grant whenever the grant port register
holds 6. It changes nothing only if the grant port is 0 in every cycle
without a valid grant. ``make proof-grant-port`` now proves that with
SymbiYosys (``abc pdr``, about 10 s) on the RTL of the reset pipelines, the
beat counters, the allocator and the four egress grant registers, with every
stored-beat event, first choice, urgent and deficit mask, hold and credit
flag left free, so it holds for any traffic that the partitions can send. It
assumes only the reset of the specification (section 4.7): ``core_rst_n`` low
for at least 4 cycles, at power-up and at every later reset, with
``test_mode`` low. The property is asserted in every cycle from cycle 8 on
in which a partition is out of reset, for all four partitions and every
port, so it also covers the same mutation on the other ports and copies.

``make proof-grant-port-fails`` runs the same proof with later resets as
short as one cycle, which the specification does not allow, and requires a
counterexample. It finds one in 11 steps: a grant made in the last cycle
before a one-cycle reset leaves its port in the grant port register after
the grant valid has been cleared.

.. code-block:: text

   proof-grant-port: pass
   Assert failed in grant_port_proof: grant_port_proof.sv:114.9-114.41
   proof-grant-port-fails: pass (counterexample found)

While the partition itself is in reset the grant port can still hold a port
whose grant was cut by the reset. The mutant then lets that port queue see a
grant, but its state flops are being reset in the same cycle, and the fields
that take no reset (index, ID, deadline and count of the head and prefetch
registers, the list index) are written again before a queue that has left
reset reads them. Its other effects, a descriptor store read and a
descriptor freed, fall on the store's read port and on free maps and counts
that take their reset values in the same cycle, which no output shows. The
survivor is therefore equivalent on every output, and the proof stands in
for a test. The proof is listed in
``SIGNOFF_CHECKS``, so ``make signoff`` runs it.

13.2 F3: ``chan_port_queue.sv:115``
-----------------------------------

The branch is taken when a delayed prefetch is read in the cycle in which
the last beat of its own burst writes the descriptor's count. A prefetch is
delayed only by a forced scrub, or behind another delayed load of its class
in the cycle before, so the branch needs the starved corner and a burst that
is fetched one cycle before its last beat arrives. That needs a list so
short that a burst is fetched while it still arrives, and a store read in
every cycle for 256 cycles, which in turn needs a list that is never empty
behind the prefetch register. The two pull against each other: a list
short enough leaves cycles without a load, whose idle scrub reads keep the
class from starving. A case was tried in ``+test=class_hold``: one-beat
bursts at the link's rate into an open port, with a longer burst every 97
bursts, and then every 40 bursts with lengths of 3 to 16 beats, for 6,000
cycles in every partition. Sign-off's coverage still listed the line after
the first version, and a scratch copy of the RTL with a message on the
branch showed no hit in the second, so the case was taken out again. The
line stays uncovered and is listed as a miss. The branch serves the
descriptor from the write data, as the bypass of a new prefetch does
(``chan_port_queue.sv``, the refill of the prefetch register), and coverage
stays above its bar without it.

13.3 F4: the floor case's count
-------------------------------

The case expects 8 of the first 12 beats after the overdue burst, a count
measured on the RTL, and it was not derived in this run. The specification's
rules do not fix it. A model of the rules as written, with a grant reaching
the scheduler three cycles after its first choice (the pipeline model's
register table), gives 7 of 12 at floors -2 and -1 alike, where the RTL
gives 8 at -2 and the mutant 7 at -1. The count depends on points that the
specification leaves open: whether the pointer moves and refills deficits
while urgent queues take the first choice, and whether a queue that the
pointer reaches with a deficit of 0 or less after its refill is still sent
as the first choice. Until the specification states both, the case keeps
the measured count, and the weakness of section 7 stands.

14 Not done
===========

The points below were not done or stay open.

* The hold is judged at the slice's master ports only. The partition's
  sign-off runs the slice bench with the partition as ``dut.u_chan0`` to
  ``dut.u_chan3``, and the bench has no probe inside the design, so no run
  looks at ``req_hold[2:0]`` or the grant ports of a partition directly.
* ``chan_port_queue.sv:115`` stays uncovered (section 13.2).
* The floor case's count was not derived from the rules in release 1.1
  (section 13.3); release 1.2 takes it from the model (section 15.2).
* Slice survivor 28 can change an output in a corner that no run arranges
  (section 12).
* The 1.0 RTL ran ``+test=class_hold`` only, not the whole bench.
* Gate simulation was not run with the new bench.
* The protocol models do not describe the hold and were not changed.
* The run table does not list runs V6 to V8 yet.

15 Release 1.2 bench (run V9)
=============================

The bench of release 1.2 is the patch ``eco/20_first_miss_bench.patch`` on
the committed ``tb/``, which make applies to a copy in
``build/release-1.2/src``. It was written from the specification by another
author than the RTL change's, and run in Verilator on the release 1.1
scheduler (``rtl/chan_sched.sv`` as committed) and on the patched one.

15.1 Scheduler model
--------------------

The reference model gained a cycle model of one partition's scheduler
(``predict_order``): deficits, the cap at one quantum, the floor at minus the
largest quantum, the pointer, the urgent round robin, the pass-on of a missed
first choice, the losing marks under rule DR-28 and the new round, beside the
spine's allocation for ports that no other partition holds. It predicts the
whole grant order of a partition from the arrival cycles it logs, and a case
fails where the allocation falls to the spine's rotating order, which the
model does not predict. It covers partitions whose ports no other partition
holds, masters that return credits at once, and urgency from stamps that are
overdue on arrival only.

15.2 Cases
----------

The table gives the new checks and their results on both schedulers. All
three run inside ``+test=qos`` (sign-off allows 12 runs) and alone by their
names.

.. table:: Release 1.2 cases

   ================  =============================================  ========================  ======================
   Case              Check                                          1.1 scheduler             1.2 scheduler
   ================  =============================================  ========================  ======================
   ``first_miss``    port n at quantum 4 with a two-beat overdue    FAIL, 42 of 328 grants    PASS, 0 of 328
                     burst, port 4 + n at 2 backlogged; whole       out of order
                     grant order of each partition against the
                     model
   floor case        count in the first 12 beats after the          6 of 12, order equal      6 of 12, order equal
                     overdue burst and the whole order of 96
                     grants, from a core reset, against the model
   ``plain_mix``     quanta 2:4:8:0, bursts of 1 to 16 beats,       PASS, error 0.019         PASS, error 0.002
                     two port sets, tolerance 0.05
   ``shared_ports``  partitions 0 and 1 on ports 0, 2, 4, 5 at      FAIL, error 0.221         FAIL, error 0.221
                     2:4:8:0, tolerance 0.05 (finding DR-29)
   ================  =============================================  ========================  ======================

On the 1.1 scheduler the stale losing mark of port n starts a new round when
the pointer reaches it again, and port 4 + n takes a turn of six beats::

   first_miss, partition 0: 12 of 82 grants out of the model's order
     seen  NNbbbbbbbbbbbbbbbbbbbbNNNNNNNNbbbbbbNbNNNNNNNbbbbb...
     model NNbbbbbbbbbbbbbbbbbbbbNNNNNNbNNNbNNNNNbNNbbbbbbbbb...

The floor case now takes its count from the model, which follows the two
rules that the specification gained (section 3.7, finding F4). From reset the
model and both schedulers give ``HHHHHlllllHl``, 6 of 12. The former 8 of 12
was measured from the state that the earlier qos cases left, which the ports
do not show. Replacing either rule by its alternative in a scratch copy of
the model gives 7, and a floor of -1 gives 7, so the case still tells the
floor.

In ``shared_ports`` the two partitions lock into one 16-cycle schedule, one
cycle apart, so both first choices are port 4 in 4 of every 16 cycles. The
loser passes its pointer on with 6 of its 8 deficit unused, a new round
starts because port 4 is marked losing, and the cap turns 6 into 8, so the
turn is lost. Port 4 gets 5 grants in 16 and idles while both pointers rest
on port 2::

   shared ports: largest share error 0.221, tolerance 0.050; port 4 busy 0.625 of 4000 cycles

15.3 Figures again
------------------

The table gives the largest share error of each qos case on both schedulers
(same binary options and seed) and the other figures on 1.2.

.. table:: Share errors and figures, release 1.1 and 1.2

   ==============================================  ==========  ==========
   Case or figure                                  1.1         1.2
   ==============================================  ==========  ==========
   quanta 2:4:8:0, 1:8, 8:1, 1:1                   0.000       0.000
   quanta 136:8                                    0.003       0.003
   quanta 2:4 on ports 3 and 6                     0.001       0.002
   8:1 beside a losing first choice                0.024       0.024
   1:8 beside a losing first choice                0.020       0.016
   8:1 beside a losing port 2                      0.024       0.020
   1:8 beside a losing port 2                      0.020       0.020
   plain mix, bursts of 1 to 16, 2:4:8:0           0.019       0.002
   throughput (``+test=workload``)                 57.606      57.606 GB/s
   first-beat latency (``+test=latency``)          9           9 cycles
   scrub, longest wait (``+test=scrub``)           8,272       8,272 cycles
   ``+test=class_hold``                            pass        pass
   ==============================================  ==========  ==========

The review's figures of W7 (0.009 and 0.026 for the plain mix) came from a
probe with another generator, window and seed, and were not reproduced; the
bench's own figures move the same way. Each figure rests on one seed.

15.4 Protocol models
--------------------

The Murphi models abstract the partition's pick to any grantable port
(weakness W4) and hold no losing marks, so rule DR-28 lies outside them and
they were not changed.

Release 1.2 leaves these points open as well.

* ``+test=shared_ports`` fails on both releases (finding DR-29) and is a
  listed miss outside the sign-off runs.
* The scheduler model predicts only partitions with ports of their own,
  prompt masters and urgency from stamps overdue on arrival, and does not run
  beside the other cases.
* The figures of section 15.3 rest on one seed each, and on the 1.1 scheduler
  only ``+test=qos`` ran.
* The release 1.2 draws leave the slice survivors of release 1.1: 13
  (settled by ``make proof-grant-port``), 27, 28, 94 and 109, with the
  reasons of sections 6 and 12. Survivor 28 can change an output in a corner
  that no run arranges, and survivor 94 lies on the uncovered
  ``chan_port_queue.sv:115`` (section 13.2). No new test was written for
  them in this release.
