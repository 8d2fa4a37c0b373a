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

# Budget set 2 (specification, section 7.2.1). Each value is set 1 moved by the
# rule from the flat run of both routed levels (run record narooma_rpl flat 1),
# and set 1 stands at the end of its line. Set 1 already held the skew between
# the levels: outputs due 55 ps sooner and inputs that change 30 ps early.

# ------------------------------------------------------------------------------
# core_clk: ingress from the classifier
# ------------------------------------------------------------------------------

# 360 ps at the top's west ports, the port buffer and 6 um of wire, and the
# flat launch reference up to 37 ps after the slice's mean.
set_input_delay  {*}$core_outside -max 412 $ingress_inputs   ;# set 1: 390
set_input_delay  {*}$core_outside -min -48 $ingress_inputs   ;# set 1: -30
set_output_delay {*}$core_outside -max 445 $ingress_outputs
set_output_delay {*}$core_outside -min -29 $ingress_outputs  ;# set 1: 0

# ------------------------------------------------------------------------------
# core_clk: egress to host DMA
# ------------------------------------------------------------------------------

# 405 ps at the top's east ports, the port buffer and 6 um of wire
set_output_delay {*}$core_outside -max 490 $egress_outputs
set_output_delay {*}$core_outside -min -10 $egress_outputs   ;# set 1: 0
set_input_delay  {*}$core_outside -max 448 $egress_inputs    ;# set 1: 435
set_input_delay  {*}$core_outside -min -30 $egress_inputs

# ------------------------------------------------------------------------------
# core_clk: band interface (occupancy, weights, configuration)
# ------------------------------------------------------------------------------

# 874 ps after uncertainty, split at the slice pin between the channel
# register's side in the top (clock-to-output or setup, 12 um channel wire, a
# buffer) and the slice's edge register. The channel registers capture up to
# 40 ps after the slice's mean, so the band outputs hold for that long.
set_input_delay  {*}$core_outside -max 400 $band_inputs
set_input_delay  {*}$core_outside -min -30 $band_inputs
set_output_delay {*}$core_outside -max 459 $band_outputs     ;# set 1: 455
set_output_delay {*}$core_outside -min -38 $band_outputs     ;# set 1: 0

# ------------------------------------------------------------------------------
# core_clk: reset
# ------------------------------------------------------------------------------

# The reset leaves a register of the top's reset chain, split as the band.
set_input_delay  {*}$core_outside -max 400 $reset_inputs
set_input_delay  {*}$core_outside -min -30 $reset_inputs

# ------------------------------------------------------------------------------
# core_clk: scan
# ------------------------------------------------------------------------------

# The scan ports carry no data while scan_en is low. The top holds its scan
# ports at the mean in this mode, and the rest of the cycle outside the slice
# is the top's route of up to 520 ps to the west end of the band.
set_input_delay  {*}$core_outside -max 470 $scan_inputs      ;# set 1: 400
set_input_delay  {*}$core_outside -min -30 $scan_inputs
set_output_delay {*}$core_outside -max 507 $scan_outputs     ;# set 1: 455
set_output_delay {*}$core_outside -min 0   $scan_outputs
