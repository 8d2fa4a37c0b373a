# ------------------------------------------------------------------------------
# rpl_slice_shift.sdc
# Slice constraints, scan shift mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/rpl_slice_common.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# core_clk: every port
# ------------------------------------------------------------------------------

# 4300 ps = 4000 ps tester budget at the top's ports + 300 ps for the top's port
# buffer and up to 450 um of wire across the stack to an outer slice
set shift_inputs  [concat $ingress_inputs $egress_inputs $band_inputs $control_inputs]
set shift_outputs [concat $ingress_outputs $egress_outputs $band_outputs $control_outputs]
set_input_delay  {*}$core_outside -max 4300 $shift_inputs
# Hold at the inputs allows for the top's clock skew, as in functional mode.
set_input_delay  {*}$core_outside -min -30  $shift_inputs
set_output_delay {*}$core_outside -max 4300 $shift_outputs
set_output_delay {*}$core_outside -min 0    $shift_outputs
