#!/usr/bin/env python3
"""Idle standard-cell power"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Idle limit of the specification, as a share of full-load power
LIMIT_PCT = 15.0

# Simulated activity must reach nearly every pin, since the power tool
# would guess the rest
MIN_ANNOTATED_PCT = 95.0

# Typical corner, as for the sign-off power figure
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_NAME = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM_NAME}_typ_1p20V_25C.lib"
SRAM_MODELS = [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{SRAM_NAME}.v",
               f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_MODEL = os.path.join(PROJECT_ROOT, "tests/unit/tile/sg13g2_slgcp_1.sv")
RC_TCL = f"{FLOW_HOME}/platforms/ihp-sg13g2/setRC.tcl"

TILE = "hist_tile"
TOP = "moorhen_hist"
BENCH_SCOPE = ["moorhen_hist_tb", "dut", "core"]
WINDOWS = {"workload": ("load_from_ns", "load_to_ns"), "idle": ("idle_from_ns", "idle_to_ns")}
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
LIBERTY_PIN = re.compile(r"^[A-Z][A-Z0-9_]*(\[\d+\])?$")
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def say(message):
    print(f"idle_power: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=PROJECT_ROOT, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        fail(f"{os.path.basename(command[0])} stopped with code {result.returncode}, see {log}")
    with open(log) as handle:
        return handle.read()


def find_layout(level, odb, spef):
    # Take the given database, else the newest stage that the flow left
    if odb:
        if not os.path.isfile(odb):
            fail(f"no database {odb}")
        if spef and not os.path.isfile(spef):
            fail(f"no parasitics {spef}")
        return odb, spef
    build = os.path.join(PROJECT_ROOT, "build", level)
    results = os.path.join(build, "results", "ihp-sg13g2", level, "base")
    extracted = [path for path in (os.path.join(build, "final.spef"), os.path.join(results, "6_final.spef"))
                 if os.path.isfile(path)]
    placed = os.path.join(build, "placed.odb")
    for database in (os.path.join(build, "final.odb"), os.path.join(results, "6_final.odb")):
        if not os.path.isfile(database):
            continue
        if os.path.isfile(placed) and os.path.getmtime(database) < os.path.getmtime(placed):
            say(f"{database} is older than {placed}, so it is not used")
            continue
        return database, extracted[0] if extracted else None
    if os.path.isfile(placed):
        return placed, None
    fail(f"no database of {level} under {build}")


def bench_plusargs(test):
    with open(os.path.join(PROJECT_ROOT, "design.json")) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    for entry in design["bench"]["plusargs"]:
        if f"+test={test}" in entry.split():
            return entry.split() + [f"+period_ns={period}"]
    fail(f"design.json has no bench run +test={test}")


def read_saif(path, scopes, skip, end_ps):
    """Pin activity of the cells directly below each scope"""
    activity = {tuple(scope): {} for scope in scopes}
    stack = []
    duration = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(") and stack and stack[-1] is None:
                match = SAIF_NET.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read '{text}'")
                owner = tuple(stack[:-2])
                if owner not in activity or stack[-2] in skip:
                    continue
                name = match.group(1).replace("\\", "")
                if not LIBERTY_PIN.match(name) or name in ("IQ", "IQN"):
                    continue
                high = int(match.group(3))
                toggles = int(match.group(6))
                activity[owner][f"{stack[-2]}/{name}"] = (toggles, high)
    if duration is None or abs(duration - end_ps) > 1000:
        fail(f"{path} lasts {duration} ps, not to the window's end at {end_ps} ps")
    for scope, pins in activity.items():
        if not pins:
            fail(f"{path} holds no cell pins under {'/'.join(scope)}")
    return activity


def write_activity(pins, window_ps, path):
    # Group pins of equal activity so that the power tool sets them at once
    groups = defaultdict(list)
    for name, (toggles, high) in pins.items():
        density = float(f"{toggles / (window_ps / 1000.0):.5g}")
        duty = round(min(high / window_ps, 1.0), 3)
        groups[(density, duty)].append(name)
    with open(path, "w") as handle:
        for (density, duty), names in sorted(groups.items()):
            for start in range(0, len(names), 2000):
                handle.write(f"{density} {duty} " + " ".join(names[start:start + 2000]) + "\n")


def read_power(text, label):
    begin = text.find(f"idle_power: begin {label}\n")
    end = text.find(f"idle_power: end {label}\n")
    if begin < 0 or end < 0:
        fail(f"no power report for {label}")
    groups = {}
    for line in text[begin:end].splitlines():
        fields = line.split()
        if fields and fields[0] in STANDARD_GROUPS + ("Macro", "Pad", "Total") and len(fields) >= 5:
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                fail(f"cannot read the power line '{line}' of {label}")
    for group in STANDARD_GROUPS + ("Total",):
        if group not in groups:
            fail(f"the power report of {label} has no {group} line")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", help="tile database, default the newest of final, 6_final and placed")
    parser.add_argument("--tile-spef", help="tile parasitics, default the SPEF beside a final database")
    parser.add_argument("--top-odb", help="top database, default the newest of final, 6_final and placed")
    parser.add_argument("--top-spef", help="top parasitics, default the SPEF beside a final database")
    parser.add_argument("--out", default=os.path.join(PROJECT_ROOT, "build", "checks", "idle_power"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("openroad", "verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Copy the layouts, since the flow may rewrite them during the check
    levels = {}
    for level, odb, spef in ((TILE, args.tile_odb, args.tile_spef), (TOP, args.top_odb, args.top_spef)):
        odb, spef = find_layout(level, odb, spef)
        copy_odb = os.path.join(out, f"{level}.odb")
        shutil.copyfile(odb, copy_odb)
        copy_spef = None
        if spef:
            copy_spef = os.path.join(out, f"{level}.spef")
            shutil.copyfile(spef, copy_spef)
        levels[level] = (copy_odb, copy_spef)
        parasitics = spef if spef else "estimated from the placement"
        say(f"{level}: {odb}, parasitics {parasitics}")
    tile_view = os.path.join(PROJECT_ROOT, "build", TILE, "views", f"{TILE}_typ.lib")
    for path in (STDCELL_LIB, SRAM_LIB, tile_view, CLOCK_GATE_MODEL, RC_TCL, *SRAM_MODELS):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    tile_lib = os.path.join(out, f"{TILE}_typ.lib")
    shutil.copyfile(tile_view, tile_lib)

    # Write each level's netlist from its database
    netlists = {}
    for level, (odb, _) in levels.items():
        netlists[level] = os.path.join(out, f"{level}.v")
        script = os.path.join(out, f"{level}_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {odb}\nwrite_verilog {netlists[level]}\n")
        run(["openroad", "-no_splash", "-exit", script], os.path.join(out, f"{level}_netlist.log"))
    with open(netlists[TOP]) as handle:
        netlist = handle.read()
    tiles = re.findall(rf"^\s*{TILE}\s+(\S+)\s*\(", netlist, re.M)
    if not tiles:
        fail(f"the top netlist instantiates no {TILE}")
    say(f"netlists written, top instantiates {' '.join(tiles)}")

    # Put the top's netlist one level below a wrapper of its own name.
    # Verilator traces nothing of the scope whose instance sits in the
    # untraced bench, so the cells sit one level deeper (core).
    ports = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", netlist, re.M)
    if not ports:
        fail(f"cannot read the ports of {netlists[TOP]}")
    netlist, renamed = re.subn(rf"^module {TOP}\b", f"module {TOP}_netlist", netlist, flags=re.M)
    if renamed != 1:
        fail(f"cannot find module {TOP} in {netlists[TOP]}")
    with open(netlists[TOP], "w") as handle:
        handle.write(netlist)
    wrapper = os.path.join(out, f"{TOP}_wrapper.sv")
    with open(wrapper, "w") as handle:
        names = [re.findall(r"(\w+)\s*;$", port)[0] for port in ports]
        handle.write(f"module {TOP} ({', '.join(names)});\n")
        handle.write("".join(f"  {port}\n" for port in ports))
        handle.write(f"  {TOP}_netlist core (.*);\nendmodule\n")

    # Build the gate-level bench with cell models from Liberty, which
    # leaves out the clock gate, so that one comes from its own model
    cells = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {cells}"],
        os.path.join(out, "cells.log"))
    waivers = os.path.join(out, "waivers.vlt")
    with open(waivers, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write(f'lint_off -file "{PDK_ROOT}/*"\n')
        # Trace the design alone. Verilator 5.046 stops in V3Localize on a
        # traced bench, and on a traced top below it unless the bench's
        # variables are public.
        handle.write('tracing_off -file "*moorhen_hist_tb.sv"\n')
        handle.write('tracing_off -file "*idle_power_harness.sv"\n')
        handle.write('public_flat_rw -module "moorhen_hist_tb" -var "*"\n')
        handle.write(f'no_inline -module "{TOP}"\n')
        handle.write(f'no_inline -module "{TOP}_netlist"\n')
    say("building the gate-level bench")
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "--trace-saif", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "moorhen_hist_tb", "-Mdir", objects, "-o", "sim",
         waivers, cells, CLOCK_GATE_MODEL, *SRAM_MODELS, netlists[TILE], netlists[TOP], wrapper,
         os.path.join(PROJECT_ROOT, "tb/moorhen_hist_tb.sv"), os.path.join(CHECKS_DIR, "idle_power_harness.sv")],
        os.path.join(out, "build.log"))
    simulator = os.path.join(objects, "sim")

    # Run each test whole, then again to dump its window
    scopes = [BENCH_SCOPE] + [BENCH_SCOPE + [tile] for tile in tiles]
    activity_files = {TILE: [], TOP: []}
    for test, (from_name, to_name) in WINDOWS.items():
        plusargs = bench_plusargs(test)
        text = run([simulator] + plusargs, os.path.join(out, f"{test}.log"))
        lines = text.strip().splitlines()
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            fail(f"the gate-level run {' '.join(plusargs)} did not pass, see {out}/{test}.log")
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
        if from_name not in figures or to_name not in figures:
            fail(f"the run {test} prints no {from_name} and {to_name}")
        start = float(figures[from_name])
        stop = float(figures[to_name])
        if stop <= start:
            fail(f"the {test} window {start} to {stop} ns is empty")
        say(f"{test}: gate-level run passed, window {start:.1f} to {stop:.1f} ns")
        saif = os.path.join(out, f"{test}.saif")
        run([simulator] + plusargs + [f"+saif={saif}", f"+window_from_ns={start}", f"+window_to_ns={stop}"],
            os.path.join(out, f"{test}_saif.log"))

        # Verilator counts toggles from $dumpvars but time from zero, so
        # rates and duty are taken over the window alone
        window_ps = round((stop - start) * 1000)
        activity = read_saif(saif, scopes, set(tiles), round(stop * 1000))
        for scope, pins in activity.items():
            level = TOP if list(scope) == BENCH_SCOPE else TILE
            label = f"{test}/{scope[-1] if level == TILE else TOP}"
            path = os.path.join(out, label.replace("/", "_") + ".activity")
            write_activity(pins, window_ps, path)
            activity_files[level] += [label, path]
            say(f"{label}: activity of {len(pins)} cell pins from {saif}")

    # Report power at both levels, macros and pads left out
    power = {}
    for level, (odb, spef) in levels.items():
        libs = [STDCELL_LIB, SRAM_LIB] + ([tile_lib] if level == TOP else [])
        env = dict(os.environ, POWER_ODB=odb, POWER_SPEF=spef or "", POWER_LIBS=" ".join(libs),
                   POWER_RC_TCL=RC_TCL, POWER_ACTIVITY=" ".join(activity_files[level]))
        say(f"{level}: reporting power")
        text = run(["openroad", "-no_splash", "-exit", "-threads", str(args.jobs),
                    os.path.join(CHECKS_DIR, "idle_power.tcl")],
                   os.path.join(out, f"{level}_power.log"), env=env)
        for line in text.splitlines():
            match = re.match(r"idle_power: (\S+) annotated (\d+) of (\d+) standard-cell pins", line)
            if match:
                print(line, flush=True)
                share = 100.0 * int(match.group(2)) / max(int(match.group(3)), 1)
                if share < MIN_ANNOTATED_PCT:
                    fail(f"{match.group(1)}: activity reaches only {share:.1f}% of the standard-cell pins")
        for label in activity_files[level][::2]:
            groups = read_power(text, label)
            standard = sum(groups[group] for group in STANDARD_GROUPS)
            power[label] = standard
            say(f"{label}: {1000 * standard:.3f} mW of standard cells, "
                f"{1000 * groups.get('Macro', 0.0):.3f} mW of macros left out")

    # Sum the levels and judge
    totals = {}
    for test in WINDOWS:
        totals[test] = sum(value for label, value in power.items() if label.startswith(f"{test}/"))
        say(f"{test}: {1000 * totals[test]:.3f} mW of standard cells over the top and {len(tiles)} tiles")
    if totals["workload"] <= 0:
        fail("the workload shows no standard-cell power")
    percent = 100.0 * totals["idle"] / totals["workload"]
    say(f"activity from gate-level simulation of the placed or final netlists, typical corner")
    print(f"FIGURE idle_power_pct {percent:.2f}")
    if percent > LIMIT_PCT:
        fail(f"idle power is {percent:.1f}% of full load, over {LIMIT_PCT:g}%")
    say(f"PASS idle power is {percent:.1f}% of full load")


if __name__ == "__main__":
    main()
