# Scan clock balance helpers
# The tree stage (cts.tcl) keeps its own copy of scan_tree_means, which it used to place the delay buffers; that copy
# leaves the test mux's gate pins free, and the tree stage reads the constraints again after it. This one sets the
# constraints' values back: without them the first ECO run with it timed clk_scan against clk_smp at every register
# and repaired 13,737 endpoints that no mode has (Top back end, section Second final top).

# Give the mean arrival of clk_scan in shift at the sample clock's registers and at the APB registers, at the slow
# corner, in ns
# Shift is set up as its constraints set it: test_mode high, and the test mux's gates selecting clk_scan.
proc scan_tree_means { } {
  set block [ord::get_db_block]
  set smp_nets [tree_nets [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]]
  set apb_nets [tree_nets [[[$block findInst u_apb_clock_mux/u_mux] findITerm X] getNet]]
  # Keep the values that the constraints give the test pins, and set them back after
  set pins [list [sta::get_port_pin [get_ports test_mode]] [lindex [get_pins u_test_mux/u_gate_a/B] 0] \
    [lindex [get_pins u_test_mux/u_gate_b/B] 0]]
  set held [lmap pin $pins { sta::pin_case_logic_value $pin }]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_pins u_test_mux/u_gate_a/B]
  set_case_analysis 1 [get_pins u_test_mux/u_gate_b/B]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach pin $pins value $held object [list [get_ports test_mode] [get_pins u_test_mux/u_gate_a/B] \
                                          [get_pins u_test_mux/u_gate_b/B]] {
    unset_case_analysis $object
    if { $value == "0" || $value == "1" } {
      set_case_analysis $value $object
    }
  }
  if { ![dict exists $latencies clk_scan] } {
    error "clk_scan reaches no register in shift"
  }
  set times [dict create smp {} apb {}]
  dict for {pin corners} [dict get $latencies clk_scan] {
    if { ![dict exists $corners slow] } {
      continue
    }
    set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if { [lsearch -exact -sorted $smp_nets $net_name] >= 0 } {
      dict lappend times smp [dict get $corners slow]
    } elseif { [lsearch -exact -sorted $apb_nets $net_name] >= 0 } {
      dict lappend times apb [dict get $corners slow]
    }
  }
  set means {}
  foreach group {smp apb} {
    set values [dict get $times $group]
    if { [llength $values] == 0 } {
      error "No $group register takes clk_scan in shift"
    }
    lappend means [sta::time_sta_ui [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
  }
  return $means
}

