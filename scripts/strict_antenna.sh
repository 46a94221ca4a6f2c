#!/usr/bin/env bash
set -euo pipefail
gds=$1 work=$2 report=$3
# klayout reads a relative report path from the GDS's folder
gds=$(realpath -m "$gds") work=$(realpath -m "$work")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $gds ]] || { echo "strict antenna: no GDS $gds"; exit 1; }
[[ -f $deck_dir/antenna.drc ]] || { echo "strict antenna: no deck $deck_dir/antenna.drc"; exit 1; }
command -v klayout >/dev/null || { echo "strict antenna: klayout is missing"; exit 1; }
mkdir -p "$work"

# STRICT DECK
# The stricter deck of sign-off's closing notes, in which a driver that only a
# higher metal joins no longer counts as a diode. The copy is made in WORK from
# the installed deck and is not kept in the repository.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
# Each substitution must have taken, or the copy is the kit's deck
for pattern in '"d" => diode' 'area(d) > 0.16 ? 0 :' "script_dir = '$deck_dir'"; do
  grep -qF "$pattern" "$work/strict.drc" || { echo "strict antenna: deck edit did not take: $pattern"; exit 1; }
done

# RUN AND COUNT
rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="${DESIGN:-mlsd}" -rd report="$work/antenna.lyrdb" \
  > "$work/klayout.log" 2>&1 || { tail -5 "$work/klayout.log"; echo "strict antenna: klayout failed"; exit 1; }
python3 "$(dirname "$0")/strict_antenna.py" "$work/antenna.lyrdb" --report "$report"
