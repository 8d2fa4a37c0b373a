# ------------------------------------------------------------------------------
# estimate_parasitics.tcl
# Placement parasitics of one level as SPEF
# ------------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_RC)

estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
