# ------------------------------------------------------------------------------
# flat_timing.tcl
# Top and eight slices timed flat, or the slice alone
# ------------------------------------------------------------------------------

set out $::env(CHECK_OUT)

# Without a top netlist the slice is timed alone with its own constraints,
# which gives the slack that each of its ports had at its own sign-off.
set flat [expr {$::env(CHECK_TOP_NETLIST) ne ""}]

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_SLICE_NETLIST)
if {$flat} {
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design -hier narooma_rpl
    read_spef $::env(CHECK_TOP_SPEF)
    set slices {}
    # Clock delay buffers ahead of a slice pin share the instance's prefix.
    foreach inst [get_cells -filter "ref_name == rpl_slice" u_slice_*] {
        lappend slices [get_full_name $inst]
    }
    set slices [lsort $slices]
    if {[llength $slices] != 8} {
        error "[llength $slices] slice instances, not 8"
    }
    foreach slice $slices {
        read_spef -path $slice $::env(CHECK_SLICE_SPEF)
    }
} else {
    link_design rpl_slice
    read_spef $::env(CHECK_SLICE_SPEF)
    set slices {rpl_slice}
}

proc pin_path {slice name} {
    expr {$slice eq "rpl_slice" ? $name : "$slice/$name"}
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# With both clock trees built, the port budgets of the top's SDC count from
# the mean clock arrival, which needs propagated clocks.
set propagated $::env(CHECK_PROPAGATED)
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# The SRAMs have a typical view only and take twice the derate, as in the
# slice's own constraints.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64}]
if {[llength $srams] == 0} {
    error "no SRAM views loaded"
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

set summary [open $out.summary w]
foreach {check min_max} {setup max hold min} {
    set worst [sta::worst_slack_cmd $min_max]
    set total [sta::total_negative_slack_cmd $min_max]
    set failing 0
    foreach end [sta::endpoint_violation_count $min_max] { set failing $end }
    puts $summary [format "%s worst_ps %.2f total_ps %.2f failing %d" $check \
        [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing]
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out.hold.rpt

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# Unread outputs (adder carries, spare SRAM data) have no wire and no
# parasitics, so only drivers with a load count as unannotated.
report_parasitic_annotation -report_unannotated > $out.parasitics.rpt
set unannotated {}
set report [open $out.parasitics.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        lappend unannotated $name
    }
}
close $report
puts $summary [format "annotation unannotated_loaded %d first %s" [llength $unannotated] \
    [expr {[llength $unannotated] ? [lindex $unannotated 0] : "-"}]]
close $summary

# ------------------------------------------------------------------------------
# Slice ports
# ------------------------------------------------------------------------------

# A port is timed at the cell pins on its net inside the slice: the loads of
# an input, the driver of an output. Each pin gives the worst path through it.
proc path_values {vertex min_max} {
    set path [sta::vertex_worst_slack_path $vertex $min_max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    set slack [$path slack]
    if {abs($slack) > 1e-3} {
        return {}
    }
    list [expr {$slack * 1e12}] [expr {[$path arrival] * 1e12}] [expr {[$path required] * 1e12}]
}

proc owner {name} {
    if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
        return $slice
    }
    return top
}

# The part of the port's worst path outside the slice, split into port
# buffers, hold buffers, other buffers and inverters, other top cells, wire,
# and cells of the slices.
# An input's part runs from the start to its load pin, an output's from its
# driver pin to the end. The net that crosses the slice edge counts as top wire.
proc top_side {pin_name min_max direction} {
    set ends [find_timing_paths -through [get_pins $pin_name] -path_delay $min_max \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {- - - - - - - - - - -}
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set pins [lmap point $points {get_property $point pin}]
    set names [lmap pin $pins {get_full_name $pin}]
    set times [lmap point $points {expr {[get_property $point arrival]}}]
    set at [lsearch -exact $names $pin_name]
    if {$at < 0} {
        error "$pin_name not on its own worst path"
    }
    if {$direction eq "input"} {
        set first 1
        set last $at
    } else {
        set first [expr {$at + 1}]
        set last [expr {[llength $points] - 1}]
    }
    array set split {port 0.0 hold 0.0 buffer 0.0 logic 0.0 wire 0.0 other 0.0}
    set hold_cells 0
    for {set i $first} {$i <= $last} {incr i} {
        set name [lindex $names $i]
        set delay [expr {[lindex $times $i] - [lindex $times [expr {$i - 1}]]}]
        set cell [file dirname $name]
        set place [owner $name]
        set is_port [expr {[string first / $name] < 0}]
        if {$is_port || [get_property [lindex $pins $i] direction] ne "output"} {
            set class wire
        } elseif {$place ne "top"} {
            set class other
        } elseif {[string match hold* $cell]} {
            set class hold
            incr hold_cells
        } elseif {[regexp {^(input|output)\d+$} $cell]} {
            set class port
        } elseif {[regexp {^(BUF|INV|HB)} [get_property [[lindex $pins $i] instance] ref_name]]} {
            set class buffer
        } else {
            set class logic
        }
        set split($class) [expr {$split($class) + $delay}]
    }
    set capture [expr {([$end target_clk_arrival] - [$end target_clk_time] + [$end check_crpr]) * 1e12}]
    list [expr {[lindex $times 0]}] $capture [expr {[$end margin] * 1e12}] $split(port) $split(hold) \
        $split(buffer) $split(logic) $split(wire) $split(other) $hold_cells [lindex $names 0]
}

set ports_in [open $::env(CHECK_PORTS)]
set port_lines [split [string trim [read $ports_in]] "\n"]
close $ports_in

# The slice's own slack at each port, from its run alone
if {$flat} {
    set alone_in [open $::env(CHECK_ALONE)]
    gets $alone_in
    while {[gets $alone_in line] >= 0} {
        set fields [split $line "\t"]
        set alone([lindex $fields 1],setup) [lindex $fields 3]
        set alone([lindex $fields 1],hold) [lindex $fields 6]
    }
    close $alone_in
}

# The bit of each group that loses most against the slice's own slack. Its
# flat slack less the slice's is the margin to the slice budget.
proc keep_worst {key slack bit pin direction} {
    global alone extremes
    lassign $key slice group check
    if {![info exists alone($bit,$check)]} {
        error "no slack of the slice alone for $bit"
    }
    if {$alone($bit,$check) eq "-"} {
        return
    }
    set margin [expr {$slack - $alone($bit,$check)}]
    if {![info exists extremes($key)] || $margin < [lindex $extremes($key) 0]} {
        set extremes($key) [list $margin $bit $pin $direction]
    }
}

set ports [open $out.ports.tsv w]
puts $ports "instance\tport\tdirection\tsetup_ps\tarrival_ps\trequired_ps\thold_ps\tearly_arrival_ps\tearly_required_ps"
foreach slice $slices {
    foreach line $port_lines {
        set pins [lassign $line port direction]
        set group [regsub {\[\d+\]$} $port ""]
        set setup {}
        set hold {}
        foreach name $pins {
            set path [pin_path $slice $name]
            set pin [get_pins -quiet $path]
            if {$pin eq ""} {
                error "no pin $path for port $port"
            }
            foreach vertex [$pin vertices] {
                set late [path_values $vertex max]
                if {[llength $late] && (![llength $setup] || [lindex $late 0] < [lindex $setup 0])} {
                    set setup [concat $late [list $path]]
                }
                set early [path_values $vertex min]
                if {[llength $early] && (![llength $hold] || [lindex $early 0] < [lindex $hold 0])} {
                    set hold [concat $early [list $path]]
                }
            }
        }
        if {$flat && [llength $setup]} {
            keep_worst [list $slice $group setup] [lindex $setup 0] $port [lindex $setup 3] $direction
        }
        if {$flat && [llength $hold]} {
            keep_worst [list $slice $group hold] [lindex $hold 0] $port [lindex $hold 3] $direction
        }
        if {![llength $setup]} { set setup {- - -} }
        if {![llength $hold]} { set hold {- - -} }
        puts $ports [join [list $slice $port $direction [lindex $setup 0] [lindex $setup 1] [lindex $setup 2] \
            [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]] "\t"]
    }
}
close $ports

# The top's side of the path of each group's worst bit. Path objects from
# find_timing_paths run out after about a thousand calls in one session, so
# only these few hundred paths are traced.
if {$flat} {
    set sides [open $out.sides.tsv w]
    puts $sides [join {instance port check bit start_ps capture_ps end_ps port_ps hold_ps buffer_ps logic_ps wire_ps
        other_ps hold_cells startpoint} "\t"]
    foreach key [lsort [array names extremes]] {
        lassign $key slice group check
        lassign $extremes($key) margin bit pin direction
        set min_max [expr {$check eq "setup" ? "max" : "min"}]
        puts $sides [join [concat [list $slice $group $check $bit] [top_side $pin $min_max $direction]] "\t"]
    }
    close $sides
}

# ------------------------------------------------------------------------------
# Clock arrival at every register
# ------------------------------------------------------------------------------

# SRAM clock pins are listed too, marked as memories.
set clocks [open $out.clocks.tsv w]
puts $clocks "clock\tpin\tlate_ps\tearly_ps\tsink"
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set sink [expr {[get_property [$pin instance] is_memory] ? "memory" : "register"}]
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            puts $clocks "$name\t[get_full_name $pin]\t-\t-\t$sink"
            continue
        }
        puts $clocks [format "%s\t%s\t%.2f\t%.2f\t%s" $name [get_full_name $pin] \
            [expr {[$late arrival] * 1e12}] [expr {[$early arrival] * 1e12}] $sink]
    }
}
close $clocks

puts "FLAT TIMING DONE"
