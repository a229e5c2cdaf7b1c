Parasitics correlation and global route margins
===============================================

Before extraction, every repair step of the flow times ``hist_tile`` with parasitics
that it estimates from the layout, and the technology set-up adds setup and hold
margins at each stage to cover the difference from extracted parasitics. The
Moorhen-HIST specification, section Flow bring-up, holds that set-up to two measured
results on the routed tile:

- The per-layer RC used before extraction agrees with OpenRCX within 5% in total net
  capacitance and within 10% in delay on the 200 worst paths.
- No endpoint that meets its margin after global routing fails after detailed routing
  and extraction.

Running the checks
------------------

Both checks read the tile's ORFS results
(``build/hist_tile/results/ihp-sg13g2/hist_tile/base``) and write under
``build/correlation``. They depend on the routed tile (``final-tile``), which make
builds first when it is out of date.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Output
     - Run time
   * - ``check-rc-correlation``
     - Extracts ``6_final.odb`` with OpenRCX, estimates it from its global route
       guides, and compares the two
     - ``rc/rc_correlation.txt``, ``rc/rc_paths.csv``
     - 21 s
   * - ``check-margins``
     - Times ``5_1_grt.odb`` with the estimate and ``6_final.odb`` with the
       extracted SPEF, setup at slow and hold at fast, one session each
     - ``margins/margin_table.txt``, ``margins/margin_endpoints.csv``
     - 36 s, or 26 s after ``check-rc-correlation``
   * - ``check-rc-correlation-broken``
     - Compares an estimate whose layer capacitances are scaled by 1.5, and passes
       only when the comparison fails on capacitance
     - ``rc_broken/``
     - 9 s after ``check-rc-correlation``
   * - ``check-margins-broken``
     - Runs the margin comparison on doctored slack tables, and passes only when it
       fails on one setup and one hold endpoint
     - ``margins_broken/``
     - under 1 s

Run times are for ``NUM_CORES=4``. Each check prints its table, ends with ``PASS`` or
with one ``FAIL`` line for each missed result, and exits with 1 on a miss and 2 when it
can't run (a missing file, an unread line, nets or endpoints that don't match). The
OpenROAD sessions stop the target on any Tcl error.

Parasitics correlation
----------------------

Estimate
~~~~~~~~

The flow estimates parasitics in two ways. Up to the clock tree, ``estimate_parasitics
-placement`` takes the average ``set_wire_rc`` values. From global routing on,
``estimate_parasitics -global_routing`` takes the routed guides with the ``set_layer_rc``
value of each layer, and the flow's repair after global routing, its margin and its
last timing before extraction all rest on it. That global route estimate is therefore
the RC used before extraction, and it is the one measured. ORFS reads the layer values
from ``LAYER_PARASITICS_FILE``, or from the platform's ``setRC.tcl`` when none is
given. The flow settings give none, so the platform's file is measured, and
``rc_correlation.py`` refuses to run on it if the flow settings ever name another.

The estimate is made on ``6_final.odb``, not on ``5_1_grt.odb``. The final database
keeps the guides of global routing, and both databases have the same 22,270 nets,
22,138 of them with guides, and the same 21,958 cells besides fill. The estimate on
the final database is therefore the one that the flow made after global routing, on
exactly the netlist that OpenRCX extracts, so that nets and paths match one to one.

Extraction
~~~~~~~~~~

OpenRCX extracts ``6_final.odb`` with the platform's ``rcx_patterns.rules`` in one
process corner, as the ORFS final report does. The rules hold a single model, so the
same SPEF serves every Liberty corner.

Comparison
~~~~~~~~~~

Total net capacitance is the sum of the ``*D_NET`` totals over the 22,138 nets of each
SPEF. Both leave pin capacitance out, and the OpenRCX totals include coupling
capacitance.

Delay is compared on the 200 worst late paths (setup and recovery checks) at the slow
corner with extracted parasitics. The session with the estimate times each of them
again from the same launching pin to the same endpoint. The figure compared is the
data path delay, from the arrival at the launching clock pin (or at the input port) to
the arrival at the endpoint, so clock-to-output is in and the clock tree and input
delays are out. Every one of the 200 paths must be within 10%, and the mean is
reported beside the worst.

Both sessions read the committed constraints (``flow/scripts/flow_constraints.tcl`` on
``flow/hist_tile/func.sdc``) with ``::clock_tree_built`` set, so that the port budgets
count from the registers' mean clock arrival, as after the clock tree in the flow. The
parasitics are loaded before the constraints and again after them, because the port
budgets pick their reference register from the timing at read time and a load set
after the parasitics is timed wrongly.

Global route margins
--------------------

Each endpoint's worst slack is taken from four OpenROAD sessions, each with one
corner, because OpenSTA mixes corners in a session that holds several.

.. list-table::
   :header-rows: 1

   * - Check
     - Liberty
     - After global routing
     - Final
   * - Setup
     - ``sg13g2_stdcell_slow_1p08V_125C``, SRAM ``slow_1p08V_125C``
     - ``5_1_grt.odb``, global route estimate
     - ``6_final.odb``, OpenRCX SPEF
   * - Hold
     - ``sg13g2_stdcell_fast_1p32V_m40C``, SRAM ``fast_1p32V_m55C``
     - ``5_1_grt.odb``, global route estimate
     - ``6_final.odb``, OpenRCX SPEF

The standard cells have no fast view at -55 C in the kit, so the fast corner pairs
their -40 C view with the SRAM's -55 C view, as the flow does. The margins are read
from the generated technology set-up (``SETUP_MARGIN_GRT``, ``HOLD_MARGIN_GRT``). An
endpoint fails the check when its global route slack is at least its margin and its
final slack is negative. Endpoints are matched by pin name, and an endpoint of global
routing that is missing from the final layout stops the check. The table groups the
endpoints by their global route slack in steps of the margin, and the move is the
final slack less the global route slack.

Results with the kit's layer RC
--------------------------------

The figures come from the tile database of the tile's sign-off (runs R05 and R07,
flow of commit bd18d4f, ``5_1_grt.odb`` and ``6_final.odb`` written on 2026-12-25),
measured with these checks on commit c9b2f27.

.. list-table:: Parasitics correlation, slow corner
   :header-rows: 1

   * - Figure
     - Estimate
     - OpenRCX
     - Error
     - Target
     - Result
   * - Total net capacitance
     - 186.33 pF
     - 159.04 pF
     - +17.16%
     - 5%
     - missed
   * - Data path delay, worst of 200 paths
     - 6.344 ns
     - 5.594 ns
     - +13.41%
     - 10%
     - missed, 11 paths over
   * - Data path delay, mean over 200 paths
     -
     -
     - +4.42% (4.72% in magnitude)
     -
     -

The worst path runs from ``config_registers/second_matrix[1]`` to
``g_lane[0].matrix/second_product[17]``, and the 11 paths over 10% are all colour
matrix products. The estimate is high on them, so it is pessimistic there: their slack
is 0.46 to 0.66 ns lower with the estimate than with OpenRCX. Over the 5,021 nets of
10 fF or more the ratio of estimate to OpenRCX has a median of 1.118, with 0.523 and
1.443 at the 10th and 90th percentiles.

.. list-table:: Global route margins
   :header-rows: 1

   * - Global route slack
     - Endpoints
     - Final slack < 0
     - Worst move
     - Mean move
     - Worst final slack
   * - Setup, 0.00 to 0.10 ns
     - 5
     - 0
     - +0.235 ns
     - +0.409 ns
     - +0.332 ns
   * - Setup, 0.10 to 0.20 ns
     - 38
     - 0
     - +0.226 ns
     - +0.398 ns
     - +0.357 ns
   * - Setup, 0.20 to 0.50 ns
     - 112
     - 0
     - -0.093 ns
     - +0.297 ns
     - +0.371 ns
   * - Setup, 0.50 to 1.00 ns
     - 286
     - 0
     - -0.202 ns
     - +0.235 ns
     - +0.424 ns
   * - Setup, 1.00 ns or more
     - 4,723
     - 0
     - -0.630 ns
     - +0.054 ns
     - +0.959 ns
   * - Hold, 0.06 to 0.12 ns
     - 237
     - 0
     - -0.076 ns
     - +0.004 ns
     - +0.030 ns
   * - Hold, 0.12 to 0.30 ns
     - 2,742
     - 0
     - -0.087 ns
     - -0.005 ns
     - +0.060 ns
   * - Hold, 0.30 to 0.60 ns
     - 1,492
     - 0
     - -0.111 ns
     - -0.015 ns
     - +0.226 ns
   * - Hold, 0.60 ns or more
     - 2,820
     - 0
     - -0.153 ns
     - -0.056 ns
     - +0.489 ns

Of 5,164 setup endpoints, 5 were under the 0.10 ns margin after global routing and
none were negative. Every hold endpoint of 7,291 met the 0.06 ns margin. No endpoint
that met its margin fails after detailed routing and extraction, so the margin result
is met. Empty buckets are left out of the table.

Note that hold slack moves by as much as -0.087 ns on endpoints that had 0.12 to 0.30 ns
after global routing, which is more than the 0.06 ns margin. The check holds because
the endpoints that move most start well above the margin, and the worst final hold
slack is +0.030 ns.

Sign-off extracts the slow corner with maximum RC and the fast corner with minimum RC,
so its slacks on the same database are lower than these: +0.102 ns setup and +0.026 ns
hold in run R07, against +0.332 ns and +0.030 ns here. It found no failing endpoint at
either corner. Its report gives 178.12 pF of wire capacitance at the slow corner, 4.6%
under the estimate, and 159.04 pF at the typical corner, the same as this extraction.

Correlation miss with the kit's values
--------------------------------------

With the kit's layer RC the capacitance target was missed by a wide margin and the delay
target by 3.4 points. The layer values themselves are close. On the detailed route's
wire lengths (Metal2 223,432 um, Metal3 397,048 um, Metal4 102,950 um, Metal5
258,386 um) they give 149.7 pF, 5.9% under OpenRCX. Most of the excess therefore comes
from the shape of the global route that the estimate follows, with 433,047 um of Metal2
in the guides against 223,432 um routed. The calibrated layer RC below fixes it, and
the flow uses it from run R14 on.

Bad inputs
----------

``tests/cases/correlation/layer_rc_scaled.tcl`` reads the flow's layer RC file with
every layer capacitance 1.5 times its value. The comparison then gives +75.74% in
capacitance and 200 paths over 10% in delay, and fails.

``tests/cases/correlation/setup_global_route.tsv``, ``setup_final.tsv``,
``hold_global_route.tsv`` and ``hold_final.tsv`` hold four endpoints of each check. One
setup endpoint goes from +0.121 ns to -0.035 ns and one hold endpoint from +0.064 ns to
-0.012 ns, and both fail. A second endpoint of each goes negative from under its margin
and must not fail.

Because the tile's own correlation already misses, the scaled layer RC shows only that
the comparison fails on a bad estimate, not that it tells one from a good one.

Calibrated layer RC
-------------------

The technology set-up can replace the kit's layer RC with one fitted to OpenRCX on the
routed tile. Given ``--layer-rc-factors``, ``flow/kit/make_setup.py`` multiplies the
capacitance and resistance of each layer and via in the kit's ``setRC.tcl`` by its
factor in ``flow/kit/layer_rc_factors.tsv``, writes the result as ``layer_rc.tcl``
beside ``setup.mk``, and names it there in ``LAYER_PARASITICS_FILE``. ORFS sources that
file in every stage in place of the kit's (``load.tcl`` and ``open.tcl``), so the
project's own scripts that run inside ORFS read it too. The ``set_wire_rc`` values of
the placement estimate are copied unchanged, so placement and the clock tree are timed
as before. Note that ORFS detailed placement sources the kit's file directly, which is
harmless because it does no timing.

The same option sets two more things that the fitted values call for:

- The layer capacitance of the slow corner is 1.12 times and that of the fast corner
  0.88 times the fitted values. These are the ratios of sign-off's extraction at those
  corners to nominal on the tile (178.12 pF and 139.95 pF against 159.04 pF in run
  R07). Sessions without the flow's corners, such as the correlation and margin checks,
  keep the fitted values.
- The setup margin after global routing is 0.20 ns instead of 0.10 ns.

Without the option the generator writes exactly the set-up that it wrote before, and
the flow reads the kit's layer RC.

Fitting the factors
~~~~~~~~~~~~~~~~~~~

``flow/kit/fit_layer_rc.py`` estimates the routed tile from its global route guides
once with the kit's values, and once for each layer and via with every other value at
a millionth of its own. The estimate is linear in these values, so each run gives the
part of every net's capacitance and resistance that one layer or via carries, and the
parts add up to the whole estimate. The script then fits one capacitance and one
resistance factor per layer to the OpenRCX totals of the 22,138 nets by least squares,
with the total held to that of OpenRCX. The vias share one resistance factor, because
the estimate can't tell them apart. Metal1 and the top vias carry no part of the tile's
estimate and keep the kit's values.

The factors are committed as a generated table rather than derived at build time. The
fit needs a routed tile, and the routed tile needs the set-up, so a build-time fit would
make every build depend on an earlier one instead of on committed files. The set-up
generator reads only the table and the kit. ``make fit-layer-rc`` writes the table again
from the tile in ``BUILD`` and the SPEF of ``check-rc-correlation``. Fit again when the
kit's RC, the extraction rules, the routing layers or the tile's floorplan change.

The committed factors come from the tile database of runs R05 and R07.

.. list-table:: Layer RC factors
   :header-rows: 1

   * - Layer
     - Share of estimated capacitance
     - Capacitance factor
     - Share of estimated resistance
     - Resistance factor
     - Fitted values per um
   * - Metal2
     - 39.3%
     - 0.460
     - 47.4%
     - 0.229
     - 0.0777 fF, 0.581 ohm
   * - Metal3
     - 39.3%
     - 0.877
     - 26.7%
     - 0.387
     - 0.160 fF, 0.597 ohm
   * - Metal4
     - 9.4%
     - 0.872
     - 2.9%
     - 1.010
     - 0.145 fF, 0.638 ohm
   * - Metal5
     - 12.0%
     - 2.052
     - 7.7%
     - 0.912
     - 0.176 fF, 0.624 ohm
   * - Via1 to Via4
     -
     -
     - 15.4%
     - 6.745
     - 13.5 ohm per via

Three things drive the factors. The guides hold 433,047 um of Metal2 against
223,432 um in the detailed route, while Metal3 to Metal5 are within 2% of the route, so
the Metal2 factor mostly removes guide length. The extraction rules give Metal5 about
the capacitance of Metal2 to Metal4, but the kit gives it half of theirs, which the fit
doubles. The kit's resistances differ by a factor of four between Metal2 and Metal4
where the rules have one sheet resistance, and its vias have 2 ohm against 20 ohm in
the technology LEF. After the fit every layer has 0.58 to 0.64 ohm/um.

The resistance factors hardly move the 200 paths. With the capacitance factors alone,
the worst path and the mean error come out within 0.1 point of the full fit. The path
from ``pix_rst_n`` to the enable of ``g_word_gate[5]`` that one common factor of 0.854
put at -10.3% comes to -1.1% with the layer factors.

The calibrated set-up in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Makefile writes the technology set-up with ``--layer-rc-factors``, so every run of
both levels uses the fitted layer RC. The factor table and the kit's ``setRC.tcl`` are
inputs of the set-up, and the generated ``layer_rc.tcl`` is an input of every stage, so
a change to either runs the flow again. ``check-rc-correlation`` and ``check-margins``
measure the set-up's ``layer_rc.tcl`` and its margins. ``make fit-layer-rc`` fits the
factors again on the current routed tile and rewrites the table.

Trial runs
~~~~~~~~~~

Four trial runs took the whole tile flow from synthesis with the fitted factors above,
each in its own build folder under ``build/rc_trial`` with 4 threads. They ran on
commits e03313b to 2320c0d, between which the tile's flow did not change. T4 has the
set-up that ``--layer-rc-factors`` writes, and T1 to T3 had parts of it. They are
trials only. Sign-off was not run on any of them.

.. list-table:: Trial runs
   :header-rows: 1

   * - Trial
     - Layer RC
     - Setup margin after global routing
     - Flow run time
   * - T1
     - Fitted values at every corner
     - 0.10 ns
     - 19 min 56 s
   * - T2
     - Fitted values at every corner
     - 0.30 ns
     - 18 min 29 s
   * - T3
     - Fitted values, scaled at slow and fast
     - 0.10 ns
     - 22 min 30 s
   * - T4
     - Fitted values, scaled at slow and fast
     - 0.20 ns
     - 17 min 36 s

T2 and T4 took their margin as ``SETUP_MARGIN_GRT`` on the command line. Detailed
routing takes most of each run (11 to 15 min), and every trial ended it with no
violation. On a trial, ``check-rc-correlation`` took 18 to 39 s and ``check-margins``
25 to 64 s after it, depending on the load of the machine. The fit takes 20 s and the
set-up under 1 s.

.. list-table:: Parasitics correlation with the fitted layer RC
   :header-rows: 1

   * - Figure
     - R05 tile, kit RC
     - R05 tile, fitted
     - T1
     - T2
     - T3
     - T4
     - Target
   * - Total net capacitance
     - +17.16%
     - +0.00%
     - -0.02%
     - -0.29%
     - -0.05%
     - -0.31%
     - 5%
   * - Worst of 200 paths
     - +13.41%
     - -3.84%
     - -4.81%
     - -5.48%
     - -4.37%
     - -4.95%
     - 10%
   * - Mean of magnitudes
     - 4.72%
     - 1.03%
     - 1.23%
     - 2.45%
     - 1.40%
     - 2.34%
     -
   * - Paths over 10%
     - 11
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The factors were fitted on the R05 tile, so its total is met by construction. Each
trial was routed with the fitted RC and differs from that tile, and both correlation
results are met on every one of them. With the fitted RC,
``check-rc-correlation-broken`` (every capacitance 1.5 times) gives about +50% and 188
or more paths over 10% on T1 and T3, so the pair of checks now tells a good estimate
from a bad one.

``check-margins`` passed on every trial. No setup endpoint was under 0.20 ns after
global routing in the estimate of the check, and the worst moves to the final layout
were -0.272 to -0.297 ns in setup and -0.059 to -0.127 ns in hold, none on an endpoint
that failed. T4 also passes with its own margin of 0.20 ns.

.. list-table:: Worst slack of the tile at each stage (ns)
   :header-rows: 1

   * - Stage and view
     - R05 and R07
     - T1
     - T2
     - T3
     - T4
   * - Global route, setup at slow, flow's estimate
     - +0.013
     - +0.205
     - +0.289
     - +0.103
     - +0.174
   * - Global route, hold at fast, flow's estimate
     - +0.060
     - +0.061
     - +0.060
     - +0.062
     - +0.060
   * - Final, setup at slow, OpenRCX
     - +0.332
     - +0.229
     - +0.194
     - +0.238
     - +0.306
   * - Final, hold at fast, OpenRCX
     - +0.030
     - +0.061
     - +0.033
     - +0.064
     - +0.033
   * - Final, setup at slow, OpenRCX capacitance x1.12
     - +0.102
     - -0.010
     - -0.072
     - +0.035
     - +0.094
   * - Final, hold at fast, OpenRCX capacitance x0.88
     - +0.026
     - +0.047
     - +0.023
     - +0.064
     - +0.023
   * - Design area (um2)
     - 714,126
     - 712,965
     - 713,331
     - 713,081
     - 713,970

The global route figures are those of the flow's own report after repair, in which T3
and T4 time the slow corner with 1.12 times the capacitance. The repair log of R05
gives +0.019 ns before hold repair. The last two slack rows scale the OpenRCX
capacitance as sign-off's extraction does at those corners. On the R05 tile they give
exactly the +0.102 ns and +0.026 ns of sign-off in run R07, so they stand in for
sign-off on the trials, as estimates only.

The first tile built with it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R14 built the tile from synthesis with the calibrated set-up (8 threads). Its
routed database is a new layout, not the one that the factors were fitted on.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 tile
     - Target
   * - Total net capacitance, estimate against OpenRCX
     - 159.03 against 159.53 pF, -0.31%
     - 5%
   * - Data path delay, worst of 200 paths
     - -4.95% (``config_registers/bin_shift[1]``, a recovery check)
     - 10%
   * - Data path delay, mean of magnitudes
     - 2.34%
     -
   * - Setup endpoints that met 0.20 ns after global routing and fail after extraction
     - 0 of 5,164 (worst move -0.272 ns, worst final +0.306 ns)
     - 0
   * - Hold endpoints that met 0.06 ns after global routing and fail after extraction
     - 0 of 7,291 (worst move -0.059 ns, worst final +0.033 ns)
     - 0

Margins and sign-off
~~~~~~~~~~~~~~~~~~~~

The fitted layer RC is not a tightening. It lowers the estimated capacitance by 15% on
the tile, to nominal OpenRCX, which is 11% under sign-off's extraction at slow, where
the kit's values were 4.6% over it. Only the Metal5 capacitance and the resistances go
up. With the kit's values, that excess covered two things that no margin named. One
is the gap from nominal to maximum RC, about 0.2 to 0.25 ns on the worst endpoints. The
other is what single endpoints lose in detailed routing against the estimate, which
reached 0.16 to 0.29 ns on the endpoints near the worst in the trials, while on the R05
tile every one of them gained. With the fitted values alone and the margin of 0.10 ns,
T1 ends 0.010 ns short in sign-off's view.

A larger margin alone does not put it back. In T2 the repair after global routing
reached +0.289 ns of its 0.30 ns, but the bank update loop endpoint ``sum_value[0]``
had +0.326 ns there and was left alone. It then lost 0.132 ns in detailed routing and
0.266 ns more at maximum RC, and ends at -0.072 ns.

The calibrated set-up therefore covers the gap to sign-off's maximum RC at slow in
the estimate and not in a margin. Its slow corner is timed with the capacitance of
sign-off's extraction from global routing on, so the setup margin there only has to
cover the loss in detailed routing. It rises from 0.10 ns to 0.20 ns for that, which
was enough on T4, where the endpoints near the worst lost up to 0.16 ns. The margins at
placement (0.40 ns) and the clock tree (0.30 ns) rest on the placement
estimate, which is unchanged, and still step down to none at sign-off. Hold is timed
at fast with 0.88 times the fitted capacitance, as sign-off extracts it, so the hold
margins stay as they are. The slew and capacitance repairs see the scaled capacitance
at slow too, and their margins of 20% stay.

Each set-up was run once. T3 and T4 differ only in the margin, and the estimated
sign-off slack rose from +0.035 ns to +0.094 ns with it, against +0.102 ns with the
kit's values. Hold in sign-off's view is +0.023 ns on T4 against +0.026 ns. One run of
a set-up is little evidence for a margin, so confirm the 0.20 ns with sign-off on the
first calibrated tile.
