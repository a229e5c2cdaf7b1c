R25 to R28 and R30: the top's correlation, with a new fit of the layer table, free channel tracks and a transition limit (trials)
=============================================================================================================================

Runs: the top alone in a copy of R22's build folder (``/var/cache/moorhen-hist/t25``), with
ORFS called directly for the stages named below, 8 threads (R28's last run 6). The tile
stays R22's, with R22's views. Each trial was judged with the commands of
``check-rc-correlation-top`` (flow/checks/correlation.mk) run by hand on its
``6_final.odb``, before any timing ECO. The flow's files of each trial were those of the
working tree that became commit 2eab3ba, except where a row says otherwise.

Cause
-----

In R22 the top's check failed with 13 of its 200 worst paths more than 10% short: six
pixel input paths (worst -12.94%) and seven commit paths of the packet decoder (worst
-12.13%). Read per net and per stage on R22 (an OpenSTA session each on the estimate and
on the extraction, and the routed wires of the west channel at x = 700 um):

- The pixel input nets cross the west channel at the minimum pitch: 40 nets on Metal3
  and 36 on Metal5, on 71 tracks a layer. By median, a net with a neighbour on each side
  read 0.789 of OpenRCX, one with one neighbour 1.017, one with none 1.293 (25, 38 and
  12 nets). Resizing the input port buffers or the repeaters in a timing session moved
  the paths' error by less than a point, since the error is in the wires.
- The packet decoder's long nets run on Metal2 with few pins, and the set-up's Metal2
  figure, OpenRCX's per routed um times the layer's routed over estimated length
  (0.674), carries the short nets' pin stubs. Those nets read 0.67 to 0.72 of OpenRCX.
  The worst stage, a ``sg13g2_nor4_1`` at 1.16 ns of transition, made 0.105 ns of its
  path's 0.65 ns difference.

Fixes tried
-----------

- Layer table: each layer's capacitance fitted to the nets' OpenRCX capacitance over
  their estimated lengths, with the total held (``flow/kit/measure_layer_rc.py``). Timed
  again from R22's stored routes with no repair (a session of
  ``estimate_parasitics -global_routing`` on ``5_1_grt.odb``), the top's packet decoder
  paths came to -8.73 to -10.29% and the pixel paths went to -14.71%; the tile gave
  +0.00% and -7.44% worst (R22: -0.09%, -7.40%). The same fit without the total held
  gave +4.66% on R22's top and +5.07% on R22's tile, over the 5% limit.
- Free channel tracks: every third Metal3 and Metal5 track of the channels between the
  tiles blocked during detailed routing (``flow/moorhen_hist/channel_tracks.tcl``): 26
  of the 80 tracks a layer within 2 um of each channel, in 1,046 blockages on R22's
  cells (365 cells with signal pins in the west channel, 49 in the east; on R22's
  global route 1,069 of the west channel's 1,426 um stay blocked on each kept track),
  and 1,048 blockages in R26 and R27 (421 and 112 cells).
- Transition limit: 0.75 ns in the top's flow constraints.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Start, table, limit
     - Total capacitance
     - Worst path
     - Paths over 10%
   * - R22 (reference)
     - clean checkout, R17's table by the old fit, none
     - -2.46%
     - -12.94% (pixel input)
     - 13
   * - R25
     - R22's clock tree, R22's table by the new fit, none
     - +1.86%
     - -9.51% (``g_payload[4]`` clock gate enable)
     - 0
   * - R26
     - floorplan, as R25, 0.75 ns
     - -1.23%
     - -10.48% (``cfg_data[9]``)
     - 2
   * - R27
     - floorplan, the table measured on R26, 0.75 ns
     - -0.28%
     - -10.12% (``cfg_data[13]``)
     - 2

In all three trials detailed routing ended with no violation, and the pixel input paths
came within 7.6% (R25), 8.0% (R26) and 9.3% (R27). The packet decoder paths stayed the
worst. In R25 the worst stage was a ``sg13g2_nor3_1`` driving a clock gate's 63 fF
enable net at 1.25 ns (0.19 of 0.33 ns), which led to the transition limit. In R27 the
limit was repaired at placement (370 slew violations found) and at the start of global
routing (58), but the stage's later timing repair upsized 44 cells and added 15 hold
buffers, and at the stage's end drivers of the packet decoder stood at up to 1.33 ns
(``repair_design`` found 22 slew violations there in R28, with its 20% margin); the
worst path's
``sg13g2_a22oi_1`` and ``sg13g2_nor2_1`` at 0.96 and 1.13 ns made 0.29 of its 0.63 ns
difference.

R28 added ``repair_design`` after that last timing repair, at the end of the global
route stage. It resized 11 cells and inserted 25 buffers, and the incremental global
route after it ran for six minutes, dropping the clock nets' non-default rules "to
reduce congestion" (GRT-0273), where the same step takes 11 seconds. It was stopped,
tried again with the repairs inside the incremental route, behaved the same for three
minutes, and was stopped again. The step is not in the committed flow; the
flow prints the slew, load and fanout violations left at the end of the stage instead.
R28's last run routed R27's clock tree again with the committed flow (the same layout
as R27, to the figure), and ``signoff run signoff/moorhen_hist.toml --only`` placement,
macros, grid, routing, antenna, drc, slack, electrical, clocks and parasitics judged it
before any timing ECO: every group passed but slack, with setup at -0.611 ns in func at
slow (``stage_copy[2]`` to ``cfg_data[15]``). R27's global route stage had already
ended at -0.17 ns on the estimate, against +0.72 and +0.77 ns in R25 and R26: with
the table measured on R26 (Metal2 0.1585 fF/um) the stage's repair did not reach its
margin. DRC, routing and antenna passed on the layout with free channel tracks.

Decision
--------

Committed (2eab3ba, 683954b): the new fit for both tables, measured on R22; the free
channel tracks; the transition limit. Not committed: the table measured on R26, with
which R27's global route missed its margin (and whose global route lengths the next
trial removed), and the slew repair at the end of global routing. The clean-checkout run R29 builds both levels with them.

After R29: R30
--------------

The clean-checkout run R29 (runs/r29_clean_signoff.rst) left one path of the top over
10%: ``scan_in[2]`` to ``u_tile1/scan_in[0]`` at -14.75%. Placement's repair put its two
repeaters at the spine's east edge, at (1,619.6, 316.8) and (1,620.5, 581.4) um, 265 um
apart; ``flow/moorhen_hist/channel_fence.tcl`` makes every two-pin repeater whose
centre lies in a channel's x-range a member of the channel fence, and both centres
lay just past the spine's edge at 1,621.44 um, so legalization moved them into the
south and east channels, to y = 68 and 752 um, 684 um apart.

R30 ran the top from its floorplan in the trial folder (the committed flow of 683954b,
the tile of the folder, 6 threads) with one change to the fence, not committed: a
repeater stays out of the fence when its centre is nearer the spine's edge in x than
the channel in y, so that legalization keeps it beside the spine. In R30, 86 fewer
repeaters joined the fence (400 against R29's 486), detailed routing ended with no
violation, and global routing ended at +0.43 ns on the estimate (R29: +0.73 ns). The
scan path came to -5.42%, but another path went over::

    rc_correlation: FAIL 1 of 200 paths are over 10% in delay (worst -12.31%)
    total net capacitance (pF)  167.15  168.79  -0.97%
    -12.31  u_tile_clock_control/g_tile[3].enable$_DFF_PN1_/CLK to g_tile[3].u_root_gate/gate/GATE

R30 was not signed off. The fence change is the next step for the scan path, and the
root gate's enable path the next to read.
