.. ===========================================================================
.. design_review.rst
.. Findings of the plan's review and their cover
.. ===========================================================================

==============================
Spica-QRS design review
==============================

1 Findings
==========

The plan was reviewed before design work against the requirements. Each
finding was worked through the plan as a concrete case, and the plan was fixed.
Findings DR-15 to DR-19 come from a second review of the plan, DR-20 to
DR-26 from a review of the built design after the first whole sign-off (run
S1), DR-28 and DR-29 from the review of the release 1.2 rule, which
worked it through an idle spell, an urgent queue, the deficit floor, a port
shared by two partitions, a reset, a beat arriving and a credit falling while
a miss is in flight, DR-30 to DR-34 from the review of the first rule
tried for DR-29 (release 1.3 record, attempt A1), which worked nine
shared-port cases through a cycle model of four schedulers around the
spine's allocator, and DR-35 to DR-37 from the review of the second (A2)
on the same model. DR-38 to DR-49 come from two reviews of the release 2.0
rule, each on a cycle model of the RTL with 79 cases or more and a sweep of
start phases, and from the protocol model of shared ports. DR-50 and DR-51
were found on the release 2.0 RTL, with one and with two of a partition's
ports lost to urgent streams, and DR-52 to DR-54 on its bench's new
shared-port cases. DR-20 and DR-21 changed the RTL after its freeze. The specification
carries every fix below. Each new check was seen to fail on the RTL or bench
before its fix. Testbench runs follow the bench's run
list (the Spica-QRS specification, section 12).

The table gives each finding with its failing case, its severity, the fix and
the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 34 8 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - Display port 0 is urgent but its master returns one credit in 8
       cycles, camera port 2 is urgent with credits. The partition alternates
       first choices 0 and 2 without seeing credits, and the fill pass grants a
       compute port when port 0 has none. Camera gets 62.5% where 87.5% was
       possible.
     - serious
     - Registered credit flags per port go to the partitions, and a queue
       without credit takes no part. The request carries an urgent mask, and
       the fill pass serves urgent ports first.
     - ``+test=qos``, camera share against the reference model with a
       credit-limited urgent display port
   * - DR-02
     - Ports 4 and 5 of partition 0 are backlogged at equal quanta, and the
       other partitions win port 4 for 2,000 cycles. Fill grants charge port 5
       to about -1,000, so it then waits about 1,000 cycles.
     - serious
     - A deficit never falls below minus the largest quantum.
     - ``+test=qos``, bound on the longest service gap of a backlogged port
       with credit after the contention ends
   * - DR-03
     - With a reservation per outstanding request, a partition cannot request
       again until its losing requests resolve. Four partitions with 2-beat
       bursts for one port deliver half the port rate.
     - minor
     - The spine counts stored beats per partition and port from
       ``req_stored`` events, so no reservation is needed.
     - Murphi pipeline model, ``+test=workload`` with four partitions sending
       short bursts to one port back to back
   * - DR-04
     - A burst is scheduled from its first beat, but its count is known only
       at its last. Remaining beats read up to 15 too low, so escalation comes
       up to 15 cycles late.
     - minor
     - Until the last beat has arrived, remaining beats are 16 minus the beats
       already granted.
     - ``+test=qos``, long burst arriving with gaps, escalation cycle against
       the reference model
   * - DR-05
     - Master 4 stops returning credits. The round-robin pointer reaches port 4,
       which is never granted or charged and stays the first choice. Grants
       then follow the fill order, and quanta 4:1:1 of ports 2, 5 and 6 become
       1:1:1.
     - serious
     - As DR-01. A queue without credit takes no part and is not charged.
     - ``+test=credit``, shares of the other ports against their quanta with
       one stalled master
   * - DR-06
     - Port 4 stalls with 8 beats in its master. A disable and enable reloads
       its credit counter to 8, and 8 new beats arrive while the master has
       freed about 4 entries. A core reset alone does the same.
     - serious
     - An outstanding count per port, up at each grant and down at each
       return in every state, never reloaded. Ports leave core reset disabled,
       and the master links restart with the slice.
     - Master models assert no buffer overflow in ``+test=credit``,
       ``+test=disable`` and ``+test=core_reset``. Murphi message model checks
       credit conservation.
   * - DR-07
     - A flush frees port 4's slots while a grant for port 4 is in flight. A
       port-5 beat takes a freed slot and is written in the cycle the pending
       read captures it.
     - serious
     - No flush. Disabling a port only stops its grants, and its beats stay
       until it is enabled again.
     - ``+test=disable``, every beat delivered once and in order
   * - DR-08
     - The time base restarts after a core reset while the stamp source runs
       on. A burst overdue by more than 32,752 ticks wraps to positive slack.
       A prescaled time base counts remaining beats in cycles against slack in
       ticks.
     - serious
     - The time base counts core cycles from the end of core reset and drives
       ``tb_count``. Slack is 18-bit saturating, an overdue head stays urgent,
       and stamps lie within 32,767 cycles ahead.
     - ``+test=timebase`` with stamps at the horizon and a head held past
       32,768 cycles overdue, ``+test=core_reset`` checking ``tb_count``
   * - DR-09
     - A write's request is raised and a short core reset follows. The APB
       side answers an error from its own reset flag while the core side, out
       of reset, still performs the write.
     - minor
     - The outcome is decided in the core domain only. The core-side
       responder answers during core reset with an error and no effect, and
       ``core_clk`` runs during reset.
     - ``+test=core_reset`` with accesses across the start and the end of the
       reset
   * - DR-10
     - A chain from an ``apb_pclk`` flop into a ``core_clk`` flop misses hold
       in shift by about 210 ps, and asynchronous shift constraints never time
       it.
     - minor
     - No chain mixes clock domains. The ``apb_pclk`` flops form a chain of
       their own.
     - Scan shift simulation through every chain, shift-mode timing at both
       levels
   * - DR-11
     - The macros' Liberty gives 1.345 pJ per edge on ``rclk`` and ``wclk``,
       about 4.8 mW per macro with both clocks running, and sign-off adds 1.5 or
       0.8 mW. A partition reads about 85 mW against a plan of 40 mW, and the
       grids read about 2.1% and 3.9% of drop.
     - serious
     - Every macro clock is gated by its enable. The estimate follows
       sign-off's method, about 50 mW per partition and 225 mW per slice, and
       both grids are sized for it. The figures are estimates on typical-only
       macro views.
     - Sign-off power and drop at both levels, against the specification's
       estimate
   * - DR-12
     - The partitions' outer edges were the die edges, but every top port
       needs a top-level buffer. The channel ports had no top-level rows
       within reach.
     - serious
     - A strip of top-level rows about 4 um wide outside each column holds the
       pins and buffers. The die grows to 196.256 x 279.720 um as built (run S1).
     - Sign-off electrical check at the top, floorplan check of pin sides
   * - DR-13
     - The locked cell figure is 42,000 for the partition and 30,000 for the
       top, so a netlist of up to 63,000 and 45,000 cells would pass.
     - serious
     - None. The locked figure is a ceiling at twice each estimate, because
       synthesis settings alone move a count by half. ``DESCRIPTORS`` is set at
       first synthesis to come nearest 21,000 cells per partition, and counts
       are reported against 21,000, 15,000 and 99,000.
     - First-synthesis cell report, sign-off size check
   * - DR-14
     - Every signal pin of both macro types is on M4 along one long edge. Nine
       macros facing one way stand 218 um against a 137 um partition, and a
       second column facing the same way faces the back of the first.
     - minor
     - Two upright columns whose pin edges face each other across a logic
       channel with the write fan-out and the class read select.
     - Floorplan check of macro orientation, layout picture, placed timing of
       the macro read path
   * - DR-15
     - A burst's last beat arrives in the cycle in which its descriptor is
       read into the prefetch register. The macro returns no defined value for
       a read that meets a write of its address, and a head register loaded
       earlier keeps an incomplete count, so the burst never ends.
     - serious
     - A descriptor read that meets its completion write takes the written
       value, and a completion updates any head or prefetch register that
       holds the descriptor.
     - ``+test=workload`` and ``+test=banks``, bursts completing while they
       reach the head
   * - DR-16
     - Channels 0 and 1 each hold a 4-beat burst for port 4 with ID 5. The
       allocator gives the port to each in turn, so the master sees 8 beats of
       ID 5 interleaved with two ``last`` flags and cannot separate them.
     - serious
     - Beats of different channels may interleave at a master port. Every
       master port carries the source channel ``m*_chan``, so bursts are told
       apart by ID and channel.
     - ``+test=workload`` with IDs reused across channels, the master model
       separating bursts by ID and channel
   * - DR-17
     - A core reset meets an 8-beat burst after its third beat. The controller
       sends the remaining five beats after the reset, and the partition takes
       them as a new burst with a stale port, ID and stamp.
     - serious
     - Each channel has an enable in ``CHAN_EN``, reset to 0, that holds
       ``ch*_rready`` low. The controller discards replies to requests made
       before the reset, a partly sent burst included, before software
       enables the channel.
     - ``+test=core_reset`` with a reset in mid-burst, ``+test=disable``
   * - DR-18
     - Partition 0 has ports 4 and 5 backlogged at quanta 4:1, and the other
       partitions keep winning port 4. The pointer rests on port 4 while its
       deficit is positive, so port 5 gets only fill grants. A pointer that
       passes a losing queue without a cap adds a quantum on every arrival, and
       the queue later takes the port for a long run.
     - serious
     - A first choice that the spine does not grant passes the pointer on and
       keeps its deficit. On arrival a deficit grows by its quantum but never
       above the quantum.
     - ``+test=qos``, shares against the quanta while a first choice keeps
       losing its port
   * - DR-19
     - A display burst stamped 100 cycles ahead waits behind a head burst of
       a slow master for 40,000 cycles. Only the head's slack is computed, so
       the deadline difference wraps to positive and the burst reaches the
       head without urgency.
     - serious
     - Each descriptor has an overdue flag, set at allocation when the stamp
       is already overdue and by a scrubber that checks every stored deadline
       at least once every 8,192 cycles. A burst that became overdue behind
       the head is urgent from the cycle it becomes head. Stamps lie between
       16,384 cycles behind and 32,767 ahead.
     - ``+test=timebase`` with a burst held overdue behind the head and
       stamps at both edges of the window
   * - DR-20
     - Partition 0 is backlogged on ports 4, 5 and 6 at quanta 1:8 on ports 5
       and 6, and its first choice, port 4, loses every cycle to an urgent
       stream of partition 1. The fill pass gives ports 5 and 6 grants in its
       rotating order, so port 5 gets 0.361 of them against a nominal 0.111
       (all four partitions, 0.361 to 0.366).
     - serious
     - Each partition sends the mask of its queues with positive deficit
       (``req_deficit``), and the fill pass takes urgent ports, then ports
       with positive deficit, then its rotating order. A queue whose first
       choice was not granted is marked losing, and when only losing queues
       hold deficit every queue is refilled (a new round). The specification
       states tolerances of 0.05 (plain) and 0.08 (losing first choice).
     - ``+test=qos``, shares in every partition at 1:8, 8:1, 2:4:8:0 and 1:1,
       plain and with a losing first choice (largest errors 0.026 and 0.043).
       Closed.
   * - DR-21
     - One class carries single-beat bursts at full rate, about 26 queued,
       while a disabled port of that class holds bursts whose deadlines pass.
       A delayed list load waits in every cycle, so the forced scrub never
       gets the read port. Held descriptors go unread for 40,583 cycles and
       their port is not urgent when the bursts become head.
     - serious
     - A class that has waited 256 cycles for a scrub slot behind a delayed
       load raises the partition's ``req_hold``, and the spine grants the
       partition nothing until the scrub read is done. Every descriptor is
       read at least once every 16,384 cycles (8,448 at most by
       construction). The hold costs up to 6 grant cycles in 264 in that
       corner only (section 3.7 of the specification).
     - ``+test=scrub``, 40,000 cycles, every store of every partition:
       longest wait 8,272 cycles, 158,464 of 160,000 beats delivered; the
       held bursts leave back to back ahead of a stream with a quantum of
       255. Closed.
   * - DR-22
     - The reference model read the urgency threshold as signed while the
       interface and the RTL read it unsigned. At a threshold of 0x8000 the
       model predicts no urgency where the RTL is urgent at every slack.
     - moderate
     - The threshold is unsigned everywhere: the model compares it unsigned.
       A threshold of 0x7FFF or more makes every queue with a head burst
       urgent.
     - ``+test=timebase``, an overdue burst against one due 32,767 cycles on
       at thresholds 0x7FFF, 0x8000, 0xFFFF and 0. Closed.
   * - DR-23
     - Flat timing read the slice's constraints, which derate every cell by
       5%, while the partition derates the typical-only register files by
       10%. Every path through a register file was timed 5% kinder flat than
       in the partition, and so were the budgets proved from flat timing.
     - moderate
     - Flat timing takes the register-file derate lines from the partition's
       constraints and fails when it finds none. On the layouts of run S1 the
       figures did not move (setup +34.9 ps, hold +24.0 ps, least budget
       margin +1.5 ps at func SS), since no worst path runs through a
       register file.
     - Flat timing in both modes at SS and FF; ``make checks-fail-cases``
       runs it without the derate and expects it to stop. Closed.
   * - DR-24
     - The integration notes gave the slice as about 189 x 285 um, a plan
       figure; it is built at 196.256 x 279.720 um. Other plan figures stood
       in the specification without a run.
     - minor
     - Every figure in the documents names the run that made it, or is
       marked as a plan figure or an estimate. Figures that rest on the
       register files' typical-only views are marked as estimates.
     - Documents swept against the run table. Closed.
   * - DR-25
     - The partition outline is 69.120 x 139.320 um, 1:2.016, while the
       requirements give 1:2. The grids allow an exact 1:2 at 69.120 x
       138.240 um, which is 53.5% at the floorplan.
     - minor
     - The outline is kept. Utilization is held to the required 53% because
       it sets the routing room, and the specification states the aspect as
       built and the reason (section 8.1).
     - ``make check-floorplan``, sign-off goal on the die area. Closed.
   * - DR-26
     - Mutants that survived the bench of run V1 included a store's write
       clock running every cycle, although the specification promises gated
       macro clocks.
     - moderate
     - A check bound to every register file asserts that its write and read
       clocks pulse exactly in the cycles whose enable was set. Survivors of
       the new draw are listed in the verification record with their reasons.
     - Every bench run; mutant draws at both levels (run S7, bench of
       8682dd8: 29 of 30 in the partition, 27 of 30 at the slice). Tests
       catch partition survivors 25 and 28 and slice survivor 103 (run V3),
       partition survivor 1, a first choice sent while no queue takes
       part, by the pointer across an idle spell (run V4), and slice
       survivor 1, a descriptor store read in every cycle, by the idle
       macro clocks (run V5). The survivors left keep reasons that a run
       supports, except slice survivor 13, which rests on an argument
       (verification record, section 10). Closed.
   * - DR-27
     - Weakness W8: while the compute class of a partition is starved and
       its forced scrub waits, the hold of DR-21 withholds every grant of
       the partition, so its display and camera ports lose up to 6 grant
       cycles in 264 although their own stores are free. For a hard
       real-time class that is interference from best-effort traffic.
     - moderate
     - Release 1.1: the partition sends one hold bit per class
       (``req_hold[2:0]``) and the spine masks only the ports of the held
       class. The specification (section 3.7) and the interface state that a
       scrub hold of one class never withholds a grant from a port of
       another class. Made as a functional ECO on the released layouts.
     - Testbench case of the hold isolation, which fails on the 1.0 RTL and
       passes on 1.1 (verification record); equivalence of both ECO layouts
       with the new RTL and ``[frozen]`` judged at both levels (release
       record, section 7). Closed.

   * - DR-28
     - Weakness W7: a first choice that misses only because its queue's last
       beat was already granted by an earlier first choice in flight marks
       the queue losing, although no other partition took the port. The stale
       mark starts a new round when the pointer next reaches the queue. With
       port n at quantum 4 holding a two-beat overdue burst and port 4 + n at
       quantum 2 backlogged, port 4 + n takes a turn of six beats where the
       scheduler's rules give it one.
     - minor
     - Release 1.2: a miss marks its queue losing only if the queue still
       holds a beat that the spine has not granted and its credit flag is
       set when the grant would have arrived (specification, section 3.7).
       Made as a metal-only ECO with spare cells on the release 1.1 layout.
     - The ``first_miss`` case of ``+test=qos`` compares the grant order of
       every partition with the reference model's scheduler: 42 of 328
       grants out of order on the 1.1 RTL, none on 1.2. The plain mix of
       bursts of 1 to 16 beats at 2:4:8:0 gives a largest share error of
       0.019 on 1.1 and 0.002 on 1.2 (verification record). Closed, with
       residual cases listed under W7.
   * - DR-29
     - Partitions 0 and 1 are both backlogged on ports 0, 2, 4 and 5 at
       quanta 2:4:8:0, bursts of 1 to 16 beats, prompt masters, no urgency.
       Both pointers meet on port 4, the spine alternates the winner, and
       the loser passes its pointer on, while the cap at one quantum and the
       new-round refill drop the turn that it lost. Each partition gets
       shares of 0.188, 0.375, 0.312 and 0.125 against 0.133, 0.267, 0.533
       and 0.067 (error 0.221), although port 4 is busy in only 62.5% of
       cycles. Found by the review of DR-28 in releases 1.1 and 1.2 alike.
     - serious
     - None released. Attempt A1 of release 1.3 (a missed first choice
       keeps its turn) gave port 4 busy 0.959 and shares within 0.023 of an
       even division of port 4 but failed DR-30 and DR-31. Attempt A2 keeps
       the turn across one miss and passes the pointer on at the second; it
       keeps A1's figures on this case (busy 0.958, error 0.023 in the cycle
       model) and removes DR-30 and DR-31, and was built with nine spares,
       but fails DR-35. Attempt A3 fails DR-31 again. The fix needs the
       spine's outcome in the partition, a change of both levels (release
       1.3 record, section 6). Release 2.0 work (head, not released): the
       spine returns ``gnt_lost`` and ``gnt_keep`` with each grant and a
       turn lost to an equal is kept; the cycle model gives busy 0.958 and
       share error 0.023 against the division of the interface
       specification, section 4.4 (release 2.0 record, section 2).
     - Closed by DR-52: ``+test=shared_ports`` passes this case (share error
       0.000, port 4 busy 1.000, run V15).
   * - DR-30
     - Attempt A1: partition 1 sends an urgent stream on port 4, partition 0
       is backlogged on ports 4 and 5 at 8:8, partition 2 on port 5 alone.
       Partition 0's pointer keeps port 4, which it never wins, so its
       deficit is never charged, port 5 goes to partition 2's first choice
       in every cycle, and no new round starts. Partition 0 gets no grant in
       20,000 cycles (release 1.2: one in three cycles).
     - serious
     - A1 rejected. A2 passes the pointer on at the second miss in a row;
       the cycle model gives partition 0 one grant in two cycles.
     - Review's cycle model (release 1.3 record, section 4); a bench case
       is to come with A2. Open until A2 is released.
   * - DR-31
     - Attempt A1: quantum 255 on port 0 in all four partitions, every port
       backlogged. Every pointer rests on port 0, which each wins one cycle in
       four, and all other grants come from the fill pass, whose single round
       of offers follows its rotation rather than the quanta. Ports 1 to 7
       get 0.008 to 0.359 of a partition's grants with gaps of up to 3,141
       cycles, and ``+test=workload`` delivers 1,598 of 1,600 beats in the
       window with every first choice on port 0.
     - serious
     - A1 rejected. Under A2 each partition passes the pointer on after two
       misses, as in release 1.2, and the longest gap in the cycle model is
       45 cycles.
     - Closed by DR-52: quantum 255 on port 0 with every port backlogged
       passes, from a reset and after other cases (wait 0.32 of the bound,
       run V15).
   * - DR-32
     - Attempts A1 and A2: port 5 at quantum 8 is heavy in partition 0
       (ports 4 and 5 at 1:8) and light in partition 1 (ports 5 and 7 at
       8:64), and together they need exactly one beat per cycle of it.
       Partition 0 keeps its pointer on port 5 and loses half its turns to
       partition 1, and the fill pass moves the lost grants to port 4, which
       gets 0.206 of partition 0's grants against 0.111 (A1; release 1.2:
       error 0.068).
     - moderate
     - None. Partitions of unequal need divide a port by the time that each
       pointer rests on it, and no rule of the attempts gives their weights.
     - Closed by DR-52: the cross case passes (share error 0.000, port 5 busy
       1.000, run V15).
   * - DR-33
     - Attempts A1 and A2: port 4 oversubscribed by two partitions at
       2:4:8:0 and its master frees one entry every second cycle. The queue
       leaves the race whenever the credit flag falls, the pointers move
       off, and port 4 is busy in 0.70 of the cycles in which it has credit
       and a partition holds a beat for it (release 1.2: 0.77).
     - moderate
     - None yet. A busy-share target can hold only over cycles in which the
       port holds credit.
     - Closed by DR-52: port 4 with a credit every second and third cycle
       passes (run V15).
   * - DR-34
     - Attempts A1 and A2: a class-2 hold in partition 0, six cycles in
       every 264, beside port 4 oversubscribed by partitions 0 and 1. The
       hold masks partition 0's first choice while partition 1's pointer is
       on another port, so port 4 idles for the hold. Busy share 0.924 (A1)
       and 0.917 (A2) over 100,000 and 20,000 cycles.
     - minor
     - None yet. A busy-share target must leave out hold cycles.
     - Review's cycle model. Open.
   * - DR-35
     - Attempt A2: three partitions share port 4 (quantum 8), each with two
       private ports. Each is granted port 4 one cycle in three, so each
       grant is followed by two misses and the second passes the pointer on;
       all three pointers leave within about six cycles, every partition is
       granted its private ports, and the fill pass gives port 4 to nobody.
       Port 4 is busy in 0.581 of the cycles (release 1.2: 0.664), and with
       four partitions at quantum 255 on port 0 in 0.667 (release 1.2:
       0.767).
     - serious
     - A2 rejected. A3 (pass at the third miss) keeps three partitions on the
       port (busy 1.000) but brings back DR-31 one partition later (a port
       781 cycles without a grant). No rule of the partition alone separates
       the cases (release 1.3 record, section 6).
     - Closed by DR-52: three and four partitions on port 4 pass (busy 1.000,
       run V15).
   * - DR-36
     - Attempts A1 and A2: the drafted busy-share target of 0.93 for an
       oversubscribed port. With a master that frees an entry every 2, 3 or
       4 cycles the port carries the master's whole rate, yet is busy in
       0.702, 0.545 and 0.435 of the cycles in which it has credit, and
       beside a class hold in 0.915 of the cycles without a hold.
     - moderate
     - A target must be stated as the port's throughput against the
       lesser of one beat per cycle and the master's credit rate, and must
       leave out the cycles after a hold.
     - Closed: the interface specification states the busy share against the
       port's capacity and leaves out hold cycles (section 4.4), and
       ``+test=shared_ports`` holds it.
   * - DR-37
     - Attempts A1 and A2: the drafted expected shares divide an
       oversubscribed port evenly and the rest of each partition's grants by
       quanta. With three or four partitions at 2:4:8:0 on the same ports
       the rest asks 1.14 and 1.71 grants per cycle of port 2.
     - moderate
     - Expected shares must be defined by repeated max-min division over
       every port, or the statement narrowed to the cases that the rules
       meet.
     - Closed: the interface specification defines the expected rates by
       weighted max-min division (section 4.4); three and four partitions at
       2:4:8:0 pass (run V15).
   * - DR-38
     - Review of the 2.0 rule (first form, d5c6cc5), F1: partition 0 on
       ports 5 and 6 at 1:8, partitions 2 and 3 each on one of those ports
       alone. The kept turn on port 6 is refilled by every new round and
       port 5 is never free for the fill pass: no grant in 50,000 cycles
       against a wait bound of 36 (release 1.2: longest wait 5).
     - serious
     - Turn kept only while another port was granted or no other sendable
       queue holds deficit (1fa5fa7), and losing marks aged over two new
       rounds (2ae7985). The case now waits 11 cycles. The class is
       narrowed, not closed: the second review found 46 of 800 random
       configurations that starve a queue which release 1.2 serves (DR-46).
     - ``+test=shared_ports`` (listed miss); protocol model runs f3 and f5
       must fail. Open.
   * - DR-39
     - F2: where a port is another partition's only port (chain, cross,
       ring), the division asks one beat per cycle of the partition that
       holds both ports, and no rule of one first choice per cycle reaches
       it: 0.52 to 0.60 beats per cycle on 2.0 and 1.2.
     - serious
     - None in this architecture. The statement is kept as written; the
       cases are listed misses. A weighted arbiter per port in the spine is
       the rule of a different kind still to try.
     - Closed by DR-52: the chain (DR-53) passes at 1.000 beats per cycle in
       every partition (run V15).
   * - DR-40
     - F3: DR-29 after an idle spell. 35 of 101 spell lengths fail (busy
       0.890, wait up to 117 of 60 cycles with bursts).
     - serious
     - None yet. The rule has several steady cycles and the start picks
       one.
     - Review's phase sweep. Open.
   * - DR-41
     - F4: the sustained workload after an idle spell waits up to 1,887
       cycles against a bound of 107; fill grants charge deficits down to
       minus the largest quantum.
     - serious
     - None yet (flooring each deficit at minus its own quantum changes the
       grant order of one partition alone).
     - Review's phase sweep. Open.
   * - DR-42
     - F5 and N3: partitions' turns leave a shared port idle. Unequal need:
       busy 0.880 (release 1.2: 0.980); a ring of four partitions: busy
       0.650 and 0.80 beats per partition (release 1.2: 1.000).
     - moderate
     - None yet.
     - Partly closed by DR-52: unequal need (cross) passes; the ring of four
       partitions has no bench case yet.
   * - DR-43
     - F6, F7, F9: three partitions at 2:4:8:0 share error 0.087; DR-32
       share error 0.093 (release 1.2: 0.066); a port that the division
       fills without oversubscribing it busy 0.896.
     - moderate
     - None yet.
     - Closed by DR-52: three partitions at 2:4:8:0 (share error 0.004, busy
       0.988) and the cross case pass (run V15).
   * - DR-44
     - F8: the DR-34 class hold, hold cycles left out as the statement
       says: busy 0.926 and a wait of 71 of 60 cycles.
     - moderate
     - None yet.
     - Closed by DR-52: the class-hold case passes (share error 0.016, busy
       1.000, wait 0.27 of the bound, run V15).
   * - DR-45
     - F10: ``gnt_lost`` and ``gnt_keep`` had no input delay in the
       partition constraints, so their paths were untimed.
     - moderate
     - Both joined the control inputs with the 300 ps budget and sign-off's
       port entries (commit 3efd224).
     - Sign-off ``sdc`` and ``constrained`` checks. Closed.
   * - DR-46
     - Second review, N1, N2, N4: a loss to an urgent first choice leaves
       an ``outranked`` mark that outlives the stream and starves the
       cross; a turn kept through a fill grant still starves a queue whose
       port others take; ``waiting_other`` counts queues without credit, so
       beside a slow master a queue gets no grant. Each case 50,000 cycles
       without a grant (release 1.2: waits of 3 to 25).
     - serious
     - None released. The review suggests that the spine clear ``gnt_keep``
       when another first choice took one of the loser's other ports with
       deficit, in place of the partition's condition.
     - Second review's cycle model. Open.
   * - DR-47
     - N5 and F11: the interface's keep condition left out the urgent-loss
       exception of the specification, and the specification gave the fill
       turn a period of nine cycles (it repeats every 32).
     - minor
     - Specification and interface reworded (d158811 and this revision).
     - Review. Closed.
   * - DR-48
     - Protocol model: the fill statement (each waiting partition gets a
       port whenever as many free ports hold beats of all of them) is false
       at three partitions and four ports.
     - moderate
     - Statement narrowed to free ports that hold beats of every waiting
       partition (d158811).
     - Protocol model run ``fill`` must fail. Closed.
   * - DR-49
     - Protocol model: at three partitions and three ports a port idles for
       one cycle after a turn is given up, in the first 1,000 cycles of 8
       of 216 start offsets on the RTL. With the refill of DR-50 the model
       also finds it in the steady state (quanta 2, partitions on ports 0
       and 1, 0 and 2, 1 and 2: port 0 idles twice in every 393 cycles). In
       that setting the RTL keeps ports 0, 1 and 2 busy 0.921, 0.903 and
       0.921 of the cycles, against 0.931, 0.914 and 0.931 before DR-50's
       fix, both below the 0.95 of the interface specification, section 4.4
       (simulator, 10,000 cycles; no bench case yet).
     - minor
     - DR-52's allocator: the partition that trails on the port goes first,
       and a move fills the port that a turn leaves open.
     - Protocol model run ``shared_ports_three`` passes (1,240,493 states);
       the new must-fail run ``shared_ports_three_r20`` still finds the idle
       port on the release 2.0 allocator. Closed.
   * - DR-50
     - A partition holds ports 0, 1, 2 and 5 backlogged at quanta 8, 4, 2
       and 1, and another partition's urgent stream takes port 0 in every
       cycle. Ports 1, 2 and 5 get 0.474, 0.350 and 0.175 of the grants
       against 4/7, 2/7 and 1/7. The new rounds refill port 1, which follows
       the losing queue, to its quantum just before the pointer reaches it,
       so its arrival refill is lost to the cap while the later queues keep
       theirs. Quanta 1:4:2 give port 2 0.490 against 0.571.
     - moderate
     - The pointer's arrival at a queue that a new round has refilled since
       its last arrival adds the quantum without the cap (002be5f).
     - ``+test=qos``, quanta 4, 2 and 1 in all six orders on ports 1, 2 and 5
       behind a losing port 0 at quantum 8, each share within 0.08. Fails
       4:2:1 and 1:4:2 on the former RTL. Closed.
   * - DR-51
     - A partition holds ports 0, 1, 2 and 3 backlogged at quanta 1, 2, 4
       and 8, and urgent streams of two other partitions take ports 0 and 1
       in every cycle. Ports 2 and 3 get 0.250 and 0.750 of the grants
       against 1/3 and 2/3 (0.296 and 0.704 before DR-50's fix). The miss
       of the second losing queue comes back while only the losing queues
       hold deficit, so the pointer reaches port 2 in a cycle that starts a
       new round. That arrival took only the round's capped refill and left
       the queue marked, so port 2 lost one quantum in every round.
     - moderate
     - An arrival in a cycle that starts a new round takes the round's
       capped refill and then the quantum without the cap, and clears the
       queue's mark (49ed5c4).
     - ``+test=qos``, quanta 4 and 8 in both orders on ports 2 and 3 behind
       losing ports 0 and 1 at quanta 1 and 2, each share within 0.08.
       Fails 4:8 on the former RTL (0.250 and 0.750), and 8:4 passes on
       both. Closed.

   * - DR-52
     - The spine divided a shared port by how often each partition's first
       choice named it: three partitions in a chain got 0.600 beats per
       cycle in the middle one against 1.000, a port shared with a
       partition that has no other port went 0.607 to 0.393 against 0.5 to
       0.5, DR-29's port 4 was busy 0.914, and with every partition on every
       port at quantum 4 queues waited up to 1.104 of the bound (bench
       cases DR-53 and DR-54). A partition's first choice sees neither the
       other partitions' traffic nor its own grants until three cycles
       later.
     - serious
     - A two-stage allocator (46b595a, f094bec). The spine keeps each
       partition's lag on each port and each flow's service in strides of
       its quantum. The first pass gives a contested port to the partition
       that trails there, the fill pass prefers the least served flow, and
       a second stage moves grants: displacement, steering to an open
       wanted port and trades. ``gnt_lost`` marks only losses to urgent
       first choices. The first beat takes 10 cycles.
     - ``+test=shared_ports`` joins the sign-off runs: 25 windows pass on
       seeds 1 to 6 (run V15). On the RTL of 2b8064f 13 of the windows
       fail. Closed.
   * - DR-53
     - Chain: ports 0 to 3 at 2:8:4:1, partitions on ports 0 and 1, 1 and 2,
       2 and 3. After a loss on port 1 the middle partition had no free
       port, since its other port was a neighbour's first choice.
     - serious
     - Displacement of DR-52: the waiting partition takes the port that its
       neighbour holds without contest, and the neighbour moves to its free
       port.
     - ``+test=shared_ports`` chain case: fails on the former RTL (rate
       error 0.400), passes at 0.000 (run V15). Closed.
   * - DR-54
     - Every partition on every port at quantum 4: the rates were met, but
       in five of eight runs a backlogged queue with credit set waited 97
       to 106 cycles between grants against a bound of 96.
     - moderate
     - The least-served preference of DR-52's fill pass.
     - ``+test=shared_ports``, eight runs of the case: fail on the former
       RTL (wait ratio up to 1.104), pass at 0.68 of the bound at most (run
       V15). Closed.

2 Known weaknesses
==================

The weaknesses below were found by reasoning, by unit tests or by the
protocol models after the fixes above. Weaknesses W2, W5 and W6 of the first
list became findings DR-21, DR-20 and DR-22 and are closed. None breaks a
rule of the specification, and each is stated here so that it can be judged.

.. table:: Known weaknesses

   ====  ==================================================  ===================================================
   No.   Weakness                                            Effect and limit
   ====  ==================================================  ===================================================
   W1    The fill pass makes one round of offers, so it      In random traffic about 1% of cycles leave a waiting
         does not always find the largest matching of        partition without a grant that a free port could
         waiting partitions to free ports.                   have given. With every port backlogged every
                                                             partition is granted in every cycle (57.6 GB/s).
   W3    The APB slave restarts after an APB reset once the  Holds with the specified clocks (900 and 100 MHz).
         core side's acknowledge has fallen, which takes     Clocks much closer in frequency would need a longer
         less than one ``apb_pclk`` period.                  wait.
   W4    The cycle-level pipeline model abstracts the        The shared-port model checks two partitions' picks
         partition's pick to any grantable port and sends    on shared ports without urgency, with backlogs that
         first choices from one partition only.              never drain and equal quanta. Shares and the
                                                             contended port's busy fraction are covered by the
                                                             testbench only (the Spica-QRS protocol model check,
                                                             sections 3.2 and 5).
   W7    A first choice that misses on a port whose last     Narrowed by DR-28 in release 1.2. A miss is still
         beat is already granted marks its queue losing,     marked when a new beat for the port is stored in
         although no other partition took the port.          the three cycles around the spine's decision (41%
                                                             to 66% of such misses in the review's runs); a
                                                             loss to another partition is not marked when that
                                                             partition took the port's last credit and the
                                                             credit flag is low when the miss is judged; and a
                                                             miss caused by the partition's own last credit is
                                                             marked when a credit returns by then. Every share
                                                             tolerance held in those runs. Judging the miss
                                                             from the spine's own outcome, sent back with the
                                                             grant, would remove all three.
   W8    The grant hold of DR-21 stopped the whole           Closed in release 1.1 by finding DR-27: the hold now
         partition, not only the starved class.              covers only the starved class's ports.
   W9    The division of shared ports rests on the spine's   Every case of ``+test=shared_ports`` passes on seeds
         records (a lag of at most 7 per port, a service     1 to 6. The cases that the reviews measured on cycle
         spread of two quanta) and on at most one move of    models or phase sweeps without a bench case (DR-30,
         each kind a cycle, none of which the interface      DR-34, DR-38, DR-40, DR-41, DR-46, the ring of
         states as a bound.                                  DR-42) were not measured again on it.
   W10   The allocator grew from about 2,400 to about        The top stays under its ceiling of 30,000 cells and
         13,700 cells, most of them for the flows' service   meets 900 MHz, but the spine needs a placement
         counts and their comparisons.                       density of 0.40 to keep them inside it.
   W11   The grant-pipeline protocol model still has the     The stage register, the spare-beat and spare-credit
         single-stage allocator (grant in cycle 4, first     rule and the 10-cycle first beat are covered by the
         beat in cycle 9).                                   testbench, the grant-port proof and the shared-port
                                                             model only.
   ====  ==================================================  ===================================================
