# ------------------------------------------------------------------------------
# cts.tcl
# Slice clock tree, SRAM clocks and repair at two corners
# ------------------------------------------------------------------------------

source flow/common/open_corners.tcl
source flow/common/corner_report.tcl
source $::env(PNR_HOOKS)

read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The kit's clock wire value is nearer M3 than the M5 that the tree is
# routed on, and overstates the tree's delay by half.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# Left on core_clk, the SRAMs would get a tree of their own, clocked well
# before the registers. They are taken off here and hung on the register
# tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

build_clock_tree [split $::env(CLOCK_BUFFERS) ,] $::env(CLOCK_ROOT_BUFFER) $::env(CLOCK_MAX_SKEW) $::env(CLOCK_NDR)

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer beside its clock pin (25 fF, far heavier than a
# flop's). The pins lie at the north edge, 40 to 170 um from the nearest
# ungated tree net, so the buffer either hangs on a tree net near the nearest
# leaves or is fed by a second buffer beside that net's driver, which keeps
# the long wire off the tree. Each choice is timed at every corner against
# the register mean with all SRAM pins taken again, since a tap slows the
# SRAMs already on its net and a trunk tap loads the whole tree. One tap on
# the root net, which the port's driver drives, had raised the insertion
# delay by 120 ps at SS, so nets of ports are never taken.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# A leaf under a clock gate would stop the SRAM with the gate, so only
# buffers that reach the clock port through buffers alone are taken.
proc ungated {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![is_buffer $inst]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
    error "no gate or port above [$inst getName]"
}

# Worst gap between a clocked SRAM pin and the register mean over the
# corners, with the move of the mean from the tree without SRAMs, and the
# gap of the SRAM being placed, which settles ties
proc tap_cost {free_means own_pin} {
    set cost 0.0
    set own 0.0
    set figures {}
    foreach corner $::env(CORNERS) {
        set mean [lindex [clock_arrivals core_clk $corner] 1]
        set moved [expr {$mean - [dict get $free_means $corner]}]
        set worst 0.0
        foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "is_clock == 1"] {
            set arrival [pin_clock_arrival $pin $corner]
            if {$arrival ne "" && abs($arrival - $mean) > abs($worst)} {
                set worst [expr {$arrival - $mean}]
            }
        }
        set gap [expr {[pin_clock_arrival $own_pin $corner] - $mean}]
        set cost [expr {max($cost, abs($worst) + abs($moved))}]
        set own [expr {max($own, abs($gap))}]
        lappend figures [format "%s %+.1f ps, worst %+.1f ps, mean %+.1f ps" $corner $gap $worst $moved]
    }
    list $cost $own [join $figures "; "]
}

# Leaf buffers: the ungated buffers that drive register clock pins
set leaf_nets {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    if {[get_property [$pin instance] is_memory]} continue
    dict set leaf_nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
}
set leaves {}
foreach net [dict keys $leaf_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [ungated [$driver getInst]]} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} {
    error "no ungated leaf buffer found after clock_tree_synthesis"
}
puts "SRAM clock taps: [llength $leaves] ungated leaf buffers"

estimate_parasitics -placement
set free_means {}
foreach corner $::env(CORNERS) {
    dict set free_means $corner [lindex [clock_arrivals core_clk $corner] 1]
}

# Buffers just outside each macro's pin edge, a feed buffer for each, and
# the nets that may feed them, from the nearest leaves upwards
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set reach [expr {round(2.0 * $unit)}]
set srams {}
foreach entry $macro_clocks {
    lassign $entry macro old_net
    set clock_pin [$macro findITerm clk]
    lassign [pin_centre $clock_pin] pin_x pin_y

    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$macro getName]]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set box [$macro getBBox]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - $reach - [$sram_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + $reach}]
    }
    $buffer setLocation $x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED

    set feed [odb::dbInst_create $block $sram_buffer clkbuf_sram_feed_$name]
    set feed_net [odb::dbNet_create $block clknet_sram_feed_$name]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    $feed setLocation $x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    $feed setPlacementStatus PLACED

    set ranked {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    set candidates {}
    foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(SRAM_CLOCK_LEAVES) - 1}]] {
        set tap [lindex $item 1]
        set tap_net [[$tap findITerm Y] getNet]
        for {set level 0} {$level <= $::env(SRAM_CLOCK_LEVELS)} {incr level} {
            if {[llength [$tap_net getBTerms]]} break
            if {$tap_net ni [dict keys $candidates]} {
                dict set candidates $tap_net $level
            }
            set tap_net [[$tap findITerm A] getNet]
            set above [$tap_net getFirstOutput]
            if {$above eq "NULL" || ![is_buffer [$above getInst]]} break
            set tap [$above getInst]
        }
    }
    lappend srams [list $macro $buffer $feed $candidates]

    # core_clk keeps its name for the tree's root; only an empty net goes
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
    }
}

# With one stage the pin's buffer hangs on the tree net, whose wire then
# runs to the north edge. With two, the feed buffer stands beside the net's
# driver and drives that wire, so the tree net stays short.
proc connect_sram {buffer feed tap_net stages} {
    [$buffer findITerm A] disconnect
    [$feed findITerm A] disconnect
    if {$stages == 1} {
        [$buffer findITerm A] connect $tap_net
        return
    }
    set driver [[$tap_net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $feed setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    [$feed findITerm A] connect $tap_net
    [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
}

# Taps, one SRAM at a time, in two passes
set stages_of {}
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach sram $srams {
        lassign $sram macro buffer feed candidates
        set own_pin [sta::db_to_sta_pin [$macro findITerm clk]]
        set choice ""
        dict for {tap_net level} $candidates {
            foreach stages {1 2} {
                connect_sram $buffer $feed $tap_net $stages
                estimate_parasitics -placement
                lassign [tap_cost $free_means $own_pin] cost own figures
                if {$choice eq "" || $cost < [lindex $choice 0] - 0.5 ||
                    ($cost < [lindex $choice 0] + 0.5 && $own < [lindex $choice 1])} {
                    set choice [list $cost $own $tap_net $level $stages $figures]
                }
            }
        }
        lassign $choice cost own tap_net level stages figures
        connect_sram $buffer $feed $tap_net $stages
        dict set stages_of $macro $stages
        puts [format "SRAM clock, pass %d: %s on %s, %d levels above the register net, %d buffers; %s" \
            $pass [$macro getName] [$tap_net getName] $level $stages $figures]
    }
}

# Feed buffers that no SRAM took
foreach sram $srams {
    lassign $sram macro buffer feed
    if {[dict get $stages_of $macro] == 1} {
        set feed_net [[$feed findITerm Y] getNet]
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
    }
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corners $::env(REPORTS)/7_cts_tree.rpt "clock tree built, before repair"

# ------------------------------------------------------------------------------
# Repair at the slow and fast corners
# ------------------------------------------------------------------------------

# Under case analysis the scan enable net is constant, and repair leaves it as
# it is, while sign-off still holds it to the slew limit. It is released for
# the design repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corners $::env(REPORTS)/7_cts.rpt "clock tree, repaired and legalized"

source flow/common/checkpoint.tcl
