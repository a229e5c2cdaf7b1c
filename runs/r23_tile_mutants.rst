R23m: tests for the surviving mutants of the tile
==================================================

Run: ``signoff run signoff/hist_tile.toml --only bench,mutants -j 4`` with its own
output folder, before on commit 5e9d325 and after on commit bd280c0 (default draw, so
the same mutants in both). The tile is tested through the top's bench, and each mutant
is in all four tiles (``moorhen_hist_tb.dut.u_tile0`` to ``u_tile3``).

Before, mutants passed (134 s) with four survivors::

    note: survivor 12 (all): rtl/read_sum.sv:62: sum.result_gate.enable stuck at 1
    note: survivor 14 (all): rtl/hist_tile.sv:287: '|bin_valid' inverted, in the logic of control.pipeline_active
    note: survivor 96 (control): rtl/bank_update.sv:49: g_lane[1].g_set[0].bank.issue_valid stuck at 1 ...
    note: survivor 103 (control): rtl/bank_update.sv:69: g_lane[1].g_set[0].bank.sum_valid stuck at 1

After::

    PASS  mutants      2 of 2 items passed, 164 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 96 (control): rtl/bank_update.sv:49: g_lane[1].g_set[0].bank.issue_valid stuck at 1 ...

Cause
-----

None of the three mutants that are now caught changes a count or a port of the block.
Mutant 14 sets ``pipeline_active`` whenever no bin is valid, so ``status_busy`` stays
high and the root gate never stops the tile. The top's root gate check (R21m) catches
it, but the tile's sign-off did not run that check. Mutant 12 opens the read sum's
result gate on every tile clock edge, and mutant 103 opens the written-word gate of
one bank on every edge. Both registers reload values they already hold, so only the
clock activity changes. Mutant 103 also gives false oldest matches, which skip a port A
read and forward the same value, as mutant 96 below does. Clock gating in the specification has local gates cover the
tile's slot and pipeline stages, so a gate opens only when its registers take work,
and no test checked that.

New tests
---------

The tile's sign-off now runs an ``[[extra_bench]]`` with the top's bench, the root
gate probe and a new probe (``tests/tile_gate_probe.sv``), in the runs idle, packets
and resets_both with ``+root_gates +tile_gates``. The new probe is bound into every
gate cell, picks the 56 gates of each tile by instance name (``u_tileN`` in the path),
which the RTL and the flattened mutant netlist share, and reports their edges while
the stream has been quiet for 400 cycles. At that point nothing from the stream is in
flight (the reasoning of the root gate check in R21m), and a tile clock runs only for
bin reads. The testbench then checks:

- Every local gate outside the read path stays closed. The read path is the request
  register, the SRAM data registers, the lane select and the sum register (Reads in
  the specification), the seven gates ``request_gate``, ``data_gate`` (four banks),
  ``select_gate`` and ``result_gate``.
- Each read path gate opens at most once for each bin read of its tile that the read
  channel accepts.
- Each tile has local gates and read path gates, or the run fails.

In the unmutated design the three runs see the stream quiet for 55,726, 25,440 and
12,740 cycles, with five read path edges for each bin read made in quiet (request, the
SRAM data registers of both lanes' readable set, select and sum) and no other edge. From the
idle run::

    tile 0: 56 local gates, 7 on the read path, 605 bin reads, 2995 read path edges with the stream quiet, 0 edges out of turn

Sign-off caught all three in the packets run, which reports them from 6.5 us on::

    ERROR at 6549.436 ns: tile 0 gate sum.result_gate.gate opens twice for one bin read
    ERROR at 6542.164 ns: tile 0 gate g_lane[1].g_set[0].bank.written_gate.gate opens with the stream quiet for 400 cycles
    ERROR at 6534.892 ns: tile 1 clock runs with nothing in flight

What still survives
-------------------

96 is equivalent for every input sequence that the tile's interface allows, and the
top gives the tile no other. The mutant makes ``hit_newest`` true whenever the update's
bin equals ``issue_bin`` with no update in E2. ``issue_bin`` loads only with an update
of its own bank, so it holds the bin of the bank's last update U. The sum register
loads only with that bank's updates and its clear, so from U's E4 on it holds U's
count, or 0 once a clear has passed. Port B writes the sum register to ``sum_bin`` one
edge after every load, so the memory word of U's bin holds the same value from U's E5
on. A false newest hit therefore takes the sum register's value, which equals what
the middle or oldest forward (U two or three updates back) or the skipped port A read
would have given. After a pixel reset the clear after reset zeroes both before any
update. What differs:

- The port A read of such an update is not issued and the SRAM data register does not
  load. The pipeline table (Tile pipeline in the specification) lists that read as
  issued. Nothing uses its data, and the bank's read data only matters in the readable
  set, whose reads refresh it. The interface asks only that a port is enabled in no
  cycle that does not use it, which the mutant keeps.
- A pair that reaches the tile in the last cycles of a clear could count from a
  different old value. The interface forbids a counted slot before the clear is done
  (Frame sets, swap and clear), and the top drops such a pair, so no test through the
  top can reach it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (5e9d325)
     - After
   * - Caught over all modules (bar 26 of 30)
     - 28 of 30
     - 30 of 30
   * - Caught in control logic (bar 14 of 20)
     - 18 of 20
     - 19 of 20
   * - Survivors
     - 12, 14, 96, 103
     - 96 (equivalent)
   * - Mutants check time, 4 threads
     - 134 s
     - 164 s
   * - Bench runs, summed CPU time on the mutant netlist
     - not kept
     - 12.9 s, and 6.8 s in the extra bench

The new checks act only with ``+tile_gates``, which no bench of the top passes, and the
top's extra bench does not bind the new probe. The top's ``signoff run
signoff/moorhen_hist.toml --only bench,mutants -j 4`` on commit bd280c0 gave the R21m result again (30 of 30, and 18 of 20 in control logic)::

    PASS  bench        15 of 15 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 202 s
            note: survivor 97 (control): ... u_tile3.g_lane[1].g_set[1].bank.data_valid stuck at 1 ...
            note: survivor 103 (control): rtl/read_channel.sv:158: u_read_channel.irq_ack is never reset

Not checked
-----------

The tile's ``bench`` check (14 of 14 items, as before) ran only the main bench's eleven
runs, so in sign-off the extra bench ran on the mutant netlist alone. On the RTL it was run by hand
with all eleven runs and both probes: every run passes, with no edge out of turn, in
2.2 to 10.1 s each. Coverage and gate-level simulation were not run. The gate-level
builds inline the gate cells, so neither probe finds a gate there and the checks fail,
as R21m found for the root gate check. An extra bench does not count at a release, so
at ``--release`` mutants 12, 14 and 103 count as survivors again (28 of 30 and 18 of
20, both above the bars). The top's extra bench runs without ``+tile_gates``.
