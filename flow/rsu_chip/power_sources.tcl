# supply source points for the sign-off configuration
# Prints the [power] sources of signoff/rsu_chip.toml for the floorplan in
# CHECK_ODB: one point a core supply pad, where the pad's pin on a top metal
# meets the net's own bar or ring stub, on the pin's layer where there is one,
# else on the other top metal. The point is the middle of the largest such
# overlap. A pad whose pin meets no
# wire of its net stops the script with an error, since the grid would then
# have no source at that pad.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the net's wire boxes on the two top metals, by layer
proc top_boxes {net} {
  set boxes [dict create TopMetal1 {} TopMetal2 {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $boxes $layer]} {
        dict lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set sources [dict create VDD {} VSS {}]
set failed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set supply VDD
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set supply VSS
  } else {
    continue
  }
  set net [$block findNet $supply]
  set wires [top_boxes $net]
  set best {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer rect
      set layer [$shape_layer getName]
      if {![dict exists $wires $layer]} {
        continue
      }
      foreach wire_layer {TopMetal1 TopMetal2} {
        # a wire on the pin's own layer first; else one on the other top
        # metal above or below the pin, which pdngen joins to it by vias
        set same [expr {$wire_layer eq $layer}]
        foreach box [dict get $wires $wire_layer] {
          lassign $box x0 y0 x1 y1
          set ix0 [expr {max($x0, [$rect xMin])}]
          set iy0 [expr {max($y0, [$rect yMin])}]
          set ix1 [expr {min($x1, [$rect xMax])}]
          set iy1 [expr {min($y1, [$rect yMax])}]
          if {$ix0 >= $ix1 || $iy0 >= $iy1} {
            continue
          }
          set area [expr {double($ix1 - $ix0) * ($iy1 - $iy0)}]
          set x [expr {($ix0 + $ix1) / 2.0}]
          set y [expr {($iy0 + $iy1) / 2.0}]
          if {$best eq {} || $same > [lindex $best 0]
              || ($same == [lindex $best 0] && $area > [lindex $best 1])} {
            set best [list $same $area $wire_layer $x $y]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    puts "error: pad [$inst getName] ($supply) meets no wire of its net on the top metals"
    incr failed
    continue
  }
  lassign $best same area layer x y
  puts [format "# %s %s: %.1f um2 of overlap with the pin, wire on %s%s" [$inst getName] $supply \
    [expr {$area / $dbu / $dbu}] $layer [expr {$same ? "" : ", pin on the other top metal"}]]
  dict lappend sources $supply [format {["%s", %.2f, %.2f]} $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach supply {VDD VSS} {
  puts "sources.$supply = \[[join [dict get $sources $supply] {, }]\]"
}
if {$failed || [llength [dict get $sources VDD]] != 4 || [llength [dict get $sources VSS]] != 4} {
  puts "error: expected four VDD and four VSS pads with a source point each"
  exit 1
}
