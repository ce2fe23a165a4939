# repair on the routed block
# Extracted parasitics can leave a few hold or load misses that the estimates
# before routing did not show. They are repaired here on the routed database.
# Only new and resized cells move, and only nets whose pins changed are routed
# again. The stage ends with diodes by the kit's antenna ratio with a margin
# (flow/common/antenna_margin.tcl), with the SRAM pins' own ratios added.
source $::env(FE_FLOW)/load_corners.tcl
source $::env(FE_FLOW)/../common/antenna_margin.tcl
read_db $::env(FE_RESULTS)/5_route.odb
read_sdc $::env(FE_RESULTS)/5_route.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_corners {label spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "%s: %s %s worst slack %.3f tns %.3f" $label $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the pins of a net, and where their cells stand
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set ::env(FE_ODB) $::env(FE_RESULTS)/5_route.odb
set ::env(FE_SPEF) $::env(FE_RESULTS)/5_route_eco.spef
exec openroad -no_init -exit $::env(FE_FLOW)/extract.tcl >@ stdout 2>@ stderr
report_corners before $::env(FE_SPEF)

set masters {}
set pins_before {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# loads and hold
# Sign-off times the slow corner with 12% more wire capacitance than this
# extraction, and the fast corner with 12% less.
remove_fillers
global_route -start_incremental
repair_design -cap_margin 15
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

# new and resized cells to legal sites
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the changed nets
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $changed nets to route"
global_route -end_incremental

set route_args [list -output_drc $::env(FE_REPORTS)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {$changed} {
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}

# diodes by the kit's ratio with a margin (flow/common/antenna_margin.tcl)
set antenna_diodes [antenna_margin eco $::env(FE_MACRO_HALO) $::env(FE_REPORTS) $::env(FE_WORK) {
  detailed_route {*}$route_args
}]
puts "eco: $antenna_diodes antenna diodes added"

filler_placement sg13g2_fill_*
global_connect
check_placement -verbose
check_antennas -report_file $::env(FE_REPORTS)/6_0_eco_antennas.log
write_db $::env(FE_RESULTS)/6_1_fill.odb
file copy -force $::env(FE_RESULTS)/5_route.sdc $::env(FE_RESULTS)/6_1_fill.sdc

set ::env(FE_ODB) $::env(FE_RESULTS)/6_1_fill.odb
set ::env(FE_SPEF) $::env(FE_RESULTS)/6_1_fill_eco.spef
exec openroad -no_init -exit $::env(FE_FLOW)/extract.tcl >@ stdout 2>@ stderr
report_corners after $::env(FE_SPEF)
