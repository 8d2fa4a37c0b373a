# ------------------------------------------------------------------------------
# extract.tcl
# Hand-off SPEF of a routed level at each corner
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# The kit's rules hold one model, which sign-off takes at every corner, so one
# extraction serves SS, TT and FF. Rules with a second model would need an
# extraction for each corner, and the step stops on them.
set in [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel\s+\d+} [read $in]]
close $in
if {$models != 1} {
    error "$::env(RCX_RULES) holds $models models, not one"
}

# Extraction as the flow's sign-off rounds run it
source flow/common/open_extract.tcl

foreach spef $::env(CORNER_COPIES) {
    file copy -force $::env(EXTRACT_SPEF) $spef
}
puts "SPEF of [[ord::get_db_block] getName] written for [llength $::env(CORNER_COPIES)] more corners"
