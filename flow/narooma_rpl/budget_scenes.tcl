# ------------------------------------------------------------------------------
# budget_scenes.tcl
# Budget scenes: the slice port budgets as margins at the slice pins
# ------------------------------------------------------------------------------

# The top meets timing on the slices' views, but flat timing asks more: that
# the top's part of each path through a slice pin takes no more of the cycle
# than the slice's budget gives it, so that the flat slack at the pin is at
# least the slack that the slice alone has there under its own constraints
# (run narooma_rpl flat 4: 80 port groups short, band outputs by up to 29 ps
# of hold, with the top meeting every path). A budget scene times the
# functional mode at one corner with that slice slack as a margin on every
# path through each slice pin, so that the ECO's repair meets the budget
# itself. The scenes steer the flow only; sign-off and flat timing read the
# constraints as they stand.

source flow/common/clock_arrival.tcl

# Guards beyond the repair margins, by port and direction: the first row that
# matches gives a port's setup and hold guard (ps). Against flat timing, the
# budget scenes read the ingress inputs' hold 5.7 ps better at SS, the band
# outputs' up to 5.2 ps better (up to 8.3 ps on single bits in run
# narooma_rpl flat 4) and egr_ready's 2 to 3 ps better, so these take a hold
# guard. The egress outputs' hold read 2 to 17 ps worse, and a guard there
# moved hold delay onto their setup, while their setup read up to 6.5 ps
# better on u_slice_2 (route 10, trials 1 to 3). The ingress inputs' setup
# read 3.5 to 4.5 ps worse on every instance, and left as it was it kept a
# target that no repair could reach ahead of every other setup end. On route
# 14, without a hold guard on the egress outputs, the clock trims left the
# egress hold of u_slice_6 0.3 ps short at FF in flat timing (trial D); with
# 4 ps every egress group kept at least 4.1 ps of hold and 4.4 ps of setup
# (trial H).
set budget_guards {
    {egr_*   output   7 4}
    {ing_*   input   -4 5}
    {*       *        0 5}
}

# A slice clock pin more than this before the median of the eight at SS on
# the extracted wires gets a delay buffer in the ECO (slice_clock_eco.tcl).
set slice_clock_eco_window 5

# A slice clock pin still more than this before the trim target gets the leaf
# drive among these that brings it nearest (slice_clock_eco.tcl). On route 10 a
# BUFx10 or an LVT BUFx12f in place of the SLVT BUFx12f moved u_slice_3's pin
# by 4.1 to 4.5 ps at SS, which brought it within 1 ps of the median.
set slice_clock_trim_window 0.5
set slice_clock_trim_cells {
    BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_SL BUFx10_ASAP7_75t_L
    BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L
    BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L
}

# In flat timing egr_ready's setup margin follows the slice clock pin at SS
# against the flat reference: on route 14, -0.6 ps on u_slice_5, whose pin
# stood 1.9 ps before the median, and +3.0 to +3.5 ps on the three whose pins
# stood 1.9 to 3.2 ps after it (trial A). The trim aims this far (ps) after
# the median, and the delay buffers of the ECO are among the drivers that it
# may swap, for which the BUFx4f and BUFx6f cells are candidates. The
# reference follows the slice registers, so the pins cannot all be made
# late: with a target 2.5 ps after the median and a 2 ps window, five pins
# moved 2.5 to 4.5 ps, the reference 3.3 ps, and egr_ready of u_slice_0 kept
# -1.2 ps (trial B).
set slice_clock_trim_offset 2.0

# egr_ready's setup slack in the budget scene at SS, read before the port
# path step, below which a slice's leaf clock drive is trimmed again
# (slice_clock_eco.tcl). On route 14 the least flat margin of egr_ready was
# +0.2 ps with -3.0 ps here and +0.9 ps with -2.5 ps (trials G and H).
set ready_trim_target -2.5

# The slice's own slack at each port at one corner, with the count of its
# registers and their mean clock insertion behind its clock pin.
proc read_slice_slacks {path} {
    set in [open $path]
    set header [gets $in]
    if {![regexp {^# registers (\d+) insertion_ps (\S+)$} $header -> registers insertion]} {
        error "$path: no register count and insertion in its first line"
    }
    if {[gets $in] ne "port\tdirection\tsetup_ps\thold_ps"} {
        error "$path: unexpected column heads"
    }
    set rows {}
    while {[gets $in line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != 4} {
            error "$path: unparsed line '$line'"
        }
        lappend rows $fields
    }
    close $in
    if {![llength $rows]} {
        error "$path: no ports"
    }
    list $registers $insertion $rows
}

proc slice_instances {} {
    set slices [lsort [lmap cell [get_cells -filter "ref_name == rpl_slice" u_slice_*] {get_full_name $cell}]]
    if {[llength $slices] != 8} {
        error "[llength $slices] slice instances, not 8"
    }
    return $slices
}

# Flat timing counts the top's own port budgets (ingress, egress) from the
# register nearest the mean clock arrival over every register of the design,
# the slices' included; the top on views sees only its own registers (at FF
# the two reference registers stood 13.8 ps apart on route 9). The budget
# scene takes the top register nearest the flat mean at its corner, estimated
# from each slice's clock pin arrival, its register count and its mean
# insertion.
proc flat_reference {scene registers insertion} {
    set sinks [::clock_arrival::sinks core_clk]
    if {![dict exists $sinks $scene]} {
        error "no register clock arrival in scene $scene"
    }
    set top [dict get $sinks $scene]
    set sum [tcl::mathop::+ {*}[dict values $top]]
    set count [dict size $top]
    foreach slice [slice_instances] {
        set pin_time [clock_pin_arrival [get_pins $slice/core_clk] $scene]
        set sum [expr {$sum + $registers * ($pin_time + $insertion)}]
        incr count $registers
    }
    set mean [expr {$sum / $count}]
    set best ""
    dict for {pin time} $top {
        set gap [expr {abs($time - $mean)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [get_full_name $pin] $time]
        }
    }
    lassign $best gap name time
    puts [format "budget scene %s: flat mean arrival %.1f ps (top alone %.1f ps), reference %s at %.1f ps" \
        $scene $mean [::clock_arrival::mean $top] $name $time]
    return $name
}

# The functional constraints with the top's port budgets counted from the
# given reference register
proc budget_sdc {path reference} {
    set in [open $::env(SDC)]
    set text [read $in]
    close $in
    set count [regsub -all {\[at_mean_arrival core_clk\]} $text \
        "\[list -clock core_clk -reference_pin \[get_pins {$reference}\]\]" text]
    if {$count != 1} {
        error "$::env(SDC): $count uses of at_mean_arrival core_clk, expected 1"
    }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

# Margins: each slice pin's slack alone and its guard, rounded up to the ps.
# Pins of one margin share one command.
proc apply_budget_margins {rows guards} {
    set groups {}
    foreach slice [slice_instances] {
        foreach row $rows {
            lassign $row port direction setup hold
            set guard ""
            foreach entry $guards {
                lassign $entry pattern way setup_guard hold_guard
                if {[string match $pattern $port] && ($way eq "*" || $way eq $direction)} {
                    set guard [list $setup_guard $hold_guard]
                    break
                }
            }
            if {$guard eq ""} {
                error "no budget guard for slice port $port"
            }
            foreach check {setup hold} value [list $setup $hold] guard_ps $guard {
                if {$value eq "-"} continue
                set margin [expr {int(ceil($value + $guard_ps))}]
                dict lappend groups [list $direction $check $margin] $slice/$port
            }
        }
    }
    set commands 0
    dict for {key pins} $groups {
        lassign $key direction check margin
        set objects [get_pins $pins]
        if {[llength $objects] != [llength $pins]} {
            error "slice pins missing among [llength $pins] with a $check margin of $margin ps"
        }
        if {$direction eq "input"} {
            set_path_margin -$check -to $objects $margin
        } else {
            set_path_margin -$check -through $objects $margin
        }
        incr commands
    }
    return $commands
}

proc add_budget_scenes {corner_files guards} {
    foreach {scene libs path} $corner_files {
        lassign [read_slice_slacks $path] registers insertion rows
        set reference [flat_reference $scene $registers $insertion]
        set mode budget_$scene
        set sdc $::env(REPORTS)/8_eco_${mode}.sdc
        budget_sdc $sdc $reference
        read_sdc -mode $mode $sdc
        define_scene ${scene}_budget -mode $mode -liberty $libs
        set_mode $mode
        set_propagated_clock [all_clocks]
        set commands [apply_budget_margins $rows $guards]
        set_mode func
        lappend ::timing_scenes ${scene}_budget
        puts "budget scene ${scene}_budget: [llength $rows] slice ports from [file tail $path], $commands margin commands"
    }
}

# Worst setup and hold slack of each budget scene, and its worst ends
proc report_budget_scenes {report} {
    set out [open $report w]
    foreach scene $::timing_scenes {
        if {![string match *_budget $scene]} continue
        foreach {check min_max} {setup max hold min} {
            set paths [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -endpoint_path_count 1]
            set slack ""
            foreach path $paths {
                set value [get_property $path slack]
                if {$slack eq "" || $value < $slack} { set slack $value }
            }
            if {$slack eq ""} { set slack none }
            puts $out "$scene $check worst slack $slack"
            puts "budget scene $scene: $check worst slack $slack ps"
        }
    }
    close $out
    foreach scene $::timing_scenes {
        if {![string match *_budget $scene]} continue
        report_checks -path_delay max -scenes $scene -group_path_count 20 -format end -digits 1 >> $report
        report_checks -path_delay min -scenes $scene -group_path_count 20 -format end -digits 1 >> $report
    }
}
