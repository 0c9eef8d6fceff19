.. ===========================================================================
.. flat_timing.rst
.. Flat slice timing, partition budgets and cell shares
.. ===========================================================================

==============================================
Flat timing, partition budgets and cell shares
==============================================

1 Run
=====

The slice was timed flat with both levels' parasitics. Each session read the
partition's routed netlist once and the top's routed netlist, linked the top
around its four copies, and read the top's SPEF and the partition's SPEF for
each of ``u_chan0`` to ``u_chan3`` (``read_spef -path``). Each mode was timed
at SS and at FF in a session of its own, with the top's constraints, which
set the 5% derates and the 35 ps setup and 10 ps hold uncertainty. A short
session of the partition alone at the same mode and corner comes first and
gives the delays that the partition's own timing places behind each port.

.. code-block:: text

   make flat-timing cell-shares checks-fail-cases

The inputs are listed below.

.. table:: Inputs of the run

   ==========  =======================================  ==============================================
   Level       Netlist                                  Parasitics
   ==========  =======================================  ==============================================
   Partition   ``build/spica_chan/views/spica_chan.v``  ``spica_chan_slow.spef`` (SS), ``spica_chan_fast.spef`` (FF)
   Top         ``build/spica_qrs/5_route.v``            ``5_route.spef`` (SS and FF)
   ==========  =======================================  ==============================================

Each level has one set of extraction rules, so its SS and FF parasitics are
the same. The partition was routed again after the top's last routing, so the
top was built around the partition's previous abstract. Every pin linked, and
``make flat-timing`` notes the mix on each run.

The partition session takes about 30 s and the slice session about 155 s in
OpenSTA on 4 threads, and the four runs took 12.5 minutes one after another.
The router's own timer reads the same flat design in about 10 s, but it timed
identical copies apart (section 5), so it is not used.

2 Whole design
==============

The flat slice meets setup and hold in both modes at both corners. The table
gives the worst slack and the total negative slack of each session.

.. table:: Flat slack by mode and corner

   ======  ======  ==============  ============  =============  ===========
   Mode    Corner  Setup WNS (ps)  Setup TNS     Hold WNS (ps)  Hold TNS
   ======  ======  ==============  ============  =============  ===========
   func    SS      +23.6           0             +30.8          0
   func    FF      +320.3          0             +8.0           0
   shift   SS      +5342.8         0             +32.8          0
   shift   FF      +5664.4         0             +12.4          0
   ======  ======  ==============  ============  =============  ===========

.. code-block:: text

   FIGURE flat_setup_ns_func_SS 0.0236
   FIGURE flat_hold_ns_func_SS 0.0308
   FIGURE flat_setup_ns_func_FF 0.3203
   FIGURE flat_hold_ns_func_FF 0.0080
   FIGURE flat_setup_ns_shift_SS 5.3428
   FIGURE flat_hold_ns_shift_SS 0.0328
   FIGURE flat_setup_ns_shift_FF 5.6644
   FIGURE flat_hold_ns_shift_FF 0.0124

The worst setup path in func at SS crosses into a partition: the quantum
registers of the register file at the north end drive the deficit arithmetic
of the south copies. The worst hold paths lie between crossbar output
registers at FF.

.. code-block:: text

   path     worst setup                23.6 ps  u_regs.quantum[5]$_DFFE_PP_ -> u_chan1/u_sched.deficit[6]$_SDFF_PP0_
   path     worst hold                  8.0 ps  u_xbar2.m_data[0]$_DFF_P_ -> u_xbar0.m_data[74]$_DFF_P_

3 Paths across the boundaries
=============================

Every path into and out of each copy has positive slack. The table gives the
worst crossing of each copy, setup in func at SS and hold in func at FF.

.. table:: Worst crossing paths per copy (ps)

   ========  ===========  ============  ==========  ===========
   Copy      In, setup    Out, setup    In, hold    Out, hold
   ========  ===========  ============  ==========  ===========
   u_chan0   +33.0        +134.8        +23.8       +38.0
   u_chan1   +23.6        +229.3        +24.7       +41.3
   u_chan2   +41.9        +102.5        +24.5       +38.0
   u_chan3   +56.7        +200.5        +25.4       +38.6
   ========  ===========  ============  ==========  ===========

The inputs at setup are the configuration paths of section 2. The outputs at
setup end at the top's scan outputs, the inputs at hold are channel data into
the ingress skid buffer, and the outputs at hold are beats into the stations.

4 Partition budgets
===================

4.1 Figure
----------

For each partition pin the check finds the port delay that, in the
partition's own timing, would give what the flat layout gives at the same
leaf pins inside: the arrival at the first cells behind an input, and the
required time at the driver of an output. Both count from the copy's
reference register, the one that the partition's constraints take for the
mean clock arrival. A budget holds when that figure is no more than its
maximum delay and no less than its minimum delay. The margin is the budget
less the figure for setup and the figure less the budget for hold, so a
negative margin means that the partition's own sign-off assumes better than
the slice gives.

4.2 Margins per copy
--------------------

The tables give the margin of the worst pin of each group in each copy, with
the worst figure over the copies and the worst flat slack through the group.

.. table:: Budget margins, func at SS (ps)

   ===============  =====  ======  ======  ========  ========  ========  ========  =======
   Group            Check  Budget  Figure  u_chan0   u_chan1   u_chan2   u_chan3   Slack
   ===============  =====  ======  ======  ========  ========  ========  ========  =======
   channel_inputs   setup  530     537.1   -5.6      -6.7      -6.0      -7.1      +236.3
   channel_inputs   hold   0       17.0    +17.0     +18.0     +17.6     +18.6     +73.8
   channel_outputs  setup  530     539.6   -9.6      -8.5      -8.9      -7.8      +237.4
   channel_outputs  hold   0       44.0    +45.7     +44.6     +45.0     +44.0     +242.0
   spine_inputs     setup  300     664.7   -323.6    -230.0    -364.7    -219.9    +23.6
   spine_inputs     hold   0       50.6    +113.4    +54.4     +112.6    +50.6     +113.9
   spine_outputs    setup  450     684.7   -234.7    -224.0    -196.6    -196.6    +102.5
   spine_outputs    hold   0       -50.5   -46.9     -25.0     -50.5     -44.7     +94.8
   ===============  =====  ======  ======  ========  ========  ========  ========  =======

.. table:: Budget margins, func at FF (ps)

   ===============  =====  ======  ======  ========  ========  ========  ========  =======
   Group            Check  Budget  Figure  u_chan0   u_chan1   u_chan2   u_chan3   Slack
   ===============  =====  ======  ======  ========  ========  ========  ========  =======
   channel_inputs   setup  530     519.1   +12.1     +11.3     +11.7     +10.9     +408.8
   channel_inputs   hold   0       7.4     +7.4      +8.2      +7.9      +8.7      +23.8
   channel_outputs  setup  530     516.5   +13.5     +14.4     +14.1     +14.9     +409.8
   channel_outputs  hold   0       20.9    +22.2     +21.4     +21.7     +20.9     +111.8
   spine_inputs     setup  300     551.8   -235.7    -185.5    -251.8    -181.2    +391.8
   spine_inputs     hold   0       23.8    +50.3     +25.4     +52.9     +23.8     +47.2
   spine_outputs    setup  450     550.8   -100.8    -28.5     -91.3     -38.1     +372.6
   spine_outputs    hold   0       -28.8   -28.8     -16.3     -28.7     -28.7     +38.0
   ===============  =====  ======  ======  ========  ========  ========  ========  =======

.. table:: Budget margins, shift at SS (ps)

   ===============  =====  ======  ======  ========  ========  ========  ========  =======
   Group            Check  Budget  Figure  u_chan0   u_chan1   u_chan2   u_chan3   Slack
   ===============  =====  ======  ======  ========  ========  ========  ========  =======
   channel_inputs   setup  4000    4036.4  -34.9     -36.0     -35.3     -36.4     +5625.9
   channel_inputs   hold   0       16.4    +16.4     +17.5     +17.0     +18.1     +73.1
   channel_outputs  setup  4000    4040.3  -40.3     -39.2     -39.5     -38.5     +5625.8
   channel_outputs  hold   0       44.5    +46.2     +45.1     +45.6     +44.5     +242.7
   spine_inputs     setup  4000    4219.7  -178.5    -85.0     -219.7    -74.8     +5473.2
   spine_inputs     hold   0       50.1    +113.5    +53.8     +112.7    +50.1     +113.2
   spine_outputs    setup  4000    4234.2  -234.2    -77.0     -202.8    -95.9     +5435.3
   spine_outputs    hold   0       -15.3   -15.3     -1.0      +0.5      +3.3      +118.6
   ===============  =====  ======  ======  ========  ========  ========  ========  =======

.. table:: Budget margins, shift at FF (ps)

   ===============  =====  ======  ======  ========  ========  ========  ========  =======
   Group            Check  Budget  Figure  u_chan0   u_chan1   u_chan2   u_chan3   Slack
   ===============  =====  ======  ======  ========  ========  ========  ========  =======
   channel_inputs   setup  4000    4018.1  -16.9     -17.7     -17.3     -18.1     +5798.5
   channel_inputs   hold   0       7.2     +7.2      +8.0      +7.7      +8.5      +23.3
   channel_outputs  setup  4000    4017.4  -17.4     -16.6     -16.9     -16.1     +5798.2
   channel_outputs  hold   0       21.1    +22.4     +21.6     +21.9     +21.1     +112.3
   spine_inputs     setup  4000    4106.5  -90.4     -40.1     -106.5    -35.9     +5725.8
   spine_inputs     hold   0       23.5    +50.6     +25.2     +53.2     +23.5     +46.7
   spine_outputs    setup  4000    4107.4  -107.4    -35.1     -97.8     -44.7     +5705.4
   spine_outputs    hold   0       -7.2    -7.2      -6.5      -0.0      +0.6      +52.3
   ===============  =====  ======  ======  ========  ========  ========  ========  =======

``scan_en`` is held by case analysis and ``test_mode`` has no load inside, so
neither is timed. In shift the stations take their scan input, so the beat
outputs ``xb_*`` have no setup or hold check there.

4.3 Findings
------------

Every run fails on budgets alone; no crossing has negative slack. The
partition's sign-off therefore rests on port delays that the slice does not
give, although the flat paths meet.

**Channel links.** The channel inputs arrive 7 ps and ``ch_rready`` is
required 10 ps beyond the 530 ps budget at SS in func. The budget counts 30 ps
for the port driver and the strip wire, and the strip buffer and the late
derate on the top's longer clock path take a little more. In shift the
budget equals the top's own 40% with nothing for the strip, so it is 36 to
40 ps short. The flat slack of these paths is above 230 ps in func, so the
budgets can grow: 545 ps in func and 4050 ps in shift.

**Configuration and time base.** ``cfg_quantum``, ``cfg_threshold`` and
``tb_count`` come from the register file and time base at the north end and
arrive up to 433 ps after the mean edge in the south copies (``u_chan1``
``cfg_threshold[127]``) and 410 ps in the north ones, against 300 ps. These
paths carry the design's worst setup slack (+23.6 ps), so the budget of 300
ps hid 133 ps of their delay from the partition's timing. The spine input
budget must rise to about 450 ps for these buses, which the partition then
has to close, or a station must stand in front of each partition on them.

**Scan ports in func.** ``scan_in`` arrives up to 665 ps after the mean edge
and the outside takes up to 678 ps of the cycle from ``scan_out``, because the
top gives its scan ports 40% of the period and the spine adds its buffers.
The partition places them in the spine groups at 300 and 450 ps. They need a
group of their own: 700 ps in func and 4250 ps in shift, where the same
cause leaves them 220 and 235 ps short.

**Request and status outputs.** ``req_stored_*`` feeds the spine's beat
counters through their update logic, so the outside takes up to 685 ps of the
cycle against the 450 ps budget, which assumed a wire and a register. The
status outputs of the south copies (``sts_descs``, ``sts_slots``) reach the
register file at the north end up to 617 ps out. The flat slack through these pins is +102 ps or more, so the
partition keeps room under budgets of 700 ps and 650 ps for them.

**Hold on the beat outputs.** The stations capture up to 51 ps after the
partition's mean edge at SS and 29 ps at FF: their tree is balanced to the
partition's latency, and the late derate and the flops' hold time come on
top. The minimum output delay of 0 ps therefore lets the partition's own hold
check pass what the slice would miss by up to 51 ps. The flat hold slack of
these paths is +95 ps at SS and +38 ps at FF, so nothing fails now, but the
spine outputs need a minimum delay of -60 ps in func and -20 ps in shift.

5 The router's timer on four copies
===================================

The first flat runs were made in the router's session, which times the slice
in about 10 s, on the layouts before this run. Without any parasitics, and
again with both levels' SPEF, it gave one carry chain of the deficit
arithmetic different delays in different copies, although the copies are the
same netlist with the same parasitics. The table gives the slack of that path
on those layouts.

.. table:: Slack of one path in each copy, func at SS (ps)

   ===============================  =========  =========  =========  =========
   Timer                            u_chan0    u_chan1    u_chan2    u_chan3
   ===============================  =========  =========  =========  =========
   Router's session, flat           +23.9      +23.9      +4.6       -13.5
   OpenSTA, flat                    +29.9      -          -          +29.9
   Router's session, partition      +23.9      -          -          -
   ===============================  =========  =========  =========  =========

The path runs from ``u_sched.largest[0]`` to ``u_sched.deficit[46]``. In
``u_chan3`` the router's timer read a full adder's carry 8 ps slower than in
``u_chan0`` at the same input slew and load, and its early carry delay as
8.8 ps. Flat timing therefore runs in OpenSTA. The H-tree
check of the top still runs in the router's session. Run H1 read it against
OpenSTA on the build of run S5 (``runs/release.rst``, section 5): both
timers gave the same figures at SS and FF.

6 Cell shares
=============

The shares are taken from each level's routed DEF. Cell area counts logic
cells only: fill, decap, taps, macros and the partitions are left out. Hold
buffers are the cells that the hold repair of the flow inserts (``hold*``),
and SLVT cells are those whose master ends in ``_SL``. The slice counts the
partition four times.

.. table:: Hold buffer and SLVT shares

   ==========  =======  ===========  ===========  ===========  ==========
   Level       Cells    Area (um2)   Hold area    SLVT cells   Result
   ==========  =======  ===========  ===========  ===========  ==========
   spica_chan  24,247   3,439.8      3.44%        1.94%        pass
   spica_qrs   22,894   2,806.9      4.11%        3.11%        pass
   Slice       119,882  16,566.2     3.55%        2.17%        pass
   Limit                             under 8%     at most 28%
   ==========  =======  ===========  ===========  ===========  ==========

7 Failing cases
===============

``make checks-fail-cases`` ran both checks on inputs that they must reject.
The flat check read budgets that claim minimum delays of 200 ps on the
channel inputs and 400 ps on the spine inputs
(``tests/cases/flat_budgets_tight``) and found both groups short in all four
copies. The share check read a layout of six logic cells with two hold
buffers and two SLVT cells (``tests/cases/cell_shares_over``) and failed
both limits.

.. code-block:: text

   flat_timing: channel_inputs hold short in 4 of 4 copies
   flat_timing: spine_inputs hold short in 4 of 4 copies
   over the limit: hold buffers 23.08% of cell area in case (under 8%)
   over the limit: SLVT 33.33% of cells in case (at most 28%)

8 Not checked
=============

The partition's parasitics are the extraction of its view stage and the
top's are its routing stage's, not sign-off's. The top's routing stage
extracts without the via resistances that the partition's stage sets, so its
wires read slightly fast. Min and max RC are the same rules, and the typical
corner was not run. The register files have a typical view only and take 10%
derates, so every figure that passes through them is an estimate. Crosstalk
is not modelled. The top was routed around the partition's previous abstract.
The budget figures are taken at leaf pins on either side of each partition
pin, so the short wire between a pin and its first cell counts with the
partition's own timing.
