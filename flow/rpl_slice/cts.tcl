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

# Each SRAM gets a buffer of its own beside its clock pin, because the pin
# is far heavier than a flop's. The buffer is fed from the nearest leaf
# buffer's input net or a net a few levels above it, whichever brings the
# SRAM's clock closest to the mean arrival at the registers.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A leaf under a clock gate would stop the SRAM with the gate, so only
# leaves that reach the clock port through buffers alone are taken.
proc ungated {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set inst [$driver getInst]
    }
    error "no gate or port above [$inst getName]"
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [ungated $inst]} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    error "no ungated leaf buffer found after clock_tree_synthesis"
}

estimate_parasitics -placement
set target [lindex [clock_arrivals core_clk [lindex $::env(CORNERS) 0]] 1]
puts [format "SRAM clock target: %.1f ps, the mean register arrival" $target]

set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "is_clock == 1"] {
    dict set sram_pins [get_full_name $pin] $pin
}

set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set reach [expr {round(2.0 * $unit)}]
foreach entry $macro_clocks {
    lassign $entry macro old_net
    set clock_pin [$macro findITerm clk]
    lassign [pin_centre $clock_pin] pin_x pin_y

    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }

    # Buffer just outside the macro's pin edge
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
    set sram_pin [dict get $sram_pins [string map {\\ {}} [$macro getName]]/clk]

    set choice ""
    set tap $nearest
    for {set level 0} {$level <= $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set tap_net [[$tap findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap_net
        estimate_parasitics -placement
        set arrival [pin_clock_arrival $sram_pin [lindex $::env(CORNERS) 0]]
        set gap [expr {abs($arrival - $target)}]
        if {$choice eq "" || $gap < [lindex $choice 0]} {
            set choice [list $gap $tap_net $arrival $level]
        }
        set above [$tap_net getFirstOutput]
        if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
        set tap [$above getInst]
    }
    lassign $choice gap tap_net arrival level
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    puts [format "SRAM clock: %s on %s, %d levels above the leaf, %.1f ps" [$macro getName] [$tap_net getName] $level $arrival]

    # core_clk keeps its name for the tree's root; only an empty net goes
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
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
