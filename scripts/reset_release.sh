#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/reset_release}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

iverilog -g2012 -o "$out/sim" -s reset_release_tb -DFUNCTIONAL \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  $files tb/reset_release_tb.sv 2>&1 | tee "$out/compile.log"
timeout 600 vvp -n "$out/sim" | tee "$out/run.log"
grep -q "^RESET RELEASE PASS" "$out/run.log"
