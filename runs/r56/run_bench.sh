#!/usr/bin/env bash
# Run R56: the top-level bench's 11 runs on the RTL, as committed or with the
# read channel's one-line fault of run R56's record applied to a copy.
#   runs/r56/run_bench.sh clean     the RTL as committed
#   runs/r56/run_bench.sh fault     rtl/read_channel.sv line 75, '||' made '&&'
# Output: build/r56/NAME (a copy of the tracked files, the Verilator build and
# one log per run). Prints each run's verdict and its return figure.
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?clean or fault}
out=$repo/build/r56/$name
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$out"
mkdir -p "$out/src" "$out/logs"
(cd "$repo" && git ls-files -z | xargs -0 tar -c) | tar -x -C "$out/src"
cd "$out/src"
if [ "$name" = fault ]; then
    python3 - <<'PY'
path = "rtl/read_channel.sv"
lines = open(path).read().split("\n")
old = "|| (state == RESPOND && (!mcu_rsp_valid || mcu_rsp_ready) && !response_seen);"
if old not in lines[74]:
    raise SystemExit("line 75 of rtl/read_channel.sv is not the line to change")
lines[74] = lines[74].replace("(!mcu_rsp_valid || mcu_rsp_ready)", "(!mcu_rsp_valid && mcu_rsp_ready)")
open(path, "w").write("\n".join(lines))
print("fault applied:", lines[74].strip())
PY
fi
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module moorhen_hist_tb -Mdir "$out/obj" -o sim $files \
    tests/unit/tile/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1
seed=0
for test in workload idle bins readout packets frames resets_pix resets_mcu resets_both random1 random2; do
    seed=$((seed + 1))
    "$out/obj/sim" +test=$test +seed=$seed +period_ns=7.272 > "$out/logs/$test.log" 2>&1 || true
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/logs/$test.log" | tail -1)
    verdict=${verdict:-BENCH NO VERDICT}
    first=$(grep -m1 '^ERROR' "$out/logs/$test.log" || true)
    figure=$(grep 'responses taken and judged' "$out/logs/$test.log" || true)
    printf '%-12s %s | %s | %s\n' "$test" "$verdict" "${figure:-no return figure}" "${first:-no error}"
done
