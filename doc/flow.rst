Moorhen-HIST flow guide
=======================

The Moorhen-HIST flow takes a block from SystemVerilog to a signed-off layout on IHP
SG13G2. It runs OpenROAD-flow-scripts (ORFS) from the project's Makefile, with a
technology set-up that a script generates from the installed kit, settings and Tcl
hooks for each level of the hierarchy, and the project's own checks of the targets
that the sign-off command does not measure. Moorhen-HIST was brought up on it as two
levels, the tile ``hist_tile`` and the top ``moorhen_hist``. This guide tells you how
to take your own block through it.

Build and stages
----------------

Every stage of a level is a make target, and each one runs again only when the
content of its inputs changes (``flow/scripts/stamp.py`` hashes the files and the
settings into ``build/LEVEL/stamps/``). Dates are never compared, so a fresh checkout
or a touched file does not start a run. ``build`` may be a link to a cache folder, and
the flow runs with ``NUM_CORES`` threads (8 by default). Keep the thread count fixed,
because the placer and the router give the same result only at the same count.

.. list-table::
   :header-rows: 1

   * - Target (tile, top)
     - ORFS steps
     - Result in ``build/LEVEL/``
   * - ``synth-tile``, ``synth-top``
     - ``do-yosys-canonicalize``, ``do-yosys``, ``do-1_synth`` and the project's
       synthesis report
     - ``synth.v``
   * - ``floorplan-tile``, ``floorplan-top``
     - ``do-floorplan``: die, macros, tap cells, scan flops, power grid
     - ``floorplan.odb``
   * - ``place-tile``, ``place-top``
     - ``do-place``, with scan stitching after global placement
     - ``placed.odb``
   * - ``cts-tile``, ``cts-top``
     - ``do-cts``, with the project's repair after the tree
     - ``cts.odb``
   * - ``grt-tile``, ``grt-top``
     - ``do-5_1_grt`` alone, to judge a change before detailed routing
     - ``global_route.odb``
   * - ``route-tile``, ``route-top``
     - ``do-route``
     - ``routed.odb``
   * - ``final-tile``, ``final-top``
     - ``do-finish``, ``do-gds``
     - ``final.odb``, ``final.gds``, ``final.v``, ``final.sdc``
   * - ``views-tile``
     - ``block_views.tcl``, one corner a session
     - ``views/hist_tile.lef`` and one Liberty per corner, read by the top
   * - ``handoff``
     - ``level_views.tcl`` on each level's final database
     - ``build/handoff/LEVEL/``

The top is built against the tile's views, so ``final-top`` needs ``views-tile``, and
``make all`` builds both levels from committed files. Timing reports of a stage are
``timing-tile``, ``cts-timing-tile`` and ``grt-timing-tile`` (and the same for the
top), and ``picture-tile`` and ``final-picture-tile`` draw the placed and the final
layout.

Rebuilding exactly
------------------

A release is its stage databases, and an ECO on it must start from them. The flow's
settings, hooks and the ORFS scripts that it runs were read for anything that depends
on the machine, the time or the folder. Every OpenROAD step runs at ``NUM_CORES``
threads, the one file listing (ORFS's search for a stage's SDC) and the stamps' input
lists are sorted, no step has a time limit, and no database holds a folder path. Two
stamps did hold one up to commit fa32d4b (Release 1.2.1): the set-up named its layer RC file by its full
path, and the top's settings named the tile's views by theirs, so a build folder that
moved ran every stage again, with the same databases. Both are now named from the build
folder, and a moved build folder runs nothing again. That reading missed one order
taken from memory addresses, in the scan hook, which runs R47 and R48 found (below); it
was fixed in commit 2989533.

``make fingerprints`` writes, for each level, the
SHA-256 of the DEF that OpenROAD writes from each stage database (``1_synth`` to
``6_final`` and the ECO's ``6_final``), with component, net, pin and wire figures
(``flow/scripts/fingerprint.py``, into ``build/fingerprints/``). The release's own
tables are committed in ``runs/fingerprints/``, and ``make check-fingerprints``
compares a rebuild with them, stage by stage, and fails on the first stage that
differs, naming it. Run it before any ECO on a release:

.. code-block:: console

   make all check-fingerprints NUM_CORES=8

What was measured on this machine (runs/r40_rebuild.rst):

- Two fresh clones in two folders, R36 of commit 9bdc865 and R40 of commit 02489e5,
  which changes no layout input, gave the same database at every stage of both levels:
  the same ORFS sha1 of each ``.odb`` and the same fingerprint.
- The top's global placement from R40's ``3_2_place_iop.odb`` gave the same database
  at 1, 2, 4, 7, 8 and 15 threads, on all cores, on two, on one, and with the C
  library's FMA, AVX2 and AVX-512 code paths switched off
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F,...``).

A rebuild of Release 1.2 on another machine of the same kind gave the tile's layout
exactly and a different top: its global placement ended at the same iteration, 974,
with 462,256.7 um of wire against R36's 462,526.3 um, so the top differed there or
before. No stage figure of the earlier top stages and no database of that rebuild is
at hand, so the first stage that differed there, and whether its inputs were equal,
could not be shown. The flow defect below, an order taken from memory addresses, fits
it, and nothing in the flow that depends on the host was found.

Runs R47 and R48, rebuilds of Release 1.2.2 on this machine (runs/r47_rebuild.rst),
parted the same way, and there the cause could be read. The top's ``2_floorplan.odb``,
its SDC, its netlist and the tile's views were the same bytes as the release's. Global
placement without the pins (``3_1_place_gp_skip_io``) wrote a database with the same
DEF and the same value of every attribute that OpenDB shows, but 36 other bytes
different, and global placement (``3_3_place_gp``), which repeats exactly from the same
bytes, read them. The step's log showed why: the project's scan hook
(``flow/scripts/scan_stitch.tcl``) removed the scan outputs' tie cells in another order,
because it sorted their nets by their Tcl handles, whose text is a memory address, and
the database keeps the order in which objects were destroyed. The hook now removes them
in the order of the nets' names (commit 2989533), and the step then writes the same
bytes every time. That order is not the release's for the tile, so the fix changes the
layouts of both levels from placement on.

Treat a rebuild as a new layout until ``check-fingerprints`` passes on it. When it
fails, its first failing stage, with the fingerprint of every stage before it equal, is
where the builds parted; when that is ``3_3_place_gp``, compare the sha1 of
``3_1_place_gp_skip_io.odb`` that the ORFS log of that step prints. A flow hook must not
take an order from object handles, hashes or file listings: sort by name or by a
figure of the object.

Technology set-up
-----------------

``make kit`` runs ``flow/kit/make_setup.py`` on the installed kit and writes
``build/kit/setup.mk``, which ``flow/common.mk`` includes in every stage of every
level, with ``build/kit/setup.rst`` (the table below) and ``build/kit/layer_rc.tcl``.
The generator reads only the platform's ``config.mk``, its ``setRC.tcl``, the slow
standard-cell Liberty, the standard-cell LEF and the committed layer RC table
``flow/kit/layer_rc.tsv``. Each of these is an input of the set-up, so a
change to the kit or to the table writes the set-up again and runs every stage after
it. No file of the kit is copied into the repository.

The generator picks cells by what the Liberty and the LEF say of them, not by name.

- The don't-use list keeps the platform's list and adds tri-state drivers, the scan
  flop with asynchronous set (no plain flop maps to it) and the scan twin of every
  barred flop. Liberty's own ``dont_use`` flags stay as they are.
- The tie cells are the single-pin cells whose function is 1 and 0, and the fill
  cells are those marked ``is_filler_cell`` with LEF class ``CORE SPACER``. Decap
  cells are left out of the fill list.
- The clock tree buffers are the buffers between the weakest and the strongest
  driver, the cluster size is the library's ``default_max_fanout`` (at most 8), and
  the root wire is repeated every 100 um.
- The hold buffers are the delay cells and the two weakest drivers.
- The setup and hold margins are set for each stage and step down to none at
  sign-off. The generator stops when a margin grows towards sign-off or the last one
  is not zero.

.. generated: setup

.. list-table:: Generated technology set-up
   :header-rows: 1
   :widths: 20 50 30

   * - Item
     - Value
     - Reason
   * - don't use
     - ``sg13g2_lgcp_1`` ``sg13g2_sighold`` ``sg13g2_slgcp_1`` ``sg13g2_dfrbp_2``
     - platform list
   * - don't use
     - ``sg13g2_ebufn_2`` ``sg13g2_ebufn_4`` ``sg13g2_ebufn_8`` ``sg13g2_einvn_2`` ``sg13g2_einvn_4`` ``sg13g2_einvn_8``
     - tri-state output
   * - don't use
     - ``sg13g2_sdfbbp_1``
     - scan flop with asynchronous set, no plain twin in use
   * - don't use
     - ``sg13g2_sdfrbp_2``
     - scan twin of sg13g2_dfrbp_2
   * - don't use
     - ``sg13g2_antennanp`` ``sg13g2_decap_4`` ``sg13g2_decap_8`` ``sg13g2_fill_1`` ``sg13g2_fill_2`` ``sg13g2_fill_4`` ``sg13g2_fill_8`` ``sg13g2_lgcp_1`` ``sg13g2_sdfbbp_1`` ``sg13g2_sighold`` ``sg13g2_slgcp_1``
     - Liberty's own flag, kept
   * - tie
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - single-pin cells with function 1 and 0
   * - fill
     - ``sg13g2_fill_1`` ``sg13g2_fill_2`` ``sg13g2_fill_4`` ``sg13g2_fill_8``
     - is_filler_cell, LEF class CORE SPACER
   * - not fill
     - ``sg13g2_decap_4`` ``sg13g2_decap_8``
     - is_decap_cell
   * - clock tree buffers
     - ``sg13g2_buf_2`` ``sg13g2_buf_4`` ``sg13g2_buf_8``
     - drivers between the weakest and the strongest
   * - clock tree cluster
     - 8
     - default_max_fanout 8
   * - clock tree buffer distance
     - 100 um
     - root wire repeaters
   * - hold buffers
     - ``sg13g2_dlygate4sd1_1`` ``sg13g2_dlygate4sd2_1`` ``sg13g2_dlygate4sd3_1`` ``sg13g2_buf_1`` ``sg13g2_buf_2``
     - delay cells and the two weakest drivers
   * - margin at place
     - setup 0.40 ns, no hold repair
     - steps down to none at sign-off
   * - margin at cts
     - setup 0.30 ns, hold 0.08 ns
     - steps down to none at sign-off
   * - margin at grt
     - setup 0.20 ns, hold 0.06 ns
     - steps down to none at sign-off
   * - margin at final
     - setup 0.00 ns, hold 0.00 ns
     - steps down to none at sign-off

.. end generated: setup

The table above is the set-up in the build folder when the tables were written.

The don't-use list, the cell lists and the margins only remove cells from the kit's
choice or add margin to its timing. The per-layer RC of the estimate after global
routing is the exception. The generator writes ``layer_rc.tcl`` from the kit's
``setRC.tcl`` with the resistance and capacitance of each routing layer and via taken
from ``flow/kit/layer_rc.tsv``, which is measured against OpenRCX on the routed tile
and so is neither a removal nor a tightening. The set-up covers the gap to sign-off
by timing the slow corner with 1.12 times and the fast corner with 0.88 times that
capacitance, as sign-off extracts them, and by a setup margin of 0.20 ns after global
routing instead of 0.10 ns. ORFS sources ``layer_rc.tcl`` through
``LAYER_PARASITICS_FILE`` in every stage. The table, its measurement and the reasons
for each step are in the Moorhen-HIST parasitics correlation document.

A level can add to the set-up in its own settings, and only to tighten it:

- The top reads a layer RC table of its own (``flow/moorhen_hist/layer_rc.tsv``),
  measured on the routed top by the same method. Its buses run side by side through
  the spine, and OpenRCX gives them 9 to 24% more capacitance per um than the tile's
  wires. The generator writes it as ``layer_rc_moorhen_hist.tcl`` and stops if any
  value is below the set-up's (``make check-setup-broken``).
- The top's flow constraints (``flow/moorhen_hist/flow.sdc``) limit transitions to
  0.75 ns, about a tenth of the clock period, against the Liberty's 2.5 ns. In trial
  run R25 a ``sg13g2_nor3_1`` drove a payload clock gate's 63 fF enable net at 1.25 ns,
  and that one stage made 0.19 ns of its path's 0.33 ns difference between the
  estimate and the extraction. The mode constraints that sign-off reads keep the
  Liberty limits.
- The top keeps every third track of Metal3 and Metal5 free in the channels between
  the tiles of a side during detailed routing (``flow/moorhen_hist/channel_tracks.tcl``
  as ``PRE_DETAIL_ROUTE_TCL``, removed again by ``channel_tracks_release.tcl`` as
  ``POST_DETAIL_ROUTE_TCL``). About 76 nets cross the west channel on 71 tracks of
  each layer (Metal3 and Metal5), packed at the minimum pitch, and the estimate of a
  net's capacitance over OpenRCX's was by median 0.79 with two neighbours, 1.02 with
  one and 1.29 with none (run R22). With the blockages no net has more than one
  neighbour, except within 1 um of the channel's cells, whose pin access keeps every
  track. The blockages never reach the routed database, so the timing ECO routes
  without them.
- The top keeps ``sg13g2_buf_1`` out of repair (``DONT_USE_CELLS +=`` and
  ``MIN_BUF_CELL_AND_PORTS``), because such buffers on the spine's high-fanout nets
  lost most between the estimate and sign-off in run R10.
- The top repairs setup to 0.75 ns at global routing instead of the set-up's
  0.20 ns (``SETUP_MARGIN_GRT``). Its packet decoder's commit paths lost up to
  0.727 ns from the global route estimate to the extracted layout in run R18, where
  ``cfg_data[10]`` met the 0.20 ns margin and failed. The margin check still judges
  the set-up's 0.20 ns.
- The tile repairs setup to 0.45 ns at global routing. Its banks' read-sum paths
  (about 30 cells, 6 ns of data) lose up to 0.37 ns from the estimate to the
  extracted layout, and in run R51 six ``sum_value`` endpoints of one bank met the
  0.20 ns margin and failed (+0.306 to -0.065 ns). In trial run R54 none did. The
  margin check still judges the set-up's 0.20 ns.

Every level puts the driver of each output port at its pin after placement
(``flow/scripts/place_repair.tcl``), and ``repair_design`` then buffers the wire
ahead of it. The clock-to-output tables of a timing view count the driver's delay at
the whole load but not the wire from the driver to the pin. In run R18 the tile's
repeaters drove 11 outputs over 168 to 211 um, and its views read up to 30.6 ps less
than the timer at 1.17 pF. The drivers at the pins are the port buffers
(``sg13g2_buf_1``), so the views' output tables now end at 0.30 pF, the range of that
cell's tables. After the repair, each driver of an output on the west or east edge is
fixed (FIRM) in the row of its pin at the core's edge. Legalization had left the tile's
drivers up to 36 um from their pins (run R29), so that a route to a pin in another row
climbed to Metal4: read_data[3] reached its pin over 79 ohm at the fast corner, and the
fast view read 16.9 ps under the timer at 0.30 pF. Fixed in their rows, the drivers
moved 4.9 um at most, and the worst figure at fast was -8.2 ps (run R31,
runs/r31_trials.rst).

The global route stage of every level ends in ``flow/scripts/post_global_route.tcl``.
It repairs timing once more after the stage's last incremental routes and its antenna
repair, repairs antennas again with a ratio margin of 20% (``repair_antennas
-ratio_margin 20``; in run R29 the strict form of the kit's antenna deck read 200.5 on
a net that OpenROAD's check passed), then writes the estimate of each corner (``5_1_grt_slow.spef``,
``5_1_grt_fast.spef``) and each net's estimated length by layer
(``5_1_grt_lengths.tsv``), which the correlation and margin checks read.

A level whose settings name a usage table (``USAGE_RC_TABLE``; the top's is
``flow/moorhen_hist/usage_rc.tsv``) takes the usage-aware estimate of
``flow/scripts/usage_rc.tcl`` for that repair and for the files that the stage writes.
It writes the estimate of each corner, scales each net's capacitances by a linear
function of the global router's usage in the net's GCells, the net's share in the
channels between the tiles and its share of pin stubs, and reads the scaled files back
into the session, so that the repair, the stage's last timing and the checks all see
the same parasitics. The repair keeps them on every net it doesn't touch and estimates
again the few that it changes. The stage also writes ``5_1_grt_usage.tsv``, each net's
features and factor, and ``5_1_grt_repair_CORNER.spef``, the estimate that the repair
started from. The tile names no table and takes ``estimate_parasitics`` as it stands
(doc/correlation.rst, The usage-aware estimate).

Timing ECO
----------

After the final report, each level passes through a timing ECO stage (the ``eco``
macro of the Makefile and ``flow/scripts/eco_timing.tcl``, switched on by
``LEVEL_ECO = 1``). Each round extracts the level with sign-off's scaling and judges
setup and hold against 0.05 and 0.02 ns. A level that meets both is copied through
unchanged, with no route and no new GDS. Otherwise the round resizes cells on the
failing paths, keeps every other cell locked, and routes again only the nets of
changed or moved cells (``global_route -start_incremental``, ``odb::dbWire_destroy``
on those nets, ``detailed_route``), with the clock tree's non-default rules taken off
for the route and put back after it. It then repairs and checks antennas as the route
stage does and stops on any router or antenna violation. A level that still misses
after three rounds stops the flow.

The top also applies the set-up's antenna rule in its ECO (``ANTENNA_RULE_MARGIN``
in its settings, ``flow/scripts/antenna_rule.tcl``). OpenROAD's antenna check lets a
driver's diffusion raise a gate's limit on a layer where the gate's wires don't yet
reach the driver, if they join through a jog on the layer above. The strict form of the
kit's deck counts such a layer in full. The rule takes each gate's partial ratios from
``check_antennas -verbose``, traces on the routed wires, layer by layer, whether the
gate already joins a standard cell's output or a diode, and sums the layers where it
doesn't. A gate whose sum passes 90% of the limit gets a diode, which the round
legalizes and routes like a resized cell. After three rounds the flow goes on, and
``check-antenna-strict`` judges what is left. On the routed top of run R34 the rule
finds the stream register that the strict deck read at 200.4 (OpenROAD's check:
199.47 against a raised limit), and on that of trial R35 the read router gate at 200.7
(199.73), among 5 and 2 gates over 90%. The tile's views and the level's ``final.odb``
come from the ECO's database (``results/.../eco``). The correlation and margin checks
read the flow's own ``6_final.odb`` of the base variant, since they judge the estimate
against the first routing.

Settings of a new level
-----------------------

A level is a folder ``flow/LEVEL/`` with its settings, constraints and hooks, a
design file that lists its RTL, one line in the Makefile and a sign-off
configuration. ``flow/common.mk`` holds what both levels share: the platform, the
SRAM views, the corners (slow and fast), synthesis with the slang front end and a
kept hierarchy, routing on Metal2 to Metal5, the project's hooks, the placement
repair limits (20% slew and capacitance margin, 200 um wires) and the margins of the
set-up at global route.

.. list-table::
   :header-rows: 1

   * - File
     - What it must give
   * - ``designs/LEVEL.json``
     - The RTL files of the level, read by synthesis and by sign-off
   * - ``flow/LEVEL/config.mk``
     - ``DESIGN_NAME``, ``VERILOG_FILES``, ``MODE_SDC`` (the functional mode),
       ``SDC_FILE`` (``flow_constraints.tcl`` or a level's own wrapper of it), the
       outline frozen at RTL freeze (``DIE_SIZE_UM``), the utilization target,
       ``PLACE_DENSITY``, ``SCAN_CHAINS`` (``clock:index`` for each chain that the
       level stitches) and the hooks below. It includes ``../common.mk``
   * - ``flow/LEVEL/func.sdc``, ``flow/LEVEL/shift.sdc``
     - The constraints of each mode, arranged by clock and interface, with a written
       reason for every exception. Port budgets count from the mean clock arrival
       (``at_mean_arrival`` of the sign-off's SDC helper)
   * - ``flow/LEVEL/targets.tcl``
     - The floorplan and scan targets that ``check-floorplan-SUFFIX`` holds the placed
       level to: utilization, pin sides, macro halos and positions, chains and
       routing layers
   * - ``signoff/LEVEL.toml``
     - The sign-off configuration: files, macros, modes, crossings with their
       reasons. The limits file beside it is locked and is never relaxed
   * - Makefile
     - ``$(eval $(call level,LEVEL,SUFFIX,designs/LEVEL.json,SDC files))``, which
       makes every stage target of the level

The flow finds objects in the hooks by query, never by coordinates typed in, so a
hook of Moorhen-HIST is a starting point for your own.

.. list-table::
   :header-rows: 1

   * - ORFS variable
     - Script
     - Job
   * - ``PRE_FLOORPLAN_TCL``
     - ``flow/LEVEL/floorplan.tcl``
     - Core inside the frozen outline, and a stop when the cells pass the placement
       density
   * - ``MACRO_PLACEMENT_TCL``
     - ``flow/LEVEL/macros.tcl``
     - Macros placed from the data flow, with halos and blockages
   * - ``POST_FLOORPLAN_TCL``
     - ``flow/scripts/scan_replace.tcl``
     - Every flop replaced by its scan twin
   * - ``TAPCELL_TCL``, ``MAKE_TRACKS``
     - ``flow/scripts/tapcell.tcl``, ``make_tracks.tcl``
     - Tap cells and routing tracks
   * - ``PDN_TCL``
     - ``flow/LEVEL/pdn.tcl``
     - Power grid, rings and supply pins
   * - ``PRE_IO_PLACEMENT_TCL``
     - ``flow/LEVEL/pins.tcl``
     - Pins by side and layer, each clock pin in the middle of its group
   * - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
     - ``flow/scripts/scan_stitch.tcl``
     - Chains stitched by location, one clock a chain
   * - ``POST_RESIZE_TCL``
     - ``flow/scripts/place_repair.tcl``
     - Repair after placement with the set-up's placement margin
   * - ``POST_CTS_TCL``
     - ``flow/scripts/post_cts.tcl``
     - The SRAM clock lead, then timing repair after the tree with the set-up's
       margins
   * - ``PRE_GLOBAL_ROUTE_TCL``, ``FASTROUTE_TCL``
     - ``flow/scripts/pre_global_route.tcl``, ``fastroute.tcl``
     - Settings of global routing and its repair
   * - ``POST_GLOBAL_ROUTE_TCL``
     - ``flow/scripts/post_global_route.tcl``
     - The estimate that the repair used, as SPEF per corner and each net's length by
       layer, for the correlation and margin checks
   * - ``POST_TAPCELL_TCL``, ``PRE_RESIZE_TCL``, ``PRE_DETAIL_PLACE_TCL``, ``PRE_CTS_TCL``,
       ``PRE_DETAIL_ROUTE_TCL``, ``POST_DETAIL_ROUTE_TCL``
     - ``root_gates.tcl``, ``channels.tcl``, ``channel_fence.tcl``, ``lift_fence.tcl``,
       ``channel_tracks.tcl``, ``channel_tracks_release.tcl`` of the top
     - Hooks that only the top of Moorhen-HIST needs: root clock gates beside the
       tiles' clock pins, and their enable registers moved beside them after global
       placement (``root_enables.tcl``, sourced by ``channels.tcl``); the channels
       between the tiles that carry only repeaters, with a fence that leaves out the
       repeaters nearer the spine's edge than the channel; and the free tracks in
       those channels during detailed routing
   * - ``PRE_GLOBAL_ROUTE_TCL`` of the top
     - ``tile_antennas.tcl``
     - A diode beside each tile input, fixed at a free site of the pin's row at the
       tile's edge, and one beside each gate that a tile output drives; the spine's
       cells are legalized around them

A level with hardened blocks inside names their views in its settings
(``ADDITIONAL_LEFS``, ``ADDITIONAL_*_LIBS`` and ``ADDITIONAL_GDS``, as the top does with
``TILE_VIEWS``), and the Makefile makes its synthesis wait for them.

Own checks
----------

The sign-off command is the project's sign-off, and the own checks cover what it does
not measure. Each check prints its progress, ends with ``PASS`` or ``FAIL``, and fails
when it can't run. Each was seen to fail once on a bad input kept in ``tests/cases/``,
and a check with a target ending in ``-broken`` runs that input again.

.. list-table::
   :header-rows: 1

   * - Target
     - Rules in
     - What it holds
   * - ``signoff-tile``, ``signoff-top``
     - Makefile
     - The sign-off command on each level, into ``build/signoff/LEVEL``
   * - ``check-floorplan-tile``
     - Makefile, ``flow/check_floorplan.tcl``
     - The placed level against its ``targets.tcl``
   * - ``check-utilization``
     - ``flow/checks/checks.mk``
     - Starting utilization of both floorplans
   * - ``check-tm2``
     - ``flow/checks/checks.mk``
     - TopMetal2 spacing of wide lines on the final top
   * - ``check-idle-power``
     - ``flow/checks/checks.mk``
     - Idle against full-load standard-cell power from gate-level activity
   * - ``check-ir-share``
     - ``flow/checks/checks.mk``
     - Static IR drop of tile and top added rail by rail against 3%
   * - ``check-antenna-strict`` (and ``-broken``)
     - ``flow/checks/checks.mk``
     - The kit's antenna deck, counting only the diodes that a net reaches below each
       layer, on the top's GDS with the tiles in it
   * - ``check-clock-gating``
     - ``flow/ci/ci.mk``
     - Flops behind clock gates over the tiles and the top
   * - ``check-scan-tile``, ``check-scan-top`` (and ``-broken``)
     - ``tests/scan/scan.mk``
     - A flush of every chain of the final netlists
   * - ``check-rc-correlation``, ``check-margins`` (and ``-broken``)
     - ``flow/checks/correlation.mk``
     - The two results of the flow bring-up on both routed levels
   * - ``check-flat-timing`` (and ``-broken``)
     - ``flow/views.mk``
     - Timing of the top over four tile copies from the hand-off views
   * - ``check-handoff-liberty``, ``check-handoff-lef`` (and ``-broken``)
     - ``flow/checks/handoff_checks.mk``
     - The tile's Liberty against its extracted timing, and the top's LEF against the
       pins of its GDS
   * - ``proofs``, ``xcheck``
     - Makefile, ``tests/formal/``, ``tests/xcheck/``
     - Formal proofs and the four-state reset simulation
   * - ``clock-report``, ``doc-tables``
     - ``flow/checks/integration.mk``
     - Clock insertion and port slack of the routed levels, and the measured tables
       of this guide and of the integration notes. These report and never judge
   * - ``own-checks``
     - Makefile
     - ``handoff``, then the checks above from ``check-utilization`` to ``xcheck``
   * - ``ci``
     - ``flow/ci/ci.mk``
     - The test command of continuous integration: lock, design, bench, coverage,
       mutants, unit tests, bounded proofs, the tile through placement with its
       floorplan, scan and supply checks, and early sign-off of both levels

``make -k signoff`` runs ``make all``, both sign-off runs and ``own-checks``. It takes
hours, so CI runs only ``make ci``.

Correlation and margin tables
-----------------------------

The technology set-up is held to two results: the per-layer RC of the estimate agrees
with OpenRCX within 5% in total net capacitance and within 10% in delay on the 200
worst paths, and no endpoint that meets its margin after global routing fails after
detailed routing and extraction. The checks read the estimate that the flow wrote in
its global route session and the final database of each level, and they write under
``build/correlation/LEVEL/``. The commands below remake the tables from the databases
in ``build``. The tables themselves, with the run that each comes from, are kept in
the Moorhen-HIST parasitics correlation document, and the per-layer RC and its tables
are being reworked.

.. list-table::
   :header-rows: 1

   * - Table
     - Command
     - Output in ``build/correlation/LEVEL/``
   * - Parasitics correlation, slow corner
     - ``make check-rc-correlation-tile``, ``make check-rc-correlation-top``
       (``check-rc-correlation`` runs both)
     - ``rc_correlation.txt``, ``rc_paths.csv``
   * - Global route margins, setup at slow and hold at fast, in ``func`` and
       ``shift``
     - ``make check-margins-tile``, ``make check-margins-top`` (``check-margins``
       runs both)
     - ``margins/func/``, ``margins/shift/``
   * - Layer RC figures: estimated and routed length, OpenRCX's R and C per um
     - ``make measure-layer-rc-tile``, ``make measure-layer-rc-top``
     - ``layer_rc.txt``
   * - The committed layer RC table
     - ``make update-layer-rc``, which measures the routed tile and rewrites
       ``flow/kit/layer_rc.tsv``
     - ``layer_rc.txt``
   * - Where the top's estimate and its routed wires part: Metal2 stubs, each
       population's capacitance per um, capacitance against the global router's usage,
       detours at the straps
     - ``make rc-classes-top`` (in ``own-checks``)
     - ``classes/rc_classes.txt``
   * - Another layer RC file judged on the level's own global route, with a usage
       table if one is given
     - ``make rc-table-trial-top RC_TABLE=FILE [USAGE_TABLE=FILE]`` (or ``-tile``)
     - ``build/correlation/LEVEL_table_trial/``
   * - The top's usage table fitted on its routed layout; the committed table
       rewritten from it
     - ``make measure-usage-rc-top``; ``make update-usage-rc-top RUN=Rnn``
     - ``build/correlation/moorhen_hist_usage/usage_rc.txt``
   * - Failing on a bad input
     - ``make check-rc-correlation-tile-broken check-margins-broken``
     - ``build/correlation/hist_tile_broken/``, ``build/correlation/margins_broken/``

Measure the layer RC again when the kit's RC, the extraction rules, the routing
layers or the tile's floorplan change, and judge the correlation on a level that was
routed with the new set-up, not on the one that the table was measured on.

What the estimate can't see. ``estimate_parasitics -global_routing`` gives each layer
one capacitance per um. It takes no capacitance for a via (EST-0206), it draws a stub
of Metal2 from each pin to the centre of its 7.2 um GCell (3.7 to 3.9 um a pin on the
top, which detailed routing doesn't lay), and the global router keeps its own GCell
size whatever grid the database holds. OpenRCX, however, reads more per um where the
wires are crowded: on R36's top, 0.170 fF/um on nets whose GCells the global router
filled to 0.32 to 0.66, and 0.205 fF/um at 0.87 to 0.98. The spine's nets read
0.202 and 0.195 fF/um on Metal3 and Metal4, and the nets that reach a tile through a
channel, beside its free tracks, 0.180. One figure per layer sits between them, so the
timing paths in the spine came out a few percent short, and their worst landed near the
10% limit (runs/r40_rc_classes.rst). The top's usage table now scales each net by its
GCells' usage (runs/r44_usage_rc.rst). Fit it again (``make update-usage-rc-top``) when
the top's floorplan, its layer table or the channel tracks change, and judge it on a
layout that was routed with it.

Run time
--------

The table gives the elapsed time of each stage from the ORFS logs of the signed-off
runs (``build/LEVEL/logs/``), at the thread count that the logs report. Detailed
routing takes most of each run. The tile's views, the hand-off views, sign-off and the
own checks are not included.

.. generated: runtimes

.. list-table:: Run time of each stage
   :header-rows: 1

   * - Stage
     - ``hist_tile``, run R45 (8 threads)
     - ``moorhen_hist``, run R45 (8 threads)
   * - Synthesis
     - 20 s
     - 4 s
   * - Floorplan, macros, scan flops, power grid
     - 8 s
     - 4 s
   * - Placement and scan stitching
     - 1 min 35 s
     - 52 s
   * - Clock tree and repair
     - 1 min 02 s
     - 23 s
   * - Global route and repair
     - 2 min 07 s
     - 1 min 39 s
   * - Detailed route
     - 6 min 28 s
     - 14 min 52 s
   * - Fill, final report, GDS
     - 51 s
     - 44 s
   * - Whole flow
     - 12 min 32 s
     - 18 min 39 s

.. end generated: runtimes

In the same run the tile met timing at the ECO's first check and passed through
unchanged. The top met timing too, and its ECO ran one round for the antenna rule: two
diodes, two nets routed again, about 5 min with the final stage and the GDS. The tile's
views took about 1 min, sign-off 10 and 11 min, and the own checks 53 min. The whole
``make -k signoff`` took 112 min at 8 threads (run R45, runs/r45_clean_signoff.rst;
R41 took 114 min, R36 115 min and R22 128 min). The top's detailed routing includes
the stage's own antenna repair, which added 15 diodes and then one, with a route after
each, so the top was routed three times (R36: five times). The usage-aware estimate
takes the global route stage's closing script from 16 to 32 s (R43 and R44).

Taking a new block through
--------------------------

1. Write the RTL and its design file, and run ``make kit`` to see the set-up that the
   installed kit gives.
2. Write the constraints of each mode, the level's ``config.mk``, its hooks and its
   ``targets.tcl``, and add the level's line to the Makefile.
3. Run ``synth-SUFFIX`` and ``floorplan-SUFFIX``, and look at the floorplan before you
   place. Then run ``place-SUFFIX`` and ``check-floorplan-SUFFIX``.
4. Take the level through ``cts-SUFFIX`` and ``grt-SUFFIX``, and read the timing
   report of each stage against the set-up's margin of that stage before you route.
5. Run ``final-SUFFIX``, write the sign-off configuration, and run the sign-off
   command with its own ``--out`` folder.
6. Measure the correlation and margin tables on the routed level, and the own
   checks that apply to it.
7. Write the hand-off views with ``make handoff`` and the measured tables of the
   user guides with ``make clock-report doc-tables``.
