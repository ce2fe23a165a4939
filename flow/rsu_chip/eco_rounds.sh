#!/bin/sh
# the ECO's rounds on the routed top, in order (flow/rsu_chip/eco.tcl)
# A functional round and a shift round repair setup, hold and loads; two last
# rounds, shift and then functional, repair what their changes left with every
# unchanged cell held in place. Each round writes 6_1_fill.odb, which the
# next one reads. make passes CHIP_FLOW, FLOW_HOME, CHIP_RESULTS, CHIP_REPORTS,
# CHIP_FE_VIEWS, CHIP_WORK, CHIP_CPUS and CHIP_THREADS.
set -e
round() {
  CHIP_ECO_MODE=$1 CHIP_ECO_ROUND=$2 CHIP_ECO_HOLD_CELLS=$3 CHIP_ECO_FROM=$4 CHIP_ECO_SDC=$5 \
    taskset -c "$CHIP_CPUS" openroad -no_init -exit -threads "$CHIP_THREADS" flow/rsu_chip/eco.tcl \
    > "$CHIP_WORK/eco_$2.log"
}
round func func 0 5_route.odb "$CHIP_RESULTS/5_route.sdc"
round shift shift 0 6_1_fill.odb constraints/rsu_chip_shift.sdc
round shift shift_held 1 6_1_fill.odb constraints/rsu_chip_shift.sdc
round func func_held 1 6_1_fill.odb "$CHIP_RESULTS/5_route.sdc"
