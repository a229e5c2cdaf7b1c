R43: Release 1.2.1 rebuilt from a clean checkout of commit 38191ff, then moved
============================================================================

Question: commit 38191ff changes how the generated set-up names its layer RC file and
how the top's synthesis stamp takes its settings, so that no stamp holds the build
folder's path. Does the flow still build Release 1.2.1's databases, and does a moved
build folder run nothing again?

Run: a fresh clone of commit 38191ff with no build folder (``/var/cache/moorhen-hist/r43``,
started 18:36:28), then ``make all check-fingerprints NUM_CORES=8``, with trial T41
(8 threads, runs/r40_rc_classes.rst) beside it. Exit 0 at 19:14:39, 38 min::

    fingerprint: PASS 17 stages match /var/cache/moorhen-hist/r43/runs/fingerprints/hist_tile.tsv
    fingerprint: PASS 17 stages match /var/cache/moorhen-hist/r43/runs/fingerprints/moorhen_hist.tsv

Then the whole clone was moved to ``/var/cache/moorhen-hist/r43moved`` and ``make all
NUM_CORES=8`` run in it: exit 0 in 2.5 s, no stamp changed and no stage ran.

Before the change, a copy of R41's tree in another folder ran every stage of the top
again from synthesis, because the top's stamp hashed ``TILE_VIEWS`` with its folder,
and, with the set-up's path edited to the new folder, every stage of the tile too.

Result: commit 38191ff builds Release 1.2.1's databases at every stage of both levels,
and its stamps hold no folder path.
