# ------------------------------------------------------------------------------
# open.tcl
# Kit and macro views for a layout stage
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}

file mkdir $::env(REPORTS)
set_dont_use $::env(DONT_USE)
