# Parasitics of each corner

# Give a corner's capacitance scale
# The kit's extraction rules are nominal only. Sign-off reads the slow corner with their capacitance times 1.12
# and the fast corner with it times 0.88, so the flow reads each corner the same way. Before this, the top's
# routed paths read up to 0.5 ns better in the flow than at sign-off (Top back end).
proc corner_capacitance_scale { corner } {
  switch -- $corner {
    slow { return 1.12 }
    slow_1p08V_125C { return 1.12 }
    typ { return 1.0 }
    typ_1p20V_25C { return 1.0 }
    fast { return 0.88 }
    fast_1p32V_m40C { return 0.88 }
  }
  error "No capacitance scale for the corner $corner"
}

# Write a corner's copy of a SPEF file, its capacitance unit scaled, and give its name
# Only the header's capacitance unit changes, so each capacitance in the file counts the corner's scale. The copy
# goes beside the file, or into a folder of the session's own where two sessions may read one file at once.
proc corner_spef { spef corner { folder "" } } {
  set scale [corner_capacitance_scale $corner]
  set copy [file rootname $spef]_$corner.spef
  if { $folder != "" } {
    file mkdir $folder
    set copy [file join $folder [file tail $copy]]
  }
  set input [open $spef r]
  set output [open $copy w]
  set scaled 0
  for { set line_number 0 } { $line_number < 40 && [gets $input line] >= 0 } { incr line_number } {
    if { [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line] } {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if { !$scaled } {
    file delete $copy
    error "No capacitance unit of 1 PF in the header of $spef"
  }
  return $copy
}

# Read a SPEF file for each corner loaded, each with its corner's capacitance
# A session of one corner whose scene has no corner's name (sta's default) names the corner.
proc read_corner_parasitics { spef {corner ""} } {
  if { $corner != "" } {
    read_spef [corner_spef $spef $corner]
    return
  }
  set corners [sta::scenes]
  if { [llength $corners] == 1 } {
    read_spef [corner_spef $spef [lindex $corners 0]]
  } else {
    foreach corner $corners {
      read_spef -corner $corner [corner_spef $spef $corner]
    }
  }
}

# Scale the estimated capacitance of each routing layer for each corner loaded
# The platform's layer values are nominal, as the extraction rules are, so the repairs that read global routes
# take each corner's capacitance as sign-off reads it.
proc scale_estimated_capacitance { } {
  set tech [ord::get_db_tech]
  foreach corner [sta::scenes] {
    set scale [corner_capacitance_scale $corner]
    foreach layer [$tech getLayers] {
      if { [$layer getType] != "ROUTING" } {
        continue
      }
      set capacitance [est::layer_capacitance $layer $corner]
      set resistance [est::layer_resistance $layer $corner]
      est::set_layer_rc_cmd $layer $corner $resistance [expr { $capacitance * $scale }]
    }
  }
}
