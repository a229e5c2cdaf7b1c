#!/usr/bin/env python3
"""Moorhen-HIST testbench cases"""

import os
import random
import sys

import moorhen_model as model
from moorhen_model import (pack_control, pack_matrix_row, pack_offsets, pack_pixel,
                           pack_window_x, pack_window_y, make_packet)
from stimulus import (Script, AT_ONCE, AFTER_ACCEPT, AFTER_MCU_EDGE, BEFORE_ACCEPT_EDGE,
                      FW_FIGURES, FW_HOLD, FW_IRQ_RACE, FW_RACE, FW_READER,
                      IRQ_ANY, IRQ_LOW, IRQ_NOT_LOST)

GENERATOR = "model/make_cases.py"
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PIX_PERIOD_PS = 7272
RANDOM_ADDRESSES = 0xFFFFFFFF


def gray(level):
    return pack_pixel(level, level, level)


def luma_level(bin_index, shift=4):
    """Gray level that the reset luma matrix puts in the middle of a bin."""
    return (bin_index << shift) + (1 << shift) // 2


def window_words(windows):
    """Window words for up to four (x0, x1, y0, y1, enable) entries."""
    words = []
    for x0, x1, y0, y1, enable in windows:
        words += [pack_window_x(x0, x1), pack_window_y(y0, y1, enable)]
    return words


def configure_windows(script, mask, windows):
    """Window words in packets of at most four words."""
    words = window_words(windows)
    for first in range(0, len(words), 4):
        script.configure(mask, model.WINDOW_BASE + first, words[first:first + 4])


def random_pixel(rng):
    return pack_pixel(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))


def random_lines(rng, lines, pairs):
    return [[(random_pixel(rng), random_pixel(rng)) for _ in range(pairs)] for _ in range(lines)]


def smooth_lines(rng, lines, pairs, base):
    rows = []
    for y in range(lines):
        row = []
        for p in range(pairs):
            level = [min(1023, max(0, base + 3 * (2 * p + i) + 20 * y + rng.randrange(-8, 9)))
                     for i in range(2)]
            row.append((pack_pixel(level[0], level[0] // 2 + 100, 1023 - level[0]),
                        pack_pixel(level[1], level[1] // 2 + 100, 1023 - level[1])))
        rows.append(row)
    return rows


def idle_until(script, cycle):
    """Idle until the model reaches an absolute cycle of the segment."""
    assert script.model.cycle <= cycle
    script.idle(cycle - script.model.cycle)


def setup_after_reset(script, level=500):
    """Known state after a pixel reset: one packet, one frame, checked."""
    script.configure(0x1, 0, [pack_control(0, 3, 0)])
    script.idle(20)
    script.uniform_frame(2, 32, gray(level))
    script.check_frame()
    script.check_status()


# Workload

# One tile of 256 bins must be read back within a frame, so a frame lasts
# longer than 256 reads on the read channel.
WORKLOAD_LINES = 16
WORKLOAD_PAIRS = 640
WORKLOAD_FRAMES = 6


def workload():
    rng = random.Random(11)
    script = Script("workload")
    script.mode()
    script.note("configure tiles")
    width = 2 * WORKLOAD_PAIRS
    height = WORKLOAD_LINES
    half = width // 2
    script.configure(0x1, 0, [pack_control(0, 4, 0)])
    script.configure(0x2, 0, [pack_control(2, 4, 0)])
    script.configure(0x2, 6, window_words([(width // 4, 3 * width // 4 - 1, 2, height - 3, 1),
                                           (0, width // 4 - 1, 0, height - 1, 1)]))
    script.configure(0x2, 10, window_words([(3 * width // 4, width - 1, 0, height - 1, 1),
                                            (0, 0, 0, 0, 0)]))
    script.configure(0x4, 0, [pack_control(4, 0, 0)])
    script.configure(0x8, 0, [pack_control(5, 3, 256)])
    script.configure(0x8, 6, window_words([(0, half - 1, 0, height // 2 - 1, 1),
                                           (half, width - 1, 0, height // 2 - 1, 1)]))
    script.configure(0x8, 10, window_words([(0, half - 1, height // 2, height - 1, 1),
                                            (half, width - 1, height // 2, height - 1, 1)]))
    script.idle(40)
    script.note("frames")
    script.firmware(FW_READER, 0, flags=1, wait=False)
    script.stamp("load_from_ns")
    for frame in range(WORKLOAD_FRAMES):
        blanking = 272 + rng.randrange(16, 160)
        if frame == WORKLOAD_FRAMES // 2:
            # Move the centre window of tile 1 in blanking, as firmware would.
            script.image(frame, WORKLOAD_LINES, WORKLOAD_PAIRS, 24)
            script.configure(0x2, 6, window_words([(width // 8, 5 * width // 8 - 1, 1,
                                                     height - 2, 1)]))
            script.idle(blanking - 24 - 9)
        else:
            script.image(frame, WORKLOAD_LINES, WORKLOAD_PAIRS, blanking)
    script.stamp("load_to_ns")
    script.settle()
    script.stop()
    script.note("final readout")
    script.check_frame(full=0xF, irq=IRQ_ANY)
    script.check_status(irq=IRQ_LOW)
    script.firmware(FW_FIGURES)
    return script


# Panel self-refresh

def idle():
    rng = random.Random(12)
    script = Script("idle")
    script.mode()
    script.configure(0xF, 0, [pack_control(0, 3, 0)])
    script.configure(0x4, 0, [pack_control(4, 0, 0)])
    script.idle(40)
    script.frame(smooth_lines(rng, 4, 64, 200))
    script.check_frame(full=0x1)
    script.note("self-refresh")
    script.stamp("idle_from_ns")
    script.firmware(FW_RACE, model.ADDR_FRAME, 0x0C5, model.ADDR_STREAM, flags=40, wait=False)
    script.idle(24000)
    script.stop()
    script.stamp("idle_to_ns")
    script.check_status(irq=IRQ_LOW)
    script.check_frame(irq=IRQ_LOW, full=0x4)
    script.note("wake up")
    script.frame(smooth_lines(rng, 4, 64, 600))
    script.check_frame(full=0x1)
    return script


# Binning

def bins():
    rng = random.Random(13)
    script = Script("bins")
    script.mode(junk=True)

    # Counter saturation near 2^32 needs about 4e9 pixels in one bin, which
    # no run of this testbench reaches. The tile's saturating increment and
    # read sum are proved formally at tile level instead.
    script.note("R5 same-bin runs")
    run_level = gray(luma_level(25))
    lines = [[(run_level, run_level)] * 1024 for _ in range(2)]
    palette = [gray(luma_level(b)) for b in (3, 9, 41, 57)]
    other = [gray(luma_level(b)) for b in (12, 18, 33, 60)]
    for even_stride in range(1, 5):
        for odd_stride in range(1, 5):
            lines.append([(palette[p % even_stride], other[p % odd_stride]) for p in range(96)])
    for _ in range(2):
        row = []
        choice0 = choice1 = 0
        for _ in range(128):
            if rng.random() < 0.3:
                choice0 = rng.randrange(4)
            if rng.random() < 0.3:
                choice1 = rng.randrange(4)
            row.append((palette[choice0], palette[choice1]))
        lines.append(row)
    script.frame(lines)
    script.check_frame(full=0x1)

    script.note("sources 0 to 3")
    script.configure(0x1, 0, [pack_control(0, 2, 100),
                              pack_matrix_row(300, -200, 150),
                              pack_matrix_row(-29, -99, 128),
                              pack_matrix_row(128, -116, -12)])
    script.configure(0x1, 4, [pack_offsets(-40, 512)])
    configure_windows(script, 0x1, [(100, 300, 1, 2, 1), (200, 500, 0, 3, 1),
                                    (0, 4095, 2, 2, 1), (50, 60, 0, 4095, 1)])
    script.configure(0x2, 0, [pack_control(1, 0, 500)])
    script.configure(0x2, 6, window_words([(0, 4095, 0, 4095, 0), (0, 511, 0, 4095, 1)]))
    script.configure(0x4, 0, [pack_control(2, 7, 0)])
    configure_windows(script, 0x4, [(7, 7, 0, 4095, 1), (0, 0, 0, 0, 0), (8, 200, 1, 3, 1)])
    script.configure(0x8, 0, [pack_control(3, 5, 37)])
    script.idle(20)
    script.frame(random_lines(rng, 4, 256))
    script.check_frame(full=0x2)

    script.note("sources 4 to 7")
    # Reserved bits are set in CONTROL of tile 0 and must be ignored.
    script.configure(0x1, 0, [pack_control(4, 0, 0) | 0xFFFF0000,
                              pack_matrix_row(54, 183, 19),
                              pack_matrix_row(-100, 60, 200),
                              pack_matrix_row(250, -250, 90)])
    script.configure(0x1, 4, [pack_offsets(0, 300), pack_offsets(-200, 0)])
    script.configure(0x1, 6, window_words([(0, 99, 0, 4095, 1), (300, 4095, 1, 2, 1)]))
    script.configure(0x2, 0, [pack_control(5, 2, 700)])
    configure_windows(script, 0x2, [(0, 4095, 3, 3, 1), (0, 255, 0, 4095, 1),
                                    (256, 4095, 0, 1, 1), (0, 4095, 0, 4095, 1)])
    script.configure(0x4, 0, [pack_control(6, 4, 0)])
    script.configure(0x8, 0, [pack_control(7, 4, 0)])
    script.idle(20)
    script.frame(random_lines(rng, 4, 256))
    script.check_frame(full=0x1)

    script.note("sources 6 and 7")
    script.configure(0x3, 0, [pack_control(7, 1, 0)])
    script.idle(20)
    script.frame(random_lines(rng, 2, 64))
    script.check_frame(full=0x3)

    script.note("x and y saturation")
    edge = pack_pixel(900, 100, 300)
    body = pack_pixel(300, 500, 700)
    corner = pack_pixel(100, 800, 950)
    script.configure(0x1, 0, [pack_control(0, 4, 0)] + [pack_matrix_row(54, 183, 19)])
    configure_windows(script, 0x1, [(4094, 4095, 0, 0, 1), (0, 0, 4095, 4095, 1),
                                    (4000, 4095, 4090, 4095, 1), (0, 4095, 4095, 4095, 1)])
    script.configure(0x2, 0, [pack_control(1, 4, 0)])
    script.configure(0x2, 6, window_words([(0, 4095, 4094, 4095, 1)]))
    script.configure(0x4, 0, [pack_control(5, 4, 0)])
    script.configure(0x4, 6, window_words([(0, 4095, 0, 4095, 1)]))
    script.configure(0x8, 0, [pack_control(4, 0, 0)])
    script.configure(0x8, 6, window_words([(2, 3, 4095, 4095, 1)]))
    script.idle(20)
    long_line = [(body, body)] * 2040 + [(edge, corner)] * 60
    script.frame([long_line] + [[(body, edge)]] * 4094 + [[(corner, edge)]] * 6
                 + [[(edge, body)] * 2046 + [(corner, corner)] * 4])
    script.check_frame(full=0x1)

    script.note("window edges")
    window_edges(script, rng)
    return script


# Every window of every tile, with odd edges and then with even ones.
# Uncovered pixels lie just outside each edge, because an edge that grew
# into a lower-numbered window would leave its pixels counted there and
# the bins unchanged.
EDGE_PAIRS = 34
EDGE_LINES = 12


def edge_windows(tile, first):
    windows = []
    for window in range(model.WINDOWS):
        x0 = 16 * window + 2 * tile + first
        y0 = first + 2 * ((window + tile) % 3)
        windows.append((x0, x0 + 8 + 2 * (window % 2), y0, y0 + 2 + 2 * (tile % 2), 1))
    return windows


def window_edges(script, rng):
    sources = (0, 1, 2, 5)
    for first in (1, 2):
        for tile in range(model.TILES):
            script.configure(1 << tile, 0, [pack_control(sources[tile], 4, 0)])
            configure_windows(script, 1 << tile, edge_windows(tile, first))
        script.idle(20)
        script.frame(random_lines(rng, EDGE_LINES, EDGE_PAIRS))
        script.check_frame(full=0xF)


# Readout

def readout():
    rng = random.Random(14)
    script = Script("readout")
    script.mode(backpressure=True)
    script.note("full readout")
    script.configure(0x2, 0, [pack_control(1, 4, 0)])
    script.configure(0x4, 0, [pack_control(4, 0, 0)])
    script.configure(0x8, 0, [pack_control(5, 4, 0)])
    configure_windows(script, 0x8, [(0, 127, 0, 4095, 1), (128, 255, 0, 4095, 1),
                                    (256, 383, 0, 4095, 1), (384, 4095, 0, 4095, 1)])
    script.idle(20)
    script.frame(random_lines(rng, 4, 256))
    script.check_frame(full=0xF)

    script.note("reads at swaps")
    # Lane counts differ between the two frames, so a sum of lanes from
    # different frames can't match either frame.
    level = {b: gray(luma_level(b)) for b in (10, 20, 30, 40)}
    frame_x = [[(level[10] if i < 100 else level[20], level[10] if i < 7 else level[30])
                for i in range(160)]]
    frame_y = [[(level[10] if i < 3 else level[40], level[10] if i < 150 else level[20])
                for i in range(160)]]
    script.configure(0xF, 0, [pack_control(0, 4, 0)])
    script.configure(0xE, 6, window_words([(0, 4095, 0, 4095, 1)]))
    script.idle(20)
    script.frame(frame_y, gap=272)
    script.firmware(FW_RACE, 10, 0x100 + 10, 40, wait=False)
    for index in range(16):
        script.frame(frame_x if index % 2 == 0 else frame_y, gap=272 + rng.randrange(0, 40))
    script.settle()
    script.stop()
    script.check_frame(irq=IRQ_ANY)

    # Directed case: a FRAME read racing a swap must never lose an
    # interrupt. The read follows each close by a different delay.
    script.note("FRAME read racing a swap")
    for index in range(48):
        script.firmware(FW_IRQ_RACE, index * 9100, wait=False)
        script.frame([[(level[20], level[30])]])
        script.settle()
        script.check_status(irq=IRQ_NOT_LOST)
    return script


# Packets

def probe_lines(rng):
    """A small frame of six colours, so that few bins need reading."""
    palette = [random_pixel(rng) for _ in range(6)]
    return [[(rng.choice(palette), rng.choice(palette)) for _ in range(24)] for _ in range(2)]


def packets():
    rng = random.Random(15)
    script = Script("packets")
    script.mode(junk=True)

    script.note("good packets")
    script.configure(0x1, 0, [pack_control(1, 3, 0)], spacing=2)
    script.configure(0x2, 1, [pack_matrix_row(100, 100, 56), pack_matrix_row(-29, -99, 128)])
    script.configure(0x4, 11, [pack_window_y(0, 1, 1), pack_window_x(0, 4095),
                               pack_window_y(0, 4095, 1)], spacing=1)
    script.configure(0x8, 6, window_words([(0, 20, 0, 4095, 1), (21, 40, 0, 1, 1)]))
    script.configure(0x5, 0, [pack_control(5, 4, 0)])
    script.configure(0xF, 4, [pack_offsets(10, 512)])
    script.configure(0x2, 0, [pack_control(0, 4, 0)])
    script.idle(30)
    script.frame(probe_lines(rng))
    script.check_frame()
    script.check_status()

    script.note("rejected packets")
    blank_tile0 = [pack_control(6, 4, 0)]
    script.send_packet(make_packet(0x1, 0, blank_tile0, crc_error=True))
    # A packet cut short by the sop of the next one, which is accepted
    truncated = make_packet(0x1, 0, blank_tile0)[:4]
    bytes_at = {i: (int(i == 0), 0, byte) for i, byte in enumerate(truncated)}
    bytes_at.update(script.packet(make_packet(0x2, 0, [pack_control(2, 5, 0)]), at=6))
    script.schedule(bytes_at=bytes_at)
    bytes_at = {i: (int(i == 0), 0, byte) for i, byte in enumerate(truncated[:2])}
    bytes_at.update(script.packet(make_packet(0x0, 0, [0]), at=2))
    script.schedule(bytes_at=bytes_at)
    long_packet = make_packet(0x1, 0, blank_tile0)[:-1] + [0x12]
    long_packet.append(model.crc8(long_packet))
    script.send_packet(long_packet)
    script.send_packet(make_packet(0x1, 0, blank_tile0 * 4 + [0])[:-1]
                       + [model.crc8(make_packet(0x1, 0, blank_tile0 * 4 + [0])[:-1])])
    script.send_packet(make_packet(0x1, 0, blank_tile0)[:5])
    script.send_packet(make_packet(0x1, 0, [])[:2])
    script.send_packet(make_packet(0x1, 12, blank_tile0 * 3))
    script.send_packet(make_packet(0x1, 14, blank_tile0))
    script.send_packet(make_packet(0x1, 15, blank_tile0))
    script.send_packet([0x01])
    script.configure(0x0, 0, blank_tile0)
    script.configure(0x8, 13, [pack_window_y(0, 4095, 1)])
    script.configure(0x4, 10, window_words([(0, 4095, 0, 4095, 1), (0, 4095, 0, 4095, 1)]))
    # Bytes outside a packet are ignored.
    script.schedule(bytes_at={0: (0, 0, 0x11), 2: (0, 1, 0x22), 3: (0, 0, 0x33)})
    script.idle(30)
    script.frame(probe_lines(rng))
    script.check_frame()
    script.check_status()

    # Copy cycle of a normal frame is its first pair, so the frame that opens
    # at C takes a packet whose last byte is at C - 8 or earlier.
    for lead in (8, 7):
        script.note(f"K rule at k+{lead}")
        source = 1 if lead == 8 else 3
        data = make_packet(0x1, 0, [pack_control(source, 4, 0)])
        start = script.model.cycle
        frame_start = start + len(data) - 1 + lead
        pixels = {}
        for index, (data0, data1) in enumerate(probe_lines(rng)[0]):
            pixels[frame_start - start + index] = (index == 0, index == 23, index == 23,
                                                   data0, data1)
        script.schedule(pixels, script.packet(data))
        script.check_frame()
        script.frame(probe_lines(rng))
        script.check_frame()

    script.note("R2 packet at the end of blanking")
    # Minimum blanking: the frame opens at e + 272, the packet ends at C - 8.
    script.frame(probe_lines(rng))
    close = script.model.cycle - 1
    data = make_packet(0x3, 0, [pack_control(2, 3, 0)])
    frame_start = close + 272
    data_start = frame_start - 8 - (len(data) - 1)
    idle_until(script, data_start)
    pixels = {}
    for index, pair in enumerate(probe_lines(rng)[0]):
        pixels[frame_start - data_start + index] = (index == 0, index == 23, index == 23) + pair
    script.schedule(pixels, script.packet(data))
    script.check_frame()

    script.note("R2 packet across the first pair")
    data = make_packet(0x1, 0, [pack_control(3, 3, 0)])
    pixels = {}
    lines = probe_lines(rng)
    flat = [pair for line in lines for pair in line]
    for index, pair in enumerate(flat):
        pixels[10 + index] = (index == 0, index % 24 == 23, index == len(flat) - 1) + pair
    script.schedule(pixels, script.packet(data, spacing=1, at=4))
    script.check_frame()
    script.frame(probe_lines(rng))
    script.check_frame()

    script.note("two packets split")
    first = make_packet(0x4, 6, [pack_window_x(0, 9)])
    second = make_packet(0x4, 7, [pack_window_y(0, 0, 1)])
    frame_start = 80
    pixels = {}
    for index, pair in enumerate(flat):
        pixels[frame_start + index] = (index == 0, index % 24 == 23, index == len(flat) - 1) + pair
    bytes_at = script.packet(first, at=frame_start - 13 - (len(first) - 1))
    bytes_at.update(script.packet(second, at=frame_start - 7 - (len(second) - 1)))
    script.schedule(pixels, bytes_at)
    script.check_frame()
    script.frame(probe_lines(rng))
    script.check_frame()

    script.note("long packet just before the first pair")
    # A four-word packet whose CRC passes just before the first pair applies
    # whole to one frame. The chroma tile shows any split of its words.
    script.configure(0x8, 0, [pack_control(4, 0, 0)])
    script.configure(0x8, 6, window_words([(0, 4095, 0, 4095, 1)]))
    script.idle(20)
    script.frame(probe_lines(rng))
    for lead in (8, 7, 1, 0):
        words = [pack_matrix_row(rng.randrange(-300, 300), rng.randrange(-300, 300),
                                 rng.randrange(-300, 300)) for _ in range(2)]
        words += [pack_offsets(rng.randrange(-300, 300), rng.randrange(200, 800)),
                  pack_offsets(rng.randrange(200, 800), 0)]
        data = make_packet(0x8, 2, words)
        start = len(data) - 1 + lead + 2
        pixels = {}
        for index, pair in enumerate(flat):
            pixels[start + index] = (index == 0, index % 24 == 23, index == len(flat) - 1) + pair
        script.settle()
        script.schedule(pixels, script.packet(data, at=2))
        script.check_frame()
        script.frame(probe_lines(rng))
        script.check_frame()

    script.note("short blanking copy")
    # A frame that opens inside the window copies at e + 272.
    for lead in (8, 7):
        script.frame(probe_lines(rng))
        close = script.model.cycle - 1
        data = make_packet(0x1, 0, [pack_control(1 if lead == 8 else 2, 4, 0)])
        copy = close + 272
        frame_start = close + 100
        start = script.model.cycle
        pixels = {}
        frame_pairs = [pair for _ in range(12) for pair in flat]
        for index, pair in enumerate(frame_pairs):
            pixels[frame_start - start + index] = (index == 0, index % 48 == 47,
                                                   index == len(frame_pairs) - 1) + pair
        at = copy - lead - (len(data) - 1) - start
        script.schedule(pixels, script.packet(data, at=at))
        script.check_frame()
        script.frame(probe_lines(rng))
        script.check_frame()

    script.note("packet during frame")
    data = make_packet(0x1, 0, [pack_control(5, 3, 0)])
    pixels = {}
    for index, pair in enumerate(flat):
        pixels[index] = (index == 0, index % 24 == 23, index == len(flat) - 1) + pair
    script.schedule(pixels, script.packet(data, at=20))
    script.check_frame()
    script.frame(probe_lines(rng))
    script.check_frame()

    script.note("packet over drop")
    # A dropped frame has no copy, so the packet waits for the next frame.
    script.frame(probe_lines(rng))
    data = make_packet(0x1, 0, [pack_control(3, 2, 0)])
    pixels = {50: (1, 0, 0, gray(300), gray(300)), 51: (0, 1, 1, gray(400), gray(400))}
    script.schedule(pixels, script.packet(data, at=30))
    script.settle()
    script.frame(probe_lines(rng))
    script.check_frame()
    script.check_status()
    return script


# Frame rules

def frames():
    rng = random.Random(16)
    script = Script("frames")
    script.mode(junk=True)
    marker = {b: gray(luma_level(b)) for b in range(64)}

    script.note("normal frame")
    script.frame(smooth_lines(rng, 3, 40, 300))
    script.check_frame(window0=0x1)

    script.note("R6 missing eof")
    # The second frame opens while the first is open, so the first closes
    # at that pair with missing_eof and the second has short_blanking.
    script.frame([[(marker[5], marker[6])] * 40] * 2, eof=False)
    script.frame([[(marker[7], marker[8])] * 136, [(marker[9], marker[10])] * 136], eof=False)
    script.settle()
    script.check_frame(window0=0x1)
    script.frame([[(marker[11], marker[12])] * 50], sof=False)
    script.check_frame(window0=0x1)

    script.note("short blanking")
    # The last pair of the first line lies at e + 272, the first counted cycle.
    for opening in (100, 271, 272):
        script.settle()
        script.frame([[(marker[15], marker[16])] * 8])
        close = script.model.cycle - 1
        idle_until(script, close + opening)
        rows = [[(marker[20], marker[21])] * (272 - opening + 1 if opening < 272 else 1),
                [(marker[22], marker[23])] * 20]
        script.frame(rows)
        script.check_frame(window0=0x1)

    script.note("dropped frames")
    script.frame([[(marker[30], marker[31])] * 4])
    close = script.model.cycle - 1
    idle_until(script, close + 20)
    script.frame([[(marker[32], marker[33])] * 10])
    idle_until(script, close + 260)
    script.frame([[(marker[34], marker[35])] * 12])
    script.frame([[(marker[36], marker[37])] * 16])
    script.check_frame(window0=0x1)
    script.check_status()
    script.frame([[(marker[38], marker[39])] * 4])
    close = script.model.cycle - 1
    idle_until(script, close + 100)
    script.frame([[(marker[40], marker[41])] * 5], eof=False)
    idle_until(script, close + 271)
    script.schedule({0: (0, 0, 1, marker[42], marker[43])})
    script.check_status()
    script.frame([[(marker[44], marker[45])] * 4])
    close = script.model.cycle - 1
    idle_until(script, close + 100)
    script.frame([[(marker[46], marker[47])] * 5], eof=False)
    idle_until(script, close + 272)
    script.schedule({0: (0, 1, 1, marker[48], marker[49])})
    script.check_frame(window0=0x1)

    script.note("one-pair frames")
    script.frame([[(marker[50], marker[51])]])
    script.check_frame(window0=0x1)
    script.frame([[(marker[52], marker[53])]], gap=30)
    script.frame([[(marker[54], marker[55])]])
    script.check_status()
    script.frame([[(marker[56], marker[57])] * 6], eof=False)
    script.frame([[(marker[58], marker[59])]])
    script.check_frame(window0=0x1)
    script.check_status()

    script.note("stray pairs")
    script.frame([[(marker[1], marker[2])] * 3])
    script.schedule({0: (0, 0, 0, marker[3], marker[3]), 1: (0, 1, 1, marker[3], marker[3])})
    script.idle(300)
    script.schedule({0: (0, 0, 0, marker[4], marker[4]), 3: (0, 0, 1, marker[4], marker[4]),
                     5: (0, 1, 0, marker[4], marker[4])})
    script.check_status()
    script.frame([[(marker[60], marker[61])] * 2], eof=True)
    script.schedule({0: (0, 0, 1, marker[62], marker[62])})
    script.settle()
    script.frame([[(marker[63], marker[0])] * 2])
    script.settle()
    script.frame([[(marker[17], marker[18])] * 3], sof=False, gap=300)
    script.check_frame(window0=0x1)
    script.check_status()

    script.note("repeated sof")
    script.frame([[(marker[24], marker[25])]], eof=False)
    script.frame([[(marker[26], marker[27])] * 300], eof=False)
    script.settle()
    script.check_frame(window0=0x1)
    # A one-pair frame closes this short frame with missing_eof and is dropped.
    script.schedule({0: (1, 1, 1, marker[27], marker[26])})
    script.check_frame(window0=0x1)
    script.check_status()
    script.frame([[(marker[28], marker[29])]] * 3, eof=False)
    script.settle()
    script.frame([[(marker[19], marker[19])] * 290], eof=False)
    script.settle()
    script.check_frame(window0=0x1)
    script.frame([[(marker[29], marker[28])] * 5], sof=False)
    script.check_frame(window0=0x1)
    script.check_status()

    script.note("line counts")
    rows = [[(marker[(3 * y + p) % 64], marker[(5 * y + p) % 64]) for p in range(1 + 7 * y)]
            for y in range(9)]
    script.configure(0x1, 6, window_words([(10, 30, 2, 5, 1), (0, 4095, 0, 4095, 1)]))
    script.idle(20)
    script.frame(rows)
    script.check_frame(window0=0x1)

    script.note("stray count saturation")
    script.schedule({0: (0, 0, 0, marker[9], marker[9])})
    for _ in range(65540):
        script.step((0, 0, 0, marker[9], marker[9]))
    script.check_status()
    script.frame([[(marker[33], marker[34])] * 4])
    script.check_frame(window0=0x1)
    script.check_status()
    return script


# Resets

def reset_read_sweep(script, addresses, steps, step_ps, offset_ps, trigger, length_ns=200):
    for index in range(steps):
        script.firmware(FW_HOLD, *addresses, wait=False)
        script.pix_reset(length_ns, trigger, offset_ps + index * step_ps)
        script.stop()
        setup_after_reset(script)


def reset_event_sweep(script, rng, pixel_side, steps, step_ps, offset_ps):
    """A reset at each step of the frame event handshake after a close, then a
    frame whose interrupt must arrive."""
    for index in range(steps):
        script.frame(random_lines(rng, 1, 24))
        if pixel_side:
            script.pix_reset(200, AT_ONCE, offset_ps + index * step_ps)
            script.check_status()
        else:
            script.mcu_reset(200, AT_ONCE, offset_ps + index * step_ps)
            script.check_status(irq=IRQ_LOW)
        script.frame(random_lines(rng, 1, 24))
        script.check_status()


def resets_pix():
    rng = random.Random(17)
    script = Script("resets_pix")
    script.mode(junk=True)
    setup_after_reset(script)
    known_bin = (500 >> 3)

    script.note("R3 pix_rst_n in traffic")
    script.configure(0x6, 0, [pack_control(5, 4, 0)])
    script.firmware(FW_HOLD, model.ADDR_INFO, known_bin, wait=False)
    lines = random_lines(rng, 3, 100)
    pixels = {}
    for y, line in enumerate(lines):
        for p, pair in enumerate(line):
            pixels[100 * y + p] = (y == 0 and p == 0, p == 99, False) + pair
    script.schedule(pixels, script.packet(make_packet(0x1, 0, [pack_control(2, 4, 0)]), at=150))
    opened = make_packet(0x1, 0, [pack_control(2, 4, 0)])
    script.schedule(bytes_at={0: (1, 0, opened[0]), 1: (0, 0, opened[1]), 3: (0, 0, opened[2])})
    script.pix_reset(300)
    script.stop()
    script.check_status()
    script.check_frame(also=0)
    script.frame(random_lines(rng, 2, 40))
    script.check_frame(full=0x1)
    script.check_status()

    script.note("minimum length")
    script.pix_reset(200)
    script.check_status()
    setup_after_reset(script)

    script.note("R3 pix_rst_n at each cycle of a read")
    reset_read_sweep(script, (known_bin, model.ADDR_FRAME), 40, PIX_PERIOD_PS, 1300,
                     AFTER_ACCEPT)

    script.note("R4 pix_rst_n at each phase of mcu_clk")
    reset_read_sweep(script, (model.ADDR_PACKETS, known_bin), 20, 1000, 500, AFTER_MCU_EDGE)

    script.note("R4 pix_rst_n just before an accepting edge")
    # Directed case: pix_rst_n falls a few ns before the mcu_clk edge at
    # which a request is taken.
    reset_read_sweep(script, (known_bin, model.ADDR_PACKETS), 6, 700, 900,
                     BEFORE_ACCEPT_EDGE)

    # The event level rises 19 cycles after the close and the handshake
    # returns about 210 ns later, so the steps run from 110 ns to 357 ns.
    script.note("R3 pix_rst_n at each cycle of the frame event")
    reset_event_sweep(script, rng, True, 35, PIX_PERIOD_PS, 110000)
    return script


def resets_mcu():
    rng = random.Random(18)
    script = Script("resets_mcu")
    script.mode(junk=True)
    setup_after_reset(script)
    known_bin = (500 >> 3)

    script.note("R3 mcu_rst_n in traffic")
    script.configure(0xE, 0, [pack_control(5, 4, 0)])
    script.idle(20)
    script.firmware(FW_READER, 1, wait=False)
    for frame in range(4):
        lines = random_lines(rng, 4, 96)
        script.frame(lines[:2], eof=False)
        script.mcu_reset(200 + 40 * frame, AT_ONCE, 0, fork=True)
        script.frame(lines[2:], sof=False, gap=300)
    script.settle()
    script.stop()
    script.check_frame(irq=IRQ_ANY, full=0x2)
    script.check_status(irq=IRQ_LOW)

    script.note("minimum length")
    script.frame(random_lines(rng, 2, 30))
    script.settle()
    script.mcu_reset(200)
    script.check_status(irq=IRQ_LOW)
    script.frame(random_lines(rng, 2, 30))
    script.check_frame(full=0x1)

    script.note("R3 mcu_rst_n at each cycle of a read")
    for index in range(36):
        script.firmware(FW_HOLD, known_bin, model.ADDR_PACKETS, wait=False)
        script.mcu_reset(200, AFTER_ACCEPT, 700 + index * 5900)
        script.stop()
    script.mode(junk=True, backpressure=True)
    for index in range(12):
        script.firmware(FW_HOLD, model.ADDR_FRAME, known_bin, wait=False)
        script.mcu_reset(200, AFTER_ACCEPT, 1100 + index * 17300)
        script.stop()
    script.mode(junk=True)
    script.check_status(irq=IRQ_LOW)

    script.note("interrupt")
    script.frame(random_lines(rng, 1, 30))
    script.settle()
    script.mcu_reset(200)
    script.check_status(irq=IRQ_LOW)
    script.frame(random_lines(rng, 1, 30))
    script.check_frame(full=0x1)

    # Steps of 6.9 ns walk the reset over every phase of both clocks, from
    # the close to after the handshake has returned.
    script.note("R3 mcu_rst_n at each cycle of the frame event")
    reset_event_sweep(script, rng, False, 61, 6900, 0)
    script.check_frame(full=0x1)
    return script


def random_traffic(script, rng, scenes, reads=True):
    """Frames, packets and protocol errors in random order."""
    if reads:
        script.firmware(FW_RACE, RANDOM_ADDRESSES, wait=False)
    for _ in range(scenes):
        kind = rng.random()
        lines = random_lines(rng, rng.randrange(1, 4), rng.randrange(1, 40))
        if kind < 0.15:
            tile_mask = rng.randrange(16)
            address = rng.randrange(14)
            count = rng.randrange(1, 5)
            words = [rng.getrandbits(32) for _ in range(count)]
            data = make_packet(tile_mask, address, words, crc_error=rng.random() < 0.3)
            if rng.random() < 0.2:
                data = data[:rng.randrange(1, len(data))]
            bytes_at = script.packet(data, spacing=rng.randrange(3))
            if rng.random() < 0.2:
                # Leave the packet open, so that the next sop cuts it short.
                last = max(bytes_at)
                bytes_at[last] = bytes_at[last][:1] + (0,) + bytes_at[last][2:]
            script.schedule(bytes_at=bytes_at)
        elif kind < 0.25:
            script.frame(lines, sof=False)
        elif kind < 0.4:
            script.frame(lines, eof=False)
        else:
            script.frame(lines)
        script.idle(rng.choice([0, 5, 100, 271, 272, 300, 400]))
    if reads:
        script.stop()


def resets_both():
    rng = random.Random(19)
    script = Script("resets_both")
    script.mode(junk=True, backpressure=True)

    script.note("random start")
    random_traffic(script, rng, 40)
    script.both_reset(200, 200)
    script.check_status(irq=IRQ_LOW)
    script.check_frame(irq=IRQ_LOW)
    setup_after_reset(script)

    script.note("overlapping")
    for pix_ns, mcu_ns, offset in ((200, 200, 50000), (200, 200, -50000), (200, 200, 250000),
                                   (200, 200, -250000), (400, 200, 100000), (200, 400, -80000)):
        random_traffic(script, rng, 6)
        script.both_reset(pix_ns, mcu_ns, AT_ONCE, 0, offset)
        script.check_status(irq=IRQ_LOW)
        setup_after_reset(script)

    script.note("during a read")
    known_bin = (500 >> 3)
    for index in range(10):
        script.firmware(FW_HOLD, known_bin, model.ADDR_PACKETS, wait=False)
        script.both_reset(200, 200, AFTER_ACCEPT, 800 + index * 23300, 3000 - index * 900)
        script.stop()
        setup_after_reset(script)

    script.note("each alone")
    random_traffic(script, rng, 12)
    script.pix_reset(200)
    script.check_status()
    setup_after_reset(script)
    random_traffic(script, rng, 12)
    script.settle()
    script.mcu_reset(200)
    script.check_frame(irq=IRQ_LOW)
    script.check_status()
    return script


def random_run(seed):
    rng = random.Random(100 + seed)
    script = Script(f"random{seed}")
    # Odd seeds take back-pressure. Even seeds take a controller that raises
    # mcu_rsp_ready only while it waits for an answer.
    script.mode(junk=True, backpressure=seed % 2 == 1, request_gaps=True,
                ready_when_due=seed % 2 == 0)
    for _ in range(6):
        random_traffic(script, rng, 30)
        script.check_frame(irq=IRQ_NOT_LOST)
        script.check_status()
    return script


RUNS = {
    "workload": workload,
    "idle": idle,
    "bins": bins,
    "readout": readout,
    "packets": packets,
    "frames": frames,
    "resets_pix": resets_pix,
    "resets_mcu": resets_mcu,
    "resets_both": resets_both,
    "random1": lambda: random_run(1),
    "random2": lambda: random_run(2),
}


def main(names):
    os.makedirs(OUTPUT, exist_ok=True)
    for name in names or RUNS:
        print(f"generating {name}", flush=True)
        script = RUNS[name]()
        script.write(OUTPUT, GENERATOR)
        print(f"  {len(script.words)} script words, {len(script.records)} frames", flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
