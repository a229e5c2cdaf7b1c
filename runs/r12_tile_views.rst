R12: tile views from scaled extractions, first try
==================================================

Run: ``make views-tile`` and ``make final-top`` with 8 threads on commit 99738cf, then
``signoff run signoff/moorhen_hist.toml --only timing`` and ``make check-flat-timing``.

The tile's views were written from an OpenRCX extraction of each corner, scaled by
``adjust_rc`` as sign-off scales it, to fix the 12 ps flat miss of R11. The top's
sign-off timing on the new database looked better than R11:

::

    figures: period_ns=7.272 setup_slack_ns=0.29686 hold_slack_ns=0.034957

Flat timing of the same database failed on hold at both corners:

::

    slow   func   hold   1  -0.150  top -> u_tile3  u_stream_broadcast/g_tile[3].y[7]$_DFF_P_/Q
                                    -> u_tile3/input_y[7]$_DFF_P_/D
    flat_timing: FAIL fast func hold WNS -0.048 ns

    corner mode   clock          top  u_tile0  u_tile1  u_tile2  u_tile3
    slow   func   pix_clk      3.169    3.821    3.834    3.768    3.827

The top's flops were clocked 0.65 ns before the tiles' flops, where R11 had them
0.23 ns after. The new slow view gave a maximum clock tree path of 1.59 ns, against
2.06 ns in the view written from the nominal SPEF. The timer doesn't see the values
that ``adjust_rc`` scales until they are written to a SPEF and read back, so the views
had been written with no wire delay. With the SPEF read back, the slow view gives
2.12 ns and the fast view 0.87 ns (commit 5fe45a1). The whole sign-off run of this
database was stopped, since its tile views were wrong.

Sign-off alone, which times the top against the tile's views, could not see this.
Only the flat timing across the hierarchy did.
