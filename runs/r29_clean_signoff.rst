R29: make signoff from a clean checkout, with the new layer table fit, free channel tracks and the top's transition limit
========================================================================================================================

Run: a fresh clone of commit 683954b with no build folder (``/var/cache/moorhen-hist/r29``,
started 03:17:55), then ``make -k signoff NUM_CORES=8``. Trial R28's last run (6 threads)
and later trial R30 (6 threads) ran beside it, so its stage times are longer than
R22's. R29 is the run of record of the flow from commit 683954b on.

Cause
-----

In R22 the top's RC correlation failed with 13 of its 200 worst paths more than 10%
short. Trials R25 to R27 (runs/r25_channel_tracks.rst) traced them to two causes and
tried three fixes, which commits 2eab3ba and 683954b carry:

- The set-up's capacitance of each layer is now fitted to the nets' OpenRCX
  capacitance over their estimated lengths, with the total held. The earlier figure
  scaled long Metal2 nets by the short nets' pin stubs. Both tables are measured on
  R22.
- Every third Metal3 and Metal5 track of the channels between the tiles is kept free
  during detailed routing, so that no net of the west channel has two neighbours.
- The top's flow constraints limit transitions to 0.75 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Technology set-up
     - 03:17:56
     - 1 s
   * - Tile, synthesis to GDS (detailed routing 6 min 19 s)
     - 03:31:22
     - 13 min
   * - Tile, timing ECO (met at the first check: setup +0.126 ns, hold +0.036 ns)
     - 03:31:37
     - 15 s
   * - Tile views, three corners
     - 03:32:45
     - 1 min
   * - Top, synthesis to GDS (detailed routing 11 min 26 s)
     - 03:51:49
     - 19 min
   * - Top, timing ECO (met at the first check: setup +0.306 ns, hold +0.071 ns)
     - 03:51:59
     - 10 s
   * - ``signoff run signoff/hist_tile.toml``
     - 04:01:35
     - 10 min
   * - ``signoff run signoff/moorhen_hist.toml``
     - 04:10:35
     - 9 min
   * - Hand-off views of both levels
     - 04:11:54
     - 1 min
   * - Own checks and their bad inputs
     - 05:34:31
     - 83 min

Verdicts
--------

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       20 of 22 items passed, 0 s
            fail cell_area_um2: 2.1954e+05, recorded as 2.1178e+05 (within 4.24e+03)
            fail wire_length_um: 7.9998e+05, recorded as 7.5514e+05 (within 1.51e+04)
    SIGNOFF FAIL moorhen_hist (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The top passed every check but ``record``: its cell area and wire length had moved by
3.7% and 5.9% from R22's recorded figures, beyond the 2% that the check allows. In the
same clone, after ``make -k signoff``'s sign-off runs, ``signoff run --record`` (with
its own ``--out``) wrote R29's figures to ``runs/signoff.csv`` and gave::

    SIGNOFF PASS hist_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moorhen_hist: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The commit that adds this record holds that ``runs/signoff.csv``.

.. list-table:: Figures of the sign-off reports
   :header-rows: 1

   * - Figure
     - Tile R22
     - Tile R29
     - Top R22
     - Top R29
   * - Setup at slow (ns)
     - +0.114
     - +0.131
     - +0.224
     - +0.313
   * - Hold at fast (ns)
     - +0.055
     - +0.048
     - +0.052
     - +0.068
   * - Cell area (um2)
     - 328,704
     - 328,662
     - 211,775
     - 219,540
   * - Wire length (um)
     - 970,500
     - 970,695
     - 755,142
     - 799,980
   * - Power on the workload (mW)
     - 17.17
     - 17.17
     - 81.20
     - 81.47

The top's cells grew by 3.7% with the transition limit (370 slew repairs at placement,
58 at global routing) and its wires by 5.9%. At the end of global routing the top's
repair reached +0.73 ns of the 0.75 ns asked, and 17 drivers were still over the
transition limit (``post_global_route.tcl``'s count).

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
     - pass: 7.00% (5.95 of 84.94 mW of standard cells, typical corner)
   * - IR share
     - pass: VDD 0.088% (tile 0.026%, top 0.063%) of 3%, VSS 0.078%
   * - Strict antenna deck on the top's GDS
     - FAIL: 2 nets over the cumulative ratio of 200 (16 items on Ant.b_Metal4 to
       Ant.b_TopMetal2): ``tile_data0[94]`` into a scan input of
       ``u_stream_broadcast`` (200.5) and a configuration net into ``u_tile2``
       (219.1). Both cross the tile edge
   * - Clock gating
     - pass: 97.2% (9,948 of 10,235 flops)
   * - Scan flush, tile and top
     - pass: tile chains 1,035 and 1,036, top chains 918, 919 and 62
   * - RC correlation, tile
     - pass: -0.03% capacitance, worst path -7.08%
   * - RC correlation, top
     - FAIL: -0.79% capacitance, 1 of 200 paths over 10%: ``scan_in[2]`` to
       ``u_tile1/scan_in[0]``, -14.75% (R22: 13 over, worst -12.94%)
   * - Margins, tile and top (func, shift)
     - pass on both levels. Top setup: worst move -0.565 ns, worst final +0.306 ns
   * - Flat timing
     - pass: setup +0.126 ns at slow, hold +0.048 ns at fast
   * - Hand-off Liberty of the tile
     - pass at slow (worst -21.0 ps) and typical (-19.3 ps); FAIL at fast, 1 of 1,000
       figures: read_data[3] falling at 0.2964 pF, view 1.65825 ns, timed 1.67518 ns,
       -16.9 ps against 16.8 ps allowed (R22: -16.8 ps, pass)
   * - Hand-off LEF of the top
     - pass: 154 pins, 799 rectangles on their GDS pin shapes
   * - Proofs
     - pass (both proofs by k-induction)
   * - Four-state reset check
     - pass

Every check's bad input failed as it must (``own-checks-broken``): the lowered set-up
table, the broken scan copies of both levels, the scaled estimate, the doctored margin
tables, the 5 ns flat copy, the lowered Liberty setup, the doctored LEF, the stale
abstract, the gate on a long wire and the four broken forwarding copies.

``make -k signoff`` took 136 min 35 s and ended with exit 2, for the top's first sign-off
(``record``) and the three own checks that fail.

The three misses
----------------

- RC correlation of the top: the path left is a scan input whose two repeaters
  placement's channel fence moved from the spine's east edge into the south and east
  channels, 684 um apart. The net between them is routed over 920 um with 36 vias
  against the estimate's 903 um and about 18, so OpenRCX gives it 1,129 ohm against
  758 and its wire delay reads 0.147 against 0.064 ns. Trial R30 kept such repeaters
  out of the fence and brought this path to -5.42%, and a root gate's enable path went
  over instead (-12.31%, runs/r25_channel_tracks.rst).
- Strict antenna deck: two nets across the tile edge, where the top puts one diode
  beside each tile input and each gate that a tile output drives. R22's layout had
  none, and sign-off's antenna check passes on both.
- Hand-off Liberty at fast: one figure over by 0.1 ps, at the largest load of the
  output tables. R22's worst figure at fast was 16.8 ps on the same output.
