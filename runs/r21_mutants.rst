R21m: tests for the surviving mutants of the top
================================================

Run: ``signoff run signoff/moorhen_hist.toml --only bench,mutants -j 4`` with its own
output folder, before on commit 40e4fca and after on commit 8df93ac (default draw, so
the same mutants in both).

Before, mutants passed with six survivors (23, 97, 102, 103, 104 and 110), the ones
that R03 listed as invisible at the ports. After::

    PASS  bench        15 of 15 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 200 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/bank_update.sv:50: ... bank.hit_middle
            note: survivor 103 (control): rtl/read_channel.sv:158: u_read_channel.irq_ack is never reset

Cause
-----

Mutants 23 (the test enable of tile 1's root gate inverted), 102 and 104 (the busy flag
of tile 1 stuck high, of tile 0 inverted) and 110 (a bit of tile 2's hold counter
inverted, so the count cycles 0, 2, 3 and never rests at 0) all keep a tile clock
running while the tile is idle. The counts stay right, so no port shows them. Clock
gating in the specification requires the root gate to stop the whole tile during panel
self-refresh, and the bench had no check of that.

New tests
---------

Root gate check. A probe (``tests/root_gate_probe.sv``) is bound into every gate cell
and reports the rising edges of the four root gates, which it finds by instance name
(``g_tile[N]`` and ``u_root_gate``), the same in the RTL and the flattened mutant
netlist. The testbench then checks two things:

- A tile clock gives no edge once the stream has been quiet for 400 cycles and the
  tile's bin reads for 40. A close keeps a tile busy for about 285 cycles from the pins
  (7 to T0, the drain, the 256-cycle clear and the 6 hold cycles), and a copy slot can
  follow the last pair by 272 cycles, so nothing is in flight after 400.
- After such a quiet spell, the first pair of a frame sampled at edge ``c`` starts the
  tile clock exactly at edge ``c + 4``, as Clock gating in the specification states.

The main bench keeps to the sign-off command's rule that a bench does not reach inside
``dut``. The probe does, so it runs in a separate ``[[extra_bench]]`` of three runs
(idle, packets, resets_both, each with ``+root_gates``), which the command accepted and
ran. A probe on every gate cell also triples a run's time (the bins run went from 1.4 s
to 4.4 s), so the main bench runs without it. In the
unmutated design the three runs see every tile idle for 8,697 to 53,352 cycles with no
tile clock edge, and check 103 wake-ups. Sign-off caught all four mutants in the
packets run. The idle run reports 23, 102 and 110 at 7.7 us and 104 at 68.4 us, for
example 110::

    ERROR at 7662.052 ns: tile 2 clock runs with nothing in flight
    tiles idle for 34214, 53352, 46563 and 53273 cycles, with 0, 0, 31042 and 0 clock edges

Resets across the frame event handshake. The resets_mcu run now asserts ``mcu_rst_n``
for 200 ns at 61 points 6.9 ns apart, from 11 ns to 425 ns after a close, and the
resets_pix run asserts ``pix_rst_n`` at 35 points one pixel period apart, from 121 ns
to 368 ns. Each reset is followed by a status read (``mcu_irq`` must be low after an
``mcu_rst_n``), a new frame and a status read that expects its interrupt. An
instrumented build, not committed, showed the resets landing in every phase: before the
event level, with the level high, with ``mcu_irq``, the level and the acknowledge high,
with only the acknowledge high, and after the handshake had returned.

What still survives
-------------------

97 is equivalent. ``data_bin`` holds the bin of the last update that reached the data
stage. When ``data_valid`` is low, the sum register holds either that update's written
count or zero, if the bank's clear has passed since, which writes zero to every word
ahead of the next update. In both cases it equals the memory word of ``data_bin``, so a
false middle hit forwards the value that the skipped port A read would have returned. The read data of the active bank,
which the skipped read leaves stale, is never used by a bin read, because reads go to
the other set and refresh their own data register.

103 is equivalent for every reset that the interface allows. Without its reset,
``irq_ack`` still falls at the first ``mcu_clk`` edge inside the reset, because
``u_irq_sync`` and ``pix_up`` are reset and its next value is then 0. The pixel side
sees ``mcu_up`` fall at the same edge at which it would have seen the acknowledge fall,
and the ``!mcu_up`` branch of ``status`` clears the request and the pending event
ahead of any use of the acknowledge. By the release of a 200 ns reset both levels are
0 in either design. With ``mcu_clk`` stopped during the reset, ``irq_ack`` falls at
the first edge after the release, one edge before the ``mcu_`` side's reset is
released, so the pixel side still sees it low before ``mcu_up`` returns. The new sweep
over the handshake agrees: the mutant passes every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (40e4fca)
     - After
   * - Caught over all modules (bar 26 of 30)
     - 29 of 30
     - 30 of 30
   * - Caught in control logic (bar 14 of 20)
     - 15 of 20
     - 18 of 20
   * - Survivors
     - 23, 97, 102, 103, 104, 110
     - 97, 103 (equivalent)
   * - Mutants check time, 4 threads
     - 266 s
     - 200 s
   * - Bench runs, summed CPU time
     - 9.8 s
     - 10.2 s, and 5.5 s in the extra bench

Not checked
-----------

Besides bench and mutants, coverage was run with the new benches (``PASS coverage 3 of
3 items passed``, lines 100.0% and branches 98.1% by the main bench alone), and
gate-level simulation of the main bench, new sweeps included, on the synthesized and
final netlists of run R18 (``PASS gatesim 22 of 22 items passed``). The sign-off
command runs only the main bench at gate level. Its gate-level build inlines every
cell into plain logic, so the probe finds no gate cell there. Run by hand on those two
builds, the three root gate runs fail with ``no root clock gate found for tile 0`` to
3, as a check that can't run must. The root gate check is therefore made on the RTL
and on the mutant netlist only.

An extra bench does not count at a release, so at ``--release`` the four clock gating
mutants count as survivors again (29 of 30 and 15 of 20, both above the bars).
