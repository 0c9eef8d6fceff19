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
Findings DR-15 to DR-19 come from a second review of the plan. The
specification carries every fix below. Testbench runs follow the bench's run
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

2 Known weaknesses
==================

The weaknesses below were found by reasoning, by unit tests or by the
protocol models after the fixes above. None breaks a rule of the
specification, and each is stated here so that it can be judged.

.. table:: Known weaknesses

   ====  ==================================================  ===================================================
   No.   Weakness                                            Effect and limit
   ====  ==================================================  ===================================================
   W1    The fill pass makes one round of offers, so it      In random traffic about 1% of cycles leave a waiting
         does not always find the largest matching of        partition without a grant that a free port could
         waiting partitions to free ports.                   have given. With every port backlogged every
                                                             partition is granted in every cycle (57.6 GB/s).
   W2    A forced scrub never delays a prefetch that is      When one class needs a descriptor read in every
         already waiting.                                    cycle for a long time (single-beat bursts at full
                                                             rate, three or more queued per port), a stored
                                                             descriptor can go unchecked for more than 8,192
                                                             cycles. Only stamps more than 32,768 cycles overdue
                                                             are affected, since a head compares its own stamp.
   W3    The APB slave restarts after an APB reset once the  Holds with the specified clocks (900 and 100 MHz).
         core side's acknowledge has fallen, which takes     Clocks much closer in frequency would need a longer
         less than one ``apb_pclk`` period.                  wait.
   W5    While a partition's first choice keeps losing its   At quanta 8:1 the pair shares 0.857 (nominal 0.889).
         port, the fill pass picks the partition's other     At 1:8 the light port gets 0.36 against a nominal
         ports in its own rotating order, not by deficit.    0.11, because the fill pass offers it first in seven
                                                             cycles of eight. The bench checks only which port
                                                             gets the larger share.
   W6    The reference model reads the urgency threshold     The RTL and the interface treat it as unsigned. No
         as signed.                                          run writes a threshold of 0x8000 or more, so that
                                                             range is unchecked.
   W4    The cycle-level protocol model abstracts the        Starvation of one partition by another on a shared
         partition's pick to any grantable port and sends    port is covered by the testbench only (the Spica-QRS
         first choices from one partition only.              protocol model check, section 5).
   ====  ==================================================  ===================================================
