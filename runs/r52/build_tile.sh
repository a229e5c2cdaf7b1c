#!/usr/bin/env bash
# Build the tile probe bench
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$repo/build/probe}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=""
for name in sync_2ff clock_gate sram_2p_256x32 bank_update tile_config color_matrix window_match bin_map read_sum tile_control hist_tile; do
    files="$files rtl/$name.sv"
done
mkdir -p "$out"
cd "$repo"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module tile_probe_tb -Mdir "$out/tile" -o sim \
    $files tests/unit/tile/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" runs/r52/tile_probe_tb.sv
