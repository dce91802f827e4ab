# Partition views

source $::env(PROJECT_ROOT)/flow/common/load.tcl

# Read the constraints as a timing model session
# The constraints then leave out the clock pin's driving cell, which a timing model counts into every arc, and
# keep scan_en free, so that the views carry its arcs for the top's shift mode.
set ::timing_model 1
load_stage $::env(LEVEL_DIR)/3_place.odb
estimate_parasitics -placement

# Write the timing view of the one corner loaded
set corner $::env(CORNERS)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_timing_model -library_name tic_channel_$corner -cell_name tic_channel \
  $views_dir/tic_channel_$corner.lib

# Write the abstract once, with the slow view
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/tic_channel.lef
}
