# ------------------------------------------------------------------------------
# flat_timing.tcl
# Top and eight slices timed flat, one mode and corner
# ------------------------------------------------------------------------------

set out $::env(CHECK_OUT)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier narooma_rpl

read_spef $::env(CHECK_TOP_SPEF)
set slices {}
foreach inst [get_cells u_slice_*] {
    lappend slices [get_full_name $inst]
}
set slices [lsort $slices]
if {[llength $slices] != 8} {
    error "[llength $slices] slice instances, not 8"
}
foreach slice $slices {
    read_spef -path $slice $::env(CHECK_SLICE_SPEF)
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

set ports_in [open $::env(CHECK_PORTS)]
set port_lines [split [string trim [read $ports_in]] "\n"]
close $ports_in

set ports [open $out.ports.tsv w]
puts $ports "instance\tport\tdirection\tsetup_ps\tarrival_ps\trequired_ps\thold_ps\tearly_arrival_ps\tearly_required_ps"
foreach slice $slices {
    foreach line $port_lines {
        set pins [lassign $line port direction]
        set setup {}
        set hold {}
        foreach name $pins {
            set pin [get_pins -quiet "$slice/$name"]
            if {$pin eq ""} {
                error "no pin $slice/$name for port $port"
            }
            foreach vertex [$pin vertices] {
                set late [path_values $vertex max]
                if {[llength $late] && (![llength $setup] || [lindex $late 0] < [lindex $setup 0])} {
                    set setup $late
                }
                set early [path_values $vertex min]
                if {[llength $early] && (![llength $hold] || [lindex $early 0] < [lindex $hold 0])} {
                    set hold $early
                }
            }
        }
        if {![llength $setup]} { set setup {- - -} }
        if {![llength $hold]} { set hold {- - -} }
        puts $ports [join [list $slice $port $direction [lindex $setup 0] [lindex $setup 1] [lindex $setup 2] \
            [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]] "\t"]
    }
}
close $ports

# ------------------------------------------------------------------------------
# Clock arrival at every register
# ------------------------------------------------------------------------------

set clocks [open $out.clocks.tsv w]
puts $clocks "clock\tpin\tlate_ps\tearly_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            puts $clocks "$name\t[get_full_name $pin]\t-\t-"
            continue
        }
        puts $clocks [format "%s\t%s\t%.2f\t%.2f" $name [get_full_name $pin] \
            [expr {[$late arrival] * 1e12}] [expr {[$early arrival] * 1e12}]]
    }
}
close $clocks

puts "FLAT TIMING DONE"
