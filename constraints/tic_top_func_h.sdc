# Top constraints, mode H

# Band H
set band_clock clk_adc_h
set band_gate_h 1
set band_gate_l 0
set setup_uncertainty 0.25
set adc_input_max 3.4
set out_output_max 4.2

# Shared part
# The flow reads a copy of this file from its own results folder, so the shared part is found from PROJECT_ROOT
# where the flow sets it.
if {[info exists ::env(PROJECT_ROOT)]} {
  set constraints_dir [file join $::env(PROJECT_ROOT) constraints]
} else {
  set constraints_dir [file dirname [info script]]
}
source [file join $constraints_dir tic_top_func.sdc]
