#!/usr/bin/env python3
"""Placement utilization"""
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python carries the odb module
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Starting utilization of the specification, per level
TARGET_PCT = {"hist_tile": 52.0, "moorhen_hist": 58.0}
TOLERANCE_POINTS = 5.0

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def clip(rect, limit):
    return (max(rect[0], limit[0]), max(rect[1], limit[1]), min(rect[2], limit[2]), min(rect[3], limit[3]))


def inside(x, y, rect):
    return rect[0] <= x < rect[2] and rect[1] <= y < rect[3]


def flow_setting(config, name):
    if not os.path.isfile(config):
        fail(f"no flow configuration {config}")
    pattern = re.compile(rf"^\s*export\s+{name}\s*\??=\s*(\S+)\s*$")
    with open(config) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                try:
                    return float(match.group(1))
                except ValueError:
                    fail(f"{config}: {name} = {match.group(1)} is not a number")
    fail(f"{config} sets no {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or final database of one level")
    parser.add_argument("--config", help="flow configuration, default flow/LEVEL/config.mk")
    parser.add_argument("--start", action="store_true",
                        help="floorplan database: count every standard cell, placed or not")
    args = parser.parse_args()

    # Open the database
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.odb} holds no block")
    block = chip.getBlock()
    level = block.getName()
    if level not in TARGET_PCT:
        fail(f"{args.odb}: level {level} has no utilization target")
    target = TARGET_PCT[level]
    units = float(block.getDbUnitsPerMicron())
    core_box = block.getCoreArea()
    core = (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())
    print(f"utilization: {level} from {args.odb}, target {target:.0f}%")

    # Check the flow's own setting
    config = args.config or os.path.join(PROJECT_ROOT, "flow", level, "config.mk")
    setting = flow_setting(config, "UTILIZATION_TARGET")
    print(f"utilization: {config} sizes the core for {setting:g}%")
    settings_ok = setting == target

    # Collect macro footprints with their halos, and every placement blockage
    keepouts = []
    macros = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is not placed")
        box = inst.getBBox()
        rect = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        halo = inst.getHalo()
        if halo is not None:
            rect = [rect[0] - halo.xMin(), rect[1] - halo.yMin(), rect[2] + halo.xMax(), rect[3] + halo.yMax()]
        keepouts.append(clip(rect, core))
        macros += 1
    blockages = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        keepouts.append(clip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), core))
        blockages += 1
    keepouts = [rect for rect in keepouts if rect[2] > rect[0] and rect[3] > rect[1]]
    core_area = union_area([core]) / units / units
    free_area = core_area - union_area(keepouts) / units / units
    print(f"utilization: core {core_area:.0f} um2, {macros} macros and {blockages} blockages keep out "
          f"{core_area - free_area:.0f} um2, {free_area:.0f} um2 free")
    if free_area <= 0:
        fail("no free core area")

    # Sum standard cells inside and outside the free area
    cell_area = 0.0
    keepout_area = 0.0
    cells = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or "decap" in master.getName():
            continue
        area = master.getWidth() * master.getHeight() / units / units
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced += 1
            if args.start:
                cell_area += area
                cells += 1
            continue
        # Tie cells stand beside their still unplaced loads at the floorplan,
        # often on a keep-out, so the start counts every cell wherever it is
        box = inst.getBBox()
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        if args.start:
            cell_area += area
            cells += 1
        elif any(inside(centre_x, centre_y, rect) for rect in keepouts) or not inside(centre_x, centre_y, core):
            keepout_area += area
        else:
            cell_area += area
            cells += 1
    if unplaced and not args.start:
        fail(f"{unplaced} standard cells are not placed, so this is no placed database")
    if cells == 0:
        fail("no standard cell found in the free area")
    percent = 100.0 * cell_area / free_area
    if args.start:
        print(f"utilization: {cells} standard cells, {cell_area:.0f} um2, counted wherever they stand")
    else:
        print(f"utilization: {cells} standard cells, {cell_area:.0f} um2 in the free area, "
              f"{keepout_area:.0f} um2 in keep-outs (not counted)")
    print(f"FIGURE {level}_utilization_pct {percent:.2f}")

    # Judge
    verdict = True
    if not settings_ok:
        print(f"utilization: flow setting {setting:g}% differs from the target {target:.0f}%")
        verdict = False
    if abs(percent - target) > TOLERANCE_POINTS:
        print(f"utilization: {percent:.1f}% is more than {TOLERANCE_POINTS:.0f} points off {target:.0f}%")
        verdict = False
    if not verdict:
        print("utilization: FAIL")
        sys.exit(1)
    print(f"utilization: PASS {percent:.1f}% against {target:.0f}%")


if __name__ == "__main__":
    main()
