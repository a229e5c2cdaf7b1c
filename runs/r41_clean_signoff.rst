R41: make signoff and the fingerprint check from a clean checkout of commit a6deadb
==================================================================================

Run: a fresh clone of commit a6deadb with no build folder (``/var/cache/moorhen-hist/r41``,
started 16:23:38), then ``make -k signoff check-fingerprints NUM_CORES=8``. Run R40
(runs/r40_rebuild.rst) ran beside it until 17:35, and CI of commit 5a81398 (4
threads) from 16:45 to about 16:55. Commit a6deadb adds the stage fingerprints and
their check, the top's estimate report (``rc-classes-top``, in ``own-checks``) and
the layer RC trial target, and changes one line of the ECO's log for a level without
an antenna rule. It changes no other input of the layouts than that log line's
script, which the final stage reads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Technology set-up
     - 16:23:38
     - under 1 s
   * - Tile, synthesis to GDS, and its ECO, which met timing at its first check
       (``eco: the level meets timing; it takes no antenna rule``)
     - 16:38:30
     - 15 min
   * - Tile views, three corners
     - 16:39:39
     - 1 min
   * - Top, synthesis to detailed routing
     - 17:03:14
     - 24 min
   * - Top, final stage and ECO: one round for the antenna rule, 2 diodes
     - 17:06:22
     - 3 min
   * - ``signoff run signoff/hist_tile.toml``
     - 17:14:19
     - 8 min
   * - ``signoff run signoff/moorhen_hist.toml``
     - 17:23:18
     - 9 min
   * - Hand-off views of both levels
     - 17:24:38
     - 1 min
   * - Own checks and their bad inputs, then the fingerprints and their check
     - 18:17:41
     - 53 min

Exit 0 at 18:17:41, 114 min in all.

Verdicts
--------

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults
    fingerprint: PASS 17 stages match /var/cache/moorhen-hist/r41/runs/fingerprints/hist_tile.tsv
    fingerprint: PASS 17 stages match /var/cache/moorhen-hist/r41/runs/fingerprints/moorhen_hist.tsv

``record`` passed at the first run: every figure equals R36's, which
``runs/signoff.csv`` holds. The committed fingerprints are R36's (Release 1.2), so R41
rebuilt Release 1.2's databases at every stage of both levels, the tile's ECO included
although its script's log line changed. Both ECO logs end as R36's did, the tile's
with the corrected line.

Figures, all equal to R36's and R40's: tile setup +0.057 ns at slow and hold +0.053 ns
at fast, cell area 329,012 um2, wire 970,727 um, power 17.17 mW; top setup +0.515 ns and
hold +0.053 ns, cell area 218,336 um2, wire 788,368 um, power 81.33 mW.

Own checks
----------

Every own check passed and every bad input failed as it must, as in R36: utilization
(tile 51.3%, top spine 58.2%), TopMetal2 spacing, idle power 6.9%, IR share (VDD
0.0869% of 3%), clock gating, strict antenna deck (no violation, 31 rules judged),
scan flush of both levels, RC correlation (tile -0.06%, worst -9.72%; top -1.11%,
worst -9.17%, no path over), global route margins of both levels in both modes, flat
timing, the tile's Liberty against its extracted timing (worst -9.5 ps at slow), the
top's LEF, proofs and the four-state reset check. The new bad input, a release table
with the top's ``3_3_place_gp`` fingerprint changed, failed and named that stage::

    fingerprint: FAIL first stage that differs: moorhen_hist 3_3_place_gp

``rc-classes-top`` wrote its report, the same as the report on R36's databases in
every line after the two that name the databases (runs/r40_rc_classes.rst).

After the run, ``make rc-table-trial-top RC_TABLE=build/correlation/moorhen_hist/classes/layer_rc_spine.tcl``
in the same clone judged the spine's fit that the report writes: +2.28% in total,
worst -7.51%, no path over, as the steps run by hand gave on R36. No stage was
rebuilt by it.

R41 is the clean-checkout run of Release 1.2.1 (runs/r42_release.rst).
