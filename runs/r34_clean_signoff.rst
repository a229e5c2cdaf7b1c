R34: make signoff from a clean checkout, with the fixed output drivers, tile-edge diodes, fence rule and root enables
=====================================================================================================================

Run: a fresh clone of commit 8ae39c9 with no build folder (``/var/cache/moorhen-hist/r34``,
started 08:20:53), then ``make -k signoff NUM_CORES=8``. Trial R35 (6 threads) and the
recording runs ran beside it for part of the time. R34 is the run of record of the flow
from commit 8ae39c9 on; commit 5ccbd35 changed the flow after it (the root gates' enable
registers fixed beside their gates), which trial R35 judged and no clean run has.

Cause
-----

R29 left three own checks failing (runs/r29_clean_signoff.rst). Trials R31 to R33
(runs/r31_trials.rst) traced them and commits bcc2b20 to 8ae39c9 carry the fixes:

- Tile Liberty at fast (read_data[3], -16.9 ps): each output port's driver is fixed in
  the row of its pin at the core's edge (``flow/scripts/place_repair.tcl``).
- Strict antenna deck (2 nets): the tile inputs' diodes are fixed at free sites of their
  pins' rows at the tile edge (``flow/moorhen_hist/tile_antennas.tcl``), and antennas are
  repaired again at the end of global routing with a 20% ratio margin.
- Top RC correlation (scan_in[2], -14.75%): repeaters nearer the spine's edge than the
  channel stay out of the channel fence (``channel_fence.tcl``), and the root gates'
  enable registers are moved beside their gates (``root_enables.tcl``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Technology set-up
     - 08:20:53
     - under 1 s
   * - Tile, synthesis to GDS (detailed routing 7 min 8 s)
     - 08:34:38
     - 14 min
   * - Tile views, three corners
     - 08:35:44
     - 1 min
   * - Top, synthesis to GDS (detailed routing 20 min 38 s, with 8 diodes from the
       stage's antenna repair and a second routing after them)
     - 09:01:43
     - 26 min
   * - ``signoff run signoff/hist_tile.toml``
     - 09:11:28
     - 10 min
   * - ``signoff run signoff/moorhen_hist.toml``
     - 09:20:49
     - 9 min
   * - Hand-off views of both levels
     - 09:22:01
     - 1 min
   * - Own checks and their bad inputs
     - 10:12:43
     - 51 min

Verdicts
--------

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: 0.46084, recorded as 0.31324 (within 0.145)
    SIGNOFF FAIL moorhen_hist (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The top passed every check but ``record``: its setup slack had moved from R29's recorded
+0.313 ns to +0.461 ns, beyond the check's allowance. In the same clone, after
``make -k signoff``'s sign-off runs, ``signoff run --record`` (with its own ``--out``,
3 threads) wrote R34's figures to ``runs/signoff.csv`` and gave::

    SIGNOFF PASS hist_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moorhen_hist: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The commit that adds this record holds that ``runs/signoff.csv``.

.. list-table:: Figures of the sign-off reports
   :header-rows: 1

   * - Figure
     - Tile R29
     - Tile R34
     - Top R29
     - Top R34
   * - Setup at slow (ns)
     - +0.131
     - +0.057
     - +0.313
     - +0.461
   * - Hold at fast (ns)
     - +0.048
     - +0.053
     - +0.068
     - +0.062
   * - Cell area (um2)
     - 328,662
     - 329,012
     - 219,540
     - 218,314
   * - Wire length (um)
     - 970,695
     - 970,727
     - 799,980
     - 803,459
   * - Power on the workload (mW)
     - 17.17
     - 17.17
     - 81.47
     - 81.29

The tile's setup slack fell from +0.131 to +0.057 ns with its output drivers fixed at
the core's edge; trial R31 had +0.081 ns with the same change. The top repaired to
+0.67 ns at the end of global routing and signed off at +0.461 ns.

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
     - pass: 6.92% (5.86 of 84.69 mW of standard cells, typical corner)
   * - IR share
     - pass: VDD 0.092% (tile 0.026%, top 0.066%) of 3%, VSS 0.073%
   * - Strict antenna deck on the top's GDS
     - FAIL: 1 gate over the cumulative ratio of 200 (8 items on Ant.b_Metal4 to
       Ant.b_TopMetal2): the D input of ``u_stream_broadcast/g_tile[0].data1[18]``,
       130.0 on Metal3 and 65.9 on Metal4, 200.4. Its net is shared with the east tile's
       copy and reaches its driver only above Metal4; OpenROAD's check reads 199.47 on
       Metal4 with the driver's diffusion counted and passes it. R29's two tile-edge nets
       are gone
   * - Clock gating
     - pass: 97.2% (9,948 of 10,235 flops)
   * - Scan flush, tile and top
     - pass: tile chains 1,035 and 1,036, top chains 918, 919 and 62
   * - RC correlation, tile
     - pass: -0.06% capacitance, worst path -9.72% (``pix_rst_n`` to a configuration
       word's clock gate)
   * - RC correlation, top
     - FAIL: -1.61% capacitance, 3 of 200 paths over 10%: the enable paths of the root
       gates of ``g_tile[3]`` (-14.35%) and ``g_tile[2]`` (-14.08%), and ``scan_in[2]``
       to ``u_tile1/scan_in[0]`` (-11.74%)
   * - Margins, tile and top (func, shift)
     - pass on both levels. Top setup: worst move -0.459 ns, worst final +0.453 ns
   * - Flat timing
     - pass: setup +0.052 ns at slow, hold +0.052 ns at fast
   * - Hand-off Liberty of the tile
     - pass at slow, typical and fast (worst -9.5, -9.0 and -8.2 ps; R29 failed at
       fast by 0.1 ps)
   * - Hand-off LEF of the top
     - pass: 154 pins, 799 rectangles on their GDS pin shapes
   * - Proofs
     - pass (the read sum and the bank update, both by k-induction)
   * - Four-state reset check
     - pass

Every check's bad input failed as it must (``own-checks-broken``): the lowered set-up
table, the broken scan copies of both levels, the scaled estimate, the doctored margin
tables, the 5 ns flat copy, the lowered Liberty setup, the doctored LEF, the stale
abstract, the gate on a long wire and the four broken forwarding copies.

``make -k signoff`` took 111 min 50 s (08:20:53 to 10:12:43) and ended with exit 2, for
the top's first sign-off (``record``) and the two own checks that fail.

The misses
----------

- RC correlation of the top. The enable register of each root gate stood beside its
  gate, as ``root_enables.tcl`` placed it, but the inverter between them did not: the
  tile-edge diodes, fixed when global routing starts, pushed ``g_tile[3]``'s inverter 90
  um and ``g_tile[2]``'s 96 um from their gates, and their enable nets read 0.77 to 0.79
  of OpenRCX. Commit 5ccbd35 fixes both cells beside the gate, and trial R35 passed
  the check on R34's floorplan (runs/r31_trials.rst). The third path is a scan input,
  whose first two nets (Metal2 and Metal4 beside the east tiles) read 0.757 and 0.789
  of OpenRCX.
- Strict antenna deck: one gate at 200.4, on a net that OpenROAD's check passes at
  199.47 because it lets the driver's diffusion raise the limit on every layer, while
  the deck counts the driver only where the net reaches it at or below the layer. Trial
  R35 had one such gate at 200.7. Neither the stage's antenna repair nor the 20% margin
  repair can see these nets; a set-up antenna rule that does not let a driver's
  diffusion raise the limit is the next step.
