#!/usr/bin/env python3
"""SBY proofs of the tile counters and read sum."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# Proof file, task and time limit in seconds
TASKS = [
    ("read_sum.sby", "prove", 900),
    ("read_sum.sby", "cover", 900),
    ("bank_update.sby", "bmc", 3600),
    ("bank_update.sby", "cover", 3600),
    ("bank_update.sby", "prove", 1800),
]


def run_task(out, proof, task, limit):
    work = out / f"{Path(proof).stem}_{task}"
    started = time.monotonic()
    print(f"{proof} {task}: running (limit {limit} s)", flush=True)
    try:
        result = subprocess.run(["sby", "-f", "-d", str(work), proof, task], cwd=HERE,
                                capture_output=True, text=True, timeout=limit)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += "\ntime-out\n"
        result = None
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{Path(proof).stem}_{task}.log").write_text(output)
    summary = [line.split("summary: ", 1)[1] for line in output.splitlines() if "summary: " in line]
    for line in summary:
        if "Elapsed" not in line:
            print(f"  {line}")
    passed = result is not None and result.returncode == 0 and any("DONE (PASS" in line for line in output.splitlines())
    print(f"{proof} {task}: {'pass' if passed else 'FAIL'} after {time.monotonic() - started:.0f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build/formal")
    parser.add_argument("--only", action="append", help="proof file stem, such as read_sum")
    parser.add_argument("--task", action="append", help="sby task, such as bmc")
    args = parser.parse_args()
    if shutil.which("sby") is None:
        sys.exit("FAIL: sby not found")

    results = []
    for proof, task, limit in TASKS:
        if args.only and Path(proof).stem not in args.only:
            continue
        if args.task and task not in args.task:
            continue
        results.append((f"{proof} {task}", run_task(args.out.resolve(), proof, task, limit)))

    passed = sum(1 for _, ok in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
