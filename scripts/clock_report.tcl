# Sample clock arrival report

# Limits of the specification
set insertion_limit 5.1
set spread_limit 0.7

if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "FAIL flat session: $message"
  exit 1
}
if {$mode ni {func_h func_l}} {
  puts "FAIL clk_smp exists only in func_h and func_l, not in $mode"
  exit 1
}

# Find the sample clock and its source pin
set source_clock [dict get {func_h clk_adc_h func_l clk_adc_l} $mode]
set source_pin [sta::get_port_pin [get_ports $source_clock]]

# Read the arrival at the source pin
# The SDC drives every input through a buffer, whose delay lies outside the chip. The arrival at the pin itself is
# taken off, so that each insertion delay counts from the ADC clock pin.
progress "Measuring clk_smp arrivals"
set sinks [clock_sinks clk_smp]
set port_vertex [lindex [$source_pin vertices] 0]
set port_arrival {}
foreach edge {rise fall} {
  set arrivals [::clock_arrival::at_vertex $port_vertex $edge 1]
  if {![dict exists $arrivals $source_clock]} {
    puts "FAIL no $edge arrival of $source_clock at its pin"
    exit 1
  }
  dict set port_arrival $edge [lindex [dict get $arrivals $source_clock] 1]
}

# Group the sinks
# The clock muxes' registers behind the band mux are sinks of clk_smp too, and stand in a group of their own.
set groups [list top_registers top_clock_muxes top_srams {*}$channels]
foreach group $groups {
  set values($group) {}
}
set overall {}
set falling 0
dict for {pin measure} $sinks {
  lassign $measure seconds pin_edge source_edge
  set insertion [expr {($seconds - [dict get $port_arrival $source_edge]) * 1e9}]
  if {$source_edge eq "fall"} {
    incr falling
  }
  set group top_registers
  if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
    set group top_srams
  }
  foreach pattern {u_band_mux/* u_test_mux/* u_reset_both_*} {
    if {[string match $pattern $pin]} {
      set group top_clock_muxes
    }
  }
  foreach channel $channels {
    if {[string match "$channel/*" $pin]} {
      set group $channel
    }
  }
  lappend values($group) [list $insertion $pin]
  lappend overall [list $insertion $pin]
}
progress "Found [llength $overall] sinks of clk_smp ($falling on the falling edge)"

# Summarize each group
proc summary_line { label entries } {
  if {![llength $entries]} {
    return [format "%-16s %6d %9s %9s %9s %9s" $label 0 - - - -]
  }
  set times [lmap entry $entries {lindex $entry 0}]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-16s %6d %9.3f %9.3f %9.3f %9.3f" $label [llength $times] $least $most $mean [expr {$most - $least}]]
}

set lines {}
lappend lines "Sample clock arrival, mode $mode, corner $corner"
lappend lines ""
lappend lines "Source clock $source_clock, clk_smp at u_band_mux/u_combine/X"
lappend lines "Top netlist $top_netlist"
lappend lines "Top parasitics [expr {$top_spef eq "none" ? "none" : $top_spef}]"
lappend lines "Partition netlist $channel_netlist"
lappend lines "Partition parasitics $channel_spef"
lappend lines "Drivers without parasitics $unannotated, partially annotated $partially_annotated"
lappend lines [format "Arrival at the %s pin (taken off): rise %.3f ns, fall %.3f ns" $source_clock \
  [expr {[dict get $port_arrival rise] * 1e9}] [expr {[dict get $port_arrival fall] * 1e9}]]
lappend lines "Each arrival is that of the edge the pin acts on, midway between early and late, in ns."
lappend lines "Registers on the falling edge: $falling, counted from the falling edge."
lappend lines ""
lappend lines [format "%-16s %6s %9s %9s %9s %9s" group sinks min max mean spread]
foreach group $groups {
  lappend lines [summary_line $group $values($group)]
}
lappend lines [summary_line overall $overall]

# Judge the tree's sinks, without the clock muxes' own registers
# Those registers take the clock ahead of the tree, since they switch it, so they are listed but not judged.
set judged {}
foreach group $groups {
  if {$group ne "top_clock_muxes"} {
    lappend judged {*}$values($group)
  }
}
lappend lines [summary_line tree_sinks $judged]
lappend lines ""

# Name the earliest and latest sinks
set failures 0
if {[llength $judged]} {
  set ordered [lsort -real -index 0 $judged]
  lassign [lindex $ordered 0] least least_pin
  lassign [lindex $ordered end] most most_pin
  lappend lines [format "Earliest %.3f ns at %s" $least $least_pin]
  lappend lines [format "Latest   %.3f ns at %s" $most $most_pin]
  lappend lines ""

  # Check the limits
  set spread [expr {$most - $least}]
  if {$most > $insertion_limit} {
    lappend lines [format "FAIL insertion delay %.3f ns exceeds %.1f ns" $most $insertion_limit]
    incr failures
  } else {
    lappend lines [format "PASS insertion delay %.3f ns within %.1f ns" $most $insertion_limit]
  }
  if {$spread > $spread_limit} {
    lappend lines [format "FAIL spread %.3f ns exceeds %.1f ns" $spread $spread_limit]
    incr failures
  } else {
    lappend lines [format "PASS spread %.3f ns within %.1f ns" $spread $spread_limit]
  }
} else {
  lappend lines "FAIL no sink of clk_smp found"
  incr failures
}
foreach group $groups {
  if {![llength $values($group)]} {
    lappend lines "FAIL no sink of clk_smp in $group"
    incr failures
  }
}

# Write the report
set report_file $output_dir/clock_${mode}_$corner.rpt
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts ""
puts [join $lines \n]
puts ""
progress "Report written to $report_file"
exit [expr {$failures ? 1 : 0}]
