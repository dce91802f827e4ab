# Top routing

source $::env(PROJECT_ROOT)/flow/common/load.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/clock_pins.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/estimate.tcl

# Open the tree's database with the clocks propagated
# The global routes' estimates take each corner's capacitance as sign-off reads it (see parasitics.tcl).
set ::clock_tree_built 1
load_stage $::env(LEVEL_DIR)/4_cts.odb
scale_estimated_capacitance
calibrate_estimate

# Put an antenna diode beside each partition input and each gate that a partition drives
# The partition's abstract has no antenna values, so the router cannot see the gates inside it, and a long net
# across its edge can break the rule in the layout while check_antennas passes. The diodes are placed at the pins
# and legalized.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "tic_channel" } {
    continue
  }
  set gates {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend gates $iterm
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lappend gates $load
        }
      }
    }
  }
  foreach gate $gates {
    lassign [$gate getAvgXY] found x y
    if { !$found } {
      lassign [[$gate getInst] getLocation] x y
    }
    set diode [odb::dbInst_create $block $diode_master antenna_partition_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$gate getNet]
    incr diodes
  }
}
puts "Partition antenna diodes: $diodes"
connect_supplies
detailed_placement
check_placement -verbose

# Set the routing layers and their adjustments
source $::env(FASTROUTE_TCL)

# Route the clock nets on Metal4 and Metal5
# The sample clock's trunk crosses the die, and its tree was built for Metal5's resistance, about a quarter of
# Metal2's in the platform's values (Routing estimate, section Calibration).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

source $::env(PROJECT_ROOT)/flow/common/route_global.tcl

# Report the broadcast and return trunks' global routes against their bounding boxes
# The trunks are the nets on the partitions' smp_data, smp_marker and cor_data pins.
set trunk_nets {}
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "tic_channel" } {
    continue
  }
  foreach iterm [$partition getITerms] {
    if { [regexp {^(smp_data|smp_marker|cor_data)} [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend trunk_nets [$iterm getNet]
    }
  }
}

# Key the nets by their names without the database's escapes, as the timer and the report write them
set trunk_bounds [dict create]
foreach net [lsort -unique $trunk_nets] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  dict set trunk_bounds [string map {\\ ""} [$net getName]] [expr { ([tcl::mathfunc::max {*}$xs] -
    [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) /
    double([$block getDbUnitsPerMicron]) }]
}
set trunk_file $::env(LEVEL_DIR)/5_1_grt_trunks.csv
report_wire_length -net [dict keys $trunk_bounds] -global_route -file $trunk_file
set routed 0.0
set bounding 0.0
set matched 0
set worst {none 0.0}
set channel [open $trunk_file r]
while { [gets $channel line] >= 0 } {
  if { [llength $line] < 3 || [lindex $line 0] != "grt:" } {
    continue
  }
  set name [string map {\\ ""} [lindex $line 1]]
  if { ![dict exists $trunk_bounds $name] } {
    continue
  }
  set length [lindex $line 2]
  set bound [dict get $trunk_bounds $name]
  set routed [expr { $routed + $length }]
  set bounding [expr { $bounding + $bound }]
  incr matched
  if { $length - $bound > [lindex $worst 1] } {
    set worst [list $name [expr { $length - $bound }]]
  }
}
close $channel
if { $matched == 0 } {
  error "No trunk net read back from $trunk_file"
}
puts [format "Trunk nets: %d, %d with global routes of %.0f um against bounding boxes of %.0f um (%.2f), longest detour %.0f um on %s" \
  [dict size $trunk_bounds] $matched $routed $bounding [expr { $routed / $bounding }] [lindex $worst 1] [lindex $worst 0]]

# Repair slew, capacitance and timing with the global routes
estimate_parasitics -global_routing
puts "Global route, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Slew and capacitance keep 20% in hand, since buffers repaired on global route estimates drove up to 422 fF once
# routed and extracted at sign-off's slow corner (Top back end, section First final top and its sign-off run).
repair_design -slew_margin 20 -cap_margin 20

# Repair setup with the test inputs held low
# As at placement, scan_en's setup against the sample clock is no requirement. The paths of the ADC and output
# ports stay out of the repair (see keep_port_paths).
set held_inputs {}
foreach port [get_ports -quiet $::env(TEST_INPUTS)] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if { $value == "0" || $value == "1" } {
    lappend held_inputs [list $port $value]
  }
}
# The repair keeps 0.3 ns in hand, since even the calibrated estimate reads the worst paths' delay 0.155 ns better
# than extraction on average, and their slack up to 0.464 ns better at single endpoints (Routing estimate, section
# Before and after).
set_case_analysis 0 [get_ports -quiet $::env(TEST_INPUTS)]
keep_port_paths 1

# Keep the single-strength buffer out of the repairs at this stage
# With it, the repair strung up to 32 sg13g2_buf_1 in a row, 4 ns of pure delay, on the bin-sum SRAM's input path,
# which then read -0.596 ns at this stage's gate. remove_buffers, as at placement, stops with a segmentation fault
# once the global routes exist. Without the cell, in a trial at 7 threads, the two passes left 32 chained buffers in
# place of 200, the second pass ended at -0.359 ns, and the gate passed.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Repair setup twice
# The first pass gives up on endpoints whose paths its own buffers changed, and with the calibrated estimate the
# second faces the routed design's misses, not the old estimate's.
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
unset_case_analysis [get_ports -quiet $::env(TEST_INPUTS)]
foreach held $held_inputs {
  set_case_analysis [lindex $held 1] [lindex $held 0]
}

# Repair hold with twice the flow's margin
# Hold reads worse once extracted at the fast corner, with its least capacitance, than on this estimate.
repair_timing -hold -hold_margin [expr { 2 * $::env(HOLD_SLACK_MARGIN) }]
keep_port_paths 0

# Repair antennas with a margin of 20% on the ratios
# Without the margin one net read 200.16 against 200 on Metal3 once routed in detail, and the detailed rounds
# inserted no diode for it (Closure round, section Fifth final top).
set antenna_margin 20
source $::env(PROJECT_ROOT)/flow/common/route_global_finish.tcl

# Stop before detailed routing unless timing is nearly met
# Setup is read in the functional mode, with the test inputs held low, and both at the endpoints that are no ports
# (see worst_internal_slack); hold must be met. With the calibrated estimate the global routes read the routed
# design's setup misses, on average 0.155 ns too well, and the ECO repairs setup again on the extracted routes: in
# release 1.0 it took the routed top from -1.065 ns to +0.022 ns between registers (Routing estimate; Closure round,
# section Fifth final top). The limit lets 0.5 ns through, about half of that once the estimate's error is added.
set setup_limit -0.5
set hold_slack [worst_internal_slack min]
set_case_analysis 0 [get_ports -quiet $::env(TEST_INPUTS)]
set setup_slack [worst_internal_slack max]
unset_case_analysis [get_ports -quiet $::env(TEST_INPUTS)]
foreach held $held_inputs {
  set_case_analysis [lindex $held 1] [lindex $held 0]
}
if { $setup_slack < $setup_limit || $hold_slack < 0.0 } {
  error [format "Timing at global route is not nearly met (setup %.3f ns, hold %.3f ns), see %s" \
    $setup_slack $hold_slack $report]
}

# Stop here when only the outline is being judged
if { [info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY) == "1" } {
  puts "Stopped after global routing"
  exit
}

source $::env(PROJECT_ROOT)/flow/common/route_detailed.tcl

# Keep a failed route apart from the stage's database
# Antenna violations alone pass on to the ECO, which takes every signal wire off and routes again, with its own
# antenna repair and check; only the extracted timing of this routing reaches it.
if { $markers > 0 } {
  write_db $::env(LEVEL_DIR)/5_route_failed.odb
  error "Routing left $markers markers and $antennas antenna violations, see $drc_report"
}
if { $antennas > 0 } {
  puts "Antenna violations left to the ECO: $antennas, see $::env(LEVEL_DIR)/5_2_route_antennas.rpt"
}

save_stage 5_route
