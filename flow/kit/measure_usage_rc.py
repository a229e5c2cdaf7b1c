#!/usr/bin/env python3
"""Coefficients of the usage-aware global route estimate, fitted on a routed level

Each net's capacitance in OpenRCX over its capacitance in the flow's estimate
is fitted, in least squares weighted by the estimate's capacitance, to

    a * outside + b * usage + d * channel + c * stub

with the features that flow/scripts/usage_rc.tcl computes from the global
route database (written by flow/kit/usage_features.tcl). The table that
--table writes is what the flow's global route session reads.
"""
import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_layer_rc import read_spef  # noqa: E402

COEFFICIENTS = ["outside", "usage", "channel", "stub"]
USAGE_BINS = [0.0, 0.6, 0.7, 0.8, 0.88, 1.01]


def say(message):
    print(f"measure_usage_rc: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_features(path):
    if not os.path.isfile(path):
        fail(f"no features {path}")
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["net"] + COEFFICIENTS + ["factor"]:
            fail(f"unexpected header in {path}: {' '.join(header)}")
        rows = {}
        for number, line in enumerate(handle, 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                fail(f"unread line {number} of {path}")
            rows[fields[0].replace("\\", "")] = [float(value) for value in fields[1:5]]
    if not rows:
        fail(f"no net in {path}")
    return rows


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no usage table {path}")
    table = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                fail(f"unparsed line in {path}: {line}")
            table[fields[0]] = float(fields[1])
    for name in COEFFICIENTS:
        if name not in table:
            fail(f"no {name} in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--features", required=True)
    parser.add_argument("--estimated-spef", required=True, help="the estimate before any usage scaling")
    parser.add_argument("--extracted-spef", required=True, help="OpenRCX at the same corner")
    parser.add_argument("--usage-low", type=float, required=True)
    parser.add_argument("--usage-high", type=float, required=True)
    parser.add_argument("--stub-high", type=float, required=True)
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--table", help="write the fitted table here")
    parser.add_argument("--source", default="", help="run that the layout came from")
    parser.add_argument("--judge", help="judge this usage table on the layout instead of fitting one")
    args = parser.parse_args()

    features = read_features(args.features)
    estimated, _ = read_spef(args.estimated_spef)
    extracted, _ = read_spef(args.extracted_spef)
    names = sorted(name for name in features if name in estimated and name in extracted and estimated[name] > 0)
    if len(names) < 0.95 * len(extracted):
        fail(f"only {len(names)} of {len(extracted)} extracted nets have features and an estimate")
    matrix = numpy.array([features[name] for name in names])
    est = numpy.array([estimated[name] for name in names])
    ext = numpy.array([extracted[name] for name in names])
    weight = numpy.sqrt(est)
    if args.judge:
        table = read_table(args.judge)
        coefficients = numpy.array([table[name] for name in COEFFICIENTS])
    else:
        coefficients = numpy.linalg.lstsq(matrix * weight[:, None], weight * ext / est, rcond=None)[0]
    factor = matrix @ coefficients

    lines = [(f"Usage table {args.judge} judged" if args.judge else "Usage-aware estimate fitted")
             + (f" on {args.source}" if args.source else ""),
             f"features {args.features}", f"estimate {args.estimated_spef}", f"OpenRCX {args.extracted_spef}",
             f"{len(names)} nets", ""]
    lines += [f"{name:8s} {value:+.4f}" for name, value in zip(COEFFICIENTS, coefficients)]
    lines.append("")
    lines.append(f"total estimate over OpenRCX: {est.sum() / ext.sum():.4f} before, {(est * factor).sum() / ext.sum():.4f} after")
    spread_before = numpy.percentile(ext / est, [10, 50, 90])
    spread_after = numpy.percentile(ext / (est * factor), [10, 50, 90])
    big = est >= 10.0
    lines.append(f"OpenRCX over estimate, nets of 10 fF and more ({int(big.sum())}), 10/50/90th percentile: "
                 + "/".join(f"{value:.3f}" for value in numpy.percentile(ext[big] / est[big], [10, 50, 90]))
                 + " before, " + "/".join(f"{value:.3f}" for value in numpy.percentile(ext[big] / (est[big] * factor[big]), [10, 50, 90]))
                 + " after")
    lines.append(f"all nets, 10/50/90th percentile: {'/'.join(f'{v:.3f}' for v in spread_before)} before, "
                 f"{'/'.join(f'{v:.3f}' for v in spread_after)} after")
    lines.append("")
    lines.append("OpenRCX over estimate by the mean usage of the net's GCells outside the channels, nets mostly outside")
    lines.append(f"{'usage':>12s} {'nets':>6s} {'before':>7s} {'after':>7s}")
    outside = matrix[:, 0] > 0.5
    usage = numpy.where(matrix[:, 0] > 0, matrix[:, 1] / numpy.maximum(matrix[:, 0], 1e-9), 0.0)
    for low, high in zip(USAGE_BINS[:-1], USAGE_BINS[1:]):
        mask = outside & (usage >= low) & (usage < high)
        if mask.sum() == 0:
            continue
        lines.append(f"{low:5.2f}-{min(high, 1.0):4.2f} {int(mask.sum()):6d} {ext[mask].sum() / est[mask].sum():7.3f} "
                     f"{ext[mask].sum() / (est[mask] * factor[mask]).sum():7.3f}")
    mask = matrix[:, 2] > 0.5
    lines.append(f"{'channels':>12s} {int(mask.sum()):6d} {ext[mask].sum() / est[mask].sum():7.3f} "
                 f"{ext[mask].sum() / (est[mask] * factor[mask]).sum():7.3f}")
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))

    if args.table and not args.judge:
        with open(args.table, "w") as handle:
            handle.write("# Usage-aware global route estimate of the level (flow/scripts/usage_rc.tcl)\n")
            handle.write("# Generated by flow/kit/measure_usage_rc.py (make update-usage-rc-top)"
                         f"{' from ' + args.source if args.source else ''}. Do not edit.\n")
            for name, value in zip(COEFFICIENTS, coefficients):
                handle.write(f"{name} {value:.4f}\n")
            handle.write(f"usage_low {args.usage_low:g}\nusage_high {args.usage_high:g}\nstub_high {args.stub_high:g}\n")
        say(f"table written to {args.table}")


if __name__ == "__main__":
    main()
