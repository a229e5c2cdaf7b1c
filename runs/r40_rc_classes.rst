R40: where the top's estimate and its routed wires part, for the commit and scan paths
=====================================================================================

Question: a rebuild of Release 1.2 on another machine gave a top whose RC correlation
had one path over 10%, ``u_packet_decoder/head[0]`` to ``u_packet_decoder/cfg_data[13]``
at -10.89% (estimate 5.071 ns, OpenRCX 5.691 ns, total capacitance -0.44%). The commit
paths of the packet decoder and the scan input paths through the spine are the two
classes nearest the limit. What does the detailed router meet that the estimate does
not see, and can the estimate or the placement be made to see it?

Layouts read: R36 (commit 9bdc865, Release 1.2, which R40 rebuilt equal at every stage),
R34 (commit 8ae39c9) and R29 (commit 683954b), each with its own global route database,
its estimate's lengths (``5_1_grt_lengths.tsv``), its routed lengths and OpenRCX at the
nominal rules, all from each run's own correlation check. The other machine's layout
was not at hand.

Tools: ``flow/checks/rc_classes.py`` (``make rc-classes-top``) for the tables below,
and the steps of ``make rc-table-trial-top`` (``flow/checks/estimate_table.tcl``,
``flow/checks/rc_correlation.tcl``, ``flow/checks/rc_correlation.py``) to judge other
layer RC files on each layout's own global route. On R36 the trial steps with the
flow's own table give back the check's figures exactly (-1.11%, worst -9.17%), on
R34 too (-1.61%, 3 over, worst -14.35%) and on R29 (-0.79%, 1 over, -14.75%). The
per-stage path readings come from ``report_checks -fields {cap slew}`` with each
parasitics file, by hand. R29 and R34 were judged with the same steps run by hand
in their own build folders, since their builds predate the make target.

Commit path, read stage by stage (R36)
--------------------------------------

``head[0]`` to ``cfg_data[13]`` is in R36 too: 5.781 ns extracted against 0.568 ns less
estimated, about -9.8%. The check lists one path per endpoint, and in R36 the worst to
``cfg_data[13]`` starts at ``u_pixel_input/slot_copy`` (-7.34%). The path has 18 nets,
and every stage loses a little: the first nine (the head register and its fanout
buffers) 0.12 ns, a chain of five ``sg13g2_buf_2`` fanout buffers, each driving 4 to 8
loads over 190 to 285 um, 0.17 ns, and the five one-fanout nets at its end 0.28 ns.
About 0.08 ns of the total is wire delay at the input pins (more vias than the global
route's), the rest is the drivers' delay at a larger load.

.. list-table:: The nets of the path's second half, R36 (capacitance nominal, wire only)
   :header-rows: 1

   * - Net
     - Pins
     - Estimated um (stubs included)
     - Routed um
     - Estimate fF
     - OpenRCX fF
     - Ratio
     - Coupling share
   * - ``net1996``
     - 5
     - 284.3
     - 275.1
     - 50.63
     - 57.18
     - 0.885
     - 0.53
   * - ``net1995``
     - 5
     - 191.9
     - 193.2
     - 29.73
     - 40.83
     - 0.728
     - 0.53
   * - ``net1994``
     - 5
     - 253.6
     - 236.9
     - 43.44
     - 49.96
     - 0.870
     - 0.56
   * - ``net1993``
     - 7
     - 247.0
     - 240.8
     - 40.76
     - 45.80
     - 0.890
     - 0.41
   * - ``net1992``
     - 9
     - 204.6
     - 204.1
     - 32.58
     - 45.06
     - 0.723
     - 0.56
   * - ``_0142_``
     - 2
     - 67.2
     - 56.5
     - 10.55
     - 12.09
     - 0.872
     - 0.54
   * - ``net4068``
     - 2
     - 141.4
     - 149.4
     - 22.37
     - 30.04
     - 0.745
     - 0.48
   * - ``_0143_``
     - 2
     - 157.6
     - 149.1
     - 25.71
     - 30.19
     - 0.852
     - 0.49
   * - ``_0147_``
     - 2
     - 70.5
     - 66.4
     - 11.79
     - 15.54
     - 0.758
     - 0.63
   * - ``_0032_``
     - 2
     - 112.5
     - 121.1
     - 18.91
     - 24.56
     - 0.770
     - 0.46

Each net routed within -16% to +8% of its estimated length with the stubs in, and
within about +16% of it with the estimate's Metal2 stubs (7.8 um on a two-pin net)
taken out, so the path does not lose by detours. It loses because its wires read
0.20 to 0.234 fF/um in OpenRCX, where the nets of its first half read 0.158 to 0.178:
it runs through the most crowded part of the spine.

Scan input path (R36)
---------------------

``scan_in[0]`` to ``u_tile0/scan_in[0]`` (-9.17%, the worst path of R36) has three long
nets, a port buffer and two ``sg13g2_buf_8`` repeaters up the spine on Metal4. Their
loads at slow read 51.3, 94.8 and 84.7 fF in OpenRCX against 44.8, 75.0 and 69.8 fF
estimated (+15%, +26%, +21%), and the path is only 0.66 ns long, so 0.06 ns is 9%.

The whole level
---------------

``rc-classes-top`` on the three layouts:

.. list-table:: Capacitance per routed um by population, fitted per layer (fF/um), and the set-up's estimate over OpenRCX in total
   :header-rows: 1

   * - Run
     - Population (nets)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Set-up's estimate
   * - R36
     - spine (6,997)
     - 0.1776
     - 0.2021
     - 0.1947
     - 0.1730
     - -2.5%
   * - R36
     - reaching a tile, port or channel (1,259)
     - 0.1812
     - 0.1798
     - 0.1801
     - 0.1843
     - +1.7%
   * - R36
     - clock (782)
     - 0.1982
     - 0.1216
     - 0.1982
     - 0.2006
     - +1.9%
   * - R34
     - spine (6,970)
     - 0.1776
     - 0.2060
     - 0.1938
     - 0.1812
     - -3.3%
   * - R34
     - reaching (1,262)
     - 0.1749
     - 0.1791
     - 0.1750
     - 0.1868
     - +2.0%
   * - R29
     - spine (6,954)
     - 0.1747
     - 0.1999
     - 0.1949
     - 0.1719
     - -1.8%
   * - R29
     - reaching (1,337)
     - 0.1894
     - 0.1792
     - 0.1840
     - 0.1830
     - -0.3%

The set-up's figures for the top are 0.1458, 0.1806, 0.1802 and 0.1907 fF per
estimated um (measured on R22). The spine's nets read 11 to 15% more per um on Metal3
and 6 to 11% more on Metal4 than the nets that reach the tiles through the channels,
where every third track is kept free. Held to the whole level's total, one figure per
layer leaves the spine 1.8 to 3.3% short in capacitance, and every timing path of the
top runs in the spine.

Capacitance per routed um follows the global router's usage around a net, over the
nets of 50 um and more (about 960 a quartile):

.. list-table::
   :header-rows: 1

   * - Run
     - Lowest quartile of usage
     - Second
     - Third
     - Highest
     - Correlation
   * - R36
     - 0.170 (usage 0.32 to 0.66)
     - 0.186
     - 0.197
     - 0.205 (0.87 to 0.98)
     - 0.53
   * - R34
     - 0.169
     - 0.186
     - 0.199
     - 0.207
     - 0.57
   * - R29
     - 0.169
     - 0.185
     - 0.197
     - 0.204
     - 0.55

The global router knows where the wires crowd, and OpenRCX reads the crowding as
coupling. The estimate does not take it: ``estimate_parasitics -global_routing`` has one
capacitance per layer, refuses one per via (``[WARNING EST-0206] -capacitance not
supported for vias``, tried on R36), and counts 3.7 to 3.9 um of Metal2 a pin from each
pin to its GCell's centre, which detailed routing does not lay (section 1 of the
report, every pin count, every layout). The global router kept its 7.2 um GCells when
the database was given a 3.6 um grid before routing (tried on R36's global route
database), and put the stubs on Metal2 also with Metal1 opened to it at no capacity.

The strap rows: mostly upright two-pin spine nets of 40 um or more routed 1.046 times
their Manhattan length where a pin stands within 1.1 um of a TopMetal1 strap's centre,
and 1.021 to 1.031 times further off (R36, 913 nets); in R34 and R29, 1.036 and 1.033
near a strap against 1.023 to 1.033. The via stacks under the straps cost the upright
nets a few percent of length at most, which is not what the commit paths lost.

Tables tried on the three layouts
---------------------------------

Each table was judged on each layout's own global route with the trial steps. A table
that a layout was not routed with shows how that estimate would have read the layout,
not how the layout would have come out.

.. list-table:: Total capacitance, worst path, paths over 10%, worst commit path, worst scan path (R29 / R34 / R36)
   :header-rows: 1

   * - Table
     - Total
     - Worst (over)
     - Commit
     - Scan
   * - The set-up's (R22), as built
     - -0.79 / -1.61 / -1.11%
     - -14.75 (1) / -14.35 (3) / -9.17 (0)
     - -9.36 / -9.98 / -7.34
     - -14.75 / -11.74 / -9.17
   * - All nets refitted on R36, total held
     - +0.23 / -0.48 / -0.01%
     - -13.61 (2) / -12.19 (3) / -9.97 (0)
     - -8.49 / -9.06 / -7.25
     - -13.61 / -10.04 / -6.97
   * - Spine nets fitted on R36, spine total held, floored at the kit's set-up
     - +0.69 / -0.05 / +0.42%
     - -13.72 (2) / -12.31 (3) / -9.91 (0)
     - -8.33 / -8.82 / -7.13
     - -13.72 / -10.19 / -7.29
   * - The same, floored at the top's own table (``layer_rc_spine.tcl`` of
       ``rc-classes-top``)
     - +2.58 / +1.78 / +2.28%
     - -13.21 (1) / -11.99 (2) / -7.51 (0)
     - -7.77 / -8.00 / -6.01
     - -13.21 / -9.78 / -7.28
   * - Spine nets fitted on R36 by least squares, total free
     - +5.98 / +5.20 / +5.72%
     - -12.87 (1) / -9.13 (0) / -9.12 (0)
     - -6.30 / -6.39 / -6.29
     - -12.87 / -7.88 / -4.82
   * - Every figure of the set-up's 3% higher
     - +2.18 / +1.34 / +1.85%
     - -13.72 (1) / -12.87 (3) / -8.03 (0)
     - -8.20 / -8.42 / -6.02
     - -13.72 / -10.52 / -8.03

R29's and R34's other misses are the defects that later commits removed (the fence rule
and the root enables, runs/r31_trials.rst). The spine's fits agree across the layouts
(Metal2 0.150 to 0.157, Metal3 0.175, Metal4 0.191 to 0.192, Metal5 0.168 to 0.170
fF per estimated um, section 5 of the report), so a table fitted on one holds on the
others. But a table that follows the spine with the spine's total held moves the commit
paths by 0.2 to 1.2 points, because their nets are the crowded part of the
spine and the spine's own spread (per net, 10th percentile 0.81 of OpenRCX, median
0.94) stays. Only the tables that raise the spine beyond its own fit move the commit
class further, by 1.1 to 3.6 points: the free least-squares fit breaks the 5% limit on the total
in all three layouts, and the other two (the top's table as a floor, or 3% on every
figure) are picked by their result on the very paths they are judged on. None was taken
into the flow, and the top's estimate is as it was.

Trial T41: less of Metal3 for the global router
-----------------------------------------------

If crowding is the cause, a global route that leaves Metal3 less full should lower the
spine's capacitance per um where the commit nets run. Trial T41 took R41's tree (R36's
layout) and set the top's global route adjustment of Metal3 from 0.3 to 0.5, the
tile's figure, which also reaches placement through its routability mode. It rebuilt
the top from synthesis (``make final-top``, 8 threads, in
``/var/cache/moorhen-hist/t41``), then ran ``check-rc-correlation-top`` and
``rc-classes-top``. Not committed.

- Global route: 938,829 um, 72,811 vias, worst setup +0.49 ns, 7 slew violations at
  the stage's end; detailed routing clean; the ECO found +0.258 ns (R41: +0.511 ns)
  and added the antenna rule's 2 diodes.
- The spine's Metal3 read 0.1932 fF/um (R36: 0.2021) and its total came within -1.4%
  of the estimate (R36: -2.5%); the nets that reach the tiles read 0.1628 on Metal3
  and came out +4.0%; 0.167 to 0.202 fF/um from the lowest to the highest quartile of
  usage.
- The check failed: 3 of 200 paths over, worst -11.39%, all three the west pixel
  inputs (``pix_data0[26]``, ``pix_data0[19]``, ``pix_data1[9]`` into the pixel input
  registers, the 1.4 mm hop through the west channel); total +0.36%; the commit
  class's worst -8.12% (R36: -7.34%), its mean -2.42%; the scan inputs -2.61% at worst.

Less Metal3 in the global route thinned the spine's Metal3 but did not move the commit
class, and it put the west channel's nets out of step with the table. It was not kept.

Result
------

The cause is the crowding that the detailed router meets in the spine, which the global
router knows and the estimate has no term for: per layer one figure, no via term, and
stubs fixed to the GCell. It is held by the estimator of the tool. The commit class's
mean error is -2.6 to -3.0% with a spread of about 3% on each layout, and its worst of
some 88 paths landed at -7.34% (R36), -9.36% (R29), -9.98% (R34) and -10.9% on the other
machine's layout. The miss stands in ``signoff/pending`` with that figure. Tried in the routing: less
of Metal3 for the global router (T41, above), which failed the check on three west
input paths. Not tried: an estimate outside the tool that takes the global router's usage (it would not be the
estimate that the repair uses), and a placement that lowers the spine's crowding, which
the outline and the starting utilization of the specification leave little room for
(the top's global placement already ends short of its routability target).
