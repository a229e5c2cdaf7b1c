#!/usr/bin/env python3
"""Moorhen-HIST reference model self-test"""

import sys

import moorhen_model as model

results = {"passed": 0, "failed": 0}

# Feed the hand-typed luma case a wrong pixel, which must make it fail.
BAD_INPUT = "--bad-input" in sys.argv


def shown(value):
    if isinstance(value, tuple):
        return f"(0x{value[0]:08x}, {value[1]})"
    return f"0x{value:x}" if isinstance(value, int) and not isinstance(value, bool) else str(value)


def check(name, got, expected):
    good = got == expected
    results["passed" if good else "failed"] += 1
    print(f"{'pass' if good else 'FAIL'}  {name}: got {shown(got)}, expected {shown(expected)}",
          flush=True)


def play(side, pairs=(), packets=(), cycles=None):
    """Step a PixelSide through pairs {cycle: (sof, eol, eof, d0, d1)} and
    packet bytes {cycle: (sop, eop, data)}."""
    pairs = dict(pairs)
    packets = dict(packets)
    last = max(list(pairs) + list(packets) + [0]) + 1 if cycles is None else cycles
    while side.cycle < last:
        side.step(pairs.get(side.cycle), packets.get(side.cycle))


def gray(level):
    return model.pack_pixel(level, level, level)


def test_crc():
    # Check value of CRC-8 with polynomial 0x07, initial 0, no reflection.
    check("CRC-8 of '123456789'", model.crc8(b"123456789"), 0xF4)
    check("CRC-8 of a CONTROL packet", model.crc8([0x04, 0x04, 0x00, 0x00, 0x00]), 0xD7)


def test_luma_known_answer():
    # Reset luma row (54, 183, 19) sums to 256, so a gray level passes
    # unchanged, and shift 4 puts 512 in bin 32 of window 0.
    side = model.PixelSide()
    level = 528 if BAD_INPUT else 512
    start = 300
    play(side, {start: (1, 0, 0, gray(level), gray(level)),
                start + 1: (0, 0, 0, gray(level), gray(level)),
                start + 2: (0, 1, 1, gray(level), gray(level))})
    check("luma frame FRAME word", side.read(model.ADDR_FRAME), (0x00040001, 0))
    for tile in range(4):
        check(f"luma bin 32 of tile {tile}", side.read(tile * 256 + 32), (6, 0))
    check("luma bin 33 of tile 0", side.read(33), (0, 0))


def test_chroma_known_answer():
    # R = 1023: Y1 = floor(-29 * 1023 / 256) + 512 = 396, Y2 = 511 + 512 = 1023,
    # so the chroma address is {396 >> 6, 1023 >> 6} = 0x6F.
    side = model.PixelSide()
    packet = [0x04, 0x04, 0x00, 0x00, 0x00, 0xD7]
    bytes_at = {100 + i: (int(i == 0), int(i == 5), byte) for i, byte in enumerate(packet)}
    red = model.pack_pixel(1023, 0, 0)
    play(side, {300: (1, 1, 1, red, red)}, bytes_at)
    check("chroma packet accepted", side.read(model.ADDR_PACKETS), (0x00000001, 0))
    check("chroma bin 0x6F of tile 2", side.read(0x200 + 0x6F), (2, 0))
    check("luma tile 0 for red", side.read(int((54 * 1023) >> 8 >> 4)), (2, 0))


def test_short_blanking():
    # The second frame opens 100 cycles after the first close, so counting
    # starts at e + 272: pairs at e + 272 to e + 280 are counted.
    side = model.PixelSide()
    close = 400
    pairs = {300 + i: (int(i == 0), 0, 0, gray(16), gray(16)) for i in range(100)}
    pairs[close] = (0, 1, 1, gray(16), gray(16))
    for offset in range(100, 281):
        pairs[close + offset] = (int(offset == 100), 0, int(offset == 280), gray(40), gray(40))
    play(side, pairs)
    check("short frame FRAME word", side.read(model.ADDR_FRAME), (0x00060002, 0))
    check("short frame counted pairs", side.read(40 >> 4), (18, 0))


def test_copy_rule():
    # A packet ending at k applies to the frame that opens at k + 8, not k + 7.
    for lead, expected in ((8, 1), (7, 0)):
        side = model.PixelSide()
        packet = model.make_packet(0x1, 0, [model.pack_control(1, 4, 0)])
        end = 300
        bytes_at = {end - len(packet) + 1 + i: (int(i == 0), int(i == len(packet) - 1), byte)
                    for i, byte in enumerate(packet)}
        pixel = model.pack_pixel(1000, 0, 0)
        play(side, {end + lead: (1, 1, 1, pixel, pixel)}, bytes_at)
        check(f"copy at k+{lead} counts red in bin 62", side.read(62)[0] == 2, bool(expected))


def test_stream_counts():
    # One dropped close inside the window and two stray pairs outside it.
    side = model.PixelSide()
    pairs = {300: (1, 1, 1, gray(1), gray(1)),
             310: (1, 1, 1, gray(1), gray(1)),
             400: (0, 0, 0, gray(1), gray(1)),
             700: (0, 0, 1, gray(1), gray(1)),
             701: (0, 1, 0, gray(1), gray(1))}
    play(side, pairs)
    check("STREAM word", side.read(model.ADDR_STREAM), (0x00020001, 0))
    check("FRAME after the drop", side.read(model.ADDR_FRAME), (0x00040001, 0))


def test_packet_rules():
    side = model.PixelSide()
    good = model.make_packet(0x3, 12, [1, 2])
    cases = [good, model.make_packet(0x3, 13, [1, 2]), model.make_packet(0x1, 0, [5], True),
             [0x01], model.make_packet(0x0, 0, [5]), good[:4]]
    cycle = 300
    bytes_at = {}
    for data in cases:
        for i, byte in enumerate(data):
            bytes_at[cycle] = (int(i == 0), int(i == len(data) - 1), byte)
            cycle += 1
    # A packet cut short by a new sop, then a packet of one byte
    bytes_at[cycle] = (1, 0, 0x11)
    bytes_at[cycle + 1] = (1, 1, 0x22)
    play(side, {}, bytes_at)
    check("PACKETS word", side.read(model.ADDR_PACKETS), (0x00060002, 0))


def test_read_saturation():
    counts = model.empty_counts()
    counts[1][0][7] = 0xFFFFFFF0
    counts[1][1][7] = 0x20
    frame = model.Frame(1, 0, 0, counts, 0, 0)
    check("read sum saturates", frame.bin(1, 7), 0xFFFFFFFF)


def test_registers():
    side = model.PixelSide()
    check("INFO word", side.read(model.ADDR_INFO), (0x00004044, 0))
    check("unmapped word", side.read(0x404), (0, 1))
    check("bin before the first swap", side.read(0x123), (0, 0))


TESTS = [test_crc, test_luma_known_answer, test_chroma_known_answer, test_short_blanking,
         test_copy_rule, test_stream_counts, test_packet_rules, test_read_saturation,
         test_registers]

if __name__ == "__main__":
    for test in TESTS:
        print(f"running {test.__name__}", flush=True)
        test()
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)
