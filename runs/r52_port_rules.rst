R52: read time and reset rules at the ports, in RTL simulation
==============================================================

Run: two probe benches on the RTL of commit 8e12055, built with Verilator 5.046
(``--binary --timing``) and the kit's SRAM model: ``runs/r52/top_probe_tb.sv`` (the top
with its four tiles) and ``runs/r52/tile_probe_tb.sv`` (one tile). ``pix_clk`` is
7.272 ns, ``mcu_clk`` 20.000 ns and ``mcu_rsp_ready`` is held high. The top bench
samples the ``mcu_`` ports 1 ps before each ``mcu_clk`` edge. E1 is the first
``mcu_clk`` edge after the event. Every probe ran to its end with no error line.

To repeat it, run ``bash runs/r52/build_top.sh`` and ``bash runs/r52/build_tile.sh``,
then ``build/probe/top/sim +test=NAME [+mcu0=PS]`` or ``build/probe/tile/sim
+test=NAME``, and ``python3 runs/r52/analyze_latency.py`` on the read time logs. These
benches are not part of ``make ci``.

The probes checked a set of statements about the read time and the resets before
they went into the interface and the specification. Four of them did not hold as
first worded. The bin read's worst case of 13 cycles holds, but at acceptance 0 to
1.8 ns after a ``pix_clk`` edge rather than 1 ns. After a microcontroller reset a swap
gives an interrupt when 2 ``mcu_clk`` edges, not 3, lie between the release and the
swap. A swap event crossing at a pixel reset can be lost as well as set. The documents
take the measured rules.

Results
-------

.. list-table::
   :header-rows: 1

   * - Probe (``+test=``)
     - What was run
     - Measured
   * - ``reset``
     - ``pix_rst_n`` falls 19, 15, 10, 5, 1, 0.1 and 0.001 ns before E1, with a
       request at no edge or at one of E1 to E5 (42 cases)
     - Requests at E1, E2 and E3 are accepted, each answered once with
       ``mcu_rsp_error``. ``mcu_req_ready`` is first low at E4. Requests at E4 and
       E5 are refused
   * - ``latency``
     - One read at a time at 3,428 acceptance phases against ``pix_clk`` (1 ps steps
       within 1.5 ns of a ``pix_clk`` edge, 10 ps elsewhere), bin and status reads
     - Bin reads 11 to 13 cycles (220 to 260 ns), 13 at phases 0 to 1.80 ns after a
       ``pix_clk`` edge. Status reads 8 or 9 cycles (160 to 180 ns)
   * - ``idle``, ``+mcu0=1234`` to ``1241``
     - Steady clocks, single reads after idle gaps, 1,000 bin and 1,000 status reads
       per run
     - As ``latency``: bin reads 11, 12 or 13 cycles, status reads 8 or 9
   * - ``free``, ``+mcu0=1234`` to ``1241``
     - Steady clocks, reads back to back (9,600 bin reads in all)
     - 11 or 12 cycles only, because the acceptance phase locks
   * - ``irq_mcu``, ``irq_mcu_phase``
     - ``mcu_rst_n`` low for 200 ns across a frame's close, released -20 to 240 ns
       after the close in 0.5 ns steps, and 15 release times at 20 phases of
       ``mcu_clk`` (821 cases). The swap comes 123.6 ns after the close
     - ``mcu_irq`` rises exactly when 2 or more ``mcu_clk`` edges lie between the
       release and the swap (0 edges: 285 cases and 1 edge: 145 cases without, 2 or
       more: 391 cases with)
   * - ``irq_pix``
     - ``pix_rst_n`` falls 100 to 230 ns after a close in 0.25 ns steps (521 cases)
     - ``mcu_irq`` high at the fall stays high (161 cases). Of 207 cases with the
       event crossing, 157 set ``mcu_irq`` at E1 or E2 and 50 lose the event.
       ``FRAME`` reads 0 afterwards in all 521
   * - ``read_reset``
     - ``pix_rst_n`` falls 0.25 to 300 ns after a bin read is accepted, in 0.5 ns
       steps (600 cases)
     - Of 330 reads in flight, 214 are answered with ``mcu_rsp_error`` and 116 with
       the count of the frame readable before the reset
   * - ``bits``
     - ``FRAME`` and ``INFO`` after 3 frames
     - 0x00040003 and 0x00004044, unnamed bits 0
   * - ``reset_length``
     - A 200 ns ``pix_rst_n`` at 40 phases
     - The tiles' reset is low for 207.4 to 214.5 ns, 28 or 29 ``pix_clk`` edges
       before the release edge, with the tile clock running, and is released at a
       ``pix_clk`` edge
   * - ``busy`` (tile)
     - One input of each kind for one cycle on an idle tile
     - ``status_busy`` is high after edges 1 to 10 for a slot, 1 to 6 for a read, 1
       for a configuration write or a copy, and 1 to 267 for a close
   * - ``offset`` (tile)
     - Bin offset 1000 with shift 0, and 512 with shift 2
     - The offset is taken unsigned
   * - ``back_to_back`` (tile)
     - A second ``read_valid`` 1 to 8 cycles after the first
     - Both reads answered right at every gap, 6 (the cycle of ``read_data_valid``)
       included
   * - ``short_reset`` (tile)
     - ``pix_rst_n`` low for 1, 2 and 28 cycles in mid-frame with a read in flight
     - Ready 256 cycles after the release, every bin 0, and the next two frames
       right

Not run: reads with ``mcu_clk`` wandering about its period, or with pairs flowing.
The bin read's 13 cycles were seen only with single reads after an idle gap.
