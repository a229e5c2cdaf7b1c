R10: the top routed, first sign-off runs and an ECO attempt
===========================================================

Runs: ``make route-top`` and ``make final-top`` with 8 threads, then
``signoff run signoff/moorhen_hist.toml -D top=...`` on copies of the final
database, without the DRC deck while the rest is open.

R10a: clock pins with their own windows
---------------------------------------

Flow of commit 942fdc0. Detailed routing ended with no violation, and antenna repair
added 14 diodes. Sign-off on the copy ``build/top_r10a``, every group but ``function``
and the DRC deck:

::

    OPEN  slack        38 of 39 items passed, 26 s
            fail setup/func/slow_1p08V_125C: -0.089464 ns (at least 0),
            u_packet_decoder/head[0]$_DFFE_PN0P_/Q to u_packet_decoder/cfg_data[13]$_DFF_P_/D;
            3 of 4376 endpoints miss, by 0.199 ns in all
    FAIL  sdc          22 of 23 items passed, 38 s
            fail limits/shift: set_max_delay: 40 (at most 7.272)

Every other check that ran passed, LVS included, and only failed on rows of
signoff/pending that no longer had anything to hold. IR drop was 0.08% of the top's
1.0% share, power 80.87 mW on the workload, hold +0.023 ns at fast.

The flow frees ``scan_mode`` and so timed the test bypass of the reset synchronizers
against the functional 7.272 ns. Setup repair after the tree stopped on that path
(``u_tile1/pix_rst_n``, -0.157 ns against a 0.3 ns margin) and left the packet
decoder short. Flat timing on this database (``check-flat-timing``) showed that the
shift mode's bound of 7.272 ns can't hold flat: the deepest tile flop is 5.03 ns
behind ``pix_rst_n``, 3.1 ns of it in the tile's reset tree, which the tile's model at
the top hides. The shift mode's reset bound is now one shift period (40 ns), the
sign-off configuration's longest bound follows it, and the top's flow constraints
time the bypass at 40 ns too.

R10b: the bypass at the shift period
------------------------------------

Flow of commit 5595c37's constraints. The clock tree ended at +0.26 ns against a
0.3 ns margin and global route at +0.13 ns against 0.10. Routing ended with no
violation. Sign-off's timing group on the copy ``build/top_r10``:

::

    OPEN  slack        38 of 39 items passed, 16 s
            fail setup/func/slow_1p08V_125C: -0.25464 ns (at least 0),
            u_stream_broadcast/stage_copy[0]$_DFF_PN0_/Q to u_packet_decoder/cfg_data[10]$_DFF_P_/D;
            2 of 4376 endpoints miss, by 0.3304 ns in all
    PASS  sdc          23 of 23 items passed, 25 s

The failing path crosses the packet decoder's commit logic through six
``sg13g2_buf_1`` fanout buffers of 0.36 to 0.43 ns each, on nets of 47 to 81 fF that
run along the spine. The global route estimate gave it +0.13 ns, so it lost 0.38 ns
between global route and sign-off, where the tile's largest loss on any endpoint was
0.63 ns on a path with 2 ns to spare (doc/correlation.rst). The margin of 0.10 ns at
global route therefore doesn't cover the top.

ECO attempt
-----------

``flow/scripts/eco_timing.tcl`` reads the final database, extracts it with OpenRCX
scaled as sign-off scales it (1.12 and 0.88), and resizes. On R10b it found the same
two endpoints and met them with two cells resized and one hold buffer:

::

    worst slack max -0.26
    final |  0 |  2 |  0 |  0 |  0 | +0.0% |  0.054 | ... | u_packet_decoder/cfg_data\[10\]$_DFF_P_/D
    eco: 839 nets at tile pins and ports routed again
    eco: 3 cells changed, 845 nets to route again
    [INFO DRT-0199]   Number of violations = 101839.

The detailed route then routed every net of the design again over the existing wires,
and the run was stopped. Before that, a route of only the touched nets stopped on
DRT-1010 (non-orthogonal wires) at the off-grid jogs of the tile pins and ports. The
ECO stage is in the Makefile but off for the top until its detailed route keeps the
routed nets.

Next
----

The top now repairs with its own setup margins, 0.5 ns after the tree and 0.45 ns at
global route, in run R11. The DRC deck runs on the database of R10b alongside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10a
     - R10b
   * - Worst setup at slow, sign-off (ns)
     - -0.089 (3 endpoints)
     - -0.255 (2 endpoints)
   * - Worst hold at fast, sign-off (ns)
     - +0.023
     - +0.020
   * - Router violations
     - 0
     - 0
   * - Cell area (um2)
     - 200,081
     -
   * - IR drop, top share (%)
     - 0.08
     -
