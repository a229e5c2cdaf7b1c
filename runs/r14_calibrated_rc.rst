R14: the flow with the calibrated layer RC
==========================================

Run: ``make final-tile`` with 8 threads on the calibrated technology set-up (commit
f91268d's flow for the tile), then ``signoff run signoff/hist_tile.toml -j 8 --record``,
``make check-rc-correlation check-margins``, and ``make final-top`` with 6 threads.

The set-up scales the kit's layer RC by factors fitted to OpenRCX on the routed tile of
R05, scales slow and fast capacitance by 1.12 and 0.88 as sign-off extracts them, and
sets 0.20 ns of setup margin at global route. Four trial runs of the tile in build
folders of their own chose these settings (doc/correlation.rst, Trial runs).

Tile
----

::

    rc_correlation: 22153 nets, 159.03 pF estimated against 159.53 pF extracted (-0.31%)
    rc_correlation: 200 paths, worst -4.95% at config_registers/bin_shift[1]$_DFF_PN0_/RESET_B
    margin_table: PASS
    SIGNOFF PASS hist_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 (kit RC)
     - R14 (calibrated)
   * - Total capacitance against OpenRCX
     - +17.16%
     - -0.31%
   * - Worst of 200 path delays against OpenRCX
     - +13.41%
     - -4.95%
   * - Setup at slow, sign-off (ns)
     - +0.102
     - +0.094
   * - Hold at fast, sign-off (ns)
     - +0.026
     - +0.023
   * - IR drop (%)
     - 0.03
     - 0.023
   * - Cell area (um2)
     - 329,060
     - 328,904

Top
---

The top was built on the same set-up against the views of the R14 tile. Global route
found no endpoint under its 0.45 ns margin, but sign-off's timing group then read:

::

    figures: period_ns=7.272 setup_slack_ns=-0.49063 hold_slack_ns=0.06477
    Startpoint: u_packet_decoder/head[0]$_DFFE_PN0P_
    Endpoint: u_packet_decoder/cfg_data[15]$_DFF_P_
                                           -0.4906   slack (VIOLATED)

The packet decoder's paths lost about 0.94 ns between the global route estimate and
sign-off. The fitted Metal2 factors (0.46 on capacitance, 0.23 on resistance) mostly
remove the tile's guide length, which is twice the routed length in its crowded band.
The top's long spine nets are routed much as they are guided, so the factors
underestimate them. The top now keeps the kit's layer RC (run R15).
