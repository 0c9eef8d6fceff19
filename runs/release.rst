.. ===========================================================================
.. release.rst
.. Recorded sign-off and release run of both levels
.. ===========================================================================

================================================
Recorded sign-off and release run of both levels
================================================

1 Recorded run S2
=================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
38e9a41 in a folder of its own. It synthesized and laid out both levels to
GDS, ran the sign-off command in full at each level and then every project
check, in 44 minutes. ``runs/signoff.csv`` held the figures that it
recorded (written by ``signoff run --record``, committed in abdffae). The
clone had no locked limits beside it, so ``lock`` was not judged there. CI
judges it.

.. code-block:: text

   SIGNOFF PASS spica_chan: 28 passed; not applicable: lock, frozen, antenna,
     levels, faults, record
   SIGNOFF PASS spica_qrs: 29 passed; not applicable: lock, frozen, antenna,
     faults, record
   reset-x: pass
   flat_timing: PASS, func SS / func FF / shift SS / shift FF
   cell_shares: PASS
   scan_shift spica_chan: PASS
   scan_shift spica_qrs: PASS
   check_floorplan: all checks passed
   check_channels: PASS
   check_htree: PASS

The figures of the run are those of the README's target table. The lines
below come from the project checks.

.. code-block:: text

   setup    WNS     22.6 ps  TNS        0.0 ps            (flat, func SS)
   hold     WNS      8.5 ps  TNS        0.0 ps            (flat, func FF)
   FIGURE flat_budget_margin_ns_shift_FF 0.0073           (least of the four)
   spica_chan      25637     3626.0   1747     148.2    4.09     545    2.13
   spica_qrs       21804     2733.1    899      77.6    2.84     407    1.87
   scan flops 20114, on one chain 20114, on no chain 0, plain flops 4
   channel u_chan0  u_chan1  plain    1.032 um
   FIGURE htree_tap_spread_ps 1.4 (limit 20) ok
   FIGURE htree_insertion_ps 308.6 (limit 590) ok
   FIGURE htree_skew_ps 27.8 (limit 100) ok

The drop figures rest on the register files' typical-only views and are
estimates: 0.68% in the partition and 1.62% at the top, at the feed points of
``signoff/spica_qrs.feeds.toml``.

2 Release run S3
================

The release run repeats the whole sign-off from a clean checkout of commit
abdffae with the release bars (``make signoff SIGNOFF_FLAGS=--release``),
beside a copy of the locked limits so that ``lock`` is judged, compares its
figures with those of run S2, and then builds the hand-off folder
(``make handoff``) and times the slice's Liberty (``make slice-readback``).

Its outcome follows in section 3.

3 Outcome of run S3
===================

Run S3 took 51 minutes for the sign-off, the hand-off and the read-back
together. Both levels passed with the release bars, with ``lock`` judged
against the locked limits and ``record`` against run S2.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS spica_chan: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS spica_qrs: 31 passed; not applicable: frozen, antenna, faults
   flat_timing: PASS, func SS / func FF / shift SS / shift FF
   FIGURE flat_budget_margin_ns_shift_FF 0.0073
   FIGURE htree_tap_spread_ps 1.4 (limit 20) ok
   FIGURE htree_insertion_ps 308.6 (limit 590) ok
   FIGURE htree_skew_ps 27.8 (limit 100) ok
   check_htree: PASS
   handoff: 28 files in build/handoff/MANIFEST, commit abdffaeb4570a44e5523ff9e4742e47a87a625c1

Every figure of both sign-off reports equals that of run S2 but the bench's
simulation time, so the layouts rebuilt bit for bit from the committed files.

3.1 Hand-off manifest
---------------------

``make handoff`` checked that none of the 49 and 50 inputs of the two
sign-off runs had changed, and wrote the manifest below (``build/handoff``).
The two GDS files carry the date they were written, so only their checksums
differ from one build to the next. Every other file had the same checksum
in a hand-off built from run S2.

.. code-block:: text

   # commit abdffaeb4570a44e5523ff9e4742e47a87a625c1
   # signoff  spica_chan   PASS     49 inputs unchanged
   # signoff  spica_qrs    PASS     50 inputs unchanged
   f663421334070387c10c61a026117c12c25964bc81e06aad186f881f0e20ee50  htree/htree.tcl
   8d55703e8581eba41e96f7a22a76c468d857e1da6df54df894dd60de81fa9c4e  htree/htree.txt
   f921ab7dd38fa97d155b8b357f54b1f1f6c639cfca3682c4c08c3be877704355  partition/placements.txt
   25ff1c9519ca01ebfda993112b2a267911f220dc21ce44c77156a4971f043b39  partition/spica_chan.gds
   6180241be89eb6c6f2241408297133df75429c05dd37571ba5603476d8758528  partition/spica_chan.lef
   f9b9827524e420da1b113eab9f9c492b03601d5864c6a50ab30caf8790098b98  partition/spica_chan.sdc
   9b5d8d42fab90343d9a2dcd09afbac731e773eb86d88e1a09924567397c6e144  partition/spica_chan.v
   99ccdb5556aedc76a3b63a1df22aed73f45dac828a952f5bd56048aa9f9d1722  partition/spica_chan_fast.lib
   1549b149f62eba38fce35d6ee314a498ba7cf954b4e5023815353fd4611e17e2  partition/spica_chan_slow.lib
   560337ca9137c74d0fd343d76bf8e736dad412084e6437836f750df617e353d8  partition/spica_chan_typical.lib
   c131e443b0d72d4877cf9ab9cbed54c0beb49b5f5c1ce19dceb863dc94ca42c7  slice/clock_arrival.txt
   dfb1aa75a39723f4a8f13db05235da090a39286a3a9a43d71d2d89e5b360190d  slice/parasitics/spica_chan_fast.spef
   15152146d70a7387817741d49dd8d2f6029526698de4fc516e48650de03fad51  slice/parasitics/spica_chan_slow.spef
   1fa40d0d1a3824ab00887a0f198fbf83a76464359dd59fcfbc1c4e19367bae6d  slice/parasitics/spica_chan_typical.spef
   7e134597b6b283713a4cda0b55fd8974a08ef2a1860887c4e9b3967c3fce71dd  slice/parasitics/spica_qrs_fast.spef
   a26809fa3a2ce1e03f6149f1e850e645a8c94e1a6750a019565c39afebc79cb7  slice/parasitics/spica_qrs_slow.spef
   b35d90ca50ac18f051de372c09cfdbe1f5a97fcc98887bb7f660f4e8d512bd12  slice/parasitics/spica_qrs_typical.spef
   3cc82009b506a7ab832ea07b66274cde27763293746a9e086a0ab741641628de  slice/pins.txt
   9b5d8d42fab90343d9a2dcd09afbac731e773eb86d88e1a09924567397c6e144  slice/spica_chan.v
   3a6de9ea117fb3f7b8f9e3d1fa7ed30a51b83f8119b4ad560cfe53963f739b09  slice/spica_qrs.gds
   990447167e9a271d63ff1fee7e824132dc6b5914964d5ce5bd697a0adc5d9ef7  slice/spica_qrs.lef
   188c4ad841a71f259a102e4d69a330f8b684e16aa11a56a64e2adec988b3161d  slice/spica_qrs.v
   82141d3ed65a95fb08b154175db0989804c40eac2bee3aef621e5f929e24b4d9  slice/spica_qrs_fast.lib
   0ac25f1927e6218e0a6e994dd56c725d8fbadfd95f0abf193eac2d440f77ab6d  slice/spica_qrs_func.sdc
   7e47a56ad4bf24b19390e46bb862f2d3b7270ec7610e9693d4c65ecdfac5f32c  slice/spica_qrs_shift.sdc
   24738936a235950669a7b05393a625a6fd30930a9adeb82ef6b9fbee4cac6824  slice/spica_qrs_slow.lib
   652eabfcc5220418ab79c3f5b9f5acde5de52a61ec697101e2965066ad9523a3  slice/spica_qrs_source.sdc
   f546845e54950b3080e79c267fb9e201b2fd3dbcf60368da03e1db2ed7e99c12  slice/spica_qrs_typical.lib

The H-tree figures in the hand-off come from the hand-off's own netlists and
parasitics: at SS a tap spread of 0.8 ps, 306.2 ps of insertion delay and
28.6 ps of skew, at FF 0.7, 183.7 and 24.9 ps (estimates, since the latest
sinks are register-file clock pins). Sign-off's parasitics gave 1.4, 308.6
and 27.8 ps at SS.

3.2 Slice Liberty read back
---------------------------

``make slice-readback`` timed the slice's Liberty with the slice constraints'
port budgets, with a propagated clock and no second derate, and set each port
group's slack beside flat timing of the hand-off's netlists and parasitics.
The table gives the setup slack (ps) and the difference, Liberty less flat.

.. table:: Read-back against flat timing, setup

   ================  ==============  ==============  ==============  ==============
   Port group        SS Liberty      SS difference   FF Liberty      FF difference
   ================  ==============  ==============  ==============  ==============
   ``ch*_rdata``     254.4           +36.4           426.0           +20.0
   ``ch*_rready``    252.2           -7.7            418.1           -4.6
   ``m*_credit``     194.1           +37.2           327.3           +19.9
   ``m*_data``       244.4           -10.1           386.6           -5.7
   ``m*_valid``      258.7           -10.6           400.4           -6.4
   ``apb_pwdata``    5,713.7         +37.0           5,843.7         +16.4
   ``core_rst_n``    847.4           +232.6          1,002.4         +136.4
   ================  ==============  ==============  ==============  ==============

The inputs read about 37 ps (SS) kinder in the Liberty because the budgets of
the slice constraints count from the mean clock arrival at the spine's
registers (271.5 ps at SS), while flat timing takes its reference register
from the partitions, whose arrival lies later. The outputs read 5 to 17 ps
harsher at setup and up to 39 ps kinder at hold, because the model's
clock-to-output arcs spread less between early and late than the flat paths.
``core_rst_n`` has a bound that ignores clock latency, which a Liberty cell
cannot express. ``scan_en`` and ``test_mode`` are held by case analysis, so
their rows (-699.9 ps in both columns at SS) time no real path and mean
nothing. The read-back covers func only; shift is not modelled.

4 Runs on the bench after the release
=====================================

Only the bench and the specification's text changed after the release
(``doc/release_notes.rst``, section 5). Run S4 repeated the recorded run on
the bench of commit b6fa594: ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout in a folder of its own, with the locked limits beside it, in
49 minutes.

.. code-block:: text

   SIGNOFF PASS spica_chan: 29 passed; not applicable: frozen, antenna,
     levels, faults, record
   SIGNOFF PASS spica_qrs: 30 passed; not applicable: frozen, antenna,
     faults, record
   PASS  gatesim      22 of 22 items passed          (both levels)
   PASS  mutants      2 of 2 items passed            (both levels)
     partition survivors: 3 (all), 98 (control)
     slice survivors: 1, 13, 27, 28 (all), 94, 109 (control)
   reset-x: pass
   flat_timing: PASS, func SS / func FF / shift SS / shift FF
   setup    WNS     22.6 ps  TNS        0.0 ps            (flat, func SS)
   hold     WNS      8.5 ps  TNS        0.0 ps            (flat, func FF)
   FIGURE flat_budget_margin_ns_shift_FF 0.0073           (least of the four)
   cell_shares: PASS
   scan_shift spica_chan: PASS
   scan_shift spica_qrs: PASS
   check_floorplan: all checks passed
   check_channels: PASS
   FIGURE htree_tap_spread_ps 1.4 (limit 20) ok
   FIGURE htree_insertion_ps 308.6 (limit 590) ok
   FIGURE htree_skew_ps 27.8 (limit 100) ok

Every recorded figure equals run S2's, so ``runs/signoff.csv`` was written
again unchanged. Both levels were laid out again from the same inputs, and
the layout pictures under ``runs/``, taken from run S2, stand for run S4 as
well.

Run S5 then ran ``make signoff`` without flags from another clean checkout
of b6fa594, in 46 minutes, so that ``record`` compared every figure with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed          (spica_chan)
   SIGNOFF PASS spica_chan: 30 passed; not applicable: frozen, antenna,
     levels, faults
   PASS  record       17 of 17 items passed          (spica_qrs)
   SIGNOFF PASS spica_qrs: 31 passed; not applicable: frozen, antenna, faults
   reset-x: pass
   flat_timing: PASS, func SS / func FF / shift SS / shift FF
   cell_shares: PASS
   scan_shift spica_chan: PASS
   scan_shift spica_qrs: PASS
   check_floorplan: all checks passed
   check_channels: PASS
   check_htree: PASS

5 Clock figures in OpenSTA
==========================

The H-tree check runs in the router's session. Run H1 ran the same script in
OpenSTA (``make check-htree-sta``, commit b858eab) on the build of run S5,
with sign-off's extraction of both levels, at SS and, with
``QRS_HTREE_CORNER=FF``, at FF. Both timers found 20,158 sinks:

.. table:: H-tree figures in the two timers (ps)

   ======  ======================  ==========  =========  ======
   Corner  Timer                   Tap spread  Insertion  Skew
   ======  ======================  ==========  =========  ======
   SS      router's session        1.4         308.6      27.8
   SS      OpenSTA                 1.4         308.6      27.8
   FF      router's session        1.2         186.1      25.4
   FF      OpenSTA                 1.2         186.1      25.4
   ======  ======================  ==========  =========  ======

The taps differ by 0.1 ps at most (108.5 against 108.6 ps in ``u_chan2`` at
SS). Both timers reject the skewed case of ``tests/cases/htree_skewed``
(``make check-htree-fails`` and ``make check-htree-sta-fails``). The FF
figures differ from those of the hand-off (section 3.1), which come from the
hand-off's own netlists and parasitics rather than from sign-off's
extraction.


6 Runs on the idle clock check
==============================

The bench gained a check on the macros' clocks over an idle spell
(``runs/verification.rst``, section 9). Only the bench and the
specification's text changed; the RTL, constraints, layout flow and views
did not. Run S6 ran ``make signoff`` from a clean checkout of commit
daeb873, whose workload and latency runs both ended with the check, in 53
minutes, with the locked limits beside it:

.. code-block:: text

   PASS  record       16 of 16 items passed          (spica_chan)
   SIGNOFF PASS spica_chan: 30 passed; not applicable: frozen, antenna,
     levels, faults
   PASS  record       17 of 17 items passed          (spica_qrs)
   SIGNOFF PASS spica_qrs: 31 passed; not applicable: frozen, antenna, faults
   mutants: partition 29 of 30 (20 of 20 control), slice 27 of 30 (18 of 20)
   gatesim: 22 of 22 at both levels
   note: each spica_chan counts with the 30.61 mW of its own run

The idle spell at the end of the workload run lowered the power figures,
which come from that run's activity, to 30.6 mW in the partition and 130.4
mW at the top (31.0 and 132.1 in run S2), inside the 2% that ``record``
allows. Commit 8682dd8 therefore keeps the check after the latency runs
only, which catch the same mutants. Run S7 ran ``make signoff`` from a clean
checkout of 8682dd8, in 51 minutes:

.. code-block:: text

   PASS  record       16 of 16 items passed          (spica_chan)
   SIGNOFF PASS spica_chan: 30 passed; not applicable: frozen, antenna,
     levels, faults
   PASS  record       17 of 17 items passed          (spica_qrs)
   SIGNOFF PASS spica_qrs: 31 passed; not applicable: frozen, antenna, faults
   mutants: partition 29 of 30 (20 of 20 control), slice 27 of 30 (18 of 20)
     partition survivor 3 (all)
     slice survivors 13, 27, 28 (all), 94, 109 (control)
   gatesim: 22 of 22 at both levels
   note: each spica_chan counts with the 30.99 mW of its own run
   reset-x: pass
   flat_timing: PASS, func SS / func FF / shift SS / shift FF
   setup    WNS     22.6 ps  TNS        0.0 ps            (flat, func SS)
   hold     WNS      8.5 ps  TNS        0.0 ps            (flat, func FF)
   FIGURE flat_budget_margin_ns_shift_FF 0.0073           (least of the four)
   cell_shares: PASS
   scan_shift spica_chan: PASS
   scan_shift spica_qrs: PASS
   check_floorplan: all checks passed
   check_channels: PASS
   FIGURE htree_tap_spread_ps 1.4 (limit 20) ok
   FIGURE htree_insertion_ps 308.6 (limit 590) ok
   FIGURE htree_skew_ps 27.8 (limit 100) ok
   check_htree: PASS

Every figure of run S7's two sign-off reports equals run S2's: slack at
every corner and mode, cell area, power (31.0 and 132.1 mW), static drop
(0.68% and 1.62%), latency and throughput. The layouts were built again
from the same inputs, and the pictures under ``runs/``, taken from run S2,
stand for runs S6 and S7 as well.

7 Release 1.1: ECO runs and recorded run S8
===========================================

7.1 ECO runs
------------

Release 1.1 was made as a functional ECO on the layouts of release 1.0
(``doc/release_notes.rst``, section 6). The runs below judged the ECO
layouts with ``--only`` while the flow was built up.

* Run E1 (up to commit 9b1fda4): ``frozen``, ``equiv`` and ``rtl`` at both
  levels. The partition passed ``equiv`` and ``rtl``. At the top ``equiv``
  failed: 321 of 2,554 registers' next states differed, all behind the
  grants. The load search had settled 101 of the 103 loads of the released
  holds right and two on the wrong class, in cases that the random values
  of the search never excited. Commit c24e5cf settles every load by the
  stored-beat flags that its own term combines it with
  (``flow/spica_qrs/eco/hints.txt``).
* Run E2 (commit c24e5cf, named F2 in that commit's message): ``equiv``
  passes at both levels, and ``frozen`` fails only on the changes that the
  ECO makes, which commit 435d92e lists under ``except`` with their reason.
* Run Q1 (build of 3d8e444, before the bench was final): every check but the
  bench's. ``structure`` had found two hold buffers with no driver at the
  top, the scan path onward from a removed register (fixed in 435d92e), and
  ``parasitics`` nine partition nets that the extraction dropped, because the
  new registers' bracketed names were written unescaped (run R1, fixed in
  3d8e444). After both fixes every check passed at the partition, and every
  check at the top but ``goals``, whose figures come from the bench, which
  the run left out.

7.2 Recorded run S8
-------------------

Run S8 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 92caef9 in 75 minutes, beside DRC runs with other seeds whose
reports were not kept (section 7.5 gives those of run S10). Release
1.0 was rebuilt from its commit and matched its checksums, and the ECO ran
on it at both levels:

.. code-block:: text

   build/release-1.0/src: OK x 8 (sha256sum -c flow/release-1.0.sha256)
   FLOW NOTE: ECO: 10 cells added, 1 registers removed, 8 gates swept, 24 nets touched
   FLOW NOTE: 6_final setup worst slack 14.5 ps, TNS 0.0 ps, hold worst slack 8.7 ps
   FLOW NOTE: ECO: 24 cells added, 4 registers removed, 18 gates swept, 50 nets touched
   FLOW NOTE: 5_route setup worst slack 69.0 ps, TNS 0.0 ps, hold worst slack 11.6 ps
   PASS  frozen       6 of 6 items passed                 (spica_chan)
         note: placement: frozen.except allows 9 changes
         note: pins: frozen.except allows 4 changes
         note: pin_order: frozen.except allows 5 changes
         note: clock_tree: frozen.except allows 60 changes
   PASS  mutants      2 of 2 items passed                 (spica_chan, 30 of 30)
   SIGNOFF PASS spica_chan: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       6 of 6 items passed                 (spica_qrs)
         note: placement: frozen.except allows 22 changes
         note: clock_tree: frozen.except allows 64 changes
   PASS  mutants      2 of 2 items passed                 (spica_qrs, 27 of 30)
   SIGNOFF PASS spica_qrs: 31 passed; not applicable: antenna, faults, record
   reset-x: pass
   flat_timing: PASS, func SS / func FF / shift SS / shift FF
   FIGURE flat_budget_margin_ns_shift_FF 0.0072           (least of the four)
   cell_shares: PASS   (spares 392 and 336 cells, in neither share)
   scan_shift spica_chan: PASS   (4,395 flops on 4 chains, 56 spares off them)
   scan_shift spica_qrs: PASS    (20 chains, 272 spares off them)
   check_floorplan: all checks passed
   check_channels: PASS
   check_htree: PASS   (1.4 ps spread, 308.6 ps insertion, 27.8 ps skew)
   proof-grant-port: pass

The checks that had nothing to judge, with the reason that the report
gives:

.. table:: Checks not applicable in run S8

   ===========  ===========  ===========================================================
   Check        Level        Reason printed by sign-off
   ===========  ===========  ===========================================================
   antenna      both         the kit has no antenna rules
   levels       partition    no macro is a hardened block with a gds and no netlist
   faults       both         no [[fault]] is listed for this run
   record       both         14 and 15 figures were written to runs/signoff.csv, not
                             compared (a recording run)
   ===========  ===========  ===========================================================

The ECO's figures from ``frozen`` are 418 cells added, 9 removed, none
resized or moved and 147 nets rerouted in the partition, and 378 added, 22
removed, none resized or moved and 190 rerouted at the top. Of the cells
added, 392 and 336 are spares. The slice's survivors are 13 (proved
equivalent by ``make proof-grant-port``), 27, 28, 94 and 109, with the
reasons in ``runs/verification.rst``.

7.3 Release runs S9 and S10
---------------------------

Run S9 ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff`` from a clean checkout of commit 268901b in 63 minutes: SIGNOFF
PASS at ``spica_chan`` (31 passed, ``record`` 16 of 16, ``frozen`` judged)
and at ``spica_qrs`` (32 passed, ``record`` 17 of 17, ``frozen`` judged),
every project check passing, and a hand-off folder of 28 files. Its build
folder was not kept, so the excerpts and the manifest below come from run
S10.

Run S10 repeated the same from a clean checkout of commit 3c01464, whose
changes from 268901b are documents only, under sign-off 1.6d, in 129
minutes beside the continuous-integration run and the DRC runs of section
7.5. Every figure equals run S8's:

.. code-block:: text

   build/release-1.0/src: OK x 8 (sha256sum -c flow/release-1.0.sha256)
   FLOW NOTE: 6_final setup worst slack 14.5 ps, TNS 0.0 ps, hold worst slack 8.7 ps
   FLOW NOTE: ECO: 24 cells added, 4 registers removed, 18 gates swept, 50 nets touched
   FLOW NOTE: 5_route setup worst slack 69.0 ps, TNS 0.0 ps, hold worst slack 11.6 ps
   signoff 1.6d: spica_chan (block, asap7)
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       6 of 6 items passed, 210 s
   PASS  drc          3 of 3 items passed, 1514 s
         note: the deck ran on 36 of the die's 98 windows; --seed draws others
         note: 17030 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1666 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=21050 cell_area_um2=3676.7 power_mw=30.993
            setup_slack_ns=0.022552 hold_slack_ns=0.008477
   SIGNOFF PASS spica_chan: 31 passed; not applicable: antenna, levels, faults
   signoff 1.6d: spica_qrs (block, asap7)
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       6 of 6 items passed, 256 s
   PASS  drc          3 of 3 items passed, 2802 s
         note: the deck ran on 112 of the die's 560 windows; --seed draws others
         note: 106752 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2904 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=12313 cell_area_um2=2779 power_mw=132.11
            setup_slack_ns=0.076671 hold_slack_ns=0.011489
   SIGNOFF PASS spica_qrs: 32 passed; not applicable: antenna, faults
   reset-x: pass
   FIGURE flat_budget_margin_ns_shift_FF 0.0072
   flat_timing: PASS, func SS / func FF / shift SS / shift FF
   cell_shares: PASS (hold 4.11% and 2.84%, SLVT 2.12% and 1.86%)
   proof-grant-port: pass
   scan_shift spica_chan: PASS
   scan_shift spica_qrs: PASS
   check_floorplan: all checks passed
   FIGURE plain_channel_um 1.032
   check_htree: PASS (1.4 ps spread, 308.6 ps insertion, 27.8 ps skew)
   handoff: 28 files in build/handoff/MANIFEST, commit 3c014647c1c6eafa5d0eeaf2226ebc04276a8429

The release runs leave ``record`` applicable, since they compare with
``runs/signoff.csv``. The reasons of the checks that stay not applicable
are the ones that the report prints, as in run S8's table above.

7.4 Hand-off manifest of run S10
--------------------------------

Written by ``make handoff`` (``scripts/handoff.py``); the partition's LEF
and the slice's netlist have the checksums that run S9's manifest gave.

.. code-block:: text

   # commit 3c014647c1c6eafa5d0eeaf2226ebc04276a8429
   # signoff  spica_chan   PASS     50 inputs unchanged
   # signoff  spica_qrs    PASS     51 inputs unchanged
   c2cc4317f696b358b402f7c64d2341e65fdc316dd3616b7e040259a46443d10d  partition/spica_chan.gds
   23ec579aed1d1dae10ec059c2cdbc367048219994254bd47fff246e71a483ebc  partition/spica_chan.lef
   dea6d78085dd0892ebfecaa9c7c7a0284345c8233c4b1cef6e250876f9dc4123  partition/spica_chan.sdc
   e187daf780bf124e9c9bfcdd86c0ed752669ce03237e99619353a7a7912aed9a  partition/spica_chan.v
   3051cfba43a28f4b0b03ddafa0249805e296b1b8875cf5e01be9b01331a90b82  partition/spica_chan_fast.lib
   f5efdaaeb4bc88f3196f17bf3fbb33c76591649b4ba3cf97f0a0c74123f075fc  partition/spica_chan_slow.lib
   20adf5efc8f3ebe618ee227a4140e4a00aae8cd903f8a524e8c824d19e4be2cd  partition/spica_chan_typical.lib
   73ab4d338c2dcb2ef5d4fb3fa74a21e33a075ca534bdc1032fa24e727926c1ef  slice/spica_qrs.gds
   c44b8d0d4a839667b6d403adb6601f24ca65885ce5ce74d040a0aef53b6e42dd  slice/spica_qrs.lef
   9c3cd2fdd07bf388b36e894eb1482d7bdf310ca96beb4dad1b05084c350518be  slice/spica_qrs.v
   9ff85f40fb6bb48d75ee8f5772968e3f79b22fb7498fd993c9e3b18046e6cebc  slice/spica_qrs_fast.lib
   37616406050c6b295fc8ef78b9b31e5caee311969e17edb8574aef9e8da2ffea  slice/spica_qrs_slow.lib
   cb165d43aad4011d935ed958b9e417f46a8a8330a5db409772da7a658beae0f2  slice/spica_qrs_typical.lib
   9f10af286e278dfdbee0ea09fc190b7bc51c3411388f0cd92cd43906ed69013f  slice/spica_qrs_func.sdc
   bfe938480b992679a57f2068c2d2716c5f78cc326e787fd2d71c487188ed5d5e  slice/spica_qrs_shift.sdc

The other 13 files (parasitics, pins, placements, clock arrival, the H-tree
script and figures) are listed in the manifest itself. The flat clock
figures of the hand-off are 0.8, 306.2 and 28.6 ps at SS and 0.7, 183.7 and
24.9 ps at FF (spread, insertion, skew).

7.5 DRC windows (run S10)
-------------------------

Sign-off's DRC draws 36 of the partition's 98 windows and 112 of the top's
560 in each run. On the layouts of run S10 it ran with the default draw and
with further seeds, each ``signoff run ... --only drc --seed N -j 2`` with
its own ``--out``. Every run passed with no marker outside the rules that
stock blocks break. The default draws ran inside the whole run, which gives
no time of their own:

.. table:: DRC runs on the release 1.1 layouts

   ==========  =======  =====  ============================  ========
   Level       Seed     Time   Markers in stock rules        Verdict
   ==========  =======  =====  ============================  ========
   spica_chan  default  --     17,030 in 12 rules            PASS
   spica_chan  1        24 m   18,064                        PASS
   spica_chan  2        24 m   17,514                        PASS
   spica_chan  3        21 m   17,884                        PASS
   spica_chan  4        21 m   19,076                        PASS
   spica_qrs   default  --     106,752 in 15 rules           PASS
   spica_qrs   1        91 m   114,022                       PASS
   spica_qrs   2        93 m   115,245                       PASS
   ==========  =======  =====  ============================  ========

``scripts/drc_windows.py`` places each drawn window in the die's grid
(7 x 14 and 20 x 28 windows of 10 um) and counts the grid cells drawn at
least once. It reads 73.5% of the partition (72 of 98) and 36.2% of the top
(203 of 560) for these runs. Both are lower bounds: a window that a register
file fills has its small shapes at one edge and can land in the next cell.
The runs stopped there because of time. A top run took 90 minutes beside the
others, and covering each of the 560 windows once by random draws of 112
would take some 20 further runs; the undrawn share is open
(``doc/release_notes.rst``, section 6.6).

