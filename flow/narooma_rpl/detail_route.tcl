# ------------------------------------------------------------------------------
# detail_route.tcl
# Top level detailed routing of signals and clocks
# ------------------------------------------------------------------------------

source flow/narooma_rpl/corners.tcl
source flow/narooma_rpl/settings.tcl

read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports_dir/6_route_drc.rpt -verbose 1

source flow/common/checkpoint.tcl
