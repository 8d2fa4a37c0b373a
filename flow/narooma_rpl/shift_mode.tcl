# ------------------------------------------------------------------------------
# shift_mode.tcl
# Shift mode scenes for the top's repair
# ------------------------------------------------------------------------------

source flow/common/modes.tcl
add_shift_mode $::env(SDC_SHIFT) [list ss $::env(LIBS_SS) ff $::env(LIBS_FF)]

# Flat timing read the core reset's shift hold 15 ps short where the top
# alone read it 0.4 ps clear (run narooma_rpl route 5), so the flow keeps
# 25 ps more in hand on that input.
set_mode shift
set reset_outside [at_mean_arrival core_clk]
set_input_delay {*}$reset_outside -min -25 [get_ports core_rst_n]
set_mode func
