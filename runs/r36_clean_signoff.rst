R36: make signoff from a clean checkout, with the root enables fixed and the antenna rule
=========================================================================================

Run: a fresh clone of commit 9bdc865 with no build folder (``/var/cache/moorhen-hist/r36``,
started 10:52:21), then ``make -k signoff NUM_CORES=8``. Trial R37 (6 threads) ran beside
it for its first 27 minutes. R36 is the run of record of the flow from commit 9bdc865 on.

Cause
-----

Two own checks failed on R34 (runs/r34_clean_signoff.rst), and two commits carry the
fixes:

- Top RC correlation (3 paths over 10%): commit 5ccbd35 fixes each root gate's enable
  register and inverter beside the gate, in the gate's row and orientation. Trial R35
  had passed with it (runs/r31_trials.rst).
- Strict antenna deck (one gate at 200.4): commit 9bdc865 adds the set-up's antenna
  rule to the top's timing ECO (``flow/scripts/antenna_rule.tcl``,
  runs/r37_antenna_rule.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Technology set-up
     - 10:52:21
     - under 1 s
   * - Tile, synthesis to GDS (detailed routing 6 min 7 s), and its ECO, which met
       timing at its first check
     - 11:05:47
     - 13 min
   * - Tile views, three corners
     - 11:06:52
     - 1 min
   * - Top, synthesis to GDS (detailed routing 16 min 41 s, with 13 diodes from the
       stage's antenna repair in four rounds)
     - 11:28:01
     - 21 min
   * - Top ECO: one round for the antenna rule, 2 diodes, 2 of 9,041 nets routed again
     - 11:30:31
     - 2.5 min
   * - ``signoff run signoff/hist_tile.toml``
     - 11:39:46
     - 9 min
   * - ``signoff run signoff/moorhen_hist.toml``
     - 11:49:49
     - 10 min
   * - Hand-off views of both levels
     - 11:50:36
     - 1 min
   * - Own checks and their bad inputs
     - 12:46:57
     - 56 min

The top's ECO log::

    eco: worst setup 0.511 ns, worst hold 0.067 ns
    antenna_rule: 18348 pins read, 214 over 90% of the limit with no diffusion counted, 2 of them over it on the layers that their wires leave unprotected
    antenna_rule: u_read_router/_528_/A_N on u_read_router/_096_: 199.26 against 200 by Metal3, unprotected on Metal2 Metal3
    antenna_rule: output1797/A on net2865: 187.23 against 200 by Metal4, unprotected on Metal2 Metal3 Metal4
    eco: 2 gates need a diode by the antenna rule
    eco: 2 of 9041 signal nets routed again
    eco: 0 router violations
    eco: 0 untouched nets with changed wires
    eco: 0 gates need a diode by the antenna rule
    eco: the level meets timing and the antenna rule

The top's route repeated trial R35's, which ran from R34's floorplan with commit
5ccbd35, and the ECO added the same two diodes as trial R37.

Verdicts
--------

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels passed at the first run, the ``record`` check against R34's figures
included. In the same clone, ``signoff run --record`` (with its own ``--out``, 4
threads) then wrote R36's figures to ``runs/signoff.csv``; the commit that adds this
record holds that file.

.. list-table:: Figures of the sign-off reports
   :header-rows: 1

   * - Figure
     - Tile R34
     - Tile R36
     - Top R34
     - Top R36
   * - Setup at slow (ns)
     - +0.057
     - +0.057
     - +0.461
     - +0.515
   * - Hold at fast (ns)
     - +0.053
     - +0.053
     - +0.062
     - +0.053
   * - Cell area (um2)
     - 329,012
     - 329,012
     - 218,314
     - 218,336
   * - Wire length (um)
     - 970,727
     - 970,727
     - 803,459
     - 788,368
   * - Power on the workload (mW)
     - 17.17
     - 17.17
     - 81.29
     - 81.33

The tile is R34's, cell for cell. The top moved with commit 5ccbd35.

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
     - pass: 6.92% (5.87 of 84.75 mW of standard cells, typical corner)
   * - IR share
     - pass: VDD 0.087% (tile 0.026%, top 0.061%) of 3%, VSS 0.073%
   * - Strict antenna deck on the top's GDS
     - pass: no antenna violation (R34: one gate at 200.4)
   * - Clock gating
     - pass: 97.2% (9,948 of 10,235 flops)
   * - Scan flush, tile and top
     - pass: tile chains 1,035 and 1,036, top chains 918, 919 and 62
   * - RC correlation, tile
     - pass: -0.06% capacitance, worst path -9.72% (``pix_rst_n`` to a configuration
       word's clock gate)
   * - RC correlation, top
     - pass: -1.11% capacitance, no path over 10%, worst -9.17% (``scan_in[0]`` to
       ``u_tile0/scan_in[0]``); R34 had 3 paths over
   * - Margins, tile and top (func, shift)
     - pass on both levels. Top setup: worst move -0.346 ns, worst final +0.511 ns
   * - Flat timing
     - pass: setup +0.052 ns at slow, hold +0.052 ns at fast
   * - Hand-off Liberty of the tile
     - pass at slow, typical and fast (worst -9.5, -9.0 and -8.2 ps)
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

``make -k signoff`` took 114 min 36 s (10:52:21 to 12:46:57) and ended with exit 0.

What stays weak
---------------

- The top's scan input paths pass at -9.17% at worst, close to the limit. They have
  landed between -11.7% and +18.9% in runs R31 to R36, and the next top may miss by
  one of them (doc/correlation.rst, Results).
- The tile's worst correlated path is at -9.72%, and the tile's setup slack at sign-off
  is +0.057 ns.
- The stage's own antenna repair after detailed routing needed four rounds on the top
  (10 diodes, then one in each of three rounds); the flow allows five.
- The tile's ECO log ends with "the level meets timing and the antenna rule", though
  the tile takes no antenna rule; the line is the same for both levels.
