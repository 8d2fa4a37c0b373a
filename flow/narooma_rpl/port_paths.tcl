# ------------------------------------------------------------------------------
# port_paths.tcl
# Slice port paths on the top's side: faster ingress port buffers, each level
# with its port, and hold buffers taken out or made faster where hold has the
# room
# ------------------------------------------------------------------------------

# Flat timing of top route 12 against budget set 2 (run narooma_rpl flat 7)
# left 15 slice port groups short in setup at SS, and the ECO's budget scene at
# SS read the same classes short. Three causes are mended here, on the routed
# top, before the budget rounds repair the rest:
#
# - The ingress margins followed the port buffer between the top's ing_ port
#   and the slice pin: 31 to 38 ps in an RVT BUFx2, where the budget leaves
#   about 15 ps for buffer and wire.
# - Placement had left many ingress port buffers up to 8 um along the edge
#   from their port, so that they drove a wire back to the slice pin; with
#   SLVT BUFx3 in place, the ingress bits still short were those.
# - The egress outputs of u_slice_2 and u_slice_4 carried six hold buffers
#   each (87 to 95 ps at SS) that hold repair on the global routes had put in
#   while those slices' clock pins stood 13 to 16 ps early at FF; the ECO
#   later buffered the pins, and flat timing read 52 ps of hold to spare at FF
#   on the same bits where setup was 19.4 ps short. The budget rounds'
#   setup repair neither takes such buffers out nor gets past the end they
#   hold down (-27.0 ps on egr_data[1130] in each round), and the scan
#   outputs and band input that were short waited behind it.

# BUFx2 port buffers on the ing_ port nets become this cell
set ingress_port_buffer BUFx3_ASAP7_75t_SL

# Hold buffers on paths whose setup, worst over every scene, stands under
# this (ps) are taken out where every scene keeps the hold margin and this
# reserve after their delay; the reserve covers the wire and slew changes of
# the joined nets. One buffer of a chain goes in each pass.
set unpad_setup_limit  15
set unpad_hold_reserve 3
set unpad_passes       6

# On the first routed top of route 14, flat timing left 125 egress bits of
# u_slice_0 and 117 of u_slice_4 short by up to 4.9 ps in setup at SS, each
# behind one RVT BUFx4 hold buffer (33.5 ps at SS, 15.5 ps at FF) that the
# budget scene at FF would not let go (2.8 ps of hold left without it);
# flat timing read 21.5 ps of hold to spare on the same bits. The worst
# ingress bits of u_slice_2 and u_slice_6 (0.5 and 0.9 ps short) ran through
# an RVT BUFx2 port buffer, put back after the swap above by the budget
# rounds. A hold buffer that must stay, and an ingress or egr_ready port
# buffer, on a path under the setup limit gets the cell among these that
# gives the best setup while every scene keeps the hold floor, each tried in
# place on the current timing.
set hold_buffer_cells {
    BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL
}
set input_port_buffer_cells {
    BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
}

proc speed_ingress_port_buffers {cell} {
    set swapped 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match ing_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUFx2_ASAP7_75t_* $master]} continue
            replace_cell [get_cells [$inst getName]] $cell
            incr swapped
        }
    }
    puts "ingress port buffers made $cell: $swapped"
    return $swapped
}

# Global placement spread the ingress port buffers along the die's edge: on
# route 12's placement, 635 of the 2,216 stood more than 1 um from their port
# in y, 82 of them more than 4 um (every egress port buffer stood within
# 1 um). Such a buffer drives a wire back along the edge; with the faster
# cell alone, the six ingress bits still short in flat timing had theirs 7
# to 8 um away and arrived about 11 ps after the bits whose buffer sits at
# its port. Each buffer more than the limit (um) from its port's centre
# in y is put back level with the port; detailed placement then legalizes it.
set ingress_buffer_offset 1.0

proc place_ingress_buffers_at_ports {limit} {
    set block [ord::get_db_block]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![string match ing_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set buffers [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set inst
        }]
        if {[llength $buffers] != 1} continue
        set inst [lindex $buffers 0]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$bterm getBBox]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set height [[$inst getMaster] getHeight]
        lassign [$inst getLocation] x y
        set centre [expr {$y + $height / 2}]
        if {abs($centre - $port_y) <= [ord::microns_to_dbu $limit]} continue
        $inst setLocation $x [expr {$port_y - $height / 2}]
        incr moved
    }
    puts "ingress port buffers put level with their port: $moved"
    return $moved
}

# ------------------------------------------------------------------------------
# Hold buffers with hold to spare
# ------------------------------------------------------------------------------

# Worst min path through a pin in one scene: its slack and the path's arrival
# at each pin, or an empty list
proc min_path_through {pin scene} {
    set paths [find_timing_paths -path_delay min -scenes $scene -through $pin]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set arrivals {}
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    list [get_property $path slack] $arrivals
}

# A hold buffer may go when every scene keeps the floor after its delay is
# taken off: slack at its output less its own delay on that path, in each
# scene of both modes and of the budget scenes. Returns the least such slack,
# or an empty string if a scene has no path or the floor is not kept.
proc hold_room_after_removal {inst scenes floor} {
    set name [$inst getName]
    set in_pin $name/A
    set out_pin $name/Y
    set least ""
    foreach scene $scenes {
        set found [min_path_through [get_pins $out_pin] $scene]
        if {![llength $found]} { return "" }
        lassign $found slack arrivals
        if {![dict exists $arrivals $in_pin] || ![dict exists $arrivals $out_pin]} { return "" }
        set left [expr {$slack - ([dict get $arrivals $out_pin] - [dict get $arrivals $in_pin])}]
        if {$left < $floor} { return "" }
        if {$least eq "" || $left < $least} { set least $left }
    }
    return $least
}

proc is_number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Hold buffers (named hold* by hold repair) on paths whose setup, worst over
# every scene, stands under setup_limit and whose hold would keep at least
# floor in every scene without them are taken out, the first of each chain in
# a pass, for up to passes passes. Only a buffer whose driver is not itself a
# hold buffer goes in one pass, so no two buffers of one chain are judged on
# the same slack. Returns the number taken out.
proc unpad_hold_buffers {scenes setup_limit floor passes} {
    set block [ord::get_db_block]
    set removed 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set heads {}
        set looked 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp {^hold\d+$} $name]} continue
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set in_net [[$inst findITerm A] getNet]
            if {$in_net eq "NULL"} continue
            set driver ""
            foreach iterm [$in_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver ne "" && [regexp {^hold\d+$} [$driver getName]]} continue
            set out [get_pins $name/Y]
            set setup [get_property $out slack_max]
            set hold [get_property $out slack_min]
            if {![is_number $setup] || ![is_number $hold]} continue
            if {$setup >= $setup_limit || $hold < $floor} continue
            incr looked
            set left [hold_room_after_removal $inst $scenes $floor]
            if {$left ne ""} { lappend heads $name }
        }
        puts "hold buffers, pass $pass: $looked chain heads on late paths, [llength $heads] to take out"
        if {![llength $heads]} break
        set before [llength [$block getInsts]]
        # remove_buffers with no argument would take out every buffer
        remove_buffers {*}$heads
        set taken [expr {$before - [llength [$block getInsts]]}]
        if {$taken != [llength $heads]} {
            error "hold buffers: $taken instances gone for [llength $heads] named"
        }
        incr removed $taken
    }
    puts "hold buffers taken out: $removed"
    return $removed
}

# ------------------------------------------------------------------------------
# Cells of buffers on late paths
# ------------------------------------------------------------------------------

# Tries each candidate cell in place of one buffer and keeps the one with the
# best setup at its output, worst over every scene, among those that keep
# hold at the floor there; the buffer keeps its cell if none does better.
# Returns 1 if the cell changed.
proc best_buffer_cell {inst candidates floor} {
    set name [$inst getName]
    set cell [get_cells $name]
    set out [get_pins $name/Y]
    set original [[$inst getMaster] getName]
    set best $original
    set best_setup [get_property $out slack_max]
    if {![is_number $best_setup]} { return 0 }
    foreach candidate $candidates {
        if {$candidate eq $original} continue
        set lib_cell [get_lib_cells -quiet */$candidate]
        if {![llength $lib_cell]} {
            error "buffer cells: no cell $candidate"
        }
        replace_cell $cell $lib_cell
        set setup [get_property $out slack_max]
        set hold [get_property $out slack_min]
        if {[is_number $setup] && [is_number $hold] && $hold >= $floor && $setup > $best_setup} {
            set best $candidate
            set best_setup $setup
        }
    }
    replace_cell $cell [get_lib_cells */$best]
    expr {$best ne $original}
}

# Hold buffers still on paths under the setup limit
proc size_hold_buffers {candidates setup_limit floor} {
    set resized 0
    set looked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]] || [$inst isDoNotTouch]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set setup [get_property [get_pins [$inst getName]/Y] slack_max]
        if {![is_number $setup] || $setup >= $setup_limit} continue
        incr looked
        incr resized [best_buffer_cell $inst $candidates $floor]
    }
    puts "hold buffers on late paths: $looked, given another cell: $resized"
    return $resized
}

# Port buffers of the ingress inputs and egr_ready on paths under the setup
# limit
proc size_input_port_buffers {candidates setup_limit floor} {
    set resized 0
    set looked 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {!([string match ing_* $port] || [string match egr_ready* $port]) || [$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set setup [get_property [get_pins [$inst getName]/Y] slack_max]
            if {![is_number $setup] || $setup >= $setup_limit} continue
            incr looked
            incr resized [best_buffer_cell $inst $candidates $floor]
        }
    }
    puts "input port buffers on late paths: $looked, given another cell: $resized"
    return $resized
}

# The edits in one incremental route; a try that leaves router markers is
# taken back whole.
proc mend_port_paths {cell scenes setup_limit floor passes route_args} {
    begin_try
    global_route -start_incremental
    set swapped [speed_ingress_port_buffers $cell]
    incr swapped [place_ingress_buffers_at_ports $::ingress_buffer_offset]
    set removed [unpad_hold_buffers $scenes $setup_limit $floor $passes]
    incr swapped [size_hold_buffers $::hold_buffer_cells $setup_limit $floor]
    incr swapped [size_input_port_buffers $::input_port_buffer_cells $setup_limit $floor]
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    reroute_marked_nets $::env(REPORTS)/port_paths_drc.rpt $route_args
    set markers [router_markers $::env(REPORTS)/port_paths_drc.rpt]
    if {$markers} {
        end_try 0
        puts "port paths: taken back, $markers router markers"
        return 0
    }
    end_try 1
    return [expr {$swapped + $removed}]
}

# The budget rounds' hold repair pads paths anew after the step above (3,975
# hold buffers and 80 cells sized down in the first round of route 14, among
# them the egress buffers of u_slice_0 and u_slice_4 and ingress port
# buffers), so the hold buffers and input port buffers are judged once more
# after the rounds, in one incremental route taken back on router markers.
proc mend_hold_buffers {scenes setup_limit floor passes route_args} {
    begin_try
    global_route -start_incremental
    set changed [unpad_hold_buffers $scenes $setup_limit $floor $passes]
    incr changed [size_hold_buffers $::hold_buffer_cells $setup_limit $floor]
    incr changed [size_input_port_buffers $::input_port_buffer_cells $setup_limit $floor]
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    reroute_marked_nets $::env(REPORTS)/hold_buffers_drc.rpt $route_args
    set markers [router_markers $::env(REPORTS)/hold_buffers_drc.rpt]
    if {$markers} {
        end_try 0
        puts "hold buffers after the rounds: taken back, $markers router markers"
        return 0
    }
    end_try 1
    return $changed
}
