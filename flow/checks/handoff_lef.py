#!/usr/bin/env python3
# Top LEF against its GDS

import argparse
import os
import sys

import klayout.db as db


class LefError(Exception):
    pass


def tokens(path):
    """Yield (line, token) of a LEF file, without comments."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                yield number, token


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(path))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise LefError(f"{self.path}: unexpected end of file")
        item = self.items[self.position]
        self.position += 1
        return item

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def statement(self):
        """Return the tokens up to the next semicolon."""
        words = []
        while True:
            number, token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect(self, word):
        number, token = self.next()
        if token != word:
            raise LefError(f"{self.path}:{number}: expected '{word}', found '{token}'")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"{where}: '{text}' is not a number")


def read_lef(path):
    """Read the abstract of one macro: name, size, origin, foreign name and {pin: [(layer, box in um)]}."""
    reader = Reader(path)
    macro = None
    while reader.peek() is not None:
        line, word = reader.items[reader.position]
        where = f"{path}:{line}"
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif word == "UNITS":
            reader.next()
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                    raise LefError(f"{where}: unparsed units statement {' '.join(words)}")
            reader.next()
            reader.expect("UNITS")
        elif word == "MACRO":
            if macro is not None:
                raise LefError(f"{where}: a second macro; this check reads one")
            macro = read_macro(reader)
        elif word == "END":
            reader.next()
            reader.expect("LIBRARY")
        else:
            raise LefError(f"{where}: unparsed statement '{word}'")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    return macro


def read_macro(reader):
    reader.expect("MACRO")
    line, name = reader.next()
    macro = {"name": name, "origin": (0.0, 0.0), "foreign": None, "size": None, "pins": {}, "obstructions": 0}
    while True:
        line, word = reader.items[reader.position]
        where = f"{reader.path}:{line}"
        if word == "END":
            reader.next()
            reader.expect(name)
            break
        if word == "PIN":
            pin, shapes = read_pin(reader)
            if pin in macro["pins"]:
                raise LefError(f"{where}: pin {pin} given twice")
            macro["pins"][pin] = shapes
        elif word == "OBS":
            reader.next()
            while reader.peek() != "END":
                words = reader.statement()
                if words[0] not in ("LAYER", "RECT"):
                    raise LefError(f"{where}: unparsed obstruction statement {' '.join(words)}")
                macro["obstructions"] += words[0] == "RECT"
            reader.next()
        else:
            words = reader.statement()
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (number(words[1], where), number(words[3], where))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro["origin"] = (number(words[1], where), number(words[2], where))
            elif words[0] == "FOREIGN" and len(words) in (2, 4):
                macro["foreign"] = words[1]
            elif words[0] in ("CLASS", "SYMMETRY", "SITE"):
                pass
            else:
                raise LefError(f"{where}: unparsed macro statement {' '.join(words)}")
    if macro["size"] is None:
        raise LefError(f"{reader.path}: macro {name} has no SIZE")
    return macro


def read_pin(reader):
    reader.expect("PIN")
    line, name = reader.next()
    shapes = []
    while True:
        line, word = reader.items[reader.position]
        where = f"{reader.path}:{line}"
        if word == "END":
            reader.next()
            line, end_name = reader.next()
            if end_name != name:
                raise LefError(f"{where}: pin {name} closed as {end_name}")
            return name, shapes
        if word == "PORT":
            reader.next()
            layer = None
            while reader.peek() != "END":
                line, _ = reader.items[reader.position]
                words = reader.statement()
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                    values = [number(text, f"{reader.path}:{line}") for text in words[1:]]
                    shapes.append((layer, tuple(values)))
                elif words[0] == "CLASS" and len(words) == 2:
                    pass
                else:
                    raise LefError(f"{reader.path}:{line}: unparsed port statement {' '.join(words)}")
            reader.next()
            continue
        words = reader.statement()
        if words[0] not in ("DIRECTION", "USE", "SHAPE"):
            raise LefError(f"{where}: unparsed pin statement {' '.join(words)}")


def read_layer_map(path):
    """Return the drawing, pin and label layers of each routing layer, the stack in order and the boundary."""
    drawing, pins, labels, stack = {}, {}, {}, []
    boundary = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise LefError(f"{path}:{number}: unparsed map line: {line.rstrip()}")
            name, purposes, layer, datatype = fields[0], set(fields[1].split(",")), int(fields[2]), int(fields[3])
            if name == "NAME":
                labels[fields[1].split("/")[0]] = (layer, datatype)
            elif name == "DIEAREA":
                boundary = (layer, datatype)
            elif "NET" in purposes or "VIA" in purposes:
                if (layer, datatype) not in drawing.values() and name not in drawing:
                    drawing[name] = (layer, datatype)
                    stack.append(name)
            elif purposes <= {"PIN", "LEFPIN"}:
                pins[name] = (layer, datatype)
    if boundary is None:
        raise LefError(f"{path}: no DIEAREA layer")
    pins = {name: layer for name, layer in pins.items() if name in labels}
    return drawing, pins, labels, stack, boundary


def to_box(shape, dbu):
    """Return a pin shape as (x1, y1, x2, y2) in nm, or None when it is not a rectangle."""
    if shape.is_box():
        box = shape.box
    elif (shape.is_polygon() or shape.is_path()) and shape.polygon.is_box():
        box = shape.polygon.bbox()
    else:
        return None
    scale = dbu * 1000.0
    return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))


def micron_box(box):
    return " ".join(f"{value / 1000.0:g}" for value in box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    missing = [path for path in (args.lef, args.gds, args.layer_map) if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"handoff_lef: missing {path}")
        print("handoff_lef: FAIL missing inputs")
        return 1
    try:
        macro = read_lef(args.lef)
        drawing, pin_layers, label_layers, stack, boundary_layer = read_layer_map(args.layer_map)
    except LefError as error:
        print(f"handoff_lef: FAIL {error}")
        return 1
    rectangles = sum(len(shapes) for shapes in macro["pins"].values())
    print(f"handoff_lef: {args.lef}: macro {macro['name']}, {len(macro['pins'])} pins, {rectangles} pin rectangles, "
          f"{macro['obstructions']} obstruction rectangles (not checked)")

    # Read the top cell of the GDS
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(macro["name"])
    if top is None:
        print(f"handoff_lef: FAIL the GDS {args.gds} has no cell {macro['name']}")
        return 1
    print(f"handoff_lef: {args.gds}: cell {top.name}, database unit {layout.dbu} um")
    misses = []
    worst = 0.0

    # Collect the LEF rectangles in nm
    lef_shapes = {}
    for pin, shapes in macro["pins"].items():
        for layer, values in shapes:
            if layer not in pin_layers or layer not in label_layers:
                misses.append(f"{pin} {layer}: the layer map has no pin or label layer for {layer}")
                continue
            box = tuple(round(value * 1000.0) for value in values)
            lef_shapes.setdefault((pin, layer), []).append(box)
    used_layers = sorted({layer for (pin, layer) in lef_shapes} | {
        layer for layer in pin_layers
        if layout.find_layer(*pin_layers[layer]) is not None and not top.shapes(layout.find_layer(*pin_layers[layer])).is_empty()})

    # Name the GDS pin shapes of the top cell by the labels on them
    gds_shapes = {}
    unnamed = []
    label_count = 0
    for layer in used_layers:
        if layer not in pin_layers or layer not in label_layers:
            continue
        pin_index = layout.find_layer(*pin_layers[layer])
        label_index = layout.find_layer(*label_layers[layer])
        labels = []
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    point = shape.text_pos
                    labels.append((shape.text_string, round(point.x * layout.dbu * 1000.0),
                                   round(point.y * layout.dbu * 1000.0)))
        label_count += len(labels)
        boxes = []
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                box = to_box(shape, layout.dbu)
                if box is None:
                    misses.append(f"{layer}: a pin shape that is not a rectangle near {shape.bbox}")
                    continue
                boxes.append(box)
        for box in boxes:
            names = {name for name, x, y in labels if box[0] <= x <= box[2] and box[1] <= y <= box[3]}
            if len(names) > 1:
                misses.append(f"{layer} pin shape {micron_box(box)} carries labels {' '.join(sorted(names))}")
            elif names:
                gds_shapes.setdefault((names.pop(), layer), []).append(box)
            else:
                unnamed.append((layer, box))
        for name, x, y in labels:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                misses.append(f"label {name} on {layer} at {x / 1000.0:g} {y / 1000.0:g} lies on no pin shape")
    print(f"handoff_lef: {sum(len(boxes) for boxes in gds_shapes.values()) + len(unnamed)} GDS pin shapes and "
          f"{label_count} labels on {' '.join(used_layers)}, {len(unnamed)} shapes without a label of their own")

    # Name the shapes without a label through the metal stack above them
    # Power stripes carry one label a layer, so the other stripes take the
    # name of the labelled shape that they connect to.
    if unnamed:
        lowest = min(stack.index(layer) for layer, box in unnamed)
        extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        regions = {}
        previous = None
        for name in stack[lowest:]:
            region = extraction.make_layer(layout.layer(*drawing[name]), name)
            extraction.connect(region)
            if previous is not None:
                extraction.connect(previous, region)
            if name in pin_layers:
                pins = extraction.make_layer(layout.layer(*pin_layers[name]), name + ".pin")
                extraction.connect(pins)
                extraction.connect(region, pins)
                regions[name] = pins
                texts = extraction.make_text_layer(layout.layer(*label_layers[name]), name + ".label")
                extraction.connect(region, texts)
            previous = region
        extraction.extract_netlist()
        for layer, box in unnamed:
            centre = db.DPoint((box[0] + box[2]) / 2000.0, (box[1] + box[3]) / 2000.0)
            net = extraction.probe_net(regions[layer], centre)
            name = net.expanded_name() if net is not None else ""
            if not name or "," in name:
                misses.append(f"{layer} pin shape {micron_box(box)} connects to "
                              f"{'no label' if not name else 'several labels ' + name}")
                continue
            gds_shapes.setdefault((name, layer), []).append(box)
        print(f"handoff_lef: {len(unnamed)} shapes named through {' '.join(stack[lowest:])}")

    # Match every LEF rectangle to a GDS pin shape of its name and layer
    matched = 0
    for (pin, layer), boxes in sorted(lef_shapes.items()):
        candidates = gds_shapes.get((pin, layer), [])
        for box in boxes:
            if box in candidates:
                matched += 1
                continue
            if not candidates:
                misses.append(f"{pin} {layer} {micron_box(box)}: no GDS pin shape of this name on {layer}")
                continue
            offset = min(max(abs(a - b) for a, b in zip(box, other)) for other in candidates)
            worst = max(worst, offset / 1000.0)
            misses.append(f"{pin} {layer} {micron_box(box)}: the nearest GDS pin shape is {offset / 1000.0:g} um off")

    # Match every GDS pin shape to a LEF pin and rectangle
    lef_pins = set(macro["pins"])
    for name in sorted({name for name, layer in gds_shapes} - lef_pins):
        misses.append(f"{name} has GDS pin shapes and no LEF pin")
    for (name, layer), boxes in sorted(gds_shapes.items()):
        if name not in lef_pins:
            continue
        for box in boxes:
            if box not in lef_shapes.get((name, layer), []):
                misses.append(f"{name} {layer} GDS pin shape {micron_box(box)} has no LEF rectangle")
    print(f"handoff_lef: {matched} of {sum(len(boxes) for boxes in lef_shapes.values())} LEF rectangles match "
          f"a GDS pin shape exactly")

    # Compare the outline with the boundary of the GDS cell
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    outline = (round(-origin_x * 1000.0), round(-origin_y * 1000.0),
               round((width - origin_x) * 1000.0), round((height - origin_y) * 1000.0))
    boundary_index = layout.find_layer(*boundary_layer)
    boundaries = [to_box(shape, layout.dbu) for shape in top.shapes(boundary_index).each()] \
        if boundary_index is not None else []
    outline_offset = None
    if len(boundaries) != 1 or boundaries[0] is None:
        misses.append(f"the GDS cell has {len(boundaries)} boundary shapes on {boundary_layer[0]}/{boundary_layer[1]}, "
                      f"expected one rectangle")
    else:
        outline_offset = max(abs(a - b) for a, b in zip(outline, boundaries[0])) / 1000.0
        worst = max(worst, outline_offset)
        bbox = top.dbbox()
        print(f"handoff_lef: outline {micron_box(outline)} um, GDS boundary {micron_box(boundaries[0])} um, "
              f"cell extent {bbox.left:g} {bbox.bottom:g} {bbox.right:g} {bbox.top:g} um")
        if outline_offset > 0:
            misses.append(f"SIZE {width:g} BY {height:g} is {outline_offset:g} um off the GDS boundary")
        extent = [round(value * 1000.0) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top)]
        if extent[0] < outline[0] or extent[1] < outline[1] or extent[2] > outline[2] or extent[3] > outline[3]:
            misses.append("the GDS cell reaches outside the LEF outline")
    if macro["foreign"] not in (None, top.name):
        misses.append(f"FOREIGN {macro['foreign']} is not the GDS cell {top.name}")

    if misses:
        for miss in misses[:60]:
            print(f"handoff_lef: miss: {miss}")
        if len(misses) > 60:
            print(f"handoff_lef: and {len(misses) - 60} more misses")
        print(f"handoff_lef: FAIL {len(misses)} misses, worst offset {worst:g} um")
        return 1
    print(f"handoff_lef: PASS {len(macro['pins'])} pins, {matched} rectangles on their GDS pin shapes, "
          f"worst offset {worst:g} um, outline {width:g} x {height:g} um on the GDS boundary")
    return 0


if __name__ == "__main__":
    sys.exit(main())
