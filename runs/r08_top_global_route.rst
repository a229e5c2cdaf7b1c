R08: first global route of the top, stopped
===========================================

Run: ``make route-top NUM_CORES=12`` on the top of R06b (commit b8fdcf6's flow),
stopped by hand in the extra iterations because the overflow did not fall.

::

    Layer     Direction    Original      Derated      Reduction (%)
    Metal2     Vertical       231975         72350      68.81%
    Metal3     Horizontal     297317        143925      51.59%
    Metal4     Vertical       231975        187028      19.38%
    Metal5     Horizontal     284703        231829      18.57%
    [INFO GRT-0101] Running extra iterations to remove overflow.

.. list-table::
   :header-rows: 1

   * - Congestion report
     - Overflowing gcells
   * - iteration 5
     - 579
   * - iteration 10
     - 408
   * - iteration 15
     - 463

At iteration 15, 437 of the 463 are vertical. All lie between x 1,400 and 1,650 um,
which is the spine and the tiles' pin edges beside it (west tiles end at 1,445.76 um,
east tiles start at 1,621.44 um). Of them, 444 lie between y 500 and 700 um, which is
the pin window of the south tiles. The remaining horizontal overflows sit on gcells of
capacity 0 over the tile pins themselves (``cfg_data[21]``, ``read_data[93]``, the
tile clock net).

Diagnosis
---------

The spine is 175.68 um wide. It carries the broadcast buses of all four tiles
(about 170 bits each) north and south. Its vertical layers are Metal2, which lost 69%
of its tracks to the rails and cells, and Metal4. The south tiles' pins are gathered
in a window about 160 um tall, so every bus turns into that window over a few
gcells. Detailed routing was not started.

Next
----

- Spread each tile's pins over the whole height of its logic band, and put the
  vertical buses on Metal4 with a non-default pitch.
- Check where the placer put the per-tile broadcast copies. The plan puts each
  beside its tile's pin window, so that one copy of the stream runs the length of
  the spine instead of four. This was not read in this run.
- Judge the change at global route before any detailed route.
