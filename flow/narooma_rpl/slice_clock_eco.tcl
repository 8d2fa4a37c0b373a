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
proc align_slice_clock_pins {window buffer route_args} {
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
    set middle [expr {([lindex $sorted 3] + [lindex $sorted 4]) / 2.0}]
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
