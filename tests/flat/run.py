#!/usr/bin/env python3
# Flat timing of the top over its tiles

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))

# Tool warnings that the run expects
# pix_clk and mcu_clk are asynchronous, so they have no common period, and
# every path between them is bounded by set_max_delay in the constraints.
KNOWN_WARNINGS = {"1010"}

NUMBER = r"-?\d+\.\d+"
LINES = {
    "instances": re.compile(r"instances( \S+)+$"),
    "parasitics": re.compile(r"parasitics (\S+) (\S+)$"),
    "sdc": re.compile(r"sdc (\S+)$"),
    "unannotated": re.compile(r"unannotated (\S+) (\d+)$"),
    "total": re.compile(rf"(setup_wns|setup_tns|hold_wns|hold_tns) ({NUMBER})$"),
    "crossing": re.compile(rf"crossing (setup|hold) (\d+) ({NUMBER}) (\S+) (\S+) (\S+) (\S+)$"),
    "arrival": re.compile(rf"arrival (\S+) (\S+) (flop|sram) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "port": re.compile(rf"port_(setup|hold) ({NUMBER})$"),
    "done": re.compile(r"done$"),
}


def pairs(values, what):
    found = {}
    for value in values:
        key, sep, path = value.partition("=")
        if not sep:
            sys.exit(f"flat_timing: {what} '{value}' is not KEY=FILE")
        found.setdefault(key, []).append(path)
    return found


def run_session(args, corner, mode, libraries, sdc):
    stem = os.path.join(args.out, f"{corner}_{mode}")
    for suffix in (".txt", ".log"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    env = dict(os.environ)
    env.update({
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_TOP": args.top,
        "FLAT_BLOCK": args.block,
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_NETLISTS": f"{args.block_netlist} {args.top_netlist}",
        "FLAT_TOP_SPEF": args.top_spef.format(corner=corner),
        "FLAT_BLOCK_SPEF": args.block_spef.format(corner=corner),
        "FLAT_SDC": sdc,
        "FLAT_PATHS": str(args.paths),
        "FLAT_RESULT": stem + ".txt",
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(HERE, "flat_timing.tcl")]
    print(f"flat_timing: {corner} {mode} started", flush=True)
    with open(stem + ".log", "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    print(f"flat_timing: {corner} {mode} ended ({status})", flush=True)
    return status


def read_session(args, corner, mode, status):
    stem = os.path.join(args.out, f"{corner}_{mode}")
    session = {"corner": corner, "mode": mode, "totals": {}, "crossing": [], "arrival": [],
               "unannotated": {}, "bare": set(), "problems": []}
    problems = session["problems"]
    if status != 0:
        problems.append(f"sta ended with {status}, see {stem}.log")

    # Every line of the log that the tool marks
    with open(stem + ".log") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("Error"):
                problems.append(f"tool error: {line}")
            warning = re.match(r"Warning (\d+)", line)
            if warning and warning.group(1) not in KNOWN_WARNINGS:
                problems.append(f"tool warning: {line}")
            elif line.startswith("Warning") and not warning:
                problems.append(f"unparsed warning: {line}")

    # Every line of the result file, and nothing else
    if not os.path.isfile(stem + ".txt"):
        problems.append(f"no result file {stem}.txt")
        return session
    done = False
    with open(stem + ".txt") as result:
        for line in result:
            line = line.rstrip("\n")
            kind = next((key for key, pattern in LINES.items() if pattern.match(line)), None)
            fields = line.split()
            if kind is None or done:
                problems.append(f"unparsed line: {line}")
            elif kind == "parasitics" and fields[2] == "none":
                session["bare"].add(fields[1])
            elif kind == "unannotated":
                session["unannotated"][fields[1]] = int(fields[2])
            elif kind == "total":
                session["totals"][fields[0]] = float(fields[1])
            elif kind == "port":
                session["totals"][fields[0]] = float(fields[1])
            elif kind == "crossing":
                session["crossing"].append(fields[1:])
            elif kind == "arrival":
                session["arrival"].append(fields[1:])
            elif kind == "done":
                done = True
            elif kind == "instances":
                session["instances"] = fields[1:]
    if not done:
        problems.append("result file ends before 'done'")

    # Slack and annotation
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if name not in session["totals"]:
            problems.append(f"no {name}")
        elif abs(session["totals"][name]) > 1e6:
            problems.append(f"{name} has no path")
    for check in ("setup", "hold"):
        if session["totals"].get(f"{check}_wns", 0.0) < 0.0:
            problems.append(f"{check} WNS {session['totals'][check + '_wns']:.3f} ns")
        if not any(row[0] == check for row in session["crossing"]):
            problems.append(f"no {check} path across a tile boundary")
    for level, count in session["unannotated"].items():
        owner = "top" if level == "top" else args.block
        if count and owner not in session["bare"]:
            problems.append(f"{count} loaded drivers in {level} without parasitics")
    return session


def cell(value):
    return "-" if value is None else f"{value:.3f}"


def summary(args, sessions):
    lines = [f"Flat timing of {args.top} over {args.block}", ""]
    for level, pattern in (("top", args.top_spef), (args.block, args.block_spef)):
        lines.append(f"parasitics of {level}: {pattern}")
    lines.append("")

    # Totals and worst boundary paths
    header = (f"{'corner':<7}{'mode':<7}{'setup WNS':>10}{'setup TNS':>11}{'hold WNS':>10}"
              f"{'hold TNS':>10}{'edge setup':>12}{'edge hold':>11}  result")
    lines += [header, "-" * len(header)]
    for session in sessions:
        totals = session["totals"]
        edge = {}
        for check, rank, slack, *_ in session["crossing"]:
            if rank == "1":
                edge[check] = float(slack)
        lines.append(f"{session['corner']:<7}{session['mode']:<7}{cell(totals.get('setup_wns')):>10}"
                     f"{cell(totals.get('setup_tns')):>11}{cell(totals.get('hold_wns')):>10}"
                     f"{cell(totals.get('hold_tns')):>10}{cell(edge.get('setup')):>12}"
                     f"{cell(edge.get('hold')):>11}  {'FAIL' if session['problems'] else 'pass'}")
    lines.append("")

    # Port paths, which the top's own sign-off judges
    lines.append("Worst path from an input or to an output port (ns), reported and not judged")
    for session in sessions:
        totals = session["totals"]
        lines.append(f"{session['corner']:<7}{session['mode']:<7}setup {cell(totals.get('port_setup')):>8}"
                     f"  hold {cell(totals.get('port_hold')):>8}")
    lines.append("")

    # Mean clock arrival at the flip-flops of each level
    lines.append("Mean late clock arrival at the flip-flops (ns)")
    levels = ["top"] + sessions[0].get("instances", [])
    header = f"{'corner':<7}{'mode':<7}{'clock':<9}" + "".join(f"{level:>9}" for level in levels)
    lines += [header, "-" * len(header)]
    for session in sessions:
        means = {}
        for clock, level, kind, count, low, mean, high in session["arrival"]:
            if kind == "flop":
                means.setdefault(clock, {})[level] = float(mean)
        for clock, row in means.items():
            lines.append(f"{session['corner']:<7}{session['mode']:<7}{clock:<9}"
                         + "".join(f"{cell(row.get(level)):>9}" for level in levels))
    lines.append("")

    # Paths across a tile boundary
    lines.append("Worst paths across a tile boundary (slack in ns)")
    for session in sessions:
        for check, rank, slack, source, target, start, end in session["crossing"]:
            lines.append(f"{session['corner']:<7}{session['mode']:<7}{check:<6}{rank:>2} {float(slack):7.3f}"
                         f"  {source} -> {target}  {start} -> {end}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="moorhen_hist")
    parser.add_argument("--block", default="hist_tile")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="file with {corner}, or none")
    parser.add_argument("--block-spef", required=True, help="file with {corner}, or none")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--corner", action="append", default=[], help="run only these corners")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = pairs(args.liberty, "--liberty")
    if args.corner:
        libraries = {corner: libraries.get(corner, []) for corner in args.corner}
    modes = {mode: files[-1] for mode, files in pairs(args.sdc, "--sdc").items()}
    if not modes or not libraries or not all(libraries.values()):
        sys.exit("flat_timing: FAIL every corner needs a --liberty, and at least one --sdc is needed")

    # Check every input before the first session
    inputs = [args.top_netlist, args.block_netlist, *modes.values()]
    inputs += [path for paths in libraries.values() for path in paths]
    for corner in libraries:
        for pattern in (args.top_spef, args.block_spef):
            if pattern != "none":
                inputs.append(pattern.format(corner=corner))
    missing = [path for path in inputs if not os.path.isfile(path)]
    if shutil.which(args.sta) is None:
        missing.append(args.sta)
    if missing:
        for path in missing:
            print(f"flat_timing: FAIL missing input {path}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    # Run one session per corner and mode
    runs = [(corner, mode) for corner in libraries for mode in modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        statuses = list(pool.map(lambda run: run_session(args, run[0], run[1], libraries[run[0]], modes[run[1]]),
                                 runs))
    sessions = [read_session(args, corner, mode, status) for (corner, mode), status in zip(runs, statuses)]

    # Write the table and the verdict
    text = summary(args, sessions)
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    failed = 0
    for session in sessions:
        for problem in session["problems"]:
            print(f"flat_timing: FAIL {session['corner']} {session['mode']} {problem}")
            failed += 1
    if failed:
        print(f"flat_timing: FAIL, {failed} problems in {len(sessions)} sessions")
        sys.exit(1)
    print(f"flat_timing: PASS, {len(sessions)} sessions")


if __name__ == "__main__":
    main()
