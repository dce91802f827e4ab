# Partition clock tree

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(LEVEL_DIR)/3_place.odb
source $::env(PROJECT_ROOT)/flow/tic_channel/clock_arrivals.tcl

# Buffer the data ports
# Each port that switches gets a buffer of its own, so that the top sees one known load and drive at every pin.
# The placed database still has its port registers and hold buffers straight on the pins.
buffer_ports -inputs -outputs
detailed_placement

# Clone the tree's inverters to their registers
repair_clock_inverters

# Build the tree from the clock pin
# The library's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most and the trunk gets a
# buffer every 100 um.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets
report_cts

# Legalize the tree's buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the clocks propagated
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at both corners with a margin
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# Check the legal placement and connect the new cells' supply pins
check_placement -verbose
check_macros
global_connect
check_supplies

# Report timing and the tree
estimate_parasitics -placement
set report [open $::env(LEVEL_DIR)/4_cts_clock.rpt w]
report_clock_arrivals $report
close $report
report_clock_latency -include_internal_latency -digits 3 >> $::env(LEVEL_DIR)/4_cts_clock.rpt
report_clock_skew -setup -include_internal_latency -digits 3 >> $::env(LEVEL_DIR)/4_cts_clock.rpt
report_clock_skew -hold -include_internal_latency -digits 3 >> $::env(LEVEL_DIR)/4_cts_clock.rpt
report_clock_skew -setup -include_internal_latency -digits 3

set report $::env(LEVEL_DIR)/4_cts_timing.rpt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 4_cts
