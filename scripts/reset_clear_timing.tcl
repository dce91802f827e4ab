# Reset clear paths of a single pin

if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "FAIL flat session: $message"
  exit 1
}

# Time through the clear and preset arcs
# OpenSTA leaves these arcs out by default. A single pin's clear starts at an edge of its synchronizer's last stage, so
# the paths from that stage through every register it clears to the registers that they feed are one-cycle paths, and
# a kept register must see them settle between two edges.
set sta_preset_clear_arcs_enabled 1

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

# Judge the paths from each single-pin synchronizer
set synchronizers {u_reset_smp u_reset_apb_smp u_reset_apb u_reset_smp_apb}
set endpoints [all_registers -data_pins]
set lines {}
lappend lines "Reset clear paths, mode $mode, corner $corner, through clear and preset arcs"
lappend lines ""
lappend lines [format "%-18s %-6s %10s %10s %10s" synchronizer check worst_ns endpoints failing]
set failures 0
set path_file $output_dir/reset_clear_${mode}_${corner}_paths.rpt
close [open $path_file w]
foreach synchronizer $synchronizers {
  set start [get_cells -quiet "$synchronizer/stage_last*"]
  if {[llength $start] != 1} {
    error "expected one last stage of $synchronizer, found [llength $start]"
  }
  foreach {check side} {setup max hold min} {
    progress "Checking $check from [get_full_name $start]"
    set ends [find_timing_paths -from $start -to $endpoints -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack -unique_paths_to_endpoint]
    if {![llength $ends]} {
      lappend lines [format "%-18s %-6s %10s %10s %10s" $synchronizer $check none 0 -]
      incr failures
      continue
    }
    set worst [[lindex $ends 0] slack]
    set failing 0
    foreach end $ends {
      if {[$end slack] < 0.0} {
        incr failing
      }
    }
    if {$failing} {
      incr failures
    }
    lappend lines [format "%-18s %-6s %10s %10d %10d" $synchronizer $check [time_ns $worst] [llength $ends] $failing]
    report_checks -from $start -to $endpoints -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout} >> $path_file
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
