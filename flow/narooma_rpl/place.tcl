# ------------------------------------------------------------------------------
# place.tcl
# Top level placement, scan chains and timing
# ------------------------------------------------------------------------------

source flow/common/open.tcl
source flow/narooma_rpl/settings.tcl

read_db $::env(DB_IN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_opt_config -area_per_period $area_per_period

source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The test ports are under case analysis, which buffer_ports passes over.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en test_mode} {
    insert_buffer -net [[$block findBTerm $port] getNet] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port
}

source flow/narooma_rpl/port_margins.tcl
source $::env(PNR_HOOKS)
source flow/common/case_ports.tcl
keep_port_buffers_in_margins

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/narooma_rpl/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
source flow/narooma_rpl/test_nets.tcl

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# The scan enable and test mode nets are constant under case analysis, and
# plain repair leaves them as they are, while sign-off holds them to the slew
# limit. The timer gives them real slews only with the ports released.
with_case_ports_released { repair_design_with_case_ports }
detailed_placement
# Repair aims 30 ps past the clock, because the accumulator paths moved by
# some 80 ps from one placement draw to the next.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 \
    > $reports_dir/3_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/3_place_limits.rpt

# Worst and total negative slack of each clock, by the clock that captures
set summary [open $reports_dir/3_place_clocks.rpt w]
puts $summary [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst($name) ""
    set total($name) 0.0
    set failing($name) 0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} continue
    set name  [get_name $clock]
    set slack [get_property $path slack]
    if {$worst($name) eq "" || $slack < $worst($name)} { set worst($name) $slack }
    if {$slack < 0} {
        set total($name) [expr {$total($name) + $slack}]
        incr failing($name)
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $summary [format "%-10s %10.1f %12.1f %8d" $name $worst($name) $total($name) $failing($name)]
}
puts $summary [format "%-10s %10.1f %12.1f" all [worst_slack -max] [total_negative_slack -max]]
close $summary
set summary [open $reports_dir/3_place_clocks.rpt]
puts [read $summary]
close $summary

report_design_area

source flow/common/checkpoint.tcl
