# delay cells on the hold misses that the ECO rounds leave
# On rsu_chip route 14 every shift round ended with the time_tick pad's path
# into u_timebase.u_tick_sync.first at -0.127 ns of hold at the slow corner:
# repair_timing -hold reported it mended by its estimates, but no cell reached
# that path. Each endpoint still short of the hold margin in the mode given
# gets one delay cell ahead of its pin, where its setup slack in that mode
# keeps 1 ns beyond the cell. The stage runs twice, the second time on its
# own result: on route 14 the delay cells and new routes on the reset pad's
# net left the host reset synchronizer's removal check, which was not edited,
# at -0.037 ns against +0.048 ns before. CHIP_DELAY_SDC names the mode's
# constraints, CHIP_DELAY_FROM the database read and CHIP_DELAY_PASS the pass.
source $::env(CHIP_FLOW)/load_corners.tcl
source $::env(CHIP_FLOW)/gcell_rows.tcl
source $::env(CHIP_FLOW)/../common/antenna_margin.tcl
read_db $::env(CHIP_RESULTS)/$::env(CHIP_DELAY_FROM)
read_sdc $::env(CHIP_DELAY_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pass $::env(CHIP_DELAY_PASS)

# extracted parasitics, scaled as the sign-off scales them
set ::env(CHIP_ODB) $::env(CHIP_RESULTS)/$::env(CHIP_DELAY_FROM)
set ::env(CHIP_SPEF) $::env(CHIP_RESULTS)/eco_delay_$pass.spef
exec openroad -no_init -exit $::env(CHIP_FLOW)/extract.tcl >@ stdout 2>@ stderr
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled [file rootname $::env(CHIP_SPEF)]_$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $factor PF/" $::env(CHIP_SPEF) > $scaled
  read_spef -corner $corner $scaled
}

# endpoints short of hold
set hold_margin 0.03
set cell_delay 0.8
set ends {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set name [get_full_name [$path pin]]
    if {[lsearch -exact $ends $name] < 0} {
      lappend ends $name
      puts [format "delay: %s hold slack %.3f ns at %s" $name [sta::time_sta_ui [$path slack]] $corner]
    }
  }
}

set pins_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] 1
}

remove_fillers
global_route -start_incremental
set index 0
foreach name $ends {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < 1.0 + $cell_delay} {
    puts "delay: $name left alone, setup slack $setup ns"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_delay_${pass}_$index -net_name hold_delay_net_${pass}_$index
  puts "delay: hold_delay_${pass}_$index ahead of $name, setup slack $setup ns"
  incr index
}

# new cells to legal sites, every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [lsort $pins]} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "delay: $index cells added, $changed nets to route"

# routes and antennas of the changed nets
# A trial of this stage on route 14's shift-round database left the pad net
# into the new delay cell at a cumulative ratio of 210.9 on Metal3 and Metal4,
# so the router's antenna repair and the ECO rounds' margin step follow.
global_route -end_incremental
set route_args [list -output_drc $::env(CHIP_REPORTS)/6_0_eco_delay_${pass}_drc.rpt -droute_end_iter 64 -verbose 1]
if {$changed} {
  set_gcell_rows $block 1
  detailed_route {*}$route_args
  set_gcell_rows $block 0
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    repair_antennas
    set_gcell_rows $block 1
    detailed_route {*}$route_args
    set_gcell_rows $block 0
    incr rounds
  }
}

# diodes by the kit's ratio with a margin (flow/common/antenna_margin.tcl)
set antenna_diodes [antenna_margin eco_delay_$pass $::env(CHIP_MACRO_HALO) $::env(CHIP_REPORTS) $::env(CHIP_WORK) {
  set_gcell_rows $block 1
  detailed_route {*}$route_args
  set_gcell_rows $block 0
}]
puts "delay: $antenna_diodes antenna diodes added"

filler_placement sg13g2_fill_*
global_connect
check_placement -verbose
check_antennas -report_file $::env(CHIP_REPORTS)/6_0_eco_delay_${pass}_antennas.log
write_db $::env(CHIP_RESULTS)/6_1_fill.odb
