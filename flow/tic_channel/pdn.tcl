# Partition power grid

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(LEVEL_DIR)/2_2_scan.odb

# Connect the cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid with TopMetal1 as the supply pins
# Join the followpins to TopMetal1 by via stacks. Metal5 straps stay over the SRAMs, since
# Metal5 runs parallel to the followpins and a strap there cut the stacks of the rails beside it.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# Use a 20 um pitch so that straps of both nets land on the short periphery pins.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name sram_grid -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin and net is connected
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
