# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the top's scan flops into chains by location
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock of every scan flop
# ------------------------------------------------------------------------------

# Trace a clock pin back through clock gates and buffers to its port.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set scan_flops(core_clk) {}
set scan_flops(ctrl_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {![info exists scan_flops($port)]} { error "[$inst getName] is clocked from '$port'" }
    lappend scan_flops($port) $inst
}

# A flop whose data comes from a flop of the other clock is a synchronizer's
# first stage, and no chain may end on one.
proc receives_crossing {inst own_clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {![string match SDFH* [[$source getMaster] getName]]} continue
        if {[clock_port_of [$source findITerm CLK]] ne $own_clock} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Rows of 5 um, west to east and back, from the south edge up
proc snake_order {insts} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set row [expr {int($y / (5.0 * $::dbu))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs of the top's chains low, through the port
# buffer that synthesis puts there. The buffer is kept and takes the last flop
# of the chain instead, and the tie cell goes once it drives nothing.
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set port_net [$bterm getNet]
    set driver ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
    } else {
        if {$port_net ne "NULL"} { $bterm disconnect }
        $bterm connect $net
        return
    }
    set tie_net [$input getNet]
    $input connect $net
    if {$tie_net eq "NULL"} return
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach tie $ties {
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $tie_net
    }
}

set chain_report [open $reports_dir/3_scan_chains.txt w]
foreach clock {core_clk ctrl_clk} chains [list $core_chains $ctrl_chains] {
    set ordered [snake_order $scan_flops($clock)]
    set count [llength $ordered]
    set chain_count [llength $chains]
    for {set index 0} {$index < $chain_count} {incr index} {
        set first [expr {$index * $count / $chain_count}]
        set last  [expr {($index + 1) * $count / $chain_count - 1}]
        set members [lrange $ordered $first $last]

        # Move a synchronizer's first stage off the end of the chain
        for {set back [expr {[llength $members] - 1}]} {$back > 0} {incr back -1} {
            if {![receives_crossing [lindex $members $back] $clock]} break
        }
        if {$back != [llength $members] - 1} {
            set tail [lindex $members $back]
            set members [lreplace $members $back $back]
            lappend members $tail
        }

        set bit [lindex $chains $index]
        set feed [port_net "scan_in\[$bit\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $feed
            set feed [[$inst findITerm QN] getNet]
            if {$feed eq "NULL"} {
                set feed [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $feed
            }
        }
        drive_port "scan_out\[$bit\]" $feed
        puts $chain_report [format "chain %2d  %-8s  %5d flops  first %s  last %s" $bit $clock \
            [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $chain_report
