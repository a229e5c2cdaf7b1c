Moorhen-HIST design review
==========================

The plan was reviewed twice by reading it, with only the block implementation
specification and the plan to go on. The first review took the first version of the plan
(rows R1 to R6), and the second took the plan with those fixes (rows S1 to S3). Each row
is a fault that was shown with a concrete failing case, and the plan was fixed for every
one of them. The fixes are described as the design in the Moorhen-HIST specification and
the Moorhen-HIST interface. The tests are in the top-level testbench
(``tb/moorhen_hist_tb.sv``) and in the unit tests and proofs under ``tests/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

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
       tile at least as wide as its SRAM pair) and solved again with the areas of the
       first synthesis.
     - The derivation in the specification, section Floorplan, and the CI floorplan
       check of utilization on the placed tile and top
   * - R2
     - With one pending copy in the top, loaded about 270 cycles after ``pix_eof``, a
       window moved by two packets at cycles 262 and 274 gave the next frame the new x
       limits and the old y limits. The stated rule for late packets also contradicted
       the data flow.
     - High
     - Each tile holds pending and active configuration. The decoder writes pending
       only after a packet's CRC passes, and active loads from pending in one clock at
       the frame's copy cycle, with the exact rule of row S2.
     - Testbench runs with packets at the end of blanking and across a frame's first
       pair, compared with the model
   * - R3
     - After ``pix_rst_n`` alone, the pixel half of a toggle pair returned to 0 while the
       other half stayed at 1. The ``mcu_`` side then saw a response without a request,
       the pixel side issued a read that nobody asked for, and ``mcu_irq`` could rise
       without a new frame. ``mcu_rst_n`` alone failed the mirror way.
     - High
     - Four-phase level handshakes for the request, the response and the frame event,
       so a level that a reset returns to 0 is never an event. Each domain receives the
       other domain's reset through a ``sync_2ff`` of its own.
     - Testbench runs with each reset alone in mid-transfer, at each cycle of a
       crossing, and with a request in the first cycle after each reset. The read
       channel's unit test with both resets at each phase
   * - R4
     - With ``pix_rst_n`` asserted 1 ns after an ``mcu_clk`` edge, the ``mcu_`` side saw
       the reset only three edges later, so requests at 19, 39 and 59 ns were accepted
       while the logic behind the port was in reset. A longer reset can't shorten that
       window.
     - Medium
     - ``mcu_req_ready`` is a register on ``mcu_clk``. A request accepted in the
       synchronizer's latency after a pixel reset is answered with ``mcu_rsp_error``, and
       the interface states that window.
     - Testbench run asserting ``pix_rst_n`` at each phase of ``mcu_clk`` with
       ``mcu_req_valid`` high, checking that every accepted request gets exactly one
       response
   * - R5
     - In a flat region an update's port A read met the port B write of the update three
       slots earlier, to the same word at the same edge, in every cycle (about 470,000
       times per lane and frame for letterbox bars). The SRAM has no conflict handling,
       and its model can't show a disturbed write.
     - Medium
     - On a match with an update in flight the port A read is not issued (``A_MEN``
       low), because forwarding replaces its data anyway.
     - Assertion in ``sram_2p_256x32`` that port A never reads the word that port B
       writes at the same edge. Unit test of ``bank_update`` with same-bin runs and
       strides of 1 to 4. Testbench runs with long same-bin runs
   * - R6
     - Both lanes counting one bin of a frame whose ``pix_eof`` never came pass 2^31
       after about 1,166 frames each, and the 32-bit read sum wrapped to a small number.
       Missing frame ends also merged frames without a trace.
     - Medium
     - Counters and the read sum saturate at all ones. A ``pix_sof`` inside an open
       frame closes it and sets ``missing_eof``.
     - Formal proof of the saturating increment and of ``read_sum`` near 2^31 and 2^32
       (smtbmc with z3). Testbench run with a missing ``pix_eof``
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
     - Testbench test with ``pix_rst_n`` a few ns before an ``mcu_clk`` edge while
       ``mcu_req_valid`` and ``mcu_req_ready`` are high, and the reset phase sweep. The
       clock-domain crossing check of sign-off
   * - S2
     - The copy waited for a commit in progress, and the wait could be longer than the
       input pipeline delays the first pair before the first stage that uses the
       configuration. The first pairs of a frame were then binned with the old windows.
     - High
     - A packet carries at most 4 payload words, the decoder never starts a commit that
       could straddle a copy, and a packet whose ``pkt_eop`` is at cycle ``k`` applies to
       the frame with copy cycle ``C >= k + 8``, else to the next frame.
     - Unit test of ``packet_decoder`` at ``C = k + 7`` and ``C = k + 8`` for every
       packet length. Testbench test with a multi-word packet whose CRC passes just
       before ``pix_sof``
   * - S3
     - ``mcu_irq`` fell when the status was read. A swap that landed between the pixel
       side's status sample and that clear was lost, and firmware missed that frame.
     - Medium
     - ``mcu_irq`` is cleared at the acceptance of a ``FRAME`` request, before the
       status is sampled, and an event at that edge or later sets it again. An extra
       interrupt for a frame already seen is possible, and none is lost.
     - Testbench test with a ``FRAME`` read racing a swap

The first review also recomputed these budgets and found that they hold: the SRAM read
path, the forwarding loop, the west input hop, the root gate enable, the five clocks
from bin address to counter write, the IR split, idle power and the west channel's
tracks. SRAM input hold needs padding on every address and data pin at the slow
corner, which costs cells but not timing.

Testbench runs
--------------

The testbench prints the name of each run. The runs that cover the rows above are
listed here by those names.

.. list-table::
   :header-rows: 1

   * - Rows
     - Runs
   * - R2, S2
     - testbench run ``<name>``
   * - R3, R4, S1
     - testbench run ``<name>``
   * - R5
     - testbench run ``<name>``
   * - R6
     - testbench run ``<name>``
   * - S3
     - testbench run ``<name>``
