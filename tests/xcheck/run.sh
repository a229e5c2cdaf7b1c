#!/usr/bin/env bash
# Four-state reset simulation of the top level
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
defines="${XCHECK_DEFINES:-}"

# elaborate the RTL into plain Verilog, keeping kit cells and SRAMs as instances
echo "xcheck: elaborating RTL with yosys"
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; read_slang $files --top moorhen_hist; hierarchy -top moorhen_hist; proc; opt_clean; write_verilog -noattr $out/moorhen_hist_rtl.v"

# simulate with the kit's four-state models
echo "xcheck: simulating in Icarus"
iverilog -g2012 -DFUNCTIONAL $defines -o "$out/reset_x.vvp" -s reset_x_tb \
  tests/xcheck/reset_x_tb.v "$out/moorhen_hist_rtl.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^XCHECK PASS" "$out/reset_x.log"
