#!/usr/bin/env python3
"""Scan flush of the tile and top netlists"""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCAN_DIR = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

# Cell models from the typical Liberty, which leaves out the clock gate,
# so that one and the SRAM come from their own models
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_NAME = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_MODELS = [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{SRAM_NAME}.v",
               f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_MODEL = os.path.join(PROJECT_ROOT, "tests/unit/tile/sg13g2_slgcp_1.sv")
SHIFTER = os.path.join(SCAN_DIR, "scan_shifter.sv")

TILE = "hist_tile"
TOP = "moorhen_hist"
BENCHES = {TILE: "scan_flush_tb", TOP: "scan_flush_top_tb"}

SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SYNCHRONIZER_FIRST = re.compile(r"/stage1\$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+|\{[^{}]*\})\s*\)")
MEMBER = re.compile(r"\\\S+\s|[^\s,{}]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
BIT = re.compile(r"\[\d+\]$")


def say(message):
    print(f"scan_flush: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as handle:
        # Start the tool in its own process group, so that a time-out also
        # ends the compiler processes that Verilator leaves behind
        process = subprocess.Popen(command, cwd=PROJECT_ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if process.returncode != 0:
        print("".join(text.splitlines(True)[-20:]))
        fail(f"{os.path.basename(command[0])} stopped with code {process.returncode}, see {log}")
    return text, time.monotonic() - started


class Module:
    """One module of a netlist, with its cells and the connections between them"""

    def __init__(self, path, name, blocks):
        self.name = name
        with open(path) as handle:
            self.text = handle.read()
        match = re.search(rf"^module {name}\b(.*?)^endmodule", self.text, re.M | re.S)
        if not match:
            fail(f"no module {name} in {path}")
        self.start = match.start(1)
        body = match.group(1)

        self.ports = {}
        for direction, high, low, port in PORT.findall(body):
            self.ports[port] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
        self.cells = self.read_cells(body, blocks)

        # Index the loads and drivers of each net
        self.loads = defaultdict(list)
        self.drivers = {}
        for index, (kind, _, pins, _) in enumerate(self.cells):
            for pin, net in pins.items():
                self.loads[net].append((index, pin))
                if kind in blocks:
                    output = blocks[kind].ports.get(BIT.sub("", pin), ("",))[0] == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    self.drivers[net] = (index, pin)
        for target, source in ASSIGN.findall(body):
            self.loads[source.strip()].append((None, target.strip()))
            self.drivers[target.strip()] = (None, source.strip())

    def read_cells(self, body, blocks):
        cells = []
        for match in INSTANCE.finditer(body):
            kind, name, pins = match.groups()
            if kind in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connections = PIN.findall(pins)
            if len(connections) != len(re.findall(r"\.\w+\(", pins)):
                fail(f"cannot read the connections of {name.strip()}")
            nets = {}
            for pin, net in connections:
                if net.startswith("{"):
                    # Number bus members from the right, as the concatenation
                    # lists the most significant bit first
                    members = MEMBER.findall(net)
                    if kind in blocks and blocks[kind].ports.get(pin, ("", 0))[1] != len(members):
                        fail(f"{name.strip()} connects {len(members)} bits to the bus {pin} of {kind}")
                    for position, member in enumerate(members):
                        nets[f"{pin}[{len(members) - 1 - position}]"] = member.strip()
                else:
                    nets[pin] = net.strip()
            cells.append((kind, name.strip(), nets, match))
        return cells

    def is_input(self, net):
        return self.ports.get(BIT.sub("", net), ("",))[0] == "input"

    def clock_root(self, net):
        """Follow a clock pin back through buffers, inverters and clock gates to an input port"""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.is_input(net):
                return ("~" if inverted else "") + net
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            index, pin = driver
            if index is None:
                net = pin
                continue
            kind, name, pins, _ = self.cells[index]
            if BUFFER.match(kind) and "A" in pins:
                net = pins["A"]
            elif INVERTER.match(kind) and "A" in pins:
                net = pins["A"]
                inverted = not inverted
            elif CLOCK_GATE.match(kind) and "CLK" in pins:
                net = pins["CLK"]
            else:
                return f"{kind} {name}"
        return f"a loop at {net}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.links = []
        self.length = 0
        self.inverted = False
        self.clocks = []
        self.first = None
        self.last = None


def trace_chains(module, blocks):
    """Follow each scan input to its scan output, through buffers, inverters, scan flops and block chains"""
    cells = module.cells
    count = module.ports.get("scan_in", ("", 0))[1]
    if count == 0 or module.ports.get("scan_out", ("", 0))[1] != count:
        fail(f"{module.name} has no scan_in and scan_out ports of one width")
    flops = sum(1 for kind, *_ in cells if SCAN_FLOP.match(kind))
    if not cells or not (flops or any(kind in blocks for kind, *_ in cells)):
        fail(f"{module.name} holds no cells or no scan flops")

    def next_stops(net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                stops.append((("out", int(port.group(1))), inversions))
            for index, pin in module.loads[net]:
                if index is None:
                    pending.append((pin, inversions))
                    continue
                kind, _, pins, _ = cells[index]
                block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if SCAN_FLOP.match(kind) and pin == "SCD":
                    stops.append((("flop", index), inversions))
                elif kind in blocks and block_input:
                    stops.append((("block", index, int(block_input.group(1))), inversions))
                elif BUFFER.match(kind) and pin == "A":
                    pending.append((pins["X"], inversions))
                elif INVERTER.match(kind) and pin == "A":
                    pending.append((pins["Y"], inversions + 1))
        return stops

    def where(chain):
        if not chain.links:
            return f"scan_in[{chain.index}]"
        return cells[chain.links[-1][1]][1]

    chains = []
    visited = set()
    for index in range(count):
        chain = Chain(index)
        inversions = 0
        net = f"scan_in[{index}]"
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                fail(f"chain {index} after {where(chain)} reaches {len(stops)} scan inputs or outputs, not one")
            stop, found = stops[0]
            inversions += found
            if stop == ("out", index):
                break
            if stop[0] == "out":
                fail(f"chain {index} ends at scan_out[{stop[1]}]")
            if stop in visited:
                fail(f"chain {index} reaches {cells[stop[1]][1]} a second time")
            visited.add(stop)
            chain.links.append(stop)
            kind, name, pins, _ = cells[stop[1]]

            # Count a flop, or a whole chain of a block
            if stop[0] == "flop":
                chain.length += 1
                clocks = [module.clock_root(pins.get("CLK", ""))]
                first = last = name
                net = pins.get("Q")
            else:
                inner = blocks[kind][stop[2]]
                chain.length += inner.length
                inversions += inner.inverted
                clocks = []
                for clock in inner.clocks:
                    root = module.clock_root(pins.get(clock.lstrip("~"), ""))
                    if clock.startswith("~"):
                        root = root[1:] if root.startswith("~") else "~" + root
                    clocks.append(root)
                first = f"{name}/{inner.first}"
                last = f"{name}/{inner.last}"
                net = pins.get(f"scan_out[{stop[2]}]")
            if net is None:
                fail(f"{name} has no scan output connection on chain {index}")
            chain.first = chain.first or first
            chain.last = last
            for clock in clocks:
                if clock not in chain.clocks:
                    chain.clocks.append(clock)
        if chain.length == 0:
            fail(f"chain {index} holds no flop")
        chain.inverted = inversions % 2 == 1
        chains.append(chain)

    # Every scan flop and every block chain must be on a chain
    placed = sum(1 for stop in visited if stop[0] == "flop")
    if placed != flops:
        fail(f"the chains of {module.name} hold {placed} of its {flops} scan flops")
    for index, (kind, name, _, _) in enumerate(cells):
        if kind in blocks:
            for inner in range(len(blocks[kind])):
                if ("block", index, inner) not in visited:
                    fail(f"chain {inner} of {name} is on no chain of {module.name}")
    others = sum(1 for kind, *_ in cells if re.match(r"sg13g2_(dfr|dlh|dll)", kind))
    say(f"{module.name}: {flops} scan flops traced, {others} other flops or latches outside the chains")
    return chains


def report_chains(module, chains):
    for chain in chains:
        say(f"{module.name} chain {chain.index}: {chain.length} flops on {' and '.join(chain.clocks)}, "
            f"from {chain.first} to {chain.last}{', inverting' if chain.inverted else ''}")
    for chain in chains:
        if len(chain.clocks) != 1 or not module.is_input(chain.clocks[0].lstrip("~")):
            fail(f"chain {chain.index} of {module.name} is not on one clock port: {', '.join(chain.clocks)}")
        if SYNCHRONIZER_FIRST.search(chain.last):
            say(f"note: chain {chain.index} of {module.name} ends on the synchronizer stage {chain.last}")


def write_order(module, chains, blocks, path):
    with open(path, "w") as handle:
        for chain in chains:
            position = 0
            for link in chain.links:
                kind, name, _, _ = module.cells[link[1]]
                if link[0] == "flop":
                    handle.write(f"{chain.index} {position} {name}\n")
                    position += 1
                else:
                    inner = blocks[kind][link[2]]
                    handle.write(f"{chain.index} {position} {name} chain {link[2]} of {inner.length} flops\n")
                    position += inner.length
    say(f"chain order written to {path}")


def break_chain(module, chains):
    # Swap the scan inputs of two neighboring flops in the middle of a
    # chain, which drops the first from it and loops it onto itself
    for chain in chains:
        pairs = [(first[1], second[1]) for first, second in zip(chain.links, chain.links[1:])
                 if first[0] == "flop" and second[0] == "flop"]
        if pairs:
            break
    else:
        fail(f"no chain of {module.name} has two neighboring scan flops to swap")
    first, second = (module.cells[index] for index in pairs[len(pairs) // 2])
    edits = []
    for cell, other in ((first, second), (second, first)):
        match = cell[3]
        pins = match.group(3)
        swapped, count = re.subn(rf"\.SCD\(\s*{re.escape(cell[2]['SCD'])}\s*\)", lambda _: f".SCD({other[2]['SCD']} )",
                                 pins)
        if count != 1:
            fail(f"cannot rewrite the scan input of {cell[1]}")
        edits.append((module.start + match.start(3), module.start + match.end(3), swapped))
    text = module.text
    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    say(f"broken copy: scan inputs of {first[1]} and {second[1]} swapped on chain {chain.index}")
    return text, chain.index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(PROJECT_ROOT, "build", TILE, "final.v"),
                        help="tile netlist")
    parser.add_argument("--top", help="top netlist, simulated with the tile netlist in each tile")
    parser.add_argument("--out", default=os.path.join(PROJECT_ROOT, "build", "scan"))
    parser.add_argument("--break-chain", action="store_true", help="simulate a copy with two scan inputs swapped")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    bench = os.path.join(SCAN_DIR, f"{BENCHES[TOP if args.top else TILE]}.sv")
    netlists = [args.netlist] + ([args.top] if args.top else [])
    for path in (*netlists, STDCELL_LIB, CLOCK_GATE_MODEL, SHIFTER, bench, *SRAM_MODELS):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Trace the chains in the netlists as given
    started = time.monotonic()
    tile = Module(args.netlist, TILE, {})
    tile_chains = trace_chains(tile, {})
    report_chains(tile, tile_chains)
    module, chains = tile, tile_chains
    if args.top:
        module = Module(args.top, TOP, {TILE: tile})
        chains = trace_chains(module, {TILE: tile_chains})
        report_chains(module, chains)
    say(f"traced in {time.monotonic() - started:.1f} s")
    write_order(module, chains, {TILE: tile_chains} if args.top else {}, os.path.join(out, "chains.txt"))

    # Simulate the netlist, or a broken copy of it against the same lengths
    sources = [args.netlist] + ([args.top] if args.top else [])
    broken_chain = None
    if args.break_chain:
        text, broken_chain = break_chain(module, chains)
        sources[-1] = os.path.join(out, f"{module.name}_broken.v")
        with open(sources[-1], "w") as handle:
            handle.write(text)

    # Build the gate-level bench
    models = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {models}"],
        os.path.join(out, "cells.log"), args.timeout)
    waivers = os.path.join(out, "waivers.vlt")
    with open(waivers, "w") as handle:
        handle.write(f'`verilator_config\nlint_off -file "{PDK_ROOT}/*"\n')
    objects = os.path.join(out, "obj_broken" if args.break_chain else "obj")
    shutil.rmtree(objects, ignore_errors=True)
    say(f"building the gate-level bench of {' and '.join(sources)}")
    _, seconds = run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
                      "-Wno-style", "--timescale", "1ns/1ps", "--top-module", BENCHES[module.name], "-Mdir", objects,
                      "-o", "sim", waivers, models, CLOCK_GATE_MODEL, *SRAM_MODELS, *sources, SHIFTER, bench],
                     os.path.join(out, "build_broken.log" if args.break_chain else "build.log"), args.timeout)
    say(f"built in {seconds:.1f} s")

    # Shift every chain together
    plusargs = []
    for chain in chains:
        plusargs.append(f"+chain{chain.index}={chain.length}")
        if chain.inverted:
            plusargs.append(f"+invert{chain.index}")
    log = os.path.join(out, "broken.log" if args.break_chain else "flush.log")
    say(f"shifting with {' '.join(plusargs)}")
    text, seconds = run([os.path.join(objects, "sim")] + plusargs, log, args.timeout)
    say(f"shifted in {seconds:.1f} s")
    lines = text.splitlines()
    for line in lines:
        if line.startswith("scan_flush_tb:") and not line.startswith("scan_flush_tb: cycle"):
            print(line, flush=True)
    failed = []
    for line in lines:
        match = re.match(r"scan_flush_tb: chain (\d+) of \d+ flops, \d+ bits checked, (\d+) wrong", line)
        if match and int(match.group(2)) > 0:
            failed.append(int(match.group(1)))
    if broken_chain is not None and failed == [broken_chain]:
        say(f"only the broken chain {broken_chain} came out wrong")
    if "scan_flush_tb: PASS" not in lines or any(line.startswith("scan_flush_tb: FAIL") for line in lines):
        fail(f"the flush did not come out as shifted in (chains wrong: {', '.join(map(str, failed)) or 'none'}), "
             f"see {log}")
    say("PASS")


if __name__ == "__main__":
    main()
