# gcell rows for the detailed router
# The global router's row line at y = 2,282.4 um crosses every pin of
# u_frame_q 10 nm below the pins' only access point. A router tile that ends
# on that line and holds a wire end on such a pin, but not its access point,
# stops the router with DRT-1231 (rsu_chip route 4). The router therefore
# works on rows half a gcell lower, where no wire crosses a row line on a
# macro or pad pin, with every guide widened to whole shifted rows. The
# global router reads the guides back as routes, so rows and guides return
# to its own grid after each detailed route; left widened, they overflowed
# the shift round's global route (GRT-0116).
proc set_gcell_rows {block shifted} {
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set step [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set half [expr {$step / 2}]
  set die [$block getDieArea]
  set origin [expr {$shifted ? [$die yMin] - $half : [$die yMin]}]
  if {[lindex $rows 0] == $origin} {
    return
  }
  $grid resetGrid
  $grid addGridPatternX [lindex $columns 0] [llength $columns] [expr {[lindex $columns 1] - [lindex $columns 0]}]
  $grid addGridPatternY $origin [expr {([$die yMax] - $origin) / $step}] $step
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set low [$box yMin]
      set high [$box yMax]
      if {$shifted} {
        set low [expr {max([$die yMin], $origin + ($low - $origin) / $step * $step)}]
        set high [expr {min([$die yMax], $origin + ($high - $origin + $step - 1) / $step * $step)}]
      } else {
        if {$low != [$die yMin]} {
          set low [expr {$low + $half}]
        }
        if {$high != [$die yMax]} {
          set high [expr {$high - $half}]
        }
      }
      if {$low == [$box yMin] && $high == [$box yMax]} {
        continue
      }
      set moved [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] \
        [odb::new_Rect [$box xMin] $low [$box xMax] $high] [$guide isCongested]]
      $moved setIsConnectedToTerm [$guide isConnectedToTerm]
      $moved setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
    }
  }
}
