R44: an estimate that takes the global router's usage, fitted on R36 and judged on R29, R34, R36 and a new top
===========================================================================================================

Question: the top's RC correlation lost one packet decoder commit path to -10.89% on
another machine's rebuild of Release 1.2, and run R40's reading of the routed wires
(runs/r40_rc_classes.rst) put the cause in crowding: OpenRCX reads more capacitance per
um where the global router filled the GCells, and ``estimate_parasitics
-global_routing`` has one figure per layer. Can the estimate take the global router's
usage, and does a fit made on one layout hold on others?

The model
---------

``flow/scripts/usage_rc.tcl`` scales each net's estimated capacitance by

    a * outside + b * usage + d * channel + c * stub

over the GCells that the net's guides cover on Metal2 to Metal5: ``outside`` is the
share of those GCells outside the channels between the tiles, ``usage`` the mean of the
global router's usage over capacity there (each GCell's figure taken within 0.3 to 1.0)
times that share, ``channel`` the share in the channels, where detailed routing keeps
every third Metal3 and Metal5 track free, and ``stub`` the share of the net's estimated
length that half a GCell (3.6 um) for each pin makes, up to 0.5. The features come from
the global route database and the estimate's own lengths. ``flow/kit/usage_features.tcl``
writes them with the estimate before any scaling, and ``flow/kit/measure_usage_rc.py``
fits the coefficients by least squares on OpenRCX over estimate, weighted by the
estimate's capacitance (``make measure-usage-rc-top``; ``make update-usage-rc-top
RUN=Rnn`` writes the table). Resistance is left as the estimate gives it.

Fits on three layouts
---------------------

Each layout's own global route database, its estimate before scaling (the flow's
layer table) and its OpenRCX extraction at slow, over all its signal nets (9,038 on
R36, 9,015 on R34, 9,079 on R29):

.. list-table::
   :header-rows: 1

   * - Layout
     - outside
     - usage
     - channel
     - stub
   * - R36 (commit 9bdc865)
     - +0.3345
     - +0.9896
     - +1.0023
     - -0.8636
   * - R34 (commit 8ae39c9)
     - +0.3199
     - +1.0055
     - +0.9978
     - -0.8629
   * - R29 (commit 683954b)
     - +0.3307
     - +0.9916
     - +1.0019
     - -0.8590

The three fits agree within 0.016 a coefficient. A net outside the channels at usage
0.67 keeps its estimate (factor 1.0); one at 0.95 gets 1.27 less its stub share, and a
net in a channel keeps its estimate less its stub share. R36's fit is the committed
table, ``flow/moorhen_hist/usage_rc.tsv``.

OpenRCX over estimate by the mean usage of the net's GCells, nets mostly outside the
channels, before the scaling and after it with R36's table (``measure_usage_rc.py
--judge``; on R36 itself the table is its own fit):

.. list-table::
   :header-rows: 1

   * - Usage
     - R36 before, after
     - R34 before, after
     - R29 before, after
   * - 0 to 0.6
     - 0.758, 1.004
     - 0.761, 1.003
     - 0.749, 1.001
   * - 0.6 to 0.7
     - 0.880, 1.002
     - 0.868, 0.996
     - 0.880, 0.997
   * - 0.7 to 0.8
     - 0.969, 0.991
     - 0.975, 0.991
     - 0.979, 0.989
   * - 0.8 to 0.88
     - 1.070, 1.004
     - 1.071, 1.001
     - 1.076, 1.007
   * - 0.88 to 1.0
     - 1.124, 1.001
     - 1.135, 1.003
     - 1.107, 0.997
   * - channels
     - 0.988, 1.002
     - 0.983, 0.996
     - 0.988, 1.001
   * - nets of 10 fF and more, 10th / 50th / 90th percentile
     - 0.784 / 1.036 / 1.244, 0.840 / 1.018 / 1.174
     - 0.793 / 1.044 / 1.252, 0.848 / 1.019 / 1.164
     - 0.786 / 1.040 / 1.235, 0.852 / 1.018 / 1.163

R36's table removes the usage trend on R34 and R29, which it was not fitted on, to
within 1.1% in every bin, and narrows the spread of the larger nets from 0.79 to 1.24
to 0.85 to 1.17. The total over OpenRCX goes to 1.000 on R36, 1.002 on R34 and 1.001
on R29.

Paths, judged on each layout's own global route
-----------------------------------------------

Each layout's stored global route was estimated again with R36's table
(``make rc-table-trial-top RC_TABLE=... USAGE_TABLE=...``, the same steps run by hand
in those runs' build folders) and judged by the correlation check on its own 200
paths. No repair ran, so the layouts are the ones that the layer table alone shaped.
The commit class is the paths ending in the packet decoder (about 88), the scan class
those starting at a ``scan_in`` port.

.. list-table::
   :header-rows: 1

   * - Layout, estimate
     - Total
     - Mean, spread of paths
     - Worst path
     - Over 10%
     - Commit class worst
     - Scan class worst
   * - R36, layer table
     - -1.11%
     - -2.38%, 2.45
     - -9.17%
     - 0
     - -7.34%
     - -9.17%
   * - R36, with usage
     - -0.01%
     - -3.50%, 2.48
     - -9.02%
     - 0
     - -5.88%
     - -9.02%
   * - R34, layer table
     - -1.61%
     - -2.27%, 3.26
     - -14.35%
     - 3
     - -9.98%
     - -11.74%
   * - R34, with usage
     - +0.21%
     - -2.77%, 2.34
     - -10.52%
     - 1
     - -6.17%
     - -10.52%
   * - R29, layer table
     - -0.79%
     - -2.32%, 3.48
     - -14.75%
     - 1
     - -9.36%
     - -14.75%
   * - R29, with usage
     - +0.14%
     - -3.01%, 2.61
     - -14.71%
     - 1
     - -6.78%
     - -14.71%

The commit class's worst moves from -7.3 to -10.0% to -5.9 to -6.8% on the three
layouts, and R34's two root-gate enable paths (-14.35% and -14.08%, whose cause
commit 5ccbd35 removed) come within the limit. The scan class barely moves: R34's
``scan_in[2]`` path goes from -11.74% to -10.52%, and R29's -14.7%, whose cause was the
channel fence that commit 8526f35 changed, stays. The mean of the paths moves from
about -2.3% to -2.8 to -3.5%: the stub term lowers the many short nets of the deep
paths, which OpenRCX does read at about 0.7 of the estimate, and the paths still come
out short on average for reasons that this record does not show.

Other forms that were judged the same way and not kept:

- Usage alone, without the channel and stub terms, fitted on R36: the commit class
  -7.6%, -7.9% and -7.3%, but the pixel input paths through the west channel rose to
  +13.3% on R34 (2 over), because the channel's nets read less than their usage says.
- Usage by layer (four usage coefficients, 0.86 to 1.04): R34 no path over, worst
  -9.47%, R36 worst -9.35%, commit class -5.8 to -6.4%. Within a point of the four
  coefficients on every layout, with three more to fit.
- A Metal2 share term (+0.09 to +0.11 on a net all on Metal2): R34 worst -9.33%, R36
  worst -9.64%. Mixed, and not kept.

Trial R44: the flow with the table, from Release 1.2.1's clock tree
-------------------------------------------------------------------

A copy of R43's tree (commit 38191ff, whose layouts are Release 1.2.1's) with the flow
of commit 3e284d6 rebuilt the top from its clock tree database (the tile's stamps were
brought up to date by hand, since its layout doesn't change; the table came in through
the environment, as the top's settings now name it). In the global route stage the
repair at the stage's end ran on the scaled estimate and resized 3 cells and swapped
pins on 1 (R43: 3 and 2), and the stage ended at +0.72 ns of setup slack on the scaled
estimate (R43: +0.67 ns on the layer table alone). Detailed routing ended with 0
violations and 788,036 um of wire. The timing ECO met timing at its first check (setup
+0.570 ns, hold +0.062 ns) and put diodes on 2 gates for the antenna rule.

``make check-rc-correlation-top rc-classes-top`` on it:

.. code-block:: text

   estimate   estimate_parasitics -global_routing, layer RC .../layer_rc_moorhen_hist.tcl, scaled by the usage table .../usage_rc.tsv
   total net capacitance (pF)                        166.09      165.80    +0.18%      5%  pass
   data path delay (ns), worst of 200 paths           0.800       0.877    -8.79%     10%  pass
   data path delay, mean of magnitudes                                      3.30%
   data path delay, mean                                                   -3.01%
   paths over the limit                                   0
   Worst path: scan_in[3] to u_tile1/scan_in[1].
   Per-net ratio of estimate to OpenRCX over 3963 nets of 10 fF or more: 0.845 (10th percentile), 0.973 (median), 1.154 (90th).

   population     nets  OpenRCX pF  Metal2  Metal3  Metal4  Metal5  set-up total
   spine          6997       99.48  0.1760  0.2023  0.1947  0.1772         -2.4%   with usage -0.6%
   clock           782       13.41  0.1973  0.1240  0.1972  0.2033         +2.0%   with usage +3.4%
   reach          1259       35.14  0.1753  0.1801  0.1785  0.1843         +2.1%   with usage +1.1%

The commit class's worst is -6.20% (89 paths, mean -3.00%), the scan class's -8.79%.
R36 had -7.34% and -9.17%.

Why it holds on other layouts, and what it doesn't fix
------------------------------------------------------

The crowding that the estimate missed is a property of the floorplan, not of one
placement: the spine holds 78% cell area at the global route stage, and every layout
seen fills its GCells the same way (usage quartiles 0.32 to 0.66, 0.66 to 0.80, 0.80 to
0.87 and 0.87 to 0.98 on R36 and R44). The coefficients fitted on three layouts agree
within 0.016, and the one fitted on R36 flattens the usage trend on the other two. The
commit paths cross the spine's most crowded GCells, so they are the ones that the
scaling moves most, by 1.5 to 3.8 points on the layouts above.

The scan input paths are not fixed by it. They are 0.5 to 0.9 ns long and carry one to
three long nets up the spine. On R36's ``scan_in[0]`` path, with the scaling, the three
loads read 0.046, 0.086 and 0.081 pF estimated against 0.051, 0.095 and 0.085 pF
extracted, and the wire into the tile's pin 0.010 ns against 0.018 ns: the long Metal4
and Metal2 runs of those nets read more than their GCells' usage says, and one such
net decides a path this short. The class landed at -8.79% (R44), -9.02% (R36) and
-10.52% (R34) with the scaling, so a layout like R34's would still miss by one scan
path.

Resistance at the corners
-------------------------

Reading the scan path's stages on R44 (its four nets' loads, 0.085, 0.076, 0.093 and
0.115 pF estimated against 0.092, 0.079, 0.102 and 0.100 pF extracted, sum within
0.3%), a third of its 0.077 ns difference is wire delay at the input pins (0.014,
0.012 and 0.021 ns estimated against 0.020, 0.022 and 0.026 ns). The set-up scales the
estimate's capacitance by 1.12 at slow and 0.88 at fast but not its resistance, while
sign-off and the correlation check scale both. R36's stored global routes were
estimated again with the resistance of every layer and via scaled too (a copy of each
level's layer RC file, not committed) and judged as above:

.. list-table::
   :header-rows: 1

   * - Level, estimate
     - Total
     - Mean, spread
     - Worst path
   * - Tile, the set-up's
     - -0.06%
     - -2.41%, 1.93
     - -9.72%
   * - Tile, resistance scaled
     - -0.06%
     - -2.33%, 1.95
     - -9.66%
   * - Top, with usage
     - -0.01%
     - -3.50%, 2.48
     - -9.02%
   * - Top, with usage and resistance scaled
     - -0.01%
     - -3.26%, 2.56
     - -8.51% (scan class -8.37%)

The resistance moves the mean by 0.1 to 0.25 points, so it is not what leaves the paths
about 2.4 to 3.5% short on average. The change was not made, since it rewrites the
set-up and every layout of both levels.
