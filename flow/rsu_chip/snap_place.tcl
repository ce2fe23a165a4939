# snapshot read multiplexer in the central channel
# The four front ends' snapshot read buses (4 x 32 bits) leave them on the
# channel between their two columns, and the snapshot sequencer's
# multiplexer (two AND-OR-invert gates and a NAND a bit) takes them to one
# 32-bit register. Left free, the timing-driven placer put those gates
# beside that register in the top band, 0.9 to 1.9 mm north of the pins, on
# rsu_chip route 10, and repair buffered the 128 long nets: 159 front-end
# output nets over 800 um after global placement against 41 on route 9,
# 656 long-wire buffers after placement repair against 225, and flat
# utilization over its limit.
# After global placement, each gate on a read bus moves into the channel's
# rows, to the middle of the front-end pins that feed it, and each gate
# that those feed, up to the register, to the middle of its inputs and
# loads within the channel; repair and legalization follow. 32 nets then
# leave the channel instead of 128. The cells are found by their
# connections and the channel by the front ends' places. On trial t14
# (route 10's inputs, placement only) placement repair added 389 long-wire
# buffers against 656, and the placed cell area fell from 999,477 to
# 993,085 um2. A region was tried first: the global placer counts the
# channel's soft blockage as full and diverged (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [string match CLK* [$mterm getName]]} {
      return 1
    }
  }
  return 0
}

set snap_blocks {}
foreach snap_inst [$block getInsts] {
  if {[[$snap_inst getMaster] getName] eq "rsu_fe"} {
    lappend snap_blocks $snap_inst
  }
}
if {[llength $snap_blocks] != 4} {
  utl::error FLW 990 "Expected 4 front ends, found [llength $snap_blocks]."
}

# Gates on the read buses, then the gates they feed, up to the registers.
# Buffers that the timing-driven placer kept on these nets are looked
# through and removed; placement repair buffers the nets again as the gates
# then stand.
proc snap_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend ::snap_buffers [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[snap_loads [$out getNet]]
        }
      }
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

set ::snap_buffers {}
set snap_members [dict create]
set snap_levels {}
set snap_front {}
foreach snap_fe $snap_blocks {
  foreach snap_iterm [$snap_fe getITerms] {
    if {![string match snap_rd_data* [[$snap_iterm getMTerm] getName]] || [$snap_iterm getNet] eq "NULL"} {
      continue
    }
    foreach snap_inst [snap_loads [$snap_iterm getNet]] {
      if {![[$snap_inst getMaster] isBlock] && ![snap_sequential $snap_inst] && ![dict exists $snap_members [$snap_inst getName]]} {
        dict set snap_members [$snap_inst getName] $snap_inst
        lappend snap_front $snap_inst
      }
    }
  }
}
if {[dict size $snap_members] == 0} {
  utl::error FLW 991 "No gates found on the front ends' snapshot read buses."
}
for {set snap_level 0} {$snap_level < 3 && [llength $snap_front]} {incr snap_level} {
  lappend snap_levels $snap_front
  set snap_next {}
  foreach snap_inst $snap_front {
    foreach snap_iterm [$snap_inst getITerms] {
      if {![$snap_iterm isOutputSignal] || [$snap_iterm getNet] eq "NULL"} {
        continue
      }
      foreach snap_sink [snap_loads [$snap_iterm getNet]] {
        if {[dict exists $snap_members [$snap_sink getName]] || [[$snap_sink getMaster] isBlock] || [snap_sequential $snap_sink]} {
          continue
        }
        dict set snap_members [$snap_sink getName] $snap_sink
        lappend snap_next $snap_sink
      }
    }
  }
  set snap_front $snap_next
}
set ::snap_buffers [lsort -unique $::snap_buffers]
if {[llength $::snap_buffers]} {
  remove_buffers {*}$::snap_buffers
}

# the channel: rows between the west and the east column of front ends
set snap_xs {}
foreach snap_fe $snap_blocks {
  set snap_box [$snap_fe getBBox]
  lappend snap_xs [expr {([$snap_box xMin] + [$snap_box xMax]) / 2}]
}
set snap_middle [expr {([tcl::mathfunc::min {*}$snap_xs] + [tcl::mathfunc::max {*}$snap_xs]) / 2}]
set snap_west -1
set snap_east -1
set snap_low -1
set snap_high -1
foreach snap_fe $snap_blocks {
  set snap_box [$snap_fe getBBox]
  if {([$snap_box xMin] + [$snap_box xMax]) / 2 < $snap_middle} {
    set snap_west [expr {$snap_west < 0 ? [$snap_box xMax] : max($snap_west, [$snap_box xMax])}]
  } else {
    set snap_east [expr {$snap_east < 0 ? [$snap_box xMin] : min($snap_east, [$snap_box xMin])}]
  }
  set snap_low [expr {$snap_low < 0 ? [$snap_box yMin] : min($snap_low, [$snap_box yMin])}]
  set snap_high [expr {$snap_high < 0 ? [$snap_box yMax] : max($snap_high, [$snap_box yMax])}]
}
set snap_cx0 -1
foreach snap_row [$block getRows] {
  set snap_box [$snap_row getBBox]
  if {[$snap_box xMin] >= $snap_west && [$snap_box xMax] <= $snap_east && [$snap_box yMin] >= $snap_low && [$snap_box yMax] <= $snap_high} {
    if {$snap_cx0 < 0} {
      lassign [list [$snap_box xMin] [$snap_box xMax] [$snap_box yMin] [$snap_box yMax]] snap_cx0 snap_cx1 snap_cy0 snap_cy1
    } else {
      set snap_cx0 [expr {min($snap_cx0, [$snap_box xMin])}]
      set snap_cx1 [expr {max($snap_cx1, [$snap_box xMax])}]
      set snap_cy0 [expr {min($snap_cy0, [$snap_box yMin])}]
      set snap_cy1 [expr {max($snap_cy1, [$snap_box yMax])}]
    }
  }
}
if {$snap_cx0 < 0} {
  utl::error FLW 992 "No rows found in the channel between the front ends."
}

proc snap_from_block {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc snap_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A gate on a read bus goes level with the front-end pins that feed it;
# a gate behind those to the middle of the pins on its data nets (eight
# pins at most, which leaves out the selects), the moved gates at their new
# places. Both stay inside the channel's rows.
set snap_moved 0
set snap_far 0.0
set snap_first 1
foreach snap_level $snap_levels {
  foreach snap_inst $snap_level {
    set snap_xs {}
    set snap_ys {}
    foreach snap_iterm [$snap_inst getITerms] {
      set snap_net [$snap_iterm getNet]
      if {$snap_net eq "NULL" || [$snap_net getSigType] ne "SIGNAL" || [llength [$snap_net getITerms]] > 8} {
        continue
      }
      if {$snap_first && ([$snap_iterm isOutputSignal] || ![snap_from_block $snap_net])} {
        continue
      }
      foreach snap_other [$snap_net getITerms] {
        if {[$snap_other getInst] ne $snap_inst} {
          lassign [snap_center $snap_other] snap_x snap_y
          lappend snap_xs $snap_x
          lappend snap_ys $snap_y
        }
      }
    }
    set snap_master [$snap_inst getMaster]
    set snap_x [expr {round([tcl::mathfunc::double [expr [join $snap_xs +]]] / [llength $snap_xs])}]
    set snap_y [expr {round([tcl::mathfunc::double [expr [join $snap_ys +]]] / [llength $snap_ys])}]
    set snap_x [expr {min(max($snap_x - [$snap_master getWidth] / 2, $snap_cx0), $snap_cx1 - [$snap_master getWidth])}]
    set snap_y [expr {min(max($snap_y - [$snap_master getHeight] / 2, $snap_cy0), $snap_cy1 - [$snap_master getHeight])}]
    lassign [$snap_inst getLocation] snap_ox snap_oy
    set snap_far [expr {$snap_far + abs($snap_ox - $snap_x) + abs($snap_oy - $snap_y)}]
    $snap_inst setLocation $snap_x $snap_y
    incr snap_moved
  }
  set snap_first 0
}
set snap_area 0.0
dict for {snap_name snap_inst} $snap_members {
  set snap_master [$snap_inst getMaster]
  set snap_area [expr {$snap_area + [$snap_master getWidth] * double([$snap_master getHeight])}]
}
utl::info FLW 993 [format "%d snapshot read gates (%.0f um2) moved into the central channel (%.1f to %.1f, %.1f to %.1f), %.0f um on average; %d buffers removed." \
  $snap_moved [expr {$snap_area / $dbu / $dbu}] [expr {$snap_cx0 / double($dbu)}] [expr {$snap_cx1 / double($dbu)}] \
  [expr {$snap_cy0 / double($dbu)}] [expr {$snap_cy1 / double($dbu)}] [expr {$snap_far / $snap_moved / $dbu}] [llength $::snap_buffers]]
unset snap_blocks snap_members snap_levels snap_front snap_next snap_xs snap_ys snap_middle snap_west \
  snap_east snap_low snap_high snap_cx0 snap_cx1 snap_cy0 snap_cy1 snap_moved snap_far snap_first snap_area
