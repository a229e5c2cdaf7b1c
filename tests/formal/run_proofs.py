#!/usr/bin/env python3
"""SBY proofs of the tile counters and read sum."""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# Proof file, task, time limit in seconds and solver processes. A k-induction
# task runs its base case and induction step as two solvers at once.
TASKS = [
    ("read_sum.sby", "prove", 900, 2),
    ("read_sum.sby", "cover", 900, 1),
    ("bank_update.sby", "bmc", 1200, 1),
    ("bank_update.sby", "cover", 1200, 1),
    ("bank_update.sby", "induction", 1200, 2),
]

# Broken bank updates that the induction task must fail. The task reads the
# committed copy, and the other mutants are made from the RTL like the
# testbench's broken forwards.
BROKEN_PROOF = ("bank_update.sby", "induction_broken", 1200, 2)
BROKEN_COPY = (
    "bank_update_wrong_forward.sv",
    "forward_value <= issue_hit_middle ? sum_value : written_value;",
    "forward_value <= issue_hit_middle ? written_value : sum_value;",
)
MUTANTS = [
    ("no newest forward", "base_value = sum_value;", "base_value = data_value;"),
    ("read kept on a hit", "(update_valid && !(hit_newest || hit_middle || hit_oldest))", "update_valid"),
    ("oldest update not compared", "assign hit_oldest = sum_valid && (sum_bin == update_bin);",
     "assign hit_oldest = 1'b0;"),
]
RTL = ROOT / "rtl/bank_update.sv"
OUTPUT_LOCK = threading.Lock()


def say(*lines):
    with OUTPUT_LOCK:
        print("\n".join(lines), flush=True)


def run_sby(out, name, label, command, limit):
    started = time.monotonic()
    say(f"{label}: running (limit {limit} s)")

    # Run sby in its own process group, so a time-out also stops its solvers
    process = subprocess.Popen(command, cwd=HERE,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit)
        returncode = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += "\ntime-out\n"
        returncode = None
    (out / f"{name}.log").write_text(output)
    summary = [line.split("summary: ", 1)[1] for line in output.splitlines() if "summary: " in line]
    return output, returncode, summary, time.monotonic() - started


def run_task(out, proof, task, limit):
    name = f"{Path(proof).stem}_{task}"
    command = ["sby", "-f", "-d", str(out / name), proof, task]
    output, returncode, summary, elapsed = run_sby(out, name, f"{proof} {task}", command, limit)
    passed = returncode == 0 and any("DONE (PASS" in line for line in output.splitlines())
    report = [f"  {line}" for line in summary if "Elapsed" not in line]
    report.append(f"{proof} {task}: {'pass' if passed else 'FAIL'} after {elapsed:.0f} s")
    say(*report)
    return passed


def check_copy():
    copy, original, broken = BROKEN_COPY
    rtl = [line for line in RTL.read_text().splitlines() if not line.strip().startswith("//")]
    mutant = [line for line in (HERE / copy).read_text().splitlines() if not line.strip().startswith("//")]
    changed = [(old.strip(), new.strip()) for old, new in zip(rtl, mutant) if old != new]
    passed = len(rtl) == len(mutant) and changed == [(original, broken)]
    say(f"{copy}: {'one line off the RTL' if passed else 'FAIL, differs from the RTL in more than the forward'}")
    return passed


def run_broken(out, index, label, mutation):
    proof, task, limit, _ = BROKEN_PROOF
    name = f"bank_update_broken{index}"
    work = out / name
    say(f"{name} ({label}): setting up")
    setup = subprocess.run(["sby", "-f", "-d", str(work), "--setup", proof, task], cwd=HERE,
                           capture_output=True, text=True)
    if setup.returncode != 0:
        say(f"{name}: FAIL, sby set-up failed", setup.stdout + setup.stderr)
        return False

    # Put the mutant in place of the committed copy
    if mutation is not None:
        before, after = mutation
        rtl = RTL.read_text()
        if rtl.count(before) != 1:
            say(f"{name}: FAIL, mutation pattern not found once in the RTL")
            return False
        (work / "src/bank_update.sv").write_text(rtl.replace(before, after))

    # Count the copy as caught only on a base-case failure of an assertion that
    # the harness or the RTL makes, because an undecided run or a failed
    # invariant alone shows no wrong count
    output, returncode, summary, elapsed = run_sby(out, name, f"{name} ({label})", ["sby", str(work)], limit)
    failed = [line.strip() for line in summary if "failed assertion" in line]
    caught = (returncode == 2 and any("DONE (FAIL" in line for line in output.splitlines())
              and any("harness." in line and " step " in line for line in failed))
    report = [f"  {line}" for line in dict.fromkeys(failed)]
    report.append(f"{name} ({label}): {'pass, proof failed as it must' if caught else 'FAIL, not caught'}"
                  f" after {elapsed:.0f} s")
    say(*report)
    return caught


class SolverSlots:
    """Start tasks in list order, each once its solvers fit in the allowed number."""

    def __init__(self, total):
        self.free = total
        self.total = total
        self.turn = 0
        self.condition = threading.Condition()

    def run(self, ticket, solvers, function, *arguments):
        needed = min(solvers, self.total)
        with self.condition:
            self.condition.wait_for(lambda: self.turn == ticket and self.free >= needed)
            self.free -= needed
            self.turn += 1
            self.condition.notify_all()
        try:
            return function(*arguments)
        finally:
            with self.condition:
                self.free += needed
                self.condition.notify_all()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build/formal")
    parser.add_argument("--only", action="append", help="proof file stem, such as read_sum")
    parser.add_argument("--task", action="append", help="sby task, such as bmc")
    parser.add_argument("--broken", action="store_true",
                        help="run the broken copies, which the proofs must fail")
    parser.add_argument("--solvers", type=int, default=2, help="solver processes at once")
    args = parser.parse_args()
    if shutil.which("sby") is None:
        sys.exit("FAIL: sby not found")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    def selected(proof, task):
        return ((not args.only or Path(proof).stem in args.only)
                and (not args.task or task in args.task))

    results = []
    if args.broken:
        results.append((BROKEN_COPY[0], check_copy()))
        broken = [("older forwards swapped", None)] + [(label, (before, after)) for label, before, after in MUTANTS]
        jobs = [(f"bank_update_broken{index}", BROKEN_PROOF[3], run_broken, (out, index, label, mutation))
                for index, (label, mutation) in enumerate(broken)]
    else:
        jobs = [(f"{proof} {task}", solvers, run_task, (out, proof, task, limit))
                for proof, task, limit, solvers in TASKS if selected(proof, task)]

    # Start the tasks in list order as solver slots come free
    slots = SolverSlots(args.solvers)
    outcomes = {}
    threads = []
    for ticket, (name, solvers, function, arguments) in enumerate(jobs):
        def work(ticket=ticket, name=name, solvers=solvers, function=function, arguments=arguments):
            outcomes[name] = slots.run(ticket, solvers, function, *arguments)
        thread = threading.Thread(target=work)
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()
    results += [(name, outcomes.get(name, False)) for name, _, _, _ in jobs]

    passed = sum(1 for _, ok in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if jobs and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
