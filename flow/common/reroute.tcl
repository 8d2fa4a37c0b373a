# ------------------------------------------------------------------------------
# reroute.tcl
# Route the nets of the router's markers again
# ------------------------------------------------------------------------------

# Nets named in the router's markers are routed again from their global
# routes: one pin of each is taken off and put back inside an incremental
# session, which marks the net for both routers. Up to three tries; returns
# the number of nets routed again.
proc reroute_marked_nets {report route_args} {
    set block [ord::get_db_block]
    set rerouted 0
    for {set try 1} {$try <= 3} {incr try} {
        set count [router_markers $report]
        puts "router markers before try $try: $count"
        if {$count == 0} {
            break
        }
        set in [open $report]
        set text [read $in]
        close $in
        set nets {}
        foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        }
        if {![llength $nets]} {
            break
        }
        global_route -start_incremental
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                    break
                }
            }
        }
        global_route -end_incremental
        detailed_route {*}$route_args
        incr rerouted [llength $nets]
    }
    return $rerouted
}
