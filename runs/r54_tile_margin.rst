R54: the tile repairs setup to 0.45 ns at global routing (trial)
================================================================

Run: a fresh clone of commit c8a3f0f with ``export SETUP_MARGIN_GRT = 0.45`` added to
``flow/hist_tile/config.mk`` (the setting of commit 3ed7634, whose comment differs),
then ``make -k final-tile check-margins-tile check-rc-correlation-tile NUM_CORES=8``,
from 10:31 to 10:55, beside nothing else. Exit 0.

Cause
-----

Run R51 failed ``check-margins-tile`` in ``func``: six ``sum_value`` endpoints of bank
``g_lane[1].g_set[0]`` met the set-up's 0.20 ns margin after global routing and failed
on the routed and extracted layout (runs/r51_clean_signoff.rst). The worst, bit 2,
starts at ``data_hit_forward`` and crosses about 30 cells. Against the global route
estimate its data arrival at OpenRCX grows by 0.324 ns and the capture clock comes
0.036 ns earlier::

    stage                             estimate   OpenRCX
    _717_/Y (nor3_2), load            0.031 pF   0.043 pF
    _717_/Y delay                     0.312 ns   0.395 ns
    data arrival                      8.277 ns   8.601 ns
    slack                            +0.306 ns  -0.065 ns

Apart from that one net, the path's stages each read 0.01 to 0.03 ns slower, as the
tile's paths read about 3% short on average. So a deep path near the margin loses
more than 0.20 ns, and the margin held in earlier layouts only because none of those
paths sat near it. The repair target at global routing has to cover the largest
move, 0.394 ns in R51 over every tile endpoint, as the top's 0.75 ns covers its commit
paths. The margin check still judges the set-up's 0.20 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R51 (0.20 ns)
     - R54 (0.45 ns)
   * - Worst setup slack at the end of global routing
     - +0.20 ns
     - +0.25 ns (the colour matrix's products, which repair can't bring to 0.45 ns)
   * - Endpoints from 0.20 to 0.40 ns after global routing
     - 41
     - 2
   * - Endpoints that met 0.20 ns and fail at the end, ``func``
     - 6 (worst -0.065 ns)
     - 0 (worst final +0.334 ns)
   * - Worst move from the estimate to OpenRCX
     - -0.394 ns
     - -0.344 ns
   * - ECO's first check
     - setup -0.06 ns, one round
     - setup +0.336 ns, hold +0.040 ns, nothing to repair
   * - RC correlation, worst path
     - -5.99%
     - -5.77%

The stage's repair resized 380 cells up and swapped pins on 230, and the repair at
its end 48 more and 83 (R51: 80 and 83, then pins on 5). The shift mode and hold passed as before. Not run on this trial:
sign-off, the top, and every other own check. Run R55 takes the setting through both
levels from a clean checkout.
