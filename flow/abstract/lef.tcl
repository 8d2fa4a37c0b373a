# ------------------------------------------------------------------------------
# lef.tcl
# Slice abstract for the top level
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(SLICE_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Abstract from the routed slice
# ------------------------------------------------------------------------------

set raw_lef $::env(LEF_OUT).raw
write_abstract_lef -bloat_occupied_layers $raw_lef

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# The tool leaves some of the routing layers of a slice open in places, and
# the top must not route through it. Every layer from M1 to M6 is closed over the whole
# outline, and M7 and above stay free for the top's nets over the slice.
set blocked {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6}
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
    [expr {double([$die yMax]) / $dbu}]]

set in  [open $raw_lef]
set text [read $in]
close $in

set obstruction "  OBS\n"
foreach layer $blocked {
    append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstruction "  END\n"

# The tool's own OBS section is replaced whole by the closed layers.
set master [$block getName]
regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
if {![regsub "\nEND $master\n" $text "\n$obstruction\END $master\n" text]} {
    error "no END $master in $raw_lef"
}

# ------------------------------------------------------------------------------
# Checks on the abstract
# ------------------------------------------------------------------------------

# Every signal pin lies on the outline, and the supply pins are on M6 alone.
set faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M6"} { puts "supply pin $name on $layer"; incr faults }
                continue
            }
            set on_edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax] ||
                               [$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]}]
            if {!$on_edge} { puts "pin $name off the outline"; incr faults }
            if {$layer ni {M2 M3 M4 M5 M6}} { puts "pin $name on $layer"; incr faults }
        }
    }
}
if {![regexp {PIN VDD\n.*?USE POWER} $text] || ![regexp {PIN VSS\n.*?USE GROUND} $text]} {
    puts "abstract has no VDD or VSS pin"
    incr faults
}
if {[regexp {LAYER M7 ;} [lindex [regexp -inline {\n  OBS\n.*?\n  END\n} $text] 0]]} {
    puts "M7 obstructed"
    incr faults
}
if {$faults} { error "$faults faults in the slice abstract" }

set out [open $::env(LEF_OUT) w]
puts -nonewline $out $text
close $out
file delete $raw_lef
puts "abstract [file tail $::env(LEF_OUT)]: M1-M6 closed over $outline, [llength [$block getBTerms]] pins"
