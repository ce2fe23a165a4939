#!/bin/bash
# Stream the routed top, then add the seal ring and fill in its top cell.
# CHIP_RESULTS, FE_GDS, CHIP_CPUS and CHIP_ORFS come from flow/Makefile.chip.
set -e
results=$CHIP_RESULTS
kit_scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts

# front end layout
# Until the routed front end exists, its cell stays empty in the stream and
# the layout is incomplete.
allow_empty=$($CHIP_ORFS -s print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')
if [ -f "$FE_GDS" ]; then
  $CHIP_ORFS do-gds
else
  echo "gds_finish: $FE_GDS is missing, the front ends stay empty and the layout is incomplete"
  $CHIP_ORFS do-gds GDS_ALLOW_EMPTY="($allow_empty|rsu_fe)"
fi

# seal ring over the whole die
read die_width die_height < <(awk '/^DIEAREA/ {print ($7 - $3) / 1000, ($8 - $4) / 1000; exit}' \
  "$results/6_final.def")
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
taskset -c "$CHIP_CPUS" klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" \
  -rd width="$die_width" -rd height="$die_height" \
  -rd input="$results/6_final.gds" -rd output="$results/6_2_sealed.gds"

# fill
# The kit's fill takes the top metals. Its Activ and poly fill does not
# finish on a die of this size, and its metal fill leaves the front ends'
# windows under the least coverage, so those are filled in tiles by scripts
# of our own.
taskset -c "$CHIP_CPUS" klayout -n sg13g2 -zz -r "$kit_scripts/filler.py" \
  -rd output_file="$results/6_3_top_fill.gds" -rd no_activ -rd no_metal "$results/6_2_sealed.gds"
taskset -c "$CHIP_CPUS" klayout -zz -r flow/rsu_chip/fill_metal.py \
  -rd input="$results/6_3_top_fill.gds" -rd output="$results/6_3_metal_fill.gds"
taskset -c "$CHIP_CPUS" klayout -zz -r flow/rsu_chip/fill_activ.py \
  -rd input="$results/6_3_metal_fill.gds" -rd output="$results/6_4_filled.gds"
cp "$results/6_4_filled.gds" "$results/6_final.gds"
