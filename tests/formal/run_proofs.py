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

# Proof file, task, time limit, solvers and the assertion that the broken copy must fail
BROKEN_TASKS = [
    ("bank_update.sby", "induction_broken", 1200, 2, "harness.count_written"),
]

# RTL line and the line that replaces it in the broken copy
MUTATIONS = {
    "bank_update_wrong_forward.sv": (
        "rtl/bank_update.sv",
        "forward_value <= issue_hit_middle ? sum_value : written_value;",
        "forward_value <= issue_hit_middle ? written_value : sum_value;",
    ),
}


def run_sby(out, proof, task, limit):
    work = out / f"{Path(proof).stem}_{task}"
    started = time.monotonic()
    print(f"{proof} {task}: running (limit {limit} s)", flush=True)

    # Run sby in its own process group, so a time-out also stops its solvers
    process = subprocess.Popen(["sby", "-f", "-d", str(work), proof, task], cwd=HERE,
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
    (out / f"{Path(proof).stem}_{task}.log").write_text(output)
    summary = [line.split("summary: ", 1)[1] for line in output.splitlines() if "summary: " in line]
    return output, returncode, summary, time.monotonic() - started


def run_task(out, proof, task, limit):
    output, returncode, summary, elapsed = run_sby(out, proof, task, limit)
    passed = returncode == 0 and any("DONE (PASS" in line for line in output.splitlines())
    report = [f"  {line}" for line in summary if "Elapsed" not in line]
    report.append(f"{proof} {task}: {'pass' if passed else 'FAIL'} after {elapsed:.0f} s")
    print("\n".join(report), flush=True)
    return passed


def check_mutation(copy):
    source, original, broken = MUTATIONS[copy]
    rtl = [line for line in (ROOT / source).read_text().splitlines() if not line.strip().startswith("//")]
    mutant = [line for line in (HERE / copy).read_text().splitlines() if not line.strip().startswith("//")]
    changed = [(old.strip(), new.strip()) for old, new in zip(rtl, mutant) if old != new]
    if len(rtl) != len(mutant) or changed != [(original, broken)]:
        print(f"{copy}: FAIL, differs from {source} in more than the swapped forward", flush=True)
        return False
    print(f"{copy}: one line off {source}", flush=True)
    return True


def run_broken(out, proof, task, limit, expected):
    # Count the task as caught only on a failed base case of the harness assertion,
    # because an undecided or timed-out run says nothing about the copy.
    output, returncode, summary, elapsed = run_sby(out, proof, task, limit)
    failed = [line for line in summary if "failed assertion" in line]
    caught = (returncode == 2 and any("DONE (FAIL" in line for line in output.splitlines())
              and any(expected in line and " step " in line for line in failed))
    report = [f"  {line}" for line in failed[:6]]
    report.append(f"{proof} {task}: {'pass, failed as expected' if caught else 'FAIL, not caught'}"
                  f" after {elapsed:.0f} s")
    print("\n".join(report), flush=True)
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
        for copy in MUTATIONS:
            results.append((copy, check_mutation(copy)))
        jobs = [(f"{proof} {task}", solvers, run_broken, (out, proof, task, limit, expected))
                for proof, task, limit, solvers, expected in BROKEN_TASKS if selected(proof, task)]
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
