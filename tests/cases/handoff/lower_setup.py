#!/usr/bin/env python3
"""Liberty view with one setup arc lowered"""
# Writes a copy of a tile view whose rising setup of one input is 1 ns lower,
# the bad input of check-handoff-liberty.
import re
import sys

LOWERED_NS = 1.0


def main():
    source, target, pin = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.read().split("\n")
    current_pin = None
    timing_type = None
    edge = None
    changed = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^"\)]+)"?\)', line)
        if match:
            current_pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(rise|fall)_constraint\(", line)
        if match:
            edge = match.group(1)
        match = re.match(r'(\s*values\(")([-0-9.]+)("\).*)$', line)
        if match and current_pin == pin and timing_type == "setup_rising" and edge == "rise":
            value = float(match.group(2))
            lines[index] = f"{match.group(1)}{value - LOWERED_NS:.5f}{match.group(3)}"
            print(f"lower_setup: {pin} rising setup {value:.5f} ns lowered to {value - LOWERED_NS:.5f} ns")
            changed += 1
    if changed != 1:
        print(f"lower_setup: FAIL found {changed} rising setup figures of {pin}, expected one")
        sys.exit(1)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
