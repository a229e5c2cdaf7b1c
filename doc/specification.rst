Moorhen-HIST specification
==========================

Moorhen-HIST taps the pixel stream of a 1440p timing controller and keeps a histogram
of every frame for the backlight and tone-mapping firmware. It takes two 30-bit RGB
pixels in every cycle of the 137.5 MHz pixel clock (``pix_clk``, 7.272 ns) without a
stall, bins each pixel in four identical tiles, and lets the microcontroller read the
finished frame over a 32-bit valid/ready channel on its own 50 MHz clock (``mcu_clk``).
The block is built on IHP SG13G2 with OpenROAD-flow-scripts in two levels: the
hardened tile ``hist_tile``, placed four times, and the top ``moorhen_hist``.

This page is the implementation plan. What you see at the ports and in the registers
is fixed in the Moorhen-HIST interface, which wins wherever the two differ. The targets
are those of the block implementation specification, section Targets, and the locked
limits in ``signoff/`` hold them.

The period is written as 7.272 ns everywhere, which rounds 1/137.5 MHz down. Two
pixels per clock then give 275.03 Mpixel/s against the panel's 241.5 MHz, a margin of
14%.

Units
-----

The top holds the input pipeline, the packet decoder, the broadcast to the tiles, the
root clock gates and the read channel. Every unit runs on ``pix_clk`` except the
``mcu_clk`` halves of ``read_channel`` and ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``reset_sync``
     - One reset synchronizer per clock (asserted asynchronously, released on its own
       clock) and the synchronized copy of the other domain's reset
   * - ``pixel_input``
     - Input registers, frame state, blanking window, masks, pixel coordinates, close
       and copy events, stream counts
   * - ``packet_decoder``
     - Receives a packet, checks length, address range and CRC-8, queues the payload
       and commits it to the pending registers of the tiles in its mask
   * - ``stream_broadcast``
     - One registered copy per tile of the stream slot and of that tile's ``cfg_`` bus
   * - ``tile_clock_control``
     - One root clock gate per tile and the flop that drives its enable
   * - ``read_channel``
     - ``mcu_`` ports, the request and response handshakes and the interrupt
   * - ``read_router``
     - Issues a bin read to one tile or a status read, and holds the response
   * - ``status``
     - Frame number, flags of the readable frame, counts, and the frame event

Each tile bins the pixels of one configured source. It has two lanes (even and odd
pixel) and two frame sets, so it holds four SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies per tile
     - Job
   * - ``tile_config``
     - 1
     - Pending and active configuration, 14 words each (fewer for ``WINDOWS`` below 4)
   * - ``color_matrix``
     - 2
     - 3x3 matrix with offsets and clamp to 10 bits, three pipeline stages
   * - ``window_match``
     - 2
     - Lowest-numbered enabled window that holds the pixel
   * - ``bin_map``
     - 2
     - Source select and bin address
   * - ``bank_update``
     - 4
     - Read-increment-write of one SRAM with forwarding, the clear, firmware reads
   * - ``read_sum``
     - 1
     - Sum of both lanes' counts, saturating at all ones
   * - ``tile_control``
     - 1
     - Drain, swap, clear and the ready state after reset

SRAMs, clock gates and synchronizers appear only behind the wrappers
``sram_2p_256x32``, ``clock_gate`` (``sg13g2_slgcp_1``) and ``sync_2ff``. Every
control state machine is one clocked process whose outputs are registers, so no port
is decoded from state. The tile has one parameter, ``WINDOWS`` (2 to 4, default 4),
and the top instantiates it four times without an override.

Input pipeline
--------------

A pair sampled at the block edge at cycle ``c`` (stage S0) passes the stages below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register loaded at edge
     - Content
   * - S0
     - ``c``
     - Input registers of every ``pix_`` and ``pkt_`` input
   * - S1
     - ``c + 1``
     - Frame state, window count, masks, coordinates, close and copy flags
   * - S2 to S5
     - ``c + 2`` to ``c + 5``
     - The slot, delayed in ``stream_broadcast`` so that the decoder sees every copy in
       time
   * - S6
     - ``c + 6``
     - Per-tile copy of the slot and of the ``cfg_`` bus, beside the tile's pin window
   * - T0
     - ``c + 7``
     - Tile input register

The slot carries ``stream_valid`` (the pair is counted), ``stream_close``, the pair
index, the line, both pixels and the copy flag, 86 bits in all. S2 to S5 exist for the
packet rule below. They also give the root clock gates their look-ahead.

Configuration packets
---------------------

The decoder registers the ``pkt_`` inputs itself, checks a packet's length, address
range and CRC-8 in the cycle in which its last byte (``pkt_eop``) is in that register,
and registers the result one cycle later. A packet that fails writes nothing. A packet
that passes joins the queue and is later committed one word per cycle through the
decoder's output register into the S6 copies of the tiles in its mask, so a commit
takes at most 4 cycles.

The order of configuration writes and copies is decided at S6. Behind it both travel
the same registers, and a tile loads its active configuration from the pending
registers as they were before the copy slot's own writes. A word in an earlier S6 slot
than a copy is therefore part of the copied configuration, and a word in the copy's
slot or later is not.

The decoder starts the commit of a checked packet in cycle ``k + 8``, where ``k`` is
the cycle of its ``pkt_eop``. It waits longer only while a copy flag is in S1 to S4, or
while the previous commit is still running. This keeps every commit on one side of
every copy. If the commit starts in cycle ``Y``, its words reach S6 at ``Y + 2`` to
``Y + 5``, and a copy of cycle ``C`` reaches S6 at ``C + 6``. With no copy in S1 to S4
at ``Y``, every copy has either ``C >= Y``, so it arrives after the last word, or
``C <= Y - 5``, so it arrives before the first word.

.. list-table::
   :header-rows: 1

   * - Copy cycle
     - What happens
     - Packet applies to
   * - ``C >= k + 8``
     - The copy reaches S6 at ``k + 14`` or later, after the last word (``k + 13``)
     - The frame of copy ``C``
   * - ``k + 4 <= C <= k + 7``
     - The copy is in S1 to S4 at ``k + 8``, so the commit waits until it has left S4
     - The next frame
   * - ``C <= k + 3``
     - The copy reaches S6 at ``k + 9`` at the latest, before the first word
       (``k + 10``)
     - The next frame

This gives the interface's boundary of exactly ``K = 8`` for every packet length. The
check result is known at ``k + 1``, and the other 7 cycles are a fixed hold. The hold
leaves the decoder room for more check stages at layout without moving the boundary.

A commit waits at most 4 cycles for a copy, so the last word reaches S6 by ``k + 17``.
A packet can be held up by the previous commit only right after such a wait, and
copies are at least 272 cycles apart, so the hold-up never moves a packet across a
copy. A checked packet stays in the queue from ``k + 1`` to ``k + 15`` at the latest,
and packets are at least 6 cycles apart, so the queue holds three packets besides the
one being received.

Tile pipeline
-------------

Cycles count from the cycle in which a slot is in the tile input register.

.. list-table::
   :header-rows: 1

   * - Tile cycle
     - Stage
     - Work
   * - 0
     - T0
     - Input registers of every tile input
   * - 1
     - T1
     - The slot waits while the active configuration loads from pending
   * - 2
     - M1
     - Matrix products, window compares
   * - 3
     - M2
     - Sums of products
   * - 4
     - M3
     - Floor of the sums over 256, offsets, clamp, window priority
   * - 5
     - E0
     - Bin address (source select, bin offset and shift, limit of 63, window or chroma
       pair)
   * - 6
     - E1
     - Distribution register to both sets' bank units, match flags
   * - 7
     - E2
     - Port A read of the active set
   * - 8
     - E3
     - SRAM data registered at the SRAM pins
   * - 9
     - E4
     - Forward select, saturating increment and write mux into the sum register
   * - 10
     - E5
     - Port B write of the count

Bin address to counter write is five clocks (E0 to E5), the limit of the block
implementation specification, section Known risks. Because of T1 the copy slot's own
pair is binned with the new configuration. The two pixels of a pair go to separate lanes with separate
banks, so they never collide.

An update reads its count at E2 and writes it at E5, so the three updates of its lane
just before it are still in flight when it reads. One is in the sum register, one is
being written, and one is written at the same edge as its own read, which the SRAM
leaves undefined because it has no conflict handling. The update's bin is compared with
theirs, and the newest match supplies the old count instead of the SRAM.

.. list-table::
   :header-rows: 1

   * - Newest earlier update with the same bin
     - Old count taken from
     - Port A read
   * - The one just before
     - Sum register (E4)
     - Not issued
   * - Two before
     - First write history register
     - Not issued
   * - Three before
     - Second write history register
     - Not issued
   * - None
     - SRAM data register (E3)
     - Issued

The match flags are computed in the cycle before E1 from the bins of E0 to E3 and
registered with E1. They drive ``A_MEN`` for the E2 edge and then travel with the
update to E3, which leaves the loop with only the forward mux, the increment and the
register. Because a match suppresses the read, port A never reads the word that port B
writes at the same edge. The compare needs the bins and valid bits of the three updates
ahead, and the forward needs two write history registers besides the sum register.

Memories
--------

Each tile holds four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (256 words of 32 bits,
702.83 x 136.97 um), one per lane and frame set, so the block holds 16 SRAMs and
128 Kbit. The word address is ``{window, bin}`` (4 windows of 64 bins) or
``{C1[3:0], C2[3:0]}`` for the chroma pair. A tile built with 2 windows uses the lower
128 words, and the upper half reads 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Active set
     - Readable set
   * - A (read)
     - Update reads at E2
     - Firmware reads
   * - B (write)
     - Update writes at E5, the clear
     - Idle

A port is enabled (``MEN``) only in a cycle that uses it. ``A_BM`` and ``B_BM`` are all
ones, ``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet asks, and every BIST pin is
tied to 0.

Frame sets, swap and clear
--------------------------

When a close slot reaches a tile, ``tile_control`` waits for the slot's own counter
write, swaps the sets at that edge (the write still uses the old set, and the finished
set becomes readable) and then clears the new active set with 256 port B writes of 0.
``status_swap`` pulses in the cycle after the swap. No counted slot and no second close
may reach the tile until the clear is done, and this sets the blanking window
``W = 272`` of the Moorhen-HIST interface, section Frame rules.

.. list-table::
   :header-rows: 1

   * - Tile cycle
     - Event
   * - 0
     - Close slot in T0
   * - ``D`` (10 planned, at most 15)
     - Counter write of the close slot's pair, the last write of the frame, and the swap
   * - ``D + 1`` to ``D + 256``
     - Clear, 256 cycles (11 to 266 as planned)
   * - 272
     - Earliest next counted slot or copy slot in T0

The window is the 256 clear cycles plus 16 cycles for the drain and the swap, so the
tile's depth ``D`` from T0 to the counter write must stay at or below 15. The close and
the next frame's pairs pass the same input pipeline, so the window is the same at the
pins and at the tile. With the planned depth the clear ends 6 cycles before the next
slot enters the tile and 13 cycles before that slot's first SRAM read. A close inside
the window is dropped and a pair inside it is not counted, so a clear never meets an
update. The copy for a frame that opened inside the window (at ``e + 272``) reaches the
tile after the clear as well.

After reset each tile clears both sets at once (256 cycles) and then raises
``status_ready``.

Reads
-----

A bin read enters the tile with ``read_valid`` and is answered 5 cycles later. The
address passes T0 and the bank units' port A address register, the readable set's
port A reads, both lanes' data are registered at the SRAM pins, and ``read_sum`` adds
them into the output register. The readable set is selected once for both lanes, so a
read that meets a swap returns either frame but never mixes them. The clear writes only
the new active set, whose port A serves no reads. A status read is served by
``read_router`` from the ``status`` registers in one cycle.

Counters, the read sum and the status counts saturate at all ones.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup and hold uncertainty
   * - ``pix_clk``
     - 7.272 ns
     - 40 ns
     - 0.2 ns and 50 ps
   * - ``mcu_clk``
     - 20 ns, asynchronous to ``pix_clk``
     - 40 ns
     - 0.6 ns and 50 ps

``pix_clk`` enters on the west edge at the mouth of the west channel and runs along
the channel to the spine, beside the pixel inputs. The top's tree feeds the S0 to S6
registers and the four root gates, and each tile builds its own tree behind its clock
pin. The top's tree is built to about the same insertion delay as a root gate and a
tile's tree together, so that the hop from S6 into a tile's input registers needs
little hold padding. Inside a tile the SRAM clock pins are clocked about 0.5 ns ahead of
the bank unit flops, which helps both the SRAM read path and hold at the SRAM inputs.

Resets
------

``reset_sync`` asserts each domain's reset asynchronously and releases it on the
domain's own clock through ``sync_2ff``. Each domain also receives the other domain's
reset state through a ``sync_2ff`` of its own, so that both the assertion and the
release arrive as synchronous events. A reset therefore never clears a flop of the
other domain in mid-cycle. In ``scan_mode`` both resets come straight from their ports.
The tiles take the synchronized pixel reset.

Each reset must be held for 200 ns. The worst case is ``pix_rst_n`` alone while a
request is outstanding, because the ``mcu_`` side must see the reset and drop its
request level before the pixel side leaves reset and samples that level again.

.. list-table::
   :header-rows: 1

   * - Step after ``pix_rst_n`` falls
     - Worst time
   * - The pixel side is cleared asynchronously
     - 0
   * - The ``mcu_`` side's ``sync_2ff`` shows the pixel reset (one period of phase and
       two stages)
     - 60 ns (3 ``mcu_clk`` edges)
   * - The ``mcu_`` side drops ``mcu_req_ready`` and its request level and queues the
       error response
     - 80 ns (1 edge more)
   * - The low request level is settled at the pixel side's synchronizer (the bound of
       the crossing)
     - 87.3 ns

The pixel side samples the request again at the earliest one ``pix_clk`` period after
``pix_rst_n`` rises, so the reset must be at least 80 ns long. In the mirror case,
``mcu_rst_n`` alone, the pixel side sees the reset and drops its acknowledge and event
levels within 29.1 ns (4 ``pix_clk`` edges), and the levels are settled 7.272 ns later.
The ``mcu_`` side samples them again at least 20 ns after ``mcu_rst_n`` rises, so this
case needs only 16.4 ns. The 200 ns of the interface is 2.5 times the worst case, which
leaves room for the reset trees and the phase of both clocks.

After ``pix_rst_n`` rises, the pixel domain is released at the second edge, the tiles
clear from cycle 3 to 258, every tile shows ``status_ready`` at cycle 259, and
``pixel_input`` takes pairs and packet bytes from about cycle 262, inside the 280
cycles of the interface. ``mcu_req_ready`` follows within 4 ``mcu_clk`` edges (the
synchronizer and one register).

Clock domain crossings
----------------------

Every crossing is a level through ``sync_2ff`` or data held stable while such a level
is high. The request, the response and the frame event use four-phase handshakes, so a
reset, which returns a level to 0, can never be read as an event.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Level
     - Held data
   * - Read request
     - ``mcu_clk`` to ``pix_clk``
     - Request
     - Address, 11 bits, held while the request is high
   * - Read response
     - ``pix_clk`` to ``mcu_clk``
     - Acknowledge
     - Data and error, 33 bits, held while the acknowledge is high
   * - Frame event
     - ``pix_clk`` to ``mcu_clk``
     - Event, returned by an event acknowledge
     - None
   * - Pixel reset and ready state
     - ``pix_clk`` to ``mcu_clk``
     - Reset state, ready state (every tile's ``status_ready``)
     - None
   * - Microcontroller reset state
     - ``mcu_clk`` to ``pix_clk``
     - Reset state
     - None

The response hold register has no reset, so a pixel reset can't change a response that
the ``mcu_`` side is taking. ``mcu_req_ready`` is a register on ``mcu_clk``. It is high
only when the ``mcu_`` side is out of reset and idle, the synchronized acknowledge is
low and the pixel side is seen ready. A request accepted while the pixel side is
already in reset (at most the 3 edges before the ``mcu_`` side sees it) is answered with
``mcu_rsp_error``, as is a request outstanding when the pixel reset is seen. A request in
flight when ``mcu_rst_n`` asserts is dropped on both sides.

Each crossing is bounded in the SDC by ``set_max_delay -ignore_clock_latency`` of one
``pix_clk`` period (7.272 ns) from its launching register, with ``set_false_path
-hold``. The held data is then settled before the level has passed both stages of the
receiving synchronizer. There are no clock groups and no blanket false paths.

A four-phase read takes about 270 ns (about 14 ``mcu_clk`` cycles): the request
crossing, the router and the tile read (about 8 ``pix_clk`` cycles), the acknowledge
crossing, and the return of both levels to 0 before ``mcu_req_ready`` rises again.

Interrupt
---------

At a swap, ``status`` updates the frame number and flags and raises the event level
when the handshake is idle, or remembers the event until it is. The ``mcu_`` side sets
``mcu_irq`` when the synchronized event rises. ``mcu_irq`` is cleared at the edge that
accepts a request to ``FRAME``, before the pixel side samples the status, and an event
that arrives at that edge or later sets it again. An extra interrupt for a frame that
firmware has already seen is therefore possible, and none is lost. After a close the
event reaches ``mcu_irq`` within about 230 ns (20 ``pix_clk`` cycles to the event
level, then 4 ``mcu_clk`` edges), well inside the interface's 40 ``mcu_clk`` cycles.
Frames are at least 272 cycles (1.98 us) apart, so the event handshake, which takes
about 210 ns from rise to return, is always idle at the next swap.

Modes and scan
--------------

In ``func`` both ``scan_en`` and ``scan_mode`` are 0 by case analysis. In ``shift``
both clocks run at 40 ns, ``scan_en`` and ``scan_mode`` are 1, the resets come from the
ports, and ``scan_en`` opens every clock gate through its test enable. Every flop is a
scan flop. A chain holds flops of one clock only and never ends on a synchronizer's
first stage. The SRAMs are not on the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Planned length
   * - 0 to 7, two in each tile (declared in the tile's RTL)
     - ``pix_clk`` flops of the tile
     - About 1,250
   * - 8 and 9
     - ``pix_clk`` flops of the top
     - About 750
   * - 10
     - ``mcu_clk`` flops of the top
     - About 100

At 25 MHz a load of the longest chain takes about 50 us.

Clock gating
------------

Each tile has a root gate in the top, beside its clock pin. The gate stops the whole
tile during panel self-refresh, and its enable comes straight from one flop beside the
gate. The flop is set from the slot activity of S1 to S5, the decoder's queued commits
and the router's pending read, so the tile clock runs from at least 2 cycles before
anything reaches T0, and it stays set until ``status_busy`` has been low for 2 cycles
with nothing in flight. The enable flops reset to 1, so the tile clocks run through
reset and the clear after it.

Local ``clock_gate`` instances cover the configuration registers (pending words by
their write, active words by the copy), the decoder's queue and output register, the
delay stages and per-tile copies (by the slot's valid), the tile's slot and pipeline
stages, and the status and response hold registers. About 10,000 of a planned 11,500
flops sit in the tiles, so the root gates alone put about 87% of the flops behind a
gate, and the local gates bring the planned figure to about 97% against the 90% target. In idle only the
top's input stages, synchronizers and ``mcu_`` side are clocked, which the plan puts at
2 to 5% of full-load standard-cell power against the 15% limit. Both figures are
measured by the project's own scripts.

Floorplan
---------

The outline is a 2:1 rectangle with four tiles in two rows and two columns around a
central spine that holds the top's logic.

In a tile, the lane 0 SRAM pair lies along the north core edge (R0, pins down) and the
lane 1 pair along the south edge (MX, pins up), with set 0 west and set 1 east. The
logic band lies between them, with the tile's pins on the west edge of the band. The
front end (T0, both color matrices, window match, bin map, ``tile_config``) sits at the
pin end of the band. Each ``bank_update`` sits under its SRAM's pin edge, with bits 0
to 15 under the west half, bits 16 to 31 under the east half and control near the
address pins in the middle, because each forwarding loop is bound to those pins. The
west tiles are placed MY and the east tiles R0, so the pins of all four face the spine.
``stream_broadcast``'s copy and the root gate of each tile sit in the spine beside that
tile's pin window, the read channel at the spine's north end and the scan pins at its
south end.

Utilization is standard-cell area over the core area less the macros and their halos,
and it starts at 52% in the tiles and 58% in the spine. The channels hold only repeaters
and are left out of the top's figure. The die is solved from three conditions at once,
because deriving the spine last moves it by about 50 um for every 3% of tile area.

1. Each tile's area holds its cell area at 52%. The SRAM strips are 152.97 um high (the
   SRAM plus an 8 um halo on both sides), so the band is the cell area over 0.52 divided
   by the tile width.
2. The spine holds the top's cell area at 58% over the full core height (two tiles and
   the 30 um west channel).
3. The die is 2:1, with a 30 um margin around the core for the ring, and each tile is
   at least as wide as the SRAM pair (2 x 702.83 um plus three 8 um gaps, 1,429.7 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
   * - Standard-cell area of a tile
     - 325,000 um2
   * - Standard-cell area of the top
     - 120,000 um2
   * - Tile (width x height)
     - 1,460 x 734 um, band 428 um
   * - Spine width
     - 138 um
   * - Core height
     - 1,498 um
   * - Die
     - 3,117 x 1,558 um

With 3% more or less tile area, the same solution moves the spine by only 1.5 um. The
top's planned 1,500 flops take about 104,000 um2 as scan flops alone, so its area is
likely to come out above the 120,000 um2 used here. At 160,000 um2 the spine grows to
183 um and the die to 3,134 x 1,567 um. At first synthesis the measured areas replace
the planned ones and the die is solved again. A target that the geometry then can't
meet is reported with its figure.

The 77 west pins (pixel stream, packets, ``pix_clk`` and ``pix_rst_n``) are placed on
Metal3 and Metal5 at the mouth of the west channel, which holds about 140 horizontal
tracks on those layers over its 30 um, so the 77 nets and their repeaters use a little
over half of them. The 51 ``mcu_`` pins sit on the north edge above the spine and the 24
scan pins on the south edge below it. From the spine's middle to a tile's pin window is
about 380 um, one register-to-register hop from S5 to S6.

Power grid
----------

A tile carries its grid on Metal5 (horizontal, crossing the SRAMs' Metal4 supply pins)
and TopMetal1 (vertical), with its supply pins on TopMetal1, and routes signals on
Metal1 to Metal5. The top adds TopMetal2 straps across the die and a TopMetal1 and
TopMetal2 ring, through which the supply enters. The static IR drop limit of 3% per
rail is shared as 2.0% inside a tile and 1.0% in the top.

The full-load current is estimated at about 110 mA. The active SRAMs take about 17 mW
per tile (the datasheet's 30.36 uW/MHz at the slow corner, counted for each port access,
with two SRAMs reading and writing in every cycle), and the standard cells about 10 mW
per tile and 8 mW at the top. The TopMetal2 straps are planned 10 um wide at a pitch of
75 um for each net, about 20 straps per net, each about 3,117 um long and fed from the
ring at both ends. With the load spread along the strap, the drop at its middle is about
3.1 mV, 0.29% of 1.08 V, which leaves most of the top's 1.0% for the ring, the vias and
the spine's own grid. The straps also give TopMetal2 a density of 27%, above its minimum
of 25%.

TopMetal2 keeps 5 um between lines where one is wider than 5 um and they run side by
side for over 50 um (the kit's TM2.bR), in straps and in the ring alike. The VDD and
VSS straps are interleaved 37.5 um apart, and the outermost straps keep 5 um to the
ring. A project script checks the rule on the final layout.

Timing budgets
--------------

All figures are for the slow corner (1.08 V, 125 C) in ``func`` with 5% OCV and the
clock uncertainty above, without credit for the common clock path. They are planned
estimates until the first placed run.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Planned slack
   * - SRAM read, ``A_CLK`` to E3
     - 5.32 ns clock-to-output and 0.1 ns of wire, derated by 5%, with a tile clock
       latency of 1.2 ns derated on both sides, against 7.272 ns less 0.2 ns
       uncertainty and 0.15 ns setup. The SRAM clock 0.5 ns early adds 0.5 ns
     - 1.6 ns (1.1 ns without the early SRAM clock)
   * - Forwarding loop, E4 and E3 to E4
     - Clock-to-output 0.4 ns, forward mux 0.45 ns, increment with saturation 2.2 ns,
       write mux 0.3 ns, 0.9 ns of buffered wire along the 684 um of data pins, 4.25 ns
       derated to 4.46 ns, against 6.92 ns
     - 2.5 ns
   * - SRAM input hold
     - Up to 1.0 ns hold at slow and 0.4 ns at fast on address, data and control pins.
       With the early SRAM clock about 0.3 ns of padding per pin is needed at slow
       (0.8 ns without it), which costs cells but not setup time, because the SRAM's
       setup requirement is negative
     - Met by hold repair
   * - West input hop, pins to S0
     - 2.6 ns input delay plus about 1.1 ns over 1,460 um of buffered wire. ``pix_clk``
       runs the same channel, so the capture clock's latency makes up for most of the
       wire
     - About 4 ns
   * - S5 to S6 and S6 to T0
     - One hop of about 380 um with a fan-out of four, then a short hop across the tile
       edge
     - About 5 ns
   * - Root gate enable
     - Flop beside the gate, on the top's tree, into a gate that sits on an early branch
       and sees the clock about 0.4 ns sooner
     - About 6 ns
   * - ``mcu_`` inputs and outputs
     - 10 ns external delay each of 20 ns, less 0.6 ns uncertainty, over short wires at
       the spine's north end, outputs straight from flops
     - About 8 ns
   * - Clock domain crossings
     - ``set_max_delay -ignore_clock_latency`` 7.272 ns from the launching register
     - Met with short wires

The color matrix is split into products, sums and clamp, and the bin map takes one
stage, so no stage of the tile front end comes near the forwarding loop.

Planned and measured figures
----------------------------

The planned figures come from the plan and the SRAM datasheet. The measured column is
filled in from the first synthesis and placement on, and the figures that rest on the
SRAM's model are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Planned
     - Measured
   * - Cells of a tile (without buffers)
     - 
     - 16,000
     - 
   * - Cells of the top's own logic
     - 
     - 9,000
     - 
   * - Standard-cell area of a tile
     - 
     - 325,000 um2
     - 
   * - Standard-cell area of the top
     - 
     - 120,000 um2
     - 
   * - Flops of a tile and of the top
     - 
     - 2,500 and 1,500
     - 
   * - Tile core
     - At least 1,429.7 um wide
     - 1,460 x 734 um
     - 
   * - Spine width
     - 
     - 138 um
     - 
   * - Die
     - 2:1
     - 3,117 x 1,558 um
     - 
   * - Utilization at the start, tile and spine
     - 52% and 58%
     - 52% and 58%
     - 
   * - Flops behind clock gates
     - At least 90%
     - About 97%
     - 
   * - Idle standard-cell power over full load
     - At most 15%
     - 2 to 5%
     - 
   * - Worst setup slack, ``pix_clk``, slow
     - At least 0
     - 1.6 ns (SRAM read)
     - 
   * - Worst hold slack, fast and slow
     - At least 0
     - Met by repair
     - 
   * - Static IR drop, tile and top
     - 2.0% and 1.0%
     - Top straps 0.29%
     - 
   * - Throughput in the testbench's workload run
     - At least 275 Mpixel/s
     - 275.03 Mpixel/s
     - 
