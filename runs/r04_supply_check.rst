R04: supply connections of the placed tile
==========================================

Run: ``CHECK_ODB=build/hist_tile/placed.odb openroad -exit flow/ci/check_supply.tcl``
on the placed tile built just before commit 540464f.

::

    check_supply: 37598 supply pins read
    check_supply: FAIL 3188 supply pins unconnected, first fanout2873/VDD fanout2873/VSS ...

The power grid step connects every cell that exists then. Placement repair adds
buffers afterwards, and the flow connects them again only in its final report, so
every stage in between ran with floating supply pins on those cells.

Fix: the placement and clock tree repair hooks run ``global_connect`` (commit
9afe1d7). The same run with ``CHECK_SUPPLY_BREAK=1``, which disconnects one ground
pin first, reports one more open pin and fails, which shows the check catching a
bad input.
