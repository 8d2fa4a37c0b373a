# ------------------------------------------------------------------------------
# port_margins.tcl
# Port buffer margins, egress out of hold repair
# ------------------------------------------------------------------------------

# Every buffer between an ing_ or egr_ port and its slice pin joins the
# port_margins group, so that port and hold buffers stand in the margin
# beside their pin and not in a channel tens of microns away.
proc is_port_buffer {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [string match BUF* [$master getName]]}
}

proc keep_port_buffers_in_margins {} {
    set block [ord::get_db_block]
    set group [$block findGroup port_margins]
    set added 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match ing_* $name] && ![string match egr_* $name]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![is_port_buffer $inst]} continue
                if {[$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                    incr added
                }
                set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
                set next [[$inst findITerm $other] getNet]
                if {$next ne "NULL" && $next ne $net && [lsearch -exact $nets $next] < 0} {
                    if {![info exists seen([$next getName])]} {
                        set seen([$next getName]) 1
                        lappend nets $next
                    }
                }
            }
        }
    }
    puts "port buffers added to the margins: $added"
    return $added
}

# ------------------------------------------------------------------------------
# Egress ports out of hold repair
# ------------------------------------------------------------------------------

# Nets from an egress port back to its slice pin, with the buffers between
proc egress_chain {bterm} {
    set nets {}
    set buffers {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![is_port_buffer [$driver getInst]]} break
        lappend buffers [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $nets $buffers
}

# Worst hold slack at a port over every scene
proc port_hold_slack {port} {
    set worst ""
    foreach scene [sta::scenes] {
        foreach path [find_timing_paths -path_delay min -scenes [$scene name] -to $port] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# Hold repair also pads ends that already meet its margin. On route 7 that
# put 4,661 buffers on egress bits that met the margin, up to five a bit,
# and took about 100 ps of egress setup slack at SS. An egress port that
# meets the margin is left out of the repair, nets and buffers alike, and
# one that misses it is repaired as before.
proc fence_egress_ports {margin} {
    set fenced {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match egr_* $name] || [$bterm getIoType] ne "OUTPUT"} continue
        set slack [port_hold_slack [get_ports $name]]
        if {$slack eq "" || $slack < $margin} continue
        lassign [egress_chain $bterm] nets buffers
        foreach object [concat $nets $buffers] {
            $object setDoNotTouch 1
            lappend fenced $object
        }
    }
    puts "egress objects kept out of hold repair: [llength $fenced]"
    return $fenced
}

proc release_egress_ports {fenced} {
    foreach object $fenced { $object setDoNotTouch 0 }
}
