# ------------------------------------------------------------------------------
# route_picture.tcl
# Picture of the routed top without supply or pins
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]

# The four thousand port pins along the die edges would hide the slice edges.
save_image -resolution [expr {double([$die dx]) / $unit / 1600.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Shape Types/Pin Names} false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE)
