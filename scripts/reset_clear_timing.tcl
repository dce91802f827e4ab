# Reset clear paths of a single pin

if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "FAIL flat session: $message"
  exit 1
}

# Time through the clear and preset arcs
# OpenSTA leaves these arcs out by default. A single pin's clear starts at an edge of its synchronizer's last stage, or
# of u_reset_smp's edge copy of that stage, so the paths from that stage through every register it clears to the
# registers that it keeps are one-cycle paths, and a kept register must see them settle between two edges. The arcs are turned on before the first timing update:
# turned on after one, sta stopped with a segmentation fault in the next search (release 1.3, routed top).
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

# Read path ends into records {endpoint cell slack launch_clock capture_clock}
# A search frees the path ends of the search before it, so nothing keeps them past the next one.
proc end_records { ends } {
  set records {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    lappend records [list [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]] [$end slack] \
      [expr { $launch eq "" ? "" : [get_full_name $launch] }] [expr { $capture eq "" ? "" : [get_full_name $capture] }] \
      [get_property $pin lib_pin_name]]
  }
  return $records
}

# Find what each single-pin synchronizer clears, and its setup paths
# The registers that a last stage clears are those whose recovery checks its paths reach, and its other path ends
# are data pins, whose setup paths are judged below.
# u_reset_smp has a second stage that a single pin's clears start from: its edge copy of the last stage (stage_edge),
# which clears the estimator's registers ahead of the harmonic list and delay table SRAMs. rst_smp_n alone asserts it
# one clk_smp edge after the last stage, so its clears must settle within the cycle after that edge as well, and it is
# judged as a start of its own.
set synchronizers {u_reset_smp u_reset_smp/stage_edge u_reset_apb_smp u_reset_apb u_reset_smp_apb}
set data_pins [all_registers -data_pins]
set data_pin_names [dict create]
foreach pin $data_pins {
  dict set data_pin_names [get_full_name $pin] 1
}
set cleared_by [dict create]
foreach synchronizer $synchronizers {
  set pattern [expr {[string match */stage_* $synchronizer] ? "$synchronizer*" : "$synchronizer/stage_last*"}]
  # Leave out the tie cell that scan gives a flip-flop without reset, which takes the flip-flop's name
  set start [lmap cell [get_cells -quiet $pattern] {
    expr {[string match sg13g2_tie* [get_property $cell ref_name]] ? [continue] : $cell}
  }]
  if {[llength $start] != 1} {
    error "expected one start stage $pattern, found [llength $start]"
  }
  progress "Finding the paths from [get_full_name $start]"
  set records [end_records [find_timing_paths -from $start -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]]
  set cleared [dict create]
  set setup_ends {}
  foreach record $records {
    lassign $record pin cell slack launch capture lib_pin
    if { $lib_pin in {RESET_B SET_B} } {
      dict set cleared $cell 1
    } elseif { [dict exists $data_pin_names $pin] } {
      lappend setup_ends $record
    }
  }
  progress "$synchronizer clears [dict size $cleared] registers, [llength $setup_ends] data pins reached"
  if { [dict size $cleared] == 0 } {
    error "$synchronizer clears no register"
  }
  dict set cleared_by $synchronizer [list $start $cleared $setup_ends]
}

# A register that either start of u_reset_smp clears is not judged on the paths from the other: those that the last
# stage clears are held from its edge on, and those that the edge copy clears, one edge later, are cleared just after
# that edge, whatever they take at it
set held_by [dict create]
dict for {synchronizer entry} $cleared_by {
  set group [lindex [split $synchronizer /] 0]
  set held [expr {[dict exists $held_by $group] ? [dict get $held_by $group] : [dict create]}]
  dict set held_by $group [dict merge $held [lindex $entry 1]]
}

# Tell whether a register holds reset state: a clear or preset pin driven by a reset network, not by a tie cell, or an
# SRAM
# Every flip-flop of the library has a clear pin, and one without a reset in the RTL has it tied off. Such a register,
# and a clock gate, holds no state that a reset defines, so the Resets table keeps nothing in it, and a path to it is
# counted apart and not judged. The SRAMs' input registers are of that kind: the SRAM input check covers them, and
# their load enables, which hold them through a reset, are judged here only where they are registers with a reset.
set reset_state_cache [dict create]
proc holds_reset_state { cell_name } {
  global reset_state_cache
  if { [dict exists $reset_state_cache $cell_name] } {
    return [dict get $reset_state_cache $cell_name]
  }
  set state 0
  set pins 0
  foreach pin_name {RESET_B SET_B} {
    set pin [get_pins -quiet "$cell_name/$pin_name"]
    if { $pin eq "" } {
      continue
    }
    incr pins
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set tied 1
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach driver $drivers {
      if { ![string match *tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
        set tied 0
      }
    }
    if { $drivers eq "" || !$tied } {
      set state 1
    }
  }
  if { $pins == 0 && [string match RM_IHPSG13_* [get_property [get_cells $cell_name] ref_name]] } {
    set state 1
  }
  dict set reset_state_cache $cell_name $state
  return $state
}

# Judge the paths within each synchronizer's clock to the registers that hold reset state
# A path to a register of another clock is a crossing, which its synchronizer or handshake covers, so it is counted
# apart and not judged here, and so is a path to a register without reset state.
set lines {}
lappend lines "Reset clear paths, mode $mode, corner $corner, through clear and preset arcs, to registers with reset state that the pin keeps"
lappend lines ""
lappend lines [format "%-22s %-6s %8s %10s %10s %10s %10s %10s" synchronizer check cleared worst_ns endpoints failing crossing no_state]
set failures 0
set path_file $output_dir/reset_clear_${mode}_${corner}_paths.rpt
close [open $path_file w]
dict for {synchronizer entry} $cleared_by {
  lassign $entry start cleared setup_ends
  set cleared_count [dict size $cleared]
  set held [dict get $held_by [lindex [split $synchronizer /] 0]]
  foreach {check side} {setup max hold min} {
    progress "Checking $check from [get_full_name $start]"
    if { $check eq "setup" } {
      set ends $setup_ends
    } else {
      set ends [end_records [find_timing_paths -from $start -to $data_pins -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]]
    }
    set worst ""
    set judged 0
    set failing 0
    set crossing 0
    set no_state 0
    set worst_pin ""
    foreach record $ends {
      lassign $record pin cell slack launch capture
      if { [dict exists $held $cell] } {
        continue
      }
      if { $launch eq "" || $capture eq "" || $launch ne $capture } {
        incr crossing
        continue
      }
      if { ![holds_reset_state $cell] } {
        incr no_state
        continue
      }
      incr judged
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_pin $pin
      }
      if { $slack < 0.0 } {
        incr failing
      }
    }
    if { $worst_pin ne "" } {
      report_checks -from $start -to [get_pins $worst_pin] -path_delay $side -format full_clock_expanded \
        -fields {slew capacitance fanout} >> $path_file
    }
    if { !$judged } {
      lappend lines [format "%-22s %-6s %8d %10s %10d %10s %10d %10d" $synchronizer $check $cleared_count none 0 - \
        $crossing $no_state]
      incr failures
      continue
    }
    if { $failing } {
      incr failures
    }
    lappend lines [format "%-22s %-6s %8d %10s %10d %10d %10d %10d" $synchronizer $check $cleared_count [time_ns $worst] \
      $judged $failing $crossing $no_state]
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
