.. ===========================================================================
.. protocol_check.rst
.. Model check of the credit and grant protocol
.. ===========================================================================

==============================
Spica-QRS protocol model check
==============================

1 Models
========

The credit and request/grant protocol between the channel partitions, the
spine and the master ports is model-checked in Murphi before its RTL is relied
on. Three models cover it, each at the smallest size at which requests
collide. The message and pipeline models have two partitions, two master ports
and a ``PORT_CREDIT`` of 2. The shared-port model has two partitions and three
ports and adds the partition's pick.

.. table:: Models

   =====================  ==================================================
   File                   Contents
   =====================  ==================================================
   ``credit_messages.m``  Stored-beat events, grants, beats, credit returns
                          and port enables as messages with free timing
   ``grant_pipeline.m``   The spine allocator and the beat path, cycle by
                          cycle, with every register of the specification
   ``shared_ports.m``     Both partitions' schedulers and the allocator,
                          cycle by cycle, on ports that the partitions share
   =====================  ==================================================

``make model`` runs all three outside CI. It installs the checker (Debian
package ``rumur``) when it is missing, generates each verifier, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads with a limit of 300 s. A run passes
only on "No error found". The same target then injects faults into copies of
the models under ``build/model`` and requires each to fail with its named
check, so that every check is seen to fail (section 6.2). Idle fields (the
port and tag of an empty register, list entries beyond the count) are
undefined, so states differ only in what matters.

2 Message model
===============

Each partition holds up to two beats in per-port lists. Storing a beat sends
a stored-beat event. The spine counts events per partition and port, grants a
port while its count is above 0, the port is enabled and its outstanding count
is below ``PORT_CREDIT``, and sends the grant to the partition. The partition
answers a grant with the head beat of that port's list, and the master puts
the beat in its buffer, frees entries at any time and sends one credit return
per entry. Software enables and disables each port at any time. Every message
may be taken at any time after it is sent.

A message that its receiver does not expect is an error, as the table shows.

.. table:: Unexpected messages

   ===============================  =============================================
   Message and state                Error
   ===============================  =============================================
   Grant, port list empty           grant without a stored beat
   Beat, master buffer full         master buffer overflow
   Credit return, count at 0        credit return meets an outstanding count of 0
   Stored-beat event, count full    stored-beat event beyond the partition's beats
   ===============================  =============================================

The model checks the properties below in every reachable state.

.. table:: Message model checks

   ==============================================  ==========================================
   Check                                           Form
   ==============================================  ==========================================
   Credit conservation                             free credits + grants and beats in flight
                                                   + master buffer + credits in flight
                                                   = ``PORT_CREDIT``, per port
   Every granted beat has a stored beat            list length = events in flight + count
                                                   + grants in flight, per partition and port
   Order, loss and duplication                     one tagged beat at a time, section 4
   Progress while beats wait on an enabled port    some protocol message can move
   The slice drains                                from every state a state with nothing
                                                   stored or in flight is reachable
   ==============================================  ==========================================

3 Pipeline models
=================

3.1 Grant and beat path
-----------------------

One rule is one edge of ``core_clk``. Its inputs are a stored beat, a credit
pulse, a write of the enable of port 0 and the first choice of partition 0 in
the spine request register. The registers are those of the partition boundary
timing and of the spine, and a beat stored in cycle 2 moves as the table
shows, with ``t`` the cycle of its grant.

.. table:: Pipeline registers

   =====  ===================  ====================================================
   Edge   Register             Update
   =====  ===================  ====================================================
   2      ``stored_out``       beat in its port list, partition's ungranted count
                               up, ``req_stored_valid`` in cycle 2
   3      ``beat_count``       up by the stored-beat event, seen by the allocation
                               in cycle 3
   t      ``grant_out``        grant from the allocation of cycle t-1; the beat
                               count down and the outstanding count up at the same
                               edge; ``credit_ok`` reloaded
   t+1    ``grant_in``         partition grant register, ungranted count down
   t+2    ``read_stage``       macro captures the read, beat leaves the port list
   t+3    ``xb_out``           ``xb_valid`` with the beat
   t+4    ``station``          spine station
   t+5    ``master_out``       crossbar select, ``m*_valid``
   t+6    ``buffer_count``     beat in the master's buffer
   =====  ===================  ====================================================

With ``t`` = 4 the beat is at the master port in cycle 9, as the specification
gives. A credit pulse in cycle ``c`` lowers the buffer and the outstanding
count at edge ``c+1``. The allocation runs the first pass (urgent first, then a
round-robin pointer per port) and the fill pass of the specification on the
registered inputs, with no stall or bypass beyond those listed above.

The model checks the properties below.

.. table:: Pipeline model checks

   ==============================================  ==========================================
   Check                                           Form
   ==============================================  ==========================================
   Allocator against its table                     every one of 18,432 inputs at reset:
                                                   grants only on grantable pairs, one
                                                   partition per port, first choices served
                                                   first, urgent first, pointer past the
                                                   winner, no grantable pair left idle, fill
                                                   pass urgent first
   Eligibility current                             the allocator's grantable equals the rule
                                                   of the specification on the present count
                                                   in every cycle
   Credit flag current                             ``credit_ok`` equals enable and count below
                                                   ``PORT_CREDIT`` in every cycle
   Credits never exceeded                          outstanding = beats in flight + buffer, and
                                                   neither above ``PORT_CREDIT``
   Grant has a stored, ungranted beat              ungranted = beat count + event in flight +
                                                   grant in flight; error on a grant at an
                                                   ungranted count of 0
   One beat per port per cycle                     error when two stations hold one port
   Per-port order                                  one tagged beat at a time, section 4
   No deadlock                                     progress while beats wait on an enabled
                                                   port, section 4
   ==============================================  ==========================================

3.2 Shared ports
----------------

The shared-port model closes the loop between the partition's pick and the
spine, so that both partitions send first choices on ports that they share.
Two partitions and three ports are the smallest size at which a port can idle
while each partition is granted another. Each partition runs the scheduler of
the Spica-QRS specification (section 3.7) without urgency: a deficit per
queue, raised to at most the quantum when the pointer arrives and never below
minus the largest quantum, the round-robin pointer, the losing marks with
the rule of finding DR-28, and the new round. The spine runs the first pass with its
per-port pointer and the fill pass, which takes ports with positive deficit
first.

The grant loop is modeled in full. A pick made in cycle ``k`` moves as the
table shows.

.. table:: Grant loop

   =====  ====================  ====================================================
   Edge   Register              Update
   =====  ====================  ====================================================
   k+1    ``req_first_*``,      first choice and positive-deficit mask of the pick
          ``req_deficit``
   k+2    spine request         seen by the allocation in cycle k+2
          register
   k+3    ``grant_out``         grant of that allocation
   k+4    partition grant       charges the deficit and judges a miss, so the pick
          register              of cycle k+4 is the first to react
   =====  ====================  ====================================================

The constant ``RELEASE`` selects the pointer rule after a first choice that the
spine does not grant. At 12 the pointer passes on to the next queue and the
deficit is kept (release 1.2). At 13 the queue keeps its turn across one
miss, so the pointer rests on it while it takes part and its deficit is
positive, and a miss of a queue already marked losing passes the pointer on
(the candidate rule of release 1.3, attempt A2, which is not released).
Both partitions take the same quanta, 1 to 4 on each port, and each is
backlogged from reset on any set of one to three ports, which gives 3,136
start states. A backlogged queue never drains and masters return credits at
once, so the pick and the allocator see the same eligibility.

The model checks the properties below in every cycle.

.. table:: Shared-port model checks

   ==============================================  ==========================================
   Check                                           Form
   ==============================================  ==========================================
   A port stays busy during a turn                 a port is granted in every cycle in which
                                                   a partition holds a beat for it, shows
                                                   positive deficit on it in
                                                   ``req_deficit``, and sent it as its first
                                                   choice in the cycle before
   No partition is denied twice in a row           a partition whose first choice is one
                                                   grantable port in two cycles in a row is
                                                   granted it in one of them
   ==============================================  ==========================================

The first check is the outcome of the candidate rule at the spine, and the
run with ``RELEASE`` at 12 must fail it (finding DR-29). A queue
leaves its turn only when its deficit is spent, so the port that it asked for
is asked for again while ``req_deficit`` shows deficit, and the first pass
grants it to one of the partitions. The second check is the absence of
starvation on a shared port. Two cover statements show that the run reaches
the contended case (both partitions asking for one port, and a first choice
asked for again after a miss). ``make model`` fails when a cover is never hit.

4 Decisions
===========

The specification leaves the points below open. The models take the choice
given, and the RTL must take the same or one that the models show equivalent.

.. list-table:: Decisions
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Decision
   * - D1
     - A stored-beat event is counted at the edge that ends its cycle (edge 3),
       so the beat counter is the spine's request register for events and the
       allocation of cycle 3 sees the beat. First choice and urgent mask are
       registered at the same edge. A first choice cannot name a beat stored in
       the same cycle, so on an idle slice the fill pass makes the cycle-4
       grant of the 9-cycle latency.
   * - D2
     - The fill pass is a wrapped wavefront. Cell (p, m) lies on diagonal
       (m - p) mod ``PORTS``. The diagonals are taken in an order that starts
       one later every cycle, and the cells of one diagonal share no partition
       and no port, so each diagonal is decided in parallel. Urgent cells go in
       a first sweep and all cells in a second. The result is a maximal
       matching: no grantable pair is left with both its partition and its
       port free.
   * - D3
     - The round-robin pointer of a port moves past every first-pass winner,
       contested or not, and stays when the port goes to the fill pass or
       idles.
   * - D4
     - The first pass serves a partition's first choice whatever the urgency
       of its other ports. Urgency ranks partitions on one port in the first
       pass and cells in the fill pass only. Ranking a partition's own ports is
       the partition's pick.
   * - D5
     - ``credit_ok`` is loaded from the next values of the count and the
       enable, at the edge of the grant, so it never shows credit in the cycle
       after the grant that used the last one. The allocator's eligibility uses
       the count itself, never the flag.
   * - D6
     - An ``m*_credit`` pulse acts on the count at the next edge. An input
       register on the pulse would add one cycle to the credit loop and change
       nothing else.
   * - D7
     - A credit pulse that meets a count of 0 is an error in the models. A
       master that follows the link rules cannot send one outside a core reset,
       so the dropping that the specification gives never happens in them.
   * - D8
     - Software may enable a port at any time in the message model, which is
       wider than the rule for software. No overflow follows, because the count
       is never reloaded. The empty-buffer rule is needed only after a core
       reset, which restarts the count.
   * - D9
     - A master frees at most one entry per cycle, and never the beat arriving
       in that cycle.
   * - D10
     - The partition lowers its own ungranted count at its grant register and
       frees the list entry at the read, one edge later.
   * - D11
     - In the message model, events, grants and credit returns are counts per
       partition and port and may be taken in any order. Beats keep their
       order per partition and port, as on the fixed-latency beat path.
   * - D12
     - A first choice that the fill pass answers with another port is a miss.
       The partition compares the port of its grant register with the first
       choice sent three cycles before, as the scheduler does.
   * - D13
     - The fill pass of the shared-port model sweeps the cells with positive
       deficit before all other cells, each sweep in the rotating order of
       D2. The rotation of the RTL may start at another port, which changes
       only which of two equal free ports a waiting partition takes.

Order is checked on one tagged beat at a time. The beat is tagged when it is
stored, together with the count of earlier beats of its partition and port
still ahead of it. Each of those that reaches the master lowers the count. An
error follows when a later beat arrives while the count is above 0, when the
tagged beat arrives while it is not 0, or when the tagged beat arrives twice,
and the slice must not drain with the tagged beat missing. Any beat can be the
tagged one, so the check covers every beat.

In the pipeline model, deadlock freedom follows from three checks. The
allocation is maximal, so any cycle with a grantable pair makes a grant. The
beat path moves on its own and masters return credits. The progress invariant
shows that a beat waiting on an enabled port always has a grantable pair, an
event or beat in flight or a full buffer behind it.

5 Left out
==========

The models bound the design as follows.

* In the message and pipeline models, sizes are 2 partitions, 2 ports and a
  ``PORT_CREDIT`` of 2 against 4, 8 and 32. A partition holds 2 beats against 64 slots per class.
* In the pipeline model of section 3.1, partition 1 holds one beat, at most one beat is
  stored and one credit pulse made per cycle in the slice, port 1 stays
  enabled while port 0 is toggled, only partition 0 sends first choices, and
  no urgent port is flagged. The first pass and urgency are covered by the
  allocator check at reset instead. With both partitions sending first choices
  the model ran past five minutes.
* In the pipeline model of section 3.1 the partition's pick is not modeled.
  A first choice is any grantable port or none, which covers every pick. The
  pick and first choices from both partitions are checked in the shared-port
  model instead, which covers the case of finding DR-29 and starvation of one
  partition by the other on a shared port.
* The shared-port model has 2 partitions and 3 ports against 4 and 8,
  quanta of 1 to 4 against 8-bit quanta, and the same quanta in both
  partitions. It leaves out urgency and slack, port enables, credits, the
  scrub hold, the beat counters and the beat path. Its queues are backlogged
  from reset and never drain. A first version with quanta of 1 to 3 set
  apart in each partition and a backlog that could start in any cycle ran
  past thirty minutes.
* The first check of the shared-port model holds only under those bounds. An
  urgent queue takes the first choice, and a beat or credit that arrives
  between the pick and the allocation lets a port idle within the rules (the
  cases of weakness W7). Shares against the quanta are not measured. The
  share tolerances and the busy fraction of the contended port stay with the
  testbench.
* The pipeline model starts at the stored beat in cycle 2. Ingress, the skid
  buffer, ``ch_rready``, the banks and the descriptors are left out.
* Core and APB resets are not modeled. A core reset returns every modeled
  state to its start, and the master restarting with the slice is assumed.
* Data, ID, ``last`` and ``err`` are not carried. Order across channels is
  free and not checked.
* The pipeline model checks deadlock with the progress invariant of section
  4, not with a liveness search. The liveness pass of the checker proved about
  2,900 states per second on a smaller version of it, far beyond five
  minutes. The message model
  runs the full liveness search.

6 Results
=========

6.1 Design runs
---------------

All three models pass. The runs below were made with one ``make model`` on
4 threads of the shared build machine, where run times vary with load.

.. table:: Design runs

   ===================  ==========  ===========  ========  ==============
   Model                States      Rules fired  Time      Result
   ===================  ==========  ===========  ========  ==============
   credit_messages      597,958     4,532,002    21 s      No error found
   grant_pipeline       2,166,440   23,443,932   157 s     No error found
   shared_ports         248,083     248,083      1 s       No error found
   ===================  ==========  ===========  ========  ==============

The message model's time includes its liveness pass. The pipeline model took
158 s in an earlier run on a quieter machine, so its margin to the limit is
less than a factor of two. The whole of ``make model``, with the fault runs
and the compiles, took 230 s. In the shared-port run both partitions ask for
one port in 98,482 states, and a first choice is asked for again after a miss
in 88,602. No counterexample was found against the protocol as specified. The allocator check found one against
its first draft, which expected the first pass to prefer a partition's urgent
port over its first choice, and this became decision D4.

6.2 Fault runs
--------------

Each fault below is switched on by the ``FAULT`` constant in a copy of the
model, and the run must stop on the check named. Run R12 sets ``RELEASE`` to
12 instead, the pointer rule of release 1.2. Every fault run took 2 s or
less.

.. table:: Fault runs

   ========  =====  =========================================  ==============================
   Model     Fault  Change                                     Check that fails
   ========  =====  =========================================  ==============================
   message   1      count reloaded at port enable              credit conservation
   message   2      stored beats flushed at port disable       every granted beat has a
                                                               stored beat
   message   3      grant without a counted beat               every granted beat has a
                                                               stored beat
   message   4      credit return dropped while disabled       credit conservation
   message   5      grant waits for two stored beats           progress while beats wait
   message   5      same, progress invariant removed           the slice drains (liveness)
   message   6      grant served from the list tail            tagged beat overtook
   pipeline  1      eligibility from a flag a cycle late       eligibility lags the count
   pipeline  2      count lowered at the partition grant       every beat count has a
                    register                                   stored, ungranted beat
   pipeline  3      partition 1 skips the macro stage          two stations hold one port
   pipeline  4      fill picks made by each partition alone    one port granted to two
                                                               partitions
   pipeline  5      grantable up to a count of 2 inclusive     outstanding count above the
                                                               port credit
   pipeline  6      grantable only with two stored beats       progress while beats wait
   pipeline  7      port list read from its tail               later beat overtook
   shared    R12    missed first choice passes the pointer on  a port stays busy during a
                                                               turn
   shared    1      per-port pointer stays on the first-pass   no partition is denied twice
                    winner                                     in a row
   ========  =====  =========================================  ==============================

7 Testbench cases
=================

Each counterexample of section 6 is turned into a testbench case at the slice
ports. The table gives the trace that the checker printed and the case. The
two cases of the shared-port model are specified here but not yet written
into the bench; ``+test=shared_ports`` covers the case of finding DR-29 in
the meantime.

.. list-table:: Counterexamples and testbench cases
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Counterexample
     - Testbench case
   * - message 1
     - Port 1 enabled, one beat granted to it; the port is disabled and
       enabled again while the grant is still on its way and the master's
       buffer is empty. The reload counts 0 with one beat outstanding.
     - Store at least ``PORT_CREDIT`` + 4 beats for one port with its master
       returning no credits. Disable the port in the cycle after a grant and
       enable it two cycles later, while the master's buffer is still empty.
       Exactly ``PORT_CREDIT`` beats arrive, OUTSTD reads ``PORT_CREDIT``, and
       each later credit pulse lets exactly one more beat through.
   * - message 2
     - A disable flushes the port's stored beats while a grant for them is in
       flight, and the grant meets an empty list.
     - Disable a port in the cycle after a grant to it, with more beats stored.
       The granted beat still arrives, OCCUPY keeps the stored beats, and after
       the enable every beat arrives once, in order.
   * - message 3
     - A grant on a port with no stored beat.
     - An enabled port with credit and nothing stored shows no ``m*_valid`` for
       1,000 cycles. A single-beat burst then gives exactly one beat.
   * - message 4
     - A beat delivered, the port disabled, its credit returned while disabled
       and dropped. The count stays at 1 with nothing outstanding.
     - Disable a port while its master holds beats and return every credit
       while it is disabled. After the enable, OUTSTD reads 0 and the port
       takes ``PORT_CREDIT`` beats before it stalls.
   * - message 5, pipeline 6
     - A single stored beat on an enabled port with credit is never granted.
     - A one-beat burst on an idle slice arrives in cycle 9, on every port and
       channel.
   * - message 6, pipeline 7
     - Two beats for one port in one partition, the later one arriving first.
     - Two bursts for one port on one channel, stored while the port is
       disabled and then with the port enabled, arrive in the order of their
       first beats, burst by burst.
   * - pipeline 1
     - Port 0 is enabled at the edge at which its first beat is counted. In the
       next cycle the count makes the pair grantable and the late flag does
       not.
     - A master that returns each credit 16 cycles after its beat gets one
       beat per cycle without a gap. A port enabled while
       beats wait gets its first beat at the same delay after the enable in
       every run, and never more than ``PORT_CREDIT`` are outstanding.
   * - pipeline 2
     - Two beats for port 0 stored on channel 0 in consecutive cycles with the
       port enabled. After the first grant the count still shows 2 for a
       cycle, and a second grant follows for the same beat.
     - A two-beat burst for one port on an idle slice with credit arrives in
       cycles 9 and 10, each beat once, with no further ``m*_valid`` until a
       third beat is sent.
   * - pipeline 3
     - Beats for one port from both partitions granted in consecutive cycles.
       Partition 1's beat reaches its station a cycle early and meets the beat
       of partition 0.
     - Two channels alternate beats for one port, so that grants alternate
       every cycle, for every pair of channels. At most one beat per cycle
       reaches the port, and ``xb_valid`` follows ``gnt_valid`` by exactly 3
       cycles in every partition.
   * - pipeline 4
     - Two partitions with one grantable port, the same one, and no first-pass
       grant. Both fill picks land on that port.
     - Two channels each take one beat for the same port in the same cycle on
       an idle slice, so both counts rise in cycle 3 before any first choice
       names them. The beats arrive in cycles 9 and 10, never together.
   * - pipeline 5
     - Three beats for port 1, two on partition 0 and one on partition 1, with
       no credit returned. The third is granted at a count of 2.
     - Credit starvation: more than ``PORT_CREDIT`` beats for one port on two
       channels and no credit returned. Exactly ``PORT_CREDIT`` beats arrive
       and OUTSTD reads ``PORT_CREDIT``.
   * - shared R12
     - Quanta 1:1:2, partition 0 backlogged on ports 1 and 2, partition 1 on
       ports 0 and 1. Both ask for port 1 in the allocations of cycles 2 to 5,
       which alternate it between them, and the other partition is filled.
       In cycle 4 partition 1 sees the miss of cycle 2 and passes its
       pointer on to port 0 with deficit 1 left on port 1. In cycle 6
       partition 0 asks for port 2 and partition 1 for port 0. Port 1 idles,
       although partition 1 asked for it in cycle 5 and still shows deficit
       on it. This is one of several shortest traces, and a run on 4 threads
       may print another of them.
     - Channels 0 and 1 backlogged from an idle slice on ports 1 and 2 and
       on ports 0 and 1, quanta 1:1:2 on ports 0 to 2, prompt masters and no
       urgency. The grants of each channel match the reference model's
       scheduler from the first cycle on. The ``+test=shared_ports`` case of
       finding DR-29 covers the shares.
   * - shared 1
     - Quanta 1:1:1, partition 0 backlogged on ports 0 and 1, partition 1 on
       port 1 only. Both ask for port 1 from cycle 2, and partition 0 wins it
       in cycles 2 and 3.
     - Channel 0 backlogged on ports 0 and 1, channel 1 on port 1 only,
       quanta 1 and prompt masters. After the first beat of channel 1, port 1
       takes a beat of channel 1 in at least one of every two cycles.
