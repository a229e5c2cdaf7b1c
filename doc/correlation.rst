Parasitics correlation and global route margins
===============================================

Before extraction, every repair step of the flow times a level with parasitics that
it estimates from the layout, and the technology set-up adds setup and hold margins at
each stage to cover the difference from extracted parasitics. The Moorhen-HIST
specification, section Flow bring-up, holds that set-up to two measured results:

- The per-layer RC used before extraction agrees with OpenRCX on the routed tile
  within 5% in total net capacitance and within 10% in delay on each of the 200 worst
  paths.
- No endpoint that meets its margin after global routing fails after detailed routing
  and extraction, on either level.

Both levels are built with one set-up: the same generated layer RC and the same stage
margins. This page says how the layer RC is measured, what the checks compare and
what they gave.

The estimate that the flow repairs with
---------------------------------------

From global routing on, the flow times with ``estimate_parasitics -global_routing``,
which follows each net's global route with the ``set_layer_rc`` value of each layer.
The repair after global routing and the last timing before extraction rest on it.

The global route stage writes that estimate itself. ``flow/scripts/post_global_route.tcl``
(the stage's ``POST_GLOBAL_ROUTE_TCL``) runs in the flow's own session after the
repair and writes:

- ``5_1_grt_slow.spef`` and ``5_1_grt_fast.spef``, the estimate of each corner;
- ``5_1_grt_lengths.tsv``, each net's estimated length on each layer. The script sets
  one layer's capacitance to 1e-6 pF/um and every other to zero, estimates again and
  reads each net's wire capacitance, which is then its length on that layer in um as
  the estimate counts it. It repeats this for each layer and then restores the flow's
  layer RC.

The correlation and margin checks read these files, so they judge the estimate that
the repair used. Earlier versions of the checks estimated again in a session of their
own from the guides stored in the database. That gives the same figures: on the tile
of run R14 the stored guides of ``5_1_grt.odb`` and of ``6_final.odb`` both gave
159.03 pF at nominal and 178.12 pF at slow, as did the flow's own session. Reading
the flow's files removes the doubt and the second global route.

Measuring the layer RC
----------------------

``flow/kit/measure_layer_rc.py`` (make target ``measure-layer-rc-tile`` or
``measure-layer-rc-top``) puts three views of the same nets side by side:

- the estimate's length by layer, from ``5_1_grt_lengths.tsv``;
- the detailed-routed length by layer and the via count, from ``report_wire_length
  -detailed_route -verbose`` on ``6_final.odb``;
- OpenRCX's total capacitance and summed resistance of each net, extracted with the
  kit's nominal rules (``IHP_rcx_patterns.rules``).

It fits OpenRCX's capacitance and resistance per routed um of each layer (and
resistance per via) by least squares over the nets of at least 2 um, and reads the
kit's own figures: sheet resistance over width and cut resistance from the technology
LEF, and the ``RESOVER`` figure of each layer from the extraction rules. It then fits
the set-up's capacitance per um of each layer to the estimate's own lengths: each
net's OpenRCX capacitance against that net's estimated length on each layer, by least
squares over the nets of at least 2 um, with the total over all nets held to
OpenRCX's total.

.. list-table:: Routed tile, run R22
   :header-rows: 1

   * - Layer
     - LEF R (ohm/um)
     - Rules R (ohm/um)
     - OpenRCX R (ohm/um)
     - OpenRCX C (fF/um)
     - Estimated length (mm)
     - Routed length (mm)
     - Routed / estimated
   * - Metal2
     - 0.515
     - 0.440
     - 0.447
     - 0.1469
     - 433.6
     - 223.9
     - 0.516
   * - Metal3
     - 0.515
     - 0.440
     - 0.441
     - 0.1636
     - 401.6
     - 397.7
     - 0.990
   * - Metal4
     - 0.515
     - 0.440
     - 0.434
     - 0.1474
     - 102.0
     - 100.8
     - 0.988
   * - Metal5
     - 0.515
     - 0.440
     - 0.438
     - 0.1796
     - 261.1
     - 258.6
     - 0.990
   * - Via1 to Via4
     - 20.0 a cut
     -
     - 20.03 a via
     -
     -
     -
     -

Metal3 to Metal5 are estimated within 1% of their routed length. Metal2 is estimated
at 1.94 times its routed length. Per net, the excess grows with the pin count, by
3.2 um a pin (over 65,441 pins). The estimate joins each pin to its route by a Metal2
stub of about half a gcell (the gcells are 7.2 um, 15 tracks of 0.48 um), where the
detailed router reaches most pins with a via stack and a short jog. The global router
of this OpenROAD has no setting for the gcell size, so the stub can't be shortened in
the flow. It is therefore taken into the Metal2 capacitance, as described below.

The earlier record that the tile's Metal2 guides ran about twice the routed length is
this stub. The guides' own Metal2 length (340.2 mm on R14, counted in whole gcells by
``report_wire_length -global_route``) is 1.51 times the routed length. The estimate
counts less than the guides on Metal3 to Metal5, because it follows pin positions
rather than gcell centres, and more on Metal2, because of the stubs.

The set-up's table
~~~~~~~~~~~~~~~~~~

``flow/kit/layer_rc.tsv`` is written by ``make update-layer-rc RUN=Rnn`` from the
routed tile, and the technology set-up (``flow/kit/make_setup.py --layer-rc``) turns
it into ``build/kit/layer_rc.tcl``, which both levels read as
``LAYER_PARASITICS_FILE``. Each figure can be checked against the kit:

.. list-table:: Layer RC of the set-up (from the tile of run R22)
   :header-rows: 1

   * - Layer
     - Resistance
     - Capacitance
     - Source and departure
   * - Metal2
     - 0.440 ohm/um
     - 0.0776 fF/um
     - R is the rules' figure. C is fitted to the estimate's lengths. It is close to
       OpenRCX's 0.1469 fF/um times 0.516, the routed over estimated Metal2 length
       (0.0759 fF/um), because the estimate counts 3.2 um of Metal2 stub a pin that
       the routed layout doesn't have.
   * - Metal3
     - 0.440 ohm/um
     - 0.1615 fF/um
     - OpenRCX's 0.1636 fF/um times 0.990 is 0.1620
   * - Metal4
     - 0.440 ohm/um
     - 0.1445 fF/um
     - OpenRCX's 0.1474 fF/um times 0.988 is 0.1457
   * - Metal5
     - 0.440 ohm/um
     - 0.1760 fF/um
     - OpenRCX's 0.1796 fF/um times 0.990 is 0.1779
   * - Via1 to Via4
     - 20 ohm a via
     -
     - the technology LEF's cut resistance, which OpenRCX also gives (20.03 ohm)

The resistance is the extraction rules' 0.44 ohm/um, which OpenRCX reproduces within
1.6% on every layer. The technology LEF's sheet resistance over the 0.20 um width gives
0.515 ohm/um, 17% more. Sign-off extracts with the rules, so the set-up follows them.
The kit's ``setRC.tcl``, which the flow used before, has 2.54, 1.54, 0.63 and
0.68 ohm/um on Metal2 to Metal5, 2 ohm a via, and 0.086 fF/um on Metal5, half of what
OpenRCX extracts there.

Until run R22 the set-up's capacitance was OpenRCX's per routed um times each layer's
routed over estimated length, taken over all nets. On the tile both ways give the
same figures within 1.2% a layer, and the same agreement with OpenRCX: the total
within 0.05% and the ratio of estimate to OpenRCX on nets of 10 fF and more at 0.780,
0.946 and 1.199 (10th percentile, median, 90th) against 0.780, 0.948 and 1.204.
They part on the top, below.

The slow corner is timed with 1.12 times and the fast corner with 0.88 times these
capacitances, the ratios of sign-off's extraction at those corners to nominal.
Metal1, the top metals and the ``set_wire_rc`` values of the placement estimate stay
as the kit gives them. The resistance is not scaled, although sign-off's extraction
and the correlation check scale it by the same ratios (maximum and minimum RC), so the
estimate's wire delay at slow is about 11% short of sign-off's, and at fast about 14%
long. Estimated again from R36's stored global routes with the resistance scaled too,
the mean path error moved from -2.41% to -2.33% on the tile and from -3.50% to -3.26%
on the top (with the usage table), and the worst paths by under 0.7 points
(runs/r44_usage_rc.rst). It is left as it is: the change rewrites the set-up, and so
every layout of both levels, for a fraction of a point.

The table is committed rather than derived at build time, because a fit needs a routed
tile and the routed tile needs the set-up. Measure again (``make
measure-layer-rc-tile``) when the kit's rules, the routing layers or the tile's
floorplan change, and write the table with ``make update-layer-rc RUN=Rnn``.

The top's own table
~~~~~~~~~~~~~~~~~~~

The same measurement on the top of run R22:

.. list-table:: Routed top, run R22
   :header-rows: 1

   * - Layer
     - OpenRCX R (ohm/um)
     - OpenRCX C (fF/um)
     - Estimated length (mm)
     - Routed length (mm)
     - Routed / estimated
     - OpenRCX C times routed / estimated (fF/um)
     - Top's C (fF/um)
   * - Metal2
     - 0.444
     - 0.1747
     - 326.8
     - 220.1
     - 0.674
     - 0.1177
     - 0.1458
   * - Metal3
     - 0.441
     - 0.1930
     - 253.7
     - 256.4
     - 1.011
     - 0.1951
     - 0.1806
   * - Metal4
     - 0.439
     - 0.1824
     - 183.6
     - 202.6
     - 1.104
     - 0.2013
     - 0.1802
   * - Metal5
     - 0.438
     - 0.1961
     - 77.8
     - 80.3
     - 1.031
     - 0.2022
     - 0.1907

The resistance and the Metal2 stub (3.85 um a pin over 27,679 pins) are as on the
tile. The capacitance per um is 9 to 24% higher on Metal2 to Metal5, where the tile
buses run side by side through the spine and the channels at the minimum pitch, and
the top's Metal4 routes ran 10% longer than estimated. With the tile's table the top's
estimate was 115.5 pF against 152.0 pF from OpenRCX (-24%), 99 of its 200 worst paths
were more than 10% short, and four commit paths of the packet decoder that met the
margin after global routing failed at the end (runs/r17_one_setup.rst).

The top therefore reads a table of its own, ``flow/moorhen_hist/layer_rc.tsv``,
measured by the same method on the top of R22 (``make measure-layer-rc-top`` with
``--table``). It is the one level-specific part of the set-up: the set-up writes it as
``build/kit/layer_rc_moorhen_hist.tcl`` and refuses it if any value is below its own,
so that it can only tighten (``make check-setup-broken`` feeds it a table with a lower
Metal3 capacitance).

On the top the two ways of fitting part on Metal2. The top's long spine nets run on
Metal2 with few pins, so their estimated Metal2 is close to their routed length (a
200 um net: 200 um estimated, 184 um routed), while the layer's routed over estimated
length over all nets, 0.674, is set by the short nets' stubs. With OpenRCX's figure
times that ratio (0.1147 fF/um, as measured on R17), the long Metal2 nets of the
packet decoder's commit paths were estimated at 0.67 to 0.72 of OpenRCX in R22, and
seven of those paths were more than 10% short. The fit to the estimate's own lengths
gives 0.1458 fF/um, holds the total, and raises the 10th percentile of the per-net
ratio from 0.736 to 0.790. Estimated again from R22's stored global routes with this
table (no repair, the same extraction), six of those seven paths came within 10% and
``cfg_data[13]`` read -10.29%. The pixel input paths read worse, up to -14.71%, since
Metal3 and Metal5 came down by 3 to 5%: their error lies in the west channel, below.

The west channel
~~~~~~~~~~~~~~~~

The pixel and packet inputs cross the 30 um west channel between the two west tiles
to the spine, about 1,400 um, with a repeater every 300 to 400 um. In R22, 40 nets ran
on Metal3 and 36 on Metal5 at x = 700 um, each layer having 71 tracks between the
tiles, and detailed routing had packed them at the minimum pitch. A net's
capacitance there is mostly coupling to its neighbours (85% on the pixel input
repeater nets), so it follows how many neighbours it has. Counted at x = 700 um, the
estimate over OpenRCX was, by median, 0.789 on the 25 nets with a neighbour on each
side, 1.017 on the 38 with one, and 1.293 on the 12 with none. A per-layer table gives
each net its layer's mean, and six pixel input paths read 10.3 to 12.9% short.

The channel is fixed by the floorplan, and spacing every net a track apart would take
152 tracks where there are 142. The top therefore keeps every third track of Metal3
and Metal5 free in the channels between the tiles of a side during detailed routing
(``flow/moorhen_hist/channel_tracks.tcl``): blockages of the layer's minimum width on
those tracks from the tiles' west to east edge, cut for 1 um around each cell with a
signal pin so that its pin access keeps every track. That leaves 47 tracks a layer,
and no net with more than one neighbour outside the cuts, about three quarters of the
channel's length. The blockages are removed after detailed routing
(``channel_tracks_release.tcl``), so they reach neither the later databases nor the
GDS, and the global route, which the estimate follows, is as before.

Trial run R25 rebuilt R22's top from its clock tree with the top's table above and the
channel tracks. Against R22 the total moved from -2.46% to +1.86% and the worst path
from -12.94% to -9.51%, with no path over 10% (13 before). The pixel input paths came
within 7.6%. The worst, a payload clock gate's enable in the packet decoder, has a
``sg13g2_nor3_1`` driving its 63 fF enable net at 1.25 ns of transition, and that one
stage makes 0.19 ns of the path's 0.33 ns difference. The top's flow constraints now
limit transitions to 0.75 ns (``flow/moorhen_hist/flow.sdc``), so that repair sizes or
buffers such drivers.

Rebuilt from the floorplan with the limit (trial runs R26 and R27), the pixel input
paths stayed within 9.3%, but two commit paths of the packet decoder read 10.0 to
10.5% short. The limit was repaired at placement and at the start of global routing,
but the stage's later timing repair raised loads again, and at its end drivers of the
packet decoder stood at up to 1.33 ns; on R27's worst path a ``sg13g2_a22oi_1`` and a
``sg13g2_nor2_1`` at 0.96 and 1.13 ns made 0.29 of its 0.63 ns difference. A slew
repair at the end of the stage (R28) left the incremental global route after it
unfinished after six minutes, so it is not in the flow. The records are in
runs/r25_channel_tracks.rst.

The usage-aware estimate
~~~~~~~~~~~~~~~~~~~~~~~~

A table per layer gives every net its layer's mean, but OpenRCX reads a net's
capacitance from its neighbours. On the top's routed layouts of R29, R34 and R36,
OpenRCX reads 0.75 of the estimate on nets whose GCells the global router filled to
under 0.6 of their capacity, and 1.11 to 1.14 of it over 0.88. The packet decoder's
commit paths cross the spine's most crowded GCells, and their worst landed between
-7.3% and -10.9% on the layouts seen (runs/r40_rc_classes.rst).

The top's global route stage therefore scales each net's estimated capacitance by

    a * outside + b * usage + d * channel + c * stub

over the GCells that the net's guides cover on Metal2 to Metal5: the share outside the
channels between the tiles, the global router's mean usage over capacity there (each
GCell within 0.3 to 1.0) times that share, the share in the channels, and the share of
the net's estimated length that half a GCell for each pin makes (up to 0.5), which is
the estimate's Metal2 stub (``flow/scripts/usage_rc.tcl``). The coefficients are fitted
by least squares to OpenRCX over the estimate, weighted by the estimate's capacitance,
on a routed top (``make measure-usage-rc-top``, ``flow/kit/measure_usage_rc.py``), and
committed in ``flow/moorhen_hist/usage_rc.tsv`` (``make update-usage-rc-top RUN=Rnn``).
The committed table was fitted on R36: outside 0.3345, usage 0.9896, channel 1.0023,
stub -0.8636. Fitted on R34 and R29 the coefficients come within 0.016 of these, and
R36's table leaves every usage bin of R34 and R29 within 1.1% of OpenRCX, from 0.75 to
1.14 before (runs/r44_usage_rc.rst). Resistance is left as the estimate gives it.

The stage's last repair and every later reading of the estimate take the scaled
parasitics (doc/flow.rst, Technology set-up). Judged on R29's, R34's and R36's own global routes,
the commit class's worst moves from -9.36%, -9.98% and -7.34% to -6.78%, -6.17% and
-5.88%; trial R44, which rebuilt Release 1.2.1's top from its clock tree with the
table, read -6.20% and no path over 10%, as did R45. Run R47, a rebuild whose top
parted from R45's at global placement (runs/r47_rebuild.rst), read -7.47% with the
table and -10.05%, one path over, with the layer table alone on the same global route. The scan input paths barely move (-10.52% on
R34, -9.02% on R36, -8.79% on R44): their one to three long Metal2 and Metal4 nets up
the spine read more than their GCells' usage says, and the table does not fix them.
The tile names no usage table.

Running the checks
------------------

The checks of each level read its ORFS results and write under
``build/correlation/LEVEL``. They depend on the level's ``final.odb``, which make
builds first when it is out of date.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``check-rc-correlation-tile``, ``check-rc-correlation-top``
     - Extract ``6_final.odb`` with OpenRCX (nominal, then 1.12 and 0.88 times for slow
       and fast, as sign-off scales it), list the 200 worst late paths at slow, time
       them again on ``5_1_grt.odb`` with the flow's ``5_1_grt_slow.spef``, and
       compare total capacitance and each path's data delay
   * - ``check-margins-tile``, ``check-margins-top``
     - Take every endpoint's slack after global routing (``5_1_grt.odb`` with the
       flow's estimate of the corner) and at the end (``6_final.odb`` with the scaled
       extraction), setup at slow and hold at fast, in func and in shift, one
       OpenROAD session each
   * - ``measure-layer-rc-tile``, ``measure-layer-rc-top``
     - The layer RC figures above
   * - ``check-rc-correlation-tile-broken``
     - Compares an estimate whose capacitances are 1.5 times the flow's
       (``tests/cases/correlation/scale_spef.py``), and passes only when the
       comparison fails on capacitance
   * - ``check-margins-broken``
     - Runs the margin comparison on doctored slack tables, and passes only when it
       fails on one setup and one hold endpoint

``check-rc-correlation`` and ``check-margins`` run both levels. Each check prints its
table, ends with ``PASS`` or with one ``FAIL`` line for each missed result, and exits
with 1 on a miss and 2 when it can't run (a missing file, an unread line, nets or
endpoints that don't match).

The margin sessions read each mode's own constraints (``flow/LEVEL/func.sdc`` and
``shift.sdc``), as sign-off does, and the path sessions the flow's constraints. All
of them read the parasitics before the constraints and again after them, because the
port budgets pick their reference register from the timing at read time.

An endpoint fails the margin check when its global route slack is at least the
set-up's margin (``SETUP_MARGIN_GRT``, ``HOLD_MARGIN_GRT``) and its final slack is
negative. The table groups the endpoints by their global route slack, and the move is
the final slack less the global route slack.

Results
-------

Run R45 built both levels from a clean checkout with this set-up (``make -k signoff``
at 8 threads, commit 3e284d6, runs/r45_clean_signoff.rst): both tables fitted to the
estimate's lengths, the free channel tracks, the top's transition limit, the fence
rule, the tile-edge diodes fixed at the tile's pins, the root gates' enable registers
and inverters fixed beside their gates, the output drivers fixed in their pins' rows
(runs/r31_trials.rst), and the top's usage-aware estimate (runs/r44_usage_rc.rst). The
tile's layout and figures are R36's. The checks judge the flow's own routing, before
the timing ECO.

.. list-table:: Parasitics correlation at slow
   :header-rows: 1

   * - Figure
     - Tile, R45 (as R36)
     - Top, R45
     - Top, R36 (layer table alone)
     - Target (tile)
   * - Total net capacitance, estimate against OpenRCX
     - 178.14 against 178.24 pF, -0.06%
     - 166.09 against 165.80 pF, +0.18%
     - 164.25 against 166.10 pF, -1.11%
     - 5%
   * - Data path delay, worst of 200 paths
     - -9.72% (``pix_rst_n`` to a configuration word's clock gate)
     - -8.79% (``scan_in[3]`` to ``u_tile1/scan_in[1]``), no path over 10%
     - -9.17% (``scan_in[0]`` to ``u_tile0/scan_in[0]``), no path over 10%
     - 10%
   * - Packet decoder's commit paths, worst
     -
     - -6.20% (89 paths, mean -3.00%)
     - -7.34%
     -
   * - Data path delay, mean and mean of magnitudes
     - -2.41%, 2.57%
     - -3.01%, 3.30%
     - -2.38%, 2.73%
     -

Both results of the flow bring-up are met on the routed tile; its worst path, a
reset input's path to a configuration clock gate, came to -9.72%. The top is measured
the same way, and in R45 it meets the same limits: no path over 10%, and +0.18% in
total. R34's two root gates' enable paths (-14.35% and -14.08%) are gone, since the
inverter between each enable register and its gate is now fixed beside the gate
(commit 5ccbd35); the tile-edge diodes had pushed it 90 and 96 um away.

The top's worst path is still a scan input. These paths are short, 0.47 to 0.90 ns,
and carry one to three long nets each through the spine to a tile's scan pin. In
R34, ``scan_in[2]`` to ``u_tile1/scan_in[0]`` read -11.74%: each of its three nets
routed within 7% of its estimated length but read 9 to 32% more capacitance
extracted. A long Metal2 run gets the set-up's Metal2 figure (0.146 fF/um), which is
fitted over every net and so lowered by the pin stubs that make up a third of the
estimate's Metal2, and the spine's upright buses give a net there more coupling than
the mean (runs/r37_antenna_rule.rst). These paths have landed between -11.7% and
+18.9% in runs R31 to R36, and the usage-aware estimate barely moves them (-10.52% on
R34's routes, -8.79% on R45), so the next top may miss by one such path.

The table of each check also breaks the nets of 10 fF and more down by routed length:

.. list-table:: Per-net capacitance, estimate over OpenRCX, run R45 (the tile's as R36)
   :header-rows: 1

   * - Routed length (um)
     - Tile: nets, 10th percentile, median
     - Top: nets, 10th percentile, median
     - Top: routed over estimated length
     - Top: coupling share
   * - under 100
     - 1,340, 0.733, 0.903
     - 1,682, 0.810, 0.967
     - 0.864
     - 0.47
   * - 100 to 200
     - 3,153, 0.784, 0.959
     - 943, 0.855, 0.965
     - 0.939
     - 0.46
   * - 200 to 300
     - 684, 0.810, 0.950
     - 607, 0.874, 0.971
     - 0.978
     - 0.50
   * - 300 to 500
     - 56, 0.826, 0.946
     - 625, 0.893, 0.986
     - 0.988
     - 0.51
   * - 500 and more
     - 10, 0.784, 0.946
     - 106, 0.906, 1.007
     - 0.990
     - 0.48

The tile's nets still spread by about 15 to 20% between the 10th percentile and the
median, the top's, with the usage scaling, by 10 to 16% (R36: 15 to 20%). About half of
OpenRCX's capacitance is coupling to neighbours, and a table per layer gives every net
its layer's mean, so a path made of a few nets from either tail reads off by more than
its nets' mean. The tile's 200 worst paths are
SRAM reads, bank updates and reset paths, whose delay is mostly the macro's and the
cells'. The top's worst paths are long wires and deep logic, and its short scan input
paths, where one net decides the error.

A rebuild of Release 1.2 on another machine gave a different top (runs/r40_rebuild.rst),
and on it one commit path of the packet decoder read -10.89%
(``u_packet_decoder/head[0]`` to ``cfg_data[13]``), which stands in signoff/pending.
Read from the routed wires of R29, R34 and R36 (``make rc-classes-top``,
runs/r40_rc_classes.rst), the commit paths do not lose by detours around the strap
rows: their nets route within about 16% of their estimated lengths, and upright spine
nets near a TopMetal1 strap route 1.03 to 1.05 times their Manhattan length, as others
do. They lose because they run where the wires crowd. OpenRCX reads 0.170 fF/um on nets
whose GCells the global router filled least and 0.205 fF/um where it filled them most
(correlation 0.53 to 0.57), and the spine's nets read 0.20 fF/um on Metal3 and Metal4
against 0.18 for the nets that reach the tiles through the channels. The estimate has one
figure per layer, no via term and a Metal2 stub at each pin that the global router's
GCell sets, so it can take none of this, and the commit class's worst of some 88 paths
lands between -7.3% and -10.9% on the layouts seen. Five other layer tables were judged
on the three layouts; none moved the class far enough without breaking the 5% limit on
the total or being picked by its result on the judged paths, and the table is unchanged.
The usage-aware estimate (above) takes the crowding instead, and the commit class's
worst came to -6.20% on R45.

.. list-table:: Margins, endpoints that met the margin after global routing and fail at the end
   :header-rows: 1

   * - Check and mode
     - Tile, R45 (as R36)
     - Top, R45
   * - Setup at slow, func (margin 0.20 ns)
     - 0 of 5,164 (worst move -0.561 ns, worst final +0.052 ns)
     - 0 of 4,725 (worst move -0.383 ns, worst final +0.570 ns)
   * - Setup at slow, shift
     - 0 of 5,164
     - 0 of 4,727
   * - Hold at fast, func (margin 0.06 ns)
     - 0 of 5,164 (worst move -0.076 ns, worst final +0.042 ns)
     - 0 of 4,712 (worst move -0.041 ns, worst final +0.062 ns)
   * - Hold at fast, shift
     - 0 of 5,164
     - 0 of 4,410

The margin result is met on both levels. In run R18 the top missed it by one
endpoint: the packet decoder's commit paths to ``cfg_data`` and ``config_active``
lost 0.5 to 0.73 ns from the global route estimate to the extracted layout, and
``cfg_data[10]`` went from +0.291 to -0.282 ns. Those paths are deep (about 19 cells
with two fanout trees), and their cells sit on both sides of a strap row of the spine
where upright tracks are scarce, so detailed routing detours them. The top repairs
setup to 0.75 ns at global routing (a tightening for the top alone, trial run R20),
and in R45 the worst move, at ``config_active``, went from +0.953 to +0.570 ns. The
margin check still judges the set-up's 0.20 ns. The timing ECO found no timing to
repair on either level.

The tile missed the result on the flow that removes the scan tie cells in name order
(run R51, runs/r51_clean_signoff.rst). Six ``sum_value`` endpoints of one bank met the
0.20 ns margin and failed after routing and extraction, the worst going from +0.306 to
-0.065 ns. Those read-sum paths cross about 30 cells with 6.1 ns of data. The worst
lost 0.083 ns on one net that routed with 39% more capacitance than estimated, and
about 0.01 to 0.03 ns on each other stage, since the tile's paths read about 3% short on
average. The tile now repairs setup to 0.45 ns at global routing, which covers the
largest move of any tile endpoint in R51 (0.394 ns). In trial run R54 no endpoint
failed, and the worst final slack of those that met the margin was +0.334 ns
(runs/r54_tile_margin.rst). Run R55, a clean checkout with that setting, met the result
on both levels in both modes (runs/r55_clean_signoff.rst).

The set-up's setup margin after global routing is 0.20 ns, and the gap from nominal
to maximum RC is in the estimate's slow corner, not in the margin. Each level repairs
to more than that margin, the tile to 0.45 ns and the top to 0.75 ns, because their
deepest paths lose up to 0.394 ns (tile, R51) and 0.727 ns (top, R18) in detailed
routing. The margins at placement (0.40 ns) and after the clock tree
(0.30 ns) rest on the placement estimate, and all step down to none at sign-off.
