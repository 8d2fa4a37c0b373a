# ------------------------------------------------------------------------------
# case_ports.tcl
# Limits on the nets of ports under case analysis
# ------------------------------------------------------------------------------

# Ports that the functional constraints hold by case analysis, with their
# values, read from the constraints file
proc case_ports {} {
    set in [open $::env(SDC)]
    set text [read $in]
    close $in
    set ports {}
    foreach {all value port} [regexp -all -inline -line \
            {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $text] {
        lappend ports $port $value
    }
    return $ports
}

# The layout tool's timer gives the nets behind a port under case analysis
# (the scan enable, the test mode) no real slew: on route 7 of the top it read
# 151 ps where sign-off's timer, and this one with the ports released, read
# 381 ps on the same parasitics. Limits are therefore counted and repaired
# with those ports released, and the case analysis is set again after.
proc with_case_ports_released {body} {
    set ports [case_ports]
    foreach {port value} $ports { unset_case_analysis [get_ports $port] }
    set failed [catch {uplevel 1 $body} result options]
    foreach {port value} $ports { set_case_analysis $value [get_ports $port] }
    return -options $options $result
}

# Pins over the slew or load limits on the parasitics now read
proc limit_report {} {
    with_case_ports_released {
        with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    }
    return $text
}

proc limit_violations {} {
    return [regexp -all {VIOLATED} [limit_report]]
}

# Next stronger cell of the same kind and threshold voltage (BUFx2 to BUFx3,
# INVx3 to INVx4), leaving out the cells that the flow may not use, or ""
proc stronger_master {master} {
    if {![regexp {^(.+?x)([0-9p]+)(f?)(_.*)$} [$master getName] -> stem drive fast tail]} { return "" }
    set here [string map {p .} $drive]
    set best ""
    set best_drive ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[string first $stem $name] != 0} continue
            set rest [string range $name [string length $stem] end]
            if {![regexp {^([0-9p]+)f?(_.*)$} $rest -> other other_tail] || $other_tail ne $tail} continue
            set barred 0
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $name]} { set barred 1 }
            }
            if {$barred} continue
            set value [string map {p .} $other]
            if {$value > $here && ($best eq "" || $value < $best_drive)} {
                set best $name
                set best_drive $value
            }
        }
    }
    return $best
}

# Buffer that takes the failing loads of a driver of the largest size
set limit_split_buffer BUFx12f_ASAP7_75t_SL

# Instance pin of a timer pin name
proc find_iterm {block pin} {
    set cut [string last / $pin]
    set name [string range $pin 0 [expr {$cut - 1}]]
    set term [string range $pin [expr {$cut + 1}] end]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return [$inst findITerm $term] }
    }
    return NULL
}

# The drivers of the nets whose loads break a limit take the next stronger
# cell, up to three steps. Design repair at this stage replans thousands of
# nets by its own estimates (7,095 buffers for 463 pins, setup from +44.8 to
# -608.6 ps), so only these drivers change. Returns the cells changed.
proc repair_limit_pins {} {
    set block [ord::get_db_block]
    set changed 0
    for {set step 1} {$step <= 3} {incr step} {
        set drivers {}
        set failing {}
        set unknown 0
        foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [limit_report]] {
            lappend failing $pin
            set iterm [find_iterm $block $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                incr unknown
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
            }
        }
        set stronger_now 0
        foreach inst $drivers {
            set stronger [stronger_master [$inst getMaster]]
            if {$stronger ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $stronger]
                incr stronger_now
                continue
            }
            # A driver of the largest size loses its failing loads to a
            # buffer placed at their middle, since the wire itself is slow.
            set loads {}
            set x 0
            set y 0
            foreach pin $failing {
                set iterm [find_iterm $block $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
                set driver_found 0
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal] && [$other getInst] eq $inst} { set driver_found 1 }
                }
                if {!$driver_found} continue
                lappend loads [get_pins [string map {[ \\[ ] \\]} $pin]]
                set box [$iterm getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            if {![llength $loads]} {
                puts "limit repair: [$inst getName] ([[$inst getMaster] getName]) has no stronger cell"
                continue
            }
            set count [llength $loads]
            insert_buffer -buffer_cell $::limit_split_buffer -load_pins $loads \
                -location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]] \
                -buffer_name limit_split -net_name limit_split
            incr stronger_now
        }
        puts "limit repair step $step: $stronger_now of [llength $drivers] drivers made stronger or split, $unknown pins not found"
        incr changed $stronger_now
        if {$stronger_now == 0} break
    }
    return $changed
}
