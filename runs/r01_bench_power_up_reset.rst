R01: bench on the first RTL, power-up reset
===========================================

Run: ``signoff run signoff/moorhen_hist.toml --only design,bench`` on the first
complete RTL (before commit 2b10ab5).

All eleven bench runs failed, and every failure was a bin that read 0 where the
model counted pixels. The failures appeared only before the first pixel reset of a
run. The bench's report of the packets run, frame 1::

    bin 0x22F: read 0, model 16
    bin 0x2EF: read 15, window 3 copy of the same bin

Cause
-----

The tile receives its reset from the top's synchronizer, whose output starts at 0
in simulation, so the tile's reset gives no falling edge at power-up. The pending
and active configuration registers are clocked through local clock gates that are
closed during reset, so they got no edge either and kept their random start values
(window 0 disabled). Silicon would reset them, because the reset is level
sensitive, but the bench and the gate-level simulations are event driven.

Fix
---

The gates of the configuration, count and response registers are opened while
their reset is asserted (enable OR not reset), in ``tile_config``, ``read_sum``,
``status`` and ``read_channel``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (commit 2b10ab5)
   * - Bench runs passing
     - 0 of 11
     - 11 of 11
   * - bench_mpixel_per_s
     - 0.000
     - 275.03
