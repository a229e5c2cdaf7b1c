#!/usr/bin/env python3
"""Scan flush of the tile netlist"""
import argparse
import os
import re
import shutil
import subprocess
import sys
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
BENCH = os.path.join(SCAN_DIR, "scan_flush_tb.sv")

TILE = "hist_tile"
CHAINS = 2
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+|\{[^{}]*\})\s*\)")
MEMBER = re.compile(r"\\\S+\s|[^\s,{}]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


def say(message):
    print(f"scan_flush: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=PROJECT_ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        print("".join(text.splitlines(True)[-20:]))
        fail(f"{os.path.basename(command[0])} stopped with code {result.returncode}, see {log}")
    return text


def read_module(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {TILE}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {TILE} in {path}")
    return text, match.start(1), match.end(1)


def read_cells(body):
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
                # Name bus pins by position, which is all the trace needs
                for position, member in enumerate(MEMBER.findall(net)):
                    nets[f"{pin}[{position}]"] = member.strip()
            else:
                nets[pin] = net.strip()
        cells.append((kind, name.strip(), nets, match))
    return cells


def trace_chains(body):
    """Follow each scan input through buffers and inverters to the next scan flop"""
    cells = read_cells(body)
    loads = defaultdict(list)
    for index, (kind, name, pins, _) in enumerate(cells):
        for pin, net in pins.items():
            loads[net].append((index, pin))
    for target, source in ASSIGN.findall(body):
        loads[source.strip()].append((None, target.strip()))
    flops = sum(1 for kind, *_ in cells if SCAN_FLOP.match(kind))
    if not cells or not flops:
        fail("the netlist holds no cells or no scan flops")

    def next_stops(net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                stops.append((net, inversions))
            for index, pin in loads[net]:
                if index is None:
                    pending.append((pin, inversions))
                    continue
                kind, _, pins, _ = cells[index]
                if SCAN_FLOP.match(kind) and pin == "SCD":
                    stops.append((index, inversions))
                elif BUFFER.match(kind) and pin == "A":
                    pending.append((pins["X"], inversions))
                elif INVERTER.match(kind) and pin == "A":
                    pending.append((pins["Y"], inversions + 1))
        return stops

    chains = []
    visited = set()
    for chain in range(CHAINS):
        order = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = cells[order[-1]][1] if order else net
                fail(f"chain {chain} after {where} reaches {len(stops)} scan inputs or outputs, not one")
            stop, count = stops[0]
            inversions += count
            if stop == f"scan_out[{chain}]":
                break
            if not isinstance(stop, int):
                fail(f"chain {chain} ends at {stop}")
            if stop in visited:
                fail(f"chain {chain} reaches {cells[stop][1]} a second time")
            visited.add(stop)
            order.append(stop)
            net = cells[stop][2].get("Q")
            if net is None:
                fail(f"scan flop {cells[stop][1]} has no Q connection")
        chains.append((order, inversions % 2 == 1))
    if len(visited) != flops:
        fail(f"the chains hold {len(visited)} of the {flops} scan flops")
    others = sum(1 for kind, *_ in cells if re.match(r"sg13g2_(dfr|dlh|dll)", kind))
    say(f"{flops} scan flops traced, {others} other flops or latches outside the chains")
    return cells, chains


def break_chain(text, start, cells, order):
    # Swap the scan inputs of two neighboring flops in the middle of the
    # chain, which drops the first from it and loops it onto itself
    first = cells[order[len(order) // 2]]
    second = cells[order[len(order) // 2 + 1]]
    edits = []
    for cell, other in ((first, second), (second, first)):
        match = cell[3]
        pins = match.group(3)
        swapped, count = re.subn(rf"\.SCD\(\s*{re.escape(cell[2]['SCD'])}\s*\)", lambda _: f".SCD({other[2]['SCD']} )", pins)
        if count != 1:
            fail(f"cannot rewrite the scan input of {cell[1]}")
        edits.append((start + match.start(3), start + match.end(3), swapped))
    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    say(f"broken copy: scan inputs of {first[1]} and {second[1]} swapped")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(PROJECT_ROOT, "build", TILE, "final.v"))
    parser.add_argument("--out", default=os.path.join(PROJECT_ROOT, "build", "scan"))
    parser.add_argument("--break-chain", action="store_true", help="simulate a copy with two scan inputs swapped")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in (args.netlist, STDCELL_LIB, CLOCK_GATE_MODEL, BENCH, *SRAM_MODELS):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Trace the chains in the netlist as given
    text, start, end = read_module(args.netlist)
    cells, chains = trace_chains(text[start:end])
    for chain, (order, inverted) in enumerate(chains):
        say(f"chain {chain}: {len(order)} flops from {cells[order[0]][1]} to {cells[order[-1]][1]}"
            f"{', inverting' if inverted else ''}")

    # Simulate the netlist, or a broken copy of it against the same lengths
    netlist = args.netlist
    if args.break_chain:
        netlist = os.path.join(out, f"{TILE}_broken.v")
        with open(netlist, "w") as handle:
            handle.write(break_chain(text, start, cells, chains[0][0]))

    # Build the gate-level bench
    models = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {models}"],
        os.path.join(out, "cells.log"))
    waivers = os.path.join(out, "waivers.vlt")
    with open(waivers, "w") as handle:
        handle.write(f'`verilator_config\nlint_off -file "{PDK_ROOT}/*"\n')
    objects = os.path.join(out, "obj_broken" if args.break_chain else "obj")
    shutil.rmtree(objects, ignore_errors=True)
    say(f"building the gate-level bench of {netlist}")
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--top-module", "scan_flush_tb", "-Mdir", objects, "-o", "sim",
         waivers, models, CLOCK_GATE_MODEL, *SRAM_MODELS, netlist, BENCH],
        os.path.join(out, "build_broken.log" if args.break_chain else "build.log"))

    # Shift both chains together
    plusargs = []
    for chain, (order, inverted) in enumerate(chains):
        plusargs.append(f"+chain{chain}={len(order)}")
        if inverted:
            plusargs.append(f"+invert{chain}")
    log = os.path.join(out, "broken.log" if args.break_chain else "flush.log")
    say(f"shifting with {' '.join(plusargs)}")
    text = run([os.path.join(objects, "sim")] + plusargs, log)
    for line in text.splitlines():
        if line.startswith("scan_flush_tb:"):
            print(line, flush=True)
    lines = text.splitlines()
    if "scan_flush_tb: PASS" not in lines or any(line.startswith("scan_flush_tb: FAIL") for line in lines):
        fail(f"the flush did not come out as shifted in, see {log}")
    say("PASS")


if __name__ == "__main__":
    main()
