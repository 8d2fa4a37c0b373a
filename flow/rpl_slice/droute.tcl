# ------------------------------------------------------------------------------
# droute.tcl
# Slice detailed route on M1 to M6
# ------------------------------------------------------------------------------

source flow/common/open_corners.tcl
source $::env(PNR_HOOKS)

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(ROUTE_TOP_LAYER) \
    -output_drc $::env(REPORTS)/9_route_drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1

# A further call goes on from the wires of the last one. The buses over the
# central macro pair left markers after the first call on the crowded M6.
set violations [router_markers $::env(REPORTS)/9_route_check.rpt]
for {set pass 1} {$violations && $pass < $::env(ROUTE_PASSES)} {incr pass} {
    puts "route pass [expr {$pass + 1}] for $violations markers"
    detailed_route \
        -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
        -top_routing_layer $::env(ROUTE_TOP_LAYER) \
        -output_drc $::env(REPORTS)/9_route_drc.rpt \
        -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
        -verbose 1
    set violations [router_markers $::env(REPORTS)/9_route_check.rpt]
}
set wiring [wiring_faults]
puts "router violations $violations, wiring faults $wiring"

source flow/common/checkpoint.tcl
