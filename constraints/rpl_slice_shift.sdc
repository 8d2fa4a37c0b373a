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
# core_clk: functional ports
# ------------------------------------------------------------------------------

# Budget set 2 (specification, section 7.2.1), set 1 at the end of its line.
# 4300 ps = 4000 ps tester budget at the top's ports + 300 ps for the top's port
# buffer and up to 450 um of wire across the stack to an outer slice. Hold is
# as in functional mode.
set shift_inputs  [concat $ingress_inputs $egress_inputs $band_inputs $reset_inputs]
set_input_delay  {*}$core_outside -max 4300 $shift_inputs
set_input_delay  {*}$core_outside -min -30  [concat $egress_inputs $band_inputs $reset_inputs]
set_input_delay  {*}$core_outside -min -48  $ingress_inputs  ;# set 1: -30
set_output_delay {*}$core_outside -max 4300 [concat $ingress_outputs $egress_outputs $band_outputs]
set_output_delay {*}$core_outside -min -29  $ingress_outputs ;# set 1: 0
set_output_delay {*}$core_outside -min -10  $egress_outputs  ;# set 1: 0
set_output_delay {*}$core_outside -min -38  $band_outputs    ;# set 1: 0

# ------------------------------------------------------------------------------
# core_clk: scan
# ------------------------------------------------------------------------------

# The scan nets run from each slice to the top's scan ports at the west end of
# the band through up to 433 ps of buffers and 87 ps of wire.
set_input_delay  {*}$core_outside -max 4561 $scan_inputs     ;# set 1: 4300
set_input_delay  {*}$core_outside -min -30  $scan_inputs
set_output_delay {*}$core_outside -max 4598 $scan_outputs    ;# set 1: 4300
set_output_delay {*}$core_outside -min 0    $scan_outputs
