R45: make signoff from a clean checkout of commit 3e284d6 (Release 1.2.2)
=========================================================================

Run: a fresh clone of commit 3e284d6 with no build folder (``/var/cache/moorhen-hist/r45``,
started 20:55:49), then ``make -k signoff NUM_CORES=8`` and, after it, ``make
fingerprints``. Commit 3e284d6 adds the top's usage-aware global route estimate
(flow/scripts/usage_rc.tcl with the table flow/moorhen_hist/usage_rc.tsv, fitted on
R36; runs/r44_usage_rc.rst). It changes the global route stage's script of both levels;
for the tile, which names no usage table, the script does what it did. Beside it ran
a sign-off of trial R44's top (4 threads, to about 21:03), three estimate trials on R36's
databases (2 threads each, about 21:10 to 21:15), and from 21:58 the top's ``--record``
and the release bars of run R46 (4 threads).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Technology set-up
     - 20:55:50
     - under 1 s
   * - Tile, synthesis to GDS, and its ECO, which met timing at its first check
       (setup +0.052 ns, hold +0.042 ns)
     - 21:09:07
     - 13 min
   * - Tile views, three corners
     - 21:10:12
     - 1 min
   * - Top, synthesis to detailed routing
     - 21:28:26
     - 18 min
   * - Top, final stage and ECO: met timing at its first check (setup +0.570 ns, hold
       +0.062 ns), one round for the antenna rule, 2 diodes, 2 of 9,041 nets routed again
     - 21:33:06
     - 5 min
   * - ``signoff run signoff/hist_tile.toml``
     - 21:43:07
     - 10 min
   * - ``signoff run signoff/moorhen_hist.toml``
     - 21:53:46
     - 11 min
   * - Hand-off views of both levels
     - 21:54:34
     - 1 min
   * - Own checks and their bad inputs
     - 22:47:48
     - 53 min

Exit 0 at 22:47:48, 112 min in all. ``make fingerprints`` then wrote both levels'
tables in under a minute (exit 0).

Verdicts
--------

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

``record`` passed on both levels at the first run: the top's figures moved from R36's
within the check's bounds. Figures: tile setup +0.057 ns at slow and hold +0.053 ns at
fast, cell area 329,012 um2, wire 970,727 um, power 17.17 mW, all equal to R36's; top
setup +0.574 ns (R36 +0.515) and hold +0.050 ns (+0.053), cell area 218,352 um2
(218,336), wire 788,036 um (788,368), power 81.33 mW (81.33).

The top's global route stage: the stage-end repair on the scaled estimate resized 3
cells and swapped pins on 1, and the stage ended at +0.72 ns of setup slack on that
estimate. Its detailed routing ended with no violation after the stage's own antenna
repair, 15 diodes and then 1. All of this is as trial R44, and R45's correlation paths
and estimate report equal R44's in every line after the ones that name the folders.

Fingerprints
------------

Against Release 1.2's tables (R36), the tile's 17 stages all match. The top's match
from ``1_synth`` to ``4_1_cts`` and differ from ``5_1_grt`` on, where the usage-aware
estimate enters, as they must::

    fingerprint: PASS 17 stages match .../runs/fingerprints/hist_tile.tsv
    fingerprint: moorhen_hist 4_1_cts matches
    fingerprint: FAIL moorhen_hist 5_1_grt: sha256 ca1c0486... -> c6e3c1e0...
    fingerprint: FAIL first stage that differs: moorhen_hist 5_1_grt

R45's tables are now the release's, in ``runs/fingerprints/``.

Own checks
----------

Every own check passed and every bad input failed as it must: utilization (tile 51.3%,
top spine 58.2%), TopMetal2 spacing, idle power 6.92% (5.867 of 84.752 mW), IR share
(VDD 0.0867% of 3%: tile 0.0264%, top 0.0603%), clock gating 97.2%, strict antenna deck
(no violation, 31 rules judged), scan flush of both levels, flat timing (+0.052 ns
setup at slow, +0.052 ns hold at fast), the tile's Liberty against its extracted timing
(worst -9.5, -9.0 and -8.2 ps at slow, typical and fast), the top's LEF, proofs, the
four-state reset check and the fingerprint comparison's bad input.

RC correlation: tile -0.06% in total, worst path -9.72%, as R36; top +0.18% in total,
worst path -8.79% (``scan_in[3]`` to ``u_tile1/scan_in[1]``), no path over 10%, mean
-3.01%, the packet decoder's commit paths -6.20% at worst (R36 -7.34%). The report
names the usage table that scaled the estimate::

    estimate   estimate_parasitics -global_routing, layer RC .../layer_rc_moorhen_hist.tcl, scaled by the usage table .../flow/moorhen_hist/usage_rc.tsv
    total net capacitance (pF)                        166.09      165.80    +0.18%      5%  pass
    data path delay (ns), worst of 200 paths           0.800       0.877    -8.79%     10%  pass

Global route margins: no endpoint of either level that met its margin failed at the
end, in func or shift; the top's worst setup move -0.383 ns at ``config_active`` (+0.953
to +0.570 ns), its worst hold move -0.041 ns.

``rc-classes-top`` wrote its report with the usage factors (spine -2.4% with the layer
table alone, -0.6% with the usage scaling; nets that reach a tile, port or channel
+2.1% and +1.1%; clock +2.0% and +3.4%).

R45 is the clean-checkout run of Release 1.2.2 (runs/r46_release.rst,
runs/r47_rebuild.rst).
