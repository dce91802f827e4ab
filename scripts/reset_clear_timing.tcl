# Reset clear paths of a single pin

if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "FAIL flat session: $message"
  exit 1
}

# Time through the clear and preset arcs
# OpenSTA leaves these arcs out by default. A single pin's clear starts at an edge of its synchronizer's last stage, so
# the paths from that stage through every register it clears to the registers that it keeps are one-cycle paths, and
# a kept register must see them settle between two edges. The registers that the stage clears are those whose
# recovery checks it reaches, and the arcs are turned on once they are known.
proc cleared_cells { start } {
  set cells [dict create]
  set ends [find_timing_paths -from $start -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [get_property $end endpoint]
    if { [get_property $pin lib_pin_name] in {RESET_B SET_B} } {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $cells
}

# Tighten the clocks for the failure demonstration
set uncertainty [setting RESET_CLEAR_UNCERTAINTY_NS ""]
if {$uncertainty ne ""} {
  progress "Setting every clock's setup and hold uncertainty to $uncertainty ns"
  set_clock_uncertainty -setup $uncertainty [all_clocks]
  set_clock_uncertainty -hold $uncertainty [all_clocks]
}

if {$mode ni {func_h func_l}} {
  error "the reset clear paths are timed in func_h and func_l only, not $mode"
}

proc time_ns { seconds } {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Find what each single-pin synchronizer clears
set synchronizers {u_reset_smp u_reset_apb_smp u_reset_apb u_reset_smp_apb}
set cleared_by [dict create]
foreach synchronizer $synchronizers {
  set start [get_cells -quiet "$synchronizer/stage_last*"]
  if {[llength $start] != 1} {
    error "expected one last stage of $synchronizer, found [llength $start]"
  }
  set cleared [cleared_cells $start]
  progress "$synchronizer clears [dict size $cleared] registers"
  if { [dict size $cleared] == 0 } {
    error "$synchronizer clears no register"
  }
  dict set cleared_by $synchronizer [list $start $cleared]
}
set sta_preset_clear_arcs_enabled 1

# Judge the paths within each synchronizer's clock
# A path to a register of another clock is a crossing, which its synchronizer or handshake covers, so it is counted
# apart and not judged here.
set lines {}
lappend lines "Reset clear paths, mode $mode, corner $corner, through clear and preset arcs, to registers that the pin keeps"
lappend lines ""
lappend lines [format "%-18s %-6s %8s %10s %10s %10s %10s" synchronizer check cleared worst_ns endpoints failing crossing]
set failures 0
set path_file $output_dir/reset_clear_${mode}_${corner}_paths.rpt
close [open $path_file w]
set data_pins [all_registers -data_pins]
dict for {synchronizer entry} $cleared_by {
  lassign $entry start cleared
  set cleared_count [dict size $cleared]
  foreach {check side} {setup max hold min} {
    progress "Checking $check from [get_full_name $start]"
    set ends [find_timing_paths -from $start -to $data_pins -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack -unique_paths_to_endpoint]
    set worst ""
    set judged 0
    set failing 0
    set crossing 0
    foreach end $ends {
      if { [dict exists $cleared [get_full_name [get_cells -of_objects [get_property $end endpoint]]]] } {
        continue
      }
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if { $launch eq "" || $capture eq "" || [get_full_name $launch] ne [get_full_name $capture] } {
        incr crossing
        continue
      }
      incr judged
      if { $worst eq "" } {
        set worst [$end slack]
        report_checks -from $start -to [get_property $end endpoint] -path_delay $side -format full_clock_expanded \
          -fields {slew capacitance fanout} >> $path_file
      }
      if { [$end slack] < 0.0 } {
        incr failing
      }
    }
    if { !$judged } {
      lappend lines [format "%-18s %-6s %8d %10s %10d %10s %10d" $synchronizer $check $cleared_count none 0 - $crossing]
      incr failures
      continue
    }
    if { $failing } {
      incr failures
    }
    lappend lines [format "%-18s %-6s %8d %10s %10d %10d %10d" $synchronizer $check $cleared_count [time_ns $worst] \
      $judged $failing $crossing]
  }
}
lappend lines ""
if {$failures} {
  lappend lines "FAIL $failures checks without paths or with negative slack"
} else {
  lappend lines "PASS every single-pin clear settles within its cycle"
}

# Write the report
set report_file $output_dir/reset_clear_${mode}_$corner.rpt
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts ""
puts [join $lines \n]
puts ""
progress "Report written to $report_file"
exit [expr {$failures ? 1 : 0}]
