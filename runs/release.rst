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
check, in 44 minutes. ``runs/signoff.csv`` holds the figures that it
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
