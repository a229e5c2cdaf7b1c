R46: release bars on the layouts of R45 (Release 1.2.2)
=======================================================

Run: in the clone of run R45 at commit 3e284d6, while R45's own checks ran,
``signoff run signoff/LEVEL.toml --release -j 4 --out build/signoff_release/LEVEL``,
the tile from 22:13 to 22:20 and the top from 22:20 to 22:33. Before it, ``signoff run
signoff/moorhen_hist.toml --record -j 4`` (21:58 to 22:11) wrote R45's figures of the top
to ``runs/signoff.csv`` of the clone (SIGNOFF PASS, 29 passed, ``record`` not
applicable while it records). The tile's figures were left as recorded, since they
equal R36's. The commits after 3e284d6 change no input of the layouts: they add
documents, records, the recorded figures, the pictures, the fingerprint tables and
``signoff/pending``'s row.

As printed:

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable because the clone has no locked files beside it. The
mutant items passed on both levels (2 of 2 each).

Figures of the top against R36 (``runs/signoff.csv``): setup +0.574 ns (R36 +0.515),
hold +0.050 ns (+0.053), cell area 218,352 um2 (218,336), wire 788,036 um (788,368),
power 81.33 mW (81.33). The tile's are R36's in every digit.
