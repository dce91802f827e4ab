# Solver product range

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 48

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang tic_solver.sv tic_multiplier.sv tic_divider.sv tic_solver_range.sv --top tic_solver_range
# Leave the multiplier's and divider's results free, since no operand bound depends on them
cutpoint w:u_solver.product w:u_solver.multiply_done w:u_solver.quotient w:u_solver.divide_done
prep -top tic_solver_range

[files]
../rtl/tic_solver.sv
../rtl/tic_multiplier.sv
../rtl/tic_divider.sv
tic_solver_range.sv
