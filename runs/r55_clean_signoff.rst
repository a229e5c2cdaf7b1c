R55: sign-off from a clean checkout with the tile's 0.45 ns repair margin
=========================================================================

Run: a fresh clone of commit 3ed7634 (``/var/cache/moorhen-hist/r55``, started 10:55),
then ``make all fingerprints NUM_CORES=8`` and ``make -k -j3 signoff-tile signoff-top
check-margins check-rc-correlation NUM_CORES=4``. Commit 3ed7634 makes the tile repair
setup to 0.45 ns at global routing (runs/r54_tile_margin.rst). The other own checks,
the hand-off views and the release bars were not run, to land within the session.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Technology set-up
     - 10:55:30
   * - Tile, synthesis to GDS, and its ECO: met timing at its first check (setup
       +0.336 ns, hold +0.040 ns), as trial R54
     - 11:12:35
   * - Top, synthesis to GDS, and its ECO: met timing at its first check (setup
       +0.595 ns, hold +0.056 ns), one round for the antenna rule, 2 diodes, 2 of 8,904
       nets routed again
     - 11:40:40
   * - Margin and RC correlation checks of both levels
     - about 11:48
   * - Sign-off, see below
     - 12:48

Sign-off
--------

The first sign-off of the top ran beside the tile's and found no tile report yet
(``macro.report: there is no file build/signoff/hist_tile/report.json``), so its power,
IR, DRC, LVS, ``levels`` and ``record`` checks could not run. That was the order of
the run, not the layout. The tile's first sign-off passed every check but ``record``::

    fail setup_slack_ns: 0.337, recorded as 0.05738 (within 0.145)
    SIGNOFF FAIL hist_tile (not signed off): 28 passed; failed: record; ...

The tile's setup slack rose from +0.081 ns (R51) to +0.337 ns with the larger repair
margin, beyond the recorded figure's band. ``signoff run signoff/hist_tile.toml
--record -j 4`` wrote the tile's figures to ``runs/signoff.csv``::

    SIGNOFF PASS hist_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's second sign-off, after the tile's first, failed only ``levels``, because the
tile's report still said FAIL. ``record`` passed on the top against Release 1.2.2's
figures. The tile and the top were then signed off again in order (below).

``make signoff-tile NUM_CORES=8`` and then ``make signoff-top NUM_CORES=8``, 12:21 to
12:48, with nothing else running::

    SIGNOFF PASS hist_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: lock, frozen, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile R51
     - Tile R55
     - Top R51
     - Top R55
   * - Setup slack at slow (ns)
     - +0.081
     - +0.337
     - +0.592
     - +0.599
   * - Hold slack at fast (ns)
     - +0.056
     - +0.053
     - +0.038
     - +0.061
   * - Cell area (um2)
     - 329,032
     - 331,006
     - 216,362
     - 216,155
   * - Wire (um)
     - 969,486
     - 970,145
     - 775,604
     - 778,738
   * - Power (mW)
     - 17.12
     - 17.22
     - 81.10
     - 81.47

Margins: no endpoint of either level that met its margin after global routing fails
at the end, in ``func`` or ``shift``, for setup or hold. The tile's worst setup move
is -0.344 ns (``issue_read``, +2.914 to +2.570 ns), the top's -0.337 ns
(``u_packet_decoder/cfg_data[2]``, +1.868 to +1.531 ns).

RC correlation: the tile +0.24% in total capacitance, worst path -5.77% (``pix_rst_n``
to a window register's reset); the top +0.37%, worst path +9.27% (``pix_eof`` to
``u_pixel_input/input_eof``), no path over 10% on either level. The top's worst is a
pixel input path, the class that read +9.60% on R47.

Not run on R55's layouts: the hand-off views and their checks, utilization, idle power,
clock gating, IR share, TopMetal2 spacing, the strict antenna deck, scan flush, flat
timing, the proofs, the four-state check, the bad inputs, ``rc-classes-top`` and the
release bars. R55's fingerprints were written but are not the release's tables.
