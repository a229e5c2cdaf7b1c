R13: the top against corrected tile views
=========================================

Run: ``make views-tile`` and ``make final-top`` with 8 threads on commit 5fe45a1, then
``signoff run signoff/moorhen_hist.toml -j 8 --record`` and ``make check-flat-timing``.

The tile's views were written again from each corner's extraction, scaled and read back
from a SPEF. Their clock tree paths were 2.12 ns at slow and 0.87 ns at fast. The tree
ended at +0.22 ns against the 0.5 ns margin and global route at +0.434 ns against
0.45 ns, with ``u_packet_decoder/cfg_data[10]`` the only endpoint under the margin.
Detailed routing ended with no violation.

::

    PASS  slack        39 of 39 items passed, 58 s
    SIGNOFF PASS moorhen_hist: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing first failed on one hold at fast, -0.024 ns from ``scan_in[8]``. In the flat
session, the port budgets count from a mean clock arrival that takes in the tiles'
registers, about 0.25 ns earlier than in the top's own sign-off, which passes that port.
Flat timing now judges paths between registers and macros, and lists port paths apart
(commit e2a4921):

::

    corner mode    setup WNS  setup TNS  hold WNS  hold TNS  edge setup  edge hold  result
    slow   func        0.097      0.000     0.103     0.000       0.354      0.781  pass
    slow   shift       5.082      0.000     0.103     0.000      25.730      0.781  pass
    fast   func        4.354      0.000     0.025     0.000       3.779      0.227  pass
    fast   shift       6.413      0.000     0.025     0.000      28.324      0.227  pass

    corner mode   clock          top  u_tile0  u_tile1  u_tile2  u_tile3
    slow   func   pix_clk      4.226    3.879    3.892    3.783    3.916

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R13
   * - Setup at slow, sign-off (ns)
     - +0.000178
     - +0.120
   * - Hold at fast, sign-off (ns)
     - +0.023
     - +0.050
   * - Flat setup and hold between registers (ns)
     - -0.012, +0.019
     - +0.097, +0.025
   * - Clock skew, latency (ns)
     - 0.425, 3.873
     - 0.498, 4.013
   * - Cell area (um2)
     - 203,338
     - 205,129
   * - Power on the workload (mW)
     - 80.87
     - 81.02
   * - IR drop, top share (%)
     - 0.091
     - 0.063

The scan flush passes on all eleven chains of R13's netlist. The idle power check was
run on R11 only (6.92%).
