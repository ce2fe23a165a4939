# Macro clock pins leave their nets while the tree is built, so that the
# tree builder neither balances them as registers nor adds a tree of delay
# buffers for them. The tree stage hangs each one on its own driver chain
# afterwards, timed against the registers of its domain.
source [file join $::env(CHIP_FLOW) clock_arrivals.tcl]
source [file join $::env(CHIP_FLOW) clock_hang.tcl]
set block [ord::get_db_block]
# The clock nets are routed on Metal4 and Metal5 (flow/common/fastroute.tcl),
# so the tree is estimated on Metal4, whose figure lies nearer the kit's
# 0.52 ohm/um than the platform's clock estimate of 2.49 ohm/um.
if {[info exists ::env(CHIP_CLOCK_UPPER)] && $::env(CHIP_CLOCK_UPPER) eq "1"} {
  set_wire_rc -clock -resistance 6.31424E-04 -capacitance 1.66454E-04
}

set ::held_clock_pins {}
foreach iterm [macro_clock_iterms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [iterm_name $iterm]] clocks] {get_name $clock}]
  lappend ::held_clock_pins [list $iterm [$net getName] $clocks]
  $iterm disconnect
  utl::info FLW 950 "Held [iterm_name $iterm] off [$net getName] ([join $clocks ,]) for the tree."
}

# root cells beside the clock pads
# The placer put the datapath root gate among its loads, 1.4 mm from the
# core clock pad, and the wire from the pad's buffer to it took 0.72 ns at
# the slow corner (rsu_chip route 5, tree stage: 0.819 ns at the buffer,
# 1.535 ns at the gate's output). The root gates and the test multiplexers
# now stand in the rows under the three clock pads, each multiplexer under
# its own pad, so that every trunk starts at the clock entry. The tree
# builder moves and clones clock gates towards their sinks, so they are
# fixed there once legal.
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
set root_places {
  u_clk_rst.u_adc_clock_mux.u_cell u_pad_adc_clk 20
  u_clk_rst.u_dp_clock_gate.u_cell u_pad_core_clk 0
  u_clk_rst.u_ctl_clock_gate.u_cell u_pad_core_clk 40
  u_clk_rst.u_host_clock_mux.u_cell u_pad_host_clk 20
}
set root_cells {}
foreach {name pad_name offset} $root_places {
  set inst [$block findInst $name]
  set pad [$block findInst $pad_name]
  if {$inst eq "NULL" || $pad eq "NULL"} {
    utl::error FLW 984 "Root cell $name or pad $pad_name not found."
  }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + round($offset * $dbu)}]
  $inst setLocation $x [expr {$core_top - round(20 * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend root_cells $inst
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match u_clk_rst.* [$inst getName]] && ($master eq "sg13g2_slgcp_1" || [string match sg13g2_mux2_* $master])
      && $inst ni $root_cells} {
    utl::error FLW 985 "Root cell [$inst getName] has no place under a clock pad."
  }
}

global_connect
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
  lassign [inst_center $inst] x y
  utl::info FLW 986 [format "Root cell %s at (%.1f, %.1f)." [$inst getName] $x $y]
}
estimate_parasitics -placement

# fine gates on one side of the macros
# A fine gate placed below the data table drove 123 of its 128 registers in
# the channel above it, and its clock went round the table (rsu_chip trial
# t17, _64911_). Each gate's registers are grouped so that every member of a
# group is reached from the group's first register by a wire clear of the
# macros. The gate moves to its largest group when a macro stands between
# them, and a copy of it, with the same clock, enable and test inputs, takes
# each other group. A gate more than 150 um from its largest group's centre
# moves there too: u_demod.phase_bank's gate sat 250 to 430 um below its
# registers on rsu_chip route 16's placement, and its branch set the tree's
# first-pass target.
proc centre {iterms} {
  return [list [mean [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]] \
    [mean [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]]]
}

proc side_groups {registers} {
  set groups {}
  while {[llength $registers]} {
    set seed [iterm_center [lindex $registers 0]]
    set group {}
    set rest {}
    foreach iterm $registers {
      if {[reached_straight $seed [iterm_center $iterm]]} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set registers $rest
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

set copies 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [string match u_clk_rst.* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $registers]} {
    continue
  }
  set groups [side_groups $registers]
  set main [centre [lindex $groups 0]]
  lassign [inst_center $inst] gate_x gate_y
  set distance [expr {abs($gate_x - [lindex $main 0]) + abs($gate_y - [lindex $main 1])}]
  if {![reached_straight [inst_center $inst] $main] || $distance > 150.0} {
    $inst setLocation [expr {round([lindex $main 0] * $dbu)}] [expr {round([lindex $main 1] * $dbu)}]
    incr moved
  }
  foreach group [lrange $groups 1 end] {
    set copy [new_buffer [[$inst getMaster] getName] [$inst getName]_copy_$copies {*}[centre $group]]
    foreach pin {CLK GATE SCE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [new_clock_net [$inst getName]_copy_${copies}_clk]
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
}
global_connect
detailed_placement
utl::info FLW 992 "$copies fine gate copies for registers on other sides of a macro, $moved gates moved to their registers."

# fine gates off the trees
# Among their registers, the fine gates were sinks at the leaves of their
# root nets' trees, so that a gated register sat behind a whole tree, the
# gate and a second tree, and every other register was padded to that depth
# (rsu_chip route 3: fine gate, its tree and the tree before it, 2.2 ns of
# the 4.6 ns insertion). The gates keep their places beside their
# registers, which keeps their enables short, and leave their clock nets
# while the trees are built. The tree stage drives each group of them by a
# chain of its own from its net's root (cts_repair.tcl).
set ::held_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [string match u_clk_rst.* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::held_gates [list [$inst getName] [$net getName]]
  $clock_pin disconnect
  $inst setPlacementStatus FIRM
}
utl::info FLW 990 "[llength $::held_gates] fine gates held off their clock nets for the tree."

# regional roots
# The tree builder starts a net's tree at the centre of its sinks. The
# datapath root net's 639 registers lie in an L round the front ends, so that
# centre fell in the channel between them, and registers beside the clock
# pad were reached through it: twelve buffer levels, the last of them one
# 1.3 mm wire back to the north band, and 4.86 ns at the slow corner
# (rsu_chip route 5's placement, root cells under the pads). Every clock net
# whose sinks lie in more than one region of a 3 x 3 grid over the core is
# therefore split by region: each region's sinks move to a net of their own,
# whose tree the builder starts at their centre. A placeholder cell stands
# at that centre, a clock gate with its inputs open, since the builder skips
# a net that a buffer drives (CTS-0105). The tree stage replaces it by a
# strong buffer, driven from the net's root by a chain on a path clear of
# the macros (cts_repair.tcl).
set region_grid 3
set core [$block getCoreArea]
set region_w [expr {([$core xMax] - [$core xMin]) / double($region_grid)}]
set region_h [expr {([$core yMax] - [$core yMin]) / double($region_grid)}]
set dbu [$block getDbUnitsPerMicron]

proc clock_sink {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match *IOPad* [$master getName]]} {
    return 0
  }
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "GATE_N"} {
    return 1
  }
  return [expr {$pin eq "CLK" && ![string match u_clk_rst.* [[$iterm getInst] getName]]}]
}

set clock_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[clock_sink $iterm]} {
      lappend clock_nets $net
      break
    }
  }
}

set ::region_cells {}
set tree_nets {}
set region_index 0
foreach net $clock_nets {
  set by_region [dict create]
  foreach iterm [$net getITerms] {
    if {![clock_sink $iterm]} {
      continue
    }
    lassign [iterm_center $iterm] x y
    set column [expr {min($region_grid - 1, max(0, int(($x * $dbu - [$core xMin]) / $region_w)))}]
    set row [expr {min($region_grid - 1, max(0, int(($y * $dbu - [$core yMin]) / $region_h)))}]
    dict lappend by_region "$column $row" $iterm
  }
  set xs [lmap iterm [concat {*}[dict values $by_region]] {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm [concat {*}[dict values $by_region]] {lindex [iterm_center $iterm] 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  # a net whose sinks span less than a region keeps one tree, though they
  # may straddle a region's edge
  if {[dict size $by_region] < 2 || $span * $dbu < $region_w} {
    lappend tree_nets [$net getName]
    continue
  }
  dict for {key sinks} $by_region {
    set xs [lmap iterm $sinks {lindex [iterm_center $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [iterm_center $iterm] 1}]
    set name clock_region_cell_$region_index
    set cell [new_buffer sg13g2_slgcp_1 $name [mean $xs] [mean $ys]]
    set region_net [new_clock_net clock_region_$region_index]
    [$cell findITerm GCLK] connect $region_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $region_net
    }
    lappend ::region_cells [list $name [$net getName]]
    lappend tree_nets [$region_net getName]
    incr region_index
  }
  utl::info FLW 987 "[$net getName]: [dict size $by_region] regions ([join [dict keys $by_region] {, }])."
}
detailed_placement
foreach entry $::region_cells {
  [$block findInst [lindex $entry 0]] setPlacementStatus FIRM
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 988 "[llength $::region_cells] regional roots, [llength $tree_nets] nets for the tree builder."
