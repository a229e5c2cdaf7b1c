#!/usr/bin/env python3
# Tile Liberty against the routed tile

import argparse
import os
import re
import subprocess
import sys

# Both figures come from one timer on the same extracted wires, so any
# difference is an error of the view. 10 ps is a fifth of the pixel clock's
# hold uncertainty (50 ps), and 1% of a 4 ns clock-to-output delay is a fifth
# of its setup uncertainty (200 ps).
TOLERANCE_PS = 10.0
TOLERANCE_SHARE = 0.01
CHECKED_TYPES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
UNCHECKED_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def split_arguments(text):
    return [unquote(part) for part in re.findall(r'"[^"]*"|[^,\s]+', text)]


GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*;?\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^\s;"]+)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')


def read_liberty(path):
    """Parse the line-per-statement Liberty that write_timing_model writes."""
    root = Group("file", [], 0)
    stack = [root]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = GROUP.match(line)
            if match:
                group = Group(match.group(1), split_arguments(match.group(2)), number)
                stack[-1].groups.append(group)
                stack.append(group)
                continue
            if CLOSE.match(line):
                if len(stack) == 1:
                    raise ValueError(f"{path}:{number}: closing brace outside any group")
                stack.pop()
                continue
            match = SIMPLE.match(line)
            if match:
                stack[-1].attributes[match.group(1)] = unquote(match.group(2))
                continue
            match = COMPLEX.match(line)
            if match:
                stack[-1].complex.setdefault(match.group(1), []).append(split_arguments(match.group(2)))
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if len(stack) != 1:
        raise ValueError(f"{path}: group '{stack[-1].kind}' from line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups, expected exactly one")
    return libraries[0]


def numbers(values, where):
    try:
        return [float(value) for text in values for value in text.split(",") if value.strip()]
    except ValueError:
        raise ValueError(f"{where}: not a list of numbers: {values}")


def table(group, templates, where):
    """Return {load: value} of a one-dimensional load table, or {None: value} of a scalar."""
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        raise ValueError(f"{where}: expected one values() line")
    values = numbers(rows[0], where)
    template = group.args[0] if group.args else ""
    if template == "scalar":
        if len(values) != 1:
            raise ValueError(f"{where}: scalar with {len(values)} values")
        return {None: values[0]}
    if template not in templates:
        raise ValueError(f"{where}: unknown table template '{template}'")
    if templates[template] != "total_output_net_capacitance":
        raise ValueError(f"{where}: template '{template}' is indexed by {templates[template]}, not by load")
    if "index_2" in group.complex:
        raise ValueError(f"{where}: two-dimensional table")
    index = group.complex.get("index_1")
    if not index or len(index) != 1:
        raise ValueError(f"{where}: expected one index_1() line")
    loads = numbers(index[0], where)
    if len(loads) != len(values):
        raise ValueError(f"{where}: {len(loads)} loads but {len(values)} values")
    return dict(zip(loads, values))


def view_figures(path):
    """Read the view's figures: {(kind, pin, edge, load): ns}, the clock pins and the view's loads."""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ns":
        raise ValueError(f"{path}: time unit {library.attributes.get('time_unit')}, expected 1ns")
    if library.complex.get("capacitive_load_unit") != [["1", "pF"]]:
        raise ValueError(f"{path}: load unit {library.complex.get('capacitive_load_unit')}, expected 1 pF")
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args[0]] = template.attributes.get("variable_1")
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected exactly one")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    figures = {}
    directions = {}
    clocks = set()
    loads = {}
    unchecked = 0
    for pin in pins:
        name = pin.args[0]
        directions[name] = pin.attributes.get("direction")
        if pin.attributes.get("clock") == "true":
            clocks.add(name)
        for timing in pin.children("timing"):
            where = f"{path}:{timing.line}"
            kind = timing.attributes.get("timing_type")
            if kind in UNCHECKED_TYPES:
                unchecked += 1
                continue
            if kind not in CHECKED_TYPES:
                raise ValueError(f"{where}: timing_type '{kind}' on {name} is not one this check reads")
            if timing.attributes.get("related_pin") not in clocks | {"pix_clk"}:
                raise ValueError(f"{where}: related_pin {timing.attributes.get('related_pin')} is not a clock")
            check = CHECKED_TYPES[kind]
            names = ("rise_constraint", "fall_constraint") if check != "output" else ("cell_rise", "cell_fall")
            for edge, group_name in zip(("rise", "fall"), names):
                found = timing.children(group_name)
                if len(found) != 1:
                    raise ValueError(f"{where}: {len(found)} {group_name} groups on {name}")
                values = table(found[0], templates, f"{path}:{found[0].line}")
                if check == "output" and None not in values:
                    # Time each table point at its load less the pin's own
                    # capacitance, which the timer reading the view adds to
                    # the load of the arc, so that no point is extrapolated.
                    # A point below the pin capacitance can't be timed.
                    capacitance = float(pin.attributes.get("capacitance", "0"))
                    unchecked += sum(load < capacitance for load in values)
                    values = {round(load - capacitance, 9): value for load, value in values.items()
                              if load >= capacitance}
                for load, value in values.items():
                    key = (check, name, edge, load)
                    if key in figures:
                        raise ValueError(f"{where}: second {check} {edge} figure on {name}")
                    figures[key] = value
                    if load is not None:
                        loads.setdefault(name, set()).add(load)
    return figures, directions, clocks, loads, unchecked


def read_timed(path):
    """Read the session's figures: {derates: {(kind, pin, edge, load): ns or None}} and the early outputs."""
    figures = {"signoff": {}, "none": {}}
    early = {}
    value = lambda text: None if text == "none" else float(text)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 7 or fields[4] not in figures:
                    raise ValueError
                check, pin, edge, load, derates, late, soon = fields
                if check in ("setup", "hold") and load == "-":
                    figures[derates][(check, pin, edge, None)] = value(late)
                elif check == "output":
                    key = (check, pin, edge, float(load))
                    figures[derates][key] = value(late)
                    if derates == "signoff":
                        early[key] = value(soon)
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return figures, early


def time_corner(args, corner, loads, timed):
    """Run one OpenROAD session that times the routed tile at this corner."""
    log = os.path.join(args.out, f"timed_{corner}.log")
    load_file = os.path.join(args.out, f"loads_{corner}.txt")
    with open(load_file, "w") as stream:
        for pin in sorted(loads):
            stream.write(" ".join([pin] + [f"{load:g}" for load in sorted(loads[pin])]) + "\n")
    environment = dict(os.environ,
                       HANDOFF_CORNER=corner,
                       HANDOFF_THREADS=str(args.threads),
                       HANDOFF_LIBS=" ".join(args.libs[corner]),
                       HANDOFF_ODB=args.odb,
                       HANDOFF_RCX_RULES=args.rules,
                       HANDOFF_RC_SCALES=args.scales,
                       HANDOFF_OUT=args.out,
                       HANDOFF_TIMED=timed,
                       HANDOFF_LOADS=load_file,
                       MODE_SDC=args.mode_sdc,
                       FLOW_SDC=args.flow_sdc)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_liberty.tcl")
    if os.path.exists(timed):
        os.remove(timed)
    print(f"handoff_liberty: {corner} session on {args.odb}, log {log}", flush=True)
    with open(log, "w") as stream:
        process = subprocess.Popen([args.openroad, "-no_init", "-exit", script], env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if line.startswith("handoff_liberty:") and " input " not in line:
                print(line, end="", flush=True)
        status = process.wait()
    if status != 0 or not os.path.isfile(timed):
        raise RuntimeError(f"{corner} session failed with status {status}, see {log}")
    with open(log) as stream:
        errors = [line.strip() for line in stream if line.startswith("[ERROR")]
    if errors:
        raise RuntimeError(f"{corner} session reported {errors[0]}")


def label(key):
    check, pin, edge, load = key
    return f"{check} {pin} {edge}" + (f" at {load:g} pF" if load is not None else "")


def compare(corner, view, timings, early, clocks):
    """Print the comparison of one corner and return True when it passes.

    Setup and hold are judged against the timing with the constraints'
    derates, which no reader of the view applies to a constraint again.
    Clock-to-output is judged against the timing without them, because the
    top's own cell derates scale the view's arc.
    """
    basis = {"setup": "signoff", "hold": "signoff", "output": "none"}
    timed = {key: value for key, value in timings["signoff"].items() if basis[key[0]] == "signoff"}
    timed.update({key: value for key, value in timings["none"].items() if basis[key[0]] == "none"})
    misses = []
    rows = []
    for key in sorted(set(view) | set(timed), key=lambda key: (key[0], key[1], key[2], key[3] or 0)):
        if key[1] in clocks:
            misses.append((float("inf"), f"{label(key)}: a clock pin has a port figure"))
            continue
        theirs = view.get(key)
        ours = timed.get(key)
        if key not in timed:
            misses.append((float("inf"), f"{label(key)}: the session did not time this figure"))
            continue
        if ours is None and theirs is None:
            continue
        if ours is None:
            misses.append((float("inf"), f"{label(key)}: view {theirs:.5f} ns, no path in the routed tile"))
            continue
        if theirs is None:
            misses.append((float("inf"), f"{label(key)}: timed {ours:.5f} ns, missing from the view"))
            continue
        difference = (theirs - ours) * 1000.0
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(ours) * 1000.0)
        rows.append((abs(difference), difference, limit, key, theirs, ours))
        if abs(difference) > limit:
            misses.append((abs(difference), f"{label(key)}: view {theirs:.5f} ns, timed {ours:.5f} ns, "
                                            f"{difference:+.1f} ps over {limit:.1f} ps"))
    if not rows:
        misses.append((float("inf"), "no figure was compared"))

    # Report the worst of each kind, then the other basis and the early
    # outputs for reference
    for kind in ("setup", "hold", "output"):
        kind_rows = [row for row in rows if row[3][0] == kind]
        if kind_rows:
            worst = max(kind_rows)
            outside = sum(row[0] > row[2] for row in kind_rows)
            derates = "with" if basis[kind] == "signoff" else "without"
            print(f"handoff_liberty: {corner} {kind} {derates} the constraints' derates: {len(kind_rows)} figures, "
                  f"{outside} outside, worst {worst[1]:+.1f} ps ({label(worst[3])}: view {worst[4]:.5f} ns, "
                  f"timed {worst[5]:.5f} ns)")
    for kind in ("setup", "hold", "output"):
        other = "none" if basis[kind] == "signoff" else "signoff"
        differences = [((view[key] - value) * 1000.0, key) for key, value in timings[other].items()
                       if key[0] == kind and value is not None and view.get(key) is not None]
        if differences:
            low, high = min(differences), max(differences)
            derates = "with" if other == "signoff" else "without"
            print(f"handoff_liberty: {corner} {kind} {derates} the constraints' derates (not judged): view minus "
                  f"timed from {low[0]:+.1f} ps ({label(low[1])}) to {high[0]:+.1f} ps ({label(high[1])})")
    early_rows = [((view[key] - value) * 1000.0, key) for key, value in early.items()
                  if value is not None and view.get(key) is not None]
    if early_rows:
        low, high = min(early_rows), max(early_rows)
        print(f"handoff_liberty: {corner} output early path with the constraints' derates (not judged): view minus "
              f"timed from {low[0]:+.1f} ps ({label(low[1])}) to {high[0]:+.1f} ps ({label(high[1])})")

    worst = max(rows) if rows else None
    summary = f"worst {worst[1]:+.1f} ps at {label(worst[3])}" if worst else "no figures"
    if misses:
        misses.sort(key=lambda miss: -miss[0])
        for severity, miss in misses[:40]:
            print(f"handoff_liberty: {corner} miss: {miss}")
        if len(misses) > 40:
            print(f"handoff_liberty: {corner} and {len(misses) - 40} more misses")
        print(f"handoff_liberty: FAIL {corner} {len(misses)} of {len(rows)} figures outside "
              f"{TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%}, {summary}")
        return False
    print(f"handoff_liberty: PASS {corner} {len(rows)} figures within {TOLERANCE_PS:g} ps or "
          f"{TOLERANCE_SHARE:.0%}, {summary}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB",
                        help="the tile's Liberty of a corner")
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=LIB",
                        help="a cell library of a corner")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--scales", required=True, help="sign-off's RC scale of each corner")
    parser.add_argument("--flow-sdc", required=True)
    parser.add_argument("--mode-sdc", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check the inputs before any session
    views = dict(item.split("=", 1) for item in args.view)
    args.libs = {}
    for item in args.lib:
        corner, path = item.split("=", 1)
        args.libs.setdefault(corner, []).append(path)
    missing = [path for path in list(views.values()) + sum(args.libs.values(), [])
               + [args.odb, args.rules, args.flow_sdc, args.mode_sdc] if not os.path.isfile(path)]
    scales = args.scales.split()
    scale_of = dict(zip(scales[0::2], scales[1::2]))
    for corner in views:
        if corner not in args.libs:
            missing.append(f"cell libraries of {corner}")
        if corner not in scale_of:
            missing.append(f"RC scale of {corner}")
    if missing:
        for item in missing:
            print(f"handoff_liberty: missing {item}")
        print("handoff_liberty: FAIL missing inputs")
        return 1
    os.makedirs(args.out, exist_ok=True)
    print(f"handoff_liberty: tolerance {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the timed figure, "
          f"whichever is larger")

    # Time and compare one corner at a time
    passed = True
    for corner, path in views.items():
        try:
            view, directions, clocks, loads, unchecked = view_figures(path)
            table_loads = sorted(set().union(*loads.values())) if loads else []
            print(f"handoff_liberty: {corner} view {path}: {len(view)} figures, {len(loads)} outputs at "
                  f"{len(table_loads)} loads from {table_loads[0] if table_loads else '-'} to "
                  f"{table_loads[-1] if table_loads else '-'} pF, {unchecked} clock tree arcs not checked")
            for name, direction in directions.items():
                if direction == "output" and name not in loads:
                    loads[name] = {table_loads[0] if table_loads else 0.01}
            timed_path = os.path.join(args.out, f"timed_{corner}.tsv")
            time_corner(args, corner, loads, timed_path)
            timings, early = read_timed(timed_path)
            ports = {key[1] for key in timings["signoff"]}
            extra = sorted(set(directions) - ports - clocks)
            arcless = [pin for pin in extra if not any(key[1] == pin for key in view)]
            if arcless:
                print(f"handoff_liberty: {corner} view pins without arcs that the timer has no port for "
                      f"(not timed): {' '.join(arcless)}")
            if len(arcless) < len(extra):
                raise ValueError(f"view pins with arcs that the session did not time: "
                                 f"{' '.join(sorted(set(extra) - set(arcless))[:10])}")
            passed = compare(corner, view, timings, early, clocks) and passed
        except (ValueError, RuntimeError, OSError) as error:
            print(f"handoff_liberty: FAIL {corner}: {error}")
            passed = False
    print(f"handoff_liberty: {'PASS' if passed else 'FAIL'} {' '.join(views)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
