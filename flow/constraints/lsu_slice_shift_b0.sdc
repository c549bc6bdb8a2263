source flow/constraints/lsu_slice_shift.sdc

# B0 rules
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 90 [current_design]
