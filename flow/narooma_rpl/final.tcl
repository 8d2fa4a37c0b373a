# ------------------------------------------------------------------------------
# final.tcl
# Fill, supply pins, final views and timing
# ------------------------------------------------------------------------------

source flow/narooma_rpl/corners.tcl
source flow/narooma_rpl/settings.tcl
source flow/narooma_rpl/timing_summary.tcl

read_db $::env(DB_IN)
source flow/common/via_resistance.tcl
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Fill and supply pins
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
source flow/common/checkpoint.tcl
write_verilog $::env(DB_OUT).v

# ------------------------------------------------------------------------------
# Checks and timing on extracted wires
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports_dir/7_final_drc.rpt
check_wiring

# Extraction reaches the timer only through its SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DB_OUT).spef
read_spef $::env(DB_OUT).spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports_dir/7_final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    >> $reports_dir/7_final_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 30 -format end -digits 1 >> $reports_dir/7_final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 30 -format end -digits 1 >> $reports_dir/7_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/7_final_limits.rpt
write_timing_summary 7_final
report_design_area
