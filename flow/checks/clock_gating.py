#!/usr/bin/env python3
"""Clock gating coverage"""
import argparse
import json
import os
import subprocess
import sys
import tempfile

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
PASS_CELLS = {"sg13g2_buf_1": ("A", "X"), "sg13g2_buf_2": ("A", "X"), "sg13g2_buf_4": ("A", "X"),
              "sg13g2_buf_8": ("A", "X"), "sg13g2_buf_16": ("A", "X"),
              "sg13g2_inv_1": ("A", "Y"), "sg13g2_inv_2": ("A", "Y"), "sg13g2_inv_4": ("A", "Y"),
              "sg13g2_inv_8": ("A", "Y"), "sg13g2_inv_16": ("A", "Y")}
FLOP_CLOCK = "CLK"


def is_flop(cell_type):
    name = cell_type.split("sg13g2_")[-1]
    return name.startswith("dfrbp") or name.startswith("sdfrbp") or name.startswith("sdfbbp")


def load_flat(netlist, top, libs):
    # flatten the netlist with yosys and read it back as JSON
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "flat.json")
        reads = "; ".join(f"read_liberty -lib {lib}" for lib in libs)
        script = f"{reads}; read_verilog -sv {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; flatten; write_json {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"clock_gating: yosys failed on {netlist}\n{result.stderr}")
        with open(out) as handle:
            return json.load(handle)["modules"][top]


def trace(module, macros):
    # map each net bit to its driving cell and pin
    driver = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    driver[bit] = (name, cell["type"], pin)
    ports = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}

    def gated(bit):
        for _ in range(64):
            if bit in ports or bit not in driver:
                return False
            name, cell_type, pin = driver[bit]
            if cell_type in GATE_CELLS:
                return True
            if cell_type in PASS_CELLS:
                bit = module["cells"][name]["connections"][PASS_CELLS[cell_type][0]][0]
                continue
            return False
        return False

    flops = 0
    covered = 0
    for name, cell in module["cells"].items():
        count = 1
        clock_pin = FLOP_CLOCK
        if cell["type"] in macros:
            count, clock_pin = macros[cell["type"]]
        elif not is_flop(cell["type"]):
            continue
        flops += count
        if gated(cell["connections"][clock_pin][0]):
            covered += count
    return flops, covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST:CLOCKPIN of a hardened block instantiated by the top")
    parser.add_argument("--min-percent", type=float, default=90.0)
    args = parser.parse_args()

    # count each hardened block's own flops first
    macros = {}
    for entry in args.block:
        name, rest = entry.split("=", 1)
        netlist, clock_pin = rest.rsplit(":", 1)
        flops, covered = trace(load_flat(netlist, name, args.lib), {})
        print(f"clock_gating: block {name}: {flops} flops, {covered} behind a gate inside it")
        macros[name] = (flops, clock_pin)

    # count the level, a block counting as gated when its clock pin is
    flops, covered = trace(load_flat(args.netlist, args.top, args.lib), macros)
    if flops == 0:
        sys.exit("clock_gating: FAIL no flip-flop found")
    percent = 100.0 * covered / flops
    print(f"clock_gating: {args.top}: {covered} of {flops} flops behind a clock gate ({percent:.1f}%)")
    print(f"FIGURE clock_gated_flops_pct {percent:.2f}")
    if percent < args.min_percent:
        print(f"clock_gating: FAIL below {args.min_percent}%")
        sys.exit(1)
    print("clock_gating: PASS")


if __name__ == "__main__":
    main()
