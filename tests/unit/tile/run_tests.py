#!/usr/bin/env python3
"""Tile unit tests on Verilator."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
SRAM_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BANK_FILES = ["rtl/clock_gate.sv", "rtl/sram_2p_256x32.sv", "rtl/bank_update.sv"]
TILE_FILES = BANK_FILES + [
    "rtl/tile_config.sv", "rtl/color_matrix.sv", "rtl/window_match.sv", "rtl/bin_map.sv",
    "rtl/read_sum.sv", "rtl/tile_control.sv", "rtl/hist_tile.sv",
]

# Broken forwards that the bank test must catch
MUTANTS = [
    ("no newest forward", "base_value = sum_value;", "base_value = data_value;"),
    ("older forwards swapped", "issue_hit_middle ? sum_value : written_value", "issue_hit_middle ? written_value : sum_value"),
    ("read kept on a hit", "(update_valid && !(hit_newest || hit_middle || hit_oldest))", "update_valid"),
    ("oldest update not compared", "assign hit_oldest = sum_valid && (sum_bin == update_bin);", "assign hit_oldest = 1'b0;"),
]


def sram_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL: PDK_ROOT is not set")
    paths = [Path(pdk) / model for model in SRAM_MODELS]
    for path in paths:
        if not path.is_file():
            sys.exit(f"FAIL: missing SRAM model {path}")
    return [str(path) for path in paths]


def build(work, top, sources, parameters=()):
    work.mkdir(parents=True, exist_ok=True)
    waivers = work / "waivers.vlt"
    waivers.write_text('`verilator_config\nlint_off -file "' + os.environ["PDK_ROOT"] + '/*"\n')
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", top, "--Mdir", str(work)]
    command += [f"-G{name}={value}" for name, value in parameters]
    command += [str(waivers)] + [str(source) for source in sources] + sram_models()
    log = work / "build.log"
    with log.open("w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        return None
    return work / f"V{top}"


def run(binary, arguments, log, echo=True):
    result = subprocess.run([str(binary)] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    log.write_text(output)
    verdict = [line for line in output.splitlines() if line.startswith(("PASS:", "FAIL:"))]
    if echo:
        for line in output.splitlines():
            if not line.startswith("- "):
                print("  " + line)
    passed = result.returncode == 0 and len(verdict) == 1 and verdict[0].startswith("PASS:")
    return passed


def bank_test(out, seed):
    print(f"bank_update test (seed {seed})")
    binary = build(out / "bank", "bank_update_tb", [HERE / "bank_update_tb.sv", HERE / "sg13g2_slgcp_1.sv"]
                   + [ROOT / name for name in BANK_FILES])
    if binary is None:
        return False
    return run(binary, [f"+seed={seed}"], out / "bank" / "run.log")


def mutant_test(out, seed):
    caught = 0
    original = (ROOT / "rtl/bank_update.sv").read_text()
    for index, (name, before, after) in enumerate(MUTANTS):
        if before not in original:
            print(f"  mutant '{name}': pattern not found")
            continue
        work = out / f"mutant{index}"
        work.mkdir(parents=True, exist_ok=True)
        mutant = work / "bank_update.sv"
        mutant.write_text(original.replace(before, after, 1))
        sources = [HERE / "bank_update_tb.sv", HERE / "sg13g2_slgcp_1.sv", ROOT / "rtl/clock_gate.sv",
                   ROOT / "rtl/sram_2p_256x32.sv", mutant]
        binary = build(work, "bank_update_tb", sources)
        if binary is None:
            print(f"  mutant '{name}': build failed")
            continue
        passed = run(binary, [f"+seed={seed}"], work / "run.log", echo=False)
        print(f"  mutant '{name}': {'survived' if passed else 'caught'}")
        caught += 0 if passed else 1
    print(f"{caught} of {len(MUTANTS)} broken forwards caught")
    return caught == len(MUTANTS)


def build_icarus(work, top, sources, parameters=()):
    work.mkdir(parents=True, exist_ok=True)
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(binary)]
    command += [f"-P{top}.{name}={value}" for name, value in parameters]
    command += [str(source) for source in sources] + sram_models()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build_icarus.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return binary


def tile_test(out, windows, seed):
    print(f"hist_tile test, WINDOWS={windows} (seed {seed})")
    work = out / f"tile_w{windows}"
    stimulus = work / "stimulus.txt"
    generator = subprocess.run([sys.executable, str(HERE / "tile_reference.py"), "--windows", str(windows),
                                "--seed", str(seed), "--out", str(stimulus)], capture_output=True, text=True)
    print("\n".join("  " + line for line in generator.stdout.splitlines()))
    if generator.returncode != 0:
        print(generator.stderr)
        return False
    sources = [HERE / "hist_tile_tb.sv", HERE / "sg13g2_slgcp_1.sv"] + [ROOT / name for name in TILE_FILES]
    binary = build(work, "hist_tile_tb", sources, [("WINDOWS", windows)])
    if binary is None:
        return False
    passed = run(binary, [f"+stimulus={stimulus}"], work / "run.log")

    # Repeat on Icarus, whose four-state values show unknowns after reset
    print(f"hist_tile test, WINDOWS={windows}, Icarus")
    if shutil.which("vvp") is None:
        print("  FAIL: Icarus not found")
        return False
    vvp = build_icarus(work, "hist_tile_tb", sources, [("WINDOWS", windows)])
    if vvp is None:
        return False
    result = subprocess.run(["vvp", "-n", str(vvp), f"+stimulus={stimulus}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    (work / "run_icarus.log").write_text(result.stdout + result.stderr)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS:", "FAIL:"))]
    print("\n".join("  " + line for line in verdict) or "  FAIL: no verdict from Icarus")
    return passed and result.returncode == 0 and len(verdict) == 1 and verdict[0].startswith("PASS:")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build/unit/tile")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=["bank", "mutants", "tile"], action="append")
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        sys.exit("FAIL: verilator not found")
    selected = args.only or ["bank", "mutants", "tile"]

    results = []
    if "bank" in selected:
        results.append(("bank_update", bank_test(args.out, args.seed)))
    if "mutants" in selected:
        print("bank_update test against broken forwards")
        results.append(("broken forwards caught", mutant_test(args.out, args.seed)))
    if "tile" in selected:
        for windows in (4, 2):
            results.append((f"hist_tile WINDOWS={windows}", tile_test(args.out, windows, args.seed)))

    passed = sum(1 for _, ok in results if ok)
    for name, ok in results:
        print(f"{'pass' if ok else 'FAIL'}  {name}")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
