# Partition views

source $::env(PROJECT_ROOT)/flow/common/load.tcl

# Read the constraints as a timing model session with the clocks propagated
# The constraints then leave out the clock pin's driving cell, which a timing model counts into every arc, and
# keep scan_en free, so that the views carry its arcs for the top's shift mode.
set ::timing_model 1
set ::clock_tree_built 1
load_stage $::env(LEVEL_DIR)/6_final.odb

# Read the extracted parasitics, with the corner's capacitance as sign-off reads it
# The session loads one corner, since with several the fast view takes the slow corner's clock to output delay.
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "The views are written with one corner loaded, not $corner"
}
read_corner_parasitics $::env(LEVEL_DIR)/6_final.spef $corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing view of the one corner loaded
write_timing_model -library_name tic_channel_$corner -cell_name tic_channel \
  $::env(LEVEL_DIR)/tic_channel_$corner.lib

# Write the abstract once, with the slow view
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/tic_channel.lef
}
