#!/usr/bin/env python3
# Technology set-up for ihp-sg13g2

import argparse
import os
import re
import sys

# Stage margins in ns, from placement to sign-off. Hold is repaired only
# once the clock tree is built.
SETUP_MARGINS = [("place", 0.40), ("cts", 0.30), ("grt", 0.10), ("final", 0.0)]
HOLD_MARGINS = [("cts", 0.08), ("grt", 0.06), ("final", 0.0)]

# Capacitance of sign-off's extraction at each corner against nominal, from
# its report on the routed tile (178.12 and 139.95 pF against 159.04 pF)
CORNER_CAPACITANCE = [("slow", 1.12), ("fast", 0.88)]

# Setup margin after global routing with the measured layer RC. The
# estimate is right on average, but endpoints near the worst still lose 0.1
# to 0.3 ns in detailed routing, which the kit's higher values used to hide.
MEASURED_SETUP_MARGIN_GRT = 0.20

CLUSTER_SIZE_LIMIT = 8
CTS_BUF_DISTANCE_UM = 100


def log(message):
    print(f"make_setup: {message}", flush=True)


def fail(message):
    print(f"make_setup: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_make_list(path, name):
    # Collect the words of every assignment to NAME, continuation lines included
    words = []
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(rf"\s*(export\s+)?{name}\s*(\+=|\?=|:=|=)(.*)$", line)
        if match:
            if match.group(2) in ("=", ":=", "?="):
                words = []
            words += match.group(3).split()
    return words


def parse_liberty(path):
    cells = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    default_fanout = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
    stack = []
    cell = None
    pin = None
    token = re.compile(r"([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*([^;]*);")
    for match in token.finditer(text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"name": argument, "pins": {}, "groups": set(), "attrs": {}}
                cells[argument] = cell
            elif cell is not None and group == "pin" and stack[-2] == "cell":
                pin = {"name": argument, "attrs": {}}
                cell["pins"][argument] = pin
            elif cell is not None:
                cell["groups"].add(group)
        elif match.group(0) == "}":
            if not stack:
                fail(f"unbalanced braces in {path}")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin":
                pin = None
        else:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if pin is not None and stack[-1] == "pin":
                pin["attrs"][key] = value
            elif cell is not None and stack[-1] == "cell":
                cell["attrs"][key] = value
    if stack:
        fail(f"unbalanced braces in {path}")
    return cells, float(default_fanout.group(1)) if default_fanout else None


def parse_lef_classes(path):
    classes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
        elif words[0] == "CLASS" and macro is not None:
            classes[macro] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return classes


def read_layer_rc(path):
    # Keep every line of the kit's layer RC file, with the values of each set_layer_rc
    entries = []
    for line in open(path):
        words = line.split()
        if not words or words[0] != "set_layer_rc":
            entries.append({"line": line.rstrip("\n")})
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if len(words) % 2 == 0 or set(options) - {"-layer", "-via", "-resistance", "-capacitance"}:
            fail(f"unread line in {path}: {line.strip()}")
        if "-layer" in options and "-resistance" in options and "-capacitance" in options:
            entries.append({"kind": "layer", "name": options["-layer"], "line": line.rstrip("\n"),
                            "resistance": float(options["-resistance"]),
                            "capacitance": float(options["-capacitance"])})
        elif "-via" in options and "-resistance" in options and "-capacitance" not in options:
            entries.append({"kind": "via", "name": options["-via"], "line": line.rstrip("\n"),
                            "resistance": float(options["-resistance"])})
        else:
            fail(f"unread line in {path}: {line.strip()}")
    return entries


def read_layer_table(path):
    # Resistance in ohm per um (ohm a cut for vias) and capacitance in fF per um
    table = {}
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != ["name", "kind", "resistance_ohm_per_um", "capacitance_ff_per_um"]:
                fail(f"unexpected columns in {path}: {' '.join(header)}")
            continue
        if len(fields) != 4 or fields[1] not in ("layer", "via"):
            fail(f"unread line {number} in {path}")
        name, kind, resistance, capacitance = fields
        try:
            capacitance = None if capacitance == "-" else float(capacitance)
            resistance = float(resistance)
        except ValueError:
            fail(f"unread figure on line {number} of {path}")
        if (kind == "layer") == (capacitance is None) or resistance <= 0 or (capacitance or 1) <= 0:
            fail(f"bad figure on line {number} of {path}")
        table[name] = (kind, resistance, capacitance)
    if not table:
        fail(f"no layer in {path}")
    return table


def write_layer_rc(entries, table, base_path, table_path, path):
    # OpenROAD takes kohm and pF per um
    known = {entry["name"]: entry["kind"] for entry in entries if "kind" in entry}
    for name, (kind, _, _) in table.items():
        if known.get(name) != kind:
            fail(f"{table_path} sets {kind} {name}, which {base_path} does not set")

    def values(entry, scale=1.0):
        kind, resistance, capacitance = table[entry["name"]]
        if kind == "layer":
            return f"-resistance {resistance * 1e-3:.5E} -capacitance {scale * capacitance * 1e-3:.5E}"
        return f"-resistance {resistance * 1e-3:.5E}"

    with open(path, "w") as out:
        out.write("# Layer RC for ihp-sg13g2\n")
        out.write(f"# Generated by flow/kit/make_setup.py from {os.path.basename(base_path)} of the kit and "
                  f"{os.path.basename(table_path)}. Do not edit.\n\n")
        for entry in entries:
            if entry.get("name") not in table:
                out.write(entry["line"] + "\n")
            elif entry["kind"] == "layer":
                out.write(f"set_layer_rc -layer {entry['name']} {values(entry)}\n")
            else:
                out.write(f"set_layer_rc -via {entry['name']} {values(entry)}\n")

        # Sessions without the flow's corners, such as the correlation
        # check, keep the nominal values
        for corner, scale in CORNER_CAPACITANCE:
            out.write(f"\n# Scale the {corner} corner to sign-off's extraction\n")
            out.write(f"if {{ [sta::find_scene {corner}] != \"NULL\" }} {{\n")
            for entry in entries:
                if entry.get("kind") != "layer":
                    continue
                if entry["name"] in table:
                    out.write(f"  set_layer_rc -corner {corner} -layer {entry['name']} {values(entry, scale)}\n")
                else:
                    out.write(f"  set_layer_rc -corner {corner} -layer {entry['name']} "
                              f"-resistance {entry['resistance']:.5E} "
                              f"-capacitance {scale * entry['capacitance']:.5E}\n")
            out.write("}\n")


def inputs(cell):
    return [p for p in cell["pins"].values() if p["attrs"].get("direction") == "input"]


def outputs(cell):
    return [p for p in cell["pins"].values() if p["attrs"].get("direction") == "output"]


def is_buffer(cell):
    ins, outs = inputs(cell), outputs(cell)
    return (len(ins) == 1 and len(outs) == 1 and not cell["groups"] & {"ff", "latch"}
            and outs[0]["attrs"].get("function", "").strip("()") == ins[0]["name"])


def drive(cell):
    return float(outputs(cell)[0]["attrs"].get("max_capacitance", "0"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--layer-rc", help="table of measured layer RC, off by default")
    parser.add_argument("--level-layer-rc", action="append", default=[], metavar="LEVEL=TABLE",
                        help="a level's own measured table, which may only raise the set-up's capacitance")
    args = parser.parse_args()

    platform = args.platform_dir
    config = os.path.join(platform, "config.mk")
    slow_lib = os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    cell_lef = os.path.join(platform, "lef", "sg13g2_stdcell.lef")
    layer_rc = os.path.join(platform, "setRC.tcl")
    for path in (config, slow_lib, cell_lef) + ((layer_rc,) if args.layer_rc else ()):
        if not os.path.isfile(path):
            fail(f"missing kit file {path}")
    if args.layer_rc and not os.path.isfile(args.layer_rc):
        fail(f"missing layer RC table {args.layer_rc}")

    # Read the kit
    log(f"reading {slow_lib}")
    cells, default_fanout = parse_liberty(slow_lib)
    log(f"{len(cells)} Liberty cells, default max fanout {default_fanout}")
    classes = parse_lef_classes(cell_lef)
    log(f"{len(classes)} LEF macros")
    platform_dont_use = read_make_list(config, "DONT_USE_CELLS")
    platform_fill = read_make_list(config, "FILL_CELLS")
    log(f"platform don't-use: {' '.join(platform_dont_use)}")
    missing = sorted(set(cells) ^ set(classes))
    if missing:
        fail(f"cells in only one of Liberty and LEF: {' '.join(missing)}")
    for name in platform_dont_use:
        if name not in cells:
            fail(f"platform don't-use cell {name} is not in the library")

    rows = []
    dont_use = {}

    # Keep the platform's don't-use list
    for name in platform_dont_use:
        dont_use[name] = "platform list"

    # Bar tri-state drivers, which no synchronous core needs
    for name, cell in sorted(cells.items()):
        if any("three_state" in pin["attrs"] for pin in cell["pins"].values()):
            dont_use.setdefault(name, "tri-state output")

    # Bar the scan flop with set and reset, since no plain flop maps to it
    for name, cell in sorted(cells.items()):
        if "test_cell" in cell["groups"]:
            pins = {pin for pin in cell["pins"]}
            if "SET_B" in pins:
                dont_use.setdefault(name, "scan flop with asynchronous set, no plain twin in use")

    # Bar the double-drive scan twin of a barred flop
    for name in list(dont_use):
        twin = name.replace("sg13g2_", "sg13g2_s", 1)
        if dont_use[name] == "platform list" and twin in cells and "test_cell" in cells[twin]["groups"]:
            dont_use.setdefault(twin, f"scan twin of {name}")

    # Liberty's own don't-use flags stay as they are
    library_dont_use = sorted(n for n, c in cells.items() if c["attrs"].get("dont_use") == "true")

    # Pick tie cells by function
    tie_high = [(n, p["name"]) for n, c in sorted(cells.items()) for p in outputs(c)
                if p["attrs"].get("function") == "1" and len(c["pins"]) == 1]
    tie_low = [(n, p["name"]) for n, c in sorted(cells.items()) for p in outputs(c)
               if p["attrs"].get("function") == "0" and len(c["pins"]) == 1]
    if len(tie_high) != 1 or len(tie_low) != 1:
        fail(f"expected one tie-high and one tie-low cell, found {tie_high} and {tie_low}")

    # Pick fill cells, decap excluded
    fill = sorted((n for n, c in cells.items()
                   if c["attrs"].get("is_filler_cell") == "true" and classes[n] == "CORE SPACER"),
                  key=lambda n: float(cells[n]["attrs"]["area"]))
    decap = sorted(n for n, c in cells.items() if c["attrs"].get("is_decap_cell") == "true")
    if not fill:
        fail("no fill cell found")
    if set(fill) & set(decap):
        fail("a cell is marked both fill and decap")

    # Split buffers into delay cells and drivers
    buffers = [n for n, c in cells.items() if is_buffer(c) and n not in dont_use
               and c["attrs"].get("dont_use") != "true"]
    delay_cells = sorted((n for n in buffers if cells[n]["attrs"].get("cell_footprint", "").startswith("DLY")),
                         key=lambda n: float(cells[n]["attrs"]["area"]))
    drivers = sorted((n for n in buffers if n not in delay_cells), key=lambda n: drive(cells[n]))
    if not drivers:
        fail("no buffer found")
    smallest = drivers[0]

    # Clock tree buffers: skip the weakest driver and the strongest one
    cts_buffers = drivers[1:-1] if len(drivers) > 3 else drivers
    hold_buffers = delay_cells + drivers[:2]

    # Fanout limit of the library binds the tree's leaves
    if default_fanout is None:
        fail("the library sets no default_max_fanout")
    cluster_size = int(min(CLUSTER_SIZE_LIMIT, default_fanout))

    # Raise the setup margin after global routing with the measured layer RC
    setup_margins = SETUP_MARGINS
    if args.layer_rc:
        setup_margins = [(stage, MEASURED_SETUP_MARGIN_GRT if stage == "grt" else value)
                         for stage, value in SETUP_MARGINS]

    # Check that margins only step down
    for margins in (setup_margins, HOLD_MARGINS):
        values = [value for _, value in margins]
        if any(later > earlier for earlier, later in zip(values, values[1:])):
            fail(f"margins must not grow towards sign-off: {margins}")
        if values[-1] != 0.0:
            fail("the sign-off margin must be zero")

    os.makedirs(args.out_dir, exist_ok=True)

    # Replace the kit's layer RC where a measured table is given
    layer_rc_out = None
    if args.layer_rc:
        table = read_layer_table(args.layer_rc)
        layer_rc_out = os.path.abspath(os.path.join(args.out_dir, "layer_rc.tcl"))
        write_layer_rc(read_layer_rc(layer_rc), table, layer_rc, args.layer_rc, layer_rc_out)
        log(f"wrote {layer_rc_out} with {len(table)} layers from {args.layer_rc}")

    # Write each level's own layer RC, which must only tighten the set-up's
    level_tables = {}
    for entry in args.level_layer_rc:
        level, _, path = entry.partition("=")
        if not level or not os.path.isfile(path):
            fail(f"bad level table {entry}")
        if not args.layer_rc:
            fail("a level table needs the set-up's table")
        own = read_layer_table(path)
        if set(own) != set(table):
            fail(f"{path} sets other layers than {args.layer_rc}")
        for name, (kind, resistance, capacitance) in own.items():
            base = table[name]
            if kind != base[0] or resistance < base[1] or (capacitance or 0) < (base[2] or 0):
                fail(f"{path} lowers {name} below the set-up's {args.layer_rc}")
        level_out = os.path.abspath(os.path.join(args.out_dir, f"layer_rc_{level}.tcl"))
        write_layer_rc(read_layer_rc(layer_rc), own, layer_rc, path, level_out)
        level_tables[level] = (path, own)
        log(f"wrote {level_out} from {path}")

    # Write the make include
    include = os.path.join(args.out_dir, "setup.mk")
    with open(include, "w") as out:
        out.write("# Technology set-up for ihp-sg13g2\n")
        out.write("# Generated by flow/kit/make_setup.py from the installed kit. Do not edit.\n\n")
        out.write("export DONT_USE_CELLS = " + " ".join(dont_use) + "\n")
        out.write("export FILL_CELLS = " + " ".join(fill) + "\n")
        out.write(f"export TIEHI_CELL_AND_PORT = {tie_high[0][0]} {tie_high[0][1]}\n")
        out.write(f"export TIELO_CELL_AND_PORT = {tie_low[0][0]} {tie_low[0][1]}\n")
        out.write(f"export MIN_BUF_CELL_AND_PORTS = {smallest} "
                  f"{inputs(cells[smallest])[0]['name']} {outputs(cells[smallest])[0]['name']}\n")
        out.write("export CTS_BUF_LIST = " + " ".join(cts_buffers) + "\n")
        out.write(f"export CTS_CLUSTER_SIZE = {cluster_size}\n")
        out.write(f"export CTS_BUF_DISTANCE = {CTS_BUF_DISTANCE_UM}\n")
        out.write("export HOLD_BUF_LIST = " + " ".join(hold_buffers) + "\n")
        for stage, value in setup_margins:
            out.write(f"export SETUP_MARGIN_{stage.upper()} = {value:.2f}\n")
        for stage, value in HOLD_MARGINS:
            out.write(f"export HOLD_MARGIN_{stage.upper()} = {value:.2f}\n")
        if layer_rc_out:
            # Named from the folder of this file as make reads it, so that the
            # set-up holds no folder path and a stamp that hashes it does not
            # change when the build folder moves
            out.write(f"export LAYER_PARASITICS_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/"
                      f"{os.path.basename(layer_rc_out)}\n")
    log(f"wrote {include}")

    # Write the table
    for name, reason in dont_use.items():
        rows.append(("don't use", name, reason))
    rows.append(("don't use", " ".join(library_dont_use), "Liberty's own flag, kept"))
    rows.append(("tie", f"{tie_high[0][0]}, {tie_low[0][0]}", "single-pin cells with function 1 and 0"))
    rows.append(("fill", " ".join(fill), "is_filler_cell, LEF class CORE SPACER"))
    rows.append(("not fill", " ".join(decap), "is_decap_cell"))
    rows.append(("clock tree buffers", " ".join(cts_buffers), "drivers between the weakest and the strongest"))
    rows.append(("clock tree cluster", str(cluster_size), f"default_max_fanout {default_fanout:g}"))
    rows.append(("clock tree buffer distance", f"{CTS_BUF_DISTANCE_UM} um", "root wire repeaters"))
    rows.append(("hold buffers", " ".join(hold_buffers), "delay cells and the two weakest drivers"))
    holds = dict(HOLD_MARGINS)
    for stage, setup in setup_margins:
        hold = f"hold {holds[stage]:.2f} ns" if stage in holds else "no hold repair"
        rows.append((f"margin at {stage}", f"setup {setup:.2f} ns, {hold}", "steps down to none at sign-off"))
    if layer_rc_out:
        for name, (kind, resistance, capacitance) in table.items():
            value = (f"{resistance:.2f} ohm a cut" if capacitance is None
                     else f"{resistance:.3f} ohm/um, {capacitance:.4f} fF/um")
            rows.append((f"layer RC of {name}", value, "measured on the routed tile (layer_rc.tsv)"))
        for level, (path, own) in level_tables.items():
            for name, (kind, resistance, capacitance) in own.items():
                if own[name] != table[name]:
                    rows.append((f"layer RC of {name} at {level}", f"{resistance:.3f} ohm/um, {capacitance:.4f} fF/um",
                                 f"measured on the routed {level} ({os.path.basename(path)})"))
        for corner, scale in CORNER_CAPACITANCE:
            rows.append((f"layer capacitance at {corner}", f"x{scale:.2f} of the measured values",
                         "sign-off's extraction at that corner"))
    table = os.path.join(args.out_dir, "setup.rst")
    widths = [max(len(row[i]) for row in rows + [("Item", "Value", "Reason")]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    with open(table, "w") as out:
        out.write("Technology set-up\n=================\n\n")
        out.write("Generated by flow/kit/make_setup.py from the installed kit.\n\n")
        out.write(rule + "\n")
        out.write("  ".join(text.ljust(width) for text, width in zip(("Item", "Value", "Reason"), widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    log(f"wrote {table}")


if __name__ == "__main__":
    main()
