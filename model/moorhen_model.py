"""Moorhen-HIST reference model"""

TILES = 4
WINDOWS = 4
BINS = 64
WINDOW_CYCLES = 272
COPY_LEAD = 8
COUNT_MAX = 0xFFFFFFFF
STATUS_MAX = 0xFFFF

ADDR_FRAME = 0x400
ADDR_PACKETS = 0x401
ADDR_STREAM = 0x402
ADDR_INFO = 0x403
INFO_WORD = TILES | (WINDOWS << 4) | (BINS << 8)

# Configuration word addresses
CONTROL = 0
MATRIX0 = 1
MATRIX1 = 2
MATRIX2 = 3
OFFSET01 = 4
OFFSET2 = 5
WINDOW_BASE = 6
CONFIG_WORDS = 14


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def pack_matrix_row(c0, c1, c2):
    return (c0 & 0x3FF) | ((c1 & 0x3FF) << 10) | ((c2 & 0x3FF) << 20)


def pack_control(source, shift, offset):
    return (source & 7) | ((shift & 7) << 3) | ((offset & 0x3FF) << 6)


def pack_window_x(x0, x1):
    return (x0 & 0xFFF) | ((x1 & 0xFFF) << 16)


def pack_window_y(y0, y1, enable):
    return (y0 & 0xFFF) | ((y1 & 0xFFF) << 16) | (int(bool(enable)) << 31)


def pack_offsets(o0, o1):
    return (o0 & 0x7FF) | ((o1 & 0x7FF) << 16)


def pack_pixel(red, green, blue):
    return ((red & 0x3FF) << 20) | ((green & 0x3FF) << 10) | (blue & 0x3FF)


def reset_config():
    words = [0] * CONFIG_WORDS
    words[CONTROL] = pack_control(0, 4, 0)
    words[MATRIX0] = pack_matrix_row(54, 183, 19)
    words[MATRIX1] = pack_matrix_row(-29, -99, 128)
    words[MATRIX2] = pack_matrix_row(128, -116, -12)
    words[OFFSET01] = pack_offsets(0, 512)
    words[OFFSET2] = pack_offsets(512, 0)
    words[WINDOW_BASE] = pack_window_x(0, 4095)
    words[WINDOW_BASE + 1] = pack_window_y(0, 4095, True)
    return words


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def make_packet(mask, address, words, crc_error=False):
    """Bytes of a configuration packet: header, payload LSB first, CRC-8."""
    data = [(mask & 0xF) | ((address & 0xF) << 4)]
    for word in words:
        data += [(word >> (8 * i)) & 0xFF for i in range(4)]
    crc = crc8(data)
    if crc_error:
        crc ^= 0x5A
    return data + [crc]


class Config:
    """Decoded view of the 14 configuration words of one tile."""

    def __init__(self, words):
        control = words[CONTROL]
        self.source = field(control, 0, 3)
        self.shift = field(control, 3, 3)
        self.offset = field(control, 6, 10)
        self.matrix = []
        for row in range(3):
            word = words[MATRIX0 + row]
            self.matrix.append([signed(field(word, 10 * i, 10), 10) for i in range(3)])
        self.offsets = [signed(field(words[OFFSET01], 0, 11), 11),
                        signed(field(words[OFFSET01], 16, 11), 11),
                        signed(field(words[OFFSET2], 0, 11), 11)]
        self.windows = []
        for window in range(WINDOWS):
            word_x = words[WINDOW_BASE + 2 * window]
            word_y = words[WINDOW_BASE + 2 * window + 1]
            self.windows.append((field(word_x, 0, 12), field(word_x, 16, 12),
                                 field(word_y, 0, 12), field(word_y, 16, 12),
                                 bool(word_y >> 31)))

    def matrix_row(self, row, red, green, blue):
        coefficients = self.matrix[row]
        total = coefficients[0] * red + coefficients[1] * green + coefficients[2] * blue
        return min(max((total >> 8) + self.offsets[row], 0), 1023)

    def window_of(self, x, y):
        for index, (x0, x1, y0, y1, enable) in enumerate(self.windows):
            if enable and x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    def address(self, pixel, x, y):
        """Bin address of one pixel, or None when it is not counted."""
        red = field(pixel, 20, 10)
        green = field(pixel, 10, 10)
        blue = field(pixel, 0, 10)
        if self.source >= 6:
            return None
        window = self.window_of(x, y)
        if window is None:
            return None
        if self.source == 4:
            return (self.matrix_row(1, red, green, blue) >> 6 << 4) | \
                   (self.matrix_row(2, red, green, blue) >> 6)
        if self.source == 0:
            value = self.matrix_row(0, red, green, blue)
        elif self.source == 5:
            value = max(red, green, blue)
        else:
            value = (red, green, blue)[self.source - 1]
        return window * BINS + min(max(value - self.offset, 0) >> self.shift, BINS - 1)


class Frame:
    """A finished frame as the firmware reads it."""

    def __init__(self, number, missing_eof, short_blanking, counts, close_cycle, open_cycle):
        self.number = number
        self.missing_eof = missing_eof
        self.short_blanking = short_blanking
        self.counts = counts
        self.close_cycle = close_cycle
        self.open_cycle = open_cycle

    @property
    def frame_word(self):
        return (self.number & 0xFFFF) | (self.missing_eof << 16) | \
               (self.short_blanking << 17) | (1 << 18)

    def bin(self, tile, address):
        lanes = self.counts[tile]
        return min(lanes[0][address] + lanes[1][address], COUNT_MAX)

    def bins(self):
        return [self.bin(address >> 8, address & 0xFF) for address in range(TILES * 256)]


def empty_counts():
    return [[[0] * 256 for _ in range(2)] for _ in range(TILES)]


class PixelSide:
    """Pixel-clock side of the block, advanced one sampled cycle at a time.

    Cycle numbers count from the first cycle after a pixel-side reset, so the
    caller must keep the first 280 of them free of pairs and packet bytes.
    """

    def __init__(self):
        self.cycle = 0
        self.pending = [reset_config() for _ in range(TILES)]
        self.active = [Config(words) for words in self.pending]
        self.queued = []
        self.packet = None
        self.accepted = 0
        self.rejected = 0
        self.dropped = 0
        self.stray = 0
        self.swaps = 0
        self.readable = None
        self.frames = []
        self.window_end = None
        self.open = False
        self.open_cycle = None
        self.copy_cycle = None
        self.short_blanking = False
        self.pair = 0
        self.line = 0
        self.counts = empty_counts()
        self.last_activity = -WINDOW_CYCLES

    # Packets

    def packet_byte(self, sop, eop, data):
        self.last_activity = self.cycle
        if sop:
            if self.packet is not None:
                self.rejected = min(self.rejected + 1, STATUS_MAX)
            self.packet = [data]
        elif self.packet is None:
            return
        else:
            self.packet.append(data)
        if eop:
            self.finish_packet(self.packet)
            self.packet = None

    def finish_packet(self, data):
        length = len(data)
        words = (length - 2) // 4
        address = data[0] >> 4
        good = (length in (6, 10, 14, 18) and address + words <= CONFIG_WORDS
                and crc8(data[:-1]) == data[-1])
        if not good:
            self.rejected = min(self.rejected + 1, STATUS_MAX)
            return
        self.accepted = min(self.accepted + 1, STATUS_MAX)
        values = [sum(data[1 + 4 * i + j] << (8 * j) for j in range(4)) for i in range(words)]
        self.queued.append((self.cycle, data[0] & 0xF, address, values))

    def copy(self):
        keep = []
        for end_cycle, mask, address, values in self.queued:
            if end_cycle + COPY_LEAD > self.cycle:
                keep.append((end_cycle, mask, address, values))
                continue
            for tile in range(TILES):
                if mask >> tile & 1:
                    for offset, value in enumerate(values):
                        self.pending[tile][address + offset] = value
        self.queued = keep
        self.active = [Config(words) for words in self.pending]
        self.copy_cycle = None

    # Frames

    def in_window(self):
        return self.window_end is not None and self.cycle < self.window_end

    def close(self, missing_eof):
        self.open = False
        self.copy_cycle = None
        self.last_activity = self.cycle
        if self.in_window():
            self.dropped = min(self.dropped + 1, STATUS_MAX)
            self.counts = empty_counts()
            return "dropped"
        self.swaps += 1
        frame = Frame(self.swaps & 0xFFFF, int(missing_eof), int(self.short_blanking),
                      self.counts, self.cycle, self.open_cycle)
        self.frames.append(frame)
        self.readable = frame
        self.counts = empty_counts()
        self.window_end = self.cycle + WINDOW_CYCLES
        return "close"

    def open_frame(self):
        self.open = True
        self.open_cycle = self.cycle
        self.pair = 0
        self.line = 0
        self.short_blanking = self.in_window()
        if self.short_blanking:
            self.copy_cycle = self.window_end
        else:
            self.copy()

    def count_pair(self, data0, data1):
        even = 2 * self.pair
        for tile in range(TILES):
            config = self.active[tile]
            for lane, (pixel, x) in enumerate(((data0, even), (data1, even + 1))):
                address = config.address(pixel, x, self.line)
                if address is not None:
                    lanes = self.counts[tile][lane]
                    lanes[address] = min(lanes[address] + 1, COUNT_MAX)

    def pixel_pair(self, sof, eol, eof, data0, data1):
        events = []
        self.last_activity = self.cycle
        if sof:
            if self.open:
                events.append(self.close(True))
            self.open_frame()
        elif not self.open:
            if not self.in_window():
                self.stray = min(self.stray + 1, STATUS_MAX)
            return events
        if not self.in_window():
            self.count_pair(data0, data1)
        if eol:
            self.line = min(self.line + 1, 4095)
            self.pair = 0
        else:
            self.pair = min(self.pair + 1, 2047)
        if eof:
            events.append(self.close(False))
        return events

    def step(self, pix=None, pkt=None):
        """One sampled cycle. pix is (sof, eol, eof, data0, data1) of a valid
        pair and pkt is (sop, eop, data) of a valid byte; None when absent."""
        if self.copy_cycle == self.cycle:
            self.copy()
        if pkt is not None:
            self.packet_byte(*pkt)
        events = self.pixel_pair(*pix) if pix is not None else []
        self.cycle += 1
        return events

    def idle(self, cycles):
        end = self.cycle + cycles
        if self.copy_cycle is not None and self.cycle <= self.copy_cycle < end:
            self.cycle = self.copy_cycle
            self.copy()
        self.cycle = end

    def settled(self):
        """True when no rule can still depend on the exact cycle count."""
        return self.cycle - self.last_activity > WINDOW_CYCLES + COPY_LEAD

    # Registers

    def frame_word(self):
        return 0 if self.readable is None else self.readable.frame_word

    def packets_word(self):
        return self.accepted | (self.rejected << 16)

    def stream_word(self):
        return self.dropped | (self.stray << 16)

    def read(self, address):
        """Read response (data, error) for a word address."""
        if address < 0x400:
            if self.readable is None:
                return 0, 0
            return self.readable.bin(address >> 8, address & 0xFF), 0
        registers = {ADDR_FRAME: self.frame_word(), ADDR_PACKETS: self.packets_word(),
                     ADDR_STREAM: self.stream_word(), ADDR_INFO: INFO_WORD}
        if address in registers:
            return registers[address], 0
        return 0, 1
