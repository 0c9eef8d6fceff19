.. ===========================================================================
.. closure.rst
.. Closure of both levels after the review fixes
.. ===========================================================================

=============================================
Closure of both levels after the review fixes
=============================================

1 Runs
======

The RTL changed after its freeze for review findings DR-20 and DR-21 (commit
da17cc6). Both levels were then built again in the working tree with
``make signoff`` (run B1), and the misses were worked down by class in runs
B2 to B4, each a rebuild of the stages that its change touched followed by
flat timing in both modes at SS and FF.

.. table:: Runs of the closure

   ====  ==================================================  ==============================================
   Run   Change                                              Outcome
   ====  ==================================================  ==============================================
   B1    RTL of da17cc6, bench of 1a9ef02, whole sign-off    both levels fail ``design`` (the bench reached
                                                             inside the design); flat timing short on one
                                                             settings pin and on beat-output hold in shift
   B2    top repairs the settings nets to their budget       settings pass; two channel inputs of
                                                             ``u_chan0`` short by 17.9 ps
   B3    top hold repair leaves the channel pins out         channel inputs pass
   B4    beat-output hold budget of -60 ps in shift as well  flat timing passes in both modes at SS and FF
   ====  ==================================================  ==============================================

2 Bench inside the design
=========================

Sign-off's ``design`` check failed at both levels in run B1:

.. code-block:: text

   FAIL  design       13 of 14 items passed
     fail bench/inside: 14 places where the bench reaches inside the design:
       tb/spica_tb.sv:273 bind fakeregfile_64x64, tb/spica_tb.sv:282 bind
       fakeregfile_32x46, tb/spica_tb.sv:1690 dut.u_chan0, ...

At the top the same probes stopped the bench from building for mutants, gate
simulation, power and drop, where the partitions are not RTL. The register
file checks moved into the macro models, which see only the macros' own pins.
The threshold cases are now judged by which burst a port serves first, and
the held overdue bursts of the scrub case by a stream with a quantum of 255
that must not come between them. Each new check was seen to fail on a bad
input: the signed threshold model fails the cases at 0x8000 and 0xFFFF, and
the RTL before DR-21 fails the scrub case.

3 Fill pass with a dry queue
============================

Gate simulation of run B1 failed the fill-pass window from a random start
state (seed 2): 3,199 beats in 800 cycles where 3,200 were expected. A debug
copy of the allocator showed a waiting partition with grantable free ports
and no offer, known weakness W1, in a cycle where one partition's port-0 queue
had run dry. The RTL of commit e9e17cd delivered 3,200 from the same seed, so
the new order of grants exposed a case that the window did not exclude. The
specification promises every partition a grant only while every port is
grantable for all four. The window now preloads 32 beats for port 0 and ends
after 400 cycles, before a port-0 queue can run dry, and W1 stays listed.

4 Settings nets at the far copy
===============================

Flat timing of run B1 found ``cfg_quantum[18]`` of ``u_chan2`` at 506.0 ps
against its 500 ps budget. The path ran through three rebuffers and four
slew buffers. The top times the partitions by their views, in which the
settings enter flops at the pins with 370 ps of slack, so nothing held repair
to the budget. The top flow now bounds the paths from the spine registers to
the settings pins by the partition's settings budget (``set_max_delay
-ignore_clock_latency``, in the flow only). Run B2 met it.

5 Channel inputs behind a top hold buffer
=========================================

Run B2 moved the top's placement, and two channel inputs of ``u_chan0`` came
in 17.9 ps past their 545 ps budget. Each had a top hold buffer
(``hold11859``) between the strip buffer and the pin, put in for the flow's
10 ps hold margin, while the partition already repairs hold behind its pins
to a budget of 0. Hold repair at the top now leaves the channel pins out, and
sign-off times their hold in full (run B3).

6 Beat-output hold in shift
===========================

In shift the beat outputs had a minimum output delay of -20 ps, taken from an
earlier slice in which the request registers captured them before the copy's
mean edge. With the deficit mask's request registers, run B1 showed them
captured up to 40.7 ps after the mean edge in shift, as in func, so 14 pins of
``u_chan2`` were short by up to 20.7 ps. The partition now holds its beat
outputs to -60 ps in both modes. Flat timing judged runs B3 and B4 with that
budget, and run B4 rebuilt the partition to it, which changed none of its
slacks, since the same flops meet it in func.

7 Figures
=========

The table gives the least flat budget margin over the four copies.

.. table:: Least budget margin (ps)

   ==========  =======  =======  =======  =======
   Mode        B1       B2       B3       B4
   ==========  =======  =======  =======  =======
   func, SS    -6.0     -17.9    +8.7     +8.5
   func, FF    +7.7     +7.5     +7.5     +7.2
   shift, SS   -20.7    -12.4    +13.2    +13.3
   shift, FF   +1.1     +7.3     +7.3     +7.1
   ==========  =======  =======  =======  =======

Runs B1 to B4 were built in the working tree. The figures of record come from
the whole sign-off runs from a clean checkout that followed (the run table).
