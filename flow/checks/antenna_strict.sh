#!/bin/sh
# usage: antenna_strict.sh GDS TOPCELL FOLDER
# The kit's antenna deck with a gate counted as protected on a layer only
# where over 0.16 um2 of diffusion joins it through that layer and the ones
# below. The kit's deck as shipped looks for diffusion on the finished net,
# so it also passes a gate whose driver only a higher metal joins; sign-off's
# antenna check reads the router's view, which leaves out the SRAM pins' own
# ratios and has no antenna values at the front ends' pins. The deck is
# derived from the kit's at run time (no copy of it is kept here);
# flow/checks/antenna_report.py reads its report and fails on any gate over
# the kit's ratio.
set -e
gds=$1
top=$2
folder=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "FAIL antenna, strict deck: no layout $gds"; exit 2; }
[ -f "$deck_dir/antenna.drc" ] || { echo "FAIL antenna, strict deck: no kit deck in $deck_dir"; exit 2; }
mkdir -p "$folder"
# klayout writes a relative report path beside the deck, not in the working folder
folder=$(cd "$folder" && pwd)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$folder/antenna_strict.drc"
# each substitution must have taken, or the deck is the kit's own
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF "$pattern" "$folder/antenna_strict.drc" || { echo "FAIL antenna, strict deck: derivation missed: $pattern"; exit 2; }
done
rm -f "$folder/antenna_strict.lyrdb"
klayout -b -r "$folder/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$folder/antenna_strict.lyrdb" > "$folder/antenna_strict_klayout.log" 2>&1 \
  || { echo "FAIL antenna, strict deck: klayout stopped (see $folder/antenna_strict_klayout.log)"; exit 2; }
python3 "$(dirname "$0")/antenna_report.py" "$folder/antenna_strict.lyrdb"
