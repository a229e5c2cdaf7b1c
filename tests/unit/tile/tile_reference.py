#!/usr/bin/env python3
"""Tile stimulus and reference counts for the hist_tile testbench."""

import argparse
import random
from pathlib import Path

BLANKING = 268
READ_SPACING = 6

RESET_WORDS = {
    0: (4 << 3),
    1: (19 << 20) | (183 << 10) | 54,
    2: (128 << 20) | ((-99 & 0x3FF) << 10) | (-29 & 0x3FF),
    3: ((-12 & 0x3FF) << 20) | ((-116 & 0x3FF) << 10) | 128,
    4: (512 << 16),
    5: 512,
    6: (4095 << 16),
    7: (1 << 31) | (4095 << 16),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


class Config:
    def __init__(self, windows):
        self.windows = windows
        self.words = {address: 0 for address in range(14)}
        self.words.update(RESET_WORDS)

    def write(self, address, data):
        if address < 6 + 2 * self.windows:
            self.words[address] = data

    def copy(self):
        other = Config(self.windows)
        other.words = dict(self.words)
        return other

    def row(self, index):
        word = self.words[1 + index]
        coefficients = [signed(field(word, 10 * column, 10), 10) for column in range(3)]
        offset_word = self.words[4] if index < 2 else self.words[5]
        offset = signed(field(offset_word, 16 if index == 1 else 0, 11), 11)
        return coefficients, offset

    def level(self, index, rgb):
        coefficients, offset = self.row(index)
        total = sum(c * v for c, v in zip(coefficients, rgb))
        return min(max(total // 256 + offset, 0), 1023)

    def window_of(self, x, y):
        for window in range(self.windows):
            xword = self.words[6 + 2 * window]
            yword = self.words[7 + 2 * window]
            inside = (yword >> 31) & 1
            inside = inside and field(xword, 0, 12) <= x <= field(xword, 16, 12)
            inside = inside and field(yword, 0, 12) <= y <= field(yword, 16, 12)
            if inside:
                return window
        return None

    def address(self, pixel, x, y):
        rgb = [field(pixel, 20, 10), field(pixel, 10, 10), field(pixel, 0, 10)]
        control = self.words[0]
        source = field(control, 0, 3)
        shift = field(control, 3, 3)
        offset = field(control, 6, 10)
        window = self.window_of(x, y)
        if source >= 6 or window is None:
            return None
        if source == 4:
            return (self.level(1, rgb) >> 6) << 4 | (self.level(2, rgb) >> 6)
        if source == 0:
            value = self.level(0, rgb)
        elif source == 5:
            value = max(rgb)
        else:
            value = rgb[source - 1]
        bin_index = min(max(value - offset, 0) >> shift, 63)
        return window * 64 + bin_index


def pack_window_x(x0, x1):
    return (x1 << 16) | x0


def pack_window_y(y0, y1, enable=True):
    return (int(enable) << 31) | (y1 << 16) | y0


def pack_row(c0, c1, c2):
    return ((c2 & 0x3FF) << 20) | ((c1 & 0x3FF) << 10) | (c0 & 0x3FF)


def frame_plans():
    return [
        dict(name="luma at reset values", writes=[], coordinates="raster", copy_alone=False),
        dict(name="red, three windows", coordinates="random", copy_alone=False, writes=[
            (0, (100 << 6) | (2 << 3) | 1),
            (6, pack_window_x(0, 1999)), (7, pack_window_y(0, 1499)),
            (8, pack_window_x(1000, 4095)), (9, pack_window_y(1000, 4095)),
            (10, pack_window_x(0, 4095)), (11, pack_window_y(0, 4095, False)),
            (12, pack_window_x(0, 4095)), (13, pack_window_y(2000, 4095)),
        ]),
        dict(name="chroma pair, clamping matrix", coordinates="random", copy_alone=True, writes=[
            (0, 4),
            (2, pack_row(-512, 511, -300)), (3, pack_row(300, 511, 511)),
            (4, (300 << 16) | (-1024 & 0x7FF)), (5, -200 & 0x7FF),
            (6, pack_window_x(500, 3500)), (7, pack_window_y(500, 3500)),
            (11, pack_window_y(0, 0, False)), (13, pack_window_y(0, 0, False)),
        ]),
        dict(name="max of RGB, high offset", coordinates="raster", copy_alone=False, writes=[
            (0, (700 << 6) | (0 << 3) | 5),
            (6, pack_window_x(0, 4095)), (7, pack_window_y(0, 4095)),
        ]),
        dict(name="blue in window 1", coordinates="random", copy_alone=False, writes=[
            (0, (0 << 6) | (7 << 3) | 3),
            (6, pack_window_x(0, 4095)), (7, pack_window_y(0, 4095, False)),
            (8, pack_window_x(1, 3000)), (9, pack_window_y(5, 4000)),
        ]),
        dict(name="no source", coordinates="raster", copy_alone=True, writes=[
            (0, 6),
        ]),
        dict(name="luma with custom rows", coordinates="raster", copy_alone=True, writes=[
            (0, (50 << 6) | (3 << 3) | 0),
            (1, pack_row(511, -512, 200)), (4, (7 << 16) | (300 & 0x7FF)),
            (6, pack_window_x(3, 60)), (7, pack_window_y(1, 6)),
            (8, pack_window_x(0, 4095)), (9, pack_window_y(0, 4095)),
        ]),
        dict(name="green, runs of one value", coordinates="raster", copy_alone=False, runs=True, writes=[
            (0, (0 << 6) | (4 << 3) | 2),
        ]),
    ]


def random_pixel(rng, runs, previous):
    if runs and rng.random() < 0.8:
        return previous
    return rng.getrandbits(30)


def generate(windows, seed):
    rng = random.Random(seed)
    lines = []
    reads = []
    pending = Config(windows)

    def idle():
        return dict(valid=0, close=0, xpair=0, y=0, data0=0, data1=0, cfg_valid=0,
                    cfg_addr=0, cfg_data=0, copy=0, read=0, read_addr=0, expected=0)

    def at(index):
        while len(lines) <= index:
            lines.append(idle())
        return lines[index]

    # Reads of the cleared readable set before the first swap
    cursor = 300
    for address in (0, 1, 128, 255):
        line = at(cursor)
        line.update(read=1, read_addr=address, expected=0)
        cursor += READ_SPACING
    read_done = cursor
    start = cursor + 10
    first_counted = start + 40
    swaps = 0

    for plan in frame_plans():
        # Configuration writes ahead of the copy
        slot = start
        for address, data in plan["writes"]:
            line = at(slot)
            line.update(cfg_valid=1, cfg_addr=address, cfg_data=data & 0xFFFFFFFF)
            pending.write(address, data & 0xFFFFFFFF)
            slot += 1 if rng.random() < 0.7 else 2
        slot = max(slot + 1, first_counted)
        active = pending.copy()
        if plan["copy_alone"]:
            at(slot)["copy"] = 1
            slot += 1
        else:
            at(slot)["copy"] = 1

        counts = [[0] * 256, [0] * 256]
        pairs = 0
        lines_per_frame = 12
        pairs_per_line = 90
        pixel = [rng.getrandbits(30), rng.getrandbits(30)]
        close_slot = None
        for row in range(lines_per_frame):
            for column in range(pairs_per_line):
                last = row == lines_per_frame - 1 and column == pairs_per_line - 1
                if last:
                    # Keep the close after the reads of the previous frame
                    slot = max(slot, read_done + 10)
                line = at(slot)
                if plan["coordinates"] == "random":
                    xpair = rng.randrange(2048)
                    y = rng.randrange(4096)
                else:
                    xpair = column
                    y = row
                pixel = [random_pixel(rng, plan.get("runs"), pixel[lane]) for lane in range(2)]
                line.update(valid=1, xpair=xpair, y=y, data0=pixel[0], data1=pixel[1])
                for lane in range(2):
                    address = active.address(pixel[lane], 2 * xpair + lane, y)
                    if address is not None:
                        counts[lane][address] += 1
                pairs += 1
                if last:
                    line["close"] = 1
                    close_slot = slot
                slot += 1
                while rng.random() < 0.15:
                    slot += 1
        swaps += 1

        # Read the closed frame while the next one streams
        cursor = close_slot + 15
        for address in range(256):
            line = at(cursor)
            line.update(read=1, read_addr=address,
                        expected=min(counts[0][address] + counts[1][address], 0xFFFFFFFF))
            cursor += READ_SPACING
        read_done = cursor
        reads.append((plan["name"], pairs, sum(map(sum, counts))))

        # The next packet lands in the blanking, its pixels at its end
        start = close_slot + 20
        first_counted = close_slot + BLANKING

    at(read_done + 400)
    return lines, reads, swaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines, frames, swaps = generate(args.windows, args.seed)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as stream:
        stream.write(f"{len(lines)} {swaps}\n")
        for line in lines:
            stream.write("{valid:x} {close:x} {xpair:x} {y:x} {data0:x} {data1:x} {cfg_valid:x} "
                         "{cfg_addr:x} {cfg_data:x} {copy:x} {read:x} {read_addr:x} {expected:x}\n"
                         .format(**line))
    for name, pairs, counted in frames:
        print(f"frame '{name}': {pairs} pairs, {counted} pixels counted")
    print(f"{len(lines)} cycles written to {args.out}")


if __name__ == "__main__":
    main()
