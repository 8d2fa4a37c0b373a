# ------------------------------------------------------------------------------
# extract_parasitics.tcl
# Extracted parasitics of one routed level as SPEF
# ------------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
source flow/common/via_resistance.tcl

extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
