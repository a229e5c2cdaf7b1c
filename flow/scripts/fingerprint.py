#!/usr/bin/env python3
"""Fingerprint of a level's stage databases, free of folder paths.

Each stage database is written as DEF by OpenROAD in a session of its own,
and the fingerprint is the SHA-256 of that DEF with the line that names the
design's folder-free header kept as it is. DEF carries the die, rows,
tracks, GCell grid, pins, components with their placement, blockages and
every net with its routing, special nets included, in the database's own
order, and no file path. A few figures read from the same DEF (component,
net and pin counts, placed components, routed wire in database units,
'-' for a section that the DEF leaves out as empty) come
with each fingerprint, so that a difference can be read at a glance.

  fingerprint.py write --level L --results DIR [--eco DIR] --out FILE
  fingerprint.py compare --expected FILE --actual FILE

'write' fails when a stage database is missing or OpenROAD fails on it;
'compare' fails on any difference of stage list, fingerprint or figure,
and names the first stage that differs.
"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import tempfile

# Stage databases of a level in flow order, from the base results folder,
# and the timing ECO's final database where the level has one
BASE_STAGES = [
    "1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
    "2_4_floorplan_pdn", "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp",
    "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route",
    "5_3_fillcell", "6_1_fill", "6_final",
]
ECO_STAGES = ["eco/6_final"]
FIELDS = ["level", "stage", "sha256", "components", "placed", "nets", "pins",
          "specialnets", "routed_dbu"]

WRITE_DEF = """
read_db {odb}
write_def {out}
"""


def openroad():
    return os.environ.get("OPENROAD_EXE", "openroad")


def def_figures(path):
    """SHA-256 and counts of a DEF file."""
    sha = hashlib.sha256()
    counts = {"components": None, "nets": None, "pins": None, "specialnets": None}
    placed = 0
    routed = 0
    section = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path, "rb") as stream:
        for raw in stream:
            sha.update(raw)
            line = raw.decode("ascii", "replace").strip()
            head = line.split(" ", 1)[0]
            if head in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and line.endswith(";"):
                counts[head.lower()] = int(line.split()[1])
                section = head
                continue
            if head == "END":
                section = None
                continue
            if section == "COMPONENTS" and ("+ PLACED" in line or "+ FIXED" in line):
                placed += 1
            if section == "NETS" and ("ROUTED" in line or line.startswith("NEW")):
                # Sum the Manhattan length of each wire segment
                points = point.findall(line)
                last = None
                for x, y in points:
                    if last is not None:
                        lx, ly = last
                        nx = lx if x == "*" else int(x)
                        ny = ly if y == "*" else int(y)
                        routed += abs(nx - lx) + abs(ny - ly)
                        last = (nx, ny)
                    elif x != "*" and y != "*":
                        last = (int(x), int(y))
    # DEF leaves out an empty section; COMPONENTS and NETS must be there
    missing = [name for name in ("components", "nets") if counts[name] is None]
    if missing:
        raise RuntimeError(f"{path}: no {', '.join(missing)} section")
    counts = {name: "-" if value is None else value for name, value in counts.items()}
    return sha.hexdigest(), counts, placed, routed


def stage_row(level, stage, odb, work):
    if not os.path.isfile(odb):
        raise RuntimeError(f"missing stage database {odb}")
    out = os.path.join(work, stage.replace("/", "_") + ".def")
    script = os.path.join(work, stage.replace("/", "_") + ".tcl")
    with open(script, "w") as stream:
        stream.write(WRITE_DEF.format(odb=odb, out=out))
    result = subprocess.run([openroad(), "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        raise RuntimeError(f"openroad failed on {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    sha, counts, placed, routed = def_figures(out)
    os.remove(out)
    return {"level": level, "stage": stage, "sha256": sha, "components": counts["components"],
            "placed": placed, "nets": counts["nets"], "pins": counts["pins"],
            "specialnets": counts["specialnets"], "routed_dbu": routed}


def read_table(path):
    rows = []
    with open(path) as stream:
        header = None
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            parts = line.rstrip("\n").split("\t")
            if header is None:
                header = parts
                if header != FIELDS:
                    raise RuntimeError(f"{path}: header {header} is not {FIELDS}")
                continue
            if len(parts) != len(FIELDS):
                raise RuntimeError(f"{path}: cannot parse line {line.rstrip()}")
            rows.append(dict(zip(FIELDS, parts)))
    if header is None:
        raise RuntimeError(f"{path}: no header")
    return rows


def write(args):
    stages = [(stage, os.path.join(args.results, stage + ".odb")) for stage in BASE_STAGES]
    if args.eco:
        stages += [(stage, os.path.join(args.eco, stage.split("/", 1)[1] + ".odb")) for stage in ECO_STAGES]
    with tempfile.TemporaryDirectory(dir=args.work) as work:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(stage_row, args.level, stage, odb, work) for stage, odb in stages]
            rows = [future.result() for future in futures]
    text = "# Stage fingerprints of " + args.level + ", written by flow/scripts/fingerprint.py"
    text += (f" from {args.source}" if args.source else "") + "\n"
    text += "# sha256 of the DEF that OpenROAD writes from each stage database; counts from the same DEF\n"
    text += "\t".join(FIELDS) + "\n"
    for row in rows:
        text += "\t".join(str(row[field]) for field in FIELDS) + "\n"
    with open(args.out + ".tmp", "w") as stream:
        stream.write(text)
    os.replace(args.out + ".tmp", args.out)
    print(f"fingerprint: {len(rows)} stages of {args.level} written to {args.out}")


def compare(args):
    expected = read_table(args.expected)
    actual = read_table(args.actual)
    key = lambda row: (row["level"], row["stage"])
    expected_keys = [key(row) for row in expected]
    actual_keys = [key(row) for row in actual]
    failures = []
    if expected_keys != actual_keys:
        failures.append(f"stage lists differ: expected {expected_keys}, found {actual_keys}")
    actual_by_key = {key(row): row for row in actual}
    first = None
    for row in expected:
        other = actual_by_key.get(key(row))
        if other is None:
            continue
        diffs = [f"{field} {row[field]} -> {other[field]}" for field in FIELDS[2:] if row[field] != other[field]]
        if diffs:
            if first is None:
                first = key(row)
            failures.append(f"{row['level']} {row['stage']}: " + ", ".join(diffs))
        else:
            print(f"fingerprint: {row['level']} {row['stage']} matches")
    if failures:
        for failure in failures:
            print(f"fingerprint: FAIL {failure}")
        if first:
            print(f"fingerprint: FAIL first stage that differs: {first[0]} {first[1]}")
        sys.exit(1)
    print(f"fingerprint: PASS {len(expected)} stages match {args.expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    w = sub.add_parser("write")
    w.add_argument("--level", required=True)
    w.add_argument("--results", required=True)
    w.add_argument("--eco")
    w.add_argument("--out", required=True)
    w.add_argument("--work", default=None)
    w.add_argument("--jobs", type=int, default=4)
    w.add_argument("--source", default="", help="run that the databases come from, for the header")
    c = sub.add_parser("compare")
    c.add_argument("--expected", required=True)
    c.add_argument("--actual", required=True)
    args = parser.parse_args()
    try:
        write(args) if args.command == "write" else compare(args)
    except RuntimeError as error:
        print(f"fingerprint: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
