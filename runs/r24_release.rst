R24: release bars on the layouts of R22
=======================================

Run: in the clone of run R22, brought to commit 4294553 (R22's layouts, with the
extra benches, the new own checks and the tile's report named in the top's
configuration), first ``signoff run signoff/LEVEL.toml --record -j 8`` on the tile
and then on the top, which wrote R22's figures to ``runs/signoff.csv``, then
``signoff run signoff/LEVEL.toml --release -j 5`` on both levels side by side, from
00:45 to 00:58.

The recording runs, as printed:

::

    SIGNOFF PASS hist_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moorhen_hist: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The release runs, as printed:

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable because the clone has no locked files beside it. Both levels
meet the frozen outlines' goals on ``die_area_um2`` (953,811.9 and 4,695,576.5 um2).

Figures as in R22: setup +0.114 ns (tile) and +0.224 ns (top) at slow, hold
+0.055 ns and +0.052 ns at fast, workload power 17.17 mW and 81.20 mW.

An extra bench does not count at a release, so the mutants caught only by the clock
gate probes count as survivors there: tile 12, 14, 96 and 103, top 23, 97, 102, 103,
104 and 110. Both levels still pass both mutant bars.

A first attempt to record from the main working tree with ``-D build=`` pointing at
R22's build folder was stopped. The tile's report written there names its inputs by
absolute path, and the top's ``lvs`` check then found no sign-off of the tile
("nothing shows that this macro is clean"). The runs above were made in R22's own
clone, where the build folder is ``build/``.

Not part of the release bars: the project's own result listed in ``signoff/pending``
(the top's RC correlation).
