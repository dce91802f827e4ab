# Top power grid

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(LEVEL_DIR)/2_2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the cell, SRAM and partition supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the gaps beside the partitions, west edge to east edge
set core [$block getCoreArea]
set partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tic_channel" } {
    lappend partition_boxes [list [expr { [[$inst getBBox] xMin] / double($dbu) }] [expr { [[$inst getBBox] xMax] / double($dbu) }]]
  }
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
set gap_centers {}
set west [expr { [$core xMin] / double($dbu) }]
foreach box $partition_boxes {
  lappend gap_centers [expr { ($west + [lindex $box 0]) / 2.0 }]
  set west [lindex $box 1]
}
lappend gap_centers [expr { ($west + [$core xMax] / double($dbu)) / 2.0 }]
set partition_pitch [expr { ([lindex $gap_centers end] - [lindex $gap_centers 0]) / ([llength $gap_centers] - 1) }]

# Set the TopMetal1 pitch so that straps run down every gap
# The partitions cover the south of the die with TopMetal1 obstructions, so the top's own TopMetal1 straps there
# stand only in the channels and the edge strips. An odd number of half pitches from one gap to the next puts
# VSS and VDD in alternate gaps, so each net's strip grid joins the TopMetal2 straps over the partitions. Without
# that join the north strip's VDD grid was an island, reached from no partition, and check_power_grid failed.
set half_pitches [expr { 2 * int(round($partition_pitch / 75.6)) + 1 }]
if { abs(2.0 * $partition_pitch / ($half_pitches - 2) - 75.6) < abs(2.0 * $partition_pitch / $half_pitches - 75.6) } {
  set half_pitches [expr { $half_pitches - 2 }]
}
set strap_pitch [expr { round(2.0 * $partition_pitch / $half_pitches * 200.0) / 200.0 }]
set strap_offset [expr { round(([lindex $gap_centers 0] - [$core xMin] / double($dbu)) * 200.0) / 200.0 }]
puts [format "Partition pitch %.2f um, TopMetal1 strap pitch %.3f um (%d half pitches), offset %.3f um" \
  $partition_pitch $strap_pitch $half_pitches $strap_offset]

# Build the top's own grid with TopMetal2 straps over the whole die as the supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -macro -name partition_grid -cells tic_channel -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] != "tic_channel" } {
    lappend sram_masters [$master getName]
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
