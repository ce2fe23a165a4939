# targets
set max_utilization 0.65
set halo_um 40.0
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set top_signal_layer Metal5
set supply_layer TopMetal1
set west_ports {adc_data}
set scan_ports {scan_in scan_out scan_en}
set gate_test_port test_mode

# the flow's settings, from the variables file that ORFS writes
if {[info exists ::env(CHECK_VARS)]} {
  set file [open $::env(CHECK_VARS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set env\((MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|MACRO_PLACE_HALO|PLACE_DENSITY)\) "(.*)"$} $line -> name value]} {
      set ::env($name) $value
    }
  }
  close $file
}
read_db $::env(CHECK_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc judge {ok what} {
  global misses
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "MISS  $what"
    incr misses
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}

# utilization of the logic rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / $row_area}]
judge [expr {$utilization <= $max_utilization}] \
  "utilization of the rows [format %.1f [expr {100 * $utilization}]]% (at most [expr {100 * $max_utilization}]%)"
if {[info exists ::env(PLACE_DENSITY)]} {
  judge [expr {$utilization <= $::env(PLACE_DENSITY)}] \
    "utilization within the flow's PLACE_DENSITY $::env(PLACE_DENSITY)"
}

# memory orientation and edge
judge [expr {[llength $macros] == 1}] "one memory macro ([llength $macros])"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  judge [expr {[$macro getOrient] eq "R0"}] "$name orientation [$macro getOrient] (R0)"
  judge [expr {abs([$box yMax] - [$core yMax]) <= $dbu}] \
    "$name top edge [um [$box yMax]] at the core's north edge [um [$core yMax]]"
  judge [expr {[$macro getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] "$name fixed ([$macro getPlacementStatus])"
  set away 0
  foreach iterm [$macro getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [[$iterm getBBox] yMin] > [$box yMin] + $dbu} {
      incr away
    }
  }
  judge [expr {$away == 0}] "$name signal pins on its south edge, facing the logic ($away elsewhere)"
}

# keep-out around the memory
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  lassign $::env(MACRO_PLACE_HALO) flow_halo_x flow_halo_y
  judge [expr {$flow_halo_x >= $halo_um && $flow_halo_y >= $halo_um}] \
    "flow halo $::env(MACRO_PLACE_HALO) (at least $halo_um)"
}
set halo [expr {round($halo_um * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set inside 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr inside
    }
  }
  judge [expr {$inside == 0}] "no cell within $halo_um um of [$macro getName] ($inside inside)"
  set crossing 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x1 && [$rbox xMin] < $x2 && [$rbox yMax] > $y1 && [$rbox yMin] < $y2} {
      incr crossing
    }
  }
  judge [expr {$crossing == 0}] "no row within the halo ($crossing)"
}

# pin sides and layers
set halo_floor [$core yMax]
foreach macro $macros {
  set halo_floor [expr {min($halo_floor, [[$macro getBBox] yMin] - $halo)}]
}
set wrong_side {}
set wrong_layer {}
set unplaced {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          lappend wrong_layer "$name $layer"
        }
        continue
      }
      if {$layer ni $signal_layers} {
        lappend wrong_layer "$name $layer"
      }
      set base [regsub {\[.*} $name {}]
      if {$base in $west_ports} {
        set ok [expr {[$shape xMin] == [$die xMin]}]
      } else {
        set ok [expr {[$shape xMax] == [$die xMax] && [$shape yMax] <= $halo_floor}]
      }
      if {!$ok} {
        lappend wrong_side $name
      }
    }
  }
  if {$supply} {
    incr supply_pins
  }
}
judge [expr {![llength $unplaced]}] "every port placed ([llength $unplaced] not: [lrange $unplaced 0 4])"
judge [expr {![llength $wrong_side]}] "ADC data on the west edge, the rest low on the east edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
judge [expr {![llength $wrong_layer]}] "signal pins on $signal_layers, supply pins on $supply_layer ([lrange $wrong_layer 0 4])"
judge [expr {$supply_pins >= 2}] "supply pins present ($supply_pins)"

# routing layers
foreach {variable wanted} [list MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER $top_signal_layer] {
  if {[info exists ::env($variable)]} {
    judge [expr {$::env($variable) eq $wanted}] "flow $variable $::env($variable) ($wanted)"
  } else {
    judge 0 "flow $variable set"
  }
}
set top_level [[[$block getDataBase] getTech] findLayer $top_signal_layer]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
      incr high_wires
    }
  }
}
judge [expr {$high_wires == 0}] "no signal wire above $top_signal_layer ($high_wires)"

# scan chain
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# every load behind the net, through buffers
proc fanout_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [driven_loads $current] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [output_of $inst] ne "NULL" && [[output_of $inst] getNet] ne "NULL"} {
        lappend nets [[output_of $inst] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm GATE] eq "NULL"} {
    lappend flops $inst
  }
}
set plain {}
foreach inst $flops {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
judge [expr {![llength $plain]}] "every flip-flop is a scan flip-flop ([llength $plain] not: [lrange $plain 0 2])"

proc enabled_instances {port pin} {
  set found {}
  foreach iterm [fanout_through_buffers [[[ord::get_db_block] findBTerm $port] getNet]] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend found [[$iterm getInst] getName]
    }
  }
  return [lsort -unique $found]
}

set enabled_all [enabled_instances scan_en SCE]
set enabled {}
foreach name $enabled_all {
  if {[[[$block findInst $name] getMaster] findMTerm GATE] eq "NULL"} {
    lappend enabled $name
  }
}
judge [expr {[llength $enabled] == [llength $flops]}] "scan enable reaches [llength $enabled] of [llength $flops] flip-flops"

# root gates of the RTL (u_cell) take test mode at their test enable, so that
# they are open through shift and capture; the gates that synthesis added take
# the scan enable, so that capture keeps each bank's functional enable
set root_gates {}
set added_gates {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm GATE] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"} {
    if {[string match *u_cell [$inst getName]]} {
      lappend root_gates [$inst getName]
    } else {
      lappend added_gates [$inst getName]
    }
  }
}
set tested [enabled_instances $gate_test_port SCE]
set root_tested 0
foreach name $root_gates {
  if {$name in $tested} {
    incr root_tested
  }
}
set added_enabled 0
foreach name $added_gates {
  if {$name in $enabled_all} {
    incr added_enabled
  }
}
judge [expr {[llength $root_gates] > 0 && $root_tested == [llength $root_gates]}] \
  "$gate_test_port reaches the test enable of $root_tested of [llength $root_gates] root clock gates"
judge [expr {$added_enabled == [llength $added_gates]}] \
  "scan enable reaches the test enable of $added_enabled of [llength $added_gates] added clock gates"

set visited [dict create]
set net [[$block findBTerm scan_in] getNet]
set chained 0
set latches 0
set ended 0
for {set step 0} {$step < 2 * [llength $flops] + 8} {incr step} {
  set next NULL
  foreach iterm [fanout_through_buffers $net] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] findMTerm GATE_N] ne "NULL")} {
      set next $inst
      break
    }
  }
  if {$next eq "NULL" || [dict exists $visited [$next getName]]} {
    break
  }
  dict set visited [$next getName] 1
  if {[[$next getMaster] findMTerm SCD] ne "NULL"} {
    incr chained
  } else {
    incr latches
  }
  set net [[$next findITerm Q] getNet]
  if {$net eq "NULL"} {
    break
  }
}
if {$net ne "NULL"} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out"} {
      set ended 1
    }
  }
  foreach iterm [driven_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach bterm [[[output_of $inst] getNet] getBTerms] {
        if {[$bterm getName] eq "scan_out"} {
          set ended 1
        }
      }
    }
  }
}
judge [expr {$chained == [llength $flops] && $chained > 0}] "scan chain from scan_in passes $chained of [llength $flops] flip-flops and $latches lockup latches"
judge $ended "scan chain ends on scan_out"

puts "[expr {$misses ? "FAIL" : "PASS"}]: $misses misses"
exit [expr {$misses ? 1 : 0}]
