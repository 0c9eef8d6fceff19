.. ===========================================================================
.. release_1_2.rst
.. Record of the release 1.2 metal-only ECO and its runs
.. ===========================================================================

==========================
Release 1.2 run record
==========================

1 Metal-only ECO on the partition
=================================

Release 1.2 makes finding DR-28 in the metal layers of the release 1.1
partition. The stage ``flow/spica_chan/eco_metal.tcl`` reads the final
database of release 1.1 as make builds it, runs the edit script that
``scripts/eco_spares.py`` wrote, routes only the touched nets and fails if a
cell was added, removed, moved or resized. The router's repair does not run.
Timing below is the stage's own report on its extraction (SS, setup and worst
hold); the start reads +14.5 ps and +8.7 ps.

1.1 Attempts
------------

Three edit sets were tried, each generated, routed and timed in the stage.

.. table:: Edit sets of the metal-only ECO

   =====  ======================================  ======  =========  ==============  ==========================
   Run    Edit                                    Spares  Setup      Equivalence     Outcome
   =====  ======================================  ======  =========  ==============  ==========================
   M1     one NAND2 in the port decode of each    8       -76.7 ps   not run         rejected, timing
          miss, in front of an OR3
   M2     ``D & (losing | x)`` at each register,  16      +6.1 ps,   NOT-EQUIVALENT  rejected, five of eight
          ``x`` chosen on random values alone             +9.7 ps                    edits wrong
   M3     as M2, ``x`` reading exactly the        16      +14.5 ps   EQUIVALENT      kept
          inputs of the new logic
   =====  ======================================  ======  =========  ==============  ==========================

M1 took the cheapest edit, one spare per port. The OR3 that decodes a miss
for a port also feeds the new-round logic, whose paths from ``crd_ok`` to
``deficit_positive`` are the partition's longest, so the spare NAND2 and its
wire landed on them::

   Startpoint: crd_ok[6] (input port clocked by core_clk)
   Endpoint: u_sched.deficit_positive[4]$_SDFF_PP0_
     1    2.7   48.3   43.6  725.1 v spare_sched1_nand2_1/Y (NAND2x1_ASAP7_75t_R)
                             -76.7   slack (VIOLATED)

The function of those paths does not change under the new rule, because the
new round reads the losing flags only for queues that are eligible. The
search therefore takes, before any cheaper edit, a pin that reaches no
endpoint but the changed register, which is the register's own data pin:
``D & (losing | eligible)`` needs a NAND2 of the register's inverted output
and the queue's inverted eligibility and an AO22 as the AND, two spares a
register.

M2 chose the eligibility net among nets of the right function on 6,144 random
values. For five ports it took the inverted credit flag alone, which equals
the eligibility on those values but not where the queue holds no beat, and
the equivalence check of the final netlist against the patched RTL failed::

   Found difference for PO: req_deficit[2] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Its timing read +6.1 ps with the spares at the centre of their loads and
+9.7 ps with the NAND2 drawn towards the gate that drives the eligibility.
The search now accepts an edit only if the new function reads exactly the
inputs of the new logic, which rejects the credit flag alone.

M3 is the edit set of the release. It takes the eligibility nets of the new
logic, and timing equals the start's: the worst path is the same
``crd_ok`` path as before, and the spares lie off it.

1.2 Figures
-----------

The table gives the ECO figures from sign-off's ``frozen`` check and the
stage (run S11).

.. table:: ECO figures of release 1.2

   =====================================  ===============  ===============
   Figure                                 ``spica_chan``   ``spica_qrs``
   =====================================  ===============  ===============
   registers whose logic changed          8                0
   spares used                            16: 5 NAND2,     0
                                          3 AOI22 as
                                          NAND2, 8 AO22
                                          as AND2
   cells added                            0                0
   cells removed                          0                0
   cells resized                          0                0
   cells moved                            0                0
   nets touched by the edits              48               0
   nets rerouted (sign-off)               53               --
   =====================================  ===============  ===============

The five nets rerouted beyond the 48 touched are neighbours that the detailed
router ripped up and routed again.

2 Recorded and release runs
===========================

2.1 Run S11, recorded
---------------------

Run S11 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit af55dde, with the bench of commit 2da83e0 (before the cases of
section 15.2 of the verification record). It rebuilt release 1.0 from its
commit, the release 1.1 ECO at both levels and the release 1.2 ECO, judged
release 1.2 with ``signoff/release-1.2`` at both levels, and ran every
project check on the release 1.2 build, in 68 minutes beside DRC runs of
section 3. It wrote ``runs/signoff.csv``. The report lines read::

   PASS  frozen       6 of 6 items passed, 85 s
   PASS  slack        36 of 36 items passed, 99 s
   PASS  drc          3 of 3 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 975 s
   figures: ... setup_slack_ns=0.022774 hold_slack_ns=0.008507 ...
   SIGNOFF PASS spica_chan: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS spica_qrs: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's six goals (the locked die area and the five of the release)
read ``cells_added 0``, ``cells_removed 0``,
``cells_resized 0``, ``cells_moved 0`` and ``nets_rerouted 53 (at most
70)``; its ``frozen`` kept outline, placement, base layers, pins, pin order
and clock tree with no exception. The project's checks read::

   FIGURE flat_setup_ns_func_SS 0.0228
   FIGURE flat_budget_margin_ns_func_FF 0.0073
   FIGURE hold_area_pct_spica_chan 4.11
   FIGURE slvt_cells_pct_spica_chan 2.12
   scan_shift spica_chan: PASS
   scan_shift spica_qrs: PASS
   FIGURE plain_channel_um 1.032
   FIGURE htree_insertion_ps 308.6 (limit 590) ok
   reset-x: pass

Sign-off found these checks not applicable, with the reasons it printed:
``antenna`` (the kit has no antenna rules), ``levels`` at the partition (no
macro is a hardened block with a gds and no netlist), ``faults`` (no
``[[fault]]`` is listed for this run), ``rebuilt`` at the top (no
``[[rebuilt]]`` view is listed) and ``record`` (14 and 15 figures were
written to ``runs/signoff.csv``, not compared). Against run S8 of release 1.1 the
partition's setup slack moved from +22.6 to +22.8 ps, its wire length from
164,427 to 165,034 um and its power from 30.99 to 30.98 mW; the synthesized
cell count is that of the patched RTL (20,491 against 21,050), which no
layout stage read.

2.2 Run S12, release run that failed the record
-----------------------------------------------

Run S12 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit f93bb8c, whose bench runs the ``first_miss`` and ``plain_mix`` cases
inside ``+test=qos``. Every check passed but the record at both levels, and
the top's ``levels`` check failed because the partition's report said FAIL::

   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_plain_mix_share_error
   SIGNOFF FAIL spica_chan (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL spica_qrs (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

The plain mix prints its largest share error as a figure, which sign-off
takes as a bench figure (0.007 in the qos run), and run S11 had recorded its
figures with the bench before that case. The fix is a record of the bench
figures alone at both levels (``signoff run ... --only bench --record``, run
R2), which renews only those figures in ``runs/signoff.csv``, and the
release run again (run S13). Run S12's other figures equal run S11's, and
its draws gave 30 of 30 mutants (20 of 20 in control) at the partition and
27 of 30 (18 of 20) at the slice, with 99.50% and 98.20% (partition) and
99.70% and 98.76% (slice) of lines and branches covered.

2.3 Run S13, release run
------------------------

Run S13 is ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff-1.2`` from a clean checkout of commit 56cedaa, which differs from
f93bb8c in documents and in the bench figures of ``runs/signoff.csv``. It
took 107 minutes alone on the machine and ended::

   PASS  frozen       6 of 6 items passed, 63 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spica_chan: 31 passed; not applicable: antenna, levels, faults
   PASS  mutants      2 of 2 items passed, 2811 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spica_qrs: 31 passed; not applicable: antenna, rebuilt, faults
   flat_timing: PASS, func SS
   scan_shift spica_chan: PASS
   check_floorplan: all checks passed
   check_channels: PASS
   check_htree: PASS
   SIGNOFF_EXIT 0
   HANDOFF_EXIT 0

Every figure equals run S11's: setup +22.8 ps and hold +8.5 ps at the
partition, +76.7 ps and +11.5 ps at the top, 53 nets rerouted, 30.98 and
132.06 mW. The draws caught 30 of 30 mutants (20 of 20) at the partition and
27 of 30 (18 of 20) at the slice. ``make handoff-1.2`` wrote
``build/handoff`` with 28 files and its manifest, from the release 1.2
partition views and GDS and the top's layout of release 1.1.

3 DRC windows on the release 1.2 partition
==========================================

Sign-off's DRC draws 36 of the partition's 98 windows in each run. Beside the
default draw of run S11 it ran on the release 1.2 partition GDS with seeds 1
to 12, each ``signoff run signoff/release-1.2/spica_chan.toml --only drc
--seed N -j 2`` with its own ``--out``, on the GDS of a build whose final DEF
has the checksum of runs S11 and S12. Every run passed, with no marker
outside the 12 rules that stock blocks break.

.. table:: DRC runs on the release 1.2 partition

   =======  ======  =======================  ========
   Seed     Time    Markers in stock rules   Verdict
   =======  ======  =======================  ========
   default  --      17,055                   PASS
   1        11 m    17,738                   PASS
   2        11 m    17,537                   PASS
   3        13 m    17,902                   PASS
   4        14 m    19,079                   PASS
   5        10 m    17,398                   PASS
   6        10 m    17,532                   PASS
   7        11 m    17,616                   PASS
   8        11 m    17,315                   PASS
   9        11 m    17,959                   PASS
   10       10 m    18,010                   PASS
   11       10 m    16,820                   PASS
   12       9 m     17,299                   PASS
   =======  ======  =======================  ========

``scripts/drc_windows.py --grid 7x14`` places each drawn window in the die's
grid and reads 83.7% of the partition (82 of 98 grid cells) drawn at least
once. The runs stopped there: the last four draws added three cells in all,
and 13 of the 16 cells left lie in the two register-file columns (grid
columns 0 and 3), where a window holds the black-box macro and only a rim of
small shapes, so a window drawn there is placed in the next column and the
count is a lower bound. The other three lie in column 1 at the die's lower and
upper ends, beside the descriptor stores. No marker was found outside the stock
rules in any window. The top's windows were not drawn again, since its layout
is release 1.1's; the top's share stays that of release 1.1 (36.2%, release
record section 7.5) plus the default draw of each run.

4 Continuous integration
========================

``.ci/run`` with an empty ``HOME`` on a clean checkout of commit f93bb8c
(``env -i HOME=... PATH=$PATH .ci/run``) passed in 33 minutes beside the
release run S12 and DRC runs. It judged lock, design, bench, coverage and
mutants of release 1.2 at both levels, built releases 1.0, 1.1 and 1.2 of the
partition, and proved the release 1.2 final netlist equal to the patched
RTL::

   PASS  design       14 of 14 items passed, 5 s
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...
   CI_EXIT 0

