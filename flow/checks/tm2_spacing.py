#!/usr/bin/env python3
"""TopMetal2 wide-line spacing"""
import argparse
import os
import subprocess
import sys
import tempfile

LAYER = "TopMetal2"
GDS_LAYER = (134, 0)

# The kit's recommended rule TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"tm2_spacing: FAIL {message}")
    sys.exit(1)


def dump_odb(path, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    rects = []
    counts = {"special wires": 0, "special vias": 0, "signal wires": 0, "pins": 0, "instance shapes": 0, "fill": 0}

    # Collect special wires and their vias
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    found = []
                    returned = shape.getViaBoxes(found)
                    for box in returned or found:
                        if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                            rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                            counts["special vias"] += 1
                elif shape.getTechLayer().getName() == LAYER:
                    rects.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    counts["special wires"] += 1

        # Collect routed signal wires, taking a via's whole outline where
        # its top layer is TopMetal2
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    on_layer = via is not None and via.getTopLayer().getName() == LAYER
                else:
                    on_layer = segment.layer.getName() == LAYER
                if on_layer:
                    rects.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    counts["signal wires"] += 1

    # Collect block pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == LAYER:
                    rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    counts["pins"] += 1

    # Collect pins and obstructions of placed masters
    master_shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_shapes:
            boxes = [box for box in master.getObstructions()
                     if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [box for box in mpin.getGeometry()
                              if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER]
            master_shapes[master.getName()] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
        transform = inst.getTransform()
        for x1, y1, x2, y2 in master_shapes[master.getName()]:
            rect = odb.Rect(x1, y1, x2, y2)
            transform.apply(rect)
            rects.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            counts["instance shapes"] += 1

    # Collect fill
    for fill in block.getFills():
        if fill.getTechLayer().getName() == LAYER:
            rect = fill.getRect()
            rects.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            counts["fill"] += 1

    with open(out, "w") as handle:
        handle.write(f"units {block.getDbUnitsPerMicron()}\n")
        handle.write("counts " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + "\n")
        for rect in rects:
            handle.write("%d %d %d %d\n" % rect)


def read_odb(path, scratch):
    out = os.path.join(scratch, "shapes.txt")
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), "--dump", path, out]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        print(result.stdout + result.stderr)
        fail(f"OpenROAD could not read {path}")
    return read_shapes(out)


def read_shapes(out):
    region = klayout.db.Region()
    units = None
    with open(out) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "counts":
                print(f"tm2_spacing: {LAYER} from the database: {' '.join(fields[1:])}")
            elif len(fields) == 4 and all(field.lstrip("-").isdigit() for field in fields):
                region.insert(klayout.db.Box(*map(int, fields)))
            else:
                fail(f"{out}:{number}: cannot read '{line.strip()}'")
    if units is None:
        fail(f"{out} gives no database units")
    return region, 1.0 / units


def read_gds(path, top):
    layout = klayout.db.Layout()
    layout.read(path)
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        fail(f"{path} has no cell {top}")
    index = layout.find_layer(*GDS_LAYER)
    if index is None:
        fail(f"{path} has no layer {GDS_LAYER[0]}/{GDS_LAYER[1]} ({LAYER})")
    region = klayout.db.Region()
    for shape in cell.begin_shapes_rec(index).each():
        if shape.shape().is_box() or shape.shape().is_polygon() or shape.shape().is_path():
            region.insert(shape.shape().polygon.transformed(shape.trans()))
    print(f"tm2_spacing: {LAYER} from {path}, cell {cell.name}: {region.count()} shapes")
    return region, layout.dbu


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database of the top")
    source.add_argument("--gds", help="GDS of the top")
    source.add_argument("--shapes", help="rectangles as written by --dump")
    source.add_argument("--dump", nargs=2, metavar=("ODB", "OUT"), help=argparse.SUPPRESS)
    parser.add_argument("--top", help="top cell of the GDS")
    args = parser.parse_args()

    if args.dump:
        dump_odb(*args.dump)
        return

    # Read the shapes
    path = args.odb or args.gds or args.shapes
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with tempfile.TemporaryDirectory() as scratch:
        if args.odb:
            region, dbu = read_odb(path, scratch)
        elif args.gds:
            region, dbu = read_gds(path, args.top)
        else:
            print(f"tm2_spacing: {LAYER} from {path}")
            region, dbu = read_shapes(path)
    region.merge()
    if region.is_empty():
        fail(f"no {LAYER} shape found, so the grid was not read")
    print(f"tm2_spacing: {region.count()} merged {LAYER} polygons, {region.area() * dbu * dbu:.0f} um2")

    # Keep the parts wider than the limit, as the kit's deck does
    half = round(WIDE_UM / 2 / dbu)
    wide = region.sized(-half).sized(half)
    print(f"tm2_spacing: {wide.count()} polygons wider than {WIDE_UM:g} um")

    # Measure every facing pair with a parallel run over the limit, out to
    # four times the space so that the closest one can be reported
    run = round(RUN_UM / dbu) + 1
    reach = round(4 * SPACE_UM / dbu)
    metrics = klayout.db.Region.Euclidian
    pairs = region.separation_check(wide, reach, False, metrics, None, run, None)
    distances = sorted(pair.distance() * dbu for pair in pairs.each())
    close = [distance for distance in distances if distance < SPACE_UM - dbu / 2]
    for pair in list(pairs.each())[:20]:
        if pair.distance() * dbu < SPACE_UM - dbu / 2:
            box = pair.bbox()
            print(f"tm2_spacing: {pair.distance() * dbu:.3f} um between wide {LAYER} lines at "
                  f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if distances:
        print(f"tm2_spacing: closest wide pair with over {RUN_UM:g} um of parallel run is {distances[0]:.3f} um apart")
    else:
        print(f"tm2_spacing: no wide pair with over {RUN_UM:g} um of parallel run within {4 * SPACE_UM:g} um")
    print(f"FIGURE tm2_wide_space_violations {len(close)}")
    if close:
        print(f"tm2_spacing: FAIL {len(close)} places under {SPACE_UM:g} um")
        sys.exit(1)
    print("tm2_spacing: PASS")


if __name__ == "__main__":
    if "--dump" not in sys.argv:
        try:
            import klayout.db
        except ImportError:
            # Run again in the Python that carries the klayout module
            python = os.environ.get("PYTHON_EXE")
            if not python or os.path.realpath(python) == os.path.realpath(sys.executable):
                fail("no klayout module in this Python, and PYTHON_EXE names no other")
            os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])
    main()
