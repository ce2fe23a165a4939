# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, rails and straps
# The ring sits in the 35 um between the core and the pad row and takes the
# supply from one VDD and VSS pad on each side. Its two rings of 11 um stand
# 5 um apart, the kit's space beside a TopMetal2 line wider than 5 um over a
# run of more than 50 um (TM2.bR), and 4 um from the core, so that the outer
# ring keeps 4 um from the pad row.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 11.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -spacing 31.8 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 31.8 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# memory supplies
# Each memory's supply pins run upright on Metal4. Metal5 straps cross them
# and reach the TopMetal1 straps above.
set memories {}
foreach inst [find_macros] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $memories} {
    lappend memories $master
  }
}
define_pdn_grid -name memory_grid -macro -cells $memories -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

# front ends
# Their supply pins are TopMetal1 straps. The core grid's TopMetal2 straps
# pass over each block and join them.
define_pdn_grid -name front_end_grid -macro -cells rsu_fe -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid front_end_grid -layers {TopMetal1 TopMetal2}
