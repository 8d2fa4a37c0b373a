# ------------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed slice and final views
# ------------------------------------------------------------------------------

source flow/common/open_corners.tcl
source flow/common/corner_report.tcl
source $::env(PNR_HOOKS)

read_db $::env(DB_IN)
source flow/common/via_resistance.tcl
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_for_timing $::env(RCX_RULES)

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen on the extracted wires, as sign-off chooses it. Chosen
# before extraction, it arrived 12 ps late at FF and the stage read every
# input's hold that much better than sign-off (slice route 8).
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corners $::env(REPORTS)/11_eco_before.rpt "routed and extracted, before the ECO"

# ------------------------------------------------------------------------------
# Repair where the extracted layout fails
# ------------------------------------------------------------------------------

# The margins stay for flat timing at the top, where hold inside a block
# reads a few ps worse than alone.
proc failing {} {
    foreach corner $::env(CORNERS) {
        if {[worst_slack -max -scene $corner] < $::env(SETUP_MARGIN) ||
            [worst_slack -min -scene $corner] < $::env(HOLD_MARGIN)} {
            return 1
        }
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    return [regexp {VIOLATED} $text]
}

remove_fillers
if {[failing]} {
    repair_routed $::env(ECO_ROUNDS) $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $extract_args \
        [list -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER)]
} else {
    puts "ECO: every corner meets setup, hold and the limits; nothing changed"
}

# Nets in a knot of markers are routed again on their own. They may take M1,
# which the slice's routes otherwise leave to the cell pins: on M2 and up the
# 19 shorts of the one-pick scheduler's first route stayed where they were.
source flow/common/reroute.tcl
set route_args [list -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER)]
set reroute_args [list -bottom_routing_layer M1 -top_routing_layer $::env(ROUTE_TOP_LAYER)]
reroute_marked_nets $::env(REPORTS)/11_reroute_drc.rpt $reroute_args

# ------------------------------------------------------------------------------
# Repair on sign-off's extraction
# ------------------------------------------------------------------------------

# The rounds above time on the layout tool's own extraction, on which route 5
# met every limit while sign-off found one pin 7.8 ps over the slew limit.
# The last rounds time, and repair the limits, on OpenROAD's extraction.
set timing_scenes $::env(CORNERS)
set shift_scenes {}
source flow/common/signoff_extraction.tcl
repair_on_open_extraction $::env(OPEN_ROUNDS) $::env(OPEN_SETUP_MARGIN) $::env(OPEN_HOLD_MARGIN) \
    $route_args $reroute_args

filler_placement [split $::env(FILL_CELLS) ,]
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
extract_for_timing $::env(RCX_RULES)

report_corners $::env(REPORTS)/11_final.rpt "final, extracted"

# ------------------------------------------------------------------------------
# Routing checks
# ------------------------------------------------------------------------------

set violations [router_markers $::env(REPORTS)/11_final_drc.rpt]
set opens [wiring_opens]
puts "router violations $violations, open or unrouted nets $opens"

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The views are written before the stage fails on markers or opens, so that
# a nearly clean route can still be looked at.
source flow/common/checkpoint.tcl
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $::env(DB_OUT).v

if {$violations || $opens} {
    error "$violations router violations and $opens open or unrouted nets"
}
