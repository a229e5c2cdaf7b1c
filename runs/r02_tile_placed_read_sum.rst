R02: first placed tile, read sum path
=====================================

Run: ``make place-tile`` and ``make cts-tile`` on commit 2b10ab5, slow corner with
scan flops, clock gates, 5% derates and 0.2 ns uncertainty, 8 threads.

The ten worst paths after placement all ran into the tile's read sum::

    1  -0.455  sum/pending_set[1]$_DFF_PN0_ -> sum/read_data[18]$_DFF_PN0_/D
       45 cells: sdfrbpq_2 buf_16 buf_16 nand2_2 ... nand3_1 nand2_2 a21oi_2 buf_8 buf_16 nand2_2 sdfrbpq_1

The select of the readable set drives 64 mux inputs, then the 32-bit add and the
saturation follow in the same cycle, and the lane data come from the bank
registers under the north and south SRAM rows, about 360 um apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - Placed, ideal clocks
     - -0.72
     - -11.4
   * - After the clock tree
     - -0.46 to -0.93
     - -7.7 to -21
   * - Global route
     - -0.80
     - -20.9

Global route had no overflow, and detailed routing ended with 0 violations.
These figures vary between runs because the RTL changed between them.

Fix
---

Commit 540464f gives the set select and the add a cycle each, so a tile answers a
read 6 cycles after ``read_valid``. The top waits for ``read_data_valid``, so
only the interface, the tile test and the read sum proof changed. The next paths
were in the colour matrix product stage. The figures after the fix are in the
run table.
