#!/usr/bin/env python3
"""Measured tables of the user guides"""
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow 1.08 V 125 C", "typ": "typical 1.2 V 25 C", "fast": "fast 1.32 V -40 C"}
SUPPLY_V = 1.2
IR_LIMIT_PCT = 3.0
IR_SHARE_PCT = {"tile": 2.0, "top": 1.0}
SHIFT_PERIOD_NS = 40.0

# Flow stages and the ORFS logs that make them up, in order
STAGES = [
    ("Synthesis", ["1_1_yosys_canonicalize", "1_2_yosys", "1_synth"]),
    ("Floorplan, macros, scan flops, power grid", ["2_1_floorplan", "2_2_floorplan_macro",
                                                    "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("Placement and scan stitching", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp",
                                      "3_4_place_resized", "3_5_place_dp"]),
    ("Clock tree and repair", ["4_1_cts"]),
    ("Global route and repair", ["5_1_grt"]),
    ("Detailed route", ["5_2_route", "5_3_fillcell"]),
    ("Fill, final report, GDS", ["6_1_fill", "6_report", "6_1_merge"]),
]

INTERFACES = {
    "pix_input": "Pixel stream inputs (``pix_``)",
    "pkt_input": "Packet inputs (``pkt_``)",
    "mcu_input": "Read requests (``mcu_req_``, ``mcu_rsp_ready``)",
    "mcu_output": "Read responses and interrupt (``mcu_``)",
    "scan_input": "Scan inputs (``scan_in``, ``scan_en``, ``scan_mode``)",
    "scan_output": "Scan outputs (``scan_out``)",
    "reset": "Reset ports (bound by ``set_max_delay``)",
}

SINKS = {"register": "top registers", "macro": "tile clock pins (``u_tile*/pix_clk``)", "gate": "clock gates"}
TILE_SINKS = {"register": "tile registers", "macro": "SRAM clock pins", "gate": "clock gates"}


def say(message):
    print(f"doc_tables: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.exists(path):
        fail(f"missing input {path}")
    return path


def list_table(header, rows, title=None, widths=None):
    lines = [f".. list-table::{(' ' + title) if title else ''}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            fail(f"a row of '{title}' has {len(row)} cells, not {len(header)}")
        for index, cell in enumerate(row):
            text = str(cell).strip()
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    return "\n".join(lines)


def ns(value):
    return f"{value:.3f}"


# Abstract of the top

def read_lef(path):
    macro = {"pins": {}, "obs": defaultdict(list)}
    pin = None
    in_obs = False
    layer = None
    for line in open(need(path)):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "shapes": [], "use": "SIGNAL", "direction": ""}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if pin is not None:
                pin["shapes"].append((layer, rect))
            elif in_obs:
                macro["obs"][layer].append(rect)
    if "size" not in macro or not macro["pins"]:
        fail(f"{path} holds no SIZE or no PIN")
    return macro


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    gaps = {"West": x0, "East": width - x1, "South": y0, "North": height - y1}
    return min(gaps, key=gaps.get)


def bus_name(names):
    # Fold indexed names into NAME[HIGH:LOW]
    buses = defaultdict(list)
    plain = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            plain.append(name)
    words = [f"``{name}``" for name in sorted(plain)]
    for name, indices in sorted(buses.items()):
        indices.sort()
        if indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 1:
            words.append(f"``{name}[{indices[-1]}:{indices[0]}]``")
        else:
            words.append(", ".join(f"``{name}[{index}]``" for index in indices))
    return ", ".join(words)


def outline_tables(lef, run):
    width, height = lef["size"]
    signal = [pin for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    supply = [pin for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")]

    # Outline
    rows = [["Outline (LEF ``SIZE``)", f"{width:,.2f} x {height:,.2f} um, {width / height:.3f}:1"],
            ["Signal pins", str(len(signal))],
            ["Supply pins", ", ".join(f"``{pin['name']}`` ({pin['use'].lower()})" for pin in supply)]]
    outline = list_table(["Figure", f"Run {run}"], rows, title="Outline")

    # Signal pins by side and layer
    groups = defaultdict(list)
    for pin in signal:
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no shape")
        layer, rect = pin["shapes"][0]
        side = side_of(rect, width, height)
        groups[(side, layer)].append((pin, rect))
    rows = []
    for (side, layer), members in sorted(groups.items(), key=lambda item: (["West", "North", "East", "South"]
                                                                          .index(item[0][0]), item[0][1])):
        along = [(rect[1], rect[3]) if side in ("West", "East") else (rect[0], rect[2]) for _, rect in members]
        axis = "y" if side in ("West", "East") else "x"
        sizes = sorted({(round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3)) for _, rect in members})
        shape = ", ".join(f"{w:g} x {h:g}" for w, h in sizes)
        directions = sorted({pin["direction"].lower() for pin, _ in members})
        rows.append([side, layer, bus_name(pin["name"] for pin, _ in members), str(len(members)),
                     " and ".join(directions),
                     f"{axis} {min(low for low, _ in along):,.2f} to {max(high for _, high in along):,.2f}", shape])
    pins = list_table(["Side", "Layer", "Pins", "Count", "Direction", "Span (um)", "Shape (um)"], rows,
                      title=f"Signal pins, run {run}")

    # Obstructions
    rows = []
    for layer, rects in lef["obs"].items():
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        rows.append([layer, str(len(rects)), f"({box[0]:,.2f}, {box[1]:,.2f}) to ({box[2]:,.2f}, {box[3]:,.2f})",
                     f"{100.0 * area / (width * height):.1f}%"])
    if not rows:
        fail("the abstract has no obstruction")
    obstructions = list_table(["Layer", "Rectangles", "Extent (um)", "Share of the outline"], rows,
                              title=f"Obstructions of the abstract, run {run}")

    # Supply lines by net, layer, direction and width
    rows = []
    for pin in sorted(supply, key=lambda pin: pin["name"]):
        by_kind = defaultdict(list)
        for layer, rect in pin["shapes"]:
            x0, y0, x1, y1 = rect
            kind = "horizontal" if x1 - x0 >= y1 - y0 else "vertical"
            size = round(y1 - y0 if kind == "horizontal" else x1 - x0, 3)
            by_kind[(layer, kind, size)].append(rect)
        for (layer, kind, size), rects in sorted(by_kind.items()):
            across, along = ("y", "x") if kind == "horizontal" else ("x", "y")
            low, high = (0, 2) if kind == "horizontal" else (1, 3)
            centres = sorted({round((r[1] + r[3]) / 2 if kind == "horizontal" else (r[0] + r[2]) / 2, 3)
                              for r in rects})
            steps = [round(b - a, 2) for a, b in zip(centres, centres[1:])]
            pitch = max(set(steps), key=steps.count) if len(steps) > 1 else None
            rows.append([f"``{pin['name']}``", layer, kind, f"{size:g}", str(len(centres)), str(len(rects)),
                         f"{across} {centres[0]:,.2f} to {centres[-1]:,.2f}",
                         f"{pitch:g}" if pitch is not None else "-",
                         f"{along} {min(r[low] for r in rects):,.2f} to {max(r[high] for r in rects):,.2f}"])
    supplies = list_table(["Net", "Layer", "Direction", "Width (um)", "Lines", "Shapes", "Centres (um)",
                           "Usual pitch (um)", "Extent (um)"], rows,
                          title=f"Supply pin shapes of the abstract, run {run}")
    return {"outline": outline, "pins": pins, "obstructions": obstructions, "supply": supplies}


# Clock report

def read_clock_report(folder):
    rows = defaultdict(list)
    files = sorted(glob.glob(os.path.join(need(folder), "*.tsv")))
    if not files:
        fail(f"no clock report in {folder}: run make clock-report first")
    for path in files:
        for number, line in enumerate(open(path), 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]].append(fields[1:])
    for level, mode in (("moorhen_hist", "func"), ("moorhen_hist", "shift"), ("hist_tile", "func")):
        for corner in CORNERS:
            if not any(row[:3] == [level, corner, mode] for row in rows["insertion"]):
                fail(f"the clock report has no {level} {corner} {mode} session")
    return rows


SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def clock_tables(report, top_report, top_run, tile_run):
    insertion = {(row[0], row[1], row[2], row[3], row[4]): (int(row[5]), float(row[6]), float(row[7]), float(row[8]))
                 for row in report["insertion"]}

    # Sources
    rows = []
    for row in report["source"]:
        level, corner, mode, clock, port, period = row
        if level == "moorhen_hist" and corner == "slow":
            rows.append([f"``{clock}``", mode, f"``{port}``", f"{float(period):g} ns"])
    sources = list_table(["Clock", "Mode", "Source port", "Period"], rows, title="Clock sources")

    # Insertion on the top, functional mode
    rows = []
    for clock in ("pix_clk", "mcu_clk"):
        for group in ("register", "macro", "gate"):
            cells = []
            count = None
            for corner in CORNERS:
                key = ("moorhen_hist", corner, "func", clock, group)
                if key not in insertion:
                    break
                count, low, mean, high = insertion[key]
                cells.append(f"{ns(low)} / {ns(mean)} / {ns(high)} ({ns(high - low)})")
            if len(cells) == len(CORNERS):
                rows.append([f"``{clock}``", SINKS[group], str(count)] + cells)
        rows.append([f"``{clock}``", "top registers, mean in the sign-off report", "-"]
                    + [ns(figure(top_report, f"clock_arrival_{clock}_func_{SIGNOFF_CORNERS[c]}_ns")) for c in CORNERS])
    top = list_table(["Clock", "Sinks", "Pins"] + [f"{CORNER_NAMES[c]} (ns)" for c in CORNERS], rows,
                     title=f"Insertion delay from the clock port, minimum / mean / maximum (spread), run {top_run}")

    # Shift mode gives the same tree
    same = all(abs(value[1] - insertion[key[:2] + ("shift",) + key[3:]][1]) < 0.001
               and abs(value[3] - insertion[key[:2] + ("shift",) + key[3:]][3]) < 0.001
               for key, value in insertion.items() if key[0] == "moorhen_hist" and key[2] == "func")
    shift_note = ("The sessions in the ``shift`` mode give the same insertion delays within 1 ps."
                  if same else "The sessions in the ``shift`` mode give different insertion delays, so see "
                  "the clock report for that mode.")

    # Tile from its own clock pin
    rows = []
    for group in ("register", "macro", "gate"):
        cells = []
        count = None
        for corner in CORNERS:
            key = ("hist_tile", corner, "func", "pix_clk", group)
            if key not in insertion:
                break
            count, low, mean, high = insertion[key]
            cells.append(f"{ns(low)} / {ns(mean)} / {ns(high)} ({ns(high - low)})")
        if len(cells) == len(CORNERS):
            rows.append([TILE_SINKS[group], str(count)] + cells)
    tile = list_table(["Sinks", "Pins"] + [f"{CORNER_NAMES[c]} (ns)" for c in CORNERS], rows,
                      title=f"Insertion delay inside ``hist_tile`` from its ``pix_clk`` pin, run {tile_run}")

    # Register each port budget counts from, at each corner
    rows = []
    for clock in ("pix_clk", "mcu_clk"):
        cells = {}
        for mode in ("func", "shift"):
            cells[mode] = []
            for corner in CORNERS:
                found = [row for row in report["reference"] if row[:3] == ["moorhen_hist", corner, mode]
                         and row[3] == clock]
                if len(found) != 1:
                    fail(f"the clock report names {len(found)} reference registers of {clock} at {corner} {mode}")
                cells[mode].append(f"``{found[0][4]}`` at {ns(float(found[0][5]))} ns")
        modes = [["func and shift", cells["func"]]] if cells["func"] == cells["shift"] else \
            [[mode, cells[mode]] for mode in ("func", "shift")]
        for mode, values in modes:
            rows.append([f"``{clock}``", mode] + values)
    references = list_table(["Clock", "Mode"] + [CORNER_NAMES[c] for c in CORNERS], rows,
                            title=f"Register that the port budgets count from, and its clock arrival, run {top_run}")
    return {"clock-sources": sources, "clock-insertion": top + "\n\n" + shift_note, "tile-insertion": tile,
            "clock-references": references}


def port_tables(report, run):
    slack = {}
    for row in report["port"]:
        level, corner, mode, name, check, value = row[:6]
        if level != "moorhen_hist" or name not in INTERFACES:
            continue
        slack[(mode, name, check, corner)] = None if value == "none" else float(value)
    tables = {}
    for mode in ("func", "shift"):
        rows = []
        for name, label in INTERFACES.items():
            for check in ("setup", "hold"):
                values = [slack.get((mode, name, check, corner), "missing") for corner in CORNERS]
                if all(value is None for value in values):
                    continue
                if "missing" in values:
                    fail(f"no {check} slack of {name} in {mode} at every corner")
                rows.append([label, check] + ["unconstrained" if value is None else ns(value) for value in values])
        tables[f"ports-{mode}"] = list_table(["Interface", "Check"] + [f"{c} (ns)" for c in CORNERS], rows,
                                             title=f"Worst port slack in ``{mode}``, run {run}")
    return tables


# Sign-off reports

def read_report(path, name):
    try:
        report = json.load(open(need(path)))
    except ValueError as error:
        fail(f"cannot read {path}: {error}")
    if report.get("top") != name:
        fail(f"{path} judges {report.get('top')}, not {name}")
    return report


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        fail(f"the report of {report.get('top')} has no figure {name}")
    return float(value)


def ir_drops(report):
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"the report of {report.get('top')} has no ir check that ran")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"^\s*([0-9.eE+-]+)\s*%.*?,\s*([0-9.eE+-]+)\s*mV", item.get("text", ""))
        if not match:
            fail(f"cannot read the drop of {item.get('name')} from '{item.get('text')}'")
        drops[item["name"].split("/", 1)[1]] = (float(match.group(1)), float(match.group(2)))
    if not drops:
        fail(f"the report of {report.get('top')} gives no drop per rail")
    return drops


def read_idle_power(folder):
    # Standard-cell power of each window, over the top and every tile
    groups = ("Sequential", "Combinational", "Clock")
    totals = defaultdict(float)
    seen = set()
    for log in ("moorhen_hist_power.log", "hist_tile_power.log"):
        label = None
        for line in open(need(os.path.join(folder, log))):
            match = re.match(r"idle_power: begin (\S+)", line)
            if match:
                label = match.group(1)
                continue
            if line.startswith("idle_power: end"):
                label = None
                continue
            words = line.split()
            if label and words and words[0] in groups:
                totals[label.split("/")[0]] += float(words[4])
                seen.add((label, words[0]))
    if not totals.get("workload") or "idle" not in totals:
        fail(f"no workload and idle power in {folder}")
    if len(seen) % len(groups):
        fail(f"a window in {folder} lacks a power group")
    return totals["workload"] * 1000, totals["idle"] * 1000


def power_tables(tile, top, idle_folder, tile_run, top_run):
    total = figure(top, "power_mw")
    tiles = figure(top, "macro_power_mw")
    tile_power = figure(tile, "power_mw")
    tile_macros = figure(tile, "macro_power_mw")
    workload, idle = read_idle_power(idle_folder)
    estimate = "estimate, typical corner"
    rows = [
        ["Whole block on the workload", f"{total:.2f} mW ({total / SUPPLY_V:.1f} mA at 1.2 V)",
         estimate, f"top sign-off, run {top_run}"],
        ["Four tiles, counted as sign-off counts them", f"{tiles:.2f} mW", estimate, f"top sign-off, run {top_run}"],
        ["Top's own cells", f"{total - tiles:.2f} mW", estimate, f"top sign-off, run {top_run}"],
        ["One tile", f"{tile_power:.2f} mW, of which SRAMs {tile_macros:.2f} mW",
         "estimate, typical corner, SRAM power from the typical model", f"tile sign-off, run {tile_run}"],
        ["Leakage, top's own cells", f"{1000 * figure(top, 'leakage_power_mw'):.2f} uW", estimate,
         f"top sign-off, run {top_run}"],
        ["Standard cells on the workload, top and four tiles", f"{workload:.2f} mW", estimate,
         f"``make check-idle-power`` on runs {tile_run} and {top_run}"],
        ["Standard cells in idle (clock running, no valid pixels)", f"{idle:.2f} mW ({100 * idle / workload:.2f}% "
         "of the workload)", estimate, f"``make check-idle-power`` on runs {tile_run} and {top_run}"],
    ]
    power = list_table(["Figure", "Value", "Basis", "Source"], rows, title="Power")

    tile_drops, top_drops = ir_drops(tile), ir_drops(top)
    if set(tile_drops) != set(top_drops):
        fail(f"the levels name different rails: {sorted(tile_drops)} and {sorted(top_drops)}")
    rows = []
    for net in sorted(tile_drops):
        tile_pct, tile_mv = tile_drops[net]
        top_pct, top_mv = top_drops[net]
        used = tile_pct + top_pct
        rows.append([f"``{net}``", f"{tile_pct:.3f}% ({tile_mv:.2f} mV) of {IR_SHARE_PCT['tile']:g}%",
                     f"{top_pct:.3f}% ({top_mv:.2f} mV) of {IR_SHARE_PCT['top']:g}%",
                     f"{used:.3f}% ({tile_mv + top_mv:.2f} mV)",
                     f"{IR_LIMIT_PCT - used:.2f}% ({(IR_LIMIT_PCT - used) * SUPPLY_V * 10:.1f} mV)"])
    ir = list_table(["Rail", f"Tile, run {tile_run}", f"Top, run {top_run}", "Block", "Left to the chip"],
                    rows, title="Static IR drop of each rail against the 3% limit")
    return {"power": power, "ir": ir}


# Scan

def scan_table(log, config):
    lengths = {}
    for line in open(need(log)):
        match = re.match(r"scan_flush_tb: chain (\d+) of (\d+) flops, (\d+) bits checked, (\d+) wrong", line)
        if match:
            lengths[int(match.group(1))] = (int(match.group(2)), int(match.group(4)))
    if not lengths:
        fail(f"no chain in {log}")
    passed = any(line.strip() == "scan_flush_tb: PASS" for line in open(log))
    owners = {}
    chains = os.path.join(os.path.dirname(log), "chains.txt")
    for line in open(need(chains)):
        words = line.split()
        if len(words) >= 5 and words[3] == "chain":
            owners[int(words[0])] = (words[2].lstrip("\\"), int(words[4]))
    clocks = {}
    for line in open(need(config)):
        match = re.match(r"\s*export\s+SCAN_CHAINS\s*=\s*(.*)$", line)
        if match:
            for word in match.group(1).split():
                clock, index = word.split(":")
                clocks[int(index)] = clock
    rows = []
    for index in sorted(lengths):
        flops, wrong = lengths[index]
        if index in owners:
            owner = f"``{owners[index][0]}``, its chain {owners[index][1]}"
            clock = "pix_clk"
        else:
            owner = "top"
            clock = clocks.get(index)
            if clock is None:
                fail(f"chain {index} has no clock in {config}")
        rows.append([str(index), owner, f"``{clock}``", f"{flops:,}", "yes" if passed and wrong == 0 else "no"])
    longest = max(flops for flops, _ in lengths.values())
    table = list_table(["Chain", "Flops of", "Clock", "Flops", "Flushed"], rows, title="Scan chains")
    note = (f"The longest chain holds {longest:,} flops, so one load at {1000 / SHIFT_PERIOD_NS:g} MHz takes "
            f"{longest * SHIFT_PERIOD_NS / 1000:.1f} us.")
    return table + "\n\n" + note


# Flow run times

def elapsed_seconds(path):
    for line in open(path):
        match = re.match(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec", line)
        if match:
            hours, minutes, seconds = match.groups()
            return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    fail(f"no elapsed time in {path}")


def threads(path):
    return {int(number) for number in re.findall(r"ORD-0030\] Using (\d+) thread", open(path).read())}


def clock_text(seconds):
    minutes, rest = divmod(round(seconds), 60)
    return f"{minutes} min {rest:02d} s" if minutes else f"{rest} s"


def runtime_table(tile_logs, top_logs, tile_run, top_run):
    columns = []
    for folder in (tile_logs, top_logs):
        times = []
        counts = set()
        last = 0.0
        for stage, logs in STAGES:
            total = 0.0
            for name in logs:
                path = need(os.path.join(folder, f"{name}.log"))
                if os.path.getmtime(path) + 1 < last:
                    fail(f"{path} is older than the stage before it, so the logs come from different runs")
                last = os.path.getmtime(path)
                total += elapsed_seconds(path)
                counts |= threads(path)
            times.append(total)
        columns.append((times, counts))
    rows = [[stage, clock_text(columns[0][0][index]), clock_text(columns[1][0][index])]
            for index, (stage, _) in enumerate(STAGES)]
    rows.append(["Whole flow", clock_text(sum(columns[0][0])), clock_text(sum(columns[1][0]))])
    for (_, counts), run in zip(columns, (tile_run, top_run)):
        if counts != {8}:
            say(f"note: the logs of run {run} report {sorted(counts)} threads, not 8")
    header = ["Stage", f"``hist_tile``, run {tile_run} ({', '.join(map(str, sorted(columns[0][1])))} threads)",
              f"``moorhen_hist``, run {top_run} ({', '.join(map(str, sorted(columns[1][1])))} threads)"]
    return list_table(header, rows, title="Run time of each stage")


# Technology set-up

def setup_table(setup_mk):
    table = os.path.join(os.path.dirname(need(setup_mk)), "setup.rst")
    rows = []
    rule = None
    for line in open(need(table)):
        if re.match(r"^=+(  =+)+\s*$", line):
            rule = [len(part) for part in line.split()]
            continue
        if rule is None or not line.strip() or line.startswith("Item"):
            continue
        starts = [0]
        for width in rule[:-1]:
            starts.append(starts[-1] + width + 2)
        cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
        if cells[0].startswith("layer"):
            continue
        if rows and rows[-1][0] == cells[0] and rows[-1][2] == cells[2]:
            rows[-1][1] += " " + cells[1]
        else:
            rows.append(cells)
    if not rows:
        fail(f"no row in {table}")
    rows = [[item, " ".join(f"``{word}``" if word.startswith("sg13g2_") else word
                            for word in value.replace(",", " ,").split()).replace(" ,", ","), reason]
            for item, value, reason in rows]
    return list_table(["Item", "Value", "Reason"], rows, title="Generated technology set-up", widths=[20, 50, 30])


# Rewrite the marked blocks of a document

def rewrite(path, blocks):
    text = open(need(path)).read()
    for name, body in blocks.items():
        pattern = re.compile(rf"(\.\. generated: {re.escape(name)}\n).*?(\n\.\. end generated: {re.escape(name)}\n)",
                             re.S)
        if not pattern.search(text):
            fail(f"{path} has no block '{name}'")
        text = pattern.sub(lambda match: f"{match.group(1)}\n{body}\n{match.group(2)}", text)
    open(path, "w").write(text)
    say(f"rewrote {len(blocks)} tables in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--idle-power", required=True)
    parser.add_argument("--scan-log", required=True)
    parser.add_argument("--tile-logs", required=True)
    parser.add_argument("--top-logs", required=True)
    parser.add_argument("--kit-setup", required=True)
    parser.add_argument("--integration", required=True)
    parser.add_argument("--flow", required=True)
    args = parser.parse_args()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

    # Integration notes
    say(f"abstract {args.lef}")
    blocks = outline_tables(read_lef(args.lef), args.top_run)
    say(f"clock report {args.clocks}")
    clocks = read_clock_report(args.clocks)
    say(f"sign-off reports {args.tile_report} and {args.top_report}, idle power {args.idle_power}")
    tile = read_report(args.tile_report, "hist_tile")
    top = read_report(args.top_report, "moorhen_hist")
    blocks.update(clock_tables(clocks, top, args.top_run, args.tile_run))
    blocks.update(port_tables(clocks, args.top_run))
    blocks.update(power_tables(tile, top, args.idle_power, args.tile_run, args.top_run))
    say(f"scan flush {args.scan_log}")
    blocks["scan"] = scan_table(args.scan_log, os.path.join(root, "flow", "moorhen_hist", "config.mk"))
    rewrite(args.integration, blocks)

    # Flow guide
    say(f"flow logs {args.tile_logs} and {args.top_logs}, set-up {args.kit_setup}")
    rewrite(args.flow, {"runtimes": runtime_table(args.tile_logs, args.top_logs, args.tile_run, args.top_run),
                        "setup": setup_table(args.kit_setup)})
    say("done")


if __name__ == "__main__":
    main()
