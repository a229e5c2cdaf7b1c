Moorhen-HIST integration notes
==============================

Moorhen-HIST (top level ``moorhen_hist``) sits beside the receiver of a 1440p timing
controller, takes its pixel stream and configuration packets, and delivers a histogram
of every frame to the microcontroller over a read channel and an interrupt. It is a
hard block on IHP SG13G2 that contains four hardened ``hist_tile`` instances and 16
two-port SRAMs. The ports and registers are fixed in the Moorhen-HIST interface, and
the implementation in the Moorhen-HIST specification. This page tells you what the
block expects of its neighbours and what you receive.

Pins and sides
--------------

The outline is a 2:1 rectangle, 3,067.20 x 1,530.90 um as placed. It is fixed at RTL
freeze, which has not been declared, so it can still change.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - West
     - ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_eof``,
       ``pix_data0``, ``pix_data1``, ``pkt_valid``, ``pkt_sop``, ``pkt_eop``,
       ``pkt_data``
     - 77
     - Metal3 and Metal5, at mid-height in the mouth of the west channel (y 750.12 to
       780.78 um)
   * - North
     - ``mcu_clk``, ``mcu_rst_n``, ``mcu_req_valid``, ``mcu_req_ready``,
       ``mcu_req_addr``, ``mcu_rsp_valid``, ``mcu_rsp_ready``, ``mcu_rsp_data``,
       ``mcu_rsp_error``, ``mcu_irq``
     - 51
     - Metal2, over the spine (x 1,445.76 to 1,621.44 um)
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 24
     - Metal2, over the spine
   * - Ring
     - VDD, VSS
     - 2
     - TopMetal1 and TopMetal2, on the ring around the core

Signals are routed on Metal2 to Metal5 inside the block, and its power grid uses
TopMetal1 and TopMetal2 across the whole die. Route chip-level nets around the block,
because it uses every layer up to TopMetal2 over its whole area.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``pix_clk``
     - 137.5 MHz (7.272 ns)
     - 25 MHz
     - The clock that launches the receiver's outputs
   * - ``mcu_clk``
     - 50 MHz
     - 25 MHz
     - Asynchronous to ``pix_clk``

The two clocks need no phase relation. Every crossing between them is synchronized
inside the block, so you need no constraint between them beyond the block's own SDC.

Resets
------

``pix_rst_n`` and ``mcu_rst_n`` are asserted low and may be asserted and released
asynchronously, because the block synchronizes them. Each must stay low for at least
200 ns, and each may be used alone. A pixel reset clears the configuration, the counts
and the frame number, and answers an outstanding read with ``mcu_rsp_error``. A
microcontroller reset keeps the histograms and the configuration, and drops a read in
flight without a response. The Moorhen-HIST interface, section Resets, gives every
case.

After ``pix_rst_n`` is released the block clears its SRAMs for 256 cycles. The receiver
must send no pair and no packet byte in the first 280 ``pix_clk`` cycles after the
release, and the controller sees ``mcu_req_ready`` rise once the clear is done.

Receiver
--------

The block takes a pair of pixels in every cycle and never stalls. Its inputs may arrive
up to 2.6 ns after the ``pix_clk`` edge at the pins, as from an adjacent receiver that
drives them from flops (the constraints model its drivers as ``sg13g2_buf_4``). Place the
receiver's output flops close to the west edge of the block, because the inputs then run
about 1,450 um inside the block before their first register.

.. list-table::
   :header-rows: 1

   * - The receiver must
     - Because
   * - Send ``pix_sof`` with the first pair and ``pix_eof`` with the last pair of a
       frame, both with ``pix_valid``
     - A frame without them is cut short or not counted, which the ``STREAM`` counts
       and the ``FRAME`` flags show
   * - Leave at least 272 cycles from a pair with ``pix_eof`` to the next pair that
       should be counted
     - The tiles drain, swap and clear in that window, and pairs inside it are not
       counted
   * - End a configuration packet at least 8 cycles before the first pair of the frame
       that it is meant for
     - A packet whose ``pkt_eop`` comes later applies to the next frame
   * - Keep every packet to 1 to 4 payload words with a correct CRC-8
     - Any other packet is rejected and counted in ``PACKETS``

Vertical blanking at 1440p is far longer than 272 cycles, so a standard timing meets
the window with room to spare. Packets may arrive at any time, even during active
video, and apply in the order in which they arrive.

Controller
----------

The read channel is a valid/ready interface on ``mcu_clk`` with one request outstanding
at a time. Its inputs may arrive up to 10 ns after the ``mcu_clk`` edge at the pins, and
its outputs leave 10 ns before the next edge for the path outside, with 20 fF of load,
which suits a controller at some distance from the block. Every ``mcu_`` output comes
straight from a flop.

The controller must accept a response with ``mcu_rsp_error`` set (after a pixel reset,
or for an unmapped address) and must not rely on ``mcu_req_ready`` being high in any
particular cycle. When the controller takes each response at once, a bin read takes
11 to 12 ``mcu_clk`` cycles from acceptance to the next ``mcu_req_ready`` and a status
read 8 to 9 (RTL simulation), so reading all 1,024 bins and the status words takes
about 0.25 ms, well inside one frame.

Firmware
--------

After each frame the block makes the finished frame readable and raises ``mcu_irq``.
To read a frame consistently, read ``FRAME``, then the bins, then ``FRAME`` again, and
repeat if the frame number changed. Accepting a ``FRAME`` request clears ``mcu_irq``.
An interrupt can arrive for a frame that you have already read, so compare the frame
number rather than counting interrupts. No interrupt is lost.

Each tile has its own configuration, written by packets from the receiver's side. At
reset every tile bins luma over the whole frame in window 0 (64 bins, shift 4), so the
block gives a usable histogram before any packet. A bin count saturates at 0xFFFFFFFF
and a status count at 0xFFFF.

Scan and test
-------------

The block has 11 scan chains, two in each tile (chains 0 to 7), two for the top's
``pix_clk`` flops (8 and 9) and one for its ``mcu_clk`` flops (10). In shift mode hold
``scan_en`` and ``scan_mode`` at 1 and run both clocks at 25 MHz. Both resets then come
straight from their pins, and every clock gate is open. Hold ``scan_en`` and
``scan_mode`` at 0 in functional mode. The SRAMs are not on the chains and their BIST
pins are tied off inside the block, so memory test is not available at this level.

Power
-----

The block has one supply (VDD at 1.2 V nominal, characterized from 1.08 V to 1.32 V)
and connects to the chip's grid at its ring. Its static IR drop is budgeted at 3% per
rail from the ring to every cell (2.0% inside a tile and 1.0% in the top), so your
grid's drop up to the ring adds to that figure. During panel self-refresh (clock
running, no valid pixels) the root clock gates stop the tiles.

Views delivered
---------------

The views below are the hand-off set of each level. ``make handoff`` writes them
into ``build/handoff/LEVEL/`` from the final database, with a ``manifest.txt`` of
their checksums. The tile's set has the same files under ``hist_tile``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners or modes
   * - Layout
     - ``moorhen_hist.gds``
     - 
   * - Abstract
     - ``moorhen_hist.lef``
     - 
   * - Timing
     - ``moorhen_hist_slow.lib``, ``moorhen_hist_typ.lib``, ``moorhen_hist_fast.lib``
     - Slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V (cells at -40 C, SRAMs at
       -55 C)
   * - Netlist
     - ``moorhen_hist.v``, and ``moorhen_hist_power.v`` with supply pins
     - 
   * - Parasitics
     - ``moorhen_hist_slow.spef``, ``moorhen_hist_typ.spef``, ``moorhen_hist_fast.spef``
     - OpenRCX with the kit's nominal model, scaled by 1.12, 1.00 and 0.88
   * - Constraints
     - ``moorhen_hist_func.sdc``, ``moorhen_hist_shift.sdc``
     - Functional and scan shift

The SRAMs are the kit's ``RM_IHPSG13_2P_256x32_c2_bm_bist``, and their own views come
from the kit. Figures that rest on the SRAM's models are estimates.
