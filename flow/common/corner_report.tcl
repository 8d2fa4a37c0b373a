# ------------------------------------------------------------------------------
# corner_report.tcl
# Slack and clock arrival at every loaded corner
# ------------------------------------------------------------------------------

# Writes setup and hold slack, and the clock arrival at the registers and at
# the SRAM clock pins, for each corner of the session. The mean arrival is
# the one that the port budgets count from; it is what the level above takes
# as the slice's insertion delay.
proc report_corners {path title} {
    set out [open $path w]
    puts $out "$title\n"
    puts $out [format "%-6s %10s %12s %10s %12s %10s %10s %10s %10s %10s" \
        corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "clk min" "clk mean" "clk max" "SRAM min" "SRAM max"]
    foreach corner $::env(CORNERS) {
        set setup_wns [worst_slack -max -scene $corner]
        set setup_tns [total_negative_slack -max -scene $corner]
        set hold_wns  [worst_slack -min -scene $corner]
        set hold_tns  [total_negative_slack -min -scene $corner]
        lassign [clock_arrivals core_clk $corner] low mean high sram_high sram_low
        puts $out [format "%-6s %10.1f %12.1f %10.1f %12.1f %10.1f %10.1f %10.1f %10.1f %10.1f" \
            $corner $setup_wns $setup_tns $hold_wns $hold_tns $low $mean $high $sram_low $sram_high]
        puts "$corner: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns, clock $low / $mean / $high, SRAM $sram_low / $sram_high"
    }
    puts $out ""
    close $out

    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -format end >> $path
        report_checks -path_delay min -scenes $corner -group_path_count 20 -format end >> $path
    }
    report_checks -path_delay max -group_path_count 4 -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay min -group_path_count 4 -fields {slew cap fanout} -digits 1 >> $path
    report_clock_skew >> $path
    report_check_types -max_slew -max_capacitance -max_fanout >> $path
    report_design_area >> $path
}

# Rising-edge arrival at the register clock pins at one corner, midway
# between early and late: least, mean and most over the flops, and the
# latest and earliest SRAM clock pins.
proc clock_arrivals {clock corner} {
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set inst [$pin instance]
        # Clock gates are timed by their own check, not as registers
        if {[string match ICG* [get_property $inst ref_name]] || [get_property $inst is_memory]} continue
        set arrival [pin_clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend times $arrival
        }
    }
    set srams {}
    foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *]] {
        if {![get_property $pin is_clock]} continue
        set arrival [pin_clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend srams $arrival
        }
    }
    if {![llength $times]} {
        return [list 0 0 0 0 0]
    }
    if {![llength $srams]} {
        set srams 0
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [tcl::mathfunc::max {*}$srams] [tcl::mathfunc::min {*}$srams]
}

proc pin_clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

