#!/usr/bin/env bash
# Unit tests of the top-level RTL
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${OUT:-build/unit/top}
jobs=${JOBS:-4}
mkdir -p "$out"
pdk=${PDK_ROOT:-/opt/pdk}
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
top_files="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/pixel_input.sv rtl/packet_decoder.sv
           rtl/stream_broadcast.sv rtl/tile_clock_control.sv rtl/read_channel.sv
           rtl/read_router.sv rtl/status.sv rtl/moorhen_hist.sv rtl/clock_gate.sv"
flags="--binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN"
passed=0
failed=0

# Record one result from the closing line of a log
record() {
    local name=$1 log=$2
    if grep -q "PASS$" "$log" && ! grep -q "FAIL$" "$log"; then
        echo "top unit: $name passed"
        passed=$((passed + 1))
    else
        echo "top unit: $name FAILED (see $log)"
        failed=$((failed + 1))
    fi
}

# Build and run the packet decoder test
echo "top unit: building packet_decoder_tb"
if verilator $flags --top-module packet_decoder_tb -Mdir "$out/decoder" -o sim \
    rtl/packet_decoder.sv rtl/clock_gate.sv tests/unit/tile/sg13g2_slgcp_1.sv \
    tests/unit/top/packet_decoder_tb.sv > "$out/decoder_build.log" 2>&1; then
    "$out/decoder/sim" > "$out/decoder.log" 2>&1
    cat "$out/decoder.log"
else
    echo "build failed" > "$out/decoder.log"
fi
record packet_decoder "$out/decoder.log"

# Build the top with the tile stand-in and run each test
echo "top unit: building top_stand_in_tb"
if verilator $flags --top-module top_stand_in_tb -Mdir "$out/top" -o sim -Itests/unit/top \
    $top_files tests/unit/tile/sg13g2_slgcp_1.sv tests/unit/top/hist_tile_stand_in.sv \
    tests/unit/top/top_stand_in_tb.sv > "$out/top_build.log" 2>&1; then
    built=1
else
    built=0
fi
for run in "boundary 1234" "gating 1234" "gating 9100" "irq 1234" "irq 15001" \
           "reset 1234" "reset 7777" "reset 15001"; do
    set -- $run
    log="$out/top_$1_$2.log"
    if [ "$built" = 1 ]; then
        timeout 1200 "$out/top/sim" +test=$1 +mcu_phase=$2 > "$log" 2>&1
        grep -E "^(top_stand_in_tb|ERROR)" "$log" | head -40
    else
        echo "build failed" > "$log"
    fi
    record "$1 at mcu phase $2 ps" "$log"
done

# Smoke test with the real tile and the kit SRAM model
echo "top unit: building top_real_tile_smoke_tb"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if verilator $flags --top-module top_real_tile_smoke_tb -Mdir "$out/smoke" -o sim \
    $files tests/unit/tile/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/unit/top/top_real_tile_smoke_tb.sv > "$out/smoke_build.log" 2>&1; then
    timeout 1200 "$out/smoke/sim" > "$out/smoke.log" 2>&1
    grep -E "^(smoke|ERROR)" "$out/smoke.log" | head -40
else
    echo "build failed" > "$out/smoke.log"
fi
record "real tile smoke" "$out/smoke.log"

# Synthesize the top with the tile as a black box
echo "top unit: synthesizing moorhen_hist"
lib=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if yosys -q -l "$out/synth.log" -p "read_liberty -lib $lib;
    read_slang $(echo $top_files) tests/unit/top/hist_tile_blackbox.sv --top moorhen_hist;
    synth -top moorhen_hist -flatten; dfflibmap -liberty $lib; abc -liberty $lib; opt_clean;
    stat -liberty $lib; check -assert" > /dev/null 2>&1; then
    cells=$(awk '/ cells$/ {count=$1} /hist_tile$/ {tiles=$1} END {print count - tiles}' "$out/synth.log")
    echo "top unit: synthesis PASS, $cells standard cells in the top (tiles excluded)"
    passed=$((passed + 1))
else
    echo "top unit: synthesis FAILED (see $out/synth.log)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
