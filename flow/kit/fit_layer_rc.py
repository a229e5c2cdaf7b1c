#!/usr/bin/env python3
# Layer RC factors against OpenRCX

import argparse
import os
import statistics
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_setup import read_layer_rc  # noqa: E402

KIT_DIR = os.path.dirname(os.path.abspath(__file__))
PROJECT_ROOT = os.path.abspath(os.path.join(KIT_DIR, "..", ".."))

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}

# Parts below this share of the whole estimate are left at their base values
MINOR_SHARE = 1e-3

# Nets below this extracted capacitance are left out of the spread figures
SPREAD_MIN_FF = 10.0


def say(message):
    print(f"fit_layer_rc: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(2)


def read_spef(path):
    # Total capacitance in pF and summed resistance in ohm of each net
    if not os.path.isfile(path):
        fail(f"no SPEF {path}")
    names = {}
    nets = {}
    units = {}
    in_map = False
    in_resistors = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                units[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if in_map and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"unread net line in {path}: {line.strip()}")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]), 0.0]
                in_resistors = False
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*"):
                in_resistors = False
            elif in_resistors and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unread resistor in {path}: {line.strip()}")
                nets[net][1] += float(fields[3])
    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        fail(f"no capacitance or resistance unit in {path}")
    if not nets:
        fail(f"no net in {path}")
    return {name: (cap * units["*C_UNIT"], res * units["*R_UNIT"]) for name, (cap, res) in nets.items()}


def fit(parts, target):
    # Weight every net alike, so that the long nets, which carry most of
    # the capacitance and of the wire delay, set the factors. The total is
    # held to OpenRCX's exactly.
    count = parts.shape[1]
    sums = parts.sum(axis=0)
    system = numpy.zeros((count + 1, count + 1))
    system[:count, :count] = 2.0 * parts.T @ parts
    system[:count, count] = sums
    system[count, :count] = sums
    right = numpy.concatenate([2.0 * parts.T @ target, [target.sum()]])
    return numpy.linalg.solve(system, right)[:count]


def spread(estimate, extracted):
    ratios = sorted(estimate[index] / extracted[index] for index in range(len(extracted))
                    if extracted[index] * 1e3 >= SPREAD_MIN_FF)
    deciles = statistics.quantiles(ratios, n=10)
    return f"{deciles[0]:.3f} / {statistics.median(ratios):.3f} / {deciles[-1]:.3f}"


def commit():
    result = subprocess.run(["git", "-C", PROJECT_ROOT, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True)
    return result.stdout.strip() or "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="routed database with its global route guides")
    parser.add_argument("--extracted-spef", required=True, help="OpenRCX SPEF of the same database")
    parser.add_argument("--base-rc", required=True, help="the kit's layer RC file")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Estimate the whole database and each part of it
    entries = [entry for entry in read_layer_rc(args.base_rc) if "kind" in entry]
    environment = dict(os.environ, FIT_THREADS=str(args.threads), FIT_LIBS=" ".join(args.libs),
                       FIT_ODB=args.database, FIT_BASE_RC=args.base_rc, FIT_OUT=args.work)
    log = os.path.join(args.work, "estimate.log")
    say(f"estimating {args.database} layer by layer, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(KIT_DIR, "fit_layer_rc.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"openroad stopped with {result.returncode}, see {log}")

    # Read the SPEFs on one net order
    extracted = read_spef(args.extracted_spef)
    whole = read_spef(os.path.join(args.work, "whole.spef"))
    if set(extracted) != set(whole):
        fail(f"{len(set(extracted) ^ set(whole))} nets are in one SPEF only")
    nets = sorted(extracted)
    names = [entry["name"] for entry in entries]
    kinds = {entry["name"]: entry["kind"] for entry in entries}
    parts = {}
    for name in names:
        spef = read_spef(os.path.join(args.work, f"part_{name}.spef"))
        if set(spef) != set(extracted):
            fail(f"the {name} part has other nets than the extraction")
        parts[name] = numpy.array([spef[net] for net in nets])
    target = numpy.array([extracted[net] for net in nets])
    base = numpy.array([whole[net] for net in nets])
    say(f"{len(nets)} nets, {base[:, 0].sum():.2f} pF estimated against {target[:, 0].sum():.2f} pF extracted")

    # Check that the parts add up to the whole
    total = sum(parts.values())
    for column, quantity in ((0, "capacitance"), (1, "resistance")):
        error = abs(total[:, column].sum() / base[:, column].sum() - 1.0)
        if error > 1e-3:
            fail(f"the parts' {quantity} is {100 * error:.2f}% from the whole estimate")

    # Fit each layer's capacitance, and each layer's resistance with one
    # factor shared by the vias, since the estimate puts a via at every
    # layer change and can't tell them apart
    def major(name, column):
        return parts[name][:, column].sum() > MINOR_SHARE * base[:, column].sum()

    cap_layers = [name for name in names if kinds[name] == "layer" and major(name, 0)]
    res_layers = [name for name in names if kinds[name] == "layer" and major(name, 1)]
    vias = [name for name in names if kinds[name] == "via" and major(name, 1)]
    factors = {}
    for column, free, grouped in ((0, cap_layers, []), (1, res_layers, vias)):
        columns = [parts[name][:, column] for name in free]
        if grouped:
            columns.append(sum(parts[name][:, column] for name in grouped))
        fixed = sum(parts[name][:, column] for name in names if name not in free + grouped)
        values = fit(numpy.array(columns).T, target[:, column] - fixed)
        for index, name in enumerate(free + grouped):
            factors.setdefault(name, [None, None])[column] = values[min(index, len(free))]
    for name, (capacitance, resistance) in factors.items():
        for value in (capacitance, resistance):
            if value is not None and value <= 0.0:
                fail(f"the fit gives {name} a factor of {value:.3f}, so its parts can't be told apart")

    # Apply the factors and compare again
    fitted = sum(parts[name] * numpy.array([factors.get(name, [None, None])[column] or 1.0 for column in (0, 1)])
                 for name in names)
    lines = [f"{'part':<10}{'C share':>9}{'C factor':>10}{'R share':>9}{'R factor':>10}"]
    for name in names:
        if name not in factors:
            continue
        capacitance, resistance = factors[name]
        cap_share = 100 * parts[name][:, 0].sum() / base[:, 0].sum()
        res_share = 100 * parts[name][:, 1].sum() / base[:, 1].sum()
        shown = "-" if kinds[name] == "via" else f"{capacitance or 1.0:.3f}"
        lines.append(f"{name:<10}{cap_share:>8.1f}%{shown:>10}{res_share:>8.1f}%{resistance or 1.0:>10.3f}")
    for column, label, unit in ((0, "capacitance", "pF"), (1, "resistance", "kohm")):
        scale = 1.0 if column == 0 else 1e-3
        lines.append(f"total {label}: {scale * base[:, column].sum():.2f} {unit} estimated, "
                     f"{scale * fitted[:, column].sum():.2f} {unit} fitted, "
                     f"{scale * target[:, column].sum():.2f} {unit} extracted")
    lines.append(f"capacitance ratio to OpenRCX over nets of {SPREAD_MIN_FF:g} fF or more (10th / median / 90th): "
                 f"{spread(base[:, 0], target[:, 0])} estimated, {spread(fitted[:, 0], target[:, 0])} fitted")
    print("\n".join(lines))

    # Write the table
    design = os.path.basename(args.database)
    with open(args.table, "w") as out:
        out.write("# Layer RC factors of the global route estimate against OpenRCX\n")
        out.write(f"# Generated by flow/kit/fit_layer_rc.py at commit {commit()} from {design} and its OpenRCX "
                  f"extraction. Do not edit.\n")
        for line in lines:
            out.write(f"# {line}\n")
        out.write("name\tkind\tcapacitance_factor\tresistance_factor\n")
        for name in names:
            if name in factors:
                capacitance, resistance = factors[name]
                shown = "-" if kinds[name] == "via" else f"{capacitance or 1.0:.4f}"
                out.write(f"{name}\t{kinds[name]}\t{shown}\t{resistance or 1.0:.4f}\n")
    say(f"wrote {args.table}")


if __name__ == "__main__":
    main()
