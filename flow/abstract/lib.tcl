# ------------------------------------------------------------------------------
# lib.tcl
# Slice timing view at one corner
# ------------------------------------------------------------------------------

# The stage is run once for each corner, each in a session of its own, because
# with several corners loaded every view takes the slow clock-to-output.
source flow/common/open.tcl
source $::env(PNR_HOOKS)

read_db $::env(SLICE_DB)
source flow/common/via_resistance.tcl
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)

# A routed slice is timed on its extracted wires, a placed one on estimates.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
proc slice_parasitics {} {
    if {$::routed} {
        extract_for_timing $::env(RCX_RULES)
    } else {
        estimate_parasitics -placement
    }
}

# ------------------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------------------

# The model would count the clock port's driving cell into every arc, so the
# slice constraints are read from a copy without set_driving_cell, with the
# files that they source taken in.
proc inline_sdc {path} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set text ""
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            append text [inline_sdc $inner]
            continue
        }
        append text $line \n
    }
    return $text
}

set view_sdc $::env(VIEW_DIR)/rpl_slice_$::env(CORNER).sdc
set out [open $view_sdc w]
puts -nonewline $out [inline_sdc $::env(SDC)]
close $out
read_sdc $view_sdc
slice_parasitics

# ------------------------------------------------------------------------------
# Clock tree of an untreed slice
# ------------------------------------------------------------------------------

# A placed slice has its clock port wired straight to every register, so the
# view would give the pin the load of the whole net and no insertion delay,
# and the top's tree would be balanced against that. Such a slice gets a tree
# in this session alone, to stand for the one that its own flow builds.
set clock_net [[$block findBTerm core_clk] getNet]
if {[llength [$clock_net getITerms]] > 64} {
    clock_tree_synthesis -max_skew 30
    puts "view of a slice without its own tree: tree built in session"
}

# The view carries the slice's tree as insertion delay, and its port budgets
# count from the mean arrival at the slice's registers.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
slice_parasitics

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

write_timing_model -library_name rpl_slice_$::env(CORNER) -cell_name rpl_slice \
    $::env(VIEW_DIR)/rpl_slice_$::env(CORNER).lib
puts "view rpl_slice_$::env(CORNER).lib written from [file tail $::env(SLICE_DB)]"
