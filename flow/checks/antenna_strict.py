#!/usr/bin/env python3
"""Strict antenna check"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a driver that only a higher metal joins as a diode, so
# nets across a hardened block's edge can pass it while they break the rule.
# This form of the deck counts no diode that the net does not reach below the
# layer being judged, as the ORFS sign-off notes for IHP SG13G2 give it.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def say(message):
    print(f"antenna_strict: {message}", flush=True)


def cannot_run(message):
    say(f"FAIL cannot run: {message}")
    sys.exit(2)


def write_deck(kit_deck, path):
    if not os.path.isfile(kit_deck):
        cannot_run(f"no kit deck {kit_deck}")
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in DECK_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            cannot_run(f"the kit deck has no '{pattern}' to change")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'", text)
    if count != 1:
        cannot_run("the kit deck has no single script_dir line")
    with open(path, "w") as handle:
        handle.write(text)


def read_report(path):
    if not os.path.isfile(path):
        cannot_run(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        cannot_run(f"unread report {path}: {error}")
    # Each item names its rule in a category element of its own, which has no name
    rules = [element.findtext("name") for element in root.iter("category") if element.findtext("name")]
    if not rules:
        cannot_run(f"no rule in {path}")
    items = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        items[rule] = items.get(rule, 0) + 1
    return rules, items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        cannot_run(f"no GDS {args.gds}")

    # Write the strict deck and run it
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    write_deck(args.kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    say(f"running {deck} on {args.gds} ({args.top_cell}), log {log}")
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
                                 "-rd", f"topcell={args.top_cell}", "-rd", f"report={report}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        cannot_run(f"klayout ended with {result.returncode}, see {log}")

    # Count the violations of each rule
    rules, items = read_report(report)
    say(f"{len(rules)} rules judged, report {report}")
    for rule in sorted(items):
        say(f"{rule}: {items[rule]} violations")
    total = sum(items.values())
    if total:
        say(f"FAIL {total} antenna violations")
        sys.exit(1)
    say("PASS no antenna violation")


if __name__ == "__main__":
    main()
