set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by master and instance path
proc find_macro {master pattern} {
  set found {}
  foreach inst [find_macros] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 940 "Expected one $master at $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Corners go on the Metal2 and Metal3 track grid, inward from the given
# place, so that a block's edge pins meet the top's tracks.
proc place_fixed {inst x y orientation} {
  set x [expr {$x > $::core_left + 1.0 ? floor($x / 0.48) * 0.48 : $x}]
  set y [expr {$y > $::core_bottom + 1.0 ? floor($y / 0.42) * 0.42 : $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 943 "Macro [$inst getName] leaves the core."
  }
}

set separator {[./]}
set fe(0) [find_macro rsu_fe u_fe0]
set fe(1) [find_macro rsu_fe u_fe1]
set fe(2) [find_macro rsu_fe u_fe2]
set fe(3) [find_macro rsu_fe u_fe3]
set frame_queue [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist "u_frame_q${separator}u_macro"]
set table_key [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist "u_table_key${separator}u_macro"]
set table_data [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist "u_table_data${separator}u_macro"]
if {[llength [find_macros]] != 7} {
  utl::error FLW 941 "Expected seven macros, found [llength [find_macros]]."
}

# front ends, 2 x 2 in the south-west corner
# Each block has its ADC pins on its west edge and the core interface and
# clock pins on its east edge. The east column is mirrored, so all four
# interfaces face the central channel and the mirrored ADC pins face the
# south pads.
set fe_width [macro_width $fe(0)]
set fe_height [macro_height $fe(0)]
set fe_channel 100.0
set fe_row_gap 60.0
set fe_east_x [expr {$::core_left + $fe_width + $fe_channel}]
set fe_north_y [expr {$::core_bottom + $fe_height + $fe_row_gap}]
# Trial of the fourth insertion attempt: with CHIP_FE_SOUTH_FLIP set to 1
# the south row is mirrored about its horizontal axis, which brings its
# clock pins from the bottom of the channel to the middle of the 2 x 2 group.
set south {R0 MY}
if {[info exists ::env(CHIP_FE_SOUTH_FLIP)] && $::env(CHIP_FE_SOUTH_FLIP) eq "1"} {
  set south {MX R180}
}
place_fixed $fe(1) $::core_left $::core_bottom [lindex $south 0]
place_fixed $fe(0) $fe_east_x $::core_bottom [lindex $south 1]
place_fixed $fe(3) $::core_left $fe_north_y R0
place_fixed $fe(2) $fe_east_x $fe_north_y MY

# transponder table, a facing pair in the north-west corner
# Both memories have their pins on the bottom edge in R0. The lower one is
# mirrored, so both face the channel between them that holds the table logic.
set table_channel 140.0
set key_y [expr {$core_top - [macro_height $table_key]}]
set data_y [expr {$key_y - $table_channel - [macro_height $table_data]}]
place_fixed $table_key $::core_left $key_y R0
place_fixed $table_data $::core_left $data_y MX

# frame queue in the north-east corner, pins down toward the host logic
place_fixed $frame_queue [expr {$core_right - [macro_width $frame_queue]}] \
  [expr {$core_top - [macro_height $frame_queue]}] R0

# narrow channels
# A channel between two halos narrower than this takes buffers only, so
# that the interface wires through it keep their tracks. It spans the
# stretch where the two macros face each other.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel_min 50.0
proc macro_box {inst margin_x margin_y} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu) - $margin_x}] [expr {[$box yMin] / double($dbu) - $margin_y}] \
    [expr {[$box xMax] / double($dbu) + $margin_x}] [expr {[$box yMax] / double($dbu) + $margin_y}]]
}
foreach first [find_macros] {
  lassign [macro_box $first $halo_x $halo_y] left bottom right top
  lassign [macro_box $first 0 0] body_left body_bottom body_right body_top
  foreach second [find_macros] {
    lassign [macro_box $second $halo_x $halo_y] other_left other_bottom other_right other_top
    lassign [macro_box $second 0 0] other_body_left other_body_bottom other_body_right other_body_top
    set gap [expr {$other_left - $right}]
    set low [expr {max($body_bottom, $other_body_bottom)}]
    set high [expr {min($body_top, $other_body_top)}]
    if {$gap > 0 && $gap < $channel_min && $high > $low} {
      create_blockage -region [list $right $low $other_left $high] -soft
      utl::info FLW 942 [format "Buffers only between %s and %s, %.1f um." [$first getName] [$second getName] $gap]
    }
    set gap [expr {$other_bottom - $top}]
    set low [expr {max($body_left, $other_body_left)}]
    set high [expr {min($body_right, $other_body_right)}]
    if {$gap > 0 && $gap < $channel_min && $high > $low} {
      create_blockage -region [list $low $top $high $other_bottom] -soft
      utl::info FLW 942 [format "Buffers only between %s and %s, %.1f um." [$first getName] [$second getName] $gap]
    }
  }
}
