# Partition constraints shared by all modes

# Read before the clock tree too
# The flow reads this file before clock tree synthesis and again after it, with clock_tree_built set to 1.
# Only then are the clocks propagated and the port budgets taken from the mean clock arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {![info exists ::timing_model]} {
  set ::timing_model 0
}
source /opt/signoff/sdc.tcl

# Sample clock
create_clock -name clk_smp -period $sample_period [get_ports clk_smp]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
# A timing model counts a driver on the clock pin into every arc, so the session that writes the partition's timing
# views sets timing_model to 1 and leaves that driver out. The top's own tree drives the pin.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
if {!$::timing_model} {
  set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk_smp]
}
set_load 0.020 [all_outputs]

# Port budgets
# Every partition port meets a top register one clk_smp cycle away: the broadcast from the top's retime registers,
# the return to its output registers, the estimator's command and result registers, and the reset synchronizer.
# Each trip is split at the partition pin. For data the top gets half the period for its register, wire and buffers
# across the die, and the partition the other half, less uncertainty and setup, from its pin to its port register.
set half_period [expr {0.5 * $sample_period}]
set sample_outside [at_mean_arrival clk_smp]

# Sample broadcast
set broadcast_inputs [get_ports {smp_data* smp_marker}]
set_input_delay {*}$sample_outside -max $half_period $broadcast_inputs
set_input_delay {*}$sample_outside -min 0.0 $broadcast_inputs

# Configuration and commands
# chan_id is tied at the top, and is timed like the configuration it selects.
set config_inputs [get_ports {chan_id* cfg_*}]
set_input_delay {*}$sample_outside -max $half_period $config_inputs
set_input_delay {*}$sample_outside -min 0.0 $config_inputs

# Corrected sample
set sample_outputs [get_ports {cor_data* cor_marker}]
set_output_delay {*}$sample_outside -max $half_period $sample_outputs
set_output_delay {*}$sample_outside -min 0.0 $sample_outputs

# Sweep results and status
set result_outputs [get_ports bin_*]
set_output_delay {*}$sample_outside -max $half_period $result_outputs
set_output_delay {*}$sample_outside -min 0.0 $result_outputs

# Reset
# rst_smp_n is released on a clk_smp edge by the top's synchronizer, so it is timed as a synchronous input. Its
# tree inside the partition reaches every flop, so the top gets 40% of the period for its trunk and the partition
# the other 60%.
set reset_input [get_ports rst_smp_n]
set_input_delay {*}$sample_outside -max [expr {0.4 * $sample_period}] $reset_input
set_input_delay {*}$sample_outside -min 0.0 $reset_input

# Scan chains
# The chains run straight between the partition and the top's scan pins, which take 18 ns of the 40 ns shift
# cycle outside. In shift, half the period at the partition pin leaves the top 2 ns for its wire.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$sample_outside -max $half_period $scan_inputs
set_input_delay {*}$sample_outside -min 0.0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$sample_outside -max $half_period $scan_outputs
set_output_delay {*}$sample_outside -min 0.0 $scan_outputs
