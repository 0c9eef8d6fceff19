.. ===========================================================================
.. spica_chan_floorplan.rst
.. Channel partition outline, macros, pins and grid
.. ===========================================================================

==============================
Channel partition floorplan
==============================

1 Run
=====

``make floorplan-chan`` ran on the synthesized partition of 20,461 cells
(4,184 registers). The floorplan script sizes the outline from that netlist,
so the outline moves with the RTL until it is frozen in the flow settings.

2 Outline
=========

Every flop becomes an ``SDFHx*`` scan flop after the floorplan, so the outline
counts each flop at the area of its scan twin. The sizes below follow.

.. table:: Outline derivation

   ==============================  ===============  ==========================================
   Item                            Value            Derivation
   ==============================  ===============  ==========================================
   Cells, scan flops counted       3,128.2 um2      plan estimate 3,250 um2
   Macros                          1,710.9 um2      6 x 234.1 plus 3 x 102.1
   Core at 53%                     9,130 um2        (cells + macros) / 0.53
   Die                             69.120 x         width on a 1.728 um step, so that a
                                   137.700 um       mirrored copy stays on the site, M1, M3,
                                                    M5 and M7 grids; height on two rows
   Core                            67.392 x         0.864 um and 1.080 um margins
                                   135.540 um
   Utilization at the floorplan    52.98 %          target 53 %, band 52 to 58 % once placed
   ==============================  ===============  ==========================================

The plan's estimate was 68.5 x 137 um of core. The measured netlist gives a
core 1.1 um narrower and 1.5 um shorter, and a die of 1:1.99.

3 Macros
========

The low halves of the three beat banks stand in the west column at MY and the
high halves in the east column at R0, so every signal pin edge faces the
channel and the two macros of a class share a row. A beat bit then goes to
one column only, and the class read select gathers each bit from three
macros of one column. The descriptor stores of the hard real-time and
best-effort classes close the west column at its ends, and that of the soft
real-time class tops the east column.

.. table:: Macro placement, lower left corners in um

   ================  =========================  ======  =======  =======
   Slot              Instance                   Orient  x        y
   ================  =========================  ======  =======  =======
   desc_hrt          ``g_desc[0]`` store        MY      0.864    112.992
   bank_hrt_lo       ``g_bank[0]`` low          MY      0.864    83.904
   bank_srt_lo       ``g_bank[1]`` low          MY      0.864    54.816
   bank_be_lo        ``g_bank[2]`` low          MY      0.864    25.728
   desc_be           ``g_desc[2]`` store        MY      0.864    7.824
   desc_srt          ``g_desc[1]`` store        R0      28.664   112.992
   bank_hrt_hi       ``g_bank[0]`` high         R0      28.664   83.904
   bank_srt_hi       ``g_bank[1]`` high         R0      28.664   54.816
   bank_be_hi        ``g_bank[2]`` high         R0      28.664   25.728
   ================  =========================  ======  =======  =======

The west column is flush with the core's west edge, so no row piece is left
between the macros and the edge; a piece under 14 um would get no tap. The
narrow descriptor stores keep to that edge too, which sets their pins 2.28 um
back from the channel. The west column stands 121.9 um tall and the east one
104.0 um, both centred on the core. Macro heights are on the 0.048 um M4
pitch, so every signal pin lies on an M4 track.

The channel width follows from the vertical wires at the middle bank row. On
each side about 220 nets pass it: 64 write data bits to the three banks of
the column, 128 read data bits from the upper and lower banks to the class
select, and some 30 addresses and enables. M3 and M5 give 47.6 vertical
tracks per um less the M5 straps, and about half of them are usable between
cell pins and vias, so 440 nets need 18.5 um. The channel is 19.44 um
(360 sites), which also keeps it above the 14 um that a tapped row needs.

The halo is 1.08 um beside each macro, for the M4 pin escapes, and 0.54 um
above and below it. Stacked macros stand 1.08 um apart, twice the vertical
halo, so no rows lie between them.

4 Pins and grid
===============

The 162 ``ch_`` pins lie on M6 on the west edge, spread over the three bank
rows with the link control between the two data halves, and cross the west
column to the ingress registers behind its pin edge. The 432 other pins lie
on M4 on the east edge, every 0.31 um on average, north to south:
configuration and time base, credits, grant and requests, reset, the beat
bus and status, then test. ``core_clk`` is on M6 at 68.85 um, the free track
nearest mid-height. Pins avoid the M6 straps by a track.

The grid has M1 and M2 rails, M5 straps of 0.12 um in pairs every 5.4 um, M6
straps of 0.288 um every 5.4 um and M7 straps of 0.544 um every 5.4 um, which
are the supply pins. Each M7 strap stands over an M5 strap of its net, and
over the macros M5 straps run every 2.7 um to meet their M4 supply bars. The
M6 to M7 vias use a cut pitch of 0.34 x 0.08 um for the deck's V6 spacing.

The first grid had M7 straps every 10.8 um and no extra M5 over the macros.
Sign-off read 28.2 mW and a static drop of 1.62% on VDD, against the
partition's 1% share, at the low bank of the best-effort class. Its current
climbed an M5 strap at x = 3.9 um and ran 4.4 um along M6 to the nearest
M7 VDD strap at x = 8.3 um, about 0.9 mA in each such M6 piece. The grid
was then tried on the placed layout with sign-off's instance powers, macro
power added, before the flow ran again.

.. table:: Static drop on VDD, placed layout, sign-off's powers

   ==========================================  ============  ===========
   Grid                                        Trial (%)     Sign-off (%)
   ==========================================  ============  ===========
   M7 every 10.8 um                            1.95          1.62
   M7 every 5.4 um over M5                     1.20          -
   and M5 every 2.7 um over the macros         0.70          0.52
   M5 every 2.7 um everywhere                  0.45          -
   ==========================================  ============  ===========

The trial reads about a fifth above sign-off. The third grid keeps the M5
tracks over the logic as they were. Sign-off then read 0.52% on VDD, at a
hold buffer in the channel, and 0.63% on VSS, at a clock buffer beside the
east column, for 28.2 mW. These figures rest on the macros' typical-only
views and are estimates.

5 Check
=======

``make check-floorplan`` passes on the detailed placement and on the routed
DEF. ``make check-floorplan-fails`` shows it rejecting the faulty layout in
``tests/cases/check_floorplan_bad``, with failures in outline, macros,
keep-outs, rows, pins and chains.
