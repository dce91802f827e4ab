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
close $report
