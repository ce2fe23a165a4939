#!/bin/sh
# usage: wide_space.sh GDS TOPCELL FOLDER
# The kit's recommended TopMetal2 space beside wide lines (TM2.bR) on a
# layout. The sign-off's DRC runs the kit's form of the rule, which gives no
# marker between two wide lines; flow/checks/wide_space.drc holds the rule
# without that gap and flow/checks/drc_markers.py reads its report.
gds=$1
top=$2
folder=$3
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
[ -f "$gds" ] || { echo "FAIL wide-line space: no layout $gds"; exit 2; }
[ -f "$rules" ] || { echo "FAIL wide-line space: no kit rule table $rules"; exit 2; }
mkdir -p "$folder" || exit 2
folder=$(cd "$folder" && pwd)
rm -f "$folder/wide_space.lyrdb"
klayout -b -r "$(dirname "$0")/wide_space.drc" -rd input="$gds" -rd topcell="$top" -rd rules="$rules" \
  -rd report="$folder/wide_space.lyrdb" -rd threads="${WIDE_SPACE_THREADS:-4}" > "$folder/wide_space_klayout.log" 2>&1 \
  || { echo "FAIL wide-line space: klayout stopped (see $folder/wide_space_klayout.log)"; exit 2; }
# the deck's figures of what it read; a layout without TopMetal2 has not been checked
area=$(sed -n 's/^FIGURE topmetal2_area_um2 //p' "$folder/wide_space_klayout.log")
wide=$(sed -n 's/^FIGURE wide_area_um2 //p' "$folder/wide_space_klayout.log")
[ -n "$area" ] && [ -n "$wide" ] || { echo "FAIL wide-line space: no area figures in $folder/wide_space_klayout.log"; exit 2; }
echo "FIGURE topmetal2_area_um2 $area"
echo "FIGURE wide_area_um2 $wide"
python3 -c "import sys; sys.exit(0 if float(sys.argv[1]) > 0 else 1)" "$area" \
  || { echo "FAIL wide-line space: no TopMetal2 (134/0) in $gds"; exit 2; }
python3 "$(dirname "$0")/drc_markers.py" "$folder/wide_space.lyrdb" TM2.bR "wide-line space"
