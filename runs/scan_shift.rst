.. ===========================================================================
.. scan_shift.rst
.. Scan shift through every chain of both levels
.. ===========================================================================

==============================
Scan shift through every chain
==============================

1 Run
=====

``make scan-chan scan-qrs scan-fails`` ran at commit 1d5801f on the routed
netlists: the partition's hand-off netlist (``views/spica_chan.v``) and the
top's routed netlist (``5_route.v``) with that partition netlist in each of
its four copies. The script traces every chain from its scan input through
buffers and inverters to the next scan input, down to the scan output, and
finds each flop's clock port behind the tree and its clock gates. The bench
then holds ``scan_en`` and ``test_mode`` high and shifts every chain at 10 ns
in four states, with the kit's cell models at zero delay and the register
file models of the bench. Each chain takes zeros for the longest chain and
16 more shifts, then a walking one, then 256 random bits, and each scan output
is compared from the traced length of shifts on. ``apb_pclk`` rises 2 ns after
``core_clk``, so that a link between the two clocks would shift one bit too
far.

2 Results
=========

Every chain shifted with its traced length and polarity, and no scan output
was unknown after the flush. The chains of the two levels are listed below,
with the length in flops and the parity of the inversions along each chain.

.. table:: Chains of the run

   ==========  ========  ======  ======  ========  ========  ======
   Level       Chains    Length  Parity  Clock     Compared  Result
   ==========  ========  ======  ======  ========  ========  ======
   spica_chan  0 to 3    1046    even    core_clk  1320      pass
   spica_qrs   0 to 15   1046    even    core_clk  1320      pass
   spica_qrs   16, 17    813     odd     core_clk  1553      pass
   spica_qrs   18        814     even    core_clk  1552      pass
   spica_qrs   19        66      even    apb_pclk  2300      pass
   ==========  ========  ======  ======  ========  ========  ======

Top chains 4k to 4k + 3 run through ``u_chan<k>`` alone. The partition holds
4,184 scan flops and the top 19,242 (four copies and 2,506 in the spine), and
each lies on exactly one chain. The top's four plain flops are the two stages
of the core and APB reset synchronizers.

.. code-block:: text

   16     spica_qrs  core_clk              813        813       1        1      1553           0  pass
   19     spica_qrs  apb_pclk               66         66       0        0      2300           0  pass
   scan flops 19242, on one chain 19242, on no chain 0, plain flops 4 (allowed: *_reset_sync.*)
   scan_shift spica_qrs: PASS

The run times on four threads are given in the next table.

.. table:: Run times

   ==========  ============  ======  ==========  =====
   Level       Logic cells   Trace   Simulation  Total
   ==========  ============  ======  ==========  =====
   spica_chan  24,227        2 s     0.9 s       4 s
   spica_qrs   119,266       7 s     1.6 s       9 s
   ==========  ============  ======  ==========  =====

3 Faulty netlists
=================

``make scan-fails`` puts the faults of each case under ``tests/cases`` into a
copy of the routed netlist, and passes only when the check fails on the copy
with the findings that the case expects. In the partition, chain 1 had the
scan inputs of its flops 300 and 305 swapped, chain 2 had the scan input of
flop 700 tied low, chain 3 had the scan enable of flop 500 tied low, and
chain 0 was left whole.

.. code-block:: text

   0      spica_chan core_clk             1046       1046       0        0      1320           0  pass
   1      spica_chan core_clk             1041       1041       1        1      1325           0  pass
   2      spica_chan core_clk              699       none       1        1      1667         123  FAIL
   3      spica_chan core_clk             1046       none       0        x      1320        1320  FAIL
   FAIL 352 scan flops on no chain
   FAIL chain 2: simulated length none against traced 699
   FAIL chain 3: scan_out[3] is x after the flush

The swap closes flops 300 to 304 into a loop, which shows as five flops on no
chain. The 352 also count the 347 flops behind the tied input of chain 2. In
the top, flop 10 of chain 16 was clocked from the net of the APB chain.

.. code-block:: text

   16     spica_qrs  apb_pclk,core_clk     813        812       1        1      1553         128  FAIL
   FAIL chain 16: mixes clocks
   FAIL chain 16: simulated length 812 against traced 813

4 Not checked
=============

Capture mode and shift timing were not simulated, since static timing in
sign-off covers shift at 100 MHz. At zero delay a race in the clock tree
would show as a chain one flop short, never as a pass. The run judged the
netlists that the layout had written before it, and ``make signoff`` runs it
again after its own layout.
