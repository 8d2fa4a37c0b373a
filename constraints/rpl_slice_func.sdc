# ------------------------------------------------------------------------------
# rpl_slice_func.sdc
# Slice constraints, functional mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 901 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/rpl_slice_common.sdc

# The classifier's input load in functional mode; the tester loads every port
# alike in shift mode.
set_load 4 $ingress_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Skew between the levels. The top's tree reaches the slice registers 10 to
# 54 ps after the mean of its own at SS and up to 38 ps at FF (run narooma_rpl
# route 3, global route stage). The slice takes that skew at its own ports:
# outputs are due 55 ps sooner than the splits below give, and hold is met for
# inputs that change 30 ps before the slice's mean, since a top port feeds the
# slice through one buffer of about 10 ps at FF. A wider hold window costs the
# ingress paths setup slack at SS, where the hold cells are slow.

# ------------------------------------------------------------------------------
# core_clk: ingress from the classifier
# ------------------------------------------------------------------------------

# 390 ps = 360 ps at the top's west ports + 25 ps port buffer + 5 ps of 6 um wire
set_input_delay  {*}$core_outside -max 390 $ingress_inputs
set_input_delay  {*}$core_outside -min -30 $ingress_inputs
set_output_delay {*}$core_outside -max 445 $ingress_outputs
set_output_delay {*}$core_outside -min 0   $ingress_outputs

# ------------------------------------------------------------------------------
# core_clk: egress to host DMA
# ------------------------------------------------------------------------------

# 435 ps = 405 ps at the top's east ports + 25 ps port buffer + 5 ps of 6 um wire
set_output_delay {*}$core_outside -max 490 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs
set_input_delay  {*}$core_outside -max 435 $egress_inputs
set_input_delay  {*}$core_outside -min -30 $egress_inputs

# ------------------------------------------------------------------------------
# core_clk: band interface (occupancy, weights, configuration)
# ------------------------------------------------------------------------------

# 874 ps after uncertainty, split at the slice pin: 400 ps to the channel
# register in the top (clock-to-output or setup, 12 um channel wire, a buffer)
# and 474 ps to the slice (wire to the edge register and a few gates).
set_input_delay  {*}$core_outside -max 400 $band_inputs
set_input_delay  {*}$core_outside -min -30 $band_inputs
set_output_delay {*}$core_outside -max 455 $band_outputs
set_output_delay {*}$core_outside -min 0   $band_outputs

# ------------------------------------------------------------------------------
# core_clk: reset and test
# ------------------------------------------------------------------------------

# Same split as the band: the reset leaves a register of the top's reset chain,
# and the scan ports meet the top's channel logic on the south edge.
set_input_delay  {*}$core_outside -max 400 $control_inputs
set_input_delay  {*}$core_outside -min -30 $control_inputs
set_output_delay {*}$core_outside -max 455 $control_outputs
set_output_delay {*}$core_outside -min 0   $control_outputs
