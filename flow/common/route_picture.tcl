# ------------------------------------------------------------------------------
# route_picture.tcl
# Layout picture of a routed DEF
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)

set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set width_um [expr {double([$die dx]) / $unit}]

# Signal wires on M2 to M6 over the macros and cells; supply and fill hidden
save_image -resolution [expr {$width_um / 1600.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    $::env(PICTURE)
