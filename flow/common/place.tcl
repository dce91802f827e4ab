# Placement and timing repair

# Place globally, driven by timing and routing
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven
save_stage 3_1_global_place

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair the test inputs' nets too
# repair_design passes over a net that case analysis holds constant, which left scan_en and test_mode unbuffered.
# Lift the case analysis for one more repair and set it again.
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
repair_design
foreach held $held_inputs {
  set_case_analysis [lindex $held 1] [lindex $held 0]
}
detailed_placement

# Repair setup at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement
optimize_mirroring

# Check the legal placement
check_placement -verbose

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

# Report the electrical limits on the test inputs' nets
foreach port [get_ports -quiet $::env(TEST_INPUTS)] {
  unset_case_analysis $port
}
report_check_types -max_slew -max_capacitance -violators > $::env(LEVEL_DIR)/3_place_test_inputs.rpt
foreach held $held_inputs {
  set_case_analysis [lindex $held 1] [lindex $held 0]
}
