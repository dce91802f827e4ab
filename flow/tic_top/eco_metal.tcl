# Top metal-only ECO on spare cells

source $::env(PROJECT_ROOT)/flow/common/load.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/eco_common.tcl

# Open the final database with the clocks propagated
set ::clock_tree_built 1
load_stage $::env(METAL_ECO_INPUT)
set block [ord::get_db_block]
set started [clock seconds]

# Record each signal pin's net, and each net's wire as a list of opcodes and points
proc pin_nets { } {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      dict set pins [$inst getName]/[[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]
    }
  }
  return $pins
}

proc net_wires { } {
  set decoder [odb::dbWireDecoder]
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set path {}
    $decoder begin [$net getWire]
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      lappend path $opcode [$decoder getPoint]
    }
    dict set wires [$net getName] $path
  }
  return $wires
}

# Fail if any cell was added, removed, moved, turned or given another master since a record of the places
proc check_cells_unchanged { places_before step } {
  set places_after [cell_places]
  set changed {}
  dict for {name place} $places_before {
    if { ![dict exists $places_after $name] } {
      lappend changed "$name removed"
    } elseif { [dict get $places_after $name] != $place } {
      lappend changed "$name [dict get $places_after $name], was $place"
    }
  }
  dict for {name place} $places_after {
    if { ![dict exists $places_before $name] } {
      lappend changed "$name added"
    }
  }
  puts "Cells $step: [dict size $places_after] of [dict size $places_before], changed: [llength $changed]"
  foreach line [lrange $changed 0 9] {
    puts "  $line"
  }
  if { [llength $changed] > 0 } {
    error "The metal-only ECO changed [llength $changed] cells $step, first [lindex $changed 0]"
  }
}

# Record the cells, pins and wires before the edit
set places_before [cell_places]
set pins_before [pin_nets]
set wires_before [net_wires]
puts "Cells before the ECO: [dict size $places_before]"

# Set the routing layers and their adjustments, as the routing stage does
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental

# Check that the read data logic is the one that the edit was designed on
# Bit 0 of PRDATA loads a NAND3 of the active-low ID, STATUS and SCRATCH terms, whose ID term is the address decode
# _168_ (low at 0x0000). Bit 1 loads an o21ai whose A2 is the AND of its STATUS and SCRATCH terms (_164_).
foreach {pin_name net_name} {u_apb_slave/_399_/C u_apb_slave/_168_ u_apb_slave/_395_/A2 u_apb_slave/_164_} {
  if { ![dict exists $pins_before $pin_name] || [dict get $pins_before $pin_name] != $net_name } {
    error "$pin_name is not on $net_name: this netlist is not the one the ECO was designed on"
  }
}

# Give the free spare of one master nearest to a cell
# A spare is free while each of its inputs is on a tie net of its cluster and its output is open.
proc nearest_spare { master_name target } {
  set block [ord::get_db_block]
  lassign [[$block findInst $target] getLocation] x y
  set best NULL
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] != $master_name } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && ($net == "NULL" || ![string match spare_*_tie_net_* [$net getName]]) } {
        set free 0
      }
      if { [$iterm isOutputSignal] && $net != "NULL" } {
        set free 0
      }
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $free && $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "No free $master_name spare is left"
  }
  puts [format "Spare %s for %s, %.1f um away" [$best getName] $target [ord::dbu_to_microns $best_distance]]
  return $best
}

# Move one pin to another net
# A spare's tie net is dont_touch, so the mark is lifted while its pin comes off and set again after, since the
# cluster's other spares stay on it.
proc move_pin { inst pin_name net } {
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  set kept [expr { $old_net != "NULL" && [$old_net isDoNotTouch] }]
  if { $kept } {
    $old_net setDoNotTouch false
  }
  $iterm disconnect
  $iterm connect $net
  if { $kept } {
    $old_net setDoNotTouch true
  }
}

# Clear bit 0 of the ID: the ID term of bit 0 takes a constant one from a spare inverter on its tie-low
set read_or [$block findInst u_apb_slave/_399_]
set one [nearest_spare sg13g2_inv_2 [$read_or getName]]
$one setDoNotTouch false
set one_net [odb::dbNet_create $block eco_id_constant_one]
[$one findITerm Y] connect $one_net
move_pin $read_or C $one_net

# Set bit 1 of the ID: a spare mux gates the select term of bit 1 with the ID decode, its A0 staying on its tie-low
set read_select [$block findInst u_apb_slave/_395_]
set gate [nearest_spare sg13g2_mux2_1 [$read_select getName]]
$gate setDoNotTouch false
move_pin $gate A1 [$block findNet u_apb_slave/_164_]
move_pin $gate S [$block findNet u_apb_slave/_168_]
set gated_net [odb::dbNet_create $block eco_id_bit_1_select]
[$gate findITerm X] connect $gated_net
move_pin $read_select A2 $gated_net

# Report the pins that moved, and take the wires off their nets
set pins_after [pin_nets]
set touched [dict create]
set moved 0
dict for {pin_name net_name} $pins_after {
  set old_name [expr { [dict exists $pins_before $pin_name] ? [dict get $pins_before $pin_name] : "" }]
  if { $old_name != $net_name } {
    puts "Reconnected $pin_name: [expr { $old_name == "" ? "open" : $old_name }] -> $net_name"
    foreach name [list $old_name $net_name] {
      if { $name != "" } {
        dict set touched $name 1
      }
    }
    incr moved
  }
}
set touched [lsort [dict keys $touched]]
puts "Pins reconnected: $moved, nets touched: [llength $touched] ([join $touched {, }])"
puts "Wires taken off: [destroy_wires $touched]"

# Route the touched nets globally, then in detail
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/eco_metal_congestion.rpt -verbose
foreach name $touched {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    error "The global router gave $name no route"
  }
}
set drc_report $::env(LEVEL_DIR)/eco_metal_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 1 -verbose 1

# Check the routing
# A diode would be a new cell, so an antenna violation ends the ECO instead of being repaired.
connect_supplies
check_supplies
set markers [count_markers $drc_report]
set antennas [check_antennas -report_file $::env(LEVEL_DIR)/eco_metal_antennas.rpt]
set left [unrouted_nets]
puts "Router markers: $markers, antenna violations: $antennas, nets without wires: [llength $left]"
if { $markers > 0 || $antennas > 0 || [llength $left] > 0 } {
  write_db $::env(LEVEL_DIR)/eco_metal_failed.odb
  error "The metal-only ECO's routing is not clean, see $drc_report"
}
check_cells_unchanged $places_before "after routing"

# Report the wires that the router changed, the touched nets' and any other's
set wires_after [net_wires]
set rewired {}
dict for {name path} $wires_after {
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] != $path } {
    lappend rewired $name
  }
}
set others {}
foreach name $rewired {
  if { $name ni $touched } {
    lappend others $name
  }
}
puts "Nets with new wires: [llength $rewired], of which not touched by the edit: [llength $others]"
foreach name [lrange $others 0 19] {
  puts "  $name"
}
puts [format "Metal-only ECO routing: %.1f min" [expr { ([clock seconds] - $started) / 60.0 }]]

# Write the database, netlist and GDS as the final stage does
# The rows are full, so the final layout's filler placement adds nothing, and the cells are checked again after it.
set stream_files "$::env(GDS_FILES) $::env(CHANNEL_GDS)"
source $::env(PROJECT_ROOT)/flow/common/final_layout.tcl
check_cells_unchanged $places_before "after the final layout"
