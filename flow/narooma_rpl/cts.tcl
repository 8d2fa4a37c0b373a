# ------------------------------------------------------------------------------
# cts.tcl
# Top level clock trees and repair at both corners
# ------------------------------------------------------------------------------

source flow/narooma_rpl/corners.tcl
source flow/narooma_rpl/settings.tcl
source flow/narooma_rpl/timing_summary.tcl
source flow/narooma_rpl/port_margins.tcl
source $::env(PNR_HOOKS)

read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The slice views carry each slice's own tree as max_clock_tree_path on its
# clock pin, and the builder reaches that pin earlier by as much.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer -max_skew $tree_max_skew

# A clock of few registers can be left without a tree; give it a root buffer.
foreach port {core_clk ctrl_clk} {
    set net [[$block findBTerm $port] getNet]
    set driven 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match CLK* [[$iterm getMTerm] getName]] && ![[[$iterm getInst] getMaster] isBlock]} {
            incr driven
        }
    }
    if {$driven > 0} {
        puts "$port drives $driven register clock pins unbuffered, adding a root buffer"
        insert_buffer -net [$net getName] -buffer_cell BUFx12_ASAP7_75t_L \
            -buffer_name ${port}_root -net_name ${port}_root
    }
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/narooma_rpl/shift_mode.tcl

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

# The test ports are under case analysis, which plain repair passes over,
# while sign-off holds their nets to the slew limit. A bound on wire length
# here cut the data wires that placement had buffered for timing, and left
# setup 1.15 ns short before repair (run narooma_rpl route 4), so the repair
# goes by slew and load alone.
estimate_parasitics -placement
repair_design_with_case_ports
estimate_parasitics -placement
# A second pass starts from the ends that the first judged out of reach.
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
keep_port_buffers_in_margins

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -scenes ss > $reports_dir/4_cts_skew.rpt
report_clock_skew -scenes ff >> $reports_dir/4_cts_skew.rpt
report_clock_latency -include_internal_latency >> $reports_dir/4_cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports_dir/4_cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    >> $reports_dir/4_cts_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 >> $reports_dir/4_cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 >> $reports_dir/4_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_cts_limits.rpt
write_timing_summary 4_cts
report_design_area

source flow/common/checkpoint.tcl
