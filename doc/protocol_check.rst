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
and a ``PORT_CREDIT`` of 2. The shared-port model closes the grant loop
through the partitions' schedulers and runs at two partitions and three ports,
and at three partitions and two, three or four ports.

.. table:: Models

   =====================  ==================================================
   File                   Contents
   =====================  ==================================================
   ``credit_messages.m``  Stored-beat events, grants, beats, credit returns
                          and port enables as messages with free timing
   ``grant_pipeline.m``   The spine allocator and the beat path, cycle by
                          cycle, with every register of the specification
   ``shared_ports.m``     The partitions' schedulers and the two-stage
                          allocator with the outcome of each first choice,
                          cycle by cycle, on ports that the partitions share
   =====================  ==================================================

``make model`` runs them outside CI. It installs the checker (Debian package
``rumur``) when it is missing, writes a copy of a model for each run with its
constants set, and generates and compiles every verifier with ``cc -O2
-mcx16``, four compiles at a time. The runs then follow one by one on 4
threads, each with a limit of 300 s. A design run passes only on "No error
found" with every cover hit. A must-fail run sets a fault or the rule of an
earlier release and must stop on the check named for it, so that every check
is seen to fail (section 6.2). Idle fields (the port and tag of an empty
register, list entries beyond the count) are undefined, so states differ
only in what matters.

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

Release 2.0 sends ``gnt_lost`` and ``gnt_keep`` with each grant. They tell
the scheduler how its first choice fared and move no beat, credit or count,
so the message model leaves them out.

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
round-robin pointer per port) and a maximal fill pass (decision D2) on the
registered inputs, with no stall or bypass beyond those listed above.

This model keeps the single-stage allocator of release 2.0 and its grant in
cycle 4 (section 5). Only partition 0 sends first choices, so no first choice
is ever taken by another partition and ``gnt_lost`` and ``gnt_keep`` stay
low.
The fill pass of the RTL ranks its offers over the waiting partitions. With
two partitions its offers leave no grantable pair idle, which the shared-port
model checks in every cycle (section 3.2), so the pipeline model's maximal
fill covers it at this size and the model needs no change for release 2.0.
The condition under which a partition keeps its turn after ``gnt_keep`` is a
rule of the pick, which this model leaves free, so it changes nothing here
either.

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

The shared-port model closes the loop between the partitions' picks and the
spine, so that partitions send first choices on ports that they share. Each
partition runs the scheduler of the Spica-QRS specification (section 3.7): a
deficit per queue that never falls below minus the largest quantum, its
refill, the round-robin pointer, urgent queues first, the losing marks and
their aging, the new round and the condition under which a turn lost to an
equal is kept.

The spine runs the two-stage allocator of the RTL. It keeps a lag per port
and partition and a service count per partition and port. The first stage
runs the first pass (urgent first, then the partition that trails further on
the port, then the per-port pointer) and the fill pass of the specification
(section 4.2): the free ports are ranked from the turn token, the waiting
partitions from the fill turn, each free port offers itself and each
partition accepts one offer, urgent first, then positive deficit, then its
least-served flow, then in token order. The grants of both passes are
registered, and in the next cycle the second stage moves some of them as the
table below gives, returns the outcome of each first choice and updates the
lags and service counts from the grants that go out. At most one move of
each kind is made in a cycle, and a later kind yields where it would touch a
partition or a port that an earlier one took.

.. table:: Lags, service and moves of the two-stage allocator

   ============  =============================================================
   Item          Rule
   ============  =============================================================
   Lag           0 to 7 per port and partition. A grant to a partition with
                 a lag above 0 lowers it by one. A grant to a partition at 0
                 raises the lag of every other partition with beats for the
                 port by one, up to 7.
   Service       a grant adds 2048 / quantum to its flow (a quantum of 0
                 counts as 1). In the next cycle every other flow of the
                 partition more than 4,096 below the flow just served is
                 lifted to 4,096 below it.
   Displacement  a partition that the passes left without a grant takes the
                 lowest port that it holds beats for and that a partition it
                 trails there holds, if that grant is neither urgent nor
                 contested and the holder has an open port with beats. The holder moves to its lowest such port
                 with positive deficit, or else its lowest such port.
                 Partitions are tried from the fill turn.
   Steering      a partition on a port that is neither urgent nor contested
                 moves to the open port, with beats of another partition as
                 well, where its flow is least served. That flow must be less
                 served than the flow of its present port, or within one
                 quantum of it when the partition trails on the new port and
                 no other partition holds beats for its present port.
                 Partitions are tried from the fill turn plus 2.
   Trade         two partitions on ports that are not urgent swap them where
                 each holds beats for the other's port and trails the other
                 there. Pairs are tried from the fill turn.
   Outcome       ``gnt_lost`` for a first choice that lost to an urgent first
                 choice. ``gnt_keep`` for one that lost otherwise, or that a
                 move took the partition off, unless ``gnt_lost`` is set or
                 the partition is granted its first choice.
   ============  =============================================================

The single-stage allocator of release 2.0 is kept for the must-fail runs. It
runs the first pass by urgency and pointer alone and the fill pass without the
service order, returns its grants at once, and sets ``gnt_lost`` on every loss
of a first choice, with ``gnt_keep`` when the winner was not urgent.

Every queue is refilled at a new round, and the queue that the pointer moves
to is refilled on its arrival. A refill sets a positive deficit to the
quantum and adds the quantum to any other. On release 2.0 a new round also
marks every backlogged queue as renewed, and the pointer's arrival at a
renewed queue clears the mark and adds a whole quantum to the deficit without
that cap, so a deficit can reach two quanta. In a cycle with a new round
every queue takes the capped refill and is marked again, except the queue
that the pointer moves to, which then takes the quantum once more without
the cap and stays unmarked. The earlier releases keep the capped
refill, and the model keeps the marks on release 2.0 alone, as it does the
outranked marks and aging, so that they do not add states to the others.

The grant loop is modeled in full. A pick made in cycle ``k`` moves as the
table shows. The single-stage allocator has no stage register, so its grant
reaches the partition one cycle earlier and the partition's history of first
choices in flight is 3 instead of 4.

.. table:: Grant loop

   =====  ====================  ====================================================
   Edge   Register              Update
   =====  ====================  ====================================================
   k+1    ``req_first_*``,      first choice and positive-deficit mask of the pick
          ``req_deficit``
   k+2    spine request         seen by the passes in cycle k+2
          register
   k+3    stage register        grants of the passes, seen by the moves in cycle
                                k+3
   k+4    ``grant_out``         grant after the moves with ``gnt_lost`` and
                                ``gnt_keep``; lags and service counts updated
   k+5    partition grant       charges the deficit and judges a miss, so the pick
          register              of cycle k+5 is the first to react
   =====  ====================  ====================================================

Three constants select the rules. ``RELEASE`` sets the scheduler's rule after
a first choice that the spine does not grant and whether an arrival on a
renewed queue is capped, ``FILL_RULE`` sets the fill pass and ``ALLOCATOR``
the allocator. Release 1.2 is ``RELEASE`` 12 with ``FILL_RULE`` 12 and
``ALLOCATOR`` 20, the release 1.3 candidate (attempt A2, not released) is
13, 12 and 20, and release 2.0 is 20, 20 and 20. The design is 20, 20 and
21, which is the default.

.. table:: Rules

   ==========  =====  ==========================================================
   Constant    Value  Rule
   ==========  =====  ==========================================================
   RELEASE     12     a miss passes the pointer on and keeps the deficit; it
                      marks the queue losing while the queue still holds a beat
   RELEASE     13     a miss keeps the turn, a miss of a queue already marked
                      losing passes the pointer on
   RELEASE     20     a miss passes the pointer on unless ``gnt_keep`` is set
                      and the partition was granted another port or holds no
                      other queue with a beat and a positive deficit (queues
                      outranked by an urgent first choice left out); only
                      ``gnt_lost`` marks the queue losing, and a losing queue
                      that holds deficit at a new round is aged and loses its
                      mark at the next new round if it is still ungranted
   FILL_RULE   12     offers ranked over all partitions from the fill turn,
                      fill turn one step per cycle
   FILL_RULE   20     offers ranked over the waiting partitions, fill turn two
                      steps once in each turn of the token, so it advances by
                      the number of ports plus one in each turn
   ALLOCATOR   20     single stage, first pass by urgency and pointer
   ALLOCATOR   21     two stages, first pass by urgency, lag and pointer, fill
                      pass by least-served flow, then the moves
   ==========  =====  ==========================================================

Every partition takes the same quanta and is backlogged from reset on any set
of ports, which never drains, and masters return credits at once, so the pick
and the allocator see the same eligibility. Optionally one backlogged queue of
partition 0 is urgent for good (an urgent stream). The model is deterministic
once the start state is chosen, so the states are the cycles of every
setting until it repeats. The sizes below are used.

.. table:: Sizes

   ==========  =====  =======  ============  ==============================
   Partitions  Ports  Quanta   Start states  Runs
   ==========  =====  =======  ============  ==============================
   2           3      1 to 4   12,544        ``shared_ports``, r12, f1, f4,
                                             f6
   3           2      1 to 4   1,296         ``shared_ports_two_ports``, f3
   3           3      1 or 2   10,976        ``shared_ports_three``,
                                             three_r20, f2, f5, f8, fill12
   3           4      1        16,875        a2, fill
   ==========  =====  =======  ============  ==============================

The start states count every setting of quanta, backlogs and stream, some of
which coincide. The model checks the properties below in every cycle.

.. table:: Shared-port model checks

   ==============================================  ==========================================
   Check                                           Form
   ==============================================  ==========================================
   A port stays busy during a turn                 a port is granted in every cycle in which
                                                   a partition holds a beat for it, shows
                                                   positive deficit on it in
                                                   ``req_deficit``, and sent it as its first
                                                   choice in the allocation before, unless a
                                                   move of this allocation took that
                                                   partition off the port
   A kept first choice is served within one        a partition whose first choice on one port
   rotation (single stage)                         is answered with ``gnt_keep`` in
                                                   consecutive allocations is served before
                                                   the count reaches the number of partitions
   A kept first choice is served within the lag    the same, before the count reaches
   bound (two stages)                              (partitions - 1) x 8
   One partition per port after the moves          no port is granted to two partitions
   Service within three quanta                     the flows with beats of one partition
                                                   span at most three quanta of service
   Wait of a queue                                 a backlogged queue that the rules serve is
                                                   granted at least once in every 2 x S + 32
                                                   cycles, S the largest sum of quanta at one
                                                   partition or port
   Fill pass of release 2.0                        in the first stage, when every free port
                                                   holds beats of all waiting partitions and
                                                   there are at least as many, every waiting
                                                   partition is granted
   Fill pass with two partitions                   in the first stage, no grantable pair is
                                                   left with its partition and its port both
                                                   idle
   ==============================================  ==========================================

The first check is the outcome that a kept turn must give at the spine. It
names the case: a port held by three partitions that all took other ports
(finding DR-35), one held by fewer (finding DR-29), and one left idle while a
partition that holds it waits without a grant, which is a miss of the fill
pass. On release 2.0 a partition can give up a turn with deficit left. The
check still judges the first cycle after that, in which the partition asked
for the port in the cycle before and still shows deficit on it (section 6.3).
On the two-stage allocator steering takes a partition off a port that no
other first choice asked for, to an open port where its flow is less served,
and tells it ``gnt_keep``. Its port then idles for that cycle by rule, so the
check leaves out a port that a move of the same allocation took the turn's
partition off. Without that exception ``shared_ports`` stops in cycle 5:
partition 1, backlogged on ports 0 and 1 at quanta of 1, is steered from
port 1, its turn, to port 0, which partition 0 also holds beats for.

The second and third checks are the promise of ``gnt_keep``. On the
single-stage allocator the port's pointer serves the partition within the
next wins of the port. On the two-stage allocator the pointer decides only
between partitions that trail as far. Each loss of a kept first choice to an
equal either lowers the lag of a winner that trails further or as far, or
raises the loser's, so the check's count may reach (partitions - 1) x 8, 8
at two partitions and 16 at three. Both are reached: with limits of
7 and 15 the checker stops on the check at two and three partitions. The
fourth check guards the moves, and the fifth is the premise of the RTL's
comparison of service modulo 2^14, which holds up to four quanta. The sixth
is the wait bound of the Spica-QRS interface specification (section 4.4),
made looser: max-min
division gives every flow at least its quantum over the largest sum of quanta
at one of its partitions or ports, so 2 x S + 32 is never below the
interface's bound. A queue of the stream's partition other than the stream,
and a queue of another partition on the stream's port, wait within the rules
and are left out. The seventh is the guarantee of the fill pass as the
Spica-QRS specification (section 4.2) states it, with at least as many free
ports as waiting partitions, and the eighth shows that the pipeline model's
maximal fill covers the fill of the RTL at two partitions. Both judge the
grants of the passes, before the moves.

Cover statements show that the runs reach the contended cases listed below.
``make model`` fails when a cover of a design run is never hit.

* every partition asks for one port
* a first choice is asked for again after a loss
* a first choice loses to an urgent one
* a partition whose first choice lost is given a fill grant
* a turn lost to an equal is kept because another port was granted, while
  another queue waits
* a turn lost to an equal is given up for another queue
* a turn lost to an equal is kept while the only other queue with deficit
  lost to an urgent first choice
* a losing mark is dropped at a second new round
* a deficit is above its quantum after an arrival on a renewed queue
* a kept first choice is denied in two allocations in a row
* a holder is displaced to an open port
* a partition is steered to a less-served flow
* two partitions trade ports

The design runs leave out the covers that their size or the two-stage
allocator cannot reach, as the table below gives.

.. table:: Covers left out of the design runs

   ==========================  ==================================================
   Run                         Covers left out
   ==========================  ==================================================
   every design run            a turn given up for another queue, a losing mark
                               dropped at a second new round
   ``shared_ports``            also a turn kept beside an outranked queue, a
                               holder displaced
   ``shared_ports_two_ports``  also a turn kept while another queue waits, a
                               holder displaced, a partition steered
   ==========================  ==================================================

On the two-stage allocator ``gnt_lost`` is never sent with ``gnt_keep``, so
every losing mark is an outranked mark as well, and aging then clears only
the age (decision D17). A loss to an equal sets no mark at all. In every
state of the runs a partition that loses its first choice to an equal while
another of its queues holds deficit is granted some port, so no turn is given
up for another queue. At two partitions a partition that loses to the stream
has no equal to lose to, and a partition left without a grant never trails a
holder that may move. With two ports for three partitions no port is left
open to move to, and no partition that loses to an equal is granted its
other port while that queue holds deficit.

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
     - The pipeline model's fill pass is a wrapped wavefront. Cell (p, m)
       lies on diagonal (m - p) mod ``PORTS``. The diagonals are taken in an
       order that starts one later every cycle, and the cells of one diagonal
       share no partition and no port, so each diagonal is decided in
       parallel. Urgent cells go in a first sweep and all cells in a second.
       The result is a maximal matching: no grantable pair is left with both
       its partition and its port free. The RTL's ranked offers give a
       maximal matching too between two partitions, in every state that the
       shared-port model reaches (section 3.2), but not always between three
       or more (weakness W1).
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
     - A first choice that the fill pass or a move answers with another port
       is a miss. The partition compares the port of its grant register with
       the first choice sent four cycles before (three on the single-stage
       allocator), as the scheduler does.
   * - D13
     - The shared-port model takes the fill pass of the RTL at its own size.
       Ranks and the fill turn count modulo the number of partitions, as
       they count modulo 4 in the RTL, and the turn token has one position
       per port. The fill turn then advances by the number of ports plus one
       in each turn of the token, as it advances by nine in every eight
       cycles in the RTL. That keeps its period out of step with the first
       pass at three partitions and three or four ports, but not at two
       partitions and three ports, nor at three partitions and two ports,
       where it advances by a multiple of the number of partitions in each
       turn. At two partitions the fill turn only sets which waiting
       partition a port is offered to first, and the offers are maximal
       either way.
   * - D14
     - ``gnt_lost`` and ``gnt_keep`` are registered with the grant and pass
       the partition grant register with it. They are read even when
       ``gnt_valid`` is low, because a first choice can lose its port and be
       given no other. On the single-stage allocator ``gnt_keep`` is never
       set without ``gnt_lost``, and on the two-stage allocator never with
       it.
   * - D15
     - An urgent stream is one backlogged queue of partition 0 that is urgent
       from reset on. Its first choice wins every cycle, so its partition and
       its port are full, and the wait check leaves out the other queues of
       both, which the specification serves after urgent ones.
   * - D16
     - A turn lost to an equal is kept on ``gnt_keep`` when the grant
       register holds another port than the first choice, or when no queue
       other than the pointer's holds a beat, a deficit above 0 and no
       outranked mark. The deficit is the one before the charge of the grant
       in that cycle. A miss with ``gnt_lost`` and without ``gnt_keep`` sets
       the queue's outranked mark, and a grant of the queue clears it, so
       the mark outlasts the urgent stream until the queue is served. The
       RTL takes the queue's beat without its credit flag, which the models
       cannot tell apart, because their masters return credits at once.
   * - D17
     - Aging is judged on the marks and deficits after the grant of the
       cycle. At a new round a losing queue that holds deficit is aged. At
       the next new round an aged queue that still holds deficit loses both
       marks, unless it is the pointer's queue or outranked, in which case
       only the aged mark is cleared. An aged queue without deficit at a new
       round stays aged, and a grant of the queue clears both marks.
   * - D18
     - The shared-port model counts service in twelfths of a quantum, so that
       the stride of every quantum of 1 to 4 is whole (12, 6, 4 and 3), and
       compares counts exactly. The RTL counts 2,048 per quantum modulo 2^14,
       rounds the stride of a quantum of 3 to 683 and compares above the six
       low bits. The model keeps each count relative to the least-served flow
       of the partition that holds beats, and counts no other flow, because
       no other flow is compared. The strides are exact from reset, where
       the RTL's divider takes up to 112 cycles to reach them.
   * - D19
     - Backlogs never drain and masters return credits at once, so every
       pair that the passes granted has a second beat and its port a second
       credit. A pair is reachable for a move while it is grantable, and the
       next first pass never counts the stage's grants as taken.
   * - D20
     - The moves try partitions from the fill turn (displacement) and from the
       fill turn plus 2 (steering), modulo the number of partitions, and pairs
       for a trade in the order (0, 1), (0, 2), (1, 2) from the fill turn,
       modulo the number of pairs, as the RTL counts modulo 4 and 6.
   * - D21
     - The lags are those of the RTL, 3 bits with saturation at 7. A
       partition with beats for a port is one whose lag rises when a leader
       is served there, which in the model is every backlogged partition.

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
  model instead, which covers the cases of findings DR-29, DR-30 and DR-35 and
  starvation on a shared port.
* The shared-port model has 2 or 3 partitions and 2 to 4 ports against 4
  and 8, and quanta of 1 to 4 (two partitions, or three partitions on two
  ports), 1 or 2 (three partitions, three ports) or 1 (three partitions, four
  ports) against 8-bit quanta. It leaves out slack, port enables, credits,
  the scrub hold, the beat counters and the beat path. Urgency is one queue
  of partition 0 that is urgent from reset on. Its queues are backlogged from
  reset and never drain, so the RTL's clearing of a renewed mark when its
  queue runs out of beats never acts. A run at three partitions and four
  ports with quanta of 1 or 2 and an urgent stream on any partition's queue
  was stopped after ten minutes at 31.9 million states, so four ports are
  run with quanta of 1 only, and by ``make model`` only in must-fail runs,
  for time (section 6.1).
  The fill pass at four partitions and eight ports, where ranks of up to
  eight free ports wrap modulo 4, is not checked.
* The single-stage allocator of release 2.0 fails ``shared_ports_three`` on
  the turn check (section 6.3), so run f5 takes that check out to reach the
  wait check, and the faults of the kept-turn condition are run where
  release 2.0 passes: at three partitions on two ports and at two
  partitions. Those runs keep the single-stage allocator. Run f3 leaves out aging as
  well, because with aging no run fails on a turn kept on ``gnt_keep`` alone
  (section 6.3). No run shows that queues outranked by an
  urgent first choice must be left out of the condition. A copy that counts
  them stopped on no check at two partitions, nor at three partitions on two
  ports, on three ports with quanta of 1 or on four ports, and only its own
  cover of a turn kept beside an outranked queue went unhit. The stream of
  the model is always partition 0's, and an outranked queue beside a kept
  turn then needs a third partition.
* The check of a turn holds only under those bounds. An urgent queue that
  appears takes the first choice, and a beat or credit that arrives between
  the pick and the allocation lets a port idle within the rules (the cases of
  weakness W7). The wait check is looser than the bound of the interface
  specification, and shares and a partition's grants per cycle against the
  max-min division are not measured. The share tolerances and the busy
  fraction of the contended port stay with the testbench.
* The pipeline model of section 3.1 keeps the single-stage allocator of
  release 2.0, with the grant in cycle 4 and the first beat in cycle 9. The
  stage register, the moves and the ``spare`` and ``room`` flags of the
  two-stage allocator, and its first beat in cycle 10, are not in it, so
  credits and beat counts are not checked across the stage. The grant-port
  proof and the testbench are left to cover them.
* The shared-port model checks no share or rate, so it cannot see what the
  lags and the moves are for. A copy with the moves taken out (``FAULT`` 7)
  passes every check at two partitions and at three partitions on three
  ports, and so does a copy in which a leader's grant raises no lag. Only the
  covers of the moves go unhit. The lag is seen only through the bound of a
  kept first choice (run f6).
* In the shared-port model the stage's grants never take a pair's last beat
  or a port's last credit (decision D19), so that rule of the first pass is
  not exercised. The service counts are abstracted as decision D18 gives.
* The two-stage allocator at three partitions and four ports is run by hand
  only, for time (section 6.1).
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

The runs below come from one ``make model`` (4 threads) on the model as
committed, with the two-stage allocator as the default, on the shared build
machine (15 cores, load average 18.3 before the run and 12.7 after it), where
run times vary with load.

.. table:: Design runs

   ======================  ==========  ===========  ========  =========================
   Run                     States      Rules fired  Time      Result
   ======================  ==========  ===========  ========  =========================
   credit_messages         597,958     4,532,002    21 s      No error found
   grant_pipeline          2,166,440   23,443,932   141 s     No error found
   shared_ports            501,941     501,941      11 s      No error found
   shared_ports_two_ports  49,954      49,954       1 s       No error found
   shared_ports_three      1,240,493   1,240,493    41 s      No error found
   ======================  ==========  ===========  ========  =========================

The whole of ``make model`` took 280 s, generating and compiling the 31
verifiers included, and ends without error: 5 design runs pass and 26
must-fail runs stop on their checks. The message model's time includes its
liveness pass. The pipeline model still takes most of the time. The lags,
service counts and stage register add 10% to the states of ``shared_ports``
(455,280 on release 2.0) and 52% to those of ``shared_ports_two_ports``
(32,767). ``shared_ports_three`` now runs to its end, at 1,240,493 states in
41 s, where release 2.0 stopped on the turn check after 3 s.

The covers of the design runs were hit in the numbers of states below.

.. table:: Cover hits

   ==============================================  ============  ==========  ==========
   Cover                                           shared_ports  two_ports   three
   ==============================================  ============  ==========  ==========
   every partition asks for one port               153,253       12,542      89,688
   a first choice asked for again after a loss     197,279       43,793      901,438
   a first choice lost to an urgent one            53,078        12,202      454,168
   a fill grant after a lost first choice          42,168        1,740       200,334
   a turn kept while another queue waits           155           left out    33
   a turn kept beside an outranked queue           left out      692         27,208
   a deficit above its quantum                     33,989        12,227      438,953
   a kept first choice denied twice in a row       55,276        22,572      284,919
   a holder displaced                              left out      left out    5,532
   a partition steered                             51,650        left out    24,197
   two partitions trade ports                      230           336         12,331
   ==============================================  ============  ==========  ==========

The runs below were made by hand on 4 threads while the model was written,
on copies with a check, a limit or a rule changed.

.. table:: Runs by hand on the two-stage allocator

   ============================================  ==========  ======  =====================
   Copy                                          States      Time    Result
   ============================================  ==========  ======  =====================
   three partitions, four ports, quanta of 1     2,108,790   122 s   No error found
   two partitions, turn check without the        38,551      1 s     stops in cycle 5: port
   exception for a move                                              left idle during a turn
   two partitions, kept-choice limit 7           137,184     3 s     stops on the limit
   three partitions, kept-choice limit 15        191,950     7 s     stops on the limit
   moves taken out (``FAULT`` 7), two            517,812     13 s    No error found, covers
   partitions                                                        of the moves unhit
   same, three partitions                        1,321,924   47 s    same
   a leader's grant raises no lag, two           505,487     12 s    No error found, covers
   partitions                                                        of the moves unhit
   same, three partitions                        1,329,941   46 s    same
   ============================================  ==========  ======  =====================

The four-port run hit every cover of release 2.0 but the two that the
two-stage allocator cannot reach. The covers of the moves were added after
it. It is not part of ``make model``, for time. The last four
copies show that the checks of the model do not depend on the lags or the
moves, which serve the division of section 4.4 of the interface
specification (section 5).

Release 2.0 passes every check at two partitions and at three partitions on
two ports. At three partitions and three ports it passes the wait check and
fails the turn check, as section 6.3 gives, which run three_r20 keeps. The
runs below were made by hand
on 4 threads right after the first ``make model``, on copies of the model
before the refill of DR-51 with a check removed or a rule changed, and were
not made again.

.. table:: Runs by hand on release 2.0

   ============================================  ==========  ======  ===================
   Copy                                          States      Time    Result
   ============================================  ==========  ======  ===================
   three ports, turn check removed               1,249,818   47 s    No error found
   three ports, idle cycles of a turn counted    468,319     16 s    stops at the second
   in place of the turn check, error at the
   second
   same, error at the third                      844,453     32 s    stops at the third
   same, error at the 32nd                       1,226,122   45 s    stops at the 32nd
   four ports, quanta of 1                       1,280,329   62 s    No error found
   turn kept on every ``gnt_keep``, with         443,144     9 s     No error found
   aging, two partitions
   same, three partitions, two ports             30,370      1 s     No error found
   same, three partitions, three ports           1,312,880   46 s    No error found
   same, three partitions, four ports, quanta    1,273,535   62 s    No error found
   of 1
   ============================================  ==========  ======  ===================

Every cover is hit in the runs without error, but for the two that two
partitions cannot reach, which are left out there as in ``shared_ports``. At
four ports a turn is given up for another queue in 1,315 states and a losing
mark is dropped in 2,590. That run was not part of ``make model``, for time,
because it would have added 62 s to a whole that then took 259 s.

No counterexample was found against the message and pipeline protocol as
specified. The allocator check found one against its first draft, which
expected the first pass to prefer a partition's urgent port over its first
choice, and this became decision D4.

6.2 Must-fail runs
------------------

Each run below sets a fault (``FAULT``), the rules of an earlier release or a
stricter check in a copy of the model and must stop on the check named. The
shared-port runs r12 to fill and three_r20 run on the single-stage allocator
(``ALLOCATOR`` 20), as they did before the two-stage allocator, and f6 and
f8 inject faults into the two-stage allocator.

.. table:: Must-fail runs

   ========  ===========  ============================================  ==============================
   Model     Run          Change                                        Check that fails
   ========  ===========  ============================================  ==============================
   message   1            count reloaded at port enable                 credit conservation
   message   2            stored beats flushed at port disable          every granted beat has a
                                                                        stored beat
   message   3            grant without a counted beat                  every granted beat has a
                                                                        stored beat
   message   4            credit return dropped while disabled          credit conservation
   message   5            grant waits for two stored beats              progress while beats wait
   message   5            same, progress invariant removed              the slice drains (liveness)
   message   6            grant served from the list tail               tagged beat overtook
   pipeline  1            eligibility from a flag a cycle late          eligibility lags the count
   pipeline  2            count lowered at the partition grant          every beat count has a
                          register                                      stored, ungranted beat
   pipeline  3            partition 1 skips the macro stage             two stations hold one port
   pipeline  4            fill picks made by each partition alone       one port granted to two
                                                                        partitions
   pipeline  5            grantable up to a count of 2 inclusive        outstanding count above the
                                                                        port credit
   pipeline  6            grantable only with two stored beats          progress while beats wait
   pipeline  7            port list read from its tail                  later beat overtook
   shared    r12          release 1.2 (``RELEASE`` and ``FILL_RULE``    a port stays busy during a
                          12), two partitions                           turn (DR-29)
   shared    a2           attempt A2 (``RELEASE`` 13, ``FILL_RULE``     a port stays busy during a
                          12), three partitions, four ports             turn, port of three
                                                                        partitions (DR-35)
   shared    f1           per-port pointer stays on the first-pass      a kept first choice is
                          winner, two partitions                        served within one rotation
   shared    f2           ``gnt_keep`` also for a loss to an urgent     a kept first choice is
                          first choice, three partitions                served within one rotation
   shared    f3           turn kept on ``gnt_keep`` alone and no        wait of a queue
                          aging, three partitions, two ports
   shared    f4           turn kept on ``gnt_keep`` only while no       a port stays busy during a
                          other queue waits, also when another port     turn (DR-29)
                          was granted, two partitions
   shared    f5           no aging, three partitions, three ports,      wait of a queue
                          turn check removed
   shared    fill12       release 2.0 scheduler with the fill of        fill pass of release 2.0
                          release 1.2, three partitions
   shared    fill         fill check in the earlier wording of the      fill pass of release 2.0
                          specification (``FILL_CHECK`` 2), three
                          partitions, four ports
   shared    three_r20    release 2.0, three partitions, three ports    a port stays busy during a
                                                                        turn (DR-49)
   shared    f6           first pass takes the smaller lag first, two   a kept first choice is
                          partitions                                    served within the lag bound
   shared    f8           a trade does not yield to a displacement,     one partition per port after
                          three partitions                              the moves
   ========  ===========  ============================================  ==============================

The shared-port runs of the same ``make model`` stopped as the table below
gives. The message and pipeline runs took 2 s or less each and stopped on
their checks as before.

.. table:: Shared-port must-fail runs

   ======================  ========  =====  ==================================================
   Run                     States    Time   Message
   ======================  ========  =====  ==================================================
   shared_ports_r12        59,373    1 s    port left idle during a turn
   shared_ports_a2         86,240    4 s    port of three partitions left idle during a turn
   shared_ports_f1         33,500    0 s    kept first choice not served within one rotation
   shared_ports_f2         37,136    1 s    kept first choice not served within one rotation
   shared_ports_f3         21,664    1 s    queue waited past its bound
   shared_ports_f4         75,461    1 s    port left idle during a turn
   shared_ports_f5         287,548   8 s    queue waited past its bound
   shared_ports_fill12     30,675    1 s    waiting partition left without a port
   shared_ports_fill       28,755    1 s    waiting partition left without a port
   shared_ports_three_r20  83,801    3 s    port left idle during a turn
   shared_ports_f6         99,509    2 s    kept first choice not served within the lag bound
   shared_ports_f8         76,656    3 s    moves granted one port to two partitions
   ======================  ========  =====  ==================================================

Run a2 is attempt A2 as built, its scheduler rule with the fill pass of
release 1.2. The same rule passes at two partitions, where its counterexample
cannot occur. Run f2 shows why ``gnt_keep`` is withheld behind an urgent first
choice: a partition kept on a port that an urgent stream holds is never served
by the rotation, which is the case of finding DR-30. Run fill12 fails at
three partitions on the offers that release 2.0 changed: two waiting
partitions hold beats for both free ports, and the ranking over all
partitions offers both ports to the same one.

Runs f3 and f4 take away the two halves of the condition under which release
2.0 keeps a turn lost to an equal. Run f3 is the first form of the rule,
which kept the turn on every ``gnt_keep`` and had no aging. Partition 0 is
backlogged on ports 0 and 1, partition 1 on port 0 and partition 2 on port 1,
at quanta of 2 and 1. Partition 0 keeps its turn on port 0 at every loss to
partition 1, port 1 goes to partition 2's first choice in every cycle, and
partition 0's queue of port 1 is never granted again (the run may stop with
the partitions in other roles). Release 2.0 passes at
the same size, because the waiting queue of port 1 ends the turn, and aging
alone ends it too, so run f3 leaves out both (section 6.3). Run f4 keeps the
turn only while no other queue waits, even when the fill pass granted the
partition another port. At two partitions the partition then gives up its
turn on a shared port whenever its other queue holds deficit, and the port
idles as in finding DR-29. Run fill keeps the fill statement in the wording
that the specification had before, that each waiting partition gets a port
whenever as many free ports hold beats of all of them, and shows why it was
narrowed.

Run f5 takes aging away from release 2.0 at three partitions and three ports
and stops in the setting of the first finding of section 6.3, after 41 cycles
without a grant (bound 40), in the loop of two cycles described there. The
turn check is taken out of that run, because the second finding of section
6.3 stops the checker after 11 cycles, long before any wait reaches its
bound. Run three_r20 is that finding, ``shared_ports_three`` on release 2.0.

Run f6 reverses the order of the lags in the first pass. Quanta are 2, 1 and
1, partition 0 is backlogged on port 1 alone and partition 1 on ports 1 and
2. Both ask for port 1 from cycle 2. Partition 0 wins it in every
allocation, partition 1 is told ``gnt_keep`` and served port 2 by the fill
pass, and its lag on port 1 rises to 7 and stays there. The run stops at the
ninth kept loss in a row.

Run f8 lets a trade go ahead beside a displacement. Quanta are 2, 1 and 1,
partitions 0 and 1 are backlogged on ports 0 and 1 and partition 2 on ports
0 to 2. In cycle 10 the passes leave partition 1 without a grant, partition
0 on port 0 and partition 2 on port 1. Partition 1 trails partition 2 on
port 1 and displaces it to port 2, while partitions 0 and 2 trail each other
on each other's ports and trade, so port 1 goes to partitions 0 and 1.

6.3 Findings on release 2.0
---------------------------

Release 2.0 now ages losing marks (Spica-QRS specification, section 3.7).
That closes the first of the two findings that earlier runs left open at
three partitions and three ports. The second (DR-49) remains on release
2.0, and run three_r20 keeps it. The two-stage allocator passes
``shared_ports_three`` (section 6.4). Both cases were run on
the RTL, in a simulation of the partitions' schedulers and the allocator with
the grant registers of the slice, every queue backlogged from its channel's
start and prompt masters. The three channels were started at every offset of
0 to 5 cycles from each other (216 starts), and each start ran for 6,000
cycles. That simulation is not kept in the repository, and the testbench
cases of section 7 stand in for it. It was run before the partition took the
uncapped arrival refill, and its figures in this section and in section 7
have not been repeated since. The table below gives them for the RTL before
and after aging.

.. table:: RTL starts before and after aging

   ==================================================  ==============  ===========
   Figure                                              Without aging   With aging
   ==================================================  ==============  ===========
   first finding: starts in which a queue waits more   22 of 216       0 of 216
   than 40 cycles
   first finding: longest wait of partition 0's queue  no grant in     9 cycles
   of port 1                                           5,000 cycles
   second finding: starts in which port 1 idles        8 of 216        8 of 216
   during a turn, at most once each
   ==================================================  ==============  ===========

The first finding, now closed, was a queue starved behind a kept turn.
Partition 0 is backlogged on ports 0, 1 and 2, partition 1 on port 0 alone
and partition 2 on ports 1 and 2, at quanta of 2, 1 and 1. Partition 0's
pointer rests on port 0, which it wins in every second cycle against
partition 1. In the other cycle it loses port 0 to an equal and the fill pass
grants it port 2, so it keeps the turn because another port was granted.
Partition 2 sends port 1 as its first choice in exactly those cycles, so port
1 is never free while partition 0 waits. Without aging partition 0's queue of
port 1 keeps the losing mark of its last loss, each time the deficit of port
0 is spent a new round refills it, and the pointer never leaves port 0. With
aging the queue is aged at the first new round that finds it ungranted with
deficit and loses its mark at the second. It then holds deficit without a
mark, so no new round starts, and the pointer moves on to port 1 once the
deficit of port 0 is spent. The model passes the wait check at this size
(section 6.1), and run f5 shows the starvation again without aging.

The queue is now served, but the RTL divides partition 0's grants evenly
over its three ports (0.33 of the cycles each) and gives partition 1 0.67 of
port 0. It does so in every start with aging and in every start without it
that does not starve. The division of the Spica-QRS interface specification
(section 4.4) gives partition 0 0.5, 0.25 and 0.25 on ports 0, 1 and 2 and
partition 1 0.5 of port 0. The RTL misses the share tolerance of 0.08 on each
of partition 0's queues and the rate tolerance of 0.05 on partition 1. The
model does not measure rates (section 5), and this stays open for the
testbench case of section 7.

The second finding, still open, is a port left idle for a cycle after a turn
is given up. ``shared_ports_three`` stops on it in the setting below, or in
the same setting with the partitions in other roles (in the run of section
6.1, partition 0 on ports 0 and 2, partition 1 on ports 1 and 2 and
partition 2 on ports 0 and 1). The RTL with aging followed the model's
trace cycle by cycle in both, and the model with the uncapped arrival refill
gives the same first choices and grants in them. Partition 0 is backlogged
on ports 1 and 2, partition 1 on ports 0 and 1 and partition 2 on ports 0
and 2, at quanta of 2, 2 and 1. The table gives the first choice and the
grant of each partition in the last allocations, with L for ``gnt_lost``
and K for ``gnt_keep``.

.. table:: Turn given up at three partitions and three ports

   =====  =============  =============  =============  ==========
   Cycle  Partition 0    Partition 1    Partition 2    Idle port
   =====  =============  =============  =============  ==========
   6      1, granted 1   1, none (LK)   0, granted 0
   7      1, granted 2   1, granted 1   0, granted 0
          (LK)
   8      1, granted 1   1, none (LK)   0, granted 0
   9      2, granted 2   1, granted 1   0, granted 0
   10     2, granted 2   0, granted 0   0, none (LK)   1
   =====  =============  =============  =============  ==========

Partition 1 loses port 1 to partition 0 in cycle 6, is granted no other port
and still holds deficit on port 0, so it gives up its turn on port 1 as the
rule asks. Its first choices of cycles 7 to 9 were made before it saw the
loss. Its next first choice is port 0, in cycle 10, and in that allocation
partition 0 asks for port 2 and partition 2 for port 0 as well. Port 1 idles
although partition 1 asked for it in the cycle before and still shows deficit
on it.

With the capped refill the idle cycle was an effect of the start alone. The
copy of the model that counts such cycles stopped at the second in some
setting and passed at the third, with as many states (1,148,338) as the copy
without the turn check. With quanta of 2 on every port and partition 0 on
ports 0 and 1, partition 1 on ports 1 and 2 and partition 2 on ports 0 and
2, 78 of the 216 starts idled a port during a turn on that RTL, at most twice
in a start. In a common start the second idle cycle was cycle 119, as in the
counting copy of the model. No start of either setting idled a port during a
turn after cycle 1,000, and aging changed none of these figures.

With the uncapped arrival refill the idle cycle comes back for good in some
settings, since the counting copy now stops at the third and at the 32nd
(section 6.1). It reaches the 32nd with quanta of 2 on every port and
partition 0 backlogged on ports 0 and 1, partition 1 on ports 0 and 2 and
partition 2 on ports 1 and 2. There port 0 idles during a turn in cycle 182
and then twice in every 393 cycles (cycles 396, 575, 789 and so on), while
the states of that start repeat after 2,457 cycles. With the capped refill
the same start repeats after 129 cycles and idles no port during a turn. The
table gives the allocations up to the first idle cycle.

.. table:: Turn given up in the repeating cycles

   =====  =============  =============  =============  ==========
   Cycle  Partition 0    Partition 1    Partition 2    Idle port
   =====  =============  =============  =============  ==========
   178    0, granted 0   0, none (LK)   2, granted 2
   179    1, granted 1   0, granted 0   2, granted 2
   180    1, granted 1   0, granted 0   2, granted 2
   181    1, none (LK)   0, granted 0   1, granted 1
   182    1, granted 1   2, granted 2   2, none (LK)   0
   =====  =============  =============  =============  ==========

Partition 1 loses port 0 to partition 0 in cycle 178 and is granted no other
port. The pick that sees the loss, in cycle 180, starts a new round, which
refills the queue of port 0 to its quantum, and gives up the turn, because
the queue of port 2 holds deficit. The first choices of cycles 179 to 181
were made before that pick and are granted. In cycle 182 partition 1 asks
for port 2 and partition 0 for port 1, so port 0 idles although partition 1
asked for it in the cycle before and still shows deficit on it. This setting
has not been run on the RTL.

The idle cycle contradicts the sentence of the Spica-QRS specification
(section 3.7) that partitions backlogged on one port leave it idle only
between turns, and the turn check of section 3.2. Either both must allow the
idle cycle after a turn that is given up, or the rule must not give up a turn
when that leaves its port idle.

With aging the condition under which a turn is kept is no longer needed for
the wait check. A copy of the model that keeps the turn on every
``gnt_keep`` and ages losing marks passes every check at every size of
section 3.2, the turn check included (section 6.1). A copy of the RTL with
that rule idled no port during a turn in any start of the two settings above,
and no queue waited more than 40 cycles in the settings of runs f3 and f5. The
same rule without aging starves a queue in 32 of the 216 starts of run f3's
setting. That rule is a candidate fix for the second finding. It removes the
condition that release 2.0 added against the starvation of run f3 and
changes the scheduler rule of the specification, so it needs a design review
before the RTL takes it.

In the setting of the second finding the RTL also gives partition 1 0.82
beats per cycle and leaves port 2 busy in 0.82 of the cycles, against 1.0 for
both by the division. The figures are the same with aging and without it,
and with the turn kept on every ``gnt_keep``. The model does not measure
rates (section 5).

6.4 Two-stage allocator
-----------------------

The two-stage allocator passes every check of section 3.2 at two partitions
and three ports, three partitions and two or three ports, and, by hand,
three partitions and four ports at quanta of 1. In ``shared_ports_three`` no
port idles during a turn except where a move took the turn's partition off
it, so the case of finding DR-49 does not occur. No partition gives up a
turn for another queue at any of these sizes, which is how DR-49 began. The
model does not measure how busy the ports are, so the fraction of 0.95 of
the interface specification (section 4.4) stays with the testbench.

Three results change what the documents of the interface must say.

* A steer leaves the port of a turn idle for a cycle by rule, while the
  partition is served on a less-served flow and keeps its turn. The sentence
  of the Spica-QRS specification (section 3.7) that partitions backlogged on
  one port leave it idle only between turns must allow that cycle, and the
  turn check of section 3.2 allows it.
* The port's pointer no longer serves a kept first choice within the next
  wins of the port, as section 4.3 of the interface specification promises
  with ``gnt_keep``. The partition that trails further goes first, and a
  kept first choice can lose 8 allocations in a row at two partitions and 16
  at three. At four partitions the bound of the model's argument is 24.
* ``gnt_lost`` without ``gnt_keep`` always sets the outranked mark as well,
  so aging never drops a losing mark. A queue that lost to an urgent first
  choice keeps its mark until it is granted. Aging was added against a kept
  turn that starved a losing queue (first finding above), and a loss to an
  equal now sets no mark, so ``shared_ports_three``, which holds the setting
  of that finding, still passes the wait check.

7 Testbench cases
=================

Each counterexample of section 6 is turned into a testbench case at the slice
ports. The table gives the trace that the checker printed and the case. The
cases of the shared-port model are specified here but not yet written into
the bench, and ``+test=shared_ports`` covers the cases of findings DR-29 and
DR-35 in the meantime. A run on 4 threads may print another trace of the same
length than the one given.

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
   * - shared r12
     - Quanta 1, partition 0 backlogged on ports 0 and 1, partition 1 on
       ports 0 to 2. Both ask for port 1 from cycle 2 and share it.
       Partition 1 sees a miss, passes its pointer on to port 2 with deficit
       left on port 1, and partition 0's turn on port 1 ends. In cycle 7
       partition 0 asks for port 0 and partition 1 for port 2, both are
       granted, and port 1 idles although partition 1 asked for it in the
       cycle before and still shows deficit on it.
     - Channels 0 and 1 backlogged from an idle slice on ports 0 and 1 and on
       ports 0 to 2, quanta 1, prompt masters and no urgency. Port 1 carries
       a beat in every cycle in which a channel shows positive deficit on it
       and asked for it in the cycle before, and the grants of each channel
       match the reference model's scheduler from the first cycle on.
   * - shared a2
     - Quanta 1, partitions 0 and 1 backlogged on ports 1 to 3, partition 2
       on ports 0 and 1. All three ask for port 1 from cycle 2. Partition 2
       loses it twice and passes its pointer on with deficit left, while the
       turns of the others end. In cycle 8 the partitions ask for ports 2, 3
       and 0, each is granted its first choice, and port 1 idles.
     - Three channels share port 4 at quantum 8, each with a port of its own
       at quantum 1, prompt masters. Port 4 is busy in at least 0.95 of the
       cycles and each channel's grants of it are within 0.05 of a third.
   * - shared f1
     - Quanta 1, both partitions backlogged on one port alone. Both ask for it
       from cycle 2. After one win of partition 1, partition 0 wins it in two
       allocations in a row while partition 1 is told ``gnt_keep``.
     - Channels 0 and 1 backlogged on one port, quanta 1, prompt masters.
       After the first beat of each channel, the port takes a beat of each
       channel in every two cycles.
   * - shared f2
     - Partition 0 sends an urgent stream on port 0, and another partition
       is backlogged on port 0. The urgent first choice wins port 0 in every
       cycle and the other partition is told ``gnt_keep`` three times in a
       row, so it keeps its turn on a port that the rotation never gives it.
     - Channel 1 sends bursts on port 4 that are overdue on arrival, channel
       0 is backlogged on ports 4 and 5 at 8:8 and channel 2 on port 5 alone
       (finding DR-30). Channel 0 gets 0.5 beats per cycle within 0.05, all
       of them on port 5.
   * - shared fill12
     - Quanta 1, partition 0 urgent on port 1 and backlogged on port 2,
       partitions 1 and 2 on ports 0 to 2. All three ask for port 1, which
       the urgent first choice takes. Ranked over all partitions, both free
       ports are offered to partition 1 and partition 2 waits.
     - Covered by the next case.
   * - shared fill
     - See section 6.2.
     - Three channels wait in one cycle, with three free ports that hold
       beats of all of them and no other free port. Each is granted. A
       fourth free port that only some of them can take may leave one
       waiting, as the specification allows (section 4.2).
   * - shared f3
     - Quanta 2 and 1, partition 0 backlogged on ports 0 and 1, partition 1
       on port 0 and partition 2 on port 1. Partition 0 keeps its turn on
       port 0 at every loss to partition 1, and its queue of port 1 gets no
       grant after cycle 4.
     - Channels 0, 1 and 2 backlogged in that pattern on ports 4 and 5 at
       quanta 2 and 1, prompt masters, the channels started at every offset
       of 0 to 5 cycles from each other. Channel 0's queue of port 5 gets a
       beat within 2 x quantum / expected rate + 32 cycles (36 cycles) after
       each of its beats. Its share of port 5 is not asserted: the RTL gives
       it 0.25 of the port against 0.5 by the division, because both of its
       ports are another channel's only port.
   * - shared f4
     - Quanta 4, 2 and 1, partition 0 backlogged on ports 0 and 1,
       partition 1 on ports 0 to 2. Partition 1 loses port 1 to partition 0,
       is granted port 0 and passes its pointer on to port 2 with deficit
       left on port 1. Port 1 idles in cycle 8 while both partitions take
       other ports.
     - Covered by the case of run r12, with the grants of each channel
       matched against the reference model's scheduler.
   * - shared f5, shared three
     - See section 6.3, first finding (closed): partition 0 on ports 0 to 2,
       partition 1 on port 0 and partition 2 on ports 1 and 2, quanta 2, 1
       and 1. Without aging, partition 0's queue of port 1 gets no grant
       after cycle 4.
     - Channels 0, 1 and 2 backlogged in that pattern on ports 0 to 2 at
       quanta 2, 1 and 1, prompt masters, the channels started at every
       offset of 0 to 5 cycles from each other. Channel 0's queue of port 1
       gets a beat within 40 cycles after each of its beats and 0.25 of the
       port within 0.05. The RTL with aging meets the wait in every start but
       gives the queue 0.33 of the port, so the case fails on the share
       (section 6.3). On ports 4 to 6 the RTL without aging starved in none
       of the 216 starts, so the case uses ports 0 to 2.
   * - shared three_r20
     - See section 6.3, second finding: partition 0 on ports 1 and 2,
       partition 1 on ports 0 and 1 and partition 2 on ports 0 and 2, quanta
       2, 2 and 1. Port 1 idles in cycle 10 after partition 1 gave up its
       turn on it.
     - Channels 0, 1 and 2 backlogged in that pattern on ports 0 to 2 at
       quanta 2, 2 and 1, prompt masters, from an idle slice. The grants of
       each channel match the reference model's scheduler from the first
       cycle on. Whether port 1 may idle in that cycle is the open point of
       the finding. On ports 4 to 6 the RTL idles no port from a common
       start, and a port in 1 of the 216 starts, so the case uses ports 0
       to 2. The setting of section 6.3 in which the idle cycle repeats
       (channel 0 on ports 0 and 1, channel 1 on ports 0 and 2, channel 2
       on ports 1 and 2, quanta of 2) is run the same way for 2,000 cycles.
   * - shared f6
     - Quanta 2, 1 and 1, partition 0 backlogged on port 1 alone, partition 1 on ports
       1 and 2. With the smaller lag first, partition 0 wins port 1 in every
       allocation and partition 1 is told ``gnt_keep`` nine times in a row.
     - Channel 0 backlogged on port 4 alone and channel 1 on ports 4 and 5,
       quanta 1, prompt masters, from an idle slice. Channel 1 gets 0.5 of
       port 4 within 0.05 and a beat of port 4 within 2 x quantum / expected
       rate + 32 cycles (36 cycles) after each of its beats there.
   * - shared f8
     - Quanta 2, 1 and 1, partitions 0 and 1 backlogged on ports 0 and 1,
       partition 2 on ports 0 to 2. A displacement and a trade in one cycle
       both give port 1 away (section 6.2).
     - Channels 0 and 1 backlogged on ports 4 and 5 and channel 2 on ports 4
       to 6 at quanta 2, 1 and 1, prompt masters, the channels started at
       every offset of 0 to 5 cycles from each other. No port carries two
       beats in one cycle, and every beat arrives once, in order.
