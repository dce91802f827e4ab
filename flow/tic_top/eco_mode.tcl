# Top ECO session in one mode at one corner

source $::env(PROJECT_ROOT)/flow/common/load.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/clock_pins.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/estimate.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/eco_common.tcl

set mode $::env(ECO_MODE)
set corner $::env(CORNERS)
set repair $::env(ECO_REPAIR)
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
if { [llength $corner] != 1 || [lsearch -exact {setup clear hold report} $repair] < 0 } {
  error "An ECO session takes one corner and setup, clear, hold or report, not $corner and $repair"
}
if { $repair == "clear" && [lsearch -exact {func_h func_l} $mode] < 0 } {
  error "The reset clear paths are repaired in func_h and func_l only, not $mode"
}
if { [file tail $::env(FLOW_SDC)] != "tic_top_$mode.sdc" } {
  error "The session of mode $mode reads $::env(FLOW_SDC)"
}
set title "$mode $corner"

# Open the database with the calibrated estimate
set ::clock_tree_built 1
read_db $::env(LEVEL_DIR)/$eco_input.odb

# Time through the clear and preset arcs in a clear session, from before the first timing update
# A single pin's clear starts at an edge of its synchronizer's last stage and reaches the registers that the pin keeps
# through the registers that it clears, so those paths are one-cycle paths, which the timer leaves out by default. In
# release 1.3's routed top before its ECO, such paths missed by up to 0.772 ns in func_h at the slow corner (cal_enable,
# cleared by rst_apb_n, into the estimator's measurement count) and 0.126 ns (the bridge's request address, cleared by
# rst_smp_n, into TURN_L). sta stopped with a segmentation fault when the arcs were turned on after a timing update.
# The hold sessions of func_h and func_l time them too, so that a delay cell that mends a hold miss keeps the clear
# paths' setup, since the hold repair keeps the setup slack only of the paths that it times.
set clear_arcs [expr { $repair == "clear" || ($repair == "hold" && [lsearch -exact {func_h func_l} $mode] >= 0) }]
if { $clear_arcs } {
  set ::sta_preset_clear_arcs_enabled 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
scale_estimated_capacitance
calibrate_estimate

# Estimate the nets without wires, and those that a repair changes (see estimate_unrouted_nets)
set unrouted [unrouted_nets]
puts "Nets without wires: [llength $unrouted]"
set estimated [expr { [llength $unrouted] > 0 || $repair != "report" }]

# Extract the routed nets, once for each database
set spef $::env(LEVEL_DIR)/$eco_input.spef
if { ![file exists $spef] } {
  extract_database $::env(LEVEL_DIR)/$eco_input.odb $spef
}

# Read the parasitics and the mode's constraints as sign-off does
# Sign-off reads the SPEF before the constraints, so that the port budgets take the extracted clock arrivals, and again
# after them, since the timer keeps the reduced nets from before a later set_load. It times on chip variation with
# recovery and removal checks.
read_session_parasitics $spef $estimated
read_constraints
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_session_parasitics $spef $estimated

# Give the worst slack of a mode, over all paths and between registers
proc worst_path_slack { path_delay } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc report_session_slack { title } {
  set line [format "%s: setup %.3f ns (%.3f between registers), hold %.3f ns (%.3f between registers)" $title \
    [worst_path_slack max] [worst_internal_slack max] [worst_path_slack min] [worst_internal_slack min]]
  puts $line
  return $line
}

# Report the worst setup and hold paths into the database's report for the mode and corner
if { $repair == "report" } {
  set line [report_session_slack "$title, [expr { $estimated ? {estimated and } : {} }]extracted"]
  set report $::env(LEVEL_DIR)/${eco_input}_${mode}_$corner.rpt
  set channel [open $report w]
  puts $channel $line
  close $channel
  report_tns -digits 3 >> $report
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 1 -sort_by_slack -digits 3 >> $report
  puts "Report written to $report"
  exit
}
# Leave out the clear paths to registers without reset state, in a clear session
# Every flip-flop of the library has a clear pin, and one without a reset in the RTL has it tied off. Such a register,
# and a clock gate, holds no state that a reset defines, so its clear paths from a synchronizer's last stage through
# the registers that the stage clears are false in this session only (sign-off does not time the clear arcs). The
# paths to registers with a reset, to the SRAMs and to the partitions stay, as scripts/reset_clear_timing.tcl judges
# them on the flat final netlists.
proc tied_clear { cell } {
  set pins 0
  foreach name {RESET_B SET_B} {
    set pin [get_pins -quiet "[get_full_name $cell]/$name"]
    if { $pin eq "" } {
      continue
    }
    incr pins
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $drivers eq "" } {
      return 0
    }
    foreach driver $drivers {
      if { ![string match *tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
        return 0
      }
    }
  }
  if { $pins == 0 } {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    return [expr { $inst == "NULL" || ![[$inst getMaster] isBlock] }]
  }
  return 1
}

# List the data pins of the registers whose clear or preset pins are named
proc cleared_data_pins { clear_pins } {
  set cells [dict create]
  foreach name $clear_pins {
    dict set cells [get_full_name [get_cells -of_objects [get_pins $name]]] 1
  }
  set pins {}
  foreach pin [all_registers -data_pins] {
    if { [dict exists $cells [get_full_name [get_cells -of_objects $pin]]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc clear_path_exceptions { } {
  set stateless {}
  foreach pin [all_registers -data_pins] {
    if { [tied_clear [get_cells -of_objects $pin]] } {
      lappend stateless $pin
    }
  }
  set exceptions 0
  # u_reset_smp's edge copy of its last stage (stage_edge) starts the clears of the estimator's registers ahead of the
  # harmonic list and delay table SRAMs, one clk_smp edge after the last stage under rst_smp_n alone, so its clear
  # paths are a start of their own, as in scripts/reset_clear_timing.tcl. The registers that the last stage clears are
  # held from its edge on, and those that the copy clears are cleared just after the next edge, whatever they take at
  # it, so on the paths from either start the data of the registers that the other clears does not matter.
  set starts {}
  set group_clears [dict create]
  foreach synchronizer {u_reset_smp u_reset_smp/stage_edge u_reset_apb_smp u_reset_apb u_reset_smp_apb} {
    set pattern [expr { [string match */stage_* $synchronizer] ? "$synchronizer*" : "$synchronizer/stage_last*" }]
    # Leave out the tie cell that scan gives a flip-flop without reset, which takes the flip-flop's name
    set start [lmap cell [get_cells -quiet $pattern] {
      expr { [string match sg13g2_tie* [get_property $cell ref_name]] ? [continue] : $cell }
    }]
    if { [llength $start] != 1 } {
      error "Expected one start stage $pattern, found [llength $start]"
    }
    set clears {}
    foreach end [find_timing_paths -from $start -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if { [get_property $pin lib_pin_name] in {RESET_B SET_B} } {
        lappend clears [get_full_name $pin]
      }
    }
    if { [llength $clears] == 0 } {
      error "$synchronizer clears no register"
    }
    lappend starts [list $synchronizer $start $clears]
    dict lappend group_clears [lindex [split $synchronizer /] 0] {*}$clears
  }
  foreach entry $starts {
    lassign $entry synchronizer start clears
    set_false_path -from $start -through [get_pins $clears] -to $stateless
    # A register that the stage, or the other start of its synchronizer, clears is held while the pin is low, so its
    # own data does not matter
    set cleared_data [cleared_data_pins [dict get $group_clears [lindex [split $synchronizer /] 0]]]
    if { [llength $cleared_data] > 0 } {
      set_false_path -from $start -through [get_pins $clears] -to $cleared_data
    }
    # A clear path to a register of another clock is a crossing, which its synchronizer or handshake covers
    set launch [get_property [get_pins -of_objects $start -filter "is_clock"] clocks]
    if { [llength $launch] != 1 } {
      error "The last stage of $synchronizer has [llength $launch] clocks"
    }
    set others [lmap clock [all_clocks] { expr { [get_name $clock] eq [get_name $launch] ? [continue] : $clock } }]
    set_false_path -from $start -through [get_pins $clears] -to $others
    incr exceptions
    lappend ::clear_starts [list $synchronizer $start $clears]
    puts "Clear paths from $synchronizer: [llength $clears] clear pins, paths to [llength $cleared_data] data pins of\
      cleared registers, to [llength $stateless] of registers without reset state and to the clocks other than\
      [get_name $launch] left out"
  }
  return $exceptions
}

# Log the clear paths under 0.1 ns from each synchronizer's last stage
proc report_clear_paths { title } {
  foreach entry $::clear_starts {
    lassign $entry synchronizer start clears
    set failing {}
    foreach end [find_timing_paths -from $start -through [get_pins $clears] -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0.1] {
      lappend failing [list [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]]
    }
    puts "Clear paths from $synchronizer $title: [llength $failing] endpoints under 0.1 ns, worst\
      [lrange [lsort -real -index 1 $failing] 0 4]"
  }
}

set ::clear_starts {}
if { $clear_arcs } {
  clear_path_exceptions
  report_clear_paths "before the repair"
}
report_session_slack "$title, before the $repair repair"

# Repair in the session's mode and corner
# Setup keeps the routing stage's 0.3 ns in hand (see route.tcl), the clear paths 0.1 ns for the ECO's routing, and
# hold the flow's margin. The kept cells and nets
# stay out of the repair, and the session fails if any of them changed.
# The single- and double-drive buffers stay barred, as in the round's edits (see eco.tcl).
set kept [kept_objects]
set places_before [cell_places]
set pins_before [net_pins]
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
if { $repair == "setup" } {
  repair_timing -setup -setup_margin 0.3 -skip_last_gasp
} elseif { $repair == "clear" } {
  # Pin swaps and buffer removal stopped a trial of this session (signal 11 in the global router's callbacks)
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_pin_swap -skip_buffer_removal
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Legalize only the new and resized cells
legalize_new_cells $places_before
check_placement -verbose
connect_supplies
check_kept_objects $kept

# Take the wires off the nets whose pins changed or moved, for the ECO's routing
lassign [count_cell_changes $places_before] added resized
set changed [changed_nets $places_before $pins_before]
set destroyed [destroy_wires $changed]
puts "ECO $title $repair: $added cells added, $resized resized, [llength $changed] nets changed, $destroyed wires taken off"
report_session_slack "$title, after the $repair repair, changed nets estimated"
if { $clear_arcs } {
  report_clear_paths "after the repair, changed nets estimated"
}

save_stage $eco_output
