# Top clock tree

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(LEVEL_DIR)/3_place.odb
source $::env(PROJECT_ROOT)/flow/tic_channel/clock_arrivals.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/clock_pins.tcl

set block [ord::get_db_block]

# Buffer the data ports
buffer_ports -inputs -outputs
detailed_placement

# Clone the tree's inverters to their registers
repair_clock_inverters

# Strengthen the clock muxes and keep them together beside the ADC clock pins
# Placement left the test mux's OR gate in the middle of the strip, 2.1 mm from its AND gate at the west end, and
# the single-drive gates drove that wire and the tree's root. The falling edge, which the capture registers take,
# then spent 2.2 ns in the muxes at the slow corner, and the capture registers' hold against the ADC word missed
# by 0.81 ns in func_h (runs/top_backend.rst, section The clock muxes). The gates are swapped for their
# double-drive variants (same function and pins), the buffers that repair put between them are removed, and the
# tree starts at the west end.
set mux_gates {
  u_band_mux/u_gate_a sg13g2_and2_2 u_band_mux/u_gate_b sg13g2_and2_2 u_band_mux/u_combine sg13g2_or2_2
  u_test_mux/u_gate_a sg13g2_and2_2 u_test_mux/u_gate_b sg13g2_and2_2 u_test_mux/u_combine sg13g2_or2_2
}
set mux_buffers {}
foreach {name master_name} $mux_gates {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "No clock mux gate $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if { [$load isInputSignal] && [string match sg13g2_buf_* [[$load_inst getMaster] getName]] &&
           ![regexp {(^|/)u_[^/]*$} [$load_inst getName]] } {
        lappend mux_buffers [$load_inst getName]
      }
    }
  }
}
puts "Buffers between the clock mux gates: $mux_buffers"
if { [llength $mux_buffers] > 0 } {
  remove_buffers {*}$mux_buffers
}
foreach {name master_name} $mux_gates {
  set inst [$block findInst $name]
  if { ![$inst swapMaster [[ord::get_db] findMaster $master_name]] } {
    error "Could not make $name a $master_name"
  }
}
lassign [[$block findInst u_test_mux/u_gate_a] getLocation] mux_x mux_y
[$block findInst u_test_mux/u_combine] setLocation [expr { $mux_x + 5000 }] $mux_y
detailed_placement

# Take the SRAM clock pins and the forwarded clock's buffer off the sample clock
# The tree builder would put the SRAMs on the partitions' macro tree, clocked well before the top's registers, and
# the forwarded clock's buffer on the root. They join the register tree once it is built.
set clock_net [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]
set detached {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { ([$master isBlock] && [$master getName] != "tic_channel") || [$inst getName] == "u_output/u_clock_out" } {
    lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $detached {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  [$inst findITerm $pin_name] disconnect
  $inst setDoNotTouch $kept
}
puts "Detached from [$clock_net getName]: [llength $detached] pins"

# Build the trees of the sample clock and the APB clock
# The tree of the sample clock starts at the test mux output, and its trunk runs on Metal4 and Metal5 (see the
# routing stage), so its wires are estimated on Metal5 and buffered up to 1200 um apart. The source nets ahead of
# the clock muxes get no tree, since they reach only the muxes' own gates and flops, and the tree builder's delay
# buffers there added 0.6 ns to the sample clock. The library's fanout limit of 8 binds the tree too.
set_wire_rc -clock -layer Metal5
set clock_net [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]
set tree_nets [list [$clock_net getName] apb_clock]
foreach name $tree_nets {
  if { [$block findNet $name] == "NULL" } {
    error "No clock net $name"
  }
}
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -clk_nets $tree_nets \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 1200 \
  -repair_clock_nets
report_cts

# Hang the SRAM clock pins and the forwarded clock's buffer on the register tree
# Each gets a buffer of its own beside the nearest leaf of the register tree, on that leaf's input net, so that it
# is clocked with the registers around it. The forwarded clock's buffer sits among the output registers.
set clock_net [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]
set leaves [tree_leaves $clock_net]
puts "Leaves of [$clock_net getName]: [llength $leaves]"
foreach pin $detached {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  hang_on_leaf $inst $pin_name [nearest_leaf $leaves $inst $pin_name]
}

# Delay the register tree to the partitions' registers
# The partitions' clock pins take the sample clock on the tree builder's macro tree, and their own tree adds the
# clock tree path of the partition's view. With a list of nets the tree builder does not balance the register tree
# against that, so buffers go in at the top of the register tree, one at a time, until the registers' mean
# arrival at the slow corner reaches the partitions' mean. The falling-edge capture registers must stay inside
# their capture window (0.5 to 4.5 ns from the ADC clock pin), so the buffers stop once those come within 0.3 ns
# of its end.
set capture_limit 4.2
set clock_net [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]
set register_tops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
       ![reaches_partition [[$inst findITerm X] getNet]] } {
    lappend register_tops $inst
  }
}
if { [llength $register_tops] != 1 } {
  error "Expected one register tree below [$clock_net getName], found [llength $register_tops]"
}
set register_top [lindex $register_tops 0]
set delays 0
while { 1 } {
  estimate_parasitics -placement
  set ranges [dict get [sample_clock_groups] slow]
  lassign [group_span [dict get $ranges registers]] least mean most
  lassign [group_span [dict get $ranges partitions]] partition_least partition_mean partition_most
  lassign [group_span [dict get $ranges falling_registers]] falling_least falling_mean falling_most
  puts [format "Register tree delays %d: registers %.3f (mean %.3f), partitions %.3f to %.3f (mean %.3f), capture %.3f ns" \
    $delays $most $mean $partition_least $partition_most $partition_mean $falling_most]
  if { $mean >= $partition_mean - 0.05 || $falling_most >= $capture_limit || $delays >= 12 } {
    break
  }
  incr delays
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$register_top getName]/A] \
    -buffer_name clkbuf_delay_$delays -net_name clknet_delay_$delays
  set register_top [[[[$register_top findITerm A] getNet] getFirstOutput] getInst]
}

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

# Repair setup in the functional mode, then hold at both corners with a margin
# As at placement, the test inputs are held low while setup is repaired, since scan_en's setup against the
# sample clock is no requirement. The paths of the ADC and output ports are kept out of the repair (see
# keep_port_paths).
set held_inputs {}
foreach port [get_ports -quiet $::env(TEST_INPUTS)] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if { $value == "0" || $value == "1" } {
    lappend held_inputs [list $port $value]
  }
}
set_case_analysis 0 [get_ports -quiet $::env(TEST_INPUTS)]
keep_port_paths 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports -quiet $::env(TEST_INPUTS)]
foreach held $held_inputs {
  set_case_analysis [lindex $held 1] [lindex $held 0]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
keep_port_paths 0
detailed_placement

# Check the legal placement and connect the new cells' supply pins
check_placement -verbose
check_macros
connect_supplies
check_supplies

# Report timing and the tree
estimate_parasitics -placement
set report [open $::env(LEVEL_DIR)/4_cts_clock.rpt w]
report_clock_arrivals $report
report_sample_clock $report
close $report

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
