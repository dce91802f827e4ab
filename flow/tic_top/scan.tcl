# Top scan

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(LEVEL_DIR)/2_1_floorplan.odb

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Join each partition's chains to their own top ports
set channel_chains $::env(CHANNEL_CHAINS)
for { set lane 0 } { $lane < 4 } { incr lane } {
  set partition [$block findInst u_channel$lane]
  for { set chain 0 } { $chain < $channel_chains } { incr chain } {
    set port_index [expr { $::env(SCAN_CHAINS) + $lane * $channel_chains + $chain }]
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    set partition_in [$partition findITerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in_$port_index"]
      $scan_in connect $in_net
    }
    if { [$partition_in getNet] != $in_net } {
      $partition_in disconnect
      $partition_in connect $in_net
    }
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    connect_output_port $scan_out [output_net [$partition findITerm "scan_out\[$chain\]"]]
    puts "Chain $port_index: partition u_channel$lane chain $chain"
  }
}

save_stage 2_2_scan
