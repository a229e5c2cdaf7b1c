R17: both levels on one measured set-up
=======================================

Runs, in the build folder ``/var/cache/moorhen-hist/r16`` (named before the run
number was taken), from synthesis:

- R17a: ``make BUILD=... NUM_CORES=6 all`` on commit f05b3a3. The tile's layer RC
  was measured on the routed tile of R14 (``flow/kit/layer_rc.tsv``), the top used the
  same table and the set-up's margins (0.30 ns after the tree, 0.20 ns at global
  route) in place of its own, and kept ``sg13g2_buf_1`` out of repair.
- R17b: the top again on commit 9f5fb4d with 0.2 of Metal2 reserved, then again once
  the tile's views had been rewritten with their derates (commit f996aa3).
- ``check-rc-correlation``, ``measure-layer-rc`` and ``check-margins`` of both
  levels, and ``signoff run ... --only timing`` on the top of R17b.

Tile
----

The tile met both results of the flow bring-up with the measured table.

::

    rc_correlation: 22214 nets, 178.25 pF estimated against 178.78 pF extracted (-0.30%)
    rc_correlation: 200 paths, worst -4.02% at config_registers/g_word_gate[2].gate/gate/GATE
    margin_table: PASS   (func: setup 0 of 5,164, worst final +0.151 ns; hold 0 of 5,164)
    margin_table: PASS   (shift)

Top
---

R17a stopped in global routing. The route after timing repair left six gcells over by
one upright track (GRT-0232), all in the spine's strap row at y 533 to 540 um, where
the grid's via stacks take tracks. The top's hold repair after the tree had put 701
buffers in the spine against 441 in R15, because the fast corner's capacitance fell
from the kit's values to 0.88 times the measured ones. With 0.2 of Metal2 reserved in
place of 0.3 (R17b) the route passed.

R17b routed with no violation, but the sign-off timing failed:

::

    fail setup/func/slow_1p08V_125C: -2.0252 ns, u_stream_broadcast/stage_copy[0]$_DFF_PN0_/Q
         to u_packet_decoder/cfg_data[10]$_DFF_P_/D; 4 of 4376 endpoints miss

The correlation check on the top shows why:

::

    rc_correlation: 8722 nets, 115.51 pF estimated against 152.04 pF extracted (-24.03%)
    rc_correlation: 200 paths, worst -21.96%, mean of magnitudes 10.29%, 99 over 10%
    margin_table: FAIL 4 endpoints of setup met 0.20 ns after global routing and failed
    u_packet_decoder/config_active$_DFF_PN0_/D  +0.962 to -0.210 ns

.. list-table:: OpenRCX capacitance per routed um (fF)
   :header-rows: 1

   * - Layer
     - Tile (R14)
     - Top (R17b)
     - Top's routed over estimated length
   * - Metal2
     - 0.147
     - 0.172
     - 0.667
   * - Metal3
     - 0.160
     - 0.187
     - 1.015
   * - Metal4
     - 0.148
     - 0.181
     - 1.110
   * - Metal5
     - 0.184
     - 0.192
     - 1.021

The top's wires carry 12 to 23% more capacitance per um on Metal2 to Metal4 than the
tile's, where the tile buses run side by side through the spine, and its Metal4 routes
ran 11% longer than estimated. The tile's table therefore estimates the top low.

A second cause sits in the global route stage. Its timing repair reported no setup
violation, and its own report at the end of the stage gave -1.12 ns at
``cfg_data[10]``. Between the two came the incremental routes after hold repair and the
antenna repair (15 jumpers on 14 nets, 20 diodes). The path runs through a
``sg13g2_nor3_1`` and a ``sg13g2_nor2_1`` driving 83 and 67 fF over one-fanout nets
that detour around the congested strap row. In a session of its own on the stage's
database, ``repair_timing`` upsized two cells and took the path from -1.12 to +0.26 ns.

Fixes
-----

- The top reads its own table (``flow/moorhen_hist/layer_rc.tsv``), measured on R17b
  by the same method as the tile's. Every value is at least the set-up's, which the
  set-up checks (``check-setup-broken``).
- The global route hook (``flow/scripts/post_global_route.tcl``) repairs timing once
  more at the end of the stage, routes the changed nets and checks antennas, before it
  writes the estimate.

Not checked in this run: the whole sign-off of either level, and the ECO stage, which
was off.
