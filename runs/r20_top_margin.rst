R20: the top with a setup margin of 0.75 ns at global routing (trial)
=====================================================================

Run: the top alone, on the tile of R17 in the build folder ``/var/cache/moorhen-hist/r16``,
on commit 3d3b858 with ``SETUP_MARGIN_GRT=0.75`` given for the top on make's command
line (``moorhen_hist_SETTINGS``), 6 threads. Then ``check-rc-correlation-top``,
``check-margins-top`` and ``signoff run ... --only timing`` on it. It is a trial: the
committed flow and the release layouts of R18 keep the set-up's 0.20 ns.

Cause
-----

In R18 the packet decoder's commit paths lost up to 0.727 ns from the global route
estimate to the extraction, and ``cfg_data[10]`` met the 0.20 ns margin and failed
(+0.291 to -0.282 ns). A margin that covers the measured loss is 0.75 ns.

Result
------

::

    repair_timing -setup_margin 0.75 ...   Found 43 endpoints with setup violations ... final 0.758
    (end of global routing, after the hook's second repair)   worst slack max 0.75
    eco: worst setup 0.357 ns, worst hold 0.055 ns
    eco: the level meets timing
    margin_table: PASS   (func and shift; worst move -0.627 ns at cfg_data[15], +1.247 to +0.619 ns)
    rc_correlation: 8725 nets, 151.34 pF estimated against 153.29 pF extracted (-1.27%)
    rc_correlation: FAIL 12 of 200 paths are over 10% in delay (worst -13.55%)
    figures: setup_slack_ns=0.36114 hold_slack_ns=0.061654   (sign-off, timing only)

.. list-table::
   :header-rows: 1

   * - Figure
     - Top R18 (0.20 ns)
     - Top R20 (0.75 ns)
   * - Endpoints that met the margin and failed after extraction
     - 1
     - 0
   * - Worst move, global route to extraction (ns)
     - -0.727
     - -0.627
   * - Setup after routing, ECO check (ns)
     - -0.282, two ECO rounds
     - +0.357, no ECO round
   * - Sign-off setup and hold (ns)
     - +0.080, +0.061
     - +0.361, +0.062 (timing only)

With 0.75 ns at global routing the top meets the margin result in both modes and needs
no ECO. The setting is a tightening of the set-up's value for the top alone, called for
by the measured -0.727 ns. Not done in this run: a whole sign-off, and a clean-checkout
``make -k signoff`` with the setting committed, which the release layouts would then
have to follow.
