# Top views

set view $::env(VIEW)
if { $view ni {layout sdc liberty} } {
  error "VIEW is layout, sdc or liberty, not $view"
}
set views_dir $::env(VIEWS_DIR)
set top_dir $::env(LEVEL_DIR)
if { [info exists ::env(CHANNEL_DIR)] } {
  set channel_dir $::env(CHANNEL_DIR)
} else {
  set channel_dir [file join [file dirname $top_dir] tic_channel]
}
file mkdir $views_dir
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl

# Layout views, netlists and parasitics
if { $view == "layout" } {
  read_db $top_dir/6_final.odb

  # Write the abstract with every occupied layer obstructed
  set lef_file $views_dir/tic_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Drop the TopMetal2 obstruction
  # The bloated obstruction would cover the TopMetal2 straps, which are the supply pins. Signals route on Metal2 to
  # Metal5, so TopMetal2 holds nothing else.
  set input [open $lef_file r]
  set text [read $input]
  close $input
  set obstruction_start [string first "\n  OBS\n" $text]
  if { $obstruction_start < 0 } {
    error "The abstract has no obstructions"
  }
  set obstructions [string range $text $obstruction_start end]
  set dropped [regsub {\n    LAYER TopMetal2 ;\n(     RECT [^\n]*\n)+} $obstructions "\n" obstructions]
  if { $dropped != 1 } {
    error "Found $dropped TopMetal2 obstructions in the abstract, not one"
  }
  set output [open $lef_file w]
  puts -nonewline $output "[string range $text 0 [expr { $obstruction_start - 1 }]]$obstructions"
  close $output
  puts "Saved $lef_file"

  # Copy the layout and the netlists
  exec cp $top_dir/6_final.gds $views_dir/tic_top.gds
  exec cp $top_dir/6_final.v $views_dir/tic_top.v
  exec cp $channel_dir/6_final.v $views_dir/tic_channel.v

  # Write each level's parasitics at each corner, with the corner's capacitance
  foreach level {tic_top tic_channel} level_dir [list $top_dir $channel_dir] {
    foreach corner $::env(CORNERS) {
      set spef_file $views_dir/${level}_$corner.spef
      file rename -force [corner_spef $level_dir/6_final.spef $corner $views_dir] $spef_file
      puts "Saved $spef_file"
    }
  }
}

# Take the partition's timing view of each corner from its own folder
# The top's configuration lists no partition view at the typical corner, which only the views use.
if { $view != "layout" } {
  foreach corner $::env(CORNERS) {
    set variable [string toupper $corner]_LIB_FILES
    set kit_files [lsearch -all -inline -not -glob $::env($variable) */tic_channel_*.lib]
    set ::env($variable) [concat $kit_files $channel_dir/tic_channel_$corner.lib]
  }
  source $::env(PROJECT_ROOT)/flow/common/load.tcl
  set mode $::env(VIEW_MODE)

  # Open the final database with each corner's parasitics
  read_db $top_dir/6_final.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views_dir/tic_top_$corner.spef
  }
}

# Resolve the mode's constraints
# The constraints measure the port budgets' reference pins on the parasitics just read, and write_sdc leaves every
# value a number and every object a name.
if { $view == "sdc" } {
  set ::env(FLOW_SDC) $::env(PROJECT_ROOT)/constraints/tic_top_$mode.sdc
  set ::clock_tree_built 1
  read_constraints
  set sdc_file $views_dir/tic_top_$mode.sdc
  write_sdc -no_timestamp $sdc_file
  puts "Saved $sdc_file"

  # Sort the clocks by where they are defined
  set clock_ports {}
  set inner_clocks {}
  set output_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if { $port == "" } {
        lappend inner_clocks [get_name $clock]
      } elseif { [get_property $port direction] == "input" } {
        lappend clock_ports [get_name $port]
      } else {
        lappend output_clocks [get_name $clock]
      }
    }
  }

  # Write the timing model's constraints
  # write_timing_model counts a clock port's driving cell into every arc, so those lines are left out. It relates
  # each arc to the pins of the clock that times it, so a clock defined inside the block (clk_smp, the band's ADC
  # clock through the band mux) gives way to its master, which reaches the same registers with the same latency. A
  # clock defined on an output (out_clk) would relate that output to itself, so it is left out with the output delays
  # on it, which the model sets aside in any case, and the output then follows the source clock's pin.
  set input [open $sdc_file r]
  set lines [split [read $input] "\n"]
  close $input
  set kept {}
  set dropped {}
  set masters {}
  set inner_uncertainties {}
  foreach line $lines {
    if { [regexp {^set_driving_cell .* \[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports } {
      lappend dropped $port
      continue
    }
    if { [regexp {^create_generated_clock -name (\S+) (.*)$} $line -> clock options] && $clock in $inner_clocks } {
      set copy {^-source \[get_\w+ \{[^\}]+\}\] -master_clock \[get_clocks \{([^\}]+)\}\] -combinational -divide_by 1 }
      if { ![regexp $copy $options -> master] } {
        error "The clock $clock is not its master's waveform: $line"
      }
      dict set masters $clock $master
      continue
    }
    if { [regexp {^set_clock_uncertainty -\S+ \S+ (\S+)$} $line -> clock] && $clock in $inner_clocks } {
      lappend inner_uncertainties [regsub { \S+$} $line " [dict get $masters $clock]"]
      continue
    }
    if { [regexp {^(create_generated_clock -name|set_clock_uncertainty -\S+ \S+|set_output_delay .* -clock \[get_clocks) \{?([^\s\}]+)} $line -> command clock]
         && $clock in $output_clocks } {
      continue
    }
    if { [regexp {^set_propagated_clock \[get_clocks \{([^\}]+)\}\]$} $line -> clock] && $clock in [concat $inner_clocks $output_clocks] } {
      continue
    }
    lappend kept $line
  }
  if { [lsort $dropped] != [lsort -unique $clock_ports] } {
    error "Dropped the driving cell of [lsort $dropped], but the clock ports are [lsort -unique $clock_ports]"
  }
  if { [lsort [dict keys $masters]] != [lsort -unique $inner_clocks] } {
    error "Replaced the clocks [dict keys $masters], but the clocks defined inside are [lsort -unique $inner_clocks]"
  }
  foreach uncertainty $inner_uncertainties {
    if { $uncertainty ni $kept } {
      error "An inner clock's uncertainty differs from its master's ($uncertainty)"
    }
  }
  set text [join $kept "\n"]
  dict for {clock master} $masters {
    set text [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {$master}\]"] $text]
  }
  foreach clock [concat $inner_clocks $output_clocks] {
    if { [regexp "get_clocks \\{$clock\\}| $clock\n" $text] } {
      error "The timing model's constraints still name the clock $clock"
    }
  }
  file mkdir $views_dir/model
  set model_sdc_file $views_dir/model/tic_top_$mode.sdc
  set output [open $model_sdc_file w]
  puts -nonewline $output $text
  close $output
  puts "Saved $model_sdc_file without the driving cell of [lsort $dropped]"
  dict for {clock master} $masters {
    puts "  $clock taken as its master $master"
  }
  foreach clock $output_clocks {
    puts "  $clock left out with its output delays"
  }
}

# Write the timing view of the one corner loaded
# With several corners loaded every view takes the slow corner's clock to output delay.
if { $view == "liberty" } {
  set corner $::env(CORNERS)
  if { [llength $corner] != 1 } {
    error "The timing views are written with one corner loaded, not $corner"
  }
  set ::env(FLOW_SDC) $views_dir/model/tic_top_$mode.sdc
  read_constraints
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set lib_file $views_dir/tic_top_${mode}_$corner.lib
  write_timing_model -library_name tic_top_${mode}_$corner -cell_name tic_top $lib_file
  puts "Saved $lib_file"
}
