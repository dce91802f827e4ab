# Netlist for the scan shift simulation

read_db $::env(SCAN_SIM_DB)
set block [ord::get_db_block]

# Drop the filler cells, which carry no logic
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "Dropped $fillers filler cells from [$block getName]"

write_verilog $::env(SCAN_SIM_NETLIST)
puts "Wrote $::env(SCAN_SIM_NETLIST)"
