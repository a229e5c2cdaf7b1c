#!/usr/bin/env python3
"""Where the global route estimate and the routed level part, net by net.

Run with OpenROAD's Python on a routed level (openroad -python -exit):

  rc_classes.py --grt-odb 5_1_grt.odb --final-odb 6_final.odb
                --estimate-lengths 5_1_grt_lengths.tsv --routed-lengths routed_lengths.csv
                --extracted-spef extracted_nominal.spef --layer-rc layer_rc_LEVEL.tcl
                --out-dir DIR [--source TEXT]

It writes DIR/rc_classes.txt with five tables, each read from the routed
wires, the estimate's own lengths and OpenRCX at the nominal rules:

  1. Metal2 that the estimate counts beyond the routed layout, a pin, by pin
     count (the estimate's stub from each pin to its GCell's centre).
  2. Capacitance per routed um of each layer, fitted over each population of
     nets: nets whose pins all lie in the spine between the tiles, clock nets,
     and the other nets, which reach a tile, a port or a channel. With it, the
     set-up's estimate over OpenRCX in total for each population, and, where
     --usage names the flow's usage factors (5_1_grt_usage.tsv), the flow's
     estimate scaled by them (flow/scripts/usage_rc.tcl).
  3. Capacitance per routed um against the global router's track usage around
     each net (mean over Metal2 to Metal4 of the GCells of its pins' box), by
     quartile, over the nets of 50 um and more.
  4. Routed over Manhattan length of mostly upright two-pin spine nets of 40
     um and more, by their pins' distance to the nearest TopMetal1 strap, whose
     via stacks take the upright tracks beneath it.
  5. The spine population's capacitance per estimated um, fitted with the
     spine's total held and floored at the set-up's figures, written as a copy
     of the layer RC file (DIR/layer_rc_spine.tcl) for a trial of the estimate
     (rc-table-trial-LEVEL), never for the flow.

It fails on a missing input, an unread line or a population without nets.
"""

import argparse
import os
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POPULATIONS = ["spine", "clock", "reach"]


def say(message):
    print(f"rc_classes: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# The estimate's lengths, the routed lengths and OpenRCX's capacitance in fF
# are read as the layer RC measurement reads them
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "kit"))
from measure_layer_rc import read_estimate, read_routed, read_spef  # noqa: E402


def read_layer_rc(path):
    # Nominal capacitance of each layer in fF/um, and the file's text
    if not os.path.isfile(path):
        fail(f"no layer RC file {path}")
    text = open(path).read()
    figures = {}
    for match in re.finditer(r"^set_layer_rc -layer (Metal\d) -resistance \S+ -capacitance (\S+)", text, re.M):
        figures[match.group(1)] = float(match.group(2)) * 1e3
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing:
        fail(f"no nominal capacitance of {', '.join(missing)} in {path}")
    return numpy.array([figures[layer] for layer in LAYERS]), text


def held_fit(matrix, caps):
    # Least squares over nets of 2 um or more, with the total held
    used = matrix.sum(axis=1) >= 2.0
    normal = 2.0 * matrix[used].T @ matrix[used]
    totals = matrix.sum(axis=0)
    system = numpy.block([[normal, totals[:, None]], [totals[None, :], numpy.zeros((1, 1))]])
    right = numpy.concatenate([2.0 * matrix[used].T @ caps[used], [caps.sum()]])
    return numpy.linalg.solve(system, right)[:len(LAYERS)]


def read_usage(path):
    # Each net's factor from the flow's usage file (flow/scripts/usage_rc.tcl)
    if not os.path.isfile(path):
        fail(f"no usage factors {path}")
    with open(path) as handle:
        header = handle.readline().split()
        if header[:1] != ["net"] or header[-1:] != ["factor"]:
            fail(f"unexpected header in {path}")
        factors = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unread line {number} of {path}")
            factors[plain(fields[0])] = float(fields[-1])
    return factors


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    for name in ("--grt-odb", "--final-odb", "--estimate-lengths", "--routed-lengths", "--extracted-spef",
                 "--layer-rc", "--out-dir"):
        parser.add_argument(name, required=True)
    parser.add_argument("--source", default="")
    parser.add_argument("--usage", default="", help="the flow's usage factors of each net, if it scaled its estimate")
    args = parser.parse_args()

    import odb
    from openroad import Design, Tech

    estimate = read_estimate(args.estimate_lengths)
    routed = read_routed(args.routed_lengths)
    caps, _ = read_spef(args.extracted_spef)
    setup, layer_rc_text = read_layer_rc(args.layer_rc)

    tech = Tech()
    design = Design(tech)
    if not os.path.isfile(args.grt_odb):
        fail(f"no database {args.grt_odb}")
    design.readDb(args.grt_odb)
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    # The spine: between the west and east tiles
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    west = [box.xMax() for box in blocks if (box.xMin() + box.xMax()) / 2 < middle]
    east = [box.xMin() for box in blocks if (box.xMin() + box.xMax()) / 2 > middle]
    if not west or not east:
        fail("no tiles on both sides of the die's middle")
    spine = (max(west) / micron, min(east) / micron)

    # Populations, pin positions and usage around each net
    grid = block.getGCellGrid()
    if grid is None:
        fail(f"no GCell grid in {args.grt_odb}")
    xs = numpy.array(grid.getGridX()) / micron
    ys = numpy.array(grid.getGridY()) / micron
    layers = [block.getTech().findLayer(name) for name in ("Metal2", "Metal3", "Metal4")]
    usage = numpy.zeros((len(layers), len(xs), len(ys)))
    for k, layer in enumerate(layers):
        for i in range(len(xs)):
            for j in range(len(ys)):
                capacity = grid.getCapacity(layer, i, j)
                usage[k, i, j] = grid.getUsage(layer, i, j) / capacity if capacity > 0 else numpy.nan
    population, pins_at, use_at = {}, {}, {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(net.getName())
        points = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron,
                           iterm.getInst().getMaster().isBlock()))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron, True))
        if not points:
            continue
        if net.getSigType() == "CLOCK":
            population[name] = "clock"
        elif all(spine[0] <= x <= spine[1] and not edge for x, _, edge in points):
            population[name] = "spine"
        else:
            population[name] = "reach"
        pins_at[name] = [(x, y) for x, y, _ in points]
        x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
        y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
        i0, i1 = max(numpy.searchsorted(xs, x0) - 1, 0), numpy.searchsorted(xs, x1)
        j0, j1 = max(numpy.searchsorted(ys, y0) - 1, 0), numpy.searchsorted(ys, y1)
        use_at[name] = float(numpy.nanmean(usage[:, i0:i1 + 1, j0:j1 + 1]))

    names = sorted(name for name in population if name in estimate and name in routed and name in caps)
    if len(names) < 0.9 * len(caps):
        fail(f"only {len(names)} of {len(caps)} extracted nets are in the database and both lengths")
    kinds = numpy.array([population[name] for name in names])
    est = numpy.array([[estimate[name][layer] for layer in LAYERS] for name in names])
    pins = numpy.array([estimate[name]["pins"] for name in names])
    rout = numpy.array([[routed[name][f"{layer}_wl"] for layer in LAYERS] for name in names])
    cap = numpy.array([caps[name] for name in names])
    factor = numpy.ones(len(names))
    if args.usage:
        factors = read_usage(args.usage)
        found = numpy.array([name in factors for name in names])
        if found.sum() < 0.95 * len(names):
            fail(f"only {int(found.sum())} of {len(names)} nets have a usage factor in {args.usage}")
        factor = numpy.array([factors.get(name, 1.0) for name in names])
    lines = [f"Estimate against the routed level{' of ' + args.source if args.source else ''}",
             f"database {args.grt_odb}, routed {args.final_odb}",
             f"{len(names)} nets; spine from x = {spine[0]:.2f} to {spine[1]:.2f} um", ""]

    # 1. Metal2 stubs
    lines.append("1. Metal2 that the estimate counts beyond the routed layout")
    lines.append(f"{'pins':>8s} {'nets':>6s} {'estimate mm':>12s} {'routed mm':>10s} {'um a pin':>9s}")
    for low, high in ((2, 2), (3, 3), (4, 5), (6, 9), (10, 10 ** 6)):
        mask = (pins >= low) & (pins <= high)
        if mask.sum() == 0:
            continue
        label = f"{low}" if low == high else (f"{low}-{high}" if high < 10 ** 6 else f"{low}+")
        lines.append(f"{label:>8s} {int(mask.sum()):6d} {est[mask, 0].sum() / 1e3:12.1f} {rout[mask, 0].sum() / 1e3:10.1f} "
                     f"{(est[mask, 0].sum() - rout[mask, 0].sum()) / pins[mask].sum():9.2f}")
    lines.append("")

    # 2. Populations
    lines.append("2. Capacitance per routed um by population (fF/um), and the set-up's estimate over OpenRCX")
    lines.append(f"{'population':12s} {'nets':>6s} {'OpenRCX pF':>11s} " + " ".join(f"{layer:>7s}" for layer in LAYERS)
                 + f" {'set-up total':>13s}")
    for kind in POPULATIONS:
        mask = kinds == kind
        used = mask & (rout.sum(axis=1) >= 2.0)
        if used.sum() < len(LAYERS):
            fail(f"population {kind} has {int(used.sum())} nets")
        figures = numpy.linalg.lstsq(rout[used], cap[used], rcond=None)[0]
        ratio = (est[mask] @ setup).sum() / cap[mask].sum() - 1.0
        scaled = (est[mask] @ setup * factor[mask]).sum() / cap[mask].sum() - 1.0
        lines.append(f"{kind:12s} {int(mask.sum()):6d} {cap[mask].sum() / 1e3:11.2f} "
                     + " ".join(f"{value:7.4f}" for value in figures) + f" {100 * ratio:+12.1f}%"
                     + (f"   with usage {100 * scaled:+.1f}%" if args.usage else ""))
    total = (est @ setup).sum() / cap.sum() - 1.0
    lines.append(f"{'all':12s} {len(names):6d} {cap.sum() / 1e3:11.2f} " + " ".join(f"{value:7.4f}" for value in setup)
                 + f" {100 * total:+12.1f}%   (set-up's figures a estimated um)")
    lines.append("")

    # 3. Usage
    lines.append("3. Capacitance per routed um against the global router's usage around the net (nets of 50 um and more)")
    length = rout.sum(axis=1)
    use = numpy.array([use_at[name] for name in names])
    long_nets = (length >= 50.0) & numpy.isfinite(use)
    edges = numpy.percentile(use[long_nets], [0, 25, 50, 75, 100])
    lines.append(f"{'usage':>12s} {'nets':>6s} {'fF/um median':>13s}")
    for low, high in zip(edges[:-1], edges[1:]):
        mask = long_nets & (use >= low) & (use <= high)
        lines.append(f"{low:5.2f}-{high:5.2f} {int(mask.sum()):6d} {numpy.median(cap[mask] / length[mask]):13.3f}")
    lines.append(f"correlation of fF/um with usage: {numpy.corrcoef(cap[long_nets] / length[long_nets], use[long_nets])[0, 1]:.2f}")
    lines.append("")

    # 4. Strap detours
    lines.append("4. Mostly upright two-pin spine nets of 40 um and more: routed over Manhattan length")
    straps = []
    for supply in ("VDD", "VSS"):
        net = block.findNet(supply)
        if net is None:
            fail(f"no supply net {supply}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal1" and box.getDY() > box.getDX():
                    straps.append((box.xMin() + box.xMax()) / 2 / micron)
    if not straps:
        fail("no upright TopMetal1 strap")
    straps = numpy.array(sorted(set(straps)))
    rows = []
    for index, name in enumerate(names):
        if kinds[index] != "spine" or len(pins_at[name]) != 2:
            continue
        (x0, y0), (x1, y1) = pins_at[name]
        manhattan = abs(x1 - x0) + abs(y1 - y0)
        if manhattan < 40.0 or abs(y1 - y0) / manhattan <= 0.6:
            continue
        near = min(numpy.abs(straps - x0).min(), numpy.abs(straps - x1).min())
        rows.append((near, length[index] / manhattan))
    rows = numpy.array(rows)
    lines.append(f"{'pin to strap um':>16s} {'nets':>6s} {'median':>7s} {'90th':>7s}")
    for low, high in ((0, 1.1), (1.1, 3.0), (3.0, 6.0), (6.0, 16.0)):
        mask = (rows[:, 0] >= low) & (rows[:, 0] < high)
        if mask.sum() == 0:
            continue
        lines.append(f"{low:7.1f}-{high:<8.1f} {int(mask.sum()):6d} {numpy.median(rows[mask, 1]):7.3f} "
                     f"{numpy.percentile(rows[mask, 1], 90):7.3f}")
    lines.append("")

    # 5. Spine fit
    mask = kinds == "spine"
    spine_fit = numpy.maximum(held_fit(est[mask], cap[mask]), 0.0)
    lines.append("5. Spine nets' capacitance per estimated um with the spine's total held (fF/um)")
    lines.append(" ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS, spine_fit)))
    floored = numpy.maximum(spine_fit, setup)
    for kind in POPULATIONS + ["all"]:
        chosen = numpy.ones(len(names), bool) if kind == "all" else kinds == kind
        lines.append(f"  with it (floored at the set-up's), {kind}: estimate over OpenRCX "
                     f"{100 * ((est[chosen] @ floored).sum() / cap[chosen].sum() - 1):+.1f}%")
    text = layer_rc_text
    for layer, old, new in zip(LAYERS, setup, floored):
        text = re.sub(rf"(set_layer_rc (?:-corner (\w+) )?-layer {layer} -resistance \S+ -capacitance )(\S+)",
                      lambda m, o=old, n=new: m.group(1) + f"{float(m.group(3)) * n / o:.5E}", text)
    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "layer_rc_spine.tcl"), "w") as handle:
        handle.write("# Trial layer RC: the spine's fit, written by flow/checks/rc_classes.py. Not for the flow.\n")
        handle.write(text)
    with open(os.path.join(args.out_dir, "rc_classes.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)


if __name__ == "__main__":
    main()
