# Top ECO routing of the changed nets

source $::env(PROJECT_ROOT)/flow/common/load.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/eco_common.tcl

# Open the round's last database
set ::clock_tree_built 1
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $::env(LEVEL_DIR)/$eco_input.odb
set block [ord::get_db_block]
set started [clock seconds]

# Set the routing layers and their adjustments, as the routing stage does
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Route globally the nets without wires, and those alone
# Every session of the round took the wires off the nets whose pins it changed or moved, and the other nets keep
# their detailed wires. A resized buffer can put its pin in a gcell whose Metal4 a power strap fills, which the global
# router counts as overflow although the detailed router reaches the pin from below. A few such gcells are therefore
# left to the detailed route, which must end without a marker, and more than a few stop the stage.
proc route_unrouted_nets { } {
  set names [unrouted_nets]
  foreach name $names {
    grt::add_net_to_route [[ord::get_db_block] findNet $name]
  }
  set report $::env(LEVEL_DIR)/${::eco_output}_congestion.rpt
  file delete $report
  global_route -congestion_iterations 30 -congestion_report_file $report -allow_congestion -verbose
  set overflow 0
  if { [file exists $report] } {
    set channel [open $report r]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "ECO global route: $overflow congested gcells"
  if { $overflow > 5 } {
    error "ECO global route left $overflow congested gcells, see $report"
  }
  return $names
}

# Find the nets that a router's lines name, directly or by an instance pin
proc named_nets { lines } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line $lines {
    foreach word [split $line " "] {
      set word [string trim $word ".,:;()'\""]
      set net [$block findNet $word]
      if { $net == "NULL" } {
        set net [$block findNet [string map {[ \\[ ] \\]} $word]]
      }
      if { $net == "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name] } {
        set inst [$block findInst $inst_name]
        if { $inst != "NULL" && [$inst findITerm $pin_name] != "NULL" } {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Route in detail, taking the wires off the nets that stop the router and routing again
# A detailed route on a routed database can stop with DRT-1231 (a pin without an access point) on nets that the ECO
# did not touch. Earlier ECOs of this top also met DRT-1010 (the router's own wires at the partitions' off-grid pins
# read back as non-orthogonal) and GRT-0703 (the old wire of a net that a delay cell had cut). Each such net loses its
# wires and is routed again with the changed nets, up to three times, and each retry is logged.
set drc_report $::env(LEVEL_DIR)/${eco_output}_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -or_seed 1 -verbose 1]
set problem_messages {DRT-1231 DRT-1010 GRT-0703}
set ::retries 0
set ::routed_nets [dict create]

proc route_in_detail { } {
  global route_options problem_messages
  while { 1 } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_options } message]
    set output [utl::teeStringEnd]
    set lines {}
    foreach line [split $output "\n"] {
      foreach id $problem_messages {
        if { [string first $id $line] >= 0 } {
          lappend lines $line
        }
      }
    }
    if { !$failed && [llength $lines] == 0 } {
      return
    }
    set names [named_nets $lines]
    puts "Detailed route retry [expr { $::retries + 1 }]: [expr { $failed ? "stopped ($message)" : "ended" }],\
      [llength $lines] lines of [join $problem_messages {, }], [llength $names] nets named"
    foreach line [lrange $lines 0 9] {
      puts "  $line"
    }
    if { $::retries >= 3 || [llength $names] == 0 } {
      if { $failed } {
        error "The ECO's detailed route stopped: $message"
      }
      return
    }
    incr ::retries
    puts "Wires taken off for the retry: [destroy_wires $names] ([join [lrange $names 0 9] { }])"
    foreach name [route_unrouted_nets] {
      dict set ::routed_nets $name 1
    }
  }
}

# Take the wires off the nets whose wires hold a point with an extension
# The detailed router reads such a wire back as a diagonal segment and stops (DRT-1010, on the partitions' and SRAMs'
# off-grid pins and the ports). In a trial on the routed partition every net that it named had such a point, so
# these nets are routed again with the changed ones.
proc extended_wire_nets { } {
  set decoder [odb::dbWireDecoder]
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    $decoder begin [$net getWire]
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}
# A round whose sessions changed no net has nothing to route, and its input's routing was checked by the round before
set changed [llength [unrouted_nets]]
if { $changed == 0 } {
  puts "Nets changed by the round: 0, no routing"
  save_stage $eco_output
  exit
}
set extended [extended_wire_nets]
puts "Nets changed by the round: $changed, nets with extended wire points: [llength $extended]"
destroy_wires $extended

set names [route_unrouted_nets]
foreach name $names {
  dict set ::routed_nets $name 1
}
puts "ECO nets to route: [llength $names]"
check_placement -verbose
connect_supplies
route_in_detail

# Repair the antennas that remain and route again
# On detailed routes the repair takes one iteration a round. The global router knows only the nets named to it, and
# its antenna repair crashed on a diode for any other net (signal 11 in GlobalRouter::addDirtyNet), so every other
# signal net is named to it first.
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $::routed_nets [$net getName]] } {
    grt::add_net_to_route $net
  }
}
set rounds 0
while { [check_antennas -report_file $::env(LEVEL_DIR)/${eco_output}_antennas.rpt] > 0 && $rounds < 4 } {
  repair_antennas
  check_placement -verbose
  route_in_detail
  incr rounds
}

# Check the routed design
connect_supplies
check_supplies
set antennas [check_antennas -report_file $::env(LEVEL_DIR)/${eco_output}_antennas.rpt]
set markers [count_markers $drc_report]
puts "Router markers: $markers, antenna violations: $antennas"
puts [format "ECO routing: %d nets routed again, %d retries, %d antenna rounds, %.1f min" [dict size $::routed_nets] \
  $::retries $rounds [expr { ([clock seconds] - $started) / 60.0 }]]
if { $markers > 0 || $antennas > 0 } {
  write_db $::env(LEVEL_DIR)/${eco_output}_failed.odb
  error "The ECO's routing left $markers markers and $antennas antenna violations, see $drc_report"
}
set left [unrouted_nets]
if { [llength $left] > 0 } {
  write_db $::env(LEVEL_DIR)/${eco_output}_failed.odb
  error "The ECO's routing left [llength $left] nets without wires, first [lindex $left 0]"
}

# Save the routed database before extraction, which drops the router's patches from it
# A database saved after extraction lost every patch, and sign-off's layout checks then found 25,611 Metal2 areas
# under the minimum in the GDS (Top back end, section First final top and its sign-off run).
save_stage $eco_output
