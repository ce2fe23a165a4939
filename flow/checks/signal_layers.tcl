# highest routing layer of signal and clock wires
# Stands in for the sign-off's top_layer item at the top, which also counts
# the chip's ports, the 70 um TopMetal2 squares of the bond pads. Only wires
# that the router drew count here. Pins inside pads, macros and blocks do not.
set top_layer Metal5
if {[info exists ::env(SIGNAL_TOP_LAYER)]} {
  set top_layer $::env(SIGNAL_TOP_LAYER)
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "ERROR missing database $::env(CHECK_ODB)"
  exit 2
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {$limit <= 0} {
  puts "ERROR $top_layer is no routing layer"
  exit 2
}

set nets 0
set shapes 0
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      continue
    }
    incr shapes
    if {[[$decoder getLayer] getRoutingLevel] > $limit} {
      lappend above [$net getName]
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getSWires]]} {
    lappend above [$net getName]
  }
}
puts "FIGURE signal_nets $nets"
puts "FIGURE signal_wire_shapes $shapes"
puts "FIGURE signal_nets_above_top_layer [llength $above]"
if {$shapes == 0} {
  puts "FAIL no routed signal wire in $::env(CHECK_ODB)"
  exit 1
}
if {[llength $above]} {
  puts "FAIL [llength $above] signal or clock nets routed above $top_layer: [lrange $above 0 9]"
  exit 1
}
puts "PASS no signal or clock wire above $top_layer in $nets nets"
