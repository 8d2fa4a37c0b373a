# ------------------------------------------------------------------------------
# open_corners.tcl
# Kit and macro views at several corners
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The SRAMs have a typical view only, which every corner takes, with the
# doubled derate of the constraints.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

file mkdir $::env(REPORTS)
set_dont_use $::env(DONT_USE)
