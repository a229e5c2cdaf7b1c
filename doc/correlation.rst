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

Results
-------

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

Correlation miss and its fix
----------------------------

The capacitance target is missed by a wide margin and the delay target by 3.4 points.
The layer values themselves are close. On the detailed route's wire lengths (Metal2
223,432 um, Metal3 397,048 um, Metal4 102,950 um, Metal5 258,386 um) they give
149.7 pF, 5.9% under OpenRCX. The excess therefore comes from the shape of the global
route that the estimate follows, not from the layer values.

You can fix it in the technology set-up. The set-up generator would write a layer RC
file of its own with the platform's values scaled by a factor derived by script from
this comparison, and the flow settings would name it in ``LAYER_PARASITICS_FILE`` so
that every stage reads it. With every layer capacitance scaled by 0.854
(159.04 / 186.33), the same comparison gives +0.05% in total capacitance and a mean
delay error of 2.4%, but one path, from ``pix_rst_n`` to the enable of a clock gate,
comes out at -10.3%. The resistances need a factor of their own for that path. The
estimate is pessimistic on the critical paths today, so a lower one takes away slack
that the repair after global routing now builds in. Run ``check-margins`` again after
the change.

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
