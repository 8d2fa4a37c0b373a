# ------------------------------------------------------------------------------
# corners.tcl
# Kit and slice views at the slow and fast corners
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Each corner takes the kit's cells and the slice view written at that corner
# alone, so the fast view keeps its own clock-to-output.
define_corners ss ff
foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
}

file mkdir $::env(REPORTS)
set_dont_use $::env(DONT_USE)

# The functional mode is named before any constraints are read
set_mode func
