#!/usr/bin/env bash
# Build the top-level probe bench with the real tiles
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$repo/build/probe}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(cd "$repo" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"
cd "$repo"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module top_probe_tb -Mdir "$out/top" -o sim \
    $files tests/unit/tile/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" runs/r52/top_probe_tb.sv
