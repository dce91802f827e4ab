# Stage setup

# Read the corners' Liberty and the LEFs
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

# Read the constraints, failing on any that match nothing
proc read_constraints { } {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp -nocase {not found|no match|unknown} $messages] } {
    error "The constraints name objects that do not exist"
  }
}

# Check that every endpoint and port is timed, failing otherwise
# A port where the constraints define a clock (a forwarded clock) is no data endpoint, so it is left out. Clocks
# are counted on each register from their propagation, since check_setup -multiple_clock ignores case analysis and
# named every register behind the clock muxes although one clock reached each.
proc check_constraints { } {
  puts "Checking the constraints"
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
  set report [utl::teeStringEnd]

  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set problems 0
  set listed -1
  foreach line [concat [split $report "\n"] Warning] {
    if { [regexp {^Warning} $line] } {
      if { $listed == 0 } {
        incr problems
      }
      set listed 0
    } elseif { [regexp {^  (\S+)$} $line -> name] } {
      if { [lsearch -exact $clock_sources $name] < 0 } {
        incr problems
      }
      incr listed
    }
  }

  set shared 0
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] > 1 } {
      puts "  [get_full_name $pin]: [lmap clock $clocks { get_name $clock }]"
      incr shared
    }
  }
  puts "Constraint problems: $problems, register clock pins with more than one clock: $shared"
  if { $problems > 0 || $shared > 0 } {
    error "The constraints leave endpoints, ports or clocks in doubt"
  }
}

# Check that every macro lies inside the core, on the manufacturing grid, fixed and apart from the others
proc check_macros { } {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set problems 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "  $name lies outside the core"
      incr problems
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      puts "  $name is off the manufacturing grid"
      incr problems
    }
    if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
      puts "  $name is [$inst getPlacementStatus], not fixed"
      incr problems
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        puts "  $name overlaps [$other getName]"
        incr problems
      }
    }
  }
  puts "Macros: [llength $macros], problems: $problems"
  if { $problems > 0 } {
    error "A macro is placed illegally"
  }
}

# Connect the supply pins of every cell
# global_connect passes over cells marked dont_touch, such as the buffers that the RTL instantiates, so the mark
# is lifted while it runs.
proc connect_supplies { } {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      lappend kept $inst
      $inst setDoNotTouch false
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch true
  }
}

# Check that every supply pin is on a net of its kind
proc check_supplies { } {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        if { $open < 10 } {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  puts "Supply pins not connected: $open"
  if { $open > 0 } {
    error "Supply pins are not connected"
  }
}

# Open the previous stage
proc load_stage { database } {
  read_db $database
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage
proc save_stage { name } {
  write_db $::env(LEVEL_DIR)/$name.odb
  write_sdc -no_timestamp $::env(LEVEL_DIR)/$name.sdc
  puts "Saved $::env(LEVEL_DIR)/$name.odb"
}
