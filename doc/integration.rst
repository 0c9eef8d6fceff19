.. ===========================================================================
.. integration.rst
.. Spica-QRS notes for chip integration
.. ===========================================================================

==============================
Spica-QRS integration notes
==============================

1 Slice
=======

Spica-QRS is the read-return scheduler of one memory slice. It takes read
replies from four LPDDR5 x16 channel controllers and returns them to eight
master ports on credit-based links. The slice is a hard block in ASAP7, timed
for 900 MHz, that holds four placements of one hardened channel partition
(``spica_chan``) around a spine. The SoC carries two slices. Each is a
separate instance with its own clock pin, resets, APB port and time base.

The ports, registers and ordering rules are given in the Spica-QRS interface.
The design, floorplan and clock are given in the Spica-QRS specification.

Every figure below carries the tag of the run that produced it. The runs are
listed in the run table, and section 10 names the ones cited here. Figures
that rest on the register files' typical-only views (their timing into and
out of the macros, their power and the static drop) are estimates, and are
marked so wherever they appear.

1.1 Outline
-----------

The slice's outline and the placement of its four partitions are given
below. The lower left corner of the die is the origin.

.. table:: Slice outline

   ============================  ===========================================  =======
   Item                          Built                                        Run
   ============================  ===========================================  =======
   die                           196.256 x 279.720 um, 54,896.7 um2           S2
   partition outline             69.120 x 139.320 um, 9,629.8 um2             S2
   ``u_chan0`` (channel 0, NW)   origin (3.456, 140.352) um, R0               S2
   ``u_chan1`` (channel 1, SW)   origin (3.456, 0) um, R0                     S2
   ``u_chan2`` (channel 2, NE)   origin (123.680, 140.352) um, MY             S2
   ``u_chan3`` (channel 3, SE)   origin (123.680, 0) um, MY                   S2
   spine                         51.104 um wide, x = 72.576 to 123.680 um     S2
   plain channel N to S          1.032 um, both columns                       S2
   channel port strips           3.456 um outside each column                 S2
   routing layers                top M1 to M7, partitions M1 to M6,           S2
                                 M8 and M9 power only
   ============================  ===========================================  =======

The east partitions are mirrored about the spine axis (MY), so every
partition has its channel pins on the die's outer edge and its other pins
facing the spine.

2 Hand-off
==========

The block is handed over with the views below. Make builds all of them from a
clean checkout of the repository and the installed tools.

.. table:: Hand-off views

   ===================================  ==========================================================
   View                                 Content
   ===================================  ==========================================================
   GDS                                  the assembled slice, partitions merged
   LEF                                  the slice's abstract, pins and obstructions
   Liberty                              the slice's timing model, one file per corner
   netlist                              the routed top netlist with the partition netlist
   SPEF                                 extracted parasitics of the top and of the partition
   SDC                                  the slice constraints for ``func`` and ``shift``
   partition abstract                   the partition's LEF and Liberty per corner, with its
                                        port budgets
   H-tree script                        the script that builds the ``core_clk`` H-tree
   ===================================  ==========================================================

The Liberty views are written one corner at a time, for the corners below.

.. table:: Corners

   ==========  ========  ===========  ===============================
   Corner      Supply    Temperature  Use
   ==========  ========  ===========  ===============================
   SS          0.63 V    100 C        setup and hold, 5% OCV
   FF          0.77 V    0 C          hold, 5% OCV
   TT          0.70 V    25 C         power and IR drop
   ==========  ========  ===========  ===============================

3 Pins
======

The slice has 1,953 pins: 1,950 signal pins, ``core_clk`` and the VDD and VSS
straps on M9. The table gives them by edge as they stand in the routed top
of run S2.

.. table:: Pin map by edge

   ======  ===================================================  =====  ======  ===========================
   Edge    Ports                                                Pins   Layer   Span (um)
   ======  ===================================================  =====  ======  ===========================
   west    ``ch0_*``                                            162    M6      y = 167.120 to 252.880
   west    ``ch1_*``                                            162    M6      y = 26.768 to 112.528
   east    ``ch2_*``                                            162    M6      y = 167.120 to 252.880
   east    ``ch3_*``                                            162    M6      y = 26.768 to 112.528
   north   ``m0_*``, ``m2_*``, ``m4_*``, ``m6_*`` (4 x 145),    698    M3, M5  x = 73.773 to 122.589
           ``apb_*`` (83), ``tb_count`` (16), ``core_rst_n``,
           ``scan_en``, ``test_mode``, ``scan_in`` and
           ``scan_out`` 0 to 3 and 8 to 11
   south   ``m1_*``, ``m3_*``, ``m5_*``, ``m7_*`` (4 x 145),    604    M3, M5  x = 73.773 to 122.589
           ``scan_in`` and ``scan_out`` 4 to 7 and 12 to 19
   centre  ``core_clk``                                         1      M7      (98.128, 139.860)
   ======  ===================================================  =====  ======  ===========================

Each channel's pins face the partition pins that they feed, at the same
height. Within a channel the data bits run over the whole span, with
``chn_rside`` at y = 60.496 to 76.944 um above the partition's origin,
``chn_rready`` at 77.840 um and ``chn_rvalid`` at 78.288 um (``ch1_`` and
``ch3_``; add 140.352 um for ``ch0_`` and ``ch2_``).

The pins at the spine's ends lie one every third track on M3 and M5. Their
order along an end is set by the pin placer at each build and differs from
one run to the next (runs T4 and S2, for example), so it must be read from
the LEF of the release.
Chains 0 to 3 and 8 to 11 belong to the north partitions, 4 to 7 and 12 to
15 to the south ones, and 16 to 19 to the spine (19 on ``apb_pclk``).

4 Port timing
=============

Every port budget counts from the mean clock arrival at the slice's port
registers, because the channel controllers and the fabric are balanced to the
slice's insertion delay. Every minimum delay is 0. Each port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The external delays below are the
time that the SoC side takes out of each period, and the slice meets the
rest.

.. table:: Slice port budgets

   ========================================================  ==========  ============  ============  ===========
   Ports                                                     Direction   ``func``      ``shift``     Clock
   ========================================================  ==========  ============  ============  ===========
   ``ch*_rvalid``, ``ch*_rdata``, ``ch*_rside``              in          500 ps        4 ns          core_clk
   ``ch*_rready``                                            out         500 ps        4 ns          core_clk
   ``m*_valid``, ``m*_data``, ``m*_id``, ``m*_last``,        out         555 ps        4 ns          core_clk
   ``m*_err``, ``m*_chan``
   ``m*_credit``                                             in          610 ps        4 ns          core_clk
   ``tb_count``, ``scan_in``, ``scan_out`` 0 to 18           in, out     444 ps        4 ns          core_clk
   ``apb_*``, ``scan_in[19]``, ``scan_out[19]``              in, out     4 ns          4 ns          apb_pclk
   ========================================================  ==========  ============  ============  ===========

The shift budgets and the 444 ps of the time base and scan ports are 40% of
the clock's period. ``core_rst_n`` and ``apb_presetn`` are asynchronous. Each
carries a maximum delay of one period of its own clock to its synchronizer
and no hold check. ``scan_en`` and ``test_mode`` are held by case analysis in
each mode.

The built slice meets these budgets with the slack below (func, 5% OCV).
The channel figures come from flat timing through the strip buffers, the
master port figures from the top's sign-off.

.. table:: Slack at the slice ports

   ==============================  ================  ================  =======
   Ports                           Setup, SS (ps)    Hold, FF (ps)     Run
   ==============================  ================  ================  =======
   channel inputs                  +219.1            +20.3             S2
   ``ch*_rready``                  +259.8            +99.1             S2
   master outputs                  +179.1 or more    +59.8             S2
   ``m*_credit``                   +76.6 or more     --                S2
   ==============================  ================  ================  =======

The worst output setup slack of the top is a scan output (``scan_out[11]``),
so the master outputs have at least that figure. Their worst hold slack is
``m2_id[10]``. At SS the credit inputs are no worse than the top's worst setup
slack, and at TT and FF they are the top's worst setup path (+258.9 ps on
``m5_credit`` and +309.4 ps on ``m7_credit``). Their hold slack is not
reported apart.

The mean clock arrival at the 1,184 ``core_clk`` port registers, to which the
budgets count, is given below with the port skew.

.. table:: Clock at the port registers

   ============================  ==========  ==========  ==========  =======
   Figure                        SS          TT          FF          Run
   ============================  ==========  ==========  ==========  =======
   mean arrival, ``core_clk``    271.5 ps    199.9 ps    160.4 ps    S2
   port skew, ``core_clk``       11.0 ps     9.1 ps      8.8 ps      S2
   mean arrival, ``apb_pclk``    110.6 ps    80.4 ps     63.7 ps     S2
   ============================  ==========  ==========  ==========  =======

5 Partition budgets
===================

5.1 Partition pins
------------------

The partition has 603 signal pins and ``core_clk``. The channel pins lie on M6
on its outer edge and every other pin on M4 on its spine edge, with
``core_clk`` on M6. The table gives them by group from the bottom of the
spine edge, as they stand in the partition of run S2. Heights count from the
partition's origin and hold in all four copies, since the east copies are
mirrored about a vertical axis only.

.. table:: Partition pin map

   ======  ================================================  =====  ======  ===================
   Edge    Pins                                              Count  Layer   y (um)
   ======  ================================================  =====  ======  ===================
   outer   ``ch_rdata``, ``ch_rside``, ``ch_rvalid``,        162    M6      26.768 to 112.528
           ``ch_rready``
   spine   ``scan_out``, ``scan_in``, ``test_mode``,         10     M4      2.268 to 5.004
           ``scan_en``
   spine   ``sts_descs``, ``sts_slots``                      39     M4      5.340 to 16.956
   spine   ``xb_data``, ``xb_err``, ``xb_last``, ``xb_id``,  145    M4      17.244 to 61.404
           ``xb_port``, ``xb_valid``
   spine   ``core_rst_n``                                    1      M4      61.692
   spine   ``req_stored_port``, ``req_stored_valid``         4      M4      61.980 to 62.940
   spine   ``req_hold[0]`` to ``req_hold[2]``                3      M4      63.228, 63.132, 63.036
   spine   ``req_deficit[7:0]``                              8      M4      63.516 to 65.676
   spine   ``req_urgent``, ``req_first_port``,               12     M4      65.964 to 69.372
           ``req_first_valid``
   spine   ``core_clk``                                      1      M6      69.648
   spine   ``gnt_port``, ``gnt_valid``, ``crd_ok``           12     M4      69.660 to 73.020
   spine   ``tb_count``                                      16     M4      73.356 to 77.916
   spine   ``cfg_threshold``, ``cfg_quantum``,               193    M4      78.252 to 137.052
           ``cfg_chan_enable``
   ======  ================================================  =====  ======  ===================

``req_deficit`` carries the mask of the partition's queues with a positive
deficit to the spine's fill pass. Bit c of ``req_hold`` is asserted while
class c is starved and waits for its forced scrub read, and the spine then
grants none of that class's ports of the partition. Both are registered in the
partition and take the beat-output budgets.

Release 1.1 widened ``req_hold`` from one bit to one per class, because a
hold of the whole partition let a best-effort class withhold display and
camera grants (finding DR-27). ``req_hold[0]`` keeps the released pin of
``req_hold``, and the two new pins lie on the free M4 tracks 0.096 um and
0.192 um below it, inside the spine-edge strip, so that every other pin and
the partition outline stay where release 1.0 put them.

5.2 Budgets
-----------

The partition is hardened once, with one set of port budgets, and placed in
the four ways of section 1.1. The budgets come from ``constraints/spica_chan.sdc``
and count from the mean clock arrival at the partition's own registers.

.. table:: Partition port budgets by group

   ===================  ===============================================  ==========  ===========  ==========
   Group                Ports                                            func (ps)   shift (ps)   min (ps)
   ===================  ===============================================  ==========  ===========  ==========
   channel inputs       ``ch_rvalid``, ``ch_rdata``, ``ch_rside``        545         4,050        0
   channel output       ``ch_rready``                                    545         4,050        0
   control inputs       ``core_rst_n``, ``gnt_*``, ``crd_ok``,           300         4,000        0
                        ``scan_en``, ``test_mode``
   settings inputs      ``cfg_*``, ``tb_count``                          500         4,000        0
   scan inputs          ``scan_in``                                      700         4,250        0
   beat outputs         ``xb_*``, ``req_first_*``, ``req_urgent``,       450         4,000        -60
                        ``req_deficit``, ``req_hold``
   stored-beat outputs  ``req_stored_*``                                 700         4,000        0
   status outputs       ``sts_*``                                        650         4,000        0
   scan outputs         ``scan_out``                                     700         4,250        0
   ===================  ===============================================  ==========  ===========  ==========

The beat outputs have a minimum output delay of -60 ps in both modes, because
the stations and request registers of the spine capture them up to 45 ps after
the copy's mean clock edge. The top flow holds the paths from the spine
registers to the settings pins to the 500 ps budget, and its hold
repair leaves the channel pins alone, since the partition repairs their hold
behind the pins.

5.3 Margins in flat timing
--------------------------

Flat timing of the routed slice, with the parasitics of both levels, checks
each budget in each of the four copies. The margin is the budget less the
flat figure for setup and the flat figure less the minimum for hold, so every
positive margin means that the partition's own sign-off assumed no better
than the slice gives. The tables give the least margin of each group in each
copy (run S2). ``req_deficit`` and ``req_hold`` are timed with the beat
outputs in every copy. In func the worst beat-output pins are ``xb_`` and
``req_first_port`` pins. In shift ``req_deficit`` is the group's worst hold
pin in every copy, with least margins of +29.5 ps at SS (``u_chan0``) and
+50.6 ps at FF (``u_chan2``) against the -60 ps minimum. ``req_hold`` is the
worst pin of its group in no copy, mode or corner, so it has at least the
group's margin.

.. table:: Setup margins, func at SS (ps, run S2)

   ===================  ======  ========  ========  ========  ========  ===========
   Group                Budget  u_chan0   u_chan1   u_chan2   u_chan3   Flat slack
   ===================  ======  ========  ========  ========  ========  ===========
   channel inputs       545     +9.7      +9.4      +9.2      +8.8      +219.1
   channel output       545     +8.7      +9.0      +9.3      +9.6      +259.8
   control inputs       300     +28.0     +38.3     +42.4     +37.1     +113.5
   settings inputs      500     +129.2    +117.9    +121.8    +116.0    +495.2
   scan inputs          700     +69.8     +142.3    +84.4     +180.3    +210.7
   beat outputs         450     +203.3    +189.3    +211.7    +178.6    +452.7
   stored-beat outputs  700     +100.5    +27.6     +87.6     +45.8     +214.6
   status outputs       650     +211.1    +92.5     +196.9    +77.3     +278.3
   scan outputs         700     +39.4     +192.9    +58.5     +197.8    +178.5
   ===================  ======  ========  ========  ========  ========  ===========

.. table:: Hold margins, func at FF (ps, run S2)

   ===================  ======  ========  ========  ========  ========  ===========
   Group                Min     u_chan0   u_chan1   u_chan2   u_chan3   Flat slack
   ===================  ======  ========  ========  ========  ========  ===========
   channel inputs       0       +7.5      +7.7      +8.0      +8.2      +20.3
   channel output       0       +21.1     +20.9     +20.6     +20.4     +99.1
   control inputs       0       +43.9     +44.1     +36.1     +40.6     +85.9
   settings inputs      0       +64.0     +66.0     +70.2     +70.2     +86.4
   scan inputs          0       +67.8     +23.8     +65.3     +23.2     +32.1
   beat outputs         -60     +39.6     +38.3     +41.8     +37.0     +80.3
   stored-beat outputs  0       +65.7     +71.3     +59.8     +67.1     +123.1
   status outputs       0       +70.6     +129.1    +88.3     +150.9    +143.9
   scan outputs         0       +76.5     +30.1     +76.9     +29.6     +105.0
   ===================  ======  ========  ========  ========  ========  ===========

The least margin over all groups and copies is given below for each mode and
corner.

.. table:: Least budget margin

   ======  ======  ===========  ========================================  =======
   Mode    Corner  Margin (ps)  Group and copy                            Run
   ======  ======  ===========  ========================================  =======
   func    SS      +8.7         channel output, ``u_chan0``, setup        S2
   func    FF      +7.5         channel inputs, ``u_chan0``, hold         S2
   shift   SS      +13.2        channel output, ``u_chan0``, setup        S2
   shift   FF      +7.3         channel inputs, ``u_chan0``, hold         S2
   ======  ======  ===========  ========================================  =======

The thinnest margins are on the channel link, where the 500 ps of the slice's
port, the strip buffer and the wire across the strip leave the partition
about 9 ps in setup at SS and 7.3 to 8.2 ps in hold at FF. The path is the
same in every copy, so the four copies lie within 1 ps of each other.

6 Clock
=======

6.1 Structure
-------------

``core_clk`` enters on an M7 pin at the die centre. A root buffer at the pin
drives an M7 trunk north and south to a trunk buffer at the height of each
row of partition clock pins. Each trunk buffer drives M6 jogs west and east
inside the spine to one tap buffer per partition, 2 um inside the spine from
the partition edge. A spine buffer 3 um further in takes the spine's own
registers of that quadrant, so the four branches carry the same load. A
chain of delay buffers behind each spine buffer brings the quadrant's spine
registers to the arrival of the registers inside its partition. The script
``flow/spica_qrs/htree.tcl`` builds the tree, and the branches are equal
through the mirror. The built tree is given below.

.. table:: H-tree as built (run S2 database)

   ==========================  ============================================
   Item                        Built
   ==========================  ============================================
   clock pin                   M7, (98.128, 139.860) um
   root, trunk, tap buffers    ``BUFx16f_ASAP7_75t_L``
   spine buffers               ``BUFx12f_ASAP7_75t_L``
   spine delay buffers         three ``BUFx12f_ASAP7_75t_R`` per quadrant
   M7 trunk                    70.0 um north and 70.0 um south
   M6 jogs                     23.6 um to each side, at double spacing
   tap to partition pin        1.5 to 2.6 um
   root to tap                 about 94 um of wire per branch
   ==========================  ============================================

Each partition builds its own tree from its clock pin (M6, 69.648 um above
its origin, on its spine edge) to its flops and the clock pins of its nine
register files. The register-file clock pins are sinks of the register tree,
behind their clock gates.

6.2 Figures
-----------

The clock check times the flat slice with the extracted parasitics of both
levels (``scripts/check_htree.tcl``). Insertion delay is the latest arrival,
from the clock port, at any of the 20,158 sinks: every flop and every
register-file clock pin of the slice. Sign-off's check in run S2 ran at SS
only. The FF figures below come from the same check on the hand-off's own
netlists and parasitics in run S3, which gave 0.8, 306.2 and 28.6 ps at SS.

.. table:: Clock figures

   ==================================  ==========  ==========  ==========  =======
   Figure                              Limit       SS          FF          Run
   ==================================  ==========  ==========  ==========  =======
   tap arrivals                                    107.5 to                S2
                                                   109.0 ps
   arrival spread across the taps      20 ps       1.4 ps                  S2
   insertion delay, every sink         590 ps      308.6 ps                S2
                                                   (estimate)
   earliest sink                                   280.8 ps                S2
   skew through the hierarchy          100 ps      27.8 ps                 S2
   arrival spread across the taps      20 ps                   0.7 ps      S3
   insertion delay, every sink         590 ps                  183.7 ps    S3
                                                               (estimate)
   skew through the hierarchy          100 ps                  24.9 ps     S3
   partition latency, own tree                     185.5 ps                S2
   partition skew, own tree                        17.8 ps                 S2
   top registers latency                           271.5 ps                S2
   top registers skew                              25.9 ps                 S2
   ==================================  ==========  ==========  ==========  =======

The latest sink in run S2 is a register-file write clock (``wclk`` of the
soft real-time bank's low half in ``u_chan0``), and in run T4 it was a read
clock of the best-effort bank, so the insertion delay is an estimate that
rests on the register files' typical-only views. The earliest sink in run S2
is an output register of master port 0 (``u_xbar0``). The clock slew at the
registers is at most 41.1 ps in the partition and 32.0 ps at the top at TT
(run S2).

The SoC balances the channel controllers and the fabric to the slice's
insertion delay as its Liberty view gives it, which is the mean arrival at
the port registers of section 4.

``apb_pclk`` runs at 100 MHz and is asynchronous to ``core_clk``. Its tree
serves only the APB slave at the north end. In scan shift both clocks run at
10 ns.

7 Resets and bring-up
=====================

``core_rst_n`` and ``apb_presetn`` are asynchronous, active-low inputs. Each
passes a two-stage synchronizer on its own clock. The core reset then passes
a two-stage pipeline to the spine and to each partition, so it takes effect
everywhere 4 ``core_clk`` cycles after each edge of the pin. The APB reset
takes effect 2 ``apb_pclk`` cycles after each edge. The functional flops take
synchronous reset, so ``core_clk`` must run during core reset, for at least
4 cycles, and ``apb_pclk`` must run during APB reset. ``test_mode`` bypasses
the two synchronizer stages only, so under test the core reset takes effect 2
``core_clk`` cycles after each edge of its pin and the APB reset at the next
``apb_pclk`` edge.

Either reset may be asserted alone, and the Spica-QRS interface, section 6,
gives what each does. No port accepts a transfer while the logic behind it is
in reset, and an APB access in the first cycle after a core reset ends is
done normally on the reset values.

The slice is brought up in the order below.

1. Both clocks run. ``core_rst_n`` is held low for at least 4 ``core_clk``
   cycles, and ``apb_presetn`` is held low while ``apb_pclk`` runs.
2. The resets are released. The channel controllers discard every reply to a
   request made before the reset, and every master restarts its link with
   its buffer empty and no credit still to return.
3. Software writes ``QUANTUM`` and ``THRESH`` of every port it uses. The
   threshold is an unsigned count of cycles.
4. Software sets ``PORT_EN`` for each port whose master's buffer is empty,
   then ``CHAN_EN`` for each channel whose controller is ready.

Every port and channel leaves core reset disabled, and ``ch*_rready`` stays
low until the channel's enable is set.

8 Power and IR drop
===================

8.1 Supply
----------

The slice has one supply, VDD and VSS. Its supply pins are its M9 straps,
1.6 um wide with one strap of each net every 6.4 um, and M8 and M9 carry
power only. The
partitions take their supply through their M7 straps.

8.2 Power
---------

Sign-off measures power at TT on the testbench's sustained workload, which
keeps the channels and ports only partly busy. Every figure below is an
estimate, because the register files have typical-only views and sign-off
adds an assumed 1.5 mW per 64x64 macro and 0.8 mW per 32x46 macro.

.. table:: Power at the workload (estimates)

   ==============================  ============  =======
   Part                            Power (mW)    Run
   ==============================  ============  =======
   partition                       31.0          S2
   of which register files         22.8          S2
   spine cells                     8.1           S2
   slice                           132.1         S2
   ==============================  ============  =======

The register-file line holds both the Liberty power of the register files
and the assumed 1.5 and 0.8 mW that sign-off adds to each of them, so that the
partition's register files read 22.8 mW where the specification assumes
11.4 mW. The power and drop figures therefore count the register files twice
over and are pessimistic by about 11.4 mW per partition and 45.6 mW for the
slice. The slice counts each partition at the 31.0 mW of the partition's own
sign-off in the same run. The workload runs for 11,006 ns, and the slice
takes 1,454 nJ in that time. The specification's estimate for a sustained
workload, with every channel and port busy, is about 225 mW for the slice.

8.3 Feed points
---------------

The static IR drop limit of 3% per rail is shared out as 1% in the partitions
and 2% at the top. The top's share is judged with the slice fed at stated
points on its M9 straps. These feed points are an integration assumption. The
SoC grid must reach the slice at these points, or at a denser set, for the
slice's drop to hold. The coordinates are taken from the top's power grid
script, as the table gives them.

.. table:: Feed points

   ======  =======  ======================================  ======================================
   Net     Layer    Pad centre x (um)                       Pad centre y (um)
   ======  =======  ======================================  ======================================
   VDD     M9       23.128 + 30 i, i = 0 to 5               19.860 + 30 j, j = 0 to 8, i + j even
   VSS     M9       23.128 + 30 i, i = 0 to 5               19.860 + 30 j, j = 0 to 8, i + j odd
   ======  =======  ======================================  ======================================

Each pad is 16 um square and feeds every M9 strap of its net beneath it,
which gives 63 VDD and 72 VSS points on the straps. The sign-off
configuration lists them (``signoff/spica_qrs.feeds.toml``).

8.4 Static drop
---------------

The drops of the two levels add. The table stacks the top's drop at the feed
points on the partition's own drop at its M7 supply pins, worst point on
worst point, against the specification's 3% (21 mV at 0.7 V). Every figure
is an estimate that rests on the register files' typical-only views.

.. table:: Static IR drop per rail at TT (estimates)

   ======  ==================  ==================  ==================  ========
   Rail    Top, feed points    Partition           Slice, stacked      Limit
           (S2, limit 2%)      (S2, limit 1%)
   ======  ==================  ==================  ==================  ========
   VDD     1.62%, 11.4 mV      0.62%, 4.36 mV      2.25%, 15.7 mV      3%
   VSS     1.51%, 10.6 mV      0.68%, 4.79 mV      2.20%, 15.4 mV      3%
   ======  ==================  ==================  ==================  ========

The top's worst VDD point is at ``u_chan2`` (159.448, 210.012) and its worst
VSS point at ``u_chan1`` (36.808, 69.660). The partition's worst VDD point is
the best-effort descriptor store and its worst VSS point a leaf buffer of its
clock tree. The partition takes its supply over 12 VDD and 13 VSS pin
shapes on M7.

9 Operating rules
=================

The rules below bind the SoC's channel controllers, masters and software.

9.1 Master link after a core reset
----------------------------------

The slice's outstanding count of each port restarts at 0 after a core reset,
and a credit pulse that meets a count of 0 is dropped. Each master must
therefore restart its link with the slice, with its buffer empty and no credit
still to return, before software enables its port. A master must return each
credit within about 20 cycles of the beat to keep its port at one beat per
cycle.

9.2 Channel discard rule
------------------------

A channel's enable in ``CHAN_EN`` resets to 0 and holds ``ch*_rready`` low.
After a core reset the controller must discard every reply to a request made
before the reset, including the rest of a partly sent burst, before software
sets the channel's enable. In operation, software clears a channel's enable
only while its controller has no reply outstanding, and uses a core reset
otherwise.

9.3 Deadline stamps
-------------------

The controllers make their deadline stamps against their own slice's
``tb_count``. A stamp must lie between 16,384 cycles behind and 32,767 cycles
ahead of ``tb_count`` when the burst's first beat moves. The time base restarts
at 0 after a core reset, so stamps made before the reset must not be sent
after it.

9.4 Stalled master
------------------

A master that stops returning credits holds its port's beats in the class bank
of every channel that serves it. Once a bank is full, the channel link stalls
for every class. This is a stated limitation. The SoC must keep every master
returning credits, or reset the slice.

10 Spare cells
==============

Release 1.1 placed spare-cell groups at both levels, in free sites and
without moving a placed cell, so that a later fix can be made in the metal
layers alone. Each group holds 14 cells of the R threshold: two scan
flip-flops (``SDFHx1``), one each of ``AOI22x1``, ``OAI22x1``, ``AO22x1``
(which stands in for a 2:1 mux, with a group inverter on the select) and
``BUFx2``, two each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, and two
``TIELOx1``. One tie cell holds every logic input and the other the
flip-flops' clock, data and scan pins, so that the spares draw no clock power
and stay out of the clock tree and the scan chains. Outputs are open. The
instances and nets are named ``spare_<group>_*``, are marked do-not-touch and
are placed firm.

.. table:: Spare groups

   =========  ======  ====================================  =============  ========
   Level      Groups  Placement                             Area (um2)     Share
   =========  ======  ====================================  =============  ========
   partition  28      12.960 x 17.280 um grid over the      48.99          1.35%
                      logic area, 2 at the scheduler and
                      2 at the allocator
   top        24      24.300 x 27.000 um grid over the      41.99          1.54%
                      spine, 2 at the spine allocator and
                      2 at the credits
   =========  ======  ====================================  =============  ========

The share is of the level's standard-cell area without the spares. The
groups' places are listed in ``reports/spares.txt`` of each level's build.
The hold-buffer and SLVT shares count the spares in neither part, and their
leakage is in the power figures.

A metal-only fix with the spares takes these steps:

#. Write the change in the RTL and synthesize it, and find the logic that the
   fix needs in the netlist difference, as the release 1.1 ECO did.
#. Map that logic onto the gates of the nearest spare groups, with inverters
   for a changed sense and the AO22 for a mux.
#. Disconnect the used spare pins from their tie net and connect them to the
   fix's nets in an edit script under ``flow/LEVEL/eco/``, with the placement
   of every base-layer cell frozen.
#. Route only the touched nets, then judge the result with sign-off's
   ``[frozen]`` keeping ``base_layers`` as well as the placement, and with
   ``equiv`` against the resynthesized RTL.

Release 1.2 made its fix (finding DR-28) in this way on the partition.
``scripts/eco_spares.py`` compares the release 1.1 netlist with the patched
RTL's synthesis on random values, finds for each changed register the
smallest edit of one or two spare cells over nets that the layout already
carries, and accepts an edit only if its function reads exactly the inputs
of the new logic. The partition's final netlist is then proved equal to the
patched RTL. Each of the eight ``losing`` registers of the scheduler takes
``D & (losing | eligible)`` in front of its data pin: a NAND2 (or an AOI22
with its second pair left on the tie) of the register's inverted output and
the queue's inverted eligibility, and an AO22 with its second pair on the
tie as the AND. The table lists the groups that release 1.2 used.

.. table:: Spares used by release 1.2 (partition)

   ============  =================  ============================  ===========
   Group         Place (um)         Cells taken                   Left
   ============  =================  ============================  ===========
   ``g14``       60.48, 69.70       2 NAND2, AOI22, AO22          8
   ``g16``       47.70, 87.06       AO22                          11
   ``g17``       60.58, 87.06       2 NAND2, AOI22, AO22          8
   ``g19``       47.31, 104.05      AO22                          11
   ``g20``       60.47, 104.28      NAND2, AOI22, AO22            9
   ``g24``       60.37, 121.37      AO22                          11
   ``sched1``    61.76, 112.86      AO22                          11
   ``sched2``    61.95, 112.73      AO22                          11
   ============  =================  ============================  ===========

The last column counts the group's gates and flip-flops left, of 12 beside
its two tie cells. Of the partition's 336 spare gates and flip-flops, 320 are
left, among them all 56 flip-flops, 20 AO22 and every OAI22, NOR2, BUF and
INV. The top's spares are untouched.

The ceiling on rerouted nets in the release 1.2 configuration follows from
the edit's form. Each changed register touches at most six nets: the two new
nets, its previous data net, and the up to three nets that the spares read.
Each spare group used gives up one tie net, and the groups number at most
eight. That is 56 nets, and a quarter more allows for neighbouring nets that
the detailed router rips up and routes again, which gives 70.

The release 1.3 candidate (finding DR-29, attempt A2 of the release 1.3
record) changes the scheduler's pass term to ``missed && sent_port ==
pointer && losing[pointer]``. The release 1.2 netlist carries no net for the
losing mark under the pointer, so ``scripts/eco_select.py`` builds it from
spares: a tree of seven inverting 2:1 selections (AOI22 or OAI22, three
levels on the pointer bits) over the marks' inverted outputs, then an
inverter on the old net of the OA222 input that takes the pass term
(``_23355_``, pin C1) and a NAND2 that joins the two, giving that input
``C1 | ~losing[pointer]``. The generator tries the new function on every
gate input in the cone of the changed registers, takes the one that puts all
22 right and no other endpoint wrong, and takes the spares nearest to it.
The table lists the groups used.

.. table:: Spares used by the release 1.3 candidate (partition)

   ============  =================  ============================  ===========
   Group         Place (um)         Cells taken                   Left
   ============  =================  ============================  ===========
   ``g19``       47.31, 104.05      AOI22, OAI22                  9
   ``g20``       60.47, 104.28      OAI22, INV, NAND2             6
   ``sched1``    61.76, 112.86      AOI22, OAI22                  9
   ``sched2``    61.95, 112.73      AOI22, OAI22                  9
   ============  =================  ============================  ===========

After both ECOs, 311 of the partition's 336 spare gates and flip-flops are
left, among them all 56 flip-flops. The ceiling on rerouted nets in the
release 1.3 configuration follows from this form: the 9 new nets, the 8
losing marks and 6 select lines (each pointer bit and its inverse) that the
spares read, the input's old net, and one tie net for each spare group used,
at most 9. That is 33 nets, and a quarter more for neighbours that the
detailed router rips up gives 41.

11 Runs cited
=============

The figures above come from the runs below. Release 1.1 changed the class
hold pins and added spares by an ECO, and run S8 repeated the figures of run
S2 that this document cites, so they stand for both releases. Release 1.2
changed only the partition's metal, and its recorded run S11 repeated them
again (setup +22.8 ps at the partition, every clock, channel and drop figure
unchanged). The run table gives each run's
record.

.. table:: Runs cited

   =====  ==========  ==========================================================
   Run    Level       Content
   =====  ==========  ==========================================================
   S2     both        whole sign-off from a clean checkout of commit 38e9a41,
                      after findings DR-20 and DR-21: flat timing, clock,
                      channel, floorplan, scan and cell share checks, power
                      and drop
   S3     both        release run from a clean checkout of commit abdffae,
                      same figures as run S2; clock check at FF on the
                      hand-off's views
   S8     both        recorded whole sign-off of release 1.1 from a clean
                      checkout of commit 92caef9, after the ECO: setup,
                      hold, clock, channel and drop figures within 0.2 ps
                      and 0.01% of run S2's; spare groups
   S9     both        release run of release 1.1 from a clean checkout of
                      commit 268901b
   S10    both        release run repeated from a clean checkout of commit
                      3c01464 (documents only changed), with the hand-off
                      manifest and further DRC seeds
   S11    both        recorded whole sign-off of release 1.2 from a clean
                      checkout of commit af55dde, after the metal-only ECO;
                      spares used
   S13    both        release run of release 1.2 from a clean checkout of
                      commit 56cedaa, with the hand-off
   =====  ==========  ==========================================================
