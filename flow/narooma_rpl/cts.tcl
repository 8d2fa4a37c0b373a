# ------------------------------------------------------------------------------
# cts.tcl
# Top level clock trees and repair at both corners
# ------------------------------------------------------------------------------

source flow/narooma_rpl/corners.tcl
source flow/narooma_rpl/settings.tcl
source flow/narooma_rpl/timing_summary.tcl
source flow/narooma_rpl/port_margins.tcl
source $::env(PNR_HOOKS)
source flow/common/case_ports.tcl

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
# Slice clock pins in line
# ------------------------------------------------------------------------------

# The builder balances each slice pin, with the slice's insertion, against
# the top's registers within its skew bound. On route 7 it left u_slice_5's
# pin 20 to 35 ps before the other seven (160.0 ps at SS against 180.3 to
# 194.8), and that slice's ingress ports missed setup by 4.6 ps, since the
# port budgets count from one mean arrival for all eight. A slice pin that
# arrives more than slice_clock_window ps before the median of the eight at
# SS gets a clock buffer ahead of it, up to three, each placed at the pin.
estimate_parasitics -placement
proc slice_clock_arrivals {} {
    set times {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        lappend times $name [rise_arrival [get_pins $name/core_clk] ss core_clk]
    }
    return $times
}
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [slice_clock_arrivals]
    set middle [median [dict values $arrivals]]
    set early {}
    dict for {name time} $arrivals {
        puts [format "slice clock pass %d: %s at %.1f ps, median %.1f ps" $pass $name $time $middle]
        if {$time < $middle - $slice_clock_window} { lappend early $name }
    }
    if {![llength $early]} break
    foreach name $early {
        set iterm [[$block findInst $name] findITerm core_clk]
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $name/core_clk] \
            -location [list $x $y] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        [[[$block findInst $name] findITerm core_clk] getNet] setSigType CLOCK
        puts "slice clock: delay buffer ahead of $name/core_clk"
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

# The test ports are under case analysis, which plain repair passes over,
# while sign-off holds their nets to the slew limit; they are released for it. A bound on wire length
# here cut the data wires that placement had buffered for timing, and left
# setup 1.15 ns short before repair (run narooma_rpl route 4), so the repair
# goes by slew and load alone.
estimate_parasitics -placement
with_case_ports_released { repair_design_with_case_ports }
estimate_parasitics -placement
# A second pass starts from the ends that the first judged out of reach.
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -setup -setup_margin $cts_setup_margin
set fenced [fence_egress_ports $cts_hold_margin]
repair_timing -hold -hold_margin $cts_hold_margin
release_egress_ports $fenced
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
