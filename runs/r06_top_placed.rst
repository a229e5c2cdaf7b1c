R06: the top placed against the routed tile
===========================================

Run: ``make views-tile`` (one corner per session, from the final tile of R05), then
``make place-top`` and ``make cts-top`` with the flow of commit bd18d4f.

The first placements put two ``u_pixel_input/input_data0`` flops in the west
channel, so the floorplan check failed. Channel blockages now stay hard through
global placement, stray cells are moved back into the spine, and an exclusive fence
over the channels holds only the repeaters. The fence is lifted before the clock
tree, whose first buffers stand at the ``pix_clk`` pin in the channel's mouth.

::

    stage 3_place, corner slow
    worst setup slack 0.356 ns
    stage 4_cts, corner slow
    worst setup slack 0.070 ns
    worst hold slack 0.080 ns
     1   0.070 pix_rst_n -> u_tile0/pix_rst_n

The worst paths after the tree are the scan-mode bypass of the pixel reset
synchronizer into the tiles' reset pins. The flow times them because it frees
``scan_mode``. Their input delay counts from the mean register arrival (about
4.15 ns), because the top's tree is delayed to match the tiles' internal clock
latency, which leaves about 1.7 ns for the 1.4 mm hop.

The floorplan check passed, but the channel between the tile rows was 30.66 um,
because the flow rounded both rows away from the middle onto the 0.42 um track grid.
The check now holds the channel to the specification's 30 um and failed on that
database::

    check_floorplan: FAIL channel of 30.66 um between macros, target at most 30.0 um

The north row now follows the south row by the widest channel on the grid within
the limit. Run R06b, the same flow with that change:

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R06b
   * - Channel between tile rows (um)
     - 30.66
     - 29.82
   * - Placed WNS, slow (ns)
     - +0.356
     - +0.410
   * - WNS after the tree, slow (ns)
     - +0.070
     - +0.118
   * - Hold after the tree (ns)
     - +0.080
     - +0.077

Start utilization is 58.2% of the spine (65.2% placed). The top was not routed, and
no sign-off run was made on it.

Placed top: ``doc/pictures/moorhen_hist_placed.png``.
