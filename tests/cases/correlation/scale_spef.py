#!/usr/bin/env python3
"""Write a copy of a SPEF with every capacitance scaled"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py FACTOR IN OUT")
    factor = float(sys.argv[1])
    section = None
    scaled = 0
    with open(sys.argv[2]) as source, open(sys.argv[3], "w") as out:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if not scaled:
        sys.exit(f"scale_spef: no net in {sys.argv[2]}")
    print(f"scale_spef: {scaled} nets scaled by {factor:g} into {sys.argv[3]}")


if __name__ == "__main__":
    main()
