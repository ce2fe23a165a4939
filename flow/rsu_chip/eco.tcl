# repair on the routed top
# Extracted parasitics left setup misses at fine clock gates' enables and
# hold misses that the estimates before routing did not show. They are
# repaired here on the routed database, at both corners. A first round reads
# the flow SDC and repairs setup and hold. A second one reads the shift
# mode's SDC and repairs hold alone, for the paths that the functional
# clocks take as crossings and the scan clock times as one domain.
# CHIP_ECO_FROM and CHIP_ECO_SDC name the round's database and constraints,
# CHIP_ECO_MODE is func or shift.
# Only nets whose pins changed or moved are routed again.
# Each round routes its changed nets again, and the other mode's constraints
# do not judge them: on rsu_chip route 8 the shift round left a removal check
# at -0.020 ns and the functional round's nets that it rerouted left an SRAM
# input over its slew limit. Two last rounds, shift and then functional,
# therefore repair what remains with every unchanged cell held in place
# (CHIP_ECO_HOLD_CELLS = 1), so that only their own few nets move.
# CHIP_ECO_ROUND names a round's files and cells (default: its mode).
# Each round ends with diodes by the kit's antenna ratio with a margin
# (flow/common/antenna_margin.tcl), with the SRAM pins' own ratios added.
source $::env(CHIP_FLOW)/load_corners.tcl
source $::env(CHIP_FLOW)/../common/antenna_margin.tcl
read_db $::env(CHIP_RESULTS)/$::env(CHIP_ECO_FROM)
read_sdc $::env(CHIP_ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set round [expr {[info exists ::env(CHIP_ECO_ROUND)] ? $::env(CHIP_ECO_ROUND) : $::env(CHIP_ECO_MODE)}]
set hold_cells [expr {[info exists ::env(CHIP_ECO_HOLD_CELLS)] && $::env(CHIP_ECO_HOLD_CELLS)}]

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. The round reads copies scaled the same way.
proc report_corners {label spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $factor PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "%s: %s %s worst slack %.3f tns %.3f" $label $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
}

# the pins of a net, and where their cells stand
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

source $::env(CHIP_FLOW)/gcell_rows.tcl

set ::env(CHIP_ODB) $::env(CHIP_RESULTS)/$::env(CHIP_ECO_FROM)
set ::env(CHIP_SPEF) $::env(CHIP_RESULTS)/eco_$round.spef
exec openroad -no_init -exit $::env(CHIP_FLOW)/extract.tcl >@ stdout 2>@ stderr
report_corners before $::env(CHIP_SPEF)

set masters {}
set pins_before {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# loads and hold
# The extracted parasitics stay on every net that repair leaves alone, and a
# net that it changes gets a placement estimate. Without an estimator such a
# net has none (EST-0027), so route 7's functional round met +0.128 ns on its
# own figures and missed by 0.076 ns once routed. Global-route estimates
# read 0.6 ns worse than extraction on the routed database and stopped
# repair with RSZ-0074.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(CHIP_SPEF)]_$corner.spef
}

source $::env(CHIP_FLOW)/clock_arrivals.tcl
source $::env(CHIP_FLOW)/clock_hang.tcl

# scan segments that end on a synchronizer's first stage
# The stitch in placement takes a flip-flop fed from a front end's output for
# an ordinary one. On rsu_chip route 20 chain 3's core_clk segment ended on the
# first stage that takes u_fe1's write count bit 8, whose output then fed the
# host_clk lockup latch beside its second stage, and sign-off's crossing check
# failed it. Such an end trades places in the chain with the flip-flop ahead
# of it: that one's output goes to the latch, and the first stage's output to
# its scan input.
proc eco_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc eco_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![eco_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

proc eco_first_stage {inst} {
  set driver [eco_driver [$inst findITerm D]]
  if {$driver eq "NULL"} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  expr {[$master isBlock] || [string match PAD* [$master getType]]}
}

if {$round eq "func"} {
  set swapped 0
  foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
      continue
    }
    set tail [$latch findITerm D]
    set driver NULL
    while {$tail ne "NULL" && [$tail getNet] ne "NULL"} {
      set driver [[$tail getNet] getFirstOutput]
      if {$driver eq "NULL" || ![eco_buffer [$driver getInst]]} {
        break
      }
      set tail [[$driver getInst] findITerm A]
    }
    if {$driver eq "NULL"} {
      continue
    }
    set last [$driver getInst]
    if {[$last findITerm SCD] eq "NULL" || ![eco_first_stage $last]} {
      continue
    }
    set before [[[$last findITerm SCD] getNet] getFirstOutput]
    if {$before eq "NULL" || [[$before getInst] findITerm SCD] eq "NULL" || [eco_first_stage [$before getInst]]} {
      utl::error FLW 963 "Scan segment end [$last getName] has no flip-flop ahead of it to trade places with."
    }
    set previous [$before getInst]
    set previous_in [[$previous findITerm SCD] getNet]
    set last_out [[$last findITerm Q] getNet]
    set previous_out [[$previous findITerm Q] getNet]
    foreach {iterm net} [list [$last findITerm SCD] $previous_in [$previous findITerm SCD] $last_out $tail $previous_out] {
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco: scan segment end [$last getName] traded with [$previous getName] ahead of [$latch getName]"
    incr swapped
  }
  puts "eco: $swapped scan segment ends traded"
  if {$swapped} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner [file rootname $::env(CHIP_SPEF)]_$corner.spef
    }
  }
}

# front-end branches taken back
# The front ends' timing views give their clock latency from an extraction at
# nominal capacitance, which lies 0.07 to 0.09 ns below the flat figures at
# the slow corner: on rsu_chip route 17's routed database u_fe1's latest
# register came to 3.492 ns flat against 3.403 ns by its view, with the
# insertion limit at 3.5 ns. In the first functional round a balancing
# delay chain that drives front ends alone loses its first buffer when their
# latest register, with 0.1 ns added for the views, lies within 0.05 ns of
# the limit, and when the domain's spread without the buffer stays within
# 0.55 ns, 0.05 ns under the skew target. Chains ahead of more front ends are
# judged first, and each buffer taken back lowers its sinks before the next
# chain is judged. On rsu_chip route 19's first ECO both buffers in series
# ahead of u_fe2 and u_fe3 were taken back on the same figures, and the
# domain's skew came to 0.630 ns. On route 20 the rule kept the chain ahead of
# all four front ends, because it would have lowered their earliest sink
# below the rest of the domain, and u_fe0's latest register came to 3.515 ns
# flat.
proc front_end_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend pins $load
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set below [front_end_pins [[$inst findITerm X] getNet]]
      if {$below eq "mixed"} {
        return mixed
      }
      lappend pins {*}$below
    } else {
      return mixed
    }
  }
  return $pins
}

if {$round eq "func"} {
  set view_allowance 0.1
  set skew_budget 0.55
  set sinks [clock_sinks slow]
  set taken 0

  # chain heads, those ahead of more front-end pins first
  set chains {}
  foreach head [$block getInsts] {
    set head_name [$head getName]
    if {![regexp {^clock_delay_\d+_\d+$} $head_name]} {
      continue
    }
    set feed [[$head findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clock_delay_} [[$driver getInst] getName]]} {
      continue
    }
    set inner [[$head findITerm X] getNet]
    set pins [front_end_pins $inner]
    if {$pins eq "mixed" || ![llength $pins]} {
      continue
    }
    lappend chains [list $head $feed $inner [lmap iterm $pins {iterm_name $iterm}]]
  }
  set chains [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 3]] - [llength [lindex $b 3]]}
  }}} $chains]

  foreach chain $chains {
    lassign $chain head feed inner names
    set head_name [$head getName]
    set domains {}
    foreach name $names {
      lappend domains {*}[lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]
    }
    set delay [expr {[pin_arrival $head_name/X] - [pin_arrival $head_name/A]}]
    set high -1e9
    set low 1e9
    set rest_low 1e9
    set after_high -1e9
    set after_low 1e9
    foreach sink $sinks {
      lassign $sink name kind domain arrival
      if {$kind eq "block"} {
        set arrival [expr {$arrival + $view_allowance}]
      }
      if {$name in $names} {
        set high [expr {max($high, $arrival)}]
        set low [expr {min($low, $arrival)}]
        set arrival [expr {$arrival - $delay}]
      } elseif {$domain in $domains} {
        set rest_low [expr {min($rest_low, $arrival)}]
      } else {
        continue
      }
      set after_high [expr {max($after_high, $arrival)}]
      set after_low [expr {min($after_low, $arrival)}]
    }
    set verdict kept
    if {$high > 3.45 && $after_high - $after_low <= $skew_budget} {
      foreach load [$inner getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $feed
        }
      }
      odb::dbInst_destroy $head
      odb::dbNet_destroy $inner
      incr taken
      set verdict "taken back"

      # chains judged later see these sinks without the buffer
      set sinks [lmap sink $sinks {
        lassign $sink name kind domain arrival
        if {$name in $names} {
          list $name $kind $domain [expr {$arrival - $delay}]
        } else {
          set sink
        }
      }]
    }
    puts [format "eco: %s (%.3f ns) ahead of %s, from %.3f to %.3f ns with the views' allowance, rest of the domain from %.3f ns, domain %.3f to %.3f ns without it: %s" \
      $head_name $delay [join $names {, }] $low $high $rest_low $after_low $after_high $verdict]
  }
  puts "eco: $taken front-end delay buffers taken back"
  if {$taken} {
    # the changed net needs an estimate, or repair stops with EST-0104
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner [file rootname $::env(CHIP_SPEF)]_$corner.spef
    }
    report_clock_arrivals slow "front-end branches taken back, functional"
  }
}

if {$::env(CHIP_ECO_MODE) eq "func"} {
  # useful skew at tight capture registers
  # A register whose setup slack is under the margin gets its clock pin behind
  # one or two buffers, when its own launches and its data and reset checks
  # keep 0.2 ns beyond the delay added. Scan inputs are left to hold repair.
  # On route 7 the worst capture register was clocked 0.5 ns before its launch
  # register in the next region and had 4.4 ns to spare on its own paths.
  # The buffers must not make a register its domain's latest sink, since the
  # tree's insertion and skew are held to the specification's limits, so
  # the delay added stays 0.05 ns under the latest sink's arrival.
  set skew_step 0.15
  set latest_sinks [dict create]
  foreach sink [clock_sinks slow] {
    lassign $sink name kind domain arrival
    if {![dict exists $latest_sinks $domain] || $arrival > [dict get $latest_sinks $domain]} {
      dict set latest_sinks $domain $arrival
    }
  }
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max 0.1] {
    lappend ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  set late {}
  foreach {name slack} $ends {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set cell [get_cells -of_objects $pin]
    if {![string match */D $name] || ![string match sg13g2_*df* [get_property $cell ref_name]]} {
      continue
    }
    set count [expr {$slack < -0.05 ? 2 : 1}]
    set clock_pin [get_pins [string map {[ \\[ ] \\]} [get_full_name $cell]]/CLK]
    set arrival [pin_arrival [get_full_name $clock_pin]]
    if {$arrival eq {}} {
      continue
    }
    set room {}
    foreach clock [get_property $clock_pin clocks] {
      set limit [expr {[dict get $latest_sinks [get_name $clock]] - 0.05 - $arrival}]
      set room [expr {$room eq {} ? $limit : min($room, $limit)}]
    }
    if {$room eq {}} {
      continue
    }
    set count [expr {min($count, int(floor($room / $skew_step)))}]
    if {$count < 1} {
      puts [format "eco: %s left on its clock, setup slack %.3f ns, %.3f ns under its domain's latest sink" \
        [get_full_name $cell] $slack [expr {$room + 0.05}]]
      continue
    }
    set spare [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set hold [get_property $input slack_min]
      if {[get_property $input name] ni {CLK SCD SCE} && [string is double -strict $hold]} {
        set spare [expr {min($spare, $hold)}]
      }
    }
    if {[string is double -strict $spare] && $spare >= $count * $skew_step + 0.2} {
      set inst [sta::sta_to_db_inst $cell]
      lappend late [list [get_full_name $cell] [$inst getLocation] $count $slack $spare]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set prefix [expr {$round eq "func" ? "useful_skew" : "useful_skew_$round"}]
  foreach entry $late {
    lassign $entry name location count slack spare
    set x [expr {double([lindex $location 0]) / $dbu}]
    set y [expr {double([lindex $location 1]) / $dbu}]
    set pattern [string map {[ \\[ ] \\]} $name]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pattern/CLK] \
        -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
    }
    puts [format "eco: %s clock behind %d buffers, setup slack %.3f ns, spare %.3f ns" $name $count $slack $spare]
  }

  repair_design -cap_margin 15
  repair_timing -setup -setup_margin 0.1
}
# Hold repair keeps 0.5 ns of setup slack on its own figures. In the functional
# round on rsu_chip route 8's layout it put a delay cell on a register output
# that fed an SRAM input and a clock gate's enable, leaving the enable +0.015 ns
# by its estimates and -0.394 ns once routed, since the register's output net
# carried 0.117 pF against the 0.085 pF estimated.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.5
# Hold buffers are weak cells. On route 1 they left nine SRAM data inputs at
# up to 1.18 ns of slew, against the SRAMs' 0.595 ns limit, so slew and load
# are repaired once more after them, with a margin. Hold repair leaves
# repair_design on the global routes, where the shift round stopped with
# RSZ-0074 on a net whose route reached one of its two pins, so the
# estimates and the extracted parasitics are loaded again first.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(CHIP_SPEF)]_$corner.spef
}
repair_design -slew_margin 20 -cap_margin 15

# long routed nets
# Repair judges a net that it changes by its Steiner tree, and some routed
# nets carry twice the capacitance of that estimate (u_table_data A_DIN[31]:
# 0.084 pF estimated, 0.201 pF extracted), so repair left them over their
# slew or load limit. Each net that still breaks a limit on its extracted
# parasitics gets a stronger driver, or a buffer halfway along it when it
# carries 0.2 pF or more.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set scene [sta::find_scene slow]
set long_nets [dict create]
proc find_pin {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [file dirname $name]]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_full_name $pin] eq $name} {
      return $pin
    }
  }
  return ""
}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [find_pin $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [dict exists $long_nets [get_full_name $net]]} {
    continue
  }
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    # An SRAM output gets a buffer at its pin when the read path has time to
    # spare: u_frame_q B_DOUT[29] carried 68.9 fF against its 64 fF on rsu_chip
    # route 8, and its paths to the host transmitter kept 11 ns of setup slack.
    set spare [get_property $driver slack_max]
    if {![string is double -strict $spare] || $spare < 1.0} {
      puts "eco: SRAM output [get_full_name $driver] over its limit, setup slack $spare ns, left alone"
      continue
    }
  } elseif {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]
      || [regexp {^(clkbuf|clock)} [get_full_name $driver]]} {
    continue
  }
  set loads [lmap load [get_pins -of_objects $net -filter "direction == input"] {get_full_name $load}]
  set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
  dict set long_nets [get_full_name $net] [list [get_full_name $driver] $master $loads $load]
}
proc pin_point {name} {
  set box [[sta::sta_to_db_pin [find_pin $name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {net entry} $long_nets {
  lassign $entry driver master loads load
  set load_pins [lmap name $loads {find_pin $name}]
  lassign [pin_point $driver] x y
  set action ""
  if {$load >= 0.2} {
    set xs [lmap name $loads {lindex [pin_point $name] 0}]
    set ys [lmap name $loads {lindex [pin_point $name] 1}]
    set x [expr {($x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
    set y [expr {($y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
    set action "buffer halfway"
  } elseif {[regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
    set action "driver to [expr {$size == 8 ? 16 : 8}]"
  } else {
    set action "buffer at driver"
  }
  puts [format "eco: net %s, %.3f pF, %s %s: %s" $net $load $master $driver $action]
  if {[string match driver* $action]} {
    replace_cell [get_cells -of_objects [find_pin $driver]] sg13g2_buf_[expr {$size == 8 ? 16 : 8}]
  } else {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name long_net_${round}_$index -net_name long_net_${round}_$index
    incr index
  }
}

# hold once more
# Load repair and the stronger drivers speed some paths up after hold repair.
# On route 7's layout a load buffer that the shift round put ahead of
# u_frame_q B_ADDR[4] left its hold check at -0.014 ns once routed.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.5

# diodes on front-end inputs
# A buffer that repair puts ahead of a front-end input starts a new net to the
# pin, without the diode that flow/rsu_chip/antenna_cells.tcl gave the old
# one, and the block's abstract shows the router no gate there. On rsu_chip
# route 13 such a net reached u_fe1's adc_data[2] on Metal3, and the strict
# deck found the hold cell behind that pin at a ratio of 1560.6. Every
# front-end input net without a diode gets one in front of its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set fe_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsu_fe"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set protected 0
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        set protected 1
      }
    }
    if {$protected} {
      continue
    }
    lassign [pin_front $iterm] x y
    set diode [odb::dbInst_create $block $diode_master eco_antenna_${round}_$fe_diodes]
    $diode setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "eco: diode [$diode getName] on [$net getName] before [$inst getName]/[[$iterm getMTerm] getName]"
    incr fe_diodes
  }
}
puts "eco: $fe_diodes front-end input nets given a diode"

# new and resized cells to legal sites
# The legalizer may shift cells around the new ones. With every other cell
# held in place, a hold buffer in the functional round on rsu_chip route 8's
# layout landed 200 um from its load. Freed, 545 of 41,937 cells moved, and
# that buffer stood 25 um from its load. The two last rounds add about a dozen
# cells each and hold every unchanged cell, so that no other net moves.
if {$hold_cells} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $locations $name] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: [llength $held] unchanged cells held in place"
}
detailed_placement
if {$hold_cells} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of the changed nets
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $changed nets to route"
global_route -end_incremental

set route_args [list -output_drc $::env(CHIP_REPORTS)/6_0_eco_${round}_drc.rpt \
  -droute_end_iter 64 -verbose 1]
if {$changed} {
  set_gcell_rows $block 1
  detailed_route {*}$route_args
  set_gcell_rows $block 0
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    repair_antennas
    set_gcell_rows $block 1
    detailed_route {*}$route_args
    set_gcell_rows $block 0
    incr rounds
  }
}

# diodes by the kit's ratio with a margin (flow/common/antenna_margin.tcl)
set antenna_diodes [antenna_margin eco_$round $::env(CHIP_MACRO_HALO) $::env(CHIP_REPORTS) $::env(CHIP_WORK) {
  set_gcell_rows $block 1
  detailed_route {*}$route_args
  set_gcell_rows $block 0
}]
puts "eco: $antenna_diodes antenna diodes added"

filler_placement sg13g2_fill_*
global_connect
check_placement -verbose
check_antennas -report_file $::env(CHIP_REPORTS)/6_0_eco_${round}_antennas.log
write_db $::env(CHIP_RESULTS)/6_1_fill.odb
file copy -force $::env(CHIP_RESULTS)/5_route.sdc $::env(CHIP_RESULTS)/6_1_fill.sdc

set ::env(CHIP_ODB) $::env(CHIP_RESULTS)/6_1_fill.odb
set ::env(CHIP_SPEF) $::env(CHIP_RESULTS)/eco_${round}_after.spef
exec openroad -no_init -exit $::env(CHIP_FLOW)/extract.tcl >@ stdout 2>@ stderr
report_corners after $::env(CHIP_SPEF)
