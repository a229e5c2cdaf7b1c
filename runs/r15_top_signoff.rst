R15: the top on the kit's layer RC against the calibrated tile
==============================================================

Run: ``make final-top`` with 8 threads on commit f91268d, against the views of the
R14 tile, then ``signoff run signoff/moorhen_hist.toml -j 8 --record``,
``make check-flat-timing`` and the own checks.

The top keeps the kit's layer RC (``LAYER_PARASITICS_FILE`` names the platform's
``setRC.tcl``) with its own setup margins. The tree ended at +0.23 ns against 0.5 ns,
and global route at +0.474 ns against 0.45 ns, with every endpoint over the margin.
Detailed routing ended with no violation.

::

    figures: ... setup_slack_ns=0.122939 hold_slack_ns=0.03654 ...
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: frozen, rebuilt, faults, record

    corner mode    setup WNS  setup TNS  hold WNS  hold TNS  edge setup  edge hold  result
    slow   func        0.091      0.000     0.057     0.000       0.147      0.754  pass
    slow   shift       4.595      0.000     0.057     0.000      25.779      0.755  pass
    fast   func        4.315      0.000     0.022     0.000       3.797      0.215  pass
    fast   shift       6.213      0.000     0.022     0.000      28.343      0.215  pass
    flat_timing: PASS, 4 sessions

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R15
   * - Setup at slow, sign-off (ns)
     - +0.120
     - +0.123
   * - Hold at fast, sign-off (ns)
     - +0.050
     - +0.037
   * - Flat setup and hold between registers (ns)
     - +0.097, +0.025
     - +0.091, +0.022
   * - Clock skew, latency (ns)
     - 0.498, 4.013
     - 0.296, 3.874
   * - Cell area (um2)
     - 205,129
     - 199,862
   * - Power on the workload (mW)
     - 81.02
     - 80.80
   * - IR drop, top share (%)
     - 0.063
     - 0.083
   * - Idle power against full load (%)
     - 6.92 (R11)
     - 6.85

The scan flush passes on all eleven chains and on both chains of the tile, TopMetal2
spacing and starting utilization pass, and the IR share is 0.106% on VDD.

The kit's antenna deck was also run by hand on R15's GDS, in the stricter form that
sign-off's notes give, where a diode that only a higher metal joins does not count. It
ran every rule from Ant.a to Ant.i in about 8 minutes and reported no item.
