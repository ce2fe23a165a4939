# Antenna diodes beside the gates that the front ends drive
# The front end's abstract carries no antenna areas, so the router sees no
# diffusion behind its outputs; each gate that a front end drives gets a
# diode beside it. Its inputs need none from the top: the block puts a diode
# beside each input pin inside itself (flow/rsu_fe/ports.tcl). Up to rsu_chip
# route 9 the top put one in front of each front-end input as well; for the
# pins on the core's edge or in the narrow channels, 24 of those diodes
# stood 600 to 850 um from their pins, lengthening their nets. The strict
# antenna deck on route 9's layout found no gate over its ratio behind any
# front-end input. On route 10's, without these diodes, it found the gates
# behind coef_data[10] in all four front ends at 234.4: the top's net joins
# the four pins on Metal3 without diffusion, and the block's diode for that
# pin stands 60 um away and joins on Metal4. The block's port diodes protect
# only where they join their pins below the top's wire.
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
    if {[$iterm isOutputSignal]} {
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
utl::info FLW 960 "Placed $count antenna diodes at the loads of the front ends' outputs."
global_connect
detailed_placement
