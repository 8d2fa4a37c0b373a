# ------------------------------------------------------------------------------
# global_route.tcl
# Top level global routing and repair on its wires
# ------------------------------------------------------------------------------

source flow/narooma_rpl/corners.tcl
source flow/narooma_rpl/settings.tcl
source flow/narooma_rpl/timing_summary.tcl
source flow/narooma_rpl/port_margins.tcl

read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port budgets count from the mean arrival at the registers of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/narooma_rpl/shift_mode.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $reports_dir/5_grt_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_timing_summary 5_grt_before_repair

# No repair_design here: on global routes it buffered some 28,000 nets over
# the slices for crosstalk that no limit asks for, and the route overflowed.
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -setup -setup_margin $grt_setup_margin
set fenced [fence_egress_ports $grt_hold_margin]
repair_timing -hold -hold_margin $grt_hold_margin
release_egress_ports $fenced
keep_port_buffers_in_margins
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_grt_congestion.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports_dir/5_grt_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    >> $reports_dir/5_grt_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 >> $reports_dir/5_grt_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 >> $reports_dir/5_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_grt_limits.rpt
write_timing_summary 5_grt
report_design_area

source flow/common/checkpoint.tcl
