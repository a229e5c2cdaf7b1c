R47: a rebuild of Release 1.2.2 that parts at global placement, on this machine
================================================================================

Run: a fresh clone of commit 759bc31 (``/var/cache/moorhen-hist/r47``, started 22:51:27),
then ``make all check-fingerprints NUM_CORES=8``. CI of the same commit (4 threads) ran
beside it until 23:01 and the regeneration of the documents' tables in R45's clone
(2 threads) until 22:53. Exit 2 at 23:26:20: ``check-fingerprints`` failed.

::

    fingerprint: PASS 17 stages match .../runs/fingerprints/hist_tile.tsv
    fingerprint: moorhen_hist 3_2_place_iop matches
    fingerprint: FAIL moorhen_hist 3_3_place_gp: sha256 e7541f86... -> 831090f7...
    fingerprint: FAIL first stage that differs: moorhen_hist 3_3_place_gp

The tile matched at every stage. The top matched from ``1_synth`` to ``3_2_place_iop``
and differed from ``3_3_place_gp`` on, as the other machine's rebuild of Release 1.2
did (runs/r40_rebuild.rst).

Where it parts
--------------

The top's inputs of placement are the same bytes as R45's: ``2_floorplan.odb``,
``2_floorplan.sdc``, ``1_2_yosys.v`` and the tile's Liberty and LEF views. The first
database that differs in its bytes is ``3_1_place_gp_skip_io.odb``, the global
placement without the pins (sha1 aa14419a496a5808949c against R45's
e3d1ae427567dcb6253a): 36 bytes in ten places of 5,093,320, same length. Its DEF is
the same, and so is every figure that OpenDB's Python API gives of each instance, pin,
net, terminal and the block (every ``get`` and ``is`` method without arguments, with
``flow/scripts/fingerprint.py``'s DEF and a script of this run comparing them). The
pin placement (``3_2_place_iop.odb``) carries the same difference.

Global placement (``3_3_place_gp``) then starts every movable instance from the core's
centre, with the same counts and areas and the same starting wire length
(1,934,800,149), but its first conjugate gradient step reads a residual of 0.00003867
against R45's 0.00004685, and it ends at iteration 974 with a placed cell area of
151,329.14 um2 against 151,448.28 um2.

Repeated by hand in R47's tree with ORFS's own step targets after R47 ended, at 8
threads, first with nothing else running and then beside run R48 and R47's checks:

.. list-table::
   :header-rows: 1

   * - Step and input
     - Runs
     - Database written (sha1, first 20)
   * - ``do-3_3_place_gp`` from R45's ``3_2_place_iop.odb``
     - 2
     - a2c273f47b1e5e9d1585 both times, R45's (and R36's)
   * - ``do-3_3_place_gp`` from R47's ``3_2_place_iop.odb``
     - 2
     - 5159a61ebb2386aad928 both times, R47's
   * - ``do-3_1_place_gp_skip_io`` from the same ``2_floorplan.odb``
     - 7 (4 alone, 3 beside other runs)
     - e3d1ae427567dcb6253a each time, R45's; R47's aa14419a496a5808949c not again

So global placement repeats exactly from the same database bytes, and reads bytes that
no placement figure shows.

The cause is the flow's. Run R48, a second fresh clone of the same flow (commit 52d79dd,
which changes only documents after 759bc31), wrote the same database as
R47 after global placement without the pins (aa14419a496a5808949c) and after global
placement (5159a61ebb2386aad928). Its log of that step differs from R45's in one place:
the project's hook ``flow/scripts/scan_stitch.tcl``, which runs at the end of the step,
removed the three tie cells that drove the scan outputs in the order ``_4__3``,
``_2__1``, ``_3__2``, where R45 removed ``_3__2``, ``_4__3``, ``_2__1``. The hook
sorted the nets with ``lsort -unique`` over their Tcl handles, whose text holds the
object's memory address, so the order was that of the addresses, which differ from run
to run. The database keeps the order in which objects were destroyed, and that is the
36 bytes.

With the hook changed to remove the cells in the order of their nets' names (commit
2989533), the step run twice by hand in R47's tree wrote R48's bytes
(aa14419a496a5808949c) both times, with the cells removed in the names' order, which
happens to be R48's. The tile's step, which removes two tie cells, wrote 71860e081f2cb24b313c
twice with the fix, where every run before wrote 03d503f556cf530ec4ac: its old order
was its addresses' order too, and the names' order changes its layout. The fix
therefore changes both levels' layouts from placement on; no run of it had finished
when this record was written (run R49 is that run).

Twelve runs on this machine wrote R45's bytes (R36, R40, R41, R43, R45 and the seven
repeats), so the addresses fell in one order most of the time. The repeats by hand
started ORFS's make directly; R47 and R48 ran under the project's make. Which of the
process's conditions sets the order was not found, and the fix leaves none to find. The
other machine's top parted at global placement too, and the same hook is the likely
cause there; its logs were not at hand to show the order.

R47's layout
------------

R47's top is a second layout of the same flow, and it was judged as R45's was:

- The global route stage ended at +0.66 ns of setup slack on the scaled estimate, with
  10 slew and 1 fanout violations left (R45: 3 and 0). Detailed routing: no violation,
  781,502 um, the stage's antenna repair 13 diodes in one round. The ECO put diodes on
  3 gates for the antenna rule and met timing at its check (setup +0.508 ns, hold
  +0.064 ns).
- ``make check-rc-correlation-top``: +0.64% in total, worst path +9.60%
  (``pix_data1[14]`` to its input register), no path over 10%, mean -2.58%; the commit
  class's worst -7.47% (``head[1]`` to ``cfg_addr[3]``), the scan class's -6.51%.
- The same global route estimated again with the layer table alone (the steps of
  ``rc-table-trial-top``): the commit class's worst -10.05%, one path over the limit,
  and the pixel input path +9.94%. On this second layout the usage-aware estimate keeps
  the commit class 2.6 points inside the limit where the layer table alone would have
  missed, as on the other machine's rebuild.

- ``signoff run`` on R47's databases (after R47 ended, 3 threads, beside run R48):
  ``SIGNOFF PASS hist_tile: 29 passed`` and ``SIGNOFF PASS moorhen_hist: 30 passed``.
  The top: setup +0.518 ns, hold +0.057 ns, cell area 217,940 um2, wire 781,560 um,
  power 81.25 mW (R45: +0.574 ns, +0.050 ns, 218,352 um2, 788,036 um, 81.33 mW).

Run R48
-------

A fresh clone of commit 52d79dd (documents only after 759bc31), started 23:32:58, ``make
all check-fingerprints NUM_CORES=8``, with R47's checks (3 threads each) and, for its
first minutes, the repeats above beside it. Exit 2 at 00:10:12, failing the same way as
R47. Its fingerprints equal R47's at every stage of both levels, so R47's top is what
this flow builds whenever the tie cells fall in that order.

The fixed flow: runs R49 and R50
--------------------------------

Two fresh clones of commit 2989533, in two folders, ran ``make all fingerprints
NUM_CORES=8``: R49 from 23:57:37 to 00:40:53 (beside R48 and R47's checks until 00:10)
and R50 from 00:11:54 to 00:53:58 (beside R49 and R49's checks). Both removed the tie
cells in the names' order (the tile's ``_61__1``, ``_62__2``; the top's ``_4__3``,
``_2__1``, ``_3__2``), and their fingerprints are equal at all 17 stages of both levels::

    fingerprint: PASS 17 stages match r49/build/fingerprints/hist_tile.tsv
    fingerprint: PASS 17 stages match r49/build/fingerprints/moorhen_hist.tsv

Against Release 1.2.2's tables both levels differ from ``3_3_place_gp`` on, as the fix
must make them. The tile's ECO repaired setup once (-0.065 ns at its first check: 2
cells resized, 5 nets routed again, then +0.078 ns); the top's ECO put diodes on 6
gates for the antenna rule and met timing (setup +0.592 ns, hold +0.030 ns at its
check).

Checks of R49's layouts, run after it ended:

- ``make check-rc-correlation-tile check-rc-correlation-top``: the tile +0.08% in
  total, worst path -5.99%; the top +0.18%, worst path -9.34% (``u_read_router/tile[1]``
  to ``response_data[10]``, R45 -7.21%), no path over 10%, the commit class -5.98%, the
  scan class -2.60%.
- ``signoff run`` on R49's databases (the tile at 3 threads from 00:43, the top at 4
  threads to 01:13): ``SIGNOFF PASS hist_tile: 29 passed`` (setup +0.081 ns, hold
  +0.056 ns, cell area 329,030 um2, wire 969,490 um, power 17.12 mW) and ``SIGNOFF PASS
  moorhen_hist: 30 passed`` (setup +0.592 ns, hold +0.038 ns, cell area 216,360 um2,
  wire 775,600 um, power 81.10 mW), ``record`` included on both.

R49's layouts have not been through the own checks, the hand-off views or the release
bars, so the fixed flow has no release yet.
