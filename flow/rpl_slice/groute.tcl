# ------------------------------------------------------------------------------
# groute.tcl
# Slice global route and repair on its wires
# ------------------------------------------------------------------------------

source flow/common/open_corners.tcl
source flow/common/corner_report.tcl

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

global_route -congestion_report_file $::env(REPORTS)/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $::env(REPORTS)/8_groute_first.rpt "global route, before repair"

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

# Under case analysis the scan enable net is constant, and repair leaves it as
# it is, while sign-off still holds it to the slew limit. It is released for
# the design repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap

# Moved and new cells get their routes again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS)/8_congestion.rpt

estimate_parasitics -global_routing
report_corners $::env(REPORTS)/8_groute.rpt "global route, repaired"

source flow/common/checkpoint.tcl
