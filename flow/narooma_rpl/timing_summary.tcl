# ------------------------------------------------------------------------------
# timing_summary.tcl
# Slack by corner and clock, tree arrivals
# ------------------------------------------------------------------------------

# Clock tree delay inside the slice, from the max_clock_tree_path arc of its
# clock pin in the view of one corner
proc slice_insertion {view} {
    set in [open $view]
    set text [read $in]
    close $in
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.eE+-]+)} $text -> delay]} {
        error "no max_clock_tree_path in $view"
    }
    return $delay
}

# Middle of the early and late arrival of the rising clock edge at a pin
proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

proc write_timing_summary {stage} {
    set corners {ss ff}
    set view(ss) [lsearch -inline -glob $::env(LIBS_SS) *rpl_slice_*.lib]
    set view(ff) [lsearch -inline -glob $::env(LIBS_FF) *rpl_slice_*.lib]
    set out [open $::env(REPORTS)/${stage}_summary.rpt w]

    # Slack by corner and capturing clock, shift mode scenes after the others
    set scenes $corners
    if {[info exists ::shift_scenes]} {
        set scenes [concat $corners $::shift_scenes]
    }
    puts $out [format "%-8s %-9s %-5s %10s %12s %8s" corner clock check wns_ps tns_ps failing]
    foreach corner $scenes {
        foreach check {max min} {
            foreach clock [all_clocks] {
                set name [get_name $clock]
                set worst($name) ""
                set total($name) 0.0
                set failing($name) 0
            }
            foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1000000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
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
                set label [expr {$check eq "max" ? "setup" : "hold"}]
                if {$worst($name) eq ""} { set worst($name) nan }
                puts $out [format "%-8s %-9s %-5s %10.1f %12.1f %8d" $corner $name $label $worst($name) $total($name) $failing($name)]
            }
        }
    }

    # Tree arrivals at the top's registers and at the slices' own registers,
    # taken as the arrival at the slice pin plus the slice's insertion delay
    puts $out ""
    puts $out [format "%-6s %-9s %8s %8s %8s %8s %8s" corner clock regs min_ps mean_ps max_ps spread]
    foreach corner $corners {
        set insertion($corner) [slice_insertion $view($corner)]
        foreach clock {core_clk ctrl_clk} {
            set times {}
            foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
                if {[get_property [$pin instance] is_macro]} continue
                set time [rise_arrival $pin $corner $clock]
                if {$time ne ""} { lappend times $time }
            }
            if {![llength $times]} continue
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean($corner,$clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low_of($corner,$clock) $low
            set high_of($corner,$clock) $high
            puts $out [format "%-6s %-9s %8d %8.1f %8.1f %8.1f %8.1f" $corner $clock [llength $times] \
                $low $mean($corner,$clock) $high [expr {$high - $low}]]
        }
    }

    puts $out ""
    puts $out [format "%-6s %-10s %8s %10s %10s %12s" corner slice pin_ps insertion slice_regs from_mean_ps]
    foreach corner $corners {
        set low  $low_of($corner,core_clk)
        set high $high_of($corner,core_clk)
        foreach index {0 1 2 3 4 5 6 7} {
            set pin [get_pins u_slice_$index/core_clk]
            set time [rise_arrival $pin $corner core_clk]
            set inside [expr {$time + $insertion($corner)}]
            set low  [expr {min($low, $inside)}]
            set high [expr {max($high, $inside)}]
            puts $out [format "%-6s %-10s %8.1f %10.1f %10.1f %12.1f" $corner u_slice_$index $time \
                $insertion($corner) $inside [expr {$inside - $mean($corner,core_clk)}]]
        }
        puts $out [format "%-6s core_clk spread over both levels %.1f ps" $corner [expr {$high - $low}]]
    }
    close $out

    set in [open $::env(REPORTS)/${stage}_summary.rpt]
    puts [read $in]
    close $in
}
