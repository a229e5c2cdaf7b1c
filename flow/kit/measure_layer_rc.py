#!/usr/bin/env python3
"""Layer RC of the global route estimate, measured on a routed level"""
import argparse
import os
import re
import subprocess
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
UNITS_PF = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
UNITS_OHM = {"OHM": 1.0, "KOHM": 1e3}

# Nets of at least this routed length carry the regression, since the
# shorter ones are mostly pin access
MIN_ROUTED_UM = 2.0

# Nets below this extracted capacitance are left out of the spread figures
SPREAD_MIN_FF = 10.0


def say(message):
    print(f"measure_layer_rc: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def net_name(name):
    return name.replace("\\", "")


def read_spef(path):
    # Total capacitance and summed resistance of each net
    if not os.path.isfile(path):
        fail(f"no SPEF {path}")
    names, caps, resistances = {}, {}, {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                c_scale = float(fields[1]) * UNITS_PF[fields[2].upper()]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                r_scale = float(fields[1]) * UNITS_OHM[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"unread net line in {path}: {line.strip()}")
                net = net_name(names.get(fields[1], fields[1]))
                caps[net] = float(fields[2])
                resistances[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "map" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unread resistor in {path}: {line.strip()}")
                resistances[net] += float(fields[3])
    if c_scale is None or r_scale is None:
        fail(f"no units in {path}")
    if not caps:
        fail(f"no net in {path}")
    return ({name: value * c_scale * 1e3 for name, value in caps.items()},
            {name: value * r_scale for name, value in resistances.items()})


def read_routed(path):
    # Lengths by layer and via count from report_wire_length -detailed_route -verbose
    if not os.path.isfile(path):
        fail(f"no wire length report {path}")
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["tool", "net"] or "#vias" not in header:
            fail(f"unexpected header in {path}")
        routed = {}
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "drt:" or len(fields) != len(header):
                fail(f"unread line {number} of {path}")
            row = dict(zip(header[2:], (float(value) for value in fields[2:])))
            routed[net_name(fields[1])] = row
    if not routed:
        fail(f"no net in {path}")
    return routed


def read_estimate(path):
    # Lengths by layer as the global route estimate counts them
    if not os.path.isfile(path):
        fail(f"no estimate lengths {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "pins"] or not set(LAYERS) <= set(header):
            fail(f"unexpected header in {path}")
        estimate = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unread line {number} of {path}")
            estimate[net_name(fields[0])] = dict(zip(header[1:], (float(value) for value in fields[1:])))
    return estimate


def read_lef(path):
    # Sheet resistance over width of each routing layer, and cut resistance
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"LAYER\s+(\S+)(.*?)END\s+\1", text, re.S):
        name, body = match.group(1), match.group(2)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        sheet = re.search(r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body)
        cut = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
        if name in LAYERS and width and sheet:
            layers[name] = float(sheet.group(1)) / float(width.group(1))
        elif name in VIAS and cut:
            layers[name] = float(cut.group(1))
    missing = [name for name in LAYERS + VIAS if name not in layers]
    if missing:
        fail(f"no resistance of {', '.join(missing)} in {path}")
    return layers


def read_rules(path):
    # Resistance per um of each routing layer in OpenRCX's rules, in ohm
    if not os.path.isfile(path):
        fail(f"no extraction rules {path}")
    number = {layer: index + 2 for index, layer in enumerate(LAYERS)}
    figures = {}
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if match:
            fields = lines[index + 2].split()
            if len(fields) != 4:
                fail(f"unread RESOVER table in {path} at line {index + 3}")
            for layer, value in number.items():
                if int(match.group(1)) == value:
                    figures[layer] = float(fields[3]) * 1e3
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing:
        fail(f"no RESOVER table of {', '.join(missing)} in {path}")
    return figures


def commit():
    result = subprocess.run(["git", "-C", os.path.dirname(os.path.abspath(__file__)), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True)
    return result.stdout.strip() or "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--estimate-lengths", required=True, help="lengths written in the flow's global route")
    parser.add_argument("--routed-lengths", required=True, help="report_wire_length of the final database")
    parser.add_argument("--extracted-spef", required=True, help="OpenRCX at the nominal rules")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True, help="OpenRCX rules of the extraction")
    parser.add_argument("--out", required=True, help="report of the measured figures")
    parser.add_argument("--table", help="write the set-up's layer RC table from these figures")
    parser.add_argument("--source", default="", help="run or database that the figures come from")
    args = parser.parse_args()

    # Read the three views of the same nets
    estimate = read_estimate(args.estimate_lengths)
    routed = read_routed(args.routed_lengths)
    caps, resistances = read_spef(args.extracted_spef)
    kit = read_lef(args.tech_lef)
    rules = read_rules(args.rules)
    names = sorted(name for name in caps if name in routed and name in estimate)
    if len(names) < 0.95 * len(caps):
        fail(f"only {len(names)} of {len(caps)} extracted nets have both lengths")
    say(f"{args.level}: {len(names)} nets in the estimate, the routed lengths and the extraction")

    # Fit OpenRCX's capacitance and resistance per routed um and per cut
    columns = [f"{layer}_wl" for layer in LAYERS]
    routed_matrix = numpy.array([[routed[name][column] for column in columns] for name in names])
    vias = numpy.array([routed[name]["#vias"] for name in names])
    used = routed_matrix.sum(axis=1) >= MIN_ROUTED_UM
    cap_vector = numpy.array([caps[name] for name in names])
    res_vector = numpy.array([resistances[name] for name in names])
    cap_fit = numpy.linalg.lstsq(routed_matrix[used], cap_vector[used], rcond=None)[0]
    res_matrix = numpy.column_stack([routed_matrix, vias])
    res_fit = numpy.linalg.lstsq(res_matrix[used], res_vector[used], rcond=None)[0]
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        fail(f"a fitted figure is not positive: C {cap_fit}, R {res_fit}")

    # Fit the set-up's capacitance per um to the estimate's own lengths: each
    # net's OpenRCX capacitance against its estimated length on each layer, by
    # least squares over the nets of at least the same length, with the total
    # over all nets held to OpenRCX's total. The estimate counts a Metal2 stub
    # at each pin, so a layer's routed-to-estimated length ratio taken over all
    # nets scales the long nets' Metal2 by the short nets' stubs.
    estimate_matrix = numpy.array([[estimate[name][layer] for layer in LAYERS] for name in names])
    fitted = estimate_matrix.sum(axis=1) >= MIN_ROUTED_UM
    normal = 2.0 * estimate_matrix[fitted].T @ estimate_matrix[fitted]
    totals = estimate_matrix.sum(axis=0)
    system = numpy.block([[normal, totals[:, None]], [totals[None, :], numpy.zeros((1, 1))]])
    right = numpy.concatenate([2.0 * estimate_matrix[fitted].T @ cap_vector[fitted], [cap_vector.sum()]])
    setup_fit = numpy.linalg.solve(system, right)[:len(LAYERS)]
    if (setup_fit <= 0).any():
        fail(f"a fitted set-up capacitance is not positive: {setup_fit}")
    # Compare the estimate's lengths with the routed ones
    estimated_um = {layer: float(estimate_matrix[:, index].sum()) for index, layer in enumerate(LAYERS)}
    routed_um = {layer: float(routed_matrix[:, index].sum()) for index, layer in enumerate(LAYERS)}
    pins = sum(estimate[name]["pins"] for name in names)
    stub_um = (estimated_um["Metal2"] - routed_um["Metal2"]) / pins

    # Tabulate, per layer, the kit's figures, OpenRCX's and the set-up's
    rows = []
    for index, layer in enumerate(LAYERS):
        ratio = routed_um[layer] / estimated_um[layer]
        rows.append({
            "name": layer, "kind": "layer",
            "kit_r": kit[layer], "rules_r": rules[layer], "rcx_r": res_fit[index], "rcx_c": cap_fit[index],
            "estimated_mm": estimated_um[layer] / 1e3, "routed_mm": routed_um[layer] / 1e3,
            "length_ratio": ratio, "scaled_c": cap_fit[index] * ratio,
            "resistance": rules[layer], "capacitance": setup_fit[index],
        })
    for via in VIAS:
        rows.append({"name": via, "kind": "via", "kit_r": kit[via], "rcx_r": res_fit[len(LAYERS)], "rules_r": None,
                     "resistance": kit[via]})

    # Per-net agreement of the estimate with OpenRCX, with the set-up's figures
    # and with OpenRCX's per routed um scaled by each layer's length ratio
    large = cap_vector >= SPREAD_MIN_FF
    scaled = numpy.array([row["scaled_c"] for row in rows[:len(LAYERS)]])
    spreads = []
    for label, figures in (("set-up C", setup_fit), ("RCX C x routed/estimate", scaled)):
        ratios = (estimate_matrix @ figures)[large] / cap_vector[large]
        total = (estimate_matrix @ figures).sum() / cap_vector.sum() - 1.0
        low, middle, high = numpy.percentile(ratios, [10, 50, 90])
        spreads.append(f"{label:24s} total {100.0 * total:+6.2f}%  per net {low:.3f} {middle:.3f} {high:.3f}")

    # Report
    lines = [f"Layer RC of the global route estimate on {args.level}, measured at commit {commit()}"
             + (f" on {args.source}" if args.source else ""),
             f"{len(names)} nets, {int(used.sum())} of at least {MIN_ROUTED_UM:g} um routed in the fit",
             f"Metal2 the estimate counts beyond the routed layout: {stub_um:.2f} um a pin over {int(pins)} pins",
             "",
             f"{'part':8s} {'LEF R':>8s} {'rules R':>8s} {'RCX R':>8s} {'RCX C':>8s} {'estimate':>9s} {'routed':>9s} "
             f"{'routed/':>8s} {'RCX C x':>8s} {'set-up R':>9s} {'set-up C':>9s}",
             f"{'':8s} {'ohm/um':>8s} {'ohm/um':>8s} {'ohm/um':>8s} {'fF/um':>8s} {'mm':>9s} {'mm':>9s} "
             f"{'estimate':>8s} {'ratio':>8s} {'ohm/um':>9s} {'fF/um':>9s}"]
    for row in rows:
        if row["kind"] == "layer":
            lines.append(f"{row['name']:8s} {row['kit_r']:8.3f} {row['rules_r']:8.3f} {row['rcx_r']:8.3f} {row['rcx_c']:8.4f} "
                         f"{row['estimated_mm']:9.1f} {row['routed_mm']:9.1f} {row['length_ratio']:8.3f} "
                         f"{row['scaled_c']:8.4f} {row['resistance']:9.3f} {row['capacitance']:9.4f}")
        else:
            lines.append(f"{row['name']:8s} {row['kit_r']:8.2f} {'-':>8s} {row['rcx_r']:8.2f} {'-':>8s} {'-':>9s} {'-':>9s} "
                         f"{'-':>8s} {'-':>8s} {row['resistance']:9.2f} {'-':>9s}")
    lines.append("LEF R: sheet resistance over width, or cut resistance in ohm. Rules R: OpenRCX's RESOVER figure.")
    lines.append("RCX R and C: fitted to OpenRCX's nets over their routed lengths, or a via in ohm.")
    lines.append("Set-up C: fitted to OpenRCX's nets over the estimate's lengths, with OpenRCX's total held.")
    lines.append(f"Estimate over OpenRCX (nets of {SPREAD_MIN_FF:g} fF or more: 10th percentile, median, 90th):")
    lines.extend(spreads)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)

    # Write the set-up's table
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("# Layer RC of the flow's global route estimate\n")
            handle.write(f"# Generated by flow/kit/measure_layer_rc.py at commit {commit()} from the routed "
                         f"{args.level}{' of ' + args.source if args.source else ''}. Do not edit.\n")
            handle.write("# Resistance: the extraction rules' figure of each layer, and the technology LEF's cut "
                         "resistance of each via.\n")
            handle.write("# Capacitance: fitted to OpenRCX's capacitance of each net over the estimate's lengths of "
                         "that net, by least squares with the total held to OpenRCX's.\n")
            for line in lines[4:]:
                handle.write(f"# {line}\n")
            handle.write("name\tkind\tresistance_ohm_per_um\tcapacitance_ff_per_um\n")
            for row in rows:
                capacitance = f"{row['capacitance']:.5f}" if row["kind"] == "layer" else "-"
                resistance = f"{row['resistance']:.4f}"
                handle.write(f"{row['name']}\t{row['kind']}\t{resistance}\t{capacitance}\n")
        say(f"table written to {args.table}")
    say("PASS figures measured")


if __name__ == "__main__":
    main()
