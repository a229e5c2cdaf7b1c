R18: make signoff from a clean checkout
=======================================

Run: a fresh clone of commit 973fada with no build folder, then ``make -k signoff
NUM_CORES=8`` (``/var/cache/moorhen-hist/r18``), started at 17:31:40. Then
``signoff run signoff/LEVEL.toml --record -j 4`` on both levels, which wrote the run's
figures to ``runs/signoff.csv``.

The flow is the one set-up of the closure work: the layer RC measured against OpenRCX
(the tile's table, and the top's own table that only raises it), the generated stage
margins on both levels, the second timing repair at the end of global routing, the
timing ECO on both levels, the tile's abstract with its pins' antenna areas and its
Liberty views with their derates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Technology set-up
     - 17:31:40
     - under 1 s
   * - Tile, synthesis to GDS (routing 5 min 07 s)
     - 17:41:38
     - 10 min
   * - Tile, timing ECO (met at the first check: setup +0.085 ns, hold +0.050 ns)
     - 17:41:51
     - 13 s
   * - Tile views, three corners, with antenna areas
     - 17:42:48
     - 1 min
   * - Top, synthesis to GDS (routing 11 min 21 s)
     - 18:00:55
     - 18 min
   * - Top, timing ECO: -0.282 ns, then -0.429 ns after round 1 (8 of 8,853 nets
       routed again), then +0.079 ns after round 2 (17 nets), 0 router violations
     - 18:00:59
     - 4 min
   * - ``signoff run signoff/hist_tile.toml``
     - 18:08:44
     - 7 min 45 s
   * - ``signoff run signoff/moorhen_hist.toml``
     - 18:16:19
     - 7 min 35 s
   * - Hand-off views of both levels
     - 18:17:23
     - 1 min
   * - Own checks and their bad inputs
     - 19:35:16
     - 78 min

Verdicts
--------

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL moorhen_hist (not signed off): 29 passed; failed: record; ...
        fail cell_area_um2: 2.1131e+05, recorded as 1.9986e+05 (within 4e+03)
        fail wire_length_um: 7.6223e+05, recorded as 7.1254e+05 (within 1.43e+04)

The top failed only its record check: ``runs/signoff.csv`` held the figures of the top
of run R15, built with other margins and layer RC, and this top has 5.7% more cell area
and 7.0% more wire. The runs with ``--record`` wrote R18's figures and gave:

::

    SIGNOFF PASS hist_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moorhen_hist: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table:: Figures of the sign-off reports
   :header-rows: 1

   * - Figure
     - Tile R14
     - Tile R18
     - Top R15
     - Top R18
   * - Setup at slow (ns)
     - +0.094
     - +0.092
     - +0.123
     - +0.080
   * - Hold at fast (ns)
     - +0.023
     - +0.051
     - +0.037
     - +0.061
   * - Cell area (um2)
     - 328,904
     - 328,506
     - 199,862
     - 211,310
   * - Power on the workload (mW)
     - 17.16
     - 17.14
     - 80.80
     - 81.13

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Starting utilization
     - pass: tile 51.3% against 52%, top spine 58.2% against 58%
   * - TopMetal2 spacing
     - pass
   * - Idle power
     - pass: 7.02% (5.92 of 84.42 mW of standard cells, typical corner)
   * - IR share
     - pass: VDD 0.088% (tile 0.025%, top 0.062%) of 3%, VSS 0.079%
   * - Clock gating
     - pass: 97.2% (9,948 of 10,235 flops)
   * - Scan flush, tile and top
     - pass: tile chains 1,035 and 1,036, top chains 918, 919 and 62, and the
       tiles' chains through the top
   * - RC correlation, tile
     - pass: -0.03% capacitance, worst path -5.36%
   * - RC correlation, top
     - FAIL: -2.09% capacitance, 26 of 200 paths over 10% (worst +15.02%)
   * - Margins, tile (func, shift)
     - pass
   * - Margins, top
     - FAIL in func: ``cfg_data[10]`` +0.291 to -0.282 ns; pass in shift
   * - Flat timing
     - pass: setup +0.079 ns at slow, hold +0.054 ns at fast
   * - Hand-off Liberty of the tile
     - FAIL at typical (10 of 998 figures) and fast (29 of 1,000), all clock-to-output
       at loads of 0.58 pF and more; pass at slow; every setup and hold figure within
       0.0 ps
   * - Hand-off LEF of the top
     - pass: 154 pins, 799 rectangles on their GDS pin shapes
   * - Proofs
     - pass: 5 tasks, the bank update's k-induction in 9 s
   * - Four-state reset check
     - pass

Every check's bad input (``own-checks-broken``) failed as it must, except one:
``check-margins-broken`` did not see its doctored setup endpoint, because the case
was written for the earlier margin of 0.10 ns and the endpoint's +0.121 ns was under
the set-up's 0.20 ns. Commit ce7dfc2 raises it to +0.221 ns, after which the target
fails on one setup and one hold endpoint as it must (run on R18's build folder).

``make -k signoff`` took 123 min 36 s and ended with exit 2, for the record check of
the top and the four misses above.

Not run in this run: the stricter form of the kit's antenna deck, which sign-off's
notes give, on the GDS. Sign-off's own antenna check now judges the nets at the tile
edge from the areas in the tile's abstract, and passed on both levels.
