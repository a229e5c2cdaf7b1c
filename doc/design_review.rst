Moorhen-HIST design review
==========================

The plan was reviewed twice by reading it, with only the block implementation
specification and the plan to go on. The first review took the first version of the plan
(rows R1 to R6), and the second took the plan with those fixes (rows S1 to S3). Each row
is a fault that was shown with a concrete failing case, and the plan was fixed for every
one of them. The fixes are described as the design in the Moorhen-HIST specification and
the Moorhen-HIST interface. The tests are the top-level testbench
(``tb/moorhen_hist_tb.sv``), the unit tests, proofs and four-state check under
``tests/``, and the flow's own checks. A testbench run is named as ``test=NAME``, and a
step of a run by the name that the run prints when the step starts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The top's pending configuration of four tiles, four broadcast copies and input
       registers came to about 1,200 to 1,600 scan flops (80,000 to 100,000 um2). The
       first spine, 116 x 1,464 um, would have held the top at about 99% instead of
       58%. Because the spine was what the 2:1 outline left over, it also moved by
       about 50 um for every 3% of tile area.
     - High
     - The pending configuration sits in the tiles. The die is solved from three
       conditions at once (tile area at 52%, spine area at 58%, 2:1 outline with each
       tile at least as wide as its SRAM pair), from the areas of each synthesis. As
       built, the three can't all hold. The tiles stay at 52% and the die at 2:1, and
       132.5 um of the top's core height holds no tile
     - The derivation and the floorplan as built in the specification, section
       Floorplan. ``flow/check_floorplan.tcl`` on the placed tile and top: starting
       utilization (52% within 1.0 point, 58% within 1.5 points), macro orientation and
       keep-outs, pin sides, supply pins and grid layers, scan chains
   * - R2
     - With one pending copy in the top, loaded about 270 cycles after ``pix_eof``, a
       window moved by two packets at cycles 262 and 274 gave the next frame the new x
       limits and the old y limits. The stated rule for late packets also contradicted
       the data flow.
     - High
     - Each tile holds pending and active configuration. The decoder writes pending
       only after a packet's CRC passes, and active loads from pending in one clock at
       the frame's copy cycle, with the exact rule of row S2.
     - ``test=packets``, steps ``R2 packet at the end of blanking``, ``R2 packet
       across the first pair``, ``two packets split`` and ``short blanking copy``,
       compared with the model. ``test=workload`` moves a window in blanking. Top unit
       test, stand-in run ``boundary``
   * - R3
     - After ``pix_rst_n`` alone, the pixel half of a toggle pair returned to 0 while the
       other half stayed at 1. The ``mcu_`` side then saw a response without a request,
       the pixel side issued a read that nobody asked for, and ``mcu_irq`` could rise
       without a new frame. ``mcu_rst_n`` alone failed the mirror way.
     - High
     - Four-phase level handshakes for the request, the response and the frame event,
       so a level that a reset returns to 0 is never an event. Each domain receives the
       other domain's reset through a ``sync_2ff`` of its own.
     - ``test=resets_pix``, steps ``R3 pix_rst_n in traffic`` and ``R3 pix_rst_n at
       each cycle of a read`` (40 offsets, one ``pix_clk`` period apart).
       ``test=resets_mcu``, steps ``R3 mcu_rst_n in traffic`` and ``R3 mcu_rst_n at
       each cycle of a read`` (48 offsets). ``test=resets_both`` (random start,
       overlapping, during a read, each alone). Top unit test, stand-in runs ``reset``
       (pixel, microcontroller, both, and a short microcontroller reset at 120 offsets
       across a read, at three ``mcu_clk`` phases, each followed by a read at the first
       ready edge). The four-state check ``tests/xcheck/run.sh``
   * - R4
     - With ``pix_rst_n`` asserted 1 ns after an ``mcu_clk`` edge, the ``mcu_`` side saw
       the reset only three edges later, so requests at 19, 39 and 59 ns were accepted
       while the logic behind the port was in reset. A longer reset can't shorten that
       window.
     - Medium
     - The plan's fix, an asynchronous drop of ``mcu_req_ready``, was replaced by the
       interface's rule (row S1). A request accepted in the synchronizer window after a
       pixel reset, at most 3 ``mcu_clk`` edges, is answered with ``mcu_rsp_error``,
       and ``mcu_req_ready`` is low after that window.
     - ``test=resets_pix``, step ``R4 pix_rst_n at each phase of mcu_clk`` (20 offsets,
       1 ns apart, with a request held). The testbench fails an error response to a
       request accepted after the third edge, an acceptance after it while the pixel
       side is in reset, and an outstanding request left without a response
   * - R5
     - In a flat region an update's port A read met the port B write of the update three
       slots earlier, to the same word at the same edge, in every cycle (about 470,000
       times per lane and frame for letterbox bars). The SRAM has no conflict handling,
       and its model can't show a disturbed write.
     - Medium
     - On a match with an update in flight the port A read is not issued (``A_MEN``
       low), because forwarding replaces its data anyway.
     - Assertion ``same_word_access`` in ``sram_2p_256x32``. Tile unit test
       ``bank_update`` (same-bin runs of 1 to 40, strides 1 to 4 with bubbles, random
       bins), which must also catch four broken forwards. Tile unit tests ``hist_tile``
       with ``WINDOWS`` 4 and 2. ``test=bins``, step ``R5 same-bin runs``
   * - R6
     - Both lanes counting one bin of a frame whose ``pix_eof`` never came pass 2^31
       after about 1,166 frames each, and the 32-bit read sum wrapped to a small number.
       Missing frame ends also merged frames without a trace.
     - Medium
     - Counters and the read sum saturate at all ones. A ``pix_sof`` inside an open
       frame closes it and sets ``missing_eof``.
     - Proof of ``read_sum`` by k-induction (smtbmc with z3), with covers at 2^31 and
       2^32. Unbounded proof of ``bank_update`` counts by k-induction (smtbmc with
       yices, depth 48) with strengthening assertions, which passes, and a bounded
       proof (smtbmc with z3). Tile unit test ``bank_update``, saturation phase.
       ``test=frames``, step ``R6 missing eof``. No testbench run reaches 2^32 in one
       bin
   * - S1
     - The pixel reset cleared ``mcu_req_ready`` asynchronously. Asserted a few ns before
       an ``mcu_clk`` edge at which the controller saw ``mcu_req_valid`` and
       ``mcu_req_ready`` high, it let the controller count a request that the block had
       dropped, so the controller waited for a response forever. ``mcu_rst_n`` alone
       also cleared toggle flops on ``pix_clk`` in mid-cycle.
     - High
     - Each domain receives the other domain's reset as a synchronized signal, with both
       its assertion and its release synchronized. ``mcu_req_ready`` is a register on
       ``mcu_clk``, and requests accepted in the synchronizer's latency after a pixel
       reset get ``mcu_rsp_error``.
     - ``test=resets_pix``, step ``R4 pix_rst_n just before an accepting edge`` (6
       offsets), and the phase sweep of row R4. Top unit test, stand-in runs ``reset``.
       The clock-domain crossing check of sign-off
   * - S2
     - The copy waited for a commit in progress, and the wait could be longer than the
       input pipeline delays the first pair before the first stage that uses the
       configuration. The first pairs of a frame were then binned with the old windows.
     - High
     - A packet carries at most 4 payload words, the decoder never starts a commit that
       could straddle a copy, and a packet whose ``pkt_eop`` is at cycle ``k`` applies to
       the frame with copy cycle ``C >= k + 8``, else to the next frame.
     - Top unit test ``packet_decoder`` (copy boundary at 8 cycles after the last
       byte, back-to-back packets around copies, the deepest queue) and stand-in run
       ``boundary`` (copies 5 to 10 cycles after the last byte, packets of 1 and 4
       words, normal and in-window copies). ``test=packets``, steps ``K rule at k+8``,
       ``K rule at k+7`` and ``long packet just before the first pair``
   * - S3
     - ``mcu_irq`` fell when the status was read. A swap that landed between the pixel
       side's status sample and that clear was lost, and firmware missed that frame.
     - Medium
     - ``mcu_irq`` is cleared at the acceptance of a ``FRAME`` request, before the
       status is sampled, and an event at that edge or later sets it again. An extra
       interrupt for a frame already seen is possible, and none is lost.
     - ``test=readout``, step ``FRAME read racing a swap`` (48 delays after a close,
       9.1 ns apart). ``test=random1`` and ``test=random2`` check that no interrupt is
       lost. Top unit test, stand-in runs ``irq`` (a ``FRAME`` request swept across
       the edge at which the event arrives, at two ``mcu_clk`` phases)

The first review also recomputed these budgets and found that they hold: the SRAM read
path, the forwarding loop, the west input hop, the root gate enable, the five clocks
from bin address to counter write, the IR split, idle power and the west channel's
tracks. SRAM input hold needs padding on every address and data pin at the slow
corner, which costs cells but not timing.

Testbench runs
--------------

Each run of the testbench plays a script from ``tests/cases`` with its seed and checks
every response against the reference model. Every run also checks that
``mcu_req_ready`` is high again within 4 ``mcu_clk`` edges of a response taken
(Moorhen-HIST interface, Read channel). The rows that each run covers are listed
below.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Content
     - Rows
   * - ``test=workload``
     - 1
     - Six frames of 16 lines while firmware reads one tile per frame, a window moved
       in blanking, the throughput figure
     - R2
   * - ``test=idle``
     - 2
     - Panel self-refresh with reads running, then wake-up
     - 
   * - ``test=bins``
     - 3
     - Same-bin runs and strides, every source, window priority and edges, coordinate
       saturation
     - R5
   * - ``test=readout``
     - 4
     - Full readout with back-pressure, reads at swaps, ``FRAME`` reads racing a swap
     - S3
   * - ``test=packets``
     - 5
     - Good and rejected packets, the ``K = 8`` boundary, packets in blanking and
       across the first pair, a packet over a dropped frame
     - R2, S2
   * - ``test=frames``
     - 6
     - Missing and repeated flags, short blanking, dropped frames, stray pairs, count
       saturation
     - R6
   * - ``test=resets_pix``
     - 7
     - ``pix_rst_n`` in traffic, at the minimum length, at each cycle of a read, at
       each phase of ``mcu_clk`` and just before an accepting edge
     - R3, R4, S1
   * - ``test=resets_mcu``
     - 8
     - ``mcu_rst_n`` in traffic, at the minimum length, at each cycle of a read, and
       its effect on the interrupt
     - R3
   * - ``test=resets_both``
     - 9
     - Both resets from a random start, overlapping, during a read, and each alone
     - R3
   * - ``test=random1``
     - 10
     - Random frames, packets and protocol errors with random reads and back-pressure
     - S3
   * - ``test=random2``
     - 11
     - As ``random1``, with a controller that holds ``mcu_rsp_ready`` low whenever
       no request of its own is outstanding, and without back-pressure
     - S3

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Content
     - Rows
   * - Tile unit tests (``tests/unit/tile/run_tests.py``)
     - ``bank_update`` against a reference count, the same test against four broken
       forwards, ``hist_tile`` with ``WINDOWS`` 4 and 2 on Verilator and Icarus
     - R5, R6
   * - Top unit tests (``tests/unit/top/run.sh``)
     - ``packet_decoder``, the top with a tile stand-in (runs ``boundary``,
       ``gating``, ``irq`` and ``reset``), a smoke test with the real tile, and a
       synthesis of the top
     - R2, R3, S1, S2, S3
   * - Proofs (``tests/formal``)
     - ``read_sum`` proved by k-induction on smtbmc with z3. ``bank_update`` proved
       by k-induction on smtbmc with yices, with 23 strengthening assertions that tie
       the in-flight stages and the forwarding registers to the watched SRAM word,
       and a bounded proof on smtbmc with z3. Four broken forwarding copies fail the
       induction proof (``make proofs-broken``). abc pdr on the bare harness was
       undecided after 30 minutes
     - R6
   * - Four-state check (``tests/xcheck/run.sh``)
     - No ``mcu_`` output and no tile status or read-valid output unknown in the 200
       ``mcu_clk`` cycles after a 200 ns reset, in Icarus with the kit's models
     - R3
   * - Floorplan check (``flow/check_floorplan.tcl``)
     - The floorplan as built against its targets, on the placed tile and top
     - R1
