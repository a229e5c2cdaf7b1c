R42: release bars on the layouts of R41 (Release 1.2.1)
=======================================================

Run: in the clone of run R41 at commit a6deadb, after R41 ended, ``signoff run
signoff/LEVEL.toml --release -j 7 --out /var/cache/moorhen-hist/release41_LEVEL`` on
both levels side by side, from 18:20 to 18:28. The commits after a6deadb change no
input of the layouts: they fold the readers of the estimate report into the layer RC
measurement's, and add documents, records and ``signoff/pending``'s row.

As printed:

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable because the clone has no locked files beside it. The
mutant items passed on both levels (2 of 2 each). Figures as in R36, R40 and R41.

R41's layouts are R36's at every stage (the same fingerprints), so Release 1.2.1 has
Release 1.2's layouts, and a rebuild of it matches ``runs/fingerprints/`` as R40 and
R41 did on this machine.
