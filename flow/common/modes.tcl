# ------------------------------------------------------------------------------
# modes.tcl
# Shift mode scenes beside the functional mode
# ------------------------------------------------------------------------------

# A stage times the functional mode as func. Once the tree is built the shift
# mode joins it with a scene at each corner, so that hold repair and the
# reports cover both modes, as sign-off does.
set ::shift_scenes {}

proc add_shift_mode {sdc corner_libs} {
    read_sdc -mode shift $sdc
    foreach {corner libs} $corner_libs {
        define_scene ${corner}_shift -mode shift -liberty $libs
        lappend ::shift_scenes ${corner}_shift
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}
