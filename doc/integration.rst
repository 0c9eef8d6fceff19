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
master ports on credit-based links. The slice is a hard block of about
189 x 285 um in ASAP7, timed for 900 MHz. It holds four placements of one
hardened channel partition around a spine. The SoC carries two slices. Each is
a separate instance with its own clock pin, resets, APB port and time base.

The ports, registers and ordering rules are given in the Spica-QRS interface.
The design, floorplan and clock are given in the Spica-QRS specification.

2 Hand-off
==========

The block is handed over with the views below. Make builds all of them from a
clean checkout of the repository and the installed tools. Figures that rest on
the macros' typical-only views are marked as estimates in the specification.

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

3 Port timing
=============

Every port budget counts from the mean clock arrival at the slice's port
registers, because the channel controllers and the fabric are balanced to the
slice's insertion delay. Every minimum delay is 0. Each port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The external delays below are
the time that the SoC side takes out of each period, and the slice meets the
rest. ``core_rst_n`` and ``apb_presetn`` are asynchronous and carry no
budget.

.. table:: Port budgets

   ========================================================  ==========  ===================
   Ports                                                     Direction   External delay
   ========================================================  ==========  ===================
   ``ch*_rvalid``, ``ch*_rdata``, ``ch*_rside``              in          500 ps
   ``ch*_rready``                                            out         500 ps
   ``m*_valid``, ``m*_data``, ``m*_id``, ``m*_last``,        out         555 ps
   ``m*_err``, ``m*_chan``
   ``m*_credit``                                             in          610 ps
   ``apb_*``                                                 in, out     4 ns (40% of 10 ns)
   ``tb_count``                                              out         444 ps (40%)
   ``scan_*``, ``test_mode`` in ``shift``                    in, out     4 ns (40% of 10 ns)
   ========================================================  ==========  ===================

The channel controllers abut the slice's outer edges, channels 0 and 1 on the
west and channels 2 and 3 on the east, each aligned with its partition. The
master ports leave at the spine's ends, the even ports at the north end and
the odd ports at the south end. The APB port, ``tb_count`` and ``core_rst_n``
are at the north end.

4 Clock
=======

``core_clk`` enters on an M7 pin at the die centre. From that pin the slice
adds an insertion delay of at most 590 ps to every flop and macro clock pin,
and the channel controllers and the fabric are balanced to that delay. The
SoC balances them to the slice's insertion delay as its Liberty view gives
it. The slice's insertion delay and tap spread are reported from extracted
parasitics with the sign-off results.

``apb_pclk`` runs at 100 MHz and is asynchronous to ``core_clk``. In scan
shift both clocks run at 10 ns.

5 Resets
========

``core_rst_n`` and ``apb_presetn`` are asynchronous, active-low inputs. Each is
synchronized inside the slice. The functional flops take synchronous reset, so
``core_clk`` must run during core reset, for at least 4 cycles, and
``apb_pclk`` must run during APB reset. Either reset may be asserted alone, and
the Spica-QRS interface, section 6, gives what each does. ``test_mode`` bypasses
the synchronizers, so the reset pins drive the domains directly under test.

6 Power
=======

The slice has one supply, VDD and VSS. Its supply pins are its M9 straps, and
M8 and M9 carry power only. The slice takes about 225 mW in the sustained
workload, about 50 mW in each partition. This figure is an estimate that rests
on the macros' typical-only views.

The static IR drop limit of 3% per rail is shared out as 1% in the partitions
and 2% at the top. The top's share is judged with the slice fed at stated
points on its M9 straps. These feed points are an integration assumption. The
SoC grid must reach the slice at these points, or at a denser set, for the
slice's drop to hold. Their pitch is the grid designer's choice, and the
coordinates are taken from the top's power grid script.

.. table:: Feed points

   ======  =======  ======================================  ======================================
   Net     Layer    Pad centre x (um)                       Pad centre y (um)
   ======  =======  ======================================  ======================================
   VDD     M9       23.128 + 30 i, i = 0 to 5               19.860 + 30 j, j = 0 to 8, i + j even
   VSS     M9       23.128 + 30 i, i = 0 to 5               19.860 + 30 j, j = 0 to 8, i + j odd
   ======  =======  ======================================  ======================================

Each pad is 16 um square and feeds every M9 strap of its net beneath it,
which gives 63 VDD and 72 VSS points on the straps. The sign-off
configuration lists them (``signoff/spica_qrs.feeds.toml``). With them the
top's drop is 1.58% on VDD and 1.47% on VSS at 128.2 mW of the testbench's
workload, an estimate that rests on the macros' typical-only views.

7 Operating rules
=================

The rules below bind the SoC's channel controllers, masters and software.

7.1 Bring-up
------------

Every port and channel leaves core reset disabled. Software normally sets
``QUANTUM`` and ``THRESH`` first, then ``PORT_EN`` and then ``CHAN_EN``. It
enables a port only while its master's buffer is empty.

7.2 Master link after a core reset
----------------------------------

The slice's outstanding count of each port restarts at 0 after a core reset,
and a credit pulse that meets a count of 0 is dropped. Each master must
therefore restart its link with the slice, with its buffer empty and no credit
still to return, before software enables its port. A master must return each
credit within about 20 cycles of the beat to keep its port at one beat per
cycle.

7.3 Channel discard rule
------------------------

A channel's enable in ``CHAN_EN`` resets to 0 and holds ``ch*_rready`` low.
After a core reset the controller must discard every reply to a request made
before the reset, including the rest of a partly sent burst, before software
sets the channel's enable. In operation, software clears a channel's enable
only while its controller has no reply outstanding, and uses a core reset
otherwise.

7.4 Deadline stamps
-------------------

The controllers make their deadline stamps against their own slice's
``tb_count``. A stamp must lie between 16,384 cycles behind and 32,767 cycles
ahead of ``tb_count`` when the burst's first beat moves. The time base restarts
at 0 after a core reset, so stamps made before the reset must not be sent
after it.

7.5 Stalled master
------------------

A master that stops returning credits holds its port's beats in the class bank
of every channel that serves it. Once a bank is full, the channel link stalls
for every class. This is a stated limitation. The SoC must keep every master
returning credits, or reset the slice.
