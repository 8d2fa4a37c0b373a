# ------------------------------------------------------------------------------
# extract_parasitics.tcl
# Routed level extracted by OpenROAD as SPEF
# ------------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] .. flow common via_resistance.tcl]

extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
