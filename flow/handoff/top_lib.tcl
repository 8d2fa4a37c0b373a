# ------------------------------------------------------------------------------
# top_lib.tcl
# Timing view of the routed top at one corner
# ------------------------------------------------------------------------------

# The step is run once for each corner, each in a session of its own, because
# with several corners loaded every view takes the slow clock-to-output.
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(TOP_DB)

# Budgets count from the mean arrival at the registers, which needs the wires
# and the built tree. The loads of the constraints are timed only once the
# SPEF is read again after them.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation

write_timing_model -library_name narooma_rpl_$::env(CORNER) -cell_name narooma_rpl $::env(LIB_OUT)
puts "view [file tail $::env(LIB_OUT)] written from [file tail $::env(TOP_DB)]"
