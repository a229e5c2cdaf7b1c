R21 and R22: make signoff from a clean checkout, with output drivers at their pins
==================================================================================

Runs: fresh clones with no build folder, then ``make -k signoff NUM_CORES=8``.
R21 on commit 40e4fca (``/var/cache/moorhen-hist/r21``, started 20:45:29), R22 on
commit 12d26f0 (``/var/cache/moorhen-hist/r22``, started 21:38:53). Commit 12d26f0
adds the root gate bench, the reset sweeps of the bench and a breakdown of the RC
correlation table to 40e4fca. Its flow is the same, and R22 repeated every layout
figure of R21 exactly at 8 threads. R22 is the run of record.

Cause
-----

R18 left three own checks failing. Two had causes that the flow could fix:

- The top's margin result. The packet decoder's commit paths lost up to 0.727 ns from
  the global route estimate to the extraction, and ``cfg_data[10]`` met the set-up's
  0.20 ns margin and failed (+0.291 to -0.282 ns). Trial R20 showed that 0.75 ns at
  global routing covers it.
- The tile Liberty's clock-to-output at large loads. Eleven tile outputs were driven
  by repeaters 168 to 211 um from their pins (about 235 ohm of wire), because the
  port buffers that placement put beside their logic were far from the pins and
  ``repair_design`` then repeated the wire. ``write_timing_model`` counts the driver
  at the whole load and leaves out the resistance behind it, so at 1.17 pF the view
  read 30.6 ps less than the timer.

Fix
---

- ``flow/moorhen_hist/config.mk``: ``SETUP_MARGIN_GRT = 0.75`` for the top alone, a
  tightening stated with R18's figure. The margin check still judges 0.20 ns.
- ``flow/scripts/place_repair.tcl``: before the placement repair, each output
  port's driver is moved onto its pin (38 on the tile, by up to 1,240 um, and 47 on
  the top, by up to 1.2 um), and ``repair_design`` buffers the wire ahead of it. In
  R22's routed tile every output driver is within 37 um of its pin.

The drivers at the pins are the port buffers, ``sg13g2_buf_1``, and
``write_timing_model`` ends each output table at its driver's own range, now 0.30 pF
instead of R18's 1.2 pF. R18's misses were all at 0.58 pF and more, so the check no
longer reaches the loads where they were seen, and this run can't tell how much of the
pass comes from the shorter wire. A load above 0.30 pF is extrapolated by the reader's
timer and is not checked.

Stages of R22
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Technology set-up
     - 21:38:54
     - 1 s
   * - Tile, synthesis to GDS (detailed routing 5 min 47 s)
     - 21:50:09
     - 11 min
   * - Tile, timing ECO (met at the first check: setup +0.110 ns, hold +0.043 ns)
     - 21:50:26
     - 17 s
   * - Tile views, three corners
     - 21:51:39
     - 1 min
   * - Top, synthesis to GDS (detailed routing 12 min 11 s)
     - 22:07:12
     - 16 min
   * - Top, timing ECO (met at the first check: setup +0.216 ns, hold +0.036 ns)
     - 22:07:22
     - 10 s
   * - ``signoff run signoff/hist_tile.toml``
     - 22:15:31
     - 8 min
   * - ``signoff run signoff/moorhen_hist.toml``
     - 22:23:19
     - 8 min
   * - Hand-off views of both levels
     - 22:24:30
     - 1 min
   * - Own checks and their bad inputs
     - 23:47:06
     - 83 min

Verdicts
--------

::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels passed at the first run, ``record`` included: the figures lie within 2%
of those recorded from R18. R21 gave the same two lines.

.. list-table:: Figures of the sign-off reports
   :header-rows: 1

   * - Figure
     - Tile R18
     - Tile R22
     - Top R18
     - Top R22
   * - Setup at slow (ns)
     - +0.092
     - +0.114
     - +0.080
     - +0.224
   * - Hold at fast (ns)
     - +0.051
     - +0.055
     - +0.061
     - +0.052
   * - Cell area (um2)
     - 328,506
     - 328,704
     - 211,310
     - 211,775
   * - Power on the workload (mW)
     - 17.14
     - 17.17
     - 81.13
     - 81.20

At the end of global routing the top's repair reached +0.51 ns, not the 0.75 ns
asked, and its commit paths then lost up to 0.574 ns. No endpoint crossed zero, and
the ECO had nothing to repair.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Starting utilization
     - pass: tile 51.3% against 52%, top spine 58.2% against 58%
   * - TopMetal2 spacing
     - pass
   * - Idle power
     - pass: 6.94% (5.87 of 84.55 mW of standard cells, typical corner)
   * - IR share
     - pass: VDD 0.095% (tile 0.026%, top 0.069%) of 3%, VSS 0.083%
   * - Clock gating
     - pass: 97.2% (9,948 of 10,235 flops)
   * - Scan flush, tile and top
     - pass: tile chains 1,035 and 1,036, top chains 918, 919 and 62
   * - RC correlation, tile
     - pass: -0.09% capacitance, worst path -7.40%
   * - RC correlation, top
     - FAIL: -2.46% capacitance, 13 of 200 paths over 10% (worst -12.94%, estimated
       low)
   * - Margins, tile and top (func, shift)
     - pass on both levels. Top setup: worst move -0.574 ns, worst final +0.216 ns
   * - Flat timing
     - pass: setup +0.108 ns at slow, hold +0.049 ns at fast
   * - Hand-off Liberty of the tile
     - pass at slow, typical and fast: every figure within 10 ps or 1%, worst
       clock-to-output -20.3 ps (slow), -18.9 ps (typical), -16.8 ps (fast), all on
       read_data[3] at 0.30 pF
   * - Hand-off LEF of the top
     - pass: 154 pins, 799 rectangles on their GDS pin shapes
   * - Proofs
     - pass
   * - Four-state reset check
     - pass

Every check's bad input failed as it must (``own-checks-broken``), except
``check-handoff-liberty-broken``. Its committed case was R14's slow view with one
setup lowered, and against R22's tile its stale output tables gave 899 misses of up
to 4.2 ns, which pushed the lowered setup out of the printed list, so the target's
grep failed (the check itself failed, as it must). R21 ended the same way. Commit
a894fa2 writes the case at run time from the tile's own view. On R22's views it fails
on that one figure alone::

    handoff_liberty: slow miss: setup pix_rst_n rise: view 0.59626 ns, timed 1.59626 ns, -1000.0 ps over 16.0 ps
    handoff_liberty: FAIL slow 1 of 998 figures outside 10 ps or 1%, worst -1000.0 ps at setup pix_rst_n rise

``make -k signoff`` took 128 min 13 s and ended with exit 2, for the RC correlation of
the top and the stale bad input above. R21 took 127 min 36 s and ended the same way.

After the run
-------------

- ``check-antenna-strict`` (commit 5e9d325, after R22) ran the kit's antenna deck in
  its strict form on R21's top GDS, the tiles included: 31 rules judged, no
  violation. Its bad input, a gate on a 1,000 um Metal2 wire, fails on Ant.b_Metal2
  to Ant.b_TopMetal2.
- Later commits add checks of the tiles' root and local clock gates as extra benches
  (runs/r21_mutants.rst, runs/r23_tile_mutants.rst). They change no flow input.
- At commit 4294553, on R22's databases, ``signoff run --record`` wrote R22's figures
  to ``runs/signoff.csv`` (SIGNOFF PASS on both levels), and the release bars gave
  SIGNOFF PASS on both (runs/r24_release.rst).
