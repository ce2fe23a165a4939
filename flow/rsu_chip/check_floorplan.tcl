# Holds a placed rsu_chip and its flow settings to the plan's floorplan and
# scan targets. CHECK_ODB names the database and CHECK_VARS the flow's
# variables (ORFS 'make vars'). Exits with 1 on any miss.
set core_margin_um 355.2
set halo_um 40.0
set fe_channel_um 100.0
set fe_row_gap_um 60.0
set edge_um 1.0
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set chains 4

source [file join [file dirname [info script]] pad_plan.tcl]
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

proc near {value target} {
  global dbu edge_um
  return [expr {abs($value - $target) <= $edge_um * $dbu}]
}

# die and core
# The core keeps the pad row (140 um of bond pad and seal ring, 180 um of
# pad cell) and 35 um for the supply ring on every side.
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {round($core_margin_um * $dbu)}]
judge [expr {[$die dx] == [$die dy]}] "square die [um [$die dx]] x [um [$die dy]] um"
judge [expr {abs([$core xMin] - $margin) <= $dbu && abs([$die xMax] - [$core xMax] - $margin) <= 4 * $dbu \
  && abs([$core yMin] - $margin) <= $dbu && abs([$die yMax] - [$core yMax] - $margin) <= 4 * $dbu}] \
  "core box [um [$core dx]] x [um [$core dy]] um, $core_margin_um um inside the die"

# pads, side by side in the plan's order
set pads {north {} south {} east {} west {}}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD_* $type] || $type eq "PAD_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    dict lappend pads south [list [$box xMin] $inst]
  } elseif {[$box yMin] >= [$core yMax]} {
    dict lappend pads north [list [$box xMin] $inst]
  } elseif {[$box xMax] <= [$core xMin]} {
    dict lappend pads west [list [$box yMin] $inst]
  } else {
    dict lappend pads east [list [$box yMin] $inst]
  }
}
foreach side {south west north east} {
  set expected [dict get $::pad_order $side]
  set found {}
  foreach item [lsort -integer -index 0 [dict get $pads $side]] {
    set inst [lindex $item 1]
    set master [[$inst getMaster] getName]
    if {$master in $::pad_supplies} {
      lappend found $master
    } else {
      set net [[$inst findITerm pad] getNet]
      lappend found [expr {$net eq "NULL" ? "-" : [[lindex [$net getBTerms] 0] getName]}]
    }
  }
  judge [expr {$found eq $expected}] "$side pads in the plan's order ([llength $found] pads)"
}

# supply pads joined to the core ring
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [$block findNet [dict get $::pad_supply_nets $master]]
  set box [$inst getBBox]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] \
        && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
        incr shapes
      }
    }
  }
  judge [expr {$shapes > 0}] "[$inst getName] joined to the [$net getName] ring ($shapes wires)"
}

# macros
proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}
set separator {[./]}
set placed {}
set south {MY R0}
if {[info exists ::env(CHIP_FE_SOUTH_FLIP)] && $::env(CHIP_FE_SOUTH_FLIP) eq "1"} {
  set south {R180 MX}
}
foreach {name pattern orientation} [list \
  u_fe0 u_fe0 [lindex $south 0] u_fe1 u_fe1 [lindex $south 1] u_fe2 u_fe2 MY u_fe3 u_fe3 R0 \
  u_table_key "u_table_key${separator}u_macro" R0 u_table_data "u_table_data${separator}u_macro" MX \
  u_frame_q "u_frame_q${separator}u_macro" R0] {
  set inst [macro $pattern]
  judge [expr {$inst ne "NULL"}] "macro $name present"
  if {$inst eq "NULL"} {
    continue
  }
  dict set placed $name [$inst getBBox]
  judge [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient] ($orientation)"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] "$name fixed ([$inst getPlacementStatus])"
}
if {[dict size $placed] == 7} {
  set fe0 [dict get $placed u_fe0]
  set fe1 [dict get $placed u_fe1]
  set fe2 [dict get $placed u_fe2]
  set fe3 [dict get $placed u_fe3]
  set key [dict get $placed u_table_key]
  set data [dict get $placed u_table_data]
  set queue [dict get $placed u_frame_q]
  judge [expr {[near [$fe1 xMin] [$core xMin]] && [near [$fe1 yMin] [$core yMin]]}] \
    "u_fe1 in the core's south-west corner"
  judge [expr {abs([$fe0 xMin] - [$fe1 xMax] - $fe_channel_um * $dbu) <= 5 * $dbu && [near [$fe0 yMin] [$fe1 yMin]]}] \
    "u_fe0 east of u_fe1 across a [um [expr {[$fe0 xMin] - [$fe1 xMax]}]] um channel (about $fe_channel_um)"
  judge [expr {[near [$fe3 xMin] [$fe1 xMin]] && abs([$fe3 yMin] - [$fe1 yMax] - $fe_row_gap_um * $dbu) <= 5 * $dbu}] \
    "u_fe3 above u_fe1, [um [expr {[$fe3 yMin] - [$fe1 yMax]}]] um apart (about $fe_row_gap_um)"
  judge [expr {[near [$fe2 xMin] [$fe0 xMin]] && [near [$fe2 yMin] [$fe3 yMin]]}] "u_fe2 above u_fe0"
  judge [expr {[near [$key xMin] [$core xMin]] && [near [$key yMax] [$core yMax]]}] \
    "u_table_key in the core's north-west corner"
  judge [expr {[near [$data xMin] [$core xMin]] && [$data yMax] < [$key yMin] \
    && [$data yMin] > [$fe3 yMax] + 2 * $halo_um * $dbu}] \
    "u_table_data below u_table_key, [um [expr {[$key yMin] - [$data yMax]}]] um of table channel"
  judge [expr {[near [$queue xMax] [$core xMax]] && [near [$queue yMax] [$core yMax]]}] \
    "u_frame_q in the core's north-east corner"
}

# keep-outs
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  lassign $::env(MACRO_PLACE_HALO) flow_halo_x flow_halo_y
  judge [expr {$flow_halo_x >= $halo_um && $flow_halo_y >= $halo_um}] \
    "flow halo $::env(MACRO_PLACE_HALO) (at least $halo_um)"
}
set halo [expr {round($halo_um * $dbu)}]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
set inside 0
set crossing 0
dict for {name box} $placed {
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr inside
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x1 && [$rbox xMin] < $x2 && [$rbox yMax] > $y1 && [$rbox yMin] < $y2} {
      incr crossing
    }
  }
}
judge [expr {$inside == 0}] "no cell within $halo_um um of a macro ($inside inside)"
judge [expr {$crossing == 0}] "no row within a macro's halo ($crossing)"

# utilization of the rows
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
if {[info exists ::env(PLACE_DENSITY)]} {
  judge [expr {$cell_area / $row_area <= $::env(PLACE_DENSITY)}] \
    "utilization of the rows [format %.1f [expr {100 * $cell_area / $row_area}]]% within PLACE_DENSITY $::env(PLACE_DENSITY)"
}

# supply pins
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
judge [expr {$loose == 0}] "every supply pin on a net ($loose not)"

# supply grid
foreach net {VDD VSS} {
  judge [expr {![catch {check_power_grid -net $net} result] && $result}] "$net grid connected (check_power_grid)"
}

# routing layers
foreach {variable wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {[info exists ::env($variable)]} {
    judge [expr {$::env($variable) eq $wanted}] "flow $variable $::env($variable) ($wanted)"
  } else {
    judge 0 "flow $variable set"
  }
}

# scan
# Each chain is traced from its front end's scan output through scan data
# pins and lockup latches to the multiplexer of its output pad.
set scan {}
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    dict set scan [$inst getName] 0
  }
}
judge [expr {![llength $plain]}] "every flip-flop is a scan flip-flop ([llength $plain] not: [lrange $plain 0 3])"
# the loads of a net, through the buffers that repair added
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set enable_net NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if {$core_side ne "NULL"} {
    set enable_net [$core_side getNet]
  }
}
set enabled 0
foreach iterm [loads $enable_net] {
  if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $scan [[$iterm getInst] getName]]} {
    incr enabled
  }
}
judge [expr {$enabled == [dict size $scan]}] "scan enable pad reaches $enabled of [dict size $scan] flip-flops"
set test_net NULL
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if {$core_side ne "NULL"} {
    set test_net [$core_side getNet]
  }
}
# root gates of the RTL (u_cell) take test mode at their test enable; the gates
# that synthesis added take the scan enable, so that capture keeps each bank's
# functional enable
set root_gates {}
set added_gates {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    if {[string match *u_cell [$inst getName]]} {
      dict set root_gates [$inst getName] 1
    } else {
      dict set added_gates [$inst getName] 1
    }
  }
}
set forced 0
foreach iterm [loads $test_net] {
  if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $root_gates [[$iterm getInst] getName]]} {
    incr forced
  }
}
set gated 0
foreach iterm [loads $enable_net] {
  if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $added_gates [[$iterm getInst] getName]]} {
    incr gated
  }
}
judge [expr {[dict size $root_gates] > 0 && $forced == [dict size $root_gates]}] \
  "test_mode pad reaches the test enable of $forced of [dict size $root_gates] root clock gates"
judge [expr {$gated == [dict size $added_gates]}] \
  "scan enable pad reaches the test enable of $gated of [dict size $added_gates] added clock gates"

# whether a net reaches the output pad of a port through a few gates
proc reaches_pad {net port depth} {
  set block [ord::get_db_block]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set pad [$inst findITerm pad]
    if {$pad ne "NULL"} {
      if {[lindex [[$pad getNet] getBTerms] 0] eq [$block findBTerm $port]} {
        return 1
      }
      continue
    }
    if {$depth == 0 || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_pad [$output getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# a net that reaches the given pin through a few gates, such as the test-mode gate
proc reaches_pin {net target depth} {
  foreach iterm [loads $net] {
    if {$iterm eq $target} {
      return 1
    }
    set inst [$iterm getInst]
    if {$depth == 0 || [[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_pin [$output getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set front_end [$block findInst u_fe$chain]
  set from_pad 0
  foreach iterm [[[$block findBTerm "host_rx_data\[$chain\]"] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side ne "NULL" && [reaches_pin [$core_side getNet] [$front_end findITerm scan_in] 3]} {
      set from_pad 1
    }
  }
  judge $from_pad "chain $chain enters u_fe$chain from the host_rx_data\[$chain\] pad"

  set net [[$front_end findITerm scan_out] getNet]
  set flops 0
  set latches 0
  for {set step 0} {$step < 100000} {incr step} {
    set next NULL
    foreach iterm [loads $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] findMTerm GATE_N] ne "NULL")} {
        set next $inst
      }
    }
    if {$next eq "NULL"} {
      break
    }
    if {[dict exists $scan [$next getName]]} {
      dict incr scan [$next getName]
      incr flops
    } else {
      incr latches
    }
    set net [[$next findITerm Q] getNet]
  }
  set reaches [reaches_pad $net "host_tx_data\[$chain\]" 3]
  judge [expr {$flops > 0 && $reaches}] \
    "chain $chain runs from u_fe$chain through $flops top flip-flops and $latches lockup latches to host_tx_data\[$chain\]"
}
set missed 0
set twice 0
dict for {name count} $scan {
  if {$count == 0} {
    incr missed
  } elseif {$count > 1} {
    incr twice
  }
}
judge [expr {$missed == 0 && $twice == 0}] "every top scan flip-flop on exactly one chain ($missed on none, $twice on more)"

if {$misses} {
  puts "FAIL: $misses misses"
  exit 1
}
puts "PASS"
