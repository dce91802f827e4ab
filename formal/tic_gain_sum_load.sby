# Gain sum load before use

[tasks]
prove
cover

# Reach 36 steps in the base case, past the shortest way to UPDATE_WRITE with the counter free (31 steps), so that a
# missing load ends in a counterexample and not only in a failed induction
[options]
prove: mode prove
prove: depth 36
cover: mode cover
cover: depth 36

[engines]
smtbmc yices

[script]
# Read the SRAM wrappers as black boxes, since the kit's macros have no RTL
read_verilog -sv -lib tic_sram_1p_256x64.sv tic_sram_1p_256x48.sv tic_sram_1p_256x32.sv
read_slang tic_pkg.sv tic_estimator.sv tic_cordic.sv tic_solver.sv tic_multiplier.sv tic_divider.sv tic_delay_table.sv tic_gain_sum_load.sv --top tic_estimator

# Free the SRAMs' read data and the sequence's counter
# A free value only adds behaviour, so a proof holds for the macros and the real counter as well. The counter is
# freed so that the update states lie within the base case.
cutpoint -blackbox
cutpoint w:counter

# Drop the estimator's outputs, so that only the checks' cone stays in the model
delete -port tic_estimator/o:*
prep -top tic_estimator

[files]
../rtl/tic_pkg.sv
../rtl/tic_estimator.sv
../rtl/tic_sram_1p_256x64.sv
../rtl/tic_sram_1p_256x48.sv
../rtl/tic_sram_1p_256x32.sv
../rtl/tic_cordic.sv
../rtl/tic_solver.sv
../rtl/tic_multiplier.sv
../rtl/tic_divider.sv
../rtl/tic_delay_table.sv
tic_gain_sum_load.sv
