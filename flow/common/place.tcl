# Placement and timing repair

# Set the test inputs to the values of the flow's constraints again
proc restore_test_inputs { held_inputs } {
  unset_case_analysis [get_ports -quiet $::env(TEST_INPUTS)]
  foreach held $held_inputs {
    set_case_analysis [lindex $held 1] [lindex $held 0]
  }
}

# Place globally, driven by timing and routing
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven
save_stage 3_1_global_place

# Drop the placement regions once the cells are placed globally
# With a region kept, the detailed placer failed on a repair buffer beside it and check_placement crashed, so the
# regions only steer global placement.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fanout
# At the top the placer's own repairs strung single-strength buffers along the nets that cross the die (reset,
# scan enable), with slews near the library's 2.5 ns limit. There they are removed and buffered again by gain with
# a slew margin.
estimate_parasitics -placement
set repair_options {}
if { $::env(REPAIR_BUFFER_GAIN) > 0 } {
  remove_buffers
  set repair_options [list -buffer_gain $::env(REPAIR_BUFFER_GAIN) -slew_margin $::env(REPAIR_SLEW_MARGIN)]
}
repair_design {*}$repair_options

# Repair the test inputs' nets too
# repair_design passes over a net that case analysis holds constant, which left scan_en and test_mode unbuffered.
# Lift the case analysis for one more repair.
set held_inputs {}
foreach port [get_ports -quiet $::env(TEST_INPUTS)] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if { $value == "0" || $value == "1" } {
    lappend held_inputs [list $port $value]
  }
}
puts "Test inputs under case analysis: [llength $held_inputs]"
foreach held $held_inputs {
  unset_case_analysis [lindex $held 0]
}
repair_design {*}$repair_options
detailed_placement

# Repair setup at both corners in the functional mode
# The flow's constraints free scan_en so that its net is buffered and the shift paths get their hold repair, but its
# setup against the sample clock's period is no requirement, since shift runs on clk_scan (40 ns). Hold the test
# inputs low while repairing setup, as the functional modes do.
set_case_analysis 0 [get_ports -quiet $::env(TEST_INPUTS)]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement

# Remove chains of repair buffers and repair again
# repair_timing strung up to 25 buffers in a row on one path, 2.4 ns of pure delay. Keep the first of each chain.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match *rebuffer* [$inst getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]] } {
      lappend chained [$inst getName]
    }
  }
}
puts "Chained repair buffers: [llength $chained]"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
  detailed_placement
}
restore_test_inputs $held_inputs
optimize_mirroring

# Check the legal placement and connect the new cells' supply pins
check_placement -verbose
check_macros
connect_supplies
check_supplies

# Report timing and area
estimate_parasitics -placement
set report $::env(LEVEL_DIR)/3_place_timing.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Report the functional mode's slack, with the test inputs held low
set report $::env(LEVEL_DIR)/3_place_functional.rpt
set_case_analysis 0 [get_ports -quiet $::env(TEST_INPUTS)]
puts "Functional mode"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
restore_test_inputs $held_inputs

# Report the electrical limits on the test inputs' nets
unset_case_analysis [get_ports -quiet $::env(TEST_INPUTS)]
report_check_types -max_slew -max_capacitance -violators > $::env(LEVEL_DIR)/3_place_test_inputs.rpt
restore_test_inputs $held_inputs
