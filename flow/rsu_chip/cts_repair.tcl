source [file join $::env(CHIP_FLOW) clock_arrivals.tcl]
source [file join $::env(CHIP_FLOW) clock_hang.tcl]
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

estimate_parasitics -placement
if {[info exists ::env(CHIP_CTS_SNAPSHOT)]} {
  orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_0_tree.sdc
}
report_clock_arrivals slow "tree as built, macro pins held"
set emptied {}

# root cells off the core tree
# The tree builder balanced the test multiplexers and the root gates as
# sinks of the core tree. They move to one buffer in front of the core
# clock pad, and the tree buffers that served only them go.
set pad [$block findInst u_pad_core_clk]
set pad_net [[$pad findITerm p2c] getNet]
set root_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *u_clk_rst.* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK") || \
        ([string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A1")} {
      lappend root_pins $iterm
    }
  }
}
set box [$pad getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set y [expr {[$box yMin] / 1000.0 - 5.0}]
foreach iterm $root_pins {
  set old [$iterm getNet]
  $iterm disconnect
  lappend emptied $old
}
build_chain $pad_net {} [list [list $x $y]] sg13g2_buf_16 clock_roots_core
set roots_net [[buffer_output [$block findInst clock_roots_core_0]] getNet]
foreach iterm $root_pins {
  $iterm connect $roots_net
}
set removed 0
while {[llength $emptied]} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set above [[buffer_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend emptied $above
  incr removed
}
utl::info FLW 956 "[llength $root_pins] root cells moved to the core clock pad's buffer, $removed tree buffers removed."

# regional roots
# Each placeholder of cts_prepare.tcl gives way to a strong buffer at its
# place, which drives the region's tree. A chain of strong buffers, 900 um
# apart on a path clear of the macros, feeds it from the root of the net
# that the region was split from: the root cell's output, a fine gate's
# output or the clock pad. A fine gate that feeds more than one region
# drives them through one strong buffer beside it. The balancing below
# brings the regions of one net to one arrival. A strong buffer's stage
# costs least per micrometre at about 900 um of the kit's wire
# (specification, Clock structure and targets).
set ::repeater_spacing 900.0

# A chain longer than 300 um starts with a buffer beside its root, since a
# root tap drives up to eight chains and eight first stages of 900 um would
# load it with about 1.2 pF.
proc chain_points {start end} {
  set path [clear_path $start $end]
  set points [path_points $path $::repeater_spacing]
  if {[polyline_length $path] > 300.0} {
    set points [concat [list $start] $points]
  }
  return $points
}
set by_root [dict create]
foreach entry $::region_cells {
  lassign $entry cell_name net_name
  dict lappend by_root $net_name $cell_name
}
set region_chains 0
dict for {net_name cell_names} $by_root {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  if {[string match *IOPad* [[$driver getMaster] getName]]} {
    set box [$driver getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0 - 5.0}]]
  } else {
    set start [inst_center $driver]
  }
  if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" && [llength $cell_names] > 1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set drive [build_chain $net $loads [list $start] sg13g2_buf_16 clock_region_drive_[regsub -all {[^A-Za-z0-9]} $net_name _]]
    set net [[buffer_output [lindex $drive 0]] getNet]
  }
  foreach cell_name $cell_names {
    set cell [$block findInst $cell_name]
    set place [inst_center $cell]
    set region_net [[$cell findITerm GCLK] getNet]
    regsub {_cell_} $cell_name {_buffer_} buffer_name
    [$cell findITerm GCLK] disconnect
    odb::dbInst_destroy $cell
    set buffer [new_buffer sg13g2_buf_16 $buffer_name {*}$place]
    [buffer_output $buffer] connect $region_net
    set points [chain_points $start $place]
    set points [lrange $points 0 end-1]
    if {[llength $points]} {
      build_chain $net [list [buffer_input $buffer]] $points sg13g2_buf_16 ${buffer_name}_chain
    } else {
      [buffer_input $buffer] connect $net
    }
    incr region_chains
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 989 "$region_chains regional roots driven from their nets' roots."
report_clock_arrivals slow "regional roots on their chains"

# fine gates on chains of their own
# The gates held off the tree builder's nets join them again: gates within
# 300 um of each other, eight at most, share one chain of strong buffers,
# 900 um apart on a path clear of the macros, from their net's root. Each
# root then drives its chains and regions through taps of eight loads at
# most, the Liberty fanout limit.
# Loads halved by position until each group has at most 8 of them within
# span um (width plus height), each reached from the group's centre by a
# wire clear of the macros.
proc position_groups {loads span} {
  set xs [lmap load $loads {lindex [iterm_center $load] 0}]
  set ys [lmap load $loads {lindex [iterm_center $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set clear 1
  set centre [list [mean $xs] [mean $ys]]
  foreach load $loads {
    if {![reached_straight $centre [iterm_center $load]]} {
      set clear 0
      break
    }
  }
  if {[llength $loads] <= 8 && $width + $height <= $span && $clear} {
    return [list $loads]
  }
  if {[llength $loads] == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [iterm_center $a] $axis] < [lindex [iterm_center $b] $axis] ? -1 : 1}}} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [position_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [position_groups [lrange $sorted $half end] $span]]
}

proc root_start {net} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match *IOPad* [[$driver getMaster] getName]]} {
    set box [$driver getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0 - 5.0}]]
  }
  return [inst_center $driver]
}

set gates_by_net [dict create]
foreach entry $::held_gates {
  lassign $entry gate_name net_name
  dict lappend gates_by_net $net_name [[$block findInst $gate_name] findITerm CLK]
}
set gate_chains 0
set roots_to_fan [dict keys $by_root]
dict for {net_name clock_pins} $gates_by_net {
  set net [$block findNet $net_name]
  set start [root_start $net]
  foreach group [position_groups $clock_pins 300.0] {
    set xs [lmap load $group {lindex [iterm_center $load] 0}]
    set ys [lmap load $group {lindex [iterm_center $load] 1}]
    set end [list [mean $xs] [mean $ys]]
    build_chain $net $group [chain_points $start $end] sg13g2_buf_16 clock_gate_chain_$gate_chains
    incr gate_chains
  }
  lappend roots_to_fan $net_name
}
set taps 0
foreach net_name [lsort -unique $roots_to_fan] {
  set net [$block findNet $net_name]
  set start [root_start $net]
  while {1} {
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      # the buffer that feeds the root cells stays on the pad's net
      if {[string match clock_roots_* [[$iterm getInst] getName]]} {
        incr kept
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] + $kept <= 8} {
      break
    }
    set sorted [lsort -command [list apply {{start a b} {
      lassign [iterm_center $a] ax ay
      lassign [iterm_center $b] bx by
      lassign $start sx sy
      expr {atan2($ay - $sy, $ax - $sx) < atan2($by - $sy, $bx - $sx) ? -1 : 1}}} $start] $loads]
    for {set i 0} {$i < [llength $sorted]} {incr i 8} {
      build_chain $net [lrange $sorted $i [expr {$i + 7}]] [list $start] sg13g2_buf_16 clock_root_tap_$taps
      incr taps
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 991 "[llength $::held_gates] fine gates on $gate_chains chains, $taps root taps."
report_clock_arrivals slow "fine gates on their chains"

# root drive
# The clock gates and test multiplexers are small cells, and the tree
# builder starts each tree at its sinks' centre. Each of them drives one
# strong buffer beside it, which drives the tree. A fine gate that drove
# its tree's first buffer 430 um away took 0.69 ns at the global route
# (rsu_chip trial t17, _64971_). A gate that drives only its own regional
# buffer keeps it.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    set output GCLK
  } elseif {[string match sg13g2_mux2_* $master] && [string match *u_clk_rst.* [$inst getName]]} {
    set output X
  } else {
    continue
  }
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driven [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength $driven] == 1 && [string match clock_region_drive_* [lindex $driven 0]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *IOPad* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  build_chain $net $loads [list [inst_center $inst]] sg13g2_buf_16 clock_drive_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
}
detailed_placement
estimate_parasitics -placement
report_clock_arrivals slow "root cells driving strong buffers"

# tree buffers on their driver's side
# The tree builder puts a tree buffer at the centre of its sinks, and
# legalization takes a centre inside a memory to either side of it. On
# rsu_chip route 15 a gate in front of the data table had its tree's root
# and second level in the channel behind the table, so that two chains
# round the table stood on each path and its registers set the balancing
# target 0.25 ns later than on route 14. Below each gate's strong buffer, a
# tree buffer that its driver reaches only round a macro moves beside the
# driver, top down, so that a path goes round a macro once, on its last net.
set dbu [$block getDbUnitsPerMicron]
set moved 0
set queue [lmap inst [$block getInsts] {expr {[string match clock_drive_* [$inst getName]] ? $inst : [continue]}}]
while {[llength $queue]} {
  set queue [lassign $queue driver]
  set net [output_net $driver]
  if {$net eq "NULL"} {
    continue
  }
  lassign [inst_center $driver] x y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    if {![reached_straight [list $x $y] [inst_center $inst]]} {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved
    }
    lappend queue $inst
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 965 "$moved tree buffers moved to their driver's side of a macro."

# fanout and spread of the tree's nets
# The tree builder left a root buffer with 32 loads on two gated trees, over
# the Liberty fanout limit of 8, and leaf nets whose few registers lie up to
# 800 um apart, whose clock slew broke 150 ps at the typical corner. Such a
# net's loads are halved by position until each group has at most 8 loads
# within 150 um, and each group gets a strong buffer at its centre.
# A group of registers alone gets a buffer of the fourth size: eight clock
# pins within 150 um load it with about 50 fF, where its slew stays near
# 0.1 ns at the slow corner. The strongest buffer on such groups held 2.11 mW
# of the idle power on ungated branches (rsu_chip route 3), four times the
# input and internal capacitance for no gain in slew. A group that holds
# buffers, gates or block pins keeps the strongest one.
proc group_master {group} {
  foreach load $group {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] ||
        [string match sg13g2_*lgcp* [$master getName]] || [string match sg13g2_mux* [$master getName]]} {
      return sg13g2_buf_16
    }
  }
  return sg13g2_buf_4
}

proc is_tree_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [string match clkbuf_* [$inst getName]]}]
}

set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || !([string match clkbuf_* [[$driver getInst] getName]] ||
      [string match clock_region_buffer_* [[$driver getInst] getName]])} {
    continue
  }
  set loads {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      incr buffers [is_tree_buffer [$iterm getInst]]
    }
  }
  # A branch net of the builder's own tree keeps its loads unless it has
  # more than eight. Split as well, its two far loads each got a buffer of
  # their own, three extra levels on route 12's latest path (0.5 ns).
  if {$buffers == [llength $loads] && [llength $loads] <= 8} {
    continue
  }
  set groups [position_groups $loads 150.0]
  if {[llength $groups] < 2} {
    continue
  }
  incr split_nets
  foreach group $groups {
    set xs [lmap load $group {lindex [iterm_center $load] 0}]
    set ys [lmap load $group {lindex [iterm_center $load] 1}]
    set point [list [mean $xs] [mean $ys]]
    build_chain $net $group [list $point] [group_master $group] clock_split_$split_buffers
    incr split_buffers
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 957 "$split_nets tree nets split, $split_buffers group buffers."

# leaf buffers beside their registers
# The tree builder left some leaf buffers at their tree's root, 220 um from
# the registers they drive (rsu_chip trial t17, _32218_), a wire that the
# global route took 0.14 ns to cross. A leaf buffer that drives registers
# only moves to their centre.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match clock_split_* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
      set xs {}
      break
    }
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  lassign [inst_center $inst] x y
  if {abs($x - [mean $xs]) + abs($y - [mean $ys]) > 50.0} {
    $inst setLocation [expr {round([mean $xs] * $dbu)}] [expr {round([mean $ys] * $dbu)}]
    incr moved
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 959 "$moved leaf buffers moved to their registers."

# tree buffer sizes
# The tree builder characterizes one buffer, the strongest, and puts it at
# every level. On rsu_chip route 7, 1,088 of its 1,221 buffers drove under
# 60 fF with sign-off parasitics, and the top's trees held about 100,000 um2
# of cells, which kept the flat utilization over its target. Each tree and
# group buffer is therefore sized to its load: under 50 fF the fourth size,
# under 100 fF the eighth, as for the register groups above.
set scene [sta::find_scene slow]
set resized {}
foreach cell [get_cells {clkbuf_* clock_split_*}] {
  if {[get_property $cell ref_name] ne "sg13g2_buf_16"} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
  if {$load < 0.05} {
    lappend resized [get_full_name $cell] sg13g2_buf_4
  } elseif {$load < 0.1} {
    lappend resized [get_full_name $cell] sg13g2_buf_8
  }
}
foreach {name master} $resized {
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 958 "[expr {[llength $resized] / 2}] tree buffers sized to their loads."

# clock wires round the macros
# The router takes a clock wire that a macro blocks the long way round,
# while the placement estimate takes it straight: on trial t17 a gate's
# drive buffer reached its tree's root across the data table in 0.23 ns at
# the global route. Each such load gets a chain with a strong buffer at
# every bend of the clear path and every 900 um along it, so that every
# stage is a straight wire that the estimate sees as routed.
proc bend_points {start end} {
  set path [clear_path $start $end]
  set points {}
  for {set i 1} {$i < [llength $path]} {incr i} {
    set leg [list [lindex $path [expr {$i - 1}]] [lindex $path $i]]
    if {[polyline_length $leg] > 1.0} {
      lappend points {*}[path_points $leg $::repeater_spacing]
    }
  }
  return $points
}

set detours 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || !([is_buffer [$driver getInst]] || [string match sg13g2_*lgcp* [$master getName]]
      || [string match sg13g2_mux* [$master getName]])} {
    continue
  }
  set start [inst_center [$driver getInst]]
  foreach load [$net getITerms] {
    # the forwarded clock's pad leaves its leaf for a chain of its own below
    set master [[$load getInst] getMaster]
    if {![$load isInputSignal] || [$master isBlock] || [string match *IOPad* [$master getName]]} {
      continue
    }
    set end [iterm_center $load]
    if {![segment_blocked {*}$start {*}[list [lindex $end 0] [lindex $start 1]]] &&
        ![segment_blocked [lindex $end 0] [lindex $start 1] {*}$end]} {
      continue
    }
    if {![segment_blocked {*}$start [lindex $start 0] [lindex $end 1]] &&
        ![segment_blocked [lindex $start 0] [lindex $end 1] {*}$end]} {
      continue
    }
    build_chain $net [list $load] [bend_points $start $end] sg13g2_buf_16 clock_detour_$detours
    incr detours
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 960 "$detours clock loads behind a macro reached by chains round it."

# test multiplexer selects
set ::test_selects [get_pins -of_objects [get_cells -hierarchical *clock_mux*] -filter "name == S"]

# the forwarded clock's output pad
# It moves from its tree leaf to a chain of its own from the host
# multiplexer's output, ahead of the registers that launch its data on the
# same edge, which gives the output hold. It is never left unconnected,
# since the timer cannot follow the generated clock on its port then.
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm c2p]
  set clocks [lmap clock [get_property [get_pins [iterm_name $iterm]] clocks] {get_name $clock}]
  if {![llength $clocks]} {
    continue
  }
  set net [$iterm getNet]
  while {[is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[buffer_input [[$net getFirstOutput] getInst]] getNet]
  }
  lappend ::held_clock_pins [list $iterm [$net getName] $clocks]
}

# chains to the macro clock pins
# Each held pin gets a chain of strong buffers along a path clear of the
# macros from the root of its net, the gate or multiplexer output, to the
# rows in front of it. The chains of one net start at one tap buffer beside
# its root, so that the small root cell carries one more input only. The
# front ends' pins take their chains as they come and are balanced with the
# registers below. The memories and the forwarded clock follow once the
# trees are balanced, each chain lengthened while its pin is early.
set ::taps [dict create]

proc hang_pin {iterm net_name target} {
  set net [[ord::get_db_block] findNet $net_name]
  set name [iterm_name $iterm]
  set start [inst_center [[$net getFirstOutput] getInst]]
  if {![dict exists $::taps $net_name]} {
    set tap [build_chain $net {} [list $start] sg13g2_buf_8 clock_tap_[regsub -all {[^A-Za-z0-9]} $net_name _]]
    dict set ::taps $net_name [[buffer_output [lindex $tap 0]] getNet]
  }
  set end [pin_front $iterm]
  set prefix clock_hang_[regsub -all {[^A-Za-z0-9]} $name _]
  set points [concat [list $start] [path_points [clear_path $start $end] $::repeater_spacing]]
  set chain [build_chain [dict get $::taps $net_name] [list $iterm] $points sg13g2_buf_16 $prefix]
  estimate_parasitics -placement
  set arrival [pin_arrival $name]
  while {$arrival < $target - 0.05 && [llength $chain] < 24} {
    set chain [extend_chain $chain $::step_master $prefix]
    estimate_parasitics -placement
    set arrival [pin_arrival $name]
  }
  utl::info FLW 953 [format "%s on %s: %d buffers, arrival %.3f ns, target %.3f ns." \
    $name $net_name [llength $chain] $arrival $target]
}

set ::step_master sg13g2_buf_4
set ::drive_master [[ord::get_db] findMaster sg13g2_buf_16]
set later_pins {}
foreach held $::held_clock_pins {
  lassign $held iterm net_name clocks
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match RM_* $master] || [string match sg13g2_IOPad* $master]} {
    lappend later_pins $held
  } else {
    hang_pin $iterm $net_name -1e9
  }
}
global_connect

# sinks in shift, each as {earliest latest}
# A front end's pin stands for its registers, at its arrival plus the least
# and the most latency of its timing view. The scan lockup latches count as
# registers, since they were left out and arrived up to 1.4 ns early.
# A front end's range is taken 0.05 ns early, so that its latest register
# lands 0.05 ns above the target. Its earliest pin, the snapshot memory, sits
# about 0.37 ns ahead of that register, and aimed at the target it was the
# chip's earliest sink, 0.41 ns below the target (rsu_chip trial t22). With
# 0.1 ns, u_fe1's register was the chip's latest sink on rsu_chip route 16.
proc shift_leaves {} {
  set_case_analysis 1 $::test_selects
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [pin_arrival [get_full_name $pin]]
    if {$arrival eq {}} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]] || [string match RM_* [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      lassign [block_latency_range [$master getName] [[$iterm getMTerm] getName] slow] low high
      dict set leaves $iterm [list [expr {$arrival + $low - 0.05}] [expr {$arrival + $high - 0.05}]]
    } else {
      dict set leaves $iterm [list $arrival $arrival]
    }
  }
  set_case_analysis 0 $::test_selects
  return $leaves
}

proc clock_cell_input {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_buffer $inst]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getName] in {CLK A0 A1} && \
    ([string match sg13g2_*lgcp* $master] || [string match sg13g2_mux* $master])}]
}

proc load_range {load} {
  if {[dict exists $::leaves $load]} {
    return [dict get $::leaves $load]
  }
  if {[[[$load getInst] getMaster] isBlock] || ![clock_cell_input $load]} {
    return {}
  }
  set net [output_net [$load getInst]]
  if {$net eq "NULL"} {
    return {}
  }
  return [net_range $net]
}

# earliest and latest sink below a net
proc net_range {net} {
  set key [$net getName]
  if {[dict exists $::ranges $key]} {
    return [dict get $::ranges $key]
  }
  set low {}
  set high {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set range [load_range $load]
    if {[llength $range]} {
      lappend low [lindex $range 0]
      lappend high [lindex $range 1]
    }
  }
  set range {}
  if {[llength $high]} {
    set range [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
  }
  dict set ::ranges $key $range
  return $range
}

proc delay_chain {net loads place count} {
  incr ::delay_index
  set chain [build_chain $net $loads [lrepeat $count $place] $::step_master clock_delay_$::delay_index]
  [lindex $chain end] swapMaster $::drive_master
  incr ::delay_buffers $count
}

# The delay that a net's latest sink lacks against the target, less what
# was added above it, goes ahead of all its loads. A fine gate takes it
# ahead of its clock pin, so that the gate sees its clock no earlier than
# the registers that launch its enable. Each load whose latest sink still
# lacks a step or more (half a step in the second pass) then gets buffers
# in front of it, beside the net's driver, so that a long stage never ends
# at a small cell's input. Loads with the same count share a chain, and the
# nets below follow with what was added. A test multiplexer's delay goes
# behind its output, where it acts in both modes.
proc place_delays {net added} {
  set range [net_range $net]
  if {![llength $range]} {
    return
  }
  set count [expr {int(floor(($::target - $added - [lindex $range 1]) / $::step + $::rounding))}]
  if {$count > 0} {
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set top $net
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]] && ![string match u_clk_rst.* [$driver getName]]} {
      set top [[$driver findITerm CLK] getNet]
      set loads [list [$driver findITerm CLK]]
    }
    delay_chain $top $loads [root_start $top] $count
    set added [expr {$added + $count * $::step}]
  }
  set groups [dict create]
  set below {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set range [load_range $load]
    if {![llength $range]} {
      continue
    }
    set count [expr {max(0, int(floor(($::target - $added - [lindex $range 1]) / $::step + $::rounding)))}]
    if {[string match sg13g2_mux* [[[$load getInst] getMaster] getName]]} {
      set count 0
    }
    if {$count > 0} {
      dict lappend groups $count $load
    }
    if {![dict exists $::leaves $load]} {
      lappend below [list [output_net [$load getInst]] [expr {$added + $count * $::step}]]
    }
  }
  dict for {count loads} $groups {
    delay_chain $net $loads [root_start $net] $count
  }
  foreach entry $below {
    place_delays {*}$entry
  }
}

# latest branches
# The balance raises every branch to the latest sink, so the few sinks
# above the rest set the insertion delay of all. Each tree buffer above a
# sink that lies more than 0.03 ns over the 99.5th percentile goes one size
# up, three times over. On rsu_chip route 16's placement registers of
# u_demod sat 0.2 ns above the rest behind three small buffers.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set leaves [shift_leaves]
  set highs [lsort -real [lmap range [dict values $leaves] {lindex $range 1}]]
  set bulk [lindex $highs [expr {int(0.995 * ([llength $highs] - 1))}]]
  set done [dict create]
  dict for {iterm range} $leaves {
    if {[lindex $range 1] <= $bulk + 0.03} {
      continue
    }
    set net [$iterm getNet]
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {![dict exists $done [$inst getName]] && $index >= 0 && $index < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        dict set done [$inst getName] 1
        incr upsized
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 967 "$upsized tree buffers above the latest sinks sized up."

# one insertion target
# Every branch is brought up to the latest sink of all, from the pad down,
# by buffers at the highest point where all of its sinks are early, with
# what was added above counted, so that no lag adds up along a path. In
# shift the scan clock reaches the adc and host trees through the test
# multiplexers, so the balance runs in shift, from the core clock pad, where
# all three trees count as one. Each chain ends in a strong buffer, which drives what its
# load's net drove. A first pass adds the whole steps that every branch
# lacks, and a second one adds a step where a branch lacks more than 0.65 of
# one. A step is 0.15 ns in both passes, about what a chain buffer adds:
# with 0.12 ns in the second pass each added buffer overshot, and the
# legalization and repair after the balance add more, so the second pass
# leans below the target. A whole step more below the target took most of
# the skew in rsu_chip trial t17i (0.546 ns), since a front end's snapshot
# memory pin sits 0.37 ns ahead of its registers.
set ::delay_index 0
set ::delay_buffers 0
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
foreach {pass step rounding} {1 0.15 0.0 2 0.15 0.35} {
  set ::step $step
  set ::rounding $rounding
  set ::leaves [shift_leaves]
  set ::ranges [dict create]
  set_case_analysis 1 $::test_selects
  lassign [net_range $pad_net] earliest ::target
  place_delays $pad_net 0.0
  set_case_analysis 0 $::test_selects
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 952 [format "Pass %d: target %.3f ns in shift, earliest sink %.3f ns, %d delay buffers in all." \
    $pass $::target $earliest $::delay_buffers]
}

# delay buffers taken back
# A chain whose branch still ends more than half a step above the target
# loses its first buffer, one chain at a time from the top, as long as the
# branch's earliest sink stays above the chip's earliest. On rsu_chip route
# 16's placement such a branch held the table's read registers above all
# other sinks.
set taken 0
while {$taken < 20} {
  set ::leaves [shift_leaves]
  set ::ranges [dict create]
  set_case_analysis 1 $::test_selects
  set earliest [tcl::mathfunc::min {*}[lmap range [dict values $::leaves] {lindex $range 0}]]
  set chosen {}
  for {set index 1} {$index <= $::delay_index && ![llength $chosen]} {incr index} {
    set chain {}
    for {set position 0} {[set inst [$block findInst clock_delay_${index}_$position]] ne "NULL"} {incr position} {
      lappend chain $inst
    }
    if {[llength $chain] < 2} {
      continue
    }
    set range [net_range [output_net [lindex $chain end]]]
    if {[llength $range] && [lindex $range 1] > $::target + $::step / 2
        && [lindex $range 0] - $::step >= $earliest} {
      set chosen $chain
    }
  }
  set_case_analysis 0 $::test_selects
  if {![llength $chosen]} {
    break
  }
  set first [lindex $chosen 0]
  set feed [[buffer_input $first] getNet]
  set inner [output_net $first]
  set next_input [buffer_input [lindex $chosen 1]]
  $next_input disconnect
  $next_input connect $feed
  utl::info FLW 968 "Took back [$first getName] above [[lindex $chosen end] getName]."
  odb::dbInst_destroy $first
  odb::dbNet_destroy $inner
  incr ::delay_buffers -1
  incr taken
  estimate_parasitics -placement
}
utl::info FLW 969 "$taken delay buffers taken back, $::delay_buffers in all."
set_case_analysis 1 $::test_selects
report_clock_arrivals slow "one insertion target, shift"
set_case_analysis 0 $::test_selects
if {[info exists ::env(CHIP_CTS_STOP)]} {
  return
}

# memory pins and the forwarded clock
# A memory pin is timed 0.3 ns ahead of its domain's register mean, for its
# read path and input hold, but no more than 0.45 ns ahead of the domain's
# latest sink, which may be a front end's register. The forwarded clock's
# pad takes its chain as it comes, the earliest it can be.
set register_means [dict create]
foreach {domain list} [concat {*}[lmap sink [clock_sinks slow] {
    if {[lindex $sink 1] ne "register"} {continue}
    list [lindex $sink 2] [lindex $sink 3]}]] {
  dict lappend register_means $domain $list
}
dict for {domain list} $register_means {
  dict set register_means $domain [mean $list]
}
set latest_sinks [dict create]
foreach sink [clock_sinks slow] {
  lassign $sink name kind domain arrival
  if {![dict exists $latest_sinks $domain] || $arrival > [dict get $latest_sinks $domain]} {
    dict set latest_sinks $domain $arrival
  }
}
foreach held $later_pins {
  lassign $held iterm net_name clocks
  set target -1e9
  if {[string match RM_* [[[$iterm getInst] getMaster] getName]]} {
    set domain [lindex $clocks 0]
    set target [expr {max([dict get $register_means $domain] - 0.3, [dict get $latest_sinks $domain] - 0.45)}]
  }
  hang_pin $iterm $net_name $target
}
global_connect
report_clock_arrivals slow "macro pins on their chains, functional"
set_case_analysis 1 $::test_selects
report_clock_arrivals slow "macro pins on their chains, shift"
set_case_analysis 0 $::test_selects

# timing repair on the built tree
# The flow SDC is read again now that the tree exists, so that constraints
# which follow the tree see it, and both corners are repaired.
# The legalized clock cells are locked meanwhile: on rsu_chip trial t20 the
# legalization after repair moved delay buffers by up to 128 um and put some
# registers 0.2 ns later than the balance had left them.
set ::clock_tree_built 1
source $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
set locked {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {![info exists ::env(CHIP_CTS_NO_REPAIR)]} {
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 966 "[llength $locked] clock cells locked through the repair."
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_arrivals slow "after repair, functional"
