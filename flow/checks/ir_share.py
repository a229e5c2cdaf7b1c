#!/usr/bin/env python3
"""IR drop across the levels"""
import argparse
import json
import os
import re
import sys

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Static drop of the specification per rail, shared as 2.0% in a tile
# and 1.0% in the top
LIMIT_PCT = 3.0
SHARE_PCT = {"tile": 2.0, "top": 1.0}
DESIGN = {"tile": "hist_tile", "top": "moorhen_hist"}

DROP_TEXT = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def fail(message):
    print(f"ir_share: FAIL {message}")
    sys.exit(1)


def read_drops(level, path):
    if not os.path.isfile(path):
        fail(f"no {level} report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("top") != DESIGN[level]:
        fail(f"{path} judges {report.get('top')}, not the {level} {DESIGN[level]}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run ({check.get('status')})")

    # Read one drop per supply net from the items
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"{path}: cannot read the drop of {name} from '{item.get('text')}'")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        fail(f"{path}: the ir check gives no drop per supply net")

    # Cross-check against the level's figure, which is the worst rail
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        fail(f"{path} has no figure ir_drop_pct")
    if abs(max(drops.values()) - figure) > 0.001 + 0.001 * figure:
        fail(f"{path}: ir_drop_pct {figure} is not the worst rail of {drops}")
    print(f"ir_share: {level} {report.get('name')} ({report.get('verdict')}) from {path}: "
          + ", ".join(f"{net} {drop:.4f}%" for net, drop in sorted(drops.items())))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=os.path.join(PROJECT_ROOT, "build/signoff/hist_tile/report.json"))
    parser.add_argument("--top", default=os.path.join(PROJECT_ROOT, "build/signoff/moorhen_hist/report.json"))
    args = parser.parse_args()

    # Read both levels
    tile = read_drops("tile", args.tile)
    top = read_drops("top", args.top)
    if set(tile) != set(top):
        fail(f"the levels name different rails: tile {sorted(tile)}, top {sorted(top)}")

    # Add the levels rail by rail
    worst = 0.0
    verdict = True
    for net in sorted(tile):
        total = tile[net] + top[net]
        worst = max(worst, total)
        print(f"ir_share: {net}: tile {tile[net]:.4f}% (share {SHARE_PCT['tile']:g}%) + top {top[net]:.4f}% "
              f"(share {SHARE_PCT['top']:g}%) = {total:.4f}% of {LIMIT_PCT:g}%")
        if total > LIMIT_PCT:
            verdict = False
    print(f"FIGURE ir_drop_total_pct {worst:.4f}")
    if not verdict:
        fail(f"a rail drops more than {LIMIT_PCT:g}% over both levels")
    print("ir_share: PASS")


if __name__ == "__main__":
    main()
