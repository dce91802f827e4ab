# Top ECO procedures

# Count the markers in a detailed router's report
proc count_markers { report_file } {
  if { ![file exists $report_file] } {
    error "The router wrote no report $report_file"
  }
  set channel [open $report_file r]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# Record each cell's master and place, and each net's pins, so that the ECO's changes can be found
proc cell_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# List the nets whose pins changed, and those of the cells that were added, resized or moved
proc changed_nets { places_before pins_before } {
  set block [ord::get_db_block]
  set names [dict create]
  dict for {name pins} [net_pins] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
      dict set names $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $places_before $name] && [dict get $places_before $name] == $place } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Count the cells added and resized since a record of the places
proc count_cell_changes { places_before } {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $places_before $name] } {
      incr added
    } elseif { [lindex [dict get $places_before $name] 0] != [[$inst getMaster] getName] } {
      incr resized
    }
  }
  return [list $added $resized]
}

# Legalize the cells that were added or resized since a record of the places
# The cells left alone are locked while the placer runs, then placed again.
proc legalize_new_cells { places_before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $places_before $name] &&
         [lindex [dict get $places_before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off the named nets, and give the number taken off
proc destroy_wires { names } {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# List the signal nets without a wire that join two pins or more
# After each ECO session every net whose pins changed or moved is left without a wire, so these are the nets that
# the ECO's routing must route.
proc unrouted_nets { } {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" || [$net getWire] != "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend names [$net getName]
    }
  }
  return $names
}

# Record every cell and net kept from the repairs, with its master, place and connections
# These are the spares with their tie cells and tie nets, the SRAM output buffers with their nets, and the cells that
# the RTL instantiates.
proc kept_objects { } {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isDoNotTouch] } {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend connections [[$iterm getMTerm] getName]=[expr { $net == "NULL" ? "" : [$net getName] }]
    }
    dict set kept cell:[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [lsort $connections]]
  }
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
      dict set kept net:[$net getName] [lsort $names]
    }
  }
  return $kept
}

# Give the number of spare and tie cells that placement laid in
proc expected_spares { } {
  set expected 0
  set channel [open $::env(LEVEL_DIR)/3_place_spares.rpt r]
  gets $channel
  while { [gets $channel line] >= 0 } {
    incr expected [expr { [lindex $line 3] + [lindex $line 4] }]
  }
  close $channel
  return $expected
}

# Check that no kept cell or net changed since a record, and that every spare is still there, failing otherwise
proc check_kept_objects { before } {
  set after [kept_objects]
  set changed {}
  dict for {name value} $before {
    if { ![dict exists $after $name] || [dict get $after $name] != $value } {
      lappend changed $name
    }
  }
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] && [$inst isDoNotTouch] } {
      incr spares
    }
  }
  set expected [expected_spares]
  puts "Kept cells and nets: [dict size $before], changed: [llength $changed]; spare and tie cells: $spares of $expected"
  if { [llength $changed] > 0 } {
    error "The ECO changed [llength $changed] kept cells or nets, first [lindex $changed 0]"
  }
  if { $spares != $expected } {
    error "Spare cells were lost or changed: $spares of $expected kept"
  }
}

# Estimate the nets without wires from their placement, with the calibrated values of the lower layers
# The resizer then estimates the nets that it changes the same way. With the global routes' estimates it had the global
# router route each changed net again from its old wire, and a net that a removed buffer had joined stopped the
# session (GRT-0703, no segment connects to the pin position).
proc estimate_unrouted_nets { } {
  foreach corner [sta::scenes] {
    set_wire_rc -signal -layers {Metal2 Metal3} -corner $corner
    set_wire_rc -clock -layers {Metal4 Metal5} -corner $corner
  }
  estimate_parasitics -placement
}

# Extract a database's routed nets to a SPEF file, in a session of its own
# Extraction drops the router's patches from the database that it reads. A database saved after it lost every patch
# (Top back end, section First final top and its sign-off run), and in the first trial of these sessions the ECO's
# routing then met about 400,000 markers. So the sessions that save a database leave extraction to another openroad.
proc extract_database { database spef } {
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -threads [ord::thread_count] -exit -no_init -log [file rootname $spef]_extract.log $script >@ stdout 2>@ stderr
  if { ![file exists $spef] } {
    error "Extraction of $database wrote no $spef"
  }
}

# Read the parasitics: each corner's copy of the extraction, with the nets that have no wire estimated
# Reading a SPEF file deletes every estimate before it, and the extraction of a database holds no net without a wire,
# so until this was found those nets read no wire at all. In the first round on the 520 um strip the setup session
# then read +0.034 ns where the round's edits had read -0.652 ns, and once routed the round read -0.815 ns, through two
# fanout buffers that drove 531 and 502 fF by the estimate and 0 fF in the session (Top back end, section ECO by mode and
# corner). So the estimate comes first, which sets the placement as the source of the nets that a repair changes, and
# after the extraction each net without a wire is estimated again, alone.
proc read_session_parasitics { spef estimated } {
  if { $estimated } {
    estimate_unrouted_nets
  }
  read_corner_parasitics $spef
  if { $estimated } {
    set names [unrouted_nets]
    foreach name $names {
      set net [sta::find_net $name]
      if { $net == "NULL" || $net == "" } {
        error "The timer has no net $name to estimate"
      }
      est::estimate_parasitic_net $net
    }
    puts "Nets without wires estimated after the extraction: [llength $names]"
  }
}
