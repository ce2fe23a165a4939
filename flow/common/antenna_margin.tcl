# antenna diodes by the kit's ratio with a margin, after routing
# The router's antenna model (check_antennas, repair_antennas) falls short of
# the kit's antenna deck in two ways:
# - An SRAM input's own wiring from its pin to its first gate counts in the
#   deck, and the SRAM's abstract gives it per pin as ANTENNAMAXAREACAR (up to
#   82.4 on RM_IHPSG13_2P_512x32_c2_bm_bist). The router adds none of it.
# - Its areas differ slightly from the deck's: product[30]'s D input read
#   199.4 in the router and 200.3 in the deck.
# On rsu_chip route 9's layout the strict deck (flow/checks/antenna_strict.sh)
# found 20 gate polygons over 200: 16 at the top, and 4 inside the front end,
# reported once for its four instances. Each matched the router's ratio plus
# the SRAM pin's own ratio to within 0.5%: u_frame_q A_ADDR[5] 180.1 + 67.0
# against 247.4, the front end's u_snap_ram B_ADDR[4] 265.9 against 266.2,
# product[30] 199.4 against 200.3.
# antenna_margin adds each SRAM pin's own ratio to the router's cumulative
# ratio on every layer where the gate's island has no diffusion (the kit's
# limit there is 200) and puts a diode beside each input over 180, a margin of
# 10%; at a macro pin it goes in front of the pin beyond the macro's halo. The
# new diodes are legalized with every other cell held, their nets are routed
# again by route_script, and the check repeats, at most four times; what
# remains then is left to the strict deck's own check.

set antenna_margin_limit 180.0
set antenna_kit_limit 200.0

# an SRAM pin's own cumulative ratio, from its abstract
proc memory_pin_car {master pin} {
  if {![string match RM_IHPSG13_* $master]} {
    return 0.0
  }
  if {![info exists ::memory_car_read($master)]} {
    set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
    set lef [open $path]
    set current ""
    while {[gets $lef line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "PIN"} {
        set current [lindex $words 1]
      } elseif {[lindex $words 0] eq "ANTENNAMAXAREACAR" && $current ne ""} {
        set key $master/$current
        set value [lindex $words 1]
        if {![info exists ::memory_car($key)] || $value > $::memory_car($key)} {
          set ::memory_car($key) $value
        }
      }
    }
    close $lef
    set ::memory_car_read($master) 1
  }
  if {![info exists ::memory_car($master/$pin)]} {
    utl::error FLW 971 "No ANTENNAMAXAREACAR for $master/$pin in its abstract."
  }
  return $::memory_car($master/$pin)
}

# {net inst mterm ratio layer} of each input over the limit, from the
# router's verbose report
proc antenna_pins_over {report limit} {
  set over {}
  set worst 0.0
  set file [open $report]
  set net ""
  set pin ""
  set own 0.0
  set layer ""
  set ratio ""
  set pins 0
  set pin_worst 0.0
  set pin_layer ""
  set finish {
    if {$pin ne "" && $pin_worst > $limit} {
      lappend over [list $net {*}$pin $pin_worst $pin_layer]
    }
    set worst [expr {max($worst, $pin_worst)}]
  }
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net: (\S+)$} $line -> next_net]} {
      eval $finish
      set net $next_net
      set pin ""
    } elseif {[regexp {^Pin: +(\S+)/([^/ ]+) \((\S+)\)$} $line -> inst mterm master]} {
      eval $finish
      set pin [list $inst $mterm]
      set own [memory_pin_car $master $mterm]
      set pin_worst 0.0
      set pin_layer ""
      incr pins
    } elseif {[regexp {^Layer: (\S+)$} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^Cumulative area ratio: +([-0-9.eE+]+)$} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^Required ratio: +([-0-9.eE+]+) \(Cumulative area\)( \(VIOLATED\))?$} $line -> required]} {
      if {$ratio eq ""} {
        utl::error FLW 972 "Antenna report $report: a required ratio without its ratio on $net $layer."
      }
      if {$required > 0 && $required <= $::antenna_kit_limit + 0.001} {
        set total [expr {$ratio + $own}]
        if {$total > $pin_worst} {
          set pin_worst $total
          set pin_layer $layer
        }
      }
      set ratio ""
    } elseif {[regexp {^Required ratio: } $line] || [regexp {^Partial area ratio: } $line]} {
      set ratio ""
    } elseif {$line ne "" && ![regexp {^\[INFO ANT} $line]} {
      utl::error FLW 973 "Antenna report $report: unread line: $line"
    }
  }
  eval $finish
  close $file
  if {$pins == 0} {
    utl::error FLW 974 "Antenna report $report lists no pins."
  }
  return [list $over $worst $pins]
}

proc antenna_inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the point in the rows in front of a macro pin, beyond the macro's halo
proc antenna_pin_front {iterm halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set box [[$iterm getInst] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  lassign $halo halo_x halo_y
  set gaps [list [expr {$px - $x0}] [expr {$x1 - $px}] [expr {$py - $y0}] [expr {$y1 - $py}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {return [list [expr {$x0 - $halo_x - 5.0}] $py]}
    1 {return [list [expr {$x1 + $halo_x + 5.0}] $py]}
    2 {return [list $px [expr {$y0 - $halo_y - 5.0}]]}
    3 {return [list $px [expr {$y1 + $halo_y + 5.0}]]}
  }
}

proc antenna_diode {tag index net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
    [format "antenna_margin_%s_%d" $tag $index]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $net
  return $inst
}

# tag names the files and cells; halo is the macros' {x y} halo in um;
# reports and work are folders; route_script routes the nets without wires
proc antenna_margin {tag halo reports work route_script} {
  set block [ord::get_db_block]
  set log [open $reports/antenna_margin_${tag}.log w]
  puts $log "# inputs over $::antenna_margin_limit: router's cumulative ratio plus the SRAM pin's own, on layers without diffusion"
  set index 0
  for {set pass 1} {1} {incr pass} {
    set report $work/antenna_ratios_${tag}.log
    check_antennas -verbose -report_file $report
    lassign [antenna_pins_over $report $::antenna_margin_limit] over worst pins
    file delete $report
    set needs {}
    foreach entry $over {
      lassign $entry net_name inst_name mterm ratio layer
      set net [$block findNet $net_name]
      set inst [$block findInst $inst_name]
      if {$net eq "NULL" || $inst eq "NULL"} {
        utl::error FLW 975 "Antenna report names $net_name or $inst_name, not in the database."
      }
      set iterm [$inst findITerm $mterm]
      if {[[$inst getMaster] isBlock]} {
        lassign [antenna_pin_front $iterm $halo] x y
      } else {
        lassign [antenna_inst_center $inst] x y
      }
      lappend needs [list $net $x $y [format "pass %d: %s/%s on %s: %.1f on %s" \
        $pass $inst_name $mterm $net_name $ratio $layer]]
    }
    puts $log [format "pass %d: %d pins read, worst %.1f, %d diodes to add" $pass $pins $worst [llength $needs]]
    puts [format "antenna margin pass %d: %d pins read, worst %.1f, %d diodes to add" $pass $pins $worst [llength $needs]]
    flush $log
    if {[llength $needs] == 0} {
      break
    }
    if {$pass > 4} {
      puts $log "left over $::antenna_margin_limit after four passes: [llength $needs] inputs"
      utl::warn FLW 976 "Antenna diodes: [llength $needs] inputs still over $::antenna_margin_limit after four passes."
      break
    }
    global_route -start_incremental
    set nets {}
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set added {}
    foreach need $needs {
      lassign $need net x y text
      lappend added [list [antenna_diode $tag $index $net $x $y] $x $y $text]
      incr index
      dict set nets [$net getName] $net
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    # each diode with how far the legalizer moved it
    foreach entry $added {
      lassign $entry inst x y text
      lassign [antenna_inst_center $inst] cx cy
      puts $log [format "%s: %s at (%.1f, %.1f), %.1f um from its aim" $text [$inst getName] $cx $cy \
        [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    uplevel #0 $route_script
  }
  close $log
  return $index
}
