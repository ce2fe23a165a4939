# Antenna diodes at the front ends' edges
# The front end's abstract carries no antenna areas, so the router cannot
# see the gates behind its input pins, nor the diffusion that its outputs
# lack. Each input pin gets a diode in the rows in front of it, and each
# gate that a front end drives gets one beside it.
# The block's own diodes beside its input pins (flow/rsu_fe/ports.tcl) do
# not make the top's diode redundant: they protect only where they join
# their pin below the layer of the top's wire. rsu_chip route 10 left the
# top's diodes out, and the strict antenna deck found the gates behind
# coef_data[10] in all four front ends at 234.4 on Metal3: the top's net
# joins the four pins on Metal3 without diffusion, and the block's diode
# for that pin stands 60 um inside and joins on Metal4. Route 9, with them,
# had no gate over its ratio behind a front-end input. For pins on the
# core's edge, where no row lies in front, legalization puts the diode in
# the nearest free row, up to 850 um away (24 diodes on route 9).
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [format "block_antenna_%d" $::block_antenna_index]
  incr ::block_antenna_index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $net
}

set ::block_antenna_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsu_fe"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [pin_front $iterm] x y
      add_diode $net $x $y
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [inst_center [$load getInst]] x y
          add_diode $net $x $y
          incr count
        }
      }
    }
  }
}
utl::info FLW 960 "Placed $count antenna diodes at the front ends' pins and loads."
global_connect
detailed_placement
