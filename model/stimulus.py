"""Moorhen-HIST testbench scripts"""

import moorhen_model as model

# Script operations, one 128-bit word each
OP_END = 0x00
OP_CYCLE = 0x01
OP_IMAGE = 0x02
OP_FIRMWARE = 0x03
OP_PIX_RESET = 0x04
OP_MCU_RESET = 0x05
OP_BOTH_RESET = 0x06
OP_MODE = 0x07
OP_STEP = 0x08
OP_STAMP = 0x09

# Firmware commands
FW_CHECK_FRAME = 0x01
FW_CHECK_STATUS = 0x02
FW_READER = 0x03
FW_RACE = 0x04
FW_IRQ_RACE = 0x05
FW_HOLD = 0x06
FW_STOP = 0x07
FW_READ = 0x08
FW_FIGURES = 0x09

# Interrupt expectations of a status check
IRQ_ANY = 0
IRQ_HIGH = 1
IRQ_LOW = 2
IRQ_NOT_LOST = 3

# Reset triggers
AT_ONCE = 0
AFTER_ACCEPT = 1
AFTER_MCU_EDGE = 2
BEFORE_ACCEPT_EDGE = 3

NO_RECORD = 0xFFFFFFFF
SETTLE_CYCLES = 300
FIRST_CYCLE_AFTER_RESET = 300


def image_pixel(frame, x, y):
    """Test picture of the workload: a panning ramp with noise and a moving box.

    The testbench computes the same function, so any change must be made in
    both places.
    """
    mix = (x * 0x9E3779B1 + y * 0x85EBCA77 + frame * 0xC2B2AE3D) & 0xFFFFFFFF
    mix ^= mix >> 15
    mix = (mix * 0x2C1B3C6D) & 0xFFFFFFFF
    mix ^= mix >> 12
    noise = (mix & 0x3F) - 32
    phase = (x * 3 + y * 16 + frame * 24) & 0x7FF
    ramp = phase if phase < 1024 else 2047 - phase
    red = ramp + noise
    green = (ramp >> 1) + ((y * 40) & 0x1FF) + noise
    blue = 1023 - ramp + noise
    box_x = (x + 4096 - frame * 40) & 0x3FF
    if 100 <= box_x < 260 and 3 <= y < 9:
        red = green = blue = 880 + 2 * noise

    def clamp(value):
        return min(max(value, 0), 1023)
    return model.pack_pixel(clamp(red), clamp(green), clamp(blue))


def text_bits(text, more=False):
    raw = text.encode("ascii")[:14].ljust(14, b" ")
    return int.from_bytes(raw, "big") << 8 | int(more)


class Script:
    """A testbench script together with the model that predicts it."""

    def __init__(self, name):
        self.name = name
        self.words = []
        self.model = model.PixelSide()
        self.records = []
        self.last_cycle = None
        self.records_seen = 0
        self.irq_known = True

    # Encoding

    def cycle_word(self, pix, pkt, marks, gap=0, repeat=1):
        word = OP_CYCLE << 120 | gap << 104 | repeat << 88 | marks << 68
        if pix is not None:
            sof, eol, eof, data0, data1 = pix
            word |= (8 | sof << 2 | eol << 1 | eof) << 84
            word |= data1 << 32 | data0
        if pkt is not None:
            sop, eop, data = pkt
            word |= (4 | sop << 1 | eop) << 80 | data << 72
        return word

    def marks_of(self, events):
        closes = events.count("close")
        drops = events.count("dropped")
        assert closes <= 1 and drops <= 2
        return closes << 3 | drops << 1

    def note_events(self, events):
        for event in events:
            if event == "close":
                self.records.append(self.model.frames[-1])

    # Cycles

    def step(self, pix=None, pkt=None):
        """One cycle with an optional pair (sof, eol, eof, data0, data1) and
        an optional packet byte (sop, eop, data)."""
        pix = None if pix is None else tuple(int(v) for v in pix)
        pkt = None if pkt is None else tuple(int(v) for v in pkt)
        events = self.model.step(pix, pkt)
        self.note_events(events)
        marks = self.marks_of(events)
        last = self.last_cycle
        if pix is None and pkt is None and last is not None:
            word = self.words[last]
            gap = (word >> 104) & 0xFFFF
            if gap < 0xFFFF:
                self.words[last] = word + (1 << 104)
                return events
        if (pkt is None and pix is not None and not pix[0] and not pix[2] and marks == 0
                and last is not None):
            word = self.words[last]
            repeat = (word >> 88) & 0xFFFF
            same = self.cycle_word(pix, None, 0, 0, repeat)
            if word == same and repeat < 0xFFFF:
                self.words[last] = word + (1 << 88)
                return events
        self.words.append(self.cycle_word(pix, pkt, marks))
        self.last_cycle = len(self.words) - 1
        return events

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def settle(self):
        while not self.model.settled():
            self.step()

    def schedule(self, pixels=None, bytes_at=None, length=None):
        """Play pairs and packet bytes by cycle offset from now.

        pixels maps offset to (sof, eol, eof, data0, data1), bytes_at maps
        offset to (sop, eop, data).
        """
        pixels = pixels or {}
        bytes_at = bytes_at or {}
        if length is None:
            length = 1 + max(list(pixels) + list(bytes_at) + [-1])
        for offset in range(length):
            self.step(pixels.get(offset), bytes_at.get(offset))

    # Frames

    def frame(self, lines, sof=True, eof=True, gap=0):
        """A frame from a list of lines, each a list of (data0, data1)."""
        pairs = {}
        offset = 0
        for index, line in enumerate(lines):
            for position, (data0, data1) in enumerate(line):
                first = sof and index == 0 and position == 0
                last_line = index == len(lines) - 1
                last = eof and last_line and position == len(line) - 1
                end_of_line = position == len(line) - 1
                pairs[offset] = (first, end_of_line, last, data0, data1)
                offset += 1
        self.schedule(pairs)
        self.idle(gap)

    def uniform_frame(self, lines, pairs, pixel, gap=0):
        self.frame([[(pixel, pixel)] * pairs for _ in range(lines)], gap=gap)

    def image(self, frame, lines, pairs, gap):
        """A workload frame of the test picture, played by the testbench."""
        events = []
        for y in range(lines):
            for p in range(pairs):
                pix = (int(y == 0 and p == 0), int(p == pairs - 1),
                       int(y == lines - 1 and p == pairs - 1),
                       image_pixel(frame, 2 * p, y), image_pixel(frame, 2 * p + 1, y))
                events += self.model.step(pix, None)
        self.note_events(events)
        marks = self.marks_of(events)
        record = len(self.records) - 1 if "close" in events else NO_RECORD
        self.model.idle(gap)
        word = (OP_IMAGE << 120 | gap << 104 | lines << 88 | pairs << 72 | marks << 68
                | frame << 32 | record)
        self.words.append(word)
        self.last_cycle = None
        return record

    def packet(self, data, spacing=0, at=0):
        """Packet bytes starting at offset at, spacing idle cycles between them."""
        return {at + i * (spacing + 1): (int(i == 0), int(i == len(data) - 1), byte)
                for i, byte in enumerate(data)}

    def send_packet(self, data, spacing=0):
        self.schedule(bytes_at=self.packet(data, spacing))

    def configure(self, mask, address, words, spacing=0):
        self.send_packet(model.make_packet(mask, address, words), spacing)

    # Non-cycle operations

    def plain(self, op, bits=0):
        self.words.append(op << 120 | bits)
        self.last_cycle = None

    def note(self, text):
        chunks = [text[i:i + 14] for i in range(0, len(text), 14)]
        for index, chunk in enumerate(chunks):
            self.plain(OP_STEP, text_bits(chunk, index < len(chunks) - 1))

    def stamp(self, name):
        self.plain(OP_STAMP, text_bits(name))

    def mode(self, junk=False, backpressure=False, request_gaps=False, ready_when_due=False):
        # ready_when_due: the controller holds mcu_rsp_ready low while no
        # request of its own is outstanding.
        self.plain(OP_MODE, int(junk) | int(backpressure) << 1 | int(request_gaps) << 2
                   | int(ready_when_due) << 3)

    def firmware(self, command, arg0=0, arg1=0, arg2=0, flags=0, wait=True):
        if command == FW_IRQ_RACE:
            # The testbench holds the stream until the firmware is armed.
            assert self.model.settled()
        if wait:
            assert self.model.settled(), "a waiting firmware command needs a settled stream"
            self.model.idle(100000)
        self.plain(OP_FIRMWARE, command << 112 | int(wait) << 111 | flags << 96
                   | (arg0 & 0xFFFFFFFF) << 64 | (arg1 & 0xFFFFFFFF) << 32
                   | (arg2 & 0xFFFFFFFF))

    def auto_irq(self, irq):
        """Interrupt expectation of a check that reads FRAME, by default from
        whether a frame closed since the last such check."""
        if irq is None:
            if not self.irq_known:
                irq = IRQ_ANY
            else:
                irq = IRQ_HIGH if len(self.records) > self.records_seen else IRQ_LOW
        self.records_seen = len(self.records)
        self.irq_known = True
        return irq

    def check_frame(self, record=None, full=0, window0=0, zero_samples=8, irq=None, also=None):
        """Read FRAME, the bins and FRAME again, after the stream has settled.

        record defaults to the latest closed frame; full and window0 are masks
        of tiles to read completely or in their window 0 bins; also names a
        record whose nonzero bins are read too.
        """
        self.settle()
        if record is None:
            record = len(self.records) - 1 if self.model.readable is not None else NO_RECORD
        assert record == NO_RECORD or self.records[record] is self.model.readable
        if record == NO_RECORD:
            assert self.model.readable is None
        also = NO_RECORD if also is None else also
        irq = self.auto_irq(irq)
        self.firmware(FW_CHECK_FRAME, record, full | window0 << 4 | zero_samples << 16, also,
                      flags=irq)

    def check_status(self, irq=None):
        self.settle()
        irq = self.auto_irq(irq)
        side = self.model
        self.firmware(FW_CHECK_STATUS, side.packets_word(), side.stream_word(),
                      side.frame_word(), flags=irq)

    def stop(self):
        self.firmware(FW_STOP, wait=False)

    def pix_reset(self, length_ns=200, trigger=AT_ONCE, delay_ps=0):
        self.plain(OP_PIX_RESET, trigger << 112 | length_ns << 96 | delay_ps << 64)
        self.model = model.PixelSide()
        self.irq_known = False

    def mcu_reset(self, length_ns=200, trigger=AT_ONCE, delay_ps=0, fork=False):
        self.plain(OP_MCU_RESET, trigger << 112 | int(fork) << 111 | length_ns << 96
                   | delay_ps << 64)
        self.records_seen = len(self.records)

    def both_reset(self, pix_ns=200, mcu_ns=200, trigger=AT_ONCE, delay_ps=0, mcu_offset_ps=0):
        self.plain(OP_BOTH_RESET, trigger << 112 | pix_ns << 96 | delay_ps << 64
                   | mcu_ns << 48 | (mcu_offset_ps & 0xFFFFFFFF))
        self.model = model.PixelSide()
        self.records_seen = len(self.records)
        self.irq_known = True

    # Output

    def write(self, directory, generator):
        self.plain(OP_END)
        header = f"// Generated by {generator} for the {self.name} run; do not edit\n"
        with open(f"{directory}/{self.name}.stim.hex", "w") as stream:
            stream.write(header)
            for word in self.words:
                stream.write(f"{word:032x}\n")
        with open(f"{directory}/{self.name}.gold.hex", "w") as stream:
            stream.write(header)
            for index, frame in enumerate(self.records):
                stream.write(f"{1 << 60 | (index & 0xFFFF) << 32 | frame.frame_word:016x}\n")
                for address, value in enumerate(frame.bins()):
                    if value:
                        stream.write(f"{2 << 60 | address << 32 | value:016x}\n")
            stream.write(f"{0xF << 60:016x}\n")
