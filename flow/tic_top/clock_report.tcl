# Sample clock report

source $::env(PROJECT_ROOT)/flow/common/load.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/clock_pins.tcl

# Open the final database in one mode and one corner
# With several corners in one session a generated clock's latency mixes them, so each corner has a session.
set ::clock_tree_built 1
load_stage $::env(LEVEL_DIR)/6_final.odb
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
read_corner_parasitics $::env(LEVEL_DIR)/6_final.spef $::env(CORNERS)

# Report the insertion delay and skew
set report [open $::env(LEVEL_DIR)/6_final_clock_$::env(CLOCK_MODE)_$::env(CORNERS).rpt w]
puts $report "Mode $::env(CLOCK_MODE), constraints [file tail $::env(FLOW_SDC)]"
report_sample_clock $report

# Report the sample clock's high phase along its tree
# The phase is the time from a rising to the next falling edge at a pin, from the late arrivals of the two edges,
# each from the source edge of the same sense. The source clock has a 50% duty cycle, but the constraints drive the
# ADC clock pin through a buffer, whose own rise and fall delays differ, so the figure that the tree alone makes is the
# change from the band mux output. The low phase is the period less the high phase. The band-switch netlist simulation
# judges the phase bound; this report names the stages that change it.
proc clock_edge_times { pin clock } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] end]
  set times {}
  foreach edge {rise fall} {
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key name corner source_edge
      if { $name eq $clock && $source_edge eq $edge && $corner eq $::env(CORNERS) } {
        dict set times $edge $time
      }
    }
  }
  return $times
}

proc clock_high_phase { pin } {
  set times [clock_edge_times $pin clk_smp]
  if { ![dict exists $times rise] || ![dict exists $times fall] } {
    return ""
  }
  set half [expr { 0.5 * [get_property [get_clocks clk_smp] period] }]
  return [expr { $half + ([dict get $times fall] - [dict get $times rise]) * 1e9 }]
}

proc report_clock_phases { report } {
  set block [ord::get_db_block]
  set period [get_property [get_clocks clk_smp] period]
  set mux [clock_high_phase [get_pins u_band_mux/u_combine/X]]
  if { $mux == "" } {
    error "No high phase of clk_smp at the band mux output"
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "tic_channel" } {
      set phase [clock_high_phase [get_pins [$inst getName]/clk_smp]]
      if { $phase == "" } {
        error "No high phase of clk_smp at [$inst getName]/clk_smp"
      }
      dict lappend groups partitions [list $phase [$inst getName]/clk_smp]
    }
  }
  foreach pin [sta::all_registers -clock_pins] {
    set phase [clock_high_phase $pin]
    if { $phase != "" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      dict lappend groups registers [list $phase [get_full_name $pin]]
    }
  }
  set lines [list [format "Clock clk_smp at %s, high phase at the band mux output: %.4f ns" $::env(CORNERS) $mux]]
  foreach group {partitions registers} {
    if { ![dict exists $groups $group] } {
      error "No high phase of clk_smp at the $group"
    }
    set ranked [lsort -real -index 0 [dict get $groups $group]]
    lassign [lindex $ranked 0] least least_pin
    lassign [lindex $ranked end] most most_pin
    lappend lines [format "Clock clk_smp at %s, %s: %d pins, high phase %.4f to %.4f ns (%+.4f to %+.4f from the band mux\
      output), shortest low phase %.4f ns; shortest high at %s" $::env(CORNERS) $group [llength $ranked] $least $most \
      [expr { $least - $mux }] [expr { $most - $mux }] [expr { $period - $most }] $least_pin]
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
}
report_clock_phases $report
close $report
