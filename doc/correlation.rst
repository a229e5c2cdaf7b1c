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
LEF, and the ``RESOVER`` figure of each layer from the extraction rules.

.. list-table:: Routed tile, run R14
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
     - 0.446
     - 0.1470
     - 436.1
     - 225.3
     - 0.517
   * - Metal3
     - 0.515
     - 0.440
     - 0.441
     - 0.1603
     - 393.3
     - 389.3
     - 0.990
   * - Metal4
     - 0.515
     - 0.440
     - 0.433
     - 0.1475
     - 104.0
     - 102.5
     - 0.985
   * - Metal5
     - 0.515
     - 0.440
     - 0.438
     - 0.1840
     - 266.9
     - 264.4
     - 0.990
   * - Via1 to Via4
     - 20.0 a cut
     -
     - 20.03 a via
     -
     -
     -
     -

Metal3 to Metal5 are estimated within 1.5% of their routed length. Metal2 is
estimated at 1.94 times its routed length. Per net, the excess grows with the pin
count, by 3.2 um a pin (6.6 um on a two-pin net, 9.8 um on a three-pin net, over
65,469 pins). The estimate joins each pin to its route by a Metal2 stub of about half
a gcell (the gcells are 7.2 um, 15 tracks of 0.48 um), where the detailed router
reaches most pins with a via stack and a short jog. The global router of this OpenROAD
has no setting for the gcell size, so the stub can't be shortened in the flow. It is
therefore taken into the Metal2 capacitance, as described below.

The earlier record that the tile's Metal2 guides ran about twice the routed length is
this stub. The guides' own Metal2 length (340.2 mm, counted in whole gcells by
``report_wire_length -global_route``) is 1.51 times the routed length. The estimate
counts less than the guides on Metal3 to Metal5, because it follows pin positions
rather than gcell centres, and more on Metal2, because of the stubs.

The set-up's table
~~~~~~~~~~~~~~~~~~

``flow/kit/layer_rc.tsv`` is written by ``make update-layer-rc RUN=Rnn`` from the
routed tile, and the technology set-up (``flow/kit/make_setup.py --layer-rc``) turns
it into ``build/kit/layer_rc.tcl``, which both levels read as
``LAYER_PARASITICS_FILE``. Each figure can be checked against the kit:

.. list-table:: Layer RC of the set-up (from the tile of run R14)
   :header-rows: 1

   * - Layer
     - Resistance
     - Capacitance
     - Source and departure
   * - Metal2
     - 0.440 ohm/um
     - 0.0760 fF/um
     - R is the rules' figure. C is OpenRCX's 0.1470 fF/um times 0.517, the routed
       over estimated Metal2 length, because the estimate counts 3.2 um of Metal2 stub
       a pin that the routed layout doesn't have.
   * - Metal3
     - 0.440 ohm/um
     - 0.1587 fF/um
     - OpenRCX's 0.1603 fF/um times 0.990
   * - Metal4
     - 0.440 ohm/um
     - 0.1453 fF/um
     - OpenRCX's 0.1475 fF/um times 0.985
   * - Metal5
     - 0.440 ohm/um
     - 0.1823 fF/um
     - OpenRCX's 0.1840 fF/um times 0.990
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

The slow corner is timed with 1.12 times and the fast corner with 0.88 times these
capacitances, the ratios of sign-off's extraction at those corners to nominal.
Metal1, the top metals and the ``set_wire_rc`` values of the placement estimate stay
as the kit gives them.

The table is committed rather than derived at build time, because a fit needs a routed
tile and the routed tile needs the set-up. Measure again (``make
measure-layer-rc-tile``) when the kit's rules, the routing layers or the tile's
floorplan change, and write the table with ``make update-layer-rc RUN=Rnn``.

The top's own table
~~~~~~~~~~~~~~~~~~~

The same measurement on the top of run R17, which was built with the tile's table:

.. list-table:: Routed top, run R17
   :header-rows: 1

   * - Layer
     - OpenRCX R (ohm/um)
     - OpenRCX C (fF/um)
     - Estimated length (mm)
     - Routed length (mm)
     - Routed / estimated
     - Top's C (fF/um)
   * - Metal2
     - 0.444
     - 0.1720
     - 320.3
     - 213.5
     - 0.667
     - 0.1147
   * - Metal3
     - 0.441
     - 0.1870
     - 246.3
     - 250.1
     - 1.015
     - 0.1899
   * - Metal4
     - 0.439
     - 0.1814
     - 178.2
     - 197.9
     - 1.110
     - 0.2014
   * - Metal5
     - 0.438
     - 0.1922
     - 75.9
     - 77.6
     - 1.021
     - 0.1964

The resistance and the Metal2 stub (3.90 um a pin over 27,374 pins) are as on the
tile. The capacitance per um is 12 to 23% higher on Metal2 to Metal4, where the tile
buses run side by side through the spine and the channels at the minimum pitch, and
the top's Metal4 routes ran 11% longer than estimated. With the tile's table the top's
estimate was 115.5 pF against 152.0 pF from OpenRCX (-24%), 99 of its 200 worst paths
were more than 10% short, and four commit paths of the packet decoder that met the
margin after global routing failed at the end (runs/r17_one_setup.rst).

The top therefore reads a table of its own, ``flow/moorhen_hist/layer_rc.tsv``,
measured by the same method on the top of R17 (``make measure-layer-rc-top`` with
``--table``). It is the one level-specific part of the set-up: the set-up writes it as
``build/kit/layer_rc_moorhen_hist.tcl`` and refuses it if any value is below its own,
so that it can only tighten (``make check-setup-broken`` feeds it a table with a lower
Metal3 capacitance). Note that the Metal2 figure still takes out the stub in
proportion to length, so a long Metal2 run on the top is estimated about a third low
on that layer. The margin check judges whether the set-up's margin covers it.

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

Run R22 built both levels from a clean checkout with this set-up (``make -k signoff``
at 8 threads, runs/r22_clean_signoff.rst). The checks judge the flow's own routing,
before the timing ECO. The same commit's flow gave the same figures in run R21.

.. list-table:: Parasitics correlation at slow
   :header-rows: 1

   * - Figure
     - Tile, R22
     - Top, R22
     - Target (tile)
   * - Total net capacitance, estimate against OpenRCX
     - 178.13 against 178.28 pF, -0.09%
     - 154.44 against 158.34 pF, -2.46%
     - 5%
   * - Data path delay, worst of 200 paths
     - -7.40% (bank update ``sum_value[25]``)
     - -12.94% (pixel input ``input_data0[24]``), 13 paths over 10%
     - 10%
   * - Data path delay, mean and mean of magnitudes
     - -1.86%, 2.02%
     - -4.08%, 4.82%
     -

Both results of the flow bring-up are met on the routed tile. The top is measured
the same way and reported. Its total is within 2.5%, but 13 of its 200 worst paths
are more than 10% off, all estimated low: six pixel input paths from the pins through
three repeated 400 um wires, and seven commit paths of the packet decoder.

The table of each check also breaks the nets of 10 fF and more down by routed length:

.. list-table:: Per-net capacitance, estimate over OpenRCX, run R22
   :header-rows: 1

   * - Routed length (um)
     - Tile: nets, 10th percentile, median
     - Top: nets, 10th percentile, median
     - Top: routed over estimated length
     - Top: coupling share
   * - under 100
     - 1,344, 0.731, 0.904
     - 1,391, 0.715, 0.913
     - 0.853
     - 0.45
   * - 100 to 200
     - 3,181, 0.787, 0.959
     - 766, 0.699, 0.877
     - 0.927
     - 0.45
   * - 200 to 300
     - 678, 0.808, 0.952
     - 381, 0.684, 0.903
     - 0.976
     - 0.47
   * - 300 to 500
     - 55, 0.818, 0.918
     - 715, 0.758, 0.982
     - 0.984
     - 0.51
   * - 500 and more
     - 10, 0.929, 1.041
     - 134, 0.886, 1.054
     - 0.989
     - 0.47

The nets of both levels spread alike, by about 30% between the 10th percentile and
the median. The top's long nets are routed within 1.6% of their estimated length, so
what the estimate misses on them is capacitance per um, not length. About half of
OpenRCX's capacitance is coupling to neighbours, and on the pixel input repeater
nets, which run side by side at the minimum pitch, it is 85%. A per-layer table gives
every net its layer's mean, so a path made of such nets reads low. The tile's 200 worst
paths are SRAM reads and bank updates, whose delay is mostly the macro's and the
cells', and they stay within 7.4%. The top's worst paths are long wires and deep
logic, where the spread shows. The top's table, measured again on R20, differs from
R17's by at most 1% a layer, so a new measurement would not change this.

.. list-table:: Margins, endpoints that met the margin after global routing and fail at the end
   :header-rows: 1

   * - Check and mode
     - Tile, R22
     - Top, R22
   * - Setup at slow, func (margin 0.20 ns)
     - 0 of 5,164 (worst move -0.472 ns, worst final +0.110 ns)
     - 0 of 4,725 (worst move -0.574 ns, worst final +0.216 ns)
   * - Setup at slow, shift
     - 0 of 5,164
     - 0 of 4,727
   * - Hold at fast, func (margin 0.06 ns)
     - 0 of 5,164 (worst move -0.073 ns, worst final +0.043 ns)
     - 0 of 4,712 (worst move -0.086 ns, worst final +0.036 ns)
   * - Hold at fast, shift
     - 0 of 5,164
     - 0 of 4,410

The margin result is met on both levels. In run R18 the top missed it by one
endpoint: the packet decoder's commit paths to ``cfg_data`` and ``config_active``
lost 0.5 to 0.73 ns from the global route estimate to the extracted layout, and
``cfg_data[10]`` went from +0.291 to -0.282 ns. Those paths are deep (about 19 cells
with two fanout trees), and their cells sit on both sides of a strap row of the spine
where upright tracks are scarce, so detailed routing detours them. The top now
repairs setup to 0.75 ns at global routing (a tightening for the top alone, trial run
R20), the commit paths start the route with at least +0.79 ns, and the worst of them
ends at +0.216 ns. The margin check still judges the set-up's 0.20 ns. The timing ECO
found nothing to repair on either level.

The setup margin after global routing is 0.20 ns. It covers what single endpoints lose
in detailed routing on the tile (up to 0.33 ns, on endpoints that started with more
than 1.5 ns), and the gap from nominal to maximum RC is in the estimate's slow corner,
not in the margin. The margins at placement (0.40 ns) and after the clock tree
(0.30 ns) rest on the placement estimate, and all step down to none at sign-off.
