.. ===========================================================================
.. spec.rst
.. Spica-QRS specification with floorplan and clocking
.. ===========================================================================

==============================
Spica-QRS specification
==============================

1 Design
========

Spica-QRS is the read-return scheduler of one memory slice of an automotive
SoC. Four channel partitions take read replies from four LPDDR5 x16 channel
controllers. Each partition stores every beat in the bank of its traffic class
and schedules the stored beats toward eight master ports. A central spine joins
the partitions to the master ports through a 4x8 return crossbar. It also holds
the port credits, the time base, the APB3 register file and the clock tree.
One partition design is hardened once and placed four times. The slice is
built in ASAP7 for 900 MHz and holds 36 SRAM macros and 96,529 cells as built
in run S2 (about 99,000 in the plan).

What is seen at the ports and registers, and the outcome wherever two requests
meet on one address or resource, is given in the Spica-QRS interface. This
document gives the units behind those ports, their floorplan and clocking, and
the derivation of the main sizes and margins.

The levels, clocks and modes below are fixed. Sign-off configurations, SDC
clock names and mode names use exactly these names.

.. table:: Levels, clocks and modes

   ====================  ==============================  ==========================================
   Item                  Name                            Value
   ====================  ==============================  ==========================================
   Partition level       ``spica_chan``                  hardened, placed as ``u_chan0`` to ``u_chan3``
   Top level             ``spica_qrs``                   spine logic and four partitions
   Core clock            ``core_clk``                    1.111 ns in ``func``, 10 ns in ``shift``
   APB clock             ``apb_pclk``                    10 ns, asynchronous to ``core_clk``
   Modes                 ``func``, ``shift``             scan shift runs both clocks at 10 ns
   Sizing parameter      ``DESCRIPTORS``                 descriptors per class, 24 to 32, set to 32
   ====================  ==============================  ==========================================

The planned sizes are 21,000 cells per partition and 15,000 at the top. These
counts are estimates. As built they are 21,092 and 12,215 (run S2).
``DESCRIPTORS`` moves the size most, and it is set at
first synthesis to the value that comes nearest 21,000 cells per partition.

2 Traffic and classes
=====================

A beat is 128 bits (16 bytes), so one beat per cycle at 900 MHz is 14.4 GB/s.
A burst has 1 to 16 beats, and the beats of one burst arrive back to back on
one channel link. Each beat carries a 32-bit sideband with the master port,
transaction ID, 16-bit deadline stamp, last and error (the Spica-QRS
interface, section 2.2). The master port fixes the traffic class, as the table
shows.

.. table:: Traffic classes

   =====  ===================  ==========  ===================
   Class  Name                 Ports       Typical master
   =====  ===================  ==========  ===================
   0      hard real-time       0, 1        display
   1      soft real-time       2, 3        camera
   2      best effort          4 to 7      compute
   =====  ===================  ==========  ===================

Deadlines are counted in core cycles against the slice's time base. A stamp
lies between 16,384 cycles behind and 32,767 cycles ahead of the time base
when its first beat arrives.

3 Partition
===========

3.1 Data flow
-------------

The partition ``spica_chan`` holds the units below, in data-flow order. The
ingress faces the channel controller on the partition's outer edge, and the
egress faces the spine.

.. table:: Partition units

   =====================  =========================================================
   Unit                   Function
   =====================  =========================================================
   Ingress                registers the channel link, two-entry skid buffer
   Allocator              class decode, slot and descriptor allocation, bank write,
                          list update, stored-beat report
   Beat banks             one 64 x 128 bank per class, two 64x64 macros each
   Descriptor stores      one 32x46 macro per class, one entry per burst
   Port lists             per-port beat and burst lists in flops, head and prefetch
                          registers
   Scheduler              slack, urgency and deficit-weighted round robin over the
                          eight port queues
   Egress                 bank read on a grant, class select, beat output register
   =====================  =========================================================

The partition's ports and its cycle timing at the boundary are given in the
Spica-QRS interface, section 7.

3.2 Ingress
-----------

The ingress registers ``ch_rvalid``, ``ch_rdata`` and ``ch_rside`` at the outer
edge. A two-entry skid buffer lets ``ch_rready`` come from a flop. The flop's
output is also gated by the partition's reset input, so that ``ch_rready``
falls in the cycle in which that input falls. The gate is needed because the
flop's own reset is synchronous and would still show ready in the first cycle
of reset. The reset input comes from a pipeline flop beside the partition, and
its path to ``ch_rready`` is timed within the port budgets (section 7). The
buffer drains one beat per cycle into the allocator while the beat's class bank
has a free slot and, for the first beat of a burst, the class has a free
descriptor. A full class therefore stalls the whole link.

``ch_rready`` is low during reset, while ``cfg_chan_enable`` is low and while
the skid buffer is full. The channel enable is bit n of ``CHAN_EN`` and resets
to 0. After a core reset the controller must discard every reply to a request
made before the reset, including the rest of a partly sent burst, before
software sets the enable. The partition then takes the next beat as the first
beat of a new burst. Because the partition keeps an open burst across a
disable, software clears a channel's enable in operation only while its
controller has no reply outstanding, and uses a core reset otherwise.

3.3 Allocator
-------------

The allocator decodes the class from the port field and pops a slot from the
class free list, a 64-bit bitmap. On the first beat of a burst it also pops a
descriptor from the class descriptor free list and writes the descriptor. On
every beat it writes the beat into the class bank, links the slot into its
port's beat list and reports the beat to the spine (``req_stored_valid`` with
``req_stored_port``). On the last beat it writes the burst's beat count into
the descriptor, which completes it. A one-beat burst is written complete at
once. Because a link carries one burst at a time, the allocator keeps a single
open burst register per partition.

A slot or descriptor freed in a cycle is allocated at the earliest in the next
cycle.

3.4 Beat banks
--------------

Each class has a 64-entry x 128-bit bank built from two ``fakeregfile_64x64``
macros, one for the low and one for the high 64 bits. Both ports of each macro
are clocked by ``core_clk`` through a clock gate, ``wclk`` enabled by the write
and ``rclk`` by the read, to avoid the macros' clock power in idle cycles
(section 9.1). The last and error flags of each beat and the slot links stay in
flops, because the macros are exactly 128 bits wide.

A slot is written at edge 2 of the latency table (section 5.1) and read at the
earliest at edge 6, four cycles later. A slot is freed only after its read, so
no read and write of one bank address meet in a cycle.

3.5 Descriptor stores
---------------------

Each class has one ``fakeregfile_32x46`` macro with one entry per stored burst.
The macro stays 32 deep whatever the value of ``DESCRIPTORS``, which sets only
the free lists, links and flags in flops. An entry holds the fields below.

.. table:: Descriptor entry

   ==============  =======  ==================================================
   Field           Bits     Content
   ==============  =======  ==================================================
   id              [10:0]   transaction ID
   deadline        [26:11]  deadline stamp
   count           [31:27]  beats in the burst, 1 to 16; 16 until the last
                            beat writes the true count
   ==============  =======  ==================================================

Bits [45:32] are written as zero. The port and the order of the slots are
held by the per-port lists in flops, so the entry does not repeat them. A
count of 16 until the last beat arrives gives the rule for remaining beats
directly (16 minus the beats already granted).

Each descriptor also has two flags in flops. The complete flag is set when the
count is written. The overdue flag is set when the burst's deadline has passed
(section 3.7).

The store has one write and one read per cycle. Writes come from the allocator
(the first beat's entry and the completion write of the count), so at most one
arrives per cycle. Reads serve the port lists' head and prefetch loads first
and the deadline scrubber in the remaining cycles.

The macro returns no defined value when a read meets a write of the same
address at one edge. Two rules therefore hold:

* A descriptor read that meets the completion write of the same descriptor
  takes the written value (bypass).
* A completion updates any head or prefetch register that already holds the
  descriptor, so the burst's count is known from the cycle after the write.

3.6 Port lists
--------------

Each port has a beat list and a burst list in flops, with head and tail
pointers. Each port belongs to one class, so its lists run through that class's
bank and descriptor store. The beat list links the port's slots in arrival
order, and the burst list links its descriptors. A head register holds the
burst at the head of the port's queue (ID, deadline, remaining beats, overdue
and complete). A prefetch register holds the next burst, so that back-to-back
bursts leave without a bubble. When the head burst's last beat is granted the
prefetch register moves into the head register, the burst's descriptor is
freed and a new load is started. Loads for several ports of one class are
served one per cycle.

Remaining beats are the count minus the beats already granted. Until the
burst's last beat has arrived, its count is taken as 16, so remaining beats
are 16 minus the beats already granted.

3.7 Scheduler
-------------

The scheduler keeps a slack for each port queue with a head burst::

  slack = (deadline - time base, modulo 2^16 as a signed value) - remaining beats

The slack is in cycles, 18 bits wide, and saturates. A queue is urgent when its
slack is below its port's threshold, or when its head burst is overdue. A head
burst is overdue once its deadline difference is negative, or when its
overdue flag was set before it reached the head. It then stays urgent until its
last beat is granted.

A burst can wait behind the head for longer than the 2^16 window allows. Its
overdue flag is set in two ways so that it is urgent from the cycle it becomes
head:

* at allocation, when the stamp is already overdue,
* by a scrubber that reads every stored descriptor's deadline in turn and sets
  the flag once the deadline difference is negative.

The scrubber uses descriptor read cycles that the port lists leave idle, one
at most in every 32 cycles: it reads in the first idle cycle that comes 32 or
more cycles after its last read. A store whose lists load nothing is
therefore read once in every 32 cycles, and its read clock, which is gated by
the read enable, runs only then (section 9.1). After
256 cycles without such a cycle it forces one read, which delays a list load
by one cycle. A forced read never displaces a list load that is already
delayed, because that load's burst can be granted in the next cycle and its
ID must be read by then. When a class reads every cycle for 256 cycles and a
delayed load is waiting, the class is starved. The partition then raises that
class's bit of ``req_hold``, and the spine gives none of the class's ports a
grant from that partition, in either pass, until the forced read is done. Only
the ports of a class load its descriptor store, so no grant of that class
means no new list load there, and the delayed load is read and the forced read
takes the next cycle. A scrub hold of one class never withholds a grant from
a port of another class: the partition's other ports are granted as if no
hold stood. Hold and release each take two
cycles through the registers, so a forced read comes at most 264 cycles after
the last scrub read. Every stored descriptor is therefore checked at least
once every 16,384 cycles (32 x 264 = 8,448 in the worst case), whatever the
traffic. A deadline that passes is flagged at most 16,384 cycles late, while
the signed difference wraps only after 32,768 cycles overdue. A stamp that
arrives up to 16,384 cycles behind is negative and is flagged at allocation.

The hold costs grants only in that corner, one class granted a single-beat
burst in almost every cycle. There the starved class loses up to 6 grant
cycles on its own ports in every 264 (about 2%), and the other partitions can
take those ports in the meantime. Release 1.0 held all eight ports of the
partition, so a best-effort class could delay display and camera bursts; the
hold per class removes that interference (finding DR-27). In every other traffic an idle read cycle comes within 256 cycles
and no hold is raised.

The eight queues take part in a deficit-weighted round robin (DWRR) with these
rules:

* A queue takes part only while it holds a beat that the spine has not granted
  yet and its credit flag (``crd_ok``) is set. A queue that does not take part
  is not charged.
* Urgent queues come first, round robin among them.
* Otherwise the round-robin pointer rests on a queue while its deficit is
  positive. On arrival of the pointer at a queue the deficit grows by the
  port's quantum, but never above the quantum.
* Each grant that reaches the partition charges one beat to its port, whether
  the first pass, the fill pass or a move of the spine gave it. A deficit never falls below minus the
  largest quantum.
* A first choice that the spine does not grant passes the pointer on to the
  next queue and keeps its deficit, unless the spine returns ``gnt_keep``
  (the first choice lost its port to an equal, or the spine moved the
  partition to another port, section 4.2) and the turn costs the partition
  nothing: the spine granted it another port in that cycle, or no other queue
  that it could send holds a positive deficit (a queue lost to an urgent
  first choice does not count). The pointer then keeps its turn on the queue,
  because the spine serves the partition that trails on the port first. A
  turn kept without that condition would starve the partition's other queues
  whenever their ports are another partition's only ports.
* The pointer and the deficits follow these rules whether or not an urgent
  queue takes the first choice. While urgent queues are sent, the pointer
  still rests on a queue whose deficit is positive, moves on from a queue
  whose deficit is 0 or less, and refills the queue that it reaches.
* The queue that the pointer reaches is sent as the first choice in that
  cycle, even when its deficit after the refill is 0 or less. In the next
  cycle the pointer moves on from it unless its deficit is positive.

* A first choice that another partition's urgent first choice took marks its
  queue losing (``gnt_lost``). A miss for the partition's own credit, for a hold or
  for a beat that an earlier grant already took marks nothing, since no other
  partition took the port (finding DR-28 and weakness W7). The mark stays
  until the spine grants the queue, or until the second new round that finds
  the queue ungranted and still holding deficit. The queue then holds the
  following round back until it is served, so that a queue whose port the
  fill pass never finds free cannot wait for good behind a kept turn that
  every new round refills. When the pointer rests on a losing queue
  that holds deficit and no other eligible queue holds a positive deficit, a
  new round starts: every queue's deficit grows by its quantum, capped at the
  quantum, as on an arrival of the pointer.
* The pointer's next arrival at a queue that a new round has refilled adds
  the quantum without the cap, while the queue has held beats since. An
  arrival in a cycle that starts a new round takes the round's capped refill
  and then the quantum without the cap, and leaves the queue unmarked. Each
  queue then takes as many quanta in a round wherever it stands after one or
  more losing queues, and a deficit stays within two quanta.

The cap at one quantum keeps a losing queue from piling up deficit on every
arrival and then taking the port for a long run. A queue that loses to an
equal keeps the pointer, so that partitions backlogged on one port keep
asking for it while the spine gives it to the one that trails there, and a
queue that loses to an urgent stream, a hold or missing credit passes it on,
so that the partition is not starved behind a port that it cannot get
(findings DR-29 and DR-30). A port can idle for a cycle when the spine moves a
partition off it to a port where its flow is less served. While the pointer
keeps a shared port, the partition's other ports are served by the fill pass
and the spine's moves. The new round and the fill pass's preference for positive
deficits (section 4.2) then keep the weights among those ports, since a new
round starts each time their deficits are spent.

The weights hold within the tolerances below, measured as a port's share of
its partition's grants over windows of several thousand beats, against the
nominal share (its quantum over the sum of the backlogged ports' quanta).

.. table:: Weighted share tolerance

   ====================================================  ===========
   Case                                                  Tolerance
   ====================================================  ===========
   every backlogged port can be granted                  +/- 0.05
   the first choice keeps losing its port to another     +/- 0.08
   partition, shares among the ports still grantable
   ====================================================  ===========

The bench asserts both at quanta 1:8, 8:1, 2:4:8:0 and 1:1 in every
partition, the first at 2:4:8:0 with bursts of 1 to 16 beats, and the second
at quanta 4, 2 and 1 in all six orders behind a losing port at quantum 8, and
at quanta 4 and 8 in both orders behind two losing ports at quanta 1 and 2.
The largest errors measured on the release 1.2 RTL are 0.003 and 0.024, and
0.002 in that mix; on the head's RTL the mix gives 0.001 (run S18), the
cases behind one losing port 0.002 and those behind two 0.000 (run V14).

Where several partitions are backlogged on the same ports, the grants follow
the division of the Spica-QRS interface specification (section 4.4, shared
master ports): an oversubscribed port is divided evenly among the partitions
that need it, and each partition's quanta divide the rest. A partition's
first choice cannot follow that division, since it sees neither the other
partitions' traffic nor, until three cycles later, its own grants. The spine
therefore divides shared ports by its own records of past grants (section
4.2), and the partitions' picks set the order in which a partition alone
serves its queues.

The pick is sent every cycle as the first choice (``req_first_valid``,
``req_first_port``) with the mask of urgent queues (``req_urgent``) and the
mask of queues whose deficit is positive (``req_deficit``). A quantum of 0
acts as 1. In a cycle in which no queue takes part, ``req_first_valid`` is
low. An idle spell therefore sends no first choice that the spine could miss:
it passes no pointer on, marks no queue losing and charges no deficit, and
the pointer rests after the spell on the queue that held it before.

3.8 Egress
----------

A grant (``gnt_valid``, ``gnt_port``) is registered at the partition's edge. The
port's head slot addresses the class bank directly, so the macro captures the
read address at the next edge without a separate address flop. The class
select and the beat output register follow. With the grant at the partition
in cycle t, the beat leaves on ``xb_`` with its port, ID, last and error in
cycle t + 3. The slot is freed in cycle t + 2, after its bank read, and the
head pointer follows the slot link in the same cycle. Every grant has a stored
beat behind it, so the egress serves every grant.

4 Spine
=======

4.1 Units
---------

The spine lies in ``spica_qrs`` between the two partition columns and holds the
units below.

.. table:: Spine units

   =====================  ===========================================================
   Unit                   Function
   =====================  ===========================================================
   Allocator              per-port channel arbiter, fill pass and moves, one grant
                          per partition and per port each cycle
   Credit counters        outstanding count per master port, credit flag per port
   Beat counters          beats stored and not granted, per partition and port
   Stations               one pipeline register per partition on its beat bus
   Crossbar               per master port a 4:1 select of the stations, and the
                          master output register
   Time base              16-bit count of core cycles
   APB3 register file     APB slave on ``apb_pclk``, registers on ``core_clk``
   Resets                 synchronizers and the reset distribution
   =====================  ===========================================================

4.2 Allocator
-------------

Each partition sends its stored-beat events, its first choice, its urgent and
deficit masks and its class holds every cycle. They are registered at the
spine's request register. The allocator works in two stages of one cycle
each and gives at most one grant per partition and one per port.

* The first stage makes the first pass over the first choices and the fill
  pass over the ports that no first choice took, as the Spica-QRS interface
  specification gives (section 4.3, allocation in the spine). A contest of
  equal first choices goes to the partition that trails further on the port,
  and the fill pass prefers a partition's least served flow after its
  positive deficits.
* The second stage moves at most one displaced, one steered and one pair of
  traded grants of the first stage, where a partition left without a grant,
  a port left open or a pair of partitions that each trail on the other's
  port would otherwise keep the grants from the division of shared ports.

The spine keeps for each port how far each partition trails the partition
that the port served most (3 bits), and for each partition and port a
service count in strides of 2048 divided by the quantum. One divider computes
the strides from the quanta, a port every 14 cycles. The stages register
their grants, so the allocation in the second stage counts as taken where it
holds a pair's last beat or a port's last credit, and a move onto a new pair
needs a second beat and a second credit. The free ports of the fill pass are
ranked in the turn token's order, and the waiting partitions in order from a
fill turn. Each free port offers itself to the waiting partition of its own
rank, or else to the nearest waiting partition that holds a beat for it, and
each partition accepts one offer. The offers are computed in parallel from
masks rather than as a chain of dependent picks, to keep the pass inside one
cycle. The fill turn steps by one each cycle and by two once in each turn of
the token, so it advances by nine in every eight cycles and the pair of fill
turn and token repeats only every 32 cycles. The moves of the second stage
are likewise formed for every partition side by side and then picked.

Grants are registered and sent to the partitions (``gnt_valid``,
``gnt_port``) with the outcome of each partition's first choice
(``gnt_lost``, ``gnt_keep``). A grant is binding and always has a stored beat
behind it. Clearing a port's enable stops its grants from the next
allocation. Grants already made complete, and the port's stored beats stay
until it is enabled again.

4.3 Credit and beat counters
----------------------------

The counters below move in the cycle of the grant, so the next first stage
sees them.

.. table:: Spine counters

   ===============  ======  =====================================  =================================
   Counter          Number  Up                                     Down
   ===============  ======  =====================================  =================================
   Outstanding      8       each grant to the port                 each ``m*_credit`` pulse, in
                                                                   every state, never below 0
   Beats stored     32      each ``req_stored_valid`` of the pair  each grant to the pair
   ===============  ======  =====================================  =================================

The outstanding count is 6 bits wide. A core reset returns it to 0, and it is
never reloaded otherwise, in particular not by a port enable. A grant and a
credit pulse in one cycle leave it unchanged. The beat counters are 7 bits
wide, because a partition stores at most 64 beats of one class. A registered
credit flag per port, set while the port is enabled and its count is below
``PORT_CREDIT``, goes to every partition (``crd_ok``) and is also the
allocator's credit test.

4.4 Stations and crossbar
-------------------------

Each partition's beat bus ends in a station register beside that partition.
Because every grant leads to a beat a fixed number of cycles later, at most one
station holds a beat for any port in a cycle. The crossbar therefore needs no
arbitration. For each master port it selects the station whose beat carries
that port and loads the master output register.

Beats from different channels may interleave at a master port, beat by beat,
because each cycle's allocation can give one port to another partition. Each
master port therefore carries the two-bit source channel ``m*_chan``, taken
from the station's index, and a master tells bursts apart by ID and channel.
Within one channel, a port's bursts leave in arrival order.

4.5 Time base
-------------

The time base is a 16-bit count of core cycles. It reads 0 in the first cycle
after core reset ends and wraps at 2^16. It drives ``tb_count`` so that the
controllers make their deadline stamps against it, and it is broadcast to the
partitions, which see it at most two cycles behind the port.

4.6 APB register file
---------------------

The APB3 slave runs on ``apb_pclk`` and the registers on ``core_clk``. The two
sides are joined by a four-phase request and acknowledge handshake. The
address, write flag and write data are held stable while the request is high,
and the read data and error while the acknowledge is high, so only the
request and the acknowledge pass through two-stage synchronizers. The four
phases are:

1. The APB side raises the request with the access held.
2. The core side sees the request, decides the access and raises the
   acknowledge with the read data and the error.
3. The APB side sees the acknowledge, completes the transfer with
   ``apb_pready`` and drops the request.
4. The core side sees the request low and drops the acknowledge. The APB side
   starts the next access only after it sees the acknowledge low.

At the rated clocks an access has four wait states, except the first access
after an APB reset that dropped one. The request is set at the
end of the first cycle of the access phase. The core side answers within four
``core_clk`` cycles, inside the second cycle, and the acknowledge then passes two
``apb_pclk`` stages before ``apb_pready`` is registered. The outcome is
decided in the core domain only, in the cycle after the core side sees the
request. The core-side responder keeps answering during core reset, because
its flops take no core reset, so an access that meets a core reset is
answered once. An access that the core side decides while the core is in
reset ends with ``apb_pslverr`` and no effect. The registers, their
reset values and the error rules are given in the Spica-QRS interface,
section 3. Quantum, threshold and enable registers go to the partitions as
quasi-static configuration (``cfg_``) and are timed as single-cycle paths.

4.7 Resets
----------

``core_rst_n`` and ``apb_presetn`` are asynchronous inputs. Each passes a
two-stage synchronizer in its own clock domain. The synchronized core reset
then passes a two-stage pipeline to the spine and one to each partition,
placed beside it, so every level leaves core reset at the same edge. The
functional flops use synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. ``core_clk`` must therefore run during core reset, for at
least 4 cycles, and ``apb_pclk`` during APB reset. The handshake flops on the
core side take no core reset (section 4.6).

A reset of one domain alone does the following.

.. table:: Reset of one domain

   ===============  ===============================================================
   Reset            Effect
   ===============  ===============================================================
   Core alone       Every queue, counter and register of the core domain returns
                    to its reset value, and every port and channel leaves reset
                    disabled. ``ch*_rready`` and ``m*_valid`` are low while it
                    lasts. The time base restarts at 0. Every APB access decided
                    meanwhile ends with ``apb_pslverr`` and no effect. Credit
                    pulses meet a count of 0 and are dropped.
   APB alone        Only the APB slave is reset. An access in progress is dropped
                    without a response, and the next access waits until the core
                    side has answered the dropped one. The core registers keep
                    their values and traffic goes on.
   ===============  ===============================================================

No port accepts a transfer while the logic behind it is in reset. After a core
reset the masters restart their links with the slice (buffer empty, no credit
still to return), and software enables a port only while its master's buffer
is empty.

4.8 Limitations
---------------

A master that stops returning credits holds the beats of its port in the
class bank. Once that bank is full, every burst of the class waits, and the
ingress stalls the channel link for all classes. The SoC must keep every
master returning credits, or reset the slice.

5 Latency and throughput
========================

5.1 Latency
-----------

The first beat of a reply on an idle slice moves through the registers below.
Cycle 0 is the cycle in which the beat is valid and ready at the channel port,
and edge n is the rising edge that starts cycle n.

.. table:: First-beat latency

   =====  ==============================================================
   Edge   Register
   =====  ==============================================================
   1      ingress register
   2      bank write, descriptor write, port list update, partition
          request register
   3      spine request register, beat counter
   4      spine stage register
   5      spine grant register, outstanding count
   6      partition grant register
   7      macro read address capture
   8      partition beat output register, after the macro and the class
          select
   9      spine station register
   10     master output register, so the beat is at the master port in
          cycle 10
   =====  ==============================================================

The bound is 11 cycles, so one stage is left for the macro read path to the
crossbar if placement needs it. Later beats of a burst that arrive back to
back leave back to back.

5.2 Throughput
--------------

Each partition takes and sends one beat per cycle, which is 14.4 GB/s. With
every port backlogged the allocator grants all four partitions in every cycle,
so the slice delivers four beats per cycle, 57.6 GB/s, with at most one beat
per port per cycle. A single port receives at most 14.4 GB/s.

5.3 Credit loop
---------------

A port streams one beat per cycle only while its credit loop holds fewer beats
than ``PORT_CREDIT``, which is 32. The loop runs from a grant around to the
next grant that the returned credit allows, through the stages below.

.. table:: Credit loop

   ==============================================  ======
   Stage                                           Cycles
   ==============================================  ======
   grant to beat at the master port                5
   master, from beat to credit pulse               r
   credit input register                           1
   outstanding count and credit flag               1
   partition first choice, spine request register  0 or 2
   spine stage register                            1
   spine grant register                            1
   ==============================================  ======

The loop is 9 + r cycles when the fill pass grants the port in the cycle in
which its credit flag is set, without a first choice that names it, as for a
port that streams alone. It is 11 + r cycles when the grant waits for a first
choice. A port therefore streams at full rate while its master returns each
credit within 32 - 11 = 21 cycles of the beat, or 23 cycles when the fill pass
grants it. A slower master lowers its port's rate to 32 beats per loop, and a
master that stops returning credits stops its port.

6 Modes and test
================

6.1 Modes
---------

The slice has two modes, set by ``scan_en`` and ``test_mode`` as the table
shows.

.. table:: Modes

   =========  =========  ===========  =====================================
   Mode       scan_en    test_mode    Clocks
   =========  =========  ===========  =====================================
   ``func``   0          0            ``core_clk`` 1.111 ns, ``apb_pclk`` 10 ns
   ``shift``  1          1            both at 10 ns
   =========  =========  ===========  =====================================

6.2 Scan
--------

Every flop is a scan flop except the two stages of each reset synchronizer.
``test_mode`` bypasses the two synchronizer stages only, so under test the
core reset takes effect 2 ``core_clk`` cycles after each edge of its pin,
through its pipeline to the spine and the partitions, and the APB reset at the
next ``apb_pclk`` edge. Clock gates are ``ICGx*`` cells behind the clock-gate
wrapper, with ``scan_en`` on their test enable, so every gated clock runs in
shift. A chain never mixes clock domains, because a chain from an
``apb_pclk`` flop into a ``core_clk`` flop is never timed in shift. The chains
are assigned as follows.

.. table:: Scan chains

   =====================  =======  ============================================
   Scan pins              Chains   Flops
   =====================  =======  ============================================
   ``scan_in[4n+3:4n]``   4        partition n (n = 0 to 3), ``core_clk``
   ``scan_in[18:16]``     3        spine, ``core_clk``
   ``scan_in[19]``        1        spine, ``apb_pclk``
   =====================  =======  ============================================

The chains add up to 4 + 4 + 4 + 4 + 4 = 20, and ``scan_out`` carries the same
numbering. The partition's chains are stitched by location inside the
partition, which has its own four scan pins.

7 Constraints
=============

The constraints are arranged by clock and by interface. The clock figures
below hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF.
The macros have a typical view only and are derated by 10%.

.. table:: Clocks

   ==============  ========  =====================  ====================
   Clock           Period    Setup uncertainty      Hold uncertainty
   ==============  ========  =====================  ====================
   ``core_clk``    1.111 ns  35 ps                  10 ps
   ``apb_pclk``    10 ns     35 ps                  10 ps
   ==============  ========  =====================  ====================

The port budgets are counted from the mean clock arrival at the registers,
because the controllers and the fabric are balanced to the insertion delay.
Every minimum delay is 0. The slice's ports have the budgets below.

.. table:: Slice port budgets

   ========================================================  ==========  ================
   Ports                                                     Direction   Budget
   ========================================================  ==========  ================
   ``ch*_rvalid``, ``ch*_rdata``, ``ch*_rside``              in          500 ps
   ``ch*_rready``                                            out         500 ps
   ``m*_valid``, ``m*_data``, ``m*_id``, ``m*_last``,        out         555 ps
   ``m*_err``, ``m*_chan``
   ``m*_credit``                                             in          610 ps
   ``apb_*``                                                 in, out     40% of 10 ns
   every other port                                          in, out     40% of its clock
   ========================================================  ==========  ================

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The
crossing between the two clocks is bounded by a maximum delay on the request,
acknowledge and held buses of the handshake, with a written reason, and is
not timed for hold. The partition's own port budgets are derived so that they
hold in all four placements, and flat timing with the parasitics of both
levels proves them.

The partition's budgets are given below. Each counts from the mean clock
arrival at the partition's registers and exceeds, by 8.7 ps at the least, the
latest arrival that flat timing of the routed slice showed in any of the four
copies at SS (run S2 of the run table).

.. table:: Partition port budgets

   ==============================================  ==========  ==========  ==========  =====================================
   Ports                                           func (ps)   shift (ps)  Latest      Source of the delay
                                                                           seen (ps)
   ==============================================  ==========  ==========  ==========  =====================================
   ``ch_`` inputs, ``ch_rready``                   545         4,050       536.3       top port delay 500, strip buffer, wire
   ``core_rst_n``, ``gnt_``, ``crd_ok``, test      300         4,000       272.0       flops beside the copy or at the centre
   ``cfg_``, ``tb_count``                          500         4,000       384.0       register file at the north end
   ``scan_in``, ``scan_out``                       700         4,250       660.6       top scan ports at 40% and wire
   ``xb_``, ``req_``, except ``req_stored_``       450         4,000       271.4       station and request registers
   ``req_stored_``                                 700         4,000       672.4       beat counters after the pin
   ``sts_``                                        650         4,000       572.7       register file at the north end
   ==============================================  ==========  ==========  ==========  =====================================

Every minimum delay is 0 except on the beat outputs (``xb_``,
``req_first_``, ``req_urgent``, ``req_deficit``, ``req_hold``), whose
stations and request registers capture up to 45 ps after the copy's mean
clock edge in both modes. They take a minimum output delay of -60 ps in both
modes. Shift had -20 ps until the request registers of the deficit mask
moved, which showed the same capture times in shift as in func (run B1 of the
run table). The settings inputs enter flops at the pins,
because the slack compare and the deficit update had no room for the spine's wire.

Across the partition boundary the non-common clock path is almost all of the
insertion delay, because the branches to the partitions and to the spine part
at the root buffer. At 5% early and 5% late derate on the 308.6 ps of
insertion delay measured in run S2, a hold check between a partition register
and a spine register carries about 30 ps of pessimism on top of the 10 ps hold
uncertainty. Interface registers at both
sides and hold buffers cover it.

8 Floorplan
===========

8.1 Partition outline
---------------------

The partition outline follows from its area at 53% utilization and the 1:2
aspect that the requirements fix. The first estimate is given below. The
measured cell area of the frozen RTL fixes the outline.

.. table:: Partition area estimate

   ==========================================  ==========  ==============
   Item                                        Count       Area (um2)
   ==========================================  ==========  ==============
   scan flops, 0.3645 um2 each                 4,800       1,750
   other cells                                 16,000      1,500
   ``fakeregfile_64x64``, 8.36 x 28 um         6           1,404
   ``fakeregfile_32x46``, 6.08 x 16.8 um       3           306
   total                                                   4,960
   core at 53%                                             9,360
   ==========================================  ==========  ==============

The core is therefore about 9,400 um2, or 68.5 x 137 um at 1:2.

The RTL was frozen at commit d1ebe18. Its synthesized partition had 20,495
cells, 4,376 of them flops, with 3,192.8 um2 of cell area once the flops are
scan flops, and the macros take 1,710.9 um2. At 53% this fixed the outline
below (run S1 of the run table, unchanged in run S2). The die width is a
multiple of 1.728 um so that the mirrored copies stay on the site and track
grids.

.. table:: Measured outline

   ====================  =====================  ==============
   Item                  Size (um)              Area (um2)
   ====================  =====================  ==============
   partition die         69.120 x 139.320       9,629.8
   partition core        67.392 x 137.160       9,243.5
   slice die             196.256 x 279.720      54,896.7
   spine                 51.104 wide            --
   plain channel         1.032                  --
   channel port strips   3.456 wide             --
   ====================  =====================  ==============

The outline is 1:2.016, not exactly 1:2. The height moves in steps of the
0.270 um row and the width in steps of 1.728 um, so no outline is exactly 1:2
at exactly 53%. The nearest exact 1:2, 69.120 x 138.240 um, gives 53.5% at the
floorplan. Utilization was held to the requirement instead, because it sets the
routing room that the partition was closed with, while the 1.080 um of extra
height changes no pin edge, channel or macro column. The top allows for the
height as built.

The RTL grew after the freeze (findings DR-20 and DR-21) and the outline
stayed. Utilization is 53.59% at the floorplan, 56.1% after placement and
58.4% in the routed partition as sign-off counts it (run S2). The spine is
wider than the planned 44 um because its north-end pins keep three M5 tracks
clear beside each strap pair of the grid.

The macros obstruct M1 to M4 and carry every signal pin on M4 along one long
edge (x = 0 at R0). One column of nine macros facing one way would stand 218 um
tall. The macros are therefore placed in two upright columns, each of three
64x64 macros and one or two 32x46 macros, 121.9 um (west) and 104.0 um
(east) tall as built (run P5) within the 137.160 um core height. The columns'
pin edges face each other across a logic channel that
holds the write fan-out and the class read select. The west column stands
flush with the outer core edge, so that no short row without a tap arises
beside it. The channel link crosses it on M6 to the ingress, which sits in the
channel behind the column's pin edge, and the port lists, scheduler and
egress lie on the spine side. Each class's two bank halves share a row, so a
beat bit goes to one column only. The macros' halos and the exact channel width are set in the
floorplan script from this data flow.

The partition routes on M1 to M6. Its ``ch_`` pins lie on M6 on its outer
edge and all other pins on M4 on its spine edge, with ``core_clk`` on M6 at
mid-height. Its supply pins are M7 straps.

8.2 Top
-------

The top places the north-west and south-west partitions at R0 in the west
column and the north-east and south-east partitions at MY in the east column,
so the east pair mirrors the west pair about the spine axis. A strip of
top-level rows 3.456 um wide (run S2) runs outside each column's outer edge.
It holds
the ``ch*_`` pins and the buffer that every top port needs, since a port that
meets only a partition pin counts as unbuffered. The top routes on M1 to M7,
and M8 and M9 carry power only.

The spine width is set by the pins at its north end, which carry the four even
master ports, the APB port and half the test pins. They lie on M3 and M5, one
pin every third track, so that two tracks are left between pins for escape
routes.

.. table:: Pins at the spine's north end

   ==========================================================  ======
   Group                                                       Pins
   ==========================================================  ======
   4 master ports x 145 (valid, data 128, id 11, last, err,    580
   chan 2, credit)
   APB (clock, reset, select, enable, write, address 12,       83
   write data 32, read data 32, ready, error)
   ``tb_count``                                                16
   ``core_rst_n``                                              1
   ``scan_en``, ``test_mode``, chains 0 to 3 and 8 to 11 in    18
   and out
   total                                                       698
   ==========================================================  ======

One pin every third track gives 1 / (3 x 0.036 um) on M3 and 1 / (3 x 0.048 um)
on M5, 16.2 pins per um together. The 698 pins then need 43.1 um, so the plan
gave the spine 44 um. As built it is 51.104 um (run S2), because 1 um is kept
free at each side and no pin lies within three M5 tracks of the grid's strap
pairs. The south end carries the four odd master ports and chains 4 to 7 and
12 to 19, 604 pins (run S2). The pin counts are those of the routed top. The
table gives the die and its channels as planned and as built.

.. table:: Die and channels

   ==================================  =================================  ========  ============
   Dimension                           Derivation                         Plan      Built (S2)
   ==================================  =================================  ========  ============
   die width                           4 + 68.5 + 44 + 68.5 + 4 um        189 um    196.256 um
   die height                          137 + 10 + 137 um and margins      285 um    279.720 um
   spine                               pin count at the north end         44 um     51.104 um
   channel between north and south     plain channel, limit 10 um         <= 10 um  1.032 um
   partitions
   outer strips                        pins and port buffers              4 um      3.456 um
   ==================================  =================================  ========  ============

The plan put the top-level area outside the four partitions at 189 x 285 -
4 x 9,385, about 16,300 um2, and the 15,000 top cells at about 2,340 um2, or
14%, at the partitions' average cell area (3,250 um2 over 20,800 cells). As
built the area is 196.256 x 279.720 - 4 x 9,629.8 = 16,378 um2, and the top's
12,215 cells place at 2,733.1 um2 of cell area, or 16.7% (run S2). The spine
is route-bound by
design, because the 128-bit beat buses run from the stations to both ends.

Stations sit beside their partitions. The allocator and the time base lie at
the centre, the APB register file at the north end, and the crossbar selects
with the master output registers at each end.

9 Power
=======

9.1 Estimate
------------

The estimate follows the method of the sign-off power check. The macros'
Liberty gives 1.345 pJ per clock edge on each of ``rclk`` and ``wclk``, about
4.8 mW per macro at 900 MHz when both clocks run every cycle. Sign-off adds an
assumed 1.5 mW per 64x64 macro and 0.8 mW per 32x46 macro. Nine ungated macros
would take about 55 mW with the added power, so every macro clock is gated by
its enable. While the slice holds no traffic, no bank is clocked at all and
each descriptor store's read clock runs once in every 32 cycles for the
deadline scrubber (section 3.7). In the
sustained workload a partition writes one beat and reads one beat per cycle,
which clocks two ``wclk`` and two ``rclk`` pins. The partition estimate is
given below.

.. table:: Partition power estimate, sustained workload

   ===============================================  ============
   Part                                             Power (mW)
   ===============================================  ============
   bank macro clocks, 4 pins x 2 edges x 1.345 pJ   9.7
   at 900 MHz
   descriptor store clocks                          about 2
   added macro power, 6 x 1.5 + 3 x 0.8             11.4
   standard cells and clock tree                    about 27
   partition                                        about 50
   ===============================================  ============

The slice takes about 4 x 50 mW for the partitions and about 25 mW for the
spine, about 225 mW in all. These figures rest on the macros' typical-only
views and are estimates. The partition's power density is about 5.3 W/mm2.

9.2 Power grid and IR drop
--------------------------

The partition grid has M1 and M2 rails, M5 and M6 straps and M7 straps that are
its supply pins. The top has M8 and M9 meshes over the whole die and M7 straps
in the spine where the H-tree allows. The slice's supply pins are its M9
straps, fed from the SoC grid at points that the integration notes state.

The drops of the two levels add, so the 3% limit on each rail is shared out as
the table shows. The drop is judged at the typical corner, 0.7 V.

.. table:: Static IR drop budget

   ==========  =====  ==========  ===========  ======================
   Level       Share  Drop        Current      Grid resistance
   ==========  =====  ==========  ===========  ======================
   partition   1%     7 mV        71 mA        0.10 ohm
   top         2%     14 mV       321 mA       0.044 ohm
   slice       3%     21 mV
   ==========  =====  ==========  ===========  ======================

The currents are the power estimates above at 0.7 V, and the grid resistance
is the drop over the current. Both grids are sized for these estimates.

10 Clock
========

The ``core_clk`` pin is on M7 at the die centre. A scripted H-tree drives an M7
trunk north and south from a root buffer at the pin to the height of the
partitions' clock pins. M6 jogs inside the spine then run west and east to one
tap buffer per partition. As built each branch has about 94 um of wire, 70.0
um of trunk and 23.6 um of jog, at the least width and double spacing (run S2
database). The four branches are equal through the mirror.

Each partition builds its own tree from its pin to its 4,393 flops (run S2)
and the clock pins of its nine macros. The macro clock pins are sinks of the
register
tree, behind their clock gates, and do not form a separate macro tree. The
spine's own sinks hang on the same root and are balanced to the tap arrival
plus the partition's latency.

.. table:: Clock plan and built figures at SS

   ==========================================  ============  ==========  ==========
   Item                                        Plan          Built (S2)  Limit
   ==========================================  ============  ==========  ==========
   root buffer, M7 trunk, M6 jog, tap buffer   about 80 ps   109.0 ps
   partition tree                              about 250 ps  185.5 ps
   insertion delay                             about 330 ps  308.6 ps    590 ps
   arrival spread across the four taps         <= 20 ps      1.4 ps      20 ps
   skew through the hierarchy                  <= 100 ps     27.8 ps     100 ps
   ==========================================  ============  ==========  ==========

Of the 100 ps of skew, 20 ps go to the tap spread and 80 ps to a partition's
own tree and the spine's balance. The 260 ps between the plan and the limit
(281 ps as built) is the margin for the 36 macros' clock pins and for detours
of the tree. The
figures into macro clock pins rest on the typical-only macro views and are
estimates.

The ``apb_pclk`` tree serves only the APB slave at the spine's north end.

11 Targets
==========

The targets of the requirements are listed below with the figure measured in
run S2, the whole sign-off from a clean checkout of the RTL after findings
DR-20 and DR-21 (the run table gives its record). Timing and IR figures that
involve the macros are estimates.

.. table:: Targets

   ===========================  =================  ==========  ==============================  ====================
   Target                       Limit              Plan        Measured                        Source
   ===========================  =================  ==========  ==============================  ====================
   core clock, setup            900 MHz            1.111 ns    +22.5 ps partition, +76.6 ps    sign-off slack, flat
                                                               top, +22.6 ps flat              timing
   hold (SS and FF)             slack >= 0                     +8.3 ps partition, +11.5 ps     sign-off slack, flat
                                                               top, +8.5 ps flat               timing
   setup, hold uncertainty      35 ps, 10 ps       as limit    35 ps, 10 ps                    sign-off sdc check
   port budgets                 section 7          as limit    +7.3 ps least margin            flat timing
   partition utilization        53%                53%         53.59% at the floorplan         floorplan stage
   plain channels               10 um              10 um       1.032 um                        channel check
   insertion delay              590 ps             330 ps      308.6 ps (estimate)             clock tree check
   tap spread                   20 ps              20 ps       1.4 ps                          clock tree check
   skew through the hierarchy   100 ps             100 ps      27.8 ps                         clock tree check
   hold buffers                 under 8% of area               4.09% partition, 2.84% top      cell share check
   SLVT cells                   28% of cells                   2.13% partition, 1.87% top      cell share check
   static IR drop               1% + 2% = 3%       as limit    0.68% partition; top 1.62% at   sign-off drop
                                                               the feed points; 2.25% stacked  (estimates)
   power                                           225 mW      31.0 mW partition, 132.1 mW     sign-off power
                                                               slice (estimate)                (estimate)
   first-beat latency           11 cycles          10 cycles   10 cycles (run V15)             ``+test=latency``
   slice throughput             57.6 GB/s          57.6 GB/s   57.606 GB/s                     ``+test=workload``
   cells                        42,000 and 30,000  99,000      21,092 per partition, 12,215    sign-off size check
                                ceilings                       top, 96,529 slice
   ===========================  =================  ==========  ==============================  ====================

The power figures are sign-off's on the testbench's workload at the typical
corner, which keeps the channels and ports only partly busy. They lie below
the plan's estimate for a sustained workload.

The testbench's workload run reports ``FIGURE slice_gbps`` and the latency
run ``FIGURE first_beat_latency_cycles``.

12 Verification
===============

The specification and a SystemVerilog reference model come before the RTL.
The self-checking top-level testbench is written from the specification by
another author than the RTL's. It checks every beat against the model: per-port
burst order within a channel, data, ID, channel, last and error, credits never
exceeded, and at most one beat per port per cycle. Its runs are named by
plusargs, as the table shows.

.. table:: Testbench runs

   =======================  =========================================================
   Run                      Content
   =======================  =========================================================
   ``+test=workload``       sustained traffic on every channel and port, throughput
                            and the activity for power
   ``+test=latency``        first-beat latency on an idle slice
   ``+test=qos``            escalation, weights and contention on first choices,
                            weights behind one or two ports lost to urgent
                            streams,
                            the deficit floor and the grant order after misses on
                            a drained queue against the model's scheduler, and
                            the plain mix of bursts of 1 to 16 beats
   ``+test=credit``         slow and stalled masters
   ``+test=banks``          full banks and descriptor stores
   ``+test=apb``            register access and error responses
   ``+test=disable``        port and channel disable and enable in mid-traffic
   ``+test=timebase``       stamps at the window's edges and bursts held overdue
   ``+test=scrub``          single-beat bursts of one class in every cycle beside a
                            disabled port's backlog, the forced scrub and its hold
   ``+test=class_hold``     grant hold of one class beside backlogs of the other
                            two, in every class and partition
   ``+test=shared_ports``   the division of shared master ports in 25 windows:
                            the cases of the design review, a chain of three
                            partitions, a port shared with a partition that has
                            no other, and every partition on every port
   ``+test=core_reset,``    core reset alone, then APB reset alone, each in
   ``apb_reset``            mid-traffic and with an access in the first cycle
                            after it
   =======================  =========================================================

``+test=shared_ports`` computes the weighted max-min division of the
Spica-QRS interface specification (section 4.4) itself and holds every
window to each tolerance of that section. The cases ``first_miss`` and
``plain_mix`` inside ``+test=qos`` can also be run alone by those names.

The credit and request-grant protocol between the partitions and the spine is
model-checked in Murphi before its RTL is written. ``make model`` runs the two
models below, at two partitions, two ports and two credits, the smallest size
at which requests collide.

.. table:: Protocol models

   ==========  =====================================================  ===========================
   Model       Checks                                                 Result
   ==========  =====================================================  ===========================
   message     credit conservation, ownership of each beat, no        to be measured:
               message that a state does not expect, no deadlock      ``make model``
   pipeline    allocator passes, beat and outstanding counters and    to be measured:
               the grant pipeline, cycle by cycle, order and          ``make model``
               deadlock
   ==========  =====================================================  ===========================

Each counterexample that a model finds becomes a testbench case.

The project's own scripts cover the scan shift simulation through every chain,
a four-state simulation in which no control output is unknown after reset,
flat timing across the hierarchy, the floorplan check and each target above
that sign-off does not measure.
