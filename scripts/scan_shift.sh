#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/scan}
netlist=${2:-}  # written from the placed database when empty
flow=${BUILD:-build/flow}
report=$flow/reports/scan_chains.txt
order=$flow/scan_chains.txt
database=${SCAN_DATABASE:-$flow/3_3_place.odb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/response.txt" "$out/report.txt"

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

for file in "$report" "$order" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [[ -s $file ]] || fail "missing $file"
done

# NETLIST
if [[ -z $netlist ]]; then
  [[ -s $database ]] || fail "missing $database"
  netlist=$out/mlsd.v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$out/write_netlist.tcl"
  timeout 300 openroad -no_init -exit -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "openroad failed, see $out/write_netlist.log"
fi
[[ -s $netlist ]] || fail "missing $netlist"

# CELL MODELS
# The copy delays Q and Q_N of each flop and latch model by 10 ps. The kit's
# models switch Q in zero time, and a flop whose clock passes more zero-delay
# cells than its neighbour's would capture the bit that neighbour has just
# launched.
models=$out/sg13g2_stdcell_q_delay.v
sed -e 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #(0.01) (Q, int_fwire_IQ);/' \
    -e 's/^\tbuf (Q_N, int_fwire_IQN);/\tbuf #(0.01) (Q_N, int_fwire_IQN);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models"
storage=$(grep -cP '^\tbuf \(Q, int_fwire_IQ\);' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" || true)
delayed=$(grep -cF 'buf #(0.01) (Q, int_fwire_IQ);' "$models" || true)
[[ $storage -gt 0 && $storage -eq $delayed ]] ||
  fail "Q delay placed in $delayed of $storage flop and latch models"

# STIMULUS
cycles=$(python3 scripts/scan_shift.py prepare --report "$report" --stimulus "$out/stimulus.txt") ||
  fail "stimulus: $cycles"

# SIMULATION
iverilog -g2012 -o "$out/sim" -s scan_shift_tb -DFUNCTIONAL \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$models" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$netlist" tb/scan_shift_tb.sv > "$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log"; fail "iverilog failed, see $out/compile.log"; }
status=0
timeout 600 vvp -n "$out/sim" +stimulus="$out/stimulus.txt" +response="$out/response.txt" +cycles="$cycles" \
  > "$out/sim.log" 2>&1 || status=$?
[[ $status -eq 124 ]] && echo "simulation timed out after 600 s"
[[ $status -ne 0 ]] && echo "vvp exit status $status, see $out/sim.log"
grep -q "^SCAN TB DONE $cycles cycles" "$out/sim.log" || { tail -5 "$out/sim.log"; echo "simulation did not finish"; status=1; }
[[ $status -eq 0 ]] || rm -f "$out/response.txt"

# CHECK
check=0
python3 scripts/scan_shift.py check --report "$report" --order "$order" --netlist "$netlist" \
  --response "$out/response.txt" --summary "$out/report.txt" | tee "$out/check.log" || check=1
exit $check
