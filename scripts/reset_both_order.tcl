# Order of the clears under a reset of both pins

# Time through the clear and preset arcs, and keep the recovery checks that find the edge copy's registers
# OpenSTA leaves the clear arcs out by default. They are turned on before the session is read, so before any timing
# update (the mode's constraints update the timing to place the APB ports' budgets): turned on after a search, sta
# stopped with a segmentation fault in the next one (reset_clear_timing.tcl, release 1.3, routed top).
set sta_preset_clear_arcs_enabled 1
set sta_recovery_removal_checks_enabled 1

if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "FAIL flat session: $message"
  exit 1
}

# The premise
# When the second reset pin falls (either may be the later one, or both fall together), both_reset_n clears the last
# stage of every synchronizer at once, and those clears run through the reset tree, the clear arcs of the registers
# that they clear and the logic behind them into the data inputs of the registers that u_reset_smp's edge copy
# (stage_edge) clears. The edge copy has no clear of its own and takes the reset at a clk_smp edge. The registers that
# it clears never change between edges, so the SRAM input registers, which sample them, take whole values, if the
# copy's data input falls before any such clear reaches a data input of one of them, with room for the copy's setup
# and that register's hold. For each reset pin p and each register R that the copy clears:
#   min arrival at R's data input from p - hold(R) >= max arrival at the copy's data input from p + setup(copy)
# Then if the copy takes the clear at an edge, R is cleared just after that edge, and if the copy misses the edge,
# R took whole values at it. Both sides count from the pin's fall and are read in one session of one corner, the
# register's side early and the copy's late. The copy's data input is measured whatever drives it: the last stage in
# the present RTL, the first stage in release 1.3's routed top.
set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  progress "Failing: $message"
}

if {$mode ni {func_h func_l}} {
  puts "FAIL the order of the clears under a reset of both is checked in func_h and func_l only, not $mode"
  exit 1
}

# Widen the copy's side for the failure demonstration
set extra_margin [setting RESET_BOTH_MARGIN_NS 0]
if {![string is double -strict $extra_margin]} {
  puts "FAIL RESET_BOTH_MARGIN_NS is not a number: $extra_margin"
  exit 1
}
if {$extra_margin != 0} {
  progress "Adding $extra_margin ns to the edge copy's side of every comparison"
}
set extra_margin [expr {$extra_margin * 1e-9}]

proc time_ns { seconds } {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Constraints of this session only
# The mode's constraints give the reset pins no input delay, bound them to the synchronizers' reset pins with
# set_max_delay and cut their hold checks there, so the paths from the pins are not timed as data. Here each pin
# gets a virtual clock of its own, with clk_smp's period, and an input delay of 0 on it, so that every arrival from
# the pin counts from its fall and the pins' paths stay apart. The pins' exceptions are removed, so that no path from
# a pin is cut or bound in this session. No other exception names the reset pins.
set reset_pins {rst_smp_n rst_apb_n}
set period [get_property [get_clocks clk_smp] period]
foreach pin_name $reset_pins {
  create_clock -name reset_both_$pin_name -period $period
  set_input_delay 0.0 -clock reset_both_$pin_name [get_ports $pin_name]
}
unset_path_exceptions -from [get_ports $reset_pins] -to [get_pins u_reset_*/stage_*/RESET_B]
progress "Reset pins on virtual clocks of period $period ns with input delay 0, their exceptions removed"

# Read a path end into a record {endpoint cell delay_from_pin margin slack lib_pin arrival}, times in seconds
# The delay counts from the path's first point, the pin, so it holds whatever launch edge the search takes. The
# margin is the check's library time: the setup time of a setup check and the signed hold time of a hold check. A
# point's arrival reads in ns, a path end's figures in seconds.
proc end_record { end } {
  set pin [get_property $end endpoint]
  set points [get_property $end points]
  set first [expr {[get_property [lindex $points 0] arrival] * 1e-9}]
  set last [expr {[get_property [lindex $points end] arrival] * 1e-9}]
  return [list [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]] [expr {$last - $first}] [$end margin] \
    [$end slack] [get_property $pin lib_pin_name] $last]
}

# The edge copy
# Leave out the tie cell that scan gives a flip-flop without reset, which takes the flip-flop's name.
set copy_cells [lmap cell [get_cells -quiet u_reset_smp/stage_edge*] {
  expr {[string match sg13g2_tie* [get_property $cell ref_name]] ? [continue] : $cell}
}]
if {[llength $copy_cells] != 1} {
  puts "FAIL expected one edge copy u_reset_smp/stage_edge*, found [llength $copy_cells]"
  exit 1
}
set copy_cell [lindex $copy_cells 0]
set copy_name [get_full_name $copy_cell]
set copy_d [get_pins -quiet $copy_name/D]
if {$copy_d eq ""} {
  puts "FAIL the edge copy $copy_name has no data pin D"
  exit 1
}
set copy_clock [get_pins -quiet $copy_name/CLK]
progress "Edge copy $copy_name ([get_property $copy_cell ref_name])"

# The registers that the edge copy clears
# They are those whose recovery checks its paths reach, as in reset_clear_timing.tcl.
progress "Finding the registers that $copy_name clears"
set cleared [dict create]
foreach end [find_timing_paths -from $copy_cell -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
    dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {[dict size $cleared] == 0} {
  puts "FAIL $copy_name clears no register"
  exit 1
}

# Their data inputs
# Each is a flip-flop's functional data pin D. The scan input SCD and scan enable SCE are left out, since scan_en is
# held low in these modes and no flip-flop selects its scan input.
set data_pins {}
set without_d {}
dict for {cell_name -} $cleared {
  set pin [get_pins -quiet $cell_name/D]
  if {$pin eq ""} {
    lappend without_d $cell_name
  } else {
    lappend data_pins $pin
  }
}
progress "$copy_name clears [dict size $cleared] registers, [llength $data_pins] data inputs"
if {[llength $without_d]} {
  puts "FAIL [llength $without_d] registers that the edge copy clears have no data pin D, among them [lindex $without_d 0]"
  exit 1
}

# Clock latency of a clock pin in clk_smp, early (min) or late (max), for the skew figure
proc clock_latency { pin side } {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return ""
  }
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
    if {[lindex $key 0] eq "clk_smp"} {
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
  }
  return $found
}

# The earliest (min) or latest (max) arrival at a pin from a reset pin's virtual clock, in seconds, read from the pin's
# arrivals, which no exception at an endpoint hides; empty where none comes
proc clock_arrival_at { pin clock_name side { transitions {rise fall} } } {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock] && $clock eq $clock_name} {
        set arrival [$path arrival]
        set found [expr {$found eq "" ? $arrival : [tcl::mathfunc::$side $found $arrival]}]
      }
    }
    $paths finish
  }
  return $found
}

set path_file $output_dir/reset_both_order_${mode}_${corner}_paths.rpt
close [open $path_file w]
set copy_latency [clock_latency $copy_clock min]
set lines {}
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

lappend lines "Reset of both, order of the clears at u_reset_smp's edge copy, mode $mode, corner $corner, through clear and preset arcs"
lappend lines "Edge copy $copy_name; it clears [dict size $cleared] registers with [llength $data_pins] data inputs (the set E)"
if {$extra_margin != 0} {
  lappend lines "Failure demonstration: [time_ns $extra_margin] ns added to the copy's side"
}
lappend lines ""
set worst_margin ""
set worst_where ""
set copy_sides [dict create]
set register_sides [dict create]
foreach pin_name $reset_pins {
  set port [get_ports $pin_name]
  set clock_name reset_both_$pin_name

  # The pin clears the last stage through both_reset_n
  # A falling clear has no recovery check to end a path at, so the fall at the stage's output is read instead.
  set last_q [get_pins -quiet u_reset_smp/stage_last*/Q]
  set last_clear ""
  if {[llength $last_q] == 1} {
    set last_clear [clock_arrival_at $last_q $clock_name max fall]
  }
  if {$last_clear eq ""} {
    fail "$pin_name does not clear u_reset_smp's last stage"
    set last_clear none
  } else {
    set last_clear [time_ns $last_clear]
  }

  # Copy's side: the latest fall at its data input, plus its setup time
  progress "Timing $pin_name to $copy_name/D"
  set ends [find_timing_paths -fall_from $port -to $copy_d -path_delay max -endpoint_path_count 1]
  set copy_side ""
  if {[llength $ends] == 0} {
    fail "no path from $pin_name to $copy_name/D"
  } else {
    lassign [end_record [lindex $ends 0]] - - copy_arrival copy_setup copy_slack
    set through {}
    foreach point [get_property [lindex $ends 0] points] {
      set cell_name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $register_cells $cell_name] && [get_property [get_property $point pin] direction] eq "output"} {
        lappend through $cell_name
      }
    }
    set copy_side [expr {$copy_arrival + $copy_setup + $extra_margin}]
    dict set copy_sides $pin_name $copy_side
    report_checks -fall_from $port -to $copy_d -path_delay max -format full_clock_expanded \
      -fields {slew capacitance fanout} >> $path_file
  }

  # Registers' side: the earliest arrival at each data input of E, less its hold time
  # Each input is searched for a rising and for a falling arrival apart, since the hold time differs between them.
  progress "Timing $pin_name to the data inputs of E"
  set records {}
  set by_transition [dict create]
  foreach transition {rise fall} {
    foreach end [find_timing_paths -fall_from $port -${transition}_to $data_pins -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      set record [end_record $end]
      lappend records $record
      dict set by_transition [lindex $record 0] $transition $record
    }
  }
  set worst ""
  foreach record $records {
    lassign $record pin cell arrival hold
    set side [expr {$arrival - $hold}]
    if {$worst eq "" || $side < [lindex $worst 0]} {
      set worst [list $side $pin $cell $arrival $hold]
    }
  }

  # Arrivals that the path search did not return
  # A data input of E with an arrival from the pin's clock but no path end of that transition, or with an earlier
  # arrival than its path end, would be hidden by an exception at the endpoint or missed by the search.
  set hidden 0
  set first_hidden ""
  foreach pin $data_pins {
    set name [get_full_name $pin]
    foreach transition {rise fall} {
      set earliest [clock_arrival_at $pin $clock_name min $transition]
      if {$earliest eq ""} {
        continue
      }
      if {![dict exists $by_transition $name $transition]
          || $earliest < [lindex [dict get $by_transition $name $transition] 6] - 1e-12} {
        incr hidden
        if {$first_hidden eq ""} {
          set first_hidden "$name $transition ([time_ns $earliest] ns)"
        }
      }
    }
  }
  if {$hidden} {
    fail "$hidden arrivals from $pin_name at data inputs of E that the path search did not return, first $first_hidden"
  }

  if {$worst eq ""} {
    fail "no path from $pin_name to a data input of E"
  } else {
    lassign $worst register_side worst_pin worst_cell register_arrival register_hold
    dict set register_sides $pin_name [list $register_side $worst_pin]
    report_checks -fall_from $port -to [get_pins $worst_pin] -path_delay min -format full_clock_expanded \
      -fields {slew capacitance fanout} >> $path_file
  }

  # Margin
  lappend lines "$pin_name falls last:"
  lappend lines "  clears u_reset_smp's last stage, whose output falls at $last_clear ns (max)"
  if {$copy_side ne ""} {
    lappend lines "  copy $copy_name/D: max arrival [time_ns $copy_arrival] ns through [join $through {, }], setup\
      [time_ns $copy_setup] ns, side [time_ns $copy_side] ns"
  } else {
    lappend lines "  copy $copy_name/D: no path"
  }
  if {$worst ne ""} {
    lappend lines "  worst register $worst_cell: min arrival [time_ns $register_arrival] ns at [lindex [split $worst_pin /] end],\
      hold [time_ns $register_hold] ns, side [time_ns $register_side] ns ([dict size $by_transition] of [llength $data_pins]\
      data inputs of E reached)"
  } else {
    lappend lines "  worst register: none reached"
  }
  if {$copy_side ne "" && $worst ne ""} {
    set margin [expr {$register_side - $copy_side}]
    lappend lines "  margin [time_ns $margin] ns"
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst_where "$pin_name, $worst_cell"
    }
    if {$margin < 0.0} {
      fail "margin [time_ns $margin] ns under $pin_name at $worst_cell"
    }

    # Judge the margin with the clock skew between the copy and each register
    # A register whose clock comes later than the copy's takes the edge later, so each reached register's late clock
    # latency is taken against the copy's early latency, without common path pessimism removal.
    set skewed ""
    set skewed_cell ""
    set unclocked {}
    foreach record $records {
      lassign $record pin cell arrival hold
      set latency [clock_latency [get_pins $cell/CLK] max]
      if {$latency eq "" || $copy_latency eq ""} {
        lappend unclocked $cell
        continue
      }
      set value [expr {($arrival - $hold - $latency) - ($copy_side - $copy_latency)}]
      if {$skewed eq "" || $value < $skewed} {
        set skewed $value
        set skewed_cell $cell
      }
    }
    if {[llength $unclocked]} {
      fail "no clk_smp latency at [llength $unclocked] registers of E or at the copy, first [lindex $unclocked 0]"
    }
    if {$skewed eq ""} {
      fail "no margin with clock skew under $pin_name"
    } else {
      lappend lines "  margin with clock skew (late latency at the register, early at the copy, no CRPR):\
        [time_ns $skewed] ns at $skewed_cell"
      if {$worst_margin eq "" || $skewed < $worst_margin} {
        set worst_margin $skewed
        set worst_where "$pin_name, $skewed_cell, with clock skew"
      }
      if {$skewed < 0.0} {
        fail "margin with clock skew [time_ns $skewed] ns under $pin_name at $skewed_cell"
      }
    }
  }
  lappend lines ""
}

# Give the margin of a pin without a path to the copy against another pin's copy side
# Such a pin fails. The figure is printed for information.
dict for {pin_name entry} $register_sides {
  if {[dict exists $copy_sides $pin_name]} {
    continue
  }
  dict for {other copy_side} $copy_sides {
    lappend lines "For information: $pin_name falling last, against the copy's side from an earlier or simultaneous\
      $other ([time_ns $copy_side] ns): margin [time_ns [expr {[lindex $entry 0] - $copy_side}]] ns"
  }
}

foreach message $failures {
  lappend lines "Failing: $message"
}
if {[llength $failures]} {
  lappend lines "FAIL [llength $failures] checks of the order of the clears under a reset of both, mode $mode, corner $corner"
} else {
  lappend lines "PASS the edge copy's data input falls before every clear of the reset of both reaches the data inputs\
    that it guards, smallest margin [time_ns $worst_margin] ns ($worst_where), mode $mode, corner $corner"
}

# Write the report
set report_file $output_dir/reset_both_order_${mode}_$corner.rpt
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts ""
puts [join $lines \n]
puts ""
progress "Report written to $report_file, paths in [file tail $path_file]"
exit [expr {[llength $failures] ? 1 : 0}]
