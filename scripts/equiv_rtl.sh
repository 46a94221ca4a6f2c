#!/bin/bash
# Sequential equivalence of the tracker bank and the ACS against an earlier
# commit's RTL, by yosys equiv_make, equiv_simple and equiv_induct.
#
#   bash scripts/equiv_rtl.sh BASE [WORK]
#
# The ACS of BASE is compared with L taken as 2 exactly when no step is in the
# update stage (acs_l == 1 read as !upd_valid), the relation that the ACS
# asserts on every step; the present ACS reads upd_valid there. The run fails
# on any unproven point, a yosys error or a missing input.
set -euo pipefail
base=${1:?base commit}
work=${2:-build/equiv_rtl}
root=$(git rev-parse --show-toplevel)
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
git -C "$root" show "$base:rtl/tracker_bank.sv" | sed 's/^module tracker_bank$/module tracker_bank_base/' > "$work/tracker_bank_base.sv"
git -C "$root" show "$base:rtl/acs.sv" | sed -e 's/^module acs$/module acs_base/' \
  -e "s/(acs_l == 2'd1)/(!upd_valid)/" > "$work/acs_base.sv"
grep -q '^module tracker_bank_base$' "$work/tracker_bank_base.sv" || { echo "FAIL: no tracker_bank in $base"; exit 1; }
grep -q '^module acs_base$' "$work/acs_base.sv" || { echo "FAIL: no acs in $base"; exit 1; }

status=0
for pair in "tracker_bank_base tracker_bank rtl/tracker_bank.sv" "acs_base acs rtl/acs.sv"; do
  set -- $pair
  cat > "$work/$2.ys" <<SCRIPT
read_slang --ignore-assertions $root/rtl/mlsd_pkg.sv $work/$1.sv $root/$3 --top $1 --top $2
proc
opt_clean
design -save all
hierarchy -top $1
flatten
rename $1 gold
design -stash gold
design -load all
hierarchy -top $2
flatten
rename $2 gate
design -stash gate
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $work/$2.status equiv_status
equiv_status -assert
SCRIPT
  if yosys -q -l "$work/$2.log" "$work/$2.ys" > /dev/null 2>&1; then
    echo "PASS $2: $(grep -o 'Found [0-9]* \$equiv cells' "$work/$2.status" | grep -o '[0-9]*') points proven equal to $base"
  else
    echo "FAIL $2: $(grep -o 'Of those cells.*' "$work/$2.status" 2>/dev/null || tail -1 "$work/$2.log")"
    status=1
  fi
done
exit $status
