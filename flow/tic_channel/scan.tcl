# Partition scan

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(LEVEL_DIR)/2_1_floorplan.odb

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

save_stage 2_2_scan
