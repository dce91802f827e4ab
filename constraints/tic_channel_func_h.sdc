# Partition constraints, mode H

# Test pins
# Hold functional operation: test_mode low keeps the clock gates under their enables, and scan_en low selects
# every flop's functional input. The session that writes the timing views (timing_model set to 1) leaves scan_en
# free, so that the views keep its arcs for the top's shift mode.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::timing_model] || !$::timing_model} {
  set_case_analysis 0 [get_ports scan_en]
}

# Band H
set sample_period 8.403
set setup_uncertainty 0.25

# Shared part
# The flow reads a copy of this file from its own results folder, so the shared part is found from PROJECT_ROOT
# where the flow sets it.
if {[info exists ::env(PROJECT_ROOT)]} {
  set constraints_dir [file join $::env(PROJECT_ROOT) constraints]
} else {
  set constraints_dir [file dirname [info script]]
}
source [file join $constraints_dir tic_channel_common.sdc]
