# ------------------------------------------------------------------------------
# limit_repeaters.tcl
# Repeaters on long nets over a slew limit
# ------------------------------------------------------------------------------

# A load that stays over the slew limit once its driver has the largest cell
# sits at the end of a long wire. The limit repair then splits its failing
# loads onto a buffer placed among them, which leaves that buffer's input at
# the end of the same wire (route 9: a scan enable branch of 233 um from the
# band into u_channel_4, 455.6 ps at SS against 320 ps). Each such load gets
# a repeater halfway between its driver and itself instead.
proc limit_repeater_sites {} {
    set block [ord::get_db_block]
    set sites {}
    foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [limit_report]] {
        set iterm [find_iterm $block $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set from [$driver getBBox]
        set to [$iterm getBBox]
        set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4.0}]
        set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4.0}]
        lappend sites $pin [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]
    }
    return $sites
}

proc repeat_limit_nets {route_args} {
    set sites [limit_repeater_sites]
    if {![llength $sites]} {
        puts "limit repeaters: no load over a limit"
        return
    }
    begin_try
    global_route -start_incremental
    foreach {pin x y} $sites {
        insert_buffer -buffer_cell $::limit_split_buffer \
            -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
            -location [list $x $y] -buffer_name limit_repeater -net_name limit_repeater
        puts [format "limit repeater for %s at (%.1f, %.1f) um" $pin $x $y]
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    reroute_marked_nets $::env(REPORTS)/limit_repeaters_drc.rpt $route_args
    set markers [router_markers $::env(REPORTS)/limit_repeaters_drc.rpt]
    if {$markers} {
        end_try 0
        puts "limit repeaters taken back: $markers router markers"
        return
    }
    end_try 1
    read_open_extraction open_extraction_repeaters
    puts [format "open extraction after the repeaters: setup %.1f ps, hold %.1f ps, %d pins over a limit" \
        [worst_scene_slack max] [worst_scene_slack min] [limit_violations]]
}
