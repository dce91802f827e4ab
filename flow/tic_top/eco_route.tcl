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

# Read a global router's congestion report: a list of {nets x0 y0 x1 y1}, one for each congested gcell
proc congested_gcells { report } {
  set gcells {}
  if { ![file exists $report] } {
    return $gcells
  }
  set channel [open $report r]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^violation type:} $line] } {
      set nets {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set nets [regexp -all -inline {net:(\S+)} $sources]
      set nets [lmap {whole name} $nets { set name }]
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend gcells [list $nets $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $gcells
}

# Move the cells whose pins lie in a congested gcell out of it, and take the wires off their nets
# A resized buffer can put its pin in a gcell whose vertical capacity the power grid's via stacks and the layer
# adjustments leave at 0. In the first round of release 1.3 one such pin (an sg13g2_buf_8 of the estimator, under a
# VDD via stack) left one congested gcell. The detailed router reached the pin, but the antenna repair's global route
# then marked the guides congested and the detailed route stopped (DRT-0352). Such a cell is moved out of the gcell:
# a placement blockage covers the gcell, every other cell is locked, the cell is set beside the gcell on the nearer
# side and the detailed placer legalizes it. Each move is logged, and a pin that stays inside stops the stage.
proc cells_in_gcells { gcells } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach gcell $gcells {
    lassign $gcell nets x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
    lassign $box bx0 by0 bx1 by1
    foreach name $nets {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        error "The congestion report names a net $name that the design does not have"
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [$iterm getBBox]
        set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
        set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
        if { $px < $bx0 || $px > $bx1 || $py < $by0 || $py > $by1 } {
          continue
        }
        if { [[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] != "PLACED" } {
          error "Pin [$inst getName]/[[$iterm getMTerm] getName] lies in a congested gcell and its cell may not move"
        }
        lappend moves [list $inst $box]
      }
    }
  }
  return $moves
}

proc move_cells_from_gcells { gcells moves } {
  set block [ord::get_db_block]
  set blockages {}
  foreach gcell $gcells {
    lassign [lrange $gcell 1 end] x0 y0 x1 y1
    set dbu [$block getDbUnitsPerMicron]
    lappend blockages [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]]
  }
  set locked {}
  set moved [lmap move $moves { [lindex $move 0] getName }]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $moved [$inst getName]] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach move $moves {
    lassign $move inst box
    lassign $box bx0 by0 bx1 by1
    lassign [$inst getLocation] x y
    set width [[$inst getBBox] getDX]
    set left [expr { $bx0 - $width }]
    if { $x + $width - $bx0 <= $bx1 - $x } {
      set to $left
    } else {
      set to $bx1
    }
    $inst setLocation $to $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set names {}
  foreach move $moves {
    lassign $move inst box
    lassign $box bx0 by0 bx1 by1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set pin [$iterm getBBox]
      if { [$pin xMax] > $bx0 && [$pin xMin] < $bx1 && [$pin yMax] > $by0 && [$pin yMin] < $by1 } {
        error "Pin [$inst getName]/[[$iterm getMTerm] getName] still lies in its congested gcell after the move"
      }
      lappend names [$net getName]
    }
    puts "Moved [$inst getName] ([[$inst getMaster] getName]) out of a congested gcell to\
      [lmap value [$inst getLocation] { expr { $value / double([$block getDbUnitsPerMicron]) } }]"
  }
  set names [lsort -unique $names]
  puts "Wires taken off the moved cells' nets: [destroy_wires $names] of [llength $names]"
  return $names
}

# Route globally the nets without wires, and those alone
# Every session of the round took the wires off the nets whose pins it changed or moved, and the other nets keep
# their detailed wires. A congested gcell that holds a pin of a movable cell gets that cell moved out, and the moved
# cells' nets are routed again incrementally, since a second full global route in one session stopped on the first
# one's edge usage (GRT-0228, a usage of 65535). Any congestion left stops the stage, since the antenna repair's
# global route would mark the guides congested and the detailed route would stop on them.
proc route_unrouted_nets { } {
  set report $::env(LEVEL_DIR)/${::eco_output}_congestion.rpt
  set options [list -congestion_iterations 30 -congestion_report_file $report -allow_congestion -verbose]
  set names [unrouted_nets]
  foreach name $names {
    grt::add_net_to_route [[ord::get_db_block] findNet $name]
  }
  file delete $report
  set overflow [global_route_overflow $options]
  for { set attempt 1 } { 1 } { incr attempt } {
    puts "ECO global route, attempt $attempt: total overflow $overflow"
    if { $overflow == 0 } {
      return [lsort -unique [concat $names [unrouted_nets]]]
    }
    set gcells [congested_gcells $report]
    if { $attempt >= 3 } {
      error "ECO global route left an overflow of $overflow after [expr { $attempt - 1 }] moves, see $report"
    }
    set moves [cells_in_gcells $gcells]
    if { [llength $moves] == 0 } {
      error "ECO global route left an overflow of $overflow with no movable pin in [llength $gcells] congested gcells,\
        see $report"
    }
    # The global router knows only the nets named to it, and a move of a cell on any other net crashed it (signal 11
    # in GlobalRouter::addDirtyNet), so the moved cells' nets are named to it first.
    foreach move $moves {
      foreach iterm [[lindex $move 0] getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          grt::add_net_to_route $net
        }
      }
    }
    global_route -start_incremental
    move_cells_from_gcells $gcells $moves
    file delete $report
    set overflow [global_route_overflow [concat -end_incremental $options]]
  }
}

# Route globally and give the total overflow of the router's final congestion table
# The congestion report that an incremental route writes still listed the gcell of the first route after a move,
# while the table beside it gave no overflow, so the table is read. A table that is missing stops the stage.
proc global_route_overflow { options } {
  utl::teeStringBegin
  global_route {*}$options
  set output [utl::teeStringEnd]
  set overflow ""
  set in_table 0
  foreach line [split $output "\n"] {
    if { [string first "Final congestion report" $line] >= 0 } {
      set in_table 1
    } elseif { $in_table && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v total] } {
      set overflow $total
      set in_table 0
    }
  }
  if { $overflow eq "" } {
    error "The global router printed no final congestion table"
  }
  return $overflow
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
