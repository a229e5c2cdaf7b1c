R51: make signoff from a clean checkout of the fixed flow, and its rebuild R53
==============================================================================

Run: a fresh clone of commit 8e12055 with no build folder
(``/var/cache/moorhen-hist/r51``, started 07:47), then ``make -k signoff NUM_CORES=8``
and, after it, ``make fingerprints``. The flow is that of commit 2989533, which removes
the scan outputs' tie cells in name order (runs/r47_rebuild.rst); the commits after it
change documents only. This is the first run on this machine, a Debian 13 host of the
same kind (OpenROAD 26Q2, ``signoff`` 1.6d). Beside it ran
the RTL probes of run R52 (4 threads, to about 07:53), a CI run of commit c8a3f0f (4
threads, 07:55 to 08:12), and from 09:42 the rebuild R53 (8 threads).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Technology set-up
     - 07:47:17
   * - Tile, synthesis to GDS, and its ECO: setup -0.06 ns at its first check, then
       one round that routed 5 of 22,323 nets again and met timing
     - 08:06:05
   * - Top, synthesis to detailed routing
     - 08:26:47
   * - Top, final stage and ECO: met timing at its first check (setup +0.59 ns), one
       round for the antenna rule, 6 diodes, 6 of 8,914 nets routed again
     - 08:30:27
   * - ``signoff run signoff/hist_tile.toml``
     - 08:39:36
   * - ``signoff run signoff/moorhen_hist.toml``
     - 08:50:42
   * - Hand-off views, own checks and their bad inputs
     - 10:12

Exit 2 at 10:12, 145 min in all, because one own check failed (below).

Verdicts
--------

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

``record`` passed on both levels against Release 1.2.2's figures. Figures: tile setup
+0.081 ns at slow and hold +0.056 ns at fast, cell area 329,032 um2, wire 969,486 um,
power 17.12 mW; top setup +0.592 ns and hold +0.038 ns, cell area 216,362 um2, wire
775,604 um, power 81.10 mW. These equal run R49's figures on the other host within the
rounding of R49's record.

Own checks
----------

Every own check passed and every bad input failed as it must, except
``check-margins-tile`` in ``func``::

    margin_table: FAIL 6 endpoints of setup met 0.20 ns after global routing and failed after routing and extraction

The six endpoints are bits 0, 2, 3, 4, 5 and 7 of ``sum_value`` in bank
``g_lane[1].g_set[0]``, from +0.306 to +0.330 ns after global routing to -0.065 to
-0.010 ns on the routed and extracted layout before the ECO. The ECO repaired them,
which is why sign-off passed. The top's margins passed in both modes, as did the
tile's in ``shift`` and for hold.

The worst path starts at ``data_hit_forward`` and runs through about 30 cells (6.1 ns
of data at slow). From the estimate to OpenRCX its data arrival grows by 0.324 ns and
its capture clock arrives 0.036 ns earlier, so the slack moves by -0.371 ns. One net
(the output of ``_717_``, a ``nor3_2``) reads 0.043 pF against 0.031 pF and adds
0.083 ns. The rest is spread over the path's other stages, 0.01 to 0.03 ns each, as the
tile's paths read 3.2% short on average. The margin of 0.20 ns covered the endpoints
near it in earlier layouts, but the worst move of any tile endpoint here is -0.394 ns
(an SRAM input), and the deep read-sum paths are the ones that sit near the margin.

Other figures: RC correlation of the tile +0.08% in total, worst path -5.99%; of the
top +0.18%, worst path -9.34% (``u_read_router/tile[1]`` to ``response_data[10]``), no
path over 10%. Utilization 51.3% and 58.2%, idle power 6.9%, the tile's Liberty within
-9.5, -9.0 and -8.2 ps at slow, typical and fast, flat timing, scan flush, strict
antenna deck, TopMetal2 spacing, IR share and the top's LEF all passed.

Rebuild R53
-----------

A fresh clone of commit c8a3f0f (documents after 8e12055) ran ``make all fingerprints
NUM_CORES=8`` from 09:42 to 10:31 beside R51's own checks. Its tables equal R51's at all
17 stages of both levels. The fixed flow rebuilds exactly on this host, as R49 and R50
did on the other.

R51's layouts are not a release, since one own check fails on them.
