# Scan clock balance helpers
# The tree stage (cts.tcl) keeps its own copy of scan_tree_means, which it used to place the delay buffers.

# Give the mean arrival of clk_scan in shift at the sample clock's registers and at the APB registers, at the slow
# corner, in ns
# Shift is set up as its constraints set it: test_mode high, and the test mux's gates selecting clk_scan.
proc scan_tree_means { } {
  set block [ord::get_db_block]
  set smp_nets [tree_nets [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]]
  set apb_nets [tree_nets [[[$block findInst u_apb_clock_mux/u_mux] findITerm X] getNet]]
  set test_port [get_ports test_mode]
  set held [sta::pin_case_logic_value [sta::get_port_pin $test_port]]
  set_case_analysis 1 $test_port
  set_case_analysis 0 [get_pins u_test_mux/u_gate_a/B]
  set_case_analysis 1 [get_pins u_test_mux/u_gate_b/B]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  unset_case_analysis [get_pins u_test_mux/u_gate_a/B]
  unset_case_analysis [get_pins u_test_mux/u_gate_b/B]
  unset_case_analysis $test_port
  if { $held == "0" || $held == "1" } {
    set_case_analysis $held $test_port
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

