# ------------------------------------------------------------------------------
# slice_clock_eco.tcl
# Slice clock pins in line on the extracted wires
# ------------------------------------------------------------------------------

# The clock step lines the eight slice pins up on placement estimates
# (cts.tcl). On the routed route 10 layout and OpenROAD's extraction,
# u_slice_6's pin still stood 9.8 ps before the median of the eight at SS and
# 10.0 ps at FF, and that slice's ingress ports and egr_ready missed their
# setup budget in flat timing by up to 5.7 ps, which no port buffer can
# recover (run narooma_rpl route 10). The ECO therefore gives each slice pin
# that arrives more than the window before the median at SS a delay buffer
# at the pin, and routes it at once; a try that leaves router markers is
# taken back.
# Arrival of each slice clock pin at SS on the wires read last, and the
# median of the eight
proc slice_clock_arrivals {} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        dict set arrivals $name [clock_pin_arrival [get_pins $name/core_clk] ss]
    }
    if {[dict size $arrivals] != 8} {
        error "[dict size $arrivals] slice clock pins, not 8"
    }
    set sorted [lsort -real [dict values $arrivals]]
    list $arrivals [expr {([lindex $sorted 3] + [lindex $sorted 4]) / 2.0}]
}

proc align_slice_clock_pins {window buffer route_args} {
    set block [ord::get_db_block]
    lassign [slice_clock_arrivals] arrivals middle
    set early {}
    dict for {name time} $arrivals {
        puts [format "slice clock on extracted wires: %s at %.1f ps, median %.1f ps" $name $time $middle]
        if {$time < $middle - $window} { lappend early $name }
    }
    if {![llength $early]} {
        puts "slice clock on extracted wires: no pin more than $window ps early"
        return 0
    }
    begin_try
    global_route -start_incremental
    foreach name $early {
        set iterm [[$block findInst $name] findITerm core_clk]
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/core_clk] \
            -location [list $x $y] -buffer_name ${name}_clock_eco -net_name ${name}_clock_eco
        [[[$block findInst $name] findITerm core_clk] getNet] setSigType CLOCK
        puts "slice clock on extracted wires: delay buffer ahead of $name/core_clk"
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    reroute_marked_nets $::env(REPORTS)/slice_clock_eco_drc.rpt $route_args
    set markers [router_markers $::env(REPORTS)/slice_clock_eco_drc.rpt]
    if {$markers} {
        end_try 0
        puts "slice clock on extracted wires: taken back, $markers router markers"
        return 0
    }
    end_try 1
    return [llength $early]
}

# ------------------------------------------------------------------------------
# Leaf drive of a slice clock pin a little early
# ------------------------------------------------------------------------------

# In flat timing the margins of a slice's input groups against its budget
# follow its clock pin: on route 10, egr_ready's setup margin ran from -0.04
# ps on u_slice_3, whose pin stood 3.0 ps before the median at SS, to 8.4 ps
# on u_slice_6, in the order of the pins' arrival (run narooma_rpl flat 5).
# A delay buffer adds about 10 ps, more than such a pin lacks. A pin that
# still arrives more than the trim window before the trim target (the median
# and an offset), and whose driver drives that pin alone, gets the drive
# among the candidates that brings it nearest the target, timed on the
# extracted wires with the cell swapped in place; the swap is then legalized
# and routed, and a try that leaves router markers is taken back.
proc trim_slice_clock_drivers {window offset candidates route_args} {
    set block [ord::get_db_block]
    lassign [slice_clock_arrivals] arrivals median
    set middle [expr {$median + $offset}]
    set swaps {}
    dict for {name time} $arrivals {
        if {$time >= $middle - $window} continue
        set pin [get_pins $name/core_clk]
        set net [[[$block findInst $name] findITerm core_clk] getNet]
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            puts "slice clock drive: $name/core_clk shares its driver, left as it is"
            continue
        }
        set driver [lindex $drivers 0]
        set cell [get_cells [$driver getName]]
        set original [[$driver getMaster] getName]
        set best $original
        set best_gap [expr {abs($time - $middle)}]
        foreach candidate $candidates {
            if {$candidate eq $original} continue
            set lib_cell [get_lib_cells -quiet */$candidate]
            if {![llength $lib_cell]} {
                error "slice clock drive: no cell $candidate"
            }
            replace_cell $cell $lib_cell
            set at [clock_pin_arrival $pin ss]
            puts [format "slice clock drive: %s with %s at %.1f ps" $name $candidate $at]
            if {abs($at - $middle) < $best_gap} {
                set best $candidate
                set best_gap [expr {abs($at - $middle)}]
            }
        }
        replace_cell $cell [get_lib_cells */$original]
        if {$best ne $original} {
            lappend swaps $cell $best
            puts [format "slice clock drive: %s from %.1f ps, %s in place of %s" $name $time $best $original]
        }
    }
    if {![llength $swaps]} {
        puts "slice clock drive: no pin more than $window ps before [format %.1f $middle] ps that a drive brings nearer"
        return 0
    }
    begin_try
    global_route -start_incremental
    foreach {cell master} $swaps {
        replace_cell $cell [get_lib_cells */$master]
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    reroute_marked_nets $::env(REPORTS)/slice_clock_drive_drc.rpt $route_args
    set markers [router_markers $::env(REPORTS)/slice_clock_drive_drc.rpt]
    if {$markers} {
        end_try 0
        puts "slice clock drive: taken back, $markers router markers"
        return 0
    }
    end_try 1
    return [expr {[llength $swaps] / 2}]
}

# ------------------------------------------------------------------------------
# Leaf drive for egr_ready
# ------------------------------------------------------------------------------

# egr_ready runs from its port through one buffer to the slice pin, so its
# setup margin follows the slice clock pin, and the budget rounds have
# nothing to repair on it. At the end of the ECO of route 14 its slack in the
# budget scene at SS stood 3.4 to 3.5 ps below its flat margin on every
# instance, and at the same pin arrival u_slice_0 and u_slice_4 kept 0.7 to
# 1.8 ps less flat margin than the others, so the trim goes by that slack
# rather than by the pin's arrival. A slice whose egr_ready setup in that
# scene is under the target (ps), and whose clock pin's driver drives that
# pin alone, gets the drive among the candidates that brings the slack to
# the target with the least change of the pin's arrival, or else the best
# slack; the swap is then legalized and routed, and a try that leaves router
# markers is taken back.
proc ready_slack {name} {
    set paths [find_timing_paths -path_delay max -scenes ss_budget -through [get_pins $name/egr_ready]]
    if {![llength $paths]} {
        error "egr_ready drive: no path through $name/egr_ready in ss_budget"
    }
    get_property [lindex $paths 0] slack
}

proc trim_ready_clock_pins {target candidates route_args} {
    set block [ord::get_db_block]
    set swaps {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set slack [ready_slack $name]
        if {$slack >= $target} continue
        set pin [get_pins $name/core_clk]
        set net [[$inst findITerm core_clk] getNet]
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            puts "egr_ready drive: $name/core_clk shares its driver, left as it is"
            continue
        }
        set driver [lindex $drivers 0]
        set cell [get_cells [$driver getName]]
        set original [[$driver getMaster] getName]
        set start [clock_pin_arrival $pin ss]
        set best $original
        set best_slack $slack
        set best_move 0.0
        foreach candidate $candidates {
            if {$candidate eq $original} continue
            set lib_cell [get_lib_cells -quiet */$candidate]
            if {![llength $lib_cell]} {
                error "egr_ready drive: no cell $candidate"
            }
            replace_cell $cell $lib_cell
            set now [ready_slack $name]
            set move [expr {abs([clock_pin_arrival $pin ss] - $start)}]
            puts [format "egr_ready drive: %s with %s, slack %.1f ps, pin moved %.1f ps" $name $candidate $now $move]
            if {$now >= $target} {
                if {$best_slack < $target || $move < $best_move} {
                    set best $candidate
                    set best_slack $now
                    set best_move $move
                }
            } elseif {$best_slack < $target && $now > $best_slack} {
                set best $candidate
                set best_slack $now
                set best_move $move
            }
        }
        replace_cell $cell [get_lib_cells */$original]
        if {$best ne $original} {
            lappend swaps $cell $best
            puts [format "egr_ready drive: %s from %.1f to %.1f ps, %s in place of %s" $name $slack $best_slack $best $original]
        }
    }
    if {![llength $swaps]} {
        puts "egr_ready drive: no slice under $target ps that a drive brings nearer"
        return 0
    }
    begin_try
    global_route -start_incremental
    foreach {cell master} $swaps {
        replace_cell $cell [get_lib_cells */$master]
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    reroute_marked_nets $::env(REPORTS)/ready_drive_drc.rpt $route_args
    set markers [router_markers $::env(REPORTS)/ready_drive_drc.rpt]
    if {$markers} {
        end_try 0
        puts "egr_ready drive: taken back, $markers router markers"
        return 0
    }
    end_try 1
    return [expr {[llength $swaps] / 2}]
}
