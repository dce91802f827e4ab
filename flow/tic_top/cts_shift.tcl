# Top hold repair in shift

source $::env(PROJECT_ROOT)/flow/common/load.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/clock_pins.tcl

# Open the tree's database on the shift constraints
# The tree stage repairs on the flow's constraints, which hold test_mode low, so the paths that only shift has,
# where clk_scan clocks both the sample clock's tree and the APB clock's, got no hold repair there. Sign-off read
# up to -0.197 ns on them (Top back end, section Third final top). This session reads scan_shift's own constraints.
set ::clock_tree_built 1
load_stage $::env(LEVEL_DIR)/4_1_cts.odb
estimate_parasitics -placement
puts "Shift, before repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# Repair hold at both corners, keeping the ADC and output ports' paths out
# The margin covers the routed arrivals, which read up to 0.2 ns below the placement's estimate in shift on the
# third final top.
keep_port_paths 1
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
keep_port_paths 0
detailed_placement

# Check the legal placement and connect the new cells' supply pins
check_placement -verbose
check_macros
connect_supplies
check_supplies

# Report the shift timing
estimate_parasitics -placement
set report $::env(LEVEL_DIR)/4_cts_shift_timing.rpt
puts "Shift, after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

save_stage 4_cts
