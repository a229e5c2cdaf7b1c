Moorhen-HIST interface
======================

This page gives what you see at the ports and in the registers of Moorhen-HIST, the
display statistics engine (top level ``moorhen_hist``), and of its hardened tile
``hist_tile``. It is written so that you can verify the block from it alone. Cycle
numbers count rising edges of ``pix_clk`` at which the inputs are sampled, so a pair
"at cycle c" is the pair sampled at edge c.

Top-level ports
---------------

Every input is registered at the block edge before it is used. All ports are active
high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pix_clk``
     - in
     - 1
     - 
     - Pixel clock, 137.5 MHz (7.272 ns)
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - Pixel-side reset, asserted low, at least 200 ns
   * - ``pix_valid``
     - in
     - 1
     - ``pix_clk``
     - A pair of pixels is present
   * - ``pix_sof``
     - in
     - 1
     - ``pix_clk``
     - With ``pix_valid``: first pair of a frame
   * - ``pix_eol``
     - in
     - 1
     - ``pix_clk``
     - With ``pix_valid``: last pair of a line
   * - ``pix_eof``
     - in
     - 1
     - ``pix_clk``
     - With ``pix_valid``: last pair of a frame
   * - ``pix_data0``
     - in
     - 30
     - ``pix_clk``
     - Even pixel, {R[9:0], G[9:0], B[9:0]}
   * - ``pix_data1``
     - in
     - 30
     - ``pix_clk``
     - Odd pixel, same format
   * - ``pkt_valid``
     - in
     - 1
     - ``pix_clk``
     - A configuration byte is present
   * - ``pkt_sop``
     - in
     - 1
     - ``pix_clk``
     - With ``pkt_valid``: first byte of a packet
   * - ``pkt_eop``
     - in
     - 1
     - ``pix_clk``
     - With ``pkt_valid``: last byte of a packet
   * - ``pkt_data``
     - in
     - 8
     - ``pix_clk``
     - Packet byte
   * - ``mcu_clk``
     - in
     - 1
     - 
     - Microcontroller clock, 50 MHz, asynchronous to ``pix_clk``
   * - ``mcu_rst_n``
     - in
     - 1
     - async
     - Microcontroller-side reset, asserted low, at least 200 ns
   * - ``mcu_req_valid``
     - in
     - 1
     - ``mcu_clk``
     - Read request
   * - ``mcu_req_ready``
     - out
     - 1
     - ``mcu_clk``
     - The block takes a request at an edge where valid and ready are high
   * - ``mcu_req_addr``
     - in
     - 11
     - ``mcu_clk``
     - Word address of the read
   * - ``mcu_rsp_valid``
     - out
     - 1
     - ``mcu_clk``
     - Response present, held until taken
   * - ``mcu_rsp_ready``
     - in
     - 1
     - ``mcu_clk``
     - The controller takes the response at an edge where valid and ready are high
   * - ``mcu_rsp_data``
     - out
     - 32
     - ``mcu_clk``
     - Read data, zero when ``mcu_rsp_error`` is set
   * - ``mcu_rsp_error``
     - out
     - 1
     - ``mcu_clk``
     - The read was not performed
   * - ``mcu_irq``
     - out
     - 1
     - ``mcu_clk``
     - A new frame is readable
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 11
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 11
     - 
     - Scan chain outputs

Every output of the ``mcu_`` interface is driven straight from a flip-flop on
``mcu_clk``. In functional mode ``scan_en`` and ``scan_mode`` are held at 0.

Scan chains 0 to 7 belong to the tiles (tile ``t`` owns chains ``2t`` and ``2t+1``),
chains 8 and 9 to the top's pixel-clock flip-flops and chain 10 to its
microcontroller-clock flip-flops. In shift mode both clocks run at 40 ns, every clock
gate is open, and both resets come straight from their ports.

Pixel stream
------------

A frame opens at a pair with ``pix_valid`` and ``pix_sof``, and closes at a pair with
``pix_valid`` and ``pix_eof``, which belongs to the frame. A pair may carry both flags,
which makes a frame of one pair. ``pix_sof``, ``pix_eol`` and ``pix_eof`` are ignored
when ``pix_valid`` is low, and ``pix_data0`` and ``pix_data1`` may then hold anything.

Coordinates count from the first pair of the frame. The pair index ``p`` starts at 0
and increments after each pair, and the line ``y`` starts at 0 and increments after a
pair with ``pix_eol``, which also sets ``p`` back to 0. ``p`` saturates at 2047 and
``y`` at 4095. The even pixel of a pair has ``x = 2p`` and the odd one ``x = 2p + 1``.

The block never stalls and takes a pair in every cycle.

Frame rules
~~~~~~~~~~~

After each frame closes at cycle ``e``, the tiles drain, swap the frame sets and clear
the new active set. The blanking window is the ``W = 272`` cycles from ``e`` to
``e + 271``. The rules below decide every case of missing, repeated or early flags.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Normal frame (open at ``s >= e + 272``)
     - Every pair of the frame is counted
   * - A pair with ``pix_sof`` while a frame is open
     - The open frame closes before this pair, with ``missing_eof`` set, and this pair
       opens the next frame. The close is at this pair's cycle, so the pair itself lies
       in the new blanking window
   * - A frame opens inside the blanking window (``s < e + 272``)
     - Its pairs inside the window are not counted. Counting starts at cycle
       ``e + 272``. The frame has ``short_blanking`` set
   * - A frame closes inside the blanking window of the previous close
     - The close is dropped. No swap happens, the frame number does not advance, the
       window is not restarted, and the dropped-frame count increments. The frame's
       pairs were all inside the window, so none were counted
   * - A valid pair while no frame is open (missing ``pix_sof``)
     - Not counted. The stray-pair count increments
   * - ``pix_eof`` while no frame is open
     - Ignored, and the pair is a stray pair

A pair in the blanking window does not count as stray. A pair with both flags that
arrives inside the window is a frame that closes inside the window, so it is dropped.

Configuration copy
~~~~~~~~~~~~~~~~~~

Each tile holds pending and active configuration. Active loads from pending in one
clock at the frame's copy cycle ``C``, which is ``s`` for a normal frame and
``e + 272`` for a frame that opened inside the window. A dropped frame has no copy. A
packet whose last byte (``pkt_eop``) is at cycle ``k`` reaches the pending registers
in time for the frame with copy cycle ``C`` when ``C >= k + 8``, and otherwise for the
next frame. A packet's writes are never split between frames, and packets apply in the
order in which they arrive. Two packets may apply to different frames.

The reset values of the configuration (pending and active) are given with the
registers below, so a frame after reset is binned with them unless a packet came
before it.

Configuration packets
---------------------

A packet is a string of bytes on ``pkt_data``, each with ``pkt_valid``. The first has
``pkt_sop`` and the last ``pkt_eop``. Cycles without ``pkt_valid`` may come between
bytes. Packets may arrive at any time, also while pixels are flowing.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: bits [3:0] tile mask (bit ``t`` selects tile ``t``), bits [7:4] first
       register address ``a``
   * - 1 to 4n
     - Payload: ``n`` words of 32 bits, least significant byte first, for registers
       ``a`` to ``a + n - 1``
   * - 4n + 1
     - CRC-8 of bytes 0 to 4n, polynomial 0x07 (x^8 + x^2 + x + 1), initial value 0x00,
       no reflection, no final XOR

A packet is accepted, and written to the pending registers of every tile in its mask,
when all of the following hold:

- its length is 6, 10, 14 or 18 bytes (``n`` from 1 to 4),
- ``a + n <= 14``,
- the CRC byte equals the CRC-8 of the bytes before it.

Any other packet is rejected and writes nothing. A packet cut short by a new
``pkt_sop`` before its ``pkt_eop`` is rejected, and the new byte starts a new packet.
A byte with ``pkt_sop`` and ``pkt_eop`` together is a packet of one byte, so it is
rejected. Bytes with ``pkt_valid`` outside a packet are ignored and counted nowhere. A
packet with a mask of 0 is accepted and writes nothing. The accepted and rejected
counts are in ``PACKETS``.

Tile registers
--------------

Each tile has 14 configuration words. Reserved bits are written as 0 and ignored. For a
tile built with ``WINDOWS`` below 4, writes to the words of the missing windows are
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
   * - 0
     - ``CONTROL``
     - [2:0] source, [5:3] bin shift, [15:6] bin offset
     - source 0, shift 4, offset 0
   * - 1
     - ``MATRIX0``
     - [9:0] m00, [19:10] m01, [29:20] m02
     - 54, 183, 19
   * - 2
     - ``MATRIX1``
     - [9:0] m10, [19:10] m11, [29:20] m12
     - -29, -99, 128
   * - 3
     - ``MATRIX2``
     - [9:0] m20, [19:10] m21, [29:20] m22
     - 128, -116, -12
   * - 4
     - ``OFFSET01``
     - [10:0] o0, [26:16] o1
     - 0, 512
   * - 5
     - ``OFFSET2``
     - [10:0] o2
     - 512
   * - 6 + 2w
     - ``WINDOWw_X``
     - [11:0] x0, [27:16] x1
     - w = 0: 0, 4095; else 0, 0
   * - 7 + 2w
     - ``WINDOWw_Y``
     - [11:0] y0, [27:16] y1, [31] enable
     - w = 0: 0, 4095, enabled; else 0, 0, disabled

Matrix coefficients are signed two's complement with 8 fraction bits (-2.0 to
+1.996). The offsets o0 to o2 are signed integers (-1024 to 1023). The bin offset is
unsigned (0 to 1023).

Binning
~~~~~~~

For each pixel with components R, G and B (10 bits unsigned), each tile computes the
three matrix rows

``Yi = clamp(floor((mi0*R + mi1*G + mi2*B) / 256) + oi, 0, 1023)``

and then a value by the source field.

.. list-table::
   :header-rows: 1

   * - Source
     - Value
     - Bin address
   * - 0
     - Y0 (luma)
     - {window, bin}
   * - 1, 2, 3
     - R, G, B
     - {window, bin}
   * - 4
     - Y1 and Y2 (chroma pair)
     - {Y1[9:6], Y2[9:6]}
   * - 5
     - max(R, G, B)
     - {window, bin}
   * - 6, 7
     - none
     - the pixel is not counted

A window ``w`` holds the pixel when it is enabled and ``x0 <= x <= x1`` and
``y0 <= y <= y1``. In the modes with a window field the pixel counts in the holding
window with the lowest index, and not at all when no window holds it. The bin is
``min(max(v - offset, 0) >> shift, 63)`` for the value ``v``, and the address is
``window * 64 + bin``. In chroma mode the pixel counts when any window holds it, and
the window index is not part of the address.

Both pixels of a pair are counted, each at its own address. A counter saturates at
0xFFFFFFFF.

Read channel
------------

The controller reads one 32-bit word per request. The block takes a request when
``mcu_req_valid`` and ``mcu_req_ready`` are high at an edge of ``mcu_clk``. It then
holds ``mcu_req_ready`` low until the response has been taken, so one request is
outstanding at a time. The response is held on ``mcu_rsp_data`` and ``mcu_rsp_error``
with ``mcu_rsp_valid`` high until an edge where ``mcu_rsp_ready`` is high. The order
of request and response is the order of acceptance.

The block reads ``mcu_rsp_ready`` only at edges where ``mcu_rsp_valid`` is high, so a
controller may hold it low at every other edge, for example while no request of its
own is outstanding. With neither reset asserted, ``mcu_req_ready`` is high again at
the 4th ``mcu_clk`` edge after the edge that takes a response, or earlier, whatever
``mcu_rsp_ready`` does after that edge. The 4 edges are the worst case, a response
taken at the first edge after it was raised: the request the block lowered at the
edge that raised the response reaches the pixel side through two flops, its answer
falls at the third ``pix_clk`` edge, 21.8 ns later at most, and crosses back through
two flops on ``mcu_clk``, and ``mcu_req_ready`` is registered at the next edge. A
response taken later waits less. Once a pixel-side reset has begun, ``mcu_req_ready``
returns as the Resets section below says.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0x000 to 0x3FF
     - bins
     - Tile ``addr[9:8]``, bin address ``addr[7:0]``: the sum of both lanes' counters of
       the readable frame, saturating at 0xFFFFFFFF
   * - 0x400
     - ``FRAME``
     - [15:0] frame number of the readable frame, [16] ``missing_eof``, [17]
       ``short_blanking``, [18] ``valid``. Accepting this request clears ``mcu_irq``
   * - 0x401
     - ``PACKETS``
     - [15:0] accepted packets, [31:16] rejected packets
   * - 0x402
     - ``STREAM``
     - [15:0] dropped frames, [31:16] stray pairs
   * - 0x403
     - ``INFO``
     - [3:0] tiles (4), [7:4] windows per tile (``WINDOWS``), [15:8] bins per
       window (64)
   * - 0x404 to 0x7FF
     - unmapped
     - ``mcu_rsp_error`` set, data 0

Bits of ``FRAME`` and ``INFO`` that the table doesn't name read 0. The frame number
counts swaps since the pixel-side reset, modulo 2^16. ``valid`` is
set once a swap has happened since that reset. The flags belong to the readable frame.
The counts saturate at 0xFFFF and clear only at a pixel-side reset. After a pixel-side
reset, and until the first swap, every bin reads 0 and ``FRAME`` reads 0.

Reads meeting a swap
~~~~~~~~~~~~~~~~~~~~

The order of a read and a swap is free. A bin read that meets a swap returns the
counts of either the old or the new readable frame, with both lanes from the same
frame. To read a frame consistently, firmware reads ``FRAME``, the bins, and ``FRAME``
again, and repeats if the frame number changed. The clear after a swap writes only the
new active set, so it never changes what a read returns. A status read returns the
status at one pixel-clock cycle in which the request is served.

Interrupt
~~~~~~~~~

After each close that is not dropped, ``mcu_irq`` rises within 40 cycles of
``mcu_clk``, and a ``FRAME`` read accepted after it has risen returns the new frame
number. It falls in the
cycle after a request to ``FRAME`` is accepted, unless a swap event arrives at that
edge or later, which sets it again. Because the status is sampled after acceptance, a
swap that lands between acceptance and sampling gives one extra interrupt for a frame
that firmware has already seen. No interrupt is ever lost.

Resets
------

Each reset is asserted asynchronously in its own domain and released synchronously to
its own clock. Each must be held low for at least 200 ns, which covers the
synchronizers of both domains and the handshake of the read channel.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``pix_rst_n`` asserted
     - The pixel side stops at once: the frame state, configuration (to its reset
       values), counts and frame number are cleared. A read in flight is lost on the
       pixel side. The ``mcu_`` side sees the reset within 3 ``mcu_clk`` edges and
       drops ``mcu_req_ready`` at a ``mcu_clk`` edge. A read in flight is answered
       with ``mcu_rsp_error``, or with its data if its answer reached the ``mcu_``
       side before the reset. ``mcu_irq`` is kept. A swap just before the reset can
       still set it at one of the next 2 ``mcu_clk`` edges, or give no interrupt
   * - ``pix_rst_n`` released
     - The pixel side clears every SRAM word of both sets (256 cycles). Then it is
       ready. ``mcu_req_ready`` rises within 6 ``mcu_clk`` edges after that. Pairs and
       packets are taken from cycle 280 after the release
   * - Requests accepted while the pixel side is in reset or clearing
     - Answered with ``mcu_rsp_error``. Only requests accepted in the 3 edges before
       the ``mcu_`` side sees the reset can be of this kind, because ``mcu_req_ready``
       is low after that
   * - ``mcu_rst_n`` asserted
     - The ``mcu_`` side clears at once: ``mcu_req_ready``, ``mcu_rsp_valid`` and
       ``mcu_irq`` fall. A request in flight is dropped on both sides, and no
       response for it appears after the reset. Histograms, counts and configuration
       are kept
   * - ``mcu_rst_n`` released
     - ``mcu_req_ready`` rises within 6 ``mcu_clk`` edges, when the pixel side is
       ready. ``mcu_irq`` stays low until the first swap after the second ``mcu_clk``
       edge after the release. An earlier swap, also one during the reset, gives
       no interrupt
   * - Both asserted
     - Both outcomes above

A request in the first cycle in which ``mcu_req_ready`` is high after any reset is
served normally.

Whether a pair or packet byte in the first 280 cycles after ``pix_rst_n`` is released
is taken or ignored is free, so a source must send none then.

Tile ports
----------

The tile ``hist_tile`` has one parameter, ``WINDOWS`` (2 to 4, default 4). All its
inputs are registered at its edge, and all its outputs come from flip-flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_clk``
     - in
     - 1
     - Tile clock, from the top's root clock gate
   * - ``pix_rst_n``
     - in
     - 1
     - Synchronized pixel reset, asserted low for at least 2 cycles, released just
       after a ``pix_clk`` edge
   * - ``stream_valid``
     - in
     - 1
     - The pair is counted
   * - ``stream_close``
     - in
     - 1
     - The frame closes after this slot (swap request)
   * - ``stream_xpair``
     - in
     - 11
     - Pair index ``p``
   * - ``stream_y``
     - in
     - 12
     - Line ``y``
   * - ``stream_data0``, ``stream_data1``
     - in
     - 30 each
     - Even and odd pixel
   * - ``cfg_valid``
     - in
     - 1
     - Write of one pending configuration word
   * - ``cfg_addr``
     - in
     - 4
     - Register address
   * - ``cfg_data``
     - in
     - 32
     - Register data
   * - ``cfg_copy``
     - in
     - 1
     - Load active from pending (with the first counted slot of a frame, or alone)
   * - ``read_valid``
     - in
     - 1
     - Read of one bin address of the readable set
   * - ``read_addr``
     - in
     - 8
     - Bin address
   * - ``read_data_valid``
     - out
     - 1
     - ``read_data`` holds the answer, 6 cycles after the cycle with ``read_valid``
   * - ``read_data``
     - out
     - 32
     - Sum of both lanes, saturating
   * - ``status_busy``
     - out
     - 1
     - Work is in progress (an input in the pipeline, a drain, a swap or a clear)
   * - ``status_ready``
     - out
     - 1
     - The clear after reset has finished
   * - ``status_swap``
     - out
     - 1
     - One-cycle pulse in the cycle after a swap
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains

The top keeps the tile clock running from 2 cycles before any slot, configuration
write, copy or read reaches the tile until ``status_busy`` has been low for 2 cycles
with nothing else in flight. A tile holds at most one read in flight at a time. The
next ``read_valid`` may come in the cycle of the previous read's ``read_data_valid``.
