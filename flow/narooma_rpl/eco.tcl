# ------------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed and extracted top
# ------------------------------------------------------------------------------

source flow/narooma_rpl/corners.tcl
source flow/narooma_rpl/settings.tcl
source flow/narooma_rpl/timing_summary.tcl
source flow/narooma_rpl/port_margins.tcl
source $::env(PNR_HOOKS)

read_db $::env(DB_IN)
source flow/common/via_resistance.tcl
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $signal_layers -clock $clock_layers

remove_fillers
extract_for_timing $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/narooma_rpl/shift_mode.tcl
write_timing_summary 8_eco_before

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Each round repairs, routes the changed nets again and extracts; a round
# that leaves timing worse is taken back. The design repair takes the nets of
# the scan enable and test mode too, as in the earlier stages, so that their
# trees meet the slew limit on the extracted wires.
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin \
    [list -ext_model_file $::env(RCX_RULES)] \
    [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer] 1
keep_port_buffers_in_margins

# ------------------------------------------------------------------------------
# Repair on sign-off's extraction
# ------------------------------------------------------------------------------

set timing_scenes {ss ff}
source flow/common/reroute.tcl
source flow/common/signoff_extraction.tcl

# Budget scenes join the repair: the slice port budgets as margins at the
# slice pins, at SS and FF, with the flat mean arrival as the reference of
# the top's port budgets. The reference is chosen on OpenROAD's extraction.
source flow/narooma_rpl/budget_scenes.tcl
source flow/narooma_rpl/slice_clock_eco.tcl
read_open_extraction open_extraction_budget
if {[align_slice_clock_pins $slice_clock_eco_window $slice_clock_buffer \
        [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]]} {
    read_open_extraction open_extraction_budget
}
if {[trim_slice_clock_drivers $slice_clock_trim_window $slice_clock_trim_offset $slice_clock_trim_cells \
        [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]]} {
    read_open_extraction open_extraction_budget
}
lassign $::env(SLICE_SLACKS) ss_name ss_slacks ff_name ff_slacks
add_budget_scenes [list ss $::env(LIBS_SS) $ss_slacks ff $::env(LIBS_FF) $ff_slacks] \
    $budget_guards

# Faster ingress port buffers, and hold buffers out of late paths that have
# hold to spare in every scene (port_paths.tcl), timed on the extraction
# read with the budget scenes in place.
source flow/narooma_rpl/port_paths.tcl
read_open_extraction open_extraction_ports
if {[trim_ready_clock_pins $ready_trim_target $slice_clock_trim_cells \
        [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]]} {
    read_open_extraction open_extraction_ports
}
mend_port_paths $ingress_port_buffer [concat $::timing_scenes $::shift_scenes] \
    $unpad_setup_limit [expr {$eco_hold_margin + $unpad_hold_reserve}] $unpad_passes \
    [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
repair_on_open_extraction $open_rounds $open_setup_margin $eco_hold_margin \
    [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
mend_hold_buffers [concat $::timing_scenes $::shift_scenes] \
    $unpad_setup_limit [expr {$eco_hold_margin + $unpad_hold_reserve}] $unpad_passes \
    [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
source flow/narooma_rpl/limit_repeaters.tcl
repeat_limit_nets [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
keep_port_buffers_in_margins

# ------------------------------------------------------------------------------
# Fill, supply pins and final views
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

source flow/common/checkpoint.tcl
write_verilog $::env(DB_OUT).v

set violations [router_markers $reports_dir/8_eco_drc.rpt]
set opens [wiring_opens]

# The final SPEF comes from OpenROAD's extractor, as sign-off's does.
open_extract $::env(DB_OUT).def $::env(DB_OUT).spef $reports_dir/8_eco_extract.log
read_spef $::env(DB_OUT).spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports_dir/8_eco_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    >> $reports_dir/8_eco_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 30 -format end -digits 1 >> $reports_dir/8_eco_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 30 -format end -digits 1 >> $reports_dir/8_eco_paths.rpt
with_case_ports_released {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/8_eco_limits.rpt
}
write_timing_summary 8_eco
report_budget_scenes $reports_dir/8_eco_budget.rpt
report_design_area

# ------------------------------------------------------------------------------
# Routing verdict
# ------------------------------------------------------------------------------

# The stage fails after its views and reports are written, so that CI takes
# router violations and open nets from the flow.
if {$violations || $opens} {
    error "$violations router violations and $opens open or unrouted nets"
}
