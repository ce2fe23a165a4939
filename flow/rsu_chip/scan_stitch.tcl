source [file join [file dirname [info script]] .. common scan.tcl]

# wide nets back to repair (place_prepare.tcl)
if {[info exists ::held_wide_nets]} {
  foreach net $::held_wide_nets {
    $net setDoNotTouch 0
  }
}

# snapshot read multiplexer into the central channel
source [file join [file dirname [info script]] snap_place.tcl]

# Four chains. Chain k enters front end k on host_rx_data[k] and leaves it
# on its scan_out, runs through a quarter of the top's flip-flops of each
# clock tree, and ends at the output multiplexer of host_tx_data[k].
# The trees follow in this order so that every change of tree is a core
# crossing, which the functional constraints bound. The front end's chain
# ends on its core registers.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set domains {adc_clk core_clk host_clk}
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# A net that a pad drives, directly or through buffers, inverters and
# multiplexers.
proc scan_from_pad {net depth} {
  if {$net eq "NULL" || $depth > 6} {
    return 0
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match PAD* [[$source getMaster] getType]]} {
    return 1
  }
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] &&
      ![string match sg13g2_mux2_* $master]} {
    return 0
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [scan_from_pad [$iterm getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# A flip-flop that samples a pad or another clock tree directly is a
# synchronizer's first stage, and no chain or segment may end on one. So is
# a reset synchronizer's stage, whose data is a constant and whose reset
# comes from the reset pad: rsu_chip route 5 ended a segment on the adc
# reset synchronizer's first stage, and sign-off's crossing check failed it.
# A pad counts behind buffers too: on rsu_chip route 14 placement had put a
# buffer between the time_tick pad and its first stage, the segment ended
# there, and the crossing check failed it.
proc scan_first_stage {inst root} {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [scan_from_pad [$reset getNet] 0]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[scan_from_pad $net 0]} {
    return 1
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {[string match PAD* [[$source getMaster] getType]]} {
    return 1
  }
  set clock [$source findITerm CLK]
  if {$clock ne "NULL" && [scan_clock_root $clock {CLK A}] ne $root} {
    return 1
  }
  return 0
}

# top flip-flops by clock tree, in placement order
foreach domain $domains {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK] {CLK A}]
  if {$root ni $domains} {
    utl::error FLW 960 "Scan flip-flop [$inst getName] is clocked from '$root', which is none of $domains."
  }
  lappend members($root) $inst
}
foreach domain $domains {
  set members($domain) [scan_order $members($domain) $band]
}

# a lockup latch, open while the earlier tree's clock is low
proc scan_lockup {name data clock x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set high_net [odb::dbNet_create $block "${name}_reset"]
  [$high findITerm L_HI] connect $high_net
  [$latch findITerm RESET_B] connect $high_net
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  foreach inst [list $latch $high] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output
}

# Each chain takes a quarter of each tree, extended to the next flip-flop
# that can end a segment. On rsu_chip route 16's placement the second
# quarter of the adc tree held only synchronizer first stages.
foreach domain $domains {
  set count [llength $members($domain)]
  set from 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set to [expr {max(($chain + 1) * $count / $chains - 1, $from - 1)}]
    if {$chain == $chains - 1} {
      set to [expr {$count - 1}]
    }
    set ends 0
    for {set index $from} {$index <= $to} {incr index} {
      if {![scan_first_stage [lindex $members($domain) $index] $domain]} {
        set ends 1
      }
    }
    if {$to >= $from && !$ends} {
      for {set index [expr {$to + 1}]} {$index < $count} {incr index} {
        if {![scan_first_stage [lindex $members($domain) $index] $domain]} {
          set to $index
          break
        }
      }
    }
    set end($chain,$domain) $to
    set from [expr {$to + 1}]
  }
  set start($domain) 0
}

set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set front_end [$block findInst u_fe$chain]
  if {$front_end eq "NULL"} {
    utl::error FLW 961 "No front end u_fe$chain."
  }
  set chain_out [[$front_end findITerm scan_out] getNet]
  set loads [lsearch -all -inline -not [$chain_out getITerms] [$front_end findITerm scan_out]]

  # this chain's quarter of each tree
  set segments {}
  foreach domain $domains {
    set segment [lrange $members($domain) $start($domain) $end($chain,$domain)]
    if {[llength $segment]} {
      lappend segments $domain $segment
    }
    set start($domain) [expr {$end($chain,$domain) + 1}]
  }
  if {![llength $segments]} {
    continue
  }

  # End every segment on a flip-flop that is no synchronizer's first stage:
  # the last one ends the chain, each other one feeds a lockup latch of the
  # next tree. rsu_chip route 2 ended its adc segment on the window input's
  # first stage, and sign-off's crossing check failed it.
  set ordered {}
  foreach {domain segment} $segments {
    for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
      if {![scan_first_stage [lindex $segment $index] $domain]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 962 "Chain $chain has no flip-flop to end its $domain segment on."
    }
    set ending [lindex $segment $index]
    lappend ordered $domain [concat [lreplace $segment $index $index] [list $ending]]
  }
  set segments $ordered

  # stitch, with a lockup latch on the earlier tree where the tree changes
  set previous $chain_out
  set clock [[$front_end findITerm core_clk] getNet]
  set tree core_clk
  set flops 0
  foreach {domain segment} $segments {
    if {$domain ne $tree} {
      lassign [[lindex $segment 0] getLocation] x y
      set previous [scan_lockup "scan_lockup_${chain}_${domain}" $previous $clock $x $y]
      incr latches
    }
    foreach inst $segment {
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net [$inst findITerm Q]]
      set last $inst
      incr flops
    }
    set clock [[$last findITerm CLK] getNet]
    set tree $domain
  }

  # the output multiplexer now takes the chain's last flip-flop
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  utl::info FLW 963 "Scan chain $chain: u_fe$chain, then $flops top flip-flops ending on [$last getName]."
}
utl::info FLW 964 "Scan stitching: $latches lockup latches."
