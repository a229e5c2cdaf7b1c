R03: mutants and coverage of the first bench
============================================

Run: ``signoff run signoff/moorhen_hist.toml --only mutants,coverage`` on commit
2b10ab5 (coverage 3 of 3 items passed, mutants 2 of 2 items passed, 307 s).

Seven mutants survived. Each was examined with a simulation of the mutant against
every ``mcu_`` output of the eleven runs and four stress runs written for it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 5
     - bit 0 of window 1's x0 in tile 2 inverted
     - caught after the bins run got windows with odd and even edges on every tile
       (commit 862b112)
   * - 23
     - root gate of tile 1 held open
     - power only, no port can show it
   * - 102, 104
     - the tile's busy flag stuck high or inverted
     - the tile clock never stops, power only
   * - 110
     - reload value of a root gate's hold counter
     - delays tile 2 by one cycle at most, inside the margins that the
       specification allows
   * - 97
     - ``data_valid`` term of the middle forward compare stuck at 1
     - redundant, the forwarded value equals the memory's
   * - 103
     - ``irq_ack`` not reset
     - the 200 ns reset clears the handshake from the pixel side before the stale
       acknowledge can matter

After the fix the draw gave 29 of 30 over all modules (bar 26) and 15 of 20 in
control logic (bar 14). The six remaining survivors are listed here because no
functional test at the ports can catch them.
