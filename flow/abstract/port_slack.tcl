# ------------------------------------------------------------------------------
# port_slack.tcl
# The slice's own slack at each port, at one corner
# ------------------------------------------------------------------------------

# The slice alone, timed as at its own sign-off (its constraints with their
# driving cells, propagated clocks, extracted wires), gives the slack that each
# port has beyond its budget. The top's ECO takes these as margins at the
# slice pins, so that it meets each port's budget and not only the slice's
# real timing. One session a corner, like the views.
source flow/common/open.tcl
source $::env(PNR_HOOKS)

read_db $::env(SLICE_DB)
source flow/common/via_resistance.tcl
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "[file tail $::env(SLICE_DB)] is not routed: port slacks need its extracted wires"
}

# The slacks are read on OpenROAD's extraction, as flat timing and sign-off
# read them: the layout tool's own extraction moved single port slacks by up
# to 31 ps against it.
set extract_def $::env(SLACK_OUT).def
set extract_spef $::env(SLACK_OUT).spef
write_def $extract_def
exec env EXTRACT_DEF=$extract_def EXTRACT_SPEF=$extract_spef TECH_LEF=$::env(TECH_LEF) \
    CELL_LEFS=$::env(SLICE_CELL_LEFS) MACRO_LEFS=$::env(SLICE_MACRO_LEFS) \
    $::env(OPENROAD_EXE) -threads $::env(THREADS) -no_init -no_splash -exit \
    flow/common/open_extract.tcl > $::env(SLACK_OUT).extract.log 2>@1
read_spef $extract_spef
file delete $extract_def $extract_spef

# The constraints are read on the extracted wires, so that the register that
# their budgets count from is the one nearest the mean arrival on them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock arrival at the slice's registers
# ------------------------------------------------------------------------------

source flow/common/clock_arrival.tcl

# Flat timing counts the top's port budgets from the mean clock arrival over
# every register, the slices' included; the top alone sees only its own. The
# ECO adds the slices' registers to the mean from their count and their mean
# insertion behind the clock pin, which this session measures.
set sinks [::clock_arrival::sinks core_clk]
if {[dict size $sinks] != 1} {
    error "expected the registers' clock arrival at one corner, got [dict size $sinks]"
}
set register_pins [lindex [dict values $sinks] 0]
set mean [::clock_arrival::mean $register_pins]
set clock_net [[$block findBTerm core_clk] getNet]
set first_load ""
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        set first_load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        break
    }
}
if {$first_load eq ""} {
    error "core_clk reaches no cell pin"
}
set pin_time [clock_pin_arrival $first_load [lindex [dict keys $sinks] 0]]
set insertion [expr {$mean - $pin_time}]

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------

# A port is timed at the cell pins on its net inside the slice: the loads of
# an input, the driver of an output. An unconstrained pin gives no slack.
proc pin_slack {pin min_max} {
    set worst ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_slack_path $vertex $min_max]
        if {$path eq "NULL" || $path eq ""} continue
        set slack [$path slack]
        if {abs($slack) > 1e-3} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set out [open $::env(SLACK_OUT).part w]
puts $out [format "# registers %d insertion_ps %.2f" [dict size $register_pins] $insertion]
puts $out "port\tdirection\tsetup_ps\thold_ps"
set ports 0
set timed 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set type [$bterm getIoType]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name eq "core_clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    set direction [expr {$type eq "OUTPUT" ? "output" : "input"}]
    set pins {}
    foreach iterm [$net getITerms] {
        set is_driver [$iterm isOutputSignal]
        if {($direction eq "output") == $is_driver} {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                error "no timing pin $pin_name on port $name"
            }
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "port $name reaches no cell pin"
    }
    set result {}
    foreach min_max {max min} {
        set worst ""
        foreach pin $pins {
            set slack [pin_slack $pin $min_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
        lappend result [expr {$worst eq "" ? "-" : [format %.2f [expr {$worst * 1e12}]]}]
    }
    incr ports
    if {[lindex $result 0] ne "-" || [lindex $result 1] ne "-"} { incr timed }
    puts $out [join [concat [list $name $direction] $result] "\t"]
}
close $out

# A run that times no port has read no constraints or no clock: it fails
# rather than give the ECO no margins.
if {$timed < $ports / 2} {
    error "only $timed of $ports ports timed at $::env(CORNER)"
}
file rename -force $::env(SLACK_OUT).part $::env(SLACK_OUT)
puts [format "port slacks at %s: %d of %d ports timed; %d registers, mean insertion %.1f ps; written to %s" \
    $::env(CORNER) $timed $ports [dict size $register_pins] $insertion $::env(SLACK_OUT)]
