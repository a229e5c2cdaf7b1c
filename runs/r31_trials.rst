R31 to R33: tile output drivers, tile-edge diodes, the channel fence and the root gates' enables (trials)
======================================================================================================

Runs: copies of the clean-checkout run R29's build folder (``/var/cache/moorhen-hist/t31a``,
``t31b``, ``t31t``, ``t32`` and ``t33``), on R29's synthesis and, for the top, R29's tile
views. The tile of R31 ran through the repository's ``make views-tile``, the tops through
ORFS directly, stage by stage. R31 ran three jobs of 4 threads side by side; R32 and R33
ran at 8 threads. Each top was judged with the commands of ``check-rc-correlation-top``
(flow/checks/correlation.mk) run by hand on its ``6_final.odb``, and with
``flow/checks/antenna_strict.py`` on its ``6_final.gds``. None of these layouts is a
release; they decided the flow changes of commits bcc2b20, 8526f35 and 8c4cca2 and the
next one.

What R29 left open
------------------

Three own checks failed on R29 (runs/r29_clean_signoff.rst):

- ``check-handoff-liberty`` at fast: read_data[3] falling at 0.2964 pF, -16.9 ps against
  16.8 ps allowed.
- ``check-antenna-strict``: two gates over the cumulative ratio of 200 (200.5 and 219.1).
- ``check-rc-correlation-top``: one path over 10%, scan_in[2] to u_tile1/scan_in[0] at
  -14.75%.

Tile output drivers (R31, tile)
-------------------------------

Cause, read on R29's tile: the drivers of the 38 outputs had been moved onto their pins
after placement, but legalization left them 20 um from their pins by median and 36 um at
most, since the pins stand up to five to a row. read_data[3]'s sg13g2_buf_1 stood 18 um
below its Metal3 pin, and the route climbed to Metal4 over three vias (Via1, Via2, Via3)
and 23 um of wire. OpenRCX gives that net 79.4 ohm at the fast corner (35.2, 41.8 and
2.5 ohm), and the view's clock-to-output tables leave out the resistance between the
driver and the pin: 79 ohm times 0.30 pF is about 24 ps, of which the view missed 16.9.

Fix (commit bcc2b20, ``flow/scripts/place_repair.tcl``): after placement's repair, each
output port's driver is fixed (FIRM) in the row of its pin at the core's edge, stepping
inward past drivers already fixed there, so that the route needs two vias and a few um
of Metal3. The top has no output driven this way from a west or east pin, and its log
reads 0 drivers fixed.

Result::

    place_repair: 38 output drivers fixed in the rows of their pins, the furthest moved by 4.9 um
    handoff_liberty: PASS slow 1040 figures within 10 ps or 1%, worst -9.5 ps at output read_data[24] rise at 0.2993 pF
    handoff_liberty: PASS typ 1048 figures within 10 ps or 1%, worst -9.0 ps at output read_data[24] rise at 0.2994 pF
    handoff_liberty: PASS fast 1058 figures within 10 ps or 1%, worst -8.2 ps at output read_data[24] rise at 0.2995 pF
    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

R29 had -21.0, -19.3 and -16.9 ps. The tile's sign-off of R31 (``signoff run
signoff/hist_tile.toml``, 4 threads) passed with setup +0.081 ns and hold +0.056 ns, its
``record`` check included.

Tile-edge diodes (R31, R32)
---------------------------

Cause, read on R29's top: ``flow/moorhen_hist/tile_antennas.tcl`` put each tile input's
diode 1 um outside the tile edge and left it to detailed placement, which legalized the
701 diodes into a full spine edge: 35 um from the nearest other pin of their nets by
median, 125 um at the 90th percentile and 215 um at most. The strict deck zeroes a
layer's ratio only where the net reaches a diode at or below that layer. u_tile2's
cfg_data[18] and [24] had their diodes 165 um away, and the wire out to them put the
tile's input gate at 219.1 (151.3 of it on Metal4). The other gate (200.5) was the D input
of ``u_stream_broadcast/g_tile[0].data0[3]``, on a net that reaches its driver only by a
5.8 um Metal5 hop, so that 114.8 of Metal3 and 83.8 of Metal4 stand on the gate's side;
OpenROAD's check passed that net.

Tried:

- R31a and R31b: a hard placement blockage of 6 um beside each tile's pin edge until
  global route, freed for the diodes. The first runs stopped at detailed placement
  (DPL-0033, the root clock gates stood in the strips), and with the strips cut around
  them the diodes stood 7.3 um from their pins by median and 42.2 um at most. But the
  strips changed the routing: the top's routed wire fell from R29's 800 mm to 720 mm,
  and a first scan net of 338 um on Metal4 along the spine's east edge read 34.8 fF in
  OpenRCX against 69.5 fF estimated, which put scan_in[3] to u_tile1/scan_in[1] at
  +14.89% (R31b) and +18.89% (R31a, with a 0.5 ns transition limit as well, 3 paths
  over). Not kept. Their strict antenna runs did not write a report (a relative
  ``--out`` path), so the strips were not judged by the strict deck.
- R32, first run: every diode, the gate-side ones too, put at a free site of its row
  and fixed there, the spine cells legalized around them. The stage's own antenna
  repair then inserted 13 diodes and its incremental route printed 18 GRT-0273 lines
  and made no progress for 6 min; stopped.
- R32 (commit 8c4cca2): the tile inputs' diodes fixed at the tile edge in their pins'
  rows, the gate-side ones legalized as before; and a second ``repair_antennas`` with a
  ratio margin of 20% at the end of global routing (``flow/scripts/post_global_route.tcl``),
  for nets near the limit like R29's D net.

R32's result::

    tile_antennas: diode to nearest pin of its net, median 5.6 um, 90th percentile 32.6 um, furthest 138.5 um, 94 over 20 um
    antenna_strict: 31 rules judged, report .../t32/build/checks/antenna_strict/antenna.lyrdb
    antenna_strict: PASS no antenna violation

On the tile of R31 the second repair found no violation within the margin.

The channel fence (R30, R32)
----------------------------

R29's failing path (-14.75%) came from ``flow/moorhen_hist/channel_fence.tcl``, which made
every two-pin repeater whose centre lay in a channel's x-range a fence member; two scan
repeaters just past the spine's east edge were pulled into the south and east channels,
684 um apart (runs/r25_channel_tracks.rst, R30). Commit 8526f35 keeps out a repeater whose
centre is nearer the spine's edge in x than the channel in y. R32 left 87 repeaters beside
the spine.

RC correlation of the top
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes against R29
     - Total C
     - Paths over 10%
     - Worst
   * - R31a
     - fence, 6 um strips, antenna margin, 0.5 ns transitions
     - +3.26%
     - 3
     - +18.89% scan_in[3] to u_tile1/scan_in[1]
   * - R31b
     - fence, 6 um strips, antenna margin
     - +2.46%
     - 1
     - +14.89% scan_in[3] to u_tile1/scan_in[1]
   * - R32
     - fence, diodes fixed at the tile edge, antenna margin
     - -1.27%
     - 3
     - -12.62% g_tile[3] root gate enable; -12.44% g_tile[1]; +10.09% scan_in[2]

R32's two root gate paths, read per net: each gate's enable register
(``u_tile_clock_control/g_tile[N].enable``, an sg13g2_sdfrbpq_1) drives an inverter that
drives the gate's GATE pin, and global placement left the three up to 336 um apart. For
g_tile[3] the register's net carries 153.5 fF in OpenRCX against 132.9 fF estimated
(0.865), for g_tile[1] 40.4 against 31.9 fF (0.790). R30 had the same path at -12.31%.
A weak driver on a long net is where the estimate and the extraction part most.

R32's scan_in[2] path: its first net, 274 um on Metal4 at x = 1,603 to 1,614 um from the
south edge, reads 41.6 fF in OpenRCX against 68.6 fF estimated (1.647), the same sparse
strip of the spine's east edge as in R31b.

R33: the root gates' enable registers
-------------------------------------

``flow/moorhen_hist/root_enables.tcl`` (sourced at the end of channels.tcl, before
placement's repair) walks back from each root gate's GATE pin through single-input cells
to the enable register and moves them beside the gate, on the spine side, so that
detailed placement legalizes them there. R33 ran from R32's floorplan::

    root_enables: 2 cells moved beside u_tile_clock_control/g_tile\[3\].u_root_gate/gate: u_tile_clock_control/_115_ u_tile_clock_control/g_tile\[3\].enable$_DFF_PN1_

R33's result::

    total net capacitance (pF)                        165.80      168.14    -1.39%      5%  pass
    data path delay (ns), worst of 200 paths           0.544       0.467   +16.46%     10%  FAIL
    paths over the limit                                   2
    +16.46  scan_in[5] to u_tile2/scan_in[1]
    -10.58  scan_in[3] to u_tile1/scan_in[1]
     -9.68  u_tile_clock_control/g_tile[3].enable to g_tile[3].u_root_gate/gate/GATE

The enable paths came within the limit (g_tile[3] -12.62% to -9.68%; g_tile[1] left the
200 worst paths), and ``root_enables.tcl`` is kept. The scan input paths are what is left:
each runs from a scan_in port on the south edge at the spine's east side through an input
buffer and two or three repeaters to a tile's scan_in pin, 0.47 to 0.90 ns in all, and
their long Metal4 nets run in the sparse strip beside the tiles, where OpenRCX reads
0.10 to 0.13 fF/um against the set-up's 0.18. With one or two such nets a path, one net's
coupling decides the path's error, estimated high (R31b, R32, R33) or low (R33's
scan_in[3]). A per-layer table can't carry that spread; not tried is a change to the
scan ports' positions or to these nets' wiring.

R35: the enable registers fixed beside their gates
--------------------------------------------------

The clean-checkout run R34 (commit 8ae39c9, runs/r34_clean_signoff.rst) moved the
registers and inverters beside their gates, but left them to legalization, and the
tile-edge diodes, fixed in the same rows when global routing starts, pushed them away:
g_tile[3]'s inverter stood 90 um from its gate and g_tile[2]'s 96 um, and their enable
paths read -14.35% and -14.08% in R34's ``check-rc-correlation-top``. The commit that
adds this section fixes them (FIRM) beside the gate, in the gate's row and orientation,
so that the diodes' legalization goes round them.

R35 ran the top from R34's floorplan, synthesis and tile views (``/var/cache/moorhen-hist/t35``,
6 threads), with that change::

    total net capacitance (pF)                        164.25      166.10    -1.11%      5%  pass
    data path delay (ns), worst of 200 paths           0.600       0.661    -9.17%     10%  pass
    paths over the limit                                   0
    -9.17  scan_in[0] to u_tile0/scan_in[0]
    -7.65  pix_data0[2] to u_pixel_input/input_data0[2]

No root gate's enable path is among the 200 worst. This is one layout: the scan input
paths still depend on single nets' coupling (R33), and the change has not been through
a clean-checkout run.
