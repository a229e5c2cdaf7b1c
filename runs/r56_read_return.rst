R56: the read port's return after a taken response
==================================================

Run: ``runs/r56/run_bench.sh clean`` and ``runs/r56/run_bench.sh fault`` on commit
490af40, and ``signoff run signoff/moorhen_hist.toml --only
lock,design,bench,coverage,mutants -j 8`` and ``signoff run signoff/hist_tile.toml
--only lock,design,bench -j 4``, each with its own output folder, on the same tree. The
script copies the tracked files to ``build/r56/NAME``, builds the top-level bench with
Verilator 5.046 (``--binary --timing``) and the kit's SRAM model, and plays the 11 runs
of ``design.json`` with their seeds and ``+period_ns=7.272``. With ``fault`` it first
changes line 75 of ``rtl/read_channel.sv`` in the copy::

    old: || (state == RESPOND && (!mcu_rsp_valid || mcu_rsp_ready) && !response_seen);
    new: || (state == RESPOND && (!mcu_rsp_valid && mcu_rsp_ready) && !response_seen);

What the fault does
-------------------

The channel leaves its response state, and raises ``mcu_req_ready`` again, at an edge
where the response has been taken and the pixel side's handshake has returned. With the
fault it leaves only at an edge where ``mcu_rsp_valid`` is low and ``mcu_rsp_ready`` is
high. A controller that holds ``mcu_rsp_ready`` low between its requests, which the
interface allows, is then never given ``mcu_req_ready`` again. With ``mcu_rsp_ready``
high, the fault changes nothing; when it is low at the edge where the handshake has
returned, ``mcu_req_ready`` rises one edge later for each such edge.

Before this commit every run passed with the fault: the bench held ``mcu_rsp_ready``
high, or high at three edges of four with back-pressure, and nothing timed the return
of ``mcu_req_ready``.

New tests
---------

- Every run checks that ``mcu_req_ready`` is high at the 4th ``mcu_clk`` edge after an
  edge that takes a response, or earlier, while neither reset is asserted and
  ``mcu_req_ready`` has risen since the last pixel-side reset. The Read channel section
  of the interface gives the bound and its worst case: a response taken at the first
  edge after it was raised waits for the lowered request to pass two flops on
  ``pix_clk``, the answer to fall at the third ``pix_clk`` edge (21.8 ns at most, so
  before the second ``mcu_clk`` edge), two flops on ``mcu_clk`` and the ready register.
- A bench mode, ``ready_when_due``, holds ``mcu_rsp_ready`` low at every edge where no
  request of the bench is outstanding. ``random2``, which had no back-pressure and
  keeps none, runs in it. Its first script word is the only change to the cases
  (``model/make_cases.py`` regenerates them, and the other files came out unchanged).

Results
-------

Clean RTL: all 11 runs pass. The check judged 20,741 takes (workload 2,579, idle
1,158, bins 4,088, readout 1,554, packets 893, frames 1,695, resets_pix 2,212,
resets_mcu 2,395, resets_both 1,248, random1 1,461, random2 1,458), and the longest
return was 4 edges in every run.

With the fault, four runs fail, each first at the new check::

    readout      BENCH FAIL | ERROR at 13391.023 ns: mcu_req_ready not high within 4 mcu_clk edges of a response taken
    resets_both  BENCH FAIL | ERROR at 4073.835 ns: mcu_req_ready not high within 4 mcu_clk edges of a response taken
    random1      BENCH FAIL | ERROR at 3951.900 ns: mcu_req_ready not high within 4 mcu_clk edges of a response taken
    random2      BENCH FAIL | ERROR at 2795.051 ns: mcu_req_ready not high within 4 mcu_clk edges of a response taken

The first three have back-pressure, where the fault shows as a fifth edge. In random2
the channel never returns: the bench's request waits 4,000 ``mcu_clk`` cycles and the
run ends as a hang (``ERROR at 82771.608 ns: request for 0x00d not accepted in 4000
mcu_clk cycles``). The other seven runs hold ``mcu_rsp_ready`` high and pass with the
fault, as they must.

Sign-off's function checks on the new bench, top: lock, design, bench (15 of 15 in 16 s),
coverage (lines 100.0%, branches 98.1%) and mutants (2 of 2; 96.7% of all and 75.0% of
control, survivors 97 and 103 as before, the same draw); tile: lock, design, bench (14
of 14). The draw did not include this fault.

Sign-off with the new bench (run R57)
-------------------------------------

Run: a fresh clone of commit 490af40 under ``/var/cache``, ``make all NUM_CORES=8``
(29 min), then ``make signoff-tile`` and ``make signoff-top`` in that order (8 and 9
min). The own checks, the hand-off views and the release bars were not run.

- ``hist_tile``: SIGNOFF PASS, 29 passed, gatesim 22 of 22, bench 14 of 14, survivor
  96 as before.
- ``moorhen_hist``: SIGNOFF PASS, 30 passed, gatesim 22 of 22 (the 11 runs on the
  synthesized and on the final netlist), bench 15 of 15, survivors 97 and 103 as
  before.
- Figures equal run R55's in every digit that its record gives: setup +0.337 and
  +0.599 ns, hold +0.053 and +0.061 ns, cell area 331,006 and 216,155 um2, wire
  970,145 and 778,738 um, power 17.22 and 81.47 mW (tile, top). The bench change
  reaches no layout input, and the workload run, whose activity gives the power, plays
  as before.
