#!/usr/bin/env python3
"""Parasitics correlation"""
import argparse
import csv
import os
import re
import statistics
import subprocess
import sys

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Agreement of the specification, flow estimate against OpenRCX
CAP_LIMIT_PCT = 5.0
DELAY_LIMIT_PCT = 10.0
PATH_COUNT = 200

# Nets below this extracted capacitance are left out of the spread figures
SPREAD_MIN_FF = 10.0

UNITS_PF = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
PATH_COLUMNS = ["rank", "role", "launch", "endpoint", "launch_ns", "arrival_ns", "data_path_ns", "slack_ns"]


def say(message):
    print(f"rc_correlation: {message}", flush=True)


def cannot_run(message):
    say(f"FAIL cannot run: {message}")
    sys.exit(2)


def net_name(name):
    # OpenRCX escapes the dots of hierarchical names and the estimate does not
    return name.replace("\\", "")


def read_spef(path):
    """Total and coupling capacitance of each net in pF."""
    if not os.path.isfile(path):
        cannot_run(f"no SPEF {path}")
    names = {}
    totals = {}
    coupling = {}
    scale = None
    in_map = False
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * UNITS_PF[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            elif in_map and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    cannot_run(f"unread net line in {path}: {line.strip()}")
                net = net_name(names.get(fields[1], fields[1]))
                totals[net] = float(fields[2])
                coupling[net] = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    coupling[net] += float(fields[3])
                elif len(fields) != 3:
                    cannot_run(f"unread capacitance line in {path}: {line.strip()}")
    if scale is None:
        cannot_run(f"no capacitance unit in {path}")
    if not totals:
        cannot_run(f"no net in {path}")
    return ({name: value * scale for name, value in totals.items()},
            {name: value * scale for name, value in coupling.items()})


def read_routed_lengths(path):
    """Routed length of each net in um, from report_wire_length -detailed_route."""
    if not os.path.isfile(path):
        cannot_run(f"no routed lengths {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "tool":
                continue
            if fields[0] != "drt:" or len(fields) < 3:
                cannot_run(f"unread routed length line in {path}: {line.strip()}")
            lengths[net_name(fields[1])] = float(fields[2])
    if not lengths:
        cannot_run(f"no net in {path}")
    return lengths


def read_estimate_lengths(path):
    """Estimated length of each net in um, summed over its layers."""
    if not os.path.isfile(path):
        cannot_run(f"no estimated lengths {path}")
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["net", "pins"]:
            cannot_run(f"unexpected columns in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                cannot_run(f"unread estimated length line in {path}: {line.strip()}")
            lengths[net_name(fields[0])] = sum(float(value) for value in fields[2:])
    return lengths


def length_bins(extracted, coupling, estimated, routed, planned):
    """Spread of the per-net ratio by routed length, with length and coupling figures."""
    lines = ["", "Larger nets by routed length: estimate against OpenRCX in capacitance, routed against "
             "estimated length, and the coupling share of OpenRCX's capacitance (medians unless named).",
             f"{'routed length (um)':<20}{'nets':>6}{'C ratio p10':>12}{'C ratio':>9}{'length ratio':>14}"
             f"{'coupling':>10}"]
    bounds = [0.0, 100.0, 200.0, 300.0, 500.0, float("inf")]
    for low, high in zip(bounds, bounds[1:]):
        names = [name for name in extracted if extracted[name] * 1e3 >= SPREAD_MIN_FF
                 and name in routed and low <= routed[name] < high]
        if len(names) < 10:
            continue
        ratios = sorted(estimated[name] / extracted[name] for name in names)
        length_ratios = [routed[name] / planned[name] for name in names if planned.get(name, 0.0) > 0.0]
        shares = [coupling[name] / extracted[name] for name in names]
        label = f"{low:.0f} to {high:.0f}" if high != float("inf") else f"{low:.0f} and more"
        lines.append(f"{label:<20}{len(names):>6}{statistics.quantiles(ratios, n=10)[0]:>12.3f}"
                     f"{statistics.median(ratios):>9.3f}"
                     f"{statistics.median(length_ratios) if length_ratios else float('nan'):>14.3f}"
                     f"{statistics.median(shares):>10.2f}")
    return lines


def read_paths(path):
    if not os.path.isfile(path):
        cannot_run(f"no path list {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0].keys()) != PATH_COLUMNS:
        cannot_run(f"unexpected columns in {path}")
    return rows


def flow_layer_rc(configs):
    # Name the flow's own layer RC file where its settings give one
    for config in configs:
        with open(config) as handle:
            for line in handle:
                if re.match(r"^\s*(export\s+)?LAYER_PARASITICS_FILE\s*[:?+]?=", line):
                    return f"{config}: {line.strip()}"
    return None


def commit():
    result = subprocess.run(["git", "-C", PROJECT_ROOT, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True)
    return result.stdout.strip() or "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted-spef", required=True)
    parser.add_argument("--estimated-spef", required=True)
    parser.add_argument("--extracted-paths", required=True)
    parser.add_argument("--estimated-paths", required=True)
    parser.add_argument("--layer-rc", required=True, help="layer RC file that the estimate used")
    parser.add_argument("--usage-table", default="", help="usage table that scaled the estimate, if any")
    parser.add_argument("--rules", required=True, help="OpenRCX rules of the extraction")
    parser.add_argument("--flow-config", nargs="*", default=[], help="flow settings that may name another one")
    parser.add_argument("--database", required=True)
    parser.add_argument("--routed-lengths", help="report_wire_length of the routed nets")
    parser.add_argument("--estimate-lengths", help="the global route stage's lengths by layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Refuse to measure the platform's values where the flow reads others
    own = flow_layer_rc(args.flow_config)
    if own and os.path.basename(args.layer_rc) == "setRC.tcl":
        cannot_run(f"the flow sets its own layer RC ({own}), but the platform's was measured")

    # Compare total net capacitance over the same nets
    say(f"reading {args.extracted_spef} and {args.estimated_spef}")
    extracted, coupling = read_spef(args.extracted_spef)
    estimated, _ = read_spef(args.estimated_spef)
    missing = sorted(set(extracted) ^ set(estimated))
    if missing:
        cannot_run(f"{len(missing)} nets are in one SPEF only, such as {', '.join(missing[:3])}")
    extracted_pf = sum(extracted.values())
    estimated_pf = sum(estimated.values())
    cap_error = 100.0 * (estimated_pf / extracted_pf - 1.0)
    say(f"{len(extracted)} nets, {estimated_pf:.2f} pF estimated against {extracted_pf:.2f} pF extracted ({cap_error:+.2f}%)")

    # Measure the spread of the per-net ratio over the larger nets
    ratios = sorted(estimated[name] / extracted[name] for name in extracted
                    if extracted[name] * 1e3 >= SPREAD_MIN_FF)
    if len(ratios) < 20:
        cannot_run(f"only {len(ratios)} nets of {SPREAD_MIN_FF:g} fF or more")
    deciles = statistics.quantiles(ratios, n=10)

    # Compare the data path delay of the same paths, endpoint by endpoint
    reference = read_paths(args.extracted_paths)
    retimed = read_paths(args.estimated_paths)
    if len(reference) != PATH_COUNT or len(retimed) != PATH_COUNT:
        cannot_run(f"{len(reference)} extracted and {len(retimed)} estimated paths, {PATH_COUNT} wanted")
    rows = []
    errors = []
    for first, second in zip(reference, retimed):
        if (first["launch"], first["endpoint"]) != (second["launch"], second["endpoint"]):
            cannot_run(f"path {first['rank']} differs: {first['endpoint']} against {second['endpoint']}")
        delay = float(first["data_path_ns"])
        if delay <= 0.0:
            cannot_run(f"path {first['rank']} has no delay")
        error = 100.0 * (float(second["data_path_ns"]) / delay - 1.0)
        errors.append(error)
        rows.append({"rank": first["rank"], "role": first["role"], "launch": first["launch"],
                     "endpoint": first["endpoint"], "extracted_ns": first["data_path_ns"],
                     "estimated_ns": second["data_path_ns"], "error_pct": f"{error:.2f}",
                     "extracted_slack_ns": first["slack_ns"], "estimated_slack_ns": second["slack_ns"]})
    worst_index = max(range(len(rows)), key=lambda index: abs(errors[index]))
    worst = rows[worst_index]
    worst_error = errors[worst_index]
    mean_abs = statistics.mean(abs(error) for error in errors)
    mean_signed = statistics.mean(errors)
    over = sum(abs(error) > DELAY_LIMIT_PCT for error in errors)
    slack_moves = [float(row["estimated_slack_ns"]) - float(row["extracted_slack_ns"]) for row in rows]
    say(f"{len(rows)} paths, worst {worst_error:+.2f}% at {worst['endpoint']}, mean of magnitudes {mean_abs:.2f}%")

    # Write the path list and the table
    with open(os.path.join(args.out, "rc_paths.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    cap_pass = abs(cap_error) <= CAP_LIMIT_PCT
    delay_pass = over == 0
    verdict = {True: "pass", False: "FAIL"}
    lines = [
        f"Parasitics correlation of {os.path.basename(args.database)}, measured at commit {commit()}",
        f"database   {args.database}",
        f"estimate   estimate_parasitics -global_routing, layer RC {args.layer_rc}"
        + (f", scaled by the usage table {args.usage_table}" if args.usage_table else ""),
        f"extraction extract_parasitics (OpenRCX), rules {args.rules}",
        "",
        f"{'figure':<44}{'estimate':>12}{'OpenRCX':>12}{'error':>10}{'limit':>8}  result",
        f"{'total net capacitance (pF)':<44}{estimated_pf:>12.2f}{extracted_pf:>12.2f}{cap_error:>+9.2f}%"
        f"{CAP_LIMIT_PCT:>7.0f}%  {verdict[cap_pass]}",
        f"{'data path delay (ns), worst of ' + str(len(rows)) + ' paths':<44}{float(worst['estimated_ns']):>12.3f}"
        f"{float(worst['extracted_ns']):>12.3f}{worst_error:>+9.2f}%{DELAY_LIMIT_PCT:>7.0f}%  {verdict[delay_pass]}",
        f"{'data path delay, mean of magnitudes':<44}{'':>12}{'':>12}{mean_abs:>9.2f}%",
        f"{'data path delay, mean':<44}{'':>12}{'':>12}{mean_signed:>+9.2f}%",
        f"{'paths over the limit':<44}{over:>12d}",
        "",
        f"Worst path: {worst['launch']} to {worst['endpoint']}.",
        f"Slack moves by {min(slack_moves):+.3f} to {max(slack_moves):+.3f} ns from OpenRCX to the estimate on these paths.",
        f"Per-net ratio of estimate to OpenRCX over {len(ratios)} nets of {SPREAD_MIN_FF:g} fF or more: "
        f"{deciles[0]:.3f} (10th percentile), {statistics.median(ratios):.3f} (median), {deciles[-1]:.3f} (90th).",
    ]
    if args.routed_lengths and args.estimate_lengths:
        lines += length_bins(extracted, coupling, estimated, read_routed_lengths(args.routed_lengths),
                             read_estimate_lengths(args.estimate_lengths))
    table = os.path.join(args.out, "rc_correlation.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"table in {table}")

    if not cap_pass:
        say(f"FAIL total net capacitance is {cap_error:+.2f}% from OpenRCX (limit {CAP_LIMIT_PCT:g}%)")
    if not delay_pass:
        say(f"FAIL {over} of {len(rows)} paths are over {DELAY_LIMIT_PCT:g}% in delay (worst {worst_error:+.2f}%)")
    if not (cap_pass and delay_pass):
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
