Moorhen-HIST specification
==========================

Moorhen-HIST taps the pixel stream of a 1440p timing controller and keeps a histogram
of every frame for the backlight and tone-mapping firmware. It takes two 30-bit RGB
pixels in every cycle of the 137.5 MHz pixel clock (``pix_clk``, 7.272 ns) without a
stall, bins each pixel in four identical tiles, and lets the microcontroller read the
finished frame over a 32-bit valid/ready channel on its own 50 MHz clock (``mcu_clk``).
The block is built on IHP SG13G2 with OpenROAD-flow-scripts in two levels: the
hardened tile ``hist_tile``, placed four times, and the top ``moorhen_hist``.

This page describes the design as built. What you see at the ports and in the
registers is fixed in the Moorhen-HIST interface, which wins wherever the two differ.
The targets are those of the block implementation specification, section Targets, and
the locked limits in ``signoff/`` hold them.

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
     - One per clock: the reset synchronizer of its own port (asserted asynchronously,
       released on its own clock) and the synchronized state of the other domain's
       reset
   * - ``pixel_input``
     - Input registers, frame state and blanking window, pixel coordinates, close and
       copy flags, dropped-frame and stray-pair events
   * - ``packet_decoder``
     - Receives a packet, checks length, address range and CRC-8, queues up to three
       packets and commits each one word per cycle to the tiles in its mask
   * - ``stream_broadcast``
     - Four delay stages of the slot and one registered copy per tile of the slot and
       of that tile's ``cfg_`` bus
   * - ``tile_clock_control``
     - One root clock gate per tile and the flop that drives its enable
   * - ``read_channel``
     - ``mcu_`` ports, the request and response handshakes and the interrupt
   * - ``read_router``
     - Issues a bin read to one tile or a status read, and holds the response
   * - ``status``
     - Frame number and flags of the readable frame, counts, the ready state and the
       frame event

Each tile bins the pixels of one configured source. It has two lanes (even and odd
pixel) and two frame sets, so it holds four SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies per tile
     - Job
   * - ``tile_config``
     - 1
     - Pending configuration (14 words, fewer for ``WINDOWS`` below 4) and the active
       copy, which keeps only the two matrix rows that the source uses (row 0 for
       luma, rows 1 and 2 for the chroma pair)
   * - ``color_matrix``
     - 2
     - The two active matrix rows with offsets and clamp to 10 bits, six multipliers,
       three pipeline stages
   * - ``window_match``
     - 1
     - Lowest-numbered enabled window that holds each pixel of the pair
   * - ``bin_map``
     - 2
     - Source select and bin address
   * - ``bank_update``
     - 4
     - Read-increment-write of one SRAM with forwarding, the clear, firmware reads
   * - ``read_sum``
     - 1
     - Selects the readable set of both lanes, then adds them, saturating at all ones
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
     - ``pixel_input``: frame state, window count, coordinates, close and copy flags
   * - S2
     - ``c + 2``
     - First delay stage in ``stream_broadcast``, the look-ahead point of the root
       clock gates
   * - S3 to S5
     - ``c + 3`` to ``c + 5``
     - Delay stages, so that the decoder sees every copy in time
   * - S6
     - ``c + 6``
     - Per-tile copy of the slot and of the ``cfg_`` bus
   * - T0
     - ``c + 7``
     - Tile input register

The slot carries ``stream_valid`` (the pair is counted), ``stream_close``, the pair
index, the line, both pixels and the copy flag, 86 bits in all.

Configuration packets
---------------------

The decoder registers the ``pkt_`` inputs itself and checks a packet's length, address
range and CRC-8 in the cycle in which its last byte (``pkt_eop``) is in that register.
For a last byte at cycle ``k`` the result is registered at ``k + 1``, and a packet
that passes is written into the queue at ``k + 2``. A packet that fails writes
nothing. The decoder commits a queued packet one word per cycle through its output
register into the S6 copies of the tiles in its mask, so a commit takes at most 4
cycles.

The order of configuration writes and copies is decided at S6. Behind it both travel
the same registers, and a tile loads its active configuration from the pending
registers as they were before the copy slot's own writes. A word in an earlier S6 slot
than a copy is therefore part of the copied configuration, and a word in the copy's
slot or later is not.

The decoder may start the commit of a checked packet in cycle ``k + 8``. It waits
longer only while a copy flag is in S1 to S4, or while the previous commit is still
running. This keeps every commit on one side of every copy. If the commit starts in
cycle ``Y``, its words reach S6 at ``Y + 2`` to ``Y + 5``, and a copy of cycle ``C``
reaches S6 at ``C + 6``. With no copy in S1 to S4 at ``Y``, every copy has either
``C >= Y``, so it arrives after the last word, or ``C <= Y - 5``, so it arrives before
the first word.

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
check result is known at ``k + 1``, and the other 7 cycles are a fixed hold, which
leaves the decoder room for more check stages at layout without moving the boundary.

A commit waits at most 4 cycles for a copy, so it starts by ``k + 12`` and its last
word reaches S6 by ``k + 17``. A packet can be held up by the previous commit only
right after such a wait, and copies are at least 272 cycles apart, so the hold-up never
moves a packet across a copy. A packet occupies its queue entry from ``k + 2`` until
the edge that loads its last word (``k + 16`` at the latest), and accepted packets are
at least 6 cycles apart, so three entries are enough. While the queue holds a packet,
the root clock gates keep every tile clock running.

Tile pipeline
-------------

Cycles count from the edge that loads the tile input register (edge 0). From there to
the counter write is 10 cycles.

.. list-table::
   :header-rows: 1

   * - Tile edge
     - Stage
     - Work
   * - 0
     - T0
     - Input registers of every tile input
   * - 1
     - T1
     - The slot waits while the active configuration loads (a ``cfg_copy`` in T0
       loads at this edge). The read distribution register of a firmware read
   * - 2
     - M1
     - Matrix products, window compares and priority, value select
   * - 3
     - M2
     - Row sums, keeping bits 21:8 (the floor of the sum over 256)
   * - 4
     - M3
     - Offsets and clamp to 10 bits
   * - 5
     - E0
     - Bin address (source select, bin offset and shift, limit of 63, window or chroma
       pair)
   * - 6
     - E1
     - Distribution register to both sets' bank units of the lane
   * - 7
     - E2
     - Port A read of the active set and the match flags registered
   * - 8
     - E3
     - SRAM data registered at the SRAM pins, older forward chosen
   * - 9
     - E4
     - Forward select, saturating increment and clear mux into the sum register
   * - 10
     - E5
     - Port B write of the count, written word kept for forwarding

Bin address to counter write is five clocks (E0 to E5), the limit of the block
implementation specification, section Known risks. Because of T1 the copy slot's own
pair is binned with the new configuration. The two pixels of a pair go to separate
lanes with separate banks, so they never collide.

An update reads its count at E2 and writes it at E5, so the three updates of its lane
just before it are still in flight when it reads. One is in the sum register, one is
being written, and one is written at the same edge as its own read, which the SRAM
leaves undefined because it has no conflict handling. While an update is in E1, its
bin is compared with the bins in E2, E3 and E4. A match drives ``A_MEN`` low for the
E2 edge, and the match flags are registered there. The newest match supplies the old
count instead of the SRAM.

.. list-table::
   :header-rows: 1

   * - Newest earlier update with the same bin
     - Old count taken from
     - Port A read
   * - The one just before
     - Sum register (E4)
     - Not issued
   * - Two before
     - Sum register, copied into the forward register at E3
     - Not issued
   * - Three before
     - Written-word register, copied into the forward register at E3
     - Not issued
   * - None
     - SRAM data register (E3)
     - Issued

Because a match suppresses the read, port A never reads the word that port B writes at
the same edge. The older of the two forwards is chosen a cycle ahead, so the loop from
E3 to E4 holds only a three-way select, the saturating increment and the clear mux.

Memories
--------

Each tile holds four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (256 words of 32 bits,
702.83 x 136.97 um), one per lane and frame set, so the block holds 16 SRAMs and
128 Kbit. The word address is ``{window, bin}`` (4 windows of 64 bins) or
``{C1[3:0], C2[3:0]}`` for the chroma pair. A tile built with 2 windows uses the lower
128 words outside chroma mode.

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

When a close slot reaches a tile, ``tile_control`` drains for 9 cycles, swaps the sets
at the edge of the close slot's own counter write (the write still uses the old set,
and the finished set becomes readable), and then clears the new active set with 256
port B writes of 0. No counted slot and no second close may reach the tile until the
clear is done, and this sets the blanking window ``W = 272`` of the Moorhen-HIST
interface, section Frame rules.

.. list-table::
   :header-rows: 1

   * - Tile edge
     - Event
   * - 0
     - Close slot in T0
   * - 10
     - Counter write of the close slot's pair, the last write of the frame, and the
       swap. ``status_swap`` is high in the following cycle
   * - 12 to 267
     - Clear, 256 writes
   * - 272
     - Earliest next counted slot or copy slot in T0

The close and the next frame's pairs pass the same input pipeline, so the window is the
same at the pins and at the tile. The clear ends 5 cycles before the next slot can enter
the tile and 12 cycles before that slot's first port A read. A close inside the window
is dropped and a pair inside it is not counted, so a clear never meets an update. The
copy for a frame that opened inside the window (at ``e + 272``) reaches the tile after
the clear as well.

After its reset is released, each tile clears both sets at once. Counting from the
first edge after the release, the clear writes at edges 2 to 257 and ``status_ready``
rises at edge 256.

Reads
-----

A bin read enters the tile with ``read_valid``. The address is in the input register at
tile edge 0, in the distribution register at 1, and the readable set's port A reads at
2. Both lanes' data are registered at the SRAM pins at 3, the readable set of both
lanes is selected into a register at 4, and the saturating sum is registered at 5, so
``read_data_valid`` follows 6 cycles after ``read_valid`` as the interface states. The
select and the add have a cycle each because the lanes come from bank registers under
the north and south SRAM rows. The readable set is chosen once for both lanes, so a
read that meets a swap returns either frame but never mixes them. A read sent to the
old readable set at the swap edge reaches its port A one edge before the first clear
write, and the clear writes only the new active set, whose port A serves no reads.

In the top, ``read_router`` waits for the request level through ``sync_2ff``. With the
request seen at edge ``q``, the router captures the address at ``q + 1`` and decodes it
at ``q + 2``. A status read is answered there, from the ``status`` registers. A bin read
sets the tile's read activity at ``q + 2``, so that the root gate runs the tile clock,
issues ``read_valid`` at ``q + 5``, and holds the response and raises the acknowledge
at ``q + 12``.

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

``pix_clk`` enters on the west edge at the mouth of the west channel and runs along the
channel to the spine, beside the pixel inputs. The top's tree feeds the S0 to S6
registers and the four root gates, and each tile builds its own tree behind its clock
pin. Both trees are built by the flow's clock tree synthesis. The tile's Liberty view,
written from the tile's own run, carries the tile's tree in the arcs at its pins, so
the hop from S6 into the tile is timed with it.

The SRAM clock pins are clocked about 0.5 ns ahead of the bank unit flops beside them
(``SRAM_CLOCK_LEAD_NS``). After the tile's tree is built, each SRAM's ``A_CLK`` and
``B_CLK`` are moved up their branch onto the net whose arrival comes nearest to that
lead. In run R45 they see the clock 1.425 ns after the tile's clock pin by mean at
slow, and the tile's registers 1.909 ns after it, a lead of 0.48 ns (0.20 ns at fast).
The lead gives the SRAM read path that time and eases hold at the SRAM inputs. The
top's tree is not balanced against a root gate and a tile's tree.

Resets
------

``reset_sync`` asserts each domain's reset asynchronously and releases it on the
domain's own clock through ``sync_2ff`` (``u_port_sync``). Each domain also receives
the other domain's reset state through a ``sync_2ff`` of its own (``u_other_sync``),
so that both the assertion and the release arrive as synchronous events. A reset
therefore never clears a flop of the other domain in mid-cycle. In ``scan_mode`` both
resets come straight from their ports. The tiles take the synchronized pixel reset.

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
   * - The ``mcu_`` side drops its request level and queues the error response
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

After ``pix_rst_n`` rises, the pixel domain is released at the second ``pix_clk``
edge. The tiles then clear at edges 4 to 259, every tile shows ``status_ready`` at edge
258, and the ready state is registered at 259, from which ``pixel_input`` and the
decoder take pairs and packet bytes. This is inside the 280 cycles of the interface.
``mcu_req_ready`` follows within 3 to 4 ``mcu_clk`` edges (the ready synchronizer and
one register).

Local clock gates whose registers have a reset value (the configuration registers, the
status counts, the read sum's output and the read channel's address and response
registers) run their clock while the reset is asserted, because their enable is ORed
with the reset. A reset that is low from the start of a simulation gives no edge, and
these registers would otherwise keep their start values.

Clock domain crossings
----------------------

Every crossing is a level through ``sync_2ff`` or data held stable while such a level
is high. The read request, the read response and the frame event use four-phase level
handshakes, so a reset, which returns a level to 0, can never be read as an event. The
flow names the second stage of each synchronizer ``q``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Synchronizer
     - Held data
   * - Read request
     - ``mcu_clk`` to ``pix_clk``
     - ``u_read_router/u_request_sync``
     - Address, 11 bits, held while the request is high
   * - Read response (acknowledge)
     - ``pix_clk`` to ``mcu_clk``
     - ``u_read_channel/u_ack_sync``
     - Data and error, 33 bits, held while the acknowledge is high
   * - Pixel side ready (every tile's ``status_ready``)
     - ``pix_clk`` to ``mcu_clk``
     - ``u_read_channel/u_ready_sync``
     - None
   * - Frame event
     - ``pix_clk`` to ``mcu_clk``
     - ``u_read_channel/u_irq_sync``
     - None
   * - Frame event acknowledge
     - ``mcu_clk`` to ``pix_clk``
     - ``u_status/u_irq_ack_sync``
     - None
   * - Pixel reset state
     - ``pix_clk`` to ``mcu_clk``
     - ``u_mcu_reset_sync/u_other_sync``
     - None
   * - Microcontroller reset state
     - ``mcu_clk`` to ``pix_clk``
     - ``u_pix_reset_sync/u_other_sync``
     - None

The port resets are released through ``u_pix_reset_sync/u_port_sync`` and
``u_mcu_reset_sync/u_port_sync``.

The response hold register has no reset, so a pixel reset can't change a response that
the ``mcu_`` side is taking. ``mcu_req_ready`` is a register on ``mcu_clk``. It is high
only when the ``mcu_`` side is out of reset and idle, the synchronized acknowledge is
low and the pixel side is seen ready. A request accepted while the pixel side is
already in reset (at most the 3 edges before the ``mcu_`` side sees it) is answered with
``mcu_rsp_error``, as is a request outstanding when the pixel reset is seen. A request in
flight when ``mcu_rst_n`` asserts is dropped on both sides.

Each crossing and each reset port is bounded in the SDC by ``set_max_delay
-ignore_clock_latency`` of one ``pix_clk`` period (7.272 ns) from its launching register
or port, with ``set_false_path -hold``. The held data is then settled before the level
has passed both stages of the receiving synchronizer. There are no clock groups and no
blanket false paths.

With the controller taking each response at once, a bin read takes 220 to 260 ns (11
to 13 ``mcu_clk`` cycles) from acceptance to the next ``mcu_req_ready`` in RTL
simulation (run R52), depending on the phase of the clocks, and a status read 160 to
180 ns.
The time is spent in the request crossing, the router and the tile read (12
``pix_clk`` cycles), the acknowledge crossing, and the return of both levels to 0.

Interrupt
---------

At a swap, ``status`` updates the frame number and flags and raises the event level
when the handshake is idle, or remembers the event until it is. The ``mcu_`` side sets
``mcu_irq`` when the synchronized event rises. ``mcu_irq`` is cleared at the edge that
accepts a request to ``FRAME``, before the pixel side samples the status, and an event
that arrives at that edge or later sets it again. An extra interrupt for a frame that
firmware has already seen is therefore possible, and none is lost.

The event level rises 19 ``pix_clk`` cycles after the close pair is sampled at the pins
(7 to T0, 10 to the swap, 2 in ``status``). ``mcu_irq`` is set at the third
``mcu_clk`` edge that sees the level (40 to 60 ns later), so it rises within about
200 ns of the close, well inside the interface's 40 ``mcu_clk`` cycles. Frames are at
least 272 cycles (1.98 us) apart, so the event handshake, which takes about 210 ns from
rise to return, is always idle at the next swap.

Modes and scan
--------------

In ``func`` both ``scan_en`` and ``scan_mode`` are 0 by case analysis. In ``shift``
both clocks run at 40 ns, ``scan_en`` and ``scan_mode`` are 1, the resets come from the
ports, and ``scan_en`` opens every clock gate through its test enable. Every flop is a
scan flop. The flow replaces the flops by their scan twins after the floorplan and
stitches the chains after global placement. A chain holds flops of one clock only and
never ends on a synchronizer's first stage. The SRAMs are not on the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Length at the last placement
   * - 0 to 7, two in each tile (declared in the tile's RTL)
     - ``pix_clk`` flops of the tile
     - 1,035 and 1,036
   * - 8 and 9
     - ``pix_clk`` flops of the top
     - 918 and 919
   * - 10
     - ``mcu_clk`` flops of the top
     - 62

At 25 MHz a load of the longest chain takes about 41 us.

Clock gating
------------

Each tile has a root gate in the top, placed in the spine beside the tile's clock pin.
The gate stops the whole tile during panel self-refresh, and its enable comes straight
from one flop beside the gate. The flop is set by any of these: a slot (valid, close or
copy) in S2, a configuration packet in the decoder's queue, a read that the router
has decoded for that tile, the tile's ``status_busy``, or the pixel side not yet ready.
It stays set for 6 cycles after the last of them. A slot in S0 at ``c`` sets the
flop at ``c + 3``, so the tile clock runs from edge ``c + 4``, three edges before the
slot reaches T0, and a read sets it three edges before ``read_valid``. The enable
flops reset to 1, so the tile clocks run through reset and the clear after it.

Local ``clock_gate`` instances cover the configuration registers (pending words by
their write, active words by the copy), the decoder's byte, queue and output
registers, the delay stages and per-tile copies (by the slot's valid), the tile's slot
and pipeline stages, and the status counts and response registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Clock gates
     - Flops behind a local gate
   * - Tile
     - 2,084
     - 56
     - 1,891 (90.7%)
   * - Top
     - 1,899
     - 42
     - 1,612 (84.9%)

The root gates put all 8,336 tile flops behind a gate, so 9,948 of the block's 10,235
flops (97.2%) are behind one against the 90% target. In idle only the top's input
stages, synchronizers and ``mcu_`` side are clocked, which the plan puts at 2 to 5% of
full-load standard-cell power against the 15% limit. Both figures are measured by the
project's own scripts.

Floorplan
---------

The outline is a 2:1 rectangle with four tiles in two rows and two columns around a
central spine that holds the top's logic.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 540464f, the last change to ``rtl/`` and
``design.json``. The outline is fixed with it: the die of ``moorhen_hist`` is
3,067.20 x 1,530.90 um (2.003:1) and the die of ``hist_tile`` 1,425.60 x 669.06 um.
Later changes to the RTL or to either outline come as an ECO, with the frozen design's
RTL and scripts left as they are. The figures below are derived from the frozen RTL.

In a tile, the lane 0 SRAM pair lies along the north core edge (R0, pins down) and the
lane 1 pair along the south edge (MX, pins up), with set 0 west and set 1 east, each
flush with the core's side edge. An 8 um keep-out covers the pin side of each SRAM
row, and the 10 um gap between the two SRAMs of a row is blocked. The logic band lies
between the keep-outs. Every signal pin is on the west edge of the band, with
``pix_clk`` at its middle, where the top's root gate stands. The placement of the
front end and of each ``bank_update`` in the band is left to the placer.

The west tiles are placed MY and the east tiles R0, so the pins of all four face the
spine. Each root gate is placed in the spine beside its tile's clock pin. The rest of
the top's logic, the per-tile copies included, is placed by the placer in the spine.
The pixel and packet pins are on the west edge at the mouth of the channel between
the tile rows, the read channel pins on the north edge over the spine and the scan pins
on the south edge. Each clock pin stands at the middle of its group with 1.5 um kept
clear on each side, because the tree's root wire is wider than a signal wire.

Utilization is standard-cell area over the core area less the macros and their
keep-outs. The cell area used for sizing is the synthesized area without buffers, with
every flop at its scan twin's size and one tie cell for each tied pin. The channels and
the strips beside the tile rows carry only repeaters (soft blockages) and are left out
of the top's figure. Each level is derived as follows.

1. The tile core is as wide as the SRAM pair (2 x 702.83 um plus the 10 um gap,
   rounded up to the 0.48 um site, 1,416.00 um). The band holds the tile's cells at
   52%, and the core height is the band plus two SRAM rows with their keep-outs
   (2 x 144.97 um), rounded up to whole 3.78 um rows. The die adds ten sites and one
   row on each side.
2. The spine runs the full core height and holds the top's cells at 58%. The core
   height is half the die width less the margins, so the spine width ``w`` solves
   ``w (W - 20 + w / 2) = A / 0.58`` for the tile width ``W`` and the top's cell area
   ``A``, rounded up to the site.
3. The die is two tiles and the spine wide, with a 20 um margin for the ring, and half
   as high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Cell area used for sizing
     - 271,253 um2
     - 151,892 um2
   * - Band or spine
     - Band sized at 368.4 um, built on whole rows
     - Spine 175.68 um wide (x 1,445.76 to 1,621.44 um)
   * - Core
     - (4.80, 3.78) to (1,420.80, 665.28)
     - (20.16, 22.68) to (3,047.04, 1,508.22)
   * - Die
     - 1,425.60 x 669.06 um
     - 3,067.20 x 1,530.90 um
   * - Starting utilization, measured on the floorplan
     - 51.3%
     - 58.2%

The starting figures are measured by ``flow/checks/utilization.py --start`` on the
floorplan databases of run R18, as of runs R14 (tile) and R15 (top) before it. The
tile stays 0.7 points under its target because its core height is rounded up to whole
rows.

The tiles are placed at x 20.16 um (west, MY) and 1,621.44 um (east, R0), with the
rows at y 779.94 um (north) and 81.06 um (south). The south row is snapped down to the
0.42 um track grid and the north row follows it by the widest channel on the grid
within the limit, 29.82 um.

Tiles at 52%, channels of 30 um and a 2:1 outline can't all hold in a die that its
tiles fill. The tile width and the spine give a die 3,067.20 um wide, but the two tile
rows and the channel need only 1,367.94 um of the 1,485.54 um core height. The design
keeps the tiles at their target and makes the die 2:1, with 117.6 um of top core
height that holds no tile, 58.38 um below the south row and 59.22 um above the north
row. These strips and the channels carry only repeaters. The alternative, tiles that
fill the core height, would start the tiles near 44%.

The 77 west pins (pixel stream, packets, ``pix_clk`` and ``pix_rst_n``) are placed on
Metal3 and Metal5 at the mouth of the west channel (y 750.12 to 780.78 um). Its
30.66 um hold 73 horizontal tracks on each of those layers at the 0.42 um pitch, so the
77 nets use just over half of the 146. The 51 ``mcu_`` pins are on Metal2 on the north
edge over the spine, and the 24 scan pins on Metal2 on the south edge. A tile's pin
window lies about 350 um above or below the middle of the spine.

Power grid
----------

The tile's grid has Metal1 followpins, Metal5 straps and vertical TopMetal1 straps
(2.2 um wide, 30.24 um pitch), with the tile's supply pins on TopMetal1. Across the
logic band, Metal5 straps 2.0 um wide at 30.24 um pitch are laid in a grid of their
own and connected up to TopMetal1, each centred on a rail of its own net. In the rails'
grid the power grid generator takes the parallel Metal5 as the rails' next layer and
stops (``PDN-0179``). Over the SRAMs, a macro grid of 2.0 um Metal5 straps at 15.12 um
pitch crosses their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and connects up
to TopMetal1.

The top has a TopMetal1 and TopMetal2 ring (5 um lines, 2 um spacing), through which
the supply enters, Metal1 followpins and TopMetal1 straps as in the tile, and
TopMetal2 straps (4.0 um wide, 50 um pitch for each net) across the die. The
TopMetal2 straps join the tiles' TopMetal1 supply pins. The static IR drop limit of 3%
per rail is shared as 2.0% inside a tile and 1.0% in the top.

The full-load current is estimated at about 110 mA. The active SRAMs take about 17 mW
per tile (the datasheet's 30.36 uW/MHz at the slow corner, counted for each port
access, with two SRAMs reading and writing in every cycle), and the standard cells
about 10 mW per tile and 8 mW at the top. Each net has about 30 TopMetal2 straps, each
about 3,027 um long and fed from the ring at both ends. With TopMetal2 at
0.0145 ohm per square and the load spread along the strap, the drop at its middle is
about 5 mV, about 0.5% of 1.08 V, which leaves half of the top's 1.0% for the ring, the
vias and the spine's own grid. This is an estimate that rests on the SRAM's datasheet
figures.

Every TopMetal2 line of the top is at most 5 um wide, so the kit's wider spacing
(TM2.bR, 5 um between lines wider than 5 um that run side by side for over 50 um) never
applies to the ring or the straps. A project script checks the rule on the final
layout. The straps cover 16% of TopMetal2, and the 25% minimum density is left to the
metal fill of the finish stage.

Timing budgets
--------------

All figures are for the slow corner (1.08 V, 125 C) in ``func`` with 5% OCV and the
clock uncertainty above, without credit for the common clock path. They are the plan's
budgets. Measured slack is reported with the placed and routed runs, not here.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read, ``A_CLK`` to E3
     - 5.32 ns clock-to-output and 0.1 ns of wire, derated by 5%, launched at the SRAM
       clock's 1.425 ns and captured at the registers' 1.909 ns (insertion delays
       inside the tile, run R45), each derated, against
       7.272 ns less 0.2 ns uncertainty and 0.15 ns setup. This leaves about 1.5 ns,
       of which the lead gives 0.5 ns
   * - Forwarding loop, E3 and E4 to E4
     - Clock-to-output 0.4 ns, three-way select 0.45 ns, increment with saturation
       2.2 ns, clear mux 0.3 ns, 0.9 ns of buffered wire along the 684 um of data
       pins, 4.25 ns derated to 4.46 ns, against 6.92 ns
   * - Read sum
     - Set select of both lanes in one cycle and the 32-bit add with saturation in the
       next, because the lanes come from under the north and south SRAM rows
   * - SRAM input hold
     - Up to 1.0 ns hold at slow and 0.4 ns at fast on address, data and control pins.
       With the SRAM clock 0.48 ns ahead of the launching registers, about 0.4 ns of
       padding per pin is needed at slow (0.8 ns without the lead). Padding costs cells
       but not setup time, because the SRAM's setup requirement is negative
   * - West input hop, pins to S0
     - 2.6 ns input delay plus about 1.1 ns over about 1,450 um of buffered wire.
       ``pix_clk`` runs the same channel, so the capture clock's latency makes up for
       most of the wire
   * - S5 to S6 and S6 to T0
     - One hop of up to about 430 um with a fan-out of four, then the tile's port budget of
       3.2 ns on each side of its edge, which leaves the tile 3.9 ns between its pins
       and its edge registers
   * - Root gate enable
     - Flop beside the gate into its enable. The gate sits ahead of the tile's tree and
       sees the clock early, so this is the path to check first
   * - ``mcu_`` inputs and outputs
     - 10 ns external delay each of 20 ns, less 0.6 ns uncertainty, over short wires at
       the spine's north end, outputs straight from flops
   * - Clock domain crossings
     - ``set_max_delay -ignore_clock_latency`` 7.272 ns from the launching register

The color matrix is split into products, sums and clamp, and the bin map takes one
stage, so no stage of the tile front end comes near the forwarding loop.

Planned and measured size
-------------------------

The plan put a tile at about 16,000 cells and the top at about 9,000. Both come out
below that, and the corrected plan is about 15,500 cells a tile and about 4,100 at the
top. The tile is smaller because its active configuration keeps only two of the three
matrix rows, which leaves six multipliers a lane, although the pending configuration
moved into the tiles. The top lost that pending configuration and is dominated by
registers (1,899 flops in 3,940 cells), so it has few cells for its area.

``WINDOWS`` moves the tile's size most. A generic synthesis of the tile gives 13,591
cells with 4 windows and 12,817 with 2, and 12,568 and 11,993 cells after mapping to
the kit's cells. The tile keeps 4 windows, which brings it nearest the planned 16,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured at synthesis (slow corner)
   * - Cells of a tile (without buffers)
     - 16,000, corrected to about 15,500
     - 15,519 (14,957)
   * - Cells of the top's own logic (without buffers)
     - 9,000, corrected to about 4,100
     - 4,144 (3,940)
   * - Standard-cell area of a tile, without buffers
     - 325,000 um2
     - 223,861 um2
   * - Standard-cell area of the top, without buffers
     - 120,000 um2
     - 112,440 um2
   * - Flops of a tile and of the top
     - 2,500 and 1,500
     - 2,084 and 1,899
   * - Flops behind clock gates
     - About 97%
     - 97.2%

Timing, idle power, IR drop and throughput are measured by the placed and routed runs
and by the testbench, and are reported with those runs.
