R11: the top signed off
=======================

Run: ``make route-top`` and ``make final-top`` with 8 threads on commit 7f0a62f,
then ``signoff run signoff/moorhen_hist.toml -j 8 --record`` (about 11 minutes, the
DRC deck the longest at 629 s).

The top repaired with its own setup margins, 0.5 ns after the tree and 0.45 ns at
global route. The tree ended at +0.30 ns and detailed routing at no violation.

::

    PASS  slack        39 of 39 items passed, 57 s
    PASS  lvs          10 of 10 items passed, 289 s
    PASS  drc          3 of 3 items passed, 629 s
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R10b
     - R11
   * - Setup at slow, functional (ns)
     - -0.255
     - +0.000178
   * - Setup at slow, shift (ns)
     -
     - +5.090
   * - Hold at fast (ns)
     - +0.020
     - +0.023
   * - Clock skew, clock latency (ns)
     -
     - 0.425, 3.873
   * - Cell area (um2)
     -
     - 203,338
   * - Wire length (um)
     -
     - 698,446
   * - Power on the workload (mW)
     -
     - 80.87, of which 68.68 in the tiles
   * - IR drop, top share (%)
     -
     - 0.091
   * - DRC, LVS
     - not run
     - clean

The setup slack is only 0.18 ps. The worst path is still the packet decoder's commit
logic.

Flat timing
-----------

``make check-flat-timing`` on this database, with both levels extracted and scaled as
sign-off scales them, fails by 12 ps:

::

    slow   func   setup  1  -0.012  top -> u_tile2  u_pix_reset_sync/u_port_sync/q$_DFF_PN0_/Q
                                    -> u_tile2/config_registers/active_gate/gate/GATE
    flat_timing: FAIL slow func setup WNS -0.012 ns

The path is the released pixel reset into a clock gate's enable inside tile 2. The
tile's slow view was written from the final report's nominal SPEF, so its setup at
``pix_rst_n`` was short by the 12% that sign-off adds to the tile's own wires. The
tile's views are now written from an extraction of each corner scaled as sign-off
scales it (run R12).
