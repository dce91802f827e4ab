# Top constraints for the flow

# Shared part
# The flow reads a copy of this file from its own results folder, so the mode files are found from PROJECT_ROOT
# where the flow sets it.
if {[info exists ::env(PROJECT_ROOT)]} {
  set constraints_dir [file join $::env(PROJECT_ROOT) constraints]
} else {
  set constraints_dir [file dirname [info script]]
}
set ::scan_ports_timed 1
source [file join $constraints_dir tic_top_func_h.sdc]

# Reset pins
# The flow's constraint check wants a delay on every input. Give the reset pins one at the clock edge, beside the
# set_max_delay that bounds them.
set_input_delay -clock clk_smp 0.0 [get_ports {rst_smp_n rst_apb_n}]

# Scan enable
# The flow closes mode H, the tightest, and shift along with it. Free scan_en and time it like a data input, so that
# its tree is built and the shift paths get their hold repair. The sign-off modes hold it low outside shift.
unset_case_analysis [get_ports scan_en]
set enable_outside [at_mean_arrival clk_smp]
set_input_delay {*}$enable_outside -max [expr {0.5 * 8.403}] [get_ports scan_en]
set_input_delay {*}$enable_outside -min 0.0 [get_ports scan_en]
# The APB registers run on clk_apb outside shift, and only the sample clock relation means anything to the flow.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_apb]
