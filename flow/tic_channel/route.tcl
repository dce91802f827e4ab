# Partition routing

source $::env(PROJECT_ROOT)/flow/common/load.tcl

# Open the tree's database with the clocks propagated
set ::clock_tree_built 1
load_stage $::env(LEVEL_DIR)/4_cts.odb

# Count the markers in a detailed router's report
proc count_markers { report_file } {
  if { ![file exists $report_file] } {
    error "The router wrote no report $report_file"
  }
  set channel [open $report_file r]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# Set the routing layers and their adjustments
source $::env(FASTROUTE_TCL)

# Route globally, stopping on any overflow
# global_route ends in an error while overflow remains, since -allow_congestion is not given.
set congestion_report $::env(LEVEL_DIR)/5_1_grt_congestion.rpt
pin_access
if { [catch { global_route -congestion_iterations 30 -congestion_report_file $congestion_report -verbose } message] } {
  write_db $::env(LEVEL_DIR)/5_1_grt_failed.odb
  error "Global routing left overflow, see $congestion_report: $message"
}

# Repair slew, capacitance and timing with the global routes
estimate_parasitics -global_routing
puts "Global route, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

# Repair hold with twice the flow's margin
# Extracted at the fast corner with its least capacitance, hold read up to 45 ps below this estimate.
repair_timing -hold -hold_margin [expr { 2 * $::env(HOLD_SLACK_MARGIN) }]

# Legalize the repaired cells and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair antennas with diodes
repair_antennas -iterations 5
check_placement -verbose
global_connect
check_supplies

# Report timing at global route
estimate_parasitics -global_routing
set report $::env(LEVEL_DIR)/5_1_grt_timing.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
save_stage 5_1_grt

# Stop before detailed routing unless timing is nearly met
# Setup reads worse at global route than once extracted, so a small miss is let through; hold must be met. The
# partition of commit bd122ad read -0.060 ns here and +0.496 ns at sign-off (Partition back end).
set setup_limit -0.3
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if { $setup_slack < $setup_limit || $hold_slack < 0.0 } {
  error [format "Timing at global route is not nearly met (setup %.3f ns, hold %.3f ns), see %s" \
    $setup_slack $hold_slack $report]
}

# Route in detail on the global router's layers
set drc_report $::env(LEVEL_DIR)/5_2_route_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_options

# Repair the antennas that remain and route again
# On detailed routes the repair takes one iteration a round.
set rounds 0
while { [check_antennas -report_file $::env(LEVEL_DIR)/5_2_route_antennas.rpt] > 0 && $rounds < 3 } {
  repair_antennas
  check_placement -verbose
  detailed_route {*}$route_options
  incr rounds
}

# Check the routed design
global_connect
check_supplies
set antennas [check_antennas -report_file $::env(LEVEL_DIR)/5_2_route_antennas.rpt]
set markers [count_markers $drc_report]
puts "Router markers: $markers, antenna violations: $antennas"
report_design_area

# Keep a failed route apart from the stage's database
if { $markers > 0 || $antennas > 0 } {
  write_db $::env(LEVEL_DIR)/5_route_failed.odb
  error "Routing left $markers markers and $antennas antenna violations, see $drc_report"
}

save_stage 5_route
