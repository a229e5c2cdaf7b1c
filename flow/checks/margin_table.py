#!/usr/bin/env python3
"""Global route margins against the final layout"""
import argparse
import csv
import os
import re
import subprocess
import sys

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Margin names of the generated technology set-up
MARGIN_NAMES = {"setup": "SETUP_MARGIN_GRT", "hold": "HOLD_MARGIN_GRT"}

# Bucket edges of the global route slack, in multiples of the margin
BUCKET_EDGES = [0.0, 1.0, 2.0, 5.0, 10.0]


def say(message):
    print(f"margin_table: {message}", flush=True)


def cannot_run(message):
    say(f"FAIL cannot run: {message}")
    sys.exit(2)


def read_margins(path):
    if not os.path.isfile(path):
        cannot_run(f"no technology set-up {path}")
    margins = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(\S+)\s*$", line)
            if match and match.group(1) in MARGIN_NAMES.values():
                margins[match.group(1)] = float(match.group(2))
    for name in MARGIN_NAMES.values():
        if name not in margins:
            cannot_run(f"no {name} in {path}")
    return {check: margins[name] for check, name in MARGIN_NAMES.items()}


def read_slacks(path):
    if not os.path.isfile(path):
        cannot_run(f"no slack table {path}")
    slacks = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["endpoint", "slack_ns"]:
            cannot_run(f"unexpected header in {path}")
        for row in reader:
            if len(row) != 2:
                cannot_run(f"unread line in {path}: {row}")
            try:
                slacks[row[0]] = float(row[1])
            except ValueError:
                cannot_run(f"unread slack in {path}: {row}")
    if not slacks:
        cannot_run(f"no endpoint in {path}")
    return slacks


def bucket_names(margin):
    edges = [edge * margin for edge in BUCKET_EDGES]
    names = [f"< {edges[0]:.2f}"]
    names += [f"{low:.2f} to {high:.2f}" for low, high in zip(edges, edges[1:])]
    names.append(f">= {edges[-1]:.2f}")
    return edges, names


def bucket_of(slack, edges):
    index = 0
    while index < len(edges) and slack >= edges[index]:
        index += 1
    return index


def compare(check, margin, global_route, final):
    # Judge every endpoint that met its margin after global routing
    lost = sorted(name for name, slack in global_route.items() if name not in final)
    if lost:
        cannot_run(f"{len(lost)} {check} endpoints of global route are not in the final table, such as {lost[0]}")
    added = len(set(final) - set(global_route))

    edges, names = bucket_names(margin)
    rows = [{"bucket": name, "endpoints": 0, "failing": 0, "moves": [], "worst_final": None} for name in names]
    failures = []
    endpoints = []
    for name, before in global_route.items():
        after = final[name]
        move = after - before
        row = rows[bucket_of(before, edges)]
        row["endpoints"] += 1
        row["moves"].append(move)
        row["worst_final"] = after if row["worst_final"] is None else min(row["worst_final"], after)
        if after < 0.0:
            row["failing"] += 1
        if before >= margin and after < 0.0:
            failures.append((name, before, after))
        endpoints.append((name, before, after, move))

    worst = min(endpoints, key=lambda entry: entry[3])
    under = sum(1 for entry in endpoints if entry[1] < margin)
    return {"check": check, "margin": margin, "rows": rows, "failures": sorted(failures, key=lambda item: item[2]),
            "endpoints": endpoints, "worst": worst, "under": under, "added": added}


def endpoints_text(count):
    return f"{count} endpoint" if count == 1 else f"{count} endpoints"


def commit():
    result = subprocess.run(["git", "-C", PROJECT_ROOT, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True)
    return result.stdout.strip() or "unknown"


def table_lines(result):
    lines = [f"{result['check'].capitalize()}, margin {result['margin']:.2f} ns after global routing",
             f"{'global route slack (ns)':<26}{'endpoints':>10}{'final < 0':>11}{'worst move':>12}"
             f"{'mean move':>11}{'worst final':>13}"]
    for row in result["rows"]:
        if row["endpoints"]:
            mean = sum(row["moves"]) / len(row["moves"])
            lines.append(f"{row['bucket']:<26}{row['endpoints']:>10d}{row['failing']:>11d}{min(row['moves']):>+12.3f}"
                         f"{mean:>+11.3f}{row['worst_final']:>+13.3f}")
        else:
            lines.append(f"{row['bucket']:<26}{0:>10d}{'':>11}{'':>12}{'':>11}{'':>13}")
    name, before, after, move = result["worst"]
    lines.append(f"{len(result['endpoints'])} endpoints, {result['under']} under the margin after global routing, "
                 f"{result['added']} only in the final table.")
    lines.append(f"Worst move {move:+.3f} ns at {name} ({before:+.3f} to {after:+.3f} ns).")
    if result["failures"]:
        lines.append(f"{endpoints_text(len(result['failures']))} met the margin and failed after routing and extraction:")
        for name, before, after in result["failures"][:20]:
            lines.append(f"  {name}  {before:+.3f} to {after:+.3f} ns")
    else:
        lines.append("No endpoint that met the margin fails after routing and extraction.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", nargs=2, metavar=("GLOBAL_ROUTE", "FINAL"), required=True)
    parser.add_argument("--hold", nargs=2, metavar=("GLOBAL_ROUTE", "FINAL"), required=True)
    parser.add_argument("--kit-setup", required=True, help="generated technology set-up with the margins")
    parser.add_argument("--label", default="", help="where the tables come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    margins = read_margins(args.kit_setup)
    results = []
    for check, (global_route_path, final_path) in (("setup", args.setup), ("hold", args.hold)):
        say(f"{check}: {global_route_path} against {final_path}, margin {margins[check]:.2f} ns")
        results.append(compare(check, margins[check], read_slacks(global_route_path), read_slacks(final_path)))

    # Write every endpoint and the bucket tables
    with open(os.path.join(args.out, "margin_endpoints.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["check", "endpoint", "global_route_ns", "final_ns", "move_ns"])
        for result in results:
            for name, before, after, move in sorted(result["endpoints"], key=lambda entry: entry[3]):
                writer.writerow([result["check"], name, f"{before:.4f}", f"{after:.4f}", f"{move:.4f}"])

    lines = [f"Margins after global routing against the final layout, measured at commit {commit()}"]
    if args.label:
        lines.append(args.label)
    for result in results:
        lines += [""] + table_lines(result)
    table = os.path.join(args.out, "margin_table.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"table in {table}")

    failed = [result for result in results if result["failures"]]
    for result in failed:
        say(f"FAIL {endpoints_text(len(result['failures']))} of {result['check']} met {result['margin']:.2f} ns after "
            f"global routing and failed after routing and extraction")
    if failed:
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
