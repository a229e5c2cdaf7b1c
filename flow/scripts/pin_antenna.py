# Antenna areas on a block's pins
#
#   openroad -python -no_splash -exit -threads 1 flow/scripts/pin_antenna.py \
#     --lef ABSTRACT.lef --odb BLOCK.odb --out ANNOTATED.lef
#
# ABSTRACT.lef is the abstract that block_views.tcl writes and BLOCK.odb the
# database it was written from, which is only read. Each pin gets the gate
# area of every cell input on its net and the diffusion area of every driver
# and diode there. The annotated abstract is read back and compared before
# the script exits 0.
#
# The partial metal areas and ANTENNAMAXAREACAR of the hierarchical model are
# not written, because check_antennas ignores them on a macro pin: the top of
# R15 gave the same report with 5000 um2 of either on every tile pin.

import argparse
import math
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Write a block abstract with the antenna areas of its pins.")
parser.add_argument("--lef", required=True, help="abstract LEF of the block")
parser.add_argument("--odb", required=True, help="database of the block, read only")
parser.add_argument("--out", required=True, help="annotated LEF to write")
args = parser.parse_args()


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def figure(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


# Read the routed block
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
print(f"pin_antenna: {block.getName()} from {args.odb}")

# Sum the gates and diffusion behind each signal pin
areas = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    gates = 0.0
    diffusion = 0.0
    if not net.getITerms():
        print(f"pin_antenna: {bterm.getName()} is unconnected inside the block, so it is given no areas")
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() in ("INPUT", "INOUT"):
            gates += gate_area(mterm)
        diffusion += largest(mterm.getDiffArea())
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    areas[bterm.getName()] = {
        "direction": bterm.getIoType(),
        "connected": bool(net.getITerms()),
        "gates": gates,
        "diffusion": diffusion,
        "layer": min(layers, key=lambda name: db.getTech().findLayer(name).getRoutingLevel()),
    }

# Find the block's macro in the abstract
text = open(args.lef).read().splitlines(keepends=True)
macro_start = next((i for i, line in enumerate(text) if line.split()[:2] == ["MACRO", block.getName()]), None)
if macro_start is None:
    sys.exit(f"pin_antenna: error: {args.lef} has no MACRO {block.getName()}")

# Insert the figures ahead of each pin's first PORT
problems = []
annotated = []
pin = None
written = set()
for index, line in enumerate(text):
    words = line.split()
    if index > macro_start and words[:1] == ["PIN"]:
        pin = words[1]
        placed = False
    elif pin and words[:2] == ["END", pin]:
        pin = None
    elif pin and words and words[0].startswith("ANTENNA"):
        problems.append(f"{pin}: {args.lef} already gives {' '.join(words)}")
    elif pin and pin in areas and words[:1] == ["PORT"] and not placed:
        placed = True
        written.add(pin)
        figures = areas[pin]
        indent = re.match(r"\s*", text[index - 1]).group(0)
        if figures["diffusion"] > 0:
            annotated.append(f"{indent}ANTENNADIFFAREA {figure(figures['diffusion'])} LAYER {figures['layer']} ;\n")
        if figures["gates"] > 0:
            annotated.append(f"{indent}ANTENNAMODEL OXIDE1 ;\n")
            annotated.append(f"{indent}  ANTENNAGATEAREA {figure(figures['gates'])} LAYER {figures['layer']} ;\n")
    annotated.append(line)

# Check that every pin was given its figures
for name, figures in sorted(areas.items()):
    if figures["direction"] == "INPUT" and figures["connected"] and figures["gates"] == 0:
        problems.append(f"{name}: input reaches no gate inside the block")
    if figures["direction"] == "OUTPUT" and figures["diffusion"] == 0:
        problems.append(f"{name}: output has no driver inside the block")
    if name not in written:
        problems.append(f"{name}: no PIN with a PORT in {args.lef}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as out:
    out.writelines(annotated)
print(f"pin_antenna: wrote {args.out}, {len(written)} pins")

# Read the written abstract back and compare
library = odb.read_lef(db, args.out)
master = library.findMaster(block.getName()) if library else None
if master is None:
    sys.exit(f"pin_antenna: error: no MACRO {block.getName()} read back from {args.out}")
for mterm in master.getMTerms():
    name = mterm.getName()
    if name not in areas:
        if mterm.getSigType() not in ("POWER", "GROUND"):
            problems.append(f"{name}: in {args.lef} but not a pin of the block")
        continue
    model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
    gates = model.getGateArea() if model else []
    for kind, entries, wanted in (("gate", gates, areas[name]["gates"]),
                                  ("diffusion", mterm.getDiffArea(), areas[name]["diffusion"])):
        read = [area for area, _ in entries]
        expected = [wanted] if wanted > 0 else []
        if len(read) != len(expected) or not all(math.isclose(a, b, rel_tol=1e-4, abs_tol=1e-5) for a, b in zip(read, expected)):
            shown = ", ".join(f"{area:g}" for area in read) or "none"
            problems.append(f"{name}: {kind} area reads {shown} um2 in {args.out}, layout gives {wanted:g} um2")

# Report the range of figures
inputs = [figures["gates"] for figures in areas.values() if figures["direction"] == "INPUT" and figures["connected"]]
outputs = [figures["diffusion"] for figures in areas.values() if figures["direction"] == "OUTPUT"]
if inputs:
    print(f"pin_antenna: {len(inputs)} inputs, gate area {min(inputs):g} to {max(inputs):g} um2")
if outputs:
    print(f"pin_antenna: {len(outputs)} outputs, diffusion area {min(outputs):g} to {max(outputs):g} um2")
for problem in problems:
    print(f"pin_antenna: error: {problem}")
if problems:
    sys.exit(f"pin_antenna: {len(problems)} errors")
print("pin_antenna: figures read back equal")
