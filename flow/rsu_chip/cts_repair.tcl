source [file join $::env(CHIP_FLOW) clock_arrivals.tcl]
source [file join $::env(CHIP_FLOW) clock_hang.tcl]
set block [ord::get_db_block]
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
# place, which drives the region's tree. A chain of strong buffers, 500 um
# apart on a path clear of the macros, feeds it from the root of the net
# that the region was split from: the root cell's output, a fine gate's
# output or the clock pad. A fine gate that feeds more than one region
# drives them through one strong buffer beside it. The balancing below
# brings the regions of one net to one arrival.
set region_spacing 500.0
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
    set points [lrange [path_points [clear_path $start $place] $region_spacing] 0 end-1]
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
# 500 um apart on a path clear of the macros, from their net's root. Each
# root then drives its chains and regions through taps of eight loads at
# most, the Liberty fanout limit.
# Loads halved by position until each group has at most 8 of them within
# span um (width plus height).
proc position_groups {loads span} {
  set xs [lmap load $loads {lindex [iterm_center $load] 0}]
  set ys [lmap load $loads {lindex [iterm_center $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 8 && $width + $height <= $span} {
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
    set points [path_points [clear_path $start $end] $region_spacing]
    build_chain $net $group $points sg13g2_buf_16 clock_gate_chain_$gate_chains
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
# The root gates and test multiplexers are small cells, and the tree
# builder starts each tree at its sinks' centre. Each of them drives one
# strong buffer beside it, which drives the tree.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *u_clk_rst.* [$inst getName]]} {
    continue
  }
  if {$master eq "sg13g2_slgcp_1"} {
    set output GCLK
  } elseif {[string match sg13g2_mux2_* $master]} {
    set output X
  } else {
    continue
  }
  set net [[$inst findITerm $output] getNet]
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

set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || !([string match clkbuf_* [[$driver getInst] getName]] ||
      [string match clock_region_buffer_* [[$driver getInst] getName]])} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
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

# functional domain of each register, before the test multiplexers turn
set ::test_selects [get_pins -of_objects [get_cells -hierarchical *clock_mux*] -filter "name == S"]
set ::register_domain [dict create]
foreach sink [clock_sinks slow] {
  lassign $sink name kind domain
  dict set ::register_domain $name $domain
}

# register arrivals in shift, by pin
proc shift_arrivals {} {
  set_case_analysis 1 $::test_selects
  set arrivals [dict create]
  foreach sink [clock_sinks slow] {
    lassign $sink name kind domain arrival
    if {$kind eq "register"} {
      dict set arrivals [sta::sta_to_db_pin [get_pins $name]] $arrival
    }
  }
  set_case_analysis 0 $::test_selects
  return $arrivals
}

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

# What a load of a clock net leads to through buffers: the arrivals of its
# registers and the clock cells (gates, multiplexers) below it.
proc branch_contents {load arrivals} {
  set registers {}
  set cells {}
  set pending [list $load]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $arrivals $iterm]} {
      lappend registers [dict get $arrivals $iterm]
      continue
    }
    set inst [$iterm getInst]
    set net [output_net $inst]
    if {$net eq "NULL" || [[$inst getMaster] isBlock] || [string match *IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_buffer $inst]} {
      foreach next [$net getITerms] {
        if {[$next isInputSignal]} {
          lappend pending $next
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK A0 A1}} {
      lappend cells $inst
    }
  }
  return [list $registers $cells]
}

# latest register mean below a clock cell, a branch of its net at a time
proc cell_latest {inst arrivals} {
  set key [$inst getName]
  if {[dict exists $::cell_latest_memo $key]} {
    return [dict get $::cell_latest_memo $key]
  }
  set latest -1e9
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal]} {
      set latest [expr {max($latest, [branch_latest $load $arrivals])}]
    }
  }
  dict set ::cell_latest_memo $key $latest
  return $latest
}

proc branch_latest {load arrivals} {
  lassign [branch_contents $load $arrivals] registers cells
  set latest [expr {[llength $registers] ? [mean $registers] : -1e9}]
  foreach cell $cells {
    set latest [expr {max($latest, [cell_latest $cell $arrivals])}]
  }
  return $latest
}

# A clock net gets buffers ahead of all its loads until the latest register
# mean below it reaches the target. Below a split, a branch that is more
# than two steps earlier than the latest one gets buffers of its own. The
# clock cells below are then treated alike with what was added.
proc delay_net {net added arrivals} {
  set top $net
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set net [output_net [[lindex $loads 0] getInst]]
  }
  set branches {}
  set latest_all -1e9
  foreach load $loads {
    lassign [branch_contents $load $arrivals] registers cells
    set latest [expr {[llength $registers] ? [mean $registers] : -1e9}]
    foreach cell $cells {
      set latest [expr {max($latest, [cell_latest $cell $arrivals])}]
    }
    lappend branches [list $load $latest $cells]
    set latest_all [expr {max($latest_all, $latest)}]
  }
  if {$latest_all < -1e8} {
    return
  }
  set count [expr {int(($::target - $added - $latest_all) / $::step)}]
  if {$count > 0} {
    set top_loads {}
    foreach iterm [$top getITerms] {
      if {[$iterm isInputSignal] && ![string match *IOPad* [[[$iterm getInst] getMaster] getName]]} {
        lappend top_loads $iterm
      }
    }

    # A fine gate's delay goes ahead of its clock pin, not behind its output.
    # Behind it, the gate saw its clock that much before the registers that
    # launch its enable (rsu_chip route 3: 1.1 ns on _64974_, -0.146 ns).
    # The root gates keep theirs behind, since the block pins' chains start
    # at their outputs.
    set driver [[$top getFirstOutput] getInst]
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_clk_rst.* [$driver getName]]} {
      set clock_pin [$driver findITerm CLK]
      set top [$clock_pin getNet]
      set top_loads [list $clock_pin]
    }
    incr ::delay_index
    set chain [build_chain $top $top_loads [lrepeat $count [inst_center $driver]] \
      $::step_master clock_delay_$::delay_index]
    [lindex $chain end] swapMaster $::drive_master
    incr ::delay_buffers $count
    set added [expr {$added + $count * $::step}]
  }
  foreach branch $branches {
    lassign $branch load latest cells
    set extra 0.0
    set count [expr {int(($::target - $added - $latest) / $::step)}]
    if {[llength $loads] > 1 && $latest > -1e8 && $latest < $latest_all - 2 * $::step && $count >= 2} {
      incr ::delay_index
      set chain [build_chain $net [list $load] [lrepeat $count [inst_center [$load getInst]]] $::step_master \
        clock_delay_$::delay_index]
      [lindex $chain end] swapMaster $::drive_master
      incr ::delay_buffers $count
      set extra [expr {$count * $::step}]
    }
    # The chains, taps and regional roots of this stage are not balanced by
    # the tree builder: a register beside a root sat on a tap with the chain
    # to a far region and took no delay (1.64 ns against a target of 3.54 ns
    # on rsu_chip route 5's placement). Such a branch is balanced in turn, and
    # the clock cells below it from there.
    set inst [$load getInst]
    if {[is_buffer $inst] && [regexp {^clock_(root_tap|region|gate_chain)} [$inst getName]]} {
      delay_net [output_net $inst] [expr {$added + $extra}] $arrivals
      continue
    }
    foreach cell $cells {
      delay_net [output_net $cell] [expr {$added + $extra}] $arrivals
    }
  }
}

# one insertion target
# Every branch of the trees is brought up to the latest register group's
# mean by buffers at its root, from the pads down, so far as the latest
# group below each branch allows. In shift the scan clock reaches the adc
# and host trees through the test multiplexers, so arrivals are taken in
# shift, where all three trees count as one. Each chain ends in a strong
# buffer, which drives what its root drove. A first pass adds most of the
# delay and a second one closes the rest.
set ::step_master sg13g2_buf_4
set ::drive_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::delay_index 0
set ::delay_buffers 0
set arrivals [shift_arrivals]
set ::cell_latest_memo [dict create]
set ::target [cell_latest [$block findInst u_pad_core_clk] $arrivals]
foreach {pass step} {1 0.15 2 0.12} {
  set ::step $step
  set ::cell_latest_memo [dict create]
  delay_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet] 0.0 $arrivals
  detailed_placement
  estimate_parasitics -placement
  set arrivals [shift_arrivals]
  utl::info FLW 952 [format "Pass %d: target %.3f ns in shift, %d delay buffers in all." $pass $::target $::delay_buffers]
}
set_case_analysis 1 $::test_selects
report_clock_arrivals slow "one insertion target, shift"
set_case_analysis 0 $::test_selects
if {[info exists ::env(CHIP_CTS_STOP)]} {
  return
}

# macro clock pins
# Each held pin gets a chain of buffers along a path clear of the macros
# from the root of its net, the gate or multiplexer output, to the rows in
# front of it. The chains of one net start at one tap buffer beside its
# root, so that the small root cell carries one more input only. A block
# pin is timed to reach the domain's register mean once its own latency is
# added, a memory pin 0.3 ns ahead of that mean for its read path and input
# hold. Buffers are added to a chain while its pin is early. The forwarded
# clock's pad takes its chain as it comes, the earliest it can be.
# The forwarded clock's output pad joins them. It moves from its tree leaf
# to a chain of its own from the host multiplexer's output, ahead of the
# registers that launch its data on the same edge, which gives the output
# hold. It is never left unconnected, since the timer cannot follow the
# generated clock on its port then.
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

set register_means [dict create]
foreach {domain list} [concat {*}[lmap sink [clock_sinks slow] {
    if {[lindex $sink 1] ne "register"} {continue}
    list [lindex $sink 2] [lindex $sink 3]}]] {
  dict lappend register_means $domain $list
}
dict for {domain list} $register_means {
  dict set register_means $domain [mean $list]
}
set memory_lead 0.3
set chain_master sg13g2_buf_16
set chain_spacing 600.0
set taps [dict create]
foreach held $::held_clock_pins {
  lassign $held iterm net_name clocks
  set net [$block findNet $net_name]
  set domain [lindex $clocks 0]
  set name [iterm_name $iterm]
  set master [[[$iterm getInst] getMaster] getName]
  set lead $memory_lead
  if {[string match sg13g2_IOPad* $master]} {
    set lead 1e9
  } elseif {![string match RM_* $master]} {
    set lead [block_latency $master [[$iterm getMTerm] getName] slow]
  }
  set target [expr {[dict get $register_means $domain] - $lead}]
  set start [inst_center [[$net getFirstOutput] getInst]]
  if {![dict exists $taps $net_name]} {
    set tap [build_chain $net {} [list $start] sg13g2_buf_8 clock_tap_[regsub -all {[^A-Za-z0-9]} $net_name _]]
    dict set taps $net_name [[buffer_output [lindex $tap 0]] getNet]
  }
  set end [pin_front $iterm]
  set prefix clock_hang_[regsub -all {[^A-Za-z0-9]} $name _]
  set points [concat [list $start] [path_points [clear_path $start $end] $chain_spacing]]
  set chain [build_chain [dict get $taps $net_name] [list $iterm] $points $chain_master $prefix]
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
global_connect
report_clock_arrivals slow "macro pins on their chains, functional"
set_case_analysis 1 $::test_selects
report_clock_arrivals slow "macro pins on their chains, shift"
set_case_analysis 0 $::test_selects

# timing repair on the built tree
# The flow SDC is read again now that the tree exists, so that constraints
# which follow the tree see it, and both corners are repaired.
set ::clock_tree_built 1
source $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
if {![info exists ::env(CHIP_CTS_NO_REPAIR)]} {
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_arrivals slow "after repair, functional"
