R39: release bars on the layouts of R36
=======================================

Run: in the clone of run R36, brought to commit 7c0d63e (R36's layouts, with R36's
figures in ``runs/signoff.csv`` and an empty ``signoff/pending``), ``signoff run
signoff/LEVEL.toml --release -j 5 --out build/signoff_release/LEVEL`` on both levels
side by side, from 13:02 to 13:15. The commits after 9bdc865 change no input of the
layouts: they fix the count of rules that the strict antenna check prints, and add
documents and records. R36's figures had been written to ``runs/signoff.csv`` by
``signoff run --record`` in the same clone at commit 9bdc865
(runs/r36_clean_signoff.rst).

The release runs, as printed:

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable because the clone has no locked files beside it. Both levels
meet the frozen outlines' goals on ``die_area_um2`` (953,811.9 and 4,695,576.5 um2).

Figures as in R36: setup +0.057 ns (tile) and +0.515 ns (top) at slow, hold
+0.053 ns on both levels at fast, workload power 17.17 mW and 81.33 mW.

An extra bench does not count at a release, so the mutants caught only by the clock
gate probes count as survivors there, as at Release 1.1: tile 12, 14, 96 and 103, top
23, 97, 102, 103, 104 and 110. The tile caught 28 of 30 (93.3%) and 18 of 20 control
mutants (90%), the top 29 of 30 (96.7%) and 15 of 20 (75%), against bars of 85% and
70%.

The project's own checks are not part of the release bars. All of them passed on
R36's layouts in R36 itself, and ``signoff/pending`` has no row.

CI (``.ci/run``, ``make ci``) passed on commit 7c0d63e in a fresh clone with an empty
HOME, in 13 minutes, with the release runs beside it.
