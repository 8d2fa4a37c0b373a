# ------------------------------------------------------------------------------
# pnr_hooks.tcl
# Layout tool commands behind the flow's procedures
# ------------------------------------------------------------------------------

# Router markers left on the design, written to a report and counted
proc router_markers {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    if {![file exists $report]} {
        return 0
    }
    set in [open $report]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}

# Opens, dead ends and rings of the routed metal
proc wiring_faults {} {
    check_wiring
}

# Open and unrouted nets alone. The checker lists each fault on a line that
# starts with its kind. Open and Apart leave a net in pieces, and a net with no
# wire at all is listed as Open. Rings and dead ends are not counted here.
proc wiring_opens {} {
    with_output_to_variable listing {check_wiring -verbose}
    puts -nonewline $listing
    return [regexp -all -line {^(?:Open|Apart) } $listing]
}

# Repair on extracted wires, then routing and extraction again, in rounds
# that are kept only where they gain
proc repair_routed {rounds setup_margin hold_margin extract_args route_args {case_ports 0}} {
    set design_args {}
    if {$case_ports} {
        set design_args {-design_args -case_ports}
    }
    repair_routed_timing \
        -rounds $rounds \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args $extract_args \
        -repair_args {-skip_pin_swap} \
        -hold_args {-skip_pin_swap} \
        -route_args $route_args \
        {*}$design_args
}

# Design repair that also takes the nets of ports under case analysis, which
# the tool passes over even after unset_case_analysis
proc repair_design_with_case_ports {args} {
    repair_design -case_ports {*}$args
}

# Clock tree with a bound on skew, which the tool would otherwise spend on
# data paths
proc build_clock_tree {buffers root_buffer max_skew ndr} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -apply_ndr $ndr
}

# Extraction of the routed wires, handed straight to the timer
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# A try that is kept, or taken back with its wiring
proc begin_try {} {
    begin_trial
}

proc end_try {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
