# ------------------------------------------------------------------------------
# narooma_rpl_func_cut_period.sdc
# Functional constraints with the core period cut to 450 ps
# ------------------------------------------------------------------------------

source constraints/narooma_rpl_func.sdc

# The added setup uncertainty takes 451 ps off every core_clk setup check.
set_clock_uncertainty -setup 478 [get_clocks core_clk]
