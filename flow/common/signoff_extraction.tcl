# ------------------------------------------------------------------------------
# signoff_extraction.tcl
# Timing on OpenROAD's extraction, and repair rounds on it
# ------------------------------------------------------------------------------

source flow/common/case_ports.tcl

# The layout tool's own extraction read the top's worst path 98 ps better than
# OpenROAD's extractor, which sign-off uses, mostly on long wires over the
# slices. The last rounds therefore time and repair on a SPEF written by
# OpenROAD from the current DEF.
proc open_extract {def spef log} {
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
        $::env(OPENROAD_EXE) -threads $::env(THREADS) -no_init -no_splash -exit \
        flow/common/open_extract.tcl > $log 2>@1
}

proc read_open_extraction {name} {
    set def  $::env(REPORTS)/${name}.def
    set spef $::env(REPORTS)/${name}.spef
    write_def $def
    open_extract $def $spef $::env(REPORTS)/${name}_extract.log
    read_spef $spef
    file delete $def $spef
}

# Worst slack over the scenes of both modes, setup or hold
proc worst_scene_slack {check} {
    set worst ""
    foreach scene [concat $::timing_scenes $::shift_scenes] {
        foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no $check path found" }
    return $worst
}

# Repair on the open extraction until setup and hold meet their margins and no
# pin is over the slew or load limit, or the rounds run out. Each round
# repairs, routes the changed nets again and counts the router's markers,
# routing their nets again where it can; a round that still leaves any is
# taken back whole, wiring included, and ends the repair. The design repair
# comes first in each round: the layout tool's own extraction, on which the
# earlier stages repaired, read some slews below sign-off's, and the timing
# repair of an earlier round may leave new buffers with slow edges.
proc repair_on_open_extraction {rounds setup_margin hold_margin route_args {reroute_args ""}} {
    if {$reroute_args eq ""} { set reroute_args $route_args }
    for {set round 1} {$round <= $rounds} {incr round} {
        read_open_extraction open_extraction_$round
        set setup [worst_scene_slack max]
        set hold  [worst_scene_slack min]
        set limits [limit_violations]
        puts [format "open extraction round %d: setup %.1f ps, hold %.1f ps, %d pins over a limit" \
            $round $setup $hold $limits]
        # A repair lands a little short of its margin, and a round for a
        # fraction of a ps routes hundreds of nets again (the slice's second
        # round put 815 hold buffers in for one end at 7.98 ps of 8).
        if {$setup >= $setup_margin - 1 && $hold >= $hold_margin - 1 && $limits == 0} {
            return
        }
        begin_try
        global_route -start_incremental
        if {$limits} { repair_limit_pins }
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
        repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_args
        reroute_marked_nets $::env(REPORTS)/open_round_${round}_drc.rpt $reroute_args
        set markers [router_markers $::env(REPORTS)/open_round_${round}_drc.rpt]
        if {$markers} {
            end_try 0
            puts "open extraction round $round taken back: $markers router markers"
            break
        }
        end_try 1
    }
    read_open_extraction open_extraction_final
    puts [format "open extraction at the end: setup %.1f ps, hold %.1f ps, %d pins over a limit" \
        [worst_scene_slack max] [worst_scene_slack min] [limit_violations]]
}
