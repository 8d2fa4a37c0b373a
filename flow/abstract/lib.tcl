# ------------------------------------------------------------------------------
# lib.tcl
# Slice timing view at one corner
# ------------------------------------------------------------------------------

# The stage is run once for each corner, each in a session of its own, because
# with several corners loaded every view takes the slow clock-to-output.
source flow/common/open.tcl

read_db $::env(SLICE_DB)
source $::env(RC_SETTINGS)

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

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_model -library_name rpl_slice_$::env(CORNER) -cell_name rpl_slice \
    $::env(VIEW_DIR)/rpl_slice_$::env(CORNER).lib
puts "view rpl_slice_$::env(CORNER).lib written from [file tail $::env(SLICE_DB)]"
