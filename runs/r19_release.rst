R19: release bars on the layouts of R18
=======================================

Run: in the clone of run R18 (commit 973fada, with the figures that R18's
``--record`` runs wrote to ``runs/signoff.csv``), ``signoff run
signoff/hist_tile.toml --release -j 6`` and then ``signoff run
signoff/moorhen_hist.toml --release -j 6``, from 18:42 to 18:56. The release bars
fail any open item. ``signoff/pending`` of that commit held only the project's own
row ``margin_correlation_top``, which names no sign-off check.

The verdicts, as printed:

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable because the clone has no locked files beside it. The
copies in ``signoff/`` include the frozen outlines as goals on ``die_area_um2``, which
both levels meet: the tile's die is 953,811.9 um2 (1,425.60 x 669.06 um) and the
top's 4,695,576.5 um2 (3,067.20 x 1,530.90 um), against at most 953,812 and
4,695,577.

Figures as in R18: setup +0.092 ns (tile) and +0.080 ns (top) at slow, hold
+0.051 ns and +0.061 ns at fast, workload power 17.14 mW and 81.13 mW.

Not part of the release bars: the project's own results listed in
``signoff/pending`` (the top's margin and RC correlation results, and the tile's
Liberty clock-to-output at its largest table load).
