R16: an incremental timing ECO
==============================

Runs, all with 4 threads in the build folder ``/var/cache/moorhen-hist/eco_dev``:

- ``make BUILD=... NUM_CORES=4 route-tile SETUP_MARGIN_GRT=0 HOLD_MARGIN_GRT=0`` on
  the flow of commit f05b3a3, then ``make ... final-tile hist_tile_ECO=1`` with the
  same margins. The global route log shows the override:
  ``repair_timing -setup_margin 0 -hold_margin 0 -sequence unbuffer,sizeup,...``
  (+0.003 ns after repair). Detailed routing ended with no violation in 11 min 41 s.
- The ``eco`` macro alone (``make ... --eval 'eco-tile: ; $(call eco,hist_tile)'``)
  on that tile with the flow of commit b33a908, and on copies of R10b's top, R14's
  tile and R15's top in sub-folders of their own. The rounds on R10b's top ran on the
  script of just before commit 35759af, without the antenna check of b33a908 and
  with a missing router report taken as no violation.

Cause
-----

The R10 logs kept only the second ECO attempt. The first was reproduced on a copy of
R10b's top by resizing two buffers, with and without an extraction before the edit.
Without it, the router went on to route the four touched nets. With it, the router
stopped at once:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1445.76, 255.36)
        end=(1446.24, 254.94), layer Metal3 on net tile_y\[16\]

The routed wire of ``tile_y[16]`` leaves the tile pin at (1445.76, 255.36) along its
track for 0.48 um and then steps down one track on Metal3 (to 254.94). The router
writes each segment as a path of its own and ends the one at the pin with a zero
extension, as it does for every planar access to a macro pin or port. OpenRCX orders
the wires of every net into joined paths when it extracts, so the stub, the step and
the pin point become one path, and the router's reader then joins the point before
the step to the pin point: a diagonal. The same reproduction on R14's tile stopped on
its ports and SRAM pins.

.. list-table:: Nets with a step on the pin's layer just before a pin point, after extraction
   :header-rows: 1

   * - Database
     - Tile pins
     - Ports
     - SRAM pins
   * - R10b top
     - 132 of 684
     - 8 of 152
     - -
   * - R14 tile
     - -
     - 4 of 174
     - 735 of 1,356

Before the extraction no path has such a step. The pins themselves are on the
tracks. Every one of the tile's 176 pins and the top's 152 signal ports has its centre
line on a track of its layer (0.48 um in x, 0.42 um in y, in R10b, R14 and R15), and
the tiles stand at 20.16 and 1,621.44 um in x and 81.06 and 779.94 um in y, all on
the grid. The steps are one-track jogs on the grid, not off-grid jogs, and snapping
the pins would have changed no position.

The second attempt of R10 destroyed the wires of all 845 nets at tile pins and ports
as well, and still met 101,839 violations. That run was not repeated. The wires of
every other net were still the reordered ones there, and a further cause showed once
the extraction was kept out. The router reads the clock tree's routed wires back
against the tree's non-default rule (double spacing on Metal2 to Metal5) and flags
them. With no cell changed, the first iteration found 851 violations on R14's tile,
all on clock nets (801 of them Metal1 spacing), and 729 on R15's top, and later
iterations routed those nets again. With the rules taken off the nets, both found
none.

Fix
---

``flow/scripts/eco_timing.tcl`` now runs in two sessions a round. The check session
extracts each corner with sign-off's scaling (1.12 slow, 0.88 fast), writes the
SPEF and judges worst setup and hold against zero. The repair session reads the
untouched database with that SPEF, resizes and swaps pins on the failing paths, buffers
hold misses, and locks every cell whose master is unchanged around
``detailed_placement``. It then destroys the wires of the nets on each changed, new or
moved cell, and of both nets of a pin that moved to another net (a pin swap or a hold
buffer), inside ``global_route -start_incremental`` and ``-end_incremental``. The
clock tree's non-default rules are taken off for ``detailed_route`` and put back
after it. Antennas are repaired and checked as in the flow's route stage. The session
stops if the router's report lists any violation or an antenna violation is left, and
counts the untouched nets whose wires the router changed.

The ``eco`` macro runs up to three rounds. A level that meets timing at the first
check passes through: the flow's ``6_final`` odb, GDS, netlist and SDC are copied,
and no route, report or GDS is made. A level that still misses after three rounds
stops the flow.

The top's ``macros.tcl`` now puts each tile's pin edge on a column track by
construction (inward from the core's edge), rather than by the outline's numbers. On
the frozen outlines the tiles stay where they were. The pin scripts of both levels are
unchanged.

Results
-------

Tile routed without setup margin, one round:

::

    eco: worst setup -0.120 ns, worst hold 0.015 ns
    eco: the level misses, so it is repaired
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 4 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 4 cells changed, new or moved, and 9 pins on another net
    eco: 16 of 22218 signal nets routed again
    [INFO DRT-0199]   Number of violations = 17.   (then 4, 3, 0)
    [INFO ANT-0002] Found 0 net violations.
    eco: 0 router violations
    eco: 2 untouched nets with changed wires
    eco: worst setup 0.012 ns, worst hold 0.028 ns
    eco: the level meets timing

The final DEF differs from the flow's in the geometry of 17 of 22,217 nets: the 15
old nets routed again and the two that the log names. The stage took 5 min 6 s with
its two checks, the final report and the GDS, of which the route took 1 min 29 s.

Copy of R10b's top, with the views of the R14 tile:

::

    eco: worst setup -0.258 ns, worst hold 0.014 ns
    eco: 3 cells changed, new or moved, and 1 pins on another net
    eco: 6 of 8508 signal nets routed again
    eco: 0 router violations
    eco: 7 untouched nets with changed wires
    eco: worst setup -0.023 ns, worst hold 0.029 ns
    eco: 2 cells changed, new or moved, and 0 pins on another net
    eco: 4 of 8508 signal nets routed again
    eco: 0 router violations
    eco: 3 untouched nets with changed wires
    eco: worst setup 0.075 ns, worst hold 0.029 ns

Copies of R14's tile and R15's top, which meet timing, passed through. The checks read
+0.092 ns and +0.015 ns on the tile, and +0.122 ns and +0.028 ns on the top, against
sign-off's +0.094 and +0.023, and +0.123 and +0.037. On both, the stage's
``6_final.odb``, ``.gds``, ``.v`` and ``.sdc`` are byte for byte its inputs (``cmp``),
in 21 s and 16 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, flow
     - Tile, ECO
     - R10b top, flow
     - R10b top, ECO
   * - Worst setup, ECO's extraction (ns)
     - -0.120
     - +0.012
     - -0.258
     - +0.075
   * - Worst hold, ECO's extraction (ns)
     - +0.015
     - +0.028
     - +0.014
     - +0.029
   * - Nets routed again
     - -
     - 16 of 22,218
     - -
     - 6 and 4 of 8,508
   * - Untouched nets with changed wires
     - -
     - 2
     - -
     - 7 and 3
   * - Router violations at the end
     - 0
     - 0
     - 0
     - 0
   * - ECO stage (min:s)
     - -
     - 5:06
     - -
     - 6:00

What failed or went unchecked
-----------------------------

The first repair round on the tile kept the clock rules on. Its router met 822
violations in the first iteration and wrote 192 untouched nets again, and the round
missed the pin swaps, since it compared only masters and places. The next
round routed 393 nets, because a hold buffer on an SRAM input counted the SRAM as
changed. Both are fixed above. The router writes the clock nets back without their
rule opcodes, with the same geometry, so the count of changed wires leaves those
opcodes out.

The router still moves a few neighbours, two on the tile and ten on the top, one of
them a clock leaf net (``clknet_leaf_28_pix_clk_regs``). A touched clock net is routed
without its non-default rule.

The figures are the ECO's own OpenRCX extraction, not sign-off's: ``signoff`` was not
run on any ECO database, nor the DRC deck on their GDS. The top's rounds ran on
R10b's database with the R14 tile's views, which are not the ones it was built with,
and only to show the route. One round on the top ended at -0.023 ns against its
0.05 ns target, so the rounds are needed there. No top was built through
``make final-top`` with the ECO on.

With ``hist_tile_ECO`` set, the tile's views are still written from the flow's
``6_final.odb`` and not from the ECO's, so a repaired tile's Liberty would not show
the repair. Its LEF is unchanged, since the ECO moves no pin.
