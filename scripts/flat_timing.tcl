# Flat timing of the top with its partitions

if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "FAIL flat session: $message"
  exit 1
}
set crossing_count 10

# Level of a pin, the partition instance or top
proc level_of { name } {
  foreach channel $::channels {
    if {[string match "$channel/*" $name]} {
      return $channel
    }
  }
  return top
}

proc time_ns { seconds } {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Update the timing
progress "Updating timing"
sta::worst_slack_cmd max
set groups {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    lappend groups $group
  }
}
progress "Path groups: [join $groups {, }]"

# Sum the slack of each group
# Only the worst path to each endpoint is taken, so the total counts every failing endpoint once.
set lines {}
lappend lines "Flat timing, mode $mode, corner $corner"
lappend lines ""
lappend lines "Top netlist $top_netlist"
lappend lines "Top parasitics [expr {$top_spef eq "none" ? "none" : $top_spef}]"
lappend lines "Partition netlist $channel_netlist, linked as logic in [join $channels {, }]"
lappend lines "Partition parasitics $channel_spef"
lappend lines "Drivers without parasitics $unannotated, partially annotated $partially_annotated"
lappend lines ""
lappend lines [format "%-14s %-6s %10s %10s %10s" group check worst_ns tns_ns failing]
set negative 0
foreach group $groups {
  foreach {check side} {setup max hold min} {
    progress "Checking $check of group $group"
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      continue
    }
    set worst_slack [[lindex $worst 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [$end slack]}]
    }
    if {$worst_slack < 0.0} {
      incr negative
    }
    lappend lines [format "%-14s %-6s %10s %10s %10d" $group $check [time_ns $worst_slack] [time_ns $total] [llength $failing]]
  }
}
lappend lines ""

# Find the paths across a partition boundary
# Every path through a partition's port is taken except through its clock pin, which carries no data.
set boundary_pins {}
foreach channel $channels {
  foreach pin [get_pins $channel/*] {
    if {[get_full_name $pin] ne "$channel/clk_smp"} {
      lappend boundary_pins $pin
    }
  }
}
progress "Finding the worst paths through [llength $boundary_pins] partition pins"
set path_report_file $output_dir/timing_${mode}_${corner}_paths.rpt
set path_report [open $path_report_file w]
close $path_report
foreach {check side} {setup max hold min} {
  # Take the worst few over all groups, since the count applies to each group
  set ends [find_timing_paths -through $boundary_pins -path_delay $side -group_path_count $crossing_count \
    -endpoint_path_count 1 -sort_by_slack]
  lappend lines "Worst $check paths across a partition boundary"
  lappend lines [format "%10s  %-22s  %s" slack_ns levels "startpoint -> endpoint"]
  set ends [lrange $ends 0 [expr {$crossing_count - 1}]]
  foreach end $ends {
    set start [get_full_name [[[$end path] start_path] pin]]
    set finish [get_full_name [$end pin]]
    lappend lines [format "%10s  %-22s  %s -> %s" [time_ns [$end slack]] "[level_of $start] -> [level_of $finish]" $start $finish]
  }
  if {![llength $ends]} {
    lappend lines "  none"
  }
  lappend lines ""
  report_checks -through $boundary_pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} >> $path_report_file
}

# Count the unconstrained endpoints
progress "Counting unconstrained endpoints"
set check_file $output_dir/timing_${mode}_${corner}_check.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $check_file
set check_channel [open $check_file]
set check_text [read $check_channel]
close $check_channel
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $check_text -> unconstrained
lappend lines "Unconstrained endpoints: $unconstrained (listed in [file tail $check_file])"
lappend lines ""

# Judge the slack
if {$negative} {
  lappend lines "FAIL $negative checks with negative slack"
} else {
  lappend lines "PASS no negative slack"
}

# Write the report
set report_file $output_dir/timing_${mode}_$corner.rpt
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts ""
puts [join $lines \n]
puts ""
progress "Report written to $report_file, paths in [file tail $path_report_file]"
exit [expr {$negative ? 1 : 0}]
