.. ===========================================================================
.. interface.rst
.. Spica-QRS ports, registers and ordering rules
.. ===========================================================================

==========================
Spica-QRS interface
==========================

1 Overview
==========

Spica-QRS is the read-return scheduler of one memory slice. It takes read
replies from four channel controllers, stores each beat in the bank of its
traffic class and returns the beats to eight master ports. This document gives
everything that can be seen at the ports and registers of the slice
(``spica_qrs``) and of its hardened channel partition (``spica_chan``). All
numbers that a testbench needs are given here once.

Every port is synchronous to ``core_clk`` except the ``apb_`` ports, which are
synchronous to ``apb_pclk``. The two clocks are asynchronous. Every output is
driven from a flop, except ``chn_rready``, which is also gated by its
partition's reset, so that it falls in the cycle in which that reset falls. A
cycle is one period of ``core_clk``.

The package ``spica_pkg`` holds the sizes used below.

.. table:: Sizes

   ==================  =======  ==============================================
   Name                Value    Meaning
   ==================  =======  ==============================================
   ``PORTS``           8        master ports
   ``CHANNELS``        4        channel partitions
   ``SLOTS``           64       beat slots per class and partition
   ``DESCRIPTORS``     32       bursts stored per class and partition
   ``MAX_BURST``       16       longest burst in beats
   ``PORT_CREDIT``     32       beats a master port buffers
   ==================  =======  ==============================================

2 Slice ports
=============

2.1 Port list
-------------

The slice has the ports below. ``n`` is a channel (0 to 3) and ``m`` a master
port (0 to 7).

.. table:: Slice ports

   ===================  =====  =====  ==========================================
   Port                 Dir    Width  Function
   ===================  =====  =====  ==========================================
   ``core_clk``         in     1      core clock, 900 MHz
   ``core_rst_n``       in     1      core reset, active low, asynchronous
   ``chn_rvalid``       in     1      reply beat valid
   ``chn_rready``       out    1      reply beat accepted
   ``chn_rdata``        in     128    reply data
   ``chn_rside``        in     32     reply sideband (table below)
   ``mm_valid``         out    1      beat valid
   ``mm_data``          out    128    beat data
   ``mm_id``            out    11     transaction ID
   ``mm_last``          out    1      last beat of the burst
   ``mm_err``           out    1      error reported by the controller
   ``mm_chan``          out    2      channel that delivered the beat
   ``mm_credit``        in     1      one buffer entry freed
   ``apb_pclk``         in     1      APB clock, 100 MHz
   ``apb_presetn``      in     1      APB reset, active low, asynchronous
   ``apb_psel``         in     1      APB3 select
   ``apb_penable``      in     1      APB3 enable
   ``apb_pwrite``       in     1      APB3 write
   ``apb_paddr``        in     12     APB3 byte address
   ``apb_pwdata``       in     32     APB3 write data
   ``apb_prdata``       out    32     APB3 read data
   ``apb_pready``       out    1      APB3 ready
   ``apb_pslverr``      out    1      APB3 error
   ``tb_count``         out    16     time base
   ``scan_en``          in     1      scan shift enable
   ``test_mode``        in     1      test mode, bypasses reset synchronizers
   ``scan_in``          in     20     scan chain inputs
   ``scan_out``         out    20     scan chain outputs
   ===================  =====  =====  ==========================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0.

2.2 Reply sideband
------------------

The controller packs each beat's sideband as follows. Port, ID and deadline
are the same on every beat of a burst.

.. table:: Reply sideband

   ==========  ===========  ==============================================
   Bits        Field        Meaning
   ==========  ===========  ==============================================
   [2:0]       port         master port of the burst
   [13:3]      id           transaction ID
   [29:14]     deadline     time base value by which the burst is due
   [30]        last         last beat of the burst
   [31]        err          error for this beat
   ==========  ===========  ==============================================

Ports 0 and 1 are display (hard real-time class), ports 2 and 3 camera (soft
real-time class) and ports 4 to 7 compute (best-effort class).

2.3 Channel reply link
----------------------

A beat moves at a rising edge of ``core_clk`` at which ``chn_rvalid`` and
``chn_rready`` are both high. The controller must follow these rules.

* Once ``chn_rvalid`` is high it stays high, with data and sideband stable,
  until the beat moves.
* A burst has 1 to 16 beats, and only its final beat has ``last`` set. The
  beats of one burst are consecutive transfers on the link, so bursts never
  interleave on one link. ``chn_rvalid`` may drop between beats of a burst.
* The deadline lies between 16,384 cycles behind and 32,767 cycles ahead of
  ``tb_count`` when the first beat moves.
* After a core reset, and whenever channel ``n`` is disabled in ``CHAN_EN``,
  the controller must have discarded every reply to a request made before,
  including the rest of a partly sent burst, before software enables the
  channel.
* Software clears a channel's bit in ``CHAN_EN`` during operation only while
  its controller has no reply outstanding. To stop a channel in the middle of
  a burst, a core reset is used.

``chn_rready`` is low during core reset, while the channel is disabled, and
while the partition's two-entry ingress buffer is full. The buffer drains one
beat per cycle while the beat's class bank has a free slot and, for the first
beat of a burst, a free descriptor. A full class stalls the whole link.
Clearing a channel's enable stops only its link, and the beats that its
partition already stores are still delivered.

2.4 Master port link
--------------------

Each master port receives beats on a credit-based link with no ready signal.
A beat is delivered in every cycle in which ``mm_valid`` is high. The master
holds a buffer of ``PORT_CREDIT`` beats and pulses ``mm_credit`` high for one
cycle for each entry that it frees. Several freed entries take several cycles.

The slice keeps an outstanding count per port. The count rises by one at each
beat granted to the port and falls by one at each credit pulse, and never goes
below 0. It is never reloaded, not by a core reset and not by a port enable. A
port is granted only while it is enabled and its count is below
``PORT_CREDIT``, so the master's buffer never overflows. A credit pulse that
meets a count of 0 is dropped.

Software enables a port only while its master's buffer is empty. After a core
reset the count restarts at 0, so the master must restart its link with the
slice (its buffer empty and no credit still to return).

The ordering rules at a master port are these.

* The beats of one burst leave in order, with ``last`` on the final beat.
* Bursts that one channel holds for a port leave in the order in which their
  first beats arrived.
* Beats of bursts from different channels may interleave at a port, beat by
  beat. ``mm_chan`` gives the channel of each beat, so a master that reuses an
  ID across channels separates the bursts by ``mm_id`` and ``mm_chan``.
* At most one beat leaves a port per cycle.

2.5 Latency
-----------

On an idle slice with credits available, the first beat of a reply leaves the
master port 10 cycles after the cycle in which it moved on the channel link.
The specification's bound is 11 cycles. Later beats of a burst that arrive
back to back leave back to back.

3 Registers
===========

3.1 Access
----------

The register file is an APB3 slave. Every register is 32 bits wide at a
word address. ``apb_pready`` is low until the core domain has decided the
access. At the rated clocks an access has four wait states, except the first
access after an APB reset that dropped one (section 5). Bits that the table
below does not list read 0 and ignore writes.

An access ends with ``apb_pslverr`` high, and without effect on any register,
when any of these holds:

* the address is not in the table or not word aligned,
* it writes a read-only register,
* the core domain is in reset when it decides the access.

A read that ends in error returns 0.

3.2 Register map
----------------

The table lists every register. Addresses are byte addresses.

.. table:: Register map

   ===========  =======  ======  ==========  ==========================================
   Address      Name     Access  Reset       Fields
   ===========  =======  ======  ==========  ==========================================
   0x000        ID       RO      0x51530100  [31:0] block identifier
   0x004        PORT_EN  RW      0x0         [7:0] port enables, bit m for port m
   0x008        CHAN_EN  RW      0x0         [3:0] channel enables, bit n for channel n
   0x00C        TIME     RO      0x0         [15:0] time base
   0x040 + 4m   QUANTUM  RW      0x10        [7:0] DWRR quantum of port m in beats
   0x060 + 4m   THRESH   RW      0x0         [15:0] urgency threshold of port m in
                                             cycles
   0x080 + 4m   OUTSTD   RO      0x0         [5:0] outstanding count of port m
   0x0C0 + 4n   OCCUPY   RO      0x0         [6:0], [14:8], [22:16] slots in use by
                                             classes 0, 1 and 2 of channel n
   0x0D0 + 4n   DESCUSE  RO      0x0         [5:0], [13:8], [21:16] descriptors in
                                             use by classes 0, 1 and 2 of channel n
   ===========  =======  ======  ==========  ==========================================

A quantum of 0 acts as 1. Status registers (TIME, OUTSTD, OCCUPY, DESCUSE)
give a value sampled at most four cycles before the access is decided.

4 Scheduling
============

4.1 Slack and urgency
---------------------

Each partition keeps, for each port, the burst at the head of its queue. The
slack of that burst is

  slack = (deadline - time base, taken modulo 2^16 as a signed value)
          - remaining beats

in cycles, computed 18 bits wide with saturation. Until the burst's last beat
has arrived, its remaining beats count as 16 minus the beats already granted.
A queue is urgent when its slack is below its port's threshold. The
threshold is unsigned and the slack signed, so a negative slack is always
below it. A burst that is overdue (a negative deadline difference) stays
urgent until its last beat is granted, and a burst that has been stored for
long enough to be overdue before it reaches the head is urgent from the cycle
it becomes head. The time base that a partition compares is at most two cycles
behind ``tb_count``, and the urgent mask reaches the spine one cycle after the
compare. A new quantum or threshold reaches the partition's flops one cycle
after the register write is done.

4.2 Pick in the partition
-------------------------

Each partition runs a deficit-weighted round robin (DWRR) over its eight port
queues. A queue takes part only while it holds a beat that the spine has not
granted yet and its port's credit flag from the spine is set. Urgent queues
come first, round robin among them. Otherwise the round-robin pointer rests on
a queue while its deficit is positive. On arrival at a queue the deficit grows
by the quantum, but never above the quantum. Each grant that reaches the
partition charges one beat to its port, whichever pass granted it, and a
deficit never falls below minus the largest quantum. A first choice that the
spine does not grant passes the pointer on to the next queue and keeps its
deficit, unless the spine returns ``gnt_keep`` with the grant (section 4.3)
and the partition was granted another port in that cycle or holds no other
queue that it could send with a positive deficit. The first choice then lost
its port to an equal or was moved to another port by the spine, and the
pointer keeps its turn on the queue. A miss marks the queue as losing when
the spine returns ``gnt_lost``, that is when another partition's urgent
first choice took the port. A miss for the partition's own credit or for a
beat already granted marks nothing. When only queues that
keep losing still hold deficit, every queue's deficit grows by its quantum,
capped at the quantum, and a new round starts. The pointer's next arrival at
a queue that a new round has refilled adds the quantum without the cap, while
the queue has held beats since. An arrival in a cycle that starts a new round
takes the round's capped refill and then the quantum without the cap. A
deficit stays within two quanta.

The partition sends its pick every cycle as its first choice, together with
the mask of its urgent queues and the mask of queues whose deficit is
positive. It raises the hold bit of a class while that class's forced
deadline scrub waits for the descriptor read port (the Spica-QRS specification, section 3.7).

A backlogged port's share of its partition's grants stays within 0.05 of its
quantum over the sum of the backlogged ports' quanta, and within 0.08 among
the grantable ports while the partition's first choice keeps losing its port
to another partition.

4.3 Allocation in the spine
---------------------------

For each partition and port the spine counts the beats stored and not yet
granted. A port is grantable for a partition while that count is above 0, the
port is enabled, its outstanding count is below ``PORT_CREDIT`` and the
partition does not hold the port's class. The allocator works in two stages
of one cycle each and gives at most one grant per partition and at most one
partition per port. An allocation in its second stage has taken its beats
and credits already, so the next first stage needs a beat and a credit
beyond its grants.

The spine keeps two records of past grants.

* Port lag: for each port, how far each partition with beats for the port
  trails the partition that the port served most, from 0 to 7. A grant to a
  partition with a lag lowers its lag by one. A grant to a partition with lag
  0 raises by one the lag of every other partition with beats for the port.
* Flow service: for each partition and port a count that each grant raises by
  2048 divided by the port's quantum (a quantum of 0 counts as 1), rounded. A
  new quantum takes effect within 112 cycles. In the cycle after a grant, the
  partition's other flows are raised to at least 4096 below the flow served.
  A flow is less served than another of its partition when its count is
  lower, compared on the count's upper eight of 14 bits.

The first stage makes two passes.

* First pass: each port goes to one of the partitions whose first choice it
  is and for which it is grantable, an urgent one first, then the one with
  the larger lag on the port, then by the port's round-robin pointer over
  partitions, which moves past the winner.
* Fill pass: each partition still without a grant gets a grantable port that
  no other grant holds, urgent ports first, then ports with positive deficit,
  then its least served flow, in an order that rotates every cycle. Free
  ports are offered to the waiting partitions in turn, so that each of them
  gets a port whenever every free port holds beats of all of them.

The second stage moves grants of the first stage, at most one of each kind
below in a cycle. No move takes a partition off a port on which it is urgent,
and a partition moved onto a pair that the first stage did not grant needs a
second beat there and a second credit at the port.

* Displacement: a partition left without a grant takes a port from a
  partition that holds it without contest or by the fill pass and that it
  trails there, when that holder can move to an open port that it may take,
  one with positive deficit first, then the lowest. The partitions are tried
  in order from the fill turn, and the lowest such port is taken.
* Steering: a partition whose port no other first choice named moves to an
  open port that another partition holds beats for, where its flow is less
  served than on its present port, or at most one quantum (2048) more served
  while it trails on the open port and no other partition holds beats for its
  present port. It takes its least served such port. The partitions are tried
  in order from two after the fill turn.
* Trade: two partitions exchange their ports when each trails the other on
  the other's port. The pairs are tried in an order that rotates with the fill
  turn.

Steering yields to a displacement that involves the same partition or port,
and a trade yields to either.

A grant is binding. The beat leaves the partition 3 cycles after the grant
reaches it, and the master port 2 cycles after that.

The spine returns the outcome of each partition's first choice with the grant,
also in a cycle without ``gnt_valid``. ``gnt_lost`` is set when the first
choice was grantable and another partition's urgent first choice took the
port. ``gnt_keep`` is set when the first choice was grantable and the
partition was not granted it for any other reason: it lost the port to an
equal, or a move of the second stage took it off the port. The two are never
set together. A miss for a hold, for missing credit or for a beat already
granted sets neither.

4.4 Shared master ports
-----------------------

Partitions whose queues for one master port hold beats at the same time share
that port. Over a window of 10,000 cycles or more in which the backlogged
queues, the quanta and the masters' credit rates stay fixed, the grants are
divided as follows.

Each backlogged queue that is not urgent is a flow from its partition to its
port, weighted by the port's quantum (a quantum of 0 counts as 1). A partition
carries at most one beat per cycle. A port carries at most its capacity, the
lesser of one beat per cycle and the rate at which its master returns
credit. Urgent queues are served first, and their beats come off the
capacities of their partitions and ports. The expected rates are the weighted
max-min fair division of what remains. The rates of all flows rise together
in proportion to their weights, and the flows of a partition or a port stop
rising once it is full, until no flow can rise.

So a port that several partitions' flows oversubscribe is divided evenly
among them (the quanta are registers of the slice, equal for every
partition), a partition that needs less of it than its even share gets what
it needs, and each partition's quanta divide its remaining cycles among its
other ports. A partition alone gets its nominal shares (section 4.2), and a
partition whose first choice loses to another partition's urgent stream gets
the division of what the stream leaves.

The division holds within the tolerances of the table below, in windows that
leave out the cycles in which a partition backlogged on the port holds the
port's class (``req_hold``).

.. table:: Shared-port tolerances

   ====================================================  =====================================
   Figure                                                Tolerance
   ====================================================  =====================================
   a flow's share of its partition's grants              +/- 0.08 of its expected share
   a partition's grants per cycle                        +/- 0.05 of its expected rate
   beats per cycle on a port that the division fills     at least 0.95 of the port's capacity
   longest wait of a backlogged queue with credit set    2 x quantum / expected rate + 32
   between two of its grants                             cycles
   ====================================================  =====================================

The share tolerance is that of a partition whose first choice keeps losing
its port (section 4.2). The wait bound is two of the queue's turns at its
expected rate, so a queue that the fill pass passes over for long fails it
however its shares come out.

5 Ordering and conflicts
========================

Where two requests meet on one address or resource, the outcome is as the
table below gives.

.. table:: Conflicts

   ==========================================  ===================================================
   Case                                        Outcome
   ==========================================  ===================================================
   Two partitions' first choices on one port   The urgent one wins; between equals the one that
                                               trails further on the port, then the per-port
                                               round-robin pointer. The loser may get another
                                               port in the fill pass or by a move, and is told
                                               the outcome with ``gnt_lost`` and ``gnt_keep``.
                                               Over many cycles the port is divided as section
                                               4.4 gives.
   A grant and a credit return for one port    The count rises by one and falls by one, so it
   in one cycle                                stays. At a count of 0 the grant's rise comes first.
   A stored-beat event and a grant on one      The beat counter stays.
   counter in one cycle
   An APB access that meets the start of a     Decided in the core domain in the cycle that sees
   core reset                                  the request: in reset, ``apb_pslverr`` and no
                                               effect, otherwise done.
   An APB access in the first cycle after a    Done normally, on the reset values.
   core reset ends
   An APB reset during an access               The access is dropped with no response. Whether a
                                               write took effect is free. The next access waits
                                               until the core side has answered the dropped one.
   A register write while its port has         A new quantum counts from the port's next refill,
   traffic                                     a new threshold from the next slack compare
                                               (within 4 cycles). Disabling a port stops its
                                               grants from the next allocation; grants already
                                               made complete, and its stored beats stay.
   A slot freed and allocated in one cycle     A slot freed in a cycle is allocated at the
                                               earliest in the next cycle.
   A descriptor read and its completion write  The read takes the completed value, so the burst's
   in one cycle                                ID, deadline and beat count are those written.
   Two credit pulses of different ports        Independent.
   ==========================================  ===================================================

6 Resets
========

A core reset alone returns every queue, counter and register of the core
domain to its reset value. While it lasts, ``chn_rready`` and ``mm_valid``
are low and every APB access ends with ``apb_pslverr``. The time base counts
0 in the first cycle after reset ends. Every port and channel leaves reset
disabled. ``core_clk`` must run during core reset, for at least 4 cycles.

An APB reset alone resets only the APB slave. The core registers keep their
values, and traffic goes on.

Both reset pins are synchronized inside the slice. The APB reset takes
effect 2 ``apb_pclk`` cycles after each edge of ``apb_presetn``. The core
reset takes effect in the spine and in all four partitions 4 ``core_clk``
cycles after each edge of ``core_rst_n`` (2 in the synchronizer and 2 in the
pipeline to the partitions). ``test_mode`` bypasses the two synchronizer
stages only, so under test the core reset takes effect 2 ``core_clk`` cycles
after each edge of its pin and the APB reset at the next ``apb_pclk`` edge.
No port accepts a transfer while the logic behind it is in reset.

7 Partition ports
=================

The partition ``spica_chan`` is placed four times. All its ports are
synchronous to ``core_clk``. Every output comes from a flop, except
``ch_rready``, which is also gated by ``core_rst_n``, so that it falls in the
cycle in which ``core_rst_n`` falls. Its reset is synchronous and active low.
The ``ch_`` ports sit on its outer edge and all other ports on its spine
edge.

.. table:: Partition ports

   ======================  =====  =====  ==============================================
   Port                    Dir    Width  Function
   ======================  =====  =====  ==============================================
   ``core_clk``            in     1      core clock
   ``core_rst_n``          in     1      synchronous reset, active low
   ``ch_rvalid``           in     1      reply beat valid
   ``ch_rready``           out    1      reply beat accepted
   ``ch_rdata``            in     128    reply data
   ``ch_rside``            in     32     reply sideband
   ``xb_valid``            out    1      beat to the crossbar
   ``xb_data``             out    128    beat data
   ``xb_port``             out    3      master port
   ``xb_id``               out    11     transaction ID
   ``xb_last``             out    1      last beat
   ``xb_err``              out    1      error
   ``req_stored_valid``    out    1      one beat stored
   ``req_stored_port``     out    3      port of the stored beat
   ``req_first_valid``     out    1      first choice valid, low if no queue takes part
   ``req_first_port``      out    3      first choice
   ``req_urgent``          out    8      urgent queues, bit per port
   ``req_deficit``         out    8      queues with positive deficit, bit per port
   ``req_hold``            out    3      take no grant on the class's ports (forced scrub waiting), bit per class
   ``gnt_valid``           in     1      grant
   ``gnt_port``            in     3      granted port
   ``gnt_lost``            in     1      the first choice was taken by another partition's urgent first choice
   ``gnt_keep``            in     1      the first choice was not granted for another reason: keep the turn
   ``crd_ok``              in     8      credit flags, bit per port
   ``cfg_quantum``         in     64     quantum of port p at [8p+7:8p]
   ``cfg_threshold``       in     128    threshold of port p at [16p+15:16p]
   ``cfg_chan_enable``     in     1      channel enable
   ``tb_count``            in     16     time base
   ``sts_slots``           out    21     slots in use, class c at [7c+6:7c]
   ``sts_descs``           out    18     descriptors in use, class c at [6c+5:6c]
   ``scan_en``             in     1      scan shift enable
   ``test_mode``           in     1      test mode
   ``scan_in``             in     4      scan chain inputs
   ``scan_out``            out    4      scan chain outputs
   ======================  =====  =====  ==============================================

The cycle timing across the partition boundary is fixed, as the table shows.
Cycle 0 is the cycle in which a beat moves on ``ch_``.

.. table:: Partition boundary timing

   =====  ================================================================
   Cycle  Event
   =====  ================================================================
   1      the beat is in the ingress register
   2      ``req_stored_valid`` and ``req_stored_port`` for the beat; the
          beat is in its bank and linked into its port's list
   3      ``req_first_port`` can name the beat's port
   t      ``gnt_valid`` for the port, at the earliest in cycle 5
   t + 2  the beat's slot, and with a burst's last beat its descriptor, no
          longer count in ``sts_slots`` and ``sts_descs``
   t + 3  ``xb_valid`` with the beat, its ID, ``last`` and ``err``;
          ``req_first_port`` names no port whose stored beats were all
          granted by cycle t
   =====  ================================================================

The first choice of cycle c follows ``crd_ok`` and ``req_urgent`` of cycle
c - 1. ``gnt_lost`` and ``gnt_keep`` of cycle c give the outcome of the first
choice sent on ``req_first_port`` in cycle c - 3.

Each stored beat gives exactly one ``req_stored_valid`` pulse. The spine
grants a port to a partition only for a beat that the partition has reported
and that no earlier grant has taken, and the partition serves every grant.
Because the delay from grant to ``xb_valid`` is fixed, at most one partition
drives a beat for any port in a cycle.
