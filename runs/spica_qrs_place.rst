.. ===========================================================================
.. spica_qrs_place.rst
.. Slice top floorplan and placement, first run
.. ===========================================================================

=====================================
Slice top floorplan and placement
=====================================

1 Run
=====

``make floorplan-qrs place-qrs check-channels`` ran on the synthesized top
(11,104 cells, partitions as black boxes) with scratch views of the partition:
an abstract and an SS timing model written from the partition's placed
database of the same day, before its clock tree. Both were made outside the
flow in ``build/qrs_pnr`` and passed as ``QRS_CHAN_LEF`` and ``QRS_CHAN_LIB``.
Timing through the partitions is therefore an estimate with ideal clocks on
both levels.

The floorplan derives every size from the partition's outline and the port
count, as the table shows.

.. table:: Derived floorplan

   ==========================  ==================  ==========================================
   Item                        Value               Derivation
   ==========================  ==================  ==========================================
   Partition outline           69.120 x 136.620    from the partition's abstract
   Channel port strips         3.456               64 sites, keeps the partitions on track
   Plain channel (N to S)      1.620               north partition on the 8.64 um grid of
                                                   rows and M4 and M6 tracks, at least 1 um
   Spine                       47.776              698 north-end pins every third M3 and M5
                                                   track, clear of the M5 strap pairs
   Die                         192.928 x 274.860   centre on an M7 track
   ==========================  ==================  ==========================================

Sizes are in um. u_chan0 (NW) and u_chan1 (SW) stand at R0 at x = 3.456 um,
u_chan2 (NE) and u_chan3 (SE) at MY at x = 120.352 um.

Channels 0 and 1 face the west controllers and 2 and 3 the east ones. Each
``chN_`` pin stands on the track and layer of the partition pin it feeds, so
the strip buffer sits on a straight wire. The 698 north-end pins are the even
master ports, APB, ``tb_count``, ``core_rst_n``, ``scan_en``, ``test_mode`` and
the chains of the north partitions. The 604 south-end pins are the odd master
ports and the other chains.

2 Findings
==========

The first placement put all 698 north-end pins into a 45.1 um spine, but the
pins were placed before the grid. Once the M5 straps were in, 84 slots were
lost and ``place_pins`` stopped with PPL-0111 at 670 free slots. The pins now
follow the grid, the spine's M5 pairs run at 10.8 um, and the spine width
keeps three M5 tracks clear on each side of every pair. That set the spine at
47.8 um.

``buffer_ports`` leaves out a port whose net meets only a partition pin, and
ports under case analysis. Without the partition's Liberty that was all 648
channel inputs and the four ``ch*_rready``. The flow now gives each such port
a ``BUFx2`` 2 um inside its pin, so that every one of the 1,949 data ports
has its own buffer.

With the crossbar registers free, the north-end output registers settled 30
to 70 um below their pins. Regions of 20 um at each end now hold the master
output registers and the gates that drive them. The other units found their
places from the pins alone: stations beside their partitions, allocator, beat
counters and time base at the centre, the APB slave and register file in the
north half.

.. table:: Placed timing at SS, ideal clocks, scratch partition views

   ==========================  ===========  ===========  ===========
   Run                         WNS (ps)     TNS (ps)     Hold (ps)
   ==========================  ===========  ===========  ===========
   No regions                  +29.9        0            +20.9
   Registers at their ends     +53.7        0            +24.6
   Registers and two gates     -122.8       -1234.5      +30.5
   Registers and one gate      +32.1        0            +29.6
   ==========================  ===========  ===========  ===========

Two gates back drew in logic that the station buses share between both ends,
and a south station's bit then ran 14 buffers to a south register. The flow
keeps one gate.

The report lines of the last run:

.. code-block:: text

   floorplan: die 192.928 x 274.860 um, partition 69.120 x 136.620 um
   floorplan: spine 47.776 um (pins need 47.729), plain channel 1.620 um, strips 3.456 um
   FLOW NOTE: region xbar_north: 1160 cells
   FLOW NOTE: 3_place setup worst slack 32.1 ps, TNS 0.0 ps, hold worst slack 29.6 ps
   channel u_chan0  u_chan1  plain    1.620 um
   FIGURE plain_channel_um 1.620

The placed top has 20,194 cells (2,396 um2) besides 6,618 tap and end cells.
Floorplan and placement take about 10 s together on 4 threads.

3 Not checked
=============

Timing through the partitions rests on scratch views without a clock tree.
Twenty-one endpoints are unconstrained: a gate input of the APB reset bypass
that case analysis on ``test_mode`` blocks (``_19252_/A2``), and twenty port
buffers into partition scan inputs, which func mode does not time. The spine's
scan chains are not stitched yet.
