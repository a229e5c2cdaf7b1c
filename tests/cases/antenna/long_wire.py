#!/usr/bin/env python3
"""Antenna bad input"""
# One transistor gate of 0.26 um2 on a 1,000 um Metal2 wire with no diode,
# a ratio of about 1,900 against the rule's 200. Run with KLayout's Python.
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0)}


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("long_wire")

    # Draw the gate, its poly pad and the wire up to Metal2
    def box(layer, left, bottom, right, top_edge):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))

    box("Activ", 0.0, 0.0, 2.0, 2.0)
    box("GatPoly", 0.935, -0.5, 1.065, 3.5)
    box("GatPoly", 0.7, 2.6, 1.3, 3.5)
    box("Cont", 0.92, 2.97, 1.08, 3.13)
    box("Metal1", 0.7, 2.8, 1.3, 3.3)
    box("Via1", 0.905, 2.955, 1.095, 3.145)
    box("Metal2", 0.7, 2.8, 1000.7, 3.3)
    layout.write(sys.argv[1])
    print(f"long_wire: written to {sys.argv[1]}")


if __name__ == "__main__":
    main()
