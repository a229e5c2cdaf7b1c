Moorhen-HIST integration notes
==============================

Moorhen-HIST (top level ``moorhen_hist``) is a hard block on IHP SG13G2 that sits
beside the receiver of a 1440p timing controller. It contains four hardened
``hist_tile`` instances with four two-port SRAMs each, and it is delivered as the
views listed at the end of this page. Its ports and registers are given in the
Moorhen-HIST interface, and its design in the Moorhen-HIST specification. This page
gives what you need to place the block on a chip: its outline and pins, what its
clocks, resets and ports expect, its scan chains, its power and the views.

The measured figures come from run R45, which built and signed off both levels from a
clean checkout of commit 3e284d6 (Release 1.2.2). The tile's layout is R36's. Every table
whose title names a run is written by ``flow/checks/doc_tables.py``, and you can write
them again from a new run as described in `Regenerating the tables`_.

Outline and pins
----------------

The outline is a 2:1 rectangle, fixed at RTL freeze. The pixel stream and the
packets enter on the west edge at the mouth of the channel between the tile rows, the
read channel and the interrupt leave on the north edge over the spine, and the scan
pins are on the south edge. Each clock pin stands in the middle of its group with
1.5 um kept clear on each side. The figures below are read from the block's abstract
(``moorhen_hist.lef`` of the hand-off set).

.. generated: outline

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Run R45
   * - Outline (LEF ``SIZE``)
     - 3,067.20 x 1,530.90 um, 2.004:1
   * - Signal pins
     - 152
   * - Supply pins
     - ``VDD`` (power), ``VSS`` (ground)

.. end generated: outline

.. generated: pins

.. list-table:: Signal pins, run R45
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Count
     - Direction
     - Span (um)
     - Shape (um)
   * - West
     - Metal3
     - ``pix_clk``, ``pix_eof``, ``pix_eol``, ``pix_data0[29:0]``, ``pix_data1[29:0]``, ``pkt_data[0]``
     - 64
     - input
     - y 750.44 to 780.04
     - 0.72 x 0.2
   * - West
     - Metal5
     - ``pix_rst_n``, ``pix_sof``, ``pix_valid``, ``pkt_eop``, ``pkt_sop``, ``pkt_valid``, ``pkt_data[7:1]``
     - 13
     - input
     - y 750.44 to 780.04
     - 0.72 x 0.2
   * - North
     - Metal2
     - ``mcu_clk``, ``mcu_irq``, ``mcu_req_ready``, ``mcu_req_valid``, ``mcu_rsp_error``, ``mcu_rsp_ready``, ``mcu_rsp_valid``, ``mcu_rst_n``, ``mcu_req_addr[10:0]``, ``mcu_rsp_data[31:0]``
     - 51
     - input and output
     - x 1,516.70 to 1,615.78
     - 0.2 x 0.72
   * - South
     - Metal2
     - ``scan_en``, ``scan_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 24
     - input and output
     - x 1,445.66 to 1,621.06
     - 0.2 x 0.72

.. end generated: pins

Keep-outs
~~~~~~~~~

The block uses every layer from Metal1 to TopMetal2 over its whole area, so the
abstract obstructs all of them. Route chip-level nets around the block, and put no
chip-level shape over it on any layer. Connect each signal pin at the block edge on
the layer of the pin.

.. generated: obstructions

.. list-table:: Obstructions of the abstract, run R45
   :header-rows: 1

   * - Layer
     - Rectangles
     - Extent (um)
     - Share of the outline
   * - Metal1
     - 1
     - (0.00, 0.00) to (3,063.54, 1,530.90)
     - 99.9%
   * - Metal2
     - 1
     - (0.00, 0.00) to (3,063.54, 1,530.90)
     - 99.9%
   * - Metal3
     - 1
     - (0.00, 0.00) to (3,063.54, 1,530.90)
     - 99.9%
   * - Metal4
     - 1
     - (0.00, 0.00) to (3,063.54, 1,530.90)
     - 99.9%
   * - Metal5
     - 1
     - (0.00, 0.00) to (3,063.54, 1,530.90)
     - 99.9%
   * - TopMetal1
     - 1
     - (0.00, 0.00) to (3,063.54, 1,530.90)
     - 99.9%
   * - TopMetal2
     - 1
     - (0.00, 0.00) to (3,063.54, 1,530.90)
     - 99.9%

.. end generated: obstructions

Supply
~~~~~~

The block has one supply (``VDD`` at 1.2 V nominal, timed from 1.08 V to 1.32 V) and
one ground (``VSS``). A ring of 5 um lines at 2 um spacing runs just inside the
outline, ``VDD`` outside and ``VSS`` inside, on TopMetal1 along the west and east
edges and on TopMetal2 along the north and south edges. Vertical TopMetal1 straps
(2.2 um, 30.24 um pitch for each net) and horizontal TopMetal2 straps (4 um, 50 um
pitch for each net) cross the die from the ring. The abstract gives the ring and the
straps as the supply pins, as in the table below.

TopMetal2 is the top layer of the kit, so no chip strap can pass over the block. Your
grid meets it at the edges: on TopMetal2 at the ends of the horizontal straps, which
stop 3.66 um inside the west and east edges and alternate between the nets, and on
TopMetal1 at the ends of the vertical straps, which stop 6.18 um inside the north and
south edges. Note that the abstract's obstructions cover those margins on every
layer except a strip along the east edge, so a router that keeps out of
obstructions can't reach the supply pins from outside the outline. Check this with
your router before you plan the chip grid on it.

Sign-off's static IR analysis feeds each level at its supply pin shapes with ideal
supplies, so your grid's drop up to them adds to the block's own drop (see Power).
Every TopMetal2 line of the block is at most 5 um wide. The kit's wider spacing
(5 um between TopMetal2 lines where one is wider than 5 um and they run side by side
for over 50 um) therefore applies only where a wide chip line runs beside the block's
lines.

.. generated: supply

.. list-table:: Supply pin shapes of the abstract, run R45
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Width (um)
     - Lines
     - Shapes
     - Centres (um)
     - Usual pitch (um)
     - Extent (um)
   * - ``VDD``
     - TopMetal1
     - vertical
     - 2.2
     - 100
     - 290
     - x 50.40 to 3,044.16
     - 30.24
     - y 6.18 to 1,524.72
   * - ``VDD``
     - TopMetal1
     - vertical
     - 5
     - 2
     - 2
     - x 6.16 to 3,061.04
     - -
     - y 6.18 to 1,524.72
   * - ``VDD``
     - TopMetal2
     - horizontal
     - 4
     - 29
     - 29
     - y 72.68 to 1,472.68
     - 50
     - x 3.66 to 3,063.54
   * - ``VDD``
     - TopMetal2
     - horizontal
     - 5
     - 2
     - 2
     - y 8.68 to 1,522.22
     - -
     - x 3.66 to 3,063.54
   * - ``VSS``
     - TopMetal1
     - vertical
     - 2.2
     - 100
     - 288
     - x 35.28 to 3,029.04
     - 30.24
     - y 6.18 to 1,524.72
   * - ``VSS``
     - TopMetal1
     - vertical
     - 5
     - 2
     - 2
     - x 13.16 to 3,054.04
     - -
     - y 13.18 to 1,517.72
   * - ``VSS``
     - TopMetal2
     - horizontal
     - 4
     - 31
     - 32
     - y 47.68 to 1,497.68
     - 50
     - x 3.66 to 3,063.54
   * - ``VSS``
     - TopMetal2
     - horizontal
     - 5
     - 2
     - 2
     - y 15.68 to 1,515.22
     - -
     - x 10.66 to 3,056.54

.. end generated: supply

Clocks
------

The block has two clocks, both entering on a pin. They need no phase relation,
because every crossing between them goes through a synchronizer inside the block and
is bounded in its constraints.

.. generated: clock-sources

.. list-table:: Clock sources
   :header-rows: 1

   * - Clock
     - Mode
     - Source port
     - Period
   * - ``pix_clk``
     - func
     - ``pix_clk``
     - 7.272 ns
   * - ``mcu_clk``
     - func
     - ``mcu_clk``
     - 20 ns
   * - ``pix_clk``
     - shift
     - ``pix_clk``
     - 40 ns
   * - ``mcu_clk``
     - shift
     - ``mcu_clk``
     - 40 ns

.. end generated: clock-sources

The insertion delays below are measured on the routed top by
``flow/checks/clock_report.tcl``, one corner in each OpenROAD session. Each session
extracts the routed database with OpenRCX and the kit's nominal rules, scales R and C
by 1.12 at slow, 1.00 at typical and 0.88 at fast as the hand-off views are scaled,
reads the mode's constraints with the tree built, and takes each sink's arrival of the
rising edge midway between its early and late value under the 5% OCV of the
constraints. The spread is the maximum less the minimum over the sinks of the row.
The tiles count as sinks at their ``pix_clk`` pin, and the tree inside a tile is
given in the second table.

.. generated: clock-insertion

.. list-table:: Insertion delay from the clock port, minimum / mean / maximum (spread), run R45
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - slow 1.08 V 125 C (ns)
     - typical 1.2 V 25 C (ns)
     - fast 1.32 V -40 C (ns)
   * - ``pix_clk``
     - top registers
     - 1837
     - 3.648 / 3.989 / 4.240 (0.591)
     - 2.281 / 2.498 / 2.657 (0.375)
     - 1.551 / 1.679 / 1.780 (0.229)
   * - ``pix_clk``
     - tile clock pins (``u_tile*/pix_clk``)
     - 4
     - 1.709 / 1.760 / 1.801 (0.092)
     - 1.062 / 1.090 / 1.115 (0.054)
     - 0.684 / 0.695 / 0.711 (0.027)
   * - ``pix_clk``
     - clock gates
     - 40
     - 1.086 / 3.223 / 3.644 (2.558)
     - 0.688 / 2.021 / 2.275 (1.587)
     - 0.457 / 1.363 / 1.523 (1.065)
   * - ``pix_clk``
     - top registers, mean in the sign-off report
     - -
     - 3.973
     - 2.498
     - 1.696
   * - ``mcu_clk``
     - top registers
     - 62
     - 0.652 / 0.696 / 0.720 (0.067)
     - 0.411 / 0.438 / 0.454 (0.043)
     - 0.277 / 0.295 / 0.304 (0.027)
   * - ``mcu_clk``
     - clock gates
     - 2
     - 0.260 / 0.260 / 0.260 (0.001)
     - 0.162 / 0.162 / 0.162 (0.000)
     - 0.109 / 0.109 / 0.109 (0.000)
   * - ``mcu_clk``
     - top registers, mean in the sign-off report
     - -
     - 0.695
     - 0.438
     - 0.296

The sessions in the ``shift`` mode give the same insertion delays within 1 ps.

.. end generated: clock-insertion

The root clock gates stand ahead of the tiles' trees and see the clock early, so the
spread of the clock gates is wide by design. A tile's registers see ``pix_clk`` at
about the sum of the mean arrival at the tile pin and the mean inside the tile, which
is within a few hundred ps of the top's own registers. The SRAM clock pins are hung
about 0.5 ns ahead of the tile's registers on purpose (``SRAM_CLOCK_LEAD_NS``).

.. generated: tile-insertion

.. list-table:: Insertion delay inside ``hist_tile`` from its ``pix_clk`` pin, run R45
   :header-rows: 1

   * - Sinks
     - Pins
     - slow 1.08 V 125 C (ns)
     - typical 1.2 V 25 C (ns)
     - fast 1.32 V -40 C (ns)
   * - tile registers
     - 2071
     - 1.781 / 1.909 / 2.075 (0.295)
     - 1.104 / 1.184 / 1.284 (0.179)
     - 0.728 / 0.782 / 0.851 (0.123)
   * - SRAM clock pins
     - 8
     - 1.374 / 1.425 / 1.463 (0.089)
     - 0.851 / 0.880 / 0.901 (0.050)
     - 0.564 / 0.581 / 0.591 (0.027)
   * - clock gates
     - 56
     - 0.866 / 1.389 / 1.635 (0.769)
     - 0.532 / 0.858 / 1.010 (0.478)
     - 0.345 / 0.565 / 0.668 (0.324)

.. end generated: tile-insertion

What a chip clock must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``pix_clk``
     - ``mcu_clk``
   * - Frequency in ``func``
     - 137.5 MHz (7.272 ns)
     - 50 MHz (20 ns), asynchronous to ``pix_clk``
   * - Frequency in ``shift``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
   * - Duty cycle
     - 50%. The constraints use the default waveform, and only the rising edge
       clocks a register
     - 50%
   * - Jitter and skew to the block's pin, setup
     - at most 0.2 ns, the whole setup uncertainty of the constraints
     - at most 0.6 ns
   * - Jitter and skew to the block's pin, hold
     - at most 50 ps
     - at most 50 ps
   * - Source latency
     - none is assumed. Balance the clock of the block's neighbours against the
       block's register insertion delay above
     - as for ``pix_clk``
   * - Drive at the pin
     - as strong as ``sg13g2_buf_4``, which the constraints put on every input
     - as for ``pix_clk``

Resets
------

``pix_rst_n`` and ``mcu_rst_n`` are asserted low. You may assert and release each of
them asynchronously, because the block releases each on its own clock through two
flops and passes each domain's reset state to the other through two more. Each reset
may be used alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Held by
   * - ``pix_rst_n``
     - 200 ns
     - The worst case is ``pix_rst_n`` alone with a read outstanding. The
       ``mcu_clk`` side must see the reset and drop its request level (80 ns at
       50 MHz) before the pixel side leaves reset and samples that level again
   * - ``mcu_rst_n``
     - 200 ns
     - The mirror case needs 16.4 ns. The same 200 ns is asked for both resets,
       2.5 times the worst case, to cover the reset trees and the phase of both
       clocks

.. list-table::
   :header-rows: 1

   * - Event
     - What you see at the ports
   * - ``pix_rst_n`` asserted alone
     - The configuration, the counts and the frame number clear at once. A read in
       flight is answered with ``mcu_rsp_error``, or with its data if its answer
       reached the ``mcu_`` side before the reset. ``mcu_req_ready`` falls within 3
       ``mcu_clk`` edges, and a request accepted in those edges is answered with
       ``mcu_rsp_error``
   * - ``pix_rst_n`` released
     - The tiles clear every SRAM word of both sets (256 cycles).
       ``mcu_req_ready`` rises within 6 ``mcu_clk`` edges after the clear ends.
       Pairs and packet bytes are taken from ``pix_clk`` cycle 280 after the
       release, and whether one that comes earlier is taken is free, so the
       receiver must send none
   * - ``mcu_rst_n`` asserted alone
     - ``mcu_req_ready``, ``mcu_rsp_valid`` and ``mcu_irq`` fall at once. A request
       in flight is dropped on both sides and no response for it appears after the
       reset. Histograms, counts and configuration are kept
   * - ``mcu_rst_n`` released
     - ``mcu_req_ready`` rises within 6 ``mcu_clk`` edges when the pixel side is
       ready. ``mcu_irq`` stays low until the first swap after the second ``mcu_clk``
       edge after the release. An earlier swap, also one during the reset, gives
       no interrupt
   * - Both asserted
     - Both outcomes above
   * - Both released, any order
     - A request in the first cycle in which ``mcu_req_ready`` is high is served
       normally

While ``pix_rst_n`` is low the pixel side takes no pair and no packet byte, and
while either reset is low ``mcu_req_ready`` is low after at most the 3 edges above.
In ``shift`` both resets go straight from their pins to the flops, and the tester must
hold them steady while it shifts.

Port timing
-----------

The budgets below are those of ``flow/moorhen_hist/func.sdc`` and
``flow/moorhen_hist/shift.sdc``. Every input is registered at the block edge, and
every ``mcu_`` output comes straight from a flop. Note that each budget counts from
the clock's mean arrival at the block's registers and not from the clock pin: the
constraints name the register nearest the mean (``-reference_pin``). An input that
must arrive 2.6 ns after the edge therefore has 2.6 ns after the edge as it reaches
that register, which is the insertion delay of the clocks table later than the edge
at the pin. Balance your launching flops' clock to that arrival, or subtract the
difference from the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``: max, min
     - ``shift``: max, min
     - Load or drive
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_eof``, ``pix_data0``,
       ``pix_data1``, ``pkt_*`` (inputs)
     - ``pix_clk``
     - 2.6 ns, 0 ns (adjacent receiver)
     - 10 ns, 0 ns
     - driven as by ``sg13g2_buf_4``
   * - ``mcu_req_valid``, ``mcu_req_addr``, ``mcu_rsp_ready`` (inputs)
     - ``mcu_clk``
     - 10 ns, 0 ns (distant controller)
     - 10 ns, 0 ns
     - driven as by ``sg13g2_buf_4``
   * - ``mcu_req_ready``, ``mcu_rsp_valid``, ``mcu_rsp_data``, ``mcu_rsp_error``,
       ``mcu_irq`` (outputs)
     - ``mcu_clk``
     - 10 ns, 0 ns of external delay
     - 10 ns, 0 ns
     - 20 fF
   * - ``scan_en``, ``scan_mode``, ``scan_in[9:0]`` (inputs)
     - ``pix_clk``
     - 1.818 ns, 0 ns (a quarter period)
     - 10 ns, 0 ns (a quarter of the tester period)
     - driven as by ``sg13g2_buf_4``
   * - ``scan_out[9:0]`` (outputs)
     - ``pix_clk``
     - 1.818 ns, 0 ns
     - 10 ns, 0 ns
     - 10 fF
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``mcu_clk``
     - 5 ns, 0 ns
     - 10 ns, 0 ns
     - 10 fF on the output
   * - ``pix_rst_n``, ``mcu_rst_n``
     - own clock
     - at most 7.272 ns from the pin to its synchronizer, no hold check
     - at most 40 ns to every flop of the domain, no hold check
     - driven as by ``sg13g2_buf_4``

The register that each budget counts from is chosen by the constraints in each
session, so it can differ between corners. The slacks are the worst of the paths from
or to each group of ports, measured in the same sessions as the insertion delays.
Hold from the reset ports is not checked, so those rows give setup only. Sign-off
judges the same paths at slow and fast with its own extraction.

.. generated: clock-references

.. list-table:: Register that the port budgets count from, and its clock arrival, run R45
   :header-rows: 1

   * - Clock
     - Mode
     - slow 1.08 V 125 C
     - typical 1.2 V 25 C
     - fast 1.32 V -40 C
   * - ``pix_clk``
     - func and shift
     - ``u_packet_decoder/cfg_data[11]$_DFF_P_/CLK`` at 3.989 ns
     - ``u_stream_broadcast/g_stage[0].data0[11]$_DFF_P_/CLK`` at 2.498 ns
     - ``u_stream_broadcast/g_tile[2].data1[0]$_DFF_P_/CLK`` at 1.679 ns
   * - ``mcu_clk``
     - func and shift
     - ``u_read_channel/u_ready_sync/stage1$_DFF_PN0_/CLK`` at 0.685 ns
     - ``u_read_channel/u_ready_sync/stage1$_DFF_PN0_/CLK`` at 0.429 ns
     - ``u_read_channel/u_ready_sync/stage1$_DFF_PN0_/CLK`` at 0.292 ns

.. end generated: clock-references

.. generated: ports-func

.. list-table:: Worst port slack in ``func``, run R45
   :header-rows: 1

   * - Interface
     - Check
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - Pixel stream inputs (``pix_``)
     - setup
     - 2.244
     - 3.071
     - 3.564
   * - Pixel stream inputs (``pix_``)
     - hold
     - 0.761
     - 0.470
     - 0.275
   * - Packet inputs (``pkt_``)
     - setup
     - 2.441
     - 3.199
     - 3.650
   * - Packet inputs (``pkt_``)
     - hold
     - 0.789
     - 0.479
     - 0.276
   * - Read requests (``mcu_req_``, ``mcu_rsp_ready``)
     - setup
     - 7.885
     - 8.466
     - 8.795
   * - Read requests (``mcu_req_``, ``mcu_rsp_ready``)
     - hold
     - 0.273
     - 0.151
     - 0.081
   * - Read responses and interrupt (``mcu_``)
     - setup
     - 8.666
     - 8.949
     - 9.116
   * - Read responses and interrupt (``mcu_``)
     - hold
     - 0.471
     - 0.277
     - 0.161
   * - Scan inputs (``scan_in``, ``scan_en``, ``scan_mode``)
     - setup
     - 2.668
     - 3.616
     - 4.123
   * - Scan inputs (``scan_in``, ``scan_en``, ``scan_mode``)
     - hold
     - 0.557
     - 0.317
     - 0.185
   * - Scan outputs (``scan_out``)
     - setup
     - 2.368
     - 3.539
     - 4.239
   * - Scan outputs (``scan_out``)
     - hold
     - 1.141
     - 0.679
     - 0.411
   * - Reset ports (bound by ``set_max_delay``)
     - setup
     - 1.826
     - 3.870
     - 4.993

.. end generated: ports-func

.. generated: ports-shift

.. list-table:: Worst port slack in ``shift``, run R45
   :header-rows: 1

   * - Interface
     - Check
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - Pixel stream inputs (``pix_``)
     - setup
     - 27.572
     - 28.399
     - 28.892
   * - Pixel stream inputs (``pix_``)
     - hold
     - 0.761
     - 0.470
     - 0.275
   * - Packet inputs (``pkt_``)
     - setup
     - 27.769
     - 28.526
     - 28.978
   * - Packet inputs (``pkt_``)
     - hold
     - 0.789
     - 0.479
     - 0.276
   * - Read requests (``mcu_req_``, ``mcu_rsp_ready``)
     - setup
     - 27.885
     - 28.466
     - 28.795
   * - Read requests (``mcu_req_``, ``mcu_rsp_ready``)
     - hold
     - 0.273
     - 0.151
     - 0.081
   * - Read responses and interrupt (``mcu_``)
     - setup
     - 28.666
     - 28.949
     - 29.116
   * - Read responses and interrupt (``mcu_``)
     - hold
     - 0.471
     - 0.277
     - 0.161
   * - Scan inputs (``scan_in``, ``scan_en``, ``scan_mode``)
     - setup
     - 27.215
     - 28.162
     - 28.669
   * - Scan inputs (``scan_in``, ``scan_en``, ``scan_mode``)
     - hold
     - 0.557
     - 0.317
     - 0.185
   * - Scan outputs (``scan_out``)
     - setup
     - 26.914
     - 28.085
     - 28.762
   * - Scan outputs (``scan_out``)
     - hold
     - 1.140
     - 0.679
     - 0.411
   * - Reset ports (bound by ``set_max_delay``)
     - setup
     - 31.250
     - 34.623
     - 36.484

.. end generated: ports-shift

Scan and test
-------------

Every flop of the block is a scan flop on one of 11 chains, each of which holds flops
of one clock only. The SRAMs are not on the chains and their BIST pins are tied off
inside the block, so memory test is not available at this level.

.. list-table::
   :header-rows: 1

   * - Pin
     - In ``func``
     - In ``shift``
   * - ``scan_mode``
     - 0
     - 1. Both resets come straight from their pins and every clock gate is open
   * - ``scan_en``
     - 0
     - 1. Every scan flop takes its scan input
   * - ``pix_clk``, ``mcu_clk``
     - functional clocks
     - the shift clock, 25 MHz on both, from the tester
   * - ``scan_in[i]``, ``scan_out[i]``
     - don't care, outputs toggle
     - chain ``i``

The lengths come from the scan flush (``make check-scan-top``), which shifts a
pattern through every chain of the final top netlist with the final tile netlist in
each tile.

.. generated: scan

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Flops of
     - Clock
     - Flops
     - Flushed
   * - 0
     - ``u_tile0``, its chain 0
     - ``pix_clk``
     - 1,035
     - yes
   * - 1
     - ``u_tile0``, its chain 1
     - ``pix_clk``
     - 1,036
     - yes
   * - 2
     - ``u_tile1``, its chain 0
     - ``pix_clk``
     - 1,035
     - yes
   * - 3
     - ``u_tile1``, its chain 1
     - ``pix_clk``
     - 1,036
     - yes
   * - 4
     - ``u_tile2``, its chain 0
     - ``pix_clk``
     - 1,035
     - yes
   * - 5
     - ``u_tile2``, its chain 1
     - ``pix_clk``
     - 1,036
     - yes
   * - 6
     - ``u_tile3``, its chain 0
     - ``pix_clk``
     - 1,035
     - yes
   * - 7
     - ``u_tile3``, its chain 1
     - ``pix_clk``
     - 1,036
     - yes
   * - 8
     - top
     - ``pix_clk``
     - 918
     - yes
   * - 9
     - top
     - ``pix_clk``
     - 919
     - yes
   * - 10
     - top
     - ``mcu_clk``
     - 62
     - yes

The longest chain holds 1,036 flops, so one load at 25 MHz takes 41.4 us.

.. end generated: scan

Power
-----

During panel self-refresh (clock running, no valid pixels) the root clock gates stop
the tiles and only the top's input stages, synchronizers and ``mcu_`` side are
clocked. The power figures rest on the typical corner and on activity from a
simulation without cell delays, so they are estimates, and the SRAM power comes from
the kit's typical model. The sign-off figures and the idle power check come from
different simulations of the workload, so compare idle with the workload only within
the idle power check. Size your supply with margin over the workload figure.

.. generated: power

.. list-table:: Power
   :header-rows: 1

   * - Figure
     - Value
     - Basis
     - Source
   * - Whole block on the workload
     - 81.33 mW (67.8 mA at 1.2 V)
     - estimate, typical corner
     - top sign-off, run R45
   * - Four tiles, counted as sign-off counts them
     - 68.66 mW
     - estimate, typical corner
     - top sign-off, run R45
   * - Top's own cells
     - 12.67 mW
     - estimate, typical corner
     - top sign-off, run R45
   * - One tile
     - 17.17 mW, of which SRAMs 5.10 mW
     - estimate, typical corner, SRAM power from the typical model
     - tile sign-off, run R45
   * - Leakage, top's own cells
     - 3.44 uW
     - estimate, typical corner
     - top sign-off, run R45
   * - Standard cells on the workload, top and four tiles
     - 84.75 mW
     - estimate, typical corner
     - ``make check-idle-power`` on runs R45 and R45
   * - Standard cells in idle (clock running, no valid pixels)
     - 5.87 mW (6.92% of the workload)
     - estimate, typical corner
     - ``make check-idle-power`` on runs R45 and R45

.. end generated: power

The static IR drop limit is 3% per rail from the supply pins to every cell, shared as
2.0% inside a tile and 1.0% in the top. Sign-off computes each level's drop with
ideal supplies at its pin shapes, and the drops of the levels add. The rest of the
3% is left to your grid, from your supply to the block's straps, as long as the
block's measured drop stands. Note that the shares of the levels use the whole 3%,
so a later run of the block may use more of it than these figures show.

.. generated: ir

.. list-table:: Static IR drop of each rail against the 3% limit
   :header-rows: 1

   * - Rail
     - Tile, run R45
     - Top, run R45
     - Block
     - Left to the chip
   * - ``VDD``
     - 0.026% (0.32 mV) of 2%
     - 0.060% (0.72 mV) of 1%
     - 0.087% (1.04 mV)
     - 2.91% (35.0 mV)
   * - ``VSS``
     - 0.025% (0.30 mV) of 2%
     - 0.048% (0.57 mV) of 1%
     - 0.073% (0.88 mV)
     - 2.93% (35.1 mV)

.. end generated: ir

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/`` from the
final database, with a ``manifest.txt`` of their checksums. ``make handoff-tile`` and
``make handoff-top`` write one level. The rules are in ``flow/views.mk``. The SRAMs are
the kit's ``RM_IHPSG13_2P_256x32_c2_bm_bist``, and their own views come from the kit.

.. list-table::
   :header-rows: 1

   * - View
     - File of the top
     - Written by
     - Checked against
   * - Layout
     - ``moorhen_hist.gds``
     - a copy of ``build/moorhen_hist/final.gds`` (``final-top``)
     - sign-off's DRC and LVS of the top (``signoff-top``), which read
       ``build/moorhen_hist/final.gds``. The copy is checked only by its checksum in
       the manifest
   * - Abstract
     - ``moorhen_hist.lef``
     - ``level_views.tcl`` (``write_abstract_lef``)
     - against the pins of the GDS by ``check-handoff-lef``
   * - Timing model
     - ``moorhen_hist_slow.lib``, ``moorhen_hist_typ.lib``, ``moorhen_hist_fast.lib``
     - ``level_views.tcl`` (``write_timing_model``)
     - no check reads it
   * - Logical netlist
     - ``moorhen_hist.v``
     - ``level_views.tcl``
     - flat timing of both levels (``check-flat-timing``)
   * - Netlist with supplies and physical cells
     - ``moorhen_hist_power.v``
     - ``level_views.tcl``
     - no check reads it
   * - Parasitics
     - ``moorhen_hist_slow.spef``, ``moorhen_hist_typ.spef``, ``moorhen_hist_fast.spef``
     - ``level_views.tcl`` (OpenRCX, nominal rules scaled by 1.12, 1.00 and 0.88)
     - slow and fast by flat timing (``check-flat-timing``). The typical SPEF is
       read by no check
   * - Constraints
     - ``moorhen_hist_func.sdc``, ``moorhen_hist_shift.sdc``
     - ``level_views.tcl`` (``write_sdc`` with the tree built)
     - no check reads them. Flat timing and sign-off read the source constraints
       in ``flow/moorhen_hist/``

The tile's set holds the same files under ``hist_tile``. Its abstract and timing
model are copies of the views that the top was built and signed off with
(``views-tile``, from ``flow/scripts/block_views.tcl``).

.. list-table::
   :header-rows: 1

   * - View of the tile
     - Checked against
   * - ``hist_tile.gds``
     - sign-off's DRC and LVS of the tile (``signoff-tile``) read
       ``build/hist_tile/final.gds``. The copy is checked by its checksum
   * - ``hist_tile.lef``
     - read by the top's flow and by the top's sign-off as the tile's abstract. Each
       pin carries its gate and diffusion antenna areas from the tile's routed layout
       (``flow/scripts/pin_antenna.py``), which sign-off's antenna check of the top
       judges. No check compares its shapes with the tile's GDS
   * - ``hist_tile_slow.lib``, ``hist_tile_typ.lib``, ``hist_tile_fast.lib``
     - against the tile's extracted timing by ``check-handoff-liberty``. The setup
       and hold arcs carry the tile's derates, which ``write_timing_model`` leaves
       out. In R45 every figure matches within 10 ps or 1% at slow, typical and fast
       (worst -9.5, -9.0 and -8.2 ps, on read_data outputs at 0.30 pF). Each
       output's driver is fixed in its pin's row at the core's edge; in R29, with
       the drivers up to 36 um from their pins, read_data[3] was 16.9 ps short at
       fast against 16.8 ps allowed.
       Each output is driven at its pin by its port buffer (``sg13g2_buf_1``), and
       the output tables end at 0.30 pF, the range of that cell's own tables. A load
       above 0.30 pF is extrapolated by the reader's timer and is not checked. In
       R18 the outputs were driven by ``sg13g2_buf_4`` repeaters up to 211 um from
       their pins, the tables reached 1.2 pF, and at 0.58 pF and more they read up
       to 30.6 ps less than the timer. The top's flow and sign-off time the
       tiles with them
   * - ``hist_tile.v``
     - flat timing (``check-flat-timing``)
   * - ``hist_tile_power.v``
     - no check reads it
   * - ``hist_tile_slow.spef``, ``hist_tile_fast.spef``
     - flat timing (``check-flat-timing``). ``hist_tile_typ.spef`` is read by no
       check
   * - ``hist_tile_func.sdc``, ``hist_tile_shift.sdc``
     - no check reads them

Regenerating the tables
-----------------------

The measured tables of this page and of the Moorhen-HIST flow guide are rewritten in
place from the databases and reports of the current build. Build both levels, the
hand-off views, both sign-off reports and the own checks first, then run:

.. code-block:: sh

   make clock-report
   make doc-tables TILE_RUN=R45 TOP_RUN=R45

with the names of the new runs. The tables on this page were written so in the clone of
run R45, at commit 759bc31, whose changes after 3e284d6 are documents and records.

``clock-report`` runs nine OpenROAD sessions (the top in both modes and the tile in
``func``, at each corner, about 10 s each for the top and 30 s for the tile at 2
threads) and writes ``build/integration/clocks/``. It reads
``build/moorhen_hist/final.odb`` and ``build/hist_tile/final.odb`` as they are and
never rebuilds them. ``doc-tables`` reads that report, the top's abstract in
``build/handoff/``, ``build/signoff/*/report.json``, the idle power and scan flush
logs, and the flow logs of both levels, and stops with ``FAIL`` when one of them is
missing or can't be read. Give the run names of the databases in ``TILE_RUN`` and
``TOP_RUN``.
