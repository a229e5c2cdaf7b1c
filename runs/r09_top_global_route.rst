R09: the top's global route with its own capacity, and a first detailed route
=============================================================================

Run: ``make grt-top NUM_CORES=8`` and ``make route-top NUM_CORES=8`` on commit
8180147's flow, with the tile of R05 through its views.

Global route
------------

R08 stopped with 463 overflowing gcells in the spine. The nets of the placed top were
read from the database to count, for each horizontal cut through the spine, how many
nets must cross it upright. The count peaks at 390 nets at y = 600 um, beside the south
tiles' pins. The spine is 175.68 um wide, about 366 tracks a layer. With the tile's
adjustment of 0.65 on Metal2, Metal2 keeps only about 128 of them, and Metal4 about 311,
so the spine had no margin left once pins and the tree were added.

The tile's adjustment keeps Metal2 free for pin access on its crowded cells. The spine
holds few pins, so the top now keeps 0.3 on Metal2 and Metal3 and 0.1 above. Global
route alone on the clock-tree database of R08, with 4 threads:

.. list-table::
   :header-rows: 1

   * - Adjustment (Metal2, Metal3, upper)
     - Overflow
     - Metal2 usage
     - Run time
   * - 0.65, 0.5, 0.15 (R08)
     - still overflowing after 24 extra iterations
     - n/a
     - stopped
   * - 0.3, 0.3, 0.1
     - 0
     - 18.6%
     - 1 s
   * - 0.15, 0.15, 0.1
     - 0
     - 17.3%
     - 1 s

The whole top flow then ran again, since the placer reads the same settings. A diode
(``sg13g2_antennanp``) now stands beside each of the 701 tile inputs and top gate
inputs that a tile drives, because the tile's abstract carries no antenna areas.

::

    tile_antennas: 701 diodes placed
    Total           796544         97436           12.23%             0 /  0 /  0
    stage 5_1_grt, corner slow
    worst setup slack -0.149 ns
    setup TNS -0.254 ns
    worst hold slack 0.060 ns
     1  -0.149 pix_rst_n -> u_tile1/pix_rst_n

The three failing paths run from ``pix_rst_n`` through the test bypass of
``u_pix_reset_sync`` to the tiles' reset pins. They exist only with ``scan_mode`` at 1.
The flow frees ``scan_mode`` and times them at the functional bound of 7.272 ns, while
sign-off's functional mode holds ``scan_mode`` at 0. The shift mode's bound on both
reset ports was also 7.272 ns. It is now the shift period of 40 ns, because the tester
holds both resets steady while it shifts. The next worst path, a functional one, had
+0.041 ns.

Detailed route
--------------

Detailed routing fell from 5,436 violations to 2 by the tenth iteration and stayed at 2
for 44 more. Both are Metal2 spacing errors between ``mcu_clk`` and ``mcu_rsp_error``
at the north edge, where the pins stand one track apart and the clock's root wire is
wider. Two similar errors between ``pix_clk`` and its neighbours at the west edge were
cleared by the router. The run was stopped at the 54th iteration.

::

    violation type: Metal Spacing
        srcs: net:mcu_clk net:mcu_rsp_error
        bbox = (1612.9000, 1529.9600) - (1613.1800, 1530.9000) on Layer Metal2

Each clock pin now has a window of its own at the middle of its group's span, with
1.5 um kept clear on both sides (``flow/moorhen_hist/pins.tcl``).
