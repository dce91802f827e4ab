# Partition constraints, scan shift

# Test pins
# Hold test_mode high, which opens every clock gate for shift. scan_en stays free and is timed below.
set_case_analysis 1 [get_ports test_mode]

# Shift clock
# The top passes clk_scan to the partition's clk_smp pin in shift.
set sample_period 40.0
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

# Scan enable
# scan_en comes from the top's scan_en pin, which takes 18 ns outside, and fans out across the whole die before
# it reaches the partition. Sixty percent of the period at the partition pin leaves the top 6 ns for that tree.
set enable_input [get_ports scan_en]
set_input_delay {*}$sample_outside -max [expr {0.6 * $sample_period}] $enable_input
set_input_delay {*}$sample_outside -min 0.0 $enable_input
