# ------------------------------------------------------------------------------
# port_margins.tcl
# Keep ingress and egress buffers in the port margins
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
