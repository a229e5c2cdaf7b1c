R40: Release 1.2 rebuilt from a clean checkout, stage by stage against R36
==========================================================================

Question: a rebuild of Release 1.2 (commit 02489e5) on another machine of the same kind
gave the tile exactly but a different top, whose RC correlation then missed by one path.
Does the top rebuild exactly here, and where does a rebuild part from R36?

Run: a fresh clone of commit 02489e5 with no build folder (``/var/cache/moorhen-hist/r40``,
started 15:45:27), then ``make -k signoff NUM_CORES=8``, the command of the other
machine's rebuild. R41 (runs/r41_clean_signoff.rst) ran beside it from 16:23.

Stage by stage
--------------

Commit 02489e5 changes no input of the layouts after commit 9bdc865, which R36 built
(``/var/cache/moorhen-hist/r36``). ORFS prints the first 20 hex digits of each stage
database's sha1 at the end of the stage's log. For the top:

.. list-table::
   :header-rows: 1

   * - Stage
     - R36
     - R40
   * - ``1_synth``
     - 9d6a3ff6958335cabd5b
     - 9d6a3ff6958335cabd5b
   * - ``2_1_floorplan``
     - 81d3527d508acfc6c1fe
     - 81d3527d508acfc6c1fe
   * - ``3_3_place_gp``
     - a2c273f47b1e5e9d1585
     - a2c273f47b1e5e9d1585
   * - ``3_5_place_dp``
     - 8f7f23ad34a0ff4c90f5
     - 8f7f23ad34a0ff4c90f5
   * - ``4_1_cts``
     - d2c0f6b21cff8d296d0c
     - d2c0f6b21cff8d296d0c
   * - ``5_1_grt``
     - fa3e3a8247feb1023a07
     - 4111025d598a4eb4e248
   * - ``5_2_route``
     - 357193755e47f8bb490f
     - 357193755e47f8bb490f

Every other stage of both levels printed the same sha1 in both runs, in their two
folders, so the databases hold no folder path. The one exception, the top's
``5_1_grt.odb``, is 20 bytes shorter in R40, and the first byte that differs is a
count in one of the database's internal tables (0x21c in R36, 0x21b in R40). Its DEF,
its global route guides (81,910, hashed) and its global router usage and capacity in
every GCell are equal, and the next stage's database is equal again, so the two runs
left the same design in tables of different size. The sha1 of a database is therefore
no identity of a stage, and the project's fingerprint is the DEF's.

``flow/scripts/fingerprint.py`` (``make fingerprints``) gave R36 and R40 the same
fingerprint at all 17 stages of each level (``1_synth`` to ``6_final`` and the ECO's
``6_final``). Those tables are committed in ``runs/fingerprints/`` as Release 1.2's.

Sign-off figures of R40 equal R36's in every figure of both reports: tile setup
+0.05738 ns and hold +0.053098 ns, cell area 329,012.41 um2, wire 970,726.88 um; top
setup +0.515356 ns and hold +0.053364 ns, cell area 218,335.82 um2, wire 788,368.30 um,
power 81.327 mW. ``SIGNOFF PASS hist_tile: 29 passed`` and ``SIGNOFF PASS
moorhen_hist: 30 passed`` (the lock is not applicable in a clone without it).

Global placement on this machine
--------------------------------

The other machine's top ended global placement at iteration 974 with 462,256.7 um; R36's
and R40's at iteration 974 with 462,526.3 um (GPL-1002: placed cell area 151,448.2770
um2, GPL-1014: 151,448.28 um2, +1.85%). To see whether global placement here depends on
anything but its input, ``do-3_3_place_gp`` was run again by hand from R40's
``3_2_place_iop.odb`` in a copy of the run's tree (``/var/cache/moorhen-hist/t40``):

- at 8 threads on all cores, on cores 0-7, on cores 0-1 and on core 0 alone
  (``taskset``);
- at 1, 2, 4, 7 and 15 threads;
- at 8 threads with the C library's AVX-512 code paths switched off, and with its FMA,
  AVX2 and AVX-512 paths switched off
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F,-AVX512DQ,-AVX512VL,-AVX512BW``,
  which ``ld.so --list-diagnostics`` shows clearing the FMA and AVX2 bits).

All eleven runs wrote the same database (sha1 a2c273f47b1e5e9d1585), ending at
iteration 974 with 462,526.3 um. This machine's CPU is an Intel Xeon at 2.60 GHz with
AVX-512.

The flow's settings, its hooks and the ORFS scripts that it runs were read for anything
that depends on the machine, the time or the folder. Every OpenROAD step runs at
``NUM_CORES`` threads (``-threads``); the flow's own OpenROAD sessions that set a
count set it from ``NUM_CORES`` or to 1; the only file listing, ORFS's search for a
stage's SDC, is sorted, as are the stamps' input lists; no step has a time limit; the
tile's views are the same bytes in R36 and R40. Nothing that reaches a database was
found. Two stamps held a folder path, which a copy of R41's tree in another folder
showed by running every stage of the top again: the set-up named its layer RC file by
its full path, and the top's settings named the tile's views by theirs. They are named
from the build folder since commit 38191ff (run R43, runs/r43_rebuild.rst).

Result
------

The top rebuilds exactly on this machine: from another clone in another folder, at
another time, beside another run, its every stage equals R36's. Global placement here
gives the same result whatever the thread count, the cores and the C library's CPU
paths. The other machine's top differed at global placement or before. Its earlier
figures and its databases are not at hand, so the first stage that differed there, and
whether that stage's inputs were equal, could not be shown; no cause in the flow was
found. ``make check-fingerprints`` now compares a rebuild with the release's tables and
names the first stage that differs, so a rebuild on another host shows where it parts.
The flow guide says so (doc/flow.rst, Rebuilding exactly).

The other machine's top also missed the top's RC correlation by one path; that is read
in runs/r40_rc_classes.rst.
