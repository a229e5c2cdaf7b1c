R05: the tile to GDS and its first sign-off runs
================================================

Runs: ``make final-tile`` with the flow of commit bd18d4f (8 threads), then
``signoff run signoff/hist_tile.toml`` three times on the final database, each after
the fix below. Runs 1 and 2 were made with earlier states of the same flow changes.

Run 1 failed on four checks::

    routing shorts   | 1 shorts: VDD to VSS on Metal5 at 50.160 147.420 um
    lvs shorts       | 1 shorts: VDD [_30_/VDD (957.60, 243.81)] with VSS [_30_/VSS ...]
    slack setup      | -0.19212 ns, config_registers/first_matrix[26]$_DFF_PN0_/Q to
                       g_lane[0].matrix/first_product[60]$_DFF_P_/D; 1 of 4398 endpoints miss
    electrical slew  | g_lane[0].g_set[1].bank/memory/macro/B_DIN[1] 0.6431 ns (at most 0.5952)
    electrical cap   | control/clear_addr[2]$_DFFE_PN0P_/Q 319.3 fF (at most 300)

Causes and fixes
----------------

- The Metal5 straps were built as a second grid joined only to TopMetal1, so the
  power grid generator did not see the Metal1 rails' via stacks under them. Each
  Metal5 strap now sits over a rail of its own net (2.0 um wide, every 30.24 um).
  One grid with both layers stops with PDN-0179 (remaining Metal1 channel), which is
  why the straps are a grid of their own.
- The setup miss, the SRAM input slew and the flop loads all came from one-drive
  gates left 400 to 600 um from their loads. They met the slew limit with the
  placement estimate, but one such wire took 1.3 ns at the slow corner with
  extracted parasitics. Wires are now buffered at 200 um in the tile, with slew and
  capacitance margins of 20%.
- Hold at the fast corner was +0.002 ns in run 2, so the hold margins of the tree
  and global-route stages rose from 0.05 and 0.03 ns to 0.08 and 0.06 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - Setup slack, slow (ns)
     - -0.192
     - +0.102
   * - Hold slack, fast (ns)
     - +0.002
     - +0.026
   * - Router violations, shorts
     - 0, 1
     - 0, 0
   * - LVS, DRC
     - 1 short, clean
     - clean, clean
   * - Electrical misses
     - 2 slew, 3 capacitance
     - 0
   * - Standard-cell area (um2)
     - 306,267
     - 329,060
   * - Static IR drop, worst rail
     - 0.027%
     - 0.03%

Run 3 also passed bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, antenna, power (17.2 mW on the workload) and
the clock checks (skew 0.35 ns). It failed only on a pending row that no longer
covered a miss and on ``record``, which needs a run with ``--record``.

The worst path at sign-off is the bank update loop, from
``g_lane[0].g_set[0].bank/data_hit_sum`` to ``sum_value[0]`` (+0.10 ns): the
forward select fans out to 32 bits, then the 32-bit increment and the all-ones
saturation. The colour matrix product stage follows. Both are the candidates for
another pipeline stage if margin is wanted.

The routed tile is pictured in ``doc/pictures/hist_tile_routed.png``, now from run R14.

After the stale pending row was removed, the same database was run once more with
``--record`` (run R07)::

    SIGNOFF PASS hist_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are the baseline in ``runs/signoff.csv``.
