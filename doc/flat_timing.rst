Flat timing across the hierarchy
================================

Moorhen-HIST is signed off one level at a time. The top ``moorhen_hist`` sees each of
its four ``hist_tile`` copies (``u_tile0`` to ``u_tile3``) as a Liberty model, so a path
that starts in the top and ends inside a tile, or the reverse, is only as good as that
model. The flat run times the top and all four tile copies together from the netlists
and parasitics that are handed off, with the top's own constraints, and fails if any
mode has negative slack at either corner.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into
``build/handoff/LEVEL/``, and ``make handoff-tile`` or ``make handoff-top`` writes one.
A level's set is written again whenever the content of its final database, its GDS,
the tile views or the scripts change. ``manifest.txt`` holds the SHA-256 of every file.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``LEVEL.gds``
     - A copy of ``build/LEVEL/final.gds``
   * - Abstract
     - ``LEVEL.lef``
     - ``block_views.tcl`` for the tile, ``level_views.tcl`` for the top
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``block_views.tcl`` for the tile, ``level_views.tcl`` for the top, each corner in
       its own session
   * - Netlist
     - ``LEVEL.v`` (logic cells and antenna diodes), ``LEVEL_power.v`` (every cell, with
       supply pins)
     - ``level_views.tcl``
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - ``level_views.tcl`` with OpenRCX, each corner in its own session
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``level_views.tcl``, from the level's SDC of each mode read on the final layout

The kit's OpenRCX rules (``IHP_rcx_patterns.rules``) hold a single nominal model. Each
corner is therefore extracted at nominal, and its resistance and capacitance are then
scaled by 1.12 at slow, 1.00 at typical and 0.88 at fast, as sign-off scales it for
its maximum and minimum RC. The constraints are written with
``write_sdc`` after the mode's SDC has been read with the clock tree built, so the port
delays name the register nearest the mean clock arrival of this layout and you need no
project helper to read them.

What the flat run reads
-----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Slow corner
     - Fast corner
   * - Standard cells
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
   * - SRAMs
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib``
   * - Netlists
     - ``moorhen_hist.v`` and ``hist_tile.v``
     - The same
   * - Top parasitics
     - ``moorhen_hist_slow.spef``
     - ``moorhen_hist_fast.spef``
   * - Tile parasitics
     - ``hist_tile_slow.spef``, read once for each copy with ``-path``
     - ``hist_tile_fast.spef``, the same
   * - Constraints
     - ``flow/moorhen_hist/func.sdc`` and ``shift.sdc``
     - The same

The tile's Liberty view is not read. The tile netlist is linked as a module under the
top, so every path inside a tile is timed through its own cells and wires, and a net
that crosses a tile pin gets the top's and the tile's parasitics joined at that pin. The
SDC is read with the clock tree built and every clock propagated, and its 5% early and
late derates apply to every level.

Running it
----------

``make check-flat-timing`` builds the hand-off views that are out of date and then runs
``tests/flat/run.py``. It starts one OpenSTA session (``tests/flat/flat_timing.tcl``) for
each corner and mode, four at a time with one thread each (``FLAT_JOBS``), and writes
into ``build/flat/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``summary.txt``
     - Setup and hold WNS and TNS, the worst paths across a tile boundary and the mean
       clock arrival of each level, for every corner and mode
   * - ``CORNER_MODE.txt``
     - The session's results, one item a line
   * - ``CORNER_MODE.log``
     - The session's log with the three worst paths of each path group

Setup here covers recovery and clock gating checks as well, and hold covers removal.
The check fails on any of these:

- negative setup or hold slack between registers and macros in either mode at either
  corner
- a missing netlist, SPEF, Liberty or SDC
- an OpenSTA error, or a warning other than 1010 (no common period between the
  asynchronous ``pix_clk`` and ``mcu_clk``, whose crossings are bounded by
  ``set_max_delay``)
- a result line that the runner can't parse, or a result file without its last line
- a driver with loads but no parasitics
- no path across a tile boundary

``make check-flat-timing-broken`` runs the slow functional session with
``tests/cases/flat/func_pixel_5ns.sdc``, a copy of the functional constraints with the
pixel clock at 5 ns. It passes only when the check fails on setup slack.

Port budgets count from the mean clock arrival at the registers. In the flat run the
tile flip-flops join that mean, which moves it earlier than in the top's own sign-off
because the tile clocks arrive ahead of the top's (3.880 ns against 4.055 ns for
``pix_clk`` at slow in the first run). Paths from an input port or to an output port
are therefore listed in the summary and not judged here, since the top's sign-off
times them against its own reference. Paths between the top and the tiles are not
affected. On R13, before this rule, the flat run read a hold miss of -0.024 ns at fast
from ``scan_in[8]`` that the top's sign-off passes.

Figures of the signed-off runs
------------------------------

Run R45 (both levels from a clean checkout of commit 3e284d6, Release 1.2.2):

::

    corner mode    setup WNS  setup TNS  hold WNS  hold TNS  edge setup  edge hold  result
    slow   func        0.052      0.000     0.187     0.000       0.720      0.747  pass
    slow   shift       5.127      0.000     0.187     0.000      26.636      0.747  pass
    fast   func        4.338      0.000     0.052     0.000       4.064      0.279  pass
    fast   shift       6.419      0.000     0.052     0.000      28.610      0.279  pass

    Worst path from an input or to an output port (ns), reported and not judged
    slow   func   setup    2.090  hold    0.272
    fast   func   setup    3.743  hold    0.023

Run R36 (commit 9bdc865, Release 1.2) gave the same +0.052 ns setup and +0.052 ns hold
between registers, with edge figures of 0.725 and 0.782 ns at slow.

Run R34 (commit 8ae39c9) gave +0.052 ns setup and +0.052 ns hold between registers.
Run R29 (commit 683954b) gave +0.126 ns setup and +0.048 ns hold between registers.
Run R22 (commit 12d26f0) gave +0.108 ns setup and +0.049 ns hold between registers.
Run R18 (commit 973fada) gave +0.079 ns setup and +0.054 ns hold between registers.
Runs R14 (tile) and R15 (top) gave +0.091 ns setup and +0.022 ns hold between
registers on commit f91268d's flow.

The flat check found two faults that sign-off of the top alone could not see. On R11
the tile's slow view, written from nominal parasitics, hid 12 ps on the released reset
into a tile clock gate. On R12 the views written straight after ``adjust_rc`` had no
wire delays, the top's tree was balanced 0.65 ns early, and hold at the tile inputs
missed by 0.150 ns (runs/r11_top_signoff.rst, runs/r12_tile_views.rst).

First figures, on run R10a
--------------------------

The first run read the routed tile (``build/hist_tile/final.odb``) and the routed top
(``build/moorhen_hist/final.odb``), both extracted as described above. It fails at the
slow corner in both modes. The figures are in ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Worst setup across a tile boundary
     - Worst hold across a tile boundary
   * - Slow
     - func
     - -0.058
     - -0.111
     - 0.100
     - 0
     - 1.138
     - 0.500
   * - Slow
     - shift
     - -1.850
     - -2,091.465
     - 0.100
     - 0
     - -1.850
     - 0.500
   * - Fast
     - func
     - 3.529
     - 0
     - 0.020
     - 0
     - 3.754
     - 0.230
   * - Fast
     - shift
     - 3.582
     - 0
     - 0.020
     - 0
     - 3.582
     - 0.230

The functional miss lies inside the top, from ``u_packet_decoder/head[0]`` to
``u_packet_decoder/cfg_data[13]``, and does not cross a tile boundary. It depends on the
slow RC factor, because the same session with the nominal SPEF of both levels gives a
setup WNS of 0.282 ns.

The shift miss is the bound of one pixel period on ``pix_rst_n``, which in shift mode
reaches every flip-flop through the reset bypass. The input delay of ``pix_rst_n``
counts from the mean clock arrival (3.880 ns at slow in the flat run), and
``-ignore_clock_latency`` takes no clock latency off that, so the bound leaves 3.39 ns
from the pin, less the recovery time. The deepest tile flip-flop
(``u_tile0/sum/read_data[27]``) is reached 5.03 ns after the pin, 1.9 ns of it in the
top and 3.1 ns in the tile's reset tree. The top's own sign-off ends the path at the
tile pin, where the tile's Liberty model puts a setup time of 1.39 ns that already has
the tile's clock latency taken off. The flat run gives no such credit.

The tile flip-flops are clocked 0.16 to 0.26 ns ahead of the top's at slow (mean late
arrival 3.799 to 3.891 ns against 4.055 ns) and 0.16 to 0.19 ns ahead at fast (1.510 to
1.547 ns against 1.702 ns). The tile SRAMs are clocked about 0.5 ns ahead of their own
tile's flip-flops. The 5 ns copy fails at slow with a setup WNS of -2.330 ns, as it
must. The four sessions took 38 to 71 s together, and the views took about 40 s for
each level.
